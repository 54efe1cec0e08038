# garnierite-fwd

garnierite-fwd is the FCoE forwarding and zoning engine of one ingress pipeline of a storage
switch ASIC, built in ASAP7 for a 1.0 GHz core clock. Eight identical lookup slices
(`lookup_slice`, hardened once, six SRAMs each) each take one frame header every two cycles
and return a 48-bit result descriptor 11 cycles later: forward to a port or trunk member and
queue, zone deny, lookup miss or parse error. The shared top logic (`forwarding_engine`) holds
the AXI4-Lite registers, the broadcaster that writes every slice's table copy in the SRAM
cycles that lookups leave idle, the read-back chain, the per-slice counters and the interrupt.
The engine carries 4 G headers/s. Two revisions are delivered: the base revision, and the ECO
revision, which permits frames to the well-known fabric addresses (D_ID FFFFF0 to FFFFFF)
whatever the zoning table holds (`doc/interface.rst`, ECO revision).

![The routed engine of release 1.2 by cell class: the whole die above its east half, slices in blue, top logic in grey, port buffers in green, hold cells in purple, update repeaters in orange at the channel tops, clock tree cells in red, and the clock trunk in magenta from the root at the die's north centre through the half and pair buffers, with a tap beside each pair buffer, down to the eight slice clock pins](runs/engine_layout.png)

**Status: signed off, release 1.2.** One `make signoff` from a clean checkout of commit
bd01939 ended SIGNOFF PASS for all four configurations (`slice`, `engine`, `slice_eco`,
`engine_eco`) and every own check passed; each configuration then passed with `--release`
on that build (`runs/signoff-release.rst`). `signoff/pending` is empty. The commits after
bd01939 add only run records and documents.

| release | commit | date | what changed | signed off by |
|---|---|---|---|---|
| 1.0 | 5df5339 | 2026-12-25 | base and ECO revisions to GDS and hand-off views | clean `make signoff`, `runs/signoff-release.rst` as of commit 442a864 |
| 1.1 | b93edf2 | 2026-12-25 | engine bench run `counter_carry` (last mutant caught), ECO reference netlist from the base netlist, engine cell picture | clean `make signoff`, `runs/signoff-release.rst` as of commit ca395a3 |
| 1.2 | bd01939 | 2026-12-25 | designed engine clock distribution (`runs/engine-clock.rst`); the header hold margin dropped | clean `make signoff`, `runs/signoff-release.rst` |

## Targets and results

Every figure below comes from that run on commit bd01939, and release 1.1's figure (the
clean `make signoff` of b93edf2) follows in brackets where the two differ. "Sign-off" is
`signoff run signoff/CONFIG.toml`, whole; the own checks are make targets. Slack is setup at
SS and hold at FF, the worst over the functional and scan shift modes.

| target | specification | slice | engine | slice ECO | engine ECO | from |
|---|---|---|---|---|---|---|
| verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | sign-off |
| throughput | 500 headers / kcycle a slice | 500 | 4000 (8 slices) | 500 | 4000 | sign-off bench |
| latency | at most 12 cycles | 11 | 11 | 11 | 11 | sign-off bench |
| setup at SS, 1.0 GHz, 5% OCV | slack >= 0 | +89.1 ps | +94.8 ps (+67.9) | +88.3 ps | +97.2 ps (+67.3) | sign-off slack |
| hold at FF | slack >= 0 | +5.5 ps | +2.8 ps (+2.2) | +5.6 ps | +2.9 ps (+2.2) | sign-off slack |
| flat timing across the levels | slack >= 0 | | +106.3 ps setup SS (+80.4), +3.9 ps hold FF (+4.2) | | +106.8 ps (+82.0), +3.9 ps (+4.2) | `make check-flat-timing`, `check-flat-timing-eco` |
| clock skew over every level | within 50 ps of the mean | | 55.4 ps SS (61.0), 39.0 ps FF (52.7) spread, pass | | 56.1 ps (61.0), 38.5 ps (53.0), pass | `make check-clock-skew`, `check-clock-skew-eco` |
| slice clock pins | within 5 ps of each other | | 3.1 ps SS (29.1), 4.0 ps FF (26.1) | | 3.1 ps, 3.9 ps | `make check-clock-pins`, `check-clock-pins-eco` |
| top's clock insertion (mean) | | | 391.1 ps SS (442.7), 244.2 ps FF (269.8) | | 390.8 ps, 244.1 ps | `make check-clock-skew` |
| hold cells at the top | | | 293 (856) | | as base | `make report-engine-clock` |
| static IR drop (estimate) | slice 0.5%, engine 2.5% a rail | 0.31% VDD, 0.33% VSS | 1.46% VDD, 2.02% VSS | 0.31%, 0.33% | 1.46%, 2.02% | sign-off ir |
| DRC | no class beyond a stock block's | pass (36 windows) | pass (266 windows, every slice's trunk SRAM) | pass | pass | sign-off drc |
| routing | no overflow, no router violation | 0, 0 | 0, 0 | 0, 0 | 0, 0 | sign-off routing |
| LVS | pass | pass | pass | pass | pass | sign-off lvs |
| slice utilization, specification's measure | 56% +- 2 | 56.4% (sign-off's figure with SRAMs: 85.9%) | | 56.5% | | `make check-floorplan-slice`, `check-floorplan-slice-eco` |
| die area | slice at most 10,964 um2, engine at most 123,429 um2 | 10,963.9 um2 (105.200 x 104.220 um) | 123,428.9 um2 (940.626 x 131.220 um) | same | same | sign-off goals |
| channels between slices | at most 10 um | | 10.000 um | | | `make check-engine-floorplan` |
| scan chains | at most 600 flops | 5 x 567-568 | 40 slice chains, 5 top chains of 540-542 | 567-570 | as base | `make check-scan`, `check-scan-slice-eco` |
| SLVT share | at most 25% of cells | 0.9% | 2.2% (2.0%) | 0.9% | as base | `make check-slvt`, `check-slvt-eco` |
| ECO cells | at most 150 added or moved a slice, 0 at the engine | | | 20 added, 0 moved, 3 removed | 0 | sign-off frozen and goals |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off mutants |
| placed cells | | 10,711 | 15,526 (16,024) | 10,728 | as base | sign-off placement |
| power at TT (estimate) | | 51.5 mW | 414.5 mW (414.6), of which the top's clock 0.92 mW (0.97) | 51.5 mW | 414.5 mW | sign-off power |
| cells at synthesis | about 212,000 in all | 7,772 first, 7,747 now | 9,524 first, 9,753 now; 71,673 in all | 7,763 (reference netlist) | | `runs/synthesis-1.rst`, sign-off size |

The slice came out at about 7,700 cells against the planned 25,000, so the design is about
72,000 cells, not 212,000. The sizing rule (SLICES from 6 to 8, nearest 212,000) gives 8, and
no unit was padded. Power and IR figures rest on the locked abstract SRAM power (6 mW for each
256x128, 1.5 mW for the 64x28) and are estimates, and so is timing through the SRAMs at SS and
FF, whose views are typical only.

## What is open

Nothing in `signoff/pending`. These are known and left:

- Flat hold at FF reads +3.9 ps, 0.3 ps under release 1.1. Its worst path runs inside the top,
  from read-back link 0 to the broadcaster under tap 3, which the dropped header margin never
  reached; the header and scan inputs read +6.4 ps and more without it
  (`runs/engine-clock.rst`).
- The tree builder adds no delay ahead of a shallow tree, so the taps over the north strip
  carry 4 or 5 delay buffers each to reach the slices' register arrival.
- Slices 0 and 1 are clocked about 2.5 ps after the other six at FF, within the 5 ps that the
  clock pin check allows, because their pair net is routed lower in the strip.
- Crosstalk on the clock trunk is not timed. The tracks beside it are kept free by spacing,
  not shielded.
- Each slice carries 307 hold cells on its header inputs. A minimum input delay of 41 ps at
  the slice pins would free them at no setup cost in the slice, but the engine would then
  have to hold the headers that long (`runs/engine-clock.rst`).
- Sign-off's rtl check passes in both slice revisions but rests 38 compare points, the next
  states of trunk and zone hash registers, on random cycles rather than a proof. The
  equivalence tool proves the same netlists equal to their RTL in full (`make equivalence`,
  `make equiv-slice-eco`). No pending row is written, since nothing fails under them.
- The engine bench's `counter_carry` run, which catches the last mutant, is the longest bench
  run (132,794 cycles, about 10 s a start on the final netlist; `runs/counter-carry.rst`).
- Software cannot read which revision it runs on, because the ECO adds no cell at the top.

## Outlines

The outlines are fixed at RTL freeze (commit 4eac092).

| level | die (um) | core (um) |
|---|---|---|
| slice | 105.200 x 104.220 | (1.080, 1.080) to (104.112, 103.140) |
| engine | 940.626 x 131.220 | (1.080, 1.080) to (939.546, 130.140) |

## RTL freeze and the ECO revision

The RTL is frozen from commit 4eac092. The ECO revision's RTL and testbench changes are
patches in `eco/`, which make applies to copies under `build/eco`, so `rtl/` and `tb/` keep
building the base revision. The ECO layout is a script on the routed base slice
(`flow/slice/eco.tcl`, `flow/eco_patch.py`), rerun on every new base database. It added 20 cells
(4 scan flops on the clock leaves of their priority registers, 13 flag and zone deny gates and
3 hold cells), moved none and removed 3; the new flops joined chains 1 and 2 (568 and 570
flops), and 77 nets were routed again. The ECO's reference netlist is the base synthesized
netlist with the same patch applied (`flow/slice/eco_reference.tcl`). The equivalence tool
proves the reference and the ECO netlist equal to the patched RTL, and, register by register,
the reference equal to a synthesis of the patched RTL and the ECO netlist equal to the
reference (`make equiv-slice-eco`); it refutes three bad ECOs with a definite difference
(`make equiv-bad-slice-eco`). Sign-off's rtl check compares the reference with the patched RTL,
and its equiv check the ECO layout with the reference (`runs/eco-reference.rst`). The ECO
engine is the routed base engine with the ECO slice's views, no top cell added or moved.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs lint, the model's self-test, the sign-off command's lock, design, bench, coverage and
mutants checks of both levels and both revisions, synthesis and equivalence of both levels,
the slice flow through routing with the placed-design and floorplan checks (each also shown
failing on a broken copy), equivalence of the placed slice, and the early sign-off of both
levels. A clean checkout took 8 minutes on this machine's 15 cores.

`make signoff` rebuilds both levels and both revisions from a clean checkout to GDS and
hand-off views, runs the sign-off command on `slice`, `engine`, `slice_eco` and `engine_eco`
and then every own check (scan shift, four-state reset, SLVT share, flat timing, clock skew,
slice clock pins, engine channels and pin sides, slice floorplan, ECO equivalence), each also shown failing on a
bad input, and fails at the end if any of them failed. It took 41 minutes. `make
handoff` builds the views that `doc/integration.rst` lists. Other targets: `make synth`,
`make gds-slice`, `make gds-engine`, `make eco-slice`, `make gds-engine-eco`,
`make picture-engine-cells`, `make bench`, `make early`, and on demand `make
report-engine-clock`, `make report-slice-header-hold` and `make doc/clock_budget.rst`.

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
| `eco/` | the ECO revision's RTL and testbench patches |
| `model/` | the bit-exact reference model (both revisions), the case generator and the table-load Monte Carlo |
| `tests/` | the model's self-test, generated case files and the flow checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts of both levels, the ECO scripts, the hand-off views and the flow's own checks |
| `scripts/` | the own checks: scan shift, four-state reset, SLVT share, flat timing, clock skew, slice clock pins, engine channels; the clock reports and the trunk's derivation |
| `signoff/` | sign-off configurations of both levels and revisions, the locked limits, feed points and the pending list |
| `tools/` | everything specific to the team's tools |
| `doc/` | the specification (`plan.rst`, with `clock_budget.rst`), `interface.rst`, `integration.rst`, `table_load.rst`, `design_review.rst` |
| `runs/` | run table and records, layout pictures, sign-off excerpts |
