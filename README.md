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

![The routed engine of release 1.3 by cell class: the whole die above its east half, slices in blue, top logic in grey, port buffers in green, hold cells in purple, update repeaters in orange at the channel tops, clock tree cells in red, spare cells in teal along the north strip and in the east region, revision ties in yellow, and the clock trunk in magenta from the root at the die's north centre through the half and pair buffers, with a tap beside each pair buffer, down to the eight slice clock pins](runs/engine_layout.png)

**Status: signed off, release 1.3.** One `make signoff` from a clean checkout of commit
ee2ae56 ended SIGNOFF PASS for all four configurations (`slice`, `engine`, `slice_eco`,
`engine_eco`) and every own check passed; each configuration then passed with `--release`
on that build (`runs/signoff-release.rst`). `signoff/pending` is empty. The commits after
ee2ae56 add only run records and documents.

| release | commit | date | what changed | signed off by |
|---|---|---|---|---|
| 1.0 | 5df5339 | 2026-12-25 | base and ECO revisions to GDS and hand-off views | clean `make signoff`, `runs/signoff-release.rst` as of commit 442a864 |
| 1.1 | b93edf2 | 2026-12-25 | engine bench run `counter_carry` (last mutant caught), ECO reference netlist from the base netlist, engine cell picture | clean `make signoff`, `runs/signoff-release.rst` as of commit ca395a3 |
| 1.2 | bd01939 | 2026-12-25 | designed engine clock distribution (`runs/engine-clock.rst`); the header hold margin dropped | clean `make signoff`, `runs/signoff-release.rst` as of commit f4348ea |
| 1.3 | ee2ae56 | 2026-12-25 | spare cells in the base; the ECO revision as a metal-only change on them; `INFO` reads the revision (`runs/metal-eco.rst`) | clean `make signoff`, `runs/signoff-release.rst` |

## Targets and results

Every figure below comes from that run on commit ee2ae56, and release 1.2's figure (the
clean `make signoff` of bd01939) follows in brackets where the two differ. "Sign-off" is
`signoff run signoff/CONFIG.toml`, whole; the own checks are make targets. Slack is setup at
SS and hold at FF, the worst over the functional and scan shift modes.

| target | specification | slice | engine | slice ECO | engine ECO | from |
|---|---|---|---|---|---|---|
| verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | sign-off |
| throughput | 500 headers / kcycle a slice | 500 | 4000 (8 slices) | 500 | 4000 | sign-off bench |
| latency | at most 12 cycles | 11 | 11 | 11 | 11 | sign-off bench |
| setup at SS, 1.0 GHz, 5% OCV | slack >= 0 | +76.3 ps (+89.1) | +67.5 ps (+94.8) | +73.9 ps (+88.3) | +67.4 ps (+97.2) | sign-off slack |
| hold at FF | slack >= 0 | +5.1 ps (+5.5) | +1.8 ps (+2.8) | +5.1 ps (+5.6) | +1.8 ps (+2.9) | sign-off slack |
| flat timing across the levels | slack >= 0 | | +80.8 ps setup SS (+106.3), +4.4 ps hold FF (+3.9), +5.7 ps shift hold (+9.3) | | +80.8 ps (+106.8), +4.5 ps (+3.9) | `make check-flat-timing`, `check-flat-timing-eco` |
| clock skew over every level | within 50 ps of the mean | | 69.3 ps SS (55.4), 48.0 ps FF (39.0) spread, pass | | 69.3 ps, 48.0 ps, pass | `make check-clock-skew`, `check-clock-skew-eco` |
| slice clock pins | within 5 ps of each other | | 1.2 ps SS (3.1), 1.1 ps FF (4.0) | | 1.2 ps, 1.1 ps | `make check-clock-pins`, `check-clock-pins-eco` |
| top's clock insertion (mean) | | | 381.6 ps SS (391.1), 240.4 ps FF (244.2) | | the same | `make check-clock-skew` |
| static IR drop (estimate) | slice 0.5%, engine 2.5% a rail | 0.29% VDD, 0.27% VSS (0.31%, 0.33%) | 1.46% VDD, 2.02% VSS | 0.29%, 0.27% | 1.46%, 2.02% | sign-off ir |
| DRC | no class beyond a stock block's | pass (36 windows) | pass (266 windows, every slice's trunk SRAM) | pass | pass | sign-off drc |
| routing | no overflow, no router violation | 0, 0 | 0, 0 | 0, 0 | 0, 0 | sign-off routing |
| LVS | pass | pass | pass | pass | pass | sign-off lvs |
| slice utilization, specification's measure | 56% +- 2 | 57.3% (56.4%), spares included (sign-off's figure with SRAMs: 86.2%) | | 57.3% | | `make check-floorplan-slice`, `check-floorplan-slice-eco` |
| die area | slice at most 10,964 um2, engine at most 123,429 um2 | 10,963.9 um2 (105.200 x 104.220 um) | 123,428.9 um2 (940.626 x 131.220 um) | same | same | sign-off goals |
| channels between slices | at most 10 um | | 10.000 um | | | `make check-engine-floorplan` |
| scan chains | at most 600 flops | 5 x 572-573 (567-568) | 40 slice chains, 5 top chains of 547-549 (540-542) | as base | as base | `make check-scan`, `check-scan-slice-eco` |
| SLVT share | at most 25% of cells | 0.6% (0.9%) | 1.7% (2.2%) | 0.6% | as base | `make check-slvt`, `check-slvt-eco` |
| spare cells | every register and gate within 20 um of a cluster | 319 in 21 clusters, 18.7 um farthest | 495 in 33 clusters, east region and north strip | | | `make report-spares-slice`, `report-spares-engine` |
| ECO cells | at most 150 added or moved a slice, 0 at the engine | | | 0 added, 0 moved, 0 removed (20, 0, 3); 50 nets rerouted | 0; 2 nets rerouted | sign-off frozen and goals |
| ECO masks | metal and via layers only | | | | M2 to M6, V1 to V5 differ; no front-end layer | `make mask-changes` |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off mutants |
| placed cells | | 10,811 (10,711) | 16,278 (15,526) | 10,811 (10,728) | as base | sign-off placement |
| power at TT (estimate) | | 51.5 mW | 414.4 mW (414.5), of which the top's clock 0.99 mW (0.92) | 51.5 mW | 414.4 mW | sign-off power |
| cells at synthesis | about 212,000 in all | 7,772 first, 7,747 now | 9,524 first, 9,813 now; 71,789 in all | 7,763 (reference netlist) | | `runs/synthesis-1.rst`, sign-off size |

The slice came out at about 7,700 cells against the planned 25,000, so the design is about
72,000 cells, not 212,000. The sizing rule (SLICES from 6 to 8, nearest 212,000) gives 8, and
no unit was padded. Power and IR figures rest on the locked abstract SRAM power (6 mW for each
256x128, 1.5 mW for the 64x28) and are estimates, and so is timing through the SRAMs at SS and
FF, whose views are typical only.

## What is open

Nothing in `signoff/pending`. These are known and left:

- Setup fell by 12.8 ps in the slice and 27.3 ps at the engine, and flat setup by 25.5 ps, on
  header inputs whose hold padding the new placement changed (a 64 ps hold cell on
  `hdr_data[159]`). Two builds that differ only in the spare tie-high nets read 87.8 and
  76.3 ps in the slice, so this figure moves by about 10 ps from build to build.
- The skew over every level rose by 14 ps at SS and 9 ps at FF, and flat shift hold fell to
  +5.7 ps (+9.3). The east region's tree leaves leaves 40 to 50 ps before the mean. Only the
  leaves of port registers are lifted, since lifting all of them raises the mean from which
  every port budget counts (`runs/metal-eco.rst`).
- The spares are 3.0% of the placed cells at each level, over the planned 2%, because the
  20 um cover needs them in strips and narrow channels.
- The slice ECO changes M5 and M6 where its branches join nets that run there and where it
  routes a used cluster's tie net again, so no routing layer of the slice stays frozen; the
  engine ECO keeps the top's M5 to M7.
- A timing, slew or load miss stops the metal-only ECO; no step remaps the patch or adds a
  delay cell on its own.
- The tree builder adds no delay ahead of a shallow tree, so the taps over the north strip
  carry 4 delay buffers each to reach the slices' register arrival.
- Crosstalk on the clock trunk is not timed. The tracks beside it are kept free by spacing,
  not shielded.
- Each slice carries about 300 hold cells on its header inputs. A minimum input delay of 41 ps
  at the slice pins would free them at no setup cost in the slice, but the engine would then
  have to hold the headers that long (`runs/engine-clock.rst`).
- Sign-off's rtl check passes in both slice revisions but rests 38 compare points, the next
  states of trunk and zone hash registers, on random cycles rather than a proof. The
  equivalence tool proves the same netlists equal to their RTL in full (`make equivalence`,
  `make equiv-slice-eco`). No pending row is written, since nothing fails under them.
- The engine bench's `counter_carry` run, which catches the last mutant, is the longest bench
  run (132,794 cycles, about 10 s a start on the final netlist; `runs/counter-carry.rst`).

## Outlines

The outlines are fixed at RTL freeze (commit 4eac092).

| level | die (um) | core (um) |
|---|---|---|
| slice | 105.200 x 104.220 | (1.080, 1.080) to (104.112, 103.140) |
| engine | 940.626 x 131.220 | (1.080, 1.080) to (939.546, 130.140) |

## RTL freeze and the ECO revision

The RTL is frozen from commit 4eac092; release 1.3 added the wrapper of the revision field
(`rtl/revision_ties.sv`), whose tie cells let a later revision change `INFO[31:16]` by metal
alone. The ECO revision's RTL and testbench changes are patches in `eco/`, which make applies
to copies under `build/eco`, so `rtl/` and `tb/` keep building the base revision.

The base slice and the engine's top carry spare cell clusters (`flow/spares.tcl`,
`flow/slice/spares.tcl`, `flow/engine/spares.tcl`). The ECO is a metal-only change on them: a
patch found from the base netlist and a synthesis of the patched RTL (`flow/eco_patch.py`) is
remapped onto the spare functions and proved equal to itself (`flow/eco_spare_map.py`), mapped
onto free spares of the routed and filled base (`flow/slice/eco.tcl`), and only its changed
nets are routed, with every other net held (`flow/eco_rounds.py`). It adds, moves and removes
no cell at either level; the engine ECO moves the two revision bits to their other tie cells
(`flow/engine/eco.tcl`). Both levels have a reference netlist made by the same edits on the
base synthesized netlist. The equivalence tool proves the references and the ECO netlist,
under the reference's register names (`flow/eco_name_map.py`), equal to the patched RTL and
register by register to each other (`make equiv-slice-eco`, `make equiv-engine-eco`), and
refutes three bad ECOs (`make equiv-bad-slice-eco`). `make mask-changes` lists the GDS layers
that differ between the two engine files and fails on a front-end layer
(`doc/integration.rst`, `runs/metal-eco.rst`).

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs lint, the model's self-test, the sign-off command's lock, design, bench, coverage and
mutants checks of both levels and both revisions, synthesis and equivalence of both levels,
the slice flow through routing with the placed-design and floorplan checks (each also shown
failing on a broken copy), equivalence of the placed slice, and the early sign-off of both
levels. A clean checkout took 7 minutes on this machine's 15 cores.

`make signoff` rebuilds both levels and both revisions from a clean checkout to GDS and
hand-off views, runs the sign-off command on `slice`, `engine`, `slice_eco` and `engine_eco`
and then every own check (scan shift, four-state reset, SLVT share, flat timing, clock skew,
slice clock pins, engine channels and pin sides, slice floorplan, spare reports, spare map,
mask change list, ECO equivalence), each also shown failing on a bad input, and fails at the
end if any of them failed. It took 44 minutes. `make
handoff` builds the views that `doc/integration.rst` lists. Other targets: `make synth`,
`make gds-slice`, `make gds-engine`, `make eco-slice`, `make gds-engine-eco`,
`make picture-engine-cells`, `make bench`, `make early`, and on demand `make
report-engine-clock`, `make report-slice-header-hold`, `make report-spare-drive` and `make
doc/clock_budget.rst`.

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
| `flow/` | the layout scripts of both levels, the spare cells, the metal-only ECO scripts, the hand-off views and the flow's own checks |
| `scripts/` | the own checks: scan shift, four-state reset, SLVT share, flat timing, clock skew, slice clock pins, engine channels, spare reports, mask change list; the clock and spare drive reports and the trunk's derivation |
| `signoff/` | sign-off configurations of both levels and revisions, the locked limits, feed points and the pending list |
| `tools/` | everything specific to the team's tools |
| `doc/` | the specification (`plan.rst`, with `clock_budget.rst`), `interface.rst`, `integration.rst`, `table_load.rst`, `design_review.rst` |
| `runs/` | run table and records, layout pictures, sign-off excerpts |
