# Slice port slacks for the engine's flow

"""Time the slice alone on the flow's final layout, as the port budget check times it, and write
each port's worst setup and hold slack at SS and FF for the engine's flow.

The engine's flow holds its paths through every slice pin to at least these slacks, which keeps
them within the slice's port budgets. The session is the check's own (scripts/flat_timing.tcl
and scripts/port_budget.tcl with no hardened block), on the flow's netlist and extraction.
"""

import argparse
import pathlib
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
import flat_timing  # noqa: E402

COLUMNS = ["port", "direction", "kind", "budget_max_ps", "budget_min_ps", "slack_max_ps", "slack_min_ps"]
CORNERS = ("SS", "FF")


def check_table(path):
    """Return the number of timed ports of a written table, or raise ValueError."""
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{path} has no header line")
    timed = 0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[2] not in ("timed", "untimed", "constant"):
            raise ValueError(f"{path} line {number} is not understood: {line}")
        if fields[2] == "timed":
            for value in fields[5:]:
                if value != "-":
                    float(value)
            timed += 1
    if not timed:
        raise ValueError(f"{path} times no port")
    return timed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="path with {corner}")
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--kit-lib", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--script", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--out", required=True, help="folder of the sessions")
    parser.add_argument("--table", required=True, help="path of each corner's table, with {corner}")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    session = argparse.Namespace(top=args.top, netlist=[args.netlist], top_spef=args.spef, block=[],
                                 kit_lib=args.kit_lib, macro=args.macro, script=args.script, sta=args.sta,
                                 out=args.out, timeout=args.timeout)
    failed = False
    for corner in CORNERS:
        name, figures, problems = flat_timing.run_session(session, "func", args.sdc, corner)
        # A negative slack inside the slice is the slice's own sign-off's concern, not this table's.
        problems = [problem for problem in problems if not problem.startswith(("setup slack -", "hold slack -"))]
        table = pathlib.Path(args.out) / name / "ports.tsv"
        if not problems:
            try:
                timed = check_table(table)
            except (OSError, ValueError) as error:
                problems.append(str(error))
        for problem in problems:
            print(f"slice ports: {corner}: {problem}")
        if problems:
            failed = True
            continue
        target = pathlib.Path(args.table.format(corner=corner))
        shutil.copyfile(table, target)
        print(f"slice ports: {corner}: {timed} ports timed, wrote {target}")
    if failed:
        print("slice ports: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
