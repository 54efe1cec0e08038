# Broken scan netlist for the scan check's own test

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+(\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=["cross", "cut"], required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()
    lines = open(args.netlist).read().splitlines(keepends=True)

    # find each scan flop's scan input and scan enable lines
    flops = []
    current = None
    for number, line in enumerate(lines):
        match = SCAN_FLOP.match(line)
        if match:
            current = {"name": match.group(1)}
            flops.append(current)
        if current is not None:
            for pin in ("SI", "SE"):
                if f".{pin}(" in line:
                    current[pin] = number
            if line.rstrip().endswith(");"):
                current = None
    if len(flops) < 2:
        sys.exit(f"{args.netlist} has fewer than two scan flops")

    # Cross: swap the scan inputs of the first flop and of one halfway down the netlist.
    # Cut: tie the scan enable of the flop halfway down low, so it loads its data input.
    first, middle = flops[0], flops[len(flops) // 2]
    if args.fault == "cross":
        nets = [re.search(r"\.SI\(([^)]*)\)", lines[flop["SI"]]).group(1) for flop in (first, middle)]
        for flop, net in zip((first, middle), reversed(nets)):
            lines[flop["SI"]] = re.sub(r"\.SI\([^)]*\)", f".SI({net})", lines[flop["SI"]])
        print(f"crossed the scan inputs of {first['name']} and {middle['name']}", file=sys.stderr)
    else:
        lines[middle["SE"]] = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", lines[middle["SE"]])
        print(f"tied the scan enable of {middle['name']} low", file=sys.stderr)
    sys.stdout.write("".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
