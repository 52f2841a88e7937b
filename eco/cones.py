#!/usr/bin/env python3
# ==============================================================================
#  cones.py : changed register cones, layout against new synthesis
# ==============================================================================
#
# Synthesis restructures logic far from an RTL change, and repair restructures
# the layout's gates again, so cones are compared by function, not by gates.
# Every register output, macro output and input port gets the same random
# word in the routed layout's netlist and in the new synthesis, and each
# net's word is simulated through the Liberty functions of its gates. A
# register or macro pin whose word differs has a changed cone. The new cone
# is copied gate by gate down to nets whose word a net of the layout already
# carries, and those nets are reused. The words only select what to copy:
# equivalence checking of the finished layout decides whether the patch is
# right.

import hashlib
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1
BOUNDARY = re.compile(r"__(s?df[a-z]*|s?dl[xr][a-z]*|s?dlclkp|s?edf[a-z]*)_\d|^sky130_sram_")
MACRO_OUTPUTS = {"dout0", "dout1"}


# ------------------------------------------------------------------------------
#  Liberty functions
# ------------------------------------------------------------------------------

def read_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
        if match and cell:
            expression = re.sub(r"!(\w+)", r"(MASK ^ \1)", match.group(1))
            functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------

def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [plain(part) for part in expression[1:-1].split(",")]
    return [plain(expression)]


def random_word(name):
    return int.from_bytes(hashlib.shake_256(name.encode()).digest(WIDTH // 8), "little")


class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        self.functions = functions
        self.inputs = set()
        self.outputs = set()
        for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M):
            names = [name] if msb == "" else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(names)
        self.cells = {}
        self.driver = {}
        pattern = re.compile(r"^\s*(sky130\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in pattern.findall(text):
            name = plain(name)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\((.*?)\)(?=,?\s*(?:\n|$))", body, re.S):
                nets = bits(expression)
                if len(nets) == 1 and not expression.strip().startswith("{"):
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
        self.words = {}

    def is_output(self, master, pin):
        if master.startswith("sky130_sram_"):
            return pin.split("[")[0] in MACRO_OUTPUTS
        return pin in self.functions.get(master, {}) or pin in ("Q", "Q_N", "GCLK")

    def boundary(self, name):
        return bool(BOUNDARY.search(self.cells[name][0]))

    def inputs_of(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if not self.is_output(master, pin)}

    # the simulated word of a net, from its gates down to the leaves
    def word(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            if current not in self.driver:
                self.words[current] = random_word("port:" + current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            if self.boundary(name):
                self.words[current] = random_word(f"cell:{name}/{pin}")
                stack.pop()
                continue
            inputs = self.inputs_of(name)
            pending = [n for n in inputs.values() if n not in self.words]
            if pending:
                stack.extend(pending)
                continue
            master = self.cells[name][0]
            values = {p: self.words[n] for p, n in inputs.items()}
            values["MASK"] = MASK
            self.words[current] = eval(self.functions[master][pin], {}, values) & MASK
            stack.pop()
        return self.words[net]


# ------------------------------------------------------------------------------
#  Comparison
# ------------------------------------------------------------------------------

def main(liberty, old_path, new_path, out_path):
    functions = read_functions(liberty)
    old = Netlist(old_path, functions)
    new = Netlist(new_path, functions)

    # existing nets by word: register and macro outputs and ports first,
    # then gates, so that a copy ends at the nearest existing net
    reuse = {}
    for net in sorted(old.inputs):
        reuse.setdefault(old.word(net), ("port", net))
    for net, (name, pin) in sorted(old.driver.items()):
        if old.boundary(name):
            reuse.setdefault(old.word(net), ("drive", name, pin))
    for net, (name, pin) in sorted(old.driver.items()):
        if not old.boundary(name):
            reuse.setdefault(old.word(net), ("drive", name, pin))

    removed = sorted(n for n in old.cells if old.boundary(n) and n not in new.cells)
    if removed:
        sys.exit(f"cones: registers removed by the patch are not handled: {removed[:5]}")
    added = sorted(n for n in new.cells if new.boundary(n) and n not in old.cells)

    gates = {}
    order = []

    def source(net):
        if net in new.driver:
            name, pin = new.driver[net]
            if new.boundary(name) and name not in old.cells:
                return ("new", net)
        word = new.word(net)
        if word in reuse:
            return reuse[word]
        name, pin = new.driver[net]
        if name not in gates:
            gates[name] = None
            master, pins = new.cells[name]
            connections = {}
            for p, n in pins.items():
                connections[p] = ("new", n) if new.is_output(master, p) else source(n)
            gates[name] = (master, connections)
            order.append(name)
        return ("new", net)

    changed = []
    for name in sorted(n for n in new.cells if new.boundary(n) and n in old.cells):
        old_inputs = old.inputs_of(name)
        for pin, net in sorted(new.inputs_of(name).items()):
            if pin not in old_inputs:
                sys.exit(f"cones: {name} gains pin {pin}, which the ECO does not handle")
            if new.word(net) != old.word(old_inputs[pin]):
                changed.append((name, pin, source(net)))

    # the scan chains' ends are rewired by the layout
    for port in sorted(new.outputs):
        if port.startswith("scan_out"):
            continue
        if new.word(port) != old.word(port):
            sys.exit(f"cones: output port {port} changes, which the ECO does not handle")

    registers = []
    for name in added:
        master, pins = new.cells[name]
        connections = {}
        for p, n in pins.items():
            connections[p] = ("new", n) if new.is_output(master, p) else source(n)
        registers.append((name, master, connections))

    # Tcl lists for the layout stage
    def ref(item):
        return "{" + " ".join("{" + part + "}" for part in item) + "}"

    def pin_list(pins):
        return " ".join(f"{pin} {ref(item)}" for pin, item in sorted(pins.items()))

    with open(out_path, "w") as out:
        out.write("# generated by eco/cones.py from the routed netlist of release 1.0 and the patch's synthesis\n")
        out.write("set eco_registers {\n")
        for name, master, pins in registers:
            out.write(f"    {{{{{name}}} {master} {{{pin_list(pins)}}}}}\n")
        out.write("}\nset eco_gates {\n")
        for name in order:
            master, pins = gates[name]
            out.write(f"    {{{{{name}}} {master} {{{pin_list(pins)}}}}}\n")
        out.write("}\nset eco_changed {\n")
        for name, pin, item in changed:
            out.write(f"    {{{{{name}}} {pin} {ref(item)}}}\n")
        out.write("}\n")

    endpoints = sorted({name for name, pin, item in changed})
    print(f"cones: {len(registers)} registers added, {len(order)} gates copied, "
          f"{len(changed)} pins of {len(endpoints)} existing cells reconnected")
    for name, pin, item in changed:
        print(f"cones: changed {name}/{pin} <- {' '.join(item)}")
    for name, master, pins in registers:
        print(f"cones: added {name} ({master})")


if __name__ == "__main__":
    main(*sys.argv[1:5])
