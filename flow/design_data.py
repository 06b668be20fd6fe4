# ==========================================================================
# design_data.py    Netlist, LEF and track readers for the planners
# ==========================================================================

import re
from dataclasses import dataclass, field


@dataclass
class Macro:
    name: str
    width: float
    height: float
    pins: dict = field(default_factory=dict)


@dataclass
class Port:
    name: str
    direction: str
    width: int
    msb: int
    lsb: int

    def bits(self):
        if self.width == 1 and self.msb is None:
            return [self.name]
        step = -1 if self.msb >= self.lsb else 1
        return [f"{self.name}[{index}]"
                for index in range(self.msb, self.lsb + step, step)]


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

def read_lef_macros(paths):
    """Sizes and signal pin boxes of every MACRO in the given LEF files."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1], 0.0, 0.0)
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = []
                elif words[0] == "RECT" and pin is not None:
                    box = [float(value) for value in words[1:5]]
                    macro.pins[pin].append(box)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return macros


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

DECLARATION = re.compile(
    r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_netlist(path, top):
    """Ports and (master, instance) pairs of the top module of a netlist."""
    ports = []
    instances = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = DECLARATION.match(line)
            if match:
                direction, msb, lsb, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    if msb is None:
                        ports.append(Port(name, direction, 1, None, None))
                    else:
                        msb_value, lsb_value = int(msb), int(lsb)
                        width = abs(msb_value - lsb_value) + 1
                        ports.append(
                            Port(name, direction, width, msb_value, lsb_value))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "wire", "assign"):
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                instances.append((match.group(1), name))
    return ports, instances


# --------------------------------------------------------------------------
# Tracks
# --------------------------------------------------------------------------

TRACKS = re.compile(
    r"make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
    r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)")


def read_tracks(path):
    """Offsets and pitches by layer from a make_tracks script."""
    tracks = {}
    with open(path) as script:
        for line in script:
            match = TRACKS.search(line)
            if match:
                layer = match.group(1)
                values = [float(value) for value in match.groups()[1:]]
                tracks.setdefault(layer, dict(
                    x_offset=values[0], x_pitch=values[1],
                    y_offset=values[2], y_pitch=values[3]))
    return tracks


def track_positions(tracks, layer, axis, low, high):
    """Track centres of a layer between low and high along x or y."""
    offset = tracks[layer][f"{axis}_offset"]
    pitch = tracks[layer][f"{axis}_pitch"]
    first = max(0, int((low - offset) / pitch) + 1)
    positions = []
    index = first
    while offset + index * pitch < high:
        positions.append(round(offset + index * pitch, 4))
        index += 1
    return positions


def snap_up(value, grid):
    return round(-(-round(value / grid, 6) // 1) * grid, 4)

