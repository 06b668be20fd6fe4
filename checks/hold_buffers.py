#!/usr/bin/env python3
# ==========================================================================
# hold_buffers.py    Hold buffers of a level by stage and endpoint class
# ==========================================================================

import argparse
import dataclasses
import fnmatch
import re
import sys

from floorplan_check import read_settings, utilization
from layout_files import read_def, read_lef

# Timing repair names each hold buffer that it inserts hold<N>
HOLD_NAME = re.compile(r"hold\d+")

# Classes in order of precedence. A buffer whose loads reach several classes
# is counted in the first of them, the one whose pins need the most hold.
CLASSES = [
    ("calib",        "calibration SRAM inputs"),
    ("frame_data",   "frame SRAM data and mask"),
    ("frame_access", "frame SRAM address and enables"),
    ("lane",         "lane partition pins"),
    ("scan",         "scan paths"),
    ("other",        "other"),
]

CALIB_MASTER = "fakeram_256x64"
FRAME_MASTER = "fakeregfile_64x64"
LANE_MASTER = "gpe_lane"
FRAME_DATA_PINS = ("wdata_in", "wmask_in")
FRAME_ACCESS_PINS = ("raddr_in", "waddr_in", "ren_in", "wen_in")
SCAN_PORTS = ("scan_out",)
BUFFER_MASTERS = ("BUF*", "HB*")


class Unclassified(Exception):
    pass


@dataclasses.dataclass
class Netlist:
    layout: object
    masters: dict
    loads: dict
    output_net: dict


def pin_base(pin):
    return pin.split("[")[0]


def is_register(master):
    return "CLK" in master.directions


# --------------------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------------------

def connect(layout, masters):
    loads = {}
    output_net = {}
    for net, connections in layout.nets.items():
        loads[net] = []
        for inst, pin in connections:
            if inst == "PIN":
                if layout.pins[pin].direction != "INPUT":
                    loads[net].append((inst, pin))
                continue
            component = layout.components.get(inst)
            if component is None or component.master not in masters:
                raise Unclassified(f"net {net} reaches {inst}, which has no master in the LEF files")
            direction = masters[component.master].directions.get(pin)
            if direction is None:
                raise Unclassified(f"{component.master} has no pin {pin} in the LEF files")
            if direction == "OUTPUT":
                output_net[(inst, pin)] = net
            else:
                loads[net].append((inst, pin))
    return Netlist(layout, masters, loads, output_net)


def endpoints(netlist, net, cache):
    """Register, block and port pins that a net reaches through
    combinational cells."""
    if net in cache:
        return cache[net]
    stack = [(net, iter(netlist.loads.get(net, [])))]
    order = []
    seen = {net}
    while stack:
        current, pending = stack[-1]
        load = next(pending, None)
        if load is None:
            stack.pop()
            order.append(current)
            continue
        inst, pin = load
        if inst == "PIN":
            continue
        master = netlist.masters[netlist.layout.components[inst].master]
        if master.kind.startswith("BLOCK") or is_register(master):
            continue
        for out_pin, direction in master.directions.items():
            following = netlist.output_net.get((inst, out_pin))
            if (direction == "OUTPUT" and following and following not in seen
                    and following not in cache):
                seen.add(following)
                stack.append((following, iter(netlist.loads.get(following, []))))

    # Nets are finished in post-order, so each one's successors are cached
    for current in order:
        found = set()
        for inst, pin in netlist.loads.get(current, []):
            if inst == "PIN":
                found.add((inst, pin))
                continue
            master = netlist.masters[netlist.layout.components[inst].master]
            if master.kind.startswith("BLOCK") or is_register(master):
                found.add((inst, pin))
                continue
            for out_pin, direction in master.directions.items():
                following = netlist.output_net.get((inst, out_pin))
                if direction == "OUTPUT" and following:
                    found |= cache.get(following, set())
        cache[current] = frozenset(found)
    return cache[net]


def endpoint_class(netlist, end):
    inst, pin = end
    base = pin_base(pin)
    if inst == "PIN":
        return "scan" if base in SCAN_PORTS else "other"
    master_name = netlist.layout.components[inst].master
    master = netlist.masters[master_name]
    if master_name == CALIB_MASTER:
        return "calib"
    if master_name == FRAME_MASTER:
        if base in FRAME_DATA_PINS:
            return "frame_data"
        if base in FRAME_ACCESS_PINS:
            return "frame_access"
    elif master_name == LANE_MASTER:
        if base == "scan_in":
            return "scan"
        if not base.startswith("clk"):
            return "lane"
    elif is_register(master):
        if pin == "SI":
            return "scan"
        if pin in ("D", "ENA"):
            return "other"
    raise Unclassified(f"no class for a hold buffer ending at {inst}/{pin} ({master_name})")


# --------------------------------------------------------------------------
# Hold buffers
# --------------------------------------------------------------------------

def hold_names(layout):
    return {name for name in layout.components if HOLD_NAME.fullmatch(name)}


def recorded_names(path):
    """Cells listed in a stage's hold repair record, one 'NAME<tab>MASTER' a line."""
    names = set()
    with open(path) as record:
        for number, line in enumerate(record, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0] or not fields[1]:
                raise Unclassified(f"{path}:{number}: not NAME<tab>MASTER")
            names.add(fields[0])
    return names


def classify(netlist, names, any_master=False):
    cache = {}
    rows = {}
    for name in sorted(names):
        master_name = netlist.layout.components[name].master
        if not any_master and not any(fnmatch.fnmatchcase(master_name, pattern)
                                      for pattern in BUFFER_MASTERS):
            raise Unclassified(f"{name} is a {master_name}, not a buffer")
        master = netlist.masters[master_name]
        outputs = [pin for pin, direction in master.directions.items() if direction == "OUTPUT"]
        net = netlist.output_net.get((name, outputs[0])) if outputs else None
        if net is None:
            raise Unclassified(f"{name} drives no net")
        ends = endpoints(netlist, net, cache)
        if not ends:
            raise Unclassified(f"{name} reaches no register, block or port")
        found = {endpoint_class(netlist, end) for end in ends}
        first = next(key for key, _ in CLASSES if key in found)
        rows[name] = (first, len(found) > 1, master.width * master.height)
    return rows


def stage_of(name, stages):
    for stage, names in stages:
        if name in names:
            return stage
    raise Unclassified(f"{name} is in none of the stage layouts given")


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def report(rows, stage_names, free, placed, out):
    columns = stage_names
    lines = []
    header = (f"{'class':<32}" + "".join(f"{stage:>14}" for stage in columns)
              + f"{'total':>9}{'several':>9}{'area um2':>11}{'util pts':>10}")
    lines.append(header)
    tsv = ["class\t" + "\t".join(columns) + "\ttotal\tseveral_classes\tarea_um2\tutilization_pts"]
    for key, title in CLASSES + [("all", "all hold buffers")]:
        chosen = [row for row in rows.values() if key in ("all", row[0])]
        counts = {stage: sum(1 for row in chosen if row[3] == stage) for stage in columns}
        area = sum(row[2] for row in chosen)
        several = sum(1 for row in chosen if row[1])
        share = 100.0 * area / free
        lines.append(f"{title:<32}" + "".join(f"{counts[stage]:>14}" for stage in columns)
                     + f"{len(chosen):>9}{several:>9}{area:>11.1f}{share:>10.2f}")
        tsv.append(f"{key}\t" + "\t".join(str(counts[stage]) for stage in columns)
                   + f"\t{len(chosen)}\t{several}\t{area:.2f}\t{share:.3f}")
    total_area = sum(row[2] for row in rows.values())
    lines.append(f"free core area {free:.1f} um2, placed utilization {placed:.2f} %, "
                 f"{placed - 100.0 * total_area / free:.2f} % without hold buffers")
    for line in lines:
        print(f"hold buffers: {line}")
    if out:
        with open(out, "w") as target:
            target.write("\n".join(tsv) + "\n")


def report_total(path):
    """Count of all hold cells in the table of an earlier report."""
    with open(path) as table:
        rows = [line.rstrip("\n").split("\t") for line in table]
    if not rows or "total" not in rows[0]:
        raise Unclassified(f"{path} has no total column")
    column = rows[0].index("total")
    totals = [row[column] for row in rows[1:] if row[0] == "all" and len(row) > column]
    if len(totals) != 1 or not totals[0].isdigit():
        raise Unclassified(f"{path} has no total of all hold cells")
    return int(totals[0])


def keepout_box(layout):
    die = layout.die
    boxes = [box for box in layout.placement_blockages
             if box[0] <= die[0] and box[1] <= die[1]]
    if not boxes:
        return None
    return max(boxes, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True,
                        help="layout whose hold buffers are counted")
    parser.add_argument("--stage", nargs="+", metavar="NAME=DEF",
                        help="stage layouts in flow order; a buffer counts in the first that holds it")
    parser.add_argument("--records", nargs="+", metavar="NAME=FILE",
                        help="hold repair records in flow order, in place of --stage: every "
                             "cell that a record lists counts, whatever its name or master")
    parser.add_argument("--max", type=int, help="fail above this many hold cells")
    parser.add_argument("--same-as", metavar="TSV",
                        help="table of the level that this one changes: fail unless the count is its own")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        layout = read_def(args.layout)
        if not layout.components or not layout.nets or not layout.rows:
            raise Unclassified(f"{args.layout} has no components, nets or rows")
        if bool(args.stage) == bool(args.records):
            raise Unclassified("give either --stage or --records")
        stages = []
        for item in args.stage or args.records:
            stage, _, path = item.partition("=")
            if not path:
                raise Unclassified(f"stage {item} is not NAME=PATH")
            if args.records:
                stages.append((stage, recorded_names(path)))
                continue
            stage_layout = read_def(path)
            if not stage_layout.components:
                raise Unclassified(f"{path} has no components")
            stages.append((stage, hold_names(stage_layout)))

        netlist = connect(layout, masters)
        if args.records:
            listed = set().union(*(names for _, names in stages))
            names = {name for name in listed if name in layout.components}
        else:
            names = hold_names(layout)
        classes = classify(netlist, names, any_master=bool(args.records))
        rows = {name: (*classes[name], stage_of(name, stages)) for name in names}

        # Fill is left out, so the figure is the placed utilization
        settings = read_settings(args.settings)
        halo = float(settings.get("MACRO_HALO", "0"))
        layout.components = {name: component for name, component in layout.components.items()
                             if masters[component.master].kind != "CORE SPACER"}
        placed, free = utilization(layout, masters, halo, keepout_box(layout))
        earlier = report_total(args.same_as) if args.same_as else None
    except (Unclassified, OSError, KeyError, ValueError, IndexError) as fault:
        print(f"hold buffers: FAIL {fault}")
        return 1

    report(rows, [stage for stage, _ in stages], free, placed, args.out)
    if args.max is not None and len(rows) > args.max:
        print(f"hold buffers: FAIL {len(rows)} hold cells, over {args.max}")
        return 1
    if earlier is not None and len(rows) != earlier:
        print(f"hold buffers: FAIL {len(rows)} hold cells, {args.same_as} counts {earlier}")
        return 1
    bound = f" of at most {args.max}" if args.max is not None else ""
    if earlier is not None:
        bound += f", as in {args.same_as}"
    print(f"hold buffers: PASS, {len(rows)} classified{bound}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
