#!/usr/bin/env python3
# ==============================================================================
#  cones.py : metal-only change cones against release 1.3
# ==============================================================================
#
# Release 1.1's reader and simulation (eco/cones.py) compare a copy of the
# release's netlist, with the change's version ties already moved and the
# spare cells taken out, against the change's synthesis. The copy of a cone
# ends where an existing net carries the word, or its complement through
# one spare inverter, since synthesis onto the spare masters often builds
# the complement of a net that the layout already has.

import importlib.util
import json
import os
import re
import sys

ECO_CONES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco", "cones.py")
specification = importlib.util.spec_from_file_location("eco_cones", ECO_CONES)
cones = importlib.util.module_from_spec(specification)
specification.loader.exec_module(cones)

CELL = re.compile(r"^\s*(sky130\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);\n?", re.M | re.S)
TIE = re.compile(r"u_pcr_regs\.u_version\.g_bit\[(\d+)\]\.u_tie$")
SPARE = re.compile(r"spare_i\d+_")
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
MASK = cones.MASK


# ------------------------------------------------------------------------------
#  Tie functions
# ------------------------------------------------------------------------------

# A tie's Liberty function reads as the number 1, not as a word of ones, so
# the high output is given the full word here.
def read_functions(path):
    functions = cones.read_functions(path)
    functions[TIE_MASTER] = {"HI": compile("MASK", "HI", "eval"), "LO": compile("0", "LO", "eval")}
    return functions


# ------------------------------------------------------------------------------
#  Version ties
# ------------------------------------------------------------------------------

def pins_of(body):
    return {pin: cones.plain(net) for pin, net in re.findall(r"\.(\w+)\((.*?)\)", body, re.S)}


# bit -> (tie name, output that drives the version net, version net)
def version_ties(text):
    ties = {}
    for master, name, body in CELL.findall(text):
        match = TIE.search(cones.plain(name))
        if master != TIE_MASTER or not match:
            continue
        pins = pins_of(body)
        bit = int(match.group(1))
        net = f"u_pcr_regs.id_version[{bit}]"
        driving = [pin for pin in ("HI", "LO") if pins.get(pin) == net]
        if len(driving) != 1:
            sys.exit(f"cones: version tie of bit {bit} drives {net} from {driving or 'no output'}")
        ties[bit] = (cones.plain(name), driving[0], net)
    if sorted(ties) != list(range(8)):
        sys.exit(f"cones: version ties found for bits {sorted(ties)}, not 0 to 7")
    return ties


# ------------------------------------------------------------------------------
#  Release netlist as the change expects it
# ------------------------------------------------------------------------------

def prepared(text, moves):
    spares = 0

    def rewrite(match):
        nonlocal spares
        master, name, body = match.groups()
        name = cones.plain(name)
        if SPARE.match(name):
            spares += 1
            return ""
        for bit, (tie, old_pin, new_pin, net) in moves.items():
            if name == tie:
                return f" {master} \\{name} (.{new_pin}(\\{net} ));\n"
        return match.group(0)

    text = CELL.sub(rewrite, text)
    return text, spares


# ------------------------------------------------------------------------------
#  Rectification
# ------------------------------------------------------------------------------

# A whole copy of a changed cone can be far larger than the change, where
# synthesis folds a new term into logic that the layout already has, such as
# a read multiplexer. With gate masters given, each changed endpoint is
# first mended where its cone meets the change: at the endpoint or at a pin
# of a gate whose output reaches only the endpoint, the pin's net n is
# replaced by F, one of g, n | g, n & g, n & ~g, n | ~g, n | (a & b),
# n & ~(a & b) and g ? a : n. Here a is a new register's output and g and b
# are nets of the layout or of the change's synthesis. F need only agree with the new
# word where the pin decides the endpoint. The form with the fewest new
# gates wins, the pin nearest the endpoint on a tie; where none fits, the
# cone is copied whole.
class Rectifier:
    DEPTH = 4
    PINS = 16
    CARE = 64

    def __init__(self, old, new, functions, reuse, source, gates, order, inverter, gate_masters):
        self.old, self.new, self.functions = old, new, functions
        self.reuse, self.source, self.gates, self.order = reuse, source, gates, order
        self.inverter = inverter
        self.nand, self.nor, self.aoi, self.mux = gate_masters
        self.count = 0
        self.loads = {}
        for name, (master, pins) in old.cells.items():
            for pin, net in pins.items():
                if not old.is_output(master, pin):
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {}
        for name, (master, pins) in new.cells.items():
            if new.boundary(name) and name not in old.cells and "Q" in pins:
                self.registers[new.word(pins["Q"])] = ("new", pins["Q"])
        self.new_words = {}
        for net in sorted(new.driver):
            self.new_words.setdefault(new.word(net), net)
        self.costs = {}

    # gates that source() would copy for a net of the change's synthesis
    def cost(self, net, depth=0):
        if net in self.costs:
            return self.costs[net]
        word = self.new.word(net)
        if word in self.reuse or word in self.registers:
            return 0
        if word ^ MASK in self.reuse:
            return 1
        if net not in self.new.driver or depth > 40:
            return 10 ** 6
        name, pin = self.new.driver[net]
        if name in self.gates:
            return 0
        self.costs[net] = 10 ** 6
        total = 1 + sum(self.cost(n, depth + 1) for n in self.new.inputs_of(name).values())
        self.costs[net] = total
        return total

    def evaluate(self, name, forced_pin, value):
        master, pins = self.old.cells[name]
        values = {pin: (value if pin == forced_pin else self.old.word(net)) for pin, net in self.old.inputs_of(name).items()}
        values["MASK"] = MASK
        outputs = [pin for pin in pins if self.old.is_output(master, pin)]
        return eval(self.functions[master][outputs[0]], {}, values) & MASK

    # pins whose net reaches the endpoint alone, nearest first: (cell, pin, path)
    def candidates(self, name, pin):
        found = [(name, pin, [])]
        frontier = [(self.old.inputs_of(name)[pin], [])]
        for depth in range(self.DEPTH):
            following = []
            for net, path in frontier:
                if len(self.loads.get(net, [])) != 1 or net not in self.old.driver:
                    continue
                gate, output = self.old.driver[net]
                if self.old.boundary(gate) or SPARE.match(gate) or self.old.cells[gate][0] not in self.functions:
                    continue
                for input_pin, input_net in sorted(self.old.inputs_of(gate).items()):
                    found.append((gate, input_pin, [gate] + path))
                    following.append((input_net, [gate] + path))
            frontier = following
        return found[:self.PINS]

    # the endpoint's word with the pin forced to a value
    def forced(self, candidate, value):
        name, pin, path = candidate
        if not path:
            return value
        word = self.evaluate(path[0], pin, value)
        for previous, gate in zip(path, path[1:]):
            output_net = next(n for p, n in self.old.cells[previous][1].items() if self.old.is_output(self.old.cells[previous][0], p))
            loaded_pin = next(p for p, n in self.old.inputs_of(gate).items() if n == output_net)
            word = self.evaluate(gate, loaded_pin, word)
        return word

    def fits(self, word, need1, need0):
        return (need1 & ~word) == 0 and (word & need0) == 0

    # nets of the layout (cost 0) and of the change's synthesis that meet
    # a test, cheapest first
    def search(self, test):
        best = None
        for word, ref in self.reuse.items():
            if test(word):
                return (0, word, ref)
        for word, ref in self.registers.items():
            if test(word):
                return (0, word, ref)
        for word, net in self.new_words.items():
            if test(word):
                cost = self.cost(net)
                if best is None or cost < best[0]:
                    best = (cost, word, ("net", net))
        return best

    def rectify(self, name, pin, wanted):
        best = None
        for candidate in self.candidates(name, pin):
            if best is not None and best[0] <= 2 and candidate[2]:
                break
            zero = self.forced(candidate, 0)
            one = self.forced(candidate, MASK)
            equal0 = ~(zero ^ wanted) & MASK
            equal1 = ~(one ^ wanted) & MASK
            if ~(equal0 | equal1) & MASK:
                continue
            need1 = equal1 & ~equal0
            need0 = equal0 & ~equal1
            if bin(need1 | need0).count("1") < self.CARE:
                continue
            cell, cell_pin, path = candidate
            n = self.old.word(self.old.inputs_of(cell)[cell_pin])
            forms = []
            found = self.search(lambda g: self.fits(g, need1, need0))
            if found:
                forms.append((found[0], "g", found))
            if (n & need0) == 0:
                found = self.search(lambda g: (need1 & ~n & ~g) == 0 and (g & need0) == 0)
                if found:
                    forms.append((found[0] + 2, "or", found))
                for a_word, a_ref in self.registers.items():
                    if (need1 & ~n & ~a_word) == 0:
                        found = self.search(lambda b: (need1 & ~n & ~b) == 0 and (b & a_word & need0) == 0)
                        if found:
                            forms.append((found[0] + 2, "or_and", found, a_ref))
            if (need1 & ~n) == 0:
                found = self.search(lambda g: (need1 & ~g) == 0 and (g & need0 & n) == 0)
                if found:
                    forms.append((found[0] + 2, "and", found))
                found = self.search(lambda g: (g & need1) == 0 and (need0 & n & ~g) == 0)
                if found:
                    forms.append((found[0] + 2, "and_not", found))
                for a_word, a_ref in self.registers.items():
                    if (need0 & n & ~a_word) == 0:
                        found = self.search(lambda b: (b & a_word & need1) == 0 and (need0 & n & ~b) == 0)
                        if found:
                            forms.append((found[0] + 2, "and_not_and", found, a_ref))
            # one mux between the pin's net and a new register's output, where
            # the select g picks the register exactly where the net is wrong
            for a_word, a_ref in self.registers.items():
                wrong_n = (need1 & ~n) | (need0 & n)
                wrong_a = (need1 & ~a_word) | (need0 & a_word)
                found = self.search(lambda g: (wrong_n & ~g) == 0 and (g & wrong_a) == 0)
                if found:
                    forms.append((found[0] + 1, "mux_new", found, a_ref))
            for form in forms:
                if best is None or form[0] < best[0]:
                    best = (form[0], candidate, form)
        if best is None:
            return None
        cost, (cell, cell_pin, path), form = best
        return (cell, cell_pin, self.build(cell, cell_pin, form))

    def ref_of(self, found):
        cost, word, ref = found
        return self.source(ref[1]) if ref[0] == "net" else ref

    def gate(self, master, pins, output):
        self.count += 1
        name = f"_rectify{self.count}_"
        net = f"rectify{self.count}"
        pins = dict(pins)
        pins[output] = ("new", net)
        self.gates[name] = (master, pins)
        self.order.append(name)
        return ("new", net)

    def build(self, cell, cell_pin, form):
        net = self.old.inputs_of(cell)[cell_pin]
        word = self.old.word(net)
        n = ("drive",) + self.old.driver[net] if net in self.old.driver else ("port", net)
        kind = form[1]
        if kind == "g":
            return self.ref_of(form[2])
        g = self.ref_of(form[2])
        inverted = lambda: self.reuse.get(word ^ MASK) or self.gate(self.inverter, {"A": n}, "Y")
        if kind == "or":
            return self.gate(self.inverter, {"A": self.gate(self.nor, {"A": n, "B": g}, "Y")}, "Y")
        if kind == "and":
            return self.gate(self.inverter, {"A": self.gate(self.nand, {"A": n, "B": g}, "Y")}, "Y")
        if kind == "and_not":
            return self.gate(self.nor, {"A": inverted(), "B": g}, "Y")
        if kind == "or_and":
            return self.gate(self.inverter, {"A": self.gate(self.aoi, {"A1": form[3], "A2": g, "B1": n}, "Y")}, "Y")
        if kind == "and_not_and":
            return self.gate(self.aoi, {"A1": form[3], "A2": g, "B1": inverted()}, "Y")
        if kind == "mux_new":
            return self.gate(self.mux, {"A0": n, "A1": form[3], "S": g}, "X")
        raise ValueError(kind)


# ------------------------------------------------------------------------------
#  Comparison
# ------------------------------------------------------------------------------

def compare(liberty, old_path, new_path, inverter, gate_masters=None):
    functions = read_functions(liberty)
    old = cones.Netlist(old_path, functions)
    new = cones.Netlist(new_path, functions)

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
        sys.exit(f"cones: registers removed by the change are not handled: {removed[:5]}")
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
        if word ^ cones.MASK in reuse:
            name = f"_inverted{net}"
            if name not in gates:
                gates[name] = (inverter, {"A": reuse[word ^ cones.MASK], "Y": ("new", f"{net}_inverted")})
                order.append(name)
            return ("new", f"{net}_inverted")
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

    rectifier = Rectifier(old, new, functions, reuse, source, gates, order, inverter, gate_masters) if gate_masters else None
    changed = []
    for name in sorted(n for n in new.cells if new.boundary(n) and n in old.cells):
        old_inputs = old.inputs_of(name)
        for pin, net in sorted(new.inputs_of(name).items()):
            if pin not in old_inputs:
                sys.exit(f"cones: {name} gains pin {pin}, which the stage does not handle")
            if new.word(net) != old.word(old_inputs[pin]):
                fix = rectifier.rectify(name, pin, new.word(net)) if rectifier else None
                changed.append(fix if fix else (name, pin, source(net)))

    for port in sorted(new.outputs):
        if port.startswith("scan_out"):
            continue
        if new.word(port) != old.word(port):
            sys.exit(f"cones: output port {port} changes, which the stage does not handle")

    registers = []
    for name in added:
        master, pins = new.cells[name]
        connections = {}
        for p, n in pins.items():
            connections[p] = ("new", n) if new.is_output(master, p) else source(n)
        registers.append((name, master, connections))
    return registers, [(name, *gates[name]) for name in order], changed


# Tcl lists for the stage
def ref(item):
    return "{" + " ".join("{" + part + "}" for part in item) + "}"


def pin_list(pins):
    return " ".join(f"{pin} {ref(item)}" for pin, item in sorted(pins.items()))


def main(liberty, old_path, new_path, out_path, inverter, gate_masters=None):
    old_text = open(old_path).read()
    new_text = open(new_path).read()
    old_ties = version_ties(old_text)
    new_ties = version_ties(new_text)
    moves = {}
    for bit in range(8):
        tie, old_pin, net = old_ties[bit]
        if new_ties[bit][1] != old_pin:
            moves[bit] = (tie, old_pin, new_ties[bit][1], net)

    text, spares = prepared(old_text, moves)
    if spares == 0:
        sys.exit("cones: the release netlist has no spare cells")
    copy_path = out_path + ".release.v"
    with open(copy_path, "w") as out:
        out.write(text)
    print(f"cones: {spares} spare cells left out of the release netlist, {len(moves)} version ties moved")
    for bit, (tie, old_pin, new_pin, net) in sorted(moves.items()):
        print(f"cones: version bit {bit} moves from {old_pin} to {new_pin} of {tie}")

    registers, gates, changed = compare(liberty, copy_path, new_path, inverter, gate_masters)
    inverted = sum(1 for name, master, pins in gates if name.startswith("_inverted"))

    with open(out_path, "w") as out:
        out.write("# generated by spare/cones.py from release 1.3's final netlist and the change's synthesis\n")
        out.write("set eco_registers {\n")
        for name, master, pins in registers:
            out.write(f"    {{{{{name}}} {master} {{{pin_list(pins)}}}}}\n")
        out.write("}\nset eco_gates {\n")
        for name, master, pins in gates:
            out.write(f"    {{{{{name}}} {master} {{{pin_list(pins)}}}}}\n")
        out.write("}\nset eco_changed {\n")
        for name, pin, item in changed:
            out.write(f"    {{{{{name}}} {pin} {ref(item)}}}\n")
        out.write("}\nset probe_version_moves {\n")
        for bit, (tie, old_pin, new_pin, net) in sorted(moves.items()):
            out.write(f"    {{{bit} {{{tie}}} {old_pin} {new_pin} {{{net}}}}}\n")
        out.write("}\n")

    # the same lists for the project's Python scripts
    with open(os.path.splitext(out_path)[0] + ".json", "w") as out:
        json.dump({"registers": [{"name": name, "master": master, "pins": pins} for name, master, pins in registers],
                   "gates": [{"name": name, "master": master, "pins": pins} for name, master, pins in gates],
                   "changed": [{"name": name, "pin": pin, "source": item} for name, pin, item in changed],
                   "version_moves": [{"bit": bit, "tie": tie, "from": old_pin, "to": new_pin, "net": net}
                                     for bit, (tie, old_pin, new_pin, net) in sorted(moves.items())]},
                  out, indent=1)

    endpoints = sorted({name for name, pin, item in changed})
    print(f"cones: {len(registers)} registers added, {len(gates)} gates copied ({inverted} inverting an existing net), "
          f"{len(changed)} pins of {len(endpoints)} existing cells reconnected")

    # every copied cone ends at a net of the layout or at one of the change
    new_nets = {item[1] for name, master, pins in registers + gates for pin, item in pins.items() if item[0] == "new"}
    existing = set()
    for name, master, pins in registers + gates:
        for pin, item in pins.items():
            if item[0] in ("drive", "port"):
                existing.add(tuple(item))
            elif item[0] != "new" or item[1] not in new_nets:
                sys.exit(f"cones: {name}/{pin} ends at {item}, which neither the layout nor the change carries")
    print(f"cones: every copied cone ends at the change's nets or at {len(existing)} nets that the layout already carries")
    for name, pin, item in changed:
        print(f"cones: changed {name}/{pin} <- {' '.join(item)}")
    for name, master, pins in registers:
        print(f"cones: added {name} ({master})")
    for name, master, pins in gates:
        print(f"cones: gate {name} ({master})")


if __name__ == "__main__":
    if len(sys.argv) == 11 and sys.argv[6] == "--rectify":
        main(*sys.argv[1:6], tuple(sys.argv[7:11]))
    elif len(sys.argv) == 6:
        main(*sys.argv[1:6])
    else:
        sys.exit("usage: cones.py LIBERTY RELEASE_NETLIST CHANGE_NETLIST PATCH_TCL INVERTER [--rectify NAND NOR AOI MUX]")
