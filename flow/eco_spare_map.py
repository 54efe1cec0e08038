# ECO patch on spare cells

import argparse
import os
import random
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import read_liberty

ROLES = ("inv", "nand2", "nor2", "nand4", "nor4", "ao22", "buf")
EXHAUSTIVE_LEAVES = 20
RANDOM_VECTORS = 4096


class MapError(Exception):
    pass


# tcl data

def tcl_list(text):
    items = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return items
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            else:
                raise MapError(f"unbalanced braces in {text[position:position + 60]!r}")
            items.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            items.append(text[position:end])
            position = end


def tcl_variables(path):
    """Return the variables set at the top level of a Tcl file, as their raw text."""
    with open(path) as stream:
        text = stream.read()
    variables = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] == "{":
            value = tcl_list(text[start:])[0]
        else:
            value = re.match(r"\S+", text[start:]).group(0)
        variables[match.group(1)] = value
    return variables


def brace(text):
    return "{" + text + "}"


# patch and spare mix

class Patch:
    def __init__(self, path):
        variables = tcl_variables(path)
        for name in ("eco_cells", "eco_flops", "eco_reconnections", "eco_removed"):
            if name not in variables:
                raise MapError(f"{path}: no {name}")
        self.path = path
        self.cells = {}
        for item in tcl_list(variables["eco_cells"]):
            name, master, pins = tcl_list(item)
            pins = tcl_list(pins)
            self.cells[name] = (master, dict(zip(pins[0::2], pins[1::2])))
        self.flops = [tuple(tcl_list(item)) for item in tcl_list(variables["eco_flops"])]
        for flop in self.flops:
            if len(flop) != 5:
                raise MapError(f"{path}: register entry {flop} is not NAME MASTER D QN NEIGHBOUR")
        self.reconnections = [tuple(tcl_list(item)) for item in tcl_list(variables["eco_reconnections"])]
        for reconnection in self.reconnections:
            if len(reconnection) != 3:
                raise MapError(f"{path}: reconnection {reconnection} is not INST PIN NET")
        self.removed = tcl_list(variables["eco_removed"])
        self.drivers = {}

    def connect(self, cells):
        for name, (master, pins) in self.cells.items():
            if master not in cells:
                raise MapError(f"patch gate {name}: no Liberty view of {master}")
            cell = cells[master]
            if cell.sequential or any(cell.outputs[pin] is None for pin in pins if pin in cell.outputs):
                raise MapError(f"patch gate {name} is a {master}, which has no combinational function")
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.drivers[net] = (name, pin)

    def outputs(self):
        """Return the nets that the patch hands to registers and reconnected pins, with their sinks."""
        sinks = []
        for name, master, data, output, neighbour in self.flops:
            sinks.append((data, f"D of new register {name}", neighbour))
        for name, pin, net in self.reconnections:
            sinks.append((net, f"{pin} of {name}", name))
        return sinks


class SpareMix:
    def __init__(self, path, cells):
        variables = tcl_variables(path)
        if "spare_gates" not in variables or "spare_flop" not in variables:
            raise MapError(f"{path}: no spare_gates or spare_flop")
        entries = tcl_list(variables["spare_gates"])
        self.masters = dict(zip(entries[0::3], entries[1::3]))
        self.flop = variables["spare_flop"]
        for role in ("inv", "nand4", "nor4", "ao22"):
            if role not in self.masters:
                raise MapError(f"{path}: the spare mix has no {role}")
        for role, master in list(self.masters.items()):
            if role not in ROLES:
                del self.masters[role]
            elif master not in cells:
                raise MapError(f"spare master {master} has no Liberty view")
        self.inputs = {role: cells[master].inputs for role, master in self.masters.items()}


# expressions

class Node:
    """Leaf net, constant one, or AND of signals; a signal is a node with an inversion flag."""

    def __init__(self, kind, value, serial):
        self.kind = kind
        self.value = value
        self.serial = serial


class Builder:
    def __init__(self):
        self.nodes = {}
        self.one = self.node("one", None)

    def node(self, kind, value):
        key = (kind, value)
        if key not in self.nodes:
            self.nodes[key] = Node(kind, value, len(self.nodes))
        return self.nodes[key]

    def leaf(self, net):
        return (self.node("leaf", net), False)

    def conjunction(self, signals):
        children = []
        for node, inverted in signals:
            if node.kind == "and" and not inverted:
                children.extend(node.value)
            elif node.kind == "one":
                if inverted:
                    return (self.one, True)
            else:
                children.append((node, inverted))
        unique = []
        for child in children:
            if (child[0], not child[1]) in unique:
                return (self.one, True)
            if child not in unique:
                unique.append(child)
        if not unique:
            return (self.one, False)
        if len(unique) == 1:
            return unique[0]

        # factor the terms that every product of a sum shares: ab + ac = a(b + c)
        if all(node.kind == "and" and inverted for node, inverted in unique):
            common = [term for term in unique[0][0].value
                      if all(term in node.value for node, _ in unique[1:])]
            if common:
                rests = [[term for term in node.value if term not in common] for node, _ in unique]
                if any(not rest for rest in rests):
                    return invert(self.conjunction(common))
                either = invert(self.conjunction([invert(self.conjunction(rest)) for rest in rests]))
                return invert(self.conjunction(common + [either]))
        unique.sort(key=lambda child: (child[0].serial, child[1]))
        return (self.node("and", tuple(unique)), False)


def invert(signal):
    return (signal[0], not signal[1])


class Symbol:
    """Operand of a Liberty function, evaluated into signals through the operators it uses."""

    def __init__(self, builder, signal):
        self.builder = builder
        self.signal = signal

    def wrap(self, other):
        if isinstance(other, Symbol):
            return other
        return Symbol(self.builder, (self.builder.one, other == 0))

    def __invert__(self):
        return Symbol(self.builder, (self.signal[0], not self.signal[1]))

    def __and__(self, other):
        return Symbol(self.builder, self.builder.conjunction([self.signal, self.wrap(other).signal]))

    def __or__(self, other):
        return ~(~self & ~self.wrap(other))

    def __xor__(self, other):
        other = self.wrap(other)
        return (self & ~other) | (~self & other)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def patch_expression(patch, cells, builder, net, leaves, known, stack=()):
    if net in known:
        return known[net]
    if net not in patch.drivers:
        leaves.add(net)
        return Symbol(builder, builder.leaf(net))
    if net in stack:
        raise MapError(f"patch loop through {net}")
    name, pin = patch.drivers[net]
    master, pins = patch.cells[name]
    values = {}
    for input_pin in cells[master].inputs:
        if input_pin not in pins:
            raise MapError(f"patch gate {name} leaves input {input_pin} open")
        values[input_pin] = patch_expression(patch, cells, builder, pins[input_pin], leaves, known, stack + (net,))
    known[net] = eval(cells[master].outputs[pin], {"MASK": Symbol(builder, (builder.one, False))}, {"v": values})
    return known[net]


# mapping

class Plan:
    """A way to make a signal: gate count, levels and the step that emits it."""

    def __init__(self, count, depth, build):
        self.count = count
        self.depth = depth
        self.build = build
        self.net = None

    def make(self, emitter):
        if self.net is None:
            self.net = self.build(emitter)
        return self.net


def key(plan):
    return (plan.count, plan.depth)


class Emitter:
    def __init__(self, mix, prefix):
        self.mix = mix
        self.prefix = prefix
        self.gates = []
        self.inverters = {}

    def gate(self, role, connections):
        index = len(self.gates) + 1
        output = f"eco_net_spare_{index}"
        pins = dict(connections)
        pins["Y"] = output
        self.gates.append([f"{self.prefix}_{index}", role, pins])
        return output

    def logic(self, role, nets):
        if role not in self.mix.masters:
            role = role.replace("2", "4")
        pad = "@high" if role.startswith("nand") else "@low"
        pins = self.mix.inputs[role]
        return self.gate(role, {pin: nets[index] if index < len(nets) else pad for index, pin in enumerate(pins)})

    def inverter(self, net):
        if net not in self.inverters:
            self.inverters[net] = self.logic("inv", [net])
        return self.inverters[net]


class Mapper:
    def __init__(self, mix, builder):
        self.mix = mix
        self.builder = builder
        self.plans = {}

    def invert(self, plan):
        return Plan(plan.count + 1, plan.depth + 1, lambda emitter: emitter.inverter(plan.make(emitter)))

    def operand(self, signal, positive):
        node, inverted = signal
        return self.realize(node, positive != inverted)

    def realize(self, node, positive):
        """Return the best plan for the node (positive) or its complement."""
        memo = (id(node), positive)
        if memo in self.plans:
            return self.plans[memo]
        if node.kind == "one":
            tie = "@high" if positive else "@low"
            plan = Plan(0, 0, lambda emitter: tie)
        elif node.kind == "leaf":
            if positive:
                plan = Plan(0, 0, lambda emitter: node.value)
            else:
                plan = self.invert(self.realize(node, True))
        else:
            direct = {polarity: self.direct(node.value, polarity) for polarity in (True, False)}
            plan = min(direct[positive], self.invert(direct[not positive]), key=key)
        self.plans[memo] = plan
        return plan

    def direct(self, signals, positive):
        """Best plan for the AND of the signals, or its complement, with no inverter at the output."""
        candidates = []

        # nand and nor trees over every polarity choice of the inner terms
        options = []
        for signal in signals:
            high, low = self.operand(signal, True), self.operand(signal, False)
            if high.count < low.count:
                options.append([(True, high)])
            elif low.count < high.count:
                options.append([(False, low)])
            else:
                options.append([(True, high), (False, low)])
        flexible = sum(1 for option in options if len(option) > 1)
        if flexible > 3:
            options = [[min(option, key=lambda item: item[1].depth)] for option in options]
        for items in product(options):
            plan = self.tree(list(items), positive)
            if plan is not None:
                candidates.append(plan)

        # AO22 as a two-input AND or OR, or as an AND-OR of two pairs
        if len(signals) == 2:
            first, second = signals
            if positive:
                candidates.append(self.ao22([self.operand(first, True), self.operand(second, True)], []))
            else:
                candidates.append(self.ao22([self.operand(first, False)], [self.operand(second, False)]))
                candidates.append(self.ao22(self.pair(first), self.pair(second)))

        # AO22 as (a + b) & rest, with the rest on both pairs
        if positive:
            for index, signal in enumerate(signals):
                node, inverted = signal
                if node.kind != "and" or not inverted or len(node.value) != 2:
                    continue
                rest = [other for position, other in enumerate(signals) if position != index]
                if len(rest) == 1:
                    remainder = self.operand(rest[0], True)
                else:
                    remainder = self.realize(self.builder.conjunction(rest)[0], True)
                left, right = (self.operand(term, False) for term in node.value)
                candidates.append(self.ao22_shared(left, right, remainder))
        return min(candidates, key=key)

    def pair(self, signal):
        """Return the plans of the two AND terms of a complemented signal, or of the complement."""
        node, inverted = signal
        if node.kind == "and" and inverted and len(node.value) == 2:
            return [self.operand(term, True) for term in node.value]
        return [self.operand(signal, False)]

    def ao22(self, first, second):
        plans = first + second

        def build(emitter):
            nets = [plan.make(emitter) for plan in plans]
            a = nets[:len(first)]
            b = nets[len(first):]
            a = a + ["@high"] * (2 - len(a)) if a else ["@low", "@low"]
            b = b + ["@high"] * (2 - len(b)) if b else ["@low", "@low"]
            pins = self.mix.inputs["ao22"]
            return emitter.gate("ao22", dict(zip(pins, a + b)))
        return Plan(sum(plan.count for plan in plans) + 1, max(plan.depth for plan in plans) + 1, build)

    def ao22_shared(self, left, right, remainder):
        plans = [left, right, remainder]

        def build(emitter):
            a, b, shared = (plan.make(emitter) for plan in plans)
            pins = self.mix.inputs["ao22"]
            return emitter.gate("ao22", dict(zip(pins, [a, shared, b, shared])))
        return Plan(sum(plan.count for plan in plans) + 1, max(plan.depth for plan in plans) + 1, build)

    def group(self, items, polarity):
        """NAND of operands (polarity True) or NOR of complements (False); one term is an inverter."""
        plans = [plan for _, plan in items]
        if len(plans) == 1:
            role = "inv"
        elif polarity:
            role = "nand2" if len(plans) == 2 else "nand4"
        else:
            role = "nor2" if len(plans) == 2 else "nor4"
        return (not polarity, Plan(sum(plan.count for plan in plans) + 1, max(plan.depth for plan in plans) + 1,
                                   lambda emitter: emitter.logic(role, [plan.make(emitter) for plan in plans])))

    def tree(self, items, positive):
        """Search the level by level groupings of the terms into NAND and NOR gates."""
        best = [None]
        seen = set()

        def consider(plan):
            if best[0] is None or key(plan) < key(best[0]):
                best[0] = plan

        def step(items, rounds):
            if best[0] is not None and sum(plan.count for _, plan in items) + (len(items) > 1) > best[0].count:
                return
            state = (tuple(sorted((polarity, plan.count, plan.depth) for polarity, plan in items)), rounds)
            if state in seen:
                return
            seen.add(state)
            if len(items) == 1:
                polarity, plan = items[0]
                consider(plan if polarity == positive else self.invert(plan))
                return
            if rounds == 0:
                return
            for polarity in (True, False):
                members = [item for item in items if item[0] == polarity]
                others = [item for item in items if item[0] != polarity]
                if not members:
                    continue
                if not others and len(members) <= 4:
                    output, plan = self.group(members, polarity)
                    consider(plan if output == positive else self.invert(plan))
                    continue
                for groups, carried in groupings(members):
                    step(others + carried + [self.group(group, polarity) for group in groups], rounds - 1)

        step(items, 8)
        return best[0]


def product(options):
    if not options:
        yield ()
        return
    for head in options[0]:
        for tail in product(options[1:]):
            yield (head,) + tail


def groupings(members):
    """Group every term in fours as evenly as possible, or carry the deepest remainder a level."""
    ordered = sorted(members, key=lambda item: (-item[1].depth, item[1].count))
    count = len(ordered)
    gates = -(-count // 4)
    sizes = [count // gates + (1 if index < count % gates else 0) for index in range(gates)]
    groups = []
    start = 0
    for size in sizes:
        groups.append(ordered[start:start + size])
        start += size
    yield groups, []
    remainder = count % 4
    if count > 4 and remainder:
        rest = ordered[remainder:]
        yield [rest[index:index + 4] for index in range(0, len(rest), 4)], ordered[:remainder]


# proof

class Circuit:
    """Gates by output net, each with its Liberty function."""

    def __init__(self, gates, cells, what):
        self.what = what
        self.cells = cells
        self.driver = {}
        for name, master, pins in gates:
            cell = cells[master]
            for pin, net in pins.items():
                if pin in cell.outputs:
                    if net in self.driver:
                        raise MapError(f"{what}: net {net} has two drivers")
                    self.driver[net] = (name, master, pins, pin)

    def leaves(self, net, found, stack=()):
        if net in ("@low", "@high"):
            return found
        if net not in self.driver:
            found.add(net)
            return found
        if net in stack:
            raise MapError(f"{self.what}: loop through {net}")
        name, master, pins, pin = self.driver[net]
        for input_pin in self.cells[master].inputs:
            if input_pin not in pins:
                raise MapError(f"{self.what}: {name} leaves input {input_pin} open")
            self.leaves(pins[input_pin], found, stack + (net,))
        return found

    def value(self, net, values, mask):
        if net == "@low":
            return 0
        if net == "@high":
            return mask
        if net in values:
            return values[net]
        name, master, pins, pin = self.driver[net]
        cell = self.cells[master]
        inputs = {input_pin: self.value(pins[input_pin], values, mask) for input_pin in cell.inputs}
        values[net] = eval(cell.outputs[pin], {"MASK": mask}, {"v": inputs}) & mask
        return values[net]


def patterns(leaves):
    """Return one bit-parallel pattern per leaf, with the number of vectors and how they were made."""
    count = len(leaves)
    if count <= EXHAUSTIVE_LEAVES:
        width = 1 << count
        values = {}
        for index, leaf in enumerate(leaves):
            run = 1 << index
            pattern = ((1 << run) - 1) << run
            length = 2 * run
            while length < width:
                pattern |= pattern << length
                length *= 2
            values[leaf] = pattern & ((1 << width) - 1)
        return values, width, "exhaustive"

    # corner vectors first: all zeros, all ones, one-hot and one-cold
    generator = random.Random(count)
    width = 2 + 2 * count + RANDOM_VECTORS
    values = {}
    for index, leaf in enumerate(leaves):
        pattern = 0b10 | (1 << (2 + index)) | (((1 << count) - 1) & ~(1 << index)) << (2 + count)
        pattern |= generator.getrandbits(RANDOM_VECTORS) << (2 + 2 * count)
        values[leaf] = pattern
    return values, width, "corners and random"


def prove(patch, spare, cells, mix, log):
    """Check the spare patch against the patch, pin for pin and function for function."""
    for name, role, pins in spare["gates"]:
        if role not in mix.masters:
            raise MapError(f"spare gate {name} has role {role}, which the spare mix lacks")
        expected = set(mix.inputs[role]) | {"Y"}
        if set(pins) != expected:
            raise MapError(f"spare gate {name} ({role}) has pins {sorted(pins)}, not {sorted(expected)}")
    reference = Circuit([(name, master, pins) for name, (master, pins) in patch.cells.items()], cells, "patch")
    mapped = Circuit([(name, mix.masters[role], pins) for name, role, pins in spare["gates"]], cells, "spare patch")

    # registers, reconnections and cells left
    pairs = []
    patch_flops = {flop[0]: flop for flop in patch.flops}
    spare_flops = {flop[0]: flop for flop in spare["flops"]}
    if set(patch_flops) != set(spare_flops):
        raise MapError(f"registers differ: patch {sorted(patch_flops)}, spare patch {sorted(spare_flops)}")
    spare_master = cells[mix.flop]
    for name, master, data, output, neighbour in patch.flops:
        patch_master = cells.get(master)
        if patch_master is None or "D" not in patch_master.inputs or list(patch_master.outputs) != ["QN"] \
                or list(spare_master.outputs) != ["QN"]:
            raise MapError(f"register {name}: {master} and the spare {mix.flop} differ in D or QN")
        if len(spare_flops[name]) != 4:
            raise MapError(f"register {name}: spare entry is not REFERENCE_NAME D_NET QN_NET NEIGHBOUR")
        _, spare_data, spare_output, spare_neighbour = spare_flops[name]
        if (spare_output, spare_neighbour) != (output, neighbour):
            raise MapError(f"register {name}: QN or neighbour differ from the patch")
        pairs.append((f"D of {name}", data, spare_data))
    patch_pins = {(name, pin): net for name, pin, net in patch.reconnections}
    spare_pins = {(name, pin): net for name, pin, net in spare["reconnections"]}
    if set(patch_pins) != set(spare_pins):
        raise MapError("reconnected pins differ from the patch")
    for (name, pin), net in patch_pins.items():
        pairs.append((f"{pin} of {name}", net, spare_pins[(name, pin)]))
    if sorted(spare["left"]) != sorted(patch.removed):
        raise MapError("cells left in place differ from the patch's removed cells")

    # every spare gate must drive something
    used = {net for _, _, pins in spare["gates"] for pin, net in pins.items() if pin != "Y"}
    used |= {spare_net for _, _, spare_net in pairs}
    driven = {flop[3] for flop in patch.flops} | {"@low", "@high"}
    for sink, patch_net, spare_net in pairs:
        driven |= reference.leaves(patch_net, set())
    for name, role, pins in spare["gates"]:
        if pins["Y"] not in used:
            raise MapError(f"spare gate {name} drives nothing")
        if pins["Y"] in driven:
            raise MapError(f"spare gate {name} drives {pins['Y']}, which has a driver already")

    # function of every sink
    for sink, patch_net, spare_net in pairs:
        leaves = sorted(reference.leaves(patch_net, set()))
        extra = mapped.leaves(spare_net, set()) - set(leaves)
        if extra:
            raise MapError(f"{sink}: the spare patch reads {sorted(extra)}, outside the patch cone")
        for net in mapped.leaves(spare_net, set()):
            if net in reference.driver:
                raise MapError(f"{sink}: the spare patch reads {net}, which only the patch drives")
        values, width, how = patterns(leaves)
        mask = (1 << width) - 1
        expected = reference.value(patch_net, dict(values), mask)
        actual = mapped.value(spare_net, dict(values), mask)
        if expected != actual:
            bit = ((expected ^ actual) & -(expected ^ actual)).bit_length() - 1
            vector = " ".join(f"{leaf}={(values[leaf] >> bit) & 1}" for leaf in leaves)
            raise MapError(f"{sink}: the spare patch gives {(actual >> bit) & 1} where the patch gives "
                           f"{(expected >> bit) & 1}, for {vector}")
        log(f"  equal     {sink}: {patch_net} = {spare_net} over {len(leaves)} leaves, {width} vectors ({how})")


# output

def read_spare(path):
    variables = tcl_variables(path)
    for name in ("spare_patch_gates", "spare_patch_flops", "spare_patch_reconnections", "spare_patch_left"):
        if name not in variables:
            raise MapError(f"{path}: no {name}")
    gates = []
    for item in tcl_list(variables["spare_patch_gates"]):
        fields = tcl_list(item)
        if len(fields) != 3 or len(tcl_list(fields[2])) % 2:
            raise MapError(f"{path}: gate entry {item} is not ID ROLE {{PIN NET ...}}")
        name, role, pins = fields
        pins = tcl_list(pins)
        gates.append((name, role, dict(zip(pins[0::2], pins[1::2]))))
    return {"gates": gates,
            "flops": [tuple(tcl_list(item)) for item in tcl_list(variables["spare_patch_flops"])],
            "reconnections": [tuple(tcl_list(item)) for item in tcl_list(variables["spare_patch_reconnections"])],
            "left": tcl_list(variables["spare_patch_left"])}


def spare_map(patch, cells, mix, prefix, log):
    builder = Builder()
    mapper = Mapper(mix, builder)
    emitter = Emitter(mix, prefix)

    # collapse and map every patch output
    results = {}
    for net, sink, near in patch.outputs():
        if net in results:
            continue
        leaves = set()
        node, inverted = patch_expression(patch, cells, builder, net, leaves, {}).signal
        plan = mapper.realize(node, not inverted)
        results[net] = plan.make(emitter)
        log(f"  mapped    {net} ({sink}): {len(leaves)} leaves, {plan.count} gates, depth {plan.depth}")

    # give each output gate the patch's net name
    rename = {}
    for net, mapped in results.items():
        if mapped.startswith("eco_net_spare_") and mapped not in rename:
            rename[mapped] = net
    gates = [(name, role, {pin: rename.get(value, value) for pin, value in pins.items()})
             for name, role, pins in emitter.gates]
    outputs = {net: rename.get(mapped, mapped) for net, mapped in results.items()}
    return {"gates": gates,
            "flops": [(name, outputs[data], output, neighbour)
                      for name, master, data, output, neighbour in patch.flops],
            "reconnections": [(name, pin, outputs[net]) for name, pin, net in patch.reconnections],
            "left": list(patch.removed)}


def cone(net, drivers, found):
    """Return the gates behind a net, by name."""
    if net in drivers:
        name, inputs = drivers[net]
        if name not in found:
            found.add(name)
            for input_net in inputs:
                cone(input_net, drivers, found)
    return found


def depth(net, drivers):
    if net not in drivers:
        return 0
    return 1 + max(depth(input_net, drivers) for input_net in drivers[net][1])


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def summary(patch, spare, cells):
    """Return per patch output: sink, place, patch gates, spare gates, depth and roles."""
    spare_drivers = {pins["Y"]: (name, [net for pin, net in pins.items() if pin != "Y"])
                     for name, role, pins in spare["gates"]}
    patch_drivers = {}
    for net, (name, pin) in patch.drivers.items():
        master, pins = patch.cells[name]
        patch_drivers[net] = (name, [pins[input_pin] for input_pin in cells[master].inputs])
    roles = {name: role for name, role, pins in spare["gates"]}
    mapped = {name: data for name, data, output, neighbour in spare["flops"]}
    mapped.update({(name, pin): net for name, pin, net in spare["reconnections"]})
    rows = []
    for name, master, data, output, neighbour in patch.flops:
        rows.append((data, mapped[name], f"D of new register {name}", neighbour))
    for name, pin, net in patch.reconnections:
        rows.append((net, mapped[(name, pin)], f"{pin} of {name}", name))
    table = []
    for net, spare_net, sink, near in rows:
        patch_cone = sorted(cone(net, patch_drivers, set()), key=natural)
        spare_cone = sorted(cone(spare_net, spare_drivers, set()), key=natural)
        table.append({"net": net, "sink": sink, "near": near, "spare_net": spare_net,
                      "patch": [(name, patch.cells[name][0]) for name in patch_cone],
                      "spare": [(name, roles[name]) for name in spare_cone],
                      "depth": depth(spare_net, spare_drivers),
                      "roles": Counter(roles[name] for name in spare_cone)})
    return table


def role_text(counts):
    return " ".join(f"{role} {counts[role]}" for role in ROLES if counts[role]) or "none"


def write_spare(path, patch_path, spares_path, spare, table):
    lines = [f"# Spare cell patch, written by flow/eco_spare_map.py from {patch_path}",
             f"# Roles are the spare masters of {spares_path}. @low and @high are the tie-low and tie-high",
             "# nets of the cluster that gives the gates.",
             "#"]
    for row in table:
        lines.append(f"# {row['net']} -> {row['sink']}: {len(row['spare'])} spare gates, depth {row['depth']}")
        lines.append("#   patch " + (" ".join(f"{name} {master}" for name, master in row["patch"]) or "none"))
        lines.append("#   spare " + (" ".join(f"{name} {role}" for name, role in row["spare"]) or "none"))

    lines += ["", "set spare_patch_gates {"]
    for name, role, pins in spare["gates"]:
        text = " ".join(f"{pin} {brace(net)}" for pin, net in pins.items())
        lines.append(f"  {{{name} {role} {{{text}}}}}")
    lines += ["}", "", "set spare_patch_flops {"]
    for flop in spare["flops"]:
        lines.append("  {" + " ".join(brace(field) for field in flop) + "}")
    lines += ["}", "", "set spare_patch_reconnections {"]
    for name, pin, net in spare["reconnections"]:
        lines.append(f"  {{{brace(name)} {pin} {brace(net)}}}")
    lines += ["}", "", "set spare_patch_left {"]
    lines += [f"  {brace(name)}" for name in spare["left"]]
    lines += ["}", ""]
    demand = Counter(role for name, role, pins in spare["gates"])
    counts = " ".join(f"{role} {demand[role]}" for role in ROLES if demand[role])
    lines.append(f"set spare_patch_demand {{{counts}}}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def run(arguments, log):
    print("spare map: reading Liberty")
    cells = read_liberty(arguments.lib)
    mix = SpareMix(arguments.spares, cells)
    patch = Patch(arguments.patch)
    patch.connect(cells)
    log(f"patch {arguments.patch}: {len(patch.cells)} gates, {len(patch.flops)} registers, "
        f"{len(patch.reconnections)} reconnected pins, {len(patch.removed)} cells left")

    # map, or take the spare patch given
    # A new spare patch keeps a temporary name until its proof passes, so that no later step
    # can read one that failed.
    if arguments.check:
        spare_path = arguments.check
    else:
        log("mapping onto " + ", ".join(f"{role} {master}" for role, master in mix.masters.items()))
        spare = spare_map(patch, cells, mix, arguments.prefix, log)
        spare_path = arguments.out + ".unproved"
        write_spare(spare_path, arguments.patch, arguments.spares, spare, summary(patch, spare, cells))

    # prove the spare patch as written
    log(f"proving {spare_path} against the patch")
    spare = read_spare(spare_path)
    prove(patch, spare, cells, mix, log)
    if not arguments.check:
        os.replace(spare_path, arguments.out)
        log(f"wrote {arguments.out}")

    # count and depth per output, and the demand on the clusters
    table = summary(patch, spare, cells)
    log("")
    log("spare gates per output")
    for row in table:
        log(f"  {row['net']}: {len(row['patch'])} patch gates -> {len(row['spare'])} spare gates, "
            f"depth {row['depth']}, {role_text(row['roles'])}, near {row['near']}")
    demand = Counter(role for name, role, pins in spare["gates"])
    log(f"demand: {sum(demand.values())} spare gates, {role_text(demand)}")
    log("PASS spare patch equals the patch")


def main():
    parser = argparse.ArgumentParser(description="Map an ECO patch onto the functions of the spare cells.")
    parser.add_argument("--patch", required=True, help="Tcl patch written by flow/eco_patch.py")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    parser.add_argument("--spares", default="flow/spares.tcl", help="Tcl file with the spare cell mix")
    parser.add_argument("--prefix", default="eco_spare", help="prefix of the spare gate names")
    parser.add_argument("--out", help="spare patch to write")
    parser.add_argument("--check", help="spare patch to prove against the patch, in place of mapping")
    parser.add_argument("--report", help="text report to write")
    arguments = parser.parse_args()
    if bool(arguments.out) == bool(arguments.check):
        parser.error("give exactly one of --out and --check")

    report = []

    def log(line):
        print(f"spare map: {line.strip()}" if line else "spare map:")
        report.append(line)

    status = 0
    if arguments.out and os.path.exists(arguments.out):
        os.remove(arguments.out)
    try:
        run(arguments, log)
    except MapError as error:
        log(f"FAIL {error}")
        status = 1
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(report) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
