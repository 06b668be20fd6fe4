#!/usr/bin/env python3
# ==========================================================================
# trunk_report.py    Clock trunk latency, skew and idle gating report
# ==========================================================================

import argparse
import sys
from collections import defaultdict

# --------------------------------------------------------------------------
# Limits of the specification (SS, 0.63 V, 100 C, with OCV)
# --------------------------------------------------------------------------

INSERTION_PS = {"clk_core": 595.0, "clk_cfg": 714.0, "clk_wg": 595.0}
SKEW_PS = 100.0
GATE_MATCH_PS = 30.0
GATED_SHARE = 0.85

# Gates closed with the gate bus idle. A lane's gate closes in every cycle
# without work, and a lane whose waveform generator takes no pulse has a
# full FIFO, so no release is possible and its gate stays closed while only
# the clk_core_free logic watches for room. Both cases close the same gates.
IDLE_CASES = [
    ("lanes drained", {"lane", "calibration"}),
    ("lanes holding pulses, generators stalled", {"lane", "calibration"}),
]


def read_sinks(path):
    rows = []
    parasitics = "unknown"
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            if line.startswith("# parasitics"):
                parasitics = line.split()[-1]
                continue
            if not line or line.startswith("origin\t"):
                continue
            origin, kind, name, late, early, clock = line.split("\t")
            rows.append({"origin": origin, "kind": kind, "name": name,
                         "late": float(late), "early": float(early), "clock": clock})
    if not rows:
        raise SystemExit(f"trunk report: no clock sinks in {path}")
    return rows, parasitics


def spread(values):
    return max(values) - min(values)


def table(title, header, rows):
    print(title)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="sink table of the top")
    parser.add_argument("--lane", required=True, help="sink table of the lane")
    parser.add_argument("--run", default="", help="run named in the heading")
    args = parser.parse_args()

    top, top_parasitics = read_sinks(args.top)
    lane, lane_parasitics = read_sinks(args.lane)
    print(f"Trunk report {args.run}".rstrip())
    print(f"top {args.top} ({top_parasitics}), lane {args.lane} ({lane_parasitics})")
    print()

    # ----------------------------------------------------------------------
    # Structure
    # ----------------------------------------------------------------------

    lane_ports = {row["origin"].split(":", 1)[1] for row in lane}
    lane_registers = defaultdict(list)
    for row in lane:
        if row["kind"] == "register":
            lane_registers[row["origin"].split(":", 1)[1]].append(row)

    gates = {row["name"]: row for row in top if row["kind"] == "gate"}
    partition_pins = [row for row in top if row["kind"] == "macro"
                      and row["name"].split("/")[-1] in lane_ports]
    if not gates or not partition_pins:
        raise SystemExit("trunk report: no clock gates or partition pins found")

    def chain(origin):
        names = []
        while origin in gates:
            names.append(origin)
            origin = gates[origin]["origin"]
        return names, origin.split(":", 1)[1]

    def domain(origin):
        names, port = chain(origin)
        for name in names:
            if gates[name]["clock"] != "-":
                return gates[name]["clock"]
        return port

    role = {}
    lane_of_gate = {}
    for row in partition_pins:
        instance, pin = row["name"].split("/")
        if row["origin"] in gates and pin == "clk_core":
            lane_of_gate[row["origin"]] = instance
    for name, row in gates.items():
        if row["clock"] != "-":
            role[name] = "divider"
        elif name in lane_of_gate:
            role[name] = "lane"
        else:
            role[name] = "calibration"

    # Registers of every domain, each lane's counted behind its pin
    registers = defaultdict(list)
    for row in top:
        if row["kind"] == "register":
            registers[domain(row["origin"])].append(
                {"late": row["late"], "early": row["early"], "origin": row["origin"],
                 "name": row["name"]})
    lane_means = {}
    for row in partition_pins:
        instance, pin = row["name"].split("/")
        inside = lane_registers[pin]
        if not inside:
            raise SystemExit(f"trunk report: the lane table has no registers behind {pin}")
        for reg in inside:
            registers[domain(row["origin"])].append(
                {"late": row["late"] + reg["late"], "early": row["early"] + reg["early"],
                 "origin": row["origin"], "name": f"{instance}/{reg['name']}"})
        lane_means[row["name"]] = row["late"] + sum(r["late"] for r in inside) / len(inside)

    misses = 0
    met = 0

    def judge(ok):
        nonlocal misses, met
        if ok:
            met += 1
            return "met"
        misses += 1
        return "MISSED"

    # ----------------------------------------------------------------------
    # Regional gates
    # ----------------------------------------------------------------------

    rows = []
    for name in sorted(gates, key=lambda name: (role[name], lane_of_gate.get(name, ""), name)):
        row = gates[name]
        rows.append([name, role[name], lane_of_gate.get(name, "-"),
                     f"{row['late']:.1f}", f"{row['early']:.1f}"])
    table("Latency at each regional gate output (ps).",
          ["Gate", "Role", "Drives", "Late", "Early"], rows)

    lane_gate_late = [gates[name]["late"] for name in gates if role[name] == "lane"]
    match = spread(lane_gate_late)

    rows = []
    for row in sorted(partition_pins, key=lambda row: row["name"]):
        rows.append([row["name"], row["origin"], f"{row['late']:.1f}",
                     f"{lane_means[row['name']]:.1f}"])
    table("Arrival at each partition clock pin and mean latency of the lane's registers behind it (ps).",
          ["Pin", "Driven from", "Pin arrival", "Register mean"], rows)

    # ----------------------------------------------------------------------
    # Domains
    # ----------------------------------------------------------------------

    rows = []
    targets = []
    for name in sorted(registers):
        sinks = registers[name]
        late = [sink["late"] for sink in sinks]
        early = [sink["early"] for sink in sinks]
        kind = "clk_wg" if name.startswith("clk_wg") else name
        limit = INSERTION_PS.get(kind)
        insertion = max(late)
        skew = spread(late)
        rows.append([name, len(sinks), f"{min(late):.1f}", f"{sum(late) / len(late):.1f}",
                     f"{insertion:.1f}", f"{skew:.1f}", f"{insertion - min(early):.1f}"])
        if limit is None:
            targets.append([f"Insertion delay, {name}", "no limit", f"{insertion:.1f}",
                            judge(False)])
            continue
        targets.append([f"Insertion delay, {name}", f"{limit:.0f} max", f"{insertion:.1f}",
                        judge(insertion <= limit)])
        targets.append([f"Skew, {name}", f"{SKEW_PS:.0f} max", f"{skew:.1f}",
                        judge(skew <= SKEW_PS)])
    table("Register latency by domain (ps). Skew is the spread of late arrivals; the last "
          "column spans earliest early to latest late, without common-path credit.",
          ["Domain", "Registers", "Min", "Mean", "Insertion", "Skew", "Early to late"], rows)

    # Earliest and latest register of clk_core, for the reader
    core = registers.get("clk_core", [])
    if core:
        first = min(core, key=lambda sink: sink["late"])
        last = max(core, key=lambda sink: sink["late"])
        print(f"clk_core earliest {first['late']:.1f} ps at {first['name']}")
        print(f"clk_core latest   {last['late']:.1f} ps at {last['name']}")
        print()

    # SRAM and port sinks, against the mean of their domain's registers
    rows = []
    for row in top:
        if row["kind"] in ("macro", "port") and row not in partition_pins:
            sinks = registers[domain(row["origin"])]
            mean = sum(sink["late"] for sink in sinks) / len(sinks)
            rows.append([row["name"], domain(row["origin"]), f"{row['late']:.1f}",
                         f"{row['late'] - mean:+.1f}"])
    if rows:
        table("SRAM clock pins and forwarded clock ports against their domain's register "
              "mean (ps).", ["Sink", "Domain", "Late", "From mean"], sorted(rows))

    # ----------------------------------------------------------------------
    # Gated share with the gate bus idle
    # ----------------------------------------------------------------------

    behind = defaultdict(int)
    for sink in registers.get("clk_core", []):
        names, port = chain(sink["origin"])
        behind[names[-1] if names else f"port:{port}"] += 1

    rows = []
    for origin in sorted(behind):
        rows.append([origin, role.get(origin, "ungated"), lane_of_gate.get(origin, "-"),
                     behind[origin]])
    total = sum(behind.values())
    rows.append(["total clk_core", "", "", total])
    table("clk_core registers behind each gate, the lanes' own counted behind their pins. "
          "clk_cfg registers are not counted.", ["Origin", "Role", "Lane", "Registers"], rows)

    for case, closed_roles in IDLE_CASES:
        closed = sum(count for origin, count in behind.items()
                     if role.get(origin) in closed_roles)
        share = closed / total
        targets.append([f"Gated share, {case}", f"{GATED_SHARE:.0%} min",
                        f"{share:.2%} ({closed} of {total})", judge(share >= GATED_SHARE)])

    targets.insert(0, ["Lane gate outputs matched", f"{GATE_MATCH_PS:.0f} max",
                       f"{match:.1f}", judge(match <= GATE_MATCH_PS)])

    # ----------------------------------------------------------------------
    # Targets
    # ----------------------------------------------------------------------

    table("Targets against their limits.", ["Target", "Limit", "Measured", "Result"], targets)
    print(f"trunk report: {met} met, {misses} missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
