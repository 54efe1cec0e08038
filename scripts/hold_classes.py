# Padding cells by path class

import argparse
import collections
import concurrent.futures
import csv
import json
import os
import pathlib
import re
import sys
import time

import runner
from flat_timing import MISMATCH, PHYSICAL_ONLY, UNJUSTIFIED_SHOWN, liberty_files, read_unconstrained, tcl_list

CLASSES = (
    "scan links",
    "header inputs",
    "scan inputs from ports",
    "other input ports",
    "register to register on one clock leaf",
    "register to register across leaves",
    "SRAM inputs",
    "SRAM outputs",
    "result and reply outputs",
    "control-to-core transfers",
)
CROSSING = CLASSES[-1]
HOLD_MASTERS = re.compile(r"^(HB|BUF)\w*$")
DELAY_INSTANCE = re.compile(r"^[ \t]*(HB\w*)[ \t]+(\\\S+|[^\s(]+)\s*\(", re.MULTILINE)
KINDS = {"hold": "hold cell", "other": "delay cell"}

# lines of a full_clock path report
POINT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)$")
STEP = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?(clock (\S+) \((?:rise|fall) edge\)|clock source latency|"
                  r"clock network delay \((?:propagated|ideal)\)|clock uncertainty|clock reconvergence pessimism|"
                  r"library hold time|library removal time|clock gating hold time|input external delay|"
                  r"output external delay)$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)$")
FRAME = re.compile(r"^(\s*Delay\s+Time\s+Description|-+|Path Group: \S+|Path Type: min|\s*)$")
ENDS = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
ENDS_MORE = re.compile(r"^\s+\((.*)\)$")

CELL_COLUMNS = ["cell", "kind", "master", "area_um2", "input_net", "output_net", "loads"]
ARRIVAL_COLUMNS = ["pin", "early_ps", "late_ps", "leaf"]
CSV_COLUMNS = ["level", "config", "part", "class", "hold_cells", "hold_area_um2", "other_cells", "other_area_um2",
               "cells", "area_um2", "unit_cells", "needed", "margin_only", "margin_only_hold", "margin_only_other",
               "margin_only_area_um2", "within_margin", "beyond_margin", "worst_endpoint", "startpoint", "mode",
               "slack_ps", "unpadded_ps", "unpadded_subtracted_ps", "padding_ps", "launch_pin", "capture_pin",
               "launch_leaf", "capture_leaf", "launch_early_ps", "capture_late_ps", "clock_difference_ps", "derate_ps", "uncertainty_ps", "hold_time_ps",
               "budget_ps", "data_ps", "cause"]


def say(line):
    """Print a whole line at once, since the sessions report from their own threads."""
    sys.stdout.write(line + "\n")
    sys.stdout.flush()


def plain(name):
    return name.replace("\\", "")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_path(lines, padding_cell, padding):
    """Return the figures of one min path report, or raise ValueError on a line it does not expect."""
    path = {"launch_points": [], "data_points": [], "capture_points": [], "input_delay": 0.0, "output_delay": 0.0,
            "hold_time": 0.0, "uncertainty": 0.0, "crpr": 0.0}
    phase = "header"
    last = None
    for line in lines:
        match = ENDS.match(line)
        if match and phase == "header":
            last = match.group(1).lower()
            path[last] = plain(match.group(2))
            path[last + "_text"] = match.group(3) or ""
            continue
        match = ENDS_MORE.match(line)
        if match and phase == "header" and last:
            path[last + "_text"] = match.group(1)
            continue
        match = STEP.match(line)
        if match:
            delay, at, what, clock = float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)
            if clock and phase == "header":
                path["launch_clock"], path["launch_edge"], phase = clock, at, "launch"
            elif clock and phase == "required":
                path["capture_clock"], path["capture_edge"], phase = clock, at, "capture"
            elif what == "input external delay" and phase == "launch":
                reference = path["launch_points"][-1] if path["launch_points"] else None
                path["launch_pin"] = reference["pin"] if reference else None
                path["launch_time"] = at - delay
                path["input_delay"] = delay
                phase = "data"
            elif what == "clock uncertainty" and phase == "capture":
                path["uncertainty"] = delay
            elif what == "clock reconvergence pessimism" and phase == "capture":
                path["crpr"] = delay
            elif what in ("library hold time", "library removal time", "clock gating hold time") and phase == "capture":
                path["hold_time"] = delay
            elif what == "output external delay" and phase == "capture":
                path["output_delay"] = delay
            elif what in ("clock source latency", "clock network delay (propagated)", "clock network delay (ideal)") \
                    and phase in ("launch", "capture"):
                pass
            else:
                raise ValueError(f"path through {padding_cell}: '{line.strip()}' out of place")
            continue
        match = POINT.match(line)
        if match and phase in ("launch", "data", "capture"):
            point = {"delay": float(match.group(1)), "time": float(match.group(2)), "pin": plain(match.group(4)),
                     "cell": match.group(5)}
            point["instance"] = instance_of(point["pin"])
            if phase == "launch" and point["instance"] == path.get("startpoint") and point["cell"] != "in":
                path["launch_pin"], path["launch_time"], path["launch_cell"] = point["pin"], point["time"], point["cell"]
                phase = "data"
            path[f"{phase}_points"].append(point)
            continue
        match = TOTAL.match(line)
        if match:
            if match.group(2) == "data arrival time" and phase == "data":
                path["arrival"] = float(match.group(1))
                phase = "required"
            elif match.group(2) == "data required time" and phase == "capture":
                path["required"] = float(match.group(1))
                phase = "summary"
            elif phase != "summary":
                raise ValueError(f"path through {padding_cell}: '{line.strip()}' out of place")
            continue
        match = SLACK.match(line)
        if match and phase == "summary":
            path["slack"] = float(match.group(1))
            phase = "done"
            continue
        if FRAME.match(line):
            continue
        raise ValueError(f"path through {padding_cell}: line not understood: {line}")
    if phase != "done":
        raise ValueError(f"path through {padding_cell} ends early, in its {phase} part")
    return finish_path(path, padding_cell, padding)


def finish_path(path, padding_cell, padding):
    """Add the end pins and the delay of the padding cells to a read path."""
    data, capture = path.pop("data_points"), path.pop("capture_points")
    path.pop("launch_points")
    if not data or not capture or not path.get("launch_pin"):
        raise ValueError(f"path through {padding_cell} has no data pins, capture clock pin or launch pin")
    end = data[-1]
    path["end_pin"], path["end_cell"] = end["pin"], end["cell"]
    path["capture_pin"], path["capture_time"] = capture[-1]["pin"], capture[-1]["time"]
    path.setdefault("launch_cell", "in")

    # A padding cell's delay is that of its output pin's line and of the wire after it.
    path["padding_cells"] = []
    path["padding"] = 0.0
    for index, point in enumerate(data):
        if index and point["instance"] == data[index - 1]["instance"] and point["instance"] in padding:
            path["padding_cells"].append(point["instance"])
            path["padding"] += point["delay"] + (data[index + 1]["delay"] if index + 1 < len(data) else 0.0)
    if padding_cell not in path["padding_cells"]:
        raise ValueError(f"the path reported through {padding_cell} does not pass it")

    # The required time must be what the lines add up to.
    required = path["capture_time"] + path["uncertainty"] + path["crpr"] + path["hold_time"] + path["output_delay"]
    if abs(required - path["required"]) > 0.01 or abs(path["arrival"] - path["required"] - path["slack"]) > 0.01:
        raise ValueError(f"the path through {padding_cell} does not add up: required {path['required']}, "
                         f"lines {required:.3f}, slack {path['slack']}")
    return path


def read_paths(report, padding):
    """Return {padding cell: worst path or None} of a session's report."""
    paths = {}
    cell, block = None, []
    text = pathlib.Path(report).read_text().splitlines()

    def close():
        if cell is None:
            return
        found = []
        lines = [line for line in block if line.strip() != "No paths found."]
        if len(lines) < len(block) and any(line.strip() for line in lines):
            raise ValueError(f"{report}: the report of {cell} has paths and 'No paths found.'")
        starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint: ")]
        if not starts and any(line.strip() for line in lines):
            raise ValueError(f"{report}: the report of {cell} is not understood: {lines[0]}")
        for first, after in zip(starts, starts[1:] + [len(lines)]):
            found.append(read_path(lines[first:after], cell, padding))
        paths[cell] = min(found, key=lambda path: path["slack"]) if found else None

    for line in text:
        if line.startswith("PADDING_CELL "):
            close()
            cell, block = plain(line.split(" ", 1)[1].strip()), []
        elif cell is None:
            if line.strip():
                raise ValueError(f"{report}: text ahead of the first padding cell: {line}")
        else:
            block.append(line)
    close()
    return paths


def read_table(path, columns):
    """Return the rows of a TSV with the given header as dicts, or raise ValueError."""
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise ValueError(f"{path} has not the header {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise ValueError(f"{path} line {number} is not understood: {line}")
        rows.append(dict(zip(columns, [plain(field) for field in fields])))
    return rows


def run_session(args, mode, sdc_files):
    """Write and run the session of one mode; return its name, figures and problems."""
    folder = pathlib.Path(args.out) / mode
    folder.mkdir(parents=True, exist_ok=True)
    outputs = ["cells.tsv", "fanout.tsv", "gated.tsv", "arrivals.tsv", "unconstrained.tsv", "padded.rpt",
               "endpoints.tsv", "through.tsv"]
    for output in outputs:
        (folder / output).unlink(missing_ok=True)

    # check every input
    libraries = liberty_files(args.kit_lib, args.corner, args.macro, folder / "liberty") + args.view
    inputs = [args.netlist, args.spef] + sdc_files + libraries
    missing = [path for path in inputs if not pathlib.Path(path).is_file()]
    if missing:
        return mode, {}, [f"missing {path}" for path in missing]

    # write the session's inputs and run it
    session = folder / "session.tcl"
    session.write_text(
        f"set threads {args.threads}\n"
        f"set liberty_files [list {tcl_list(libraries)}]\n"
        f"set netlist {{{args.netlist}}}\n"
        f"set top {args.top}\n"
        f"set spef {{{args.spef}}}\n"
        f"set sdc_files [list {tcl_list(sdc_files)}]\n"
        f"set folder {{{folder}}}\n"
        f"set hold_pattern {{{args.hold_pattern}}}\n"
        f"set spare_pattern {{{args.spare_pattern}}}\n"
        f"source {args.script}\n")
    say(f"hold classes: {args.level} {mode}: session started")
    start = time.monotonic()
    code, log = runner.run(f"{args.sta} {session}", folder / "session.log", args.timeout)
    figures = {"seconds": time.monotonic() - start}
    say(f"hold classes: {args.level} {mode}: session ended with {code} after {figures['seconds']:.0f} s")

    # check the log
    problems = []
    mismatches = [line for line in log.splitlines() if MISMATCH.search(line) and not PHYSICAL_ONLY.search(line)]
    if mismatches:
        problems.append(f"{len(mismatches)} netlist or parasitics mismatches, such as: {mismatches[0]}")
    for line in log.splitlines():
        match = re.match(r"HOLD (worst|worst unpadded) (-?\d+\.\d+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        match = re.match(r"HOLD (hold_cells|padding_cells|delay_cells|spare_delay_cells|gated|"
                         r"unannotated_padding_outputs) (\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
        match = re.match(r"HOLD clocks (.*)$", line)
        if match:
            figures["clocks"] = match.group(1).split()
        match = re.match(r"HOLD unconstrained (\d+) of (\d+) endpoints$", line)
        if match:
            figures["unconstrained"], figures["endpoints"] = int(match.group(1)), int(match.group(2))
        match = re.match(r"Found (\d+) unannotated drivers\.$", line)
        if match:
            figures["unannotated"] = int(match.group(1))
    if code != 0 or "HOLD done" not in log:
        return mode, figures, problems + [f"session ended with {code}, see {folder / 'session.log'}"]
    if figures.get("unannotated_padding_outputs"):
        problems.append(f"{figures['unannotated_padding_outputs']} padding cell outputs lack parasitics, "
                        f"see {folder / 'session.log'}")

    # read the tables and the paths
    try:
        figures["cells"] = {row["cell"]: row for row in read_table(folder / "cells.tsv", CELL_COLUMNS)}
        figures["fanout"] = collections.defaultdict(set)
        for row in read_table(folder / "fanout.tsv", ["cell", "endpoint", "master"]):
            figures["fanout"][row["cell"]].add((row["endpoint"], row["master"]))
        figures["gated"] = {row["clock_pin"]: row["gate"] for row in read_table(folder / "gated.tsv", ["clock_pin", "gate"])}
        figures["arrivals"] = {row["pin"]: (float(row["early_ps"]), float(row["late_ps"]))
                               for row in read_table(folder / "arrivals.tsv", ARRIVAL_COLUMNS)}
        figures["leaves"] = {row["pin"]: row["leaf"] for row in read_table(folder / "arrivals.tsv", ARRIVAL_COLUMNS)}
        figures["slacks"] = {row["pin"]: (float(row["padded_ps"]), float(row["unpadded_ps"]))
                             for row in read_table(folder / "endpoints.tsv", ["pin", "padded_ps", "unpadded_ps"])}
        figures["untimed"], registers = read_unconstrained(folder / "unconstrained.tsv", figures["unconstrained"])
        figures["through"] = {row["cell"]: (row["endpoint"], float(row["unpadded_ps"]))
                              for row in read_table(folder / "through.tsv", ["cell", "endpoint", "unpadded_ps"])}
        figures["paths"] = read_paths(folder / "padded.rpt", set(figures["cells"]))
    except (OSError, KeyError, ValueError) as error:
        return mode, figures, problems + [str(error)]

    # An untimed register pin might be one that a padding cell pads, so the session gives no result.
    if registers:
        problems.append(f"register pins without a setup or hold check: {len(registers)}, see {folder / 'unconstrained.tsv'}")
        problems += [f"  {pin}" for pin in registers[:UNJUSTIFIED_SHOWN]]
    if set(figures["paths"]) != set(figures["cells"]):
        problems.append(f"{len(figures['cells'])} padding cells listed, {len(figures['paths'])} reported")
    return mode, figures, problems


def lef_areas(paths):
    """Return the area in um2 of every macro of some LEF files."""
    areas = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro and len(words) >= 4 and words[2] == "BY":
                areas[macro] = float(words[1]) * float(words[3].rstrip(";"))
            elif words[:2] == ["END", macro]:
                macro = None
    return areas


def netlist_delay_cells(path, top, spare_pattern):
    """Return the HB instances of the top module of a netlist and how many of them are spares, read as text."""
    text = pathlib.Path(path).read_text()
    match = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError(f"{path} has no module {top}")
    names = [plain(name).strip() for _, name in DELAY_INSTANCE.findall(match.group(1))]
    return len(names), sum(bool(re.fullmatch(spare_pattern, name)) for name in names)


def kind_of(cell, text, args):
    """Return what a path starts or ends at: port, sram, block, gate or register."""
    if "input port" in text or "output port" in text:
        return "port"
    master = cell.split()[0]
    if master in args.macro:
        return "sram"
    if master in args.block:
        return "block"
    if master.startswith("ICG"):
        return "gate"
    return "register"


def classify(path, args):
    """Return the class of a path: ports first, then scan links, clock crossings, SRAMs and the clock leaves."""
    start = kind_of(path["launch_cell"], path["startpoint_text"], args)
    end = kind_of(path["end_cell"], path["endpoint_text"], args)
    pin = path["end_pin"].rsplit("/", 1)[-1]
    if start == "port":
        port = re.sub(r"\[\d+\]$", "", path["startpoint"])
        if port.startswith("scan_in"):
            return "scan inputs from ports"
        if port.startswith("hdr_"):
            return "header inputs"
        return "other input ports"
    if end == "port":
        return "result and reply outputs"
    if pin == "SI" or (end == "block" and pin.startswith("scan_in")):
        return "scan links"
    if path["launch_clock"] != path["capture_clock"]:
        return CROSSING
    if end == "sram":
        return "SRAM inputs"
    if start == "sram":
        return "SRAM outputs"
    if path["launch_leaf"] and path["launch_leaf"] == path["capture_leaf"]:
        return "register to register on one clock leaf"
    return "register to register across leaves"


def endpoint_kind(pin, master, args):
    """Return a coarse kind of an endpoint pin: port, scan input, SRAM, block or data."""
    if master == "port":
        return "port"
    if pin.rsplit("/", 1)[-1] == "SI":
        return "scan input"
    if master in args.macro:
        return "SRAM"
    if master in args.block:
        return "block"
    return "data"


def balance(path, arrivals):
    """Return the terms of a path's hold check in ps, from its report and the early clock arrivals."""
    launch_early = path["launch_time"] - path["launch_edge"]
    capture_late = path["capture_time"] - path["capture_edge"]
    for pin in (path["launch_pin"], path["capture_pin"]):
        if pin not in arrivals:
            raise ValueError(f"no clock arrival at {pin}, the clock pin of a path's end")
    if abs(arrivals[path["launch_pin"]][0] - launch_early) > 0.05:
        raise ValueError(f"the early clock arrival at {path['launch_pin']} is {arrivals[path['launch_pin']][0]} ps, "
                         f"its path report gives {launch_early} ps")
    capture_early = arrivals[path["capture_pin"]][0]
    terms = {
        "launch_early": launch_early,
        "capture_late": capture_late,
        "clock_difference": capture_early - launch_early + path["capture_edge"] - path["launch_edge"],
        "derate": capture_late - capture_early + path["crpr"],
        "uncertainty": path["uncertainty"],
        "hold_time": path["hold_time"],
        "budget": path["output_delay"] - path["input_delay"],
        "data": path["arrival"] - path["launch_time"] - path["input_delay"],
    }
    need = sum(terms[key] for key in ("clock_difference", "derate", "uncertainty", "hold_time", "budget"))
    if abs(terms["data"] - need - path["slack"]) > 0.02:
        raise ValueError(f"the hold balance of {path['end_pin']} is {terms['data'] - need:.3f} ps, "
                         f"the report gives {path['slack']} ps")
    return terms


def cause(terms, unpadded, margin):
    """Return the cause of a class's worst endpoint in words."""
    labels = (("clock_difference", "skew"), ("derate", "derate on the unshared tree"),
              ("uncertainty", "uncertainty"), ("hold_time", "hold time"), ("budget", "port budget"))
    parts = [f"{label} {terms[key]:.1f}" for key, label in sorted(labels, key=lambda item: -terms[item[0]])
             if terms[key] >= 0.5]
    text = ", ".join(parts) + f" ps against a data path of {terms['data'] - terms['padding']:.1f} ps"
    if unpadded >= margin:
        return f"not needed at sign-off ({unpadded:.1f} ps without padding): {text}"
    if unpadded >= 0:
        return f"the {margin:g} ps repair margin ({unpadded:.1f} ps without padding): {text}"
    return text


def summarize(cells, members, args, level_margin, unit_area):
    """Return the figures of one class: counts, areas, the verdicts, the worst endpoint and the balance of its path."""
    row = {"cells": len(members), "area_um2": float(sum(float(cells[name]["area_um2"]) for name in members)),
           "needed": 0, "margin_only": 0, "margin_only_hold": 0, "margin_only_other": 0, "margin_only_area_um2": 0.0,
           "within_margin": 0, "beyond_margin": 0}
    row["unit_cells"] = row["area_um2"] / unit_area
    for kind in KINDS:
        chosen = [name for name in members if cells[name]["kind"] == kind]
        row[f"{kind}_cells"] = len(chosen)
        row[f"{kind}_area_um2"] = float(sum(float(cells[name]["area_um2"]) for name in chosen))
    if not members:
        return row
    for name in members:
        entry = cells[name]
        if entry["through"] < 0:
            row["needed"] += 1
            continue
        row["margin_only"] += 1
        row[f"margin_only_{entry['kind']}"] += 1
        row["margin_only_area_um2"] += float(entry["area_um2"])
        margin = level_margin + (args.gated_margin if entry["gated"] else 0.0)
        row["within_margin" if entry["through"] < margin else "beyond_margin"] += 1
    worst = min(members, key=lambda name: (cells[name]["path"]["slack"], name))
    entry = cells[worst]
    path = entry["path"]
    terms = entry["terms"]
    margin = level_margin + (args.gated_margin if entry["gated"] else 0.0)
    row.update({
        "worst_endpoint": path["end_pin"], "startpoint": path["startpoint"], "mode": entry["mode"],
        "slack_ps": path["slack"], "unpadded_ps": entry["through"],
        "unpadded_subtracted_ps": path["slack"] - path["padding"], "padding_ps": path["padding"],
        "launch_pin": path["launch_pin"], "capture_pin": path["capture_pin"],
        "launch_leaf": path["launch_leaf"] or "-", "capture_leaf": path["capture_leaf"] or "-",
        "launch_early_ps": terms["launch_early"], "capture_late_ps": terms["capture_late"],
        "clock_difference_ps": terms["clock_difference"], "derate_ps": terms["derate"],
        "uncertainty_ps": terms["uncertainty"], "hold_time_ps": terms["hold_time"], "budget_ps": terms["budget"],
        "data_ps": terms["data"] - path["padding"],
        "cause": cause(dict(terms, padding=path["padding"]), entry["through"], margin),
    })
    return row


def fmt(value, digits=1):
    if value is None or value == "":
        return "-"
    if isinstance(value, float):
        return f"{value:.{digits}f}"
    return str(value)


def rst_table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [headers] + rows:
        for index, cell in enumerate(cells):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines + [""]


def write_outputs(args, rows, cells, notes, unit_area):
    """Write the CSV of every class, the CSV of every padding cell and the reStructuredText tables."""
    out = args.table
    with open(f"{out}.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(CSV_COLUMNS)
        for row in rows:
            writer.writerow([fmt(row.get(column), 3) if isinstance(row.get(column), float) else row.get(column, "")
                             for column in CSV_COLUMNS])
    with open(f"{out}_cells.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["cell", "kind", "master", "area_um2", "class", "mode", "path_slack_ps", "endpoint_slack_ps",
                         "endpoint_unpadded_ps", "padding_ps", "startpoint", "endpoint", "launch_clock", "capture_clock",
                         "behind_gate", "endpoints_reached", "unpadded_through_ps", "unpadded_through_endpoint", "verdict"])
        for name in sorted(cells, key=lambda name: (CLASSES.index(cells[name]["class"]), cells[name]["path"]["slack"])):
            entry = cells[name]
            path = entry["path"]
            writer.writerow([name, entry["kind"], entry["master"], entry["area_um2"], entry["class"], entry["mode"],
                             f"{path['slack']:.3f}", f"{entry['endpoint_slack']:.3f}", f"{entry['unpadded']:.3f}",
                             f"{path['padding']:.3f}", path["startpoint"], path["end_pin"], path["launch_clock"], path["capture_clock"],
                             "yes" if entry["gated"] else "no", len(entry["reached"]), f"{entry['through']:.3f}",
                             entry["through_endpoint"], "needed" if entry["through"] < 0 else "margin only"])

    every = [row for row in rows if row["part"] == "all"]
    total = every[-1]
    title = f"Padding cells of {args.top} by path class"
    text = [".. Generated by scripts/hold_classes.py, do not edit.", "", title, "=" * len(title), "",
            f"The {args.level} level of {args.config} is timed at {args.corner} on {args.netlist} with "
            f"{args.spef}, in the functional and the shift mode, with the core clock at {args.period_ps} ps. "
            f"The padding is every hold cell that the hold repair inserted (``{args.hold_pattern}``, HB or BUF "
            f"cells) and every other HB delay cell, a port buffer, rebuffer or slew buffer that the repair sized to HB. "
            f"The spare cells' own delay cells (``{args.spare_pattern}``) are not padding. Every padding cell counts "
            f"once, in the class of the worst hold path through it in either mode. Slacks are in ps and areas in um2, "
            f"and an HB1xp67 equivalent is the {unit_area:.5f} um2 of {args.unit_cell} in the kit's LEF.", ""]
    headers = ["Class", "Hold cells", "Area (um2)", "Other HB cells", "Area (um2)", "Padding area (um2)",
               "HB1xp67 equivalents", "Needed", "Kept for margin only"]
    body = [[row["class"], str(row["hold_cells"]), fmt(row["hold_area_um2"], 2), str(row["other_cells"]),
             fmt(row["other_area_um2"], 2), fmt(row["area_um2"], 2), fmt(row["unit_cells"], 1), str(row["needed"]),
             str(row["margin_only"])] for row in every]
    text += rst_table(headers, body)
    text += [f"A padding cell is needed when the worst hold path through it fails at {args.corner} once every "
             f"padding cell is taken out, and kept for margin only when that path still has 0 ps of slack or more, "
             f"so that the repair margin alone placed it. In all, {total['margin_only']} cells "
             f"({total['margin_only_area_um2']:.2f} um2, {total['margin_only_area_um2'] / unit_area:.1f} HB1xp67 "
             f"equivalents) are kept for margin only, and {total['needed']} are needed.", ""]

    section = "Worst path of each class"
    text += [section, "-" * len(section), "",
             "The slack is that of the worst hold path through a padding cell of the class. The slack without "
             "padding is that of the worst path through the same cell once all the padding is out, which decides "
             "whether the cell is needed.", ""]
    headers = ["Class", "Endpoint", "Mode", "Slack", "Slack without padding", "Clock arrival difference", "Cause"]
    body = []
    for row in every:
        endpoint = f"``{row['worst_endpoint']}``" if row.get("worst_endpoint") else row.get("cause", "-")
        body.append([row["class"], endpoint, row.get("mode", "-"), fmt(row.get("slack_ps")), fmt(row.get("unpadded_ps")),
                     fmt(row.get("clock_difference_ps")), row.get("cause", "-") if row.get("worst_endpoint") else "-"])
    text += rst_table(headers, body)

    section = "Balance of each class's worst path"
    text += [section, "-" * len(section), "",
             "The clock difference is the capture clock pin's early arrival less the launch clock pin's (for a "
             "port, that of the register its delay counts from). The derate is the capture pin's late arrival less "
             "its early one, less the reconvergence credit, so it holds the slower slews of the late clock path "
             "as well as the derate of the constraints. The slack is the data path with the padding cells less all "
             "the other terms.", ""]
    headers = ["Class", "Launch early", "Capture late", "Clock difference", "Derate", "Uncertainty", "Hold time",
               "Port budget", "Data path without padding", "Padding on the path", "Slack",
               "Slack less the padding"]
    body = [[row["class"]] + [fmt(row.get(key)) for key in
                              ("launch_early_ps", "capture_late_ps", "clock_difference_ps", "derate_ps",
                               "uncertainty_ps", "hold_time_ps", "budget_ps", "data_ps", "padding_ps", "slack_ps",
                               "unpadded_subtracted_ps")]
            for row in every if row.get("worst_endpoint")]
    text += rst_table(headers, body)

    section = "Padding kept for margin only"
    margin_text = f"the flow's repair margin of {args.repair_margin:g} ps"
    if args.gated_margin:
        margin_text += f" ({args.repair_margin + args.gated_margin:g} ps behind a clock gate)"
    text += [section, "-" * len(section), "",
             f"These cells could all go without a hold failure at {args.corner}, because every hold path through "
             f"them meets hold even with all the padding out. Without them, {total['within_margin']} "
             f"leave their path under {margin_text}, and {total['beyond_margin']} leave it at or above that margin, "
             f"so sign-off's extraction does not need those for the margin either.", ""]
    headers = ["Class", "Kept for margin only", "Hold cells", "Other HB cells", "Area (um2)", "HB1xp67 equivalents",
               "Under the repair margin", "At or above it"]
    body = [[row["class"], str(row["margin_only"]), str(row["margin_only_hold"]), str(row["margin_only_other"]),
             fmt(row["margin_only_area_um2"], 2), fmt(row["margin_only_area_um2"] / unit_area, 1),
             str(row["within_margin"]), str(row["beyond_margin"])] for row in every]
    text += rst_table(headers, body)

    if args.gated_split:
        section = "Behind the top's clock gates"
        text += [section, "-" * len(section), "",
                 "A padding cell is behind a clock gate when the capture register of its worst path is clocked "
                 "through buffers alone from one of the top's clock gates, as the flow counts them for its "
                 f"wider hold margin of {args.gated_margin:g} ps.", ""]
        headers = ["Class", "Behind gates", "Area (um2)", "Worst slack", "Without padding", "Elsewhere",
                   "Area (um2)", "Worst slack", "Without padding"]
        pairs = collections.defaultdict(dict)
        for row in rows:
            pairs[row["class"]][row["part"]] = row
        body = []
        for name in CLASSES + ("total",):
            if name not in pairs:
                continue
            gated, other = pairs[name].get("behind gates", {}), pairs[name].get("elsewhere", {})
            body.append([name, str(gated.get("cells", 0)), fmt(gated.get("area_um2", 0.0), 2), fmt(gated.get("slack_ps")),
                         fmt(gated.get("unpadded_ps")), str(other.get("cells", 0)), fmt(other.get("area_um2", 0.0), 2),
                         fmt(other.get("slack_ps")), fmt(other.get("unpadded_ps"))])
        text += rst_table(headers, body)

    text += ["Method", "------", ""] + [f"* {note}" for note in notes]
    pathlib.Path(f"{out}.rst").write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration whose layout is read")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--view", action="append", default=[], help="Liberty view of a hardened block")
    parser.add_argument("--block", action="append", default=[], help="master of a hardened block")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC,SDC")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--period-ps", required=True)
    parser.add_argument("--kit-lib", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--hold-pattern", default=r"hold\d+")
    parser.add_argument("--spare-pattern", default=r"spare_\w+", help="names of the spare cells' own delay cells")
    parser.add_argument("--lef", action="append", required=True, help="the kit's cell LEF")
    parser.add_argument("--unit-cell", default="HB1xp67_ASAP7_75t_L", help="the cell whose area is the unit of padding")
    parser.add_argument("--repair-margin", type=float, required=True, help="the flow's final hold margin in ps")
    parser.add_argument("--gated-margin", type=float, default=0.0, help="the flow's extra hold margin behind gates")
    parser.add_argument("--gated-split", action="store_true")
    parser.add_argument("--signoff-report", help="sign-off's report.json of the configuration")
    parser.add_argument("--script", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--out", required=True, help="folder of the sessions")
    parser.add_argument("--table", required=True, help="path of the tables, without suffix")
    parser.add_argument("--jobs", type=int, default=2, choices=range(1, 5))
    parser.add_argument("--threads", type=int, default=2, choices=range(1, 5))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    if args.jobs * args.threads > 4:
        parser.error("the sessions may take 4 threads in all")
    pathlib.Path(args.out).mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # run one session for each mode
    os.environ["CORE_PERIOD_PS"] = str(args.period_ps)
    sessions = [(mode, files.split(",")) for mode, files in (entry.split("=", 1) for entry in args.mode)]
    print(f"hold classes: {args.level}: {args.top} of {args.config} at {args.corner}, CORE_PERIOD_PS={args.period_ps}, "
          f"{len(sessions)} session{'s' if len(sessions) > 1 else ''}, {args.jobs} at a time with {args.threads} threads each")
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda session: run_session(args, *session), sessions))
    failed = False
    for mode, figures, problems in results:
        for problem in problems:
            print(f"hold classes: {args.level} {mode}: {problem}")
        failed |= bool(problems)
    if failed:
        print("hold classes: FAIL")
        return 1
    modes = {mode: figures for mode, figures, _ in results}

    # The modes must see the same padding cells: the hold cells, each an HB or BUF cell, and other HB cells.
    problems = []
    names = [set(figures["cells"]) for figures in modes.values()]
    first = next(iter(modes.values()))
    listed = first["cells"]
    if any(found != names[0] for found in names):
        problems.append("the modes list different padding cells")
    if not any(row["kind"] == "hold" for row in listed.values()):
        problems.append(f"no cell matches {args.hold_pattern}")
    others = sorted(name for name, row in listed.items() if not HOLD_MASTERS.match(row["master"])
                    or (row["kind"] != "hold" and not row["master"].startswith("HB")))
    if others:
        problems.append(f"{len(others)} padding cells are neither hold cells of HB or BUF nor HB cells, such as {others[0]}")

    # The padding must be every HB cell of the netlist but the spares, and the hold cells of BUF.
    delay_cells, spare_cells = netlist_delay_cells(args.netlist, args.top, args.spare_pattern)
    buffer_holds = sum(row["kind"] == "hold" and not row["master"].startswith("HB") for row in listed.values())
    if (first["delay_cells"], first["spare_delay_cells"]) != (delay_cells, spare_cells):
        problems.append(f"the netlist has {delay_cells} HB cells, {spare_cells} of them spares, the timing "
                        f"{first['delay_cells']} and {first['spare_delay_cells']}")
    if len(listed) != delay_cells - spare_cells + buffer_holds or len(listed) != first["padding_cells"]:
        problems.append(f"{len(listed)} padding cells listed, against {delay_cells} HB cells less {spare_cells} "
                        f"spares and {buffer_holds} hold cells of BUF")

    # The LEF area of every padding master must be its Liberty area.
    areas = lef_areas(args.lef)
    if args.unit_cell not in areas:
        problems.append(f"no LEF size of {args.unit_cell}")
    unit_area = areas.get(args.unit_cell, 1.0)
    for master in sorted({row["master"] for row in listed.values()}):
        area = next(float(row["area_um2"]) for row in listed.values() if row["master"] == master)
        if master not in areas or abs(areas[master] - area) > 1e-4:
            problems.append(f"{master} has the area {area} um2 in Liberty and {areas.get(master, 'none')} in LEF")

    # give each padding cell the worst path through it in either mode
    # A repair buffer sized to HB on a net that case analysis holds, such as the scan enable's, pads
    # nothing and is listed apart. A hold cell on no timed path is an error.
    cells = {}
    untimed = []
    for name, row in listed.items():
        found = [(figures["paths"][name]["slack"], mode) for mode, figures in modes.items() if figures["paths"].get(name)]
        through = [figures["through"][name][::-1] for figures in modes.values() if name in figures["through"]]
        if not found and not through and row["kind"] != "hold":
            untimed.append(name)
            continue
        if not found or not through:
            problems.append(f"{KINDS[row['kind']]} {name} pads no timed path in any mode")
            continue
        worst, mode = min(found)
        label = " and ".join(sorted(other for slack, other in found if slack - worst < 0.0005))
        path = modes[mode]["paths"][name]
        try:
            terms = balance(path, modes[mode]["arrivals"])
        except ValueError as error:
            problems.append(str(error))
            continue
        leaves = modes[mode]["leaves"]
        path["launch_leaf"], path["capture_leaf"] = (leaves.get(pin) if leaves.get(pin) != "-" else None
                                                     for pin in (path["launch_pin"], path["capture_pin"]))
        end = path["end_pin"]
        slacks = [figures["slacks"][end] for figures in modes.values() if end in figures["slacks"]]
        if not slacks:
            problems.append(f"no endpoint slack of {end}, the end of the worst path through {name}")
            continue
        cells[name] = dict(row, path=path, mode=label, terms=terms,
                           endpoint_slack=min(slack[0] for slack in slacks),
                           unpadded=min(slack[1] for slack in slacks),
                           through=min(through)[0], through_endpoint=min(through)[1],
                           gated=path["capture_pin"] in modes[mode]["gated"] and "output port" not in path["endpoint_text"],
                           reached=set().union(*(figures["fanout"].get(name, set()) for figures in modes.values())))
        cells[name]["class"] = classify(path, args)
    if problems:
        for problem in problems[:UNJUSTIFIED_SHOWN]:
            print(f"hold classes: {args.level}: {problem}")
        if len(problems) > UNJUSTIFIED_SHOWN:
            print(f"hold classes: {args.level}: and {len(problems) - UNJUSTIFIED_SHOWN} more")
        print("hold classes: FAIL")
        return 1

    # sum each class, and split each by the capture register's clock gate
    parts = [("all", lambda entry: True)]
    if args.gated_split:
        parts += [("behind gates", lambda entry: entry["gated"]), ("elsewhere", lambda entry: not entry["gated"])]
    clocks = modes[sessions[0][0]]["clocks"]
    rows = []
    for part, chosen in parts:
        for name in CLASSES:
            members = [cell for cell, entry in cells.items() if entry["class"] == name and chosen(entry)]
            row = dict(level=args.level, config=args.config, part=part, **{"class": name})
            row.update(summarize(cells, members, args, args.repair_margin, unit_area))
            if name == CROSSING and not members and part == "all":
                row["cause"] = (f"empty: the {sessions[0][0]} mode has the one clock {clocks[0]}" if len(clocks) == 1
                                else "empty: no padding cell's worst path is a functional path between the clocks")
            rows.append(row)
        members = [cell for cell, entry in cells.items() if chosen(entry)]
        total = dict(level=args.level, config=args.config, part=part, **{"class": "total"})
        total.update(summarize(cells, members, args, args.repair_margin, unit_area))
        total["cause"] = "-"
        rows.append(total)
    counted = sum(row["cells"] for row in rows if row["part"] == "all" and row["class"] != "total")
    kinds = sum(row["hold_cells"] + row["other_cells"] for row in rows if row["part"] == "all" and row["class"] != "total")
    expected = len(listed) - len(untimed)
    if counted != expected or kinds != expected or len(cells) != expected:
        print(f"hold classes: {args.level}: the classes hold {counted} cells, the layout {len(listed)} "
              f"less {len(untimed)} on held nets")
        print("hold classes: FAIL")
        return 1

    # notes on the method and the sessions
    holds = [entry for entry in cells.values() if entry["kind"] == "hold"]
    prefixes = collections.Counter(re.sub(r"[0-9_]*$", "", name) for name, entry in cells.items() if entry["kind"] != "hold")
    placed = collections.Counter((re.sub(r"[0-9_]*$", "", name), entry["class"]) for name, entry in cells.items()
                                 if entry["kind"] != "hold")
    deficits = [entry["through"] for entry in cells.values() if entry["kind"] != "hold" and entry["through"] < 0]
    notes = [
        f"The padding is {len(listed)} cells: {len(holds)} hold cells named ``{args.hold_pattern}`` "
        f"({len(holds) - buffer_holds} HB and {buffer_holds} BUF cells) and {len(listed) - len(holds)} other HB cells ("
        + ", ".join(f"{count} ``{prefix}*``" for prefix, count in prefixes.most_common()) + "). "
        f"These are the netlist's {delay_cells} HB cells less {spare_cells} spare delay cells, with the "
        f"{buffer_holds} BUF hold cells added. Every area is the Liberty area, which equals the LEF area of each master.",
        "The other HB cells fall in these classes: "
        + ", ".join(f"{count} ``{prefix}*`` in {name}" for (prefix, name), count in
                    sorted(placed.items(), key=lambda item: (item[0][0], CLASSES.index(item[0][1])))) + ".",
        "A padding cell that reaches endpoints of several classes counts in the class of its worst path "
        f"(the path that ``report_checks -through`` its output gives in either mode). "
        f"{sum(len(entry['reached']) > 1 for entry in cells.values())} cells reach more than one endpoint, and "
        f"{sum(len({endpoint_kind(pin, master, args) for pin, master in entry['reached']}) > 1 for entry in cells.values())} "
        "reach endpoints of more than one kind (port, scan input, SRAM, block, other data pin).",
        "Classes go by the first rule that a path meets: an input port (``scan_in*``, ``hdr_*`` or another), an output port, "
        "a scan input pin at the end, a launch clock other than the capture clock, an SRAM at the end, an SRAM at "
        "the start, and last the leaf buffers that drive the two register clock pins.",
        "The slack without padding is timed again in the same session after every padding cell and the wire behind "
        "it are given no delay (``set_assigned_delay``), so a path that padding had hidden shows too. The wire ahead "
        "of the first cell of a chain stays, and the driver still sees the padding cell's input pin rather than "
        "the endpoint, so the figure can be off by about a picosecond. An other HB cell is taken out whole rather "
        "than sized back to a buffer, so its path loses the delay of the buffer it replaced as well "
        "and its verdict errs toward needed"
        + (f", and the other HB cells counted as needed fail by {-max(deficits):.1f} ps or more without padding. "
           if deficits else ". ") +
        "The slack less the padding cells' own delays on the worst path is in the balance table as a check.",
        "A cell is needed or kept for margin only by the worst hold path through it in either mode once all the "
        "padding is out (``find_timing_paths -through`` its output). A chain of padding cells on one path goes out "
        "whole, so every cell of a chain takes the verdict of the chain: when the path fails without the chain, "
        "each of its cells counts as needed, even where a shorter chain would do, and when the path still meets "
        f"hold, each counts as kept for margin only. "
        f"{sum(entry['through_endpoint'] != entry['path']['end_pin'] for entry in cells.values())} cells have "
        "their worst path without padding at another endpoint than with it.",
        "Each mode is read with copies of the kit's SEQ Liberty files whose clock gate arcs lack the open-gate "
        "condition, as sign-off's own copies, so the registers behind clock gates are timed in the shift mode.",
    ]
    if args.block:
        notes.append(f"The hardened blocks ({', '.join(args.block)}) are timed as their Liberty views "
                     f"({', '.join(args.view)}), so the cells inside them are not in this table.")
    report = {}
    if args.signoff_report:
        report = json.loads(pathlib.Path(args.signoff_report).read_text())["figures"]
    for mode, figures in modes.items():
        line = (f"{mode}: worst hold slack {figures['worst']:.3f} ps with the padding and "
                f"{figures['worst unpadded']:.3f} ps without; {figures['endpoints']} endpoints, "
                f"{figures['unannotated']} drivers without parasitics, session {figures['seconds']:.0f} s")
        key = f"hold_slack_{mode}_{args.corner}_ns"
        if key in report:
            line += f"; sign-off's report gives {report[key] * 1000:.3f} ps"
        notes.append(line + ".")
    if args.gated_split:
        gated = next(iter(modes.values()))["gated"]
        notes.append(f"{len(gated)} register clock pins are behind the top's clock gates "
                     f"({len(set(gated.values()))} gates).")
    in_modes = collections.Counter(entry["mode"] for entry in cells.values())
    notes.append("The worst path through a padding cell has "
                 + ", ".join(f"the same slack in the {mode} modes for {count} cells" if " and " in mode
                             else f"its worst slack in the {mode} mode for {count} cells"
                             for mode, count in sorted(in_modes.items())) + ".")
    crossing = collections.Counter((entry["path"]["launch_clock"], entry["path"]["capture_clock"], entry["class"])
                                   for entry in cells.values()
                                   if entry["path"]["launch_clock"] != entry["path"]["capture_clock"])
    if crossing:
        notes.append("Worst paths from one clock to another: "
                     + ", ".join(f"{count} cells from {launch} to {capture} in the class {name}"
                                 for (launch, capture, name), count in sorted(crossing.items())) + ".")
    if untimed:
        notes.append(f"{len(untimed)} HB cells are repair buffers on nets that case analysis holds in both modes "
                     f"and pad nothing, so they are left out of the classes: {', '.join(sorted(untimed))}.")
    notes.append(f"The run took {time.monotonic() - started:.0f} s.")
    write_outputs(args, rows, cells, notes, unit_area)

    # show the table
    for row in rows:
        if row["part"] != "all":
            continue
        print(f"hold classes: {row['class']:40s} {row['hold_cells']:5d} hold {row['other_cells']:4d} other HB "
              f"{row['area_um2']:8.2f} um2 {row['unit_cells']:7.1f} HB1  needed {row['needed']:5d} margin only "
              f"{row['margin_only']:4d}  worst {fmt(row.get('slack_ps')):>6s} ps, without padding "
              f"{fmt(row.get('unpadded_ps')):>6s} ps  {row.get('worst_endpoint', row.get('cause', ''))}")
    for note in notes:
        print(f"hold classes: note: {note}")
    print(f"hold classes: tables in {args.table}.csv, {args.table}.rst")
    print("hold classes: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"hold classes: cannot read an input: {error!r}")
        print("hold classes: FAIL")
        sys.exit(1)
