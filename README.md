# garnierite-fwd

garnierite-fwd is the FCoE forwarding and zoning engine of one ingress pipeline of a storage
switch ASIC, built in ASAP7 and sold in two speed grades of the same silicon, with a 1.0 GHz or
a 1.1 GHz core clock. Eight identical lookup slices (`lookup_slice`, hardened once, six SRAMs
each) each take one frame header every two cycles and return a 48-bit result descriptor 11
cycles later: forward to a port or trunk member and queue, zone deny, lookup miss or parse
error. The shared top logic (`forwarding_engine`) holds the AXI4-Lite registers, the broadcaster
that writes every slice's table copy in the SRAM cycles that lookups leave idle, the read-back
chain, the per-slice counters and the interrupt. The engine carries 4 G headers/s at 1.0 GHz and
4.4 G headers/s at 1.1 GHz. Two revisions are delivered: the base revision, and the ECO
revision, which permits frames to the well-known fabric addresses (D_ID FFFFF0 to FFFFFF)
whatever the zoning table holds (`doc/interface.rst`, ECO revision).

![The routed engine of release 1.4 by cell class: the whole die above its east half, slices in blue, top logic in grey, port buffers in green, hold cells in purple, update repeaters in orange at the channel tops, clock tree cells in red, spare cells in teal along the north strip and in the east region, revision ties in yellow, and the clock trunk in magenta from the root at the die's north centre through the half and pair buffers, with a tap beside each pair buffer, down to the eight slice clock pins](runs/engine_layout.png)

**Status: signed off at both grades, release 1.4.** One `make signoff` from a clean checkout of
commit 82f8980 gave SIGNOFF PASS for all eight configurations: `slice`, `engine`, `slice_eco`
and `engine_eco` at 1.0 GHz, and `slice_1100`, `engine_1100`, `slice_eco_1100` and
`engine_eco_1100` at 1.1 GHz, on one layout of each revision (`runs/signoff-release.rst`). Every
own check passed at both grades and failed its bad input, and the run ended with exit status 0.
Each configuration then passed with `--release` on that build. `signoff/pending` is empty. The
commits after 82f8980 add only run records and documents.

| release | commit | date | what changed | signed off by |
|---|---|---|---|---|
| 1.0 | 5df5339 | 2026-12-25 | base and ECO revisions to GDS and hand-off views | clean `make signoff`, `runs/signoff-release.rst` as of commit 442a864 |
| 1.1 | b93edf2 | 2026-12-25 | engine bench run `counter_carry` (last mutant caught), ECO reference netlist from the base netlist, engine cell picture | clean `make signoff`, `runs/signoff-release.rst` as of commit ca395a3 |
| 1.2 | bd01939 | 2026-12-25 | designed engine clock distribution (`runs/engine-clock.rst`); the header hold margin dropped | clean `make signoff`, `runs/signoff-release.rst` as of commit f4348ea |
| 1.3 | ee2ae56 | 2026-12-25 | spare cells in the base; the ECO revision as a metal-only change on them; `INFO` reads the revision (`runs/metal-eco.rst`) | clean `make signoff`, `runs/signoff-release.rst` as of commit 8976ccc |
| 1.4 | 82f8980 | 2026-12-26 | the 1.1 GHz speed grade: the layout closed at 909 ps and signed off at both grades; the slice's port budgets derived in ps on the layout (`runs/speed-grade.rst`) | clean `make signoff`, then `--release` on all eight, `runs/signoff-release.rst` |

## Targets and results

Every figure below comes from that run on commit 82f8980, and release 1.3's figure (the clean
`make signoff` of ee2ae56, at 1.0 GHz) follows in brackets where the two differ. "Sign-off" is
`signoff run signoff/CONFIG.toml`, whole; the own checks are make targets. Slack is setup at
SS and hold at FF, the worst over the functional and scan shift modes. The 1.1 GHz column
gives the `*_1100` configurations on the same layouts, as slice / engine, and the ECO
revision's where it differs.

| target | specification | slice | engine | slice ECO | engine ECO | 1.1 GHz (slice / engine) | from |
|---|---|---|---|---|---|---|---|
| verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS / PASS, ECO PASS / PASS | sign-off |
| core clock | 1,000 ps; 909 ps at 1.1 GHz | 1,000 ps | 1,000 ps | 1,000 ps | 1,000 ps | 909 ps | sign-off sdc |
| throughput | 500 headers / kcycle a slice | 500 | 4000 (8 slices) | 500 | 4000 | 500 / 4000 (4.4 G headers/s) | sign-off bench |
| latency | at most 12 cycles | 11 | 11 | 11 | 11 | 11 / 11 | sign-off bench |
| setup at SS, 5% OCV | slack >= 0 | +111.7 ps (+76.3) | +124.1 ps (+67.5) | +114.6 ps (+73.9) | +124.3 ps (+67.4) | +20.7 / +33.1 ps, ECO +23.6 / +33.3 ps | sign-off slack |
| hold at FF | slack >= 0 | +4.7 ps (+5.1) | +6.1 ps (+1.8) | +4.7 ps (+5.1) | +6.1 ps (+1.8) | +4.7 / +6.1 ps | sign-off slack |
| flat timing across the levels | slack >= 0 | | +144.4 ps setup SS (+80.8), +4.5 ps hold FF (+4.4), +4.5 ps shift hold | | +144.1 ps, +4.5 ps | engine +53.4 ps setup, +4.5 ps hold; ECO +53.0 ps, +4.5 ps | `make check-flat-timing`, `check-flat-timing-eco` |
| clock skew over every level | within 5% of the period of the mean (50 / 45.45 ps) | | 56.4 ps SS (69.3), 49.7 ps FF (48.0) spread; farthest register 34.2 / 26.4 ps from the mean, pass | | the same, pass | the same layout, pass at 45.45 ps | `make check-clock-skew`, `check-clock-skew-eco` |
| port registers | within 5% of the period of their level's mean | 11.4 ps | 16.1 ps (port-register leaves lifted by 2 delay buffers) | 11.3 ps | 16.1 ps | the same, within 45.45 ps | sign-off clocks |
| slice clock pins | within 5 ps of each other | | 3.6 ps SS (1.2), 3.2 ps FF (1.1) | | 3.6 ps, 3.2 ps | | `make check-clock-pins`, `check-clock-pins-eco` |
| slice port budgets | cover the top's share (derived in ps) | header 480 / -12 ps, result 580 / -20 ps against needs of 460.8 / -1.7 and 568.8 / 1.6 ps | | | | the same budgets | `make check-port-budgets` |
| static IR drop (estimate) | slice 0.5%, engine 2.5% a rail | 0.29% VDD, 0.27% VSS | 1.46% VDD, 2.02% VSS | 0.29%, 0.27% | 1.46%, 2.02% | 0.32%, 0.30% / 1.60%, 2.22% (SRAMs at 6.6 and 1.65 mW) | sign-off ir |
| DRC | no class beyond a stock block's | pass (36 windows) | pass (266 windows) | pass | pass | pass | sign-off drc |
| routing | no overflow, no router violation | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | sign-off routing |
| LVS | pass | pass | pass | pass | pass | pass | sign-off lvs |
| slice utilization, specification's measure | 56% +- 2 | 57.7% (57.3%), spares included | | 57.7% | | the same layout | `make check-floorplan-slice`, `check-floorplan-slice-eco` |
| die area | slice at most 10,964 um2, engine at most 123,429 um2 | 10,963.9 um2 (105.200 x 104.220 um) | 123,428.9 um2 (940.626 x 131.220 um) | same | same | same | sign-off goals |
| channels between slices | at most 10 um | | 10.000 um | | | | `make check-engine-floorplan` |
| scan chains | at most 600 flops | 5 x 572-573 | 40 slice chains, 5 top chains of 548-549 (547-549) | as base | as base | | `make check-scan`, `check-scan-slice-eco` |
| SLVT share | at most 25% of cells | 1.5% (0.6%) | 1.2% (1.7%) | 1.5% | as base | the same cells | `make check-slvt`, `check-slvt-eco` |
| spare cells | every register and gate within 20 um of a cluster | 349 in 23 clusters, 18.0 um farthest (319 in 21) | 495 in 33 clusters, 18.8 um farthest | | | | `make report-spares-slice`, `report-spares-engine` |
| ECO cells | at most 150 added or moved a slice, 0 at the engine | | | 0 added, 0 moved, 0 removed; 50 nets rerouted | 0; 2 nets rerouted | the same ECO | sign-off frozen and goals |
| ECO through the used spares | timed at 909 ps | | | setup +323.2 ps at SS, hold +21.9 ps at FF, slew 145.4 ps; a second fit of 16 cells within 10.9 um | | | the ECO's own timing, `runs/metal-eco.rst` |
| ECO masks | metal and via layers only | | | | M2 to M6, V1 to V5 differ; no front-end layer | | `make mask-changes` |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | the same RTL | sign-off mutants |
| placed cells | | 11,136 (10,811) | 17,045 (16,278) | 11,136 (10,811) | as base | the same | sign-off placement |
| hold cells in the slice | | 1,971 (1,270), most of them HB1 |  | | | the same | the final netlist |
| power at TT (estimate) | | 51.5 mW | 414.5 mW (414.4), of which the top's clock 0.99 mW | 51.5 mW | 414.5 mW | 56.5 / 455.1 mW, the top's clock 1.09 mW | sign-off power |
| cells at synthesis | about 212,000 in all | 7,745 | 9,731; 71,691 in all | 7,761 (reference netlist) | | the same netlists | sign-off size |

The slice came out at about 7,700 cells against the planned 25,000, so the design is about
72,000 cells, not 212,000. The sizing rule (SLICES from 6 to 8, nearest 212,000) gives 8, and
no unit was padded. Power and IR figures rest on the locked abstract SRAM power (6 mW for each
256x128 and 1.5 mW for the 64x28 at 1.0 GHz, 6.6 and 1.65 mW at 1.1 GHz) and are estimates,
and so is timing through the SRAMs at SS and FF, whose views are typical only.

## What is open

Nothing in `signoff/pending`. These are known and left:

- The slice's port budgets move with each build, because the slice's own tree and the top's
  repairs move the offset between the two levels' mean clock arrivals: over five layouts the
  needs moved by up to 25 ps. The release keeps 19.2 ps on the header's maximum, 11.2 ps on
  the result's and 10.3 ps on the header's minimum, and `make check-port-budgets` judges each
  build, but nothing in the flow holds the offset.
- The budget check derives no figure for the scan inputs and `scan_out`, whose paths across
  the levels flat timing and the engine's sign-off judge.
- The balance of the engine's clock trunk moves with the routes: the slice clock pins lay
  3.6 ps apart in this build, 5.4 ps in the build before (over the 5 ps aim) and
  1.2 ps in release 1.3.
- The engine's routed hold repair gives the 2,534 registers behind top clock gates 6 ps more
  hold margin, because the flow's extraction reads their gated clocks earlier than sign-off's.
  The gap itself is not removed.
- The slice keeps 0.3 points of the floorplan bound (57.7% against 58%) only because its
  global-route repair gives the third of the paths with the most slack back to area.
- The header hold report, the grade table and the clock pin check read the flow's extraction,
  while flat timing and the budget check read sign-off's.
- The aligner's long header paths were not sped up, and no clock advance was made on the
  header capture registers: at 909 ps the flow met them without.
- The spares are 3% of the placed cells at each level, over the planned 2%, because the 20 um
  cover needs them in strips and narrow channels.
- The slice ECO changes M5 and M6 where its branches join nets that run there and where it
  routes a used cluster's tie net again, so no routing layer of the slice stays frozen; the
  engine ECO keeps the top's M5 to M7. A timing, slew or load miss stops the metal-only ECO;
  no step remaps the patch or adds a delay cell on its own.
- The tree builder adds no delay ahead of a shallow tree, so the taps over the north strip
  carry delay buffers to reach the slices' register arrival. Crosstalk on the clock trunk is
  not timed; the tracks beside it are kept free by spacing, not shielded.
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
mutants checks of both levels and both revisions, the lock, design and bench checks of the four
1.1 GHz configurations, synthesis and equivalence of both levels, the slice flow through
routing with the placed-design and floorplan checks (each also shown failing on a broken copy),
equivalence of the placed slice, and the early sign-off of both levels at both grades. A clean
checkout took 13 minutes on this machine's 15 cores.

`make signoff` rebuilds both levels and both revisions from a clean checkout to GDS and
hand-off views, with the flow at the 1.1 GHz period, runs the sign-off command on the eight
configurations and then every own check (scan shift, four-state reset, SLVT share, flat timing
and clock skew at both grades, slice clock pins, the slice's port budgets, engine channels and
pin sides, slice floorplan, spare reports, spare map, mask change list, ECO equivalence), each
also shown failing on a bad input, and fails at the end if any of them failed. It took
97 minutes. `make handoff` builds the views that `doc/integration.rst` lists. Other
targets: `make synth`, `make gds-slice`, `make gds-engine`, `make eco-slice`,
`make gds-engine-eco`, `make picture-engine-cells`, `make bench`, `make early`, and on demand
`make report-grade-timing` (failing endpoints by class at `GRADE_PERIOD_PS`), `make
report-engine-clock`, `make report-slice-header-hold`, `make report-spare-drive` and `make
doc/clock_budget.rst`. The functional constraints read the core period from `CORE_PERIOD_PS`
(1000 or 909), which the build and each configuration set.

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
| `scripts/` | the own checks: scan shift, four-state reset, SLVT share, flat timing, clock skew, slice clock pins, port budgets, engine channels, spare reports, mask change list; the grade table, the clock and spare drive reports and the trunk's derivation |
| `signoff/` | sign-off configurations of both levels, revisions and grades, the locked limits, feed points and the pending list |
| `tools/` | everything specific to the team's tools |
| `doc/` | the specification (`plan.rst`, with `clock_budget.rst`), `interface.rst`, `integration.rst`, `table_load.rst`, `design_review.rst` |
| `runs/` | run table and records, layout pictures, sign-off excerpts |
