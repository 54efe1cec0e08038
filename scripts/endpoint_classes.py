# Failing endpoints by class

import argparse
import collections
import concurrent.futures
import os
import pathlib
import re
import sys
import time

import runner
from flat_timing import MISMATCH, PHYSICAL_ONLY, UNJUSTIFIED_SHOWN, liberty_files, read_unconstrained, tcl_list

COLUMNS = ["check", "group", "slack_ps", "startpoint", "endpoint", "launch_clock", "capture_clock", "role"]
CHECKS = ("setup", "hold")
OUT_COLUMNS = ["class", "mode", "corner", "check", "slack_ps", "startpoint", "endpoint", "group",
               "launch_clock", "capture_clock", "role"]

# Names inside the slice, with or without the prefix of a slice copy in the engine
INSIDE = r"(slice\[\d+\]\.u_lookup_slice/)?"

# A row falls in the first class whose field matches its pattern, so the order matters: a header
# input in the shift mode is scan, and a trunk SRAM read is not counted with the bucket reads.
# The clocks field is the launch and the capture clock, joined by '>'.
CLASSES = (
    ("scan", "mode", r"shift$"),
    ("ctrl_clk and core_clk", "clocks", r"(ctrl_clk>core_clk|core_clk>ctrl_clk)$"),
    ("header inputs", "startpoint", r"hdr_(valid|start|port|data)(\[\d+\])?$"),
    ("result outputs", "endpoint", r"res_(valid|desc)(\[\d+\])?$"),
    ("trunk read", "startpoint", INSIDE + r"u_trunk_select\.u_trunk\.u_macro/rd_out\[\d+\]$"),
    ("SRAM reads into the bucket", "startpoint", INSIDE + r"u_\w+\.u_(bank[01]|map)\.u_macro/rd_out\[\d+\]$"),
    ("stash and zone compares", "endpoint",
     INSIDE + r"u_(forwarding|zoning)_table\.(stage5_|hit|permit|payload)\S*/\w+$"),
    ("counters and register file", "endpoint", r"u_(slice_counters|engine_registers)\.\S+$"),
    ("other", "endpoint", r".*"),
)
OTHER = CLASSES[-1][0]


def read_rows(path, mode, corner):
    """Return the rows of a session's failing endpoints, or raise ValueError on any line it cannot read."""
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{path} has no header line")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not all(fields):
            raise ValueError(f"{path} line {number} is not understood: {line}")
        row = dict(zip(COLUMNS, fields))
        try:
            row["slack_ps"] = float(row["slack_ps"])
        except ValueError:
            raise ValueError(f"{path} line {number} has no slack: {line}") from None
        if row["check"] not in CHECKS:
            raise ValueError(f"{path} line {number} has no setup or hold check: {line}")
        if not row["slack_ps"] < 0:
            raise ValueError(f"{path} line {number} is no failing endpoint: {line}")
        row.update(mode=mode, corner=corner, clocks=f"{row['launch_clock']}>{row['capture_clock']}")
        row["class"] = classify(row)
        rows.append(row)
    return rows


def classify(row):
    for name, field, pattern in CLASSES:
        if re.match(pattern, row[field]):
            return name
    raise ValueError(f"no class for {row['startpoint']} -> {row['endpoint']}")


def worst_per_endpoint(rows):
    """Keep the worst row of each endpoint and check; return them and the count of rows dropped."""
    worst = {}
    for row in rows:
        key = (row["check"], row["endpoint"])
        if key not in worst or row["slack_ps"] < worst[key]["slack_ps"]:
            worst[key] = row
    return list(worst.values()), len(rows) - len(worst)


def run_session(args, mode, sdc_files, corner):
    """Write and run one session; return its name, rows, figures and problems."""
    name = f"{mode}_{corner}"
    folder = pathlib.Path(args.out) / name
    folder.mkdir(parents=True, exist_ok=True)

    # Remove the last run's outputs, so that a failed session cannot leave old rows behind.
    violations = folder / "failing.tsv"
    report = folder / "paths.rpt"
    unconstrained = folder / "unconstrained.tsv"
    for output in (violations, report, unconstrained):
        output.unlink(missing_ok=True)

    # check every input
    top_spef = args.top_spef.format(corner=corner)
    blocks = []
    for entry in args.block:
        block, pattern = entry.split("=", 1)
        blocks += [block, pattern.format(corner=corner)]
    libraries = liberty_files(args.kit_lib, corner, args.macro, folder / "liberty")
    libraries += [view.format(corner=corner) for view in args.view]
    inputs = args.netlist + sdc_files + [top_spef] + blocks[1::2] + libraries
    missing = [path for path in inputs if not pathlib.Path(path).is_file()]
    if missing:
        return name, [], {}, [f"missing {path}" for path in missing]

    # write the session's inputs and run it
    session = folder / "session.tcl"
    session.write_text(
        f"set threads {args.threads}\n"
        f"set liberty_files [list {tcl_list(libraries)}]\n"
        f"set netlists [list {tcl_list(args.netlist)}]\n"
        f"set top {args.top}\n"
        f"set top_spef {{{top_spef}}}\n"
        f"set block_spefs [list {tcl_list(blocks)}]\n"
        f"set sdc_files [list {tcl_list(sdc_files)}]\n"
        f"set violations {{{violations}}}\n"
        f"set report {{{report}}}\n"
        f"set unconstrained {{{unconstrained}}}\n"
        f"source {args.script}\n")
    print(f"endpoint classes: {args.level} {name}: session started")
    start = time.monotonic()
    code, log = runner.run(f"{args.sta} {session}", folder / "session.log", args.timeout)
    seconds = time.monotonic() - start
    print(f"endpoint classes: {args.level} {name}: session ended with {code} after {seconds:.0f} s")

    # check the log, then read the rows
    problems = []
    figures = {"seconds": seconds}
    mismatches = [line for line in log.splitlines() if MISMATCH.search(line) and not PHYSICAL_ONLY.search(line)]
    if mismatches:
        problems.append(f"{len(mismatches)} netlist or parasitics mismatches, such as: {mismatches[0]}")
    for line in log.splitlines():
        match = re.match(r"CLASSES (endpoints|rows \w+|violations \w+) (\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
        match = re.match(r"CLASSES unconstrained (\d+) of \d+ endpoints$", line)
        if match:
            figures["unconstrained"] = int(match.group(1))
        match = re.match(r"Found (\d+) unannotated drivers\.$", line)
        if match:
            figures["unannotated"] = int(match.group(1))
    if code != 0 or "CLASSES done" not in log:
        return name, [], figures, problems + [f"session ended with {code}, see {folder / 'session.log'}"]
    if "unconstrained" not in figures:
        return name, [], figures, problems + [f"no count of unconstrained endpoints in {folder / 'session.log'}"]
    try:
        rows = read_rows(violations, mode, corner)
        figures["untimed"], registers = read_unconstrained(unconstrained, figures["unconstrained"])
    except (OSError, ValueError) as error:
        return name, [], figures, problems + [str(error)]

    # An untimed register would be missing from the table, so the session gives no result.
    if registers:
        problems.append(f"register pins without a setup or hold check: {len(registers)}, see {unconstrained}")
        problems += [f"  {pin}" for pin in registers[:UNJUSTIFIED_SHOWN]]
        if len(registers) > UNJUSTIFIED_SHOWN:
            problems.append(f"  and {len(registers) - UNJUSTIFIED_SHOWN} more")

    # The rows must cover exactly the endpoints that the timer counts as failing.
    unique, figures["repeated"] = worst_per_endpoint(rows)
    for check in CHECKS:
        listed = sum(row["check"] == check for row in unique)
        counted = figures.get(f"violations {check}")
        if counted is None:
            problems.append(f"no {check} violation count in {folder / 'session.log'}")
        elif listed != counted:
            problems.append(f"{listed} failing {check} endpoints listed, the timer counts {counted}")
    return name, unique, figures, problems


def read_session_rows(entry):
    """Return the rows of a TSV named as MODE_CORNER=PATH, taken without a session."""
    name, path = entry.split("=", 1)
    mode, corner = name.rsplit("_", 1)
    try:
        rows = read_rows(path, mode, corner)
    except (OSError, ValueError) as error:
        return name, [], {}, [str(error)]
    unique, repeated = worst_per_endpoint(rows)
    return name, unique, {"repeated": repeated}, []


def summarize(rows):
    """Return {(class, mode, corner, check): (count, wns, tns, worst row)}."""
    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row["class"], row["mode"], row["corner"], row["check"])].append(row)
    summary = {}
    for key, members in groups.items():
        worst = min(members, key=lambda row: row["slack_ps"])
        summary[key] = (len(members), worst["slack_ps"], sum(row["slack_ps"] for row in members), worst)
    return summary


def table_rows(rows, sessions, endpoints, broken):
    """Return the table's lines as lists of cells, classes first, then a total for each session and one in all."""
    summary = summarize(rows)
    order = {name: index for index, (name, _, _) in enumerate(CLASSES)}
    lines = []
    for key in sorted(summary, key=lambda key: (order[key[0]], sessions.index(key[1:3]), CHECKS.index(key[3]))):
        count, wns, tns, worst = summary[key]
        lines.append([*key, str(count), f"{wns:.1f}", f"{tns:.1f}", f"{worst['startpoint']} -> {worst['endpoint']}"])
    for mode, corner in sessions:
        for check in CHECKS:
            members = [row for row in rows if (row["mode"], row["corner"], row["check"]) == (mode, corner, check)]
            count = f"{len(members)} of {endpoints[(mode, corner)]}" if (mode, corner) in endpoints else str(len(members))
            if (mode, corner) in broken:
                lines.append(["total", mode, corner, check, "no result", "-", "-", "-"])
            elif members:
                worst = min(members, key=lambda row: row["slack_ps"])
                lines.append(["total", mode, corner, check, count, f"{worst['slack_ps']:.1f}",
                              f"{sum(row['slack_ps'] for row in members):.1f}", f"{worst['startpoint']} -> {worst['endpoint']}"])
            else:
                lines.append(["total", mode, corner, check, count, "-", "-", "-"])
    if rows:
        lines.append(["total", "all", "all", "both", str(len(rows)), f"{min(row['slack_ps'] for row in rows):.1f}",
                      f"{sum(row['slack_ps'] for row in rows):.1f}", ""])
    else:
        lines.append(["total", "all", "all", "both", "0", "-", "-", ""])
    return lines


def write_table(path, args, lines, rows, notes):
    """Write the reStructuredText table and the list of endpoints of no named class."""
    title = f"Failing endpoints of the {args.level} level at {args.period_ps} ps"
    text = [".. Generated by scripts/endpoint_classes.py, do not edit.", "", title, "=" * len(title), "",
            f"The sessions time {' and '.join(args.netlist)} with the core clock at {args.period_ps} ps "
            f"(CORE_PERIOD_PS). WNS and TNS are in ps. The total of each session gives its failing endpoints "
            f"out of all the endpoints that it times.", ""]
    headers = ["Class", "Mode", "Corner", "Check", "Endpoints", "WNS", "TNS", "Worst path"]
    text += [".. list-table::", "   :header-rows: 1", ""]
    for cells in [headers] + lines:
        for index, cell in enumerate(cells):
            if index == len(cells) - 1 and " -> " in cell:
                start, end = cell.split(" -> ")
                cell = f"``{start}`` -> ``{end}``"
            text.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    text.append("")
    others = sorted((row for row in rows if row["class"] == OTHER), key=lambda row: row["slack_ps"])
    text += ["Endpoints of no named class", "---------------------------", ""]
    if others:
        text += [f"* {row['mode']} {row['corner']} {row['check']} {row['slack_ps']:.1f} ps: "
                 f"``{row['startpoint']}`` -> ``{row['endpoint']}`` ({row['launch_clock']} to {row['capture_clock']})"
                 for row in others]
    else:
        text.append("None.")
    if notes:
        text += ["", "Notes", "-----", ""] + [f"* {note}" for note in notes]
    pathlib.Path(path).write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="name of the level in the table")
    parser.add_argument("--period-ps", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rows", action="append", default=[],
                        help="MODE_CORNER=TSV of failing endpoints to class without a session")
    parser.add_argument("--top")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--top-spef", help="path with {corner}")
    parser.add_argument("--block", action="append", default=[], help="MODULE=SPEF path with {corner}")
    parser.add_argument("--view", action="append", default=[], help="Liberty view of a hardened block, with {corner}")
    parser.add_argument("--mode", action="append", default=[], help="NAME=SDC,SDC")
    parser.add_argument("--corner", action="append", default=[])
    parser.add_argument("--kit-lib")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--script")
    parser.add_argument("--sta")
    parser.add_argument("--jobs", type=int, default=3, choices=range(1, 4))
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # run one session for each mode and corner, or read the rows given
    if args.rows:
        print(f"endpoint classes: {args.level}: classing {len(args.rows)} lists of failing endpoints")
        results = [read_session_rows(entry) for entry in args.rows]
    else:
        for option in ("top", "top_spef", "kit_lib", "script", "sta", "netlist", "mode", "corner"):
            if not getattr(args, option):
                parser.error(f"--{option.replace('_', '-')} is needed to run the sessions")
        os.environ["CORE_PERIOD_PS"] = str(args.period_ps)
        sessions = []
        for entry in args.mode:
            mode, files = entry.split("=", 1)
            for corner in args.corner:
                sessions.append((mode, files.split(","), corner))
        print(f"endpoint classes: {args.level}: {args.top} at CORE_PERIOD_PS={args.period_ps}, "
              f"{len(sessions)} sessions, {args.jobs} at a time with {args.threads} threads each")
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            results = list(pool.map(lambda session: run_session(args, *session), sessions))

    # gather the rows and the problems of every session
    rows = []
    sessions = []
    endpoints = {}
    notes = []
    broken = set()
    for name, found, figures, problems in results:
        mode, corner = name.rsplit("_", 1)
        sessions.append((mode, corner))
        rows += found
        if "endpoints" in figures:
            endpoints[(mode, corner)] = figures["endpoints"]
        if figures.get("repeated"):
            notes.append(f"{name}: {figures['repeated']} endpoints fail in more than one path group, "
                         "each is counted once at its worst slack")
        if "unannotated" in figures:
            notes.append(f"{name}: {figures['unannotated']} drivers without parasitics, as the timer reports them")
        if "untimed" in figures:
            kinds = ", ".join(f"{count} {kind}" for kind, count in figures["untimed"].items())
            notes.append(f"{name}: {figures['unconstrained']} endpoints without a setup or hold check ({kinds}), "
                         f"listed in {name}/unconstrained.tsv")
        if "seconds" in figures:
            notes.append(f"{name}: session took {figures['seconds']:.0f} s")
        for problem in problems:
            print(f"endpoint classes: {args.level} {name}: {problem}")
        if problems:
            broken.add((mode, corner))
            notes.append(f"{name}: no result, {problems[0]}")

    # write every failing endpoint with its class
    rows.sort(key=lambda row: (sessions.index((row["mode"], row["corner"])), CHECKS.index(row["check"]), row["slack_ps"]))
    with open(out / "failing_endpoints.tsv", "w") as table:
        table.write("\t".join(OUT_COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(f"{row[column]:.3f}" if column == "slack_ps" else row[column]
                                  for column in OUT_COLUMNS) + "\n")

    # write and show the table
    lines = table_rows(rows, sessions, endpoints, broken)
    write_table(out / "endpoint_classes.rst", args, lines, rows, notes)
    widths = [max(len(cells[index]) for cells in lines) for index in range(7)]
    for cells in lines:
        print("endpoint classes: " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)) + "  " + cells[7])
    for row in rows:
        if row["class"] == OTHER:
            print(f"endpoint classes: other: {row['mode']} {row['corner']} {row['check']} {row['slack_ps']:.1f} ps "
                  f"{row['startpoint']} -> {row['endpoint']}")
    for note in notes:
        print(f"endpoint classes: note: {note}")
    print(f"endpoint classes: {len(rows)} failing endpoints, table in {out / 'endpoint_classes.rst'}")
    if broken:
        print(f"endpoint classes: {len(broken)} of {len(sessions)} sessions gave no result")
    print(f"endpoint classes: {'FAIL' if broken else 'done'}")
    return 1 if broken else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"endpoint classes: cannot read an input: {error!r}")
        print("endpoint classes: FAIL")
        sys.exit(1)
