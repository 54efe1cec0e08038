# Spare register names to reference names

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import read_liberty

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
SPARE_FLOP = re.compile(r"^spare_\w+_flop_\d+$")
BUFFER = re.compile(r"^(BUF|HB)")
LOGIC_SWAP = {"NAND": "NOR", "NOR": "NAND"}
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bB][01xXzZ]+")


class NameMapError(Exception):
    pass


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name.strip()


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


class Instance:
    """One cell statement of the netlist, with the text span of every pin connection."""

    def __init__(self, index, master, name, text, master_span, name_span, pins):
        self.index = index
        self.master = master
        self.master_span = master_span
        self.name = name
        self.text = text
        self.name_span = name_span
        self.pins = pins

    def nets(self, pin):
        return [plain(token) for token in NET.findall(self.pins[pin][0])]


def connections(text, start):
    """Return each pin of an instance body with its expression and the span of it."""
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text[start:]):
        begin = start + match.end()
        if any(begin > low and begin <= high for low, high in (span for _, span in pins.values())):
            continue
        depth = 1
        position = begin
        while depth:
            if position >= len(text):
                raise NameMapError(f"unbalanced pin {match.group(1)} in {text[:80]!r}")
            character = text[position]
            if character == "\\":
                while position < len(text) and not text[position].isspace():
                    position += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            position += 1
        pins[match.group(1)] = (text[begin:position - 1], (begin, position - 1))
    return pins


def read_netlist(path):
    with open(path) as stream:
        statements = [part + ";" for part in stream.read().split(";")]
    statements[-1] = statements[-1][:-1]
    instances = {}
    header = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.S)
    for index, text in enumerate(statements):
        match = header.match(text)
        if not match or match.group(1) in KEYWORDS:
            continue
        name = plain(match.group(2))
        if name in instances:
            raise NameMapError(f"{path}: instance {name} is there twice")
        instances[name] = Instance(index, match.group(1), name, text, match.span(1), match.span(2),
                                   connections(text, match.end()))
    return statements, instances


def main():
    parser = argparse.ArgumentParser(
        description="Copy an ECO netlist with its used spare registers under their reference names.")
    parser.add_argument("--netlist", required=True, help="netlist that keeps the spare names")
    parser.add_argument("--map", required=True, help="lines SPARE_INSTANCE REFERENCE_REGISTER_NAME")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    parser.add_argument("--bad-decode", metavar="REGISTER",
                        help="also swap NAND and NOR in the gate that drives this register's D pin")
    parser.add_argument("--out", required=True, help="netlist copy to write")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except NameMapError as error:
        print(f"name map: FAIL {error}")
        return 1
    return 0


def run(arguments):
    print("name map: reading Liberty")
    cells = read_liberty(arguments.lib)

    # read the map
    names = {}
    with open(arguments.map) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2:
                raise NameMapError(f"{arguments.map}:{number}: expected SPARE_INSTANCE REFERENCE_REGISTER_NAME")
            spare, reference = plain(fields[0]), plain(fields[1])
            if spare in names or reference in names.values():
                raise NameMapError(f"{arguments.map}:{number}: {spare} or {reference} is mapped twice")
            names[spare] = reference
    print(f"name map: {len(names)} spare registers in {arguments.map}")

    # read the netlist and its loads
    print(f"name map: reading {arguments.netlist}")
    statements, instances = read_netlist(arguments.netlist)
    driver = {}
    loads = defaultdict(list)
    for instance in instances.values():
        cell = cells.get(instance.master)
        if cell is None:
            if instance.pins:
                raise NameMapError(f"{instance.name}: no Liberty view of {instance.master}")
            continue
        for pin in instance.pins:
            for net in instance.nets(pin):
                if pin in cell.outputs:
                    driver[net] = (instance.name, pin)
                else:
                    loads[net].append((instance.name, pin))

    def outputs_of(instance):
        return [net for pin in instance.pins if pin in cells[instance.master].outputs for net in instance.nets(pin)]

    def dead(name):
        return all(not loads[net] for net in outputs_of(instances[name]))

    # check the used spare registers
    for spare, reference in names.items():
        instance = instances.get(spare)
        if instance is None:
            raise NameMapError(f"spare register {spare} is not in the netlist")
        cell = cells[instance.master]
        if not cell.sequential or "D" not in instance.pins or "QN" not in instance.pins:
            raise NameMapError(f"{spare} is a {instance.master}, not a register with D and QN")
        if reference in instances:
            raise NameMapError(f"{reference} is in the netlist already")

    # Return 1 if a net reaches only scan inputs, through buffers and hold cells, or spare gates
    # with open outputs
    def scan_only(net, seen=()):
        for load, pin in loads[net]:
            instance = instances[load]
            if pin == "SI" or (load.startswith("spare_") and dead(load)):
                continue
            if BUFFER.match(instance.master) and net not in seen:
                if all(scan_only(output, seen + (net,)) for output in outputs_of(instance)):
                    continue
            return False
        return True

    # take out the unused spare registers
    # Their outputs reach only scan inputs, directly or through the hold cells of a scan link, or
    # spare gates with open outputs. Each load that a removed register drove takes that
    # register's own scan input, as if the chain skipped it, so no net is left without a driver.
    unused = sorted(name for name in instances if SPARE_FLOP.match(name) and name not in names)
    removed = set(unused)
    bypass = {}
    for name in unused:
        instance = instances[name]
        if "SI" not in instance.pins or "QN" not in instance.pins:
            raise NameMapError(f"unused spare register {name} has no SI or QN pin")
        for net in instance.nets("QN"):
            if not scan_only(net):
                load, pin = next((load, pin) for load, pin in loads[net] if pin != "SI")
                raise NameMapError(f"unused spare register {name} drives {load}/{pin}, which is not a scan input")
            bypass[net] = instance.nets("SI")[0] if instance.nets("SI") else None

    def skip(net):
        seen = set()
        while net in bypass:
            if net in seen or bypass[net] is None:
                raise NameMapError(f"the scan chain through {net} has no source outside the unused spare registers")
            seen.add(net)
            net = bypass[net]
        return net

    edits = defaultdict(list)
    for net in bypass:
        source = skip(net)
        for load, pin in loads[net]:
            if load in removed:
                continue
            edits[load].append((instances[load].pins[pin][1], verilog_name(source)))
            print(f"name map: {load}/{pin} takes {source} in place of {net}")

    # rename the used spare registers
    for spare, reference in sorted(names.items()):
        edits[spare].append((instances[spare].name_span, verilog_name(reference)))
        print(f"name map: {spare} -> {reference}")

    # swap the decode's last gate for the refutation
    if arguments.bad_decode:
        register = plain(arguments.bad_decode)
        spare_names = {reference: spare for spare, reference in names.items()}
        instance = instances.get(spare_names.get(register, register))
        if instance is None or "D" not in instance.pins:
            raise NameMapError(f"register {register} is not in the netlist")
        net = instance.nets("D")[0]
        while True:
            if net not in driver:
                raise NameMapError(f"{net} at the D pin of {register} has no driver")
            gate = instances[driver[net][0]]
            if not BUFFER.match(gate.master):
                break
            net = gate.nets("A")[0]
        match = re.match(r"^(NAND|NOR)(.*)$", gate.master)
        if not match or LOGIC_SWAP[match.group(1)] + match.group(2) not in cells:
            raise NameMapError(f"{gate.name} at the D pin of {register} is a {gate.master}, not a NAND or NOR")
        master = LOGIC_SWAP[match.group(1)] + match.group(2)
        edits[gate.name].append((gate.master_span, master))
        print(f"name map: bad decode: {gate.name} {gate.master} -> {master}, driving D of {register}")

    # write the copy
    for name, spans in edits.items():
        instance = instances[name]
        text = instance.text
        for (begin, end), value in sorted(spans, reverse=True):
            text = text[:begin] + value + text[end:]
        statements[instance.index] = text
    for name in removed:
        statements[instances[name].index] = ""
        print(f"name map: removed unused spare register {name}")
    with open(arguments.out, "w") as stream:
        stream.write("".join(statements))
    print(f"name map: wrote {arguments.out}: {len(names)} registers renamed, "
          f"{len(removed)} unused spare registers removed")


if __name__ == "__main__":
    sys.exit(main())
