#!/usr/bin/env python3
# ==========================================================================
# spare_cells.py    Spare cell groups of a layout: content, ties, reach
# ==========================================================================

import argparse
import fnmatch
import re
import sys

from layout_files import Component, component_box, read_lef

# Cells of every group by master, as flow/spares.tcl places them
KINDS = [
    ("flop", ["DFFHQN*"], 2),
    ("nand2", ["NAND2x*"], 2),
    ("nor2", ["NOR2x*"], 2),
    ("inv", ["INVx*"], 2),
    ("buf", ["BUFx*"], 1),
    ("ao22", ["AO22x*"], 1),
    ("oa22", ["OA22x*"], 1),
    ("tielo", ["TIELO*"], 1),
]
SPARE_NAME = re.compile(r"spare_([A-Za-z0-9]+)_([a-z]+)(\d+)")

# Top-level DEF sections that hold nothing the check needs
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS",
                    "PINS", "SPECIALNETS", "GROUPS", "SCANCHAINS", "FILLS",
                    "STYLES", "PINPROPERTIES", "SLOTS"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN",
                      "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION",
                     "EEQMASTER", "PROPERTY", "MASKSHIFT", "GENERATE"}


class Unparsed(Exception):
    pass


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.scale = None
        self.rows = []
        self.components = {}
        self.blockages = []
        self.nets = {}
        self.pin_net = {}


def unescape(name):
    return name.replace("\\", "")


def statements(source):
    """(line number, statement) for each ';'-ended statement."""
    text = []
    start = 0
    for number, line in enumerate(source, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if not text:
            start = number
        text.append(stripped)
        if stripped.endswith(";") or (len(text) == 1 and stripped.split()[0] == "END"):
            yield start, " ".join(text)
            text = []
    if text:
        raise Unparsed(f"line {start}: statement without its ';' at the end of the file")


def parse_component(layout, words, statement):
    name, master = unescape(words[1]), words[2]
    options = [part.split() for part in statement.rstrip(" ;").split(" + ")[1:]]
    place = None
    for option in options:
        if option[0] in ("PLACED", "FIXED", "COVER"):
            if len(option) != 6 or option[1] != "(" or option[4] != ")":
                raise Unparsed(f"component {name}: bad place {' '.join(option)}")
            place = (option[0], int(option[2]) / layout.scale,
                     int(option[3]) / layout.scale, option[5])
        elif option[0] == "UNPLACED":
            place = ("UNPLACED", None, None, None)
        elif option[0] not in COMPONENT_OPTIONS:
            raise Unparsed(f"component {name}: unknown option {option[0]}")
    if place is None:
        place = ("UNPLACED", None, None, None)
    layout.components[name] = (master, *place)


def parse_net(layout, words, statement, keep):
    name = unescape(words[1])
    head = statement.rstrip(" ;").split(" + ")[0]
    pins = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", head)
    rest = re.sub(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", "", head).split()
    if rest != ["-", words[1]]:
        raise Unparsed(f"net {name}: connections not read: {' '.join(rest[2:])[:80]}")
    pins = [(unescape(inst), pin) for inst, pin in pins]
    if any(keep(inst) for inst, _ in pins):
        layout.nets[name] = pins
        for inst, pin in pins:
            layout.pin_net[(inst, pin)] = name


def parse_blockage(layout, statement):
    words = statement.rstrip(" ;").split()
    numbers = re.findall(r"\( (-?\d+) (-?\d+) \)", statement)
    if words[1] not in ("PLACEMENT", "LAYER") or "RECT" not in words or len(numbers) != 2:
        raise Unparsed(f"blockage not read: {statement[:80]}")
    if words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
        (x0, y0), (x1, y1) = [(int(x) / layout.scale, int(y) / layout.scale)
                              for x, y in numbers]
        layout.blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def read_def(path, prefix):
    def spare(name):
        return name.startswith(prefix)

    layout = Layout()
    section = None
    expected = 0
    count = 0
    ended = False
    with open(path) as source:
        for number, statement in statements(source):
            words = statement.split()
            try:
                if section is not None:
                    if words[0] == "END":
                        if words[1:] != [section]:
                            raise Unparsed(f"{section} ends with '{statement}'")
                        if section in ("COMPONENTS", "NETS", "BLOCKAGES") and count != expected:
                            raise Unparsed(f"{section} holds {count} entries, "
                                           f"its header says {expected}")
                        section = None
                    elif section in SKIPPED_SECTIONS:
                        continue
                    elif words[0] != "-":
                        raise Unparsed(f"{section}: statement not read: {statement[:80]}")
                    else:
                        count += 1
                        if section == "COMPONENTS":
                            parse_component(layout, words, statement)
                        elif section == "NETS":
                            parse_net(layout, words, statement, spare)
                        else:
                            parse_blockage(layout, statement)
                    continue
                if words[0] in SKIPPED_STATEMENTS:
                    continue
                if words[0] == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"]:
                        raise Unparsed(f"units not read: {statement}")
                    layout.scale = float(words[3])
                elif words[0] == "DIEAREA":
                    continue
                elif words[0] == "ROW":
                    match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+)"
                                         r"(?: STEP (\d+) (\d+))? ;", statement)
                    if not match or layout.scale is None:
                        raise Unparsed(f"row not read: {statement}")
                    _, site, x, y, orient, columns, lines, step, _ = match.groups()
                    if int(lines) != 1:
                        raise Unparsed(f"row {match.group(1)} is not horizontal")
                    layout.rows.append((site, int(x) / layout.scale, int(y) / layout.scale,
                                        int(columns), int(step or 0) / layout.scale))
                elif words[0] in ("COMPONENTS", "NETS", "BLOCKAGES") or words[0] in SKIPPED_SECTIONS:
                    if layout.scale is None:
                        raise Unparsed(f"{words[0]} comes before UNITS")
                    section = words[0]
                    expected = int(words[1]) if len(words) > 2 and words[1].isdigit() else 0
                    count = 0
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                else:
                    raise Unparsed(f"'{words[0]}' is not a section the check reads")
            except (IndexError, ValueError) as error:
                raise Unparsed(f"line {number}: {error}: {statement[:80]}")
            except Unparsed as error:
                raise Unparsed(f"line {number}: {error}")
    if section is not None:
        raise Unparsed(f"section {section} has no END")
    if not ended:
        raise Unparsed("no END DESIGN, the file is cut off")
    if not layout.rows or not layout.components:
        raise Unparsed("no rows or no components")
    return layout


def read_sites(paths):
    sites = {}
    for path in paths:
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["SITE"] and len(words) == 2:
                    site = words[1]
                elif site and words[:1] == ["SIZE"]:
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[:2] == ["END", site]:
                    site = None
    return sites


# --------------------------------------------------------------------------
# Area and reach
# --------------------------------------------------------------------------

def open_spans(x0, x1, y0, y1, blocked):
    spans = [(x0, x1)]
    for a0, b0, a1, b1 in blocked:
        if b0 >= y1 - 1e-9 or b1 <= y0 + 1e-9:
            continue
        spans = [piece for s0, s1 in spans for piece in
                 ([(s0, s1)] if a1 <= s0 or a0 >= s1 else
                  [(s0, a0)] * (a0 > s0) + [(a1, s1)] * (a1 < s1))]
    return spans


def farthest(x0, x1, y0, y1, centres):
    """Farthest point of a row span from every centre, Manhattan, as
    (distance, x, y). Each centre is taken at the row edge further from
    it, which is exact along x and overstates by less than the row."""
    groups = sorted((gx, max(abs(y0 - gy), abs(y1 - gy))) for gx, gy in centres)
    inf = float("inf")
    prefix, best = [], inf
    for gx, c in groups:
        best = min(best, c - gx)
        prefix.append(best)
    suffix, best = [inf] * len(groups), inf
    for index in range(len(groups) - 1, -1, -1):
        gx, c = groups[index]
        best = min(best, c + gx)
        suffix[index] = best
    points = [x0] + [gx for gx, _ in groups if x0 < gx < x1] + [x1]
    worst = (-1.0, x0, (y0 + y1) / 2)
    split = 0
    for p, q in zip(points, points[1:]):
        while split < len(groups) and groups[split][0] <= p:
            split += 1
        a = prefix[split - 1] if split else inf
        b = suffix[split] if split < len(groups) else inf
        x = min(max((b - a) / 2, p), q) if a < inf and b < inf else (p if a == inf else q)
        value = min(x + a, b - x)
        if value > worst[0]:
            worst = (value, x, (y0 + y1) / 2)
    return worst


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def read_edits(path):
    """Pins that an ECO moved, one 'CELL<tab>PIN<tab>NET' a line."""
    edits = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not all(fields):
                raise Unparsed(f"{path}:{number}: not CELL, PIN and NET")
            edits[(fields[0], fields[1])] = fields[2]
    return edits


def kind_of(master):
    for kind, patterns, _ in KINDS:
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--reach", type=float, default=30.0)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--reference", help="DEF of the stage that placed the spares")
    parser.add_argument("--used", help="edit table of the ECO that connected spare cells")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        sites = read_sites(args.lef)
        layout = read_def(args.layout, args.prefix)
        reference = read_def(args.reference, args.prefix) if args.reference else None
        edits = read_edits(args.used) if args.used else {}
    except (OSError, Unparsed) as error:
        print(f"spare check: FAIL cannot read the layout: {error}")
        return 1

    faults = []
    used = {cell for cell, _ in edits if cell.startswith(args.prefix)}
    if args.used and not used:
        faults.append(f"the edit table {args.used} names no spare cell")
    unknown = sorted({c[0] for c in layout.components.values() if c[0] not in masters})
    if unknown:
        print(f"spare check: FAIL masters not in the LEF files: {', '.join(unknown[:5])}")
        return 1

    # Groups by name
    groups = {}
    for name, (master, *_) in layout.components.items():
        if not name.startswith(args.prefix):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            faults.append(f"{name} is not named spare_<group>_<kind><n>")
            continue
        groups.setdefault(match.group(1), []).append(name)
    if not groups:
        faults.append(f"no spare cells ({args.prefix}*) in the layout")

    # Content, ties and open outputs
    table = []
    centres = []
    for group in sorted(groups):
        names = sorted(groups[group])
        counts = {}
        ties = set()
        boxes = []
        for name in names:
            master_name, status, x, y, orient = layout.components[name]
            master = masters[master_name]
            kind = kind_of(master_name)
            counts[kind] = counts.get(kind, 0) + 1
            if status not in ("FIXED", "COVER"):
                faults.append(f"{name} is {status}, not FIXED")
            if x is None:
                continue
            boxes.append(component_box(Component(name, master_name, status, x, y, orient), master))
            if kind == "tielo":
                for pin, direction in master.directions.items():
                    if direction == "OUTPUT" and (name, pin) in layout.pin_net:
                        ties.add(layout.pin_net[(name, pin)])
        for kind, _, least in KINDS:
            if counts.get(kind, 0) < least:
                faults.append(f"group {group} holds {counts.get(kind, 0)} {kind}, "
                              f"needs {least}")
        if None in counts:
            faults.append(f"group {group} holds {counts[None]} cells of no spare kind")
        for tie in ties:
            strangers = [inst for inst, _ in layout.nets[tie] if inst not in names]
            if strangers:
                faults.append(f"tie net {tie} of group {group} reaches {strangers[0]}, "
                              f"outside the group")
        for name in names:
            master_name = layout.components[name][0]
            master = masters[master_name]
            for pin, direction in sorted(master.directions.items()):
                if pin in ("VDD", "VSS"):
                    continue
                net = layout.pin_net.get((name, pin))
                if name in used:
                    if (name, pin) not in edits:
                        faults.append(f"{name}/{pin} of a used cell is not in the edit table")
                    elif net in ties:
                        faults.append(f"{name}/{pin} of a used cell is still on the tie net {net}")
                    continue
                if direction == "INPUT" and net not in ties:
                    faults.append(f"input {name}/{pin} is on "
                                  f"{'no net' if net is None else net}, not on the "
                                  f"group's tie net")
                if direction == "OUTPUT" and kind_of(master_name) != "tielo" and net is not None:
                    faults.append(f"output {name}/{pin} drives net {net}")
        if not boxes:
            continue
        centre = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                  (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        centres.append(centre)
        contents = ", ".join(f"{counts[kind]} {kind}" for kind, _, _ in KINDS if kind in counts)
        table.append(f"{group:6s} {centre[0]:9.3f} {centre[1]:9.3f}  {contents}")

    # Pins that the ECO moved, spare or not, on the nets that it names
    for (cell, pin), net in sorted(edits.items()):
        found = layout.pin_net.get((cell, pin))
        if cell.startswith(args.prefix) and cell not in layout.components:
            faults.append(f"{cell} of the edit table is not in the layout")
        elif found != net:
            faults.append(f"{cell}/{pin} is on {found or 'no net of a spare cell'}, the edit table has {net}")

    # Unchanged since the stage that placed them
    if reference is not None:
        before = {name: place for name, place in reference.components.items()
                  if name.startswith(args.prefix)}
        after = {name: place for name, place in layout.components.items()
                 if name.startswith(args.prefix)}
        for name in sorted(set(before) | set(after)):
            if name not in after:
                faults.append(f"{name} of the reference is gone")
            elif name not in before:
                faults.append(f"{name} is not in the reference")
            elif before[name] != after[name]:
                faults.append(f"{name} changed from {before[name]} to {after[name]}")

    # Reach over the rows less the macros with halos and the keep-out
    blocked = list(layout.blockages)
    for name, (master_name, status, x, y, orient) in layout.components.items():
        master = masters[master_name]
        if master.kind.startswith("BLOCK") and x is not None:
            box = component_box(Component(name, master_name, status, x, y, orient), master)
            blocked.append((box[0] - args.halo, box[1] - args.halo,
                            box[2] + args.halo, box[3] + args.halo))
    worst = (-1.0, 0.0, 0.0)
    area = 0.0
    for site, x, y, columns, step in layout.rows:
        if site not in sites:
            print(f"spare check: FAIL site {site} is not in the LEF files")
            return 1
        height = sites[site][1]
        for x0, x1 in open_spans(x, x + columns * step, y, y + height, blocked):
            area += (x1 - x0) * height
            if centres:
                worst = max(worst, farthest(x0, x1, y, y + height, centres))
    if worst[0] > args.reach + 1e-6:
        faults.append(f"point {worst[1]:.3f} {worst[2]:.3f} lies {worst[0]:.2f} um from "
                      f"the nearest group, over {args.reach:g} um")

    cells = sum(len(names) for names in groups.values())
    spare_area = sum(masters[layout.components[name][0]].width *
                     masters[layout.components[name][0]].height
                     for names in groups.values() for name in names)
    print("spare check: group      x (um)    y (um)  cells")
    for line in table:
        print(f"spare check: {line}")
    if used:
        print("spare check: used cell        pin  net")
        for (cell, pin), net in sorted(edits.items()):
            if cell in used:
                print(f"spare check: {cell:16s} {pin:4s} {net}")
        print(f"spare check: {len(used)} spare cells used, {len(edits)} pins moved")
    print(f"spare check: {len(groups)} groups, {cells} cells, {spare_area:.3f} um2; "
          f"standard cell area {area:.1f} um2, farthest point {worst[0]:.2f} um "
          f"(Manhattan, to a group's centre) at {worst[1]:.3f} {worst[2]:.3f}")
    for fault in faults:
        print(f"spare check: FAIL {fault}")
    print(f"spare check: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
