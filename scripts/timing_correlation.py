#!/usr/bin/env python3
"""Timing correlation between the layout flow and sign-off"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path


class Unreadable(Exception):
    pass


def load_config(path):
    config = {}
    pending = [Path(path)]
    while pending:
        part = tomllib.loads(pending.pop().read_text())
        for key, value in part.items():
            if key == "include":
                pending.extend(Path(name) for name in ([value] if isinstance(value, str) else value))
            elif isinstance(value, list):
                config.setdefault(key, []).extend(value)
            elif isinstance(value, dict):
                config.setdefault(key, {}).update(value)
            else:
                config[key] = value
    return config


# Sign-off's reports of one mode and corner
def read_facts(folder):
    facts = folder / "sta.tsv"
    if not facts.is_file():
        raise Unreadable(f"{facts}: no timing facts")
    worst = {}
    slacks = {"max": [], "min": []}
    for number, line in enumerate(facts.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "slack":
                slacks[fields[1]].append((float(fields[4]), fields[5], fields[6]))
        except (IndexError, KeyError, ValueError):
            raise Unreadable(f"{facts}:{number}: unreadable line: {line[:80]}")
    if "end" not in facts.read_text().splitlines()[-1:]:
        raise Unreadable(f"{facts}: ends before its last line")
    result = {}
    for side, check in (("max", "setup"), ("min", "hold")):
        if side not in worst:
            raise Unreadable(f"{facts}: no worst {check} slack")
        if not slacks[side]:
            raise Unreadable(f"{facts}: no {check} endpoints")
        least = min(slacks[side])
        if abs(least[0] - worst[side]) > 5e-4:
            raise Unreadable(f"{facts}: worst {check} slack {worst[side]} is not that of its endpoints ({least[0]})")
        result[check] = (worst[side], least[1], least[2])
    result["endpoints"] = {side: {} for side in slacks}
    for side, values in slacks.items():
        for slack, pin, start in values:
            known = result["endpoints"][side].get(pin)
            result["endpoints"][side][pin] = slack if known is None else min(known, slack)
    return result


def read_settings(folder):
    sdc = folder / "effective.sdc"
    if not sdc.is_file():
        raise Unreadable(f"{sdc}: no constraints as timed")
    derates = []
    uncertainty = {}
    clocks = []
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            match = re.search(r"-name (\S+) -period (\S+)", line)
            if not match:
                raise Unreadable(f"{sdc}:{number}: unreadable clock: {line}")
            clocks.append(match.group(1))
        elif words[0] == "set_clock_uncertainty":
            match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", line.strip())
            if not match:
                raise Unreadable(f"{sdc}:{number}: unreadable uncertainty: {line}")
            uncertainty.setdefault(match.group(3), {})[match.group(1)] = float(match.group(2))
        elif words[0] == "set_timing_derate":
            match = re.fullmatch(r"set_timing_derate -(early|late)( -(cell|net)_delay)? (\S+)", line.strip())
            if not match:
                raise Unreadable(f"{sdc}:{number}: derate not of the whole design: {line}")
            derates.append(f"{match.group(1)}:{match.group(3) or 'all'}:{float(match.group(4))}")
    if not derates:
        raise Unreadable(f"{sdc}: no derates")
    if not clocks:
        raise Unreadable(f"{sdc}: no clocks")
    for clock in clocks:
        if set(uncertainty.get(clock, {})) != {"setup", "hold"}:
            raise Unreadable(f"{sdc}: no setup and hold uncertainty on {clock}")
    return {
        "derates": ",".join(derates),
        "uncertainty": ",".join(f"{clock}:{uncertainty[clock]['hold']}:{uncertainty[clock]['setup']}" for clock in clocks),
    }


def read_inputs(folder, signoff, root):
    """Sign-off's Liberty files and SPEF, from its timing script"""
    script = folder / "sta.tcl"
    if not script.is_file():
        raise Unreadable(f"{script}: no timing script")
    text = script.read_text()
    found = {}
    for name in ("libs", "root", "spef"):
        match = re.search(rf"^set ::so::{name} (.*)$", text, re.M)
        if not match:
            raise Unreadable(f"{script}: no {name}")
        found[name] = re.findall(r'"([^"]*)"', match.group(1))
    old_root = found["root"][0]
    old_output = str(Path(found["spef"][0]).parent.parent)
    libs = []
    for name in found["libs"]:
        for candidate in (name, name.replace(old_output, str(signoff), 1), name.replace(old_root, str(root), 1)):
            if Path(candidate).is_file():
                libs.append(candidate)
                break
        else:
            raise Unreadable(f"{script}: Liberty file {name} is gone")
    spef = signoff / "parasitics" / Path(found["spef"][0]).name
    if not spef.is_file():
        raise Unreadable(f"{spef}: no SPEF of sign-off's")
    return libs, str(spef)


def read_signoff(signoff, modes, corners, root):
    reports = {}
    for mode in modes:
        for corner in corners:
            folder = signoff / "timing" / mode / corner["name"]
            if not folder.is_dir():
                raise Unreadable(f"{folder}: no timing reports")
            libs, spef = read_inputs(folder, signoff, root)
            slacks = read_facts(folder)
            reports[mode, corner["name"]] = {
                "slacks": slacks,
                "endpoints": slacks.pop("endpoints"),
                "settings": read_settings(folder),
                "libs": libs,
                "spef": spef,
            }
    return reports


# Timing sessions
SESSION_SECONDS = 1800


def run_session(args, name, environment):
    work = args.out / name
    work.mkdir(parents=True, exist_ok=True)
    results = work / "results.tsv"
    if results.exists():
        results.unlink()
    env = dict(os.environ, CORRELATION_WORK=str(work), CORRELATION_RESULTS=str(results),
               CORRELATION_DB=args.db, LAYER_PARASITICS_FILE=args.parasitics,
               CORRELATION_ROUTE_CHANGE=args.route_change, **environment)
    command = shlex.split(args.timer) + [str(Path(__file__).with_name("timing_correlation.tcl"))]
    print(f"Correlation: session {name}", flush=True)
    with open(work / "session.log", "w") as log:
        try:
            status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise Unreadable(f"session {name} took over {SESSION_SECONDS} s (log {work / 'session.log'})")
    lines = (work / "session.log").read_text().splitlines()
    for line in lines:
        if line.startswith("Correlation:"):
            print("  " + line, flush=True)
    if status != 0:
        raise Unreadable(f"session {name} failed (exit {status}, log {work / 'session.log'})")
    rows = {}
    for line in results.read_text().splitlines():
        mode, corner, step, setup, hold, setup_end, hold_end, setup_start, hold_start = line.split("\t")
        rows[step] = {"setup": float(setup), "hold": float(hold), "setup_end": setup_end, "hold_end": hold_end}
    wanted = [step.split(":")[0] for step in environment["CORRELATION_STEPS"].split()]
    if list(rows) != wanted:
        raise Unreadable(f"session {name} timed {', '.join(rows) or 'nothing'}, not {', '.join(wanted)}")
    return rows


def session_environment(mode, corner, libs, sdc, merged, steps, worst=(0.0, 0.0)):
    return {
        "CORRELATION_MODE": mode, "CORRELATION_CORNER": corner["name"], "CORRELATION_ROLE": corner["role"],
        "CORRELATION_FLOW_CORNER": corner["role"], "CORRELATION_LIBS": " ".join(libs), "CORRELATION_SDC": sdc,
        "CORRELATION_MERGED": "1" if merged else "0", "CORRELATION_STEPS": " ".join(steps),
        "CORRELATION_ENDPOINTS": "flow spef estimate", "CORRELATION_SETUP_LIMIT": str(worst[0] + SETUP_WINDOW + 0.5),
        "CORRELATION_HOLD_LIMIT": str(worst[1] + HOLD_WINDOW + 0.2),
    }


# Endpoints that count for the margins: within these windows of sign-off's worst slack, in ns
SETUP_WINDOW = 1.0
HOLD_WINDOW = 0.3


def endpoint_gaps(args, session, step, signoff, worst):
    """The flow's slack minus sign-off's at every endpoint near the limit"""
    path = args.out / session / f"{step}.endpoints.tsv"
    if not path.is_file():
        raise Unreadable(f"{path}: no endpoint slacks")
    flow = {"max": {}, "min": {}}
    for line in path.read_text().splitlines():
        side, slack, pin = line.split("\t")
        flow[side][pin] = float(slack)
    gaps = {}
    for side, limit in (("max", worst[0] + SETUP_WINDOW), ("min", worst[1] + HOLD_WINDOW)):
        values = []
        for pin, slack in signoff[side].items():
            if slack < limit and pin in flow[side]:
                values.append(flow[side][pin] - slack)
        values.sort()
        if not values:
            raise Unreadable(f"{path}: no {side} endpoint in common with sign-off")
        gaps[side] = {"count": len(values), "median": values[len(values) // 2],
                      "high": values[int(0.99 * (len(values) - 1))], "most": values[-1], "least": values[0]}
    return gaps


def flow_step(args):
    return f"flow:spef={args.flow_spef}" if args.flow_spef else "flow:extract"


# Tables
def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(lines) + "\n"


def ns(value):
    return f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's output folder")
    parser.add_argument("--db", required=True, help="the flow's final layout database")
    parser.add_argument("--flow-spef", help="the flow's SPEF; by default the wires are extracted as the flow does")
    parser.add_argument("--slow-libs", required=True, help="the flow's Liberty files at the slow corner")
    parser.add_argument("--fast-libs", required=True, help="the flow's Liberty files at the fast corner")
    parser.add_argument("--parasitics", default="flow/parasitics.tcl")
    parser.add_argument("--route-change", default="flow/route_change.tcl")
    parser.add_argument("--merged-sdc", default="constraints/func.sdc")
    parser.add_argument("--timer", required=True, help="command that runs a timing session script")
    parser.add_argument("--tolerance", type=float, default=0.03, help="largest gap allowed, in ns")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--title", default="the final layout")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for name in ("db", "parasitics", "route_change", "merged_sdc") + (("flow_spef",) if args.flow_spef else ()):
        if not Path(getattr(args, name)).is_file():
            raise Unreadable(f"no file {getattr(args, name)}")
    root = Path.cwd()

    # Read sign-off's side first
    config = load_config(args.config)
    modes = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
    corners = [corner for corner in config.get("corner", []) if corner.get("role") in ("slow", "fast")]
    if not modes or {corner["role"] for corner in corners} != {"slow", "fast"}:
        raise Unreadable(f"{args.config}: no modes, or no slow and fast corner")
    for mode, files in modes.items():
        if len(files) != 1:
            raise Unreadable(f"{args.config}: mode {mode} reads {len(files)} SDC files, where one is handled")
    reports = read_signoff(args.signoff, modes, corners, root)
    print(f"Correlation: sign-off's reports read for {len(reports)} modes and corners", flush=True)
    flow_libs = {"slow": args.slow_libs.split(), "fast": args.fast_libs.split()}

    # Time each mode and corner: the flow's inputs, then sign-off's one at a time. Each session reads
    # one SPEF, because a second one leaves the nets that it lacks as the first had them.
    ladder = {}
    gaps = {}
    for mode, files in modes.items():
        for corner in corners:
            report = reports[mode, corner["name"]]
            settings = report["settings"]
            worst = (report["slacks"]["setup"][0], report["slacks"]["hold"][0])
            name = f"{mode}_{corner['role']}"
            flow_libs_here = flow_libs[corner["role"]]
            rows = run_session(args, f"{name}_flow", session_environment(
                mode, corner, flow_libs_here, files[0], False,
                [flow_step(args), "no_crpr:crpr=0", "crpr_again:crpr=1", "no_derates:derate=early:all:1.0,late:all:1.0",
                 f"derates_again:derate={settings['derates']}", "estimate:estimate"], worst))
            signoff_steps = [f"spef:spef={report['spef']}", f"derates:derate={settings['derates']}", "crpr:crpr=1",
                             f"uncertainty:uncertainty={settings['uncertainty']}"]
            rows.update(run_session(args, f"{name}_signoff", session_environment(
                mode, corner, flow_libs_here, files[0], False, signoff_steps, worst)))
            rows["liberty"] = run_session(args, f"{name}_liberty", session_environment(
                mode, corner, report["libs"], files[0], False, signoff_steps))["uncertainty"]
            ladder[mode, corner["name"]] = rows
            gaps[mode, corner["name"]] = {
                "flow": endpoint_gaps(args, f"{name}_flow", "flow", report["endpoints"], worst),
                "spef": endpoint_gaps(args, f"{name}_signoff", "spef", report["endpoints"], worst),
                "estimate": endpoint_gaps(args, f"{name}_flow", "estimate", report["endpoints"], worst)}

    # Time the flow's merged constraint set at each corner
    merged = {}
    for corner in corners:
        merged[corner["role"]] = run_session(args, f"merged_{corner['role']}", session_environment(
            "merged", corner, flow_libs[corner["role"]], args.merged_sdc, True, [flow_step(args)]))["flow"]

    write_tables(args, modes, corners, reports, ladder, merged, gaps)


def write_tables(args, modes, corners, reports, ladder, merged, gaps):
    slow = next(corner["name"] for corner in corners if corner["role"] == "slow")
    fast = next(corner["name"] for corner in corners if corner["role"] == "fast")
    main_mode = next(iter(modes))

    # Flow against sign-off, each mode and corner
    rows = []
    for (mode, corner), steps in ladder.items():
        signoff = reports[mode, corner]["slacks"]
        flow = steps["flow"]
        rows.append([mode, corner, ns(flow["setup"]), ns(signoff["setup"][0]), ns(flow["setup"] - signoff["setup"][0]),
                     ns(flow["hold"]), ns(signoff["hold"][0]), ns(flow["hold"] - signoff["hold"][0]),
                     ns(steps["estimate"]["setup"]), ns(steps["estimate"]["hold"])])
    text = [f"Timing correlation of {args.title}\n", "Worst slack in ns, the flow's timing on extracted wires under each "
            "mode's constraints against sign-off's, the gap (flow minus sign-off), and the flow's timing on wires estimated "
            "from the placement.\n",
            rst_table(["Mode", "Corner", "Flow setup", "Sign-off setup", "Gap", "Flow hold", "Sign-off hold", "Gap",
                       "Estimated setup", "Estimated hold"], rows)]

    # The gap split into its parts
    labels = [("flow", "the flow's timing"), ("spef", "sign-off's SPEF"), ("derates", "sign-off's derates"),
              ("crpr", "clock reconvergence pessimism removal on"), ("uncertainty", "sign-off's uncertainty"),
              ("liberty", "sign-off's Liberty files")]
    hold_mode = min(modes, key=lambda mode: reports[mode, fast]["slacks"]["hold"][0])
    for check, mode, corner in (("setup", main_mode, slow), ("hold", hold_mode, fast)):
        steps = ladder[mode, corner]
        signoff = reports[mode, corner]["slacks"][check][0]
        rows = []
        previous = None
        for key, label in labels:
            value = steps[key][check]
            rows.append([label, ns(value), "" if previous is None else ns(value - previous), ns(value - signoff)])
            previous = value
        rows.append(["sign-off's report", ns(signoff), ns(signoff - previous), ""])
        text.append(f"\nWorst {check} slack, {mode} mode at {corner}, with one of sign-off's inputs taken at a time "
                    f"(each row keeps those above it).\n")
        text.append(rst_table(["Inputs", "Slack", "Change", "Gap to sign-off"], rows))
        flow = steps["flow"][check]
        text.append(f"\nWhat each setting is worth on the flow's side: CRPR off {ns(steps['no_crpr'][check] - steps['crpr_again'][check])}"
                    f" ns, derates off {ns(steps['no_derates'][check] - steps['crpr_again'][check])} ns.\n")

    # Endpoint by endpoint
    rows = []
    for (mode, corner), sides in gaps.items():
        for step, label in (("flow", "the flow's timing"), ("spef", "sign-off's SPEF"),
                            ("estimate", "the flow's placement estimate")):
            for side, check in (("max", "setup"), ("min", "hold")):
                figures = sides[step][side]
                rows.append([mode, corner, label, check, figures["count"], ns(figures["least"]), ns(figures["median"]),
                             ns(figures["high"]), ns(figures["most"])])
    text.append(f"\nThe flow's slack minus sign-off's at every endpoint within {SETUP_WINDOW} ns of sign-off's worst setup "
                f"slack or {HOLD_WINDOW} ns of its worst hold slack: on the flow's extracted wires, with sign-off's SPEF "
                "in the flow's timer, and on the wires that the flow estimates from the placement before routing.\n")
    text.append(rst_table(["Mode", "Corner", "Wires", "Check", "Endpoints", "Least", "Median", "99%", "Most"], rows))

    # Merged constraint set against the mode constraints
    mode_setup = ladder[main_mode, slow]["flow"]["setup"]
    mode_hold = min(ladder[mode, fast]["flow"]["hold"] for mode in modes)
    rows = [["setup, slow corner", ns(merged["slow"]["setup"]), ns(mode_setup), main_mode,
             ns(merged["slow"]["setup"] - mode_setup), merged["slow"]["setup_end"]],
            ["hold, fast corner", ns(merged["fast"]["hold"]), ns(mode_hold), "worst of " + ", ".join(modes),
             ns(merged["fast"]["hold"] - mode_hold), merged["fast"]["hold_end"]]]
    text.append("\nThe flow's merged constraint set against the mode constraints, both on the flow's wires.\n")
    text.append(rst_table(["Check", "Merged set", "Mode constraints", "Modes", "Difference", "Merged set's worst endpoint"], rows))

    # Judge the two figures that correlation holds
    verdicts = []
    setup_gap = ladder[main_mode, slow]["flow"]["setup"] - reports[main_mode, slow]["slacks"]["setup"][0]
    hold_flow = min(ladder[mode, fast]["flow"]["hold"] for mode in modes)
    hold_signoff = min(reports[mode, fast]["slacks"]["hold"][0] for mode in modes)
    for name, gap in ((f"{main_mode} setup at {slow}", setup_gap), (f"hold at {fast}, worst of all modes", hold_flow - hold_signoff)):
        verdict = "within" if abs(gap) <= args.tolerance else "OUTSIDE"
        verdicts.append(f"Correlation: {name}: gap {ns(gap)} ns, {verdict} {args.tolerance:.3f} ns")
    text.append("\n" + "\n".join(f"- {line.removeprefix('Correlation: ')}" for line in verdicts) + "\n")

    table = args.out / "correlation.rst"
    table.write_text("\n".join(text))
    print(table.read_text())
    for line in verdicts:
        print(line)
    if any("OUTSIDE" in line for line in verdicts):
        print(f"Correlation: the flow's timing is more than {args.tolerance:.3f} ns from sign-off's")
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        print(f"Correlation: {error}")
        sys.exit(1)
