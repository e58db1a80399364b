# ===========================================================================
# layout_db.py : LEF, DEF and netlist readers for project checks
# ===========================================================================

import gzip
import re
from dataclasses import dataclass, field


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def plain_name(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)
    pin_boxes: dict = field(default_factory=dict)
    obstructions: list = field(default_factory=list)

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")


def read_lef(paths, masters=None):
    masters = {} if masters is None else masters
    for path in paths:
        master = None
        pin = None
        layer = None
        obstruction = False
        rule_width = None
        with open_text(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head == "MACRO" or (head == "SITE" and master is None):
                    master = Master(words[1], kind="SITE" if head == "SITE" else "")
                    masters[master.name] = master
                elif master is None:
                    continue
                elif head == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif head == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif head == "PIN":
                    pin = words[1]
                    master.pins[pin] = {"direction": "", "use": "SIGNAL"}
                    master.pin_boxes[pin] = []
                elif pin is not None and head == "DIRECTION":
                    master.pins[pin]["direction"] = words[1]
                elif pin is not None and head == "USE":
                    master.pins[pin]["use"] = words[1]
                elif pin is not None and head == "LAYER":
                    layer = words[1]
                elif pin is not None and head == "RECT":
                    box = [float(value) for value in words[1:5]]
                    master.pin_boxes[pin].append((layer, box))
                elif head == "OBS":
                    obstruction = True
                elif obstruction and head == "LAYER":
                    layer = words[1]
                    rule_width = float(words[words.index("DESIGNRULEWIDTH") + 1]) \
                        if "DESIGNRULEWIDTH" in words else None
                elif obstruction and head == "RECT":
                    box = [float(value) for value in words[1:5]]
                    master.obstructions.append((layer, box, rule_width))
                elif obstruction and head == "END" and len(words) == 1:
                    obstruction = False
                elif head == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    halo: tuple = ()


@dataclass
class Pin:
    name: str
    net: str
    direction: str = ""
    use: str = "SIGNAL"
    layer: str = ""
    box: tuple = ()
    x: float = 0.0
    y: float = 0.0
    placed: bool = False


@dataclass
class Design:
    name: str = ""
    units: float = 1000.0
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)

    def core_box(self):
        if not self.rows:
            return self.die
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


def _statements(text):
    buffer = []
    for line in text:
        if line.lstrip().startswith("#"):
            continue
        if line.split()[:1] == ["END"]:
            if buffer:
                yield " ".join(buffer).split()
                buffer = []
            yield line.split()
            continue
        for part in re.split(r"(;)", line):
            if part == ";":
                yield " ".join(buffer).split()
                buffer = []
            elif part.strip():
                buffer.append(part.strip())
    if buffer:
        yield " ".join(buffer).split()


def _parenthesised(words, start):
    values = []
    index = words.index("(", start) + 1
    while words[index] != ")":
        values.append(words[index])
        index += 1
    return values


def read_def(path, masters, with_nets=True):
    design = Design()
    section = None
    scale = 1.0
    for words in _statements(open_text(path)):
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "DESIGN":
                design.name = words[1]
            elif head == "UNITS":
                design.units = float(words[3])
                scale = 1.0 / design.units
            elif head == "DIEAREA":
                points = [float(word) * scale for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = points[0::2], points[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                _add_row(design, words, masters, scale)
            elif head in ("COMPONENTS", "PINS", "NETS"):
                section = head
            continue
        if head == "END":
            section = None
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            _add_component(design, words, scale)
        elif section == "PINS":
            _add_pin(design, words, scale)
        elif section == "NETS" and with_nets:
            _add_net(design, words)
    return design


def _add_row(design, words, masters, scale):
    site = masters.get(words[2])
    x, y = float(words[3]) * scale, float(words[4]) * scale
    count_x = int(words[words.index("DO") + 1])
    count_y = int(words[words.index("DO") + 3])
    step_x = float(words[words.index("STEP") + 1]) * scale if "STEP" in words else 0.0
    width = count_x * step_x if step_x else (site.width if site else 0.0)
    height = site.height if site and site.height else 0.27
    design.rows.append((x, y, x + width, y + height * max(count_y, 1)))


def _add_component(design, words, scale):
    component = Component(words[1], words[2])
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            component.status = word
            x, y = _parenthesised(words, index)
            component.x, component.y = float(x) * scale, float(y) * scale
            component.orient = words[words.index(")", index) + 1]
        elif word == "HALO":
            values = [float(value) * scale for value in words[index + 1:index + 5] if value != "SOFT"]
            component.halo = tuple(values)
    design.components[component.name] = component


def _add_pin(design, words, scale):
    pin = Pin(words[1], words[words.index("NET") + 1] if "NET" in words else words[1])
    for index, word in enumerate(words):
        if word == "DIRECTION":
            pin.direction = words[index + 1]
        elif word == "USE":
            pin.use = words[index + 1]
        elif word == "LAYER" and not pin.layer:
            pin.layer = words[index + 1]
            first = _parenthesised(words, index)
            second = _parenthesised(words, words.index(")", index) + 1)
            pin.box = tuple(float(value) * scale for value in first + second)
        elif word in ("PLACED", "FIXED"):
            x, y = _parenthesised(words, index)
            pin.x, pin.y = float(x) * scale, float(y) * scale
            pin.placed = True
    design.pins[pin.name] = pin


def _add_net(design, words):
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    design.nets[name] = connections


# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

class LayoutError(ValueError):
    pass


def def_section(text, name):
    match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END\s+" + name, text, re.M | re.S)
    if not match:
        raise LayoutError(f"no {name} section")
    return match.group(1)


def route_segments(body, layers, special):
    """Yield (layer, x1, y1, x2, y2, width) of every two-point wire, in
    database units; the width is that of a special wire, else 0."""
    statement = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)(.*?)(?=\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER)|;)",
                           re.S)
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for match in statement.finditer(body):
        layer, rest = match.group(1), match.group(2)
        if layer not in layers:
            continue
        width = 0
        if special:
            found = re.match(r"\s*(\d+)", rest)
            if not found:
                raise LayoutError(f"special wire on {layer} without a width")
            width = int(found.group(1))
        rest = re.sub(r"\bRECT\s*\([^)]*\)", "", rest)
        previous = None
        for x_text, y_text in point.findall(rest):
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous is not None and (x, y) != previous:
                yield layer, previous[0], previous[1], x, y, width
            previous = (x, y)


def track_positions(text, layer, direction, units):
    """Track positions of a layer across its direction, in um."""
    axis = "X" if direction == "VERTICAL" else "Y"
    positions = set()
    for start, count, step in re.findall(r"^TRACKS\s+" + axis + r"\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+"
                                         + re.escape(layer) + r"\s*;", text, re.M):
        for index in range(int(count)):
            positions.add((int(start) + index * int(step)) / units)
    if not positions:
        raise LayoutError(f"no {axis} tracks for {layer}")
    return sorted(positions)


# ---------------------------------------------------------------------------
# Placement geometry
# ---------------------------------------------------------------------------

def placed_box(component, master):
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def dbu_box(box, units):
    """A box in whole database units, so that abutting edges compare equal."""
    return tuple(round(value * units) for value in box)


def transform_point(x, y, master, orient):
    """A point of the master, in the placed instance's frame from its lower left corner."""
    width, height = master.width, master.height
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    return table[orient]


def box_side(box, outline):
    """The outline edge that a box lies nearest."""
    distances = {
        "west": abs(box[0] - outline[0]),
        "south": abs(box[1] - outline[1]),
        "east": abs(outline[2] - box[2]),
        "north": abs(outline[3] - box[3]),
    }
    return min(distances, key=distances.get)


# ---------------------------------------------------------------------------
# Vt flavours of ASAP7 cells
# ---------------------------------------------------------------------------

FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def flavour(master_name):
    match = FLAVOUR_SUFFIX.search(master_name)
    return FLAVOUR_NAMES[match[1]] if match else None


def netlist_cells(path):
    """Master names of the cell instances in a flat structural Verilog netlist."""
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    masters = []
    statement = ""
    with open_text(path) as text:
        for line in text:
            line = line.split("//")[0]
            statement += " " + line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) >= 2 and words[0] not in keywords and re.match(r"[A-Za-z_]", words[0]):
                masters.append(words[0])
    return masters
