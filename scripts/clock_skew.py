# Clock skew across the levels

import argparse
import pathlib
import statistics
import sys

COLUMNS = ["pin", "cell", "clocks", "early_ps", "late_ps"]


def read_arrivals(path):
    """Return (region, kind, clocks, arrival) of every register clock pin, or raise ValueError."""
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{path} has no header line")
    registers = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path} line {number} is not understood: {line}")
        pin, cell, clocks, early, late = fields
        # A pin inside a hardened block is named BLOCK/INSTANCE/PIN, a top pin INSTANCE/PIN.
        parts = pin.split("/")
        region = parts[0] if len(parts) > 2 else "top"
        kind = "SRAM" if cell.startswith("fakeram") else "register"
        # The midpoint of the early and late arrival takes out the derates.
        registers.append((region, kind, clocks, (float(early) + float(late)) / 2))
    if not any(kind == "register" for _, kind, _, _ in registers):
        raise ValueError(f"{path} lists no register")
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--window-pct", type=float, required=True)
    parser.add_argument("arrivals", nargs="+", help="CORNER=ARRIVALS")
    args = parser.parse_args()
    window = args.period_ps * args.window_pct / 100
    failures = 0

    for entry in args.arrivals:
        corner, path = entry.split("=", 1)
        try:
            registers = read_arrivals(path)
        except (OSError, ValueError) as error:
            print(f"clock skew: {corner}: {error}")
            failures += 1
            continue

        # group the registers by level and clock
        groups = {}
        for region, kind, clocks, arrival in registers:
            groups.setdefault((region, kind, clocks), []).append(arrival)
        flops = [arrival for _, kind, _, arrival in registers if kind == "register"]
        mean = statistics.mean(flops)
        print(f"clock skew: {corner}: {len(flops)} registers, mean arrival {mean:.1f} ps, "
              f"window {mean - window:.1f} to {mean + window:.1f} ps")
        for (region, kind, clocks), arrivals in sorted(groups.items()):
            print(f"clock skew: {corner}: {region:26s} {kind:8s} {clocks:9s} {len(arrivals):5d}  "
                  f"min {min(arrivals):6.1f}  mean {statistics.mean(arrivals):6.1f}  max {max(arrivals):6.1f} ps  "
                  f"mean {statistics.mean(arrivals) - mean:+6.1f} ps off")

        # judge the spread of the registers
        top = [arrival for region, kind, _, arrival in registers if region == "top" and kind == "register"]
        skew = max(flops) - min(flops)
        outside = [arrival for arrival in flops if abs(arrival - mean) > window]
        print(f"clock skew: {corner}: skew {skew:.1f} ps over every level")
        if top:
            print(f"clock skew: {corner}: insertion delay at the top {statistics.mean(top):.1f} ps mean, "
                  f"{min(top):.1f} to {max(top):.1f} ps")
        if outside:
            print(f"clock skew: {corner}: {len(outside)} registers more than {window:.2f} ps from the mean")
            failures += 1

    print(f"clock skew: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
