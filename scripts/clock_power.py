#!/usr/bin/env python3
"""Core clock power by tree level"""

import argparse
import csv
import re
import sys
from collections import defaultdict

REPEATER = re.compile(r'^sg13g2_(buf|inv|dlygate)')
FLOP = re.compile(r'^sg13g2_(s?df|dll|dlh)')
GATE = re.compile(r'^sg13g2_s?lgcp')
MUX = re.compile(r'^sg13g2_mux2')
OUTPUTS = {'X', 'Y', 'GCLK', 'Q', 'Q_N', 'p2c'}


def read_netlist(path):
    """Instances with their cells and pin nets, and each net's loads"""
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    cells = {}
    pins = {}
    loads = defaultdict(list)
    for match in re.finditer(r'\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S):
        cell, instance, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        instance = instance.lstrip('\\')
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.]+)?\s*\)', body):
            if net:
                connections[pin] = net.strip().lstrip('\\')
        cells[instance] = cell
        pins[instance] = connections
        for pin, net in connections.items():
            if pin not in OUTPUTS:
                loads[net].append((instance, pin))
    if not cells:
        raise SystemExit(f'clock_power: no instances read from {path}')
    return cells, pins, loads


def classify(cells, pins, loads, root_net, trunk_prefix):
    """Walk the core clock from the pad and sort every cell it reaches"""
    levels = {}
    pending = [root_net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            cell = cells[instance]
            if REPEATER.match(cell) and pin == 'A':
                output = pins[instance].get('X') or pins[instance].get('Y')
                levels[instance] = 'repeater'
                if output:
                    pending.append(output)
            elif GATE.match(cell) and pin == 'CLK':
                levels[instance] = 'clock gate'
                if pins[instance].get('GCLK'):
                    pending.append(pins[instance]['GCLK'])
            elif FLOP.match(cell) and pin in ('CLK', 'GATE', 'GATE_N'):
                levels[instance] = 'flop'
            elif MUX.match(cell):
                levels[instance] = 'clock mux'
            elif pin == 'A_CLK':
                levels[instance] = 'SRAM'
    # Name the repeaters by where they sit
    for instance, level in list(levels.items()):
        if level != 'repeater':
            continue
        output = pins[instance].get('X') or pins[instance].get('Y')
        sinks = [levels.get(load) for load, _ in loads.get(output, [])]
        if instance.startswith(trunk_prefix):
            levels[instance] = 'designed trunk and branches'
        elif any(sink in ('flop', 'clock gate', 'SRAM') for sink in sinks):
            levels[instance] = 'leaves'
        else:
            levels[instance] = 'tool levels'
    return levels


def main():
    parser = argparse.ArgumentParser(description='Split the core clock power by tree level')
    parser.add_argument('netlist', help='final netlist')
    parser.add_argument('power', help="sign-off's power/instances.tsv")
    parser.add_argument('--pad', default='u_pad_core_clk')
    parser.add_argument('--trunk-prefix', default='core_clk_')
    parser.add_argument('-o', '--output')
    args = parser.parse_args()

    cells, pins, loads = read_netlist(args.netlist)
    if args.pad not in pins or 'p2c' not in pins[args.pad]:
        raise SystemExit(f'clock_power: pad {args.pad} with a p2c net not found in {args.netlist}')
    levels = classify(cells, pins, loads, pins[args.pad]['p2c'], args.trunk_prefix)

    power = {}
    with open(args.power) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            power[row['instance']] = float(row['total_w'])
    missing = [instance for instance in levels if instance not in power]
    if missing:
        raise SystemExit(f'clock_power: {len(missing)} clock cells have no power row, such as {missing[0]}')

    totals = defaultdict(float)
    counts = defaultdict(int)
    for instance, level in levels.items():
        totals[level] += power[instance]
        counts[level] += 1
    order = ['designed trunk and branches', 'tool levels', 'leaves', 'clock gate', 'flop', 'SRAM', 'clock mux']
    lines = [f'{"level":30} {"cells":>7} {"mW":>9}']
    for level in order:
        lines.append(f'{level:30} {counts[level]:7d} {totals[level] * 1e3:9.3f}')
    tree = sum(totals[level] for level in order[:4])
    lines.append(f'{"tree (first four rows)":30} {sum(counts[level] for level in order[:4]):7d} {tree * 1e3:9.3f}')
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if args.output:
        open(args.output, 'w').write(text)


if __name__ == '__main__':
    main()
