#!/usr/bin/env python3
"""Cell counts of a gate netlist"""

import re
import sys


def read_liberty(path, cells):
    """Add each cell's area and kind (flop, buffer, tie, pad, macro, physical, logic) to cells."""
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        end = start
        while depth:
            brace = text.find('{', end)
            close = text.find('}', end)
            if brace != -1 and brace < close:
                depth += 1
                end = brace + 1
            else:
                depth -= 1
                end = close + 1
        body = text[start:end]
        area = re.search(r'\barea\s*:\s*([\d.eE+-]+)', body)
        inputs = re.findall(r'direction\s*:\s*"?input', body)
        functions = re.findall(r'function\s*:\s*"([^"]*)"', body)
        outputs = re.findall(r'direction\s*:\s*"?output', body)
        if re.search(r'\bff\s*\(', body):
            kind = 'flop'
        elif re.search(r'pad_cell\s*:\s*true', body):
            kind = 'pad'
        elif re.search(r'is_macro_cell\s*:\s*true|memory\s*\(', body) or name.startswith('RM_'):
            kind = 'macro'
        elif not outputs:
            kind = 'physical'
        elif not inputs and functions and all(f.strip() in ('0', '1') for f in functions):
            kind = 'tie'
        elif len(inputs) == 1 and len(functions) == 1 and re.fullmatch(r'\(?\w+\)?', functions[0].strip()):
            kind = 'buffer'
        else:
            kind = 'logic'
        cells[name] = (float(area.group(1)) if area else 0.0, kind)


def count(netlist, cells):
    """Return the instance count, per kind, and the area, per kind, of one flat netlist."""
    numbers = {}
    areas = {}
    unknown = set()
    pattern = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(')
    for line in open(netlist):
        match = pattern.match(line)
        if not match or match.group(1) in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        master = match.group(1)
        if master not in cells:
            unknown.add(master)
            continue
        area, kind = cells[master]
        numbers[kind] = numbers.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + area
    return numbers, areas, unknown


def main():
    if len(sys.argv) < 3:
        sys.exit('usage: cell_counts.py NETLIST LIBERTY...')
    cells = {}
    for path in sys.argv[2:]:
        print(f'Reading {path}', file=sys.stderr)
        read_liberty(path, cells)
    print(f'Counting {sys.argv[1]}', file=sys.stderr)
    numbers, areas, unknown = count(sys.argv[1], cells)
    if unknown:
        sys.exit('cells missing from the libraries: ' + ' '.join(sorted(unknown)))
    standard = ('logic', 'flop', 'buffer', 'tie')
    rows = [
        ('logic cells without buffers and ties', numbers.get('logic', 0) + numbers.get('flop', 0),
         areas.get('logic', 0.0) + areas.get('flop', 0.0)),
        ('flops', numbers.get('flop', 0), areas.get('flop', 0.0)),
        ('buffers', numbers.get('buffer', 0), areas.get('buffer', 0.0)),
        ('ties', numbers.get('tie', 0), areas.get('tie', 0.0)),
        ('standard cells', sum(numbers.get(kind, 0) for kind in standard),
         sum(areas.get(kind, 0.0) for kind in standard)),
        ('macros', numbers.get('macro', 0), areas.get('macro', 0.0)),
        ('pads', numbers.get('pad', 0), areas.get('pad', 0.0)),
        ('physical cells', numbers.get('physical', 0), areas.get('physical', 0.0)),
        ('all cells', sum(numbers.values()), sum(areas.values())),
    ]
    print(f'{"":40s} {"count":>8s} {"area um2":>12s}')
    for label, number, area in rows:
        print(f'{label:40s} {number:8d} {area:12.1f}')


if __name__ == '__main__':
    main()
