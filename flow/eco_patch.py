# ECO patch from two netlists

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
from collections import defaultdict

WIDTH_PER_BLOCK = 512

# Signal probability of each block of random patterns, as the number of fair bits ANDed
# (positive) or ORed (negative). The skewed blocks set wide ANDs and ORs, which fair
# patterns leave constant.
BLOCKS = [1, 1, 2, -2, 3, -3, 5, -5]
MASK = (1 << (WIDTH_PER_BLOCK * len(BLOCKS))) - 1

BUFFER_PATTERN = re.compile(r"^(BUF|HB)")


# liberty reader

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def parse_function(text):
    """Turn a Liberty function into a Python expression over pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = or_expression()
            if take() != ")":
                raise ValueError(f"unbalanced function: {text}")
        elif token == "!":
            value = f"(~{primary()})"
        elif token in ("0", "1"):
            value = "0" if token == "0" else "MASK"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def and_expression():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor_expression():
        value = and_expression()
        while peek() == "^":
            take()
            value = f"({value} ^ {and_expression()})"
        return value

    def or_expression():
        value = xor_expression()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor_expression()})"
        return value

    expression = or_expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function: {text}")
    return expression


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.sequential = False
        self.pins = []


def read_liberty(paths):
    cells = {}
    bus_widths = {}
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        for match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text):
            bus_widths[match.group(1)] = int(match.group(2))
        cell = None
        pin = None
        pin_depth = 0
        depth = 0
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
            if match and depth == 1:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
            if match and cell is not None and pin is None:
                pin = {"name": match.group(2), "kind": match.group(1), "direction": None,
                       "function": None, "bus_type": None}
                pin_depth = depth
            if cell is not None and re.match(r"(ff|latch|clock_gating_integrated_cell|statetable)\b", stripped):
                cell.sequential = True
            if pin is not None:
                match = re.match(r"direction\s*:\s*(\w+)", stripped)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match:
                    pin["function"] = match.group(1)
                match = re.match(r"bus_type\s*:\s*\"?(\w+)\"?", stripped)
                if match:
                    pin["bus_type"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                cell.pins.append(pin)
                pin = None
            if cell is not None and depth <= 1:
                for cell_pin in cell.pins:
                    store_pin(cell, cell_pin, bus_widths)
                cell = None
    return cells


def store_pin(cell, pin, bus_widths):
    names = [pin["name"]]
    if pin["kind"] == "bus":
        width = bus_widths.get(pin["bus_type"])
        if width is None:
            raise ValueError(f"{cell.name}: bus {pin['name']} has an unknown type")
        cell.buses[pin["name"]] = width
        names = [f"{pin['name']}[{bit}]" for bit in range(width)]
    for name in names:
        if pin["direction"] == "input":
            cell.inputs.append(name)
        elif pin["direction"] == "output":
            function = pin["function"]
            if function is not None and pin["kind"] == "pin" and not cell.sequential:
                cell.outputs[name] = compile(parse_function(function), cell.name, "eval")
            else:
                cell.outputs[name] = None


# netlist reader

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bB][01xXzZ]+)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path, cells)

    def read(self, path, cells):
        with open(path) as stream:
            tokens = list(tokenize(stream.read()))
        position = 0
        ranges = {}

        def net_at(index):
            kind, value = tokens[index]
            if kind == "const":
                return value, index + 1
            if tokens[index + 1][1] == "[" and tokens[index + 2][0] == "number" and tokens[index + 3][1] == "]":
                return f"{value}[{tokens[index + 2][1]}]", index + 4
            return value, index + 1

        while position < len(tokens):
            kind, value = tokens[position]
            if value in ("module", "endmodule"):
                position += 1
                if value == "module":
                    while tokens[position][1] != ";":
                        position += 1
                    position += 1
                continue
            if value in ("input", "output", "wire", "inout"):
                direction = value
                position += 1
                width = None
                if tokens[position][1] == "[":
                    high, low = int(tokens[position + 1][1]), int(tokens[position + 3][1])
                    width = (high, low)
                    position += 5
                while tokens[position][1] != ";":
                    if tokens[position][0] == "name":
                        name = tokens[position][1]
                        bits = [name] if width is None else [
                            f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                        if direction == "input":
                            self.inputs.extend(bits)
                        elif direction == "output":
                            self.outputs.extend(bits)
                        elif direction == "inout":
                            raise ValueError(f"{path}: inout port {name} is not handled")
                        ranges[name] = width
                    position += 1
                position += 1
                continue
            if value == "assign":
                raise ValueError(f"{path}: assign statements are not handled")
            if kind == "name" and tokens[position + 1][0] == "name" and tokens[position + 2][1] == "(":
                master = value
                instance = Instance(tokens[position + 1][1], master)
                position += 3
                while tokens[position][1] != ")":
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    if tokens[position][1] != ".":
                        raise ValueError(f"{path}: {instance.name}: positional connections are not handled")
                    pin = tokens[position + 1][1]
                    position += 3
                    if tokens[position][1] == "{":
                        nets = []
                        position += 1
                        while tokens[position][1] != "}":
                            if tokens[position][1] == ",":
                                position += 1
                                continue
                            net, position = net_at(position)
                            nets.append(net)
                        position += 1
                        for offset, net in enumerate(nets):
                            instance.pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                    elif tokens[position][1] == ")":
                        pass
                    else:
                        net, position = net_at(position)
                        cell = cells.get(master)
                        if cell is not None and pin in cell.buses:
                            width = cell.buses[pin]
                            bounds = ranges.get(net)
                            if bounds is None or abs(bounds[0] - bounds[1]) + 1 != width:
                                raise ValueError(f"{path}: {instance.name}.{pin}: bus connection {net} not handled")
                            for bit in range(width):
                                instance.pins[f"{pin}[{bit}]"] = f"{net}[{min(bounds) + bit}]"
                        else:
                            instance.pins[pin] = net
                    if tokens[position][1] != ")":
                        raise ValueError(f"{path}: {instance.name}.{pin}: unexpected {tokens[position][1]}")
                    position += 1
                position += 2
                self.instances[instance.name] = instance
                continue
            raise ValueError(f"{path}: unexpected {value!r} at token {position}")

        for instance in self.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                if instance.pins:
                    raise ValueError(f"{path}: {instance.name}: no Liberty view of {instance.master}")
                continue
            for pin, net in instance.pins.items():
                if pin in cell.outputs:
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (instance.name, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((instance.name, pin))
                else:
                    raise ValueError(f"{path}: {instance.name}: {instance.master} has no pin {pin}")
        for port in self.outputs:
            self.loads[port].append((None, port))


# signatures

def source_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for index, count in enumerate(BLOCKS):
        words = [generator.getrandbits(WIDTH_PER_BLOCK) for _ in range(abs(count))]
        block = words[0]
        for word in words[1:]:
            block = block & word if count > 0 else block | word
        value |= block << (index * WIDTH_PER_BLOCK)
    return value


class Signatures:
    """Random simulation of the functional mode, with every register output and SRAM read
    port a free input keyed by its instance, so both netlists share their inputs."""

    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.held = held
        self.values = {}

    def of(self, net):
        value = self.values.get(net)
        if value is not None:
            return value
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            value, missing = self.evaluate(current)
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = value & MASK
            stack.pop()
        return self.values[net]

    def evaluate(self, net):
        if re.fullmatch(r"\d+'[bB][01]", net):
            return (MASK if net.endswith("1") else 0), []
        if net in self.held:
            return self.held[net], []
        driver = self.netlist.driver.get(net)
        if driver is None:
            if net in self.netlist.inputs:
                return source_value(f"port {net}"), []
            return 0, []
        name, pin = driver
        instance = self.netlist.instances[name]
        cell = self.cells[instance.master]
        function = cell.outputs[pin]
        if function is None:
            return source_value(f"{name} {pin}"), []
        inputs = {}
        missing = []
        for input_pin in cell.inputs:
            input_net = instance.pins.get(input_pin)
            if input_net is None:
                inputs[input_pin] = 0
            elif input_net in self.values:
                inputs[input_pin] = self.values[input_net]
            else:
                missing.append(input_net)
        if missing:
            return None, missing
        return eval(function, {"MASK": MASK}, {"v": inputs}), []


# patch

def is_register(cell):
    return cell.sequential and "D" in cell.inputs and "CLK" in cell.inputs


def functional_pins(netlist, cells):
    """Return the functional sinks: register data, clock gate enables, SRAM inputs and ports."""
    sinks = {}
    for instance in netlist.instances.values():
        cell = cells.get(instance.master)
        if cell is None or not cell.sequential and not cell.buses:
            continue
        for pin in cell.inputs:
            if pin in ("CLK", "clk", "SE", "SI") or pin not in instance.pins:
                continue
            sinks[(instance.name, pin)] = instance.pins[pin]
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            sinks[(None, port)] = port
    return sinks


def main():
    parser = argparse.ArgumentParser(
        description="Copy the changed cones of a resynthesized netlist onto the base netlist.")
    parser.add_argument("--base", required=True, help="netlist of the base revision that the patch edits")
    parser.add_argument("--eco", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--flops", choices=["scan", "plain"], default="scan",
                        help="new registers as scan flops, for a laid-out netlist, or as synthesized")
    parser.add_argument("--prefix", default="eco", help="prefix of new cell and net names")
    parser.add_argument("--spares", default="spare_*",
                        help="name pattern of the base's spare cells, which the new netlist lacks")
    parser.add_argument("--out", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True, help="text report to write")
    arguments = parser.parse_args()

    print("eco patch: reading Liberty")
    cells = read_liberty(arguments.lib)
    print(f"eco patch: reading {arguments.base} and {arguments.eco}")
    base = Netlist(arguments.base, cells)
    eco = Netlist(arguments.eco, cells)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0
    base_signatures = Signatures(base, cells, held)
    eco_signatures = Signatures(eco, cells, held)
    report = []

    # compare every functional sink
    base_sinks = functional_pins(base, cells)
    eco_sinks = functional_pins(eco, cells)
    targets = []
    for key, net in sorted(eco_sinks.items(), key=lambda item: (item[0][0] or "", item[0][1])):
        if key not in base_sinks:
            if key[0] is not None and key[0] in base.instances:
                raise SystemExit(f"eco patch: {key[0]}.{key[1]} is connected in the new netlist only")
            if key[0] is None:
                raise SystemExit(f"eco patch: port {key[1]} is new, which a patch cannot add")
            targets.append((key, "new"))
        elif eco_signatures.of(net) != base_signatures.of(base_sinks[key]):
            targets.append((key, "changed"))
    for key in base_sinks:
        if key in eco_sinks or key[0] is None or fnmatch.fnmatchcase(key[0], arguments.spares):
            continue
        if key[0] in eco.instances:
            raise SystemExit(f"eco patch: {key[0]}.{key[1]} is connected in the base netlist only")
        raise SystemExit(f"eco patch: {key[0]} is gone from the new netlist, which the patch does not handle")
    new_registers = sorted({key[0] for key, state in targets if state == "new"})
    for name in new_registers:
        if not is_register(cells[eco.instances[name].master]):
            raise SystemExit(f"eco patch: new instance {name} is not a register")
    print(f"eco patch: {len(new_registers)} new registers, "
          f"{sum(1 for _, state in targets if state == 'changed')} changed sinks")

    # index the base nets by signature
    # A constant signature is never matched, since a rare signal can read constant on random
    # patterns. Roots are preferred over buffered copies, and internal nets over port nets.
    by_signature = {}
    for net in set(base.driver) | set(base.inputs):
        if net.startswith("scan_"):
            continue
        value = base_signatures.of(net)
        if value in (0, MASK):
            continue
        driver = base.driver.get(net)
        master = base.instances[driver[0]].master if driver else ""
        if driver and cells[master].sequential and not is_register(cells[master]) and not cells[master].buses:
            continue
        rank = (bool(BUFFER_PATTERN.match(master)), net in base.inputs or net in base.outputs, net)
        if value not in by_signature or rank < by_signature[value][0]:
            by_signature[value] = (rank, net)

    # copy the cones
    new_cells = []
    new_nets = {}
    reuse = []
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{arguments.prefix}_{kind}_{counter[0]}"

    def resolve(net):
        if net in new_nets:
            return new_nets[net]
        value = eco_signatures.of(net)
        driver = eco.driver.get(net)
        if driver is not None and driver[0] in new_registers:
            new_nets[net] = new_name("net")
            return new_nets[net]
        if value in by_signature:
            found = by_signature[value][1]
            reuse.append((net, found, "equal"))
            new_nets[net] = found
            return found
        inverse = ~value & MASK
        if inverse in by_signature:
            found = by_signature[inverse][1]
            output = new_name("net")
            new_nets[net] = output
            name = new_name("cell")
            new_cells.append((name, "INVx1_ASAP7_75t_L", {"A": found, "Y": output}, f"inverse of {found}"))
            reuse.append((net, found, "inverted"))
            return output
        if driver is None:
            if re.fullmatch(r"\d+'[bB][01]", net):
                raise SystemExit(f"eco patch: constant {net} in a cone is not handled")
            raise SystemExit(f"eco patch: net {net} of the new netlist has no driver and no match")
        instance = eco.instances[driver[0]]
        cell = cells[instance.master]
        if cell.sequential or cell.buses:
            raise SystemExit(f"eco patch: {net} comes from {instance.name}, which the base netlist lacks")
        output = new_name("net")
        new_nets[net] = output
        connections = {}
        for pin in cell.outputs:
            if instance.pins.get(pin) == net:
                connections[pin] = output
        for pin in cell.inputs:
            if pin in instance.pins:
                connections[pin] = resolve(instance.pins[pin])
        name = new_name("cell")
        new_cells.append((name, instance.master, connections, f"copy of {instance.name}"))
        return output

    flops = []
    reconnections = []
    for key, state in targets:
        name, pin = key
        eco_net = eco_sinks[key]
        if eco_net in new_nets:
            patched = new_nets[eco_net]
        else:
            patched = resolve(eco_net)
        if state == "changed":
            if name is None:
                raise SystemExit(f"eco patch: output port {pin} changed, which the patch does not handle")
            reconnections.append((name, pin, patched, base_sinks[key]))
    for name in new_registers:
        instance = eco.instances[name]
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(S?L)$", instance.master)
        if not match:
            raise SystemExit(f"eco patch: {name} is a {instance.master}, which has no scan twin here")
        output_net = instance.pins.get("QN")
        output = new_nets.get(output_net) if output_net else None
        if output is None:
            output = new_name("net")
            if output_net:
                new_nets[output_net] = output

        # take the clock leaf of a base register on the same gated clock
        clock = instance.pins["CLK"]
        peers = [load for load, load_pin in eco.loads[clock]
                 if load_pin == "CLK" and load in base.instances and load not in new_registers]
        if not peers:
            raise SystemExit(f"eco patch: {name} shares its clock with no base register")
        peers.sort(key=lambda peer: (-len(common_prefix(peer, name)), peer))
        neighbour = peers[0]
        source = clock_source(eco, clock)
        if clock_source(base, base.instances[neighbour].pins["CLK"]) != source:
            raise SystemExit(f"eco patch: {neighbour} is not clocked from {source} in the base netlist")
        master = instance.master
        if arguments.flops == "scan":
            master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        flops.append((name, master,
                      resolve(instance.pins["D"]), output, neighbour))

    # sweep the gates left without loads
    removed = sweep(base, cells, reconnections, new_cells, flops)

    # write the patch
    with open(arguments.out, "w") as stream:
        stream.write(f"# ECO patch, written by flow/eco_patch.py from {arguments.eco}\n")
        stream.write(f"# onto {arguments.base}\n\n")
        stream.write("set eco_cells {\n")
        for name, master, connections, origin in new_cells:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            stream.write(f"  {{{name} {master} {{{pins}}}}}\n")
        stream.write("}\n\nset eco_flops {\n")
        for name, master, data, output, neighbour in flops:
            stream.write(f"  {{{{{name}}} {master} {{{data}}} {{{output}}} {{{neighbour}}}}}\n")
        stream.write("}\n\nset eco_reconnections {\n")
        for name, pin, net, old in reconnections:
            stream.write(f"  {{{{{name}}} {pin} {{{net}}}}}\n")
        stream.write("}\n\nset eco_removed {\n")
        for name in removed:
            stream.write(f"  {{{name}}}\n")
        stream.write("}\n")

    report.append(f"new netlist {arguments.eco}")
    report.append(f"base netlist {arguments.base}")
    report.append("")
    report.append("sinks that differ")
    for (name, pin), state in targets:
        report.append(f"  {state:8} {name or 'port'}/{pin}")
    report.append("")
    report.append(f"new registers {len(flops)}")
    for name, master, data, output, neighbour in flops:
        report.append(f"  {name} {master} D={data} QN={output} clocked beside {neighbour}")
    report.append(f"new gates {len(new_cells)}")
    for name, master, connections, origin in new_cells:
        pins = " ".join(f"{pin}={net}" for pin, net in sorted(connections.items()))
        report.append(f"  {name} {master} {pins} ({origin})")
    report.append(f"base nets taken into the patch {len(reuse)}")
    for net, found, how in reuse:
        report.append(f"  {found} ({how}, for {net})")
    report.append(f"reconnected pins {len(reconnections)}")
    for name, pin, net, old in reconnections:
        report.append(f"  {name}/{pin}: {old} -> {net}")
    report.append(f"removed cells {len(removed)}")
    for name in removed:
        report.append(f"  {name} {base.instances[name].master}")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print(f"eco patch: {len(flops)} registers, {len(new_cells)} gates, "
          f"{len(reconnections)} pins reconnected, {len(removed)} cells removed")
    print(f"eco patch: wrote {arguments.out}")


def clock_source(netlist, net):
    """Return the clock gate or port that a clock net comes from, through buffers."""
    while net in netlist.driver:
        name, pin = netlist.driver[net]
        instance = netlist.instances[name]
        if not re.match(r"^(BUF|CKBUF)", instance.master):
            return name
        net = instance.pins["A"]
    return net


def common_prefix(first, second):
    length = 0
    while length < min(len(first), len(second)) and first[length] == second[length]:
        length += 1
    return first[:length]


def sweep(base, cells, reconnections, new_cells, flops):
    """Return the base cells that drive nothing once the patch is in."""
    loads = defaultdict(set)
    for net, net_loads in base.loads.items():
        loads[net] = set(net_loads)
    for name, pin, net, old in reconnections:
        loads[old].discard((name, pin))
    used = set()
    for name, master, connections, origin in new_cells:
        used.update(connections.values())
    for name, master, data, output, neighbour in flops:
        used.add(data)
    removed = set()
    pending = [old for name, pin, net, old in reconnections]
    while pending:
        net = pending.pop()
        if loads[net] or net in used or net in base.outputs or net not in base.driver:
            continue
        name, pin = base.driver[net]
        instance = base.instances[name]
        cell = cells[instance.master]
        if name in removed or cell.sequential or cell.buses or instance.master.startswith("TIE"):
            continue
        outputs = [output for output_pin, output in instance.pins.items() if output_pin in cell.outputs]
        if any(loads[output] or output in used or output in base.outputs for output in outputs):
            continue
        removed.add(name)
        for input_pin, input_net in instance.pins.items():
            if input_pin in cell.inputs:
                loads[input_net].discard((name, input_pin))
                pending.append(input_net)
    return sorted(removed)


if __name__ == "__main__":
    main()
