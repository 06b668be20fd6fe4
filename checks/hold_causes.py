#!/usr/bin/env python3
# ==========================================================================
# hold_causes.py    Hold buffers of the top by class and cause
# ==========================================================================

import argparse
import collections
import csv
import statistics
import sys

import hold_buffers
from layout_files import read_def, read_lef

SRAM_MASTERS = (hold_buffers.CALIB_MASTER, hold_buffers.FRAME_MASTER)

CAUSES = [
    ("margin",       "flow margin alone (slack 0 to margin)"),
    ("port_mean",    "input port at the mean arrival"),
    ("sram_hold",    "SRAM hold time"),
    ("scan_across",  "scan link across clock branches"),
    ("scan_within",  "scan link within a branch"),
    ("skew_across",  "functional path across clock branches"),
    ("skew_within",  "functional path within a branch"),
    ("after_tree",   "no need at the tree stage"),
]


class Unread(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# --------------------------------------------------------------------------
# Endpoint table
# --------------------------------------------------------------------------

NUMBERS = ("capture_ps", "launch_ps", "clock_to_output_ps", "data_ps", "hold_time_ps",
           "uncertainty_ps", "crpr_ps", "slack_ps")


def read_table(path):
    rows = {}
    with open(path) as source:
        lines = [line for line in source if not line.startswith("#")]
    reader = csv.DictReader(lines, delimiter="\t")
    for row in reader:
        try:
            for key in NUMBERS:
                row[key] = float(row[key])
        except (KeyError, TypeError, ValueError) as fault:
            raise Unread(f"{path}: unreadable row {row}: {fault}")
        row["capture_branch"] = plain(row["capture_branch"])
        row["launch_branch"] = plain(row["launch_branch"])
        row["endpoint"] = plain(row["endpoint"])
        rows[row["endpoint"]] = row
    if not rows:
        raise Unread(f"{path} holds no endpoint")
    return rows


def is_scan(row):
    pin = row["endpoint"].rsplit("/", 1)[-1]
    return pin == "SI" or pin.startswith("scan_in") or row["endpoint"].startswith("scan_out")


def cause_of(row, margin):
    if row["slack_ps"] >= 0:
        return "margin"
    if row["start_master"] == "port":
        return "port_mean"
    if row["end_master"] in SRAM_MASTERS:
        return "sram_hold"
    across = row["launch_branch"] != row["capture_branch"]
    if is_scan(row):
        return "scan_across" if across else "scan_within"
    return "skew_across" if across else "skew_within"


# --------------------------------------------------------------------------
# Hold buffers and the endpoints they serve
# --------------------------------------------------------------------------

def buffer_ends(args):
    masters = read_lef(args.lef)
    layout = read_def(args.layout)
    if not layout.components or not layout.nets:
        raise Unread(f"{args.layout} has no components or nets")
    netlist = hold_buffers.connect(layout, masters)
    names = hold_buffers.hold_names(layout)
    classes = hold_buffers.classify(netlist, names)
    cache = {}
    served = {}
    for name in names:
        master = masters[layout.components[name].master]
        output = next(pin for pin, direction in master.directions.items() if direction == "OUTPUT")
        ends = hold_buffers.endpoints(netlist, netlist.output_net[(name, output)], cache)
        served[name] = [pin if inst == "PIN" else plain(f"{inst}/{pin}") for inst, pin in ends]
    return classes, served


# --------------------------------------------------------------------------
# Scan chains re-ordered by clock arrival
# --------------------------------------------------------------------------

def read_chains(path):
    previous = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("pin", "port") and len(fields) >= 4 and fields[-1].startswith("@"):
                if fields[0] == "pin" and fields[2] != "SI":
                    continue
                kind, _, source_name = fields[-1][1:].partition(":")
                target = plain(fields[1])
                previous[target] = (kind, plain(source_name))
    following = {}
    starts = []
    for target, (kind, source_name) in previous.items():
        if kind == "port":
            starts.append(target)
        elif kind == "qn":
            following[source_name] = target
    chains = []
    for start in sorted(starts):
        chain = [start]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        chains.append(chain)
    if not chains:
        raise Unread(f"{path} holds no scan chain")
    return chains


def reorder(chains, table, margin):
    """Links of each chain re-ordered latest clock first, branch by branch,
    with each launching flop's own output delay kept."""
    arrival, branch, hold, out_delay = {}, {}, {}, {}
    for row in table.values():
        inst, _, pin = row["endpoint"].rpartition("/")
        if pin == "SI":
            arrival[inst] = row["capture_ps"]
            branch[inst] = row["capture_branch"]
            hold[inst] = row["hold_time_ps"] + row["uncertainty_ps"]
            start = plain(row["startpoint"]).rpartition("/")[0]
            out_delay[start] = row["data_ps"]
    links, changes = [], []
    for chain in chains:
        flops = [flop for flop in chain if flop in arrival]
        groups = collections.defaultdict(list)
        for flop in flops:
            groups[branch[flop]].append(flop)
        order = sorted(groups, key=lambda key: -statistics.mean(arrival[f] for f in groups[key]))
        ordered = []
        for key in order:
            ordered += sorted(groups[key], key=lambda flop: -arrival[flop])
        typical = statistics.median(out_delay.values())
        for first, second in zip(ordered, ordered[1:]):
            slack = (arrival[first] + out_delay.get(first, typical)
                     - arrival[second] - hold[second])
            links.append(slack)
            if branch[first] != branch[second]:
                changes.append((branch[first], branch[second], slack))
    return links, changes


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def median(values):
    return statistics.median(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="endpoint table of the tree stage")
    parser.add_argument("--def", dest="layout", required=True, help="final layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="scan edits of the place stage")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        table = read_table(args.table)
        classes, served = buffer_ends(args)
        chains = read_chains(args.chains)
    except (Unread, hold_buffers.Unclassified, OSError, KeyError, StopIteration) as fault:
        print(f"hold causes: FAIL {fault}")
        return 1

    margin = args.margin
    short = {name: row for name, row in table.items() if row["slack_ps"] < margin}
    for row in short.values():
        row["cause"] = cause_of(row, margin)
        row["need"] = margin - row["slack_ps"]

    # Each buffer counts for the neediest of the endpoints it reaches
    counted = collections.Counter()
    per_class = collections.defaultdict(list)
    for name, (key, _, _) in classes.items():
        needy = [short[end] for end in served[name] if end in short]
        cause = max(needy, key=lambda row: row["need"])["cause"] if needy else "after_tree"
        counted[(key, cause)] += 1
        for row in needy:
            per_class[key].append(row)

    lines = [f"# generated by checks/hold_causes.py from {args.table} and {args.layout}",
             f"# margin {margin:g} ps"]

    # Buffers by class and cause
    lines.append("table\tclass\tcause\tbuffers")
    for key, _ in hold_buffers.CLASSES:
        for cause, _ in CAUSES:
            if counted[(key, cause)]:
                lines.append(f"buffers\t{key}\t{cause}\t{counted[(key, cause)]}")

    # Endpoints under the margin at the tree stage, by class
    lines.append("table\tclass\tendpoints\tworst_need_ps\tmedian_need_ps\tlaunch_ps\tcapture_ps"
                 "\tclock_to_output_ps\tdata_ps\thold_time_ps\tuncertainty_ps\tcrpr_ps"
                 "\tmargin_share_pct\tbranches")
    for key, _ in hold_buffers.CLASSES:
        rows = list({row["endpoint"]: row for row in per_class[key]}.values())
        if not rows:
            continue
        needs = [row["need"] for row in rows]
        share = 100.0 * sum(min(need, margin) for need in needs) / sum(needs)
        pairs = collections.Counter(f"{row['launch_branch']}>{row['capture_branch']}" for row in rows)
        top = ",".join(f"{pair}:{count}" for pair, count in pairs.most_common(4))
        values = [median([row[field] for row in rows]) for field in
                  ("launch_ps", "capture_ps", "clock_to_output_ps", "data_ps", "hold_time_ps",
                   "uncertainty_ps", "crpr_ps")]
        lines.append(f"class\t{key}\t{len(rows)}\t{max(needs):.1f}\t{median(needs):.1f}\t"
                     + "\t".join(f"{value:.1f}" for value in values) + f"\t{share:.0f}\t{top}")

    # Endpoints by cause
    lines.append("table\tcause\tendpoints\tworst_need_ps\tmedian_need_ps\tmedian_skew_ps")
    for cause, _ in CAUSES[:-1]:
        rows = [row for row in short.values() if row["cause"] == cause]
        if rows:
            needs = [row["need"] for row in rows]
            skews = [row["capture_ps"] - row["launch_ps"] for row in rows]
            lines.append(f"cause\t{cause}\t{len(rows)}\t{max(needs):.1f}\t{median(needs):.1f}"
                         f"\t{median(skews):.1f}")

    # Scan links now and re-ordered
    now = [row["slack_ps"] for row in table.values() if row["endpoint"].endswith("/SI")]
    links, changes = reorder(chains, table, margin)
    lines.append("table\tscan_order\tlinks\tunder_zero\tunder_margin\tbranch_changes\tworst_need_ps")
    for label, slacks in (("placed", now), ("by_arrival", links)):
        under = sum(1 for slack in slacks if slack < 0)
        within = sum(1 for slack in slacks if slack < margin)
        worst = margin - min(slacks)
        count = len(changes) if label == "by_arrival" else sum(
            1 for row in table.values() if row["endpoint"].endswith("/SI")
            and row["launch_branch"] != row["capture_branch"])
        lines.append(f"scan\t{label}\t{len(slacks)}\t{under}\t{within}\t{count}\t{worst:.1f}")
    lines.append("table\tchange\tfrom\tto\tneed_ps")
    for first, second, slack in sorted(changes, key=lambda item: item[2]):
        lines.append(f"change\t{first}\t{second}\t{margin - slack:.1f}")

    with open(args.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"hold causes: {line}")
    print(f"hold causes: PASS, {len(classes)} buffers, {len(short)} endpoints under the margin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
