# Engine cell picture

import argparse
import bisect
import math
import re
import struct
import sys
import zlib

import klayout.db as db

# Classes in drawing order, later ones drawn over earlier ones: key, legend label, colour
CLASSES = [
    ("physical", "Tap and filler", (232, 228, 218)),
    ("slice", "Lookup slice", (196, 214, 232)),
    ("logic", "Top logic", (96, 96, 104)),
    ("port", "Port buffer", (40, 150, 70)),
    ("hold", "Hold cell", (150, 70, 200)),
    ("repeater", "Update repeater", (235, 130, 20)),
    ("clock", "Clock tree", (215, 25, 30)),
    ("spare", "Spare cell", (0, 175, 190)),
    ("revision", "Revision tie", (235, 190, 0)),
    ("trunk", "Trunk buffer", (20, 20, 20)),
]
OPTIONAL_CLASSES = {"spare", "revision", "trunk"}
PRIORITY = {key: index + 1 for index, (key, _, _) in enumerate(CLASSES)}
WIRE_PRIORITY = 200
MARK_PRIORITY = 250
BACKGROUND = (255, 255, 255)
DIE_EDGE = (60, 60, 60)
SLICE_EDGE = (70, 100, 140)
TEXT = (30, 30, 30)
TRUNK_WIRE = (225, 0, 150)
TAP_WIRE = (240, 110, 195)

SWAPPED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TRUNK_CELL = re.compile(r"clock_(root|half|pair|slice|tap)(_\d+)?")
DEFAULT_TRUNK_NETS = r"^(clk|clock_trunk_.*)$"


class DefError(Exception):
    pass


class WordError(ValueError):
    """A bad word of a statement, with its index."""

    def __init__(self, message, index):
        super().__init__(message)
        self.index = index


def reason(error):
    return "statement ends early" if isinstance(error, IndexError) else str(error)


def integer(word):
    try:
        return int(word)
    except ValueError:
        raise ValueError(f"{word} is not an integer") from None


def fail(message):
    print(f"cell picture: {message}")
    print("cell picture: FAIL")
    sys.exit(1)


def read_lefs(paths):
    """Return the macros with size, class and output pins, the routing layers with their
    default width, and the metal layers of every fixed via."""
    macros = {}
    layers = {}
    vias = {}
    for path in paths:
        context = name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                key = words[0]
                if context is None:
                    if key == "MACRO":
                        context, name = "macro", words[1]
                        macros[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
                    elif key == "LAYER" and len(words) == 2:
                        context, name = "layer", words[1]
                        layers[name] = {"type": "", "width": None}
                    elif key == "VIA" and len(words) >= 2:
                        context, name = "via", words[1]
                        vias[name] = []
                    elif key in ("NONDEFAULTRULE", "PROPERTYDEFINITIONS"):
                        context, name = "skip", words[-1]
                    continue

                if key == "END" and len(words) > 1 and words[1] == name and pin is None:
                    context = name = None
                elif context == "macro":
                    if key == "CLASS" and pin is None:
                        macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                    elif key == "SIZE":
                        macros[name]["size"] = (float(words[1]), float(words[3]))
                    elif key == "PIN":
                        pin = words[1]
                    elif key == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                        macros[name]["outputs"].add(pin)
                    elif key == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                elif context == "layer":
                    if key == "TYPE":
                        layers[name]["type"] = words[1]
                    elif key == "WIDTH" and len(words) == 3 and words[2] == ";" and layers[name]["width"] is None:
                        layers[name]["width"] = float(words[1])
                elif context == "via" and key == "LAYER":
                    vias[name].append(words[1])
    routing = {name: layer["width"] for name, layer in layers.items()
               if layer["type"] == "ROUTING" and layer["width"] is not None}
    vias = {name: [layer for layer in names if layer in routing] for name, names in vias.items()}
    return macros, routing, vias


class Lines:
    """Iterate over the lines of a file and keep the number of the last one."""

    def __init__(self, handle):
        self.handle = handle
        self.number = 0

    def __iter__(self):
        return self

    def __next__(self):
        line = next(self.handle)
        self.number += 1
        return line


class Statement:
    """The words of one DEF statement and the file lines they came from."""

    def __init__(self):
        self.words = []
        self.starts = []
        self.lines = []

    def add(self, number, line):
        words = line.split()
        if words:
            self.starts.append(len(self.words))
            self.lines.append((number, line.strip()))
            self.words.extend(words)

    def line_of(self, index):
        return self.lines[max(bisect.bisect_right(self.starts, index) - 1, 0)]


def statements(lines, section):
    """Yield the statements of a DEF section up to its END line."""
    statement = Statement()
    for line in lines:
        if line.startswith("END "):
            if statement.words:
                number, text = statement.line_of(0)
                raise DefError(number, text, f"{section} statement without its closing semicolon")
            return
        statement.add(lines.number, line)
        if statement.words and statement.words[-1] == ";":
            yield statement
            statement = Statement()
    raise DefError(lines.number, "", f"{section} section without END")


def section_count(line, lines):
    words = line.split()
    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
        raise DefError(lines.number, line.strip(), "section header is not NAME COUNT ;")
    return int(words[1])


def check_count(section, expected, found, lines):
    if expected != found:
        raise DefError(lines.number, f"END {section}", f"{section} announces {expected} statements, has {found}")


def read_components(lines, count, units):
    components = []
    found = 0
    for statement in statements(lines, "COMPONENTS"):
        found += 1
        words = statement.words
        try:
            if words[0] != "-" or words[3] not in ("+", ";"):
                raise ValueError("not - NAME MASTER")
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in words:
                    at = words.index(keyword)
                    if words[at + 1] != "(" or words[at + 4] != ")" or words[at + 5] not in ORIENTS:
                        raise ValueError(f"{keyword} is not ( X Y ) ORIENT")
                    x, y = integer(words[at + 2]) / units, integer(words[at + 3]) / units
                    components.append((words[1], words[2], x, y, words[at + 5]))
                    break
        except (IndexError, ValueError) as error:
            number, text = statement.line_of(0)
            raise DefError(number, text, reason(error))
    check_count("COMPONENTS", count, found, lines)
    return components


def read_vias(lines, count, routing):
    """Return the metal layers of every via of the DEF."""
    vias = {}
    found = 0
    for statement in statements(lines, "VIAS"):
        found += 1
        words = statement.words
        named = []
        for index, word in enumerate(words[:-1]):
            if word == "LAYERS":
                named += words[index + 1:index + 4]
            elif word in ("RECT", "POLYGON"):
                named.append(words[index + 1])
        metals = sorted({layer for layer in named if layer in routing})
        if words[0] != "-" or len(words) < 3 or len(metals) != 2:
            number, text = statement.line_of(0)
            raise DefError(number, text, "via without a name and two metal layers")
        vias[words[1]] = metals
    check_count("VIAS", count, found, lines)
    return vias


def read_rules(lines, count, units):
    """Return the wire width of every layer in every nondefault rule."""
    rules = {}
    found = 0
    arguments = {"HARDSPACING": 0, "VIA": 1, "VIARULE": 1, "MINCUTS": 2, "PROPERTY": 2}
    for statement in statements(lines, "NONDEFAULTRULES"):
        found += 1
        words = statement.words
        index = 0
        try:
            if words[0] != "-":
                raise ValueError("rule without - NAME")
            widths = rules.setdefault(words[1], {})
            index = 2
            while words[index] == "+":
                keyword = words[index + 1]
                if keyword == "LAYER":
                    if words[index + 3] != "WIDTH":
                        raise ValueError("LAYER without WIDTH")
                    widths[words[index + 2]] = integer(words[index + 4]) / units
                    index += 5
                    while words[index] in ("DIAGWIDTH", "SPACING", "WIREEXT"):
                        integer(words[index + 1])
                        index += 2
                elif keyword in arguments:
                    index += 2 + arguments[keyword]
                else:
                    raise ValueError(f"unknown rule keyword {keyword}")
            if index != len(words) - 1:
                raise ValueError(f"unexpected {words[index]}")
        except (IndexError, ValueError) as error:
            number, text = statement.line_of(min(index, len(words) - 1))
            raise DefError(number, text, reason(error))
    check_count("NONDEFAULTRULES", count, found, lines)
    return rules


def read_wiring(words, index, rule, layout):
    """Read regular wiring from a layer name up to the next + or ;, and return the wires as
    (layer, width, x1, y1, x2, y2) in DEF units with the index after them."""
    wires = []
    try:
        while True:
            layer = words[index]
            if layer not in layout["routing"]:
                raise ValueError(f"no routing layer {layer} in the LEF files")
            index += 1
            taper = None
            if words[index] == "TAPER":
                taper = ""
                index += 1
            elif words[index] == "TAPERRULE":
                taper = words[index + 1]
                index += 2
            if words[index] == "STYLE":
                integer(words[index + 1])
                index += 2

            # take the width of this path
            path_rule = rule if taper is None else taper
            if path_rule and path_rule not in layout["rules"]:
                raise ValueError(f"no nondefault rule {path_rule} in NONDEFAULTRULES")
            widths = layout["rules"].get(path_rule, {})
            width = widths.get(layer, layout["routing"][layer])

            # follow the points, vias and patches
            point = None
            while words[index] not in ("NEW", "+", ";"):
                word = words[index]
                if word in ("(", "VIRTUAL"):
                    start = index + 1 if word == "(" else index + 2
                    if word == "VIRTUAL" and words[index + 1] != "(":
                        raise ValueError("VIRTUAL without a point")
                    x, y = words[start], words[start + 1]
                    if point is None and "*" in (x, y):
                        raise ValueError("first point of a path holds *")
                    x = point[0] if x == "*" else integer(x)
                    y = point[1] if y == "*" else integer(y)
                    end = start + 2
                    if words[end] != ")":
                        integer(words[end])
                        end += 1
                    if words[end] != ")":
                        raise ValueError("point not closed")
                    if point is not None and word == "(":
                        wires.append((layer, width, point[0], point[1], x, y))
                    point = (x, y)
                    index = end + 1
                elif word == "MASK":
                    integer(words[index + 1])
                    index += 2
                elif word == "RECT":
                    if words[index + 1] != "(" or words[index + 6] != ")" or point is None:
                        raise ValueError("RECT is not ( DX1 DY1 DX2 DY2 ) after a point")
                    for delta in words[index + 2:index + 6]:
                        integer(delta)
                    index += 7
                else:
                    metals = layout["vias"].get(word)
                    if metals is None or point is None:
                        raise ValueError(f"unknown via or keyword {word}")
                    if layer not in metals:
                        raise ValueError(f"via {word} does not land on {layer}")
                    layer = metals[1] if metals[0] == layer else metals[0]
                    width = widths.get(layer, layout["routing"][layer])
                    index += 1
                    if words[index] in ORIENTS:
                        index += 1
            if point is None:
                raise ValueError(f"path on {layer} without a point")
            if words[index] != "NEW":
                return wires, index
            index += 1
    except IndexError:
        raise WordError("statement ends inside the wiring", len(words) - 1) from None
    except ValueError as error:
        raise WordError(str(error), index) from None


def read_nets(lines, count, units, layout):
    """Return the instance pins of every USE CLOCK net, and the connections and wires of the
    nets that match the trunk pattern or touch a trunk cell."""
    clock_pins = []
    kept = {}
    found = 0
    arguments = {"USE": 1, "SOURCE": 1, "PATTERN": 1, "SHIELDNET": 1, "ORIGINAL": 1, "WEIGHT": 1,
                 "ESTCAP": 1, "FREQUENCY": 1, "XTALK": 1, "NONDEFAULTRULE": 1, "FIXEDBUMP": 0}
    for statement in statements(lines, "NETS"):
        found += 1
        words = statement.words
        index = 0
        try:
            if words[0] != "-" or len(words) < 3:
                raise ValueError("net without - NAME")
            name = words[1]
            index = 2

            # read the connections
            connections = []
            while words[index] in ("(", "MUSTJOIN"):
                if words[index] == "MUSTJOIN":
                    index += 1
                if words[index] != "(":
                    raise ValueError("connection is not ( INSTANCE PIN )")
                connections.append((words[index + 1], words[index + 2]))
                index += 3
                if words[index] == "+" and words[index + 1] == "SYNTHESIZED":
                    index += 2
                if words[index] != ")":
                    raise ValueError("connection is not ( INSTANCE PIN )")
                index += 1
            keep = bool(layout["pattern"].search(name)) or any(
                TRUNK_CELL.fullmatch(instance) for instance, _ in connections)

            # read the properties and wiring
            # Look the rule up first, because it may follow the wiring.
            use = rule = None
            wires = []
            if "NONDEFAULTRULE" in words:
                rule = words[words.index("NONDEFAULTRULE") + 1]
                if rule not in layout["rules"]:
                    index = words.index("NONDEFAULTRULE")
                    raise ValueError(f"no nondefault rule {rule} in NONDEFAULTRULES")
            while words[index] == "+":
                keyword = words[index + 1]
                index += 2
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    found_wires, index = read_wiring(words, index, rule, layout)
                    wires += found_wires
                elif keyword == "SHIELD":
                    _, index = read_wiring(words, index + 1, None, layout)
                elif keyword == "PROPERTY":
                    while words[index] not in ("+", ";"):
                        index += 1
                elif keyword in arguments:
                    if keyword == "USE":
                        use = words[index]
                    index += arguments[keyword]
                else:
                    raise ValueError(f"net keyword {keyword} is not read by this script")
            if index != len(words) - 1:
                raise ValueError(f"unexpected {words[index]}")
        except (IndexError, ValueError) as error:
            index = getattr(error, "index", index)
            number, text = statement.line_of(min(index, len(words) - 1))
            raise DefError(number, text, reason(error))

        if use == "CLOCK":
            clock_pins.extend(connection for connection in connections if connection[0] != "PIN")
        if keep:
            kept[name] = {"connections": connections,
                          "wires": [(layer, width, x1 / units, y1 / units, x2 / units, y2 / units)
                                    for layer, width, x1, y1, x2, y2 in wires]}
    check_count("NETS", count, found, lines)
    return clock_pins, kept


def read_def(path, routing, lef_vias, pattern):
    """Return the die, the placed components, the pins of the clock nets and the kept nets."""
    units = 1000.0
    die = None
    components = clock_pins = None
    layout = {"routing": routing, "vias": dict(lef_vias), "rules": {}, "pattern": pattern}
    with open(path) as handle:
        lines = Lines(handle)
        try:
            for line in lines:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(word) / units for word in re.findall(r"-?\d+", line)]
                    if len(numbers) < 4:
                        raise DefError(lines.number, line.strip(), "DIEAREA without two points")
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("VIAS "):
                    layout["vias"].update(read_vias(lines, section_count(line, lines), routing))
                elif line.startswith("NONDEFAULTRULES "):
                    layout["rules"] = read_rules(lines, section_count(line, lines), units)
                elif line.startswith("COMPONENTS "):
                    components = read_components(lines, section_count(line, lines), units)
                elif line.startswith("NETS "):
                    clock_pins, kept = read_nets(lines, section_count(line, lines), units, layout)
        except DefError as error:
            number, text, reason = error.args
            fail(f"{path}:{number}: cannot read this line ({reason}): {text[:160]}")
    for section, value in (("DIEAREA", die), ("COMPONENTS", components), ("NETS", clock_pins)):
        if value is None:
            fail(f"{path} has no {section} section")
    return die, components, clock_pins, kept


def classify(components, macros, clock_pins):
    """Return the class of every component by master, name and the nets it drives."""
    masters = {name: master for name, master, *_ in components}
    clock_cells = set()
    for instance, pin in clock_pins:
        master = masters.get(instance)
        if master in macros and pin in macros[master]["outputs"]:
            clock_cells.add(instance)

    classes = {}
    for name, master, *_ in components:
        macro = macros.get(master)
        if macro is None:
            fail(f"no LEF macro {master} for {name}")
        if macro["class"].startswith("BLOCK"):
            classes[name] = "slice"
        elif re.match(r"CORE (SPACER|WELLTAP)", macro["class"]):
            classes[name] = "physical"
        elif TRUNK_CELL.fullmatch(name):
            classes[name] = "trunk"
        elif name.startswith("spare_"):
            classes[name] = "spare"
        elif "u_revision" in name and re.match(r"TIE(HI|LO)", master):
            classes[name] = "revision"
        elif name in clock_cells:
            classes[name] = "clock"
        elif name.startswith("update_repeater"):
            classes[name] = "repeater"
        elif name.startswith("hold"):
            classes[name] = "hold"
        elif re.fullmatch(r"(input|output)\d+", name):
            classes[name] = "port"
        else:
            classes[name] = "logic"
    return classes


def pick_trunk(kept, pattern, components, macros):
    """Split the kept nets into trunk nets and tap nets, the nets driven by a tap buffer."""
    masters = {name: master for name, master, *_ in components if TRUNK_CELL.fullmatch(name)}
    trunk, taps = {}, {}
    for name, net in kept.items():
        driven_by_tap = any(
            TRUNK_CELL.fullmatch(instance).group(1) == "tap" and pin in macros[masters[instance]]["outputs"]
            for instance, pin in net["connections"] if instance in masters)
        if driven_by_tap:
            taps[name] = net
        elif pattern.search(name):
            trunk[name] = net
    return trunk, taps


def glyphs(string, height, steps):
    """Return a string as polygons in KLayout's font, capitals `height` pixels tall."""
    return db.TextGenerator.default_generator().text(string, 1.0 / steps, height / 0.7)


def text_width(string, height):
    return glyphs(string, height, 100).bbox().width() // 100 + 2


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [list(BACKGROUND) * width for _ in range(height)]
        self.owner = [bytearray(width) for _ in range(height)]

    def put(self, x, y, colour, priority=255):
        if 0 <= x < self.width and 0 <= y < self.height and priority >= self.owner[y][x]:
            self.owner[y][x] = priority
            self.pixels[y][3 * x:3 * x + 3] = colour

    def box(self, left, top, right, bottom, colour, priority=255):
        for y in range(max(top, 0), min(bottom, self.height - 1) + 1):
            for x in range(max(left, 0), min(right, self.width - 1) + 1):
                self.put(x, y, colour, priority)

    def outline(self, left, top, right, bottom, colour, priority=255):
        for x in range(left, right + 1):
            self.put(x, top, colour, priority)
            self.put(x, bottom, colour, priority)
        for y in range(top, bottom + 1):
            self.put(left, y, colour, priority)
            self.put(right, y, colour, priority)

    def text(self, left, top, string, height, colour):
        """Draw a string in KLayout's own font, shaded by the glyph area in each pixel."""
        steps = 100
        shapes = glyphs(string, height, steps)
        columns = text_width(string, height)
        rows = height + 4
        areas = shapes.rasterize(db.Point(0, -2 * steps), db.Vector(steps, steps), columns, rows)
        for row in range(rows):
            y = top + height + 1 - row
            for column in range(columns):
                share = areas[row][column] / (steps * steps)
                if share <= 0.05 or not (0 <= y < self.height and 0 <= left + column < self.width):
                    continue
                x = left + column
                # darken the thin strokes a little
                ink = min(1.3 * share, 1.0)
                under = self.pixels[y][3 * x:3 * x + 3]
                self.pixels[y][3 * x:3 * x + 3] = [round(u + (c - u) * ink) for u, c in zip(under, colour)]
        return left + columns

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header))
            png.write(chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


class View:
    """A window of the die in microns, drawn at a scale with its top left at a pixel."""

    def __init__(self, window, corner, scale):
        self.window = window
        self.scale = scale
        self.left, self.top = corner
        self.right = self.left + round((window[2] - window[0]) * scale) - 1
        self.bottom = self.top + round((window[3] - window[1]) * scale) - 1

    def x(self, x):
        return self.left + int((x - self.window[0]) * self.scale)

    def y(self, y):
        return self.bottom - int((y - self.window[1]) * self.scale)

    def clip(self, left, top, right, bottom):
        return max(left, self.left), max(top, self.top), min(right, self.right), min(bottom, self.bottom)


def draw_cells(canvas, view, components, classes, macros, marks):
    """Draw the cells inside a view and return the names and pixel boxes of the trunk cells."""
    colours = {key: colour for key, _, colour in CLASSES}
    window = view.window
    slices = []
    trunk_cells = []
    for name, master, x, y, orient in components:
        width, height = macros[master]["size"]
        if orient in SWAPPED:
            width, height = height, width
        if x > window[2] or y > window[3] or x + width < window[0] or y + height < window[1]:
            continue
        key = classes[name]
        left, right = view.x(x), view.x(x + width - 1e-6)
        bottom, top = view.y(y), view.y(y + height - 1e-6)

        # grow small marks about the cell
        grow = marks.get(key, 1) - 1
        if key == "trunk" and TRUNK_CELL.fullmatch(name).group(1) == "tap":
            grow -= 2
        if right - left < grow:
            left = (left + right - grow) // 2
            right = left + grow
        if bottom - top < grow:
            top = (top + bottom - grow) // 2
            bottom = top + grow
        if key == "trunk":
            # Move the mark into the view whole, because trunk cells sit in the top row.
            down = max(view.top - top, 0) - max(bottom - view.bottom, 0)
            across = max(view.left - left, 0) - max(right - view.right, 0)
            left, top, right, bottom = left + across, top + down, right + across, bottom + down
            canvas.box(left, top, right, bottom, colours[key], MARK_PRIORITY)
            trunk_cells.append((name, (left, top, right, bottom)))
        else:
            left, top, right, bottom = view.clip(left, top, right, bottom)
            canvas.box(left, top, right, bottom, colours[key], PRIORITY[key])
        if key == "slice":
            slices.append((name, left, top, right, bottom))

    # outline the slices and the view
    for name, left, top, right, bottom in slices:
        canvas.outline(left, top, right, bottom, SLICE_EDGE)
        index = re.search(r"\d+", name)
        label = f"SLICE {index.group() if index else ''}"
        if right - left > text_width(label, 9) + 10:
            canvas.text((left + right - text_width(label, 9)) // 2, (top + bottom) // 2 - 5, label, 9, SLICE_EDGE)
    canvas.outline(view.left, view.top, view.right, view.bottom, DIE_EDGE)
    return trunk_cells


def line_width(width, layer, routing, base):
    """Return the pixel width of a wire, one pixel more for each doubling of the layer's own width."""
    return base + max(0, round(math.log2(width / routing[layer])))


def draw_wires(canvas, view, nets, routing, base, colour):
    for net in nets.values():
        for layer, width, x1, y1, x2, y2 in net["wires"]:
            pixels = line_width(width, layer, routing, base)
            before, after = (pixels - 1) // 2, pixels // 2
            left, right = sorted((view.x(x1), view.x(x2)))
            top, bottom = sorted((view.y(y1), view.y(y2)))
            if left == right or top == bottom:
                box = view.clip(left - before, top - before, right + after, bottom + after)
                canvas.box(*box, colour, WIRE_PRIORITY)
                continue

            # step along a diagonal
            steps = max(right - left, bottom - top)
            for step in range(steps + 1):
                x = round(view.x(x1) + (view.x(x2) - view.x(x1)) * step / steps)
                y = round(view.y(y1) + (view.y(y2) - view.y(y1)) * step / steps)
                canvas.box(*view.clip(x - before, y - before, x + after, y + after), colour, WIRE_PRIORITY)


def label_cells(canvas, view, trunk_cells):
    """Write the kind of every trunk cell next to its mark where no other label or mark is."""
    height = 9
    taken = [box for _, box in trunk_cells]

    def overlaps(box):
        return any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
                   for other in taken)

    for name, (left, top, right, bottom) in sorted(trunk_cells, key=lambda cell: cell[1][0]):
        kind = TRUNK_CELL.fullmatch(name).group(1)
        string = kind.upper()
        width = text_width(string, height)
        centre = (left + right) // 2
        middle = max((top + bottom) // 2 - height // 2, view.top + 2)
        below = [(centre - width // 2, bottom + 3 + step * (height + 6)) for step in range(3)]
        beside = [(right + 3, middle), (left - width - 3, middle)]
        places = beside + below if kind == "tap" else below[:1] + beside + below[1:]
        boxes = [(x - 1, y - 1, x + width, y + height + 2) for x, y in places]
        inside = [box for box in boxes if box[0] >= view.left and box[2] <= view.right
                  and box[1] >= view.top and box[3] <= view.bottom]
        box = next((box for box in inside if not overlaps(box)), (inside or boxes)[0])
        taken.append(box)
        canvas.box(*box, BACKGROUND)
        canvas.text(box[0] + 1, box[1] + 1, string, height, TEXT)


def legend_entries(counts, trunk, taps):
    """Return the legend entries as swatch style, colour and text."""
    entries = [("box", colour, f"{label} {counts[key]}") for key, label, colour in CLASSES
               if key not in OPTIONAL_CLASSES or counts[key]]
    if trunk:
        entries.append(("line", TRUNK_WIRE, f"Clock trunk {len(trunk)} net{'s' if len(trunk) > 1 else ''}"))
        if taps:
            entries.append(("thin", TAP_WIRE, f"Tap net {len(taps)}"))
    else:
        entries.append(("none", None, "No designed trunk"))
    return entries


def net_pattern(string):
    try:
        return re.compile(string)
    except re.error as error:
        raise argparse.ArgumentTypeError(f"bad pattern {string!r}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1500, help="die width in pixels")
    parser.add_argument("--zoom", type=float, default=3.0, help="rough detail scale in pixels per micron")
    parser.add_argument("--trunk-nets", type=net_pattern, default=DEFAULT_TRUNK_NETS,
                        help="pattern of the nets drawn as the clock trunk")
    args = parser.parse_args()
    pattern = args.trunk_nets

    # read the layout
    print(f"cell picture: reading {len(args.lef)} LEF files")
    macros, routing, lef_vias = read_lefs(args.lef)
    print(f"cell picture: {len(macros)} macros, {len(routing)} routing layers, {len(lef_vias)} vias")
    print(f"cell picture: reading {args.def_path}")
    die, components, clock_pins, kept = read_def(args.def_path, routing, lef_vias, pattern)
    print(f"cell picture: {len(components)} placed components")
    classes = classify(components, macros, clock_pins)
    counts = {key: 0 for key, _, _ in CLASSES}
    for name in classes.values():
        counts[name] += 1
    for key, label, _ in CLASSES:
        print(f"cell picture:   {label:16s} {counts[key]:7d}")

    # pick the trunk
    trunk, taps = pick_trunk(kept, pattern, components, macros)
    if all(any(instance == "PIN" for instance, _ in net["connections"]) for net in trunk.values()):
        # Require a net inside the die, because the clock port's own net matches the default
        # pattern in every build.
        print(f"cell picture: no net inside the die matches {pattern.pattern}, so no designed trunk is drawn")
        trunk, taps = {}, {}
    for kind, nets in (("trunk", trunk), ("tap", taps)):
        for name, net in sorted(nets.items())[:24]:
            length = sum(abs(x2 - x1) + abs(y2 - y1) for _, _, x1, y1, x2, y2 in net["wires"])
            layers = " ".join(sorted({layer for layer, *_ in net["wires"]})) or "no routed wires"
            widths = " ".join(f"{width:g}" for width in sorted({width for _, width, *_ in net["wires"]}))
            print(f"cell picture: {kind} net {name}: {length:.1f} um on {layers}, widths {widths or '-'} um")
        if len(nets) > 24:
            print(f"cell picture: and {len(nets) - 24} more {kind} nets")

    # lay out the whole die over a detail of its east end
    margin = 10
    scale = args.width / (die[2] - die[0])
    die_height = round((die[3] - die[1]) * scale)

    # start the detail in the channel nearest to where the requested scale would start it
    edges = sorted((x, x + macros[master]["size"][0]) for name, master, x, y, _ in components
                   if classes[name] == "slice")
    channels = [(east + west) / 2 for (_, east), (west, _) in zip(edges, edges[1:])]
    start = die[2] - args.width / args.zoom
    start = min(channels, key=lambda x: abs(x - start), default=start)
    zoom = args.width / (die[2] - start)
    detail = (start, die[1], die[2], die[3])
    detail_top = margin + die_height + 14
    legend_top = detail_top + round((die[3] - die[1]) * zoom) + 10

    # wrap the legend entries into rows, the first one left of the scale bars
    bars = [("DETAIL", 10, zoom), ("DIE", 50, scale)]
    bars_width = sum(round(length * pixels) + 6 + text_width(f"{label} {length} UM", 9) + 24
                     for label, length, pixels in bars)
    rows = [[]]
    x = margin
    for style, colour, string in legend_entries(counts, trunk, taps):
        width = (0 if style == "none" else 16) + text_width(string, 9) + 18
        limit = args.width + margin - (bars_width if len(rows) == 1 else 0)
        if rows[-1] and x + width > limit:
            rows.append([])
            x = margin
        rows[-1].append((x, style, colour, string))
        x += width
    canvas = Canvas(args.width + 2 * margin, legend_top + 16 * len(rows) + 8)

    # draw the die and the detail
    # Sparse classes get a mark of a few pixels, so a lone clock buffer still shows.
    die_view = View(die, (margin, margin), scale)
    detail_view = View(detail, (margin, detail_top), zoom)
    trunk_cells = draw_cells(canvas, die_view, components, classes, macros,
                             {"clock": 2, "spare": 3, "revision": 3, "trunk": 7})
    draw_cells(canvas, detail_view, components, classes, macros,
               {"clock": 3, "repeater": 2, "hold": 2, "spare": 3, "revision": 4, "trunk": 9})
    canvas.outline(die_view.x(detail[0]), die_view.y(detail[3] - 1e-6), die_view.x(detail[2] - 1e-6),
                   die_view.y(detail[1]), TEXT)

    # draw the trunk over the cells and label its buffers
    for view, base in ((die_view, 3), (detail_view, 4)):
        draw_wires(canvas, view, taps, routing, base - 1, TAP_WIRE)
        draw_wires(canvas, view, trunk, routing, base, TRUNK_WIRE)
    label_cells(canvas, die_view, trunk_cells)

    # draw the legend with the cell counts and the scale bars
    for row, entries in enumerate(rows):
        top = legend_top + 16 * row
        for x, style, colour, string in entries:
            if style == "box":
                canvas.box(x, top + 1, x + 11, top + 12, colour)
                canvas.outline(x, top + 1, x + 11, top + 12, DIE_EDGE)
            elif style in ("line", "thin"):
                canvas.box(x, top + (4 if style == "line" else 5), x + 11, top + (8 if style == "line" else 7), colour)
            canvas.text(x + (0 if style == "none" else 16), top + 2, string, 9, TEXT)
    right = args.width + margin
    for label, length, pixels in bars:
        bar = round(length * pixels)
        canvas.box(right - bar, legend_top + 5, right, legend_top + 7, TEXT)
        string = f"{label} {length} UM"
        right -= bar + 6 + text_width(string, 9)
        canvas.text(right, legend_top + 2, string, 9, TEXT)
        right -= 24

    canvas.write_png(args.out)
    print(f"cell picture: wrote {args.out} ({canvas.width} x {canvas.height})")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(f"cannot read or write a file: {error}")
