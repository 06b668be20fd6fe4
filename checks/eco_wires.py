#!/usr/bin/env python3
# ==========================================================================
# eco_wires.py    Nets whose wiring a metal-only ECO changed
# ==========================================================================

import argparse
import sys
from collections import defaultdict

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
NET_KEYS = ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE")
WIRE_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
BLOCKS = ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE")
NAMED_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")
ORIENTS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
           "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


class Unparsed(Exception):
    pass


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

def read_lef(paths, scale):
    """Routing layer widths, via shapes and macro pin shapes, in DEF units."""
    widths, vias, macros = {}, {}, {}
    for path in paths:
        block = name = pin = layer = kind = None
        in_string = False
        with open(path) as lef:
            for line in lef:
                if line.count('"') % 2:
                    in_string = not in_string
                    continue
                words = line.split("#")[0].split()
                if in_string or not words:
                    continue
                key = words[0]
                if block is None:
                    if key in BLOCKS:
                        block, name, kind = key, words[1], None
                        if key == "VIA":
                            vias[name] = []
                        elif key == "MACRO":
                            macros[name] = {"size": (0, 0), "pins": {}}
                    elif key in NAMED_BLOCKS:
                        block = name = key
                    continue
                if key == "END" and len(words) > 1 and words[1] == name:
                    block = name = pin = None
                    continue
                if block == "LAYER":
                    if key == "TYPE":
                        kind = words[1]
                    elif key == "WIDTH" and kind == "ROUTING" and name not in widths:
                        widths[name] = round(float(words[1]) * scale)
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and block == "VIA":
                    vias[name].append((layer, lef_box(words[1:5], scale)))
                elif block != "MACRO":
                    continue
                elif key == "SIZE":
                    macros[name]["size"] = (round(float(words[1]) * scale),
                                            round(float(words[3]) * scale))
                elif key == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = []
                elif key == "OBS":
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key in ("RECT", "POLYGON") and pin is not None:
                    # A polygon counts as its bounding box.
                    numbers = [float(word) for word in words[1:] if word not in ("MASK", ";")]
                    box = lef_box([min(numbers[0::2]), min(numbers[1::2]),
                                   max(numbers[0::2]), max(numbers[1::2])], scale)
                    macros[name]["pins"][pin].append((layer, box))
    return widths, vias, macros


def lef_box(words, scale):
    x0, y0, x1, y1 = (round(float(word) * scale) for word in words)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

def read_def(path):
    """Units and the statements of the sections that the check reads."""
    scale = None
    sections = {}
    section = None
    text = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = int(words[3])
                elif words and words[0] in SECTIONS:
                    section = words[0]
                    sections[section] = {"count": int(words[1]), "statements": []}
                continue
            if words == ["END", section]:
                if text:
                    raise Unparsed(f"{path}:{number}: statement open at END {section}")
                if len(sections[section]["statements"]) != sections[section]["count"]:
                    raise Unparsed(f"{path}: {section} holds {len(sections[section]['statements'])} "
                                   f"statements, not {sections[section]['count']}")
                section = None
                continue
            if not text and words[:1] != ["-"]:
                raise Unparsed(f"{path}:{number}: {line.strip()}")
            text.extend(words)
            if words and words[-1] == ";":
                sections[section]["statements"].append(text)
                text = []
    if scale is None or section is not None:
        raise Unparsed(f"{path}: no UNITS line or an unended section")
    return scale, sections


def by_name(statements):
    return {words[1]: words for words in statements}


def def_vias(statements, lef_vias):
    """Shapes of the DEF's own vias, fixed or made by a via rule."""
    vias = dict(lef_vias)
    for words in statements:
        name = words[1]
        shapes = []
        if "VIARULE" in words:
            size = [int(words[words.index("CUTSIZE") + offset]) for offset in (1, 2)]
            bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            spacing = [int(words[words.index("CUTSPACING") + offset]) for offset in (1, 2)]
            enclosure = [int(words[words.index("ENCLOSURE") + offset]) for offset in range(1, 5)]
            rows, columns = (int(words[words.index("ROWCOL") + offset]) for offset in (1, 2))
            if "ORIGIN" in words or "OFFSET" in words or "PATTERN" in words:
                raise Unparsed(f"via {name}: ORIGIN, OFFSET or PATTERN")
            half_x = (columns * size[0] + (columns - 1) * spacing[0]) // 2
            half_y = (rows * size[1] + (rows - 1) * spacing[1]) // 2
            shapes.append((bottom, (-half_x - enclosure[0], -half_y - enclosure[1],
                                    half_x + enclosure[0], half_y + enclosure[1])))
            shapes.append((cut, (-half_x, -half_y, half_x, half_y)))
            shapes.append((top, (-half_x - enclosure[2], -half_y - enclosure[3],
                                 half_x + enclosure[2], half_y + enclosure[3])))
        else:
            for index, word in enumerate(words):
                if word == "RECT":
                    x0, y0, x1, y1 = (int(words[index + offset]) for offset in (3, 4, 7, 8))
                    shapes.append((words[index + 1], (x0, y0, x1, y1)))
        if not shapes:
            raise Unparsed(f"via {name}: no shapes")
        vias[name] = shapes
    return vias


def ndr_widths(statements):
    rules = {}
    for words in statements:
        rules[words[1]] = {words[index + 1]: int(words[index + 3])
                           for index, word in enumerate(words)
                           if word == "LAYER" and words[index + 2] == "WIDTH"}
    return rules


# --------------------------------------------------------------------------
# Nets
# --------------------------------------------------------------------------

def parse_net(words):
    """Connections, NDR name and routing tokens of one regular net."""
    index = 2
    pins = []
    while words[index] == "(":
        if words[index + 3] != ")":
            raise Unparsed(" ".join(words[:index + 4]))
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    rule = None
    wiring = []
    while words[index] != ";":
        if words[index] != "+":
            raise Unparsed(f"net {words[1]}: {words[index]}")
        key = words[index + 1]
        if key in NET_KEYS:
            if key == "NONDEFAULTRULE":
                rule = words[index + 2]
            index += 3
        elif key in WIRE_KEYS:
            end = index + 2
            while words[end] not in ("+", ";"):
                end += 1
            wiring = words[index + 2:end]
            index = end
        else:
            raise Unparsed(f"net {words[1]}: + {key}")
    return pins, rule, wiring


def wire_pieces(name, wiring, widths, vias, rule):
    """Each wire rectangle or via of the routing as a list of (layer, box)."""
    pieces = []
    paths = [[]]
    for word in wiring:
        if word == "NEW":
            paths.append([])
        else:
            paths[-1].append(word)
    for path in paths:
        if not path:
            continue
        layer = path[0]
        if layer not in widths:
            raise Unparsed(f"net {name}: layer {layer}")
        taper = False
        width = rule.get(layer, widths[layer]) if rule else widths[layer]
        index = 1
        point = None
        while index < len(path):
            word = path[index]
            if word == "TAPER":
                taper = True
                width = widths[layer]
                index += 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "(":
                end = path.index(")", index)
                values = path[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if point is not None:
                    pieces.append([(layer, segment(point, (x, y, extension), width))])
                point = (x, y, extension)
                index = end + 1
            elif word == "RECT":
                x0, y0, x1, y1 = (int(value) for value in path[index + 2:index + 6])
                pieces.append([(layer, (point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))])
                index += 7
            elif word in vias:
                shapes = [(via_layer, (point[0] + box[0], point[1] + box[1],
                                       point[0] + box[2], point[1] + box[3]))
                          for via_layer, box in vias[word]]
                pieces.append(shapes)
                metals = [via_layer for via_layer, box in vias[word] if via_layer in widths]
                layer = metals[-1] if layer == metals[0] else metals[0]
                width = rule.get(layer, widths[layer]) if rule and not taper else widths[layer]
                index += 1
            else:
                raise Unparsed(f"net {name}: {word}")
    return pieces


def segment(start, end, width):
    (x0, y0, e0), (x1, y1, e1) = sorted([start, end])
    half = width // 2
    if y0 == y1:
        return (x0 - e0, y0 - half, x1 + e1, y1 + half)
    if x0 == x1:
        return (x0 - half, y0 - e0, x1 + half, y1 + e1)
    raise Unparsed(f"diagonal segment {start} {end}")


def pin_shapes(inst, pin, components, pins, macros):
    if inst == "PIN":
        words = pins[pin]
        layer = words[words.index("LAYER") + 1]
        start = words.index("LAYER") + 2
        box = [int(words[start + offset]) for offset in (1, 2, 5, 6)]
        place = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER"))
        origin = (int(words[place + 2]), int(words[place + 3]))
        return [(layer, transform(box, ORIENTS[words[place + 5]], origin, (0, 0)))]
    words = components[inst]
    master = macros.get(words[2])
    if master is None or pin not in master["pins"]:
        raise Unparsed(f"no LEF pin {words[2]}/{pin}")
    place = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER"))
    origin = (int(words[place + 2]), int(words[place + 3]))
    matrix = ORIENTS[words[place + 5]]
    width, height = master["size"]
    corner = transform((0, 0, width, height), matrix, (0, 0), (0, 0))
    return [(layer, transform(box, matrix, origin, corner[:2])) for layer, box in master["pins"][pin]]


def transform(box, matrix, origin, corner):
    a, b, c, d = matrix
    xs = [a * x + b * y for x, y in ((box[0], box[1]), (box[2], box[3]))]
    ys = [c * x + d * y for x, y in ((box[0], box[1]), (box[2], box[3]))]
    return (min(xs) - corner[0] + origin[0], min(ys) - corner[1] + origin[1],
            max(xs) - corner[0] + origin[0], max(ys) - corner[1] + origin[1])


def connected(groups):
    """Whether all groups of (layer, box) touch one another by metal."""
    parent = list(range(len(groups)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    by_layer = defaultdict(list)
    for node, group in enumerate(groups):
        for layer, box in group:
            by_layer[layer].append((box, node))
    for shapes in by_layer.values():
        for first, (box, node) in enumerate(shapes):
            for other, other_node in shapes[first + 1:]:
                if (box[0] <= other[2] and other[0] <= box[2] and
                        box[1] <= other[3] and other[1] <= box[3]):
                    parent[root(node)] = root(other_node)
    return len({root(node) for node in range(len(groups))}) <= 1


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--routed", required=True, help="DEF after the ECO route")
    parser.add_argument("--touched", required=True, help="touched nets, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        start_scale, start = read_def(args.start)
        scale, routed = read_def(args.routed)
        if scale != start_scale:
            raise Unparsed("the two DEFs differ in units")
        widths, lef_vias, macros = read_lef(args.lef, scale)
        with open(args.touched) as listing:
            touched = {name.replace("\\", "") for name in listing.read().split()}

        faults = []
        for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
            before = by_name(start[section]["statements"])
            after = by_name(routed[section]["statements"])
            changed = sorted(name for name in before.keys() | after.keys()
                             if before.get(name) != after.get(name))
            for name in changed:
                faults.append(f"{section.lower()} {name} differs")

        vias = {"start": def_vias(start.get("VIAS", {"statements": []})["statements"], lef_vias),
                "routed": def_vias(routed.get("VIAS", {"statements": []})["statements"], lef_vias)}
        rules = {"start": ndr_widths(start.get("NONDEFAULTRULES", {"statements": []})["statements"]),
                 "routed": ndr_widths(routed.get("NONDEFAULTRULES", {"statements": []})["statements"])}
        nets = {}
        for side, layout in (("start", start), ("routed", routed)):
            nets[side] = {}
            for words in layout["NETS"]["statements"]:
                pins, rule, wiring = parse_net(words)
                pieces = wire_pieces(words[1], wiring, widths, vias[side],
                                     rules[side].get(rule) if rule else None)
                nets[side][words[1]] = (pins, wiring, pieces)

        differing = []
        for name in sorted(nets["start"].keys() | nets["routed"].keys()):
            before = nets["start"].get(name)
            after = nets["routed"].get(name)
            if before is None:
                kind = "new"
            elif after is None:
                kind = "removed"
            elif before[0] != after[0]:
                kind = "pins"
            elif before[1] != after[1]:
                kind = "wires"
            else:
                continue
            differing.append(name)
            print(f"differs\t{name}\t{kind}")
            if name.replace("\\", "") not in touched:
                faults.append(f"net {name} differs ({kind}) but is not touched")

        components = by_name(routed["COMPONENTS"]["statements"])
        pins = by_name(routed["PINS"]["statements"])
        plain = {name.replace("\\", ""): name for name in nets["routed"]}
        for name in sorted(touched):
            name = plain.get(name, name)
            if name not in nets["routed"]:
                faults.append(f"touched net {name} missing")
                continue
            connections, wiring, pieces = nets["routed"][name]
            layers = sorted({layer for piece in pieces if len(piece) == 1 for layer, box in piece})
            state = "ok"
            if len(connections) > 1 and not pieces:
                state = "unrouted"
            elif len(connections) > 1:
                groups = pieces + [pin_shapes(inst, pin, components, pins, macros)
                                   for inst, pin in connections]
                if not connected(groups):
                    state = "open"
            if state != "ok":
                faults.append(f"touched net {name} {state}")
            print(f"touched\t{name}\t{len(connections)} pins\t{len(pieces)} pieces\t"
                  f"{' '.join(layers) or '-'}\t{state}")
    except (Unparsed, OSError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"eco_wires: FAIL, cannot read: {error}")
        return 1

    for fault in faults:
        print(f"fault\t{fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"eco_wires: {verdict}, {len(differing)} nets differ, {len(touched)} touched, "
          f"{len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
