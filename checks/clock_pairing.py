#!/usr/bin/env python3
# ==========================================================================
# clock_pairing.py    Free against gated clock arrival per lane
# ==========================================================================

import argparse
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from flat_timing import CheckError, corner_libraries, flat_environment, read_netlist  # noqa: E402

SCRIPT = Path(__file__).with_name("clock_pairing.tcl")

# The flow's final folder names its corners, sign-off's parasitics folder
# the kit's.
FLOW_CORNER = {"SS": "slow", "TT": "typical", "FF": "fast"}
COLUMNS = ["lane", "gated_registers", "free_registers", "other_sinks",
           "gated_pin_ps", "free_pin_ps", "gated_mean_ps", "free_mean_ps"]


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def layout_files(folder, design, corners):
    if (folder / "layout" / "final.v").is_file():
        netlist = folder / "layout" / "final.v"
        spef = {corner: folder / "parasitics" / f"{corner}.spef" for corner in corners}
    else:
        netlist = folder / f"{design}.v"
        spef = {corner: folder / f"{design}.{FLOW_CORNER[corner]}.spef" for corner in corners}
    missing = [str(path) for path in [netlist, *spef.values()] if not path.is_file()]
    if missing:
        raise CheckError("missing input: " + ", ".join(missing))
    return netlist, spef


def gather(args):
    top_netlist, top_spef = layout_files(args.top, "vinca_gpe", args.corners)
    lane_netlist, lane_spef = layout_files(args.lane, "gpe_lane", args.corners)
    sdc = [args.sdc, *args.extra_sdc]
    missing = [str(path) for path in sdc if not path.is_file()]
    if missing:
        raise CheckError("missing input: " + ", ".join(missing))
    top, top_masters = read_netlist(top_netlist)
    lane, lane_masters = read_netlist(lane_netlist)
    instances = sorted(top_masters.pop(lane, []))
    if len(instances) != args.lanes:
        raise CheckError(f"{top} holds {len(instances)} instances of {lane}, not {args.lanes}")
    masters = set(top_masters) | set(lane_masters)
    libraries = {corner: corner_libraries(args.lib_dir, corner, masters, args.out / "liberty")
                 for corner in args.corners}
    return {"top": top, "instances": instances, "top_netlist": top_netlist,
            "lane_netlist": lane_netlist, "top_spef": top_spef, "lane_spef": lane_spef,
            "sdc": sdc, "libraries": libraries}


# --------------------------------------------------------------------------
# One corner
# --------------------------------------------------------------------------

def run_corner(args, corner, inputs):
    table = args.out / f"{corner}.tsv"
    log = args.out / f"{corner}.log"
    table.unlink(missing_ok=True)
    env = flat_environment(inputs, corner, inputs["sdc"])
    env["PAIR_OUT"] = str(table)
    with open(log, "w") as output:
        try:
            status = subprocess.run(shlex.split(args.run) + [str(SCRIPT)], env=env, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{corner}: timer ran past {args.timeout} s, log in {log}")
    if status != 0 or not table.is_file():
        raise CheckError(f"{corner}: timer exit {status}, log in {log}")

    rows = {}
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise CheckError(f"{table}: unexpected header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise CheckError(f"{table}: unparsed line {line!r}")
        try:
            row = {key: float(value) for key, value in zip(COLUMNS[1:], fields[1:])}
        except ValueError:
            raise CheckError(f"{table}: unparsed line {line!r}")
        rows[fields[0]] = row
    if sorted(rows) != inputs["instances"]:
        raise CheckError(f"{table}: lanes {sorted(rows)}, not {inputs['instances']}")
    return rows


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="final or sign-off folder of the top")
    parser.add_argument("--lane", type=Path, required=True, help="final or sign-off folder of the lane")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--sdc", type=Path, default=Path("constraints/vinca_gpe.func.sdc"))
    parser.add_argument("--extra-sdc", type=Path, nargs="*", default=[Path("constraints/vinca_gpe.flat.sdc")])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--bound", type=float, default=8.0, help="largest offset, ps")
    parser.add_argument("--lib-dir", type=Path, required=True)
    parser.add_argument("--run", required=True, help="timer command, to which the script is added")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)

    start = time.time()
    try:
        inputs = gather(args)
        with ThreadPoolExecutor(max_workers=len(args.corners)) as pool:
            tables = dict(zip(args.corners, pool.map(lambda corner: run_corner(args, corner, inputs),
                                                      args.corners)))
    except CheckError as error:
        print(f"clock pairing: FAIL, {error}")
        return 1

    print(f"clock pairing: {inputs['top_netlist']} with {inputs['lane_netlist']}")
    print("offset = free registers' mean late arrival minus gated registers', "
          "pin = same at the lane's port loads, ps")
    print()
    header = f"{'lane':<8} {'gated':>6} {'free':>5}"
    for corner in args.corners:
        header += f" {corner + ' pin':>9} {corner + ' offset':>10}"
    print(header + "  verdict")
    faults = []
    summary = []
    for lane in inputs["instances"]:
        first = tables[args.corners[0]][lane]
        line = f"{lane:<8} {int(first['gated_registers']):6d} {int(first['free_registers']):5d}"
        verdict = "PASS"
        for corner in args.corners:
            row = tables[corner][lane]
            if row["other_sinks"]:
                verdict = "FAIL"
                faults.append(f"{lane} {corner}: {int(row['other_sinks'])} tree sinks that are not registers")
            pin = row["free_pin_ps"] - row["gated_pin_ps"]
            offset = row["free_mean_ps"] - row["gated_mean_ps"]
            line += f" {pin:+9.1f} {offset:+10.1f}"
            summary.append(f"{lane}\t{corner}\t{pin:.2f}\t{offset:.2f}")
            if abs(offset) > args.bound:
                verdict = "FAIL"
                faults.append(f"{lane} {corner}: offset {offset:+.1f} ps beyond {args.bound:.1f} ps")
        print(f"{line}  {verdict}")

    (args.out / "offsets.tsv").write_text("lane\tcorner\tpin_ps\toffset_ps\n" + "\n".join(summary) + "\n")
    print()
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"clock pairing: {'FAIL' if faults else 'PASS'}, bound {args.bound:.1f} ps, "
          f"{len(args.corners)} corners in {time.time() - start:.0f} s, tables in {args.out}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
