#!/usr/bin/env python3
# Simultaneous switching of the output pads

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import io_supply  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
MODELS = os.path.join(KIT, "libs.tech", "ngspice", "models")
PAD_NETLIST = os.path.join(KIT, "libs.ref", "sg13g2_io", "spice", "sg13g2_io.spi")
PAD_LIBERTY = os.path.join(KIT, "libs.ref", "sg13g2_io", "lib")
CELL_LIBERTY = os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "lib")
START_FILE = os.path.join(KIT, "libs.tech", "ngspice", ".spiceinit")
DIODE_MODELS = os.path.join(MODELS, "diodes.lib")

CORNERS = {
    "slow": {"mos": "mos_ss", "diode": "dio_ss", "core": 1.08, "pad": 3.0, "temp": 125,
             "cells": "sg13g2_stdcell_slow_1p08V_125C.lib", "pads": "sg13g2_io_slow_1p08V_3p0V_125C.lib"},
    "typ": {"mos": "mos_tt", "diode": "dio_tt", "core": 1.20, "pad": 3.3, "temp": 25,
            "cells": "sg13g2_stdcell_typ_1p20V_25C.lib", "pads": "sg13g2_io_typ_1p2V_3p3V_25C.lib"},
    "fast": {"mos": "mos_ff", "diode": "dio_ff", "core": 1.32, "pad": 3.6, "temp": -40,
             "cells": "sg13g2_stdcell_fast_1p32V_m40C.lib", "pads": "sg13g2_io_fast_1p32V_3p6V_m40C.lib"},
}

OUTPUT_CELLS = ("sg13g2_IOPadOut4mA", "sg13g2_IOPadOut16mA", "sg13g2_IOPadOut30mA")
INPUT_CELL = "sg13g2_IOPadIn"
SUPPLY_CELLS = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss",
                "sg13g2_IOPadIOVdd": "iovdd", "sg13g2_IOPadIOVss": "iovss"}
RAILS = ("iovdd", "iovss", "vdd", "vss")
FIRST_VICTIMS = ("core_clk", "arr_clk", "ring_clk", "core_rst_n", "scan_en", "test_mode")

# Package, board and die, derived in the plan's section on simultaneous switching
LQFP_NH = 5.0
LEAD_OHM = 0.13
SWEEP_NH = (0.5, 1.0, 2.0, 3.0, 4.0, 5.0, 6.0, 8.0, 10.0)
RING_NH_PER_MM = 0.5
RING_FF_PER_UM = 1.0
DECAP_NF, DECAP_ESL_NH, DECAP_ESR_OHM = 100.0, 1.0, 0.02
VIA_NH = 0.2
BULK_UF, BULK_ESR_OHM, REGULATOR_NH, REGULATOR_OHM = 10.0, 0.01, 5.0, 0.02
SOURCE_OHM = 50.0
CORE_NF, CORE_ESR_OHM, CORE_MA, CORE_FEED_OHM = 1.0, 0.5, 62.8, 0.2
P2C_LOAD_PF = io_supply.INPUT_LOAD_PF
CORE_SLEW_NS = io_supply.CORE_SLEW_NS
DIE_UM = 2440.0
SITE_PITCH_UM, FIRST_SITE_UM, PAD_CENTRE_UM = 90.0, 365.0, 230.0

# Budget
PERIOD_GOAL_NS = 12.0
SETUP_GOAL_NS = 0.45
BASE_CLOCK_TO_OUT_NS = 8.37
OCV = 1.05
LVCMOS_LOW_V, LVCMOS_HIGH_V = 0.8, 2.0

# The kit's junction diodes need a larger gmin than the default, or the time step collapses (see the
# plan). A deck that fails or crawls runs again with the next value.
GMIN_LADDER = (1e-8, 1e-7, 1e-6)
ATTEMPT_SECONDS = 400
OPTIONS = ".option gmin={gmin:g} method=gear reltol=1e-3 klu"
EDGE_START_NS = 1.0
SETTLE_NS = {"slow": 9.0, "typ": 7.5, "fast": 6.5}


def fail(message):
    print(f"pad switching: FAIL: {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"pad switching: {message}", flush=True)


# Pad plans
def read_plan(path):
    pads = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if path.endswith(".tsv"):
        header = None
        for line in lines:
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split("\t")
            if header is None:
                header = words
                continue
            row = dict(zip(header, words))
            pads.append({"side": row["side"], "site": int(row["site"]), "instance": row["instance"],
                         "cell": row["cell"], "port": row["port"], "stagger": row.get("stagger", "-")})
    else:
        pads = read_pad_list(lines, path)
    if not pads:
        fail(f"no pads in {path}")
    return pads


def read_pad_list(lines, path):
    rules = [number for number, line in enumerate(lines) if re.match(r"^=+(\s+=+)+\s*$", line)]
    if len(rules) < 3:
        fail(f"{path}: no pad table")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    header = [lines[rules[0] + 1][start:end if index < len(spans) - 1 else None].strip()
              for index, (start, end) in enumerate(spans)]
    pads = []
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[start:spans[index + 1][0] if index < len(spans) - 1 else None].strip()
                 for index, (start, _) in enumerate(spans)]
        row = dict(zip(header, cells))
        side = row["Side"]
        along = float(row["y (um)"]) if side in "WE" else float(row["x (um)"])
        site = round((along - FIRST_SITE_UM) / SITE_PITCH_UM)
        pads.append({"side": side, "site": site, "instance": row["Instance"], "cell": row["Cell"],
                     "port": row["Port or net"], "stagger": row.get("Stagger", "-") or "-"})
    return pads


def check_plan(pads):
    counts = {}
    for pad in pads:
        counts[pad["cell"]] = counts.get(pad["cell"], 0) + 1
        if pad["cell"] not in OUTPUT_CELLS + (INPUT_CELL,) + tuple(SUPPLY_CELLS):
            fail(f"{pad['instance']}: unknown pad cell {pad['cell']}")
        if pad["stagger"] != "-" and pad["cell"] not in OUTPUT_CELLS:
            fail(f"{pad['instance']}: a stagger on a pad that is no output")
    for cell in SUPPLY_CELLS:
        if counts.get(cell, 0) != 4:
            fail(f"the plan has {counts.get(cell, 0)} {cell}, the requirements' table four")
    if len(pads) != 74:
        fail(f"the plan has {len(pads)} pads, the requirements' table 74")
    clock = [pad for pad in pads if pad["port"] == "core_clk"]
    if not clock or (clock[0]["side"], clock[0]["site"]) != ("S", 0):
        fail("core_clk is not at the south side's site 0")
    sites = {(pad["side"], pad["site"]) for pad in pads}
    if len(sites) != len(pads) or any(not 0 <= pad["site"] < 20 for pad in pads):
        fail("two pads share a site, or a site lies outside 0..19")


# Distance along a rail's centre line, clockwise from the south-west corner
def ring_position(side, site, inset):
    along = FIRST_SITE_UM + SITE_PITCH_UM * site - inset
    length = DIE_UM - 2 * inset
    offset = {"W": 0, "N": 1, "E": 2, "S": 3}[side] * length
    return offset + (along if side in "WN" else length - along)


def rail_geometry():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    bands = io_supply.ring_bands(os.path.join(platform, "sg13g2_io.lef"), RAILS)
    sheets = io_supply.sheet_resistance(os.path.join(platform, "sg13g2_tech.lef"))
    geometry = {}
    for rail in RAILS:
        ohms_per_um, centre = io_supply.rail_line(bands[rail], sheets, io_supply.RING_LAYERS)
        geometry[rail] = (ohms_per_um, io_supply.BOND_SIDE_UM + centre)
    return geometry


# Liberty figures
class Timing:
    def __init__(self):
        self.libraries = {}

    def library(self, path):
        if path not in self.libraries:
            self.libraries[path] = io_supply.parse_liberty(path)
        return self.libraries[path]

    def pin(self, path, cell, pin):
        cells = io_supply.children(self.library(path), "cell", cell)
        if not cells:
            fail(f"no cell {cell} in {path}")
        pins = io_supply.children(cells[0], "pin", pin)
        if not pins:
            fail(f"no pin {cell}/{pin} in {path}")
        return pins[0]

    def arc(self, path, cell, pin, edge, slew, load):
        for timing in io_supply.children(self.pin(path, cell, pin), "timing"):
            delay = io_supply.children(timing, f"cell_{edge}")
            transition = io_supply.children(timing, f"{edge}_transition")
            if delay and transition:
                return (io_supply.table_value(delay[0], slew, load),
                        io_supply.table_value(transition[0], slew, load))
        fail(f"no {edge} arc on {cell}/{pin} in {path}")

    def capacitance(self, path, cell, pin):
        return float(self.pin(path, cell, pin)[2]["capacitance"])

    # Offset of a chain of delay cells into an output pad's c2p, per edge
    def stagger(self, corner, chain, pad_cell):
        if chain == "-":
            return {"rise": 0.0, "fall": 0.0}
        cells = chain.split("+")
        cell_lib = os.path.join(CELL_LIBERTY, CORNERS[corner]["cells"])
        pad_lib = os.path.join(PAD_LIBERTY, CORNERS[corner]["pads"])
        offsets = {}
        for edge in ("rise", "fall"):
            slew = CORE_SLEW_NS
            total = 0.0
            for index, cell in enumerate(cells):
                if index + 1 < len(cells):
                    load = self.capacitance(cell_lib, cells[index + 1], "A")
                else:
                    load = self.capacitance(pad_lib, pad_cell, "c2p")
                delay, slew = self.arc(cell_lib, cell, "X", edge, slew, load)
                total += delay
            offsets[edge] = total
        return offsets

    # Slow-corner delay of a pad at the board load, less the 30 mA pad's
    def extra_pad_delay(self, cell, load_pf):
        pad_lib = os.path.join(PAD_LIBERTY, CORNERS["slow"]["pads"])
        worst = 0.0
        for edge in ("rise", "fall"):
            own = self.arc(pad_lib, cell, "pad", edge, CORE_SLEW_NS, load_pf)[0]
            strong = self.arc(pad_lib, "sg13g2_IOPadOut30mA", "pad", edge, CORE_SLEW_NS, load_pf)[0]
            worst = max(worst, own - strong)
        return worst


# Cases of a plan: which outputs switch, which are held and where, and the inputs' level
def side_distance(pad, supplies, rail, geometry):
    inset = geometry[rail][1]
    loop = 4 * (DIE_UM - 2 * inset)
    here = ring_position(pad["side"], pad["site"], inset)
    same_side = [supply for supply in supplies if supply["side"] == pad["side"]]
    candidates = same_side or supplies
    return min(min(abs(here - ring_position(s["side"], s["site"], inset)),
                   loop - abs(here - ring_position(s["side"], s["site"], inset))) for s in candidates)


def build_cases(pads, geometry):
    outputs = [pad for pad in pads if pad["cell"] in OUTPUT_CELLS]
    cases = []
    for side in "NE":
        playout = [pad for pad in outputs if pad["side"] == side and pad["port"].startswith("play_clk")]
        if len(playout) != 16:
            fail(f"side {side} has {len(playout)} playout clocks, not 16")
        for level, rail in (("low", "iovss"), ("high", "iovdd")):
            supplies = [pad for pad in pads if SUPPLY_CELLS.get(pad["cell"]) == rail]
            ordered = sorted(playout, key=lambda pad: (side_distance(pad, supplies, rail, geometry), pad["site"]))
            for place, victim in (("next", ordered[0]), ("far", ordered[-1])):
                for edge in ("rise", "fall"):
                    cases.append({"name": f"{side}15_{edge}_{level}_{place}", "edge": edge, "level": level,
                                  "switching": [pad for pad in playout if pad is not victim],
                                  "victim": victim["port"]})
    playout = [pad for pad in outputs if pad["port"].startswith("play_clk")]
    for name, switching in (("play32", playout), ("shift34", outputs)):
        for edge in ("rise", "fall"):
            for level in ("low", "high"):
                cases.append({"name": f"{name}_{edge}_{level}", "edge": edge, "level": level,
                              "switching": switching, "victim": "-"})
    for cell in sorted({pad["cell"] for pad in outputs}):
        rail = "iovss"
        supplies = [pad for pad in pads if SUPPLY_CELLS.get(pad["cell"]) == rail]
        reference = min((pad for pad in outputs if pad["cell"] == cell),
                        key=lambda pad: (side_distance(pad, supplies, rail, geometry), pad["port"]))
        for edge in ("rise", "fall"):
            cases.append({"name": f"alone_{cell[-4:]}_{edge}", "edge": edge, "level": "low",
                          "switching": [reference], "victim": "-", "reference": cell})
    return cases


# Core-side 50% point of a switching output's c2p ramp
def core_time(offsets, instance, edge):
    return EDGE_START_NS + offsets[instance][edge] + CORE_SLEW_NS / 0.8 / 2


def node(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


# Antenna diodes without their breakdown branch
def antenna_diodes():
    with open(DIODE_MODELS) as handle:
        text = handle.read()
    models = {match.group(1).lower(): match.group(0)
              for match in re.finditer(r"^\.model\s+(\w+)\s+D\s*\(.*?\)", text, re.M | re.I | re.S)}
    lines = []
    for diode in ("dantenna", "dpantenna"):
        block = re.search(rf"^\.subckt\s+{diode}\s.*?^\.ends\b.*?$", text, re.M | re.I | re.S)
        if block is None:
            fail(f"no subcircuit {diode} in {DIODE_MODELS}")
        body = []
        for line in block.group(0).splitlines():
            words = line.split()
            if line.upper().startswith("D") and len(words) > 3:
                model = words[3].lower()
                if model not in models:
                    fail(f"no model {model} in {DIODE_MODELS}")
                stripped = re.sub(r"\b(bv|ibv|nbv|tcv)\s*=\s*[-+0-9.eE]+", "", models[model], flags=re.I)
                stripped = re.sub(rf"^\.model\s+{model}\b", f".model {model}_nobv", stripped, flags=re.I)
                lines.append(" ".join(stripped.split()))
                words[3] = f"{model}_nobv"
                line = " ".join(words)
            body.append(line)
        lines += body
    return lines


# One deck
def write_deck(path, pads, case, corner, lead_nh, geometry, offsets, gmin):
    settings = CORNERS[corner]
    core_v, pad_v = settings["core"], settings["pad"]
    switching = {pad["instance"] for pad in case["switching"]}
    held_high = case["level"] == "high"
    lines = [f"* {case['name']} at the {corner} corner, {lead_nh} nH per lead",
             "* The antenna diodes are defined ahead of the kit's, which ngspice then ignores. Their breakdown",
             "* branch is dropped, because its fit fails and stalls the time step at 125 C, and the real",
             "* breakdown lies far above the ring's supply.",
             *antenna_diodes(),
             f".lib {MODELS}/cornerMOSlv.lib {settings['mos']}",
             f".lib {MODELS}/cornerMOShv.lib {settings['mos']}",
             f".lib {MODELS}/cornerDIO.lib {settings['diode']}",
             f".lib {MODELS}/cornerRES.lib res_typ",
             f".include {PAD_NETLIST}",
             f".temp {settings['temp']}",
             OPTIONS.format(gmin=gmin),
             "* The kit's resistors take their body to a node sub!, which its netlist leaves floating",
             ".global sub!", "Vsubstrate sub! 0 0", ""]

    # Pad ring rails between the pads' positions and the corners
    ring_nodes = {}
    for rail in RAILS:
        ohms_per_um, inset = geometry[rail]
        length = DIE_UM - 2 * inset
        points = sorted({ring_position(pad["side"], pad["site"], inset) for pad in pads} |
                        {index * length for index in range(4)})
        index = {point: number for number, point in enumerate(points)}
        for pad in pads:
            ring_nodes[rail, pad["instance"]] = f"{rail}_{index[ring_position(pad['side'], pad['site'], inset)]}"
        for number, point in enumerate(points):
            following = points[(number + 1) % len(points)]
            span_um = (following - point) % (4 * length)
            after = f"{rail}_{(number + 1) % len(points)}"
            lines.append(f"R{rail}_{number} {rail}_{number} {rail}_{number}m {ohms_per_um * span_um:.6g}")
            lines.append(f"L{rail}_{number} {rail}_{number}m {after} {RING_NH_PER_MM * span_um / 1000:.6g}n")
            before_um = (point - points[number - 1]) % (4 * length)
            other = {"iovdd": f"iovss_{number}", "vdd": f"vss_{number}"}.get(rail, "0")
            lines.append(f"C{rail}_{number} {rail}_{number} {other} {RING_FF_PER_UM * (span_um + before_um) / 2:.4g}f")
    lines.append("")

    # Board planes and regulators
    lines += [f"Vreg_iovdd reg_iovdd 0 {pad_v}", f"Vreg_vdd reg_vdd 0 {core_v}"]
    for plane in ("iovdd", "vdd"):
        lines += [f"Rreg_{plane} reg_{plane} reg_{plane}m {REGULATOR_OHM}",
                  f"Lreg_{plane} reg_{plane}m plane_{plane} {REGULATOR_NH}n",
                  f"Cbulk_{plane} plane_{plane} bulk_{plane} {BULK_UF}u",
                  f"Rbulk_{plane} bulk_{plane} 0 {BULK_ESR_OHM}"]
    lines.append("")

    # Core grid
    lines += [f"Ccore core_vdd core_cap {CORE_NF}n", f"Rcore core_cap core_vss {CORE_ESR_OHM}",
              f"Icore core_vdd core_vss {CORE_MA}m"]
    saves = []
    measures = []
    for pad in pads:
        name = node(pad["instance"])
        rails = [ring_nodes[rail, pad["instance"]] for rail in ("vss", "vdd", "iovss", "iovdd")]
        bond = f"bond_{name}"
        lead = [f"Rlead_{name} {bond} lead_{name} {LEAD_OHM}", f"Llead_{name} lead_{name} board_{name} {lead_nh}n"]
        kind = SUPPLY_CELLS.get(pad["cell"])
        if kind:
            own = ring_nodes[kind, pad["instance"]]
            lines.append(f"X{name} {' '.join(rails)} {pad['cell']}")
            lines.append(f"Rbond_{name} {own} {bond} 1e-3")
            lines += lead
            if kind in ("vdd", "iovdd"):
                lines += [f"Lvia_{name} board_{name} plane_{kind} {VIA_NH}n",
                          f"Cdecap_{name} board_{name} decap_{name} {DECAP_NF}n",
                          f"Ldecap_{name} decap_{name} decap_{name}m {DECAP_ESL_NH}n",
                          f"Rdecap_{name} decap_{name}m 0 {DECAP_ESR_OHM}"]
            else:
                lines.append(f"Lvia_{name} board_{name} 0 {VIA_NH}n")
            if kind in ("vdd", "vss"):
                lines.append(f"Rfeed_{name} {own} core_{kind} {CORE_FEED_OHM}")
        elif pad["cell"] in OUTPUT_CELLS:
            lines.append(f"X{name} {' '.join(rails)} c2p_{name} {bond} {pad['cell']}")
            lines += lead + [f"Cload_{name} board_{name} 0 {board_load_pf()}p"]
            vss_local, vdd_local = rails[0], rails[1]
            if pad["instance"] in switching:
                start = EDGE_START_NS + offsets[pad["instance"]][case["edge"]]
                ramp = CORE_SLEW_NS / 0.8
                low, high = (0, core_v) if case["edge"] == "rise" else (core_v, 0)
                lines.append(f"Vc2p_{name} c2p_{name} {vss_local} pwl(0 {low} {start:.4f}n {low} "
                             f"{start + ramp:.4f}n {high})")
                edge = case["edge"]
                measures.append(f".meas tran edge_{name} when v(board_{name})={pad_v / 2} {edge}=last")
                saves.append(f"v(board_{name})")
            else:
                level = core_v if held_high else 0
                lines.append(f"Vc2p_{name} c2p_{name} {vss_local} {level}")
                if held_high:
                    measures.append(f".meas tran quiet_{name} min v(board_{name}) from={EDGE_START_NS}n")
                else:
                    measures.append(f".meas tran quiet_{name} max v(board_{name}) from={EDGE_START_NS}n")
                saves.append(f"v(board_{name})")
        else:
            vss_local, vdd_local = rails[0], rails[1]
            level = pad_v if held_high else 0
            lines.append(f"X{name} {' '.join(rails)} p2c_{name} {bond} {pad['cell']}")
            lines += lead
            lines += [f"Vsrc_{name} src_{name} 0 {level}", f"Rsrc_{name} src_{name} board_{name} {SOURCE_OHM}",
                      f"Cp2c_{name} p2c_{name} {vss_local} {P2C_LOAD_PF}p"]
            if held_high:
                lines.append(f"Edev_{name} dev_{name} 0 {vdd_local} p2c_{name} 1")
            else:
                lines.append(f"Edev_{name} dev_{name} 0 p2c_{name} {vss_local} 1")
            measures.append(f".meas tran input_{name} max v(dev_{name}) from={EDGE_START_NS}n")
            saves.append(f"v(dev_{name})")
    stop = EDGE_START_NS + max(max(offset.values()) for offset in offsets.values()) + SETTLE_NS[corner]
    lines += ["", f".save {' '.join(sorted(set(saves)))}", f".tran 20p {stop:.3f}n", *measures, ".end", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


LOAD_PF = [None]


def board_load_pf():
    return LOAD_PF[0]


# One simulation and its measurements
def simulate(folder, deck):
    log = deck[:-4] + ".log"
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=folder, stdout=handle,
                                    stderr=subprocess.STDOUT, env=dict(os.environ, PDK="ihp-sg13g2"),
                                    timeout=ATTEMPT_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = f"time-out after {ATTEMPT_SECONDS} s"
    seconds = time.time() - start
    with open(log) as handle:
        text = handle.read()
    values = {}
    for match in re.finditer(r"^\s*(\w+)\s*=\s*([-+0-9.eE]+)", text, re.M):
        values[match.group(1).lower()] = float(match.group(2))
    problems = []
    if status != 0:
        problems.append(f"ngspice exit {status}")
    # Singular-matrix warnings while the operating point is stepped in are recovered from and not fatal
    for pattern in ("Timestep too small", "simulation(s) aborted", "Transient op failed", "Error on line",
                    "Unable to find definition", "Could not find", "could not be simulated"):
        if pattern in text:
            problems.append(pattern.lower())
    for match in re.finditer(r"^\s*(\w+)\s*=?\s*failed", text, re.M):
        problems.append(f"measurement {match.group(1)} failed")
    if "No. of Data Rows" not in text:
        problems.append("no transient data")
    return values, problems, seconds


# Budgets of a case from its measurements
def judge(case, corner, values, pads, offsets, alone, budget):
    settings = CORNERS[corner]
    result = {"glitch": 0.0, "glitch_limit": 0.0, "glitch_at": "-", "input": 0.0, "input_at": "-",
              "pushout": 0.0, "pushout_at": "-", "missing": []}
    limit_low = LVCMOS_LOW_V / 2
    limit_high = (settings["pad"] - LVCMOS_HIGH_V) / 2
    switching = {pad["instance"] for pad in case["switching"]}
    worst_ratio = -1.0
    for pad in pads:
        name = node(pad["instance"]).lower()
        if pad["cell"] in OUTPUT_CELLS and pad["instance"] not in switching:
            value = values.get(f"quiet_{name}")
            if value is None:
                result["missing"].append(f"quiet_{name}")
                continue
            glitch = settings["pad"] - value if case["level"] == "high" else value
            limit = limit_high if case["level"] == "high" else limit_low
            if glitch / limit > worst_ratio:
                worst_ratio = glitch / limit
                result.update(glitch=glitch, glitch_limit=limit, glitch_at=pad["port"])
        elif pad["cell"] == INPUT_CELL:
            value = values.get(f"input_{name}")
            if value is None:
                result["missing"].append(f"input_{name}")
                continue
            result.setdefault("inputs", {})[pad["port"]] = value
            if value > result["input"] or result["input_at"] == "-":
                result.update(input=value, input_at=pad["port"])
        elif pad["instance"] in switching and alone is not None:
            edge = values.get(f"edge_{name}")
            if edge is None:
                result["missing"].append(f"edge_{name}")
                continue
            delay = edge * 1e9 - core_time(offsets, pad["instance"], case["edge"])
            pushout = delay - alone[pad["cell"]]
            if pushout > result["pushout"] or result["pushout_at"] == "-":
                result.update(pushout=pushout, pushout_at=pad["port"])
    result["input_limit"] = settings["core"] / 2
    result["pushout_limit"] = budget
    result["pass"] = (not result["missing"] and result["glitch"] < result["glitch_limit"] + (worst_ratio < 0) * 1e9
                      and result["input"] < result["input_limit"] and result["pushout"] <= budget)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan", help="pad plan (.tsv) or a layout's pad list (.rst)")
    parser.add_argument("--out", required=True, help="run folder under build/")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--stated-nh", type=float, default=LQFP_NH)
    parser.add_argument("--sweep", default=",".join(str(value) for value in SWEEP_NH),
                        help="lead inductances in nH, ascending; 'stated' runs the stated figure alone")
    parser.add_argument("--from-bottom", action="store_true",
                        help="climb the sweep from its lowest value instead of starting at the stated one")
    parser.add_argument("--cases", default="", help="regular expression on case names")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    args = parser.parse_args()

    started = time.time()
    if shutil.which("ngspice") is None:
        fail("ngspice is not on PATH")
    version = subprocess.run(["ngspice", "--version"], capture_output=True, text=True).stdout
    if "ngspice-45" not in version:
        fail(f"ngspice 45 is needed, found: {version.strip().splitlines()[1:2]}")
    for path in (PAD_NETLIST, START_FILE, MODELS):
        if not os.path.exists(path):
            fail(f"missing {path}")
    LOAD_PF[0] = io_supply.board_load(args.sdc)

    pads = read_plan(args.plan)
    check_plan(pads)
    geometry = rail_geometry()
    timing = Timing()
    corners = args.corners.split(",")
    sweep = [args.stated_nh] if args.sweep == "stated" else sorted(float(value) for value in args.sweep.split(","))
    if args.stated_nh not in sweep:
        fail(f"the sweep {sweep} does not hold the stated {args.stated_nh} nH")
    cases = build_cases(pads, geometry)
    if args.cases:
        cases = [case for case in cases if re.search(args.cases, case["name"]) or "reference" in case]
    os.makedirs(args.out, exist_ok=True)
    shutil.copy(START_FILE, os.path.join(args.out, ".spiceinit"))
    progress(f"{len(pads)} pads from {args.plan}, {len(cases)} cases, corners {', '.join(corners)}, "
             f"sweep {', '.join(f'{value:g}' for value in sweep)} nH, stated {args.stated_nh:g} nH, "
             f"{args.threads} threads")

    # Offsets per output and corner, and the push-out budget
    outputs = [pad for pad in pads if pad["cell"] in OUTPUT_CELLS]
    offsets = {corner: {pad["instance"]: timing.stagger(corner, pad["stagger"], pad["cell"]) for pad in outputs}
               for corner in CORNERS}
    spread = {corner: max(max(value.values()) for value in offsets[corner].values()) for corner in CORNERS}
    extra = max(timing.extra_pad_delay(cell, LOAD_PF[0]) for cell in {pad["cell"] for pad in outputs})
    budget = PERIOD_GOAL_NS - SETUP_GOAL_NS - BASE_CLOCK_TO_OUT_NS - OCV * spread["slow"] - extra
    progress(f"group spread {spread['fast']:.3f} ns fast, {spread['slow']:.3f} ns slow; extra pad delay "
             f"{extra:.3f} ns; push-out budget {budget:.3f} ns")

    # Runs: each case and corner starts at the stated inductance, climbs while it passes and descends
    # while it fails; with --from-bottom it climbs from the lowest value
    first = 0 if args.from_bottom else sweep.index(args.stated_nh)
    chains = {(case["name"], corner): first for case in cases for corner in corners}
    climbing = {key: True for key in chains}
    by_name = {case["name"]: case for case in cases}
    rows = {}
    errors = []

    def run(name, corner, lead_nh):
        case = by_name[name]
        stem = f"{name}_{corner}_{lead_nh:g}nH".replace(".", "p")
        deck = os.path.join(args.out, stem + ".cir")
        spent = 0.0
        for gmin in GMIN_LADDER:
            write_deck(deck, pads, case, corner, lead_nh, geometry, offsets[corner], gmin)
            values, problems, seconds = simulate(args.out, deck)
            spent += seconds
            if not problems:
                break
            progress(f"{name} {corner} {lead_nh:g} nH: gmin {gmin:g} S failed ({'; '.join(problems)})")
        values["gmin"] = gmin
        return name, corner, lead_nh, values, problems, spent

    alone = {}
    references = [case["name"] for case in cases if "reference" in case]
    reference_runs = {}
    waiting = {}
    pending = set()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        # Reference edges are run at each corner and inductance that a case reaches
        def submit(name, corner):
            lead_nh = sweep[chains[name, corner]]
            if (corner, lead_nh) not in reference_runs:
                reference_runs[corner, lead_nh] = 0
                pending.update(pool.submit(run, reference, corner, lead_nh) for reference in references)
            pending.add(pool.submit(run, name, corner, lead_nh))

        def finish(name, corner, lead_nh, values, problems, seconds):
            case = by_name[name]
            reference = alone.get((corner, lead_nh, case["edge"]))
            if problems or reference is None or len(reference) < len({pad["cell"] for pad in outputs}):
                problems = problems or ["no reference edge"]
                errors.append(f"{name} {corner} {lead_nh:g} nH: {'; '.join(problems)}")
                result = {"pass": False, "problems": problems}
            else:
                result = judge(case, corner, values, pads, offsets[corner], reference, budget)
                if result["missing"]:
                    errors.append(f"{name} {corner} {lead_nh:g} nH: missing {', '.join(result['missing'][:3])}")
            result["seconds"] = seconds
            result["gmin"] = values.get("gmin", GMIN_LADDER[-1])
            rows[name, corner, lead_nh] = result
            verdict = "pass" if result["pass"] else "FAIL"
            detail = ("; ".join(result["problems"]) if "problems" in result else
                      f"glitch {result['glitch']:.3f}/{result['glitch_limit']:.3f} V at {result['glitch_at']}, "
                      f"input {result['input']:.3f}/{result['input_limit']:.3f} V at {result['input_at']}, "
                      f"push-out {result['pushout']:.3f}/{budget:.3f} ns at {result['pushout_at']}")
            progress(f"{name} {corner} {lead_nh:g} nH: {verdict} ({detail}; {seconds:.0f} s, "
                     f"gmin {result['gmin']:g} S)")
            step = chains[name, corner]
            if result["pass"] and climbing[name, corner] and step + 1 < len(sweep):
                chains[name, corner] += 1
                submit(name, corner)
            elif not result["pass"] and step == first and first > 0 and "problems" not in result:
                climbing[name, corner] = False
            if not result["pass"] and not climbing[name, corner] and step > 0 and "problems" not in result:
                chains[name, corner] -= 1
                submit(name, corner)

        for case in cases:
            if "reference" not in case:
                for corner in corners:
                    submit(case["name"], corner)
        while pending:
            done, remaining = concurrent.futures.wait(pending, return_when=concurrent.futures.FIRST_COMPLETED)
            pending.difference_update(done)
            for future in done:
                name, corner, lead_nh, values, problems, seconds = future.result()
                case = by_name[name]
                if "reference" not in case:
                    if reference_runs[corner, lead_nh] < len(references):
                        waiting.setdefault((corner, lead_nh), []).append((name, corner, lead_nh, values, problems,
                                                                           seconds))
                    else:
                        finish(name, corner, lead_nh, values, problems, seconds)
                    continue
                pad = case["switching"][0]
                key = node(pad["instance"]).lower()
                if problems or f"edge_{key}" not in values:
                    errors.append(f"{name} {corner} {lead_nh:g} nH: {'; '.join(problems) or 'no edge'}")
                    progress(f"{name} {corner} {lead_nh:g} nH: FAILED ({'; '.join(problems) or 'no edge'})")
                else:
                    delay = values[f"edge_{key}"] * 1e9 - core_time(offsets[corner], pad["instance"], case["edge"])
                    alone.setdefault((corner, lead_nh, case["edge"]), {})[case["reference"]] = delay
                    progress(f"{name} {corner} {lead_nh:g} nH: {pad['port']} alone {delay:.3f} ns ({seconds:.0f} s)")
                reference_runs[corner, lead_nh] += 1
                if reference_runs[corner, lead_nh] == len(references):
                    for entry in waiting.pop((corner, lead_nh), []):
                        finish(*entry)

    # Case table
    table = os.path.join(args.out, "cases.tsv")
    failures = []
    with open(table, "w") as handle:
        handle.write(f"# Cases of {args.plan} at {args.stated_nh:g} nH, written by scripts/pad_switching.py\n")
        handle.write("case\tcorner\tlargest_nh\tat_nh\tpass\tglitch_v\tglitch_limit_v\tglitch_at\tinput_v\t"
                     "input_limit_v\tinput_at\tpushout_ns\tpushout_limit_ns\tpushout_at\tgmin_s\n")
        for case in cases:
            if "reference" in case:
                continue
            for corner in corners:
                # Values below the first one run are taken to pass, as the plan states
                largest = None
                run_values = [lead for lead in sweep if (case["name"], corner, lead) in rows]
                for lead_nh in sweep[sweep.index(min(run_values)):]:
                    row = rows.get((case["name"], corner, lead_nh))
                    if row is None or not row["pass"]:
                        break
                    largest = lead_nh
                stated = rows.get((case["name"], corner, args.stated_nh))
                if stated is None:
                    stated = rows[case["name"], corner, sweep[chains[case["name"], corner]]]
                    at = sweep[chains[case["name"], corner]]
                else:
                    at = args.stated_nh
                if largest is None or largest < args.stated_nh:
                    reason = ("did not run to the end" if "problems" in stated else
                              f"misses its budget (glitch {stated['glitch']:.3f} V, input {stated['input']:.3f} V, "
                              f"push-out {stated['pushout']:.3f} ns)")
                    failures.append(f"{case['name']} {corner}: largest passing "
                                    f"{'none' if largest is None else f'{largest:g} nH'}, {reason}")
                if "problems" in stated:
                    handle.write(f"{case['name']}\t{corner}\t{'-' if largest is None else f'{largest:g}'}\t{at:g}\t"
                                 f"no\t-\t-\t-\t-\t-\t-\t-\t-\t{'; '.join(stated['problems'])}\t{stated['gmin']:g}\n")
                    continue
                handle.write(f"{case['name']}\t{corner}\t{'-' if largest is None else f'{largest:g}'}\t{at:g}\t"
                             f"{'yes' if stated['pass'] else 'no'}\t{stated['glitch']:.3f}\t"
                             f"{stated['glitch_limit']:.3f}\t{stated['glitch_at']}\t{stated['input']:.3f}\t"
                             f"{stated['input_limit']:.3f}\t{stated['input_at']}\t{stated['pushout']:.3f}\t"
                             f"{budget:.3f}\t{stated['pushout_at']}\t{stated['gmin']:g}\n")

    # Summary
    seconds = time.time() - started
    simulated = sum(row["seconds"] for row in rows.values())
    summary = os.path.join(args.out, "summary.txt")
    with open(summary, "w") as handle:
        handle.write(f"plan {args.plan}\nstated lead inductance {args.stated_nh:g} nH\n"
                     f"push-out budget {budget:.3f} ns (group spread {spread['slow']:.3f} ns slow, "
                     f"{spread['fast']:.3f} ns fast, extra pad delay {extra:.3f} ns)\n"
                     f"runs {len(rows) + len(references) * len(reference_runs)}, wall {seconds:.0f} s at {args.threads} threads, "
                     f"simulated {simulated:.0f} s\n")
        for port in FIRST_VICTIMS:
            seen = [row["inputs"][port] for row in rows.values() if port in row.get("inputs", {})]
            if seen:
                handle.write(f"{port}: largest p2c deviation {max(seen):.3f} V over {len(seen)} runs\n")
        for line in failures:
            handle.write(f"below the stated inductance: {line}\n")
        for line in errors:
            handle.write(f"error: {line}\n")
        handle.write(f"result {'PASS' if not failures and not errors else 'FAIL'}\n")
    with open(summary) as handle:
        sys.stdout.write(handle.read())
    progress(f"case table {table}")
    if errors:
        fail(f"{len(errors)} simulations failed, did not converge or lack a measurement")
    if failures:
        fail(f"{len(failures)} cases miss their budget at or below {args.stated_nh:g} nH")
    progress(f"PASS in {seconds:.0f} s")


if __name__ == "__main__":
    main()
