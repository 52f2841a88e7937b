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
#  Comparison
# ------------------------------------------------------------------------------

def compare(liberty, old_path, new_path, inverter):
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

    changed = []
    for name in sorted(n for n in new.cells if new.boundary(n) and n in old.cells):
        old_inputs = old.inputs_of(name)
        for pin, net in sorted(new.inputs_of(name).items()):
            if pin not in old_inputs:
                sys.exit(f"cones: {name} gains pin {pin}, which the stage does not handle")
            if new.word(net) != old.word(old_inputs[pin]):
                changed.append((name, pin, source(net)))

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


def main(liberty, old_path, new_path, out_path, inverter):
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

    registers, gates, changed = compare(liberty, copy_path, new_path, inverter)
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

    endpoints = sorted({name for name, pin, item in changed})
    print(f"cones: {len(registers)} registers added, {len(gates)} gates copied ({inverted} inverting an existing net), "
          f"{len(changed)} pins of {len(endpoints)} existing cells reconnected")
    for name, pin, item in changed:
        print(f"cones: changed {name}/{pin} <- {' '.join(item)}")
    for name, master, pins in registers:
        print(f"cones: added {name} ({master})")
    for name, master, pins in gates:
        print(f"cones: gate {name} ({master})")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit("usage: cones.py LIBERTY RELEASE_NETLIST CHANGE_NETLIST PATCH_TCL INVERTER")
    main(*sys.argv[1:6])
