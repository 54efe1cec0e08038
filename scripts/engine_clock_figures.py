# Engine clock figures

import argparse
import collections
import concurrent.futures
import glob
import hashlib
import json
import math
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import numpy

import netlist
import runner
from flat_timing import MISMATCH, PHYSICAL_ONLY, liberty_files, tcl_list

TRUNK_CELL = re.compile(r"^clock_(root|half_\d+|pair_\d+|slice_\d+|tap_\d+)$")
TRUNK_NET = re.compile(r"^clock_trunk_")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
ROUTE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")
PARALLEL_LAYERS = ("M5", "M6")
DISTANCES_UM = (0.128, 0.256, 0.5)
GRID_MESSAGE = re.compile(r"\[(INFO|WARNING) GRT-\d+\]")
MARKER_LINES = [
    re.compile(r"violation type: (Horizontal|Vertical) congestion$"),
    re.compile(r"srcs:.*$"),
    re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$"),
    re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$"),
]


class Unreadable(Exception):
    pass


def progress(text):
    print(f"engine clock: {text}", flush=True)


def plain(name):
    """Return a Verilog or DEF name without its escapes."""
    return name.lstrip("\\").replace("\\", "")


def need(path):
    if not pathlib.Path(path).is_file():
        raise Unreadable(f"missing {path}")
    return path


# clock network of the netlist

def walk_clock(modules, top, directions, block, port):
    """Walk from the clock port through buffers, inverters and clock gates.

    Return the cells passed, the sinks by kind and the driver of each net reached.
    """
    module = modules[top]
    loads = collections.defaultdict(list)
    for instance in module.instances:
        if not instance.pins:
            continue
        if instance.master not in directions:
            raise Unreadable(f"no LEF gives the pins of {instance.master} ({instance.name})")
        for pin, bits in instance.pins.items():
            if directions[instance.master].get(pin) == "input":
                for bit in bits:
                    loads[bit].append((instance, pin))
    aliases = collections.defaultdict(list)
    for left, right in module.aliases:
        aliases[left].append(right)
        aliases[right].append(left)

    # follow every load of every net reached
    cells, sinks, driver = {}, collections.defaultdict(list), {port: None}
    queue = [port]
    while queue:
        net = queue.pop()
        for other in aliases[net]:
            if other not in driver:
                driver[other] = driver[net]
                queue.append(other)
        for instance, pin in loads[net]:
            passes = (PASS_THROUGH.match(instance.master) and pin == "A") or \
                (CLOCK_GATE.match(instance.master) and pin == "CLK")
            if not passes:
                kind = "slice" if instance.master == block else "register" if pin == "CLK" else "other"
                sinks[kind].append((plain(instance.name), pin, net))
                continue
            if instance.name in cells:
                continue
            cells[instance.name] = instance
            for out_pin, bits in instance.pins.items():
                if directions[instance.master].get(out_pin) == "output":
                    for bit in bits:
                        if bit not in driver:
                            driver[bit] = (instance, net)
                            queue.append(bit)
    return cells, sinks, driver


def path_nets(sinks, driver):
    """Return the nets from the clock port to the slice clock pins."""
    nets = set()
    for _, _, net in sinks["slice"]:
        while net is not None and net not in nets:
            nets.add(net)
            net = driver[net][1] if driver[net] else None
    return {plain(net) for net in nets}


def cell_lefs(args):
    return sorted(glob.glob(f"{args.kit}/lef/asap7sc7p5t_28_*_1x_*.lef")) + [need(f"{args.slice_views}/{args.block}.lef")]


def clock_cells(args, lines):
    """Count the clock network's cells and the hold cells.

    Return the nets up to the slice pins and the pin directions of the cells.
    """
    path = need(f"{args.pnr}/6_1_fill.v")
    progress(f"reading {path}")
    modules = netlist.read_netlist(path)
    if args.top not in modules:
        raise Unreadable(f"{path} has no module {args.top}")
    directions = netlist.read_lef_directions(cell_lefs(args))
    cells, sinks, driver = walk_clock(modules, args.top, directions, args.block, args.clock_port)
    if not sinks["slice"] or not sinks["register"]:
        raise Unreadable(f"the walk from {args.clock_port} reached no slice or no register clock pin")

    # split the cells passed
    trunk = sorted(plain(name) for name in cells if TRUNK_CELL.match(plain(name)))
    gates = [cell for cell in cells.values() if CLOCK_GATE.match(cell.master)]
    others = collections.Counter(cell.master for name, cell in cells.items()
                                 if not TRUNK_CELL.match(plain(name)) and not CLOCK_GATE.match(cell.master))
    holds = collections.Counter(instance.master for instance in modules[args.top].instances
                                if plain(instance.name).startswith("hold"))

    lines += ["Clock tree cells at the top",
              f"  Walked in {path} from port {args.clock_port} through buffers, inverters and clock gates",
              f"  to {len(sinks['register'])} register clock pins and {len(sinks['slice'])} slice clock pins"
              f" ({len(sinks['other'])} other pins reached).",
              f"  trunk cells (clock_root, clock_half_*, clock_slice_*, clock_tap_*)  {len(trunk):5d}",
              f"  other buffers and inverters                                    {sum(others.values()):5d}",
              f"  clock gates                                                    {len(gates):5d}",
              f"  all cells on the clock network                                 {len(cells):5d}"]
    if trunk:
        lines.append(f"  trunk: {' '.join(trunk)}")
    lines.append("  buffers and inverters off the trunk by cell: " +
                 ", ".join(f"{master} {count}" for master, count in sorted(others.items())))
    for name, pin, _ in sinks["other"][:5]:
        lines.append(f"  other pin reached: {name}/{pin}")
    lines += ["", f"Hold cells (instances named hold*): {sum(holds.values())}",
              "  by cell: " + ", ".join(f"{master} {count}" for master, count in sorted(holds.items())), ""]
    progress(f"{len(cells)} clock network cells, {len(trunk)} of them on the trunk, {sum(holds.values())} hold cells")
    return path_nets(sinks, driver), directions


# clock power at TT

def power_session(args):
    """Run the TT power session; return its exit code and log."""
    folder = pathlib.Path(args.work) / "power_TT"
    folder.mkdir(parents=True, exist_ok=True)
    libraries = liberty_files(f"{args.kit}/lib/NLDM", "TT", []) + [f"{args.slice_views}/{args.block}_TT.lib"]
    netlist_path, spef = f"{args.pnr}/6_1_fill.v", f"{args.pnr}/5_2_route.spef"
    for path in libraries + [netlist_path, spef] + args.sdc:
        need(path)
    session = folder / "session.tcl"
    session.write_text(
        f"foreach file [list {tcl_list(libraries)}] {{\n"
        "  read_liberty $file\n"
        "}\n"
        f"read_verilog {{{netlist_path}}}\n"
        f"link_design {args.top}\n"
        f"read_spef {{{spef}}}\n"
        "report_parasitic_annotation\n"
        "set ::clock_tree_built 1\n"
        f"foreach file [list {tcl_list(args.sdc)}] {{\n"
        "  read_sdc $file\n"
        "}\n"
        "set_propagated_clock [all_clocks]\n"
        "report_power -digits 6\n"
        "puts \"ENGINE_CLOCK done\"\n")
    progress(f"power session at TT started, log in {folder / 'session.log'}")
    return runner.run(f"{args.sta} {session}", folder / "session.log", args.timeout) + (folder / "session.log",)


def clock_power(result, lines):
    code, log, log_path = result
    mismatches = [line for line in log.splitlines() if MISMATCH.search(line) and not PHYSICAL_ONLY.search(line)]
    if mismatches:
        raise Unreadable(f"{len(mismatches)} netlist or parasitics mismatches in {log_path}, such as: {mismatches[0]}")
    if code != 0 or "ENGINE_CLOCK done" not in log:
        raise Unreadable(f"the power session ended with {code}, see {log_path}")
    rows = {}
    for line in log.splitlines():
        match = re.match(r"(Clock|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$", line)
        if match:
            rows[match.group(1)] = [float(value) * 1e3 for value in match.groups()[1:]]
    if set(rows) != {"Clock", "Total"}:
        raise Unreadable(f"no Clock or Total row in the power report of {log_path}")
    internal, switching, leakage, total = rows["Clock"]
    lines += ["Clock power of the top at TT",
              f"  OpenSTA report_power, functional mode, default activity, log {log_path}",
              "  The Clock group holds the top's clock buffers and gates with the switching power of the nets",
              "  they drive, so the register and slice clock pin loads are in it. The registers' own clock",
              "  power falls in the Sequential group. The slices are their Liberty views, in the Macro group.",
              f"  internal {internal:.3f} mW, switching {switching:.3f} mW, leakage {leakage:.4f} mW, "
              f"total {total:.3f} mW ({100 * total / rows['Total'][3]:.1f}% of the top's {rows['Total'][3]:.3f} mW)", ""]
    progress(f"clock power at TT {total:.3f} mW")


# layout of the routed engine

def block_size(path, block):
    """Return the SIZE of the block's abstract in um."""
    with open(need(path)) as lef:
        inside = False
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", block]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    raise Unreadable(f"{path} gives no SIZE of {block}")


def route_boxes(text, scale):
    """Return the boxes of the wire segments and vias of one DEF net, in um."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    boxes, last, routing, position = [], None, False, 0
    while position < len(tokens):
        token = tokens[position]
        if token in ROUTE_KEYWORDS:
            routing, last = True, None
            position += 2
        elif token == "+":
            routing = False
            position += 1
        elif routing and token == "RECT":
            x1, y1, x2, y2 = (float(value) for value in tokens[position + 2:position + 6])
            boxes.append((last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
            position += 7
        elif routing and token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            point = (last[0] if values[0] == "*" else float(values[0]), last[1] if values[1] == "*" else float(values[1]))
            start = last or point
            boxes.append((min(start[0], point[0]), min(start[1], point[1]), max(start[0], point[0]), max(start[1], point[1])))
            last = point
            position = end + 1
        else:
            position += 1
    return [tuple(value / scale for value in box) for box in boxes]


def read_def(path, block, wanted):
    """Return the die box, the top edges of the block's copies and the wire boxes of the wanted nets, in um."""
    scale, die, copies, wires = None, None, [], {}
    section, net, text = None, None, None
    progress(f"reading {path}")
    with open(need(path)) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(word) / scale for word in words if re.match(r"-?\d+$", word)]
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] == block:
                at = words.index("(")
                copies.append((plain(words[1]), float(words[at + 1]) / scale, float(words[at + 2]) / scale, words[at + 4]))
            elif section == "NETS":
                if words[0] == "-":
                    net = plain(words[1])
                    text = [] if wanted(net) else None
                if text is not None:
                    text.append(line)
                    if line.rstrip().endswith(";"):
                        wires[net] = route_boxes(" ".join(text), scale)
                        text = None
    if scale is None or die is None or not copies:
        raise Unreadable(f"{path} lacks its units, die area or the copies of {block}")
    return die, copies, wires


# global route overflow

def read_markers(path):
    """Return (direction, capacity, usage, congestion, box, layer) of every marker of a congestion report."""
    lines = [line.strip() for line in pathlib.Path(need(path)).read_text().splitlines() if line.strip()]
    if len(lines) % len(MARKER_LINES):
        raise Unreadable(f"{path} has {len(lines)} lines, not a whole number of markers")
    markers = []
    for first in range(0, len(lines), len(MARKER_LINES)):
        found = []
        for offset, pattern in enumerate(MARKER_LINES):
            match = pattern.match(lines[first + offset])
            if not match:
                raise Unreadable(f"{path}: marker line not understood: {lines[first + offset]}")
            found.append(match)
        capacity, usage, congestion = (int(value) for value in found[2].groups())
        box = tuple(float(value) for value in found[3].groups()[:4])
        markers.append((found[0].group(1).lower(), capacity, usage, congestion, box, found[3].group(5)))
    return markers


def overflow(args, top_edge, lines):
    report = f"{args.pnr}/5_1_global_route.congestion.rpt"
    log_path = need(f"{args.pnr}/5_2_route.log")
    markers = read_markers(report)
    log = pathlib.Path(log_path).read_text().splitlines()
    digest = hashlib.sha256(pathlib.Path(report).read_bytes()).hexdigest()

    # find where the route stage wrote the report, and its overflow lines
    writes = [number for number, line in enumerate(log, 1) if pathlib.Path(report).name in line]
    if not writes:
        raise Unreadable(f"{log_path} does not name {pathlib.Path(report).name}")
    matching = [number for number in writes if digest in log[number - 1]]
    written = matching[-1] if matching else writes[-1]
    grid_lines = [(number, line.strip()) for number, line in enumerate(log, 1)
                  if GRID_MESSAGE.search(line) and re.search(r"overflow|capacity|congestion", line, re.I)]
    if not grid_lines:
        raise Unreadable(f"{log_path} has no global route line on overflow")

    # sum the markers of the north strip by direction and by gcell row
    layers = sorted({layer for *_, layer in markers})
    north = [marker for marker in markers if marker[4][1] >= top_edge - 1e-6]
    lines += ["North strip global route overflow",
              f"  From {report} ({len(markers)} markers) and {log_path}.",
              f"  The north strip is the gcell rows whose bottom edge lies at or above the slices' top edge, {top_edge:.3f} um.",
              f"  The report gives no layer (every marker is 'on Layer {' '.join(layers)}'), so the overflow is given by direction.",
              f"  The report's content matches the write on line {written} of the log." if matching else
              f"  No line of the log holds the report's checksum, and it was last named on line {written}.",
              f"  {'direction':12s} {'markers':>8s} {'tracks over':>12s} {'die markers':>12s} {'tracks over':>12s}"]
    for direction in ("horizontal", "vertical"):
        strip = [marker[3] for marker in north if marker[0] == direction]
        die = [marker[3] for marker in markers if marker[0] == direction]
        lines.append(f"  {direction:12s} {len(strip):8d} {sum(strip):12d} {len(die):12d} {sum(die):12d}")
    rows = collections.defaultdict(collections.Counter)
    for direction, _, _, congestion, box, _ in north:
        rows[box[1], box[3]][direction] += congestion
    for (bottom, top), counts in sorted(rows.items()):
        lines.append(f"  row {bottom:.3f} to {top:.3f} um: horizontal {counts['horizontal']}, vertical {counts['vertical']}")
    lines.append("  Global route lines of the route stage's log on overflow:")
    lines += [f"    line {number}: {line}" for number, line in grid_lines]
    lines.append("")
    progress(f"{len(north)} congestion markers in the north strip, overflow {sum(marker[3] for marker in north)}")


# sign-off DRC windows

def via_layers(kit):
    """Return the GDS layers of the vias from the kit's KLayout technology."""
    text = pathlib.Path(need(f"{kit}/KLayout/asap7.lyt")).read_text()
    found = [(int(layer), int(datatype)) for layer, datatype in re.findall(r"'V[1-9] : (\d+)/(\d+)'", text)]
    if not found:
        raise Unreadable(f"{kit}/KLayout/asap7.lyt maps no via layer")
    return found


def window_box(path, vias, window_um):
    """Return the window box of a window's GDS, its outline and the window count of the die.

    The GDS holds every shape that touches the window with a margin around it, whole, and the
    nearest tap cell. Vias are small, so the box of the vias finds the window on the die's grid.
    """
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    outline = top.dbbox()
    found = db.Box()
    for layer, datatype in vias:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            found += db.Region(top.begin_shapes_rec(index)).bbox()
    if found.empty():
        raise Unreadable(f"{path} has no via to place it by")
    found = found.to_dtype(layout.dbu)
    columns, rows = (math.ceil(size / window_um - 1e-9) for size in (outline.width(), outline.height()))
    width, height = outline.width() / columns, outline.height() / rows
    column = int((found.center().x - outline.left) // width)
    row = int((found.center().y - outline.bottom) // height)
    box = db.DBox(outline.left + column * width, outline.bottom + row * height,
                  outline.left + (column + 1) * width, outline.bottom + (row + 1) * height)
    if not found.inside(box.enlarged(1.0, 1.0)):
        raise Unreadable(f"{path}: its vias span {found}, more than one window")
    return box, outline, columns * rows


def rule_name(category, description):
    """Return a rule's name from its category, or from its description where the name is blank."""
    name = category.split(" :")[0].strip() or (description or "").split(" :")[0].strip()
    # The deck runs some names twice into one category name.
    half = len(name) // 2
    return name[:half] if name and name == name[:half] * 2 else name or "(unnamed)"


def read_lyrdb(path):
    """Return the rule of every marker of a KLayout report database."""
    root = ElementTree.parse(need(path)).getroot()
    items = root.find("items")
    if items is None:
        raise Unreadable(f"{path} has no items")
    descriptions = {category.findtext("name"): category.findtext("description")
                    for category in root.iter("category") if category.find("name") is not None}
    rules = []
    for item in items.iter("item"):
        category = item.findtext("category")
        if category is None:
            raise Unreadable(f"{path} has a marker without a rule")
        category = category.strip("'")
        rules.append(rule_name(category, descriptions.get(category)))
    return rules


def drc_windows(args, die, trunk, lines):
    folder = pathlib.Path(args.signoff) / "drc"
    gds_files = sorted(folder.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if not gds_files:
        raise Unreadable(f"no window GDS in {folder}")
    vias = via_layers(args.kit)
    progress(f"placing {len(gds_files)} DRC windows")

    windows = []
    for count, path in enumerate(gds_files, 1):
        log = need(path.with_suffix(".log"))
        need(path.with_suffix(".log.cmd"))
        if "DECK FINISHED" not in pathlib.Path(log).read_text():
            raise Unreadable(f"{log} does not show the deck finished")
        box, outline, total = window_box(path, vias, args.window_um)
        windows.append((path.stem, box, outline, total, read_lyrdb(path.with_suffix(".lyrdb"))))
        if count % 50 == 0:
            progress(f"{count} windows placed")

    # check the grid against the DEF and the sign-off report
    outlines = {(round(outline.left, 3), round(outline.bottom, 3), round(outline.right, 3), round(outline.top, 3))
                for _, _, outline, _, _ in windows}
    if outlines != {tuple(round(value, 3) for value in die)}:
        raise Unreadable(f"the window GDS outlines {sorted(outlines)} differ from the die {die}")
    total = windows[0][3]
    report = json.loads(pathlib.Path(need(folder.parent / "report.json")).read_text())
    drc = report.get("checks", {}).get("drc")
    if not drc:
        raise Unreadable(f"{folder.parent / 'report.json'} has no drc check")
    for note in drc.get("notes", []):
        match = re.search(r"of the die's (\d+) windows", note)
        if match and int(match.group(1)) != total:
            raise Unreadable(f"the sign-off counts {match.group(1)} windows on the die, the grid here {total}")
    figures = {name: figure.get("value") for name, figure in drc.get("figures", {}).items()}

    # list the windows that the trunk's wires cross
    boxes = [box for net in trunk for box in trunk[net]]
    crossed = [(name, box, rules) for name, box, _, _, rules in windows
               if any(x1 <= box.right and x2 >= box.left and y1 <= box.top and y2 >= box.bottom
                      for x1, y1, x2, y2 in boxes)]
    markers = sum(len(rules) for *_, rules in windows)
    lines += ["DRC windows on the trunk",
              f"  From {folder}. No window log names its box, so each window is placed on the die's grid of",
              f"  {total} windows of about {args.window_um:g} um from the vias in its GDS. A window's markers are those",
              "  of its report database, which covers a margin around the window too.",
              f"  Windows checked: {len(windows)} of {total}. Markers in all of them: {markers}.",
              "  Sign-off figures: " + ", ".join(f"{name} {value}" for name, value in sorted(figures.items())),
              f"  Windows whose box meets a routed wire of the trunk: {len(crossed)}"]
    for name, box, rules in crossed:
        counts = collections.Counter(rules)
        lines.append(f"  {name:10s} ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}) um  "
                     f"{len(rules)} markers" + (": " + ", ".join(f"{rule} {count}" for rule, count in counts.most_common())
                                                if rules else ""))
    lines.append("")
    progress(f"{len(crossed)} of {len(windows)} DRC windows meet the trunk")


# neighbours of the trunk

def routing_layers(kit):
    """Return the routing layers of the kit's technology LEF, bottom up, with their default widths in um."""
    paths = glob.glob(f"{kit}/lef/asap7_tech_*.lef")
    if len(paths) != 1:
        raise Unreadable(f"{kit}/lef holds {len(paths)} technology LEF files, not one")
    layers, layer, kind = {}, None, None
    with open(paths[0]) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] == "LAYER":
                layer, kind = words[1], None
            elif layer and words[:1] == ["END"] and words[1:] == [layer]:
                layer = None
            elif layer and words[:1] == ["TYPE"] and kind is None:
                kind = words[1]
            elif layer and kind == "ROUTING" and words[:1] == ["WIDTH"] and layer not in layers:
                layers[layer] = float(words[1])
    if not layers:
        raise Unreadable(f"{paths[0]} gives no routing layer width")
    return layers


def macro_sizes(paths):
    """Return {macro: (width, height)} in um from LEF files."""
    sizes, macro = {}, None
    for path in paths:
        with open(need(path)) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_point(words, position, last):
    """Return the point at a '(' and the position after it; '*' repeats the last point's value."""
    end = position + 3 if words[position + 3] == ")" else position + 4
    if words[end] != ")":
        raise Unreadable(f"point not understood: {' '.join(words[position:position + 5])}")
    values = words[position + 1:position + 3]
    if last is None and "*" in values:
        raise Unreadable(f"a path starts with a repeated value: {' '.join(words[position:end + 1])}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), end + 1


def read_path(words, position, special):
    """Read one routing path after its layer (and width); return its segments, its taper and the position after it.

    The taper is None for the net's own rule, '' for the default widths or the name of a taper rule.
    """
    segments, taper, last, via, virtual = [], None, None, False, False
    while position < len(words):
        word = words[position]
        if word in ("NEW", ";"):
            break
        if word == "+":
            if special and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
                position += 3
                continue
            break
        if word == "(":
            # A path that goes on past a via changes layer, which needs the via's layers.
            if via:
                raise Unreadable(f"a path goes on past a via at {last}")
            point, position = read_point(words, position, last)
            if last is not None and not virtual and point != last:
                segments.append((last, point))
            last, virtual = point, False
        elif word == "TAPER" and not special:
            taper = ""
            position += 1
        elif word == "TAPERRULE" and not special:
            taper = words[position + 1]
            position += 2
        elif word in ("STYLE", "MASK"):
            position += 2
        elif word == "RECT" and not special:
            if words[position + 1] != "(" or words[position + 6] != ")":
                raise Unreadable(f"patch not understood: {' '.join(words[position:position + 7])}")
            position += 7
        elif word == "VIRTUAL" and not special:
            virtual = True
            position += 1
        elif word == "DO" and special:
            position += 7
        elif last is not None:
            via = True
            position += 1
        else:
            raise Unreadable(f"routing not understood at '{word}'")
    return segments, taper, position


def net_statement(words, special):
    """Return the connections, non-default rule and paths (layer, width, taper, segments) of one net."""
    position, connections = 2, []
    while position < len(words) and words[position] == "(":
        end = words.index(")", position)
        connections.append(tuple(words[position + 1:position + 3]))
        position = end + 1
    rule, paths = None, []
    while position < len(words) and words[position] != ";":
        if words[position] != "+":
            raise Unreadable(f"net {words[1]}: '{words[position]}' not understood")
        keyword = words[position + 1]
        position += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            if keyword == "SHIELD":
                position += 1
            while True:
                layer, width = words[position], None
                position += 1
                if special:
                    width = int(words[position])
                    position += 1
                segments, taper, position = read_path(words, position, special)
                paths.append((layer, width, taper, segments))
                if words[position] != "NEW":
                    break
                position += 1
        elif keyword == "NONDEFAULTRULE":
            rule = words[position]
            position += 1
        elif keyword == "RECT" and special:
            layer = words[position]
            position += 1
            if words[position] == "+" and words[position + 1] == "MASK":
                position += 3
            first, position = read_point(words, position, None)
            second, position = read_point(words, position, None)
            (x1, x2), (y1, y2) = sorted((first[0], second[0])), sorted((first[1], second[1]))
            if x2 - x1 >= y2 - y1:
                paths.append((layer, y2 - y1, None, [((x1, (y1 + y2) // 2), (x2, (y1 + y2) // 2))]))
            else:
                paths.append((layer, x2 - x1, None, [(((x1 + x2) // 2, y1), ((x1 + x2) // 2, y2))]))
        elif keyword in ("SUBNET", "POLYGON"):
            raise Unreadable(f"net {words[1]}: + {keyword} is not read here")
        else:
            while words[position] not in ("+", ";"):
                position += 1
    return connections, rule, paths


def read_wiring(path, defaults, kept, trunk_names):
    """Read the placements, ports, rules and wiring of a DEF.

    Return the DEF's units, the placements, the ports, the rules, the wires of every net on the
    kept layers and the connections, rule and wires of the trunk nets. A wire is a centre line
    box (x1, y1, x2, y2) with its width, in DEF units.
    """
    scale, section, statement = None, None, None
    places, ports, rules = {}, {}, {}
    wires = collections.defaultdict(list)
    trunk = {}
    progress(f"reading the wiring of {path}")
    with open(need(path)) as def_file:
        for line in def_file:
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            if statement is None:
                if words[0] == "UNITS":
                    scale = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"):
                    section = words[0]
                elif words[0] == "END":
                    section = None
                if section is None or words[0] != "-":
                    continue
                statement = []
            elif words[0] in ("-", "END"):
                raise Unreadable(f"{path}: a statement of {section} has no end before: {line.strip()}")
            statement += words
            if words[-1] != ";":
                continue
            words, statement = statement, None
            name = plain(words[1])

            # keep the placement of every cell and port
            if section == "COMPONENTS":
                for at, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        places[name] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
                        break
            elif section == "PINS":
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                for at, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        ports[name] = (int(words[at + 2]), int(words[at + 3]), direction)
                        break

            # read the widths and spacings of each rule
            elif section == "NONDEFAULTRULES":
                rules[name] = {}
                for at, word in enumerate(words):
                    if word == "LAYER":
                        values, end = {}, at + 2
                        while words[end] not in ("+", ";"):
                            values[words[end]] = words[end + 1]
                            end += 2
                        if "WIDTH" not in values:
                            raise Unreadable(f"rule {name} gives no width on {words[at + 1]}")
                        rules[name][words[at + 1]] = (int(values["WIDTH"]), int(values.get("SPACING", 0)))

            # keep the wires on the kept layers, with their widths
            else:
                special = section == "SPECIALNETS"
                connections, rule, paths = net_statement(words, special)
                if rule is not None and rule not in rules:
                    raise Unreadable(f"net {name} takes the rule {rule}, which the DEF does not define")
                own = []
                for layer, width, taper, segments in paths:
                    if not special:
                        chosen = rule if taper is None else taper or None
                        if chosen is not None and chosen not in rules:
                            raise Unreadable(f"net {name} tapers to the rule {chosen}, which the DEF does not define")
                        if chosen is not None and layer in rules[chosen]:
                            width = rules[chosen][layer][0]
                        else:
                            width = round(defaults.get(layer, 0) * scale)
                    for (x1, y1), (x2, y2) in segments:
                        if x1 != x2 and y1 != y2:
                            raise Unreadable(f"net {name} has a diagonal wire on {layer}")
                        box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                        if layer in kept:
                            wires[layer].append(box + (width, name, special))
                        if name in trunk_names and not special:
                            own.append((layer,) + box + (width, taper is not None))
                if name in trunk_names and not special:
                    trunk[name] = (connections, rule, own)
    if scale is None:
        raise Unreadable(f"{path} gives no units")
    if statement is not None:
        raise Unreadable(f"{path} ends inside a statement")
    return scale, places, ports, rules, wires, trunk


class Wires:
    """Wires of one layer and direction, as arrays across the run (position) and along it (low, high)."""

    def __init__(self, boxes, horizontal):
        across, along = (1, 0) if horizontal else (0, 1)
        self.position = numpy.array([box[across] for box in boxes], dtype=numpy.int64)
        self.low = numpy.array([box[along] for box in boxes], dtype=numpy.int64)
        self.high = numpy.array([box[along + 2] for box in boxes], dtype=numpy.int64)
        self.width = numpy.array([box[4] for box in boxes], dtype=numpy.int64)
        self.net = numpy.array([box[5] for box in boxes], dtype=object)
        self.special = numpy.array([box[6] for box in boxes], dtype=bool)


def split_wires(wires):
    """Return {(layer, horizontal): Wires}, leaving out points."""
    groups = {}
    for layer, boxes in wires.items():
        for horizontal in (True, False):
            if horizontal:
                chosen = [box for box in boxes if box[1] == box[3] and box[0] != box[2]]
            else:
                chosen = [box for box in boxes if box[0] == box[2] and box[1] != box[3]]
            groups[layer, horizontal] = Wires(chosen, horizontal)
    return groups


def centre_x(instance, places, ports, sizes, scale):
    """Return the x of a cell's centre, or of a port, in DEF units."""
    if instance[0] == "PIN":
        if instance[1] not in ports:
            raise Unreadable(f"port {instance[1]} is not placed in the DEF")
        return ports[instance[1]][0]
    name = plain(instance[0])
    if name not in places:
        raise Unreadable(f"{name} is not placed in the DEF")
    master, x, _, orientation = places[name]
    if master not in sizes:
        raise Unreadable(f"no LEF gives the size of {master}")
    width, height = sizes[master]
    return x + round((height if orientation in ("E", "W", "FE", "FW") else width) * scale / 2)


def net_branches(net, connections, places, ports, directions, sizes, scale):
    """Return the driver, the x that splits the net into its west and east branches and the sinks on each side.

    A net whose sinks all lie on one side of its driver is one branch, 'whole', and its split is None.
    """
    drivers, sinks = [], []
    for connection in connections:
        if connection[0] == "PIN":
            output = ports.get(connection[1], (0, 0, None))[2] == "INPUT"
        else:
            master = places.get(plain(connection[0]), ("?",))[0]
            if master not in directions or connection[1] not in directions[master]:
                raise Unreadable(f"no LEF gives the direction of {master} pin {connection[1]} ({net})")
            output = directions[master][connection[1]] == "output"
        (drivers if output else sinks).append(connection)
    if len(drivers) != 1:
        raise Unreadable(f"net {net} has {len(drivers)} drivers")
    split = centre_x(drivers[0], places, ports, sizes, scale)
    sides = {"west": [], "east": []}
    for sink in sinks:
        sides["west" if centre_x(sink, places, ports, sizes, scale) < split else "east"].append(sink)
    if not sides["west"] or not sides["east"]:
        return drivers[0], None, {"whole": sinks}
    return drivers[0], split, sides


def branch_pieces(segments, split):
    """Split a net's wires at x = split; return {side: [(layer, x1, y1, x2, y2, width, tapered)]}."""
    if split is None:
        return {"whole": segments}
    pieces = {"west": [], "east": []}
    for layer, x1, y1, x2, y2, width, tapered in segments:
        if y1 == y2 and x1 < split < x2:
            pieces["west"].append((layer, x1, y1, split, y2, width, tapered))
            pieces["east"].append((layer, split, y1, x2, y2, width, tapered))
        else:
            pieces["west" if x1 < split else "east"].append((layer, x1, y1, x2, y2, width, tapered))
    return pieces


def empty_figures():
    return {"length": 0, "tapered": 0,
            "kinds": {special: {"centre": [0] * len(DISTANCES_UM), "edge": [0] * len(DISTANCES_UM), "rule": 0,
                                "nearest": None, "nets": set(), "crossings": collections.Counter()}
                      for special in (False, True)}}


def add_figures(total, part):
    total["length"] += part["length"]
    total["tapered"] += part["tapered"]
    for special, kind in part["kinds"].items():
        into = total["kinds"][special]
        for name in ("centre", "edge"):
            into[name] = [a + b for a, b in zip(into[name], kind[name])]
        into["rule"] += kind["rule"]
        if kind["nearest"] is not None:
            into["nearest"] = kind["nearest"] if into["nearest"] is None else min(into["nearest"], kind["nearest"])
        into["nets"] |= kind["nets"]
        into["crossings"] += kind["crossings"]


def measure_piece(piece, net, spacing, groups, adjacent, scale, figures):
    """Add the parallel neighbours and the crossing wires of one trunk wire to its branch's figures."""
    layer, x1, y1, x2, y2, width, tapered = piece
    horizontal = y1 == y2
    position, low, high = (y1, x1, x2) if horizontal else (x1, y1, y2)
    figures["length"] += high - low
    figures["tapered"] += (high - low) if tapered else 0
    reach = round(DISTANCES_UM[-1] * scale)

    # sum the parallel runs of other nets by centre and by edge distance
    wires = groups[layer, horizontal]
    run = numpy.minimum(wires.high, high) - numpy.maximum(wires.low, low)
    distance = numpy.abs(wires.position - position)
    twice_gap = 2 * distance - width - wires.width
    near = (run > 0) & (wires.net != net) & ((distance <= reach) | (twice_gap <= 2 * reach))
    for special, kind in figures["kinds"].items():
        chosen = near & (wires.special == special)
        if not chosen.any():
            continue
        for index, limit in enumerate(DISTANCES_UM):
            kind["centre"][index] += int(run[chosen & (distance <= round(limit * scale))].sum())
            kind["edge"][index] += int(run[chosen & (twice_gap <= round(2 * limit * scale))].sum())
        if spacing and not tapered:
            kind["rule"] += int(run[chosen & (twice_gap < 2 * spacing)].sum())
        nearest = int(twice_gap[chosen].min())
        kind["nearest"] = nearest if kind["nearest"] is None else min(kind["nearest"], nearest)
        kind["nets"] |= set(wires.net[chosen])

    # count the wires of other nets crossing on the layers below and above
    for other in adjacent:
        wires = groups[other, not horizontal]
        crossing = (wires.position >= low) & (wires.position < high) & (wires.low <= position) & \
            (wires.high >= position) & (wires.net != net)
        for special, kind in figures["kinds"].items():
            kind["crossings"][other] += int((crossing & (wires.special == special)).sum())


def sink_names(sinks, places, block, drivers):
    """Name the slice pins and trunk cells among a branch's sinks, and count the other pins."""
    named, others = [], 0
    for instance, pin in sinks:
        name = plain(instance)
        if instance == "PIN":
            named.append(f"port {pin}")
        elif places[name][0] == block:
            named.append(f"{name}/{pin}")
        elif name in drivers or TRUNK_CELL.match(name):
            named.append(name)
        else:
            others += 1
    if others:
        named.append(f"{others} other pin{'s' * (others > 1)}")
    return ", ".join(named) or "no sink"


def trunk_neighbours(args, names, directions, lines):
    path = f"{args.pnr}/6_1_fill.def"
    defaults = routing_layers(args.kit)
    order = list(defaults)
    for layer in PARALLEL_LAYERS:
        if layer not in order:
            raise Unreadable(f"the kit has no routing layer {layer}")
    adjacent = {layer: [order[at] for at in (order.index(layer) - 1, order.index(layer) + 1) if 0 <= at < len(order)]
                for layer in PARALLEL_LAYERS}
    kept = set(PARALLEL_LAYERS).union(*adjacent.values())
    scale, places, ports, rules, wires, trunk = read_wiring(path, defaults, kept, set(names))
    missing = sorted(set(names) - set(trunk))
    if missing:
        raise Unreadable(f"{path} has no net {', '.join(missing)}")
    groups = split_wires(wires)
    sizes = macro_sizes(cell_lefs(args))
    progress(f"{sum(len(boxes) for boxes in wires.values())} wires of all nets on {', '.join(sorted(kept))}")

    # measure every branch of every trunk net
    ends = {net: net_branches(net, trunk[net][0], places, ports, directions, sizes, scale) for net in names}
    driver_cells = {plain(driver[0]) for driver, _, _ in ends.values()}
    branches = {}
    for net in names:
        _, rule, segments = trunk[net]
        _, split, sides = ends[net]
        pieces = branch_pieces(segments, split)
        for side in sides:
            lengths = collections.Counter()
            figures = {layer: empty_figures() for layer in PARALLEL_LAYERS}
            for piece in pieces[side]:
                layer, x1, y1, x2, y2 = piece[:5]
                lengths[layer] += (x2 - x1) + (y2 - y1)
                if layer in figures:
                    spacing = rules[rule][layer][1] if rule and layer in rules[rule] else 0
                    measure_piece(piece, net, spacing, groups, adjacent[layer], scale, figures[layer])
            branches[net, side] = (sink_names(sides[side], places, args.block, driver_cells), lengths, figures)
    wire_total = sum(figures[layer]["length"] for _, _, figures in branches.values() for layer in PARALLEL_LAYERS)
    if not wire_total:
        raise Unreadable(f"the trunk has no wire on {' or '.join(PARALLEL_LAYERS)} in {path}")

    # list the branches
    def um(value, digits=2):
        return f"{value / scale:.{digits}f}"

    bins = " ".join(f"{'<=' + format(limit, '.3f'):>8s}" for limit in DISTANCES_UM)
    lines += ["Neighbours of the trunk",
              f"  From {path}.",
              "  Wires are taken as their centre lines without end extensions, and vias and patches are left out.",
              "  A trunk net is split at its driver's centre x into a west and an east branch, or kept whole where",
              "  all its sinks lie on one side. A neighbour is a wire of another net on the same layer and in the",
              f"  same direction whose centre line or edge lies within {DISTANCES_UM[-1]:g} um of the trunk wire's.",
              "  Each distance column sums the run that the neighbours at that distance or nearer share with the",
              "  trunk wire. Regular nets (signal and clock) and special nets (power) are counted apart. The rule",
              "  column sums the run nearer, edge to edge, than the net's non-default rule spacing on the layer,",
              "  without the tapered trunk wire at the pins. The nearest column is the smallest edge to edge gap.",
              "  Lengths and gaps are in um.",
              "", "  Branches and their wire by layer"]
    for net in names:
        rule = trunk[net][1]
        driver, split, _ = ends[net]
        driver_name = f"port {driver[1]}" if driver[0] == "PIN" else plain(driver[0])
        spacings = ", ".join(f"{layer} {rules[rule][layer][1] / scale:.3f}" for layer in PARALLEL_LAYERS
                             if rule and layer in rules[rule])
        lines.append(f"  {net}: driver {driver_name}" + (f", split at x {um(split)}" if split is not None else "")
                     + f", rule {rule or 'none'}" + (f" (spacing {spacings})" if spacings else ""))
        for side in ("west", "east", "whole"):
            if (net, side) in branches:
                label, lengths, figures = branches[net, side]
                tapered = sum(figures[layer]["tapered"] for layer in PARALLEL_LAYERS)
                wire = ", ".join(f"{layer} {um(lengths[layer], 3)}" for layer in order if lengths[layer]) or "none"
                lines.append(f"    {side:5s} to {label}")
                lines.append(f"          wire {wire}" + (f" ({um(tapered, 3)} tapered on "
                                                            f"{' and '.join(PARALLEL_LAYERS)})" if tapered else ""))

    # tabulate the parallel neighbours
    lines += ["", "  Parallel neighbours", f"  {'':29s} {'':5s} {'':6s} {'trunk':>8s} {'centre to centre':^26s}"
              f" {'edge to edge':^26s}",
              f"  {'net and branch':29s} {'layer':5s} {'wiring':6s} {'wire':>8s} {bins} {bins} {'rule':>8s} "
              f"{'nearest':>8s} {'nets':>5s}"]
    overall = {layer: empty_figures() for layer in PARALLEL_LAYERS}

    def rows(label, figures):
        for layer in PARALLEL_LAYERS:
            if not figures[layer]["length"]:
                continue
            for special, kind in figures[layer]["kinds"].items():
                nearest = "-" if kind["nearest"] is None else f"{kind['nearest'] / 2 / scale:.3f}"
                values = [figures[layer]["length"]] + kind["centre"] + kind["edge"] + [kind["rule"]]
                lines.append(f"  {label:29s} {layer:5s} {'power' if special else 'signal':6s} "
                             + " ".join(f"{um(value):>8s}" for value in values)
                             + f" {nearest:>8s} {len(kind['nets']):5d}")

    for net in names:
        total = {layer: empty_figures() for layer in PARALLEL_LAYERS}
        sides = [side for side in ("west", "east", "whole") if (net, side) in branches]
        for side in sides:
            figures = branches[net, side][2]
            rows(f"{net} {side}", figures)
            for layer in PARALLEL_LAYERS:
                add_figures(total[layer], figures[layer])
                add_figures(overall[layer], figures[layer])
        if len(sides) > 1:
            rows(f"{net} both", total)
    rows("all trunk nets", overall)

    # tabulate the crossing wires
    columns = [(layer, other) for layer in PARALLEL_LAYERS for other in adjacent[layer]]
    lines += ["", "  Wires of other nets crossing the trunk on the layers below and above",
              f"  {'':29s}" + "".join(f" {layer + ' by ' + other:^13s}" for layer, other in columns),
              f"  {'net and branch':29s}" + " signal  power" * len(columns)]
    labelled = [(f"{net} {side}", figures) for (net, side), (_, _, figures) in branches.items()]
    for label, figures in labelled + [("all trunk nets", overall)]:
        counts = [figures[layer]["kinds"][special]["crossings"][other]
                  for layer, other in columns for special in (False, True)]
        lines.append(f"  {label:29s}" + "".join(f" {count:>6d}" for count in counts))
    lines.append("")
    near = {layer: overall[layer]["kinds"][False]["centre"][-1] / scale for layer in PARALLEL_LAYERS}
    progress("parallel signal wire within 0.5 um of the trunk: " +
             ", ".join(f"{layer} {length:.2f} um" for layer, length in near.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="routed engine folder")
    parser.add_argument("--signoff", required=True, help="the engine's sign-off folder")
    parser.add_argument("--slice-views", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="forwarding_engine")
    parser.add_argument("--block", default="lookup_slice")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--window-um", type=float, default=10.0, help="side of the sign-off's DRC windows")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    pathlib.Path(args.out).unlink(missing_ok=True)

    # start the power session, and count the rest meanwhile
    lines = [f"Engine clock figures of {args.pnr} and {args.signoff}, from make report-engine-clock", ""]
    with concurrent.futures.ThreadPoolExecutor(1) as pool:
        power = pool.submit(power_session, args)
        nets, directions = clock_cells(args, lines)
        width, height = block_size(f"{args.slice_views}/{args.block}.lef", args.block)
        die, copies, wires = read_def(f"{args.pnr}/6_1_fill.def", args.block,
                                      lambda net: net == args.clock_port or TRUNK_NET.match(net) or net in nets)
        tops = {round(y + (height if orientation in ("N", "S", "FN", "FS") else width), 3) for _, _, y, orientation in copies}
        if len(tops) != 1:
            raise Unreadable(f"the copies of {args.block} end at different heights: {sorted(tops)}")
        clock_power(power.result(), lines)

    # the trunk by name, else the nets from the port to the slice pins
    named = {net: boxes for net, boxes in wires.items() if TRUNK_NET.match(net) or net == args.clock_port}
    if any(TRUNK_NET.match(net) for net in named):
        trunk, source = named, "nets named clock_trunk_* and the port net"
    else:
        trunk, source = {net: wires.get(net, []) for net in nets}, "nets from the port to the slice clock pins"
    unrouted = sorted(net for net, boxes in trunk.items() if not boxes)
    if not trunk or unrouted:
        raise Unreadable(f"no routed wires of the trunk in the DEF ({', '.join(unrouted) or 'no net found'})")
    overflow(args, tops.pop(), lines)
    lines += [f"Trunk: {len(trunk)} {source}", f"  {' '.join(sorted(trunk))}", ""]
    drc_windows(args, die, trunk, lines)
    trunk_neighbours(args, sorted(trunk), directions, lines)

    pathlib.Path(args.out).write_text("\n".join(lines))
    print("\n".join(lines))
    progress(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, ValueError, IndexError, KeyError, ElementTree.ParseError) as error:
        print(f"engine clock: cannot read an input: {error}")
        print("engine clock: FAIL")
        sys.exit(1)
