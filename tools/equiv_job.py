#!/usr/bin/env python3
# ==========================================================================
# equiv_job.py    Job file and inputs of one eqcheck run
# ==========================================================================

import argparse
import json
import re
import shutil
from pathlib import Path


def quote(text):
    return "'" + text.replace("'", "''") + "'"


def quoted_list(items):
    return "[" + ", ".join(quote(item) for item in items) + "]"


def drop_ports(text, top, ports):
    """The netlist with the named outputs of the top turned into wires."""
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if start is None:
        raise SystemExit(f"no module {top} in the netlist")
    header_end = text.index(");", start.start())
    head = text[:start.start()]
    header = text[start.start():header_end]
    body = text[header_end:]
    end = body.find("endmodule")
    tail = body[end:]
    body = body[:end]
    for port in ports:
        name = re.escape(port)
        header, count = re.subn(r"(?<=[(,])\s*" + name + r"\s*,", "", header)
        if count == 0:
            header, count = re.subn(r",\s*" + name + r"\s*$", "", header)
        if count != 1:
            raise SystemExit(f"port {port} not found in the module header")
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"output {port} not declared")
    return head + header + body + tail


def instance_name(name):
    """A name as a netlist declares it, escaped unless a plain identifier."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def declaration(name):
    return re.compile(r"^(\s*[A-Za-z_]\w*\s+)" + re.escape(instance_name(name).rstrip()) + r"(?=\s*\()",
                      re.M)


def rename_registers(text, path, synthesized):
    """The netlist with each register of the map under its synthesis name.

    The checker pairs free registers by name, so a register that the
    layout made of another cell gets back the name that synthesis gave it.
    """
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not all(fields):
            raise SystemExit(f"{path}:{number}: not SYNTHESIS NAME and LAYOUT NAME")
        synthesis, layout = fields
        if synthesized is not None and len(declaration(synthesis).findall(synthesized)) != 1:
            raise SystemExit(f"{path}:{number}: the synthesized netlist has no cell {synthesis}")
        if declaration(synthesis).search(text):
            raise SystemExit(f"{path}:{number}: the netlist already holds {synthesis}")
        text, count = declaration(layout).subn(lambda match: match.group(1) + instance_name(synthesis), text)
        if count != 1:
            raise SystemExit(f"{path}:{number}: {layout} is declared {count} times in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--name", required=True, help="job name, such as synth or place")
    parser.add_argument("--dir", required=True, help="work folder; inputs go to its in/")
    parser.add_argument("--reference", required=True, help="reference written into DIR/in")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--remove-ports", nargs="*", default=[])
    parser.add_argument("--constants", nargs="*", default=[], help="NAME=VALUE")
    parser.add_argument("--ignore-cells", nargs="*", default=[])
    parser.add_argument("--hints", help="folder of the synthesis stages")
    parser.add_argument("--register-map", help="rows 'SYNTHESIS NAME<tab>LAYOUT NAME' of renamed registers")
    parser.add_argument("--synthesized", help="synthesized netlist, which must hold the map's synthesis names")
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = Path(args.dir)
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    netlist = Path(args.netlist).read_text()
    if args.register_map:
        synthesized = Path(args.synthesized).read_text() if args.synthesized else None
        netlist = rename_registers(netlist, args.register_map, synthesized)
    candidate = inputs / f"{args.name}.v"
    candidate.write_text(drop_ports(netlist, top, args.remove_ports))

    reference = f"in/{Path(args.reference).name}"
    if not (work / reference).is_file():
        raise SystemExit(f"no reference {work / reference}")

    # The tool refuses hints behind a symbolic link, so they are copied
    hints = None
    if args.hints:
        hints = f"in/{args.name}_stages"
        shutil.rmtree(work / hints, ignore_errors=True)
        shutil.copytree(Path(args.hints).resolve(), work / hints)

    lines = [
        "input_paths:",
        f"  - {quote(reference)}",
        f"  - {quote('in/' + candidate.name)}",
        f"verilog_design1_top: {quote(top)}",
        f"verilog_design2_top: {quote(top)}",
        f"liberty_files: {quoted_list(str(Path(lib).resolve()) for lib in args.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted_list(clocks)}",
        "control_rule: off",
    ]
    if args.constants:
        pairs = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constants))
        lines.append(f"constants: {{{pairs}}}")
    if args.ignore_cells:
        lines.append(f"ignored_cells: {quoted_list(args.ignore_cells)}")
    if hints:
        lines.append(f"hints: {quoted_list([hints])}")
    lines += [
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        f"report_json: {quote(args.name + '.json')}",
        f"log_file: {quote(args.name + '.log')}",
    ]
    (work / f"{args.name}.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
