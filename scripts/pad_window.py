#!/usr/bin/env python3
"""Arrival pad window from sign-off's timing"""

import argparse
import os
import re
import sys

MODES = ['func', 'shift', 'capture']
CORNERS = ['slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C']


def worst(table, pattern):
    """Worst setup and hold slack of paths that start at the ports matched"""
    found = {}
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or len(fields) < 7 or fields[2] != 'setup' and fields[2] != 'hold':
                continue
            if not pattern.match(fields[6]):
                continue
            check = fields[2]
            slack = float(fields[4])
            if check not in found or slack < found[check][0]:
                found[check] = (slack, fields[6], fields[5])
    return found


def main():
    parser = argparse.ArgumentParser(description="Worst slack of the arrival pads' paths in each mode and corner")
    parser.add_argument('timing', help="sign-off's timing folder")
    parser.add_argument('--ports', default=r'^arr_(data|valid)')
    args = parser.parse_args()

    pattern = re.compile(args.ports)
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            table = os.path.join(args.timing, mode, corner, 'sta.tsv')
            if not os.path.isfile(table):
                raise SystemExit(f'pad_window: {table} is missing')
            found = worst(table, pattern)
            for check in ('setup', 'hold'):
                if check not in found:
                    raise SystemExit(f'pad_window: no {check} path from the arrival pads in {table}')
                slack, start, end = found[check]
                rows.append(f'{mode:8} {corner:16} {check:6} {slack:8.3f}  {start} -> {end}')
    sys.stdout.write('\n'.join(rows) + '\n')


if __name__ == '__main__':
    main()
