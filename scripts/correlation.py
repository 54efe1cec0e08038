# Flow and sign-off timing correlation

import argparse
import concurrent.futures
import csv
import glob
import math
import pathlib
import re
import statistics
import sys

import runner

ENDPOINT_COLUMNS = ["check", "endpoint", "slack_ps", "capture_latency_ps", "launch_latency_ps", "arrival_ps",
                    "required_ps", "capture_clock", "capture_pin", "gate", "startpoint"]
ANNOTATION_COLUMNS = ["pin", "kind", "net", "loads", "cell"]
TIMES = ("slack_ps", "capture_latency_ps", "launch_latency_ps", "arrival_ps", "required_ps")
CSV_COLUMNS = ["level", "config", "mode", "check", "corner", "endpoint", "listed_by", "flow_slack_ps",
               "signoff_slack_ps", "slack_difference_ps", "flow_capture_latency_ps", "signoff_capture_latency_ps",
               "capture_latency_difference_ps", "flow_launch_latency_ps", "signoff_launch_latency_ps",
               "launch_latency_difference_ps", "path", "capture_clock", "gate", "startpoint"]

KINDS = ("all", "register to register, behind a clock gate", "register to register, other", "from or to a port")

# Each check is read at its sign-off corner.
CHECK_CORNERS = (("setup", "SS"), ("hold", "FF"))
SHOWN = 20


def progress(text):
    print(f"correlation: {text}", flush=True)


def signoff_liberty(args, corner):
    """Return sign-off's Liberty files of a corner: the kit's cells of all three flavours, each replaced by
    sign-off's own copy where it keeps one, then the macros and the hardened blocks."""
    copies = {pathlib.Path(path).name: path
              for path in glob.glob(f"{args.signoff}/liberty/**/*.lib", recursive=True)}
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(f"{args.kit_lib}/asap7sc7p5t_{group}_{flavour}_{corner}_nldm_2*.lib*"))
            if not found:
                raise FileNotFoundError(f"no {group} {flavour} {corner} Liberty in {args.kit_lib}")
            name = pathlib.Path(found[0]).name.removesuffix(".gz")
            files.append(copies.get(name, found[0]))
    files += [f"{args.kit_lib}/{macro}.lib" for macro in args.macro]
    files += [view.format(corner=corner) for view in args.view]
    return files


def session(args, side, corner):
    """Run one timing session; return its name, its endpoints by check and pin, and its problems."""
    name = f"{side}_{corner}"
    folder = pathlib.Path(args.out) / name
    folder.mkdir(parents=True, exist_ok=True)
    endpoints_file = folder / "endpoints.tsv"
    annotation_file = folder / "unannotated.tsv"
    for output in (endpoints_file, annotation_file):
        output.unlink(missing_ok=True)

    # gather the side's inputs
    environment = {
        "CORE_PERIOD_PS": f"{args.period_ps:g}",
        "CORRELATION_SIDE": side,
        "CORRELATION_CORNER": corner,
        "CORRELATION_SDC_FILES": " ".join(args.sdc),
        "CORRELATION_ENDPOINTS": str(endpoints_file.resolve()),
        "CORRELATION_ANNOTATION": str(annotation_file.resolve()),
    }
    if side == "flow":
        spef = args.flow_spef.format(corner=corner)
        inputs = [args.flow_setup, f"{args.flow_results}/{args.flow_stage}.odb", spef]
        environment.update(CORRELATION_SPEF=spef, CORRELATION_STAGE=args.flow_stage, FLOW_SETUP=args.flow_setup,
                           FLOW_RESULTS=args.flow_results, FLOW_SDC=" ".join(args.sdc), FLOW_CORNERS=corner,
                           PLATFORM_DIR=args.platform)
        if args.slice_views:
            environment["FLOW_SLICE_VIEWS"] = args.slice_views
        command = args.flow_sta
    else:
        spef = f"{args.signoff}/parasitics/{corner}.spef"
        liberty = signoff_liberty(args, corner)
        database = f"{args.signoff}/layout/final.odb"
        inputs = [database, spef] + liberty
        environment.update(CORRELATION_SPEF=spef, CORRELATION_LIBERTY=" ".join(liberty),
                           CORRELATION_DATABASE=database, CORRELATION_ROOT=str(pathlib.Path.cwd()))
        command = args.signoff_sta
    missing = [path for path in inputs + args.sdc if not pathlib.Path(path).is_file()]
    if missing:
        return name, {}, [f"missing {path}" for path in missing]

    # run it
    setting = " ".join(f"{key}='{value}'" for key, value in environment.items())
    progress(f"{name}: {command} {args.script}, log in {folder / 'session.log'}")
    code, log = runner.run(f"env {setting} {command} {args.script}", folder / "session.log", args.timeout)
    if code != 0 or f"correlation: {side} {corner}: done" not in log:
        return name, {}, [f"session ended with {code}, see {folder / 'session.log'}"]
    clocks = {}
    for line in log.splitlines():
        match = re.match(rf"correlation: {side} {corner}: clock (\S+) (\S+) ps$", line)
        if match:
            clocks[match.group(1)] = float(match.group(2))

    # read its endpoints and its drivers without parasitics
    problems = []
    endpoints = read_endpoints(endpoints_file)
    for row in read_rows(annotation_file, ANNOTATION_COLUMNS):
        if row["net"] != "-" and row["loads"] != "0":
            problems.append(f"{row['pin']} ({row['cell']}) drives {row['loads']} loads on {row['net']}, "
                            f"which {spef} leaves {row['kind'].replace('_', ' ')}")
    if len(problems) > SHOWN:
        problems[SHOWN:] = [f"and {len(problems) - SHOWN} more drivers without parasitics"]
    return name, (endpoints, clocks), problems


def read_rows(path, columns):
    """Return the rows of a session's table, or raise ValueError on a line it cannot read."""
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise ValueError(f"{path} has no header line")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise ValueError(f"{path} line {number} is not understood: {line}")
        rows.append(dict(zip(columns, fields)))
    return rows


def read_endpoints(path):
    """Return {(check, endpoint): row} with the worst row of each, times as floats or None."""
    endpoints = {}
    for row in read_rows(path, ENDPOINT_COLUMNS):
        if row["check"] not in ("setup", "hold"):
            raise ValueError(f"{path} has a row of no setup or hold check: {row}")
        for key in TIMES:
            row[key] = None if row[key] == "-" else float(row[key])
        key = (row["check"], row["endpoint"])
        if row["slack_ps"] is None:
            continue
        if key not in endpoints or row["slack_ps"] < endpoints[key]["slack_ps"]:
            endpoints[key] = row
    return endpoints


def signoff_report(args, corner):
    """Return sign-off's own slack of each (check, endpoint) and the period of each clock in ps."""
    path = pathlib.Path(args.signoff) / "timing" / args.mode / corner / "sta.tsv"
    slacks = {}
    clocks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) < 6 or fields[1] not in ("max", "min"):
                raise ValueError(f"{path} line {number} is not understood: {line}")
            key = ("setup" if fields[1] == "max" else "hold", fields[5])
            slack = float(fields[4]) * 1000
            slacks[key] = min(slack, slacks.get(key, slack))
        elif fields[0] == "clock":
            if len(fields) < 3:
                raise ValueError(f"{path} line {number} is not understood: {line}")
            clocks[fields[1]] = float(fields[2]) * 1000
    if not slacks or not clocks:
        raise ValueError(f"{path} gives no slacks or no clocks")
    return slacks, clocks


def difference(flow, signoff, key):
    if flow is None or signoff is None or flow[key] is None or signoff[key] is None:
        return None
    return signoff[key] - flow[key]


def path_kind(row):
    """Return the kind of a session's worst path into an endpoint."""
    if row["capture_pin"] == "-" or row["launch_latency_ps"] is None:
        return "from or to a port"
    if row["gate"] == "-":
        return "register to register, other"
    return "register to register, behind a clock gate"


def listed(flow, signoff, check, count):
    """Return the endpoints among the worst of either side, with the side that lists each."""
    by_side = {}
    for side, endpoints in (("signoff", signoff), ("flow", flow)):
        rows = sorted((row for (kind, _), row in endpoints.items() if kind == check), key=lambda row: row["slack_ps"])
        for row in rows[:count]:
            by_side.setdefault(row["endpoint"], []).append(side)
    return {endpoint: "both" if len(sides) == 2 else sides[0] for endpoint, sides in by_side.items()}


def number(value, digits=2):
    return "-" if value is None else f"{value:.{digits}f}"


def spread(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-", "-", "-"
    return number(statistics.mean(values)), number(min(values)), number(max(values))


def rst_table(columns, rows):
    widths = [max(len(str(cell)) for cell in [column] + [row[index] for row in rows])
              for index, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{column:<{width}}" for column, width in zip(columns, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def join_sides(args, results):
    """Return a row for every listed endpoint with both sides' figures, worst sign-off slack first."""
    rows = []
    for check, corner in CHECK_CORNERS:
        flow = results[f"flow_{corner}"]
        signoff = results[f"signoff_{corner}"]
        for endpoint, side in listed(flow, signoff, check, args.count).items():
            flow_row = flow.get((check, endpoint))
            signoff_row = signoff.get((check, endpoint))
            known = signoff_row or flow_row
            row = {"level": args.level, "config": args.config, "mode": args.mode, "check": check, "corner": corner,
                   "endpoint": endpoint, "listed_by": side}
            for name, key in (("slack", "slack_ps"), ("capture_latency", "capture_latency_ps"),
                              ("launch_latency", "launch_latency_ps")):
                row[f"flow_{name}_ps"] = flow_row[key] if flow_row else None
                row[f"signoff_{name}_ps"] = signoff_row[key] if signoff_row else None
                row[f"{name}_difference_ps"] = difference(flow_row, signoff_row, key)
            row.update(path=path_kind(known), capture_clock=known["capture_clock"], gate=known["gate"],
                       startpoint=known["startpoint"])
            rows.append(row)
    rows.sort(key=lambda row: (row["check"] != "setup", math.inf if row["signoff_slack_ps"] is None
                               else row["signoff_slack_ps"]))
    return rows


def write_report(args, rows, problems, out):
    """Write the CSV and the RST of the listed endpoints."""
    with open(out / "correlation.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, CSV_COLUMNS)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: number(value, 3) if isinstance(value, float) else value
                             for key, value in row.items()})

    # summary by check and by kind of path
    summary = []
    for check, corner in CHECK_CORNERS:
        chosen = [row for row in rows if row["check"] == check]
        for kind in KINDS:
            group = [row for row in chosen if kind in ("all", row["path"])]
            if not group:
                continue
            summary.append([
                f"{check} ({corner})", kind, len(group),
                number(min((row["flow_slack_ps"] for row in group if row["flow_slack_ps"] is not None), default=None)),
                number(min((row["signoff_slack_ps"] for row in group if row["signoff_slack_ps"] is not None),
                           default=None)),
                *spread(row["slack_difference_ps"] for row in group),
                spread(row["capture_latency_difference_ps"] for row in group)[0],
                spread(row["launch_latency_difference_ps"] for row in group)[0]])

    # document
    title = f"Timing correlation of {args.level} ({args.config}, {args.mode} mode)"
    lines = [".. Generated by scripts/correlation.py; do not edit.", "", title, "=" * len(title), "",
             f"The {args.level} layout is timed twice at a core clock period of {args.period_ps:g} ps. The flow "
             f"side reads {args.flow_stage} and {args.flow_spef.format(corner='<corner>')} with the flow's own "
             f"setup and router. The sign-off side reads sign-off's database, Liberty and extraction in "
             f"{args.signoff} with OpenROAD. Setup is read at SS and hold at FF.",
             "",
             f"Every endpoint among the {args.count} worst of either side is listed. A difference is sign-off's "
             f"value less the flow's, so a negative slack difference is time that sign-off takes from the flow's "
             f"reading. The capture latency is the capture clock's arrival at the register clock pin, early for "
             f"setup and late for hold, and the launch latency is the launch clock's at the start register, late "
             f"for setup and early for hold. A path behind a clock gate is one whose capture register is clocked "
             f"through buffers alone from a clock gate, as the flow's routed hold repair picks them.", ""]
    if problems:
        lines += ["Problems", "--------", "", "The run failed, so the figures below are incomplete.", ""]
        lines += [f"- {problem}" for problem in problems] + [""]
    lines += ["Summary", "-------", ""]
    lines += rst_table(["check", "paths", "endpoints", "worst flow slack (ps)", "worst sign-off slack (ps)",
                        "mean slack difference (ps)", "least (ps)", "most (ps)",
                        "mean capture latency difference (ps)", "mean launch latency difference (ps)"], summary)
    for check, corner in CHECK_CORNERS:
        heading = f"{check.capitalize()} at {corner} (ps)"
        lines += ["", heading, "-" * len(heading), ""]
        lines += rst_table(
            ["endpoint", "listed by", "flow slack", "sign-off slack", "difference", "flow capture",
             "sign-off capture", "difference", "launch difference", "clock gate"],
            [[row["endpoint"], row["listed_by"], number(row["flow_slack_ps"]), number(row["signoff_slack_ps"]),
              number(row["slack_difference_ps"]), number(row["flow_capture_latency_ps"]),
              number(row["signoff_capture_latency_ps"]), number(row["capture_latency_difference_ps"]),
              number(row["launch_latency_difference_ps"]), row["gate"]]
             for row in rows if row["check"] == check])
    (out / "correlation.rst").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--flow-setup", required=True)
    parser.add_argument("--flow-results", required=True)
    parser.add_argument("--flow-stage", required=True)
    parser.add_argument("--flow-spef", required=True, help="path, may hold {corner}")
    parser.add_argument("--slice-views", default="")
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the configuration")
    parser.add_argument("--kit-lib", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--view", action="append", default=[], help="Liberty view of a block, may hold {corner}")
    parser.add_argument("--script", required=True)
    parser.add_argument("--flow-sta", required=True)
    parser.add_argument("--signoff-sta", required=True)
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--reproduce-ps", type=float, default=0.05,
                        help="largest difference allowed between the sign-off side and sign-off's own report")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for output in (out / "correlation.csv", out / "correlation.rst"):
        output.unlink(missing_ok=True)

    # time both sides at both corners
    progress(f"{args.level}: flow {args.flow_results}/{args.flow_stage}, sign-off {args.signoff}, "
             f"{args.period_ps:g} ps, {args.mode} mode")
    sessions = [(side, corner) for side in ("flow", "signoff") for _, corner in CHECK_CORNERS]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        outcomes = list(pool.map(lambda pair: session(args, *pair), sessions))
    results = {}
    clocks = {}
    problems = []
    for name, timed, found in outcomes:
        results[name], clocks[name] = timed or ({}, {})
        endpoints = results[name]
        problems += [f"{name}: {problem}" for problem in found]
        if endpoints:
            for check in ("setup", "hold"):
                slacks = [row["slack_ps"] for (kind, _), row in endpoints.items() if kind == check]
                progress(f"{name}: {len(slacks)} {check} endpoints, worst {min(slacks):.2f} ps")

    # hold the sign-off side to sign-off's own report
    for check, corner in CHECK_CORNERS:
        if not results.get(f"signoff_{corner}"):
            continue
        reported, periods = signoff_report(args, corner)
        for side in ("flow", "signoff"):
            own = clocks[f"{side}_{corner}"]
            if own and any(abs(own.get(clock, math.inf) - period) > 0.5 for clock, period in periods.items()):
                problems.append(f"{side}_{corner}: the clock periods {own} are not sign-off's {periods} (ps)")
        timed = results[f"signoff_{corner}"]
        gaps = [abs(timed[key]["slack_ps"] - slack) for key, slack in reported.items()
                if key[0] == check and key in timed]
        unmatched = [key[1] for key in reported if key[0] == check and key not in timed]
        if unmatched:
            problems.append(f"signoff_{corner}: {len(unmatched)} {check} endpoints of sign-off's report are not "
                            f"timed here, such as {unmatched[0]}")
        if gaps and max(gaps) > args.reproduce_ps:
            problems.append(f"signoff_{corner}: {check} slack differs from sign-off's report by up to "
                            f"{max(gaps):.3f} ps")
        progress(f"signoff_{corner}: {check} slack within {max(gaps, default=0):.3f} ps of sign-off's report "
                 f"at {len(gaps)} endpoints")

    # join the sides and report
    if all(results.get(f"{side}_{corner}") for side, corner in sessions):
        rows = join_sides(args, results)
        lost = [row for row in rows if row["flow_slack_ps"] is None or row["signoff_slack_ps"] is None]
        for row in lost[:SHOWN]:
            side = "flow" if row["flow_slack_ps"] is None else "sign-off"
            problems.append(f"{row['check']} endpoint {row['endpoint']} has no slack on the {side} side")
        if len(lost) > SHOWN:
            problems.append(f"and {len(lost) - SHOWN} more endpoints timed on one side only")
        write_report(args, rows, problems, out)
        for check, corner in CHECK_CORNERS:
            chosen = [row for row in rows if row["check"] == check]
            mean, least, most = spread(row["slack_difference_ps"] for row in chosen)
            progress(f"{args.level}: {check} at {corner}: {len(chosen)} endpoints, sign-off less flow slack "
                     f"mean {mean} ps, from {least} to {most} ps")
        progress(f"wrote {out / 'correlation.rst'} and {out / 'correlation.csv'}")
    for problem in problems:
        progress(problem)
    progress("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"correlation: cannot read an input: {error!r}")
        print("correlation: FAIL")
        sys.exit(1)
