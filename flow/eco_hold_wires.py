#!/usr/bin/env python3
# Held wires for a metal-only ECO route

import argparse
import re
import sys

WIDTH_DEFAULTS = {}


def read_layer_widths(lef_paths):
    """Return the default width of each routing layer, in microns."""
    widths = {}
    for path in lef_paths:
        with open(path) as lef:
            layer = None
            routing = False
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                    routing = False
                elif layer and words[0] == "TYPE":
                    routing = words[1].rstrip(";") == "ROUTING"
                elif layer and routing and words[0] == "WIDTH" and layer not in widths:
                    widths[layer] = float(words[1].rstrip(";"))
                elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
    if not widths:
        raise SystemExit("eco wires: no routing layer widths in the LEF files")
    return widths


def split_sections(text):
    """Return the text before NETS, the net records and the text after END NETS."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise SystemExit("eco wires: the DEF has no NETS section")
    body = text[start.end():end.start()]
    records = re.findall(r"^    - .*?;\n(?=    - |\Z)", body, re.M | re.S)
    if "".join(records) != body:
        raise SystemExit("eco wires: cannot split the NETS section into records")
    return text[:start.start()], records, text[end.end():]


def record_name(record):
    return record.split(None, 2)[1]


def special_wiring(record, widths, units):
    """Return a routed net's wiring as special wiring of the same shapes, or None if unrouted."""
    position = record.find("+ ROUTED")
    if position < 0:
        return None
    routing = record[position + len("+ ROUTED"):]
    end = routing.rfind(";")
    routing = routing[:end]
    tail = re.search(r"\+ (?!ROUTED)[A-Z]", routing)
    if tail:
        raise SystemExit(f"eco wires: {record_name(record)} has a statement after its routing")
    parts = []
    for element in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\(|\)|[^\s()]+", element)
        if not tokens:
            continue
        layer = tokens.pop(0)
        if tokens and tokens[0] == "TAPER":
            tokens.pop(0)
        if layer not in widths:
            raise SystemExit(f"eco wires: {record_name(record)} has wire on unknown layer {layer}")
        width = round(widths[layer] * units)
        half = width // 2
        points = []
        via = None
        rect = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                if rect is not None:
                    rect = [int(value) for value in values]
                    continue
                x, y = values[0], values[1]
                last = points[-1] if points else None
                x = int(last[0] if x == "*" else x)
                y = int(last[1] if y == "*" else y)
                if len(values) > 2:
                    raise SystemExit(f"eco wires: {record_name(record)} has a wire extension")
                points.append((x, y))
            elif token == "RECT":
                rect = []
                index += 1
            else:
                if via is not None or index != len(tokens) - 1:
                    raise SystemExit(f"eco wires: cannot read '{element.strip()}' of {record_name(record)}")
                via = token
                index += 1
        if rect is not None:
            x, y = points[0]
            parts.append(f"+ RECT {layer} ( {x + rect[0]} {y + rect[1]} ) ( {x + rect[2]} {y + rect[3]} )")
            continue
        if len(points) == 1 and via:
            x, y = points[0]
            parts.append(f"{layer} {width} ( {x} {y} ) {via}")
            continue
        path = " ".join(f"( {x} {y} {half} )" for x, y in points)
        parts.append(f"{layer} {width} {path}" + (f" {via}" if via else ""))
    paths = [part for part in parts if not part.startswith("+ RECT")]
    rects = [part for part in parts if part.startswith("+ RECT")]
    text = ""
    if paths:
        text += "      + ROUTED " + "\n      NEW ".join(paths) + "\n"
    if rects:
        text += "".join(f"      {rect}\n" for rect in rects)
    return text


def main():
    parser = argparse.ArgumentParser(description="Turn every routed net but the changed ones into special wiring")
    parser.add_argument("--def", dest="def_path", required=True, help="patched DEF with the changed nets unrouted")
    parser.add_argument("--nets", required=True, help="file with the names of the nets to route")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF")
    parser.add_argument("--out", required=True, help="DEF to write for the route")
    args = parser.parse_args()

    print(f"eco wires: reading {args.def_path}")
    with open(args.def_path) as file:
        text = file.read()
    with open(args.nets) as file:
        changed = set(file.read().split())
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units_match:
        raise SystemExit("eco wires: the DEF has no units")
    units = int(units_match.group(1))
    widths = read_layer_widths(args.lef)
    head, records, tail = split_sections(text)

    kept = []
    held = []
    for record in records:
        name = record_name(record)
        wiring = None if name in changed else special_wiring(record, widths, units)
        if wiring is None:
            kept.append(record)
            continue
        header = record[:record.find("+ ROUTED")].rstrip()
        header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header)
        held.append(header + "\n" + wiring + "      ;\n")
    missing = changed - {record_name(record) for record in records}
    if missing:
        raise SystemExit(f"eco wires: changed nets not in the DEF: {' '.join(sorted(missing))}")

    special = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", head, re.M | re.S)
    if not special:
        raise SystemExit("eco wires: the DEF has no SPECIALNETS section")
    count = int(special.group(1)) + len(held)
    head = (head[:special.start()] + f"SPECIALNETS {count} ;\n" + special.group(2) + "".join(held)
            + "END SPECIALNETS\n" + head[special.end():])
    with open(args.out, "w") as file:
        file.write(head + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + tail)
    print(f"eco wires: {len(held)} routed nets held as special wiring, {len(kept)} nets left to the router,"
          f" {len(changed)} of them changed")


if __name__ == "__main__":
    sys.exit(main())
