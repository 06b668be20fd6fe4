#!/usr/bin/env python3
# ==========================================================================
# view_check.py    Port slack of the top's views against flat timing
# ==========================================================================

import argparse
import math
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# --------------------------------------------------------------------------
# Port groups
# --------------------------------------------------------------------------

# Ports are judged by group, in the SDC's order. Clock ports, clk_cfg_out
# and scan_en carry no budget of their own.
GROUPS = [
    ("gate inputs",   r"gate_valid|gate_data\[\d+\]"),
    ("gate_ready",    r"gate_ready"),
    ("axi inputs",    r"axi_(awvalid|awaddr\[\d+\]|wvalid|wdata\[\d+\]|wstrb\[\d+\]|bready|arvalid|araddr\[\d+\]|rready)"),
    ("axi outputs",   r"axi_(awready|wready|bvalid|bresp\[\d+\]|arready|rvalid|rdata\[\d+\]|rresp\[\d+\])"),
    ("pulse_ready",   r"pulse\d+_ready"),
    ("pulse outputs", r"pulse\d+_(valid|data\[\d+\])"),
    ("scan_in",       r"scan_in\[\d+\]"),
    ("scan_out",      r"scan_out\[\d+\]"),
    ("resets",        r"rst_\w+_n"),
]
UNJUDGED = r"clk_\w+|scan_en"

# A Liberty model has no pin for a clock generated inside the block, so
# the view holds no check at the AXI inputs and launches the AXI outputs
# and the last scan chain from clk_core. The reset bound ignores clock
# latency, which the view's check arcs hold inside, so it reads hundreds
# of ps optimistic there. These groups are listed, not judged, and must
# be timed on the netlist and SPEF.
NOT_IN_VIEW = {"axi inputs", "axi outputs", "scan on clk_cfg", "resets"}


def group_of(port, cfg_chain):
    if re.fullmatch(UNJUDGED, port):
        return None
    if port in (f"scan_in[{cfg_chain}]", f"scan_out[{cfg_chain}]"):
        return "scan on clk_cfg"
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    raise CheckError(f"port {port} is in no group")


# --------------------------------------------------------------------------
# Wrapper and its constraints
# --------------------------------------------------------------------------

def read_ports(netlist, top):
    text = Path(netlist).read_text()
    match = re.search(rf"^module {re.escape(top)}\b.*?;(.*?)^\s*(wire|\w+ \w+ \()", text, re.S | re.M)
    if not match:
        raise CheckError(f"no module {top} in {netlist}")
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);", match.group(1), re.M)
    if not ports:
        raise CheckError(f"no ports in module {top} of {netlist}")
    return ports


def write_wrapper(netlist, top, path):
    ports = read_ports(netlist, top)
    lines = [f"// Wrapper around the timing view of {top}, written by view_check.py",
             f"module {top}_wrapper ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  {top} u_top (\n    {connections});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def read_clocks(path):
    rows = read_table(path)
    if not rows:
        raise CheckError(f"no clocks in {path}")
    return rows


def commands(text):
    joined = []
    for line in text.splitlines():
        if joined and joined[-1].endswith("\\"):
            joined[-1] = joined[-1][:-1] + " " + line.strip()
        else:
            joined.append(line)
    return joined


# The SDC's clocks and port budgets, with each budget on a virtual clock
# <clock>_ports whose source latency is that of the flat session's
# reference register. Generated clocks have no pin in the wrapper and
# become virtual clocks. The view's arcs are written without the SDC's
# derates, which therefore stay, but for the SRAMs' own, which name cells
# that are inside the view.
def write_view_sdc(mode_sdc, clocks, path):
    lines = ["# View constraints, written by view_check.py from " + Path(mode_sdc).name, ""]
    for clock in clocks:
        name = clock["clock"]
        wave = f"{{{clock['rise']} {clock['fall']}}}"
        if clock["generated"] == "1":
            lines.append(f"create_clock -name {name} -period {clock['period']} -waveform {wave}")
        lines.append(f"create_clock -name {name}_ports -period {clock['period']} -waveform {wave}")
        for side in ("early", "late"):
            lines.append(f"set_clock_latency -source -{side} {clock[side]} [get_clocks {name}_ports]")
    lines.append("")
    helper = False
    for line in commands(Path(mode_sdc).read_text()):
        word = line.split()[0] if line.split() else ""
        if word == "create_generated_clock" or "sram_cells" in line:
            continue
        if word == "source" and line.rstrip().endswith("sdc.tcl"):
            lines.append("proc at_mean_arrival {clock} { list -clock ${clock}_ports }")
            helper = True
            continue
        line = re.sub(r"\[get_clocks (\S+?)\]", r"[get_clocks [list \1 [string cat \1 _ports]]]", line)
        lines.append(line)
    if not helper:
        raise CheckError(f"{mode_sdc} sources no clock arrival helper")
    Path(path).write_text("\n".join(lines) + "\n")


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing input: {path}")
    lines = path.read_text().splitlines()
    if len(lines) < 2:
        raise CheckError(f"empty table: {path}")
    head = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != len(head):
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        rows.append(dict(zip(head, words)))
    return rows


def slack(text):
    value = float(text)
    return None if math.isinf(value) or abs(value) > 1e20 else value


def worst_by_group(path):
    rows = read_table(path)
    chains = [int(row["port"][8:-1]) for row in rows if re.fullmatch(r"scan_in\[\d+\]", row["port"])]
    if not chains:
        raise CheckError(f"no scan_in ports in {path}")
    cfg_chain = max(chains)
    worst = {}
    for row in rows:
        group = group_of(row["port"], cfg_chain)
        if group is None:
            continue
        entry = worst.setdefault(group, {"setup": None, "hold": None, "ports": 0})
        entry["ports"] += 1
        for check in ("setup", "hold"):
            value = slack(row[f"{check}_ps"])
            if value is not None and (entry[check] is None or value < entry[check]):
                entry[check] = value
    return worst


def compare(args):
    failures = []
    rows = []
    for corner in args.corners:
        flat = worst_by_group(Path(args.dir) / f"flat_{corner}.tsv")
        view = worst_by_group(Path(args.dir) / f"view_{corner}.tsv")
        if set(flat) != set(view):
            raise CheckError(f"{corner}: port groups differ, flat {sorted(flat)}, view {sorted(view)}")
        for group in flat:
            for check in ("setup", "hold"):
                reference, modelled = flat[group][check], view[group][check]
                judged = group not in NOT_IN_VIEW
                if reference is None and modelled is None:
                    verdict, difference = "untimed", None
                elif reference is None or modelled is None:
                    difference = None
                    verdict = "MISSING" if judged else "not in view"
                else:
                    difference = modelled - reference
                    if not judged:
                        verdict = "not in view"
                    elif difference > args.optimism or difference < -args.pessimism:
                        verdict = "FAIL"
                    else:
                        verdict = "ok"
                if verdict in ("FAIL", "MISSING"):
                    failures.append(f"{corner} {group} {check}")
                rows.append((corner, group, check, reference, modelled, difference, verdict))

    if args.table:
        lines = ["corner\tgroup\tcheck\tflat_ps\tview_ps\tdiff_ps\tverdict"]
        lines += ["\t".join(number(value) if index in (3, 4, 5) else value
                            for index, value in enumerate(row)) for row in rows]
        Path(args.table).write_text("\n".join(lines) + "\n")

    name = f"view check {args.top}" if args.top else "view check"
    print(f"{name}: port slack of the top's views against flat timing, "
          f"view within {args.optimism:g} ps over and {args.pessimism:g} ps under")
    print(f"{'corner':<8} {'group':<16} {'check':<6} {'flat':>8} {'view':>8} {'diff':>7}  verdict")
    for corner, group, check, reference, modelled, difference, verdict in rows:
        print(f"{corner:<8} {group:<16} {check:<6} {number(reference):>8} {number(modelled):>8} "
              f"{number(difference):>7}  {verdict}")
    if failures:
        print(f"{name}: FAIL, {len(failures)} over the bound or missing: {', '.join(failures)}")
        return 1
    print(f"{name}: PASS")
    return 0


def number(value):
    return "-" if value is None else f"{value:.1f}"


# --------------------------------------------------------------------------
# Summary over the tops
# --------------------------------------------------------------------------

# A top passes only where its report ends in PASS and its table agrees.
# A top without a report or table was not checked to the end and fails.
def summary(args):
    print("view check summary: worst difference of view minus flat timing among the judged "
          "groups, in ps, of each top")
    print(f"{'top':<16} {'verdict':<8} {'judged':>6} {'failed':>6}  {'worst under':<34} worst over")
    failed = []
    for top in args.tops:
        folder = Path(args.dir) / top
        report = folder / "report.txt"
        lines = report.read_text().splitlines() if report.is_file() else []
        verdict = lines[-1] if lines else f"missing input: {report}"
        rows = []
        if lines:
            try:
                rows = read_table(folder / "groups.tsv")
            except CheckError as error:
                if verdict.endswith(": PASS"):
                    verdict = str(error)
        judged = [row for row in rows if row["verdict"] in ("ok", "FAIL", "MISSING")]
        misses = [row for row in judged if row["verdict"] != "ok"]
        timed = [row for row in judged if row["diff_ps"] != "-"]

        def place(row):
            return f"{float(row['diff_ps']):+.1f} {row['corner']} {row['group']} {row['check']}"

        if timed:
            under = place(min(timed, key=lambda row: float(row["diff_ps"])))
            over = place(max(timed, key=lambda row: float(row["diff_ps"])))
        else:
            under = over = "-"
        passed = bool(judged) and not misses and verdict.endswith(": PASS")
        if not passed:
            failed.append(top)
        print(f"{top:<16} {'PASS' if passed else 'FAIL':<8} {len(judged):>6} {len(misses):>6}  "
              f"{under:<34} {over}")
        for row in misses:
            where = place(row) if row["diff_ps"] != "-" else f"{row['corner']} {row['group']} {row['check']}"
            print(f"    {row['verdict']}: {where}")
        if not rows:
            print(f"    {verdict}")
    if failed:
        print(f"view check summary: FAIL, {len(failed)} of {len(args.tops)} tops: {', '.join(failed)}")
        return 1
    print(f"view check summary: PASS, {len(args.tops)} tops")
    return 0


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    actions = parser.add_subparsers(dest="action", required=True)

    wrapper = actions.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--sdc", required=True)
    wrapper.add_argument("--clocks", required=True)
    wrapper.add_argument("--out-verilog", required=True)
    wrapper.add_argument("--out-sdc", required=True)

    check = actions.add_parser("compare")
    check.add_argument("--dir", required=True)
    check.add_argument("--corners", nargs="+", required=True)
    check.add_argument("--optimism", type=float, required=True, help="ps the view may read better")
    check.add_argument("--pessimism", type=float, required=True, help="ps the view may read worse")
    check.add_argument("--top", help="name of the top in the report")
    check.add_argument("--table", help="the groups' figures as a table")

    overview = actions.add_parser("summary")
    overview.add_argument("--dir", required=True, help="folder with one folder a top")
    overview.add_argument("--tops", nargs="+", required=True)

    args = parser.parse_args()
    try:
        if args.action == "wrapper":
            write_wrapper(args.netlist, args.top, args.out_verilog)
            write_view_sdc(args.sdc, read_clocks(args.clocks), args.out_sdc)
            return 0
        if args.action == "summary":
            return summary(args)
        return compare(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"view check: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
