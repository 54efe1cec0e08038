# Power by group

import argparse
import csv
import json
import pathlib
import re
import sys
import tomllib

GROUPS = ("SRAM model", "clock network", "registers", "hold cells", "other logic")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ("internal", "switching", "leakage", "model")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
TOLERANCE_MW = 1e-4


def zero():
    return {part: 0.0 for part in PARTS}


def read_groups(path):
    """Return {instance: set of sign-off's groups} from the clock and register listing of the power folder."""
    text = pathlib.Path(path).read_text()
    if "SCRIPT FINISHED" not in text:
        raise ValueError(f"{path} does not end with SCRIPT FINISHED")
    groups = {}
    for line in text.splitlines():
        match = re.match(r"GROUP (clock|sequential) (.+)$", line)
        if match:
            groups.setdefault(match.group(2), set()).add(match.group(1))
    if not groups:
        raise ValueError(f"{path} lists no clock or register instance")
    return groups


def read_log(path):
    """Return the pin count of the power run's log, and its instances without a Liberty view."""
    text = pathlib.Path(path).read_text()
    if "SCRIPT FINISHED" not in text or re.search(r"^Error", text, re.MULTILINE):
        raise ValueError(f"{path} shows a power run that did not finish")
    match = re.search(r"^PINS (\d+)$", text, re.MULTILINE)
    if not match:
        raise ValueError(f"{path} gives no pin count")
    return int(match.group(1)), re.findall(r"^NO LIBERTY (\S+)$", text, re.MULTILINE)


def split_level(name, folder, args, hold, slices):
    """Return the groups of one configuration in mW, with the slices' share apart, and its notes."""
    report = json.loads((folder / "report.json").read_text())["figures"]
    missing = [key for key in FIGURES if key not in report]
    if missing:
        raise ValueError(f"{folder / 'report.json'} lacks {', '.join(missing)}")
    power = folder / "power"
    groups = read_groups(power / "clocks.log")
    pins, unviewed = read_log(power / "power.log")
    top = {group: zero() for group in GROUPS}
    sums = zero()
    srams = {}
    blocks = {}
    with open(power / "instances.tsv") as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{power / 'instances.tsv'} has not the header {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            instance, cell = fields[:2]
            internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
        except ValueError:
            raise ValueError(f"{power / 'instances.tsv'} line {number} is not understood: {line}") from None
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise ValueError(f"{power / 'instances.tsv'} line {number}: the parts do not add up to the total")

        # Each row goes to exactly one group, so its leakage counts once.
        listed = groups.get(instance, set())
        if cell in args.block:
            if total != 0.0:
                raise ValueError(f"{instance} ({cell}) has {total} mW of its own beside its level's figure")
            blocks[cell] = blocks.get(cell, 0) + 1
            continue
        if cell in args.macro:
            group = "SRAM model"
            srams[cell] = srams.get(cell, 0) + 1
        elif "clock" in listed:
            group = "clock network"
        elif hold.match(instance):
            if listed:
                raise ValueError(f"hold cell {instance} is in sign-off's {', '.join(sorted(listed))} group")
            group = "hold cells"
        elif "sequential" in listed:
            group = "registers"
        else:
            group = "other logic"
        for part, value in zip(PARTS, (internal, switching, leakage)):
            top[group][part] += value
            sums[part] += value

    # The rows must give sign-off's own sums of the parts and of its groups.
    checks = [("internal_power_mw", sums["internal"]), ("switching_power_mw", sums["switching"]),
              ("leakage_power_mw", sums["leakage"]), ("clock_power_mw", total_of(top["clock network"])),
              ("sequential_power_mw", total_of(top["registers"])),
              ("combinational_power_mw", total_of(top["hold cells"]) + total_of(top["other logic"]))]
    for key, value in checks:
        if abs(report[key] - value) > TOLERANCE_MW:
            raise ValueError(f"{name}: the rows give {value:.6f} mW where sign-off's {key} is {report[key]:.6f} mW")

    # The macro figure holds the SRAM rows, each block at its own level's power and the SRAM model.
    notes = [f"{name}: {len(lines) - 1} instances and {pins} pins in sign-off's power run"
             + (f"; {len(unviewed)} instances without a Liberty view carry no power" if unviewed else "")]
    slice_power = 0.0
    inside = {group: zero() for group in GROUPS}
    if blocks:
        if slices is None:
            raise ValueError(f"{name} holds {', '.join(blocks)}, and no configuration of it was named")
        slice_name, slice_groups, slice_report = slices
        count = sum(blocks.values())
        slice_power = count * slice_report["power_mw"]
        for group in GROUPS:
            for part in PARTS:
                inside[group][part] = count * slice_groups[group][part]
        notes.append(f"{name}: each of the {count} {', '.join(blocks)} copies counts with {slice_name}'s "
                     f"{slice_report['power_mw']:.3f} mW, from its own power run")
    model = report["macro_power_mw"] - total_of(top["SRAM model"]) - slice_power
    if model < -TOLERANCE_MW:
        raise ValueError(f"{name}: the macro figure {report['macro_power_mw']:.6f} mW is less than its SRAM rows "
                         f"and blocks")
    top["SRAM model"]["model"] = max(model, 0.0)
    if srams:
        notes.append(f"{name}: the SRAMs ({', '.join(f'{count} {cell}' for cell, count in sorted(srams.items()))}) "
                     f"give {total_of(top['SRAM model']) - model:.3f} mW from their Liberty views and "
                     f"{model:.3f} mW as the model figure of the sign-off limits")
    elif abs(model) > TOLERANCE_MW:
        raise ValueError(f"{name}: {model:.6f} mW of the macro figure come from neither SRAMs nor blocks")
    if args.limits and srams:
        expected = model_figure(args.limits.format(config=name), srams)
        if abs(expected - model) > 1e-3:
            raise ValueError(f"{name}: the limits give {expected:.3f} mW for the SRAMs, the macro figure {model:.3f} mW")
    total = sum(total_of(top[group]) + total_of(inside[group]) for group in GROUPS)
    if abs(total - report["power_mw"]) > TOLERANCE_MW:
        raise ValueError(f"{name}: the groups add up to {total:.6f} mW, sign-off's power is {report['power_mw']:.6f} mW")
    return top, inside, report, notes


def model_figure(path, srams):
    """Return the SRAM model of the sign-off limits in mW: the figure of each SRAM times its count."""
    limits = tomllib.loads(pathlib.Path(path).read_text())
    figures = limits.get("power", {}).get("macro_mw")
    if not figures:
        raise ValueError(f"{path} has no power.macro_mw")
    unknown = [cell for cell in srams if cell not in figures]
    if unknown:
        raise ValueError(f"{path} has no figure for {', '.join(unknown)}")
    return sum(count * figures[cell] for cell, count in srams.items())


def total_of(parts):
    return sum(parts.values())


def combined(top, inside):
    return {group: {part: top[group][part] + inside[group][part] for part in PARTS} for group in GROUPS}


def rst_table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [headers] + rows:
        for index, cell in enumerate(cells):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", action="append", required=True,
                        help="sign-off configuration, or ENGINE:SLICE for a level that holds slices")
    parser.add_argument("--signoff", required=True, help="sign-off folder of the build")
    parser.add_argument("--limits", help="sign-off limits of a configuration, with {config}")
    parser.add_argument("--macro", action="append", default=[], help="SRAM master")
    parser.add_argument("--block", action="append", default=[], help="master of a hardened block")
    parser.add_argument("--hold-pattern", default=r"hold\d+")
    parser.add_argument("--table", required=True, help="path of the tables, without suffix")
    args = parser.parse_args()
    hold = re.compile(f"^{args.hold_pattern}$")
    signoff = pathlib.Path(args.signoff)

    # split each configuration, slices ahead of the levels that hold them
    done = {}
    results = []
    notes = []
    for entry in args.config:
        name, _, inner = entry.partition(":")
        if inner and inner not in done:
            done[inner] = split_level(inner, signoff / inner, args, hold, None)[:3]
        slices = (inner, combined(*done[inner][:2]), done[inner][2]) if inner else None
        top, inside, report, found = split_level(name, signoff / name, args, hold, slices)
        done[name] = (top, inside, report)
        results.append((name, top, inside, report))
        notes += found
        print(f"power groups: {name}: {report['power_mw']:.3f} mW")

    # write the CSV
    out = pathlib.Path(args.table)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(f"{out}.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["config", "group", "part", "internal_mw", "switching_mw", "leakage_mw", "model_mw", "total_mw"])
        for name, top, inside, report in results:
            parts_written = (("top", top), ("slices", inside), ("all", combined(top, inside)))
            if not any(total_of(inside[group]) for group in GROUPS):
                parts_written = parts_written[2:]
            for label, parts in parts_written:
                for group in GROUPS:
                    writer.writerow([name, group, label] + [f"{parts[group][part]:.6f}" for part in PARTS]
                                    + [f"{total_of(parts[group]):.6f}"])
            everything = combined(top, inside)
            logic = report["power_mw"] - total_of(everything["SRAM model"])
            writer.writerow([name, "sign-off power", "all", "", "", "", "", f"{report['power_mw']:.6f}"])
            writer.writerow([name, "logic power", "all", "", "", "", "", f"{logic:.6f}"])

    # write the tables
    title = "Power by group at TT"
    text = [".. Generated by scripts/power_groups.py, do not edit.", "", title, "=" * len(title), "",
            "Each level's power is sign-off's own, from the instance table and the figures of its power run at TT "
            "on the workload of its grade. The clock network holds every instance with a clock on an output "
            "(buffers and clock gates, with the switching of the clock nets they drive), and the registers hold "
            "the flip-flops, each with the internal power of its clock pin. A row of the instance table goes to one "
            "group alone, so its leakage counts once, in the leakage column. The SRAM model is the SRAMs' own rows "
            "and the figure that sign-off adds for them from the power.macro_mw of its limits; the logic power is "
            "the sign-off power less that model. An engine counts each slice at the power of the slice "
            "configuration's own run, which the slice rows split by the same groups. Figures are in mW.", ""]
    for name, top, inside, report in results:
        text += [name, "-" * len(name), ""]
        everything = combined(top, inside)
        has_slices = any(total_of(inside[group]) for group in GROUPS)
        headers = ["Group", "Internal", "Switching", "Leakage", "SRAM model figure", "Total", "Share (%)"]
        if has_slices:
            headers.insert(6, "In the slices")
        rows = []
        for group in GROUPS:
            parts = everything[group]
            row = [group] + [f"{parts[part]:.3f}" for part in PARTS] + [f"{total_of(parts):.3f}"]
            if has_slices:
                row.append(f"{total_of(inside[group]):.3f}")
            rows.append(row + [f"{100 * total_of(parts) / report['power_mw']:.1f}"])
        logic = report["power_mw"] - total_of(everything["SRAM model"])
        sums = [sum(everything[group][part] for group in GROUPS) for part in PARTS]
        row = ["sign-off power"] + [f"{value:.3f}" for value in sums] + [f"{report['power_mw']:.3f}"]
        if has_slices:
            row.append(f"{sum(total_of(inside[group]) for group in GROUPS):.3f}")
        rows.append(row + ["100.0"])
        row = ["logic power"] + ["-", "-", "-", "-"] + [f"{logic:.3f}"]
        if has_slices:
            row.append(f"{sum(total_of(inside[group]) for group in GROUPS[1:]):.3f}")
        rows.append(row + [f"{100 * logic / report['power_mw']:.1f}"])
        text += rst_table(headers, rows)
    text += ["Notes", "-----", ""] + [f"* {note}." for note in notes]
    pathlib.Path(f"{out}.rst").write_text("\n".join(text) + "\n")

    # show the groups
    for name, top, inside, report in results:
        everything = combined(top, inside)
        shown = ", ".join(f"{group} {total_of(everything[group]):.3f}" for group in GROUPS)
        logic = report["power_mw"] - total_of(everything["SRAM model"])
        print(f"power groups: {name}: {shown}, logic {logic:.3f} of {report['power_mw']:.3f} mW")
    for note in notes:
        print(f"power groups: note: {note}")
    print(f"power groups: tables in {out}.csv, {out}.rst")
    print("power groups: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"power groups: {error}")
        print("power groups: FAIL")
        sys.exit(1)
