# Engine cell picture

import argparse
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
]
PRIORITY = {key: index + 1 for index, (key, _, _) in enumerate(CLASSES)}
BACKGROUND = (255, 255, 255)
DIE_EDGE = (60, 60, 60)
SLICE_EDGE = (70, 100, 140)
TEXT = (30, 30, 30)

SWAPPED = {"E", "W", "FE", "FW"}


def read_lefs(paths):
    """Return size, class and output pins of every macro in the LEF files."""
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    macros[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def statements(lines):
    """Yield the statements of a DEF section as lists of words, up to its END line."""
    words = []
    for line in lines:
        if line.startswith("END "):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def read_def(path):
    """Return the die, the placed components and the nets of USE CLOCK with their pins."""
    units = 1000.0
    die = None
    components = []
    clock_pins = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) / units for word in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                for words in statements(def_file):
                    if "PLACED" in words or "FIXED" in words:
                        at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                        x, y = float(words[at + 2]) / units, float(words[at + 3]) / units
                        components.append((words[1], words[2], x, y, words[at + 5]))
            elif line.startswith("NETS"):
                clock_pins = read_clock_nets(def_file)
    if die is None:
        sys.exit(f"ERROR: no DIEAREA in {path}")
    return die, components, clock_pins


def read_clock_nets(def_file):
    """Return the instance pins of every USE CLOCK net, skipping the routes."""
    pins = []
    connections = []
    in_header = False
    is_clock = False
    for line in def_file:
        if line.startswith("END NETS"):
            break
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            connections = []
            in_header = True
            is_clock = False
            words = words[2:]
        if in_header:
            for index, word in enumerate(words):
                if word == "+":
                    in_header = False
                    break
            header = words if in_header else words[:index]
            connections.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(header)))
        if "CLOCK" in words and "USE" in words:
            is_clock = True
        if words[-1] == ";":
            if is_clock:
                pins.extend(connection for connection in connections if connection[0] != "PIN")
            in_header = False
    return pins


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
            sys.exit(f"ERROR: no LEF macro {master} for {name}")
        if macro["class"].startswith("BLOCK"):
            classes[name] = "slice"
        elif re.match(r"CORE (SPACER|WELLTAP)", macro["class"]):
            classes[name] = "physical"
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

    def outline(self, left, top, right, bottom, colour):
        for x in range(left, right + 1):
            self.put(x, top, colour)
            self.put(x, bottom, colour)
        for y in range(top, bottom + 1):
            self.put(left, y, colour)
            self.put(right, y, colour)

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


def draw_view(canvas, components, classes, macros, window, corner, scale, marks):
    """Draw the cells inside a window of the die, in microns, with its top left at a pixel."""
    left_px, top_px = corner
    width_px = round((window[2] - window[0]) * scale)
    height_px = round((window[3] - window[1]) * scale)
    right_px, bottom_px = left_px + width_px - 1, top_px + height_px - 1

    def to_x(x):
        return left_px + int((x - window[0]) * scale)

    def to_y(y):
        return bottom_px - int((y - window[1]) * scale)

    colours = {key: colour for key, _, colour in CLASSES}
    slices = []
    for name, master, x, y, orient in components:
        width, height = macros[master]["size"]
        if orient in SWAPPED:
            width, height = height, width
        if x > window[2] or y > window[3] or x + width < window[0] or y + height < window[1]:
            continue
        key = classes[name]
        left, right = to_x(x), to_x(x + width - 1e-6)
        bottom, top = to_y(y), to_y(y + height - 1e-6)

        # grow small marks about the cell
        grow = marks.get(key, 1) - 1
        if right - left < grow:
            left = (left + right - grow) // 2
            right = left + grow
        if bottom - top < grow:
            top = (top + bottom - grow) // 2
            bottom = top + grow
        left, right = max(left, left_px), min(right, right_px)
        top, bottom = max(top, top_px), min(bottom, bottom_px)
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
    canvas.outline(left_px, top_px, right_px, bottom_px, DIE_EDGE)
    return to_x, to_y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1500, help="die width in pixels")
    parser.add_argument("--zoom", type=float, default=3.0, help="rough detail scale in pixels per micron")
    args = parser.parse_args()

    # read the layout
    macros = read_lefs(args.lef)
    print(f"Read {len(macros)} LEF macros")
    die, components, clock_pins = read_def(args.def_path)
    print(f"Read {len(components)} placed components from {args.def_path}")
    classes = classify(components, macros, clock_pins)
    counts = {key: 0 for key, _, _ in CLASSES}
    for name in classes.values():
        counts[name] += 1
    for key, label, _ in CLASSES:
        print(f"  {label:16s} {counts[key]:7d}")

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
    canvas = Canvas(args.width + 2 * margin, legend_top + 24)

    # draw the die and the detail
    # Sparse classes get a mark of a few pixels, so a lone clock buffer still shows.
    to_x, to_y = draw_view(canvas, components, classes, macros, die, (margin, margin), scale, {"clock": 2})
    draw_view(canvas, components, classes, macros, detail, (margin, detail_top), zoom,
              {"clock": 3, "repeater": 2, "hold": 2})
    canvas.outline(to_x(detail[0]), to_y(detail[3] - 1e-6), to_x(detail[2] - 1e-6), to_y(detail[1]), TEXT)

    # draw the legend with the cell counts and the scale bars
    x = margin
    for key, label, colour in CLASSES:
        canvas.box(x, legend_top + 1, x + 11, legend_top + 12, colour)
        canvas.outline(x, legend_top + 1, x + 11, legend_top + 12, DIE_EDGE)
        x = canvas.text(x + 16, legend_top + 2, f"{label} {counts[key]}", 9, TEXT) + 18
    right = args.width + margin
    for label, length, pixels in (("DETAIL", 10, zoom), ("DIE", 50, scale)):
        bar = round(length * pixels)
        canvas.box(right - bar, legend_top + 5, right, legend_top + 7, TEXT)
        string = f"{label} {length} UM"
        right -= bar + 6 + text_width(string, 9)
        canvas.text(right, legend_top + 2, string, 9, TEXT)
        right -= 24

    canvas.write_png(args.out)
    print(f"Wrote {args.out} ({canvas.width} x {canvas.height})")


if __name__ == "__main__":
    main()
