# Structural netlist reader

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        """Return the bit names of a port or wire, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def read_lef_directions(paths):
    """Return {master: {pin: direction}} from LEF files, with bus indices dropped."""
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
    return directions


def tokens(text):
    return TOKEN.findall(COMMENT.sub(" ", text))


def parse_reference(words, position, module):
    """Parse one net reference or concatenation; return (bit names, next position)."""
    word = words[position]
    if word == "{":
        bits = []
        position += 1
        while words[position] != "}":
            more, position = parse_reference(words, position, module)
            bits.extend(more)
            if words[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", word):
        value = word.split("'")[1][1:].replace("_", "")
        return [f"1'b{value[-1]}"], position + 1
    name = word
    position += 1
    if position < len(words) and words[position] == "[":
        index = words[position + 1]
        if words[position + 2] == ":":
            low = words[position + 3]
            step = -1 if int(index) >= int(low) else 1
            bits = [f"{name}[{bit}]" for bit in range(int(index), int(low) + step, step)]
            return bits, position + 5
        return [f"{name}[{index}]"], position + 3
    return module.bits(name), position


def read_netlist(path):
    """Return {module name: Module} of a structural Verilog netlist."""
    with open(path) as netlist:
        words = tokens(netlist.read())
    modules = {}
    position = 0
    module = None
    while position < len(words):
        word = words[position]
        if word == "module":
            module = Module(words[position + 1])
            modules[module.name] = module
            position += 2
            if words[position] == "(":
                while words[position] != ")":
                    position += 1
                    if words[position] not in (",", ")"):
                        module.ports.append(words[position])
                position += 1
            position += 1
        elif word == "endmodule":
            module = None
            position += 1
        elif word in ("input", "output", "inout", "wire"):
            position += 1
            declared_range = None
            if words[position] == "[":
                declared_range = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            while words[position] != ";":
                if words[position] != ",":
                    name = words[position]
                    if declared_range:
                        module.ranges[name] = declared_range
                    if word != "wire":
                        module.directions[name] = word
                position += 1
            position += 1
        elif word == "assign":
            left, position = parse_reference(words, position + 1, module)
            right, position = parse_reference(words, position + 1, module)
            module.aliases.extend(zip(left, right))
            position += 1
        else:
            instance = Instance(word, words[position + 1])
            position += 3
            while words[position] != ")":
                if words[position] == ".":
                    pin = words[position + 1]
                    position += 3
                    if words[position] == ")":
                        bits = []
                    else:
                        bits, position = parse_reference(words, position, module)
                    instance.pins[pin] = bits
                    position += 1
                else:
                    position += 1
            module.instances.append(instance)
            position += 2
    return modules
