#!/usr/bin/env python3
"""Nets of a functional ECO"""

import argparse
import random
import re
import sys

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1


# read cell functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = re.compile(r"[{}]").search(text, index)
                depth += 1 if brace.group() == "{" else -1
                index = brace.end()
            body = text[start:index]
            cell = {"outputs": {}, "inputs": [], "state": None}
            state = re.search(r"\b(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", body)
            if state:
                next_state = re.search(r"(next_state|data_in)\s*:\s*\"([^\"]*)\"", state.group(4))
                cell["state"] = (state.group(1), state.group(2), state.group(3),
                                 next_state.group(2) if next_state else None)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input" and pin.group(1) not in cell["inputs"]:
                    cell["inputs"].append(pin.group(1))
            cells.setdefault(name, cell)
    return cells


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|").replace("'", "")
    return compile(text, function, "eval")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


# read a flat structural netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = []
    aliases = {}
    ports = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            declaration = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
            for name in declaration.group(4).split(","):
                name = net_name(name)
                if declaration.group(1):
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.append((word, f"{name}[{bit}]"))
                else:
                    ports.append((word, name))
            continue
        if word == "wire":
            continue
        if word == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"eco_nets: can't read '{statement[:80]}'")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", match.group(3)):
            if pin.group(2):
                pins[pin.group(1)] = net_name(pin.group(2))
        instances.append((match.group(1), net_name(match.group(2)), pins))
    return instances, aliases, ports


def register_name(instance):
    return instance.split("$_", 1)[0]


class Netlist:
    """Evaluates the combinational logic between registers, ports and macros on random words"""

    def __init__(self, path, cells, held):
        self.instances, self.aliases, self.ports = read_netlist(path)
        self.cells = cells
        self.held = held
        self.driver = {}
        self.registers = {}
        self.loads = {}
        for index, (cell, name, pins) in enumerate(self.instances):
            model = cells.get(cell)
            for pin, net in pins.items():
                if model and pin in model["outputs"]:
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
            if model and model["state"]:
                self.registers[register_name(name)] = index
        for direction, name in self.ports:
            if direction == "input":
                self.driver[name] = ("port", name)
        print(f"eco_nets: {path}: {len(self.instances)} instances, {len(self.registers)} registers",
              file=sys.stderr)

    def simulate(self, free):
        """free(kind, name) gives the word of a register, port or macro output"""
        self.value = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}
        self.free = free
        return self

    def net(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.value:
                stack.pop()
                continue
            if top in self.aliases:
                source = self.aliases[top]
                if source in self.value:
                    self.value[top] = self.value[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = self.driver.get(top)
            if driver is None:
                self.value[top] = self.free("undriven", top)
                stack.pop()
                continue
            if driver[0] == "port":
                self.value[top] = self.held.get(top, None)
                if self.value[top] is None:
                    self.value[top] = self.free("port", top)
                stack.pop()
                continue
            index, pin = driver
            cell, name, pins = self.instances[index]
            model = self.cells[cell]
            if model["state"]:
                kind, state, inverse, _ = model["state"]
                word = self.free("register", register_name(name))
                function = model["outputs"][pin]
                self.value[top] = (~word & MASK) if function == inverse else word
                stack.pop()
                continue
            function = model["outputs"][pin]
            if function is None:
                self.value[top] = self.free("macro", f"{name}/{pin}")
                stack.pop()
                continue
            missing = [pins[input_pin] for input_pin in model["inputs"]
                       if input_pin in pins and pins[input_pin] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            scope = {input_pin: self.value[pins[input_pin]] if input_pin in pins else 0
                     for input_pin in model["inputs"]}
            self.value[top] = eval(python_expression(function), {}, scope) & MASK
            stack.pop()
        return self.value[net]

    def next_state(self, register):
        cell, name, pins = self.instances[self.registers[register]]
        model = self.cells[cell]
        words = {pin: self.net(pins[pin]) for pin in model["inputs"] if pin in pins}
        return eval(python_expression(model["state"][3]), {}, words) & MASK


class Words:
    """One random word per register, port and macro output, the same in every netlist. Each bit
    position has its own density of ones, so that wide ORs and ANDs take both values."""

    # ones in 1/32, 1/8, 1/4, 1/2, 3/4, 7/8 and 31/32 of the draws
    DENSITIES = ((5, "and"), (3, "and"), (2, "and"), (1, "and"), (2, "or"), (3, "or"), (5, "or"))

    def __init__(self, seed, fixed=None):
        self.seed = seed
        self.words = dict(fixed or {})
        draw = random.Random(f"{seed}/densities")
        self.positions = [0] * len(self.DENSITIES)
        for bit in range(WIDTH):
            self.positions[draw.randrange(len(self.DENSITIES))] |= 1 << bit

    def __call__(self, kind, name):
        key = (kind, name)
        if key not in self.words:
            draw = random.Random(f"{self.seed}/{kind}/{name}")
            word = 0
            for (count, join), positions in zip(self.DENSITIES, self.positions):
                part = draw.getrandbits(WIDTH)
                for _ in range(count - 1):
                    part = (part & draw.getrandbits(WIDTH)) if join == "and" else (part | draw.getrandbits(WIDTH))
                word |= part & positions
            self.words[key] = word
        return self.words[key]


# arbitration of the loop SRAM's p3 edge in release 1.0, from the registers
def arbitration(word):
    def bits(name, count):
        return [word("register", f"{name}[{bit}]") for bit in range(count)]

    def equal(vector, value):
        result = MASK
        for bit, line in enumerate(vector):
            result &= line if (value >> bit) & 1 else ~line
        return result & MASK

    def select(vector, index):
        result = 0
        for position, line in enumerate(vector):
            result |= line & equal(index, position)
        return result & MASK

    core = "u_core"
    loop = f"{core}.u_loop_engine"
    now = bits(f"{core}.u_time_base.now", 2)
    enabled = bits(f"{core}.u_reg_file.cfg_flow_en", 32)
    flow_init = bits(f"{core}.u_reg_file.flow_init", 32)
    init_pending = bits(f"{loop}.init_pending", 32)
    hold_pending = bits(f"{loop}.hold_pending", 32)
    job_state = bits(f"{loop}.job_state", 2)
    job_flow = bits(f"{loop}.job_flow", 5)
    e_flow = bits(f"{loop}.e_flow", 5)
    e_update = word("register", f"{loop}.e_update")
    base_valid = word("register", f"{core}.u_delay_calc.pend_valid")
    base_flow = bits(f"{core}.u_delay_calc.pend_flow", 5)
    ring_pending = word("register", f"{core}.ring_pending")
    ring_sel = bits(f"{core}.ring_sel", 4)

    signals = {}
    p2 = now[1] & ~now[0] & MASK
    base_write = p2 & base_valid & select(enabled, base_flow)
    same_flow = MASK
    for bit in range(5):
        same_flow &= ~(e_flow[bit] ^ job_flow[bit])
    job_abort = (job_state[0] | job_state[1]) & (~select(enabled, job_flow) | select(flow_init, job_flow)
                                                 | (e_update & same_flow))
    job_write = p2 & ~base_write & equal(job_state, 2) & ~job_abort
    init_any = 0
    hold_any = 0
    for flow in range(32):
        init_any |= init_pending[flow] & enabled[flow]
        hold_any |= hold_pending[flow] & enabled[flow]
    slot_free = p2 & ~base_write & ~job_write
    signals["init_start"] = slot_free & init_any & MASK
    signals["hold_start"] = slot_free & ~signals["init_start"] & equal(job_state, 0) & hold_any & MASK
    signals["ring_req"] = ring_pending & equal(ring_sel, 8)
    signals["ring_grant"] = slot_free & ~signals["init_start"] & ~signals["hold_start"] & signals["ring_req"] & MASK
    signals["phase_2"] = p2
    signals["slot_after_init"] = slot_free & ~signals["init_start"] & MASK
    signals["no_job"] = signals["slot_after_init"] & ~signals["hold_start"] & MASK
    signals["request_slot"] = signals["slot_after_init"] & signals["ring_req"]
    return signals


def macro_inputs(netlist):
    """Input pins of macros and pads, by instance and pin"""
    pins = {}
    for cell, name, connections in netlist.instances:
        model = netlist.cells.get(cell)
        if model and not model["state"] and any(function is None for function in model["outputs"].values()):
            for pin in model["inputs"]:
                if pin in connections:
                    pins[f"{name}/{pin}"] = connections[pin]
    return pins


# compare the next state of every register, and every macro and pad input, of two netlists
def compare(edited, reference, word):
    edited.simulate(word)
    reference.simulate(word)
    differences = []
    for register in sorted(reference.registers):
        if register not in edited.registers:
            differences.append(f"register {register} missing")
        elif edited.next_state(register) != reference.next_state(register):
            differences.append(f"register {register} next state differs")
    edited_pins = macro_inputs(edited)
    reference_pins = macro_inputs(reference)
    for pin, net in sorted(reference_pins.items()):
        if pin not in edited_pins:
            differences.append(f"macro pin {pin} missing")
        elif edited.net(edited_pins[pin]) != reference.net(net):
            differences.append(f"macro pin {pin} differs")

    # A register that the reference's synthesis left out must change nothing that is compared:
    # simulate again with it inverted.
    def observed():
        return ([edited.next_state(register) for register in sorted(reference.registers)
                 if register in edited.registers]
                + [edited.net(edited_pins[pin]) for pin in sorted(reference_pins) if pin in edited_pins])

    extra = sorted(set(edited.registers) - set(reference.registers))
    if extra:
        normal = observed()
        for register in extra:
            flipped = dict(word.words)
            flipped[("register", register)] = ~word("register", register) & MASK
            edited.simulate(Words(word.seed, flipped))
            if observed() == normal:
                print(f"register {register} is not in the reference, and nothing compared depends on it")
            else:
                differences.append(f"register {register} is not in the reference, and the compared logic reads it")
        edited.simulate(word)
    compared = len(reference.registers) + len(reference_pins)
    return compared, differences


BUFFERS = ("A", "!(A)")

# The templates of the edit, for the polarity that each root must have
ROOTS = {
    "init_start": False,
    "hold_start": True,
    "no_job": False,
    "ring_grant": False,
    "ring_req": False,
    "request_slot": False,
}


def find_nets(netlist, targets):
    wanted = {}
    for name, value in targets.items():
        wanted[value] = (name, True)
        wanted[~value & MASK] = (name, False)
    found = {name: [] for name in targets}
    for net in list(netlist.driver):
        value = netlist.net(net)
        if value in wanted and netlist.driver[net][0] != "port":
            name, positive = wanted[value]
            cell, instance, pins = netlist.instances[netlist.driver[net][0]]
            model = netlist.cells[cell]
            found[name].append({"net": net, "positive": positive, "cell": cell, "instance": instance,
                                "inputs": {pin: pins[pin] for pin in model["inputs"] if pin in pins},
                                "buffer": list(model["outputs"].values()) in ([BUFFERS[0]], [BUFFERS[1]]),
                                "loads": len(netlist.loads.get(net, []))})
    return found


# choose the nets that the edit starts from: each signal's root, the net that no buffer or inverter
# of another net of the same signal drives
def plan(found):
    chosen = {}
    problems = []
    for name, positive in ROOTS.items():
        nets = {entry["net"] for entry in found[name]}
        roots = [entry for entry in found[name]
                 if not (entry["buffer"] and set(entry["inputs"].values()) <= nets)]
        if len(roots) != 1:
            problems.append(f"{name}: {len(roots)} roots ({' '.join(entry['net'] for entry in roots)})")
            continue
        if roots[0]["positive"] != positive:
            problems.append(f"{name}: root {roots[0]['net']} has the other polarity")
            continue
        chosen[name] = roots[0]["net"]
        chosen[name + "_driver"] = roots[0]["instance"]

    # the ring request's gate takes the slot after initialisations on one pin
    slot_nets = {entry["net"] for entry in found["slot_after_init"] if entry["positive"]}
    gate = [entry for entry in found["request_slot"] if entry["net"] == chosen.get("request_slot")]
    pins = [(pin, net) for pin, net in gate[0]["inputs"].items() if net in slot_nets] if gate else []
    if len(pins) != 1:
        problems.append(f"request_slot: {len(pins)} pins of its gate take the slot after initialisations")
    else:
        chosen["request_slot_pin"] = pins[0][0]
        chosen["slot_after_init"] = pins[0][1]
    chosen["phase_2"] = sorted(entry["net"] for entry in found["phase_2"] if entry["positive"] and entry["loads"])
    if not chosen["phase_2"]:
        problems.append("phase_2: no net")
    return chosen, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist of the database")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--find", action="store_true", help="list the nets that carry the arbitration's signals")
    parser.add_argument("--reference", help="compare with this netlist, register by register")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--plan", help="write the nets that the edit starts from here")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    held = {"scan_en": 0, "test_mode": 0}
    netlist = Netlist(args.netlist, cells, held)
    word = Words(args.seed)

    if args.find or args.plan:
        netlist.simulate(word)
        found = find_nets(netlist, arbitration(word))
        for name, nets in found.items():
            print(f"{name}: {len(nets)} nets")
            for entry in nets[:8] if not args.find else nets:
                sense = "" if entry["positive"] else "inverted, "
                print(f"  {entry['net']} ({sense}{entry['cell']} {entry['instance']}, {entry['loads']} loads)")
        if args.plan:
            chosen, problems = plan(found)
            for problem in problems:
                print(f"ECO plan: {problem}")
            if problems:
                sys.exit("ECO plan: the netlist does not have the structure that the edit's templates fit")
            # a Tcl dict, one entry a line
            with open(args.plan, "w") as handle:
                for name, value in chosen.items():
                    if isinstance(value, list):
                        value = " ".join("{" + word + "}" for word in value)
                    handle.write(f"{name} {{{value}}}\n")
            for name, net in chosen.items():
                print(f"ECO plan: {name} {net if isinstance(net, str) else ' '.join(net[:6])}")

    if args.reference:
        reference = Netlist(args.reference, cells, held)
        compared, differences = compare(netlist, reference, word)
        for line in differences[:50]:
            print(line)
        print(f"Compared {compared} registers and macro pins with {args.reference}: {len(differences)} differ")
        if differences:
            sys.exit(1)


if __name__ == "__main__":
    main()
