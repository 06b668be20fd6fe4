#!/usr/bin/env python3
# ==========================================================================
# trunk_report.py    Clock trunk, gate and gating report at SS and FF
# ==========================================================================

import argparse
import math
import sys
from collections import defaultdict

# --------------------------------------------------------------------------
# Limits
# --------------------------------------------------------------------------

LANES = 8
CORNERS = ("SS", "FF")
INSERTION_PS = {"clk_core": 595.0, "clk_cfg": 714.0, "clk_wg": 595.0}
SKEW_PS = 100.0
GATE_MATCH_PS = 30.0
GATED_SHARE = 0.85

# A lane's free registers against its gated ones. The lane's hold repair
# holds links between its two trees for this window of the free port
# (FREE_TREE_EARLY and FREE_TREE_LATE of the lane, passed in as
# --pair-window). It is judged at FF,
# where hold binds. At SS the links keep hold to spare and flat timing
# judges them, so the figures there are shown only.
PAIR_EARLY_PS = None
PAIR_LATE_PS = None
PAIR_CORNERS = ("FF",)

# The lane's own session must give the latency table of the routed lane,
# which the trunk was padded to, within this.
TABLE_MATCH_PS = 0.5

# --------------------------------------------------------------------------
# Gated share
# --------------------------------------------------------------------------

# Roles of the gates that are closed in each idle case
IDLE_CASES = [
    ("lanes drained", {"lane", "calibration"}),
    ("lanes holding pulses", {"lane", "calibration"}),
    ("one lane in waveform reset", {"lane", "calibration"}),
]

METHOD = """\
The share counts the netlist's clk_core registers behind the gates that
are closed with the gate bus idle, over every clk_core register. A lane's
own registers count behind its pins, and clk_cfg registers are left out.
Which gates close is read from the RTL. A lane gate opens only for a
wake-up, a dispatch, a write-back in flight or the lane's need_clock,
which is set while the queue head can be released (due, with FIFO room),
while a queued pulse is to be dropped in a waveform reset, while FIFO
drops are owed and when the release time enters a new eighth of its
range. The calibration gate opens only for an SRAM access, an address
move or a full record buffer. Drained lanes, lanes holding pulses behind
waveform generators that take none (FIFO full, so no release) and a lane
whose waveform reset is held, with an empty queue and no drops owed,
therefore close the same nine gates. The count is static; make
gating-probe sees the gates close in simulation. With gates still
waiting above full lanes the bus is stalled rather than idle, and the
calibration gate can stay open."""


class ReportError(Exception):
    pass


# --------------------------------------------------------------------------
# Input
# --------------------------------------------------------------------------

def read_sinks(path):
    header = {}
    rows = []
    try:
        source = open(path)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                header[key] = value
                continue
            if not line or line.startswith("origin\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 6:
                raise ReportError(f"{path}:{number}: {len(fields)} fields, not 6")
            origin, kind, name, late, early, clock = fields
            try:
                late, early = float(late), float(early)
            except ValueError:
                raise ReportError(f"{path}:{number}: figure not read: {line}")
            # An unconstrained pin reads as infinite or as the timer's 1e30.
            if not all(math.isfinite(value) and abs(value) < 1e6 for value in (late, early)):
                raise ReportError(f"{path}:{number}: no timed figure: {line}")
            rows.append({"origin": origin, "kind": kind, "name": name,
                         "late": late, "early": early, "clock": clock})
    if not rows:
        raise ReportError(f"no clock sinks in {path}")
    for key in ("corner", "database", "parasitics"):
        if key not in header:
            raise ReportError(f"{path} names no {key}")
    return rows, header


def read_latency_table(path):
    table = {}
    try:
        source = open(path)
    except OSError as error:
        raise ReportError(f"cannot read the latency table {path}: {error.strerror}")
    with source:
        lines = source.read().splitlines()
    if not lines or lines[0].split("\t")[:5] != ["pin", "registers", "min_ps", "mean_ps",
                                                  "max_ps"]:
        raise ReportError(f"{path} has no latency table heading")
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            table[fields[0]] = (int(fields[1]), float(fields[2]), float(fields[3]),
                                float(fields[4]))
        except (IndexError, ValueError):
            raise ReportError(f"{path}: row not read: {line}")
    return table


def mean(values):
    return sum(values) / len(values)


def spread(values):
    return max(values) - min(values)


# --------------------------------------------------------------------------
# One corner
# --------------------------------------------------------------------------

def analyse(corner, top_path, lane_path):
    top, top_header = read_sinks(top_path)
    lane, lane_header = read_sinks(lane_path)
    result = {"corner": corner, "top_db": top_header["database"],
              "lane_db": lane_header["database"],
              "top_parasitics": top_header["parasitics"],
              "lane_parasitics": lane_header["parasitics"]}

    # Lane registers behind each of its clock ports
    lane_registers = defaultdict(list)
    for row in lane:
        if row["kind"] == "register":
            lane_registers[row["origin"].split(":", 1)[1]].append(row)
    for port in ("clk_core", "clk_core_free", "clk_wg"):
        if not lane_registers[port]:
            raise ReportError(f"{lane_path}: no registers behind the lane's {port}")
    result["lane_registers"] = lane_registers

    gates = {row["name"]: row for row in top if row["kind"] == "gate"}
    gate_inputs = {row["name"]: row for row in top if row["kind"] == "gate_in"}
    enables = {row["name"]: row for row in top if row["kind"] == "enable"}
    for name in gates:
        if name not in gate_inputs or name not in enables:
            raise ReportError(f"{top_path}: gate {name} lacks its clock input or enable")
    partition_pins = [row for row in top if row["kind"] == "macro"
                      and row["name"].split("/")[-1] in lane_registers]
    if not gates or not partition_pins:
        raise ReportError(f"{top_path}: no clock gates or partition pins found")

    def chain(origin):
        names = []
        while origin in gates:
            names.append(origin)
            origin = gates[origin]["origin"]
        if not origin.startswith("port:"):
            raise ReportError(f"{top_path}: {origin} leads to no clock port")
        return names, origin.split(":", 1)[1]

    def domain(origin):
        names, port = chain(origin)
        for name in names:
            if gates[name]["clock"] != "-":
                return gates[name]["clock"]
        return port

    # Roles: the divider carries a generated clock, a lane gate drives a
    # partition's clk_core pin, the calibration gate is the one left.
    pins = defaultdict(dict)
    for row in partition_pins:
        instance, pin = row["name"].split("/")
        pins[instance][pin] = row
    lane_of_gate = {}
    for instance, by_pin in pins.items():
        for pin in ("clk_core", "clk_core_free", "clk_wg"):
            if pin not in by_pin:
                raise ReportError(f"{top_path}: partition {instance} has no clock at {pin}")
        origin = by_pin["clk_core"]["origin"]
        if origin not in gates:
            raise ReportError(f"{top_path}: {instance}/clk_core is not behind a gate")
        lane_of_gate[origin] = instance
    role = {}
    for name, row in gates.items():
        if row["clock"] != "-":
            role[name] = "divider"
        elif name in lane_of_gate:
            role[name] = "lane"
        else:
            role[name] = "calibration"
    counts = {kind: sum(1 for value in role.values() if value == kind)
              for kind in ("lane", "calibration", "divider")}
    if len(pins) != LANES or counts != {"lane": LANES, "calibration": 1, "divider": 1}:
        raise ReportError(f"{top_path}: {len(pins)} partitions and gates {counts}, "
                          f"not {LANES} lanes with one gate each, one calibration gate "
                          f"and one divider")
    result.update(gates=gates, gate_inputs=gate_inputs, enables=enables, role=role,
                  lane_of_gate=lane_of_gate, pins=pins)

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
        for register in inside:
            registers[domain(row["origin"])].append(
                {"late": row["late"] + register["late"],
                 "early": row["early"] + register["early"],
                 "origin": row["origin"], "name": f"{instance}/{register['name']}"})
        lane_means[row["name"]] = row["late"] + mean([r["late"] for r in inside])
    result.update(registers=registers, lane_means=lane_means)

    # Pairing of each lane's free and gated pins
    pairs = []
    for instance in sorted(pins):
        gated = lane_means[f"{instance}/clk_core"]
        free = lane_means[f"{instance}/clk_core_free"]
        pairs.append((instance, pins[instance]["clk_core"]["late"], gated,
                      pins[instance]["clk_core_free"]["late"], free, free - gated))
    result["pairs"] = pairs

    # Forwarded clock against the AXI registers
    cfg_registers = {row["name"]: row for row in top if row["kind"] == "register"
                     and domain(row["origin"]) == "clk_cfg"}
    axi = [cfg_registers[row["name"]] for row in top if row["kind"] == "axi_register"
           and row["name"] in cfg_registers]
    forwarded = [row for row in top if row["kind"] == "port" and row["name"] == "clk_cfg_out"]
    if not axi:
        raise ReportError(f"{top_path}: no clk_cfg register on an AXI port path")
    if len(forwarded) != 1 or domain(forwarded[0]["origin"]) != "clk_cfg":
        raise ReportError(f"{top_path}: clk_cfg_out is not reached once from clk_cfg")
    axi_mean = mean([row["late"] for row in axi])
    result["forwarded"] = (forwarded[0]["late"], len(axi), axi_mean,
                           forwarded[0]["late"] - axi_mean)

    # Other sinks off the trunk
    result["other_sinks"] = sorted(
        [row["name"], domain(row["origin"]), row["late"]] for row in top
        if row["kind"] in ("macro", "port") and row not in partition_pins
        and row["name"] != "clk_cfg_out")
    result["unknown"] = [row["name"] for row in top if row["kind"] == "other"]

    # Registers behind each last gate of clk_core
    behind = defaultdict(int)
    for sink in registers.get("clk_core", []):
        names, port = chain(sink["origin"])
        behind[names[-1] if names else f"port:{port}"] += 1
    result["behind"] = behind
    return result


# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------

def table(title, header, rows, right=()):
    print(title)
    print()
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if index in right else str(cell).ljust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)
    print()


def section(number, title):
    heading = f"{number} {title}"
    print(heading)
    print("=" * len(heading))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", default=[],
                        metavar=("NAME", "TOP", "LANE"), help="sink tables of one corner")
    parser.add_argument("--latency-table", required=True,
                        help="routed lane's latency table, compared at SS")
    parser.add_argument("--tsv", required=True, help="figures and verdicts as TSV")
    parser.add_argument("--pair-window", nargs=2, type=float, required=True,
                        metavar=("EARLY", "LATE"),
                        help="the lane's free-port window in ps")
    parser.add_argument("--run", default="", help="run named in the heading")
    parser.add_argument("--commit", default="", help="commit named in the heading")
    args = parser.parse_args()
    global PAIR_EARLY_PS, PAIR_LATE_PS
    PAIR_EARLY_PS, PAIR_LATE_PS = -args.pair_window[0], args.pair_window[1]

    heading = " ".join(part for part in ("Trunk report", args.run) if part)
    print(heading)
    print("#" * len(heading))
    print()
    if args.commit:
        print(f"Commit {args.commit}.")
        print()
    try:
        return report(args)
    except ReportError as error:
        print(f"trunk report: FAIL, {error}")
        with open(args.tsv, "w") as out:
            out.write("corner\tgroup\titem\tvalue\tunit\tlimit\tresult\n")
            out.write(f"-\terror\t{error}\t\t\t\tFAIL\n")
        return 2


def report(args):
    named = [corner for corner, _, _ in args.corner]
    if sorted(named) != sorted(CORNERS):
        raise ReportError(f"corners {' '.join(named) or 'none'} given, {' and '.join(CORNERS)} "
                          f"needed")
    corners = {corner: analyse(corner, top, lane) for corner, top, lane in args.corner}
    latency_table = read_latency_table(args.latency_table)

    targets = []
    tsv = []

    def judge(corner, name, limit, value, ok, shown, unit="ps"):
        result = "met" if ok else "MISSED"
        targets.append([corner, name, limit, shown, result])
        tsv.append([corner, "target", name, f"{value:.2f}", unit, limit, result])

    def figure(corner, group, name, value, unit="ps"):
        tsv.append([corner, group, name, f"{value:.2f}" if unit == "ps" else str(value),
                    unit, "", ""])

    for corner in CORNERS:
        data = corners[corner]
        print(f"{corner}: top {data['top_db']} on {data['top_parasitics']}")
        print(f"{corner}: lane {data['lane_db']} on {data['lane_parasitics']}")
    print()
    print("Lane registers come from the routed lane timed as its views and latency")
    print("table are made, on the flow's SPEF of the corner with no port driver, in a")
    print("session of each corner. Each counts as its pin's arrival at the top plus its")
    print("own latency from the pin. Arrivals are late (max) rising edges in ps with")
    print("OCV, unless a column says early.")
    print()

    # ----------------------------------------------------------------------
    # Regional gates
    # ----------------------------------------------------------------------

    section(1, "Regional gates")
    matches = {}
    for corner in CORNERS:
        data = corners[corner]
        gates, role, lane_of_gate = data["gates"], data["role"], data["lane_of_gate"]
        order = sorted(gates, key=lambda name: ({"lane": 0, "calibration": 1, "divider": 2}
                                                [role[name]], lane_of_gate.get(name, ""), name))
        rows = []
        for name in order:
            clock_in = data["gate_inputs"][name]
            enable = data["enables"][name]
            rows.append([name, role[name], lane_of_gate.get(name, "-"),
                         f"{clock_in['late']:.1f}", f"{gates[name]['late']:.1f}",
                         f"{gates[name]['early']:.1f}",
                         f"{gates[name]['late'] - clock_in['late']:.1f}",
                         f"{enable['late']:+.1f}", f"{enable['early']:+.1f}"])
            for label, value in (("clock in", clock_in["late"]), ("out", gates[name]["late"]),
                                 ("out early", gates[name]["early"]),
                                 ("enable setup slack", enable["late"]),
                                 ("enable hold slack", enable["early"])):
                figure(corner, "gate", f"{name} {label}", value)
        table(f"Clock arrival at each gate's CLK and GCLK pins and setup and hold slack of "
              f"its ENA pin, at {corner}.",
              ["Gate", "Role", "Drives", "CLK", "GCLK", "GCLK early", "Gate delay",
               "Enable setup", "Enable hold"], rows, right=range(3, 9))
        regional = [name for name in gates if role[name] != "divider"]
        lane_only = [name for name in gates if role[name] == "lane"]
        matches[corner] = spread([gates[name]["late"] for name in regional])
        print(f"Gate outputs at {corner}: the nine regional gates within "
              f"{matches[corner]:.1f} ps, the eight lane gates within "
              f"{spread([gates[name]['late'] for name in lane_only]):.1f} ps.")
        print()

    # ----------------------------------------------------------------------
    # Lane pins and pairing
    # ----------------------------------------------------------------------

    section(2, "Lane clock pins and pairing")
    for corner in CORNERS:
        rows = []
        for instance, gated_pin, gated, free_pin, free, offset in corners[corner]["pairs"]:
            ok = PAIR_EARLY_PS <= offset <= PAIR_LATE_PS
            rows.append([instance, f"{gated_pin:.1f}", f"{gated:.1f}", f"{free_pin:.1f}",
                         f"{free:.1f}", f"{offset:+.1f}", "within" if ok else "outside"])
            figure(corner, "pairing", f"{instance} free minus gated", offset)
        judged = "judged" if corner in PAIR_CORNERS else "shown only, not judged"
        table(f"Arrival at each lane's clk_core and clk_core_free pins, its registers' mean "
              f"behind each, and free minus gated, at {corner}. The lane's window is "
              f"{PAIR_EARLY_PS:+.0f} to {PAIR_LATE_PS:+.0f} ps ({judged}).",
              ["Lane", "clk_core pin", "Gated mean", "Free pin", "Free mean",
               "Free - gated", "Window"], rows, right=range(1, 6))

    # ----------------------------------------------------------------------
    # Domains
    # ----------------------------------------------------------------------

    section(3, "Domains")
    domain_figures = {}
    for corner in CORNERS:
        registers = corners[corner]["registers"]
        rows = []
        for name in sorted(registers):
            late = [sink["late"] for sink in registers[name]]
            early = [sink["early"] for sink in registers[name]]
            domain_figures[corner, name] = (max(late), spread(late))
            rows.append([name, len(late), f"{min(late):.1f}", f"{mean(late):.1f}",
                         f"{max(late):.1f}", f"{spread(late):.1f}",
                         f"{max(late) - min(early):.1f}"])
            figure(corner, "domain", f"{name} registers", len(late), "count")
            figure(corner, "domain", f"{name} mean", mean(late))
        table(f"Register latency by domain at {corner}, lanes included. Skew is the spread "
              f"of late arrivals, and the last column spans earliest early to latest late "
              f"without common-path credit.",
              ["Domain", "Registers", "Min", "Mean", "Insertion", "Skew", "Early to late"],
              rows, right=range(1, 7))
        core = registers["clk_core"]
        first = min(core, key=lambda sink: sink["late"])
        last = max(core, key=lambda sink: sink["late"])
        print(f"clk_core at {corner}: earliest {first['late']:.1f} ps at {first['name']}, "
              f"latest {last['late']:.1f} ps at {last['name']}.")
        print()

    # Lane figures against the latency table the trunk was padded to
    rows = []
    table_worst = 0.0
    lane_registers = corners["SS"]["lane_registers"]
    for pin in ("clk_core", "clk_core_free", "clk_wg"):
        if pin not in latency_table:
            raise ReportError(f"the latency table has no row for {pin}")
        count, low, average, high = latency_table[pin]
        late = [row["late"] for row in lane_registers[pin]]
        if len(late) != count:
            raise ReportError(f"the lane session finds {len(late)} registers behind {pin}, "
                              f"the latency table {count}")
        worst = max(abs(min(late) - low), abs(mean(late) - average), abs(max(late) - high))
        table_worst = max(table_worst, worst)
        rows.append([pin, count, f"{low:.1f} / {min(late):.1f}",
                     f"{average:.1f} / {mean(late):.1f}", f"{high:.1f} / {max(late):.1f}"])
    table("The lane's latency from each pin at SS, latency table of the routed lane against "
          "the report's own lane session (ps).",
          ["Pin", "Registers", "Min", "Mean", "Max"], rows, right=range(1, 5))

    # ----------------------------------------------------------------------
    # Forwarded clock
    # ----------------------------------------------------------------------

    section(4, "Forwarded clock")
    rows = []
    for corner in CORNERS:
        arrival, count, axi_mean, offset = corners[corner]["forwarded"]
        rows.append([corner, f"{arrival:.1f}", count, f"{axi_mean:.1f}", f"{offset:+.1f}"])
        figure(corner, "forwarded", "clk_cfg_out arrival", arrival)
        figure(corner, "forwarded", "AXI register mean", axi_mean)
        figure(corner, "forwarded", "clk_cfg_out offset", offset)
    table("clk_cfg_out at its output pin against the mean arrival of clk_cfg at the "
          "registers on AXI port paths, from which the AXI budgets count (ps). A negative "
          "offset means the AXI master's edge leaves before the block's own.",
          ["Corner", "clk_cfg_out", "AXI registers", "AXI mean", "Offset"], rows,
          right=range(1, 5))

    for corner in CORNERS:
        data = corners[corner]
        means = {}
        for name in ("clk_core", "clk_cfg"):
            means[name] = mean([sink["late"] for sink in data["registers"][name]])
        rows = [[name, domain, f"{late:.1f}", f"{late - means[domain]:+.1f}"]
                for name, domain, late in data["other_sinks"] if domain in means]
        table(f"SRAM clock pins against their domain's register mean at {corner} (ps).",
              ["Sink", "Domain", "Late", "From mean"], rows, right=(2, 3))
        if data["unknown"]:
            raise ReportError(f"clock reaches pins of no known kind at {corner}: "
                              f"{', '.join(data['unknown'][:5])}")

    # ----------------------------------------------------------------------
    # Gated share
    # ----------------------------------------------------------------------

    section(5, "Gated share with the gate bus idle")
    behind = corners["SS"]["behind"]
    if corners["FF"]["behind"] != behind:
        raise ReportError("the registers behind the gates differ between SS and FF")
    role = corners["SS"]["role"]
    lane_of_gate = corners["SS"]["lane_of_gate"]
    rows = [[origin, role.get(origin, "ungated"), lane_of_gate.get(origin, "-"),
             behind[origin]] for origin in sorted(behind)]
    total = sum(behind.values())
    rows.append(["total clk_core", "", "", total])
    print(METHOD)
    print()
    table("clk_core registers behind each gate, the lanes' own counted behind their pins.",
          ["Origin", "Role", "Lane", "Registers"], rows, right=(3,))
    shares = {}
    for case, closed_roles in IDLE_CASES:
        closed = sum(count for origin, count in behind.items()
                     if role.get(origin) in closed_roles)
        shares[case] = (closed, closed / total)

    # ----------------------------------------------------------------------
    # Targets
    # ----------------------------------------------------------------------

    for corner in CORNERS:
        data = corners[corner]
        judge(corner, "Regional gate outputs matched", f"{GATE_MATCH_PS:.0f} max",
              matches[corner], matches[corner] <= GATE_MATCH_PS, f"{matches[corner]:.1f}")
        for name in sorted(data["registers"]):
            kind = "clk_wg" if name.startswith("clk_wg") else name
            insertion, skew = domain_figures[corner, name]
            if kind not in INSERTION_PS:
                judge(corner, f"Insertion delay, {name}", "no limit", insertion, False,
                      f"{insertion:.1f}")
                continue
            judge(corner, f"Insertion delay, {name}", f"{INSERTION_PS[kind]:.0f} max",
                  insertion, insertion <= INSERTION_PS[kind], f"{insertion:.1f}")
            judge(corner, f"Skew, {name}", f"{SKEW_PS:.0f} max", skew, skew <= SKEW_PS,
                  f"{skew:.1f}")
        setup = min(data["enables"].values(), key=lambda row: row["late"])
        hold = min(data["enables"].values(), key=lambda row: row["early"])
        judge(corner, "Enable setup slack, worst gate", "0 min", setup["late"],
              setup["late"] >= 0, f"{setup['late']:+.1f}")
        judge(corner, "Enable hold slack, worst gate", "0 min", hold["early"],
              hold["early"] >= 0, f"{hold['early']:+.1f}")
        for instance, _, _, _, _, offset in data["pairs"]:
            if corner not in PAIR_CORNERS:
                continue
            judge(corner, f"Free minus gated, {instance}",
                  f"{PAIR_EARLY_PS:+.0f} to {PAIR_LATE_PS:+.0f}", offset,
                  PAIR_EARLY_PS <= offset <= PAIR_LATE_PS, f"{offset:+.1f}")
    judge("SS", "Lane session against the latency table", f"{TABLE_MATCH_PS} max",
          table_worst, table_worst <= TABLE_MATCH_PS, f"{table_worst:.2f}")
    for case, (closed, share) in shares.items():
        judge("-", f"Gated share, {case}", f"{GATED_SHARE:.0%} min", share * 100,
              share >= GATED_SHARE, f"{share:.2%} ({closed} of {total})", "%")

    section(6, "Main figures")
    summary = []
    for label, key in (("Regional gate outputs matched", "Regional gate outputs matched"),
                       ("Insertion delay, clk_core", "Insertion delay, clk_core"),
                       ("Skew, clk_core (lanes included)", "Skew, clk_core"),
                       ("Insertion delay, clk_cfg", "Insertion delay, clk_cfg"),
                       ("Skew, clk_cfg", "Skew, clk_cfg"),
                       ("Enable setup slack, worst gate", "Enable setup slack, worst gate"),
                       ("Enable hold slack, worst gate", "Enable hold slack, worst gate")):
        found = {row[0]: row for row in targets if row[1] == key}
        summary.append([label, found["SS"][2], found["SS"][3], found["FF"][3]])
    wg = {corner: [row for row in targets if row[0] == corner
                   and row[1].startswith(("Insertion delay, clk_wg", "Skew, clk_wg"))]
          for corner in CORNERS}
    for kind, limit in (("Insertion delay", INSERTION_PS["clk_wg"]), ("Skew", SKEW_PS)):
        worst = {corner: max(float(row[3]) for row in wg[corner] if row[1].startswith(kind))
                 for corner in CORNERS}
        summary.append([f"{kind}, clk_wg0 to clk_wg7, worst", f"{limit:.0f} max",
                        f"{worst['SS']:.1f}", f"{worst['FF']:.1f}"])
    pair = {corner: max(corners[corner]["pairs"], key=lambda row: abs(row[5]))
            for corner in CORNERS}
    summary.append(["Free minus gated, farthest lane",
                    f"{PAIR_EARLY_PS:+.0f} to {PAIR_LATE_PS:+.0f} at FF",
                    f"{pair['SS'][5]:+.1f} ({pair['SS'][0]})",
                    f"{pair['FF'][5]:+.1f} ({pair['FF'][0]})"])
    summary.append(["clk_cfg_out against AXI register mean", "no limit",
                    f"{corners['SS']['forwarded'][3]:+.1f}",
                    f"{corners['FF']['forwarded'][3]:+.1f}"])
    for case, (closed, share) in shares.items():
        summary.append([f"Gated share, {case}", f"{GATED_SHARE:.0%} min", f"{share:.2%}",
                        f"{share:.2%}"])
    table("The main figures at both corners (ps unless marked). The limits hold at both "
          "corners unless marked.", ["Figure", "Limit", "SS", "FF"], summary, right=(2, 3))

    section(7, "Targets")
    table("Every target against its limit.", ["Corner", "Target", "Limit", "Measured", "Result"],
          targets, right=(3,))

    with open(args.tsv, "w") as out:
        out.write("corner\tgroup\titem\tvalue\tunit\tlimit\tresult\n")
        for row in tsv:
            out.write("\t".join(str(cell) for cell in row) + "\n")

    misses = sum(1 for row in targets if row[4] != "met")
    met = len(targets) - misses
    print(f"trunk report: {met} met, {misses} missed, "
          f"{'PASS' if not misses else 'FAIL'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
