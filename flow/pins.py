#!/usr/bin/env python3
# ==========================================================================
# pins.py    Port places by edge, group and bit order
# ==========================================================================

import argparse
import fnmatch
import json
import re
import sys

from design_data import read_lef_macros, read_netlist, read_tracks, \
    track_positions


# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

def assign(ports, groups):
    """Bits of each group, in the order of its patterns, LSB first."""
    taken = set()
    result = {}
    for group, patterns in groups.items():
        bits = []
        for pattern in patterns:
            for port in ports:
                if port.name in taken or not fnmatch.fnmatchcase(port.name, pattern):
                    continue
                taken.add(port.name)
                bits.extend(reversed(port.bits()) if port.msb is not None
                            and port.msb > port.lsb else port.bits())
        result[group] = bits
    missing = [port.name for port in ports if port.name not in taken]
    if missing:
        sys.exit(f"pins: no edge for {' '.join(missing)}")
    return result


def spread(bits, slots):
    """Bits spread evenly over the slots, in order."""
    if len(bits) > len(slots):
        sys.exit(f"pins: {len(bits)} pins for {len(slots)} track places")
    places = []
    for index, bit in enumerate(bits):
        slot = slots[int((index + 0.5) * len(slots) / len(bits))]
        places.append((bit, slot))
    return places


def edge_slots(tracks, layers, axis, low, high, spacing):
    slots = []
    for layer in layers:
        positions = track_positions(tracks, layer, axis, low, high)
        slots.extend((position, layer) for position in positions[::spacing])
    return sorted(slots)


def pin_command(bit, layer, x, y):
    return (f"place_pin -pin_name {{{bit}}} -layer {layer} "
            f"-location {{{x} {y}}} -force_to_die_boundary")


# --------------------------------------------------------------------------
# Lane strip
# --------------------------------------------------------------------------

def plan_lane(args, ports, tracks):
    width, height = args.die
    groups = assign(ports, {"west": args.west, "east": args.east})
    lines = []
    for edge, layers, x in (("west", args.west_layers, 0.0),
                            ("east", args.east_layers, width)):
        slots = edge_slots(tracks, layers, "y", args.edge_margin,
                           height - args.edge_margin, args.spacing)
        for bit, (y, layer) in spread(groups[edge], slots):
            lines.append(pin_command(bit, layer, x, y))
    return lines


# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------

def plan_top(args, ports, tracks):
    with open(args.geometry) as source:
        geometry = json.load(source)
    width, height = geometry["die"][2], geometry["die"][3]
    keepout = geometry["keepout"]
    lane_west = geometry["lane_west"]
    groups = assign(ports, {"west": args.west, "north": args.north,
                            "south": args.south, "east": args.east})
    lines = []

    # West: gate bus above the keep-out.
    slots = edge_slots(tracks, args.west_layers, "y", keepout[3] + 2.0,
                       height - args.edge_margin, args.spacing)
    for bit, (y, layer) in spread(groups["west"], slots):
        lines.append(pin_command(bit, layer, 0.0, y))

    # North: configuration over the top band.
    slots = edge_slots(tracks, args.north_layers, "x", args.edge_margin,
                       lane_west - 2.0, args.spacing)
    for bit, (x, layer) in spread(groups["north"], slots):
        lines.append(pin_command(bit, layer, x, height))

    # South: the clock first, just east of the keep-out, then resets and
    # scan, all west of the lane stack.
    slots = edge_slots(tracks, args.north_layers, "x", keepout[2] + 1.0,
                       lane_west - 2.0, args.spacing)
    for bit, (x, layer) in spread(groups["south"], slots):
        lines.append(pin_command(bit, layer, x, 0.0))

    # East: each port level with the lane pin that it joins.
    lane = read_lef_macros([args.lane_lef])[args.lane_master]
    lane_y = {int(index): y for index, y in geometry["lane_y"].items()}
    maps = [(re.compile(rule.split("=")[0]), rule.split("=")[1])
            for rule in args.east_map]
    used = set()
    for bit in groups["east"]:
        for pattern, pin_form in maps:
            match = pattern.fullmatch(bit)
            if match:
                break
        else:
            sys.exit(f"pins: {bit} maps to no lane pin")
        index = int(match.group(1))
        pin = pattern.sub(pin_form, bit)
        boxes = lane.pins.get(pin)
        if not boxes:
            sys.exit(f"pins: lane has no pin {pin} for {bit}")
        y_lane = (boxes[0][1] + boxes[0][3]) / 2
        target = lane_y[index] + y_lane
        layer = args.east_layers[0]
        candidates = track_positions(tracks, layer, "y", target - 1.0,
                                     target + 1.0)
        y = min((track for track in candidates if (layer, track) not in used),
                key=lambda track: abs(track - target))
        used.add((layer, y))
        lines.append(pin_command(bit, layer, width, y))
    return lines


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--die", type=float, nargs=2)
    parser.add_argument("--geometry")
    parser.add_argument("--west", nargs="+", default=[])
    parser.add_argument("--east", nargs="+", default=[])
    parser.add_argument("--north", nargs="+", default=[])
    parser.add_argument("--south", nargs="+", default=[])
    parser.add_argument("--west-layers", nargs="+", default=["M4", "M6"])
    parser.add_argument("--east-layers", nargs="+", default=["M4"])
    parser.add_argument("--north-layers", nargs="+", default=["M5", "M7"])
    parser.add_argument("--east-map", nargs="+", default=[])
    parser.add_argument("--lane-lef")
    parser.add_argument("--lane-master", default="gpe_lane")
    parser.add_argument("--spacing", type=int, default=1)
    parser.add_argument("--edge-margin", type=float, default=0.3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, _ = read_netlist(args.netlist, args.top)
    tracks = read_tracks(args.tracks)
    if args.level == "lane":
        lines = plan_lane(args, ports, tracks)
    else:
        lines = plan_top(args, ports, tracks)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
