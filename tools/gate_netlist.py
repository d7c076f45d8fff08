#!/usr/bin/env python3
"""Post-synthesis edit of the gated netlist."""

import argparse
import re
import sys

SYNCHRONIZERS = {
    "core": "u_core.u_clock_reset.u_core_reset",
    "arr": "u_core.u_clock_reset.u_arr_reset",
    "fifo_wr": "u_core.u_clock_reset.u_fifo_wr_reset",
    "fifo_rd": "u_core.u_clock_reset.u_fifo_rd_reset",
}
SOFT_RESETS = {
    "core": "u_core.u_reg_file.core_soft_reset",
    "arr": "u_core.u_reg_file.arr_soft_reset",
}
INFERRED_GATE = re.compile(r"^clockgate\$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}


def fail(message):
    sys.exit(f"gate_netlist: {message}")


def name_text(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            self.lines = stream.read().split("\n")
        self.cells = {}
        self.wires = set()
        start = None
        for index, line in enumerate(self.lines):
            wire = re.match(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+\s|\S+)\s*;", line)
            if wire:
                self.wires.add(plain(wire.group(1)))
            if start is None:
                head = re.match(r"^  (sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\($", line)
                if head:
                    start = index
                    cell, name = head.group(1), plain(head.group(2))
                    pins = {}
                continue
            pin = re.match(r"^\s*\.(\w+)\((.*)\),?$", line)
            if pin:
                pins[pin.group(1)] = (plain(pin.group(2)), index)
            elif line.strip() == ");":
                if name in self.cells:
                    fail(f"instance {name} appears twice")
                self.cells[name] = {"cell": cell, "pins": pins}
                start = None
            else:
                fail(f"line {index + 1} is not a pin connection: {line.strip()}")
        self.declared = max((index for index, line in enumerate(self.lines)
                             if re.match(r"^\s*(wire|input|output)\b", line)), default=None)
        if self.declared is None:
            fail("no declarations")
        self.end = next((index for index in range(len(self.lines) - 1, -1, -1)
                         if self.lines[index].strip() == "endmodule"), None)
        if self.end is None:
            fail("no endmodule")
        self.added = []
        self.added_wires = []
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, (net, _) in cell["pins"].items():
                if pin in OUTPUT_PINS or (cell["cell"].startswith("RM_") and pin.startswith("A_DOUT")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, instance, pin):
        if instance not in self.cells or pin not in self.cells[instance]["pins"]:
            fail(f"no pin {instance}/{pin}")
        return self.cells[instance]["pins"][pin][0]

    def connect(self, instance, pin, net):
        old, index = self.cells[instance]["pins"][pin]
        line = self.lines[index]
        self.lines[index] = re.sub(r"\((.*)\)", lambda _: f"({name_text(net)})", line, count=1)
        self.cells[instance]["pins"][pin] = (net, index)
        self.loads[old].remove((instance, pin))
        self.loads.setdefault(net, []).append((instance, pin))

    def add_cell(self, cell, name, pins):
        if name in self.cells:
            fail(f"instance {name} exists already")
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in self.wires or net in self.driver:
                    fail(f"net {net} exists already")
                self.wires.add(net)
                self.added_wires.append(f"  wire {name_text(net)};")
                self.driver[net] = (name, pin)
        body = ",\n".join(f"    .{pin}({name_text(net)})" for pin, net in pins.items())
        self.added.append(f"  {cell} {name_text(name)} (\n{body}\n  );")
        self.cells[name] = {"cell": cell, "pins": {pin: (net, None) for pin, net in pins.items()}}

    def write(self, path):
        # Declare the new nets with the others, since the edited instances above use them
        head = self.declared + 1
        lines = self.lines[:head] + self.added_wires + self.lines[head:self.end] + self.added + self.lines[self.end:]
        with open(path, "w") as stream:
            stream.write("\n".join(lines))


def single(netlist, prefix):
    found = [name for name in netlist.cells if name.startswith(prefix + "$")]
    if len(found) != 1:
        fail(f"{len(found)} registers named {prefix}")
    return found[0]


def restore_soft_resets(netlist):
    pad_reset = netlist.net("u_pad_core_rst_n", "p2c")
    test_mode = netlist.net("u_pad_test_mode", "p2c")

    # Find both stages of each synchronizer on the pad reset alone
    stages = {}
    for key, prefix in SYNCHRONIZERS.items():
        stages[key] = [single(netlist, f"{prefix}.{stage}") for stage in ("meta", "synced")]
        for flop in stages[key]:
            if netlist.net(flop, "RESET_B") != pad_reset:
                fail(f"{flop} is not reset by the pad reset alone")

    # Rebuild each soft request, held off in test mode
    held = {}
    for key, prefix in SOFT_RESETS.items():
        soft = netlist.net(single(netlist, prefix), "Q")
        held[key] = f"u_core.u_clock_reset.{key}_soft_request_n"
        netlist.add_cell("sg13g2_nand2b_1", f"u_core.u_clock_reset.{key}_soft_hold",
                         {"A_N": test_mode, "B": soft, "Y": held[key]})

    # Combine the requests and move the synchronizer resets onto them
    terms = {"core": [held["core"]], "arr": [held["arr"]], "fifo_wr": [held["core"], held["arr"]]}
    terms["fifo_rd"] = terms["fifo_wr"]
    requests = {}
    for key in ("core", "arr", "fifo_wr"):
        request = f"u_core.u_clock_reset.{key}_request_n"
        inputs = [pad_reset] + terms[key]
        cell = "sg13g2_and2_1" if len(inputs) == 2 else "sg13g2_and3_1"
        netlist.add_cell(cell, f"u_core.u_clock_reset.{key}_request", {
            **{pin: net for pin, net in zip("ABC", inputs)}, "X": request})
        requests[key] = request
    requests["fifo_rd"] = requests["fifo_wr"]
    for key, flops in stages.items():
        for flop in flops:
            netlist.connect(flop, "RESET_B", requests[key])
    print(f"gate_netlist: soft-reset terms restored at {sum(len(flops) for flops in stages.values())} "
          f"synchronizer flops")


def open_gates_in_reset(netlist, table):
    gates = sorted((name for name, cell in netlist.cells.items()
                    if cell["cell"].startswith("sg13g2_slgcp_") and INFERRED_GATE.match(name)),
                   key=lambda name: int(re.sub(r"\D", "", name) or 0))
    if not gates:
        fail("the netlist holds no inferred clock gate")
    rows = []
    opened = {}
    for gate in gates:
        clock = netlist.net(gate, "GCLK")
        registers = [name for name, pin in netlist.loads.get(clock, [])]
        if not registers or any(pin != "CLK" or not netlist.cells[name]["cell"].startswith("sg13g2_dfrbp")
                                for name, pin in netlist.loads[clock]):
            fail(f"{gate} drives other pins than flop clocks")
        resets = sorted({netlist.net(register, "RESET_B") for register in registers})
        if len(resets) != 1:
            fail(f"the registers behind {gate} have {len(resets)} resets")

        # Open the gate while its registers' reset is low, so that they see clock edges in reset.
        # Gates of one enable and one reset share the cell.
        enable = netlist.net(gate, "GATE")
        key = (enable, resets[0])
        if key not in opened:
            opened[key] = f"{gate}_open"
            netlist.add_cell("sg13g2_nand2b_1", f"{gate}_reset_open", {"A_N": enable, "B": resets[0], "Y": opened[key]})
        netlist.connect(gate, "GATE", opened[key])
        driver = netlist.driver.get(enable, ("-", "-"))
        rows.append([gate, str(len(registers)), resets[0], f"{driver[0]}/{driver[1]}", opened[key],
                     " ".join(sorted(registers))])
    with open(table, "w") as stream:
        stream.write("# Generated by tools/gate_netlist.py\n")
        stream.write("# gate\tregisters\treset\tenable driver\tgate input\tregister instances\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"gate_netlist: {len(gates)} inferred clock gates open in reset through {len(opened)} cells, "
          f"{sum(int(row[1]) for row in rows)} registers behind them")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist as synthesis wrote it")
    parser.add_argument("-o", "--output", required=True, help="edited netlist")
    parser.add_argument("--gates", required=True, help="table of the inferred gates and their registers")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    restore_soft_resets(netlist)
    open_gates_in_reset(netlist, arguments.gates)
    netlist.write(arguments.output)
    print(f"gate_netlist: wrote {arguments.output}")


if __name__ == "__main__":
    main()
