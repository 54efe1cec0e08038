# Slice port budgets

import argparse
import concurrent.futures
import fnmatch
import pathlib
import re
import sys
import time
import tomllib

import flat_timing

MEANS_COLUMNS = ["level", "registers", "early_ps", "late_ps", "mean_ps", "clock_pin_early_ps", "clock_pin_late_ps",
                 "shared_spread_ps"]
CROSSING_COLUMNS = ["level", "direction", "kind", "pin", "far", "cells", "engine_max_ps", "engine_min_ps", "top_max_ps",
                    "top_min_ps", "slack_max_ps", "slack_min_ps"]
PORT_COLUMNS = ["port", "direction", "kind", "budget_max_ps", "budget_min_ps", "slack_max_ps", "slack_min_ps"]
KINDS = ("port", "register", "unused", "untimed", "constant")
CORNERS = ("SS", "FF")
DELAY_KEYS = {"input": "input_ns", "output": "output_ns"}
ENTRY_KEYS = {"name", "modes", "input_ns", "output_ns", "load_ff"}

# Tables of the header and result figures of the functional mode: title, the key that picks the
# worst copy, how, and columns (title, key, format). The worst pin is the fourth column of each.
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
    """Return the [[timing.port]] entries of a budget file, or raise ValueError."""
    with open(path, "rb") as stream:
        try:
            data = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            raise ValueError(f"{path} is not TOML: {error}") from error
    if set(data) != {"timing"} or set(data["timing"]) != {"port"} or not isinstance(data["timing"]["port"], list):
        raise ValueError(f"{path} holds more than [[timing.port]] entries")
    entries = []
    for number, entry in enumerate(data["timing"]["port"], 1):
        where = f"{path} entry {number}"
        if set(entry) - ENTRY_KEYS:
            raise ValueError(f"{where} has keys that the slice's constraints do not apply: {sorted(set(entry) - ENTRY_KEYS)}")
        for key in ("name", "modes"):
            if key in entry and (not isinstance(entry[key], list) or not entry[key]
                                 or not all(isinstance(item, str) and item for item in entry[key])):
                raise ValueError(f"{where} has no list of names under {key}")
        if "name" not in entry or not any(key in entry for key in DELAY_KEYS.values()):
            raise ValueError(f"{where} lacks a name or a delay")
        for key in DELAY_KEYS.values():
            if key in entry:
                value = entry[key]
                if not isinstance(value, list) or len(value) != 2 \
                        or not all(isinstance(item, (int, float)) for item in value) or value[0] > value[1]:
                    raise ValueError(f"{where} has no [min, max] under {key}")
        entries.append(entry)
    if not entries:
        raise ValueError(f"{path} has no [[timing.port]] entry")
    return entries


def label(entry):
    return ", ".join(entry["name"])


def binding(entries, mode, key, pin):
    """Return the index of the entry that binds a pin's delay in a mode, the first that names it, or None."""
    for index, entry in enumerate(entries):
        if key in entry and mode in entry.get("modes", [mode]) \
                and any(fnmatch.fnmatchcase(pin, pattern) for pattern in entry["name"]):
            return index
    return None


def value_of(text):
    return None if text == "-" else float(text)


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


def read_session(folder, level):
    """Return a session's clock period and tables: the flat engine's means and crossings, or the slice's ports."""
    log = folder / "session.log"
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    if "BUDGET done" not in lines:
        raise ValueError(f"the budget measurement did not finish, see {log}")
    periods = [float(match.group(1)) for match in map(re.compile(r"BUDGET clock \S+ period (\S+)$").match, lines) if match]
    if len(periods) != 1:
        raise ValueError(f"{log} gives no single clock period")

    if level == "slice":
        ports = {}
        for row in read_table(folder / "ports.tsv", PORT_COLUMNS):
            if row["kind"] not in ("timed", "untimed", "constant") or row["direction"] not in DELAY_KEYS \
                    or row["port"] in ports:
                raise ValueError(f"{folder / 'ports.tsv'} has an unexpected row: {row}")
            ports[row["port"]] = {"direction": row["direction"], "kind": row["kind"],
                                  **{key[:-3]: value_of(row[key]) for key in PORT_COLUMNS[3:]}}
            if row["kind"] == "timed" and None in (ports[row["port"]]["budget_max"], ports[row["port"]]["budget_min"]):
                raise ValueError(f"{folder / 'ports.tsv'} gives {row['port']} no budget")
        return periods[0], ports

    means = {}
    for row in read_table(folder / "clock_means.tsv", MEANS_COLUMNS):
        means[row["level"]] = {key: value_of(row[key]) for key in MEANS_COLUMNS[2:]}
        if None in means[row["level"]].values() and row["level"] != "top":
            raise ValueError(f"{folder / 'clock_means.tsv'} lacks a clock arrival of {row['level']}")
    crossings = {}
    for row in read_table(folder / "crossings.tsv", CROSSING_COLUMNS):
        key = (row["level"], row["pin"])
        if row["kind"] not in KINDS or row["direction"] not in DELAY_KEYS or key in crossings:
            raise ValueError(f"{folder / 'crossings.tsv'} has an unexpected row: {row}")
        crossings[key] = {"direction": row["direction"], "kind": row["kind"], "far": row["far"],
                          **{name[:-3]: value_of(row[name]) for name in CROSSING_COLUMNS[6:]}}
        if row["kind"] == "port" and None in [crossings[key][name] for name in ("engine_max", "top_max", "top_min")]:
            raise ValueError(f"{folder / 'crossings.tsv'} gives the port pin {row['level']}/{row['pin']} no figures")
    moves = [line[len("port budget: "):] for line in lines if line.startswith("port budget: the engine's reference register")]
    return periods[0], means, crossings, moves


def run_session(args, level, mode, sdc_files, corner):
    """Run or read one session; return its figures, notes, tables and problems."""
    name = f"{mode}_{corner}" if level == "engine" else f"{level}_{mode}_{corner}"
    folder = pathlib.Path(args.measured or args.out) / name
    figures, notes, problems = {}, [], []
    if not args.measured:
        for output in ("clock_means.tsv", "crossings.tsv", "ports.tsv"):
            (folder / output).unlink(missing_ok=True)

        # The flat timing's own judgement of the session stands, except its slack, which the flat timing check judges.
        session = args if level == "engine" else argparse.Namespace(
            **{**vars(args), "top": args.block[0].split("=", 1)[0], "netlist": [args.slice_netlist],
               "top_spef": args.block[0].split("=", 1)[1], "block": []})
        _, figures, problems = flat_timing.run_session(session, name.rsplit("_", 1)[0], sdc_files, corner)
        notes = [problem for problem in problems if re.match(r"(setup|hold) slack -\d", problem)]
        problems = [problem for problem in problems if problem not in notes]
        if problems:
            return figures, notes, None, problems
    try:
        return figures, notes, read_session(folder, level), []
    except (OSError, ValueError) as error:
        return figures, notes, None, [str(error)]


def worst(items, largest):
    """Return the (value, pin) with the largest or smallest value."""
    return (max if largest else min)(items, key=lambda item: item[0])


def print_table(title, cells, text=("copy", "worst pin")):
    """Print a table whose first line holds the column titles; the named columns are left aligned."""
    print(f"port budgets: {title}")
    widths = [max(len(line[index]) for line in cells) for index in range(len(cells[0]))]
    left = [index for index, name in enumerate(cells[0]) if name in text]
    for line in cells:
        print("port budgets:   " + "  ".join(item.ljust(width) if index in left else item.rjust(width)
                                             for index, (item, width) in enumerate(zip(line, widths))).rstrip())


def header_result_tables(mode_data):
    """Print the figures of the header and result budgets of each copy, as the engine's budgets carry over."""
    means, crossings = mode_data["means"], mode_data["crossings"]
    print("port budgets: func: the header and result budgets carried over from the engine's, for their figures")
    budget = {}
    for group, prefix in (("header", "hdr_"), ("result", "res_")):
        values = {(row["engine_max"], row["engine_min"]) for key, row in crossings["SS"].items()
                  if key[1].startswith(prefix) and row["kind"] == "port"}
        if len(values) != 1:
            raise ValueError(f"the engine's {group} ports have {len(values)} different budgets")
        budget[group] = dict(zip(("max", "min"), values.pop()))
        print(f"port budgets: func: the engine's {group} budget -max {budget[group]['max']:g} "
              f"-min {budget[group]['min']:g} ps")
    figures = {}
    for copy in mode_data["copies"]:
        offset = {corner: means[corner]["top"]["mean_ps"] - means[corner][copy]["mean_ps"] for corner in CORNERS}
        spread = {corner: means[corner][copy]["clock_pin_late_ps"] - means[corner][copy]["clock_pin_early_ps"]
                  - means[corner][copy]["shared_spread_ps"] for corner in CORNERS}
        rows = {group: [(crossings["SS"][key], crossings["FF"][key], key[1]) for key in crossings["SS"]
                        if key[0] == copy and key[1].startswith(prefix) and crossings["SS"][key]["kind"] == "port"]
                for group, prefix in (("header", "hdr_"), ("result", "res_"))}
        if not rows["header"] or not rows["result"]:
            raise ValueError(f"{copy} has no header or no result pin reached through the top's buffers")
        header_top, header_pin = worst([(late["top_max"], pin) for late, _, pin in rows["header"]], True)
        result_top, result_pin = worst([(late["top_max"], pin) for late, _, pin in rows["result"]], True)
        header_early, header_early_pin = worst([(early["top_min"], pin) for _, early, pin in rows["header"]], False)
        result_early, result_early_pin = worst([(early["top_min"], pin) for _, early, pin in rows["result"]], False)
        header, result = budget["header"], budget["result"]
        figures[copy] = {
            "offset_SS": offset["SS"], "offset_FF": offset["FF"], "spread_SS": spread["SS"], "spread_FF": spread["FF"],
            "header_top": header_top, "header_pin": header_pin,
            "header_needed": header["max"] + header_top + offset["SS"],
            "header_with_spread": header["max"] + header_top + offset["SS"] + spread["SS"],
            "result_top": result_top, "result_pin": result_pin,
            "result_needed": result["max"] + result_top - offset["SS"] + spread["SS"],
            "header_early_top": header_early, "header_early_pin": header_early_pin,
            "header_min_allowed": header["min"] + header_early + offset["FF"],
            "header_min_with_spread": header["min"] + header_early + offset["FF"] - spread["FF"],
            "result_early_top": result_early, "result_early_pin": result_early_pin,
            "result_min_allowed": result["min"] + result_early - offset["FF"] - spread["FF"],
        }
    rows = [(copy, figures[copy]) for copy in mode_data["copies"]]
    for title, key, pick, columns in TABLES:
        cells = [["copy"] + [name for name, _, _ in columns]]
        for copy, row in rows + [("overall", pick(figures.values(), key=lambda item: item[key]))]:
            cells.append([copy] + [format(row[field], spec) for _, field, spec in columns])
        print_table(f"func: {title}", cells)


def needs(mode_data):
    """Return each timed pin's figures by (copy, pin): the maximum needed at SS and the minimum allowed at FF.

    The slice's own timing is linear in a port's delay. A maximum is needed where the slice's worst
    setup slack through the port comes down to the flat engine's through the copy's pin, and a minimum
    is allowed up to where the slice's worst hold slack comes up to the flat engine's.
    """
    found, problems = {}, []
    crossings, ports = mode_data["crossings"], mode_data["ports"]
    for key, row in crossings["SS"].items():
        if row["kind"] not in ("port", "register"):
            continue
        alone = {corner: ports[corner].get(key[1]) for corner in CORNERS}
        if None in alone.values() or alone["SS"]["direction"] != row["direction"]:
            problems.append(f"the slice alone has no {row['direction']} port {key[1]}")
            continue
        if "timed" not in (alone["SS"]["kind"], alone["FF"]["kind"]):
            problems.append(f"{key[0]}/{key[1]} is timed in the flat engine, but the slice alone times no path through it")
            continue
        figures = {}
        slow, fast = alone["SS"], alone["FF"]
        flat_max, flat_min = row["slack_max"], crossings["FF"][key]["slack_min"]
        if flat_max is not None and slow["slack_max"] is not None:
            figures["need"] = slow["budget_max"] + slow["slack_max"] - flat_max
        if flat_min is not None and fast["slack_min"] is not None:
            figures["allowed"] = fast["budget_min"] + flat_min - fast["slack_min"]
        found[key] = figures
    return found, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top-spef", required=True, help="path with {corner}")
    parser.add_argument("--block", action="append", required=True, help="MODULE=SPEF path with {corner}")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC,SDC of the engine")
    parser.add_argument("--slice-mode", action="append", required=True, help="NAME=SDC,SDC of the slice")
    parser.add_argument("--budgets", required=True, help="the slice's [[timing.port]] entries")
    parser.add_argument("--kit-lib", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--script", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--measured", help="judge the sessions that an earlier run left in this folder")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    started = time.monotonic()

    # read the slice's budgets
    try:
        entries = read_budgets(args.budgets)
    except (OSError, ValueError) as error:
        print(f"port budgets: cannot read the budgets: {error}")
        print("port budgets: FAIL")
        return 1
    modes = {"engine": dict(entry.split("=", 1) for entry in args.mode),
             "slice": dict(entry.split("=", 1) for entry in args.slice_mode)}
    if len(args.block) != 1 or sorted(modes["engine"]) != sorted(modes["slice"]):
        print("port budgets: give one block and the same modes for the engine and the slice")
        print("port budgets: FAIL")
        return 1
    print(f"port budgets: {args.top}, modes {' and '.join(modes['engine'])}, flat and slice sessions at "
          f"{' and '.join(CORNERS)}")
    for entry in entries:
        delays = "  ".join(f"{key} [{entry[key][0]:g}, {entry[key][1]:g}]" for key in DELAY_KEYS.values() if key in entry)
        print(f"port budgets: {args.budgets}: {label(entry)} in {', '.join(entry.get('modes', modes['engine']))}: {delays}")
    if args.measured:
        print(f"port budgets: judging the sessions in {args.measured}")

    # run or read every session, the flat engine's first since they take longest
    sessions = [(level, mode, corner) for level in ("engine", "slice") for mode in modes[level] for corner in CORNERS]
    if not args.measured:
        print(f"port budgets: running {len(sessions)} sessions, {args.jobs} at a time, in {args.out}")
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = dict(zip(sessions, pool.map(
            lambda session: run_session(args, session[0], session[1], modes[session[0]][session[1]].split(","),
                                        session[2]), sessions)))
    failed = False
    for (level, mode, corner), (figures, notes, _, problems) in results.items():
        slacks = "  ".join(f"{check} {figures[check]:.1f} ps" for check in ("setup", "hold") if check in figures)
        if slacks:
            print(f"port budgets: {level} {mode} {corner}: slack {slacks}")
        for problem in notes:
            print(f"port budgets: {level} {mode} {corner}: note, {problem}")
        for problem in problems:
            print(f"port budgets: {level} {mode} {corner}: {problem}")
        failed |= bool(problems)
    if failed:
        print("port budgets: FAIL")
        return 1

    # Both corners of a mode must list the same copies, pins and ports.
    data = {}
    problems = []
    for mode in modes["engine"]:
        periods = {results["engine", mode, corner][2][0] for corner in CORNERS} \
            | {results["slice", mode, corner][2][0] for corner in CORNERS}
        means = {corner: results["engine", mode, corner][2][1] for corner in CORNERS}
        crossings = {corner: results["engine", mode, corner][2][2] for corner in CORNERS}
        ports = {corner: results["slice", mode, corner][2][1] for corner in CORNERS}
        copies = sorted(level for level in means["SS"] if level != "top")
        if len(periods) != 1:
            problems.append(f"{mode}: the sessions have different clock periods")
        if "top" not in means["SS"] or not copies or sorted(means["FF"]) != sorted(means["SS"]):
            problems.append(f"{mode}: the sessions list different levels or no copy of the slice")
        if {key: (row["direction"], row["kind"]) for key, row in crossings["SS"].items()} \
                != {key: (row["direction"], row["kind"]) for key, row in crossings["FF"].items()}:
            problems.append(f"{mode}: the flat sessions list different pins or kinds of pin")
        if {key[0] for key in crossings["SS"]} != set(copies):
            problems.append(f"{mode}: the pins are not of the slice copies whose clocks were measured")
        if sorted(ports["SS"]) != sorted(ports["FF"]) or {key[1] for key in crossings["SS"]} != set(ports["SS"]):
            problems.append(f"{mode}: the slice's ports and its copies' pins differ")
        data[mode] = {"period": periods.pop(), "means": means, "crossings": crossings, "ports": ports, "copies": copies}
    if problems:
        for problem in problems:
            print(f"port budgets: {problem}")
        print("port budgets: FAIL")
        return 1

    # clock figures of each copy
    for mode, mode_data in data.items():
        means = mode_data["means"]
        print(f"port budgets: {mode}: clock period {mode_data['period']:g} ps")
        for corner in CORNERS:
            slices = [means[corner][copy]["mean_ps"] for copy in mode_data["copies"]]
            print(f"port budgets: {mode}: {corner}: mean clock arrival {means[corner]['top']['mean_ps']:.1f} ps over "
                  f"the top's registers, {min(slices):.1f} to {max(slices):.1f} ps over each slice copy's")
            for line in results["engine", mode, corner][2][3]:
                print(f"port budgets: {mode}: {corner}: {line}")
        cells = [["copy", "offset SS", "offset FF", "tree spread SS", "tree spread FF", "unshared SS", "unshared FF"]]
        for copy in mode_data["copies"]:
            spread = {corner: means[corner][copy]["clock_pin_late_ps"] - means[corner][copy]["clock_pin_early_ps"]
                      for corner in CORNERS}
            cells.append([copy] + [f"{means[corner]['top']['mean_ps'] - means[corner][copy]['mean_ps']:+.1f}"
                                   for corner in CORNERS]
                         + [f"{spread[corner]:.1f}" for corner in CORNERS]
                         + [f"{spread[corner] - means[corner][copy]['shared_spread_ps']:.1f}" for corner in CORNERS])
        print_table(f"{mode}: clock of each copy, ps (the offset of the top's mean from the copy's, and the derate "
                    f"spread of the top's tree above the copy's clock pin, whole and the part not shared with "
                    f"the engine's reference register)", cells)

    # figures of the headers and results through the top's buffers
    if "func" in data:
        try:
            header_result_tables(data["func"])
        except ValueError as error:
            print(f"port budgets: {error}")
            print("port budgets: FAIL")
            return 1

    # judge every entry of every mode by the pins that it binds
    cells = [["mode", "ports", "delay", "budget", "needed", "margin", "at", "verdict"]]
    shortfalls = []
    failed = False
    for mode, mode_data in data.items():
        pins, problems = needs(mode_data)
        for problem in problems:
            print(f"port budgets: {mode}: {problem}")
        failed |= bool(problems)
        crossings = mode_data["crossings"]["SS"]
        bound = {}
        unbound = set()
        for key, row in crossings.items():
            index = binding(entries, mode, DELAY_KEYS[row["direction"]], key[1])
            if index is None:
                unbound.add(key[1])
                continue
            bound.setdefault(index, []).append(key)
        if unbound:
            print(f"port budgets: {mode}: {len(unbound)} ports have no entry, such as {', '.join(sorted(unbound)[:5])}")
            failed = True
        counts = {kind: sum(row["kind"] == kind for row in crossings.values()) for kind in ("unused", "untimed", "constant")}
        print(f"port budgets: {mode}: {counts['unused']} pins unused on the other side, {counts['untimed']} on no "
              f"timed path and {counts['constant']} held constant need no budget")
        for index, entry in enumerate(entries):
            if mode not in entry.get("modes", [mode]):
                continue
            for direction, key in DELAY_KEYS.items():
                if key not in entry:
                    continue
                keys = [found for found in bound.get(index, []) if crossings[found]["direction"] == direction]
                if not keys:
                    print(f"port budgets: {mode}: {label(entry)} binds the {key} of no slice pin")
                    failed = True
                    continue
                low, high = (1000 * value for value in entry[key])
                delay = "in" if direction == "input" else "out"
                for side, budget, figure, largest in (("max", high, "need", True), ("min", low, "allowed", False)):
                    timed = [(pins[found][figure], "/".join(found).replace(".u_lookup_slice", ""))
                             for found in keys if figure in pins.get(found, {})]
                    if not timed:
                        kinds = sorted({crossings[found]["kind"] for found in keys})
                        cells.append([mode, label(entry), f"{delay} {side}", f"{budget:g}", "-", "-", "-",
                                      f"no path ({', '.join(kinds)})"])
                        continue
                    value, at = worst(timed, largest)
                    margin = budget - value if largest else value - budget
                    verdict = "covered" if margin >= 0 else f"SHORT by {-margin:.1f} ps"
                    cells.append([mode, label(entry), f"{delay} {side}", f"{budget:g}", f"{value:.1f}",
                                  f"{margin:+.1f}", at, verdict])
                    if margin < 0:
                        shortfalls.append(f"port budgets: SHORT {mode} {label(entry)} {delay} {side} "
                                          f"{entry[key][side == 'max']:g} ns: {value:.1f} ps at {at}, by {-margin:.1f} ps")
                        failed = True
    print_table("every entry: the maximum needed at SS and the minimum allowed at FF, ps (a maximum covers at or "
                "above its need, a minimum at or below)", cells, text=("mode", "ports", "delay", "at", "verdict"))
    for line in shortfalls:
        print(line)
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
