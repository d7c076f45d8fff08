#!/usr/bin/env python3
# Hand-off read-back summary

import argparse
import hashlib
import os
import re
import sys

# Operating point of each corner: core volts, degrees, pad supply volts
CORNERS = {
    "slow_1p08V_125C": (1.08, 125.0, 3.0),
    "typ_1p20V_25C": (1.20, 25.0, 3.3),
    "fast_1p32V_m40C": (1.32, -40.0, 3.6),
}
SUPPLY_PINS = {"VDD", "VSS", "IOVDD", "IOVSS"}
BOND_PAD_UM = 70.0


def read_report(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line:
                entries.append(line.split("\t"))
    return entries


def first(entries, key):
    for entry in entries:
        if entry[0] == key:
            return entry[1:]
    return None


def every(entries, key):
    return [entry[1:] for entry in entries if entry[0] == key]


def known_warnings(path):
    # Each line: code, a text that the message must hold, and the reason that it does not fail a read
    known = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                code, text, reason = line.rstrip("\n").split("\t")
                known[code] = (text, reason)
    return known


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("read_dir")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--gds-copy", required=True)
    parser.add_argument("--known-warnings", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    known = known_warnings(args.known_warnings)
    failures = []
    notes = []
    rows = []
    dangling_pins = {}

    # Collect each session's status and report
    status = {}
    status_file = os.path.join(args.read_dir, "status.txt")
    if os.path.exists(status_file):
        for entry in read_report(status_file):
            status[entry[0].split(" ")[0]] = entry[0].split(" ")[1]
    reads = ["lef", "gds"]
    for corner in args.corners:
        reads.append(f"liberty_{corner}")
        reads.extend(f"timing_{corner}_{mode}" for mode in args.modes)
    reports = {}
    for read in reads:
        report = os.path.join(args.read_dir, f"{read}.txt")
        if status.get(read) != "pass":
            failures.append(f"{read}: the session failed or did not run (log {read}.log)")
        elif not os.path.exists(report):
            failures.append(f"{read}: no report")
        else:
            reports[read] = read_report(report)

    # Hold every warning or error in the logs to the known list
    warnings_seen = {}
    unexplained = {}
    for read in reads:
        log = os.path.join(args.read_dir, f"{read}.log")
        if not os.path.exists(log):
            continue
        with open(log) as handle:
            for line in handle:
                match = re.match(r"\[(WARNING|ERROR) (\S+)\]", line)
                if match is None:
                    continue
                level, code = match.groups()
                if level == "WARNING" and code in known and known[code][0] in line:
                    warnings_seen.setdefault(code, []).append(read)
                else:
                    unexplained.setdefault((read, code), []).append(line.strip())
    for (read, code), lines in unexplained.items():
        failures.append(f"{read}: {len(lines)} x {code}, first: {lines[0]}")

    # Check the abstract
    lef = reports.get("lef")
    lef_pins = {}
    if lef:
        size = first(lef, "size_um")[0]
        pins = every(lef, "pin")
        lef_pins = {pin[0]: pin for pin in pins}
        signal = [pin for pin in pins if pin[1] == "SIGNAL"]
        supply = {pin[0] for pin in pins if pin[1] in ("POWER", "GROUND")}
        on_bond_pads = [pin[0] for pin in pins if all(
            abs(float(right) - float(left) - BOND_PAD_UM) < 0.01 and abs(float(top) - float(bottom) - BOND_PAD_UM) < 0.01
            for left, bottom, right, top in (shape.split(",") for shape in pin[4].split(" ")))]
        off_bond_pads = sorted(set(lef_pins) - set(on_bond_pads))
        if supply != SUPPLY_PINS:
            failures.append(f"lef: supply pins {sorted(supply)}, not {sorted(SUPPLY_PINS)}")
        rows.append(("lef", f"{first(lef, 'macro')[0]} {first(lef, 'class')[0]} {size.replace(' ', ' x ')} um,"
                            f" {len(signal)} signal and {len(supply)} supply pins,"
                            f" obstructions on {first(lef, 'obstruction')[0]}"))
        if off_bond_pads:
            notes.append(f"lef: pins not on a {BOND_PAD_UM:.0f} um bond pad: {', '.join(off_bond_pads)}")

    # Check the GDS against the abstract
    gds = reports.get("gds")
    if gds:
        fill = every(gds, "fill")
        rows.append(("gds", f"top {first(gds, 'top')[0]} {first(gds, 'size_um')[0].replace(' ', ' x ')} um,"
                            f" {len(every(gds, 'layer'))} layers, seal ring cell {first(gds, 'seal_instances')[0]},"
                            f" {first(gds, 'fill_shapes')[0]} fill shapes on {len(fill)} layers"))
        if lef and first(gds, "size_um")[0] != first(lef, "size_um")[0]:
            failures.append(f"gds: size {first(gds, 'size_um')[0]} differs from the abstract's {first(lef, 'size_um')[0]}")
        if first(gds, "top")[0] != (first(lef, "macro")[0] if lef else first(gds, "top")[0]):
            failures.append("gds: top cell differs from the abstract's macro")
    if os.path.exists(args.gds_copy):
        if sha256(args.gds_copy) != sha256(args.gds):
            failures.append(f"gds: {args.gds_copy} differs from {args.gds}")
        else:
            notes.append(f"gds: the hand-off copy equals {args.gds}")
    else:
        notes.append(f"gds: no hand-off copy {args.gds_copy} (make handoff writes it), {args.gds} was read")

    # Check each timing model against its corner and the abstract's pins
    for corner in args.corners:
        liberty = reports.get(f"liberty_{corner}")
        if not liberty:
            continue
        volts, degrees, pad_volts = CORNERS[corner]
        rails = {entry[0]: float(entry[1]) for entry in every(liberty, "voltage_map")}
        if abs(float(first(liberty, "nom_voltage")[0]) - volts) > 1e-6 \
                or abs(float(first(liberty, "nom_temperature")[0]) - degrees) > 1e-6:
            failures.append(f"liberty_{corner}: operating point differs from the corner")
        if abs(rails.get("IOVDD", 0.0) - pad_volts) > 1e-6:
            failures.append(f"liberty_{corner}: IOVDD at {rails.get('IOVDD')} V, not {pad_volts} V")
        pins = {pin[0]: pin[1] for pin in every(liberty, "pin")}
        if lef_pins:
            lef_signal = {name: pin[2].lower() for name, pin in lef_pins.items() if pin[1] == "SIGNAL"}
            if pins != lef_signal:
                failures.append(f"liberty_{corner}: pins differ from the abstract's signal pins")
        roles = ", ".join(f"{entry[0]} {entry[1]}" for entry in every(liberty, "arc_sets"))
        rows.append((f"liberty_{corner}", f"{first(liberty, 'library')[0]}, {len(pins)} pins,"
                                          f" {first(liberty, 'arcs')[0]} arcs ({roles}),"
                                          f" IOVDD {rails.get('IOVDD')} V"))

    # Check each timing session and the netlist's ports
    for corner in args.corners:
        for mode in args.modes:
            read = f"timing_{corner}_{mode}"
            timing = reports.get(read)
            if not timing:
                continue
            ports = {port[0]: port[1] for port in every(timing, "port")}
            if lef_pins:
                lef_signal = {name: pin[2].lower() for name, pin in lef_pins.items() if pin[1] == "SIGNAL"}
                if ports != lef_signal:
                    failures.append(f"{read}: netlist ports differ from the abstract's signal pins")
            if first(timing, "unlinked")[0] != "0" or first(timing, "unannotated_with_loads")[0] != "0" \
                    or first(timing, "partially_unannotated_drivers")[0] != "0":
                failures.append(f"{read}: unlinked instances or unannotated nets")
            clocks = ", ".join(" ".join(clock) for clock in every(timing, "clock"))
            rows.append((read, f"{first(timing, 'instances')[0]} instances, {first(timing, 'unlinked')[0]} unlinked,"
                               f" {first(timing, 'nets')[0]} nets, {first(timing, 'unannotated_with_loads')[0]}"
                               f" unannotated with loads, {first(timing, 'driver_only')[0]} driving no load;"
                               f" clocks {clocks}; worst setup {first(timing, 'worst_setup_slack_ns')[0]} ns,"
                               f" hold {first(timing, 'worst_hold_slack_ns')[0]} ns"))
            ports_text = ", ".join(f"{group} {setup}/{hold}" for group, setup, hold in every(timing, "port_slack_ns"))
            rows.append(("", f"pad slack setup/hold (ns): {ports_text}"))
            dangling = [pin[0] for pin in every(timing, "driver_only_pin")]
            if dangling:
                dangling_pins.setdefault(", ".join(dangling), []).append(read)
    for pins, seen in dangling_pins.items():
        notes.append(f"{len(pins.split(', '))} drivers have no load and so no wire, in {len(seen)} reads: {pins}")
    for code, seen in warnings_seen.items():
        notes.append(f"warning {code} in {len(seen)} reads, not a failure: {known[code][1]}")

    # Write and print the summary
    lines = ["Hand-off views read back", ""]
    width = max((len(read) for read, _ in rows), default=10)
    for read, text in rows:
        lines.append(f"{read:<{width}}  {text}")
    lines.append("")
    lines.extend(f"note: {note}" for note in notes)
    lines.extend(f"FAIL: {failure}" for failure in failures)
    lines.append("")
    verdict = "READ-BACK FAIL" if failures else "READ-BACK PASS"
    lines.append(f"{verdict}: {len(reads)} reads, {len(failures)} failures")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
