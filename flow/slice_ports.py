# Slice port slacks for the engine's flow

import argparse
import pathlib
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
import flat_timing  # noqa: E402

COLUMNS = ["port", "direction", "kind", "budget_max_ps", "budget_min_ps", "slack_max_ps", "slack_min_ps"]

# sessions: table name, mode, corner
# Setup binds at SS and hold at FF, and the shift mode's maximums are the tester's, far above
# any path, so shift takes FF alone.
SESSIONS = (("SS", "func", "SS"), ("FF", "func", "FF"), ("shift_FF", "shift", "FF"))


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
    parser = argparse.ArgumentParser(description="Time the slice alone as the port budget check does, and write "
                                                 "each port's worst setup and hold slack for the engine's flow.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="path with {corner}")
    parser.add_argument("--func-sdc", action="append", required=True)
    parser.add_argument("--shift-sdc", action="append", required=True)
    parser.add_argument("--kit-lib", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--script", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--out", required=True, help="folder of the sessions")
    parser.add_argument("--table", required=True, help="path of each table, with {name}")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    session = argparse.Namespace(top=args.top, netlist=[args.netlist], top_spef=args.spef, block=[],
                                 kit_lib=args.kit_lib, macro=args.macro, script=args.script, sta=args.sta,
                                 out=args.out, timeout=args.timeout)
    sdc_files = {"func": args.func_sdc, "shift": args.shift_sdc}
    failed = False
    for name, mode, corner in SESSIONS:
        print(f"slice ports: timing {mode} at {corner}")
        folder, figures, problems = flat_timing.run_session(session, mode, sdc_files[mode], corner)

        # A negative slack inside the slice is its own sign-off's concern, and the engine's flow
        # refuses a held port with one.
        problems = [problem for problem in problems if not problem.startswith(("setup slack -", "hold slack -"))]
        table = pathlib.Path(args.out) / folder / "ports.tsv"
        if not problems:
            try:
                timed = check_table(table)
            except (OSError, ValueError) as error:
                problems.append(str(error))
        for problem in problems:
            print(f"slice ports: {name}: {problem}")
        if problems:
            failed = True
            continue
        target = pathlib.Path(args.table.format(name=name))
        shutil.copyfile(table, target)
        print(f"slice ports: {name}: {timed} ports timed, wrote {target}")
    if failed:
        print("slice ports: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
