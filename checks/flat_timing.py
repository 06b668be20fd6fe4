#!/usr/bin/env python3
# ==========================================================================
# flat_timing.py    Flat setup and hold of the top with its lanes
# ==========================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))

from manifest import sha256  # noqa: E402

SCRIPT = Path(__file__).with_name("flat_timing.tcl")

# --------------------------------------------------------------------------
# Kit libraries
# --------------------------------------------------------------------------

VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
VT_ORDER = ["RVT", "LVT", "SLVT"]

# Views are named by their dates, as the flow names them, because the kit
# holds a later SIMPLE RVT FF view beside the one that the flow reads.
LIB_GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
              "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}
STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


class CheckError(Exception):
    pass


def read_netlist(path):
    module = None
    masters = {}
    with open(path) as source:
        for line in source:
            if line.startswith("module "):
                if module is not None:
                    raise CheckError(f"{path} holds more than one module")
                module = line.split()[1].split("(")[0]
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters.setdefault(match.group(1), []).append(match.group(2))
    if module is None or not masters:
        raise CheckError(f"{path} holds no module with cells")
    return module, masters


def corner_libraries(lib_dir, corner, masters, patched_dir):
    vts = {VT_OF_SUFFIX[STD_CELL.search(name).group(1)] for name in masters if STD_CELL.search(name)}
    libraries = []
    for vt in (vt for vt in VT_ORDER if vt in vts):
        for group, ending in LIB_GROUPS.items():
            library = lib_dir / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{ending}"
            if not library.is_file():
                raise CheckError(f"missing input: {library}")
            if group == "SEQ":
                library = ungated_copy(library, patched_dir / library.name)
            libraries.append(library)
    for name in sorted(name for name in masters if not STD_CELL.search(name)):
        library = lib_dir / f"{name}.lib"
        if not library.is_file():
            raise CheckError(f"no Liberty view of {name} at {library}")
        libraries.append(library)
    return libraries


# The timer passes no rising edge through a clock gate whose ENA or SE is
# held high, because of the when condition on its CLK to GCLK arcs, and the
# registers behind it go untimed. A copy of each SEQ library without that
# condition is read instead, in both modes.
def ungated_copy(source, target):
    if target.is_file():
        return target
    cell = pin = group = None
    kept = []
    with open(source) as lines:
        for line in lines:
            words = line.split("(", 1)
            head = words[0].strip()
            if head in ("cell", "pin", "timing", "internal_power") and len(words) > 1:
                name = words[1].split(")")[0].strip(' "')
                if head == "cell":
                    cell, pin, group = name, None, None
                elif head == "pin":
                    pin, group = name, None
                else:
                    group = head
            if (cell or "").startswith("ICG") and pin == "GCLK" and group == "timing" \
                    and line.strip().startswith("when"):
                continue
            kept.append(line)
    target.parent.mkdir(parents=True, exist_ok=True)
    partial = target.with_suffix(".part")
    partial.write_text("".join(kept))
    partial.rename(target)
    return target


# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

SUMMARY_KEYS = ["instances", "clocks", "unannotated", "partial", "dangling",
                "setup_wns", "setup_tns", "hold_wns", "hold_tns"]


def read_summary(path):
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("\t")
        try:
            values[key] = float(value)
        except ValueError:
            raise CheckError(f"{path}: {key} is not a number ({value!r})")
    missing = [key for key in SUMMARY_KEYS if key not in values]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)}")
    return values


def read_paths(path):
    paths = []
    current = {}
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1]}
        elif line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split()[2]
        elif re.search(r"slack \((MET|VIOLATED)\)", line):
            if set(current) != {"start", "end", "group"}:
                raise CheckError(f"{path}: slack without its start, end and group")
            current["slack"] = float(line.split()[0])
            paths.append(current)
            current = {}
    if not paths:
        raise CheckError(f"{path}: no path with a slack")
    return sorted(paths, key=lambda found: found["slack"])


# --------------------------------------------------------------------------
# One mode and corner
# --------------------------------------------------------------------------

def flat_environment(inputs, corner, sdc):
    """Environment of a timer session that sources flat_load.tcl."""
    env = dict(os.environ)
    env.update({
        "FLAT_LIBS": " ".join(str(lib) for lib in inputs["libraries"][corner]),
        "FLAT_LANE_NETLIST": str(inputs["lane_netlist"]),
        "FLAT_TOP_NETLIST": str(inputs["top_netlist"]),
        "FLAT_TOP": inputs["top"],
        "FLAT_TOP_SPEF": str(inputs["top_spef"][corner]),
        "FLAT_LANE_SPEF": str(inputs["lane_spef"][corner]),
        "FLAT_INSTANCES": " ".join(inputs["instances"]),
        "FLAT_SDC": " ".join(str(path) for path in sdc),
    })
    return env


def run_one(args, mode, corner, inputs):
    folder = args.out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("summary.tsv", "setup.rpt", "hold.rpt", "annotation.rpt"):
        (folder / stale).unlink(missing_ok=True)

    env = flat_environment(inputs, corner, inputs["sdc"][mode])
    env["FLAT_OUT"] = str(folder)
    command = shlex.split(args.run) + [str(SCRIPT)]
    start = time.time()
    with open(folder / "log.txt", "w") as log:
        status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    result = {"mode": mode, "corner": corner, "seconds": time.time() - start, "faults": []}
    if status != 0:
        result["faults"].append(f"timer exit {status}, log in {folder / 'log.txt'}")
        return result

    try:
        summary = read_summary(folder / "summary.tsv")
        setup = read_paths(folder / "setup.rpt")
        hold = read_paths(folder / "hold.rpt")
    except (CheckError, OSError) as error:
        result["faults"].append(f"unparsed report: {error}")
        return result
    result.update(summary=summary, setup=setup, hold=hold)

    # The printed worst path must agree with the timer's own worst slack.
    for side, paths in (("setup", setup), ("hold", hold)):
        if abs(paths[0]["slack"] - summary[f"{side}_wns"]) > 0.1:
            result["faults"].append(f"unparsed report: {side} path slack {paths[0]['slack']} "
                                    f"against worst slack {summary[f'{side}_wns']:.1f}")
        if summary[f"{side}_wns"] < 0:
            result["faults"].append(f"negative {side} slack {summary[f'{side}_wns']:.1f} ps")
    for kind in ("unannotated", "partial"):
        if summary[kind] > 0:
            result["faults"].append(f"{int(summary[kind])} {kind} drivers with loads")
    return result


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def judged_layout(run):
    """Fails unless the sign-off run judged the layout that the build now holds."""
    report = run / "report.json"
    if not report.is_file():
        raise CheckError(f"missing input: {report}")
    inputs = json.loads(report.read_text()).get("inputs") or {}
    layout = [name for name in inputs if name.endswith((".def", ".gds"))]
    if not layout:
        raise CheckError(f"{report} names no DEF or GDS among its inputs")
    for name in layout:
        path = Path(name)
        if not path.is_file():
            raise CheckError(f"{report} judged {name}, which the build no longer holds")
        if sha256(path) != inputs[name]:
            raise CheckError(f"{report} judged another {name} than the build now holds")


def gather(args):
    judged_layout(args.top_run)
    judged_layout(args.lane_run)
    missing = []

    def need(path):
        path = Path(path)
        if not path.is_file():
            missing.append(str(path))
        return path

    inputs = {
        "top_netlist": need(args.top_run / "layout" / "final.v"),
        "lane_netlist": need(args.lane_run / "layout" / "final.v"),
        "top_spef": {corner: need(args.top_run / "parasitics" / f"{corner}.spef") for corner in args.corners},
        "lane_spef": {corner: need(args.lane_run / "parasitics" / f"{corner}.spef") for corner in args.corners},
        "sdc": {mode: [need(args.sdc_dir / f"{args.top}.{mode}.sdc")]
                + [need(extra) for extra in args.extra_sdc] for mode in args.modes},
    }
    if not args.lib_dir.is_dir():
        missing.append(str(args.lib_dir))
    if missing:
        raise CheckError("missing input: " + ", ".join(missing))

    top, top_masters = read_netlist(inputs["top_netlist"])
    lane, lane_masters = read_netlist(inputs["lane_netlist"])
    if top != args.top:
        raise CheckError(f"{inputs['top_netlist']} holds {top}, not {args.top}")
    instances = sorted(top_masters.pop(lane, []))
    if len(instances) != args.lanes:
        raise CheckError(f"{top} holds {len(instances)} instances of {lane}, not {args.lanes}")
    inputs.update(top=top, lane=lane, instances=instances)

    masters = set(top_masters) | set(lane_masters)
    inputs["libraries"] = {corner: corner_libraries(args.lib_dir, corner, masters, args.out / "liberty")
                           for corner in args.corners}
    return inputs


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def path_line(found):
    return f"{found['slack']:8.1f}  {found['group']:<12} {found['start']} -> {found['end']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-run", type=Path, required=True, help="sign-off folder of the top")
    parser.add_argument("--lane-run", type=Path, required=True, help="sign-off folder of the lane")
    parser.add_argument("--top", default="vinca_gpe")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--sdc-dir", type=Path, default=Path("constraints"))
    parser.add_argument("--extra-sdc", type=Path, nargs="*", default=[],
                        help="read after each mode's SDC")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--lib-dir", type=Path, required=True)
    parser.add_argument("--run", required=True, help="timer command, to which the script is added")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)

    start = time.time()
    try:
        inputs = gather(args)
    except CheckError as error:
        print(f"flat timing: FAIL, {error}")
        return 1
    print(f"flat timing: {inputs['top']} with {inputs['lane']} under {' '.join(inputs['instances'])}")
    print(f"  top  {inputs['top_netlist']}")
    print(f"  lane {inputs['lane_netlist']}")

    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(runs)))) as pool:
        results = list(pool.map(lambda run: run_one(args, *run, inputs), runs))

    # ----------------------------------------------------------------------
    # Table and worst paths
    # ----------------------------------------------------------------------

    print()
    print(f"{'mode':<6} {'corner':<6} {'setup ps':>9} {'TNS ps':>10} {'hold ps':>9} {'TNS ps':>10} "
          f"{'unannot.':>8} {'dangling':>8} {'time s':>7}  verdict")
    rows = []
    for result in results:
        summary = result.get("summary")
        if summary:
            figures = (f"{summary['setup_wns']:9.1f} {summary['setup_tns']:10.1f} "
                       f"{summary['hold_wns']:9.1f} {summary['hold_tns']:10.1f} "
                       f"{int(summary['unannotated'] + summary['partial']):8d} {int(summary['dangling']):8d}")
        else:
            figures = f"{'-':>9} {'-':>10} {'-':>9} {'-':>10} {'-':>8} {'-':>8}"
        verdict = "FAIL" if result["faults"] else "PASS"
        print(f"{result['mode']:<6} {result['corner']:<6} {figures} {result['seconds']:7.0f}  {verdict}")
        rows.append("\t".join([result["mode"], result["corner"], verdict] + figures.split()))

    for result in results:
        if "setup" not in result:
            continue
        print()
        print(f"{result['mode']} {result['corner']}, worst setup paths:")
        for found in result["setup"][:3]:
            print("  " + path_line(found))
        print(f"{result['mode']} {result['corner']}, worst hold paths:")
        for found in result["hold"][:3]:
            print("  " + path_line(found))

    (args.out / "results.tsv").write_text(
        "mode\tcorner\tverdict\tsetup_wns\tsetup_tns\thold_wns\thold_tns\tunannotated\tdangling\n"
        + "\n".join(rows) + "\n")

    faults = [(result["mode"], result["corner"], fault) for result in results for fault in result["faults"]]
    print()
    for mode, corner, fault in faults:
        print(f"FAIL {mode} {corner}: {fault}")
    print(f"flat timing: {'FAIL' if faults else 'PASS'}, {len(runs)} runs in {time.time() - start:.0f} s, "
          f"reports in {args.out}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
