# ==========================================================================
# layout_files.py    DEF and LEF readers for the layout checks
# ==========================================================================

import re
from dataclasses import dataclass, field


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    directions: dict = field(default_factory=dict)
    boxes: dict = field(default_factory=dict)


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    use: str
    layers: list
    x: float
    y: float


@dataclass
class Layout:
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    net_layers: dict = field(default_factory=dict)
    special_layers: dict = field(default_factory=dict)
    placement_blockages: list = field(default_factory=list)
    layer_blockages: list = field(default_factory=list)


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.boxes[pin] = []
                elif words[0] == "DIRECTION" and pin is not None:
                    master.directions[pin] = words[1]
                elif words[0] == "RECT" and pin is not None:
                    master.boxes[pin].append([float(value) for value in words[1:5]])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    """The statements of a DEF section, each ending in ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    layout = Layout()
    scale = 1000.0
    section = None
    body = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                    layout.die = tuple(numbers[:4])
                elif words[0] == "ROW":
                    layout.rows.append(line)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(layout, section, body, scale)
                section = None
                continue
            body.append(line)
    return layout


def parse_section(layout, section, body, scale):
    for statement in statements(body):
        if not statement.startswith("-"):
            continue
        words = statement.split()
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            status, x, y, orient = ("UNPLACED", 0, 0, "N") if not place else place.groups()
            name = unescape(words[1])
            layout.components[name] = Component(
                name, words[2], status, float(x) / scale, float(y) / scale, orient)
        elif section == "PINS":
            name = unescape(words[1])
            net = re.search(r"\+ NET (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            x, y = (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else (None, None)
            layout.pins[name] = Pin(name, unescape(net.group(1)) if net else name,
                                    direction.group(1) if direction else "",
                                    use.group(1) if use else "SIGNAL", layers, x, y)
        elif section == "NETS":
            name = unescape(words[1])
            head = statement.split("+")[0]
            layout.nets[name] = [(unescape(inst), pin) for inst, pin in
                                 re.findall(r"\( (\S+) (\S+) \)", head)]
            layout.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
        elif section == "SPECIALNETS":
            name = unescape(words[1])
            layout.special_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
        elif section == "BLOCKAGES":
            box = tuple(float(value) / scale for value in
                        re.findall(r"\( (-?\d+) (-?\d+) \)", statement) for value in value)
            layer = re.search(r"- LAYER (\S+)", statement)
            if layer:
                layout.layer_blockages.append((layer.group(1), box))
            elif "PLACEMENT" in statement:
                layout.placement_blockages.append(box)


# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------

def component_box(component, master):
    """Placed box of a component; a quarter turn swaps width and height."""
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and
            min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(0.0, width) * max(0.0, height)


def signal_pin_side(component, master):
    """Side (W, E, S or N) on which a macro's signal pins lie once placed."""
    xs = [(box[0] + box[2]) / 2 for name, boxes in master.boxes.items()
          if name not in ("VDD", "VSS") for box in boxes]
    if not xs:
        return None
    mean = sum(xs) / len(xs)
    west = mean < master.width / 2
    mirrored = component.orient in ("FN", "S")
    return "W" if west != mirrored else "E"
