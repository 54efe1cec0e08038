# Flat timing across the levels

import argparse
import concurrent.futures
import glob
import pathlib
import re
import sys

import runner

# A port wider than its net, a parasitics name that the netlist lacks, or a cell without a view
MISMATCH = re.compile(r"does not match net size|\.spef line|not found\. Creating black box")
PHYSICAL_ONLY = re.compile(r"module (FILLER|TAPCELL|DECAP)\w* not found")

# Drivers without parasitics that the timing accepts, each with its reason and the rule it must meet.
# A partially annotated driver has a wire that lacks parasitics, so it is never accepted.
JUSTIFIED = (
    ("open output", "the pin has no net, so nothing was routed or extracted",
     lambda driver: driver["net"] == "-"),
    ("no load", "the net has no load, so no path is timed through it and no timed arc reads its capacitance",
     lambda driver: driver["net"] != "-" and driver["loads"] == "0"),
    ("tie output", "the net holds a constant, so no path is timed through its wire",
     lambda driver: driver["function"] in ("0", "1")),
)
UNJUSTIFIED_SHOWN = 20
DRIVER_COLUMNS = ["kind", "pin", "cell", "net", "loads", "function", "missing_loads"]
UNCONSTRAINED_COLUMNS = ["pin", "cell", "kind", "missing"]

# The clock gates' falling CLK to GCLK arc while the gate is open
GATE_OPEN_ARC = re.compile(r'(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n')
CLOCK_GATE = re.compile(r"^\s*cell \(ICG\w+\)", re.MULTILINE)


def liberty_files(kit, corner, macros, folder=None):
    """Return the kit's LVT and SLVT cells, the RVT port drivers and the SRAMs of a corner.

    With a folder, the SEQ files are copies written there, without the condition on the clock gates' falling arc.
    """
    patterns = [f"{kit}/asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib.gz"
                for vt in ("LVT", "SLVT") for group in ("AO", "INVBUF", "OA", "SIMPLE")]
    patterns += [f"{kit}/asap7sc7p5t_SEQ_{vt}_{corner}_nldm_2*.lib" for vt in ("LVT", "SLVT")]
    patterns += [f"{kit}/asap7sc7p5t_INVBUF_RVT_{corner}_nldm_2*.lib.gz"]
    patterns += [f"{kit}/{macro}.lib" for macro in macros]
    paths = [path for pattern in patterns for path in sorted(glob.glob(pattern)) or [pattern]]
    if folder is None:
        return paths
    return [open_gate_copy(path, folder) if "_SEQ_" in path and pathlib.Path(path).is_file() else path
            for path in paths]


def open_gate_copy(path, folder):
    """Write a copy of a SEQ Liberty file without the condition on its clock gates' falling arc; return its path."""
    # Remove the condition because it is true while scan_en holds SE at 1, and the timer then disables the
    # gate's unconditional arc, the only one that passes a rising edge, so the registers behind it go untimed.
    text = pathlib.Path(path).read_text()
    copy, removed = GATE_OPEN_ARC.subn(r"\1", text)
    gates = len(CLOCK_GATE.findall(text))
    if removed != gates:
        raise ValueError(f"{path} has {gates} clock gates, and {removed} of their arcs have the open-gate condition")
    target = pathlib.Path(folder) / pathlib.Path(path).name
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(copy)
    return str(target)


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def classify_drivers(path, found):
    """Return the count of each justified class and the drivers of none, or raise ValueError."""
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != DRIVER_COLUMNS:
        raise ValueError(f"{path} has no header line")
    counts = {name: 0 for name, _, _ in JUSTIFIED}
    listed = {"unannotated": 0, "partially_unannotated": 0}
    unjustified = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(DRIVER_COLUMNS) or fields[0] not in listed:
            raise ValueError(f"{path} line {number} is not understood: {line}")
        driver = dict(zip(DRIVER_COLUMNS, fields))
        listed[driver["kind"]] += 1
        if driver["kind"] == "partially_unannotated":
            unjustified.append(f"{driver['pin']} (partial, {driver['missing_loads']} loads without parasitics)")
            continue
        name = next((name for name, _, rule in JUSTIFIED if rule(driver)), None)
        if name:
            counts[name] += 1
        else:
            unjustified.append(f"{driver['pin']} ({driver['cell']}, net {driver['net']}, {driver['loads']} loads)")
    if listed != found:
        raise ValueError(f"{path} lists {listed}, the session reported {found}")
    return counts, unjustified


def read_unconstrained(path, found):
    """Return the count of each kind of unconstrained endpoint and the register pins among them, or raise ValueError."""
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != UNCONSTRAINED_COLUMNS:
        raise ValueError(f"{path} has no header line")
    kinds = {"register": 0, "port": 0, "other": 0}
    registers = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(UNCONSTRAINED_COLUMNS) or fields[2] not in kinds \
                or fields[3] not in ("setup", "hold", "setup+hold"):
            raise ValueError(f"{path} line {number} is not understood: {line}")
        endpoint = dict(zip(UNCONSTRAINED_COLUMNS, fields))
        kinds[endpoint["kind"]] += 1
        if endpoint["kind"] == "register":
            registers.append(f"{endpoint['pin']} ({endpoint['cell']}, no {endpoint['missing']} check)")
    if len(lines) - 1 != found:
        raise ValueError(f"{path} lists {len(lines) - 1} endpoints, the session counted {found}")
    return kinds, sorted(registers)


def run_session(args, mode, sdc_files, corner):
    """Write and run one session; return its name, figures and problems."""
    name = f"{mode}_{corner}"
    folder = pathlib.Path(args.out) / name
    folder.mkdir(parents=True, exist_ok=True)
    problems = []

    # Remove the last run's outputs, so that a failed session leaves nothing for the skew check.
    report = folder / "paths.rpt"
    arrivals = folder / "arrivals.tsv"
    unannotated = folder / "unannotated.tsv"
    unconstrained = folder / "unconstrained.tsv"
    for output in (report, arrivals, unannotated, unconstrained):
        output.unlink(missing_ok=True)

    # check every input
    top_spef = args.top_spef.format(corner=corner)
    blocks = []
    for entry in args.block:
        block, pattern = entry.split("=", 1)
        blocks += [block, pattern.format(corner=corner)]
    # The port budget calls this with its own options, which have no --kit-seq.
    copies = None if getattr(args, "kit_seq", False) else folder / "liberty"
    libraries = liberty_files(args.kit_lib, corner, args.macro, copies)
    inputs = args.netlist + sdc_files + [top_spef] + blocks[1::2] + libraries
    missing = [path for path in inputs if not pathlib.Path(path).is_file()]
    if missing:
        return name, {}, [f"missing {path}" for path in missing]

    # write the session's inputs and run it
    session = folder / "session.tcl"
    session.write_text(
        f"set liberty_files [list {tcl_list(libraries)}]\n"
        f"set netlists [list {tcl_list(args.netlist)}]\n"
        f"set top {args.top}\n"
        f"set top_spef {{{top_spef}}}\n"
        f"set block_spefs [list {tcl_list(blocks)}]\n"
        f"set sdc_files [list {tcl_list(sdc_files)}]\n"
        f"set report {{{report}}}\n"
        f"set arrivals {{{arrivals}}}\n"
        f"set unannotated {{{unannotated}}}\n"
        f"set unconstrained {{{unconstrained}}}\n"
        f"source {args.script}\n")
    code, log = runner.run(f"{args.sta} {session}", folder / "session.log", args.timeout)

    # read the figures and the signs of views that disagree
    figures = {}
    mismatches = [line for line in log.splitlines() if MISMATCH.search(line) and not PHYSICAL_ONLY.search(line)]
    if mismatches:
        problems.append(f"{len(mismatches)} netlist or parasitics mismatches, such as: {mismatches[0]}")
    for line in log.splitlines():
        match = re.match(r"FLAT slack (setup|hold) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        match = re.match(r"Found (\d+) (unannotated|partially unannotated) drivers\.$", line)
        if match:
            figures[match.group(2).replace(" ", "_")] = int(match.group(1))
        match = re.match(r"FLAT unconstrained (\d+) of (\d+) endpoints$", line)
        if match:
            figures["unconstrained"], figures["endpoints"] = int(match.group(1)), int(match.group(2))
    if code != 0 or "FLAT done" not in log:
        problems.append(f"session ended with {code}, see {folder / 'session.log'}")

    # judge every driver without parasitics by the justified classes
    found = {kind: figures.get(kind) for kind in ("unannotated", "partially_unannotated")}
    if None in found.values():
        problems.append(f"no parasitics annotation summary in {folder / 'session.log'}")
    elif not unannotated.is_file():
        problems.append(f"no list of unannotated drivers, see {folder / 'session.log'}")
    else:
        try:
            figures["classes"], unjustified = classify_drivers(unannotated, found)
        except ValueError as error:
            problems.append(str(error))
        else:
            if unjustified:
                problems.append(f"drivers without parasitics of no justified class: {len(unjustified)}, "
                                f"see {unannotated}")
                problems += [f"  {driver}" for driver in unjustified[:UNJUSTIFIED_SHOWN]]
                if len(unjustified) > UNJUSTIFIED_SHOWN:
                    problems.append(f"  and {len(unjustified) - UNJUSTIFIED_SHOWN} more")

    # Every register data and scan pin must have a setup and a hold check. Ports and other pins are only
    # counted, since the other pins seen are ones that no path leaves (a buffer without loads, a gate input
    # that a constant blocks, the control clock gate's CLK under its generated clock).
    if "unconstrained" not in figures:
        problems.append(f"no count of unconstrained endpoints in {folder / 'session.log'}")
    elif not unconstrained.is_file():
        problems.append(f"no list of unconstrained endpoints, see {folder / 'session.log'}")
    else:
        try:
            figures["untimed"], registers = read_unconstrained(unconstrained, figures["unconstrained"])
        except ValueError as error:
            problems.append(str(error))
        else:
            if registers:
                problems.append(f"register pins without a setup or hold check: {len(registers)}, see {unconstrained}")
                problems += [f"  {pin}" for pin in registers[:UNJUSTIFIED_SHOWN]]
                if len(registers) > UNJUSTIFIED_SHOWN:
                    problems.append(f"  and {len(registers) - UNJUSTIFIED_SHOWN} more")

    for check in ("setup", "hold"):
        if check not in figures:
            problems.append(f"no {check} slack in {folder / 'session.log'}")
        elif abs(figures[check]) > 1e6:
            problems.append(f"no {check} path was timed")
        elif figures[check] < 0:
            problems.append(f"{check} slack {figures[check]:.1f} ps, see {report}")
    return name, figures, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top-spef", required=True, help="path with {corner}")
    parser.add_argument("--block", action="append", default=[], help="MODULE=SPEF path with {corner}")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC,SDC")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--kit-lib", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--kit-seq", action="store_true",
                        help="read the kit's SEQ files as they are, to show the registers behind held gates untimed")
    parser.add_argument("--script", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    # run one session for each mode and corner
    sessions = []
    for entry in args.mode:
        mode, files = entry.split("=", 1)
        for corner in args.corner:
            sessions.append((mode, files.split(","), corner))
    print(f"flat timing: {args.top}, {len(sessions)} sessions, {args.jobs} at a time")
    for label, reason, _ in JUSTIFIED:
        print(f"flat timing: drivers without parasitics accepted as {label}: {reason}")
    if args.kit_seq:
        print("flat timing: the kit's SEQ files are read as they are, with the clock gates' open-gate condition")
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda session: run_session(args, *session), sessions))

    # report each session
    failed = 0
    for name, figures, problems in results:
        setup = f"{figures['setup']:8.1f}" if "setup" in figures else "       -"
        hold = f"{figures['hold']:8.1f}" if "hold" in figures else "       -"
        unannotated = figures.get("unannotated", "-")
        classes = ", ".join(f"{count} {label}" for label, count in figures.get("classes", {}).items() if count)
        print(f"flat timing: {name:10s} setup {setup} ps  hold {hold} ps  unannotated drivers {unannotated}"
              + (f" ({classes})" if classes else ""))
        if "untimed" in figures:
            kinds = ", ".join(f"{count} {kind}" for kind, count in figures["untimed"].items())
            print(f"flat timing: {name:10s} unconstrained endpoints {figures['unconstrained']} of "
                  f"{figures['endpoints']} ({kinds})")
        for problem in problems:
            print(f"flat timing: {name}: {problem}")
        failed += bool(problems)
    print(f"flat timing: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"flat timing: cannot read an input: {error!r}")
        print("flat timing: FAIL")
        sys.exit(1)
