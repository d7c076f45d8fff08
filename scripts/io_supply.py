#!/usr/bin/env python3
# Pad supply current and ring drop

import argparse
import bisect
import os
import re
import sys

import numpy

INPUT_PAD = "sg13g2_IOPadIn"
RING_CELL = "sg13g2_Filler10000"
BOND_SIDE_UM = 140.0
RING_LAYERS = ["Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
THICK_LAYERS = ["TopMetal1", "TopMetal2"]

# Pad library of each corner, with its pad supply
CORNERS = {
    "slow": ("sg13g2_io_slow_1p08V_3p0V_125C.lib", 3.0),
    "typ": ("sg13g2_io_typ_1p2V_3p3V_25C.lib", 3.3),
    "fast": ("sg13g2_io_fast_1p32V_3p6V_m40C.lib", 3.6),
}

# Core-side slew into an output pad, and the board slew into an input pad (set_input_transition)
CORE_SLEW_NS = 0.17
INPUT_SLEW_NS = 0.5
INPUT_LOAD_PF = 0.024


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Liberty groups as (kind, name, attributes, children)
def parse_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S).replace("\\\n", " ")
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;', text)
    root = ("library", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            stack.pop()
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack[-1][2][token.group(5)] = token.group(6)
    libraries = children(root, "library")
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def children(group, kind, name=None):
    return [child for child in group[3] if child[0] == kind and (name is None or child[1] == name)]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?", text)]


def interpolate(axis, values, point):
    point = min(max(point, axis[0]), axis[-1])
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    weight = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + weight * (values[upper] - values[lower])


def table_value(table, slew, load):
    rows = numbers(table[2]["index_1"])
    columns = numbers(table[2]["index_2"])
    grid = numbers(table[2]["values"])
    line = [interpolate(columns, grid[row * len(columns):(row + 1) * len(columns)], load) for row in range(len(rows))]
    return interpolate(rows, line, slew)


def pad_figures(library, cell_name, pin_name, slew, load):
    cells = children(library, "cell", cell_name)
    if not cells:
        fail(f"no cell {cell_name} in the pad library")
    pin = children(cells[0], "pin", pin_name)[0]
    energy = {}
    for power in children(pin, "internal_power"):
        if power[2].get("related_pg_pin") == "iovdd":
            for edge in ("rise_power", "fall_power"):
                energy[edge] = table_value(children(power, edge)[0], slew, load)
    if len(energy) != 2:
        fail(f"{cell_name}/{pin_name} has no internal power on iovdd")
    transition = {}
    for timing in children(pin, "timing"):
        for edge in ("rise_transition", "fall_transition"):
            if children(timing, edge):
                transition[edge] = table_value(children(timing, edge)[0], slew, load)
    return energy["rise_power"] + energy["fall_power"], transition


# LEF bands of the pad ring's supply rails, per layer, in the cell's y
def ring_bands(lef_file, rails=("iovdd", "iovss")):
    with open(lef_file) as handle:
        text = handle.read()
    macro = re.search(rf"MACRO {RING_CELL}\b(.*?)END {RING_CELL}", text, re.S)
    if macro is None:
        fail(f"no macro {RING_CELL} in {lef_file}")
    bands = {}
    for rail in rails:
        pin = re.search(rf"PIN {rail}\b(.*?)END {rail}", macro.group(1), re.S)
        if pin is None:
            fail(f"no pin {rail} in {RING_CELL}")
        layer = None
        for line in pin.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                bottom, top = float(words[2]), float(words[4])
                bands.setdefault(rail, []).append((layer, bottom, top))
    return bands


def sheet_resistance(tech_lef):
    with open(tech_lef) as handle:
        text = handle.read()
    sheets = {}
    for match in re.finditer(r"LAYER (\w+)\s*\n(.*?)END \1", text, re.S):
        found = re.search(r"RESISTANCE RPERSQ\s+([0-9.]+)", match.group(2))
        if found:
            sheets[match.group(1)] = float(found.group(1))
    return sheets


def rail_line(bands, sheets, layers):
    # Ohms per um of ring, and the rail's centre from the pad's bond side, with the layers in parallel
    conductance = 0.0
    moment = 0.0
    for layer, bottom, top in bands:
        if layer in layers:
            width = top - bottom
            conductance += width / sheets[layer]
            moment += (width / sheets[layer]) * (bottom + top) / 2
    return 1.0 / conductance, moment / conductance


# Pads from the committed pad list: side, cell, port or net, and centre
def read_pads(pad_list):
    pads = []
    with open(pad_list) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 7 and words[0] in "WNES" and words[5].startswith("sg13g2_IOPad"):
                pads.append({"side": words[0], "instance": words[1], "x": float(words[2]), "y": float(words[3]),
                             "cell": words[5], "port": words[6]})
    if not pads:
        fail(f"no pads in {pad_list}")
    return pads


def supply_pads_per_side(pad_plan):
    counts = {side: [0, 0] for side in "WNES"}
    with open(pad_plan) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if line.startswith("#") or words[0] == "side" or len(words) < 5:
                continue
            if words[3] == "sg13g2_IOPadIOVdd":
                counts[words[0]][0] += 1
            elif words[3] == "sg13g2_IOPadIOVss":
                counts[words[0]][1] += 1
    return {side: tuple(pair) for side, pair in counts.items()}


def board_load(sdc_file):
    with open(sdc_file) as handle:
        found = re.search(r"set_load\s+([0-9.]+)\s+\[all_outputs\]", handle.read())
    if found is None:
        fail(f"no set_load on all outputs in {sdc_file}")
    return float(found.group(1))


# Position of a pad along the ring, clockwise from the south-west corner
def ring_position(pad, inset, die):
    side_length = die - 2 * inset
    if pad["side"] == "W":
        return pad["y"] - inset
    if pad["side"] == "N":
        return side_length + pad["x"] - inset
    if pad["side"] == "E":
        return 2 * side_length + (die - inset) - pad["y"]
    return 3 * side_length + (die - inset) - pad["x"]


def ring_drop(feeds, loads, ohms_per_um, loop):
    # Nodal solution of a closed ring fed at 'feeds' with currents drawn at 'loads' (position: amps)
    positions = sorted(set(feeds) | set(loads))
    index = {position: number for number, position in enumerate(positions)}
    size = len(positions)
    matrix = numpy.zeros((size, size))
    for number, position in enumerate(positions):
        following = positions[(number + 1) % size]
        length = (following - position) % loop or loop
        conductance = 1.0 / (ohms_per_um * length)
        other = index[following]
        matrix[number, number] += conductance
        matrix[other, other] += conductance
        matrix[number, other] -= conductance
        matrix[other, number] -= conductance
    current = numpy.zeros(size)
    for position, amps in loads.items():
        current[index[position]] -= amps
    free = [index[position] for position in positions if position not in feeds]
    voltage = numpy.zeros(size)
    voltage[free] = numpy.linalg.solve(matrix[numpy.ix_(free, free)], current[free])
    return -voltage.min()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pad-list", default="runs/pad_list.rst")
    parser.add_argument("--pad-plan", default=os.environ.get("PAD_PLAN", "flow/pad_plans/release13.tsv"))
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--line-mhz", type=float, default=2.048)
    parser.add_argument("--die-um", type=float, default=2440.0)
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_io", "lib")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    load_pf = board_load(args.sdc)
    pads = read_pads(args.pad_list)
    output_cells = {pad["cell"] for pad in pads if pad["cell"].startswith("sg13g2_IOPadOut")}
    if len(output_cells) != 1:
        fail(f"the pad list holds {len(output_cells)} kinds of output pad, and the estimate takes one")
    output_pad = output_cells.pop()
    per_side = supply_pads_per_side(args.pad_plan)
    print(f"IO supply: {len(pads)} pads from {args.pad_list}, board load {load_pf} pF from {args.sdc}")

    # Count the pad supply pads per side and check them against the pad list
    print(f"\nPad supply pads per side ({args.pad_plan})")
    print(f"{'Side':<6}{'IOVDD':>7}{'IOVSS':>7}{'Outputs':>9}")
    for side in "WNES":
        listed = (sum(1 for pad in pads if pad["side"] == side and pad["cell"] == "sg13g2_IOPadIOVdd"),
                  sum(1 for pad in pads if pad["side"] == side and pad["cell"] == "sg13g2_IOPadIOVss"))
        if listed != per_side[side]:
            fail(f"side {side}: the pad list has {listed} pad supply pads, the pad plan {per_side[side]}")
        outputs = sum(1 for pad in pads if pad["side"] == side and pad["cell"] == output_pad)
        print(f"{side:<6}{per_side[side][0]:>7}{per_side[side][1]:>7}{outputs:>9}")

    # Toggle rates as square-wave frequencies in MHz: one rise and one fall per period. A data output
    # changes at most once per clock cycle, so its worst case is half the clock.
    line = args.line_mhz
    operation = {}
    shift = {}
    for pad in pads:
        port = pad["port"]
        if port.startswith("play_clk"):
            operation[port] = line
            shift[port] = 12.5
        elif port in ("ring_out", "irq"):
            operation[port] = 12.5 if port == "ring_out" else 0.0
            shift[port] = 12.5
        elif port == "core_clk":
            operation[port], shift[port] = 133.33, 25.0
        elif port == "arr_clk":
            operation[port], shift[port] = 100.0, 0.0
        elif port.startswith("arr_data") or port == "arr_valid":
            operation[port], shift[port] = 50.0, 12.5
        elif port == "ring_clk":
            operation[port], shift[port] = 25.0, 0.0
        elif port == "ring_in":
            operation[port], shift[port] = 12.5, 0.0
        elif pad["cell"] in (output_pad, INPUT_PAD):
            operation[port], shift[port] = 0.0, 0.0

    # Rails of the pad ring
    bands = ring_bands(os.path.join(platform, "sg13g2_io.lef"))
    sheets = sheet_resistance(os.path.join(platform, "sg13g2_tech.lef"))
    print(f"\nPad ring rails ({RING_CELL} LEF, sheet resistance from the technology LEF)")
    print(f"{'Rail':<7}{'Layers':<42}{'mohm/mm':>9}{'Centre from die edge (um)':>27}")
    rails = {}
    for rail in ("iovdd", "iovss"):
        for name, layers in (("all", RING_LAYERS), ("thick", THICK_LAYERS)):
            ohms, centre = rail_line(bands[rail], sheets, layers)
            rails[rail, name] = (ohms, BOND_SIDE_UM + centre)
            print(f"{rail.upper():<7}{'+'.join(layers):<42}{ohms * 1e6:>9.1f}{BOND_SIDE_UM + centre:>27.1f}")

    # Current per pad and per scenario at each corner
    summary = []
    for corner, (lib_name, volts) in CORNERS.items():
        library = parse_liberty(os.path.join(kit, lib_name))
        out_energy, out_transition = pad_figures(library, output_pad, "pad", CORE_SLEW_NS, load_pf)
        in_energy, _ = pad_figures(library, INPUT_PAD, "p2c", INPUT_SLEW_NS, INPUT_LOAD_PF)
        per_output_ma_mhz = (load_pf * volts + out_energy / volts) * 1e-3
        per_input_ma_mhz = (in_energy / volts) * 1e-3
        rise_ns = out_transition["rise_transition"]
        fall_ns = out_transition["fall_transition"]
        peak_ma = load_pf * 0.8 * volts / rise_ns
        peak_fall_ma = load_pf * 0.8 * volts / fall_ns
        for scenario, rates in (("operation", operation), ("scan shift", shift)):
            currents = {}
            for pad in pads:
                rate = rates.get(pad["port"], 0.0)
                if pad["cell"] == output_pad:
                    currents[pad["instance"]] = rate * per_output_ma_mhz
                elif pad["cell"] == INPUT_PAD:
                    currents[pad["instance"]] = rate * per_input_ma_mhz
            summary.append((corner, volts, scenario, currents, per_output_ma_mhz, per_input_ma_mhz,
                            rise_ns, fall_ns, peak_ma, peak_fall_ma, out_energy, in_energy))

    print(f"\nPer pad at {load_pf} pF: charge per cycle C x V plus the Liberty's internal energy on iovdd")
    print(f"{'Corner':<7}{'IOVDD':>6}{'Output mA/MHz':>15}{'Input mA/MHz':>14}{'Rise ns':>9}{'Fall ns':>9}"
          f"{'Edge peak mA':>14}")
    for entry in summary[::2]:
        corner, volts, _, _, per_output, per_input, rise_ns, fall_ns, peak_ma, peak_fall_ma, _, _ = entry
        print(f"{corner:<7}{volts:>6.1f}{per_output:>15.4f}{per_input:>14.5f}{rise_ns:>9.2f}{fall_ns:>9.2f}"
              f"{max(peak_ma, peak_fall_ma):>14.1f}")

    # Average current and static ring drop per scenario
    print(f"\nAverage pad supply current and ring drop (play_clk at {line} MHz in operation)")
    print(f"{'Corner':<7}{'Scenario':<12}{'Outputs mA':>11}{'Inputs mA':>10}{'Total mA':>9}"
          f"{'IOVDD drop mV':>15}{'IOVSS drop mV':>15}{'Thick only mV':>15}")
    for corner, volts, scenario, currents, *_ in summary:
        outputs = sum(currents[pad["instance"]] for pad in pads if pad["cell"] == output_pad)
        total = sum(currents.values())
        drops = {}
        for rail, cell in (("iovdd", "sg13g2_IOPadIOVdd"), ("iovss", "sg13g2_IOPadIOVss")):
            for name in ("all", "thick"):
                ohms, centre = rails[rail, name]
                loop = 4 * (args.die_um - 2 * centre)
                feeds = {ring_position(pad, centre, args.die_um) for pad in pads if pad["cell"] == cell}
                loads = {}
                for pad in pads:
                    if pad["instance"] in currents:
                        position = ring_position(pad, centre, args.die_um)
                        loads[position] = loads.get(position, 0.0) + currents[pad["instance"]] * 1e-3
                drops[rail, name] = ring_drop(feeds, loads, ohms, loop) * 1e3
        thick = max(drops["iovdd", "thick"], drops["iovss", "thick"])
        print(f"{corner:<7}{scenario:<12}{outputs:>11.2f}{total - outputs:>10.2f}{total:>9.2f}"
              f"{drops['iovdd', 'all']:>15.3f}{drops['iovss', 'all']:>15.3f}{thick:>15.3f}")

    # Simultaneous edges of one side's 16 playout clocks, which share one IOVDD and one IOVSS pad
    print("\nSimultaneous edges of the 16 playout clocks of one side (north or east)")
    print(f"{'Corner':<7}{'Charge nC':>10}{'Peak mA':>9}{'Ring drop mV':>14}{'mV per nH of lead':>19}")
    for corner, volts, scenario, _, _, _, rise_ns, fall_ns, peak_ma, peak_fall_ma, _, _ in summary:
        if scenario != "operation":
            continue
        edge_ns = min(rise_ns, fall_ns)
        peak = 16 * max(peak_ma, peak_fall_ma) * 1e-3
        charge = 16 * load_pf * volts * 1e-3
        worst = 0.0
        for rail, cell in (("iovdd", "sg13g2_IOPadIOVdd"), ("iovss", "sg13g2_IOPadIOVss")):
            ohms, centre = rails[rail, "all"]
            loop = 4 * (args.die_um - 2 * centre)
            feeds = {ring_position(pad, centre, args.die_um) for pad in pads if pad["cell"] == cell}
            for side in "NE":
                loads = {ring_position(pad, centre, args.die_um): peak / 16 for pad in pads
                         if pad["side"] == side and pad["port"].startswith("play_clk")}
                worst = max(worst, ring_drop(feeds, loads, ohms, loop) * 1e3)
        # The current ramps up over about half an edge, so each nH of shared lead adds L x dI/dt
        per_nh_mv = peak / (edge_ns / 2) * 1e3
        print(f"{corner:<7}{charge:>10.2f}{peak * 1e3:>9.0f}{worst:>14.1f}{per_nh_mv:>19.0f}")
    print("\nIO supply: done")


if __name__ == "__main__":
    main()
