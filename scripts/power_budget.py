#!/usr/bin/env python3
"""Power budget by item"""

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_power  # noqa: E402

INFERRED_GATE = re.compile(r'^clockgate\$_\d+$')
GATE_COPY = re.compile(r'^clockgate\$_\d+_copy_\d+$')
NCO_GATE = re.compile(r'u_freq_gate')
BUFFER = re.compile(r'^sg13g2_buf_\d+$')
SRAM = re.compile(r'^RM_')
PAD = re.compile(r'^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_)')
FILL = re.compile(r'^sg13g2_(fill|decap|antenna)')
STANDARD = re.compile(r'^sg13g2_')

# Cells with no pins in the netlist, which either side may leave out
PHYSICAL_ONLY = re.compile(r'^(bondpad_|sg13g2_Corner|sg13g2_Filler\d|sg13g2_fill_|sg13g2_decap_)')

# Designed tree cells by name, as the clock tree step and its balance name them
DESIGNED_LEVELS = [
    ('SRAM branch', re.compile(r'^core_clk_(sram_|branch_sram$)')),
    ('trunk', re.compile(r'^core_clk_(root|hub|hub_stage_\d+)$')),
    ('early feed of the clock muxes', re.compile(r'^core_clk_early_')),
    ('NCO gate feeds', re.compile(r'^core_clk_gates_')),
    ('branch stages', re.compile(r'^core_clk_tap_\w+_stage_\d+$')),
    ('taps', re.compile(r'^core_clk_tap_\w+$')),
    ('balance stages', re.compile(r'^core_clk_\w+_stage_\d+$')),
    ('branch stages', re.compile(r'^core_clk_branch_\w+$')),
    ('balance stages', re.compile(r'^core_clk_pad_\d+$')),
]

# Items in table order, with the subset line that the totals leave out
ITEMS = [
    'gated registers',
    'inferred gates',
    'gate copies',
    'buffers behind gates',
    'NCO gates',
    'NCO buffers',
    'NCO registers',
    'free flops',
    'of which ungated by the exclusion rule',
    'free leaf buffers',
    'trunk',
    'taps',
    'branch stages',
    'SRAM branch',
    'balance stages',
    'NCO gate feeds',
    'early feed of the clock muxes',
    'tool levels',
    'leaves of gates and SRAMs only',
    'other clock domains: tree and muxes',
    'other clock domains: registers',
    'combinational logic',
    'fill, decap and antenna cells',
    'SRAMs',
    'pads',
]
SUBSETS = {'of which ungated by the exclusion rule'}


def fail(message):
    sys.exit(f'power_budget: {message}')


def read_power(path):
    """Sign-off's power of each instance, as cell and internal, switching, leakage and total W"""
    power = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter='\t')
        head = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
        if reader.fieldnames != head:
            fail(f'{path} has the head {reader.fieldnames}, not {head}')
        for number, row in enumerate(reader, 2):
            if row['instance'] in power:
                fail(f'{path}:{number}: {row["instance"]} again')
            try:
                power[row['instance']] = (row['cell'], *(float(row[key]) for key in head[2:]))
            except (TypeError, ValueError):
                fail(f'{path}:{number}: unreadable line')
    if not power:
        fail(f'{path} holds no instance')
    return power


def read_total(path):
    """The power run's total, in mW"""
    if not os.path.isfile(path):
        fail(f'no report {path} beside the power table')
    with open(path) as handle:
        figures = json.load(handle).get('figures', {})
    if 'power_mw' not in figures:
        fail(f'{path} has no power_mw figure')
    return figures['power_mw']


def read_ungated(path):
    """Registers that the exclusion rule leaves ungated"""
    names = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith('#'):
                names.add(line.split('\t')[0].strip())
    if not names:
        fail(f'{path} lists no register')
    return names


def read_goal(path):
    """The power goal of the sign-off configuration, in mW"""
    with open(path, 'rb') as handle:
        config = tomllib.load(handle)
    for goal in config.get('goal', []):
        if goal.get('figure') == 'power_mw' and 'max' in goal:
            return goal['max']
    fail(f'{path} sets no power_mw goal')


def match_instances(cells, power, label):
    """Fail where the netlist and the power table do not hold the same instances"""
    only_power = [name for name, entry in power.items() if name not in cells and not PHYSICAL_ONLY.match(entry[0])]
    only_netlist = [name for name, cell in cells.items() if name not in power and not PHYSICAL_ONLY.match(cell)]
    other_cell = [name for name, cell in cells.items() if name in power and power[name][0] != cell]
    skipped = sum(1 for name, entry in power.items() if name not in cells and PHYSICAL_ONLY.match(entry[0]))
    print(f'power_budget: {label}: {len(power)} power rows, {len(cells)} netlist instances, '
          f'{skipped} physical-only rows without a netlist instance')
    problems = []
    if only_power:
        problems.append(f'{len(only_power)} power rows not in the netlist, such as {only_power[0]}')
    if only_netlist:
        problems.append(f'{len(only_netlist)} netlist instances without a power row, such as {only_netlist[0]}')
    if other_cell:
        problems.append(f'{len(other_cell)} instances of another cell in the power table, such as {other_cell[0]}')
    if problems:
        fail(f'{label}: ' + '; '.join(problems))


def output_net(pins, instance):
    connections = pins[instance]
    return connections.get('X') or connections.get('Y') or connections.get('GCLK')


def behind(cells, pins, loads, gate):
    """Repeaters and flops that a gate's output reaches through repeaters"""
    repeaters, flops = [], []
    pending = [pins[gate].get('GCLK')]
    while pending:
        net = pending.pop()
        for instance, pin in loads.get(net, []):
            cell = cells[instance]
            if clock_power.REPEATER.match(cell) and pin == 'A':
                repeaters.append(instance)
                pending.append(output_net(pins, instance))
            elif clock_power.FLOP.match(cell) and pin in ('CLK', 'GATE', 'GATE_N'):
                flops.append(instance)
    return repeaters, flops


def designed_level(name):
    for level, pattern in DESIGNED_LEVELS:
        if pattern.match(name):
            return level
    fail(f'designed clock cell {name} fits no tree level')


def classify(cells, pins, loads, args):
    """Item of every instance, and each gate's registers"""
    if args.pad not in pins or 'p2c' not in pins[args.pad]:
        fail(f'pad {args.pad} with a p2c net not found')
    levels = clock_power.classify(cells, pins, loads, pins[args.pad]['p2c'], args.trunk_prefix)
    items = {}
    gate_registers = defaultdict(list)
    driven = {}

    # Sort the gates and what hangs behind them
    for instance, level in levels.items():
        if level != 'clock gate':
            continue
        if NCO_GATE.search(instance):
            kind = 'NCO'
            items[instance] = 'NCO gates'
        elif INFERRED_GATE.match(instance):
            kind = instance
            items[instance] = 'inferred gates'
        elif GATE_COPY.match(instance):
            kind = instance.rsplit('_copy_', 1)[0]
            items[instance] = 'gate copies'
        else:
            fail(f'clock gate {instance} is neither inferred, a copy nor an NCO gate')
        repeaters, flops = behind(cells, pins, loads, instance)
        for repeater in repeaters:
            items[repeater] = 'NCO buffers' if kind == 'NCO' else 'buffers behind gates'
        for flop in flops:
            items[flop] = 'NCO registers' if kind == 'NCO' else 'gated registers'
            if kind != 'NCO':
                gate_registers[kind].append(flop)

    # Free flops, then the free tree: leaves of flops first, the rest by level
    for instance, level in levels.items():
        if instance not in items and level == 'flop':
            items[instance] = 'free flops'
    for instance, level in levels.items():
        if instance in items:
            continue
        if level == 'clock mux':
            items[instance] = 'other clock domains: tree and muxes'
        elif level == 'SRAM':
            items[instance] = 'SRAMs'
        elif any(items.get(load) == 'free flops' for load, _ in loads.get(output_net(pins, instance), [])):
            items[instance] = 'free leaf buffers'
            driven[instance] = sum(1 for load, _ in loads[output_net(pins, instance)] if items.get(load) == 'free flops')
        elif level == 'designed trunk and branches':
            items[instance] = designed_level(instance)
        elif level == 'leaves':
            items[instance] = 'leaves of gates and SRAMs only'
        elif level == 'tool levels':
            items[instance] = 'tool levels'
        else:
            fail(f'clock cell {instance} at level {level} fits no item')

    # Other clocks from their pads, through their muxes
    for pad in args.other_clock_pads:
        if pad not in pins or 'p2c' not in pins[pad]:
            fail(f'clock pad {pad} with a p2c net not found')
        roots = [pins[pad]['p2c']]
        roots += [output_net(pins, name) for name, level in levels.items() if level == 'clock mux']
        for root in roots:
            for instance, level in clock_power.classify(cells, pins, loads, root, args.trunk_prefix).items():
                if instance not in items and level != 'flop':
                    items[instance] = 'other clock domains: tree and muxes'

    # Every other instance by its cell
    for instance, cell in cells.items():
        if instance in items:
            continue
        if clock_power.FLOP.match(cell):
            items[instance] = 'other clock domains: registers'
        elif SRAM.match(cell):
            items[instance] = 'SRAMs'
        elif PAD.match(cell):
            items[instance] = 'pads'
        elif FILL.match(cell):
            items[instance] = 'fill, decap and antenna cells'
        elif STANDARD.match(cell):
            items[instance] = 'combinational logic'
        else:
            fail(f'instance {instance} of cell {cell} fits no item')
    return items, gate_registers, driven


def split(label, netlist, power_path, args, ungated):
    """One layout's power by item, checked against its report's total"""
    print(f'power_budget: {label}: reading {netlist}')
    cells, pins, loads = clock_power.read_netlist(netlist)
    print(f'power_budget: {label}: reading {power_path}')
    power = read_power(power_path)
    report = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(power_path))), 'report.json')
    total = read_total(report)
    match_instances(cells, power, label)

    items, gate_registers, driven = classify(cells, pins, loads, args)
    for name, entry in power.items():
        if name not in items:
            items[name] = 'pads' if PAD.match(entry[0]) else 'fill, decap and antenna cells'
    milliwatts = defaultdict(float)
    counts = defaultdict(int)
    for name, item in items.items():
        milliwatts[item] += power[name][4] * 1e3
        counts[item] += 1

    # Registers of the exclusion rule among the free flops
    found = {name for name, item in items.items() if item == 'free flops' and name.split('$')[0] in ungated}
    gated = [name for name, item in items.items() if item == 'gated registers' and name.split('$')[0] in ungated]
    milliwatts['of which ungated by the exclusion rule'] = sum(power[name][4] for name in found) * 1e3
    counts['of which ungated by the exclusion rule'] = len(found)
    print(f'power_budget: {label}: {len(found)} of the {len(ungated)} excluded registers are free flops, '
          f'{len(gated)} are gated')
    if gated:
        fail(f'{label}: excluded register {gated[0]} is behind a gate')

    added = sum(value for item, value in milliwatts.items() if item not in SUBSETS)
    print(f'power_budget: {label}: items add up to {added:.3f} mW, the report gives {total:.3f} mW')
    if abs(added - total) > args.tolerance:
        fail(f'{label}: the items add up to {added:.3f} mW, {added - total:+.3f} mW off the report\'s {total:.3f} mW')
    return {'label': label, 'mW': milliwatts, 'count': counts, 'total': total, 'items': items, 'power': power,
            'gate_registers': gate_registers, 'driven': driven}


def read_gate_shares(path):
    """Open share of each clock gate on the workload, as its output's toggles against its clock's"""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.(CLK|GCLK)\)" \{(\S+) ')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                rates[(match.group(1).replace('\\', ''), match.group(2))] = float(match.group(3))
    return {gate: rate / rates[(gate, 'CLK')] for (gate, pin), rate in rates.items()
            if pin == 'GCLK' and rates.get((gate, 'CLK'))}


def project(gated, reference, args, goal):
    """The next gated layout by item, from the gated layout's instances"""
    power = gated['power']
    gate_registers = gated['gate_registers']
    if not gate_registers:
        fail(f'{gated["label"]} has no inferred gate to project from')
    if reference['gate_registers']:
        fail(f'{reference["label"]} is gated, so it gives no ungated clock power')
    print(f'power_budget: projection from {gated["label"]}, ungated registers from {reference["label"]}')

    # Open share of each gate: its registers' internal power against theirs ungated
    shares = {}
    unmatched = 0
    for gate, registers in gate_registers.items():
        matched = [name for name in registers if name in reference['power']]
        unmatched += len(registers) - len(matched)
        if not matched:
            fail(f'no register of {gate} in {reference["label"]}')
        shares[gate] = sum(power[name][1] for name in matched) / sum(reference['power'][name][1] for name in matched)
    registers = sum(len(members) for members in gate_registers.values())
    share_sum = sum(shares[gate] * len(members) for gate, members in gate_registers.items())
    print(f'power_budget: {len(shares)} gates of {registers} registers ({unmatched} not in {reference["label"]}), '
          f'open share {share_sum / registers:.3f} weighted by registers')
    if args.activity:
        toggles = read_gate_shares(args.activity)
        missing = [gate for gate in gate_registers if gate not in toggles]
        if missing:
            fail(f'no output activity of {missing[0]} in {args.activity}')
        toggled = sum(toggles[gate] * len(members) for gate, members in gate_registers.items())
        print(f'power_budget: gate output toggles give an open share of {toggled / registers:.3f} for comparison')

    # Full-rate power of a buffer leaf for each flop that it drives
    leaves = [name for name, item in gated['items'].items()
              if item == 'free leaf buffers' and BUFFER.match(power[name][0])]
    if not leaves:
        fail(f'{gated["label"]} has no buffer among its free leaves')
    driven = sum(gated['driven'][name] for name in leaves)
    per_flop = sum(power[name][4] for name in leaves) * 1e3 / driven
    print(f'power_budget: {len(leaves)} free buffer leaves drive {driven} flops, {per_flop * 1e3:.3f} uW a flop')
    for cell in sorted({power[name][0] for name in leaves}, key=lambda cell: int(cell.rsplit('_', 1)[1])):
        same = [name for name in leaves if power[name][0] == cell]
        rate = sum(power[name][4] for name in same) * 1e6 / sum(gated['driven'][name] for name in same)
        print(f'power_budget:   {cell}: {len(same)} leaves, {rate:.3f} uW a flop')

    # Gated registers against the same registers ungated
    members = [name for registers in gate_registers.values() for name in registers if name in reference['power']]
    kept = sum(power[name][4] for name in members) / sum(reference['power'][name][4] for name in members)
    free_mean = gated['mW']['free flops'] / gated['count']['free flops']
    saving = free_mean * (1 - kept)
    print(f'power_budget: gated registers keep {kept:.3f} of their ungated power; a free flop takes '
          f'{free_mean * 1e3:.2f} uW and would save {saving * 1e3:.2f} uW gated')

    switching = sum(power[name][2] for name, item in gated['items'].items() if item == 'inferred gates') * 1e3
    print(f'power_budget: the inferred gates keep {switching:.3f} mW of switching that their buffers also carry')

    lines = []
    for item in ITEMS:
        count, milliwatts, basis = gated['count'][item], gated['mW'][item], 'as in the gated layout'
        if item == 'gate copies':
            count, milliwatts, basis = 0, 0.0, 'none: each gate is placed with its registers'
        elif item == 'buffers behind gates':
            count, milliwatts = len(gate_registers), per_flop * share_sum
            basis = f'{per_flop * 1e3:.3f} uW a flop at full rate, times the open share of the gate'
        lines.append((item, count, milliwatts, basis))
    total = sum(line[2] for line in lines if line[0] not in SUBSETS)
    reserve = args.small_groups * saving
    lines.append(('total', sum(line[1] for line in lines if line[0] not in SUBSETS), total, ''))
    lines.append((f'goal, {"met" if total <= goal else "missed"} by {abs(goal - total):.2f} mW', '', goal, ''))
    lines.append(('reserve: small groups gated', args.small_groups, -reserve,
                  f'{saving * 1e3:.2f} uW a bit, before the cost of their gates'))

    # Gates of the small groups, at the inferred gates' mean
    gates = -(-args.small_groups // args.small_group_bits)
    gate_mean = gated['mW']['inferred gates'] / gated['count']['inferred gates']
    lines.append(('reserve: gates of the small groups', gates, gates * gate_mean,
                  f'{args.small_group_bits} bits a gate, {gate_mean * 1e3:.2f} uW a gate'))
    lines.append(('total with the reserve', '', total - reserve + gates * gate_mean, ''))
    return lines


def write_table(path, head, rows, source):
    with open(path, 'w') as handle:
        handle.write(f'# Generated by scripts/power_budget.py from {source}\n')
        handle.write('\t'.join(head) + '\n')
        for row in rows:
            handle.write('\t'.join(f'{value:.4f}' if isinstance(value, float) else str(value) for value in row) + '\n')
    print(f'power_budget: wrote {path}')


def main():
    parser = argparse.ArgumentParser(description="Split a layout's sign-off power item by item")
    parser.add_argument('--layout', nargs=3, action='append', required=True, metavar=('LABEL', 'NETLIST', 'POWER'),
                        help="hand-off netlist and sign-off's power/instances.tsv, with report.json two folders up")
    parser.add_argument('--ungated', default='constraints/synthesis/ungated_registers.txt')
    parser.add_argument('--config', default='signoff/acr_chip.toml', help='sign-off configuration with the goal')
    parser.add_argument('--pad', default='u_pad_core_clk')
    parser.add_argument('--other-clock-pads', nargs='*', default=['u_pad_arr_clk', 'u_pad_ring_clk'])
    parser.add_argument('--trunk-prefix', default='core_clk_')
    parser.add_argument('--tolerance', type=float, default=0.01, help='mW')
    parser.add_argument('--project', nargs=2, metavar=('GATED', 'REFERENCE'),
                        help='project the next gated layout from these two layouts')
    parser.add_argument('--small-groups', type=int, default=213, help='bits left ungated for small groups')
    parser.add_argument('--small-group-bits', type=int, default=2, help='bits of a small group')
    parser.add_argument('--activity', help="the gated layout's activity, to compare the open shares")
    parser.add_argument('-o', '--output', help='table of every layout')
    parser.add_argument('--projection-output', help='table of the projection')
    args = parser.parse_args()

    ungated = read_ungated(args.ungated)
    layouts = {}
    for label, netlist, power in args.layout:
        if label in layouts:
            fail(f'two layouts named {label}')
        layouts[label] = split(label, netlist, power, args, ungated)

    # Every layout side by side
    print(f'\n{"item":40}' + ''.join(f' {label[:18]:>18}' for label in layouts))
    rows = []
    for item in ITEMS + ['total']:
        row = [item]
        for layout in layouts.values():
            if item == 'total':
                row += [sum(layout['count'][key] for key in ITEMS if key not in SUBSETS),
                        sum(layout['mW'][key] for key in ITEMS if key not in SUBSETS)]
            else:
                row += [layout['count'][item], layout['mW'][item]]
        rows.append(row)
        print(f'{item:40}' + ''.join(f' {row[index]:>8d} {row[index + 1]:9.3f}' for index in range(1, len(row), 2)))
    print(f'{"report":40}' + ''.join(f' {"":8} {layout["total"]:9.3f}' for layout in layouts.values()))
    if args.output:
        head = ['item'] + [f'{label} {unit}' for label in layouts for unit in ('count', 'mW')]
        write_table(args.output, head, rows, ', '.join(layouts))

    if args.project:
        for label in args.project:
            if label not in layouts:
                fail(f'no layout named {label}')
        goal = read_goal(args.config)
        lines = project(layouts[args.project[0]], layouts[args.project[1]], args, goal)
        print(f'\n{"projection":40} {"count":>8} {"mW":>9}')
        for item, count, milliwatts, basis in lines:
            print(f'{item:40} {count:>8} {milliwatts:9.3f}  {basis}')
        if args.projection_output:
            write_table(args.projection_output, ['item', 'count', 'mW', 'basis'], lines,
                        f'{args.project[0]}, with {args.project[1]} for the ungated registers')


if __name__ == '__main__':
    main()
