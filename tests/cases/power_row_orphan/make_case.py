#!/usr/bin/env python3
# Power row orphan case

import os
import re
import sys

# Copy a netlist without its first two-input NAND, and give it the unchanged power table
# with its report, so that the table holds a row for an instance that the netlist lacks
if len(sys.argv) != 4:
    sys.exit("usage: make_case.py NETLIST POWER_TABLE CASE_DIR")
netlist, table, case_dir = sys.argv[1:]
with open(netlist) as stream:
    text = stream.read()

match = re.search(r"^\s*sg13g2_nand2_1\s+(\\\S+\s|\S+)\s*\([^;]*\);\n", text, re.M)
if not match:
    sys.exit(f"no sg13g2_nand2_1 instance in {netlist}")

# Drop the instance and link the table and its report
os.makedirs(os.path.join(case_dir, "signoff", "power"))
with open(os.path.join(case_dir, "netlist.v"), "w") as stream:
    stream.write(text[:match.start()] + text[match.end():])
report = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(table))), "report.json")
os.symlink(os.path.abspath(table), os.path.join(case_dir, "signoff", "power", "instances.tsv"))
os.symlink(report, os.path.join(case_dir, "signoff", "report.json"))
print(f"Power row orphan case written to {case_dir}: {match.group(1).strip()} left out of the netlist")
