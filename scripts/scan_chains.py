#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 17
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_directions(liberty_files):
    directions = defaultdict(dict)
    for path in liberty_files:
        with open(path) as liberty:
            text = liberty.read()
        cell = None
        pin = None
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)|\b(?:pin|bus)\s*\(\s*\"?([\w$]+)[^)]*\)"
                                 r"|\bdirection\s*:\s*\"?(\w+)\"?", text):
            if match.group(1):
                cell = match.group(1)
                pin = None
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin:
                directions[cell][pin] = match.group(3)
    return directions


def read_netlist(path, top):
    with open(path) as netlist:
        tokens = TOKEN.findall(netlist.read())
    instances = []
    aliases = {}
    position = 0
    in_top = False
    count = len(tokens)

    def until_semicolon(index):
        while index < count and tokens[index] != ";":
            index += 1
        return index + 1

    def net_text(start, end):
        return "".join(token.rstrip() for token in tokens[start:end])

    while position < count:
        token = tokens[position]
        if token == "module":
            in_top = tokens[position + 1] == top
            position = until_semicolon(position)
        elif token == "endmodule":
            in_top = False
            position += 1
        elif not in_top:
            position += 1
        elif token in ("input", "output", "inout", "wire", "supply0", "supply1"):
            position = until_semicolon(position)
        elif token == "assign":
            end = until_semicolon(position)
            equals = tokens.index("=", position, end)
            aliases[net_text(position + 1, equals)] = net_text(equals + 1, end - 1)
            position = end
        else:
            # Read an instance and its connections
            cell = token
            name = tokens[position + 1].rstrip()
            if tokens[position + 2] != "(":
                fail(f"unparsed statement at {cell} {name} in {path}")
            pins = {}
            index = position + 3
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != "." or tokens[index + 2] != "(":
                    fail(f"unparsed connection of {name} in {path}")
                pin = tokens[index + 1]
                depth = 1
                start = index + 3
                index = start
                while depth > 0:
                    if tokens[index] == "(":
                        depth += 1
                    elif tokens[index] == ")":
                        depth -= 1
                    index += 1
                if index - 1 > start:
                    pins[pin] = net_text(start, index - 1)
            instances.append((cell, name, pins))
            position = until_semicolon(index)
    if not instances:
        fail(f"no module {top} with instances in {path}")
    return instances, aliases


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write their lengths.")
    parser.add_argument("netlist", help="flat netlist with stitched chains")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file for pin directions")
    parser.add_argument("--top", default="acr_chip")
    parser.add_argument("-o", "--output", required=True, help="chain file: chain, length, inverted")
    args = parser.parse_args()

    print(f"Scan chains: reading {args.netlist}")
    directions = read_directions(args.liberty)
    instances, aliases = read_netlist(args.netlist, args.top)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    # Index the drivers and loads of every net
    loads = defaultdict(list)
    drivers = {}
    by_name = {}
    for cell, name, pins in instances:
        by_name[name] = (cell, pins)
        if not pins:
            continue
        if cell not in directions:
            fail(f"no Liberty cell {cell} for {name}, so write the netlist without physical cells")
        for pin, net in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                fail(f"no pin {pin} on Liberty cell {cell}")
            net = resolve(net)
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    scan_flops = [name for cell, name, pins in instances if SCAN_FLOP.match(cell)]
    print(f"Scan chains: {len(instances)} instances, {len(scan_flops)} scan flops")

    def pad_pin(port, pin):
        candidates = list(loads.get(port, []))
        if port in drivers:
            candidates.append(drivers[port])
        for name, _ in candidates:
            cell, pins = by_name[name]
            if cell.startswith("sg13g2_IOPad") and pin in pins:
                return resolve(pins[pin])
        fail(f"port {port} has no pad with a {pin} pin")

    # Walk each chain from its scan input, through buffers, to the A1 arm of
    # the multiplexer that drives its scan output pad, itself perhaps through
    # buffers
    chained = set()
    lines = []
    for chain in range(CHAIN_COUNT):
        in_port = f"arr_data[{chain}]" if chain < 16 else "arr_valid"
        out_port = f"play_clk[{chain}]"
        mux_net = pad_pin(out_port, "c2p")
        out_inverted = False
        while mux_net in drivers and PASSING.match(by_name[drivers[mux_net][0]][0]):
            cell, pins = by_name[drivers[mux_net][0]]
            out_inverted ^= cell.startswith("sg13g2_inv")
            mux_net = resolve(pins["A"])
        if mux_net not in drivers or not by_name[drivers[mux_net][0]][0].startswith("sg13g2_mux2_"):
            fail(f"{out_port} is not driven by a multiplexer")
        scan_out = (drivers[mux_net][0], "A1")

        net = pad_pin(in_port, "p2c")
        length = 0
        inverted = False
        reached = False
        while True:
            pending = [(net, inverted)]
            next_flops = []
            while pending:
                current, parity = pending.pop()
                for name, pin in loads.get(current, []):
                    cell, pins = by_name[name]
                    if (name, pin) == scan_out:
                        reached = True
                        end_parity = parity
                    elif SCAN_FLOP.match(cell) and pin == "SCD":
                        next_flops.append((name, parity))
                    elif PASSING.match(cell) and pin == "A":
                        output = "Y" if cell.startswith("sg13g2_inv") else "X"
                        pending.append((resolve(pins[output]), parity ^ cell.startswith("sg13g2_inv")))
            if reached and next_flops:
                fail(f"chain {chain}: {out_port} taps the chain at net {net}, ahead of {next_flops[0][0]}")
            if not next_flops:
                break
            if len(next_flops) > 1:
                fail(f"chain {chain}: net {net} feeds {len(next_flops)} scan inputs")
            name, inverted = next_flops[0]
            if name in chained:
                fail(f"chain {chain}: {name} is on two chains")
            chained.add(name)
            length += 1
            net = resolve(by_name[name][1].get("Q", ""))
            if not net:
                fail(f"chain {chain}: {name} has no Q net")
        if not reached or length == 0:
            fail(f"chain {chain} from {in_port} does not reach {out_port} ({length} flops)")
        end_parity ^= out_inverted
        lines.append(f"{chain} {length} {int(end_parity)}")
        print(f"Scan chains: chain {chain:2d} from {in_port:<12} to {out_port:<13} {length:4d} flops"
              + (", inverted" if end_parity else ""))

    if len(chained) != len(scan_flops):
        fail(f"{len(scan_flops) - len(chained)} scan flops are on no chain")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"Scan chains: {len(chained)} flops on {CHAIN_COUNT} chains, written to {args.output}")


if __name__ == "__main__":
    main()
