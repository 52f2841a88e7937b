# ==============================================================================
#  base_digest.py : cell and base-layer digest for metal-only releases
# ==============================================================================

import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

import klayout.db as db

# ------------------------------------------------------------------------------
#  sky130 layers
# ------------------------------------------------------------------------------

NAMES = {
    (64, 20): "nwell", (64, 16): "nwell.pin", (64, 5): "nwell.label",
    (64, 44): "pwell", (122, 16): "pwell.pin", (64, 59): "pwell.label",
    (64, 18): "dnwell",
    (65, 20): "diff", (65, 16): "diff.pin", (65, 6): "diff.label",
    (65, 44): "tap", (65, 48): "tap.pin", (65, 5): "tap.label",
    (66, 20): "poly", (66, 16): "poly.pin", (66, 5): "poly.label",
    (66, 15): "poly.short", (66, 83): "poly.model",
    (66, 44): "licon1", (95, 20): "npc",
    (67, 20): "li1", (67, 16): "li1.pin", (67, 5): "li1.label",
    (67, 44): "mcon",
    (68, 20): "met1", (68, 16): "met1.pin", (68, 5): "met1.label",
    (68, 44): "via",
    (69, 20): "met2", (69, 16): "met2.pin", (69, 5): "met2.label",
    (69, 44): "via2",
    (70, 20): "met3", (70, 16): "met3.pin", (70, 5): "met3.label",
    (70, 44): "via3",
    (71, 20): "met4", (71, 16): "met4.pin", (71, 5): "met4.label",
    (71, 44): "via4",
    (72, 20): "met5", (72, 16): "met5.pin", (72, 5): "met5.label",
    (93, 44): "nsdm", (94, 20): "psdm",
    (78, 44): "hvtp", (18, 20): "hvtr", (125, 44): "lvtn", (75, 20): "hvi",
    (81, 2): "areaid.core", (81, 4): "areaid.standardc", (81, 23): "areaid.diode",
    (22, 21): "cfom.maskAdd", (22, 22): "cfom.maskDrop",
    (33, 42): "cp1m.maskDrop", (33, 43): "cp1m.maskAdd",
    (83, 44): "text", (76, 20): "pad",
    (235, 4): "prBoundary.boundary",
}

# li1 to met4 with their vias; met5, via4 and everything else is base
METAL = {(67, 20), (67, 16), (67, 5), (67, 44),
         (68, 20), (68, 16), (68, 5), (68, 44),
         (69, 20), (69, 16), (69, 5), (69, 44),
         (70, 20), (70, 16), (70, 5), (70, 44),
         (71, 20), (71, 16), (71, 5)}

CLASSES = ("base", "metal")


class Failure(Exception):
    pass


def gds_key(key):
    return f"{key[0]}/{key[1]}"


def layer_name(key):
    return NAMES.get(key, gds_key(key))


def layer_class(key):
    return "metal" if key in METAL else "base"


def sha(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def need_file(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")


# ------------------------------------------------------------------------------
#  DEF cells
# ------------------------------------------------------------------------------

def component_entry(words, path):
    if len(words) < 3 or words[0] != "-":
        raise Failure(f"{path}: component not understood: {' '.join(words[:8])}")
    name, master = words[1], words[2]
    for index in range(3, len(words)):
        if words[index - 1] != "+":
            continue
        status = words[index]
        if status in ("PLACED", "FIXED", "COVER"):
            place = words[index + 1:index + 6]
            if len(place) != 5 or place[0] != "(" or place[3] != ")":
                raise Failure(f"{path}: placement of {name} not understood")
            x, y, orientation = place[1], place[2], place[4]
            return y, f"{name} {master} {status} {x} {y} {orientation}"
        if status == "UNPLACED":
            return "unplaced", f"{name} {master} UNPLACED"
    return "unplaced", f"{name} {master}"


def read_def(path):
    need_file(path)
    die = units = declared = None
    entries = []
    words = []
    with open(path) as stream:
        for line in stream:
            tokens = line.split()
            if not tokens:
                continue
            if declared is None:
                if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = tokens[3]
                elif tokens[0] == "DIEAREA":
                    die = " ".join(re.findall(r"-?\d+", line))
                elif tokens[0] == "COMPONENTS":
                    declared = int(tokens[1])
                continue
            if tokens[:2] == ["END", "COMPONENTS"]:
                break
            for token in tokens:
                if token == ";":
                    entries.append(component_entry(words, path))
                    words = []
                else:
                    words.append(token)
        else:
            raise Failure(f"{path}: no COMPONENTS section")

    if die is None or units is None:
        raise Failure(f"{path}: no DIEAREA or UNITS before COMPONENTS")
    if words or declared != len(entries):
        raise Failure(f"{path}: COMPONENTS declares {declared}, {len(entries)} read")

    rows = defaultdict(list)
    for y, entry in entries:
        rows[y].append(entry)
    return {
        "die": f"{die} units {units}",
        "components": len(entries),
        "rows": {y: (len(texts), sha(sorted(texts))) for y, texts in rows.items()},
        "cells": (len(entries), sha(sorted(entry for _, entry in entries))),
    }


def row_order(y):
    return (y == "unplaced", int(y) if y != "unplaced" else 0)


# ------------------------------------------------------------------------------
#  GDS layer hashes
# ------------------------------------------------------------------------------

def shape_text(shape):
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        text = shape.text
        return f"text {text.string!r} {text.trans} {text.size} {text.font} {text.halign} {text.valign}"
    raise Failure(f"shape of unknown kind: {shape}")


def placement(instance):
    trans = instance.cplx_trans if instance.is_complex() else instance.trans
    text = str(trans)
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return text


# Each cell gets one hash per layer from its own shapes and from the
# (child hash, placement) pairs of its instances. Instances of a cell with
# nothing on the layer are left out, so that new vias move no base hash.
def read_gds(path):
    need_file(path)
    with open(path, "rb") as stream:
        header = stream.read(4)

    # The reader takes any format it knows, DEF included, so a GDS is
    # recognised by its HEADER record first.
    if header != b"\x00\x06\x00\x02":
        raise Failure(f"{path}: not a GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path}: {len(tops)} top cells, not one")

    layers = defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)].append(index)

    hashes = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)

        # placements of each child
        places = defaultdict(list)
        for instance in cell.each_inst():
            places[instance.cell_index].append(placement(instance))
        for texts in places.values():
            texts.sort()
        place_hash = {child: sha(texts) for child, texts in places.items()}

        # one hash per layer
        own = {}
        for key, indexes in layers.items():
            shapes = sorted(shape_text(shape) for index in indexes
                            for shape in cell.shapes(index).each())

            # Children equal on this layer are merged, so that the hash
            # follows the pairs and not the cells that carry them.
            groups = defaultdict(list)
            for child in places:
                child_hash = hashes[child].get(key)
                if child_hash:
                    groups[child_hash].append(child)
            if not shapes and not groups:
                continue
            children = []
            for child_hash, members in groups.items():
                if len(members) == 1:
                    placed = place_hash[members[0]]
                else:
                    placed = sha(sorted(text for child in members for text in places[child]))
                children.append(f"{child_hash} {placed}")
            own[key] = sha(["shapes"] + shapes + ["instances"] + sorted(children))
        hashes[cell_index] = own

    return {"dbu": f"{layout.dbu:g}", "layers": hashes[tops[0].cell_index()]}


def read_layout(def_path, gds_path):
    layout = read_def(def_path)
    layout.update(read_gds(gds_path))
    return layout


# ------------------------------------------------------------------------------
#  Digest file
# ------------------------------------------------------------------------------

TITLE = "# generated by metal/base_digest.py from "


def write_digest(path, layout, source):
    lines = [f"{TITLE}{source}",
             f"die {layout['die']}",
             f"components {layout['components']}"]
    for y in sorted(layout["rows"], key=row_order):
        count, digest = layout["rows"][y]
        lines.append(f"row {y:>9} {count:6d} {digest}")
    lines.append(f"cells {layout['cells'][0]} {layout['cells'][1]}")
    lines.append(f"dbu {layout['dbu']}")
    for key in sorted(layout["layers"]):
        lines.append(f"layer {layer_name(key):<20} {gds_key(key):<7} {layer_class(key):<5} {layout['layers'][key]}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


PATTERNS = {
    "die": re.compile(r"die((?: -?\d+)+) units (\d+)$"),
    "components": re.compile(r"components (\d+)$"),
    "row": re.compile(r"row +(-?\d+|unplaced) +(\d+) +([0-9a-f]{64})$"),
    "cells": re.compile(r"cells (\d+) ([0-9a-f]{64})$"),
    "dbu": re.compile(r"dbu (\S+)$"),
    "layer": re.compile(r"layer +(\S+) +(\d+)/(\d+) +(\S+) +([0-9a-f]{64})$"),
}


def read_digest(path):
    need_file(path)
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith(TITLE):
        raise Failure(f"{path}: first line is not the digest's title")
    digest = {"source": lines[0][len(TITLE):], "rows": {}, "layers": {}}

    for number, line in enumerate(lines[1:], 2):
        kind = line.split(" ", 1)[0]
        match = PATTERNS[kind].match(line) if kind in PATTERNS else None
        if not match:
            raise Failure(f"{path} line {number} not understood: {line}")
        if kind == "row":
            y, count, row_hash = match.groups()
            if y in digest["rows"]:
                raise Failure(f"{path} line {number}: row {y} given twice")
            digest["rows"][y] = (int(count), row_hash)
        elif kind == "layer":
            name, layer, datatype, stated, layer_hash = match.groups()
            key = (int(layer), int(datatype))
            if stated not in CLASSES:
                raise Failure(f"{path} line {number}: class {stated} of {name} is neither base nor metal")
            if stated != layer_class(key):
                raise Failure(f"{path} line {number}: {name} {gds_key(key)} is {stated} in the digest, {layer_class(key)} here")
            if key in digest["layers"]:
                raise Failure(f"{path} line {number}: layer {gds_key(key)} given twice")
            digest["layers"][key] = layer_hash
        elif kind in digest:
            raise Failure(f"{path} line {number}: second {kind} line")
        elif kind == "die":
            digest["die"] = f"{match.group(1).strip()} units {match.group(2)}"
        elif kind == "cells":
            digest["cells"] = (int(match.group(1)), match.group(2))
        elif kind == "components":
            digest["components"] = int(match.group(1))
        else:
            digest["dbu"] = match.group(1)

    for kind in ("die", "components", "cells", "dbu"):
        if kind not in digest:
            raise Failure(f"{path}: no {kind} line")
    if not digest["rows"] or not digest["layers"]:
        raise Failure(f"{path}: no row or no layer lines")
    if sum(count for count, _ in digest["rows"].values()) != digest["components"] or \
            digest["cells"][0] != digest["components"]:
        raise Failure(f"{path}: row counts do not add up to {digest['components']} components")
    return digest


# ------------------------------------------------------------------------------
#  Comparison
# ------------------------------------------------------------------------------

def cell_differences(digest, layout):
    lines = []
    summary = []
    if digest["die"] != layout["die"]:
        lines.append(f"die: {digest['die']} in the digest, {layout['die']} here")
        summary.append("die area")
    if digest["dbu"] != layout["dbu"]:
        lines.append(f"dbu: {digest['dbu']} in the digest, {layout['dbu']} here")
        summary.append("GDS unit")
    if digest["components"] != layout["components"]:
        lines.append(f"components: {digest['components']} in the digest, {layout['components']} here")
        summary.append("component count")

    rows = 0
    for y in sorted(set(digest["rows"]) | set(layout["rows"]), key=row_order):
        old = digest["rows"].get(y)
        new = layout["rows"].get(y)
        if old == new:
            continue
        rows += 1
        if new is None:
            lines.append(f"row {y}: {old[0]} cells in the digest, none here")
        elif old is None:
            lines.append(f"row {y}: no cells in the digest, {new[0]} here")
        else:
            lines.append(f"row {y}: {old[0]} cells in the digest, {new[0]} here, entries differ")
    if rows:
        summary.append(f"{rows} row{'s' if rows > 1 else ''}")
    if digest["cells"] != layout["cells"]:
        lines.append("cells: total hash differs")
        summary.append("cell total")
    return lines, summary


def layer_status(digest, layout):
    table = []
    for key in sorted(set(digest["layers"]) | set(layout["layers"])):
        old = digest["layers"].get(key)
        new = layout["layers"].get(key)
        if old is None:
            status = "added"
        elif new is None:
            status = "removed"
        else:
            status = "same" if old == new else "changed"
        table.append((key, layer_class(key), status))
    return table


# ------------------------------------------------------------------------------
#  Commands
# ------------------------------------------------------------------------------

def command_write(options):
    if not options.source.strip():
        raise Failure("no --source text")
    layout = read_layout(options.def_path, options.gds_path)
    write_digest(options.out, layout, options.source.strip())
    read_digest(options.out)
    base = sum(layer_class(key) == "base" for key in layout["layers"])
    print(f"base-digest: wrote {options.out}, {layout['components']} components in "
          f"{len(layout['rows'])} rows, {base} base and {len(layout['layers']) - base} metal layers")
    return 0


def command_check(options):
    digest = read_digest(options.digest)
    layout = read_layout(options.def_path, options.gds_path)
    lines, summary = cell_differences(digest, layout)
    for line in lines:
        print(line)

    bad = []
    metal = []
    for key, kind, status in layer_status(digest, layout):
        if status == "same":
            continue
        if kind == "base":
            print(f"layer {layer_name(key)} {gds_key(key)}: base layer {status}")
            bad.append(layer_name(key))
        else:
            print(f"info: metal layer {layer_name(key)} {gds_key(key)} {status}")
            metal.append(layer_name(key))
    if bad:
        summary.append("base layer" + ("s " if len(bad) > 1 else " ") + " ".join(bad))

    base = sum(layer_class(key) == "base" for key in digest["layers"])
    if summary:
        print(f"base-check: FAIL differs from the digest of {digest['source']} in {', '.join(summary)}")
        return 1
    changed = f", metal changed: {' '.join(metal)}" if metal else ", no metal changed"
    print(f"base-check: PASS {layout['components']} components in {len(layout['rows'])} rows "
          f"and {base} base layers as in the digest of {digest['source']}{changed}")
    return 0


def command_masks(options):
    if os.path.exists(options.out):
        os.remove(options.out)
    digest = read_digest(options.digest)
    layout = read_layout(options.def_path, options.gds_path)
    lines, summary = cell_differences(digest, layout)
    for line in lines:
        print(line)

    table = layer_status(digest, layout)
    changed = [layer_name(key) for key, _, status in table if status != "same"]
    bad = [f"{layer_name(key)} ({status})" for key, kind, status in table if kind == "base" and status != "same"]
    rows = [f"# masks of {options.gds_path} against the digest of {digest['source']}",
            f"{'layer':<20} {'gds':<7} {'class':<5} status"]
    rows += [f"{layer_name(key):<20} {gds_key(key):<7} {kind:<5} {status}" for key, kind, status in table]
    rows.append(f"changed masks: {' '.join(changed) if changed else 'none'}")
    with open(options.out, "w") as stream:
        stream.write("\n".join(rows) + "\n")
    print(rows[-1])

    if bad:
        summary.append("base layer" + ("s " if len(bad) > 1 else " ") + ", ".join(bad))
    if summary:
        print(f"mask-check: FAIL differs from the digest of {digest['source']} in {', '.join(summary)}")
        return 1
    print(f"mask-check: PASS {len(changed)} metal layers changed, cells and base layers "
          f"as in the digest of {digest['source']}")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="base_digest.py")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "check", "masks"):
        command = commands.add_parser(name)
        command.add_argument("--def", dest="def_path", required=True)
        command.add_argument("--gds", dest="gds_path", required=True)
        if name == "write":
            command.add_argument("--source", required=True)
            command.add_argument("--out", required=True)
        else:
            command.add_argument("--digest", required=True)
        if name == "masks":
            command.add_argument("--out", required=True)
    options = parser.parse_args()

    verdict = {"write": "base-digest", "check": "base-check", "masks": "mask-check"}[options.command]
    run = {"write": command_write, "check": command_check, "masks": command_masks}[options.command]
    try:
        return run(options)
    except Failure as error:
        print(f"{verdict}: FAIL {error}")
    except Exception as error:
        print(f"{verdict}: FAIL {type(error).__name__}: {error}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
