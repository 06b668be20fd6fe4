#!/usr/bin/env python3
# ==========================================================================
# floorplan_check.py    Floorplan and scan targets of a placed level
# ==========================================================================

import argparse
import fnmatch
import re
import sys
import tomllib

from layout_files import component_box, overlap, read_def, \
    read_lef, signal_pin_side

# Starting utilization of the free core area, in percent, and the share of
# the die that the keep-out takes at the south-west corner.
STARTING_UTILIZATION = {"lane": 58.0, "top": 53.0}
UTILIZATION_TOLERANCE = 2.0
KEEPOUT_SHARE = (0.15, 0.25)
CHAIN_LIMIT = 500
CHAIN_NUMBERS = {"lane": range(0, 10), "top": range(80, 96)}

# Edges of the ports, as the specification places them.
LANE_EDGES = {
    "W": ["req_*", "frame_rdata*", "release_*", "wb_*", "credit_return",
          "pulse_dropped", "need_clock", "wg_in_reset", "clk_core",
          "clk_core_free", "rst_core_n", "scan_*"],
    "E": ["pulse_*", "clk_wg", "rst_wg_n"],
}
TOP_EDGES = {
    "W": ["gate_*"],
    "N": ["axi_*", "clk_cfg_out"],
    "E": ["pulse*", "clk_wg*", "rst_wg*"],
    "S": ["clk_core", "rst_core_n", "rst_cfg_n", "scan_*"],
}


class Findings:
    def __init__(self):
        self.faults = []
        self.notes = []

    def fail(self, text):
        self.faults.append(text)

    def note(self, text):
        self.notes.append(text)


def read_settings(path):
    """Assignments of a level's make settings, after those of the files that
    it includes, which it may override."""
    settings = {}
    with open(path) as source:
        for line in source:
            included = re.match(r"^include\s+(\S+)\s*$", line)
            if included:
                settings.update(read_settings(included.group(1)))
                continue
            match = re.match(r"^(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def edge_of(pin, die):
    distances = {"W": pin.x - die[0], "E": die[2] - pin.x,
                 "S": pin.y - die[1], "N": die[3] - pin.y}
    return min(distances, key=distances.get)


def index_of(name):
    numbers = re.findall(r"\d+", name)
    return int(numbers[-1]) if numbers else None


# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------

def core_box(layout):
    boxes = []
    for row in layout.rows:
        words = row.split()
        x, y = float(words[3]) / 1000, float(words[4]) / 1000
        count, step = int(words[7]), float(words[11]) / 1000
        boxes.append((x, y, x + count * step, y + 0.27))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def union_area(boxes):
    """Area covered by boxes that may overlap, such as the halos of the
    stacked lanes."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes
                       if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, core):
    return (max(box[0], core[0]), max(box[1], core[1]),
            min(box[2], core[2]), min(box[3], core[3]))


def utilization(layout, masters, halo, keepout):
    core = core_box(layout)
    blocked = []
    cells = 0.0
    for component in layout.components.values():
        master = masters[component.master]
        box = component_box(component, master)
        if master.kind.startswith("BLOCK"):
            grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            blocked.append(clip(grown, core))
        else:
            cells += master.width * master.height
    if keepout:
        blocked.append(clip(keepout, core))
    blocked = [box for box in blocked if box[2] > box[0] and box[3] > box[1]]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)
    return 100.0 * cells / free, free


def check_utilization(args, layout, start, masters, settings, keepout, findings):
    halo = float(settings.get("MACRO_HALO", "0"))
    target = STARTING_UTILIZATION[args.level]
    setting = float(settings["CORE_UTILIZATION"])
    if setting != target:
        findings.fail(f"CORE_UTILIZATION is {setting}, the specification "
                      f"starts at {target}")
    starting, free = utilization(start, masters, halo, keepout)
    placed, _ = utilization(layout, masters, halo, keepout)
    findings.note(f"free core area {free:.1f} um2, starting utilization "
                  f"{starting:.1f} %, placed {placed:.1f} %")
    if starting > target + UTILIZATION_TOLERANCE:
        findings.fail(f"starting utilization {starting:.1f} % is over "
                      f"{target} %")
    if starting < target - UTILIZATION_TOLERANCE:
        findings.fail(f"starting utilization {starting:.1f} % is under "
                      f"{target} % less the tolerance of "
                      f"{UTILIZATION_TOLERANCE} points")


# --------------------------------------------------------------------------
# Keep-out
# --------------------------------------------------------------------------

def check_keepout(layout, masters, signal_layers, findings):
    die = layout.die
    need = (KEEPOUT_SHARE[0] * (die[2] - die[0]), KEEPOUT_SHARE[1] * (die[3] - die[1]))
    boxes = [box for box in layout.placement_blockages
             if box[0] <= die[0] and box[1] <= die[1]]
    if not boxes:
        findings.fail("no placement blockage at the south-west corner")
        return None
    keepout = max(boxes, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
    if keepout[2] + 1e-6 < need[0] or keepout[3] + 1e-6 < need[1]:
        findings.fail(f"keep-out {keepout[2]:.2f} x {keepout[3]:.2f} um is "
                      f"smaller than {need[0]:.2f} x {need[1]:.2f} um")
    for layer in signal_layers:
        if not any(name == layer and box[0] <= keepout[0] and box[1] <= keepout[1]
                   and box[2] >= keepout[2] and box[3] >= keepout[3]
                   for name, box in layout.layer_blockages):
            findings.fail(f"keep-out is open to routing on {layer}")
    for component in layout.components.values():
        box = component_box(component, masters[component.master])
        if overlap(box, keepout):
            findings.fail(f"{component.name} lies in the keep-out")
    for pin in layout.pins.values():
        if pin.x is None or pin.use in ("POWER", "GROUND"):
            continue
        if pin.x <= keepout[2] + 1e-6 and pin.y <= keepout[3] + 1e-6:
            findings.fail(f"pin {pin.name} lies on the keep-out's edge")
    findings.note(f"keep-out {keepout[2]:.2f} x {keepout[3]:.2f} um")
    return keepout


# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

def rule_edge(name, rules):
    base = name.split("[")[0]
    for edge, patterns in rules.items():
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return edge
    return None


def check_pins(args, layout, lanes, keepout, findings):
    die = layout.die
    rules = LANE_EDGES if args.level == "lane" else TOP_EDGES
    south = []
    for pin in layout.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.x is None:
            findings.fail(f"pin {pin.name} is not placed")
            continue
        want = rule_edge(pin.name, rules)
        have = edge_of(pin, die)
        if want is None:
            findings.fail(f"pin {pin.name} has no edge in the specification")
        elif want != have:
            findings.fail(f"pin {pin.name} is on edge {have}, not {want}")
        if args.level != "top":
            continue
        if have == "W" and keepout and pin.y < keepout[3]:
            findings.fail(f"pin {pin.name} lies beside the keep-out")
        if have in ("N", "S") and lanes and pin.x > min(box[0] for box in lanes.values()):
            findings.fail(f"pin {pin.name} lies over the lanes, not the band")
        if have == "S":
            south.append(pin)
        if have == "E":
            lane = index_of(pin.name.split("[")[0])
            box = lanes.get(lane)
            if box is None or not box[1] <= pin.y <= box[3]:
                findings.fail(f"pin {pin.name} is not beside lane {lane}")
    if south and min(south, key=lambda pin: pin.x).name != "clk_core":
        findings.fail("clk_core is not the south pin next to the keep-out")


# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

def columns_face(items, masters, findings, label):
    """Two columns of macros whose pins face the channel between them."""
    xs = sorted({round(component.x, 3) for component in items})
    if len(xs) != 2:
        findings.fail(f"{label} SRAMs stand in {len(xs)} columns, not two")
        return
    for component in items:
        side = signal_pin_side(component, masters[component.master])
        want = "E" if round(component.x, 3) == xs[0] else "W"
        if side != want:
            findings.fail(f"{component.name} ({component.orient}) has its pins "
                          f"on side {side}, away from the channel")


def check_macros(layout, masters, keepout, settings, findings):
    blocks = [component for component in layout.components.values()
              if masters[component.master].kind.startswith("BLOCK")]
    lanes = {index_of(c.name): component_box(c, masters[c.master])
             for c in blocks if c.master == "gpe_lane"}
    calib = [c for c in blocks if c.master == "fakeram_256x64"]
    frame = [c for c in blocks if c.master == "fakeregfile_64x64"]
    if sorted(lanes) != list(range(8)) or len(calib) != 4 or len(frame) != 8:
        findings.fail(f"found lanes {sorted(lanes)}, {len(calib)} calibration "
                      f"and {len(frame)} frame SRAMs")
        return lanes
    for component in blocks:
        if component.status not in ("FIXED", "FIRM"):
            findings.fail(f"{component.name} is {component.status}, not fixed")
        if component.orient not in ("N", "FS") and component.master == "gpe_lane":
            findings.fail(f"{component.name} is turned ({component.orient})")

    # Lanes stacked along the east edge behind the port strip, lane 0
    # southmost.
    east = layout.die[2]
    strip = float(settings.get("EAST_STRIP", "0"))
    for index in range(8):
        box = lanes[index]
        if east - box[2] > strip + 2.0:
            findings.fail(f"lane {index} stands {east - box[2]:.2f} um from the east edge")
        if strip and east - box[2] < strip:
            findings.fail(f"lane {index} leaves {east - box[2]:.2f} um of the "
                          f"{strip:.2f} um port strip")
        if index and box[1] < lanes[index - 1][3] - 1e-6:
            findings.fail(f"lane {index} is not north of lane {index - 1}")

    # Calibration block above the keep-out; frame columns between it and the
    # lanes. Each frame SRAM is level with its lane, or, with the frames
    # above the keep-out, lanes 2k and 2k+1 share level k from the south.
    columns_face(calib, masters, findings, "calibration")
    columns_face(frame, masters, findings, "frame")
    calib_boxes = [component_box(c, masters[c.master]) for c in calib]
    if keepout and min(box[1] for box in calib_boxes) < keepout[3]:
        findings.fail("the calibration block does not stand above the keep-out")
    lane_west = min(box[0] for box in lanes.values())
    above = settings.get("FRAME_PLACE", "level") == "above"
    frame_boxes = {}
    frame_names = {}
    for component in frame:
        box = component_box(component, masters[component.master])
        index = index_of(component.name)
        frame_boxes[index] = box
        frame_names[index] = component.name
        lane = lanes[index]
        if box[2] > lane_west or box[0] < max(b[2] for b in calib_boxes):
            findings.fail(f"{component.name} is not between the calibration "
                          f"block and the lanes")
        if above:
            if keepout and box[1] < keepout[3]:
                findings.fail(f"{component.name} does not stand above the keep-out")
        elif box[3] < lane[1] or box[1] > lane[3]:
            findings.fail(f"{component.name} is not level with its lane")
    if above and sorted(frame_boxes) == list(range(8)):
        for level in range(4):
            pair = (frame_boxes[2 * level], frame_boxes[2 * level + 1])
            if abs(pair[0][1] - pair[1][1]) > 1e-6:
                findings.fail(f"{frame_names[2 * level + 1]} is not on the level "
                              f"of {frame_names[2 * level]}")
            if level and pair[0][1] <= frame_boxes[2 * level - 2][3]:
                findings.fail(f"{frame_names[2 * level]} is not north of "
                              f"{frame_names[2 * level - 2]}")
    return lanes


# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

def net_driver(layout, masters, net):
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN":
            port = layout.pins.get(pin)
            if port and port.direction == "INPUT":
                return ("port", pin)
            continue
        component = layout.components.get(inst)
        if component and masters[component.master].directions.get(pin) == "OUTPUT":
            return (inst, pin)
    return None


def pin_nets(layout):
    nets = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            nets[(inst, pin)] = net
    return nets


def clock_of(layout, masters, nets, inst, clock_map, generated):
    """Clock of a register, traced back through buffers and clock gates."""
    net = nets.get((inst, "CLK"))
    for _ in range(64):
        driver = net_driver(layout, masters, net) if net else None
        if driver is None:
            return None
        if driver[0] == "port":
            return clock_map.get(driver[1], driver[1])
        if driver[0] in generated:
            return generated[driver[0]]
        master = layout.components[driver[0]].master
        source_pin = "CLK" if master.startswith("ICG") else "A"
        net = nets.get((driver[0], source_pin))
    return None


def read_muxes(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                sys.exit(f"{path}:{number}: not FLOP, MUX and SCAN_PIN")
            rows.append(tuple(fields[:3]))
    return rows


def check_chains(args, layout, masters, settings, findings):
    nets = pin_nets(layout)
    clock_map = dict(item.split("=") for item in args.clock_map)
    generated = dict(item.split("=") for item in args.generated)
    expected = {}
    for word in settings["SCAN_CHAINS"].split():
        clock, numbers = word.split(":")
        first, _, last = numbers.partition("-")
        for number in range(int(first), int(last or first) + 1):
            expected[number] = clock
    if sorted(expected) != list(CHAIN_NUMBERS[args.level]):
        findings.fail(f"SCAN_CHAINS numbers {sorted(expected)}, not "
                      f"{list(CHAIN_NUMBERS[args.level])}")
    if int(settings["SCAN_MAX_FLOPS"]) > CHAIN_LIMIT:
        findings.fail(f"SCAN_MAX_FLOPS {settings['SCAN_MAX_FLOPS']} is over {CHAIN_LIMIT}")

    readers = {}
    for (inst, pin), net in nets.items():
        if pin == "SI":
            readers[net] = inst
    # A plain flop behind a scan multiplexer reads the multiplexer's scan input
    for flop, mux, scan_pin in args.scan_muxes:
        if (mux, scan_pin) not in nets:
            findings.fail(f"scan multiplexer {mux} of {flop} has no net on {scan_pin}")
            continue
        readers[nets[(mux, scan_pin)]] = flop
    # Repair may buffer a link, or drive it from an inverter pair that shares
    # the flop's own inverter, so a chain goes on through the buffers, hold
    # buffers and inverters on a net to the one scan input or scan output
    # behind them.
    def follow(net):
        waiting = [net]
        reached = []
        seen = set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in readers or any(inst == "PIN" and pin.startswith("scan_out")
                                     for inst, pin in layout.nets.get(net, [])):
                reached.append(net)
            for inst, pin in layout.nets.get(net, []):
                if inst != "PIN" and pin == "A" and \
                        re.match(r"(BUF|HB|INV)", layout.components[inst].master):
                    waiting.append(nets.get((inst, "Y")))
        return reached[0] if len(reached) == 1 else None

    on_chain = set()
    for number in CHAIN_NUMBERS[args.level]:
        port = f"scan_in[{number}]"
        net = follow(layout.pins[port].net) if port in layout.pins else None
        flops = []
        while net in readers and len(flops) <= 2 * CHAIN_LIMIT:
            flop = readers[net]
            flops.append(flop)
            net = follow(nets.get((flop, "QN")))
        ends = [pin for inst, pin in layout.nets.get(net, []) if inst == "PIN"]
        if f"scan_out[{number}]" not in ends:
            findings.fail(f"chain {number} does not end at scan_out[{number}]")
        clocks = {clock_of(layout, masters, nets, flop, clock_map, generated)
                  for flop in flops}
        if len(flops) > CHAIN_LIMIT:
            findings.fail(f"chain {number} holds {len(flops)} flops")
        if clocks and clocks != {expected.get(number)}:
            findings.fail(f"chain {number} runs on {sorted(map(str, clocks))}, "
                          f"not {expected.get(number)}")
        for flop in flops:
            if "sync_stage" in flop:
                findings.fail(f"synchronizer {flop} is on chain {number}")
        on_chain.update(flops)
        findings.note(f"chain {number}: {len(flops)} flops on {', '.join(map(str, clocks))}")
    scan_flops = {name for name, c in layout.components.items()
                  if c.master.startswith("SDF")}
    missing = scan_flops - on_chain
    if missing:
        findings.fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")


# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


def check_layers(layout, settings, limits, findings):
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    low, _, high = settings["ROUTING_LAYERS"].partition("-")
    if high != top_layer:
        findings.fail(f"ROUTING_LAYERS ends at {high}, the limit is {top_layer}")
    for net, layers in layout.net_layers.items():
        over = [layer for layer in layers if layer_number(layer) > layer_number(top_layer)]
        if over:
            findings.fail(f"net {net} is routed on {' '.join(sorted(over))}")
    for pin in layout.pins.values():
        limit = supply_layer if pin.use in ("POWER", "GROUND") else top_layer
        over = [layer for layer in pin.layers if layer_number(layer) > layer_number(limit)]
        if over:
            findings.fail(f"pin {pin.name} is on {' '.join(over)}")
    for net in ("VDD", "VSS"):
        layers = layout.special_layers.get(net, set())
        if supply_layer not in layers:
            findings.fail(f"{net} has no wires on {supply_layer}")
        over = [layer for layer in layers if layer_number(layer) > layer_number(supply_layer)]
        if over:
            findings.fail(f"{net} reaches {' '.join(sorted(over))}")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--clock-map", nargs="*", default=[])
    parser.add_argument("--generated", nargs="*", default=[])
    parser.add_argument("--scan-muxes", help="table of plain flops fed by a scan multiplexer: "
                                             "FLOP, MUX, SCAN_PIN, ...")
    args = parser.parse_args()
    args.scan_muxes = read_muxes(args.scan_muxes) if args.scan_muxes else []

    masters = read_lef(args.lef)
    layout = read_def(args.layout)
    start = read_def(args.start_def)
    settings = read_settings(args.settings)
    with open(args.limits, "rb") as source:
        limits = tomllib.load(source)
    findings = Findings()

    signal_layers = [f"M{number}" for number in
                     range(1, layer_number(limits["routing"]["top_layer"]) + 1)]
    keepout = None
    lanes = {}
    if args.level == "top":
        keepout = check_keepout(layout, masters, signal_layers, findings)
        lanes = check_macros(layout, masters, keepout, settings, findings)
    check_utilization(args, layout, start, masters, settings, keepout, findings)
    check_pins(args, layout, lanes, keepout, findings)
    check_chains(args, layout, masters, settings, findings)
    check_layers(layout, settings, limits, findings)

    for note in findings.notes:
        print(f"floorplan check: {note}")
    for fault in findings.faults:
        print(f"floorplan check: FAIL {fault}")
    print(f"floorplan check: {'FAIL' if findings.faults else 'PASS'}, "
          f"{len(findings.faults)} faults")
    return 1 if findings.faults else 0


if __name__ == "__main__":
    sys.exit(main())
