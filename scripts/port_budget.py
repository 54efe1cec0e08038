# Slice port budgets on the flat engine

import argparse
import concurrent.futures
import os
import pathlib
import re
import sys
import time

import flat_timing

BUDGET_LINE = re.compile(r"\s*set_(input|output)_delay\s.*\s-(max|min)\s+(-?\d+(?:\.\d+)?)\s+\$(header|result)\s*$")
MEANS_COLUMNS = ["level", "registers", "early_ps", "late_ps", "mean_ps", "clock_pin_early_ps", "clock_pin_late_ps",
                 "shared_spread_ps"]
CROSSING_COLUMNS = ["level", "direction", "pin", "port", "cells", "top_max_ps", "top_min_ps"]
CORNERS = ("SS", "FF")

# Tables of the figures: title, the key that picks the worst copy, how, and columns (title, key, format).
# The worst pin is the fourth column of each.
TABLES = (
    ("header at SS, ps (offset is the engine's mean less the slice's)", "header_needed", max,
     (("top", "header_top", ".1f"), ("offset", "offset_SS", "+.1f"), ("needed", "header_needed", ".1f"),
      ("worst pin", "header_pin", "s"), ("tree spread", "spread_SS", ".1f"),
      ("with spread", "header_with_spread", ".1f"))),
    ("result at SS, ps", "result_needed", max,
     (("top", "result_top", ".1f"), ("offset", "offset_SS", "+.1f"), ("tree spread", "spread_SS", ".1f"),
      ("needed", "result_needed", ".1f"), ("worst pin", "result_pin", "s"))),
    ("header minimum at FF, the largest min input delay the slice may assume, ps", "header_min_allowed", min,
     (("top", "header_early_top", ".1f"), ("offset", "offset_FF", "+.1f"), ("allowed", "header_min_allowed", ".1f"),
      ("worst pin", "header_early_pin", "s"), ("tree spread", "spread_FF", ".1f"),
      ("with spread", "header_min_with_spread", ".1f"))),
    ("result minimum at FF, the largest min output delay the slice may assume, ps", "result_min_allowed", min,
     (("top", "result_early_top", ".1f"), ("offset", "offset_FF", "+.1f"), ("tree spread", "spread_FF", ".1f"),
      ("allowed", "result_min_allowed", ".1f"), ("worst pin", "result_early_pin", "s"))),
)


def read_budgets(path):
    """Return the header and result delays of an SDC by (group, side), or raise ValueError."""
    budgets = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        match = BUDGET_LINE.match(line)
        if not match:
            continue
        kind, side, value, group = match.groups()
        if kind != ("input" if group == "header" else "output"):
            raise ValueError(f"{path} line {number} sets an {kind} delay on the {group}")
        if (group, side) in budgets:
            raise ValueError(f"{path} line {number} sets the {group} -{side} delay a second time")
        budgets[group, side] = float(value)
    for group in ("header", "result"):
        for side in ("max", "min"):
            if (group, side) not in budgets:
                raise ValueError(f"{path} has no {group} -{side} delay")
    return budgets


def read_table(path, columns):
    """Return the rows of a session table as dicts, or raise ValueError."""
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise ValueError(f"{path} has no header line")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise ValueError(f"{path} line {number} is not understood: {line}")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        raise ValueError(f"{path} lists nothing")
    return rows


def run_corner(args, sdc_files, corner):
    """Run the flat session of one corner; return its figures, means, crossings and problems."""
    folder = pathlib.Path(args.out) / f"func_{corner}"
    means_path = folder / "clock_means.tsv"
    crossings_path = folder / "crossings.tsv"
    for output in (means_path, crossings_path):
        output.unlink(missing_ok=True)

    # The flat timing's own judgement of the session stands, except its slack, which the flat timing check judges.
    _, figures, problems = flat_timing.run_session(args, "func", sdc_files, corner)
    notes = [problem for problem in problems if re.match(r"(setup|hold) slack -\d", problem)]
    problems = [problem for problem in problems if problem not in notes]
    log = folder / "session.log"
    if not log.is_file() or "BUDGET done" not in log.read_text(errors="replace").splitlines():
        problems.append(f"the budget measurement did not finish, see {log}")
    if problems:
        return figures, notes, None, None, problems

    # read the clock means and the top side of every crossing
    try:
        means = {}
        for row in read_table(means_path, MEANS_COLUMNS):
            means[row["level"]] = {key: (None if row[key] == "-" else float(row[key])) for key in MEANS_COLUMNS[2:]}
            if None in means[row["level"]].values() and row["level"] != "top":
                raise ValueError(f"{means_path} lacks a clock arrival of {row['level']}")
        crossings = {}
        for row in read_table(crossings_path, CROSSING_COLUMNS):
            key = (row["level"], row["direction"], row["pin"])
            if row["direction"] not in ("header", "result") or key in crossings:
                raise ValueError(f"{crossings_path} has an unexpected row: {row}")
            used = row["top_max_ps"] != "-"
            if not used and row["direction"] != "header":
                raise ValueError(f"{crossings_path} has a result pin without figures: {row['pin']}")
            crossings[key] = {"port": row["port"], "used": used,
                              "top_max": float(row["top_max_ps"]) if used else None,
                              "top_min": float(row["top_min_ps"]) if used else None}
    except (OSError, ValueError) as error:
        return figures, notes, None, None, [str(error)]
    return figures, notes, means, crossings, []


def worst(items, largest):
    """Return the (value, pin) with the largest or smallest value."""
    return (max if largest else min)(items, key=lambda item: item[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top-spef", required=True, help="path with {corner}")
    parser.add_argument("--block", action="append", required=True, help="MODULE=SPEF path with {corner}")
    parser.add_argument("--engine-sdc", required=True)
    parser.add_argument("--sdc", action="append", default=[], help="further constraints of the session")
    parser.add_argument("--slice-sdc", required=True)
    parser.add_argument("--kit-lib", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--script", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    started = time.monotonic()

    # read both levels' budgets
    try:
        engine = read_budgets(args.engine_sdc)
        block = read_budgets(args.slice_sdc)
    except (OSError, ValueError) as error:
        print(f"port budgets: cannot read the budgets: {error}")
        print("port budgets: FAIL")
        return 1
    period = f"core period {os.environ['CORE_PERIOD_PS']} ps" if "CORE_PERIOD_PS" in os.environ else "CORE_PERIOD_PS not set"
    print(f"port budgets: {args.top}, {period}, flat sessions at {' and '.join(CORNERS)}")
    for name, budgets in ((args.engine_sdc, engine), (args.slice_sdc, block)):
        print(f"port budgets: {name}: header -max {budgets['header', 'max']:g} -min {budgets['header', 'min']:g} ps, "
              f"result -max {budgets['result', 'max']:g} -min {budgets['result', 'min']:g} ps")

    # run both corners
    sdc_files = [args.engine_sdc] + args.sdc
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = dict(zip(CORNERS, pool.map(lambda corner: run_corner(args, sdc_files, corner), CORNERS)))
    failed = False
    for corner, (figures, notes, _, _, problems) in results.items():
        slacks = "  ".join(f"{check} {figures[check]:.1f} ps" for check in ("setup", "hold") if check in figures)
        print(f"port budgets: {corner}: flat slack {slacks or '-'}")
        for problem in notes:
            print(f"port budgets: {corner}: note, flat {problem}")
        for problem in problems:
            print(f"port budgets: {corner}: {problem}")
        failed |= bool(problems)
    if failed:
        print("port budgets: FAIL")
        return 1
    means = {corner: results[corner][2] for corner in CORNERS}
    crossings = {corner: results[corner][3] for corner in CORNERS}

    # both sessions must list the same copies and pins
    copies = sorted(level for level in means["SS"] if level != "top")
    problems = []
    if "top" not in means["SS"] or not copies or sorted(means["FF"]) != sorted(means["SS"]):
        problems.append("the sessions list different levels or no copy of the slice")
    if {key: row["used"] for key, row in crossings["SS"].items()} != {key: row["used"] for key, row in crossings["FF"].items()}:
        problems.append("the sessions list different header and result pins")
    if {key[0] for key in crossings["SS"]} != set(copies):
        problems.append("the header and result pins are not of the slice copies whose clocks were measured")
    for copy in copies:
        for direction in ("header", "result"):
            if not any(key[:2] == (copy, direction) and row["used"] for key, row in crossings["SS"].items()):
                problems.append(f"{copy} has no timed {direction} pin")
    if problems:
        for problem in problems:
            print(f"port budgets: {problem}")
        print("port budgets: FAIL")
        return 1

    # clock means of each level
    for corner in CORNERS:
        top = means[corner]["top"]["mean_ps"]
        slices = [means[corner][copy]["mean_ps"] for copy in copies]
        print(f"port budgets: {corner}: mean clock arrival {top:.1f} ps over the top's registers, "
              f"{min(slices):.1f} to {max(slices):.1f} ps over each slice copy's")
    unused = sum(not row["used"] for row in crossings["SS"].values())
    if unused:
        print(f"port budgets: {unused} header pins are unused inside their slice, so they start no path and need no budget")

    # Each level counts its port delays from its own mean clock arrival, so a slice's budget is the
    # engine's, plus the top's part of the path, plus the offset of the engine's mean from the slice's.
    # The slice's own sign-off sees none of the derate spread of the engine's tree above its clock pin,
    # through which the engine's header paths capture and its result paths launch, so both budgets
    # cover that spread too.
    figures = {}
    for copy in copies:
        offset = {corner: means[corner]["top"]["mean_ps"] - means[corner][copy]["mean_ps"] for corner in CORNERS}
        spread = {corner: means[corner][copy]["clock_pin_late_ps"] - means[corner][copy]["clock_pin_early_ps"]
                  - means[corner][copy]["shared_spread_ps"] for corner in CORNERS}
        pins = {direction: [(row, key[2]) for key, row in crossings["SS"].items()
                            if key[:2] == (copy, direction) and row["used"]] for direction in ("header", "result")}
        early = {direction: [(crossings["FF"][copy, direction, pin], pin) for _, pin in pins[direction]]
                 for direction in ("header", "result")}
        header_top, header_pin = worst([(row["top_max"], pin) for row, pin in pins["header"]], True)
        result_top, result_pin = worst([(row["top_max"], pin) for row, pin in pins["result"]], True)
        header_early, header_early_pin = worst([(row["top_min"], pin) for row, pin in early["header"]], False)
        result_early, result_early_pin = worst([(row["top_min"], pin) for row, pin in early["result"]], False)
        figures[copy] = {
            "offset_SS": offset["SS"], "offset_FF": offset["FF"], "spread_SS": spread["SS"], "spread_FF": spread["FF"],
            "header_top": header_top, "header_pin": header_pin,
            "header_needed": engine["header", "max"] + header_top + offset["SS"],
            "header_with_spread": engine["header", "max"] + header_top + offset["SS"] + spread["SS"],
            "result_top": result_top, "result_pin": result_pin,
            "result_needed": engine["result", "max"] + result_top - offset["SS"] + spread["SS"],
            "header_early_top": header_early, "header_early_pin": header_early_pin,
            "header_min_allowed": engine["header", "min"] + header_early + offset["FF"],
            "header_min_with_spread": engine["header", "min"] + header_early + offset["FF"] - spread["FF"],
            "result_early_top": result_early, "result_early_pin": result_early_pin,
            "result_min_allowed": engine["result", "min"] + result_early - offset["FF"] - spread["FF"],
        }

    # tables by copy, then the worst copy
    rows = [(copy, figures[copy]) for copy in copies]
    for title, key, pick, columns in TABLES:
        print(f"port budgets: {title}")
        cells = [["copy"] + [name for name, _, _ in columns]]
        for copy, row in rows + [("overall", pick(figures.values(), key=lambda item: item[key]))]:
            cells.append([copy] + [format(row[field], spec) for _, field, spec in columns])
        widths = [max(len(line[index]) for line in cells) for index in range(len(cells[0]))]
        names = [index for index, name in enumerate(cells[0]) if name in ("copy", "worst pin")]
        for line in cells:
            print("port budgets:   " + "  ".join(text.ljust(width) if index in names else text.rjust(width)
                                                 for index, (text, width) in enumerate(zip(line, widths))).rstrip())

    # judge the slice's maximum budgets, and report its minimum delays
    failed = False
    for group, key in (("header", "header_with_spread"), ("result", "result_needed")):
        copy = max(copies, key=lambda name: figures[name][key])
        needed = figures[copy][key]
        given = block[group, "max"]
        pin = figures[copy][f"{group}_pin"]
        if group == "header":
            print(f"port budgets: header -max without the tree spread {figures[copy]['header_needed']:.1f} ps "
                  f"at {copy}/{pin}, with it {needed:.1f} ps")
        verdict = f"met by {given - needed:.1f} ps" if given >= needed else f"SHORT by {needed - given:.1f} ps"
        print(f"port budgets: {group} -max {given:g} ps in {args.slice_sdc}, {needed:.1f} ps needed at {copy}/{pin}: {verdict}")
        failed |= given < needed
    for group, key in (("header", "header_min_with_spread"), ("result", "result_min_allowed")):
        copy = min(copies, key=lambda name: figures[name][key])
        allowed = figures[copy][key]
        given = block[group, "min"]
        pin = figures[copy][f"{group}_early_pin"]
        if group == "header":
            print(f"port budgets: header -min without the tree spread at most {figures[copy]['header_min_allowed']:.1f} ps "
                  f"at {copy}/{pin}, with it {allowed:.1f} ps")
        verdict = "covered" if given <= allowed else f"SHORT by {given - allowed:.1f} ps"
        print(f"port budgets: {group} -min {given:g} ps in {args.slice_sdc}, at most {allowed:.1f} ps allowed "
              f"at {copy}/{pin}: {verdict}")
        failed |= given > allowed
    print(f"port budgets: {time.monotonic() - started:.0f} s")
    print(f"port budgets: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"port budgets: cannot read an input: {error!r}")
        print("port budgets: FAIL")
        sys.exit(1)
