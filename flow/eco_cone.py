#!/usr/bin/env python3
# ==========================================================================
# eco_cone.py    Fan-in cones that a functional ECO copies
# ==========================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?);", re.M)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


def read_lef_pins(paths):
    """Direction of every pin of every macro in the LEF files."""
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_netlist(path, top):
    with open(path) as source:
        text = source.read()
    body = re.search(r"module\s+" + re.escape(top) + r"\b(.*?)endmodule", text, re.S)
    if not body:
        sys.exit(f"eco_cone: no module {top} in {path}")
    body = body.group(1)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"eco_cone: {path} has assign statements, which this script does not read")

    ports = {}
    for direction, msb, lsb, names in PORT.findall(body):
        for name in names.split(","):
            name = clean(name)
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            if net:
                connections[pin] = clean(net)
        cells[clean(name)] = (master, connections)
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the patched RTL")
    parser.add_argument("--released", required=True, help="netlist of the released RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="*", default=[],
                        help="patterns of the changed registers")
    parser.add_argument("--outputs", nargs="*", default=[],
                        help="output ports whose driver changed")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    ports, cells = read_netlist(args.netlist, args.top)
    released_ports, released_cells = read_netlist(args.released, args.top)

    def is_register(master):
        return bool(SEQUENTIAL.match(master)) or master not in directions or \
            any(word in master for word in ("fakeram", "fakeregfile", "gpe_lane"))

    # Registers by name in both netlists
    registers = {name for name, (master, _) in cells.items() if is_register(master)}
    released_registers = {name for name, (master, _) in released_cells.items()
                          if is_register(master)}
    changed = {name for name in registers
               if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers)}
    added = registers - released_registers
    lost = released_registers - registers
    if added - changed:
        sys.exit("eco_cone: registers new in the patched netlist but not named: "
                 + " ".join(sorted(added - changed)))
    if lost:
        sys.exit("eco_cone: released registers missing from the patched netlist: "
                 + " ".join(sorted(lost)))
    if set(ports) != set(released_ports):
        sys.exit("eco_cone: the patched netlist has other ports")
    for port in args.outputs:
        if ports.get(port) != "output":
            sys.exit(f"eco_cone: {port} is not an output port")

    # Driver of every net
    drivers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if directions.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = (name, pin)

    # Cones, from each endpoint back to registers, macros and ports
    copied = []
    boundary = {}
    new_nets = set()
    seen = set()

    def trace(net):
        if net in boundary or net in new_nets:
            return
        if net in ports and ports[net] == "input":
            boundary[net] = ("port", net)
            return
        if net not in drivers:
            sys.exit(f"eco_cone: net {net} has no driver")
        name, pin = drivers[net]
        master = cells[name][0]
        if is_register(master) and name not in changed:
            boundary[net] = ("pin", f"{name}/{pin}")
            return
        new_nets.add(net)
        copy(name)

    def copy(name):
        if name in seen:
            return
        seen.add(name)
        master, connections = cells[name]
        copied.append(name)
        for pin, net in connections.items():
            direction = directions.get(master, {}).get(pin)
            if direction == "INPUT" and not (is_register(master) and pin == "CLK"):
                trace(net)

    for name in sorted(changed):
        copy(name)
    for port in args.outputs:
        trace(port)

    # Clock of each copied register: the net of a kept register on the same
    # clock in the patched netlist
    clocks = {}
    for name in copied:
        master, connections = cells[name]
        if not is_register(master):
            continue
        clock = connections.get("CLK")
        twins = sorted(other for other, (other_master, other_pins) in cells.items()
                       if other not in changed and is_register(other_master)
                       and other_pins.get("CLK") == clock and SEQUENTIAL.match(other_master))
        if not twins:
            sys.exit(f"eco_cone: no kept register shares the clock of {name}")
        clocks[name] = f"{twins[0]}/CLK"

    # Edits: new cells with a prefix, new nets, and the boundary nets by the
    # released pin or port that they stand on
    def reference(net):
        if net in args.outputs:
            return f"port {net}"
        if net in boundary:
            kind, where = boundary[net]
            return f"{kind} {where}"
        return f"new {args.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', net)}"

    with open(args.edits, "w") as out:
        out.write("# eco_cone.py: cells and connections to copy into the released database\n")
        for name in copied:
            master, connections = cells[name]
            target = name if name in changed else f"{args.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', name)}"
            out.write(f"cell\t{target}\t{master}\n")
            for pin, net in sorted(connections.items()):
                if name in clocks and pin == "CLK":
                    out.write(f"pin\t{target}\t{pin}\tpin {clocks[name]}\n")
                else:
                    out.write(f"pin\t{target}\t{pin}\t{reference(net)}\n")
        for port in args.outputs:
            out.write(f"output\t{port}\n")

    with open(args.report, "w") as out:
        out.write("# eco_cone.py: fan-in cones of the changed registers and outputs\n")
        out.write(f"registers\t{len(changed)}\t{' '.join(sorted(changed))}\n")
        out.write(f"outputs\t{len(args.outputs)}\t{' '.join(args.outputs)}\n")
        out.write(f"cells\t{len(copied)}\n")
        out.write(f"new_nets\t{len(new_nets)}\n")
        out.write(f"boundary_nets\t{len(boundary)}\n")
        masters = defaultdict(int)
        for name in copied:
            masters[cells[name][0]] += 1
        for master, count in sorted(masters.items()):
            out.write(f"master\t{master}\t{count}\n")
        for net, (kind, where) in sorted(boundary.items()):
            out.write(f"boundary\t{kind}\t{where}\n")
    print(f"eco_cone: {len(copied)} cells, {len(new_nets)} new nets, "
          f"{len(boundary)} boundary nets, {len(changed)} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
