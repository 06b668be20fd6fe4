#!/usr/bin/env python3
# ==========================================================================
# plant.py    Bad inputs for the project's own checks
# ==========================================================================

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))

import floorplan_check as check  # noqa: E402
from layout_files import component_box, read_def, read_lef  # noqa: E402


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# --------------------------------------------------------------------------
# Scan chain link
# --------------------------------------------------------------------------

def chain_cells(order, number):
    after = {}
    first = None
    for line in Path(order).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) < 4 or fields[0] != "pin" or fields[2] != "SI":
            continue
        if fields[3] == f"@port:scan_in[{number}]":
            first = fields[1]
        elif fields[3].startswith("@qn:"):
            after[fields[3][4:]] = fields[1]
    cells = []
    while first is not None and len(cells) <= len(after):
        cells.append(first)
        first = after.get(first)
    return cells


def scan_link(args):
    cells = chain_cells(args.order, args.chain)
    if len(cells) <= args.position:
        sys.exit(f"chain {args.chain} has {len(cells)} cells in {args.order}")
    cell = cells[args.position]
    text = Path(args.netlist).read_text()
    head = re.search(r"\s" + re.escape("\\" + cell if re.search(r"[^\w]", cell) else cell)
                     + r"\s*\(", text)
    if not head:
        sys.exit(f"no instance {cell} in {args.netlist}")
    end = text.index(";", head.end())
    statement = text[head.end():end]
    broken, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", statement)
    if count != 1:
        sys.exit(f"{cell} has {count} SI connections")
    Path(args.out).write_text(text[:head.end()] + broken + text[end:])
    print(f"planted: chain {args.chain} cut before cell {args.position} ({cell}), SI tied to 0")


# --------------------------------------------------------------------------
# Register left without reset
# --------------------------------------------------------------------------

def reset_drop(args):
    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    rtl = out / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    rtl.mkdir(parents=True)
    files = []
    for name in design["files"]:
        target = rtl / Path(name).name
        shutil.copy(name, target)
        files.append(str(target))
    target = rtl / Path(args.file).name
    text = target.read_text()
    pattern = re.compile(r"^(\s*)" + re.escape(args.register) + r"(\s*<=\s*)[^;]+;", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no assignment to {args.register} in {args.file}")
    line = f"{match.group(1)}{args.register}{match.group(2)}{args.register};"
    target.write_text(text[:match.start()] + line + text[match.end():])
    design["files"] = files
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"planted: {args.file}: '{match.group(0).strip()}' became '{line.strip()}'")


# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

def scaled_rows(rows, factor):
    """Rows of a core scaled by factor in both directions from its
    south-west corner."""
    parsed = []
    for line in rows:
        words = line.split()
        parsed.append((words, int(words[4])))
    bottom = min(y for _, y in parsed)
    pitch = sorted({y for _, y in parsed})[1] - bottom
    height = max(y for _, y in parsed) + pitch - bottom
    limit = bottom + factor * height
    result = []
    for words, y in sorted(parsed, key=lambda item: item[1]):
        if y + pitch <= limit + 1:
            words = list(words)
            words[7] = str(max(1, round(int(words[7]) * factor)))
            result.append(words)
    while result[-1] and int(result[-1][4]) + 2 * pitch <= limit + 1:
        words = list(result[-2])
        words[1] = f"ROW_PLANTED_{len(result)}"
        words[4] = str(int(result[-1][4]) + pitch)
        result.append(words)
    return [" ".join(words) + "\n" for words in result]


def planted_def(path, out, rows, die):
    lines = []
    rows_written = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if words and words[0] == "ROW":
                if not rows_written:
                    lines.extend(rows)
                    rows_written = True
                continue
            if words and words[0] == "DIEAREA":
                line = "DIEAREA ( %d %d ) ( %d %d ) ;\n" % die
            lines.append(line)
    Path(out).write_text("".join(lines))


def outline(args):
    masters = read_lef(args.lef)
    settings = check.read_settings(args.settings)
    start = read_def(args.start_def)
    placed = read_def(args.layout)
    findings = check.Findings()
    keepout = check.check_keepout(placed, masters, [], findings) if args.level == "top" else None
    halo = float(settings.get("MACRO_HALO", "0"))
    target = check.STARTING_UTILIZATION[args.level]
    tolerance = check.UTILIZATION_TOLERANCE
    real, _ = check.utilization(start, masters, halo, keepout)

    # Smallest step past the bound, with one point to spare
    step = -0.01 if args.size == "small" else 0.01
    factor = 1.0
    rows = start.rows
    while 0.3 < factor < 3.0:
        factor += step
        start.rows = scaled_rows(rows, factor)
        starting, _ = check.utilization(start, masters, halo, keepout)
        if args.size == "small" and starting > target + tolerance + 1.0:
            break
        if args.size == "large" and starting < min(real, target - tolerance) - 1.0:
            break
    else:
        sys.exit(f"no outline between 0.3 and 3 times the real one passes the bound")

    with open(args.start_def) as source:
        scale = next(float(line.split()[3]) for line in source if line.startswith("UNITS"))
    die = [round(value * scale) for value in start.die]
    die[2] = round(die[0] + factor * (die[2] - die[0]))
    die[3] = round(die[1] + factor * (die[3] - die[1]))
    planted_def(args.start_def, args.out, start.rows, tuple(die))
    print(f"planted: outline scaled by {factor:.2f}, starting utilization "
          f"{real:.1f} % became {starting:.1f} % (bound {target} +- {tolerance})")


# --------------------------------------------------------------------------
# Macro places
# --------------------------------------------------------------------------

def move_component(path, out, name, x, y, scale):
    pattern = re.compile(r"^(\s*- " + re.escape(escaped(name)) +
                         r" \S+ \+ (?:PLACED|FIXED|FIRM) \( )-?\d+ -?\d+( \))", re.M)
    text = Path(path).read_text()
    text, count = pattern.subn(lambda match: f"{match.group(1)}{round(x * scale)} "
                                             f"{round(y * scale)}{match.group(2)}", text)
    if count != 1:
        sys.exit(f"{name} is placed {count} times in {path}")
    Path(out).write_text(text)


def macro_findings(path, lef, settings_path):
    masters = read_lef(lef)
    layout = read_def(path)
    findings = check.Findings()
    keepout = check.check_keepout(layout, masters, [], findings)
    check.check_macros(layout, masters, keepout, check.read_settings(settings_path), findings)
    return findings.faults


def macros(args):
    masters = read_lef(args.lef)
    layout = read_def(args.layout)
    with open(args.layout) as source:
        scale = next(float(line.split()[3]) for line in source if line.startswith("UNITS"))
    blocks = {name: component for name, component in layout.components.items()
              if masters[component.master].kind.startswith("BLOCK")}
    lanes = {check.index_of(name): component_box(component, masters[component.master])
             for name, component in blocks.items() if component.master == "gpe_lane"}
    before = set(macro_findings(args.layout, args.lef, args.settings))

    if args.move == "lane":
        # 20 um west, out of the stack along the east edge
        name = next(name for name, component in blocks.items()
                    if component.master == "gpe_lane" and check.index_of(name) == args.index)
        component = blocks[name]
        x, y = component.x - 20.0, component.y
    else:
        # Frame SRAM of lane i placed wholly above its lane, else below it
        name = next(name for name, component in blocks.items()
                    if component.master == "fakeregfile_64x64" and
                    check.index_of(name) == args.index)
        component = blocks[name]
        box = component_box(component, masters[component.master])
        lane = lanes[args.index]
        height = box[3] - box[1]
        y = lane[3] + 1.0 if lane[3] + 1.0 + height <= layout.die[3] else lane[1] - 1.0 - height
        x = component.x
    move_component(args.layout, args.out, name, x, y, scale)

    after = set(macro_findings(args.out, args.lef, args.settings))
    new = sorted(after - before)
    if not any(name in fault or f"lane {args.index}" in fault for fault in new):
        sys.exit(f"moving {name} raised no new macro fault of its own: {new}")
    print(f"planted: {name} moved from ({component.x:.3f}, {component.y:.3f}) "
          f"to ({x:.3f}, {y:.3f}) um")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("scan-link")
    command.add_argument("--netlist", required=True)
    command.add_argument("--order", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--position", type=int, default=10)
    command.add_argument("--out", required=True)
    command.set_defaults(run=scan_link)

    command = commands.add_parser("reset-drop")
    command.add_argument("--design", default="design.json")
    command.add_argument("--file", required=True)
    command.add_argument("--register", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=reset_drop)

    command = commands.add_parser("outline")
    command.add_argument("level", choices=["lane", "top"])
    command.add_argument("--size", choices=["small", "large"], required=True)
    command.add_argument("--def", dest="layout", required=True)
    command.add_argument("--start-def", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--settings", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=outline)

    command = commands.add_parser("macro")
    command.add_argument("move", choices=["lane", "frame"])
    command.add_argument("--index", type=int, default=3)
    command.add_argument("--def", dest="layout", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--settings", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=macros)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
