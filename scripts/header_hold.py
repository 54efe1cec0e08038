# Slice header input hold

import argparse
import concurrent.futures
import pathlib
import re
import sys

import runner
from flat_timing import liberty_files, tcl_list

SECTIONS = ["Clock reference", "Capture registers by clock branch", "Clock path to the capture register",
            "Hold balance of the worst and a typical path", "Hold paths into each capture endpoint",
            "Hold cells of the header inputs", "Setup on the header paths", "Paths launched by the capture registers",
            "Header endpoints short of the 7 ps margin"]
REFERENCE = re.compile(r"set_input_delay .* -min .*-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{hdr_")
SUMMARY = re.compile(r"header hold: (\w+): worst (hold|setup) slack (-?[0-9.]+) ps on (\d+) endpoints$")
UNCONSTRAINED = re.compile(r"header hold: (\w+): (unconstrained \d+ of \d+ endpoints, \d+ register pins)$")


def run_session(args, corner):
    """Write and run one corner's session; return its figures and problems."""
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    report = folder / f"{corner}.txt"
    paths = folder / f"{corner}_paths.tsv"
    log_path = folder / f"{corner}.log"
    report.unlink(missing_ok=True)
    paths.unlink(missing_ok=True)

    # check every input
    spef = args.spef.format(corner=corner)
    libraries = liberty_files(args.kit_lib, corner, args.macro, folder / "liberty")
    inputs = [args.netlist, spef, args.def_file, args.script] + args.sdc + libraries
    inputs += [args.written_sdc] if args.written_sdc else []
    missing = [path for path in inputs if not pathlib.Path(path).is_file()]
    if missing:
        return {}, [f"missing {path}" for path in missing]

    # take the reference register of the header inputs from the layout's written constraints
    written = ""
    if args.written_sdc:
        lines = pathlib.Path(args.written_sdc).read_text().splitlines()
        found = [match.group(1) for match in map(REFERENCE.match, lines) if match]
        if not found:
            return {}, [f"no header input delay with a reference register in {args.written_sdc}"]
        written = found[0]

    # write the session's inputs and run it
    session = folder / f"session_{corner}.tcl"
    session.write_text(
        f"set corner {corner}\n"
        f"set liberty_files [list {tcl_list(libraries)}]\n"
        f"set netlist {{{args.netlist}}}\n"
        f"set top {args.top}\n"
        f"set spef {{{spef}}}\n"
        f"set def_file {{{args.def_file}}}\n"
        f"set sdc_files [list {tcl_list(args.sdc)}]\n"
        f"set report {{{report}}}\n"
        f"set paths_file {{{paths}}}\n"
        f"set written_reference {{{written}}}\n"
        f"source {args.script}\n")
    code, log = runner.run(f"{args.sta} {session}", log_path, args.timeout)

    # read the summary lines and look for every table
    problems = []
    figures = {}
    for line in log.splitlines():
        match = SUMMARY.match(line)
        if match and match.group(1) == corner:
            figures[match.group(2)] = (float(match.group(3)), int(match.group(4)))
        elif "ports with loads but no hold path" in line:
            problems.append(line.split(": ", 2)[2])
        elif line.startswith("Error"):
            problems.append(f"session error: {line}")
        match = UNCONSTRAINED.match(line)
        if match and match.group(1) == corner:
            figures["unconstrained"] = match.group(2)
    if code != 0 or f"header hold: {corner}: done" not in log:
        problems.append(f"session ended with {code}, see {log_path}")
    text = report.read_text() if report.is_file() else ""
    problems += [f"no table '{section}' in {report}" for section in SECTIONS if section not in text]
    if "unconstrained" not in figures:
        problems.append(f"no count of unconstrained endpoints in {log_path}")
    for check in ("hold", "setup"):
        if check not in figures:
            problems.append(f"no worst {check} slack in {log_path}")
        elif figures[check][1] == 0:
            problems.append(f"no header {check} path was timed")
        elif figures[check][0] < 0:
            problems.append(f"{check} slack {figures[check][0]:.1f} ps on a header path, see {report}")
    return figures, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="path with {corner}")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--written-sdc", help="constraints written with the layout, for its reference register")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--kit-lib", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--script", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # run one session for each corner
    print(f"header hold: {args.top}, corners {', '.join(args.corner)}, {args.jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda corner: run_session(args, corner), args.corner))

    # report each corner
    failed = 0
    for corner, (figures, problems) in zip(args.corner, results):
        for check in ("hold", "setup"):
            if check in figures:
                slack, endpoints = figures[check]
                print(f"header hold: {corner}: worst {check} slack {slack:.1f} ps on {endpoints} endpoints")
        if "unconstrained" in figures:
            print(f"header hold: {corner}: {figures['unconstrained']}")
        for problem in problems:
            print(f"header hold: {corner}: {problem}")
        if not problems:
            print(f"header hold: {corner}: tables in {pathlib.Path(args.out) / (corner + '.txt')}")
        failed += bool(problems)
    print(f"header hold: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"header hold: cannot read an input: {error!r}")
        print("header hold: FAIL")
        sys.exit(1)
