#!/usr/bin/env python3
# Rounds of a metal-only ECO: map, route the changed nets, and map again around spares that the route cannot reach

import argparse
import os
import re
import subprocess
import sys

from eco_hold_wires import read_layer_widths

MARGIN_UM = 0.5


def run(command, log, extra_env):
    """Run a command with its output in a log file and on the terminal; stop on failure."""
    env = dict(os.environ, **extra_env)
    print(f"eco rounds: {' '.join(command)}", flush=True)
    with open(log, "w") as file:
        process = subprocess.Popen(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            file.write(line)
            sys.stdout.write(line)
        status = process.wait()
    if status != 0:
        raise SystemExit(f"eco rounds: {command[0]} ended with status {status}, see {log}")


def read_violations(path):
    """Return the violations of a router report as (nets, box in microns)."""
    if not os.path.exists(path):
        raise SystemExit(f"eco rounds: the route wrote no report {path}")
    violations = []
    nets = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                nets = []
            elif line.startswith("srcs:"):
                nets = [word[4:] for word in line.split()[1:] if word.startswith("net:")]
            elif line.startswith("bbox ="):
                numbers = [float(value) for value in re.findall(r"-?\d+\.\d+|-?\d+", line)]
                if len(numbers) < 4 or nets is None:
                    raise SystemExit(f"eco rounds: cannot read '{line}' in {path}")
                violations.append((nets, numbers[:4]))
                nets = None
    return violations


def read_cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def spares_near(def_path, used, violations, sizes):
    """Return the used spares that lie on a violation's nets within the margin of its box."""
    with open(def_path) as file:
        text = file.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    places = {}
    for match in re.finditer(r"^    - (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
        name, master, x, y, orient = match.groups()
        if name in used:
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / units, int(y) / units
            places[name] = (x0, y0, x0 + width, y0 + height)
    nets_of = {}
    for match in re.finditer(r"^    - (\S+) (.*?)(?:\+ USE|;)", text, re.M | re.S):
        for inst in re.findall(r"\( (\S+) \S+ \)", match.group(2)):
            if inst in used:
                nets_of.setdefault(inst, set()).add(match.group(1))
    found = set()
    for nets, (x0, y0, x1, y1) in violations:
        for name, (a0, b0, a1, b1) in places.items():
            near = a0 - MARGIN_UM < x1 and a1 + MARGIN_UM > x0 and b0 - MARGIN_UM < y1 and b1 + MARGIN_UM > y0
            if near and nets_of.get(name, set()) & set(nets):
                found.add(name)
    return found


def main():
    parser = argparse.ArgumentParser(description="Map, route and check a metal-only ECO in rounds")
    parser.add_argument("--results", required=True, help="folder of the ECO stage")
    parser.add_argument("--router", required=True, help="command that runs a router script")
    parser.add_argument("--map", required=True, help="script that maps the change and writes the patched DEF")
    parser.add_argument("--finish", required=True, help="script that checks, times and saves the routed change")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF files")
    parser.add_argument("--layers", required=True, help="routing layers of the changed nets")
    parser.add_argument("--rounds", type=int, default=3, help="most rounds of mapping")
    args = parser.parse_args()

    results = args.results
    router = args.router.split()
    read_layer_widths(args.lef)
    sizes = read_cell_sizes(args.lef)
    excluded_path = os.path.join(results, "eco_excluded.txt")
    excluded = []
    with open(excluded_path, "w"):
        pass

    for round_number in range(1, args.rounds + 1):
        print(f"eco rounds: round {round_number}, {len(excluded)} spares left out", flush=True)
        run(router + [args.map], os.path.join(results, f"eco_map_{round_number}.log"), {})
        run([sys.executable, os.path.join(os.path.dirname(__file__), "eco_hold_wires.py"),
             "--def", os.path.join(results, "eco_patched.def"), "--nets", os.path.join(results, "eco_nets.txt"),
             "--out", os.path.join(results, "eco_held.def")] + [item for lef in args.lef for item in ("--lef", lef)],
            os.path.join(results, f"eco_held_{round_number}.log"), {})
        routed = os.path.join(results, "eco_routed.def")
        run(router + [os.path.join(os.path.dirname(__file__), "eco_route.tcl")],
            os.path.join(results, f"eco_route_{round_number}.log"),
            {"FLOW_ECO_HELD_DEF": os.path.join(results, "eco_held.def"),
             "FLOW_ECO_NETS": os.path.join(results, "eco_nets.txt"),
             "FLOW_ECO_LAYERS": args.layers, "FLOW_ECO_ROUTED": routed})
        violations = read_violations(routed + ".drc.rpt")
        print(f"eco rounds: round {round_number} left {len(violations)} routing violations", flush=True)
        if not violations:
            break
        with open(os.path.join(results, "eco_spares.txt")) as table:
            used = {line.split()[0] for line in list(table)[1:] if line.strip()}
        blocked = spares_near(os.path.join(results, "eco_patched.def"), used, violations, sizes)
        for nets, box in violations:
            print(f"eco rounds: violation between {' '.join(nets)} at {box}")
        if not blocked:
            raise SystemExit("eco rounds: the violations lie at no spare that the change uses")
        print(f"eco rounds: leaving out {' '.join(sorted(blocked))}, whose pins the route cannot reach")
        excluded.extend(sorted(blocked))
        with open(excluded_path, "w") as file:
            file.write("\n".join(excluded) + "\n")
    else:
        raise SystemExit(f"eco rounds: routing violations are left after {args.rounds} rounds")

    run([sys.executable, os.path.join(os.path.dirname(__file__), "eco_splice.py"),
         "--def", os.path.join(results, "eco_patched.def"), "--routed", routed,
         "--nets", os.path.join(results, "eco_nets.txt"), "--out", os.path.join(results, "eco_final.def")],
        os.path.join(results, "eco_splice.log"), {})
    run(router + [args.finish], os.path.join(results, "eco_finish.log"),
        {"FLOW_ECO_DEF": os.path.join(results, "eco_final.def"),
         "FLOW_ECO_SPARES": os.path.join(results, "eco_spares.txt")})
    print(f"eco rounds: the change routed clean in round {round_number}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
