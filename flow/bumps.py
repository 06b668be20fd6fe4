#!/usr/bin/env python3
# ==========================================================================
# bumps.py    Supply bump array over the M9 straps
# ==========================================================================

import argparse
import json
import re
import sys
import textwrap

PAD_POINT_STEP = 2.0


def m9_straps(def_path):
    """x of every vertical M9 strap of VDD and VSS in a DEF."""
    straps = {"VDD": set(), "VSS": set()}
    net = None
    with open(def_path) as source:
        inside = False
        for line in source:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            match = re.search(r"(?:ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE "
                              r"\( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
            if match and net in straps and match.group(3) in ("*", match.group(1)):
                straps[net].add(int(match.group(1)) / 1000.0)
    return {net: sorted(xs) for net, xs in straps.items()}


def design_name(def_path):
    with open(def_path) as source:
        for line in source:
            match = re.match(r"DESIGN (\S+) ;", line)
            if match:
                return match.group(1)
    sys.exit(f"bumps: no DESIGN line in {def_path}")


def supply_points(x, y, pad):
    """M9 points of one bump, along its strap under the pad."""
    steps = int(pad / PAD_POINT_STEP)
    return [("M9", x, round(y - pad / 2 + step * PAD_POINT_STEP, 3))
            for step in range(steps + 1)]


def power_file(design, rows, pad, pitch, channel):
    """Text of the sign-off include that holds the supply points."""
    name = f"{design}.power.toml"
    points = len(supply_points(0.0, 0.0, pad))
    rule = "# " + "=" * 74
    origin = ("Written by flow/bumps.py from the bump plan of the top's power grid stage, "
              "as power_sources.toml in the stage's folder. Refresh this copy with "
              "make power-sources rather than by hand, because make power-sources-check "
              "fails while the two differ.")
    plan = (f"{pad:g} um bumps at {pitch:g} um for each rail, in columns {pitch:g} um apart "
            f"with one over the {channel} channel, VDD and VSS alternating {pitch / 2:g} um "
            f"apart along each column. Each bump feeds its M9 strap at {points} points "
            f"under the pad, {PAD_POINT_STEP:g} um apart.")
    lines = [rule, f"# {name:<24}Supply points of the top's bump plan", rule, ""]
    lines += textwrap.wrap(origin, 74, initial_indent="# ", subsequent_indent="# ",
                           break_on_hyphens=False)
    lines += [""]
    lines += textwrap.wrap(plan, 74, initial_indent="# ", subsequent_indent="# ",
                           break_on_hyphens=False)
    lines += ["[power]"]

    # One bump a line
    for net in ("VDD", "VSS"):
        bumps = []
        for bump_net, x, y in rows:
            if bump_net == net:
                bumps.append(", ".join(f'["{layer}", {px:7.3f}, {py:7.3f}]'
                                       for layer, px, py in supply_points(x, y, pad)))
        lines.append(f"sources.{net} = [\n    " + ",\n    ".join(bumps) + ",\n]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sources", required=True)
    args = parser.parse_args()

    with open(args.geometry) as source:
        geometry = json.load(source)
    die = geometry["die"]
    straps = m9_straps(args.layout)
    if not straps["VDD"] or not straps["VSS"]:
        sys.exit("bumps: no M9 straps in the grid")

    # The bumps stand in columns at the pitch, one of them over the frame
    # channel, which carries the SRAM power of the frame columns; the one
    # west of it then lies over the calibration channel. With the frames
    # above the keep-out the two channels are closer than the pitch, and
    # the column goes over the calibration channel, whose SRAMs draw the
    # most. Along each column
    # the two rails alternate at half the pitch, so each rail keeps the
    # pitch both ways and every SRAM block has a bump of each rail within
    # about half a pitch. VSS takes the outer rows, which reach the
    # calibration block and the southern frame SRAMs.
    half = args.pitch / 2
    column = geometry["frame_channel"]
    if geometry.get("frame_place") == "above":
        column = geometry["calib_channel"]
    while column - args.pitch >= die[0] + args.pad / 2:
        column -= args.pitch
    columns = []
    while column <= die[2] - args.pad / 2:
        columns.append(column)
        column += args.pitch
    places = int((die[3] - die[1] - args.pad) // half) + 1
    y_first = die[1] + (die[3] - die[1] - (places - 1) * half) / 2
    rows = []
    for place in range(places):
        net = "VSS" if place % 2 == 0 else "VDD"
        y = y_first + place * half
        for x in columns:
            strap = min(straps[net], key=lambda strap: abs(strap - x))
            rows.append((net, strap, y))

    with open(args.out, "w") as out:
        out.write("net\tx\ty\tpad\n")
        for net, x, y in rows:
            out.write(f"{net}\t{x:.3f}\t{y:.3f}\t{args.pad}\n")

    channel = "calibration" if geometry.get("frame_place") == "above" else "frame"
    with open(args.sources, "w") as out:
        out.write(power_file(design_name(args.layout), rows, args.pad, args.pitch, channel))

    counts = {net: sum(1 for row in rows if row[0] == net) for net in ("VDD", "VSS")}
    print(f"bumps: {counts['VDD']} VDD and {counts['VSS']} VSS bumps at "
          f"{args.pitch:.0f} um")


if __name__ == "__main__":
    main()
