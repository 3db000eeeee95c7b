"""Abstract against layout check"""

import argparse
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECH_LEF = f"{FLOW_HOME}/platforms/asap7/lef/asap7_tech_1x_201209.lef"
LAYER_MAP = f"{FLOW_HOME}/platforms/asap7/KLayout/asap7.lyt"

# Signal layers are obstructed as a whole, so their metal is checked by its extent. The supply layers above
# are checked shape by shape.
TOP_SIGNAL_LAYER = "M7"
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}
LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
OTHER_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                  "COMPONENTS", "BLOCKAGES", "SLOTS", "FILLS", "SCANCHAINS", "GROUPS", "PINPROPERTIES")
PIN_KEYWORDS = ("SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY")


class CheckError(Exception):
    pass


def some(items, word, count=5):
    items = list(items)
    if not items:
        return f"none {word}"
    listing = ", ".join(str(item) for item in items[:count])
    return f"{len(items)} {word} ({listing}{', ...' if len(items) > count else ''})"


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")


class Grid:
    """Converts microns and DEF units to database units of the GDS."""

    def __init__(self, dbu, def_units):
        self.dbu = dbu
        scale = 1.0 / (def_units * dbu)
        if abs(scale - round(scale)) > 1e-9 or round(scale) < 1:
            raise CheckError(f"DEF units of 1/{def_units} um are not a whole number of GDS units of {dbu} um")
        self.def_scale = round(scale)

    def microns(self, text, where):
        try:
            value = float(text) / self.dbu
        except ValueError:
            raise CheckError(f"{where}: {text} is not a number")
        if abs(value - round(value)) > 1e-6:
            raise CheckError(f"{where}: {text} is off the {self.dbu} um grid")
        return round(value)

    def def_value(self, text, where):
        try:
            return int(text) * self.def_scale
        except ValueError:
            raise CheckError(f"{where}: {text} is not a whole number")

    def um(self, value):
        return f"{value * self.dbu:.3f}"

    def box(self, shape):
        box = shape.bbox()
        return f"({self.um(box.left)} {self.um(box.bottom)} {self.um(box.right)} {self.um(box.top)})"


# Platform

def read_routing_layers(path):
    text = read_text(path)
    layers = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", match.group(2), re.M)
        if kind and kind.group(1) == "ROUTING":
            layers.append(match.group(1))
    if not layers:
        raise CheckError(f"{path} has no routing layer")
    return layers


def read_layer_map(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"can't read {path}: {error}")
    text = tree.findtext("reader-options/lefdef/layer-map")
    if not text:
        raise CheckError(f"{path} has no LEF/DEF layer map")
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", text)}
    if not layers:
        raise CheckError(f"can't parse the layer map of {path}")
    return layers


# Abstract

class Abstract:
    def __init__(self):
        self.name = None
        self.foreign = None
        self.origin = None
        self.size = None
        self.pins = {}
        self.obstructions = {}


def read_lef(path, grid):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    tokens = LEF_TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path} ends inside the macro")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while (word := take()) != ";":
            words.append(word)
        return words

    def geometry(owner, shapes):
        layer = None
        while True:
            word = take()
            if word == "END":
                return
            words = statement()
            where = f"{path}: {owner} {word} {' '.join(words)}"
            if word == "LAYER":
                layer = words[0]
                shapes.setdefault(layer, [])
            elif word in ("RECT", "POLYGON"):
                if layer is None:
                    raise CheckError(f"{where}: no layer")
                if words[:1] == ["MASK"]:
                    words = words[2:]
                points = [db.Point(grid.microns(x, where), grid.microns(y, where))
                          for x, y in zip(words[0::2], words[1::2])]
                if len(words) % 2 or len(points) < 2 or (word == "RECT") != (len(points) == 2):
                    raise CheckError(f"{where}: can't parse")
                shapes[layer].append(db.Box(*points) if word == "RECT" else db.Polygon(points))
            elif word not in ("WIDTH", "CLASS"):
                raise CheckError(f"{where}: unsupported geometry")

    abstract = Abstract()
    while position < len(tokens):
        if take() != "MACRO":
            continue
        if abstract.name is not None:
            raise CheckError(f"{path} has more than one macro")
        abstract.name = take()
        while (word := take()) != "END":
            if word == "PIN":
                name = take()
                pin = {"shapes": {}, "DIRECTION": None, "USE": "SIGNAL"}
                while (word := take()) != "END":
                    if word == "PORT":
                        geometry(f"pin {name}", pin["shapes"])
                    else:
                        words = statement()
                        if word in pin:
                            pin[word] = words[0]
                if take() != name:
                    raise CheckError(f"{path}: pin {name} ends with another name")
                if name in abstract.pins:
                    raise CheckError(f"{path}: pin {name} twice")
                abstract.pins[name] = pin
            elif word == "OBS":
                geometry("OBS", abstract.obstructions)
            else:
                words = statement()
                where = f"{path}: {word} {' '.join(words)}"
                if word == "FOREIGN":
                    point = [grid.microns(value, where) for value in words[1:3]]
                    abstract.foreign = (words[0], db.Point(*point) if point else db.Point(0, 0))
                elif word == "ORIGIN":
                    abstract.origin = db.Point(*[grid.microns(value, where) for value in words[0:2]])
                elif word == "SIZE":
                    if len(words) != 3 or words[1] != "BY":
                        raise CheckError(f"{where}: can't parse")
                    abstract.size = (grid.microns(words[0], where), grid.microns(words[2], where))
        if take() != abstract.name:
            raise CheckError(f"{path}: macro {abstract.name} ends with another name")
    if abstract.name is None:
        raise CheckError(f"{path} has no macro")
    if abstract.size is None:
        raise CheckError(f"{path}: macro {abstract.name} has no SIZE")
    return abstract


# Layout database

class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.pins = {}
        self.supply = {}
        self.wired = set()
        self.sections = set()


def def_point(tokens, position, grid, where, last=None):
    """Read ( x y [extension] ) at position, where * repeats a coordinate of the last point."""
    if tokens[position:position + 1] != ["("] or ")" not in tokens[position:]:
        raise CheckError(f"{where}: expected a point at {' '.join(tokens[position:position + 4]) or 'the end'}")
    end = tokens.index(")", position)
    values = tokens[position + 1:end]
    if len(values) not in (2, 3):
        raise CheckError(f"{where}: can't parse the point {' '.join(tokens[position:end + 1])}")
    coordinates = []
    for index, value in enumerate(values[:2]):
        if value == "*":
            if last is None:
                raise CheckError(f"{where}: * with no point before it")
            coordinates.append(last[index])
        else:
            coordinates.append(grid.def_value(value, where))
    extension = grid.def_value(values[2], where) if len(values) == 3 else 0
    return (coordinates[0], coordinates[1], extension), end + 1


def def_pin(tokens, grid):
    """Return the name, direction, use and placed shapes of one pin statement of the PINS section."""
    name = tokens[1]
    where = f"DEF pin {name}"
    groups = []
    for token in tokens[2:-1]:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
        else:
            raise CheckError(f"{where}: can't parse {token}")
    pin = {"NET": name, "DIRECTION": None, "USE": "SIGNAL", "shapes": []}
    ports = [{"shapes": [], "place": None}]
    for group in groups:
        keyword = group[0]
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword] = group[1]
        elif keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif keyword == "LAYER":
            layer = group[1]
            position = group.index("(")
            if position not in (2, 4, 6):
                raise CheckError(f"{where}: can't parse LAYER {' '.join(group[1:])}")
            first, position = def_point(group, position, grid, where)
            second, position = def_point(group, position, grid, where)
            if position != len(group):
                raise CheckError(f"{where}: can't parse LAYER {' '.join(group[1:])}")
            ports[-1]["shapes"].append((layer, db.Box(first[0], first[1], second[0], second[1])))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            point, position = def_point(group, 1, grid, where)
            if position != len(group) - 1 or group[-1] not in ORIENTATIONS:
                raise CheckError(f"{where}: can't parse {' '.join(group)}")
            ports[-1]["place"] = db.Trans(ORIENTATIONS[group[-1]], point[0], point[1])
        elif keyword in ("POLYGON", "VIA"):
            raise CheckError(f"{where}: {keyword} pin shapes are not supported")
        elif keyword not in PIN_KEYWORDS and not keyword.startswith("ANTENNA"):
            raise CheckError(f"{where}: can't parse + {' '.join(group)}")
    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise CheckError(f"{where}: a port with shapes is not placed")
        pin["shapes"] += [(layer, box.transformed(port["place"])) for layer, box in port["shapes"]]
    return name, pin


class SpecialNets:
    """Collects the wire shapes of the special nets, token by token."""

    def __init__(self, grid, shapes):
        self.grid = grid
        self.shapes = shapes
        self.state = "start"
        self.net = None
        self.layer = None
        self.width = None
        self.last = None
        self.after_via = False
        self.pending = []
        self.depth = 0

    def add(self, layer, shape):
        self.shapes.setdefault(self.net, {}).setdefault(layer, []).append(shape)

    def segment(self, point):
        where = f"special net {self.net}"
        x, y, extension = point
        if self.after_via:
            raise CheckError(f"{where}: a wire continues past a via on {self.layer}, which this check can't follow")
        if self.last is not None and (x, y) != self.last[:2]:
            last_x, last_y, last_extension = self.last
            half = self.width // 2
            if self.width % 2:
                raise CheckError(f"{where}: odd width {self.width} on {self.layer}")
            if x == last_x:
                low, high = sorted(((last_y, last_extension), (y, extension)))
                box = db.Box(x - half, low[0] - low[1], x + half, high[0] + high[1])
            elif y == last_y:
                low, high = sorted(((last_x, last_extension), (x, extension)))
                box = db.Box(low[0] - low[1], y - half, high[0] + high[1], y + half)
            else:
                raise CheckError(f"{where}: diagonal wire on {self.layer}")
            self.add(self.layer, box)
        self.last = point

    def feed(self, tokens):
        """Take the tokens of one line. A point split over two lines is refused, since it is read whole."""
        position = 0
        while position < len(tokens):
            token = tokens[position]
            state = self.state
            position += 1
            if state == "start":
                if token != "-":
                    raise CheckError(f"special nets: expected a net at {token}")
                self.state = "name"
            elif state == "name":
                self.net = token
                self.state = "connections"
            elif state == "connections":
                if token in ("(", ")"):
                    self.depth += 1 if token == "(" else -1
                elif token == "+" and not self.depth:
                    self.state = "keyword"
                elif token == ";" and not self.depth:
                    self.state = "start"
            elif state == "keyword":
                self.last = None
                self.after_via = False
                if token in ("ROUTED", "FIXED", "COVER"):
                    self.state = "layer"
                elif token == "SHIELD":
                    self.state = "shield"
                elif token in ("SHAPE", "STYLE"):
                    self.state = "modifier"
                elif token in ("RECT", "POLYGON"):
                    self.pending = [token]
                    self.state = "figure"
                elif token in ("VIA", "USE", "SOURCE", "VOLTAGE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP",
                               "FIXEDBUMP", "PROPERTY"):
                    self.state = "skip"
                else:
                    raise CheckError(f"special net {self.net}: unknown keyword {token}")
            elif state == "shield":
                self.state = "layer"
            elif state == "layer":
                self.layer = token
                self.last = None
                self.after_via = False
                self.state = "width"
            elif state == "width":
                self.width = self.grid.def_value(token, f"special net {self.net}")
                self.state = "points"
            elif state == "modifier":
                self.state = "points"
            elif state in ("points", "via"):
                if token == "(":
                    point, position = def_point(tokens, position - 1, self.grid, f"special net {self.net}",
                                                self.last)
                    self.segment(point)
                    self.state = "points"
                elif token == "NEW":
                    self.state = "layer"
                elif token == "+":
                    self.state = "keyword_in_wire"
                elif token == ";":
                    self.state = "start"
                elif token == "MASK":
                    position += 1
                elif state == "via" and token in ORIENTATIONS:
                    pass
                elif state == "via" and token == "DO":
                    position += 6
                else:
                    if self.last is None:
                        raise CheckError(f"special net {self.net}: via {token} before any point")
                    self.after_via = True
                    self.state = "via"
            elif state == "keyword_in_wire":
                if token in ("SHAPE", "STYLE", "MASK"):
                    self.state = "modifier"
                else:
                    self.state = "keyword"
                    position -= 1
            elif state == "figure":
                if token in ("+", ";") and len(self.pending) > 2 and self.pending[-1] == ")":
                    self.figure()
                    self.state = "keyword" if token == "+" else "start"
                else:
                    self.pending.append(token)
            elif state == "skip":
                if token == "+":
                    self.state = "keyword"
                elif token == ";":
                    self.state = "start"

    def figure(self):
        where = f"special net {self.net}"
        kind, layer, *rest = self.pending
        if rest[:2] == ["+", "MASK"]:
            rest = rest[3:]
        points = []
        position = 0
        while position < len(rest):
            point, position = def_point(rest, position, self.grid, where, points[-1] if points else None)
            points.append(point)
        if kind == "RECT" and len(points) == 2:
            self.add(layer, db.Box(points[0][0], points[0][1], points[1][0], points[1][1]))
        elif kind == "POLYGON" and len(points) >= 3:
            self.add(layer, db.Polygon([db.Point(x, y) for x, y, _ in points]))
        else:
            raise CheckError(f"{where}: can't parse {' '.join(self.pending)}")


def read_def(path, dbu):
    layout = Layout()
    grid = None
    section = None
    statement = []
    special = None
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "END" and len(words) == 2 and words[1] == "DESIGN":
                    layout.sections.add("END DESIGN")
                    break
                if keyword == "DESIGN":
                    layout.design = words[1]
                elif keyword == "UNITS":
                    if not re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+\d+\s*;\s*$", line):
                        raise CheckError(f"{path}:{number}: can't parse {line.strip()}")
                    layout.units = int(words[3])
                    grid = Grid(dbu, layout.units)
                elif keyword == "DIEAREA":
                    if grid is None:
                        raise CheckError(f"{path}:{number}: DIEAREA before UNITS")
                    points = []
                    position = 1
                    while words[position:position + 1] == ["("]:
                        point, position = def_point(words, position, grid, f"{path}:{number}")
                        points.append(db.Point(point[0], point[1]))
                    if words[position:] != [";"] or len(points) < 2:
                        raise CheckError(f"{path}:{number}: can't parse DIEAREA")
                    layout.die = db.Box(*points) if len(points) == 2 else db.Polygon(points)
                elif keyword in ("PINS", "SPECIALNETS"):
                    if grid is None:
                        raise CheckError(f"{path}:{number}: {keyword} before UNITS")
                    section = keyword
                    layout.sections.add(keyword)
                    special = SpecialNets(grid, layout.supply)
                elif keyword == "NETS":
                    section = keyword
                    net = None
                elif keyword in OTHER_SECTIONS:
                    section = "other"
                continue
            if line.startswith("END "):
                words = line.split()
                if section == "PINS" and statement:
                    raise CheckError(f"{path}:{number}: END PINS inside a pin")
                if section == "SPECIALNETS" and special.state != "start":
                    raise CheckError(f"{path}:{number}: END SPECIALNETS inside net {special.net}")
                if section != "other" and words[1:2] != [section]:
                    raise CheckError(f"{path}:{number}: {line.strip()} ends section {section}")
                section = None
                continue
            try:
                if section == "PINS":
                    statement += line.split()
                    if statement and statement[-1] == ";":
                        if statement[0] != "-" or len(statement) < 3:
                            raise CheckError(f"can't parse {' '.join(statement[:6])}")
                        name, pin = def_pin(statement, grid)
                        if name in layout.pins:
                            raise CheckError(f"pin {name} twice")
                        layout.pins[name] = pin
                        statement = []
                elif section == "SPECIALNETS":
                    special.feed(line.split())
                elif section == "NETS":
                    if line.lstrip().startswith("- "):
                        net = line.split()[1]
                    if "ROUTED " in line or "FIXED " in line or "COVER " in line:
                        layout.wired.add(net)
            except CheckError as error:
                raise CheckError(f"{path}:{number}: {error}")
    if section is not None:
        raise CheckError(f"{path} ends inside {section}")
    if "END DESIGN" not in layout.sections:
        raise CheckError(f"{path} is cut short, with no END DESIGN")
    for name, value in (("DESIGN", layout.design), ("UNITS", layout.units), ("DIEAREA", layout.die)):
        if value is None:
            raise CheckError(f"{path} has no {name}")
    for name in ("PINS", "SPECIALNETS"):
        if name not in layout.sections:
            raise CheckError(f"{path} has no {name} section")
    return layout, grid


# Checks

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, condition, text):
        print(f"{'pass' if condition else 'FAIL'}: {text}", flush=True)
        if not condition:
            self.failures += 1


def region_of(shapes):
    region = db.Region()
    for shape in shapes:
        region.insert(shape)
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("def_file", metavar="def", help="routed layout database of the block")
    parser.add_argument("gds", help="merged layout of the block")
    arguments = parser.parse_args()
    report = Report()
    start = time.time()

    try:
        # Read the platform's layers
        routing_layers = read_routing_layers(TECH_LEF)
        gds_layers = read_layer_map(LAYER_MAP)
        print(f"abstract check: {len(routing_layers)} routing layers in {TECH_LEF}, "
              f"{len(gds_layers)} layers mapped in {LAYER_MAP}", flush=True)

        # Read the layout
        print(f"abstract check: reading {arguments.gds}", flush=True)
        if not os.path.isfile(arguments.gds):
            raise CheckError(f"no GDS {arguments.gds}")
        gds = db.Layout()
        try:
            gds.read(arguments.gds)
        except RuntimeError as error:
            raise CheckError(f"can't read {arguments.gds}: {error}")

        print(f"abstract check: reading {arguments.def_file}", flush=True)
        layout, grid = read_def(arguments.def_file, gds.dbu)
        signal_pins = {name: pin for name, pin in layout.pins.items() if pin["USE"] not in ("POWER", "GROUND")}
        wires = sum(len(boxes) for layers in layout.supply.values() for boxes in layers.values())
        print(f"abstract check: design {layout.design}, {len(layout.pins)} pins ({len(signal_pins)} signal), "
              f"{wires} special wire shapes on nets {', '.join(sorted(layout.supply))}", flush=True)

        print(f"abstract check: reading {arguments.lef}", flush=True)
        abstract = read_lef(arguments.lef, grid)
        print(f"abstract check: macro {abstract.name}, {len(abstract.pins)} pins, obstructions on "
              f"{', '.join(abstract.obstructions) or 'no layer'}", flush=True)

        top = gds.cell(abstract.name)
        if top is None:
            raise CheckError(f"{arguments.gds} has no cell {abstract.name}")
        others = [cell for cell in gds.top_cells() if cell.cell_index() != top.cell_index()]
        print(f"abstract check: GDS cell {top.name}, dbu {gds.dbu} um, "
              f"{some(sorted(cell.name for cell in others), 'other top cells', 3)}", flush=True)
        if not top.is_top():
            raise CheckError(f"{arguments.gds}: {abstract.name} is not a top cell")
    except CheckError as error:
        stop(error)

    def layer_index(name):
        if name not in gds_layers:
            return None
        return gds.find_layer(*gds_layers[name])

    def top_boxes(name):
        index = layer_index(name)
        return [] if index is None else [shape.box for shape in top.shapes(index).each() if shape.is_box()]

    def metal_under(name, region):
        """Drawn metal of the layer that touches the region, through the whole hierarchy."""
        index = layer_index(name)
        if index is None or region.is_empty():
            return db.Region()
        return db.Region(db.RecursiveShapeIterator(gds, top, index, region, True))

    # Check the outline
    outline = db.Box(0, 0, *abstract.size)
    origin = abstract.origin or db.Point(0, 0)
    foreign = abstract.foreign or (None, None)
    foreign_point = f"{grid.um(foreign[1].x)} {grid.um(foreign[1].y)}" if foreign[1] else "missing"
    report.check(origin == db.Point(0, 0) and foreign == (top.name, db.Point(0, 0)),
                 f"the abstract's origin is 0 0 (ORIGIN {grid.um(origin.x)} {grid.um(origin.y)}"
                 f"{'' if abstract.origin else ' by default'}) and it stands for GDS cell {top.name} at 0 0 "
                 f"(FOREIGN {foreign[0]} {foreign_point})")
    report.check(layout.design == abstract.name,
                 f"the abstract's macro {abstract.name} is the DEF's design {layout.design}")
    report.check(isinstance(layout.die, db.Box) and layout.die == outline,
                 f"the abstract's size {grid.box(outline)} equals the DEF's die area "
                 f"{grid.box(layout.die.bbox())}{'' if isinstance(layout.die, db.Box) else ', which is a polygon'}")
    bounds = top.bbox()
    report.check(outline.contains(bounds.p1) and outline.contains(bounds.p2),
                 f"the GDS cell's shapes lie within the outline: they span {grid.box(bounds)}")
    for name in ("DIEAREA", "BOUNDARY"):
        index = layer_index(name)
        boxes = [shape.bbox() for shape in top.shapes(index).each()] if index is not None else []
        if not boxes:
            print(f"abstract check: no {name} shape ({'/'.join(map(str, gds_layers.get(name, ())))}) in the GDS")
            continue
        report.check(boxes == [outline] and all(shape.is_box() for shape in top.shapes(index).each()),
                     f"the GDS {name} layer ({'/'.join(map(str, gds_layers[name]))}) holds the outline only: "
                     f"{plural(len(boxes), 'shape')}, {', '.join(map(grid.box, boxes[:5]))}")

    # Compare the signal pins with the DEF's
    print(f"abstract check: {len(signal_pins)} signal pins in the DEF", flush=True)
    missing = [name for name in layout.pins if name not in abstract.pins]
    different = []
    for name, pin in signal_pins.items():
        if name not in abstract.pins:
            continue
        lef_pin = abstract.pins[name]
        lef_shapes = sorted((layer, box.to_s()) for layer, boxes in lef_pin["shapes"].items() for box in boxes)
        def_shapes = sorted((layer, box.to_s()) for layer, box in pin["shapes"])
        if lef_shapes != def_shapes or lef_pin["DIRECTION"] != pin["DIRECTION"] or lef_pin["USE"] != pin["USE"]:
            different.append(name)
    extra = [name for name in abstract.pins if name not in layout.pins]
    report.check(not missing and not extra,
                 f"the abstract has a pin for every DEF pin and no other: {len(abstract.pins)} pins against "
                 f"{len(layout.pins)}, {some(missing, 'missing')}, {some(extra, 'extra')}")
    agree = sum(name in abstract.pins for name in signal_pins) - len(different)
    report.check(not different, f"each signal pin has the DEF pin's layer, placed rectangle, direction and use: "
                                f"{agree} agree, {some(different, 'differ')}")
    for name in different[:3]:
        lef_pin = abstract.pins[name]
        print(f"abstract check: {name} is "
              f"{'; '.join(f'{layer} {grid.box(box)}' for layer, boxes in lef_pin['shapes'].items() for box in boxes)}"
              f" {lef_pin['DIRECTION']} in the abstract, "
              f"{'; '.join(f'{layer} {grid.box(box)}' for layer, box in signal_pins[name]['shapes'])}"
              f" {signal_pins[name]['DIRECTION']} in the DEF")

    # Find the signal pins in the GDS
    # The merge writes each DEF pin as a box on the layer's pin datatype, with a label of its name on the
    # label datatype. The drawn metal under the pin comes from the routing. The abstract's shapes are
    # looked for too, so that a pin moved in the abstract is missed here as well.
    placed = {(name, layer, box.to_s()): box for name, pin in signal_pins.items() for layer, box in pin["shapes"]}
    for name in signal_pins:
        for layer, boxes in abstract.pins.get(name, {"shapes": {}})["shapes"].items():
            placed.update({(name, layer, box.to_s()): box for box in boxes})
    pin_layers = sorted({layer for _, layer, _ in placed})
    absent, unlabelled, bare = [], [], []
    stray_pins = stray_labels = 0
    for layer in pin_layers:
        wanted = [(name, box) for (name, shape_layer, _), box in placed.items() if shape_layer == layer]
        index = layer_index(f"{layer}.PIN")
        found = set(box.to_s() for box in top_boxes(f"{layer}.PIN"))
        labels = {}
        label_index = layer_index(f"{layer}.LABEL")
        if label_index is not None:
            for shape in top.shapes(label_index).each(db.Shapes.STexts):
                labels.setdefault(shape.text_string, []).append(shape.text_pos)
        absent += [name for name, box in wanted if index is None or box.to_s() not in found]
        unlabelled += [name for name, box in wanted if not any(box.contains(point) for point in labels.get(name, []))]
        wanted_boxes = set(box.to_s() for _, box in wanted)
        stray_pins += len(found - wanted_boxes)
        stray_labels += sum(len(points) for text, points in labels.items() if text not in signal_pins)
        pins = region_of(box for _, box in wanted)
        uncovered = [polygon.bbox() for polygon in (pins - metal_under(layer, pins)).each()]
        bare += [name for name, box in wanted if any(box.overlaps(area) for area in uncovered)]
        print(f"abstract check: {layer} {plural(len(wanted), 'pin shape')}, {len(found)} GDS pin boxes, "
              f"{sum(map(len, labels.values()))} labels", flush=True)
    report.check(not absent and not stray_pins,
                 f"the GDS has each signal pin's box on its layer's pin datatype: {some(absent, 'absent')}, "
                 f"{stray_pins} pin boxes of no signal pin")
    report.check(not unlabelled,
                 f"the GDS labels each signal pin with its name inside the pin box: {some(unlabelled, 'unlabelled')}, "
                 f"{stray_labels} labels naming no signal pin")
    unwired = [name for name in bare if signal_pins[name]["NET"] not in layout.wired]
    report.check(not bare, f"drawn metal covers each signal pin in the GDS: {some(bare, 'uncovered')}, "
                           f"{len(unwired)} of them on nets without wires in the DEF")

    # Check the supply pins against the straps
    # The supply pins are the straps, so the wires are compared and the enclosures of vias are left out.
    for net in ("VDD", "VSS"):
        lef_pin = abstract.pins.get(net)
        if lef_pin is None or not lef_pin["shapes"]:
            report.check(False, f"the abstract has a supply pin {net} with shapes")
            continue
        for layer, boxes in sorted(lef_pin["shapes"].items()):
            pins = region_of(boxes)
            straps = region_of(layout.supply.get(net, {}).get(layer, []))
            def_pin = region_of(box for shape_layer, box in layout.pins.get(net, {}).get("shapes", [])
                                if shape_layer == layer)
            uncovered = pins - metal_under(layer, pins)
            label_index = layer_index(f"{layer}.LABEL")
            labels = [shape.text_pos for shape in top.shapes(label_index).each(db.Shapes.STexts)
                      if shape.text_string == net] if label_index is not None else []
            report.check((pins ^ straps).is_empty(),
                         f"supply pin {net} on {layer} equals the DEF's {net} wires there: "
                         f"{plural(len(boxes), 'pin shape')}, "
                         f"{plural(len(layout.supply.get(net, {}).get(layer, [])), 'wire')}, "
                         f"{some(map(grid.box, (pins ^ straps).each_merged()), 'mismatched')}")
            report.check((pins ^ def_pin).is_empty(),
                         f"supply pin {net} on {layer} equals the DEF pin {net} there: "
                         f"{some(map(grid.box, (pins ^ def_pin).each_merged()), 'mismatched')}")
            report.check(uncovered.is_empty() and any(box.contains(point) for box in boxes for point in labels),
                         f"the GDS has {layer} metal under supply pin {net} and a label {net} on it: "
                         f"{some(map(grid.box, uncovered.each_merged()), 'bare')}, {plural(len(labels), 'label')}")

    # Check the obstructions over the GDS metal
    # A signal layer is checked by the extent of its metal, which is enough when the obstruction is the
    # outline. The layers above are checked shape by shape.
    signal_level = routing_layers.index(TOP_SIGNAL_LAYER) if TOP_SIGNAL_LAYER in routing_layers else -1
    if signal_level < 0:
        report.check(False, f"{TOP_SIGNAL_LAYER} is a routing layer of {TECH_LEF}")
    for level, layer in enumerate(routing_layers):
        if layer not in gds_layers:
            print(f"abstract check: {layer} has no GDS layer in the layer map, so it is not checked")
            continue
        obstructions = abstract.obstructions.get(layer, [])
        pins = [box for pin in abstract.pins.values() for box in pin["shapes"].get(layer, [])]
        cover = region_of(obstructions + pins)
        indexes = [index for index in (layer_index(layer), layer_index(f"{layer}.PIN")) if index is not None]
        extent = db.Box()
        for index in indexes:
            extent += top.bbox(index)
        what = f"{plural(len(obstructions), 'obstruction')} and {plural(len(pins), 'pin shape')}"
        if extent.empty():
            print(f"abstract check: {layer} has no GDS metal, {what} in the abstract")
            continue
        if level <= signal_level:
            open_area = db.Region(extent) - cover
            report.check(open_area.is_empty(),
                         f"{layer} GDS metal spans {grid.box(extent)}, under {what}: "
                         f"{some(map(grid.box, open_area.each_merged()), 'open')}")
        else:
            metal = db.Region()
            for index in indexes:
                metal += db.Region(top.begin_shapes_rec(index))
            outside = metal.not_inside(cover)
            report.check(outside.is_empty(),
                         f"{layer} GDS metal, {plural(metal.count(), 'shape')} in {grid.box(extent)}, "
                         f"lies under {what}: "
                         f"{some(map(grid.box, outside.each()), 'outside')}")

    print(f"abstract check: {time.time() - start:.0f} s")
    print(f"abstract check: {'FAIL' if report.failures else 'PASS'}")
    sys.exit(1 if report.failures else 0)


def stop(text):
    print(f"FAIL: {text}")
    print("abstract check: FAIL")
    sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        traceback.print_exc()
        stop(f"the check crashed: {type(error).__name__}: {error}")
