#!/usr/bin/env python3
# ==========================================================================
# bumps.py    Supply bump array over the M9 straps
# ==========================================================================

import argparse
import json
import re
import sys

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

    # Each bump feeds its strap at points along the length under its pad,
    # one bump a line.
    lines = []
    for net in ("VDD", "VSS"):
        bumps = []
        for bump_net, x, y in rows:
            if bump_net != net:
                continue
            steps = int(args.pad / PAD_POINT_STEP)
            points = [f'["M9", {x:7.3f}, {y - args.pad / 2 + step * PAD_POINT_STEP:7.3f}]'
                      for step in range(steps + 1)]
            bumps.append(", ".join(points))
        lines.append(f"sources.{net} = [\n    " + ",\n    ".join(bumps) + ",\n]")
    with open(args.sources, "w") as out:
        out.write("\n".join(lines) + "\n")
    counts = {net: sum(1 for row in rows if row[0] == net) for net in ("VDD", "VSS")}
    print(f"bumps: {counts['VDD']} VDD and {counts['VSS']} VSS bumps at "
          f"{args.pitch:.0f} um")


if __name__ == "__main__":
    main()
