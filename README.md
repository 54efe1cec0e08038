# garnierite-fwd

garnierite-fwd is the FCoE forwarding and zoning engine of one ingress pipeline of a storage
switch ASIC, built in ASAP7 for a 1.0 GHz core clock. Eight identical lookup slices
(`lookup_slice`, hardened once, six SRAMs each) each take one frame header every two cycles
and return a 48-bit result descriptor 11 cycles later: forward to a port or trunk member and
queue, zone deny, lookup miss or parse error. The shared top logic (`forwarding_engine`) holds
the AXI4-Lite registers, the broadcaster that writes every slice's table copy in the SRAM
cycles that lookups leave idle, the read-back chain, the per-slice counters and the interrupt.
The engine carries 4 G headers/s.

![The placed engine: eight slices in a row, the north strip and the east top region](runs/engine_layout.png)

![The placed slice: forwarding banks, map and zoning banks facing their channels, trunk SRAM in the north-east corner](runs/slice_layout.png)

**Status: not signed off.** The slice's whole sign-off run ended SIGNOFF PASS
(`runs/signoff-slice.txt`). The engine's ended SIGNOFF FAIL on two classes, listed in
`signoff/pending` (`runs/signoff-engine.txt`, `runs/engine-signoff.rst`): hold at FF misses by
0.3 ps (func) and 1.2 ps (shift) on one header input, and DRC finds 3,374 M4.W.3 markers at the
trunk SRAM corner of each slice. Those markers lie in the slice's own layout, at the bar vias
of its dense M5 grid over the trunk SRAM; the slice's run checked windows that missed that
corner, so its PASS does not cover them. The own checks (`make checks`) pass at both levels.
The RTL is frozen (see below).

## Targets and results

Each figure names the run that made it. "Sign-off" means `signoff run signoff/LEVEL.toml`,
whole, on the layout of the same commit; the run records are in `runs/`.

| target | specification | slice | engine | run |
|---|---|---|---|---|
| throughput | 500 headers / kcycle a slice | 500 | 4000 (8 slices) | sign-off bench, workload run |
| latency | at most 12 cycles | 11 | 11 | sign-off bench |
| core clock at SS, 5% OCV, 30 ps uncertainty | setup slack >= 0 | +89.1 ps | +69.5 ps | sign-off slack |
| hold at FF and SS | hold slack >= 0 | +5.5 ps | **-0.3 ps func, -1.2 ps shift (open)** | sign-off slack |
| flat timing across the levels | slack >= 0 | | +66.3 ps setup at SS, +4.7 ps hold at FF (func); shift +5594.8 / +9.3 ps | `make check-flat-timing` |
| slice utilization, specification's measure | 56% +- 2 | 56.4% (sign-off's figure, SRAMs included: 85.9%) | | `make check-floorplan-slice` |
| channels between slices | at most 10 um | | 10.000 um | `make check-engine-floorplan` |
| scan chains | at most 600 flops, inside one block | 5 x 567-568 | 40 slice chains, 5 top chains of 540-542 | `make check-scan` |
| SLVT share | at most 25% of cells | 1.0% | 6.7% | `make check-slvt` |
| static IR drop (estimate: abstract SRAM power) | slice 0.5%, engine 2.5% | 0.33% (VSS), 0.31% (VDD) | 2.02% (VSS), 1.46% (VDD) | sign-off ir |
| routing | no overflow, no router violations | 0, 0 | 0, 0 | sign-off routing |
| DRC | no class beyond a stock block's | pass (sampled windows) | **3,374 M4.W.3 markers (open)** | sign-off drc |
| cells | slice about 25,000, top about 12,000, about 212,000 in all | 7,772 at the first synthesis, 7,747 now | 9,524 at the first synthesis, 9,753 now; 71,700 in all | `runs/synthesis-1.rst`, sign-off size |
| power (estimate, TT, workload activity) | | 51.5 mW | 414.9 mW | sign-off power |

The slice came out at about 7,700 cells against the planned 25,000, so the design is about
72,000 cells, not 212,000. The sizing rule (SLICES from 6 to 8, nearest 212,000) gives 8, and no
unit was padded. Power and IR figures rest on the locked abstract SRAM power (6 mW for each
256x128, 1.5 mW for the 64x28) and are estimates.

## Outlines

The outlines are fixed at RTL freeze.

| level | die (um) | core (um) |
|---|---|---|
| slice | 105.200 x 104.220 | (1.080, 1.080) to (104.112, 103.140) |
| engine | 940.626 x 131.220 | (1.080, 1.080) to (939.546, 130.140) |

## RTL freeze

The RTL is frozen from the commit that declares it. From then on an RTL change needs a reason
from a report, a review or a failing test, written in its commit message. Coverage runs in CI.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs lint, the model's self-test, the sign-off command's lock, design, bench and mutants
checks of both levels, synthesis and equivalence of both levels, the slice flow through
routing with the placed-design and floorplan checks (each also shown failing on a broken
copy), equivalence of the placed slice, and the early sign-off of both levels. A clean checkout took 5.5
minutes on this machine's 15 cores.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the sign-off command
on each and then the project's own checks (`make checks`, with `make checks-bad` showing each
failing on a bad input). Other targets: `make synth`, `make gds-slice`, `make gds-engine`,
`make bench`, `make early`.

The build needs the installed tools: the `signoff` command (the project's sign-off), the team's
synthesis, layout, simulation and equivalence tools, OpenROAD and its `sta`, KLayout,
Verilator, Python 3 and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. `tools/README.rst`
names the tools, their versions and which one runs each step. Make `build/` a link to a cache
folder if you want results to outlive the checkout; a clean checkout builds into an empty
folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs and clock gates behind wrappers |
| `tb/` | the slice and engine testbenches, own models of both SRAMs and the clock gate cell |
| `model/` | the bit-exact reference model, the case generator and the table-load Monte Carlo |
| `tests/` | the model's self-test, generated case files and the flow checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts of both levels and the flow's own checks |
| `scripts/` | the own checks: scan shift, four-state reset, SLVT share, flat timing, clock skew, engine channels |
| `signoff/` | sign-off configurations, the locked limits, feed points and the pending list |
| `tools/` | everything specific to the team's tools |
| `doc/` | the specification (`plan.rst`), `interface.rst`, `integration.rst`, `table_load.rst`, `design_review.rst` |
| `runs/` | run table and records, layout pictures, sign-off excerpts |
