# Clock network power and gating candidates

import argparse
import collections
import csv
import filecmp
import gzip
import json
import pathlib
import re
import statistics
import sys

from trunk_budget import BudgetError, attribute, bilinear, block, groups, number_list

# clock cells by name and master
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
INPUT_PIN = {"BUF": "A", "INV": "A", "HB": "A", "CKINV": "A", "ICG": "CLK"}
OUTPUT_PIN = {"BUF": "Y", "INV": "Y", "HB": "Y", "CKINV": "Y", "ICG": "GCLK"}
KEPT_CELL = re.compile(r"^clock_(root|half_\d+|pair_\d+|slice_\d+|tap_\d+|tap_delay_\d+)$|_delay\d*$")
SPARE_FLOP = re.compile(r"^spare_\w+_flop_\d+$")
REGISTER_SUFFIX = re.compile(r"\$(_\w+_)$")
BUFFER = re.compile(r"^(BUFx\d+f?)_ASAP7_75t_(\w+)$")

# leaf cells to size among, smallest first
LEAF_CELLS = ["BUFx2", "BUFx3", "BUFx4", "BUFx4f", "BUFx5", "BUFx6f", "BUFx8", "BUFx10", "BUFx12"]

# Register banks that take a new value on every edge of their clock, though an existing signal
# already says when the value may change. Each entry: design, banks, clock gates needed, enable, reason.
CANDIDATES = [
    ("lookup_slice", ["u_table_port.read_source"], 1,
     "read_lands || read_source != 0 || reset",
     "The one-hot read source is zero except in the cycle after a read lands. The gate must stay open "
     "while it is set so that it returns to zero, which u_rbk_gate already decodes."),
    ("lookup_slice", ["u_table_port.clear_count", "u_table_port.ready"], 1,
     "reset || (clear_lands && command_row == clear_count)",
     "The clear counter and ready already load only under this enable, through a hold multiplexer."),
    ("lookup_slice", ["u_forwarding_table.g_stash[*].entry_valid"], 1,
     "|stash_write || reset",
     "The valid bits load only on a stash write or in reset. u_entry_gate cannot take them, because it "
     "stays shut in reset on purpose."),
    ("lookup_slice", ["u_zoning_table.g_stash[*].entry_valid"], 1,
     "|stash_write || reset",
     "As in the forwarding table."),
    ("forwarding_engine", ["u_axi_lite_slave.axi_rdata", "u_axi_lite_slave.read_failed"], 1,
     "read_enable",
     "The read data and its error load only when read_enable is set. The gate stands behind the control "
     "clock gate, as those of u_engine_registers do."),
    ("forwarding_engine", ["u_axi_lite_slave.write_data", "u_axi_lite_slave.write_strobe"], 1,
     "data_taken",
     "Loads only on the write data handshake."),
    ("forwarding_engine", ["u_axi_lite_slave.write_word"], 1,
     "address_taken",
     "Loads only on the write address handshake."),
    ("forwarding_engine", ["u_axi_lite_slave.read_word"], 1,
     "read_taken",
     "Loads only on the read address handshake."),
    ("forwarding_engine", ["u_engine_registers.cmd_*"], 1,
     "command_write || reset",
     "The command register loads only on a command write or in reset."),
    ("forwarding_engine", ["u_broadcaster.next_row", "u_broadcaster.running_op"], 1,
     "start || row_issue",
     "The row counter and the running operation load only at a command start and at each row of a clear-all."),
    ("forwarding_engine", ["u_event_pipeline.stage[*]"], 32,
     "the slice's res_valid, delayed with its stage, or the stage's own bits",
     "A slice's four event bits are set only with its res_valid, so each stage of each slice can be gated. "
     "The gate must stay open one cycle after an event so that the stage returns to zero, as in "
     "u_readback_chain. While results come every few cycles most of these gates stay open."),
]


class Unreadable(Exception):
    pass


def progress(text):
    print(f"clock power: {text}", flush=True)


def plain(name):
    """Return a Verilog, DEF or SPEF name without its escapes."""
    return name.replace("\\", "")


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    return path


def read_text(path):
    path = need(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def bank_name(register):
    """Return a register's bank: its name without the cell suffix and with every index as [*]."""
    base = re.sub(r"\[\d+\]$", "", REGISTER_SUFFIX.sub("", register))
    return re.sub(r"\[\d+\]", "[*]", base)


def bank_matches(pattern, bank):
    """Match a bank against a pattern in which [*] stands for itself and * for part of a name."""
    regex = r"\[\*\]".join(re.escape(part).replace(r"\*", r"[^.]*") for part in pattern.split("[*]"))
    return re.fullmatch(regex, bank) is not None


# sign-off's reports

def read_report(path):
    """Return the top, the figures and the TT clock slew item of a sign-off report."""
    report = json.loads(read_text(path))
    figures = report.get("figures", {})
    for key in ("period_ns", "clock_power_mw", "power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise Unreadable(f"{path} has no figure {key}")
    items = [item for item in report.get("checks", {}).get("clocks", {}).get("items", [])
             if item.get("name") == "slew/func/TT"]
    if len(items) != 1:
        raise Unreadable(f"{path} has no single slew/func/TT item in its clocks check")
    text = items[0].get("text", "")
    match = re.fullmatch(r"([\d.]+) ps \(at most ([\d.]+)\), (\S+); (\d+) of (\d+) pins over", text)
    if not match:
        raise Unreadable(f"{path}: the slew/func/TT item is not understood: {text}")
    slew = {"status": items[0].get("status"), "worst_ps": float(match.group(1)), "limit_ps": float(match.group(2)),
            "pin": match.group(3), "over": int(match.group(4)), "pins": int(match.group(5))}
    if not report.get("top"):
        raise Unreadable(f"{path} names no top")
    return report["top"], figures, slew


def read_slews(path):
    """Return {pin: (on a macro, worse of rise and fall slew in ps)} of sign-off's TT register clock pins."""
    slews = {}
    with open(need(path)) as table:
        for number, line in enumerate(table, 1):
            if not line.startswith("register\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                _, pin, on_macro, _, _, _, rise, fall = fields
                slews[plain(pin)] = (on_macro == "1", max(float(rise), float(fall)) * 1000.0)
            except ValueError:
                raise Unreadable(f"{path} line {number} is not understood: {line.strip()}") from None
    if not slews:
        raise Unreadable(f"{path} lists no register clock pin")
    return slews


def read_instances(path):
    """Return {instance: (cell, internal, switching, leakage, total)} in mW from sign-off's power table."""
    rows = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unreadable(f"{path} has an unexpected header: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows[plain(fields[0])] = (fields[1],) + tuple(float(value) * 1e3 for value in fields[2:])
            except ValueError:
                raise Unreadable(f"{path} line {number} is not understood: {line.strip()}") from None
    if not rows:
        raise Unreadable(f"{path} has no instance")
    return rows


def read_clock_group(path):
    """Return the instances that sign-off's power check counts as the clock network."""
    text = read_text(path)
    if "SCRIPT FINISHED" not in text:
        raise Unreadable(f"{path} did not finish")
    names = {plain(line.split(" ", 2)[2]) for line in text.splitlines() if line.startswith("GROUP clock ")}
    if not names:
        raise Unreadable(f"{path} names no clock instance")
    return names


def read_activity(path):
    """Return {pin: (toggles per second, duty)} of sign-off's activity annotation."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as annotation:
        for number, line in enumerate(annotation, 1):
            if not line.startswith("set "):
                continue
            match = pattern.match(line.strip())
            if not match:
                raise Unreadable(f"{path} line {number} is not understood: {line.strip()}")
            activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Unreadable(f"{path} sets no activity")
    return activity


# layout

def read_lef_sizes(paths):
    """Return {master: (width, height)} in um."""
    sizes, master = {}, None
    for path in paths:
        with open(need(path)) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def path_length(words):
    """Return the length in DEF units of the wires in the routing words of one net."""
    length, last, virtual, position = 0, None, False, 0
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            last, virtual = None, False
            position += 2
        elif word == "(":
            end = words.index(")", position)
            values = words[position + 1:end]
            if last is None and "*" in values[:2]:
                raise Unreadable(f"a path starts with a repeated value: {' '.join(words[position:end + 1])}")
            point = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
            if last is not None and not virtual:
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last, virtual = point, False
            position = end + 1
        elif word == "RECT":
            position += 7
        elif word == "VIRTUAL":
            virtual = True
            position += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            position += 2
        elif word == "+":
            break
        else:
            position += 1
    return length


def read_def(path):
    """Return the units, placements, net connections, wire lengths in um and port nets of a DEF."""
    scale, section, statement = None, None, None
    places, nets, wires, ports = {}, {}, {}, {}
    progress(f"reading {path}")
    with open(need(path)) as def_file:
        for line in def_file:
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            if statement is None:
                if words[0] == "UNITS":
                    scale = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and words[-1] == ";":
                    section = words[0]
                elif words[:2] == ["END", section]:
                    section = None
                if section not in ("COMPONENTS", "NETS") or words[0] != "-":
                    continue
                statement = []
            statement += words
            if words[-1] != ";":
                continue
            words, statement = statement, None
            name = plain(words[1])
            if section == "COMPONENTS":
                at = next((at for at, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
                if at is None:
                    raise Unreadable(f"{path}: component {name} is not placed")
                places[name] = (words[2], int(words[at + 2]), int(words[at + 3]))
                continue
            connections, position = [], 2
            while position < len(words) and words[position] == "(":
                instance, pin = plain(words[position + 1]), words[position + 2]
                connections.append((instance, pin))
                if instance == "PIN":
                    ports[pin] = name
                position = words.index(")", position) + 1
            nets[name] = connections
            routed = next((at for at, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD")), None)
            wires[name] = path_length(words[routed:]) / scale if routed is not None else 0.0
    if scale is None or not places or not nets:
        raise Unreadable(f"{path} lacks its units, components or nets")
    if statement is not None:
        raise Unreadable(f"{path} ends inside a statement")
    return scale, places, nets, wires, ports


def read_spef_caps(path, wanted):
    """Return {net: total capacitance in fF} of the wanted nets."""
    unit, names, caps, in_map = None, {}, {}, False
    progress(f"reading {path}")
    with open(need(path)) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, name = line.split()[1:3]
                scales = {"PF": 1e3, "FF": 1.0}
                if name.upper() not in scales:
                    raise Unreadable(f"{path}: capacitance unit {name} is not read")
                unit = float(value) * scales[name.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = plain(words[1])
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                _, name, cap = line.split()
                name = names.get(name, plain(name))
                if name in wanted:
                    caps[name] = float(cap) * unit
    if unit is None:
        raise Unreadable(f"{path} gives no *C_UNIT")
    missing = sorted(wanted - caps.keys())
    if missing:
        raise Unreadable(f"{path} has no parasitics for {len(missing)} clock nets, such as {missing[0]}")
    return caps


# Liberty

class Library:
    """Cells of the kit's TT Liberty files and of the views given, found by name."""

    def __init__(self, kit, views):
        self.kit = pathlib.Path(kit)
        self.views = [need(path) for path in views]
        self.texts = {}
        self.cells = {}
        self.voltage = None

    def files(self, cell):
        flavour = {"L": "LVT", "SL": "SLVT", "R": "RVT"}.get(cell.rsplit("_", 1)[-1])
        if cell.startswith(("BUF", "INV", "HB", "CKINV")):
            families = ["INVBUF"]
        elif cell.startswith(("ICG", "SDF", "DFF", "DHL", "DLL", "ASYNC")):
            families = ["SEQ"]
        else:
            families = ["SIMPLE", "AO", "OA"]
        paths = [path for family in families if flavour
                 for path in sorted(self.kit.glob(f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*"))]
        return paths + self.views

    def text(self, path):
        if path not in self.texts:
            progress(f"reading {path}")
            self.texts[path] = read_text(path)
            voltage = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)\s*\)", self.texts[path])
            if voltage and self.voltage is None:
                self.voltage = float(voltage.group(1))
        return self.texts[path]

    def supply(self):
        if self.voltage is None:
            raise Unreadable("no Liberty file read gives the supply voltage (voltage_map VDD)")
        return self.voltage

    def cell(self, name):
        if name not in self.cells:
            for path in self.files(name):
                text = self.text(path)
                if re.search(rf"\bcell\s*\(\s*\"?{re.escape(name)}\"?\s*\)", text):
                    self.cells[name] = Cell(path, text, name)
                    break
            else:
                raise Unreadable(f"no TT Liberty file has the cell {name}")
        return self.cells[name]


class Cell:
    def __init__(self, path, text, name):
        self.name = name
        self.path = path
        self.text = text
        self.body = block(text, rf"\bcell\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{", f"cell {name} in {path}")
        self.pins = {}
        load_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)", text, re.IGNORECASE)
        if not load_unit:
            raise Unreadable(f"{path} gives no capacitive_load_unit of 1 fF or 1 pF")
        self.cap_scale = {"ff": 1.0, "pf": 1e3}[load_unit.group(1).lower()]
        self.in_ps = re.search(r"time_unit\s*:\s*\"?1ps\"?", text) is not None and self.cap_scale == 1.0

    def pin(self, pin):
        if pin not in self.pins:
            self.pins[pin] = block(self.body, rf"\bpin\s*\(\s*\"?{re.escape(pin)}\"?\s*\)\s*\{{", f"pin {pin} of {self.name}")
        return self.pins[pin]

    def capacitance(self, pin):
        body = self.pin(pin)
        values = [attribute(body, name, f"{self.name}/{pin}") for name in ("rise_capacitance", "fall_capacitance")
                  if re.search(rf"\b{name}\s*:", body)]
        value = max(values) if values else attribute(body, "capacitance", f"{self.name}/{pin}")
        return value * self.cap_scale

    def max_capacitance(self, pin):
        return attribute(self.pin(pin), "max_capacitance", f"{self.name}/{pin}") * self.cap_scale

    def table(self, group, name):
        """Return (index_1, index_2, rows) of a slew-by-load table in a timing or power group."""
        if not self.in_ps:
            raise Unreadable(f"{self.path} is not in ps and fF, so its tables of {self.name} are not read")
        match = re.search(rf"\b{name}\s*\(\s*(\w+)\s*\)\s*\{{", group)
        if not match:
            raise Unreadable(f"no {name} table in {self.name}")
        body = block(group[match.start():], rf"{name}\s*\(", f"{name} of {self.name}")
        template = block(self.text, rf"\b(lu_table_template|power_lut_template)\s*\(\s*{re.escape(match.group(1))}\s*\)\s*\{{",
                         f"template {match.group(1)}")
        indices = {}
        for key in ("index_1", "index_2"):
            found = re.search(rf"{key}\s*\(\s*\"([^\"]*)\"\s*\)", body) or re.search(rf"{key}\s*\(\s*\"([^\"]*)\"\s*\)", template)
            if found:
                indices[key] = number_list(found.group(1), f"{key} of {name} in {self.name}")
        values = re.search(r"values\s*\((.*?)\)\s*;", body, re.DOTALL)
        rows = [number_list(row, f"{name} of {self.name}") for row in re.findall(r"\"([^\"]*)\"", values.group(1))] if values else []
        if "index_1" not in indices or "index_2" not in indices or len(rows) != len(indices["index_1"]) or \
                any(len(row) != len(indices["index_2"]) for row in rows):
            raise Unreadable(f"{name} of {self.name} is not a slew by load table")
        return indices["index_1"], indices["index_2"], rows

    def arcs(self, group_kind, source, output):
        related = re.compile(rf"related_pin\s*:\s*\"?{source}\"?\s*;")
        return [group for group in groups(self.pin(output), rf"\b{group_kind}\s*\(\s*\)\s*\{{") if related.search(group)]

    def worst(self, kinds, source, output, slew_in, load):
        values = [bilinear(self.table(arc, kind), slew_in, load) for arc in self.arcs("timing", source, output)
                  for kind in kinds if re.search(rf"\b{kind}\s*\(", arc)]
        if not values:
            raise Unreadable(f"no {' or '.join(kinds)} from {source} to {output} in {self.name}")
        return max(values)

    def slew(self, source, output, slew_in, load):
        """Return the worst output slew of the arcs from source to output, in ps."""
        return self.worst(("rise_transition", "fall_transition"), source, output, slew_in, load)

    def delay(self, source, output, slew_in, load):
        """Return the worst delay of the arcs from source to output, in ps."""
        return self.worst(("cell_rise", "cell_fall"), source, output, slew_in, load)

    def energy(self, slew_in, load):
        """Return the internal energy of a rising and a falling edge from A, summed over the supply pins, in fJ."""
        total = sum(bilinear(self.table(arc, kind), slew_in, load) for arc in self.arcs("internal_power", "A", "Y")
                    for kind in ("rise_power", "fall_power"))
        if total <= 0:
            raise Unreadable(f"no internal power from A to Y in {self.name}")
        return total

    def leakage(self):
        """Return the leakage without a state condition, summed over the supply pins."""
        match = re.search(r"\bcell_leakage_power\s*:\s*([\d.eE+-]+)", self.body)
        if match:
            return float(match.group(1))
        return sum(attribute(group, "value", f"leakage of {self.name}")
                   for group in groups(self.body, r"\bleakage_power\s*\(\s*\)\s*\{") if "when" not in group)


# clock network

Node = collections.namedtuple("Node", "name master kind output_net parent depth gates")
Sink = collections.namedtuple("Sink", "instance pin net driver depth gates")


def clock_kind(master):
    if CLOCK_GATE.match(master):
        return "ICG"
    match = PASS_THROUGH.match(master)
    return match.group(1) if match else None


def walk_clock(places, nets, port_net):
    """Walk from the clock port's net through buffers, inverters and clock gates; return the cells and sinks."""
    loads = collections.defaultdict(list)
    outputs = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            kind = clock_kind(places[instance][0]) if instance in places else None
            if kind and pin == OUTPUT_PIN[kind]:
                outputs[instance] = net
            else:
                loads[net].append((instance, pin))
    cells, sinks = {}, []
    queue = collections.deque([(port_net, None, 0, ())])
    while queue:
        net, driver, depth, gates = queue.popleft()
        for instance, pin in loads[net]:
            if instance not in places:
                raise Unreadable(f"clock net {net} reaches {instance}, which the DEF does not place")
            master = places[instance][0]
            kind = clock_kind(master)
            if not kind or pin != INPUT_PIN[kind]:
                sinks.append(Sink(instance, pin, net, driver, depth, gates))
                continue
            if instance in cells:
                raise Unreadable(f"{instance} is reached twice from the clock port")
            own_gates = gates + ((instance,) if kind == "ICG" else ())
            cells[instance] = Node(instance, master, kind, outputs.get(instance), driver, depth + 1, own_gates)
            if outputs.get(instance):
                queue.append((outputs[instance], instance, depth + 1, own_gates))
    return cells, sinks


class Level:
    """One level's layout and sign-off reports at both speed grades."""

    def __init__(self, args, name, configs, sizes):
        self.name = name
        self.configs = configs
        self.sizes = sizes
        folder = pathlib.Path(args.build) / "signoff"
        self.reports = {}
        for config in configs:
            self.top, figures, slew = read_report(folder / config / "report.json")
            self.reports[config] = (figures, slew)
        self.grade = {config: f"{1 / self.reports[config][0]['period_ns']:.1f}GHz" for config in configs}
        if len(set(self.grade.values())) != len(configs):
            raise Unreadable(f"the configurations {', '.join(configs)} of {name} have the same period")
        defs = [need(folder / config / "layout" / "final.def") for config in configs]
        if not all(filecmp.cmp(defs[0], path, shallow=False) for path in defs[1:]):
            raise Unreadable(f"the grades of {name} were signed off on different layouts: {', '.join(map(str, defs))}")
        base = folder / configs[0]
        self.slews = read_slews(base / "timing" / "func" / "TT" / "sta.tsv")
        self.power = {config: read_instances(folder / config / "power" / "instances.tsv") for config in configs}
        self.clock_group = read_clock_group(base / "power" / "clocks.log")
        self.activity = read_activity(base / "activity" / "activity.tcl")
        self.scale, self.places, self.nets, self.wires, self.ports = read_def(defs[0])
        if args.clock_port not in self.ports:
            raise Unreadable(f"{defs[0]} has no net on the port {args.clock_port}")
        self.port_net = self.ports[args.clock_port]
        self.cells, self.sinks = walk_clock(self.places, self.nets, self.port_net)
        if not self.cells or not self.sinks:
            raise Unreadable(f"the walk from {args.clock_port} in {defs[0]} reached no clock cell or sink")
        clock_nets = {self.port_net} | {node.output_net for node in self.cells.values() if node.output_net}
        self.caps = read_spef_caps(base / "parasitics" / "TT.spef", clock_nets)
        progress(f"{name}: {len(self.cells)} clock cells and {len(self.sinks)} clock pins reached from {args.clock_port}")

    def centre(self, instance):
        master, x, y = self.places[instance]
        if master not in self.sizes:
            raise Unreadable(f"no LEF gives the size of {master} ({instance})")
        width, height = self.sizes[master]
        return x / self.scale + width / 2, y / self.scale + height / 2

    def row_power(self, instance, column):
        """Return one power column of an instance, keyed by grade."""
        found = {}
        for config in self.configs:
            entry = self.power[config].get(instance)
            if entry is None:
                raise Unreadable(f"sign-off's power table of {config} has no row for {instance}")
            found[self.grade[config]] = entry[column]
        return found


# figures

def net_load(level, library, net):
    """Return the load of a net in fF: its parasitics and the input pins on it."""
    load = level.caps[net]
    for instance, pin in level.nets[net]:
        if instance == "PIN":
            continue
        master = level.places[instance][0]
        kind = clock_kind(master)
        if not (kind and pin == OUTPUT_PIN[kind]):
            load += library.cell(master).capacitance(pin)
    return load


def input_slews(level, library, port_driver):
    """Estimate each clock cell's input slew in ps from the Liberty tables at lumped loads, from the port down.

    The port's driving cell takes a sharp edge at its own input, as set_driving_cell without an input
    transition gives it.
    """
    slews = {None: library.cell(port_driver).slew("A", "Y", 0.0, net_load(level, library, level.port_net))}
    outputs = {}
    for node in sorted(level.cells.values(), key=lambda node: node.depth):
        slews[node.name] = outputs[node.parent] if node.parent else slews[None]
        if node.output_net:
            cell = library.cell(node.master)
            outputs[node.name] = cell.slew(INPUT_PIN[node.kind], OUTPUT_PIN[node.kind], slews[node.name],
                                           net_load(level, library, node.output_net))
    return slews


def leaf_rows(level, library, slews):
    """Return one row per buffer that drives register or macro clock pins."""
    by_driver = collections.defaultdict(list)
    for sink in level.sinks:
        if sink.driver is not None and level.cells[sink.driver].kind != "ICG":
            by_driver[sink.driver].append(sink)
    rows = []
    for name, sinks in sorted(by_driver.items()):
        node = level.cells[name]
        pins = {f"{sink.instance}/{sink.pin}" for sink in sinks}
        registers = [pin for pin in pins if pin in level.slews and not level.slews[pin][0]]
        points = [level.centre(sink.instance) for sink in sinks]
        span = max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)
        worst = max(registers, key=lambda pin: level.slews[pin][1]) if registers else None
        if f"{name}.A" not in level.activity:
            raise Unreadable(f"sign-off's activity gives no input of {name}")
        row = {"level": level.name, "instance": name, "cell": node.master, "depth": node.depth,
               "gate": node.gates[-1] if node.gates else "", "kept": "yes" if KEPT_CELL.search(name) else "no",
               "toggles_per_cycle": level.activity[f"{name}.A"][0] * level.reports[level.configs[0]][0]["period_ns"] * 1e-9,
               "fanout": sum(1 for instance, _ in level.nets[node.output_net] if instance != name),
               "registers": len(registers), "other_sinks": len(sinks) - len(registers),
               "wire_um": level.wires[node.output_net], "wire_ff": level.caps[node.output_net],
               "load_ff": net_load(level, library, node.output_net), "span_um": span,
               "input_slew_ps": slews[name], "worst_slew_ps": level.slews[worst][1] if worst else None,
               "worst_pin": worst or ""}
        for column, label in ((1, "internal"), (3, "leakage"), (4, "total")):
            for grade, value in level.row_power(name, column).items():
                row[f"{label}_mw_{grade}"] = value
        rows.append(row)
    return rows


def resize(level, library, leaves, target_ps):
    """Pick for each leaf the smallest cell whose estimated worst pin slew meets the target.

    The estimate is the Liberty slew at the lumped load plus the wire's part: what sign-off read at
    the worst pin beyond the present cell's Liberty slew, never less than zero. The saving scales
    sign-off's internal power and leakage of the leaf by the Liberty ratios, and adds the switching
    power of the smaller input pin on the net above.
    """
    for row in leaves:
        row.update({"new_cell": row["cell"], "new_slew_ps": row["worst_slew_ps"], "delay_change_ps": 0.0})
        for grade in level.grade.values():
            row[f"saving_mw_{grade}"] = 0.0
        match = BUFFER.match(row["cell"])
        if row["kept"] == "yes" or row["registers"] == 0 or not match or match.group(1) not in LEAF_CELLS:
            continue
        current = library.cell(row["cell"])
        slew_in, load = row["input_slew_ps"], row["load_ff"]
        wire_part = max(0.0, row["worst_slew_ps"] - current.slew("A", "Y", slew_in, load))
        for name in LEAF_CELLS[:LEAF_CELLS.index(match.group(1))]:
            candidate = library.cell(f"{name}_ASAP7_75t_{match.group(2)}")
            if load > candidate.max_capacitance("Y"):
                continue
            slew = candidate.slew("A", "Y", slew_in, load) + wire_part
            if slew > target_ps:
                continue
            ratio = candidate.energy(slew_in, load) / current.energy(slew_in, load)
            leakage_ratio = candidate.leakage() / current.leakage()
            pin_change = current.capacitance("A") - candidate.capacitance("A")
            row.update({"new_cell": candidate.name, "new_slew_ps": slew,
                        "delay_change_ps": candidate.delay("A", "Y", slew_in, load) - current.delay("A", "Y", slew_in, load)})
            for config, grade in level.grade.items():
                upstream = pin_change * library.supply() ** 2 * row["toggles_per_cycle"] / 2 / \
                    level.reports[config][0]["period_ns"] * 1e-3
                row[f"saving_mw_{grade}"] = row[f"internal_mw_{grade}"] * (1 - ratio) + \
                    row[f"leakage_mw_{grade}"] * (1 - leakage_ratio) + upstream
            break


def cell_rows(level, leaves):
    """Return the leaf buffers grouped by cell."""
    rows = []
    first = level.grade[level.configs[0]]
    for cell in sorted({row["cell"] for row in leaves}):
        chosen = [row for row in leaves if row["cell"] == cell]
        slews = [row["worst_slew_ps"] for row in chosen if row["worst_slew_ps"] is not None]
        rows.append({"level": level.name, "cell": cell, "count": len(chosen),
                     "kept": sum(1 for row in chosen if row["kept"] == "yes"),
                     "fanout_mean": statistics.fmean(row["fanout"] for row in chosen),
                     "fanout_max": max(row["fanout"] for row in chosen),
                     "load_mean_ff": statistics.fmean(row["load_ff"] for row in chosen),
                     "load_max_ff": max(row["load_ff"] for row in chosen),
                     "span_mean_um": statistics.fmean(row["span_um"] for row in chosen),
                     "span_max_um": max(row["span_um"] for row in chosen),
                     "worst_slew_ps": max(slews) if slews else None,
                     f"total_mw_{first}": sum(row[f"total_mw_{first}"] for row in chosen)})
    return rows


def cluster_rows(level, library, leaves, target_ps, proposed):
    """Return what each leaf cell drives at the target slew, and what leaves of one cell would save.

    The sinks of a leaf follow from the load per sink of today's leaves. Leaves are counted for the
    registers behind each clock gate apart, and each gate's leaves keep the toggle rate that
    sign-off's activity gives today's. Liberty energy is scaled to sign-off's internal power by the
    median ratio over today's leaves. The proposed cell and cluster size, if given, take a row of
    their own.
    """
    used = [row for row in leaves if row["registers"] > 0 and row["other_sinks"] == 0 and row["kept"] == "no"
            and BUFFER.match(row["cell"])]
    if not used:
        return []
    suffix = collections.Counter(BUFFER.match(row["cell"]).group(2) for row in used).most_common(1)[0][0]
    slew_in = statistics.median(row["input_slew_ps"] for row in used)
    wire_part = statistics.median(max(0.0, row["worst_slew_ps"] - library.cell(row["cell"]).slew(
        "A", "Y", row["input_slew_ps"], row["load_ff"])) for row in used)
    per_sink = sum(row["load_ff"] for row in used) / sum(row["fanout"] for row in used)
    first = level.configs[0]
    period = level.reports[first][0]["period_ns"]
    scale = statistics.median(
        row[f"internal_mw_{level.grade[first]}"] / (library.cell(row["cell"]).energy(row["input_slew_ps"], row["load_ff"])
                                                    * row["toggles_per_cycle"] / 2 / period * 1e-3)
        for row in used if row["toggles_per_cycle"] > 0)
    domains = collections.defaultdict(list)
    for row in used:
        domains[row["gate"]].append(row)

    # sinks of each cell at the target, then the proposal
    choices = []
    for name in LEAF_CELLS:
        cell = library.cell(f"{name}_ASAP7_75t_{suffix}")
        low, high = 0.0, cell.max_capacitance("Y")
        if cell.slew("A", "Y", slew_in, per_sink) + wire_part > target_ps:
            continue
        for _ in range(40):
            middle = (low + high) / 2
            low, high = (middle, high) if cell.slew("A", "Y", slew_in, middle) + wire_part <= target_ps else (low, middle)
        choices.append(("at target", cell, int(low // per_sink)))
    if proposed:
        choices.append(("proposed", library.cell(proposed[0]), proposed[1]))

    rows = []
    for kind, cell, each in choices:
        row = {"level": level.name, "kind": kind, "cell": cell.name, "sinks": each, "load_ff": each * per_sink,
               "slew_ps": cell.slew("A", "Y", slew_in, each * per_sink) + wire_part,
               "input_slew_ps": slew_in, "wire_part_ps": wire_part, "ff_per_sink": per_sink,
               "leaves_now": len(used), "leaves": 0}
        for config, grade in level.grade.items():
            row[f"saving_mw_{grade}"] = 0.0
        for members in domains.values():
            sinks = sum(member["fanout"] for member in members)
            count = -(-sinks // each)
            toggles = statistics.fmean(member["toggles_per_cycle"] for member in members)
            pins = sum(library.cell(member["cell"]).capacitance("A") for member in members)
            energy = cell.energy(slew_in, sinks / count * per_sink) * scale
            row["leaves"] += count
            for config, grade in level.grade.items():
                pairs = toggles / 2 / level.reports[config][0]["period_ns"] * 1e-3
                row[f"saving_mw_{grade}"] += sum(member[f"internal_mw_{grade}"] for member in members) - \
                    count * energy * pairs + (pins - count * cell.capacitance("A")) * library.supply() ** 2 * pairs
        rows.append(row)
    return rows


def gate_rows(level):
    """Return one row per clock gate: its registers, their centroid and the branch below it."""
    rows = []
    for gate in sorted(name for name, node in level.cells.items() if node.kind == "ICG"):
        node = level.cells[gate]
        below = [name for name, other in level.cells.items() if other.gates == node.gates and name != gate]
        nested = [name for name, other in level.cells.items() if other.kind == "ICG" and other.gates[:-1] == node.gates]
        nets = [node.output_net] + [level.cells[name].output_net for name in below if level.cells[name].output_net]
        points = [level.centre(sink.instance) for sink in level.sinks if sink.gates == node.gates]
        x, y = level.centre(gate)
        row = {"level": level.name, "gate": gate, "cell": node.master, "depth": node.depth,
               "registers": len(points), "buffers": len(below), "nested_gates": len(nested),
               "to_centroid_um": None, "farthest_um": None, "branch_wire_um": sum(level.wires[net] for net in nets)}
        if points:
            row["to_centroid_um"] = abs(x - statistics.fmean(px for px, _ in points)) + \
                abs(y - statistics.fmean(py for _, py in points))
            row["farthest_um"] = max(abs(x - px) + abs(y - py) for px, py in points)
        for grade, value in level.row_power(gate, 4).items():
            row[f"gate_mw_{grade}"] = value
            row[f"branch_mw_{grade}"] = value + sum(level.row_power(name, 4)[grade] for name in below)
        rows.append(row)
    return rows


def power_rows(level, leaves):
    """Return sign-off's clock power and the power table's sum over the clock network, by kind of cell."""
    leaf_names = {row["instance"] for row in leaves}
    rows = []
    for config in level.configs:
        figures = level.reports[config][0]
        table = level.power[config]
        missing = sorted(name for name in level.clock_group if name not in table)
        if missing:
            raise Unreadable(f"sign-off's power table of {config} lacks the clock instance {missing[0]}")
        kinds = dict.fromkeys(("leaves", "tree", "kept", "gates"), 0.0)
        for name, node in level.cells.items():
            if node.kind == "ICG":
                kind = "gates"
            elif KEPT_CELL.search(name):
                kind = "kept"
            else:
                kind = "leaves" if name in leaf_names else "tree"
            kinds[kind] += table[name][4]
        rows.append({"level": level.name, "config": config, "period_ns": figures["period_ns"],
                     "clock_power_mw": figures["clock_power_mw"],
                     "group_mw": sum(table[name][4] for name in level.clock_group),
                     "walked_mw": sum(kinds.values()), "leaves_mw": kinds["leaves"], "tree_mw": kinds["tree"],
                     "kept_mw": kinds["kept"], "gates_mw": kinds["gates"],
                     "walked_not_in_group": len(set(level.cells) - level.clock_group),
                     "group_not_walked": len(level.clock_group - set(level.cells)),
                     "level_mw": figures["power_mw"], "level_less_macros_mw": figures["power_mw"] - figures["macro_power_mw"]})
    return rows


def bank_rows(level, dividers):
    """Return the register banks whose clock passes no clock gate but the dividers."""
    banks = collections.defaultdict(lambda: {"registers": [], "types": collections.Counter(), "clock": set()})
    for sink in level.sinks:
        if sink.pin != "CLK" or SPARE_FLOP.match(sink.instance) or any(gate not in dividers for gate in sink.gates):
            continue
        bank = banks[bank_name(sink.instance)]
        bank["registers"].append(sink.instance)
        suffix = REGISTER_SUFFIX.search(sink.instance)
        bank["types"][suffix.group(1) if suffix else level.places[sink.instance][0]] += 1
        bank["clock"].add("divided" if sink.gates else "core")
    period_ns = level.reports[level.configs[0]][0]["period_ns"]
    rows = []
    for name, bank in sorted(banks.items()):
        row = {"level": level.name, "bank": name, "flops": len(bank["registers"]),
               "types": " ".join(f"{kind}:{count}" for kind, count in sorted(bank["types"].items())),
               "clock": "/".join(sorted(bank["clock"]))}
        for column, label in ((1, "internal"), (4, "total")):
            for grade in level.grade.values():
                row[f"{label}_mw_{grade}"] = 0.0
            for register in bank["registers"]:
                for grade, value in level.row_power(register, column).items():
                    row[f"{label}_mw_{grade}"] += value
        toggles = []
        for register in bank["registers"]:
            found = level.activity.get(f"{register}.QN") or level.activity.get(f"{register}.Q")
            if found is None:
                raise Unreadable(f"sign-off's activity gives no output of {register}")
            toggles.append(found[0] * period_ns * 1e-9)
        row["q_toggles_per_cycle"] = statistics.fmean(toggles)
        rows.append(row)
    return rows


def candidate_rows(level, banks, gates):
    """Return the listed gating candidates of a level with their flops and power."""
    first = level.grade[level.configs[0]]
    gate_power = statistics.median(row[f"gate_mw_{first}"] for row in gates) if gates else 0.0
    rows = []
    for design, patterns, count, enable, reason in CANDIDATES:
        if design != level.top:
            continue
        matched = []
        for pattern in patterns:
            found = [row for row in banks if bank_matches(pattern, row["bank"])]
            if not found:
                raise Unreadable(f"the candidate {pattern} matches no bank of {level.name} that loads on every edge")
            matched += found
        flops = sum(row["flops"] for row in matched)
        row = {"level": level.name, "banks": " ".join(patterns), "flops": flops, "gates": count}
        for grade in level.grade.values():
            row[f"internal_mw_{grade}"] = sum(item[f"internal_mw_{grade}"] for item in matched)
            row[f"total_mw_{grade}"] = sum(item[f"total_mw_{grade}"] for item in matched)
        row["q_toggles_per_cycle"] = sum(item["q_toggles_per_cycle"] * item["flops"] for item in matched) / flops
        row[f"at_most_mw_{first}"] = row[f"internal_mw_{first}"] - count * gate_power
        row.update({"enable": enable, "reason": reason})
        rows.append(row)
    return rows


def depths(level):
    """Return the least and most cells, and buffers alone, from the port to a register clock pin."""
    registers = [sink for sink in level.sinks if sink.pin == "CLK"]
    cells = [sink.depth for sink in registers]
    buffers = [sink.depth - len(sink.gates) for sink in registers]
    return min(cells), max(cells), min(buffers), max(buffers)


# report

def fmt(value, digits=3):
    if value is None:
        return "-"
    if isinstance(value, float):
        return f"{value:.{digits}f}"
    return str(value)


def rst_table(title, header, rows):
    # A '|' or '*' in a cell, as in an enable's expression, is escaped so that it stays text.
    rows = [[re.sub(r"([|*`\\])", r"\\\1", str(item)) for item in row] for row in rows]
    widths = [max(len(str(item)) for item in [name] + [row[index] for row in rows]) for index, name in enumerate(header)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def write_csv(path, rows):
    fields = list(dict.fromkeys(key for row in rows for key in row))
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.6g}" if isinstance(value, float) else value for key, value in row.items()})


def level_section(level, args, figures):
    """Return the report lines of one level."""
    first, second = (level.grade[config] for config in level.configs)
    slew = level.reports[level.configs[0]][1]
    target = slew["limit_ps"] - args.margin_ps
    low, high, buffer_low, buffer_high = depths(level)
    registers = sum(1 for sink in level.sinks if sink.pin == "CLK")
    macro_slews = [(value, pin) for pin, (on_macro, value) in level.slews.items() if on_macro]
    title = f"{level.name.capitalize()} ({level.top})"
    lines = [title, "-" * len(title), "",
             f"The tree has {len(level.cells)} clock cells and reaches {registers} register clock pins and "
             f"{len(level.sinks) - registers} macro or block clock pins from the port {args.clock_port}. A register is "
             f"{low} to {high} cells from the port, clock gates included, and {buffer_low} to {buffer_high} buffers.", "",
             f"Sign-off's slew/func/TT item reads {slew['worst_ps']:g} ps at {slew['pin']}, against its limit of "
             f"{slew['limit_ps']:g} ps over {slew['pins']} register clock pins, a margin of "
             f"{slew['limit_ps'] - slew['worst_ps']:.2f} ps. The slews by leaf come from its TT timing table "
             f"(timing/func/TT/sta.tsv).", ""]
    if macro_slews:
        worst, pin = max(macro_slews)
        lines += [f"The item leaves out the {len(macro_slews)} macro and block clock pins. The worst of these is "
                  f"{pin} at {worst:.2f} ps.", ""]
    lines += rst_table(f"Leaf buffers of {level.name} by cell, TT",
                       ["cell", "count", "kept", "fanout mean", "fanout max", "load mean fF", "load max fF",
                        "span mean um", "span max um", "worst slew ps", f"mW {first}"],
                       [[row["cell"], row["count"], row["kept"], fmt(row["fanout_mean"], 1), row["fanout_max"],
                         fmt(row["load_mean_ff"], 1), fmt(row["load_max_ff"], 1), fmt(row["span_mean_um"], 1),
                         fmt(row["span_max_um"], 1), fmt(row["worst_slew_ps"], 2), fmt(row[f"total_mw_{first}"], 4)]
                        for row in figures["leaf_cells"]])
    lines += rst_table(f"Clock power of {level.name} at TT",
                       ["config", "clock_power_mw", "group sum", "leaf buffers", "tree buffers", "kept buffers",
                        "clock gates", "level mW", "level less macros mW"],
                       [[row["config"], fmt(row["clock_power_mw"], 4), fmt(row["group_mw"], 4), fmt(row["leaves_mw"], 4),
                         fmt(row["tree_mw"], 4), fmt(row["kept_mw"], 4), fmt(row["gates_mw"], 4),
                         fmt(row["level_mw"], 2), fmt(row["level_less_macros_mw"], 3)] for row in figures["power"]])
    lines += rst_table(f"Clock gates of {level.name}",
                       ["gate", "cell", "depth", "registers", "buffers", "nested", "to centroid um", "farthest um",
                        "branch wire um", f"branch mW {first}"],
                       [[row["gate"], row["cell"].replace("_ASAP7_75t", ""), row["depth"], row["registers"],
                         row["buffers"], row["nested_gates"], fmt(row["to_centroid_um"], 1), fmt(row["farthest_um"], 1),
                         fmt(row["branch_wire_um"], 1), fmt(row[f"branch_mw_{first}"], 4)] for row in figures["gates"]])
    changed = [row for row in figures["leaves"] if row["new_cell"] != row["cell"]]
    moves = collections.Counter((row["cell"], row["new_cell"]) for row in changed)
    lines += rst_table(f"Leaf resizing of {level.name} to {target:g} ps at TT",
                       ["from", "to", "leaves", f"saving mW {first}", f"saving mW {second}"],
                       [[old, new, count,
                         fmt(sum(row[f"saving_mw_{first}"] for row in changed if (row["cell"], row["new_cell"]) == (old, new)), 4),
                         fmt(sum(row[f"saving_mw_{second}"] for row in changed if (row["cell"], row["new_cell"]) == (old, new)), 4)]
                        for (old, new), count in sorted(moves.items())] or [["-", "-", 0, "-", "-"]])
    delays = [row["delay_change_ps"] for row in changed] or [0.0]
    lines += [f"{len(changed)} of {len(figures['leaves'])} leaves would take a smaller cell, and the worst pin would "
              f"then be about {max((row['new_slew_ps'] for row in changed), default=slew['worst_ps']):.1f} ps. Their "
              f"own delay would grow by {min(delays):.1f} to {max(delays):.1f} ps at TT, which the tree would have to "
              f"balance again. The "
              f"saving is about {figures['saving'][first]:.4f} mW at {first} and {figures['saving'][second]:.4f} mW at "
              f"{second}, of a clock power of {level.reports[level.configs[0]][0]['clock_power_mw']:.4f} mW and "
              f"{level.reports[level.configs[1]][0]['clock_power_mw']:.4f} mW.", ""]
    if figures["clusters"]:
        sample = figures["clusters"][0]
        lines += rst_table(f"Leaves of one cell ({level.name}: input slew {sample['input_slew_ps']:.1f} ps, wire part "
                           f"{sample['wire_part_ps']:.1f} ps, {sample['ff_per_sink']:.2f} fF a sink with its wire)",
                           ["sinks chosen", "cell", "sinks", "load fF", "slew ps", "leaves", f"saving mW {first}",
                            f"saving mW {second}"],
                           [[row["kind"], row["cell"], row["sinks"], fmt(row["load_ff"], 1), fmt(row["slew_ps"], 1),
                             row["leaves"], fmt(row[f"saving_mw_{first}"], 4), fmt(row[f"saving_mw_{second}"], 4)]
                            for row in figures["clusters"]])
        lines += [f"Today {sample['leaves_now']} leaves drive register clock pins alone. At the target each cell "
                  f"takes as many sinks as keep it at {target:g} ps. The saving is in the leaves' internal power and "
                  "in the input pins that they load the tree above with. A smaller tree above them would save more.",
                  ""]
    lines += rst_table(f"Register banks of {level.name} that load on every edge of their clock",
                       ["bank", "flops", "types", "clock", f"mW {first}", f"mW {second}", "toggles per cycle"],
                       [[row["bank"], row["flops"], row["types"], row["clock"], fmt(row[f"total_mw_{first}"], 4),
                         fmt(row[f"total_mw_{second}"], 4), fmt(row["q_toggles_per_cycle"], 3)] for row in figures["banks"]])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder that holds signoff/CONFIG")
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=CONFIG,CONFIG: a level and its configurations at 1.0 and 1.1 GHz")
    parser.add_argument("--kit-lib", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--view", action="append", default=[], help="TT Liberty view of a macro or block")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--port-driver", required=True, help="cell that drives the clock port")
    parser.add_argument("--divider", action="append", default=[],
                        help="clock gate that divides the clock, behind which registers still load on every edge")
    parser.add_argument("--copies", action="append", default=[], help="BLOCK=TOP:COUNT, copies of a level in another")
    parser.add_argument("--margin-ps", type=float, default=10.0)
    parser.add_argument("--cluster", help="CELL:SINKS, a leaf cell and cluster size to estimate besides the others")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Remove the last run's outputs, so that a failed run cannot leave old figures behind.
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    tables = ("leaves", "leaf_cells", "clusters", "gates", "power", "banks", "candidates")
    for name in ("clock_power.rst",) + tuple(f"{table}.csv" for table in tables):
        (out / name).unlink(missing_ok=True)

    try:
        library = Library(args.kit_lib, args.view)
        proposed = None
        if args.cluster:
            cell, _, count = args.cluster.partition(":")
            if not count.isdigit() or int(count) < 1:
                raise Unreadable(f"--cluster {args.cluster}: give a cell and a count of sinks")
            proposed = (cell, int(count))
        sizes = read_lef_sizes(args.lef)
        levels = []
        for entry in args.level:
            name, _, configs = entry.partition("=")
            if len(configs.split(",")) != 2:
                raise Unreadable(f"--level {entry}: give the configuration of each speed grade")
            progress(f"{name}: reading sign-off's reports of {configs}")
            levels.append(Level(args, name, configs.split(","), sizes))

        # figures of each level
        found = {table: [] for table in tables}
        figures = {}
        for level in levels:
            progress(f"{level.name}: leaves, gates and banks")
            slew = level.reports[level.configs[0]][1]
            for config in level.configs[1:]:
                other = level.reports[config][1]
                if (other["worst_ps"], other["pin"]) != (slew["worst_ps"], slew["pin"]):
                    raise Unreadable(f"{config} reports another TT clock slew than {level.configs[0]}")
            leaves = leaf_rows(level, library, input_slews(level, library, args.port_driver))
            resize(level, library, leaves, slew["limit_ps"] - args.margin_ps)
            gates = gate_rows(level)
            banks = bank_rows(level, set(args.divider))
            part = {"leaves": leaves, "leaf_cells": cell_rows(level, leaves),
                    "clusters": cluster_rows(level, library, leaves, slew["limit_ps"] - args.margin_ps, proposed),
                    "gates": gates, "power": power_rows(level, leaves), "banks": banks,
                    "candidates": candidate_rows(level, banks, gates)}
            for table in tables:
                found[table] += part[table]
            part["saving"] = {grade: sum(row[f"saving_mw_{grade}"] for row in leaves) for grade in level.grade.values()}
            figures[level.name] = part
            for row in part["power"]:
                if row["walked_not_in_group"] or row["group_not_walked"]:
                    progress(f"{level.name}: the walk and sign-off's clock group differ by "
                             f"{row['walked_not_in_group'] + row['group_not_walked']} instances")

        # report
        lines = [f".. Generated by scripts/clock_power.py from sign-off's reports in {args.build}/signoff.", "",
                 "Clock network power", "===================", "",
                 "Every figure is at TT. Power comes from sign-off's power tables of the workload run at each "
                 "speed grade, and leaf slews from its TT timing table. A leaf is a buffer that drives register, "
                 "macro or block clock pins. Kept buffers (the trunk, and the delay buffers of the engine's early "
                 f"leaves) are dont-touch and are not resized. Leaves are sized for {args.margin_ps:g} ps below "
                 "sign-off's slew limit. The tables beside this report hold every row: "
                 + ", ".join(f"{table}.csv" for table in tables) + ".", ""]
        for level in levels:
            lines += level_section(level, args, figures[level.name])
        for entry in args.copies:
            block_name, _, rest = entry.partition("=")
            top_name, _, count = rest.partition(":")
            if block_name not in figures or top_name not in figures or not count.isdigit():
                raise Unreadable(f"--copies {entry} does not name two levels and a count")
            pairs = zip(figures[top_name]["saving"].items(), figures[block_name]["saving"].values())
            lines += [f"With its {count} copies of {block_name}, resizing saves about "
                      + " and ".join(f"{top + int(count) * block:.3f} mW at {grade}" for (grade, top), block in pairs)
                      + f" in {top_name}.", ""]
        grades = {level.name: [level.grade[config] for config in level.configs] for level in levels}
        lines += rst_table("Gating candidates, power of their flops",
                           ["level", "banks", "flops", "gates", "mW 1.0 GHz", "mW 1.1 GHz", "internal mW 1.0 GHz",
                            "at most mW 1.0 GHz", "toggles per cycle", "enable"],
                           [[row["level"], row["banks"], row["flops"], row["gates"],
                             fmt(row[f"total_mw_{grades[row['level']][0]}"], 4),
                             fmt(row[f"total_mw_{grades[row['level']][1]}"], 4),
                             fmt(row[f"internal_mw_{grades[row['level']][0]}"], 4),
                             fmt(row[f"at_most_mw_{grades[row['level']][0]}"], 4),
                             fmt(row["q_toggles_per_cycle"], 3), row["enable"]] for row in found["candidates"]])
        lines += ["The saving is at most the flops' internal power less the median power of a clock gate of the "
                  "level for each gate added. Toggles per cycle is the mean rate at which the flops' outputs toggled "
                  "in the workload run, per core clock cycle.", ""]
        lines += [f"- {row['banks']}: {row['reason']}" for row in found["candidates"]] + [""]

        for table in tables:
            write_csv(out / f"{table}.csv", found[table])
        (out / "clock_power.rst").write_text("\n".join(lines))
    except (Unreadable, BudgetError, OSError, ValueError, KeyError) as error:
        progress(f"{type(error).__name__}: {error}" if not isinstance(error, Unreadable) else str(error))
        progress("FAIL")
        return 1
    progress(f"wrote {out / 'clock_power.rst'} and {len(tables)} tables")
    progress("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
