#!/usr/bin/env python3
import argparse
import collections
import sys

import numpy

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class Fault(Exception):
    pass


# LEF
def read_lef(path, units):
    """Routing layers (width, spacing, in DEF units) and the metal shapes of each fixed via."""
    layers = {}
    vias = {}
    block = None
    name = None
    layer = None
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if block is None:
            if words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                block, name = words[0], words[0]
            elif words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                block, name = words[0], words[1]
            if block == "LAYER":
                layers[name] = {"type": None, "width": None, "spacing": None}
            elif block == "VIA":
                vias[name] = []
            continue
        if block and words[0] == "END" and len(words) == 2 and words[1] == name:
            block = None
            continue
        if block == "LAYER":
            entry = layers[name]
            if words[0] == "TYPE":
                entry["type"] = words[1]
            elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and entry["width"] is None:
                entry["width"] = round(float(words[1]) * units)
            elif words[0] == "SPACING" and len(words) == 3 and words[2] == ";" and entry["spacing"] is None:
                entry["spacing"] = round(float(words[1]) * units)
            elif words[0] == "SPACINGTABLE":
                entry["table"] = True
            elif words[0] == "WIDTH" and entry.get("table") and entry["spacing"] is None:
                entry["spacing"] = round(float(words[2]) * units)
        elif block == "VIA":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                x1, y1, x2, y2 = (round(float(word) * units) for word in words[1:5])
                vias[name].append((layer, x1, y1, x2, y2))
    routing = {name: entry for name, entry in layers.items() if entry["type"] == "ROUTING"}
    for name, entry in routing.items():
        if entry["width"] is None or entry["spacing"] is None:
            raise Fault(f"{path}: layer {name} has no WIDTH or no smallest SPACING")
    return routing, vias


# DEF SECTIONS
def def_sections(path):
    """Units and the statements of the VIAS, NONDEFAULTRULES and NETS sections, as token lists."""
    units = None
    found = {"VIAS": [], "NONDEFAULTRULES": [], "NETS": []}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] in found:
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section] and not statement:
            section = None
            continue
        statement.extend(words)
        if statement[-1] == ";":
            found[section].append(statement)
            statement = []
    if units is None:
        raise Fault(f"{path}: no UNITS DISTANCE MICRONS")
    if not found["NETS"]:
        raise Fault(f"{path}: no NETS section")
    return units, found


def def_vias(statements):
    """Metal shapes of every via in the DEF's VIAS section, given by rectangles or by a via rule."""
    vias = {}
    for words in statements:
        name = words[1]
        fields = collections.defaultdict(list)
        shapes = []
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                x1, y1 = int(words[index + 4]), int(words[index + 5])
                x2, y2 = int(words[index + 8]), int(words[index + 9])
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 11
            elif words[index] == "+":
                key = words[index + 1]
                index += 2
                while index < len(words) and words[index] not in ("+", ";"):
                    fields[key].append(words[index])
                    index += 1
            else:
                index += 1
        if "VIARULE" in fields:
            cut_width, cut_height = (int(value) for value in fields["CUTSIZE"])
            bottom, _, top = fields["LAYERS"]
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields["ROWCOL"])
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in fields.get("OFFSET", ["0"] * 4)]
            half_x = (columns * cut_width + (columns - 1) * space_x) / 2
            half_y = (rows * cut_height + (rows - 1) * space_y) / 2
            for layer, enclosure_x, enclosure_y, shift_x, shift_y in (
                (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                (top, top_x, top_y, offsets[2], offsets[3]),
            ):
                center_x, center_y = origin_x + shift_x, origin_y + shift_y
                shapes.append((layer, center_x - half_x - enclosure_x, center_y - half_y - enclosure_y,
                               center_x + half_x + enclosure_x, center_y + half_y + enclosure_y))
        vias[name] = shapes
    return vias


def def_rules(statements):
    """Width and spacing per layer of every non-default rule."""
    rules = {}
    for words in statements:
        layers = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index - 1] == "+":
                entry = {"width": None, "spacing": None, "extension": None}
                position = index + 2
                while position < len(words) and words[position] not in ("+", ";"):
                    key = {"WIDTH": "width", "SPACING": "spacing", "WIREEXT": "extension"}.get(words[position])
                    if key:
                        entry[key] = int(words[position + 1])
                    position += 2 if key else 1
                layers[words[index + 1]] = entry
        rules[words[1]] = layers
    return rules


# NET SHAPES
def net_attributes(words):
    """The net's rule and use, and its wiring statements as token lists."""
    rule = None
    use = None
    wiring = []
    index = 2
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "NONDEFAULTRULE":
                rule = words[index + 2]
            elif key == "USE":
                use = words[index + 2]
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                end = index + 2
                while end < len(words) and words[end] not in ("+", ";"):
                    end += 1
                wiring.append(words[index + 2:end])
                index = end
                continue
        index += 1
    return rule, use, wiring


def rectangle(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def wire_shapes(name, wiring, layers, vias, rule):
    """Every metal shape of the wiring as (layer, x1, y1, x2, y2, kind, tapered)."""
    shapes = []
    for words in wiring:
        index = 0
        layer = None
        tapered = False
        previous = None
        while index < len(words):
            word = words[index]
            if layer is None or word == "NEW":
                if word == "NEW":
                    index += 1
                layer = words[index]
                tapered = False
                previous = None
                index += 1
                if words[index] == "TAPER":
                    tapered = True
                    index += 1
                elif words[index] in ("TAPERRULE", "STYLE"):
                    raise Fault(f"net {name}: {words[index]} is not read")
                continue
            if word == "MASK":
                index += 2
                continue
            if word == "VIRTUAL":
                previous = (int(words[index + 2]), int(words[index + 3]), None)
                index += 5
                continue
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                point = (x, y, extension)
                if previous is not None:
                    shapes.append(segment(name, layer, previous, point, layers, rule, tapered))
                previous = point
                index = close + 1
                continue
            if word == "RECT":
                x, y = previous[0], previous[1]
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                shapes.append((layer, *rectangle(x + dx1, y + dy1, x + dx2, y + dy2), "patch", tapered))
                index += 7
                continue
            if word in vias:
                orientation = "N"
                step = 1
                if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                    orientation = words[index + 1]
                    step = 2
                turn = ORIENTATIONS[orientation]
                x, y = previous[0], previous[1]
                metals = []
                for via_layer, x1, y1, x2, y2 in vias[word]:
                    if via_layer not in layers:
                        continue
                    ax, ay = turn(x1, y1)
                    bx, by = turn(x2, y2)
                    shapes.append((via_layer, *rectangle(x + ax, y + ay, x + bx, y + by), "via", tapered))
                    metals.append(via_layer)
                others = [metal for metal in dict.fromkeys(metals) if metal != layer]
                if len(others) == 1:
                    layer = others[0]
                index += step
                continue
            raise Fault(f"net {name}: cannot read '{word}' in its wiring")
    return shapes


def segment(name, layer, start, end, layers, rule, tapered):
    if layer not in layers:
        raise Fault(f"net {name}: wire on {layer}, which is no routing layer")
    width = layers[layer]["width"]
    extension = None
    if rule and not tapered:
        entry = rule.get(layer, {})
        width = entry.get("width") or width
        extension = entry.get("extension")
    half = width / 2
    default = half if extension is None else extension
    start_extension = default if start[2] is None else start[2]
    end_extension = default if end[2] is None else end[2]
    (x1, y1), (x2, y2) = start[:2], end[:2]
    if x1 != x2 and y1 != y2:
        raise Fault(f"net {name}: diagonal wire on {layer} from {start[:2]} to {end[:2]}")
    if y1 == y2:
        if x2 < x1:
            (x1, start_extension), (x2, end_extension) = (x2, end_extension), (x1, start_extension)
        return (layer, x1 - start_extension, y1 - half, x2 + end_extension, y1 + half, "wire", tapered)
    if y2 < y1:
        (y1, start_extension), (y2, end_extension) = (y2, end_extension), (y1, start_extension)
    return (layer, x1 - half, y1 - start_extension, x1 + half, y2 + end_extension, "wire", tapered)


# SPACING
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--nets", required=True, help="file with the changed nets, one a line")
    args = parser.parse_args()

    units, sections = def_sections(args.design)
    layers, vias = read_lef(args.lef, units)
    vias.update(def_vias(sections["VIAS"]))
    rules = def_rules(sections["NONDEFAULTRULES"])
    changed = [line.split()[0] for line in open(args.nets) if line.strip()]
    if not changed:
        raise Fault(f"{args.nets} names no net")

    changed_shapes = {}
    clock_shapes = []
    clock_nets = {}
    clocks_without_rule = 0
    for words in sections["NETS"]:
        name = words[1]
        if name not in changed and "NONDEFAULTRULE" not in words and "CLOCK" not in words:
            continue
        rule_name, use, wiring = net_attributes(words)
        if rule_name is None:
            if use == "CLOCK":
                clocks_without_rule += 1
            if name not in changed:
                continue
        if rule_name is not None and rule_name not in rules:
            raise Fault(f"net {name} carries rule {rule_name}, which the DEF does not define")
        rule = rules.get(rule_name)
        shapes = wire_shapes(name, wiring, layers, vias, rule)
        if name in changed:
            if rule_name is not None:
                raise Fault(f"changed net {name} carries the non-default rule {rule_name}")
            changed_shapes[name] = shapes
        else:
            clock_nets[name] = rule_name
            for shape in shapes:
                spacing = rule.get(shape[0], {}).get("spacing")
                clock_shapes.append((name, shape, spacing))

    missing = [name for name in changed if name not in changed_shapes]
    if missing:
        raise Fault(f"changed nets not in the DEF: {' '.join(missing)}")
    empty = [name for name, shapes in changed_shapes.items() if not shapes]
    if empty:
        raise Fault(f"changed nets without wiring: {' '.join(empty)}")
    if not clock_nets:
        raise Fault(f"{args.design}: no net carries a non-default rule")

    # Tapered pieces of a clock net follow the default rule, as the router takes them, and so do
    # layers that the rule leaves out. They are counted but not judged.
    judged = collections.defaultdict(list)
    tapered = 0
    for name, shape, spacing in clock_shapes:
        if shape[6] or spacing is None:
            tapered += 1
            continue
        judged[shape[0]].append((name, shape, spacing))

    print(f"clock nets with a non-default rule {len(clock_nets)} ({' '.join(sorted(set(clock_nets.values())))}), "
          f"clock nets without one {clocks_without_rule}")
    print(f"clock shapes judged {sum(len(items) for items in judged.values())}, tapered or outside the rule {tapered}")
    kinds = collections.Counter(shape[5] for shapes in changed_shapes.values() for shape in shapes)
    print(f"changed nets {len(changed_shapes)}, shapes {sum(kinds.values())} "
          f"({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})")

    print(f"{'layer':6s} {'rule':>6s} {'lef':>6s} {'changed':>8s} {'clock':>6s} {'smallest':>9s}  changed net, clock net")
    violations = []
    by_layer = collections.defaultdict(list)
    for name, shapes in changed_shapes.items():
        for shape in shapes:
            by_layer[shape[0]].append((name, shape))
    for layer in sorted(set(by_layer) | set(judged), key=lambda name: list(layers).index(name)):
        mine = by_layer.get(layer, [])
        theirs = judged.get(layer, [])
        rule_spacings = sorted({rules[rule][layer]["spacing"] for rule in set(clock_nets.values())
                                if rules[rule].get(layer, {}).get("spacing")})
        rule_text = "/".join(f"{spacing / units:.3f}" for spacing in rule_spacings) or "-"
        lef = layers[layer]["spacing"] / units
        if not mine or not theirs:
            print(f"{layer:6s} {rule_text:>6s} {lef:6.3f} {len(mine):8d} {len(theirs):6d} {'-':>9s}")
            continue
        boxes = numpy.array([shape[1:5] for _, shape, _ in theirs], dtype=float)
        spacings = numpy.array([spacing for _, _, spacing in theirs], dtype=float)
        smallest = None
        # Shapes that overlap in neither axis are measured corner to corner.
        for name, shape in mine:
            dx = numpy.maximum(0, numpy.maximum(boxes[:, 0] - shape[3], shape[1] - boxes[:, 2]))
            dy = numpy.maximum(0, numpy.maximum(boxes[:, 1] - shape[4], shape[2] - boxes[:, 3]))
            distance = numpy.hypot(dx, dy)
            nearest = int(numpy.argmin(distance))
            if smallest is None or distance[nearest] < smallest[0]:
                smallest = (distance[nearest], name, theirs[nearest][0])
            for index in numpy.nonzero(distance < spacings)[0]:
                clock_name, clock_shape, spacing = theirs[index]
                violations.append((layer, name, shape, clock_name, clock_shape, distance[index], spacing))
        print(f"{layer:6s} {rule_text:>6s} {lef:6.3f} {len(mine):8d} {len(theirs):6d} {smallest[0] / units:9.4f}  "
              f"{smallest[1]}, {smallest[2]}")

    for layer, name, shape, clock_name, clock_shape, distance, spacing in violations:
        box = " ".join(f"{value / units:.4f}" for value in shape[1:5])
        clock_box = " ".join(f"{value / units:.4f}" for value in clock_shape[1:5])
        print(f"violation {layer} {distance / units:.4f} < {spacing / units:.3f} um: {name} {shape[5]} ({box}) "
              f"to {clock_name} {clock_shape[5]} ({clock_box})")
    print(f"violations {len(violations)}")
    if violations:
        print(f"FAIL shapes of the changed nets closer to a clock net than the clock rule's spacing: {len(violations)}")
        return 1
    print("PASS no shape of the changed nets is closer to a clock net than the clock rule's spacing")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Fault, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL the clock spacing check cannot run: {error}")
        sys.exit(2)
