#!/usr/bin/env python3
# ==========================================================================
# floorplan.py    Outline and macro places from measured areas
# ==========================================================================

import argparse
import json
import math
import re
import sys

from design_data import read_lef_macros, read_netlist, snap_up

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054

# Block pins lie on the M4 (48 nm) and M6 (64 nm) tracks counted from the
# block's own origin, and the router reaches no pin off the top's tracks.
# A lane's origin therefore sits on both grids and an SRAM's on the M4 one.
LANE_GRID = 0.192
SRAM_GRID = 0.048
LANE_GAP  = 0.1
M5_TRACK  = (0.012, 0.048)
M7_TRACK  = (0.016, 0.064)
SCAN_TWINS = [(re.compile(r"^DFFHQNx([123])_(ASAP7_75t_\w+)$"), r"SDFHx\1_\2"),
              (re.compile(r"^DFFLQNx([123])_(ASAP7_75t_\w+)$"), r"SDFLx\1_\2")]


# --------------------------------------------------------------------------
# Areas
# --------------------------------------------------------------------------

def measure(netlist, top, macros, exclude):
    """Standard-cell area, the area that the scan swap adds, and blocks."""
    _, instances = read_netlist(netlist, top)
    cell_area = 0.0
    scan_area = 0.0
    flops = 0
    blocks = []
    for master, name in instances:
        lef = macros.get(master)
        if lef is None:
            sys.exit(f"floorplan: no LEF for {master} ({name})")
        if lef.height > ROW_HEIGHT + 1e-6:
            blocks.append((master, name))
            continue
        cell_area += lef.width * lef.height
        for pattern, twin in SCAN_TWINS:
            if pattern.match(master) and not re.search(exclude, name):
                scan = macros[pattern.sub(twin, master)]
                scan_area += (scan.width - lef.width) * lef.height
                flops += 1
    return cell_area, scan_area, flops, blocks, len(instances)


def tap_area(rows, core_width, distance, tap):
    per_row = 2 + math.ceil(core_width / (2 * distance))
    return rows * per_row * tap.width * tap.height


def write_lines(path, lines):
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# --------------------------------------------------------------------------
# Lane strip
# --------------------------------------------------------------------------

def plan_lane(args, macros):
    cell_area, scan_area, flops, _, count = measure(
        args.netlist, args.top, macros, args.scan_exclude)
    tap = macros[args.tap_cell]
    rows = args.rows
    core_height = rows * ROW_HEIGHT

    # Taps depend on the width, so the width is found by iteration.
    core_width = (cell_area + scan_area) / (args.utilization * core_height)
    for _ in range(5):
        taps = tap_area(rows, core_width, args.tap_distance, tap)
        core_width = (cell_area + scan_area + taps) / (
            args.utilization * core_height)
    core_width = snap_up(core_width, SITE_WIDTH)
    taps = tap_area(rows, core_width, args.tap_distance, tap)

    die_width = round(core_width + 2 * args.margin_x, 4)
    die_height = round(core_height + 2 * args.margin_y, 4)
    utilization = (cell_area + scan_area + taps) / (core_width * core_height)

    write_lines(args.plan, [
        f"set die_area  {{0 0 {die_width} {die_height}}}",
        f"set core_area {{{args.margin_x} {args.margin_y} "
        f"{round(args.margin_x + core_width, 4)} "
        f"{round(args.margin_y + core_height, 4)}}}",
    ])
    write_lines(args.derivation, [
        f"Outline of {args.top} from {args.netlist}",
        "",
        f"  cells in the netlist            {count:10d}",
        f"  standard-cell area              {cell_area:10.1f} um2",
        f"  scan swap of {flops:5d} flops       {scan_area:10.1f} um2",
        f"  tap and end cells               {taps:10.1f} um2",
        f"  total                           {cell_area + scan_area + taps:10.1f} um2",
        f"  starting utilization            {args.utilization * 100:10.1f} %",
        f"  rows                            {rows:10d} ({core_height:.2f} um)",
        f"  core width                      {core_width:10.3f} um",
        f"  die                             {die_width:.3f} x {die_height:.3f} um",
        f"  utilization of the core         {utilization * 100:10.1f} %",
    ])


# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------

def track_aligned(start, limit):
    """West edge of the lanes on the site grid, placed against the vertical
    tracks as in the routed outline of run flow-route-3: 6 nm past an M5
    track and 2 nm past an M7 track. At 18 nm past the M5 track the router
    left shorts and cut spacing errors between the vias of neighbouring
    lane pins just west of the edge."""
    for step in range(40, -40, -1):
        x = round(start + step * SITE_WIDTH, 4)
        if x > limit:
            continue
        m5 = round((x - M5_TRACK[0]) % M5_TRACK[1], 4)
        m7 = round((x - M7_TRACK[0]) % M7_TRACK[1], 4)
        if abs(m5 - 0.006) < 1e-4 and abs(m7 - 0.002) < 1e-4:
            return x
    sys.exit("floorplan: no lane edge on the track grid near the strip")


def instance_index(name):
    numbers = re.findall(r"(\d+)", name)
    if not numbers:
        sys.exit(f"floorplan: no index in {name}")
    return int(numbers[-1])


def plan_top(args, macros):
    cell_area, scan_area, flops, blocks, count = measure(
        args.netlist, args.top, macros, args.scan_exclude)
    lane = macros[args.lane_master]
    calib = macros[args.calib_master]
    frame = macros[args.frame_master]
    halo = args.halo
    margin = args.margin

    lanes = sorted((instance_index(name), name) for master, name in blocks
                   if master == args.lane_master)
    calibs = sorted((instance_index(name), name) for master, name in blocks
                    if master == args.calib_master)
    frames = sorted((instance_index(name), name) for master, name in blocks
                    if master == args.frame_master)
    if len(lanes) != 8 or len(calibs) != 4 or len(frames) != 8:
        sys.exit(f"floorplan: found {len(lanes)} lanes, {len(calibs)} "
                 f"calibration and {len(frames)} frame SRAMs")

    # Width of the top band, west to east: the calibration block with its
    # channel, the ordering area, two frame columns round their channel,
    # and the channel in front of the lane pins. The strip east of the
    # lanes holds the pulse ports' buffers, behind the lanes' halo.
    calib_block = 2 * calib.width + args.calib_channel
    frame_block = 2 * frame.width + args.frame_channel + args.lane_channel
    band = calib_block + args.order_width + frame_block + 2 * halo
    strip = args.east_strip

    # The height is the lane stack or half the width, whichever is larger,
    # and the width follows from the 2:1 outline.
    stack = 8 * lane.height
    height_by_lanes = stack + 2 * margin
    height_by_band = (band + strip + lane.width + 2 * margin) / args.aspect
    keepout_width_share, keepout_height_share = args.keepout
    height = max(height_by_lanes, height_by_band)
    lane_pitch = snap_up(lane.height, LANE_GRID)
    if lane_pitch - lane.height < LANE_GAP:
        lane_pitch = round(lane_pitch + LANE_GRID, 4)
    pitched_stack = 7 * lane_pitch + lane.height

    # The band also holds the top's cells at the starting utilization. With
    # the frame SRAMs above the keep-out the band is narrow enough for the
    # lane stack to set the height, so the outline is the smallest one that
    # holds the stack on its grid inside one row of margin.
    total = cell_area + scan_area
    macro_area = (4 * (calib.width + 2 * halo) * (calib.height + 2 * halo)
                  + 8 * (frame.width + 2 * halo) * (frame.height + 2 * halo))
    if args.frame_place == "above":
        height = snap_up(pitched_stack + 2 * ROW_HEIGHT, ROW_HEIGHT)
        while True:
            room = height - 2 * ROW_HEIGHT
            start = snap_up(ROW_HEIGHT + (room - pitched_stack) / 2, LANE_GRID)
            if start + pitched_stack <= height - ROW_HEIGHT + 1e-6:
                break
            height = round(height + ROW_HEIGHT, 4)
        height = max(height, snap_up(height_by_band, ROW_HEIGHT))
    else:
        for _ in range(20):
            width = args.aspect * height
            keepout = keepout_width_share * width * keepout_height_share * height
            band_width = width - 2 * margin - lane.width - strip
            free = band_width * (height - 2 * margin) - keepout - macro_area
            if total / free <= args.utilization:
                break
            height += ROW_HEIGHT
        height = snap_up(height, ROW_HEIGHT)
    width = snap_up(args.aspect * height, SITE_WIDTH)
    binding = "lane stack"
    if height > height_by_lanes + ROW_HEIGHT and args.frame_place != "above":
        binding = "band width" if height <= height_by_band + ROW_HEIGHT \
            else "top cell area"

    # The lanes stand on the track grid, so their stack is taller than eight
    # lanes. Their obstructions cover M1 to M6 up to the edge, so a gap
    # between two lanes must hold the wide-metal spacing; one more grid step
    # gives 210 nm. Rows are added at the south and north core edges until
    # the stack fits.
    margin_y = margin
    while height - 2 * margin_y < pitched_stack:
        margin_y = round(margin_y - ROW_HEIGHT, 4)
    core = (margin, margin_y, round(width - margin, 4), round(height - margin_y, 4))
    keepout_box = (0.0, 0.0, snap_up(keepout_width_share * width, SITE_WIDTH),
                   snap_up(keepout_height_share * height, ROW_HEIGHT))
    places = []

    # Lanes stacked along the east edge behind the strip, lane 0 southmost,
    # centred in height.
    lane_x = round(math.floor((core[2] - strip - lane.width) / SITE_WIDTH)
                   * SITE_WIDTH, 4)
    lane_x = track_aligned(lane_x, core[2] - lane.width - strip + 0.5)
    lane_y0 = snap_up(core[1] + (core[3] - core[1] - pitched_stack) / 2, LANE_GRID)
    lane_y = {index: round(lane_y0 + index * lane_pitch, 4) for index, _ in lanes}
    lane_centres = []
    for index, name in lanes:
        places.append((name, lane_x, lane_y[index], "R0"))
        lane_centres.append(lane_y[index] + lane.height / 2)

    # Frame columns: even lanes in the east column and odd lanes in the
    # west one, each SRAM level with its lane, pins facing the channel.
    east_x = snap_up(lane_x - args.lane_channel - frame.width, SITE_WIDTH)
    west_x = snap_up(east_x - args.frame_channel - frame.width, SITE_WIDTH)
    calib_west = snap_up(core[0] + halo, SITE_WIDTH)
    calib_east = snap_up(calib_west + calib.width + args.calib_channel,
                         SITE_WIDTH)

    # Above the keep-out the west frame column stands one halo from the
    # calibration block, back to back with it, since neither side has pins
    # there. The lane channel takes the width that this frees.
    if args.frame_place == "above":
        west_x = snap_up(calib_east + calib.width + halo, SITE_WIDTH)
        east_x = snap_up(west_x + frame.width + args.frame_channel, SITE_WIDTH)
        if lane_x - east_x - frame.width < args.lane_channel:
            sys.exit("floorplan: the lane channel is narrower than set")
    frame_y0 = snap_up(keepout_box[3] + halo, SRAM_GRID)
    frame_pitch = snap_up(frame.height + 2 * halo, SRAM_GRID)
    for index, name in frames:
        x, orient = (east_x, "R0") if index % 2 == 0 else (west_x, "MY")
        if args.frame_place == "above":
            # Lanes 2k and 2k+1 share level k of the two columns.
            y = frame_y0 + (index // 2) * frame_pitch
        else:
            y = lane_centres[index] - frame.height / 2
            y = min(max(y, core[1] + halo), core[3] - halo - frame.height)
        places.append((name, x, snap_up(y, SRAM_GRID), orient))
    frame_top = frame_y0 + 3 * frame_pitch + frame.height + halo
    if args.frame_place == "above" and frame_top > core[3] + 1e-6:
        sys.exit("floorplan: the frame columns do not fit above the keep-out")

    # Calibration block above the keep-out, west column mirrored so that
    # both columns face the shared channel.
    calib_y = snap_up(keepout_box[3] + halo, ROW_HEIGHT)
    for index, name in calibs:
        x, orient = (calib_west, "MY") if index % 2 == 0 else (calib_east, "R0")
        y = calib_y + (index // 2) * (calib.height + 2 * halo)
        places.append((name, x, snap_up(y, SRAM_GRID), orient))

    calib_top = calib_y + 2 * calib.height + 2 * halo
    if calib_top > core[3] - halo or calib_east + calib.width + halo > west_x:
        sys.exit("floorplan: the calibration block does not fit the band")

    lines = [
        f"set die_area     {{0 0 {width} {height}}}",
        f"set core_area    {{{core[0]} {core[1]} {core[2]} {core[3]}}}",
        f"set keepout_area {{{keepout_box[0]} {keepout_box[1]} "
        f"{keepout_box[2]} {keepout_box[3]}}}",
    ]
    write_lines(args.plan, lines)
    write_lines(args.macros, [
        f"place_macro -macro_name {{{name}}} -location {{{x} {y}}} "
        f"-orientation {orient} -exact" for name, x, y, orient in places])
    with open(args.geometry, "w") as out:
        json.dump(dict(die=[0.0, 0.0, width, height], core=list(core),
                       keepout=list(keepout_box), lane_west=lane_x,
                       lane_east=round(lane_x + lane.width, 4),
                       frame_channel=round((west_x + frame.width + east_x) / 2, 3),
                       calib_channel=round((calib_west + calib.width + calib_east) / 2, 3),
                       frame_place=args.frame_place,
                       lane_y=lane_y), out, indent=1)

    # Starting utilization as the floorplan check measures it: the core
    # less the lanes, the SRAMs with their halos and the keep-out, with the
    # tap cells of every row counted.
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    lane_block = (lane.width + 2 * halo) * min(pitched_stack + 2 * halo, core_height)
    keepout_core = (keepout_box[2] - core[0]) * (keepout_box[3] - core[1])
    free_core = core_width * core_height - lane_block - macro_area - keepout_core
    taps = tap_area(round(core_height / ROW_HEIGHT), core_width - lane.width,
                    args.tap_distance, macros[args.tap_cell])
    check_utilization = 100 * (total + taps) / free_core
    if args.frame_place == "above" and abs(check_utilization - 100 * args.utilization) > 2:
        sys.exit(f"floorplan: starting utilization {check_utilization:.1f} % "
                 f"is off the target {100 * args.utilization:.0f} %")
    macro_total = 4 * calib.width * calib.height + 8 * frame.width * frame.height
    strip_rows = math.floor(lane.height / ROW_HEIGHT)
    strip_row_width = core[2] - (lane_x + lane.width) - halo
    band_area = (lane_x - halo - core[0]) * (core[3] - core[1])
    write_lines(args.derivation, [
        f"Outline of {args.top} from {args.netlist}",
        "",
        f"  cells in the netlist            {count:10d}",
        f"  standard-cell area              {cell_area:10.1f} um2",
        f"  scan swap of {flops:5d} flops       {scan_area:10.1f} um2",
        f"  lane partition                  {lane.width:.3f} x {lane.height:.3f} um",
        f"  SRAMs                           {macro_total:10.1f} um2",
        f"  band needed by the SRAMs        {band:10.2f} um",
        f"  port strip east of the lanes    {strip:10.2f} um",
        f"  height by the lane stack        {height_by_lanes:10.2f} um",
        f"  height by the band              {height_by_band:10.2f} um",
        f"  die                             {width:.3f} x {height:.3f} um ({binding})",
        f"  keep-out                        {keepout_box[2]:.3f} x {keepout_box[3]:.3f} um",
        f"  band west of the lanes          {lane_x - core[0]:10.2f} um",
        f"  strip rows beside each lane     {strip_rows:10d} x {strip_row_width:.3f} um",
        f"  band area less keep-out, SRAMs  {band_area - keepout_box[2] * keepout_box[3] - macro_area:10.1f} um2",
        f"  starting utilization of it      {100 * total / (band_area - keepout_box[2] * keepout_box[3] - macro_area):10.1f} %",
        f"  frame SRAMs                     {args.frame_place}",
        f"  free core, as the check counts  {free_core:10.1f} um2",
        f"  starting utilization there      {check_utilization:10.1f} %",
    ])


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--scan-exclude", default="sync_stage")
    parser.add_argument("--tap-cell", required=True)
    parser.add_argument("--tap-distance", type=float, default=25.0)
    parser.add_argument("--rows", type=int)
    parser.add_argument("--margin-x", type=float, default=0.54)
    parser.add_argument("--margin-y", type=float, default=0.27)
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--aspect", type=float, default=2.0)
    parser.add_argument("--keepout", type=float, nargs=2, default=[0.15, 0.25])
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--calib-channel", type=float, default=12.0)
    parser.add_argument("--frame-channel", type=float, default=15.0)
    parser.add_argument("--lane-channel", type=float, default=10.0)
    parser.add_argument("--east-strip", type=float, default=0.0)
    parser.add_argument("--order-width", type=float, default=12.0)
    parser.add_argument("--frame-place", choices=["level", "above"], default="level")
    parser.add_argument("--lane-master", default="gpe_lane")
    parser.add_argument("--calib-master", default="fakeram_256x64")
    parser.add_argument("--frame-master", default="fakeregfile_64x64")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--derivation", required=True)
    parser.add_argument("--geometry")
    parser.add_argument("--macros")
    args = parser.parse_args()
    args.utilization /= 100.0

    macros = read_lef_macros(args.lef)
    if args.level == "lane":
        plan_lane(args, macros)
    else:
        plan_top(args, macros)


if __name__ == "__main__":
    main()
