#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_layers.py : layers and masks changed between two DEFs
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
FILL_CELL = re.compile(r"^(FILLER|DECAP)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


# ---------------------------------------------------------------- vias

def read_lef(path):
    """Cut layers, and the layers of each fixed via, of the technology LEF."""
    cuts = set()
    vias = {}
    layer = None
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and name is None:
                layer = words[1]
            elif layer and words[:2] == ["TYPE", "CUT"]:
                cuts.add(layer)
            elif len(words) >= 2 and words[0] == "VIA":
                layer = None
                name = words[1]
                vias[name] = []
            elif name and words[:1] == ["LAYER"]:
                vias[name].append(words[1].rstrip(";"))
            elif name and words[:2] == ["END", name]:
                name = None
    return cuts, vias


def def_vias(statement):
    """Layers of one via of a DEF's VIAS section."""
    words = statement.split()
    layers = []
    if "LAYERS" in words:
        index = words.index("LAYERS")
        layers = words[index + 1:index + 4]
    for index, word in enumerate(words):
        if word in ("RECT", "POLYGON") and words[index + 1] not in layers:
            layers.append(words[index + 1])
    return words[1], layers


# ---------------------------------------------------------------- reading

def read_def(path):
    """Statements of the sections compared, by section and name."""
    design = {section: {} for section in SECTIONS}
    design["VIAS"] = {}
    design["DIEAREA"] = ""
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS or words[0] == "VIAS":
                    section = words[0]
                elif words[0] == "DIEAREA":
                    design["DIEAREA"] = line.strip()
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if words[0] == "-" and not statement:
                statement = [line]
            elif statement:
                statement.append(line)
            if statement and line.rstrip().endswith(";"):
                text = "".join(statement)
                statement = []
                if section == "VIAS":
                    name, layers = def_vias(text)
                    design["VIAS"][name] = layers
                else:
                    design[section][text.split()[1]] = text
    return design


# ---------------------------------------------------------------- wiring

def point(words, index, last):
    """A routing point ( x y [ext] ); a star repeats the last value."""
    end = words.index(")", index)
    values = words[index + 1:end]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = values[2] if len(values) > 2 else ""
    return (x, y, extension), end + 1


def wiring(text, vias, cuts):
    """Shapes of one net by layer: wires, patches and vias at their places."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    net = words[1]
    shapes = []
    layer = None
    last = None
    width = ""
    # Connections ( inst pin ) come ahead of the first option.
    index = words.index("+") if "+" in words else len(words)
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            layer = words[index + 1]
            last = None
            width = ""
            index += 2
            if index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = words[index]
                index += 1
        elif word in ("SHAPE", "STYLE", "MASK", "TAPERRULE", "USE", "SOURCE", "WEIGHT",
                      "PROPERTY", "NONDEFAULTRULE", "ORIGINAL", "PATTERN"):
            index += 2
        elif word == "(":
            here, index = point(words, index, last or (0, 0))
            if last is not None and layer is not None:
                shapes.append((layer, "wire", width, last, here))
            last = here
        elif word == "RECT" and last is not None and words[index + 1] == "(":
            values = words[index + 2:index + 6]
            box = tuple(int(value) for value in values)
            shapes.append((layer, "patch", box, last[:2]))
            index += 7
        elif word == "RECT":
            layer_name = words[index + 1]
            first, index = point(words, index + 2, (0, 0))
            second, index = point(words, index, first)
            shapes.append((layer_name, "rect", first[:2], second[:2]))
        elif word == "VIRTUAL":
            here, index = point(words, index + 1, last or (0, 0))
            last = here
        elif word == "VIA" and index + 1 < len(words) and words[index + 1] in vias:
            name = words[index + 1]
            index += 2
            if index < len(words) and words[index] in ORIENTS:
                index += 1
            while index < len(words) and words[index] == "(":
                here, index = point(words, index, (0, 0))
                for via_layer in vias[name]:
                    shapes.append((via_layer, "via", name, here[:2]))
        elif word in vias:
            name = word
            if last is None:
                raise DefError(f"net {net}: via {name} without a point")
            for via_layer in vias[name]:
                shapes.append((via_layer, "via", name, last[:2]))
            # The path goes on from the via's other metal.
            metals = [via_layer for via_layer in vias[name] if via_layer not in cuts]
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
            index += 1
        elif words[index - 1] == ")" and word not in ("+", ";", "NEW"):
            raise DefError(f"net {net}: unknown via {word}")
        else:
            index += 1
    return net, shapes


def layer_changes(start, patched, section, vias, cuts, changes):
    """Shapes added and removed on each layer, with the nets they belong to."""
    names = set(start[section]) | set(patched[section])
    for name in sorted(names):
        before = start[section].get(name, "")
        after = patched[section].get(name, "")
        if before == after:
            continue
        old = Counter(wiring(before, vias, cuts)[1]) if before else Counter()
        new = Counter(wiring(after, vias, cuts)[1]) if after else Counter()
        for sign, shapes in (("removed", old - new), ("added", new - old)):
            for shape, count in shapes.items():
                entry = changes.setdefault(shape[0], {"added": 0, "removed": 0, "nets": set()})
                entry[sign] += count
                entry["nets"].add(name)


# ---------------------------------------------------------------- cells

def component(text):
    words = text.split()
    status = ""
    place = ()
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            status = word
            place = (words[index + 2], words[index + 3], words[index + 5])
    return words[2], status, place


def cell_changes(start, patched):
    added, removed, moved, resized = [], [], [], []
    for name, text in patched["COMPONENTS"].items():
        if name not in start["COMPONENTS"]:
            added.append(name)
            continue
        master, _, place = component(text)
        old_master, _, old_place = component(start["COMPONENTS"][name])
        if master != old_master:
            resized.append(name)
        if place != old_place:
            moved.append(name)
    removed = [name for name in start["COMPONENTS"] if name not in patched["COMPONENTS"]]
    return {"added": added, "removed": removed, "moved": moved, "resized": resized}


# ---------------------------------------------------------------- report

def main():
    parser = argparse.ArgumentParser(description="Lists the layers and masks that differ between two DEFs.")
    parser.add_argument("start", help="DEF of the release")
    parser.add_argument("patched", help="DEF after the edits")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--hold", default="", help="layers that must not change, such as 'M5 M6 V4'")
    parser.add_argument("--report", help="file that gets a copy of the report")
    arguments = parser.parse_args()

    cuts, vias = read_lef(arguments.lef)
    start = read_def(arguments.start)
    patched = read_def(arguments.patched)
    vias.update(start["VIAS"])
    vias.update(patched["VIAS"])

    changes = {}
    layer_changes(start, patched, "NETS", vias, cuts, changes)
    layer_changes(start, patched, "SPECIALNETS", vias, cuts, changes)
    cells = cell_changes(start, patched)
    pins_changed = sorted(name for name in set(start["PINS"]) | set(patched["PINS"])
                          if start["PINS"].get(name) != patched["PINS"].get(name))
    held = arguments.hold.split()

    lines = [f"start    {arguments.start}", f"patched  {arguments.patched}", ""]
    lines.append(f"{'layer':<8}{'added':>9}{'removed':>9}{'nets':>7}  nets")
    for layer in sorted(changes, key=lambda name: (name[0] != "M" and name[0] != "V", name[1:], name)):
        entry = changes[layer]
        nets = sorted(entry["nets"])
        shown = " ".join(nets[:6]) + (" ..." if len(nets) > 6 else "")
        lines.append(f"{layer:<8}{entry['added']:>9}{entry['removed']:>9}{len(nets):>7}  {shown}")
    if not changes:
        lines.append("(no wiring changed)")
    lines.append("")

    fill = [name for name in cells["added"] + cells["removed"] if FILL_CELL.match(name)]
    for kind in ("added", "removed", "moved", "resized"):
        names = cells[kind]
        lines.append(f"cells {kind:<8}{len(names):>7}  {' '.join(sorted(names)[:6])}")
    lines.append(f"fill cells added or removed {len(fill)}")
    lines.append(f"pins changed {len(pins_changed):>8}  {' '.join(pins_changed[:6])}")
    lines.append(f"die area     {'same' if start['DIEAREA'] == patched['DIEAREA'] else 'changed'}")
    lines.append("")

    failures = [layer for layer in held if layer in changes]
    base_changed = any(cells[kind] for kind in cells)
    if base_changed:
        failures.append("base layers")
    if pins_changed:
        failures.append("pins")
    if start["DIEAREA"] != patched["DIEAREA"]:
        failures.append("die area")
    changed_layers = " ".join(sorted(changes)) or "none"
    lines.append(f"changed layers: {changed_layers}")
    if failures:
        lines.append(f"FAIL  held layers or base changed: {' '.join(failures)}")
    else:
        lines.append(f"PASS  held layers unchanged: {' '.join(held) or 'none named'}")

    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DefError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)
