# Tie off the flag input of an ECO gate

import argparse
import re


def statements(text):
    """Split a netlist module into its statements."""
    return [statement + ";" for statement in text.split(";")[:-1]] + [text.split(";")[-1]]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist whose gate behind a register ignores it.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="register whose output the gate reads")
    parser.add_argument("--value", choices=["0", "1"], required=True, help="constant that the gate reads instead")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        parts = statements(stream.read())
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")

    # find the register's output net
    cells = []
    for index, part in enumerate(parts):
        match = instance.match(part)
        if match:
            name = match.group(2).lstrip("\\")
            pins = dict((pin, net.strip()) for pin, net in connection.findall(match.group(3)))
            cells.append((index, match.group(1), name, pins))
    registers = [cell for cell in cells if cell[2] == arguments.register]
    if len(registers) != 1:
        raise SystemExit(f"tie flag: register {arguments.register} found {len(registers)} times")
    net = registers[0][3].get("QN") or registers[0][3].get("Q")

    # follow buffers to the first gate that reads the flag, leaving scan inputs aside
    while True:
        loads = [(cell, pin) for cell in cells for pin, load_net in cell[3].items()
                 if load_net == net and pin not in ("QN", "Q", "Y", "SI") and cell[2] != arguments.register]
        buffers = [(cell, pin) for cell, pin in loads if re.match(r"^(BUF|HB)", cell[1])]
        if len(loads) == 1 and buffers:
            net = buffers[0][0][3]["Y"]
            continue
        break
    if len(loads) != 1:
        raise SystemExit(f"tie flag: {net} has {len(loads)} logic loads, expected one")
    (index, master, name, pins), pin = loads[0]
    print(f"tie flag: {master} {name} pin {pin} reads {net}, tied to {arguments.value}")
    parts[index] = re.sub(rf"\.{pin}\(\s*{re.escape(net)}\s*\)", f".{pin}(1'b{arguments.value})", parts[index])
    with open(arguments.out, "w") as stream:
        stream.write("".join(parts))


if __name__ == "__main__":
    main()
