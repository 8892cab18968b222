#!/usr/bin/env python3
import argparse
import bisect
import collections
import csv
import math
import os
import re
import sys

PLATFORM_LEF = "/opt/orfs/flow/platforms/asap7/lef"
CELL_LEFS = [f"{PLATFORM_LEF}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]

# Unit classes as the floorplan stage sorts them
UNIT_CLASSES = [
    ("skid", re.compile(r"skid|^u_ev_(in|out)$", re.I)),
    ("centre", re.compile(r"router|cfg|config|bist", re.I)),
    ("south", re.compile(r"ahb|bridge|reset_sync|rst_sync", re.I)),
]
SPINE_UNIT = re.compile(r"^u_spine[./]([^./]+)[./]")
SPINE_TOP = re.compile(r"^u_spine[./]")
SYNTHESIZED = re.compile(r"^_\d+_$")

# Cells added by the flow, by instance name
FLOW_CELLS = [
    ("clock", re.compile(r"^(clkbuf|clkload|spine_delay|tile_delay|hclk_delay|cts)")),
    ("hold", re.compile(r"^hold\d+$")),
    ("scan_enable", re.compile(r"^scan_enable_(chain\d+_leaf|driver)\d+$")),
    ("repair", re.compile(r"^(rebuffer|split|wire|max_length|load_slew|input|output|remap)\d+$")),
    ("repair", re.compile(r"_buffer\d*$")),
]
REPAIR_STEM = re.compile(r"^(.*?)\d*$")

CLASS_ORDER = ["centre", "south", "skid", "free", "unassigned", "feedthrough", "repair",
               "clock", "hold", "scan_enable", "tap", "fill"]
PIN_GROUPS = [("link", re.compile(r"^(lin|lout)_")), ("config", re.compile(r"^cfg_")),
              ("bist", re.compile(r"^bist_"))]
PORT_GROUPS = [("scan", re.compile(r"^scan_(in|out)\[")), ("event", re.compile(r"^ev_(in|out)_")),
               ("clock", re.compile(r"^(core_clk|hclk)$"))]


class ParseError(Exception):
    pass


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.origin = (0.0, 0.0)
        self.pins = {}

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "INPUT" and pin.use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "OUTPUT" and pin.use not in ("POWER", "GROUND")]


class MacroPin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.rects = []


class Library:
    def __init__(self):
        self.dbu = None
        self.layers = {}
        self.vias = {}
        self.macros = {}
        self.sites = {}


class Cursor:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.index = 0

    def done(self):
        return self.index >= len(self.tokens)

    def line(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return self.tokens[-1][1] if self.tokens else 0

    def fail(self, message):
        raise ParseError(f"{self.path}:{self.line()}: {message}")

    def peek(self, ahead=0):
        if self.index + ahead >= len(self.tokens):
            return None
        return self.tokens[self.index + ahead][0]

    def next(self):
        if self.done():
            self.fail("unexpected end of file")
        token = self.tokens[self.index][0]
        self.index += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def at_end(self, name):
        return self.peek() == "END" and self.peek(1) == name

    def skip_block(self, name):
        while not self.at_end(name):
            self.next()
        self.index += 2


def lef_tokens(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    line = 1
    for match in re.finditer(r'"[^"]*"|#[^\n]*|\n|;|[^\s;"]+|"', text):
        token = match.group(0)
        if token == "\n":
            line += 1
        elif token.startswith("#"):
            continue
        elif token == '"':
            raise ParseError(f"{path}:{line}: unterminated string")
        else:
            tokens.append((token, line))
            line += token.count("\n")
    return tokens


def number(cursor, token):
    try:
        return float(token)
    except ValueError:
        cursor.fail(f"expected a number, found {token!r}")


def read_lef(path, library):
    if not os.path.isfile(path):
        raise ParseError(f"{path}: no such file")
    cursor = Cursor(path, lef_tokens(path))
    ended = False
    while not cursor.done():
        keyword = cursor.next()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID", "CLEARANCEMEASURE",
                       "USEMINSPACING", "NOWIREEXTENSIONATPIN", "NAMESCASESENSITIVE", "FIXEDMASK"):
            cursor.statement()
        elif keyword == "UNITS":
            while not cursor.at_end("UNITS"):
                words = cursor.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    library.dbu = int(number(cursor, words[2]))
            cursor.index += 2
        elif keyword == "PROPERTYDEFINITIONS":
            cursor.skip_block("PROPERTYDEFINITIONS")
        elif keyword == "SPACING":
            cursor.skip_block("SPACING")
        elif keyword in ("VIARULE", "NONDEFAULTRULE"):
            cursor.skip_block(cursor.next())
        elif keyword == "SITE":
            name = cursor.next()
            while not cursor.at_end(name):
                words = cursor.statement()
                if words and words[0] == "SIZE":
                    library.sites[name] = (number(cursor, words[1]), number(cursor, words[3]))
            cursor.index += 2
        elif keyword == "LAYER":
            read_lef_layer(cursor, library)
        elif keyword == "VIA":
            read_lef_via(cursor, library)
        elif keyword == "MACRO":
            read_lef_macro(cursor, library)
        elif keyword == "BEGINEXT":
            while cursor.next() != "ENDEXT":
                pass
        elif keyword == "END" and cursor.peek() == "LIBRARY":
            cursor.next()
            ended = True
            break
        else:
            cursor.fail(f"unknown LEF statement {keyword!r}")
    if not ended:
        cursor.fail("no END LIBRARY, the file looks truncated")


def read_lef_layer(cursor, library):
    name = cursor.next()
    layer = {"name": name, "type": None, "direction": None, "pitch": None, "width": None,
             "spacing": None, "spacing_table": []}
    while not cursor.at_end(name):
        words = cursor.statement()
        if not words:
            continue
        key = words[0]
        if key == "TYPE":
            layer["type"] = words[1]
        elif key == "DIRECTION":
            layer["direction"] = words[1]
        elif key == "PITCH":
            layer["pitch"] = [number(cursor, word) for word in words[1:]]
        elif key == "WIDTH" and len(words) == 2:
            layer["width"] = number(cursor, words[1])
        elif key == "SPACING" and len(words) == 2 and layer["spacing"] is None:
            layer["spacing"] = number(cursor, words[1])
        elif key == "SPACINGTABLE":
            if words[1] != "PARALLELRUNLENGTH":
                cursor.fail(f"layer {name}: spacing table {words[1]} is not handled")
            index = 2
            while index < len(words) and words[index] != "WIDTH":
                index += 1
            columns = index - 2
            while index < len(words):
                if words[index] != "WIDTH":
                    cursor.fail(f"layer {name}: unexpected {words[index]!r} in the spacing table")
                row = [number(cursor, word) for word in words[index + 1:index + 2 + columns]]
                layer["spacing_table"].append((row[0], max(row[1:])))
                index += 2 + columns
    cursor.index += 2
    library.layers[name] = layer


def read_lef_via(cursor, library):
    name = cursor.next()
    if cursor.peek() in ("DEFAULT", "Default", "GENERATED"):
        cursor.next()
    shapes = collections.defaultdict(list)
    layer = None
    while not cursor.at_end(name):
        words = cursor.statement()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [number(cursor, word) for word in words[-4:]]
            if layer is None:
                cursor.fail(f"via {name}: RECT before LAYER")
            shapes[layer].append(tuple(values))
        elif words[0] in ("RESISTANCE", "FOREIGN", "TOPOFSTACKONLY", "PROPERTY"):
            continue
        else:
            cursor.fail(f"via {name}: {words[0]!r} is not handled")
    cursor.index += 2
    library.vias[name] = {"unit": "um", "shapes": dict(shapes)}


def read_lef_shapes(cursor, owner):
    rects = []
    layer = None
    while cursor.peek() != "END":
        words = cursor.statement()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [number(cursor, word) for word in words[-4:]]
            rects.append((layer, tuple(values)))
        elif words[0] in ("POLYGON", "PATH", "VIA", "WIDTH", "CLASS", "DESIGNRULEWIDTH"):
            continue
        else:
            cursor.fail(f"{owner}: {words[0]!r} is not handled in a port")
    cursor.next()
    return rects


def read_lef_macro(cursor, library):
    name = cursor.next()
    macro = Macro(name)
    while not cursor.at_end(name):
        keyword = cursor.peek()
        if keyword == "PIN":
            cursor.next()
            pin = MacroPin(cursor.next())
            while not cursor.at_end(pin.name):
                if cursor.peek() == "PORT":
                    cursor.next()
                    pin.rects.extend(read_lef_shapes(cursor, f"{name}/{pin.name}"))
                    continue
                words = cursor.statement()
                if words[0] == "DIRECTION":
                    pin.direction = words[1]
                elif words[0] == "USE":
                    pin.use = words[1]
            cursor.index += 2
            if pin.direction is None:
                cursor.fail(f"macro {name} pin {pin.name} has no direction")
            macro.pins[pin.name] = pin
        elif keyword == "OBS":
            cursor.next()
            read_lef_shapes(cursor, f"{name} OBS")
        else:
            words = cursor.statement()
            if words[0] == "CLASS":
                macro.kind = words[1]
            elif words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    cursor.fail(f"macro {name}: bad SIZE")
                macro.width = number(cursor, words[1])
                macro.height = number(cursor, words[3])
            elif words[0] == "ORIGIN":
                macro.origin = (number(cursor, words[1]), number(cursor, words[2]))
    cursor.index += 2
    if macro.width is None:
        cursor.fail(f"macro {name} has no SIZE")
    library.macros[name] = macro


# DEF

class Design:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.tracks = collections.defaultdict(lambda: {"X": [], "Y": []})
        self.vias = {}
        self.components = {}
        self.component_order = []
        self.pins = {}
        self.special_shapes = collections.defaultdict(list)
        self.nets = {}


class Net:
    __slots__ = ("name", "connections", "segments", "rule", "use")

    def __init__(self, name):
        self.name = name
        self.connections = []
        self.segments = []
        self.rule = None
        self.use = "SIGNAL"


def def_statements(path):
    tokens = []
    start = 0
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            if line.count('"') % 2:
                raise ParseError(f"{path}:{number_}: quoted strings across lines are not handled")
            words = line.split()
            if words and words[0].startswith("#"):
                continue
            for word in words:
                if not tokens:
                    start = number_
                if word.endswith(";"):
                    if len(word) > 1:
                        tokens.append(word[:-1])
                    yield start, tokens
                    tokens = []
                    continue
                tokens.append(word)
                if len(tokens) == 2 and tokens[0] == "END":
                    yield start, tokens
                    tokens = []
    if tokens:
        raise ParseError(f"{path}:{start}: statement not terminated at the end of the file, which looks truncated")


def read_def(path, library):
    if not os.path.isfile(path):
        raise ParseError(f"{path}: no such file")
    design = Design()
    statements = def_statements(path)
    ended = False
    for line, words in statements:
        keyword = words[0]
        where = f"{path}:{line}"
        if keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "GCELLGRID"):
            continue
        if keyword == "UNITS":
            design.dbu = int(words[3])
        elif keyword == "DIEAREA":
            values = [int(word) for word in words if word.lstrip("-").isdigit()]
            if len(values) != 4:
                raise ParseError(f"{where}: only a rectangular die area is handled")
            design.die = tuple(values)
        elif keyword == "ROW":
            x, y, orient = int(words[3]), int(words[4]), words[5]
            count_x, count_y, step_x = int(words[7]), int(words[9]), int(words[11])
            if count_y != 1:
                raise ParseError(f"{where}: only single-row ROW statements are handled")
            design.rows.append((words[1], words[2], x, y, count_x, step_x, orient))
        elif keyword == "TRACKS":
            axis, origin, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
            if words[3] != "DO" or words[5] != "STEP" or words[7] != "LAYER":
                raise ParseError(f"{where}: bad TRACKS statement")
            for layer in words[8:]:
                design.tracks[layer][axis].append((origin, count, step))
        elif keyword == "PROPERTYDEFINITIONS":
            skip_section(statements, keyword)
        elif keyword in ("NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "SCANCHAINS", "PINPROPERTIES", "STYLES"):
            skip_section(statements, keyword, int(words[1]), path)
        elif keyword == "VIAS":
            read_section(statements, keyword, int(words[1]), path, lambda w, at: read_def_via(w, at, design))
        elif keyword == "COMPONENTS":
            read_section(statements, keyword, int(words[1]), path, lambda w, at: read_component(w, at, design, library))
        elif keyword == "PINS":
            read_section(statements, keyword, int(words[1]), path, lambda w, at: read_pin(w, at, design))
        elif keyword == "SPECIALNETS":
            read_section(statements, keyword, int(words[1]), path, lambda w, at: read_special_net(w, at, design, library))
        elif keyword == "NETS":
            read_section(statements, keyword, int(words[1]), path, lambda w, at: read_net(w, at, design, library))
        elif keyword == "END" and words[1] == "DESIGN":
            ended = True
            break
        else:
            raise ParseError(f"{where}: DEF statement {keyword!r} is not handled")
    if not ended:
        raise ParseError(f"{path}: no END DESIGN, the file looks truncated")
    for extra_line, extra in statements:
        raise ParseError(f"{path}:{extra_line}: text after END DESIGN")
    if design.dbu is None or design.die is None:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    return design


def skip_section(statements, name, count=None, path=None):
    for line, words in statements:
        if words == ["END", name]:
            return
    raise ParseError(f"{path}: section {name} has no END")


def read_section(statements, name, count, path, handler):
    seen = 0
    for line, words in statements:
        if words == ["END", name]:
            if seen != count:
                raise ParseError(f"{path}:{line}: {name} declares {count} items and holds {seen}")
            return
        if not words or words[0] != "-":
            raise ParseError(f"{path}:{line}: expected '-' in {name}, found {' '.join(words[:3])!r}")
        handler(words, f"{path}:{line}")
        seen += 1
    raise ParseError(f"{path}: section {name} has no END, the file looks truncated")


def point(words, index, where, previous=None):
    if words[index] != "(":
        raise ParseError(f"{where}: expected '(' at {' '.join(words[index:index + 4])!r}")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise ParseError(f"{where}: bad point {' '.join(words[index:end + 1])!r}")
    coords = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise ParseError(f"{where}: '*' without a previous point")
            coords.append(previous[axis])
        else:
            coords.append(int(value))
    return (coords[0], coords[1]), end + 1


def read_def_via(words, where, design):
    name = words[1]
    index = 2
    rule = {}
    shapes = collections.defaultdict(list)
    while index < len(words):
        if words[index] != "+":
            raise ParseError(f"{where}: via {name}: expected '+' at {words[index]!r}")
        key = words[index + 1]
        if key == "RECT":
            layer = words[index + 2]
            index += 3
            if words[index] == "+" and words[index + 1] == "MASK":
                index += 3
            low, index = point(words, index, where)
            high, index = point(words, index, where)
            shapes[layer].append((low[0], low[1], high[0], high[1]))
        elif key in ("VIARULE", "PATTERN"):
            rule[key] = words[index + 2]
            index += 3
        elif key == "LAYERS":
            rule[key] = words[index + 2:index + 5]
            index += 5
        elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            rule[key] = [int(word) for word in words[index + 2:index + 4]]
            index += 4
        elif key in ("ENCLOSURE", "OFFSET"):
            rule[key] = [int(word) for word in words[index + 2:index + 6]]
            index += 6
        else:
            raise ParseError(f"{where}: via {name}: {key!r} is not handled")
    if "VIARULE" in rule:
        for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
            if key not in rule:
                raise ParseError(f"{where}: via {name} has no {key}")
        rows, columns = rule.get("ROWCOL", [1, 1])
        cut_w, cut_h = rule["CUTSIZE"]
        space_x, space_y = rule["CUTSPACING"]
        array_w = columns * cut_w + (columns - 1) * space_x
        array_h = rows * cut_h + (rows - 1) * space_y
        origin_x, origin_y = rule.get("ORIGIN", [0, 0])
        offset = rule.get("OFFSET", [0, 0, 0, 0])
        bottom, cut, top = rule["LAYERS"]
        enclosure = rule["ENCLOSURE"]
        for layer, enc_x, enc_y, off_x, off_y in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                                    (top, enclosure[2], enclosure[3], offset[2], offset[3])):
            half_w = array_w / 2 + enc_x
            half_h = array_h / 2 + enc_y
            shapes[layer].append((origin_x + off_x - half_w, origin_y + off_y - half_h,
                                  origin_x + off_x + half_w, origin_y + off_y + half_h))
    design.vias[name] = {"unit": "dbu", "shapes": dict(shapes)}


def read_component(words, where, design, library):
    name, master = words[1], words[2]
    if master not in library.macros:
        raise ParseError(f"{where}: component {name} uses master {master}, which no LEF defines")
    index = 3
    place = None
    while index < len(words):
        if words[index] != "+":
            raise ParseError(f"{where}: component {name}: expected '+' at {words[index]!r}")
        key = words[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            location, index = point(words, index + 2, where)
            place = (location[0], location[1], words[index], key)
            index += 1
        elif key == "UNPLACED":
            index += 2
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 3
        elif key == "HALO":
            index += 7 if words[index + 2] == "SOFT" else 6
        elif key == "ROUTEHALO":
            index += 5
        else:
            raise ParseError(f"{where}: component {name}: {key!r} is not handled")
    design.components[name] = (master, place)
    design.component_order.append(name)


def read_pin(words, where, design):
    name = words[1]
    pin = {"net": None, "direction": None, "ports": []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise ParseError(f"{where}: pin {name}: expected '+' at {words[index]!r}")
        key = words[index + 1]
        if key == "NET":
            pin["net"] = words[index + 2]
            index += 3
        elif key == "SPECIAL":
            index += 2
        elif key == "DIRECTION":
            pin["direction"] = words[index + 2]
            index += 3
        elif key in ("USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            index += 3
        elif key == "PORT":
            port = {"rects": [], "place": None}
            pin["ports"].append(port)
            index += 2
        elif key == "LAYER":
            if port is None:
                port = {"rects": [], "place": None}
                pin["ports"].append(port)
            layer = words[index + 2]
            index += 3
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low, index = point(words, index, where)
            high, index = point(words, index, where)
            port["rects"].append((layer, low[0], low[1], high[0], high[1]))
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"rects": [], "place": None}
                pin["ports"].append(port)
            location, index = point(words, index + 2, where)
            port["place"] = (location[0], location[1], words[index])
            index += 1
        elif key.startswith("ANTENNA"):
            index += 3
            if index < len(words) and words[index] == "LAYER":
                index += 2
        else:
            raise ParseError(f"{where}: pin {name}: {key!r} is not handled")
    design.pins[name] = pin


def via_shapes(design, library, name, where):
    if name in design.vias:
        return design.vias[name]["shapes"], 1.0
    if name in library.vias:
        return library.vias[name]["shapes"], float(design.dbu)
    raise ParseError(f"{where}: via {name} is defined in neither the DEF nor the LEF")


def routing_layers(design, library, name, where):
    shapes, _ = via_shapes(design, library, name, where)
    return [layer for layer in shapes if library.layers.get(layer, {}).get("type") == "ROUTING"]


def read_special_net(words, where, design, library):
    name = words[1]
    index = 2
    while index < len(words) and words[index] != "+":
        index += 1
    while index < len(words):
        key = words[index + 1]
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            index += 2
            if key == "SHIELD":
                index += 1
            index = read_special_wiring(words, index, where, design, library)
        elif key == "RECT":
            layer = words[index + 2]
            low, index = point(words, index + 3, where)
            high, index = point(words, index, where)
            design.special_shapes[layer].append((min(low[0], high[0]), min(low[1], high[1]),
                                                 max(low[0], high[0]), max(low[1], high[1])))
        elif key in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
            index += 3
        elif key == "FIXEDBUMP":
            index += 2
        else:
            raise ParseError(f"{where}: special net {name}: {key!r} is not handled")


def read_special_wiring(words, index, where, design, library):
    while True:
        layer = words[index]
        width = int(words[index + 1])
        index += 2
        while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if words[index + 1] == "STYLE":
                raise ParseError(f"{where}: special wire STYLE is not handled")
            index += 3
        previous = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            token = words[index]
            if token == "(":
                location, index = point(words, index, where, previous)
                if previous is not None and width > 0:
                    x1, y1 = previous
                    x2, y2 = location
                    half = width / 2
                    if x1 == x2:
                        shape = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    elif y1 == y2:
                        shape = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    else:
                        raise ParseError(f"{where}: diagonal special wire on {layer}")
                    design.special_shapes[layer].append(shape)
                previous = location
            elif token == "MASK":
                index += 2
            else:
                if previous is None:
                    raise ParseError(f"{where}: via {token} without a location")
                shapes, scale = via_shapes(design, library, token, where)
                for via_layer, rects in shapes.items():
                    for rect in rects:
                        design.special_shapes[via_layer].append(
                            (previous[0] + rect[0] * scale, previous[1] + rect[1] * scale,
                             previous[0] + rect[2] * scale, previous[1] + rect[3] * scale))
                index += 1
                if index < len(words) and words[index] == "DO":
                    raise ParseError(f"{where}: via arrays in special wiring are not handled")
        if index < len(words) and words[index] == "NEW":
            index += 1
            continue
        return index


def read_net(words, where, design, library):
    net = Net(words[1])
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        if end - index < 3:
            raise ParseError(f"{where}: net {net.name}: bad connection")
        net.connections.append((words[index + 1], words[index + 2]))
        index = end + 1
    while index < len(words):
        if words[index] != "+":
            raise ParseError(f"{where}: net {net.name}: expected '+' at {words[index]!r}")
        key = words[index + 1]
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = read_net_wiring(words, index + 2, where, net, design, library)
        elif key == "USE":
            net.use = words[index + 2]
            index += 3
        elif key == "NONDEFAULTRULE":
            net.rule = words[index + 2]
            index += 3
        elif key in ("SOURCE", "WEIGHT", "SHIELDNET", "XTALK", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP"):
            index += 3
        else:
            raise ParseError(f"{where}: net {net.name}: {key!r} is not handled")
    design.nets[net.name] = net


def read_net_wiring(words, index, where, net, design, library):
    while True:
        layer = words[index]
        if layer not in library.layers:
            raise ParseError(f"{where}: net {net.name}: unknown layer {layer!r}")
        index += 1
        previous = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            token = words[index]
            if token == "(":
                location, index = point(words, index, where, previous)
                if previous is not None:
                    if previous[0] != location[0] and previous[1] != location[1]:
                        raise ParseError(f"{where}: net {net.name}: diagonal wire on {layer}")
                    if previous != location:
                        net.segments.append((layer, previous[0], previous[1], location[0], location[1]))
                previous = location
            elif token in ("TAPER",):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "RECT":
                index += 6
            elif token == "VIRTUAL":
                _, index = point(words, index + 1, where, previous)
                previous = None
            else:
                if previous is None:
                    raise ParseError(f"{where}: net {net.name}: via {token} without a location")
                index += 1
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
                if index < len(words) and words[index] == "(":
                    others = [name for name in routing_layers(design, library, token, where) if name != layer]
                    if len(others) != 1:
                        raise ParseError(f"{where}: net {net.name}: cannot follow via {token} from {layer}")
                    layer = others[0]
        if index < len(words) and words[index] == "NEW":
            index += 1
            continue
        return index


# GEOMETRY

def placed_box(macro, place, dbu):
    x, y, orient, _ = place
    width = round(macro.width * dbu)
    height = round(macro.height * dbu)
    if orient in ("N", "S", "FN", "FS"):
        return x, y, x + width, y + height
    if orient in ("E", "W", "FE", "FW"):
        return x, y, x + height, y + width
    raise ParseError(f"unknown orientation {orient}")


def macro_point(macro, place, local, dbu):
    x, y, orient, _ = place
    width = round(macro.width * dbu)
    height = round(macro.height * dbu)
    px = (local[0] - macro.origin[0]) * dbu
    py = (local[1] - macro.origin[1]) * dbu
    if orient == "N":
        return x + px, y + py
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "FS":
        return x + px, y + height - py
    raise ParseError(f"orientation {orient} is not handled for pin positions")


def spacing_for(layer, shape_width):
    spacing = layer["spacing"] or 0.0
    for width, value in layer["spacing_table"]:
        if shape_width >= width - 1e-9:
            spacing = max(spacing, value)
    return spacing


def track_positions(design, layer, axis):
    positions = set()
    for origin, count, step in design.tracks[layer][axis]:
        positions.update(origin + step * k for k in range(count))
    if not positions:
        raise ParseError(f"the DEF has no {axis} tracks on {layer}")
    return sorted(positions)


def grid_step(positions):
    steps = collections.Counter(b - a for a, b in zip(positions, positions[1:]))
    return steps.most_common(1)[0][0]


class Blockage:
    """Tracks of one layer that a wire of minimum width cannot use next to special shapes."""

    def __init__(self, design, library, layer_name, vertical, across_range, window, cuts):
        self.layer = library.layers[layer_name]
        dbu = design.dbu
        half_wire = self.layer["width"] * dbu / 2
        self.at_cut = collections.defaultdict(list)
        first, last = cuts
        for x1, y1, x2, y2 in design.special_shapes.get(layer_name, []):
            across = (x1, x2) if vertical else (y1, y2)
            along = (y1, y2) if vertical else (x1, x2)
            width = min(x2 - x1, y2 - y1) / dbu
            keep = spacing_for(self.layer, width) * dbu + half_wire
            shape = (across[0] - keep, across[1] + keep, along[0], along[1])
            if shape[1] < across_range[0] or shape[0] > across_range[1]:
                continue
            start = max(first, math.ceil((along[0] - window) / dbu))
            stop = min(last, math.floor((along[1] + window) / dbu))
            for cut in range(start, stop + 1):
                self.at_cut[cut].append(shape)

    def free(self, tracks, cut):
        blocked = bytearray(len(tracks))
        for low, high, _, _ in self.at_cut.get(cut, ()):
            first = bisect.bisect_right(tracks, low)
            last = bisect.bisect_left(tracks, high)
            for k in range(first, last):
                blocked[k] = 1
        return len(tracks) - sum(blocked)


def cut_index_range(low, high, first, last, dbu):
    """Cuts c, in whole microns, with low <= c < high in database units."""
    start = max(first, -(-low // dbu))
    stop = min(last, (high - 1) // dbu)
    return range(start, stop + 1)


# CONNECTIVITY

class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.pin_net = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for net in design.nets.values():
            for component, pin in net.connections:
                if component == "PIN":
                    direction = design.pins.get(pin, {}).get("direction")
                    if direction is None:
                        raise ParseError(f"net {net.name} connects to port {pin}, which PINS does not define")
                    if direction == "INPUT":
                        self.drivers[net.name].append((component, pin))
                    else:
                        self.loads[net.name].append((component, pin))
                    continue
                if component == "*":
                    continue
                if component not in design.components:
                    raise ParseError(f"net {net.name} connects to unknown component {component}")
                macro = library.macros[design.components[component][0]]
                if pin not in macro.pins:
                    raise ParseError(f"net {net.name}: {macro.name} has no pin {pin}")
                self.pin_net[(component, pin)] = net.name
                direction = macro.pins[pin].direction
                if direction == "OUTPUT":
                    self.drivers[net.name].append((component, pin))
                elif direction == "INPUT":
                    self.loads[net.name].append((component, pin))

    def macro(self, component):
        return self.library.macros[self.design.components[component][0]]

    def is_block(self, component):
        return component != "PIN" and self.macro(component).kind == "BLOCK"

    def is_sequential(self, component):
        return any(pin.use == "CLOCK" for pin in self.macro(component).pins.values())

    def is_register(self, component):
        return self.is_sequential(component) and not self.macro(component).name.startswith("ICG")

    def is_buffer(self, component):
        macro = self.macro(component)
        return (not self.is_sequential(component) and len(macro.inputs()) == 1 and len(macro.outputs()) == 1)

    def data_inputs(self, component):
        macro = self.macro(component)
        return [pin.name for pin in macro.inputs() if pin.use != "CLOCK"]

    def output_pins(self, component):
        return [pin.name for pin in self.macro(component).outputs()]

    def trace(self, start_net, forward, depth_limit=12, cell_limit=4000, buffers_only=False):
        """Registers, ports and block pins first reached from a net, with the cells passed."""
        found = []
        seen_nets = {start_net}
        seen_cells = set()
        frontier = [(start_net, 0, ())]
        truncated = False
        while frontier:
            following = []
            for net, depth, path in frontier:
                ends = self.loads[net] if forward else self.drivers[net]
                for component, pin in ends:
                    if component == "PIN":
                        found.append(("port", pin, pin, depth, path))
                        continue
                    if self.is_block(component):
                        found.append(("block", component, pin, depth, path))
                        continue
                    if self.is_register(component):
                        found.append(("register", component, pin, depth, path))
                        continue
                    if self.is_sequential(component):
                        found.append(("clock_gate", component, pin, depth, path))
                        continue
                    if buffers_only and not self.is_buffer(component):
                        found.append(("logic", component, pin, depth, path))
                        continue
                    if component in seen_cells:
                        continue
                    seen_cells.add(component)
                    if depth >= depth_limit or len(seen_cells) > cell_limit:
                        truncated = True
                        continue
                    pins = self.output_pins(component) if forward else self.data_inputs(component)
                    for next_pin in pins:
                        next_net = self.pin_net.get((component, next_pin))
                        if next_net is None or next_net in seen_nets:
                            continue
                        seen_nets.add(next_net)
                        following.append((next_net, depth + 1, path + (component,)))
            frontier = following
        return found, truncated, seen_nets


# CLASSES

def unit_class(unit):
    for name, pattern in UNIT_CLASSES:
        if pattern.search(unit):
            return name
    return "free"


def flow_class(name):
    for kind, pattern in FLOW_CELLS:
        if pattern.search(name):
            return kind
    return None


def flow_stem(kind, name):
    if kind == "clock":
        prefix = re.match(r"^(clkbuf_leaf|clkbuf|clkload|spine_delay|tile_delay|hclk_delay|cts)", name).group(1)
        if name.endswith("core_clk") or prefix in ("spine_delay", "tile_delay"):
            tree = "core_clk"
        elif name.endswith("hclk") or prefix == "hclk_delay":
            tree = "hclk"
        elif re.search(r"__\d+_$", name):
            tree = "gated"
        else:
            tree = "other"
        return f"{prefix} {tree}"
    if kind == "scan_enable":
        return "scan_enable_driver" if "driver" in name else "scan_enable_leaf"
    if re.search(r"_buffer\d*$", name):
        return "mode_buffer"
    return REPAIR_STEM.match(name).group(1)


def classify_cells(design, library, netlist):
    """Class, unit and subclass of every standard cell."""
    result = {}
    owner = {}
    queue = []
    for name in design.component_order:
        master_name, place = design.components[name]
        macro = library.macros[master_name]
        if macro.kind == "BLOCK":
            continue
        if place is None:
            raise ParseError(f"standard cell {name} is not placed")
        if re.match(r"^(DECAP|FILLER)", master_name):
            result[name] = ("fill", "decap" if master_name.startswith("DECAP") else "filler", master_name)
            continue
        if master_name.startswith("TAPCELL"):
            result[name] = ("tap", "endcap" if name.startswith("PHY_EDGE") else "tap", master_name)
            continue
        match = SPINE_UNIT.match(name)
        if match:
            owner[name] = match.group(1)
            queue.append(name)
            continue
        if SPINE_TOP.match(name):
            result[name] = ("free", "u_spine", master_name)
            continue
        kind = flow_class(name)
        if kind is not None:
            stem = flow_stem(kind, name)
            result[name] = (kind, stem, master_name)
            continue
        if SYNTHESIZED.match(name):
            continue
        raise ParseError(f"cell {name} ({master_name}) matches no naming rule")

    # Synthesized cells join the unit of the first named cell that they feed,
    # looking through buffers that repair put in between.
    while queue:
        following = []
        for name in queue:
            unit = owner[name]
            for pin in netlist.data_inputs(name):
                net = netlist.pin_net.get((name, pin))
                stack = [net] if net else []
                visited = set()
                while stack:
                    net = stack.pop()
                    if net in visited:
                        continue
                    visited.add(net)
                    for source, source_pin in netlist.drivers[net]:
                        if source == "PIN" or netlist.is_block(source) or source in owner:
                            continue
                        if SYNTHESIZED.match(source):
                            owner[source] = unit
                            following.append(source)
                        elif source in result and result[source][0] in ("repair", "hold") and netlist.is_buffer(source):
                            for through in netlist.data_inputs(source):
                                through_net = netlist.pin_net.get((source, through))
                                if through_net:
                                    stack.append(through_net)
        queue = following

    # Gates that feed only tile pins or ports take the unit of the first
    # owned cell that drives them.
    queue = list(owner)
    while queue:
        following = []
        for name in queue:
            for pin in netlist.output_pins(name):
                net = netlist.pin_net.get((name, pin))
                for load, _ in netlist.loads.get(net, ()) if net else ():
                    if load != "PIN" and load not in owner and SYNTHESIZED.match(load):
                        owner[load] = owner[name]
                        following.append(load)
        queue = following
    for name in design.component_order:
        if name in result or netlist.is_block(name):
            continue
        master_name = design.components[name][0]
        if name in owner:
            result[name] = (unit_class(owner[name]), owner[name], master_name)
        else:
            result[name] = ("unassigned", "synthesized", master_name)
    return result


def mark_feedthroughs(classes, netlist):
    """Repair buffers on chains that join only tile pins and ports."""
    for name, (kind, stem, master) in list(classes.items()):
        if kind != "repair" or not netlist.is_buffer(name):
            continue
        ends = []
        for forward, pins in ((True, netlist.output_pins(name)), (False, netlist.data_inputs(name))):
            for pin in pins:
                net = netlist.pin_net.get((name, pin))
                if net is None:
                    continue
                found, _, _ = netlist.trace(net, forward, depth_limit=30, buffers_only=True)
                ends.extend(found)
        if ends and all(end[0] in ("port", "block") for end in ends) and any(end[0] == "block" for end in ends):
            classes[name] = ("feedthrough", stem, master)


# REPORT

class Output:
    def __init__(self):
        self.lines = []
        self.rows = []

    def text(self, line=""):
        self.lines.append(line)

    def row(self, section, subject, quantity, value, unit=""):
        if isinstance(value, float):
            value = f"{value:.3f}"
        self.rows.append((section, subject, quantity, value, unit))


def um(value, dbu):
    return value / dbu


def main():
    parser = argparse.ArgumentParser(description="Cell and routing demand of the spine column and the south strip.")
    parser.add_argument("--def", dest="def_path", default="build/exedra_npu/final/exedra_npu.def")
    parser.add_argument("--tech-lef", default=f"{PLATFORM_LEF}/asap7_tech_1x_201209.lef")
    parser.add_argument("--cell-lef", action="append", default=None)
    parser.add_argument("--tile-lef", default="build/npu_tile/npu_tile.lef")
    parser.add_argument("--out", default="build/top_demand")
    parser.add_argument("--strip-height", type=float, default=15.12)
    parser.add_argument("--halo", type=float, default=1.08)
    parser.add_argument("--band", type=float, default=20.0)
    parser.add_argument("--widths", default="63.072,38.448,42.768,45.360")
    parser.add_argument("--vertical-layers", default="M3,M5,M7")
    parser.add_argument("--horizontal-layers", default="M2,M4,M6")
    parser.add_argument("--strap-layer", default="M7")
    parser.add_argument("--long-net", type=float, default=20.0, help="um of y span that makes a net a through net")
    arguments = parser.parse_args()

    try:
        run(arguments)
    except ParseError as error:
        print(f"top_demand: error: {error}", file=sys.stderr)
        sys.exit(1)


def run(arguments):
    library = Library()
    read_lef(arguments.tech_lef, library)
    for path in arguments.cell_lef or CELL_LEFS:
        read_lef(path, library)
    read_lef(arguments.tile_lef, library)
    for name in arguments.vertical_layers.split(",") + arguments.horizontal_layers.split(",") + [arguments.strap_layer]:
        layer = library.layers.get(name)
        if layer is None or layer["width"] is None:
            raise ParseError(f"the tech LEF defines no routing layer {name} with a width")
    design = read_def(arguments.def_path, library)
    if library.dbu and design.dbu % library.dbu and library.dbu % design.dbu:
        raise ParseError(f"DEF units {design.dbu} do not match LEF units {library.dbu}")
    dbu = design.dbu
    netlist = Netlist(design, library)
    out = Output()

    # FLOORPLAN
    die_w, die_h = design.die[2], design.die[3]
    tiles = {}
    for name, (master_name, place) in design.components.items():
        macro = library.macros[master_name]
        if macro.kind == "BLOCK":
            if place is None:
                raise ParseError(f"tile {name} is not placed")
            tiles[name] = (macro, place, placed_box(macro, place, dbu))
    west = [box for _, _, box in tiles.values() if box[0] < die_w / 2]
    east = [box for _, _, box in tiles.values() if box[0] >= die_w / 2]
    if not west or not east:
        raise ParseError("the DEF holds no tiles on both sides of the spine")
    column_x1 = max(box[2] for box in west)
    column_x2 = min(box[0] for box in east)
    if len({box[2] for box in west}) != 1 or len({box[0] for box in east}) != 1:
        raise ParseError("the tiles on one side do not share their spine edge")
    strip_h = round(arguments.strip_height * dbu)
    halo = round(arguments.halo * dbu)
    column_w = column_x2 - column_x1
    tile_bottom = min(box[1] for _, _, box in tiles.values())

    out.text(f"Spine demand of {design_name(arguments.def_path)}")
    out.text("")
    out.text(f"die {um(die_w, dbu):.3f} x {um(die_h, dbu):.3f} um, spine column x = {um(column_x1, dbu):.3f} .. "
             f"{um(column_x2, dbu):.3f} um ({um(column_w, dbu):.3f} um), south strip y < {um(strip_h, dbu):.3f} um "
             f"(south tiles from y = {um(tile_bottom, dbu):.3f}), halo {um(halo, dbu):.2f} um")
    for name in sorted(tiles):
        macro, place, box = tiles[name]
        out.text(f"  {name:10s} {place[2]:3s} at ({um(place[0], dbu):.3f}, {um(place[1], dbu):.3f})")
    out.row("floorplan", "column", "x1", um(column_x1, dbu), "um")
    out.row("floorplan", "column", "x2", um(column_x2, dbu), "um")
    out.row("floorplan", "strip", "height", um(strip_h, dbu), "um")

    # CELLS
    classes = classify_cells(design, library, netlist)
    mark_feedthroughs(classes, netlist)
    cell_report(out, design, library, classes, dbu, column_x1, column_x2, strip_h, halo, die_h, die_w,
                round(arguments.band * dbu))

    # COLUMN TRACKS
    widths = [float(value) for value in arguments.widths.split(",")]
    column_tracks(out, design, library, dbu, column_x1, column_x2, strip_h, halo, die_h,
                  arguments.vertical_layers.split(","), arguments.strap_layer, widths, arguments.long_net)

    # STRIP TRACKS
    strip_tracks(out, design, library, dbu, strip_h, die_w, arguments.horizontal_layers.split(","))

    # DISTANCES
    tile_distances(out, design, library, netlist, tiles, dbu)
    port_distances(out, design, netlist, tiles, dbu, column_x1, column_x2)

    os.makedirs(arguments.out, exist_ok=True)
    text_path = os.path.join(arguments.out, "top_demand.txt")
    csv_path = os.path.join(arguments.out, "top_demand.csv")
    with open(text_path, "w") as handle:
        handle.write("\n".join(out.lines) + "\n")
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["section", "subject", "quantity", "value", "unit"])
        writer.writerows(out.rows)
    print("\n".join(out.lines))
    print(f"\nwrote {text_path} and {csv_path} ({len(out.rows)} rows)")


def design_name(path):
    return os.path.basename(path)


def cell_report(out, design, library, classes, dbu, column_x1, column_x2, strip_h, halo, die_h, die_w, band):
    out.text("")
    out.text("CELLS")
    out.text("")
    out.text("Naming: u_spine.<unit>.* registers and instantiated cells (dot separated, brackets escaped),")
    out.text("_<number>_ synthesized gates (given the unit of the first named cell they feed),")
    out.text("rebuffer/split/wire/max_length/load_slew/remap<n> timing and design repair, input/output<n> port")
    out.text("buffers, *_buffer<n> mode pin buffers, clkbuf_*/clkload*/spine_delay/tile_delay/hclk_delay clock tree,")
    out.text("hold<n> hold buffers, scan_enable_chain<c>_leaf<n>/scan_enable_driver<c> scan enable tree,")
    out.text("TAP_TAPCELL_ROW_*/PHY_EDGE_ROW_* taps and end caps, FILLER_* fill (DECAP* and FILLER* masters).")
    out.text("Feedthrough: repair buffers on chains that join only tile pins and ports.")

    def area(master_name):
        macro = library.macros[master_name]
        return macro.width * macro.height

    bands = []
    y = strip_h
    while y < die_h:
        bands.append((y, min(y + band, die_h)))
        y += band
    x_bands = []
    x = 0
    while x < die_w:
        x_bands.append((x, min(x + band, die_w)))
        x += band

    totals = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    stems = collections.defaultdict(lambda: [0, 0.0])
    band_area = collections.defaultdict(float)
    band_count = collections.defaultdict(int)
    elsewhere = 0
    for name, (kind, stem, master_name) in classes.items():
        master, place = design.components[name]
        box = placed_box(library.macros[master], place, dbu)
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        if centre_y < strip_h:
            region = "strip"
            index = min(int(centre_x // band), len(x_bands) - 1)
        elif column_x1 <= centre_x < column_x2:
            region = "column"
            index = min(int((centre_y - strip_h) // band), len(bands) - 1)
        else:
            elsewhere += 1
            continue
        cell_area = area(master_name)
        totals[(region, kind)][0] += 1
        totals[(region, kind)][1] += cell_area
        band_area[(region, index, kind)] += cell_area
        band_count[(region, index, kind)] += 1
        if kind in ("centre", "south", "skid", "free"):
            units[(region, stem)][0] += 1
            units[(region, stem)][1] += cell_area
        if kind in ("repair", "feedthrough", "clock", "hold", "scan_enable"):
            stems[(region, kind, stem)][0] += 1
            stems[(region, kind, stem)][1] += cell_area

    out.text("")
    out.text(f"{'class':14s} {'column cells':>12s} {'um2':>9s} {'strip cells':>12s} {'um2':>9s}")
    sums = {"column": [0, 0.0], "strip": [0, 0.0]}
    for kind in CLASS_ORDER:
        column = totals[("column", kind)]
        strip = totals[("strip", kind)]
        out.text(f"{kind:14s} {column[0]:12d} {column[1]:9.1f} {strip[0]:12d} {strip[1]:9.1f}")
        for region, values in (("column", column), ("strip", strip)):
            out.row(f"cells_{region}", kind, "count", values[0])
            out.row(f"cells_{region}", kind, "area", values[1], "um2")
            if kind != "fill":
                sums[region][0] += values[0]
                sums[region][1] += values[1]
    out.text(f"{'all but fill':14s} {sums['column'][0]:12d} {sums['column'][1]:9.1f} "
             f"{sums['strip'][0]:12d} {sums['strip'][1]:9.1f}")
    out.text(f"standard cells outside the column and the strip: {elsewhere}")
    out.row("cells", "outside", "count", elsewhere)

    out.text("")
    out.text("Spine units")
    for (region, unit), (count, cell_area) in sorted(units.items()):
        out.text(f"  {region:6s} {unit:16s} {unit_class(unit) if unit != 'u_spine' else 'free':7s} "
                 f"{count:6d} cells {cell_area:8.1f} um2")
        out.row(f"units_{region}", unit, "count", count)
        out.row(f"units_{region}", unit, "area", cell_area, "um2")
    out.text("Flow cells by name")
    for (region, kind, stem), (count, cell_area) in sorted(stems.items()):
        out.text(f"  {region:6s} {kind:12s} {stem:24s} {count:6d} cells {cell_area:8.1f} um2")
        out.row(f"flow_{region}", f"{kind}:{stem}", "count", count)
        out.row(f"flow_{region}", f"{kind}:{stem}", "area", cell_area, "um2")

    # Row area per band
    usable_x1 = column_x1 + halo
    usable_x2 = column_x2 - halo
    row_area = collections.defaultdict(float)
    for name, site, x, y, count_x, step_x, orient in design.rows:
        if site not in library.sites:
            raise ParseError(f"row {name} uses site {site}, which no LEF defines")
        site_h = library.sites[site][1] * dbu
        row_x2 = x + count_x * step_x
        if y < strip_h:
            for index, (low, high) in enumerate(x_bands):
                overlap = max(0, min(row_x2, high) - max(x, low))
                row_area[("strip", index)] += overlap * site_h / dbu / dbu
        else:
            overlap = max(0, min(row_x2, usable_x2) - max(x, usable_x1))
            index = min(int((y - strip_h) // band), len(bands) - 1)
            row_area[("column", index)] += overlap * site_h / dbu / dbu

    shown = [kind for kind in CLASS_ORDER if kind not in ("tap", "fill")]
    for region, ranges, axis in (("column", bands, "y"), ("strip", x_bands, "x")):
        out.text("")
        out.text(f"{region.capitalize()} by {axis} band, cell area in um2 (fill aside), density = cells but fill / rows")
        header = f"{axis + ' band':>16s} {'rows':>7s} " + " ".join(f"{kind[:7]:>7s}" for kind in shown) + \
            f" {'taps':>6s} {'fill':>7s} {'density':>7s}"
        out.text(header)
        for index, (low, high) in enumerate(ranges):
            values = [band_area[(region, index, kind)] for kind in shown]
            used = sum(values) + band_area[(region, index, "tap")]
            rows = row_area[(region, index)]
            if region == "strip" and rows == 0 and used == 0:
                continue
            density = used / rows if rows else 0.0
            label = f"{um(low, dbu):7.2f}-{um(high, dbu):7.2f}"
            out.text(f"{label:>16s} {rows:7.1f} " + " ".join(f"{value:7.1f}" for value in values) +
                     f" {band_area[(region, index, 'tap')]:6.1f} {band_area[(region, index, 'fill')]:7.1f} "
                     f"{100 * density:6.1f}%")
            subject = f"{um(low, dbu):.2f}-{um(high, dbu):.2f}"
            out.row(f"band_{region}", subject, "row_area", rows, "um2")
            for kind in shown + ["tap", "fill"]:
                out.row(f"band_{region}", subject, f"{kind}_area", band_area[(region, index, kind)], "um2")
                out.row(f"band_{region}", subject, f"{kind}_count", band_count[(region, index, kind)])
            out.row(f"band_{region}", subject, "density", density)


def strap_centres(design, library, dbu, layer_name, x1, x2):
    centres = []
    for sx1, sy1, sx2, sy2 in design.special_shapes.get(layer_name, []):
        width = sx2 - sx1
        if width >= 0.4 * dbu and sy2 - sy1 > 50 * dbu and sx1 >= x1 and sx2 <= x2:
            centres.append(((sx1 + sx2) / 2, width))
    return sorted(set(centres))


def column_tracks(out, design, library, dbu, column_x1, column_x2, strip_h, halo, die_h, layers, strap_layer,
                  widths, long_net):
    out.text("")
    out.text("COLUMN VERTICAL TRACKS")
    usable_x1 = column_x1 + halo
    usable_x2 = column_x2 - halo
    first_cut = -(-strip_h // dbu)
    last_cut = (die_h - 1) // dbu
    cuts = list(range(first_cut, last_cut + 1))

    nets_at = {layer: collections.defaultdict(set) for layer in layers}
    wires_at = {layer: collections.defaultdict(set) for layer in layers}
    rule_at = {layer: collections.defaultdict(set) for layer in layers}
    through = set()
    for net in design.nets.values():
        if net.segments:
            ys = [value for segment in net.segments for value in (segment[2], segment[4])]
            if max(ys) - min(ys) >= long_net * dbu:
                through.add(net.name)
        for layer, x1, y1, x2, y2 in net.segments:
            if layer not in nets_at or x1 != x2 or not (column_x1 <= x1 <= column_x2):
                continue
            for cut in cut_index_range(min(y1, y2), max(y1, y2), first_cut, last_cut, dbu):
                nets_at[layer][cut].add(net.name)
                wires_at[layer][cut].add((net.name, x1))
                if net.rule:
                    rule_at[layer][cut].add(net.name)

    def through_wires(layer, cut):
        return sum(1 for name, _ in wires_at[layer][cut] if name in through)

    tracks = {}
    for layer in layers:
        positions = track_positions(design, layer, "X")
        tracks[layer] = [x for x in positions if usable_x1 <= x <= usable_x2]
    # A via stack stands on every second rail, so a window of one row either
    # side of the cut always holds one stack of each strap.
    site_heights = {library.sites[row[1]][1] for row in design.rows if row[1] in library.sites}
    if len(site_heights) != 1:
        raise ParseError("the rows do not share one site height")
    window = site_heights.pop() * dbu
    blockages = {layer: Blockage(design, library, layer, True, (usable_x1, usable_x2), window, (first_cut, last_cut))
                 for layer in layers}

    profile = []
    for cut in cuts:
        total = set()
        for layer in layers:
            total |= nets_at[layer][cut]
        profile.append((len(total), len(total & through), cut))
    busiest_count, _, busiest_cut = max(profile)
    through_count, through_cut = max((entry[1], entry[2]) for entry in profile)

    out.text(f"Cuts every 1 um from y = {first_cut} to {last_cut} um across x = {um(column_x1, dbu):.3f} .. "
             f"{um(column_x2, dbu):.3f}; wires counted on {', '.join(layers)} when they run vertically through the cut.")
    out.text(f"Through nets are those whose routing spans at least {long_net:g} um in y, the rest is local wiring.")
    out.text(f"Busiest cut y = {busiest_cut} um with {busiest_count} distinct nets; busiest in through nets "
             f"y = {through_cut} um with {through_count}")
    free_at = {}
    for label, cut in (("busiest cut", busiest_cut), ("busiest through cut", through_cut)):
        out.text("")
        out.text(f"At the {label}, y = {cut} um")
        out.text(f"{'layer':6s} {'pitch':>6s} {'tracks':>7s} {'blocked':>8s} {'free':>6s} {'nets':>6s} {'wires':>6s} "
                 f"{'through':>8s} {'NDR':>4s} {'use':>6s} {'through use':>11s}")
        demand = 0
        demand_through = 0
        supply = 0
        for layer in layers:
            free = blockages[layer].free(tracks[layer], cut)
            free_at[(label, layer)] = free
            wires = len(wires_at[layer][cut])
            long_wires = through_wires(layer, cut)
            pitch = grid_step(track_positions(design, layer, "X"))
            demand += wires
            demand_through += long_wires
            supply += free
            out.text(f"{layer:6s} {um(pitch, dbu):6.3f} {len(tracks[layer]):7d} {len(tracks[layer]) - free:8d} {free:6d} "
                     f"{len(nets_at[layer][cut]):6d} {wires:6d} {long_wires:8d} {len(rule_at[layer][cut]):4d} "
                     f"{100 * wires / free:5.1f}% {100 * long_wires / free:10.1f}%")
            subject = f"{label.replace(' ', '_')}:{layer}"
            out.row("column", subject, "y", cut, "um")
            out.row("column", subject, "nets", len(nets_at[layer][cut]))
            out.row("column", subject, "wires", wires)
            out.row("column", subject, "through_wires", long_wires)
            out.row("column", subject, "tracks", len(tracks[layer]))
            out.row("column", subject, "free_tracks", free)
            out.row("column", subject, "utilization", wires / free)
            out.row("column", subject, "through_utilization", long_wires / free)
        out.text(f"{'all':6s} {'':6s} {'':7s} {'':8s} {supply:6d} {'':6s} {demand:6d} {demand_through:8d} {'':4s} "
                 f"{100 * demand / supply:5.1f}% {100 * demand_through / supply:10.1f}%")
        subject = f"{label.replace(' ', '_')}:all"
        out.row("column", subject, "wires", demand)
        out.row("column", subject, "through_wires", demand_through)
        out.row("column", subject, "free_tracks", supply)
        out.row("column", subject, "utilization", demand / supply)
        out.row("column", subject, "through_utilization", demand_through / supply)
    busiest_wires = {layer: len(wires_at[layer][busiest_cut]) for layer in layers}
    busiest_through = {layer: through_wires(layer, through_cut) for layer in layers}

    out.text("")
    out.text("Busiest cuts")
    for count, long_count, cut in sorted(profile, reverse=True)[:6]:
        per_layer = " ".join(f"{layer} {len(nets_at[layer][cut]):4d}" for layer in layers)
        out.text(f"  y = {cut:3d} um  {count:4d} nets, {long_count:4d} through  ({per_layer})")
    out.text("")
    out.text("Largest count in each 20 um of height (nets, through nets, then wires per layer)")
    for start in range(first_cut, last_cut + 1, 20):
        window_cuts = [entry for entry in profile if start <= entry[2] < start + 20]
        count, long_count, cut = max(window_cuts)
        per_layer = " ".join(f"{layer} {len(wires_at[layer][cut]):4d}" for layer in layers)
        out.text(f"  y {start:3d}-{min(start + 20, last_cut + 1):3d}  {count:4d} {long_count:4d} at {cut:3d}  ({per_layer})")
    for count, long_count, cut in profile:
        out.row("column_cut", f"{cut}", "nets", count)
        out.row("column_cut", f"{cut}", "through_nets", long_count)
        for layer in layers:
            out.row("column_cut", f"{cut}", f"{layer}_nets", len(nets_at[layer][cut]))
            out.row("column_cut", f"{cut}", f"{layer}_wires", len(wires_at[layer][cut]))
            out.row("column_cut", f"{cut}", f"{layer}_through_wires", through_wires(layer, cut))
            out.row("column_cut", f"{cut}", f"{layer}_free_tracks", blockages[layer].free(tracks[layer], cut))

    # SUPPLY FOR OTHER WIDTHS
    straps = strap_centres(design, library, dbu, strap_layer, column_x1, column_x2)
    if len(straps) < 2:
        raise ParseError(f"no {strap_layer} straps found in the column")
    positions = [centre for centre, _ in straps]
    period = grid_step([round(value) for value in positions])
    strap_width = straps[0][1]
    reference = min(positions, key=lambda value: abs(value - (column_x1 + column_x2) / 2))
    out.text("")
    out.text(f"{strap_layer} straps in the column: {len(straps)} of {um(strap_width, dbu):.3f} um, one every "
             f"{um(period, dbu):.2f} um (VDD and VSS alternate, each at {um(2 * period, dbu):.2f} um), "
             f"centres {um(positions[0], dbu):.3f} .. {um(positions[-1], dbu):.3f}")
    profiles = {}
    per_strap = {}
    for layer in layers:
        shapes = []
        for low, high, _, _ in blockages[layer].at_cut.get(busiest_cut, ()):
            if abs((low + high) / 2 - reference) <= period / 2:
                shapes.append((low - reference, high - reference))
        profiles[layer] = shapes
        per_strap[layer] = (len(tracks[layer]) - free_at[("busiest cut", layer)]) / len(straps)
    out.text("Tracks lost per strap, on average (the strap itself on M7, its M2-M7 via stack on M3 and M5): " +
             ", ".join(f"{layer} {per_strap[layer]:.2f}" for layer in layers))
    out.text("")
    out.text("Supply T(w) = floor((w - 2 x halo) / pitch) - N(w) x b, with N(w) the straps that fit in the column")
    out.text(f"on the {um(period, dbu):.2f} um grid and b the tracks lost per strap above. 'counted' places the straps on")
    out.text("the grid and counts free tracks one by one. Use divides the busiest cut's wires, and its through wires,")
    out.text("as routed at 1.1, by the counted supply.")
    out.text("")
    out.text(f"{'width':>7s} {'straps':>6s} " + " ".join(f"{layer + ' formula':>10s} {layer + ' counted':>10s}" for layer in layers) +
             f" {'total':>6s} {'use':>6s} {'through use':>11s}")
    grid_origin = positions[0] - period * math.floor(positions[0] / period)
    for width_um in widths:
        width = round(width_um * dbu)
        x1 = column_x1
        x2 = column_x1 + width
        centres = []
        k = math.ceil((x1 + strap_width / 2 - grid_origin) / period)
        while grid_origin + k * period + strap_width / 2 <= x2:
            centres.append(grid_origin + k * period)
            k += 1
        cells = [f"{width_um:7.3f}", f"{len(centres):6d}"]
        total = 0
        subject = f"{width_um:.3f}"
        for layer in layers:
            grid = track_positions(design, layer, "X")
            pitch = grid_step(grid)
            formula = math.floor((width - 2 * halo) / pitch) - round(len(centres) * per_strap[layer])
            inside = [x for x in grid if x1 + halo <= x <= x2 - halo]
            free = 0
            for x in inside:
                if not any(low < x - centre < high for centre in centres for low, high in profiles[layer]):
                    free += 1
            total += free
            cells += [f"{formula:10d}", f"{free:10d}"]
            out.row("candidate", subject, f"{layer}_formula", formula)
            out.row("candidate", subject, f"{layer}_counted", free)
            out.row("candidate", subject, f"{layer}_utilization", busiest_wires[layer] / free)
            out.row("candidate", subject, f"{layer}_through_utilization", busiest_through[layer] / free)
        use = sum(busiest_wires.values()) / total
        through_use = sum(busiest_through.values()) / total
        cells += [f"{total:6d}", f"{100 * use:5.1f}%", f"{100 * through_use:10.1f}%"]
        out.row("candidate", subject, "straps", len(centres))
        out.row("candidate", subject, "total_counted", total)
        out.row("candidate", subject, "utilization", use)
        out.row("candidate", subject, "through_utilization", through_use)
        out.text(" ".join(cells))


def strip_tracks(out, design, library, dbu, strip_h, die_w, layers):
    out.text("")
    out.text("SOUTH STRIP HORIZONTAL TRACKS")
    first_cut = 1
    last_cut = (die_w - 1) // dbu
    cuts = list(range(first_cut, last_cut + 1))
    nets_at = {layer: collections.defaultdict(set) for layer in layers}
    wires_at = {layer: collections.defaultdict(set) for layer in layers}
    for net in design.nets.values():
        for layer, x1, y1, x2, y2 in net.segments:
            if layer not in nets_at or y1 != y2 or y1 >= strip_h:
                continue
            for cut in cut_index_range(min(x1, x2), max(x1, x2), first_cut, last_cut, dbu):
                nets_at[layer][cut].add(net.name)
                wires_at[layer][cut].add((net.name, y1))
    tracks = {layer: [y for y in track_positions(design, layer, "Y") if y < strip_h] for layer in layers}
    window = 0.5 * dbu
    blockages = {layer: Blockage(design, library, layer, False, (0, strip_h), window, (first_cut, last_cut))
                 for layer in layers}
    profile = []
    for cut in cuts:
        total = set()
        for layer in layers:
            total |= nets_at[layer][cut]
        profile.append((len(total), cut))
    busiest_count, busiest_cut = max(profile)
    out.text(f"Cuts every 1 um from x = {first_cut} to {last_cut} um; wires on {', '.join(layers)} running "
             f"horizontally below y = {um(strip_h, dbu):.2f} um.")
    out.text(f"Busiest cut x = {busiest_cut} um with {busiest_count} distinct nets")
    out.text("")
    out.text(f"{'layer':6s} {'tracks':>7s} {'free':>6s} {'nets':>6s} {'wires':>6s} {'use':>6s} {'layer peak':>14s} {'free there':>10s}")
    for layer in layers:
        free = blockages[layer].free(tracks[layer], busiest_cut)
        wires = len(wires_at[layer][busiest_cut])
        peak_count, peak_cut = max((len(wires_at[layer][cut]), cut) for cut in cuts)
        peak_free = blockages[layer].free(tracks[layer], peak_cut)
        out.text(f"{layer:6s} {len(tracks[layer]):7d} {free:6d} {len(nets_at[layer][busiest_cut]):6d} {wires:6d} "
                 f"{100 * wires / free if free else 0:5.1f}% {peak_count:5d} at x {peak_cut:3d} {peak_free:10d}")
        out.row("strip_busiest", layer, "wires", wires)
        out.row("strip_busiest", layer, "free_tracks", free)
        out.row("strip_peak", layer, "wires", peak_count)
        out.row("strip_peak", layer, "x", peak_cut, "um")
        out.row("strip_peak", layer, "free_tracks", peak_free)
    out.row("strip_busiest", "all", "x", busiest_cut, "um")
    out.row("strip_busiest", "all", "nets", busiest_count)
    out.text("")
    out.text("Nets per cut, the largest in each 20 um of width")
    for start in range(first_cut, last_cut + 1, 20):
        window_cuts = [entry for entry in profile if start <= entry[1] < start + 20]
        count, cut = max(window_cuts)
        per_layer = " ".join(f"{layer} {len(wires_at[layer][cut]):3d}" for layer in layers)
        out.text(f"  x {start:3d}-{min(start + 20, last_cut + 1):3d}  {count:4d} at {cut:3d}  (wires {per_layer})")
    for count, cut in profile:
        out.row("strip_cut", f"{cut}", "nets", count)
        for layer in layers:
            out.row("strip_cut", f"{cut}", f"{layer}_wires", len(wires_at[layer][cut]))


def cell_centre(design, library, name, dbu):
    master, place = design.components[name]
    box = placed_box(library.macros[master], place, dbu)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def tile_pin_point(tiles, tile, pin, dbu):
    macro, place, _ = tiles[tile]
    rects = macro.pins[pin].rects
    if not rects:
        raise ParseError(f"tile pin {pin} has no shape in the abstract")
    layer, (x1, y1, x2, y2) = rects[0]
    return macro_point(macro, place, ((x1 + x2) / 2, (y1 + y2) / 2), dbu)


def port_point(design, name):
    ports = design.pins[name]["ports"]
    if not ports or ports[0]["place"] is None or not ports[0]["rects"]:
        raise ParseError(f"port {name} is not placed")
    x, y, orient = ports[0]["place"]
    layer, x1, y1, x2, y2 = ports[0]["rects"][0]
    dx, dy = (x1 + x2) / 2, (y1 + y2) / 2
    turns = {"N": (dx, dy), "S": (-dx, -dy), "FN": (-dx, dy), "FS": (dx, -dy), "W": (-dy, dx), "E": (dy, -dx)}
    if orient not in turns:
        raise ParseError(f"port {name}: orientation {orient} is not handled")
    return x + turns[orient][0], y + turns[orient][1]


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def tile_distances(out, design, library, netlist, tiles, dbu):
    out.text("")
    out.text("TILE PINS TO SPINE REGISTERS")
    out.text("Each pin's net is followed through buffers and logic to the first registers; the distance is")
    out.text("Manhattan from the pin to the register's centre, the farthest register of each pin counts.")
    out.text("")
    out.text(f"{'tile':10s} {'group':7s} {'pins':>5s} {'farthest':>9s} {'median':>7s}  pin -> register (cells between)")
    out.text(f"{'':10s} {'':7s} {'':5s} {'um':>9s} {'um':>7s}")
    for tile in sorted(tiles):
        macro = tiles[tile][0]
        for group, pattern in PIN_GROUPS:
            results = []
            without = []
            for pin in sorted(macro.pins.values(), key=lambda item: item.name):
                if not pattern.search(pin.name):
                    continue
                net = netlist.pin_net.get((tile, pin.name))
                if net is None:
                    out.row("tile_pin", f"{tile}/{pin.name}", "unconnected", 1)
                    continue
                forward = pin.direction == "OUTPUT"
                found, truncated, _ = netlist.trace(net, forward)
                registers = [entry for entry in found if entry[0] == "register"]
                where = tile_pin_point(tiles, tile, pin.name, dbu)
                if not registers:
                    kinds = ",".join(sorted({entry[0] for entry in found})) or "nothing"
                    out.row("tile_pin", f"{tile}/{pin.name}", "no_register", kinds)
                    without.append(f"{pin.name} ({kinds})")
                    continue
                far = max(registers, key=lambda entry: manhattan(where, cell_centre(design, library, entry[1], dbu)))
                distance = manhattan(where, cell_centre(design, library, far[1], dbu)) / dbu
                near = min(manhattan(where, cell_centre(design, library, entry[1], dbu)) for entry in registers) / dbu
                results.append((distance, pin.name, far[1], far[3], truncated))
                out.row("tile_pin", f"{tile}/{pin.name}", "farthest_register_um", distance, "um")
                out.row("tile_pin", f"{tile}/{pin.name}", "nearest_register_um", near, "um")
                out.row("tile_pin", f"{tile}/{pin.name}", "registers", len(registers))
                out.row("tile_pin", f"{tile}/{pin.name}", "cells_between", far[3])
            if not results:
                out.text(f"{tile:10s} {group:7s} {0:5d}")
                continue
            results.sort(reverse=True)
            distance, pin_name, register, depth, truncated = results[0]
            median = sorted(result[0] for result in results)[len(results) // 2]
            note = " (search cut short)" if truncated else ""
            if without:
                note += "; no register: " + ", ".join(without)
            out.text(f"{tile:10s} {group:7s} {len(results):5d} {distance:9.1f} {median:7.1f}  {pin_name} -> "
                     f"{register.replace(chr(92), '')} ({depth}){note}")
            out.row("tile_group", f"{tile}/{group}", "farthest_um", distance, "um")
            out.row("tile_group", f"{tile}/{group}", "median_um", median, "um")
            out.row("tile_group", f"{tile}/{group}", "farthest_pin", pin_name)


def port_distances(out, design, netlist, tiles, dbu, column_x1, column_x2):
    out.text("")
    out.text("SOUTH PORTS")
    out.text("x distance from the column (0 inside it); for scan ports the tile pin at the other end of the")
    out.text("buffer chain, the Manhattan distance to it and the routed length of the chain's nets.")
    groups = collections.defaultdict(list)
    for name in sorted(design.pins):
        pin = design.pins[name]
        group = next((label for label, pattern in PORT_GROUPS if pattern.search(name)), None)
        if group is None or pin["net"] is None:
            continue
        x, y = port_point(design, name)
        if x < column_x1:
            offset = column_x1 - x
        elif x > column_x2:
            offset = x - column_x2
        else:
            offset = 0
        entry = {"name": name, "x": x / dbu, "offset": offset / dbu}
        out.row("port", name, "x", x / dbu, "um")
        out.row("port", name, "column_distance", offset / dbu, "um")
        if group == "scan":
            forward = pin["direction"] == "INPUT"
            found, _, nets = netlist.trace(pin["net"], forward, depth_limit=40, buffers_only=True)
            if len(found) != 1:
                raise ParseError(f"scan port {name} reaches {len(found)} ends through buffers")
            kind, component, other_pin, depth, path = found[0]
            if kind == "block":
                far = tile_pin_point(tiles, component, other_pin, dbu)
            elif kind == "register":
                far = cell_centre(design, netlist.library, component, dbu)
            else:
                raise ParseError(f"scan port {name} ends at {kind} {component}")
            routed = sum(abs(x2 - x1) + abs(y2 - y1) for net in nets for _, x1, y1, x2, y2 in design.nets[net].segments)
            entry.update({"end": f"{component}/{other_pin}".replace("\\", ""), "distance": manhattan((x, y), far) / dbu,
                          "routed": routed / dbu, "buffers": depth, "direction": pin["direction"]})
            out.row("port", name, "end", entry["end"])
            out.row("port", name, "manhattan_to_end", entry["distance"], "um")
            out.row("port", name, "routed_length", entry["routed"], "um")
            out.row("port", name, "buffers", depth)
        groups[group].append(entry)

    for group, entries in groups.items():
        inside = sum(1 for entry in entries if entry["offset"] == 0)
        farthest = max(entries, key=lambda entry: entry["offset"])
        xs = [entry["x"] for entry in entries]
        out.text("")
        out.text(f"{group}: {len(entries)} ports from x = {min(xs):.2f} to {max(xs):.2f}, {inside} inside the column, "
                 f"farthest {farthest['offset']:.2f} um out ({farthest['name']})")
        if group == "clock" or group == "event":
            for entry in entries:
                if group == "clock" or entry["name"].endswith(("valid", "ready")):
                    out.text(f"  {entry['name']:14s} x {entry['x']:8.2f}  {entry['offset']:6.2f} um from the column")
    scan = groups.get("scan", [])
    out.text("")
    out.text("Scan outputs by source, worst port of each (um)")
    out.text(f"{'source':14s} {'port x range':>17s} {'column dist':>11s} {'Manhattan':>10s} {'routed':>8s} {'bufs':>4s}")
    for tile in sorted(tiles) + ["spine"]:
        entries = [entry for entry in scan if entry["direction"] == "OUTPUT" and
                   (entry["end"].startswith(tile + "/") if tile != "spine" else not entry["end"].startswith("u_tile"))]
        if not entries:
            continue
        worst = max(entries, key=lambda entry: entry["distance"])
        xs = [entry["x"] for entry in entries]
        out.text(f"{tile:14s} {min(xs):8.2f}-{max(xs):8.2f} {max(entry['offset'] for entry in entries):11.2f} "
                 f"{worst['distance']:10.1f} {max(entry['routed'] for entry in entries):8.1f} "
                 f"{max(entry['buffers'] for entry in entries):4d}   worst {worst['name']} <- {worst['end']}")
        out.row("scan_out_tile", tile, "max_manhattan", worst["distance"], "um")
        out.row("scan_out_tile", tile, "max_routed", max(entry["routed"] for entry in entries), "um")
        out.row("scan_out_tile", tile, "max_column_distance", max(entry["offset"] for entry in entries), "um")


if __name__ == "__main__":
    main()
