# Engine channel and pin side check

import argparse
import pathlib
import re
import sys

PLACEMENT = re.compile(r"\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path, block):
    """Return the database units, die box, block copies {name: (x, y, orientation)}, pins {name: (x, y)}
    and the copy that each port is wired to, straight or through one port buffer."""
    units = None
    die = None
    copies = {}
    pins = {}
    wired = {}
    masters = {}
    port_buffers = {}
    buffer_to_copy = {}
    section = None
    entry = ""
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = tuple(numbers[:4])
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                entry = line if words[0] == "-" else entry + line
                if not entry.rstrip().endswith(";"):
                    continue
                parts = entry.split()
                placement = PLACEMENT.search(entry)
                name = parts[1].replace("\\", "")
                if section == "COMPONENTS":
                    masters[name] = parts[2]
                if section == "COMPONENTS" and parts[2] == block and placement:
                    copies[name] = (int(placement.group(1)), int(placement.group(2)), placement.group(3))
                elif section == "PINS" and "+ SPECIAL" not in entry and placement:
                    pins[name] = (int(placement.group(1)), int(placement.group(2)))
                elif section == "NETS":
                    ends = [(component.replace("\\", ""), pin) for component, pin in CONNECTION.findall(entry)]
                    ports = [pin for component, pin in ends if component == "PIN"]
                    reached = [component for component, _ in ends if component in copies]
                    if len(ends) == 2 and len(ports) == 1 and len(reached) == 1:
                        wired[ports[0]] = reached[0]
                    elif len(ends) == 2 and len(ports) == 1:
                        port_buffers[[c for c, _ in ends if c != "PIN"][0]] = ports[0]
                    elif not ports and len(reached) == 1:
                        for component, _ in ends:
                            buffer_to_copy.setdefault(component, set()).add(reached[0])

    # Follow a port buffer to the copy that its output drives alone
    for buffer, port in port_buffers.items():
        if masters.get(buffer, "").startswith("BUF") and len(buffer_to_copy.get(buffer, ())) == 1:
            wired[port] = next(iter(buffer_to_copy[buffer]))
    return units, die, copies, pins, wired


def read_lef_size(path, block):
    """Return the width and height in microns of a block."""
    size = None
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", block]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif inside and words[:2] == ["END", block]:
                break
    return size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--block", default="lookup_slice")
    parser.add_argument("--max-channel", type=float, default=10.0)
    args = parser.parse_args()
    failures = []

    # read the layout and the block outline
    for path in (args.def_path, args.lef):
        if not pathlib.Path(path).is_file():
            print(f"engine floorplan: {path} is missing")
            print("engine floorplan: FAIL")
            return 1
    print(f"engine floorplan: reading {args.def_path}")
    units, die, copies, pins, wired = read_def(args.def_path, args.block)
    size = read_lef_size(args.lef, args.block)
    if not units or not die or not copies or not pins or not size:
        print(f"engine floorplan: {args.def_path} or {args.lef} lacks units, die, {args.block} copies, "
              "pins or the block size")
        print("engine floorplan: FAIL")
        return 1
    die = [value / units for value in die]

    # find each copy's box, in slice order
    boxes = []
    for name, (x, y, orientation) in copies.items():
        index = int(re.search(r"\[(\d+)\]", name).group(1))
        width, height = size if orientation in ("N", "S", "FN", "FS") else size[::-1]
        boxes.append((index, name, x / units, y / units, x / units + width, y / units + height))
    boxes.sort()
    slices = len(boxes)
    print(f"engine floorplan: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {slices} slices "
          f"of {size[0]:.3f} x {size[1]:.3f} um")

    # measure the channels between neighbouring slices
    for left, right in zip(boxes, boxes[1:]):
        channel = right[2] - left[4]
        verdict = "ok" if 0 < channel <= args.max_channel + 1e-6 else "too wide" if channel > 0 else "overlap"
        print(f"engine floorplan: channel between slices {left[0]} and {right[0]}: {channel:.3f} um, {verdict}")
        if verdict != "ok":
            failures.append(f"channel between slices {left[0]} and {right[0]} is {channel:.3f} um")
    if [box[0] for box in boxes] != list(range(slices)) or [box[2] for box in boxes] != sorted(box[2] for box in boxes):
        failures.append("slices are not in order from west to east")

    # Header and result bits go by name, in slice order. Scan ports go by the slice pin that they
    # are wired to, since the chains of a slice may take any port numbers.
    order = {copy[1]: copy[0] for copy in boxes}

    def slice_of(name, port, index):
        """Return the slice that a port belongs to, or None for the top."""
        width = {"hdr_valid": 1, "hdr_start": 1, "hdr_port": 6, "hdr_data": 256, "res_valid": 1,
                 "res_desc": 48}.get(port)
        if width is not None and index is not None and index // width < slices:
            return index // width
        if port in ("scan_in", "scan_out") and name in wired:
            return order[wired[name]]
        return None

    # check the side of every pin
    tolerance = 0.5
    sides_seen = {}
    for name, (x, y) in sorted(pins.items()):
        x, y = x / units, y / units
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        if distances[side] > tolerance:
            failures.append(f"{name} at ({x:.3f}, {y:.3f}) is on no edge")
            continue
        match = BIT.match(name)
        port, index = (match.group(1), int(match.group(2))) if match else (name, None)
        owner = slice_of(name, port, index)
        if owner is not None:
            expected = "south" if port.startswith("hdr_") or port == "scan_in" else "north"
            box = boxes[owner]
            if not box[2] <= x <= box[4]:
                failures.append(f"{name} at x {x:.3f} is not over slice {owner}")
        elif name == "clk":
            expected = "north"
            centre = (die[0] + die[2]) / 2
            if abs(x - centre) > 0.05 * (die[2] - die[0]):
                failures.append(f"clk at x {x:.3f} is more than 5% of the width from the centre {centre:.3f}")
        else:
            expected = "east"
        group = f"{port if owner is None else port + ' of slices'} on the {expected} edge"
        sides_seen.setdefault(group, [0, 0])[0] += 1
        if side != expected:
            sides_seen[group][1] += 1
            failures.append(f"{name} is on the {side} edge, not the {expected}")
    for group, (count, wrong) in sorted(sides_seen.items()):
        print(f"engine floorplan: {count:5d} {group}, {wrong} elsewhere")

    # report the first failures
    for failure in failures[:20]:
        print(f"engine floorplan: {failure}")
    if len(failures) > 20:
        print(f"engine floorplan: and {len(failures) - 20} more")
    print(f"engine floorplan: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"engine floorplan: cannot read an input: {error!r}")
        print("engine floorplan: FAIL")
        sys.exit(1)
