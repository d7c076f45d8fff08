#!/usr/bin/env python3
"""Estimate of the power that the inferred clock gates save."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_table import read_gates  # noqa: E402

CLOCK_HZ = 1e9 / 7.5


def read_instances(path):
    """Sign-off's power of each instance: internal, switching, leakage and total, in W."""
    power = {}
    with open(path) as stream:
        head = stream.readline().rstrip("\n").split("\t")
        if head[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"gating_power: {path} has an unknown head line")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], *map(float, fields[2:6]))
    return power


def read_toggles(path):
    """Toggle rate of each register output, in toggles per second."""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.Q\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line.rstrip("\n"))
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        sys.exit(f"gating_power: no register output activity in {path}")
    return rates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="placed netlist")
    parser.add_argument("--release-signoff", required=True, help="sign-off folder of the released layout")
    parser.add_argument("--duty-factor", type=float, default=4.0,
                        help="enabled clocks per output toggle in the high estimate")
    arguments = parser.parse_args()

    gates = read_gates(arguments.netlist)
    power = read_instances(os.path.join(arguments.release_signoff, "power", "instances.tsv"))
    toggles = read_toggles(os.path.join(arguments.release_signoff, "activity", "activity.tcl"))

    # A gate of the RTL that is seldom open, as the inferred ones mostly are
    nco_gates = [entry for name, entry in power.items() if entry[0].startswith("sg13g2_slgcp_")]
    if not nco_gates:
        sys.exit("gating_power: the released layout holds no clock gate to take as a model")
    gate_power = sum(entry[4] for entry in nco_gates) / len(nco_gates)

    # A register is enabled at least on the clocks where its output changes, and its clock
    # pin's internal power scales with the clocks that its gate passes
    by_name = {name.split("$")[0]: name for name in power if "$" in name}
    totals = {"registers": 0, "before": 0.0, "low": 0.0, "high": 0.0, "missing": 0}
    for gate in gates:
        members = [by_name.get(register) for register in gate["registers"]]
        members = [name for name in members if name]
        totals["missing"] += len(gate["registers"]) - len(members)
        if not members:
            continue
        duty = min(1.0, max(toggles.get(name, 0.0) for name in members) / CLOCK_HZ)
        for scenario, factor in (("low", 1.0), ("high", arguments.duty_factor)):
            share = min(1.0, duty * factor)
            kept = sum(power[name][1] * share + power[name][2] + power[name][3] for name in members)
            totals[scenario] += kept + gate_power
        totals["before"] += sum(power[name][4] for name in members)
        totals["registers"] += len(members)

    print(f"gating_power: {len(gates)} gates, {totals['registers']} registers with release power "
          f"({totals['missing']} left out by release 1.1's synthesis)")
    print(f"gating_power: clock gate model {gate_power * 1e6:.2f} uW (mean of {len(nco_gates)} gates of the RTL)")
    print(f"gating_power: gated registers in release 1.1 {totals['before'] * 1e3:.2f} mW")
    for scenario in ("low", "high"):
        after = totals[scenario]
        print(f"gating_power: duty {scenario:4s}: registers and gates {after * 1e3:.2f} mW, "
              f"saving {(totals['before'] - after) * 1e3:.2f} mW")


if __name__ == "__main__":
    main()
