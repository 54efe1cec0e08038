# Slice clock pin arrival check

import argparse
import concurrent.futures
import math
import pathlib
import re
import statistics
import sys
import time

import runner
from flat_timing import MISMATCH, PHYSICAL_ONLY, liberty_files, tcl_list

COLUMNS = ["pin", "clocks", "early_ps", "late_ps"]
PIN = "slice[{index}].u_lookup_slice/{clock_pin}"


def read_arrivals(path, pins):
    """Return {pin: (clocks, early, late)} for exactly the expected pins, or raise ValueError."""
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{path} has no header line")
    found = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            pin, clocks, early, late = fields
            early, late = float(early), float(late)
        except ValueError:
            raise ValueError(f"{path} line {number} is not understood: {line}") from None
        if not clocks or not all(math.isfinite(value) and abs(value) < 1e6 for value in (early, late)):
            raise ValueError(f"{path} line {number}: no clock arrives at {pin}")
        found[pin] = (clocks, early, late)
    missing = [pin for pin in pins if pin not in found]
    if missing:
        raise ValueError(f"{path} lacks the pins {', '.join(missing)}")
    unexpected = [pin for pin in found if pin not in pins]
    if unexpected:
        raise ValueError(f"{path} has pins of unexpected copies: {', '.join(unexpected)}")
    return found


def run_session(args, mode, sdc_files, corner, pins):
    """Write and run one session; return its name, arrivals and problems."""
    name = f"{mode}_{corner}"
    folder = pathlib.Path(args.out) / name
    folder.mkdir(parents=True, exist_ok=True)

    # Remove the last run's arrivals, so that a failed session cannot leave old figures behind.
    arrivals = folder / "arrivals.tsv"
    arrivals.unlink(missing_ok=True)

    # check every input
    libraries = liberty_files(args.kit_lib, corner, [], folder / "liberty")
    libraries += [f"{args.slice_views}/{args.block}_{corner}.lib"]
    inputs = [args.netlist, args.spef] + sdc_files + libraries
    missing = [path for path in inputs if not pathlib.Path(path).is_file()]
    if missing:
        return name, {}, [f"missing {path}" for path in missing]

    # write the session's inputs and run it
    session = folder / "session.tcl"
    session.write_text(
        f"set liberty_files [list {tcl_list(libraries)}]\n"
        f"set netlist {{{args.netlist}}}\n"
        f"set top {args.top}\n"
        f"set spef {{{args.spef}}}\n"
        f"set sdc_files [list {tcl_list(sdc_files)}]\n"
        f"set block {args.block}\n"
        f"set clock_pin {args.clock_pin}\n"
        f"set arrivals {{{arrivals}}}\n"
        f"source {args.script}\n")
    print(f"clock pins: {name}: session started")
    start = time.monotonic()
    code, log = runner.run(f"{args.sta} {session}", folder / "session.log", args.timeout)
    print(f"clock pins: {name}: session ended with {code} after {time.monotonic() - start:.0f} s")

    # check the session's log, then read its arrivals
    problems = []
    mismatches = [line for line in log.splitlines() if MISMATCH.search(line) and not PHYSICAL_ONLY.search(line)]
    if mismatches:
        problems.append(f"{len(mismatches)} netlist or parasitics mismatches, such as: {mismatches[0]}")
    problems += [line for line in log.splitlines() if line.startswith("CLOCK_PINS no pin")]
    count = re.search(r"^CLOCK_PINS (unconstrained \d+ of \d+ endpoints, \d+ register pins)$", log, re.MULTILINE)
    if count:
        print(f"clock pins: {name}: {count.group(1)}")
    else:
        problems.append(f"no count of unconstrained endpoints in {folder / 'session.log'}")
    if code != 0 or "CLOCK_PINS done" not in log:
        problems.append(f"session ended with {code}, see {folder / 'session.log'}")
        return name, {}, problems
    try:
        found = read_arrivals(arrivals, pins)
    except (OSError, ValueError) as error:
        return name, {}, problems + [str(error)]
    return name, found, problems


def report(name, found, pins, limit):
    """Print one session's table; return its problems."""
    lates = [late for _, _, late in found.values()]
    mean = statistics.mean(lates)
    spread = max(lates) - min(lates)
    clocks = sorted({clocks for clocks, _, _ in found.values()})
    print(f"clock pins: {name}: clock {' '.join(clocks)}, rise arrival at each slice clock pin")
    print(f"clock pins: {name}:   {'pin':34s} {'early ps':>9s} {'late ps':>9s} {'from mean':>10s}")
    for pin in pins:
        _, early, late = found[pin]
        print(f"clock pins: {name}:   {pin:34s} {early:9.1f} {late:9.1f} {late - mean:+10.1f}")
    print(f"clock pins: {name}: mean {mean:.1f} ps, spread {spread:.1f} ps")
    return [] if spread <= limit else [f"spread over the {limit:g} ps limit"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="forwarding_engine")
    parser.add_argument("--block", default="lookup_slice")
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--slice-views", required=True, help="folder of the block's Liberty views")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC,SDC")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--kit-lib", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-ps", type=float, default=5.0)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    # run one session for each mode and corner
    pins = [PIN.format(index=index, clock_pin=args.clock_pin) for index in range(args.slices)]
    sessions = []
    for entry in args.mode:
        mode, files = entry.split("=", 1)
        for corner in args.corner:
            sessions.append((mode, files.split(","), corner))
    print(f"clock pins: {args.netlist} with {args.spef}")
    print(f"clock pins: {len(sessions)} sessions, {args.jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda session: run_session(args, *session, pins), sessions))

    # report each session
    failed = 0
    for name, found, problems in results:
        if found:
            problems += report(name, found, pins, args.limit_ps)
        for problem in problems:
            print(f"clock pins: {name}: {problem}")
        failed += bool(problems)
    print(f"clock pins: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"clock pins: cannot read an input: {error!r}")
        print("clock pins: FAIL")
        sys.exit(1)
