#!/usr/bin/env python3
# ==============================================================================
#  budget.py : spare budget of a metal-only change
# ==============================================================================
#
# The change's cells, from its synthesis onto the spare masters, against the
# free spares of release 1.3's final layout. Each cell is placed at the mean
# of the existing pins that it joins and of the other cells of the change on
# its new nets, as the metal-only stage places it, and its region is the
# module of the nearest existing pin. A region passes when, for each
# function, the free spares within the reach of its cells are at least as
# many as its cells. The repair allowances and the net budget follow from
# the same cells, by the rules of Vryheid-PCR specification, section 17.

import json
import re
import sys

REACH = 200.0
ROUNDS = 40
WIDE_NET = 16

# long new nets, and existing nets that gain far loads: a buffer, and a
# diode, may be needed on each
LONG_NET = 300.0


# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------

def read_def(path):
    units = 1000.0
    places = {}
    inside = False
    entry = ""
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                entry += " " + line.strip()
                if not entry.rstrip().endswith(";"):
                    continue
                fields = entry.split()
                entry = ""
                if len(fields) < 3 or fields[0] != "-":
                    continue
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", " ".join(fields))
                if match:
                    name = fields[1].replace("\\", "")
                    places[name] = (int(match.group(1)) / units, int(match.group(2)) / units, fields[2])
    if not places:
        sys.exit(f"budget: no placed component in {path}")
    return places


def read_spares(path):
    spares = []
    with open(path) as text:
        rows = [line.rstrip("\n").split("\t") for line in text if not line.startswith("#")]
    header = rows[0]
    if header[:6] != ["island", "cell", "function", "master", "x", "y"]:
        sys.exit(f"budget: unexpected header in {path}: {header}")
    for row in rows[1:]:
        island, cell, function, master, x, y = row[:6]
        spares.append({"island": island, "cell": cell, "function": function, "master": master,
                       "x": float(x), "y": float(y)})
    return spares



# ------------------------------------------------------------------------------
#  Places
# ------------------------------------------------------------------------------

def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def module_of(name):
    return name.split(".")[0] if "." in name else "top"


def place_cells(change, places):
    cells = change["registers"] + change["gates"]
    members = {}
    anchors = {cell["name"]: [] for cell in cells}
    for cell in cells:
        for pin, ref in cell["pins"].items():
            if ref[0] == "new":
                members.setdefault(ref[1], []).append(cell["name"])
                continue
            if pin in ("CLK", "RESET_B") or ref[0] != "drive":
                continue
            name = ref[1].replace("\\", "")
            if name not in places:
                sys.exit(f"budget: {name} is not in the layout")
            anchors[cell["name"]].append((places[name][:2], name))
    for entry in change["changed"]:
        if entry["source"][0] != "new":
            continue
        name = entry["name"].replace("\\", "")
        if name not in places:
            sys.exit(f"budget: endpoint {name} is not in the layout")
        for member in members.get(entry["source"][1], []):
            anchors[member].append((places[name][:2], name))

    # nets of many loads (clocks, resets, selects fanned out by buffers) give no pull
    for net, names in members.items():
        if len(names) > WIDE_NET:
            del members[net]

    def neighbours(cell):
        found = set()
        for pin, ref in cell["pins"].items():
            if ref[0] == "new" and ref[1] in members:
                found.update(n for n in members[ref[1]] if n != cell["name"])
        return sorted(found)

    centre = mean([p[:2] for p in places.values()])
    where = {cell["name"]: centre for cell in cells}
    for _ in range(ROUNDS):
        where = {cell["name"]: mean([a[0] for a in anchors[cell["name"]]] + [where[n] for n in neighbours(cell)])
                 if anchors[cell["name"]] or neighbours(cell) else where[cell["name"]] for cell in cells}

    # the region: the module of the nearest named cell of the layout
    named = [(xy[:2], module_of(name)) for name, xy in places.items()
             if "." in name and not name.startswith("spare_") and not name.startswith("_")]
    regions = {}
    for cell in cells:
        nearest = min(named, key=lambda entry: distance(entry[0], where[cell["name"]]))
        regions[cell["name"]] = nearest[1]
    return cells, where, regions, members


# ------------------------------------------------------------------------------
#  Budget
# ------------------------------------------------------------------------------

def function_of(master, masters):
    if master in masters:
        return masters[master]
    twin = master.replace("__dfrtp_", "__sdfrtp_")
    if twin in masters:
        return masters[twin]
    sys.exit(f"budget: no spare function serves {master}")


def read_repeaters(path):
    counts = {}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "net":
                continue
            if len(fields) != 6:
                sys.exit(f"budget: unreadable line in {path}: {line.strip()}")
            if fields[2] == "short":
                sys.exit(f"budget: the repeater count is short on {fields[0]}")
            for function in fields[4].split(","):
                function = re.sub(r"\d+$", "", function)
                counts[function] = counts.get(function, 0) + 1
    return counts


def main(patch_json, def_path, table_path, repeater_path, out_path):
    change = json.load(open(patch_json))
    places = read_def(def_path)
    spares = read_spares(table_path)
    free = [s for s in spares if not s["function"].startswith("tie")]

    masters = {}
    for spare in free:
        masters.setdefault(spare["master"], re.sub(r"\d+$", "", spare["function"]))

    cells, where, regions, members = place_cells(change, places)

    groups = {}
    for cell in cells:
        function = function_of(cell["master"], masters)
        groups.setdefault((regions[cell["name"]], function), []).append(cell["name"])

    # free spares within the reach of a group's cells, and the reach that
    # would hold as many free spares as the group needs
    rows = []
    short = []
    for (region, function), names in sorted(groups.items()):
        of_function = [s for s in free if re.sub(r"\d+$", "", s["function"]) == function]
        nearest = sorted(min(distance((s["x"], s["y"]), where[name]) for name in names) for s in of_function)
        reachable = sum(1 for d in nearest if d <= REACH)
        cover = nearest[len(names) - 1] if len(nearest) >= len(names) else float("inf")
        centre = mean([where[name] for name in names])
        rows.append((region, function, len(names), reachable, cover, centre))
        if reachable < len(names):
            short.append(f"{region} {function} {len(names)} needed, {reachable} within {REACH:.0f} um, all within {cover:.0f} um")

    # repair allowances and nets, from the change's new nets
    long_nets = 0
    for net, names in members.items():
        points = [where[n] for n in names]
        for entry in change["changed"]:
            if entry["source"] == ["new", net]:
                points.append(places[entry["name"].replace("\\", "")][:2])
        if len(points) > 1 and max(distance(a, b) for a in points for b in points) > LONG_NET:
            long_nets += 1
    # existing nets that gain far loads: each driver against the change's
    # cells that it now feeds, clock and reset leaves left out
    loaded = {}
    for cell in cells:
        for pin, ref in cell["pins"].items():
            if ref[0] == "drive" and pin not in ("CLK", "RESET_B"):
                loaded.setdefault(tuple(ref), []).append(where[cell["name"]])
    for ref, points in loaded.items():
        source = places[ref[1].replace("\\", "")][:2]
        if max(distance(source, point) for point in points) > LONG_NET:
            long_nets += 1
    registers = len(change["registers"])
    sources = {tuple(ref) for cell in cells for pin, ref in cell["pins"].items() if ref[0] != "new"}
    nets = (len(members) + len(sources) + len(change["changed"]) + len(cells) + 2 * len(change["version_moves"])
            + 4 * registers)
    # Repeaters come from the stage's own count, one spare per stage of each
    # chain; hold delay cells and antenna diodes keep allowances.
    repeaters = read_repeaters(repeater_path)
    allowances = {("hold", "dly"): 2 * registers + 2, ("antenna", "diode"): long_nets + 2}
    repair_nets = 3 * (sum(repeaters.values()) + sum(allowances.values()))

    with open(out_path, "w") as out:
        out.write("# generated by metal/budget.py from the change's cones, release 1.3's final DEF, "
                  f"{table_path} and the repeater count {repeater_path}\n")
        out.write("\t".join(["kind", "region", "function", "needed", "budget", "free_within_200um", "all_within_um",
                              "x", "y"]) + "\n")
        for region, function, needed, reachable, cover, centre in rows:
            out.write("\t".join(["cells", region, function, str(needed), str(needed), str(reachable), f"{cover:.0f}",
                                 f"{centre[0]:.0f}", f"{centre[1]:.0f}"]) + "\n")
        for function, count in sorted(repeaters.items()):
            total = sum(1 for s in free if re.sub(r"\d+$", "", s["function"]) == function)
            out.write("\t".join(["repeater", "any", function, str(count), str(count), str(total), "-", "-", "-"]) + "\n")
        for (kind, function), allowance in allowances.items():
            total = sum(1 for s in free if re.sub(r"\d+$", "", s["function"]) == function)
            out.write("\t".join([kind, "any", function, "0", str(allowance), str(total), "-", "-", "-"]) + "\n")
        out.write("\t".join(["nets", "any", "rerouted", str(nets), str(nets + repair_nets), "-", "-", "-", "-"]) + "\n")

    print(f"budget: {len(cells)} cells ({registers} registers) in {len(rows)} region and function groups, "
          f"{long_nets} new or newly loaded nets longer than {LONG_NET:.0f} um")
    for region, function, needed, reachable, cover, centre in rows:
        print(f"budget: {region:14s} {function:6s} {needed:3d} needed, {reachable:3d} free within {REACH:.0f} um, "
              f"all within {cover:.0f} um, around ({centre[0]:.0f}, {centre[1]:.0f})")
    print("budget: repeaters " + ", ".join(f"{function} {count}" for function, count in sorted(repeaters.items()))
          + f" from the count; hold up to {allowances[('hold', 'dly')]} delay cells, antennas up to "
          f"{allowances[('antenna', 'diode')]} diodes; up to {nets + repair_nets} nets rerouted")
    print(f"budget: {len(short)} of {len(rows)} groups short of free spares within {REACH:.0f} um"
          + ("" if not short else ": " + "; ".join(short)))


# ------------------------------------------------------------------------------
#  Spares and nets used against the budget
# ------------------------------------------------------------------------------

USES = (("for ", "cells"), ("repeater of ", "repeater"), ("hold of ", "hold"), ("antenna of ", "antenna"))


def judge(budget_path, used_path, nets_path):
    budget = {}
    nets_budget = None
    with open(budget_path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "kind":
                continue
            if len(fields) != 9:
                sys.exit(f"budget: unreadable line in {budget_path}: {line.strip()}")
            if fields[0] == "nets":
                nets_budget = int(fields[4])
            else:
                key = (fields[0], fields[2])
                budget[key] = budget.get(key, 0) + int(fields[4])
    if not budget or nets_budget is None:
        sys.exit(f"budget: no spare or net budget in {budget_path}")
    used = {}
    with open(used_path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "function":
                continue
            if len(fields) != 6:
                sys.exit(f"budget: unreadable line in {used_path}: {line.strip()}")
            kind = next((kind for prefix, kind in USES if fields[3].startswith(prefix)), None)
            if kind is None:
                sys.exit(f"budget: unknown use in {used_path}: {line.strip()}")
            key = (kind, re.sub(r"\d+$", "", fields[0]))
            used[key] = used.get(key, 0) + 1
    nets = sum(1 for line in open(nets_path) if line.strip())
    faults = []
    for key in sorted(set(budget) | set(used)):
        count, allowed = used.get(key, 0), budget.get(key, 0)
        print(f"budget: {key[0]:8s} {key[1]:6s} {count:3d} used of {allowed:3d}")
        if count > allowed:
            faults.append(f"{key[0]} {key[1]} {count} used of {allowed}")
    print(f"budget: nets     {nets:3d} rerouted of {nets_budget:3d}")
    if nets > nets_budget:
        faults.append(f"{nets} nets rerouted of {nets_budget}")
    if faults:
        print("budget: FAIL " + "; ".join(faults))
        sys.exit(1)
    print(f"budget: PASS {sum(used.values())} spares and {nets} nets within the budget")


# ------------------------------------------------------------------------------
#  Count of a change's cells against the budget, without a layout
# ------------------------------------------------------------------------------

def tally(patch_json, table_path, budget_path):
    change = json.load(open(patch_json))
    spares = read_spares(table_path)
    masters = {}
    for spare in spares:
        masters.setdefault(spare["master"], re.sub(r"\d+$", "", spare["function"]))
    counted = {}
    for cell in change["registers"] + change["gates"]:
        function = function_of(cell["master"], masters)
        counted[function] = counted.get(function, 0) + 1
    budget = {}
    with open(budget_path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] != "cells":
                continue
            budget[fields[2]] = budget.get(fields[2], 0) + int(fields[4])
    if not budget:
        sys.exit(f"budget: no cell budget in {budget_path}")
    faults = []
    for function in sorted(set(budget) | set(counted)):
        print(f"budget: {function:6s} {counted.get(function, 0):3d} cells of {budget.get(function, 0):3d}")
        if counted.get(function, 0) > budget.get(function, 0):
            faults.append(f"{function} {counted.get(function, 0)} of {budget.get(function, 0)}")
    if faults:
        print("budget: FAIL " + "; ".join(faults))
        sys.exit(1)
    print(f"budget: PASS {sum(counted.values())} cells within the budget")


if __name__ == "__main__":
    if len(sys.argv) == 7 and sys.argv[1] == "count":
        main(*sys.argv[2:7])
    elif len(sys.argv) == 5 and sys.argv[1] == "judge":
        judge(*sys.argv[2:5])
    elif len(sys.argv) == 5 and sys.argv[1] == "tally":
        tally(*sys.argv[2:5])
    else:
        sys.exit("usage: budget.py count PATCH_JSON FINAL_DEF SPARE_TABLE REPEATER_TABLE OUT_TSV | judge BUDGET_TSV SPARES_USED NETS_TXT"
                 " | tally PATCH_JSON SPARE_TABLE BUDGET_TSV")
