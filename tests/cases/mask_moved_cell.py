# Moved cell in a GDS copy

import argparse
import re
import sys

import klayout.db as db

LOGIC_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--site-um", type=float, default=0.054, help="placement site width")
    args = parser.parse_args()

    print(f"moved cell: reading {args.gds}", flush=True)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # pick the lowest, then westmost logic cell of the top cell
    candidates = []
    for instance in top.each_inst():
        name = instance.cell.name
        if LOGIC_CELL.search(name) and not PHYSICAL_ONLY.match(name) and not instance.is_regular_array():
            candidates.append((instance.trans.disp.y, instance.trans.disp.x, name, instance))
    if not candidates:
        print(f"moved cell: {args.gds} has no logic cell in {top.name}")
        return 1
    y, x, name, instance = min(candidates, key=lambda entry: entry[:3])

    # move it one site east
    step = round(args.site_um / layout.dbu)
    instance.transform(db.Trans(step, 0))
    instance_name = instance.property(1) or "unnamed"
    print(f"moved cell: {instance_name} ({name}) moved from ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um "
          f"by {step * layout.dbu:.3f} um east, one of {len(candidates)} logic cells in {top.name}")

    layout.write(args.out)
    print(f"moved cell: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
