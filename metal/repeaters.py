#!/usr/bin/env python3
# ==============================================================================
#  repeaters.py : repeater plan of a metal-only change on free spares
# ==============================================================================

import argparse
import json
import os
import re
import sys

# ------------------------------------------------------------------------------
#  Repeater forms
# ------------------------------------------------------------------------------

# Each free spare that can repeat a net: the pin that it is driven through,
# its output, the side pins held on its own island's tie and whether it
# inverts. Inverting gates are inverters with their other inputs at the
# non-controlling value; an exclusive-or with one input low is a buffer.
FORMS = {
    "buf0":  ("A",  "X", {},                          False),
    "inv0":  ("A",  "Y", {},                          True),
    "dly0":  ("A",  "X", {},                          False),
    "nand0": ("A",  "Y", {"B": "HI"},                 True),
    "nor0":  ("B",  "Y", {"A": "LO"},                 True),
    "xor0":  ("A",  "X", {"B": "LO"},                 False),
    "aoi0":  ("B1", "Y", {"A1": "LO", "A2": "LO"},    True),
    "oai0":  ("B1", "Y", {"A1": "HI", "A2": "HI"},    True),
}
OLD_KINDS = ("buf0", "inv0", "dly0")

# Gates within this share of each other's drive form one class, in which
# forms that need only a tie's low output go first.
CLASS_SPREAD = 0.15


# ------------------------------------------------------------------------------
#  Liberty
# ------------------------------------------------------------------------------

def read_liberty(path, masters):
    text = open(path).read()
    cells = {}
    for master in sorted(masters):
        start = text.find(f'cell ("{master}")')
        if start < 0:
            sys.exit(f"repeaters: {master} is not in {path}")
        end = text.find('cell ("', start + 10)
        body = text[start:end if end > 0 else len(text)]
        pins = {}
        heads = list(re.finditer(r'\n\s*pin \("(\w+)"\)\s*\{', body))
        for index, head in enumerate(heads):
            tail = heads[index + 1].start() if index + 1 < len(heads) else len(body)
            block = body[head.end():tail]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
            capacitance = re.search(r"\n\s*capacitance\s*:\s*([0-9.eE+-]+)", block)
            limit = re.search(r"max_capacitance\s*:\s*([0-9.eE+-]+)", block)
            entry = {
                "direction": direction.group(1) if direction else "",
                "pin_ff": float(capacitance.group(1)) * 1000 if capacitance else 0.0,
                "max_ff": float(limit.group(1)) * 1000 if limit else None,
            }
            # a scan flop's test_cell group names its pins again, bare
            if head.group(1) in pins and not capacitance and not limit:
                continue
            pins[head.group(1)] = entry
        if not pins:
            sys.exit(f"repeaters: no pins of {master} in {path}")
        cells[master] = pins
    return cells


def output_limit(cells, master, pin=None):
    pins = cells[master]
    if pin is not None:
        limit = pins[pin]["max_ff"]
    else:
        limits = [entry["max_ff"] for entry in pins.values() if entry["direction"] == "output" and entry["max_ff"]]
        limit = min(limits) if limits else None
    if limit is None:
        sys.exit(f"repeaters: no max_capacitance on an output of {master}")
    return limit


def pin_load(cells, master, pin):
    if pin not in cells[master]:
        sys.exit(f"repeaters: {master} has no pin {pin}")
    return cells[master][pin]["pin_ff"]


# ------------------------------------------------------------------------------
#  Geometry
# ------------------------------------------------------------------------------

def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def box_length(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# ------------------------------------------------------------------------------
#  Planner
# ------------------------------------------------------------------------------

class Planner:
    def __init__(self, setup, cells, kinds):
        self.wire = setup["wire_ff_per_um"]
        self.margin = setup["margin"]
        self.near = setup["near_um"]
        self.cells = cells
        self.functions = {}
        for spare in setup["spares"]:
            if spare["function"] in kinds:
                self.functions.setdefault(spare["function"], spare["master"])
        self.spares = [spare for spare in setup["spares"] if spare["function"] in kinds]
        self.taken = set(setup.get("barred", []))
        self.rank = self.ranking()

    # Drive classes by the slow corner's limit, strongest first; within a
    # class the forms that need only a tie's low output come first.
    def ranking(self):
        limits = {function: output_limit(self.cells, master, FORMS[function][1])
                  for function, master in self.functions.items()}
        order = sorted(limits, key=lambda function: -limits[function])
        classes = []
        for function in order:
            if classes and limits[function] >= limits[classes[-1][0]] * (1 - CLASS_SPREAD):
                classes[-1].append(function)
            else:
                classes.append([function])
        ranked = []
        for group in classes:
            ranked += sorted(group, key=lambda function: (any(value == "HI" for value in FORMS[function][2].values()),
                                                          -limits[function]))
        self.limits = limits
        return {function: index for index, function in enumerate(ranked)}

    def budget(self, function):
        return self.margin * self.limits[function]

    def input_ff(self, spare):
        return pin_load(self.cells, spare["master"], FORMS[spare["function"]][0])

    def segment_ff(self, source, points, pins_ff):
        return self.wire * box_length([source] + points) + pins_ff

    # A chain for one net: the driver keeps its fixed loads and the change's
    # loads within near reach (and, behind a logic gate, its scan loads);
    # the rest hang on the last repeater. Fewest stages first, then the
    # strongest masters, then the shortest wire.
    def chain(self, net):
        driver = net["driver"]
        origin = (driver["x"], driver["y"])
        driver_ff = driver["limit_ff"] * self.margin
        stay = [load for load in net["loads"] if not load["movable"]]
        movable = [load for load in net["loads"] if load["movable"]]
        near = [load for load in movable if distance(origin, (load["x"], load["y"])) <= self.near]
        far = [load for load in movable if load not in near]
        if not far:
            far, near = movable, []
        stay_points = [(load["x"], load["y"]) for load in stay + near]
        stay_ff = sum(load["pin_ff"] for load in stay + near)
        if "base_ff" in driver:
            # an existing driver keeps its routed wire; new pins add their
            # distance to the nearest pin already on the net
            existing = [origin] + [(load["x"], load["y"]) for load in stay]
            base = driver["base_ff"] + stay_ff + sum(self.wire * min(distance(point, other) for other in existing)
                                                     for point in [(load["x"], load["y"]) for load in near])
            first_ff = lambda place, pin_ff: base + self.wire * min(distance(place, other) for other in existing) + pin_ff
        else:
            first_ff = lambda place, pin_ff: self.segment_ff(origin, stay_points + [place], stay_ff + pin_ff)
        far_points = [(load["x"], load["y"]) for load in far]
        far_ff = sum(load["pin_ff"] for load in far)
        scan = [load for load in far if load.get("scan")]
        gate_far = [load for load in far if not load.get("scan")]

        free = [spare for spare in self.spares if spare["name"] not in self.taken]
        best = None
        frontier = []
        for spare in free:
            place = (spare["x"], spare["y"])
            if first_ff(place, self.input_ff(spare)) <= driver_ff:
                frontier.append(((spare["name"],), FORMS[spare["function"]][3], self.rank[spare["function"]],
                                 distance(origin, place)))
        by_name = {spare["name"]: spare for spare in free}
        for depth in range(1, 7):
            finished = []
            for names, inverted, rank, length in frontier:
                last = by_name[names[-1]]
                place = (last["x"], last["y"])
                gates = any(by_name[name]["function"] not in OLD_KINDS for name in names)
                if gates and scan:
                    continue
                if inverted:
                    continue
                load = self.segment_ff(place, far_points, far_ff)
                if load <= self.budget(last["function"]):
                    finished.append((depth, rank, length + box_length([place] + far_points), names))
            if finished:
                best = min(finished)
                break
            grown = {}
            for names, inverted, rank, length in frontier:
                last = by_name[names[-1]]
                place = (last["x"], last["y"])
                reach = self.budget(last["function"])
                for spare in free:
                    if spare["name"] in names:
                        continue
                    step = distance(place, (spare["x"], spare["y"]))
                    if self.wire * step + self.input_ff(spare) > reach:
                        continue
                    entry = (names + (spare["name"],), inverted ^ FORMS[spare["function"]][3],
                             rank + self.rank[spare["function"]], length + step)
                    key = (spare["name"], entry[1])
                    if key not in grown or entry[2:] < grown[key][2:]:
                        grown[key] = entry
            frontier = list(grown.values())
            if not frontier:
                break
        if best is None:
            return None
        depth, rank, length, names = best
        stages = []
        for name in names:
            spare = by_name[name]
            pin, output, ties, inverting = FORMS[spare["function"]]
            stages.append({"spare": name, "function": spare["function"], "master": spare["master"],
                           "island": spare["island"], "input": pin, "output": output, "ties": ties,
                           "x": spare["x"], "y": spare["y"]})
        return {"net": net["name"], "stages": stages, "moved": [load["id"] for load in far],
                "near": [load["id"] for load in near], "wire_um": round(length, 1)}

    def plan(self, nets):
        # the hardest nets first: the farthest load from the driver
        def reach_of(net):
            origin = (net["driver"]["x"], net["driver"]["y"])
            return -max([distance(origin, (load["x"], load["y"])) for load in net["loads"] if load["movable"]] or [0])
        served = []
        short = []
        for net in sorted(nets, key=lambda net: (reach_of(net), net["name"])):
            result = self.chain(net)
            if result is None:
                short.append(net)
                continue
            for stage in result["stages"]:
                self.taken.add(stage["spare"])
            result["region"] = net.get("region", "")
            served.append(result)
        return served, short


# ------------------------------------------------------------------------------
#  Nets that need repeaters
# ------------------------------------------------------------------------------

def prepare(setup, cells):
    nets = []
    for net in setup["nets"]:
        driver = net["driver"]
        driver["limit_ff"] = output_limit(cells, driver["master"], driver["pin"])
        for index, load in enumerate(net["loads"]):
            load["id"] = index
            load["pin_ff"] = pin_load(cells, load["master"], load["pin"])
        nets.append(net)
    return nets


def needs_repeater(setup, net):
    driver = net["driver"]
    origin = (driver["x"], driver["y"])
    pins_ff = sum(load["pin_ff"] for load in net["loads"])
    if "base_ff" in driver:
        existing = [origin] + [(load["x"], load["y"]) for load in net["loads"] if not load["movable"]]
        added = sum(min(distance((load["x"], load["y"]), other) for other in existing)
                    for load in net["loads"] if load["movable"])
        load_ff = driver["base_ff"] + setup["wire_ff_per_um"] * added + pins_ff
    else:
        points = [origin] + [(load["x"], load["y"]) for load in net["loads"]]
        load_ff = setup["wire_ff_per_um"] * box_length(points) + pins_ff
    return load_ff > setup["margin"] * driver["limit_ff"]


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

# the plan as Tcl lists, one chain a line, for the stage
def write_plan(path, served):
    def braced(value):
        if isinstance(value, dict):
            return "{" + " ".join(f"{key} {braced(item)}" for key, item in value.items()) + "}"
        if isinstance(value, list):
            return "{" + " ".join(braced(item) for item in value) + "}"
        return "{" + str(value) + "}"
    with open(path, "w") as plan:
        for result in served:
            plan.write(" ".join(f"{key} {braced(value)}" for key, value in result.items()) + "\n")


def write_table(path, served, short, setup, kinds, source):
    with open(path, "w") as table:
        table.write(f"# generated by metal/repeaters.py from the stage's count setup; kinds {' '.join(kinds)}\n")
        table.write("\t".join(["net", "region", "stages", "spares", "functions", "wire_um"]) + "\n")
        for result in sorted(served, key=lambda result: result["net"]):
            table.write("\t".join([result["net"], result["region"], str(len(result["stages"])),
                                   ",".join(stage["spare"] for stage in result["stages"]),
                                   ",".join(stage["function"] for stage in result["stages"]),
                                   f"{result['wire_um']:.1f}"]) + "\n")
        for net in sorted(short, key=lambda net: net["name"]):
            table.write("\t".join([net["name"], net.get("region", ""), "short", "-", "-", "-"]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="repeater plan on free spares")
    parser.add_argument("setup", help="nets, free spares and settings, written by the stage")
    parser.add_argument("liberty", help="the slow corner's Liberty")
    parser.add_argument("plan", help="the plan, for the stage")
    parser.add_argument("--table", help="the count's table")
    parser.add_argument("--kinds", default="all", choices=["all", "old"],
                        help="old: buffers, inverters and delay cells alone")
    parser.add_argument("--all-nets", action="store_true",
                        help="plan every net of the setup, not only those over the drive limit")
    arguments = parser.parse_args()

    setup = json.load(open(arguments.setup))
    kinds = list(FORMS) if arguments.kinds == "all" else list(OLD_KINDS)
    masters = {spare["master"] for spare in setup["spares"]}
    for net in setup["nets"]:
        masters.add(net["driver"]["master"])
        masters.update(load["master"] for load in net["loads"])
    cells = read_liberty(arguments.liberty, masters)
    nets = prepare(setup, cells)
    if not arguments.all_nets:
        nets = [net for net in nets if needs_repeater(setup, net)]

    planner = Planner(setup, cells, kinds)
    served, short = planner.plan(nets)
    write_plan(arguments.plan, served)
    if arguments.table:
        write_table(arguments.table, served, short, setup, kinds, arguments.setup)

    used = {}
    for result in served:
        for stage in result["stages"]:
            used[stage["function"]] = used.get(stage["function"], 0) + 1
    ranked = sorted(planner.rank, key=planner.rank.get)
    print(f"repeaters: kinds by drive at the slow corner: "
          + ", ".join(f"{function} {planner.limits[function]:.1f} fF" for function in ranked))
    print(f"repeaters: {len(nets)} nets over their driver's reach, {len(served)} served, {len(short)} short; "
          + "repeaters " + (", ".join(f"{function} {used[function]}" for function in ranked if function in used) or "none"))
    for result in sorted(served, key=lambda result: result["net"]):
        print(f"repeaters: {result['net']} ({result['region']}): "
              + " -> ".join(f"{stage['spare']}" for stage in result["stages"]) + f", {result['wire_um']:.0f} um")
    regions = {}
    for net in short:
        regions.setdefault(net.get("region", ""), []).append(net["name"])
    for region, names in sorted(regions.items()):
        print(f"repeaters: SHORT in region {region}: {len(names)} nets without a chain of free spares: {', '.join(sorted(names))}")
    if short:
        sys.exit(1)


if __name__ == "__main__":
    main()
