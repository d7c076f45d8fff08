#!/usr/bin/env python3
# Worst paths of a sign-off run

import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "shift", "capture"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CHECKS = {"setup": "setup.rpt", "hold": "hold.rpt"}


def read_paths(report):
    """Split a timing report into paths with their start, end, group and slack."""
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", report.read_text()):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            sys.exit(f"worst_paths: unparsed path in {report}")
        paths.append({"start": start.group(1), "end": end.group(1), "group": group.group(1),
                      "slack": float(slack.group(1)), "text": block.rstrip()})
    return paths


def main():
    parser = argparse.ArgumentParser(description="Tabulate the worst setup and hold path of each mode and corner.")
    parser.add_argument("timing", type=Path, help="sign-off's timing folder, with MODE/CORNER/setup.rpt and hold.rpt")
    parser.add_argument("--run", required=True, help="name of the run, for the title")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    rows = []
    worst = {}
    for mode in MODES:
        for corner in CORNERS:
            for check, name in CHECKS.items():
                report = args.timing / mode / corner / name
                if not report.exists():
                    sys.exit(f"worst_paths: no report {report}")
                paths = read_paths(report)
                if not paths:
                    sys.exit(f"worst_paths: no path in {report}")
                path = min(paths, key=lambda item: item["slack"])
                rows.append((mode, corner, check, path))
                if check not in worst or path["slack"] < worst[check][3]["slack"]:
                    worst[check] = (mode, corner, check, path)
                print(f"{mode:8s} {corner:16s} {check:5s} {path['slack']:+.4f} ns  {path['end']}")

    lines = [f"Worst paths of {args.run}", "=" * len(f"Worst paths of {args.run}"), ""]
    lines += ["Written by scripts/worst_paths.py from sign-off's timing reports. Slack is in ns, with",
              "extracted parasitics, 5% derates and the clock uncertainty of each mode.", ""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for heading in ["Mode", "Corner", "Check", "Slack (ns)", "Group", "Startpoint", "Endpoint"]:
        lines.append(f"   {'*' if heading == 'Mode' else ' '} - {heading}")
    for mode, corner, check, path in rows:
        cells = [mode, corner, check, f"{path['slack']:+.4f}", path["group"],
                 f"``{path['start']}``", f"``{path['end']}``"]
        for index, cell in enumerate(cells):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    for check in CHECKS:
        mode, corner, _, path = worst[check]
        title = f"Worst {check} path ({mode}, {corner})"
        lines += ["", title, "-" * len(title), "", "::", ""]
        lines += ["    " + line if line else "" for line in path["text"].splitlines()]
    args.output.write_text("\n".join(lines) + "\n")
    print(f"worst_paths: written to {args.output}")


if __name__ == "__main__":
    main()
