# Scan shift check

import argparse
import pathlib
import re
import sys

import netlist
import runner

SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|SDFL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
KIT_MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                   "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                   "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


class Design:
    def __init__(self, modules, lef_directions):
        self.modules = modules
        self.lef = lef_directions
        self.drivers = {}

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin)
        return self.lef.get(master, {}).get(pin)

    def driver_map(self, name):
        """Return {net: driver} of a module, built once."""
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port", bit)
        for left, right in module.aliases:
            drivers[left] = ("alias", right)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.direction(instance.master, pin) != "output":
                    continue
                if instance.master in self.modules:
                    pin_bits = self.modules[instance.master].bits(pin)
                else:
                    pin_bits = [pin] * len(bits)
                for net, pin_bit in zip(bits, pin_bits):
                    drivers[net] = ("cell", instance, pin_bit)
        self.drivers[name] = drivers
        return drivers

    def trace(self, module_name, net, prefix, chain):
        """Follow a net back to an input port of its module, adding flops to the chain."""
        drivers = self.driver_map(module_name)
        while True:
            driver = drivers.get(net)
            if driver is None:
                raise ChainError(f"{prefix}{net} has no driver")
            kind = driver[0]
            if kind == "port":
                return net
            if kind == "alias":
                net = driver[1]
                if net.startswith("1'b"):
                    raise ChainError(f"{prefix}{driver[1]} is tied to a constant")
                continue
            instance, pin = driver[1], driver[2]
            master = instance.master
            full_name = prefix + instance.name
            if SCAN_FLOP.match(master):
                if pin != "QN" or full_name in chain["seen"]:
                    raise ChainError(f"{full_name} ({master}) is reached twice or from {pin}")
                chain["seen"].add(full_name)
                chain["flops"].append(full_name)
                chain["regions"].add(prefix)
                chain["inversions"] += 1
                net = instance.pins["SI"][0]
            elif BUFFER.match(master) or INVERTER.match(master):
                chain["inversions"] += 1 if INVERTER.match(master) else 0
                net = instance.pins["A"][0]
            elif master in self.modules:
                inner = self.modules[master]
                port = self.trace(master, pin, prefix + instance.name + "/", chain)
                base = re.sub(r"\[\d+\]$", "", port)
                net = instance.pins[base][inner.bits(base).index(port)]
            else:
                raise ChainError(f"chain passes through {full_name} ({master})")
            if net.startswith("1'b"):
                raise ChainError(f"{full_name} takes its scan input from a constant")

    def flops(self, module_name, prefix):
        """Return the scan flops and the flops without scan of a module and those below it."""
        scan, plain = [], []
        for instance in self.modules[module_name].instances:
            full_name = prefix + instance.name
            if instance.master in self.modules:
                more_scan, more_plain = self.flops(instance.master, full_name + "/")
                scan += more_scan
                plain += more_plain
            elif SCAN_FLOP.match(instance.master):
                scan.append(full_name)
            elif PLAIN_FLOP.match(instance.master):
                plain.append(full_name)
        return scan, plain


class ChainError(Exception):
    pass


def write_cell_models(kit, folder):
    """Write run-time copies of the kit's RVT cell models, renamed to LVT and SLVT."""
    folder.mkdir(parents=True, exist_ok=True)
    text = "\n".join((kit / name).read_text() for name in KIT_MODEL_FILES)
    files = []
    for vt in ("L", "SL"):
        renamed = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}")
        # Take out the kit's clock gate model, since the project's own replaces it.
        renamed = re.sub(r"module ICGx1_ASAP7_75t_L\b.*?endmodule", "", renamed, flags=re.S)
        path = folder / f"asap7_cells_{vt}.v"
        path.write_text(renamed)
        files.append(path)
    return files


def write_bench_inputs(folder, top_module, chains):
    """Write the chain table package and the wrapper that ties every other input low."""
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inversions = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    (folder / "scan_chains_pkg.sv").write_text(
        "package scan_chains_pkg;\n"
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int LONGEST = {max(len(chain['flops']) for chain in chains)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n"
        "endpackage\n")
    connections = [".clk(clk)", ".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    for port in top_module.ports:
        if top_module.directions.get(port) == "input" and port not in ("clk", "scan_en", "scan_in"):
            connections.append(f".{port}('0)")
    (folder / "scan_dut.sv").write_text(
        "module scan_dut (\n"
        "  input  logic clk,\n"
        "  input  logic scan_en,\n"
        f"  input  logic [{len(chains) - 1}:0] scan_in,\n"
        f"  output logic [{len(chains) - 1}:0] scan_out\n"
        ");\n"
        f"  {top_module.name} dut (\n    " + ",\n    ".join(connections) + "\n  );\n"
        "endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--max-length", type=int, default=590)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []

    # read netlists and cell pins
    kit_models = [str(pathlib.Path(args.kit_models) / name) for name in KIT_MODEL_FILES]
    for path in args.netlist + args.lef + kit_models + args.models + [args.bench]:
        if not pathlib.Path(path).is_file():
            print(f"scan shift: {path} is missing")
            print("scan shift: FAIL")
            return 1
    modules = {}
    for path in args.netlist:
        print(f"scan shift: reading {path}")
        modules.update(netlist.read_netlist(path))
    if args.top not in modules:
        print(f"scan shift: no module {args.top}")
        print("scan shift: FAIL")
        return 1
    design = Design(modules, netlist.read_lef_directions(args.lef))
    top = modules[args.top]

    # trace each chain back from its scan output
    chains = []
    out_bits = sorted(top.bits("scan_out"), key=lambda bit: int(re.search(r"(\d+)\]$", bit).group(1)))
    for index, out_bit in enumerate(out_bits):
        chain = {"flops": [], "seen": set(), "regions": set(), "inversions": 0}
        try:
            start = design.trace(args.top, out_bit, "", chain)
        except ChainError as error:
            failures.append(f"{out_bit}: {error}")
            start = "?"
        chain["flops"].reverse()
        chains.append(chain)
        regions = sorted(region.rstrip("/").lstrip("\\") or "top" for region in chain["regions"])
        print(f"scan shift: chain {index}: {start} -> {out_bit}, {len(chain['flops'])} flops in "
              f"{', '.join(regions) or 'nothing'}, {'inverted' if chain['inversions'] % 2 else 'not inverted'}")
        expected = f"scan_in[{index}]"
        if start != expected:
            failures.append(f"{out_bit} starts at {start}, not at {expected}")
        if not 0 < len(chain["flops"]) <= args.max_length:
            failures.append(f"{out_bit}: {len(chain['flops'])} flops, limit {args.max_length}")
        if len(chain["regions"]) > 1:
            failures.append(f"{out_bit} runs through {', '.join(regions)}")

    # check that every flop is in exactly one chain
    scan_flops, plain_flops = design.flops(args.top, "")
    membership = {}
    for index, chain in enumerate(chains):
        for flop in chain["flops"]:
            membership.setdefault(flop, []).append(index)
    unchained = [flop for flop in scan_flops if flop not in membership]
    repeated = [flop for flop, indices in membership.items() if len(indices) > 1]
    print(f"scan shift: {len(scan_flops)} scan flops, {len(membership)} in chains, "
          f"{len(plain_flops)} flops without scan")
    if unchained:
        failures.append(f"{len(unchained)} scan flops in no chain, such as {unchained[0]}")
    if repeated:
        failures.append(f"{len(repeated)} scan flops in several chains, such as {repeated[0]}")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    if failures:
        for failure in failures:
            print(f"scan shift: {failure}")
        print("scan shift: FAIL")
        return 1

    # write the bench inputs
    cells = write_cell_models(pathlib.Path(args.kit_models), out / "cells")
    write_bench_inputs(out, top, chains)
    files = [*map(str, cells), *args.models, *args.netlist,
             str(out / "scan_chains_pkg.sv"), str(out / "scan_dut.sv"), args.bench]
    (out / "files.f").write_text("\n".join(files) + "\n")

    # shift the patterns through
    print(f"scan shift: simulating: {args.simulate}")
    log_path = out / "simulation.log"
    code, log = runner.run(args.simulate, log_path, args.timeout)
    lines = log.splitlines()
    for line in lines:
        if line.startswith("SCAN"):
            print(f"scan shift: {line}")
    verdicts = [line for line in lines if line in ("SCAN PASS", "SCAN FAIL")]
    if code != 0 or verdicts != ["SCAN PASS"]:
        print(f"scan shift: simulation ended with {code}, see {log_path}")
        print("scan shift: FAIL")
        return 1
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"scan shift: cannot read an input: {error!r}")
        print("scan shift: FAIL")
        sys.exit(1)
