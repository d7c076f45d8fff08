#!/usr/bin/env python3
# Output port paths by stagger group

import argparse
import os
import re
import sys
from collections import defaultdict

from pad_switching import Timing

CORNERS = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typ", "fast_1p32V_m40C": "fast"}
MODES = ["func", "shift", "capture"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Pads with their side, port and stagger from a pad list
def read_pad_list(path):
    pads = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = next((line for line in lines if line.startswith("Side ")), None)
    if header is None or "Stagger" not in header:
        fail(f"{path} has no pad table with a Stagger column")
    columns = [match.start() for match in re.finditer(r"\S+", lines[lines.index(header) - 1])]
    for line in lines:
        words = line.split()
        if len(words) < 9 or words[0] not in "WNES" or not words[5].startswith("sg13g2_IOPad"):
            continue
        stagger = line[columns[7]:columns[8]].strip()
        pads[words[6]] = {"side": words[0], "cell": words[5], "stagger": stagger}
    if not pads:
        fail(f"no pads in {path}")
    return pads


# Constraints and slacks of one mode and corner from sign-off's timing table
def read_timing(path):
    periods, setup_margin, hold_margin, delays = {}, {}, {}, {}
    setups, holds = {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "sdc" and words[1] == "create_clock":
                periods[words[3]] = float(words[5])
            elif words[0] == "sdc" and words[1] == "set_clock_uncertainty":
                (setup_margin if words[2] == "-setup" else hold_margin)[words[4]] = float(words[3])
            elif words[0] == "sdc" and words[1] == "set_output_delay":
                port = words[-1].removeprefix("ports:")
                clock = words[4].removeprefix("clocks:")
                delays[(port, words[5])] = (clock, float(words[2]))
            elif words[0] == "slack" and words[2] == "output setup":
                setups[words[5]] = float(words[4])
            elif words[0] == "slack" and words[2] == "output hold":
                holds[words[5]] = float(words[4])
    return periods, setup_margin, hold_margin, delays, setups, holds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="sign-off's timing folder")
    parser.add_argument("--pad-list", required=True)
    parser.add_argument("--push-out", help="deck table of push-out per case and corner (ns)")
    parser.add_argument("--limit", type=float, default=12.0, help="clock-to-out limit at the slow corner (ns)")
    parser.add_argument("--goal", type=float, default=0.45, help="setup goal kept at the slow corner (ns)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    pads = read_pad_list(args.pad_list)
    outputs = sorted((port for port, pad in pads.items() if pad["cell"].startswith("sg13g2_IOPadOut")),
                     key=lambda port: [int(text) if text.isdigit() else text for text in re.split(r"(\d+)", port)])
    timing = Timing()
    print(f"Port paths: {len(outputs)} outputs from {args.pad_list}")

    # Read the deck's worst push-out at the slow corner
    push_out = None
    if args.push_out:
        if not os.path.exists(args.push_out):
            fail(f"no switching case table {args.push_out}: run make pad-switching first")
        push_out = 0.0
        with open(args.push_out) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
        header = rows[0]
        if "pushout_ns" not in header or "corner" not in header:
            fail(f"{args.push_out} has no pushout_ns and corner columns")
        slow_rows = 0
        for row in rows[1:]:
            values = dict(zip(header, row))
            if values["corner"] != "slow":
                continue
            if values["pushout_ns"] in ("", "-"):
                fail(f"{args.push_out}: {values['case']} has no push-out at the slow corner")
            push_out = max(push_out, float(values["pushout_ns"]))
            slow_rows += 1
        if slow_rows == 0:
            fail(f"{args.push_out} has no case at the slow corner")
        print(f"Port paths: worst push-out at the slow corner {push_out:.3f} ns from {args.push_out}")

    # Collect clock-to-out of every output port, per mode and corner
    rows = []
    group_rows = []
    failures = []
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.timing, mode, corner, "sta.tsv")
            if not os.path.exists(path):
                fail(f"no sign-off timing table {path}")
            periods, setup_margin, hold_margin, delays, setups, holds = read_timing(path)
            latest = defaultdict(list)
            for port in outputs:
                if (port, "-max") not in delays or port not in setups or port not in holds:
                    fail(f"{mode} {corner}: no output delay or slack of {port}")
                clock, max_delay = delays[(port, "-max")]
                min_delay = delays[(port, "-min")][1]
                late = periods[clock] - max_delay - setup_margin[clock] - setups[port]
                early = holds[port] + min_delay + hold_margin[clock]
                pad = pads[port]
                rows.append([mode, corner, port, pad["side"], pad["stagger"], f"{setups[port]:.3f}", f"{late:.3f}",
                             f"{holds[port]:.3f}", f"{early:.3f}"])
                if port.startswith("play_clk"):
                    latest[(pad["side"], pad["stagger"], pad["cell"])].append(late)

                # Hold the slow corner's clock-to-out, push-out added, to the limit less the goal
                if mode == "func" and CORNERS[corner] == "slow" and clock == "core_clk":
                    total = late + (push_out or 0.0)
                    if total > args.limit - args.goal:
                        failures.append(f"{port}: {late:.3f} ns clock-to-out + {push_out or 0.0:.3f} ns push-out "
                                        f"> {args.limit - args.goal:.2f} ns")

            # Set each group's measured offset beside the switching analysis's offset, the mean of its
            # rising and falling delay
            for side in sorted({key[0] for key in latest}):
                base = [values for key, values in latest.items() if key[0] == side and key[1] == "-"]
                if not base:
                    continue
                reference = sum(base[0]) / len(base[0])
                for (group_side, stagger, cell), values in sorted(latest.items()):
                    if group_side != side:
                        continue
                    measured = sum(values) / len(values) - reference
                    offsets = timing.stagger(CORNERS[corner], stagger, cell)
                    designed = (offsets["rise"] + offsets["fall"]) / 2
                    group_rows.append([mode, corner, side, stagger, str(len(values)), f"{min(values):.3f}",
                                       f"{max(values):.3f}", f"{measured:.3f}", f"{designed:.3f}"])

    # Write the tables
    with open(args.output, "w") as handle:
        handle.write("Output port paths\n=================\n\n")
        handle.write(f"From sign-off's timing tables in {args.timing}, with the stagger of each output from "
                     f"{args.pad_list}. Clock-to-out is the clock period less the output delay, the clock "
                     "uncertainty and the setup slack (late), or the hold slack plus the output delay and the "
                     "hold uncertainty (early), measured from the clock port.\n\n")
        write_table(handle, ["Mode", "Corner", "Side", "Stagger", "Outputs", "Earliest late (ns)",
                             "Latest late (ns)", "Offset, measured (ns)", "Offset, analysis (ns)"], group_rows)
        handle.write("\n")
        write_table(handle, ["Mode", "Corner", "Port", "Side", "Stagger", "Setup slack (ns)", "Late (ns)",
                             "Hold slack (ns)", "Early (ns)"], rows)
    print(f"Port paths: {len(rows)} port paths and {len(group_rows)} groups written to {args.output}")
    for line in failures:
        print(f"FAIL: {line}")
    if failures:
        sys.exit(1)
    print("Port paths: every output within the clock-to-out limit less the goal, push-out included")


def write_table(handle, header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    handle.write(rule + "\n")
    handle.write("  ".join(item.ljust(width) for item, width in zip(header, widths)).rstrip() + "\n")
    handle.write(rule + "\n")
    for row in rows:
        handle.write("  ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip() + "\n")
    handle.write(rule + "\n")


if __name__ == "__main__":
    main()
