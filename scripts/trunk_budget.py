# Engine clock trunk budget

import argparse
import fnmatch
import gzip
import math
import os
import pathlib
import re
import sys

# floorplan and trunk cells
SLICE_COUNT = 8
SLICE_PIN_X = 63.708
SLICE_PITCH = 115.2
SLICE_PIN_Y = 108.828
PORT_X = 470.316
PORT_Y = 131.178
ROW_Y = 129.87
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
TAP_OFFSET = 1.0
CELLS = {
    "root": "BUFx24_ASAP7_75t_L",
    "half": "BUFx16f_ASAP7_75t_L",
    "pair": "BUFx12f_ASAP7_75t_L",
    "slice": "BUFx12f_ASAP7_75t_L",
    "tap": "BUFx12f_ASAP7_75t_L",
}

# trunk rule and wire surroundings
# The M6 runs lie in the port band, where the layers below carry only port stubs and crossing
# wires, so they take the rules' pattern over the substrate. The M5 drops cross the north
# strip between its M4 and M6 buses.
# The trunk keeps each layer's minimum width (None).
RULE = {"M6": (None, 0.224), "M5": (None, 0.216)}
LAYERS = ["M6", "M5"]
PATTERN = {"M6": "OVER 0", "M5": "OVER 4 UNDER 6"}
STACK = ["V1", "V2", "V3", "V4", "V5"]
CORNERS = ["SS", "FF"]
LN9 = math.log(9.0)


class BudgetError(Exception):
    pass


def progress(message):
    print(f"trunk budget: {message}", file=sys.stderr, flush=True)


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise BudgetError(f"missing {path}")
    progress(f"reading {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise BudgetError(f"cannot read {what} from '{text}'") from None


def groups(text, header):
    """Yield the body of every group whose header matches, braces balanced."""
    for match in re.finditer(header, text):
        start = text.index("{", match.end() - 1)
        depth = 0
        for position in range(start, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    yield text[start + 1:position]
                    break


def block(text, header, what):
    body = next(groups(text, header), None)
    if body is None:
        raise BudgetError(f"no {what}")
    return body


def attribute(text, name, what):
    match = re.search(rf"\b{name}\s*:\s*\"?([-+0-9.eE]+)\"?\s*;", text)
    if not match:
        raise BudgetError(f"no {name} in {what}")
    return number(match.group(1), f"{name} of {what}")


def number_list(text, what):
    values = [number(value, what) for value in re.split(r"[,\s]+", text.strip()) if value]
    if not values:
        raise BudgetError(f"empty list in {what}")
    return values


# Liberty

class Liberty:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        time_unit = re.search(r"time_unit\s*:\s*\"?1ps\"?", self.text)
        load_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)", self.text, re.IGNORECASE)
        if not time_unit or not load_unit:
            raise BudgetError(f"{path} is not in ps and fF")

    def template(self, name):
        body = block(self.text, rf"lu_table_template\s*\(\s*{re.escape(name)}\s*\)\s*\{{",
                     f"table template {name} in {self.path}")
        indices = {}
        for key in ("index_1", "index_2"):
            match = re.search(rf"{key}\s*\(\s*\"([^\"]*)\"\s*\)", body)
            if match:
                indices[key] = number_list(match.group(1), f"{key} of {name}")
        return indices

    def table(self, body, name, what):
        """Return (index_1, index_2 or None, rows) of a table group in a timing group."""
        match = re.search(rf"\b{name}\s*\(\s*(\w+)\s*\)\s*\{{", body)
        if not match:
            raise BudgetError(f"no {name} table in {what}")
        table = block(body[match.start():], rf"{name}\s*\(", f"{name} of {what}")
        indices = self.template(match.group(1))
        for key in ("index_1", "index_2"):
            found = re.search(rf"{key}\s*\(\s*\"([^\"]*)\"\s*\)", table)
            if found:
                indices[key] = number_list(found.group(1), f"{key} of {name} in {what}")
        values = re.search(r"values\s*\((.*?)\)\s*;", table, re.DOTALL)
        if not values or "index_1" not in indices:
            raise BudgetError(f"{name} of {what} has no values or index")
        rows = [number_list(row, f"{name} of {what}") for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
        index_2 = indices.get("index_2")
        width = len(index_2) if index_2 else len(indices["index_1"])
        if (index_2 and len(rows) != len(indices["index_1"])) or any(len(row) != width for row in rows):
            raise BudgetError(f"{name} of {what} does not match its index")
        return indices["index_1"], index_2, rows

    def cell(self, name):
        return block(self.text, rf"\bcell\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{", f"cell {name} in {self.path}")

    def pin(self, cell_body, pin, what):
        return block(cell_body, rf"\bpin\s*\(\s*\"?{re.escape(pin)}\"?\s*\)\s*\{{", f"pin {pin} of {what}")


class Buffer:
    """Input pin data and rising arc of a buffer from one Liberty file."""

    def __init__(self, liberty, name):
        self.name = name
        body = liberty.cell(name)
        input_pin = liberty.pin(body, "A", name)
        self.capacitance = attribute(input_pin, "rise_capacitance", f"{name}/A")
        self.max_transition = attribute(input_pin, "max_transition", f"{name}/A")
        output_pin = liberty.pin(body, "Y", name)
        arcs = [timing for timing in groups(output_pin, r"\btiming\s*\(\s*\)\s*\{")
                if re.search(r"related_pin\s*:\s*\"?A\"?\s*;", timing)]
        if not arcs:
            raise BudgetError(f"no arc from A to Y in {name}")
        self.delay = liberty.table(arcs[0], "cell_rise", f"{name} A to Y")
        self.slew = liberty.table(arcs[0], "rise_transition", f"{name} A to Y")

    def drive(self, input_slew, load):
        return bilinear(self.delay, input_slew, load), bilinear(self.slew, input_slew, load)


def segment(index, value):
    """Return the position of the segment of a sorted index that holds or extends to value."""
    for position in range(len(index) - 2):
        if value < index[position + 1]:
            return position
    return max(len(index) - 2, 0)


def linear(index, values, value):
    if len(index) == 1:
        return values[0]
    position = segment(index, value)
    x0, x1 = index[position], index[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (value - x0) / (x1 - x0)


def bilinear(table, slew, load):
    """Interpolate a slew-by-load table, and extrapolate beyond its edges as the timer does."""
    index_1, index_2, rows = table
    column = [linear(index_2, row, load) for row in rows]
    return linear(index_1, column, slew)


# slice timing view

class SliceView:
    def __init__(self, path):
        liberty = Liberty(path)
        pin = block(liberty.text, r"\bpin\s*\(\s*\"?clk\"?\s*\)\s*\{", f"pin clk in {path}")
        self.capacitance = attribute(pin, "rise_capacitance", f"clk in {path}")
        self.max_transition = attribute(pin, "max_transition", f"clk in {path}")
        paths = [timing for timing in groups(pin, r"\btiming\s*\(\s*\)\s*\{")
                 if re.search(r"timing_type\s*:\s*max_clock_tree_path\s*;", timing)]
        if not paths:
            raise BudgetError(f"no max_clock_tree_path on clk in {path}")
        index, _, rows = liberty.table(paths[0], "cell_rise", f"max_clock_tree_path in {path}")
        self.insertion_index = index
        self.insertion_values = rows[0] if len(rows) == 1 else [row[0] for row in rows]

    def insertion(self, slew):
        return linear(self.insertion_index, self.insertion_values, slew)


# kit wire data

def read_rules(path):
    """Return {pattern name: (width, [(distance, coupling, ground, resistance)])} of the extraction rules."""
    lines = read_text(path).splitlines()
    tables = {}
    position = 0
    while position < len(lines):
        name = lines[position].strip()
        if name.startswith("Metal ") and position + 1 < len(lines) and lines[position + 1].startswith("DIST"):
            header = re.match(r"DIST count (\d+) width ([0-9.]+)", lines[position + 1])
            if not header:
                raise BudgetError(f"{path} line {position + 2} is not understood")
            rows = []
            position += 2
            while position < len(lines) and not lines[position].startswith("END DIST"):
                fields = lines[position].split()
                if len(fields) != 4:
                    raise BudgetError(f"{path} line {position + 1} is not understood")
                rows.append(tuple(number(field, f"{path} line {position + 1}") for field in fields))
                position += 1
            if len(rows) != int(header.group(1)):
                raise BudgetError(f"{name} in {path} has {len(rows)} rows, not {header.group(1)}")
            tables[name] = (float(header.group(2)), rows)
        position += 1
    if not tables:
        raise BudgetError(f"no pattern tables in {path}")
    return tables


def read_tech_lef(path, layers):
    """Return {layer: (minimum width, wide-wire spacing, width table)} from the technology LEF."""
    text = read_text(path)
    found = {}
    for layer in layers:
        match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.MULTILINE | re.DOTALL)
        if not match:
            raise BudgetError(f"no layer {layer} in {path}")
        body = match.group(1)
        width = re.search(r"^\s*WIDTH ([0-9.]+) ;", body, re.MULTILINE)
        table = re.search(r"WIDTHTABLE ([0-9. ]+);", body)
        spacing = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH [0-9.]+\s+((?:WIDTH [0-9.]+ [0-9.]+\s*)+);", body)
        if not width or not table or not spacing:
            raise BudgetError(f"layer {layer} in {path} lacks a width, width table or spacing table")
        steps = [(float(above), float(space)) for above, space in re.findall(r"WIDTH ([0-9.]+) ([0-9.]+)",
                                                                            spacing.group(1))]
        found[layer] = (float(width.group(1)), steps, number_list(table.group(1), f"{layer} width table"))
    return found


def read_set_rc(path):
    """Return the per-layer (ohm/um, fF/um) and per-cut via resistance (ohm) of the kit's estimate."""
    text = read_text(path)
    layers = {layer: (float(resistance) * 1000, float(capacitance)) for layer, resistance, capacitance in
              re.findall(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", text)}
    vias = {via: float(resistance) * 1000 for via, resistance in
            re.findall(r"set_layer_rc -via (\S+) -resistance (\S+)", text)}
    return layers, vias


def read_cell_lef(path, names):
    """Return {cell: (width, x of pin A, x of pin Y)}, each pin at the middle of its shapes."""
    text = read_text(path)
    cells = {}
    for name in names:
        match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text,
                          re.MULTILINE | re.DOTALL)
        if not match:
            raise BudgetError(f"no cell {name} in {path}")
        body = match.group(1)
        size = re.search(r"SIZE ([0-9.]+) BY", body)
        if not size:
            raise BudgetError(f"no size of {name} in {path}")
        centres = []
        for pin in ("A", "Y"):
            pin_body = re.search(rf"PIN {pin}\s*$(.*?)END {pin}\s*$", body, re.MULTILINE | re.DOTALL)
            rects = re.findall(r"RECT ([-0-9.]+) [-0-9.]+ ([-0-9.]+) [-0-9.]+", pin_body.group(1)) if pin_body else []
            if not rects:
                raise BudgetError(f"no shapes of {name}/{pin} in {path}")
            left = min(float(x0) for x0, _ in rects)
            right = max(float(x1) for _, x1 in rects)
            centres.append((left + right) / 2)
        cells[name] = (float(size.group(1)), centres[0], centres[1])
    return cells


def read_port_driver(path):
    """Return (driving cell or None, input slew) of the clk port from the port driver constraints."""
    text = read_text(path).replace("\\\n", " ")
    cell = None
    slew = 0.0
    for line_number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] not in ("set_driving_cell", "set_input_transition"):
            continue
        target = re.search(r"\[\s*(all_inputs|get_ports)\s*([^\]]*)\]\s*$", line)
        if not target:
            raise BudgetError(f"{path} line {line_number} names no ports that can be read: {line}")
        if target.group(1) == "get_ports":
            patterns = target.group(2).replace("{", " ").replace("}", " ").split()
            if not any(fnmatch.fnmatchcase("clk", pattern) for pattern in patterns):
                continue
        options = line[:target.start()].split()[1:]
        if words[0] == "set_driving_cell":
            if "-lib_cell" not in options or options.index("-lib_cell") + 1 >= len(options):
                raise BudgetError(f"{path} line {line_number} has no -lib_cell: {line}")
            cell = options[options.index("-lib_cell") + 1]
            slew = 0.0
            if "-input_transition_rise" in options:
                slew = number(options[options.index("-input_transition_rise") + 1], f"{path} line {line_number}")
        else:
            values = [option for option in options if not option.startswith("-")]
            if len(values) != 1:
                raise BudgetError(f"{path} line {line_number} is not understood: {line}")
            slew = number(values[0], f"{path} line {line_number}")
            cell = None
    return cell, slew


def library_file(platform, cell, corner):
    """Return the kit's Liberty file of a cell at a corner, from the cell's threshold suffix."""
    suffix = cell.rsplit("_", 1)[-1]
    flavour = {"L": "LVT", "R": "RVT", "SL": "SLVT"}.get(suffix)
    if not flavour:
        raise BudgetError(f"no threshold flavour for {cell}")
    family = "INVBUF" if cell.startswith(("BUF", "INV")) else "SIMPLE"
    pattern = f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*"
    files = sorted((pathlib.Path(platform) / "lib" / "NLDM").glob(pattern))
    if not files:
        raise BudgetError(f"no {family} {flavour} {corner} library in {platform}/lib/NLDM")
    return files[0]


# wire per unit length

def interpolate_rows(rows, distance):
    """Return (coupling, ground) per nm of one side at an edge distance, the rows taken linearly."""
    distances = [row[0] for row in rows]
    coupling = linear(distances, [row[1] for row in rows], min(distance, distances[-1]))
    ground = linear(distances, [row[2] for row in rows], min(distance, distances[-1]))
    return max(coupling, 0.0), ground


def wire_data(name, rules, tech, set_rc):
    layer = name.split()[0]
    level = layer[1:]
    width, spacing = RULE[name]
    minimum_width, spacing_steps, width_table = tech[layer]
    if width is None:
        width = minimum_width
    if not any(abs(width - entry) < 1e-6 for entry in width_table):
        raise BudgetError(f"{layer} width {width} is not in the kit's width table {width_table}")

    # wide-wire minimum spacing
    minimum_spacing = [space for above, space in spacing_steps if width > above][-1]


    # resistance from the pattern over the substrate
    resistance_name = f"Metal {level} RESOVER 0"
    pattern_name = f"Metal {level} {PATTERN[layer]}"
    for name in (resistance_name, pattern_name):
        if name not in rules:
            raise BudgetError(f"no pattern '{name}' in the extraction rules")
    if layer not in set_rc[0]:
        raise BudgetError(f"no {layer} values in setRC.tcl")
    rule_width, resistance_rows = rules[resistance_name]
    pattern_width, rows = rules[pattern_name]
    if abs(rule_width - minimum_width) > 1e-6 or abs(pattern_width - minimum_width) > 1e-6:
        raise BudgetError(f"{layer} rules are for width {rule_width}, the LEF's minimum is {minimum_width}")
    sheet = resistance_rows[0][3] * 1000 * minimum_width
    resistance = sheet / width

    # one side at a distance, per um
    def side(distance):
        coupling, ground = interpolate_rows(rows, distance)
        return 1000 * coupling, 1000 * ground

    isolated = 1000 * rows[-1][2]
    if rows[-1][1] != 0:
        raise BudgetError(f"{pattern_name} has no row without a neighbour")

    # plate part of the added width
    # The rules hold the minimum width only. The ground capacitance per side, taken to zero
    # spacing, is what the neighbours cannot shield, so it is counted as plate and spread over the width.
    first, second = rows[0], rows[1]
    ground_at_zero = first[2] - (second[2] - first[2]) * first[0] / (second[0] - first[0])
    plate = 2000 * max(ground_at_zero, 0.0) / minimum_width
    added = plate * (width - minimum_width)

    coupling, ground = side(spacing)
    near_coupling, near_ground = side(minimum_spacing)
    return {
        "layer": layer,
        "width": width,
        "spacing": spacing,
        "minimum_width": minimum_width,
        "minimum_spacing": minimum_spacing,
        "sheet": sheet,
        "resistance": resistance,
        "minimum_resistance": sheet / minimum_width,
        "pattern": pattern_name,
        "plate": plate,
        "ground": 2 * ground + added,
        "coupling": 2 * coupling,
        "capacitance": 2 * (ground + coupling) + added,
        "minimum_capacitance": 2 * (ground + coupling),
        "near": near_coupling + near_ground - coupling - ground,
        "side_rule": coupling + ground - isolated,
        "side_minimum": near_coupling + near_ground - isolated,
        "set_rc": set_rc[0][layer],
    }


# trunk geometry

def snapped(centre, width):
    return round(round((centre - width / 2) / SITE_WIDTH) * SITE_WIDTH, 3)


def trunk_geometry(cells, built):
    """Return the x of every trunk pin, with the buffers snapped to the site grid when built."""
    pins = [SLICE_PIN_X + SLICE_PITCH * index for index in range(SLICE_COUNT)]

    def place(kind, centre):
        width, pin_a, pin_y = cells[CELLS[kind]]
        if not built:
            return {"A": centre, "Y": centre}
        left = snapped(centre, width)
        return {"A": left + pin_a, "Y": left + pin_y}

    def middle(indices):
        return sum(pins[index] for index in indices) / len(indices)

    geometry = {"pins": pins, "root": place("root", middle(range(SLICE_COUNT)))}
    for half in range(2):
        geometry[f"half_{half}"] = place("half", middle(range(4 * half, 4 * half + 4)))
    for pair in range(4):
        centre = middle([2 * pair, 2 * pair + 1])
        geometry[f"pair_{pair}"] = place("pair", centre)
        geometry[f"tap_{pair}"] = place("tap", centre + TAP_OFFSET)
        for index in (2 * pair, 2 * pair + 1):
            geometry[f"buffer_{index}"] = place("slice", pins[index])
    return geometry


# Elmore delay of a driven net

def elmore(shared, branches):
    """Return the wire and pin load of a net and the Elmore delay in ps to each sink.

    The shared pieces run from the driver to the branch point, and each branch holds its own
    pieces and the sink's pin load. A piece is (ohm, fF).
    """
    branch_loads = {sink: sum(c for _, c in parts) + pin for sink, (parts, pin) in branches.items()}
    beyond = sum(branch_loads.values()) + sum(c for _, c in shared)
    common = 0.0
    for r, c in shared:
        beyond -= c
        common += r * (c / 2 + beyond)
    delays = {}
    for sink, (parts, pin) in branches.items():
        delay = common
        downstream = branch_loads[sink]
        for r, c in parts:
            downstream -= c
            delay += r * (c / 2 + downstream)
        delays[sink] = delay / 1000
    wire = sum(c for _, c in shared) + sum(c for parts, _ in branches.values() for _, c in parts)
    pins = sum(pin for _, pin in branches.values())
    return wire, pins, delays


class Trunk:
    def __init__(self, wires, vias, buffers, slice_view, driver, port_slew):
        self.wires = wires
        self.vias = vias
        self.buffers = buffers
        self.slice_view = slice_view
        self.driver = driver
        self.port_slew = port_slew

    def metal(self, layer, length, extra=0.0):
        wire = self.wires[layer]
        return wire["resistance"] * length, (wire["capacitance"] + extra) * length

    def stack(self):
        return [(sum(self.vias[via] for via in STACK), 0.0)]

    def nets(self, geometry, extra):
        """Return every net as (driver kind, input node, shared part, branches, length of each branch)."""
        row_middle = ROW_Y + ROW_HEIGHT / 2
        drop = row_middle - SLICE_PIN_Y
        port_run = abs(PORT_X - geometry["root"]["A"])
        nets = [("port", "port", [],
                 {"root": ([self.metal("M5", PORT_Y - row_middle), (self.vias["V5"], 0.0),
                            self.metal("M6", port_run)] + self.stack(), self.buffers["root"].capacitance)},
                 {"root": port_run + PORT_Y - row_middle})]
        branches, lengths = {}, {}
        for half in range(2):
            length = abs(geometry[f"half_{half}"]["A"] - geometry["root"]["Y"])
            branches[f"half_{half}"] = ([self.metal("M6", length, extra.get(f"half_{half}", 0.0))] + self.stack(),
                                        self.buffers["half"].capacitance)
            lengths[f"half_{half}"] = length
        nets.append(("root", "root", self.stack(), branches, lengths))
        for half in range(2):
            branches, lengths = {}, {}
            for pair in (2 * half, 2 * half + 1):
                length = abs(geometry[f"pair_{pair}"]["A"] - geometry[f"half_{half}"]["Y"])
                branches[f"pair_{pair}"] = ([self.metal("M6", length)] + self.stack(), self.buffers["pair"].capacitance)
                lengths[f"pair_{pair}"] = length
            nets.append(("half", f"half_{half}", self.stack(), branches, lengths))
        for pair in range(4):
            branches, lengths = {}, {}
            driver_x = geometry[f"pair_{pair}"]["Y"]
            for index in (2 * pair, 2 * pair + 1):
                length = abs(geometry[f"buffer_{index}"]["A"] - driver_x)
                branches[f"buffer_{index}"] = ([self.metal("M6", length)] + self.stack(),
                                               self.buffers["slice"].capacitance)
                lengths[f"buffer_{index}"] = length
            stub = abs(geometry[f"tap_{pair}"]["A"] - driver_x)
            branches[f"tap_{pair}"] = ([self.metal("M6", stub)] + self.stack(), self.buffers["tap"].capacitance)
            lengths[f"tap_{pair}"] = stub
            nets.append(("pair", f"pair_{pair}", self.stack(), branches, lengths))
        for index in range(SLICE_COUNT):
            # The slice buffer stands over its pin, so its net is the drop alone.
            offset = abs(geometry["pins"][index] - geometry[f"buffer_{index}"]["Y"])
            branches = {f"slice_{index}": ([self.metal("M6", offset), (self.vias["V5"], 0.0),
                                            self.metal("M5", drop)], self.slice_view.capacitance)}
            nets.append(("slice", f"buffer_{index}", self.stack(), branches, {f"slice_{index}": offset + drop}))
        return nets

    def propagate(self, geometry, extra=None):
        """Return {node: (arrival, slew)} at every buffer input and slice pin, and the stage records."""
        nodes = {"port": (0.0, self.port_slew)}
        stages = []
        for kind, source, shared, branches, lengths in self.nets(geometry, extra or {}):
            arrival, slew = nodes[source]
            wire, pins, delays = elmore(shared, branches)
            if kind == "port" and self.driver is None:
                cell_delay, output_slew = 0.0, self.port_slew
            elif kind == "port":
                # The timer counts only the delay that the load adds to the port's driving cell.
                cell_delay, output_slew = self.driver.drive(slew, wire + pins)
                cell_delay -= self.driver.drive(slew, 0.0)[0]
            else:
                cell_delay, output_slew = self.buffers[kind].drive(slew, wire + pins)
            for sink, delay in delays.items():
                far_slew = math.hypot(output_slew, LN9 * delay)
                nodes[sink] = (arrival + cell_delay + delay, far_slew)
            stages.append({"kind": kind, "source": source, "wire": wire, "pins": pins, "input_slew": slew,
                           "cell_delay": cell_delay, "output_slew": output_slew, "delays": delays,
                           "lengths": lengths, "arrival": arrival})
        return nodes, stages


# report

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    default_platform = os.environ.get("PLATFORM_DIR") or (
        f"{os.environ['FLOW_HOME']}/platforms/asap7" if os.environ.get("FLOW_HOME") else None)
    parser.add_argument("--platform", default=default_platform)
    parser.add_argument("--slice-views", default="build/slice/final")
    parser.add_argument("--port-drivers", default="constraints/port_drivers.sdc")
    args = parser.parse_args()

    try:
        if not args.platform:
            raise BudgetError("neither --platform, PLATFORM_DIR nor FLOW_HOME is set")
        platform = pathlib.Path(args.platform)

        # read the kit's wire data
        rules = read_rules(platform / "rcx_patterns.rules")
        tech = read_tech_lef(platform / "lef" / "asap7_tech_1x_201209.lef", LAYERS)
        set_rc = read_set_rc(platform / "setRC.tcl")
        for via in STACK:
            if via not in set_rc[1]:
                raise BudgetError(f"no resistance of {via} in setRC.tcl")
        wires = {layer: wire_data(layer, rules, tech, set_rc) for layer in RULE}
        for layer, wire in wires.items():
            progress(f"{layer} at {wire['width']} um: {wire['resistance']:.3f} ohm/um, "
                     f"{wire['capacitance']:.4f} fF/um at {wire['spacing']} um spacing")

        # read the cells and the port driver
        cells = read_cell_lef(platform / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef", sorted(set(CELLS.values())))
        driver_cell, port_slew = read_port_driver(args.port_drivers)
        progress(f"clk port driven by {driver_cell or 'an ideal edge'} from a {port_slew} ps edge")

        # propagate the edge at each corner
        corners = {}
        for corner in CORNERS:
            libraries = {}

            def buffer(name):
                path = library_file(platform, name, corner)
                if path not in libraries:
                    libraries[path] = Liberty(path)
                return Buffer(libraries[path], name)

            buffers = {kind: buffer(name) for kind, name in CELLS.items()}
            driver = buffer(driver_cell) if driver_cell else None
            slice_view = SliceView(pathlib.Path(args.slice_views) / f"lookup_slice_{corner}.lib")
            trunk = Trunk(wires, set_rc[1], buffers, slice_view, driver, port_slew)
            nominal = trunk.propagate(trunk_geometry(cells, built=False))
            built = trunk.propagate(trunk_geometry(cells, built=True))
            shifts = {}
            for name, key in (("rule", "side_rule"), ("minimum", "side_minimum")):
                shifts[name] = trunk.propagate(trunk_geometry(cells, built=False),
                                               {"half_0": wires["M6"][key]})[0]
            corners[corner] = {"trunk": trunk, "nominal": nominal, "built": built, "shifts": shifts,
                               "slice": slice_view, "buffers": buffers}
            pin_arrival, pin_slew = nominal[0]["slice_0"]
            progress(f"{corner}: slice pin at {pin_arrival:.1f} ps, slew {pin_slew:.1f} ps")
    except BudgetError as error:
        progress(f"FAIL: {error}")
        return 1

    # wire table
    output = [".. Generated by scripts/trunk_budget.py from the kit's extraction rules, Liberty and LEF "
              f"files and the slice's timing views in {args.slice_views}.", ""]
    rows = []
    for layer, wire in wires.items():
        set_rc_r, set_rc_c = wire["set_rc"]
        rows.append([f"{wire['layer']} {wire['width']:.3f} um, {wire['spacing']:.3f} um spacing",
                     f"{wire['resistance']:.3f}", f"{wire['ground']:.4f}", f"{wire['coupling']:.4f}",
                     f"{wire['capacitance']:.4f}", f"{wire['near']:+.4f} (at {wire['minimum_spacing']:.3f} um)",
                     f"{wire['minimum_capacitance']:.4f}", f"{set_rc_r:.2f}, {set_rc_c:.4f}"])
    output.append(list_table(
        "Trunk wires",
        ["Wire", "R (ohm/um)", "C to ground (fF/um)", "C to neighbours (fF/um)", "C total (fF/um)",
         "One neighbour at minimum spacing adds (fF/um)", "C at minimum width (fF/um)",
         "setRC.tcl at minimum width (ohm/um, fF/um)"], rows))
    notes = []
    for layer, wire in wires.items():
        notes.append(f"{layer} uses the rules' pattern '{wire['pattern']}', with a neighbour on each side "
                     f"at the rule's spacing.")
    output.append(" ".join(notes))
    output.append("")
    output.append(
        f"The rules hold one width per layer ({wires['M6']['minimum_width']} um on M6, "
        f"{wires['M5']['minimum_width']} um on M5), the width that the trunk keeps. The resistance is the row "
        "over the substrate ('Metal N RESOVER 0'), "
        f"{wires['M6']['resistance']:.2f} and {wires['M5']['resistance']:.2f} ohm/um, close to setRC.tcl, whose "
        "capacitance is fitted to routed designs with their usual neighbours. Each row of a pattern holds, per "
        "nm, the coupling to one neighbour and half the ground capacitance, one side's worth, at the given edge "
        "distance. Each end of a trunk wire also carries a single-cut via stack from M1 to M6 of "
        f"{sum(set_rc[1][via] for via in STACK):.1f} ohm, from setRC.tcl.")
    output.append("")

    # stage table
    stage_names = {"port": "clk, from the port to the root", "root": "clock_trunk_root, to a half buffer",
                   "half": "clock_trunk_half_*, to a pair buffer", "pair": "clock_trunk_pair_*, to a slice buffer",
                   "slice": "clock_trunk_slice_*, the drop to its slice pin"}
    rows = []
    for corner in CORNERS:
        nodes, stages = corners[corner]["nominal"]
        for stage in stages:
            if stage["source"] not in ("port", "root", "half_0", "pair_0", "buffer_0"):
                continue
            sink = {"port": "root", "root": "half_0", "half": "pair_0", "pair": "buffer_0",
                    "slice": "slice_0"}[stage["kind"]]
            driver = CELLS.get(stage["kind"], driver_cell or "ideal edge")
            delay = stage["delays"][sink]
            arrival, far_slew = nodes[sink]
            rows.append([corner, stage_names[stage["kind"]], driver, f"{stage['lengths'][sink]:.1f}",
                         f"{stage['wire']:.1f} + {stage['pins']:.1f}", f"{stage['input_slew']:.1f}",
                         f"{stage['cell_delay']:.1f}", f"{stage['output_slew']:.1f}", f"{delay:.1f}",
                         f"{far_slew:.1f}", f"{arrival:.1f}"])
    output.append(list_table(
        "Trunk stages, nominal geometry",
        ["Corner", "Net", "Driver", "Branch (um)", "Load, wire + pins (fF)", "Input slew (ps)",
         "Cell delay (ps)", "Output slew (ps)", "Wire delay (ps)", "Far-end slew (ps)", "Arrival (ps)"], rows))
    driver_text = (f"The port is driven by {driver_cell} from a {port_slew:.0f} ps edge, as port_drivers.sdc "
                   "gives no input transition. Only the delay that its load adds to it counts into the "
                   "arrival, as in the timer."
                   if driver_cell else
                   "The port has no driving cell in port_drivers.sdc, so it takes an ideal edge of "
                   f"{port_slew:.0f} ps, the timer's default.")
    output.append(
        f"{driver_text} Cell delay and output slew are the rising arc of the Liberty tables, interpolated "
        "bilinearly on input slew and the whole load, and extrapolated outside the tables. The load is taken "
        "lumped, without the shielding of the wire's resistance, so the drivers of the long branches come out "
        "somewhat slow. The wire delay is "
        "the Elmore delay to the far end, and the far-end slew is sqrt(slew_near^2 + (ln 9 x Elmore)^2). "
        "The same wire values serve both corners, because the rules have one corner. The branch lengths are "
        "those of the cell centres, with the pins at the centres, and the drop to a slice pin adds "
        f"{ROW_Y + ROW_HEIGHT / 2 - SLICE_PIN_Y:.2f} um of M5 to the {SLICE_PITCH / 2:.1f} um of M6.")
    output.append("")

    # summary table
    def both(function):
        return [function(corner) for corner in CORNERS]

    def pin_state(corner):
        return corners[corner]["nominal"][0]["slice_0"]

    def spread(nodes):
        arrivals = [nodes[f"slice_{index}"][0] for index in range(SLICE_COUNT)]
        return max(arrivals) - min(arrivals)

    def shift(corner, name):
        nodes = corners[corner]["shifts"][name]
        west = sum(nodes[f"slice_{index}"][0] for index in range(4)) / 4
        east = sum(nodes[f"slice_{index}"][0] for index in range(4, 8)) / 4
        return west - east

    def worst_input(corner):
        nodes = corners[corner]["built"][0]
        buffers = corners[corner]["buffers"]
        worst = max((nodes[node][1], node) for node in nodes if not node.startswith(("slice", "port")))
        kind = worst[1].split("_")[0]
        limit = buffers["slice" if kind == "buffer" else kind].max_transition
        return worst, limit

    rows = [
        ["Arrival at the slice clock pins (ps)"] + both(lambda corner: f"{pin_state(corner)[0]:.1f}"),
        ["Slew at the slice clock pins (ps)"] + both(lambda corner: f"{pin_state(corner)[1]:.1f}"),
        ["Slice insertion delay at that slew, max_clock_tree_path (ps)"] + both(
            lambda corner: f"{corners[corner]['slice'].insertion(pin_state(corner)[1]):.1f}"),
        ["Latency target of the top's registers (ps)"] + both(
            lambda corner: f"{pin_state(corner)[0] + corners[corner]['slice'].insertion(pin_state(corner)[1]):.1f}"),
        ["Slew margin at the slice clock pins, against the view's max_transition (ps)"] + both(
            lambda corner: f"{corners[corner]['slice'].max_transition - pin_state(corner)[1]:.1f} "
                           f"of {corners[corner]['slice'].max_transition:.1f}"),
        ["Slew margin at the worst trunk buffer input, against its max_transition (ps)"] + both(
            lambda corner: f"{worst_input(corner)[1] - worst_input(corner)[0][0]:.1f} of "
                           f"{worst_input(corner)[1]:.0f} ({worst_input(corner)[0][1]})"),
        ["Spread of the slice pins, buffers on the site grid (ps)"] + both(
            lambda corner: f"{spread(corners[corner]['built'][0]):.2f}"),
        ["Slices 0-3 later than 4-7, one neighbour at the rule's spacing along one half branch (ps)"] + both(
            lambda corner: f"{shift(corner, 'rule'):.2f}"),
        ["Slices 0-3 later than 4-7, the same neighbour at minimum spacing without the rule (ps)"] + both(
            lambda corner: f"{shift(corner, 'minimum'):.2f}"),
    ]
    output.append(list_table("Insertion, slew margin, target and spread", ["Item"] + CORNERS, rows, [6, 2, 2]))

    # built branch lengths
    stages = corners["SS"]["built"][1]
    lengths = {}
    for stage in stages:
        lengths.update(stage["lengths"])
    def series(values):
        values = [f"{value:.3f}" for value in values]
        return ", ".join(values[:-1]) + " and " + values[-1]

    drop = ROW_Y + ROW_HEIGHT / 2 - SLICE_PIN_Y
    root = series(lengths[f"half_{half}"] for half in range(2))
    halves = series(lengths[f"pair_{pair}"] for pair in range(4))
    pins = series(lengths[f"buffer_{index}"] for index in range(SLICE_COUNT))
    output.append(
        "With every buffer snapped to the 0.054 um site grid and its pins at the middle of their shapes "
        f"in the kit's LEF, the half branches are {root} um, the pair branches {halves} um and the M6 runs "
        f"to the slice buffers 0 to 7 {pins} um. The neighbour of the last two rows adds "
        f"{wires['M6']['side_rule']:.4f} fF/um at {wires['M6']['spacing']:.3f} um and "
        f"{wires['M6']['side_minimum']:.4f} fF/um at {wires['M6']['minimum_spacing']:.3f} um, against no "
        "neighbour on that side of the twin branch.")
    print("\n".join(output))
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
