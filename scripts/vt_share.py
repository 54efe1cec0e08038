# SLVT share check

import argparse
import pathlib
import re
import sys

import netlist

CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def count_cells(modules, name, counts):
    """Add the standard cells of a module and the modules below it, by threshold voltage."""
    for instance in modules[name].instances:
        if instance.master in modules:
            count_cells(modules, instance.master, counts)
            continue
        match = CELL.search(instance.master)
        if match and not PHYSICAL_ONLY.match(instance.master):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=25.0)
    parser.add_argument("netlists", nargs="+", help="TOP=NETLIST")
    args = parser.parse_args()
    failures = 0

    for entry in args.netlists:
        top, path = entry.split("=", 1)
        if not pathlib.Path(path).is_file():
            print(f"SLVT share: {path} is missing")
            failures += 1
            continue

        # count every cell but fill, tap and decap cells
        print(f"SLVT share: reading {path}")
        modules = netlist.read_netlist(path)
        if top not in modules:
            print(f"SLVT share: {path} has no module {top}")
            failures += 1
            continue
        counts = {}
        count_cells(modules, top, counts)
        total = sum(counts.values())
        if total == 0:
            print(f"SLVT share: {path} has no standard cells")
            failures += 1
            continue

        # judge the share
        share = 100.0 * counts.get("SL", 0) / total
        verdict = "within" if share <= args.limit else "over"
        print(f"SLVT share: {path}: {counts.get('SL', 0)} of {total} cells SLVT, {share:.1f}%, "
              f"{verdict} the {args.limit:g}% limit ({counts.get('L', 0)} LVT, {counts.get('R', 0)} RVT)")
        if share > args.limit:
            failures += 1

    print(f"SLVT share: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"SLVT share: cannot read an input: {error!r}")
        print("SLVT share: FAIL")
        sys.exit(1)
