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

![The routed engine of release 1.5.3 by cell class: the whole die above its east half, slices in blue, top logic in grey, port buffers in green, hold cells in purple, update repeaters in orange at the channel tops, clock tree cells in red, spare cells in teal along the north strip and in the east region, revision ties in yellow, and the clock trunk in magenta from the root at the die's north centre through the half and pair buffers, with a tap beside each pair buffer, to a slice buffer over each slice clock pin and its drop to the pin](runs/engine_layout.png)

**Status: release 1.5.3, all eight configurations SIGNOFF PASS and every own check passing.**
One `make signoff` from a clean checkout of commit 409a159 gave SIGNOFF PASS for all eight
configurations: `slice`, `engine`, `slice_eco` and `engine_eco` at 1.0 GHz, and `slice_1100`,
`engine_1100`, `slice_eco_1100` and `engine_eco_1100` at 1.1 GHz, on one layout of each
revision, and every own check passed and failed its bad inputs (`runs/signoff-release.rst`).
Release 1.5.3 drops the AXI write response and read data two core cycles ahead of a control
reset, as the readies already were, so that no response is handshaken inside the reset
(`doc/interface.rst`, Resets). The engine was laid out again with that change, and its clock
stage now sizes the buffers of clock leaves that arrive late at SS (`runs/axi-reset-1.5.3.rst`).
The slice is release 1.5.2's layout, rebuilt unchanged. Each configuration then passed with
`--release` on that build. `signoff/pending` is empty. The commits after 409a159 add only run
records and documents.

| release | commit | date | what changed | signed off by |
|---|---|---|---|---|
| 1.0 | 5df5339 | 2026-12-25 | base and ECO revisions to GDS and hand-off views | clean `make signoff`, `runs/signoff-release.rst` as of commit 442a864 |
| 1.1 | b93edf2 | 2026-12-25 | engine bench run `counter_carry` (last mutant caught), ECO reference netlist from the base netlist, engine cell picture | clean `make signoff`, `runs/signoff-release.rst` as of commit ca395a3 |
| 1.2 | bd01939 | 2026-12-25 | designed engine clock distribution (`runs/engine-clock.rst`); the header hold margin dropped | clean `make signoff`, `runs/signoff-release.rst` as of commit f4348ea |
| 1.3 | ee2ae56 | 2026-12-25 | spare cells in the base; the ECO revision as a metal-only change on them; `INFO` reads the revision (`runs/metal-eco.rst`) | clean `make signoff`, `runs/signoff-release.rst` as of commit 8976ccc |
| 1.4 | 82f8980 | 2026-12-26 | the 1.1 GHz speed grade: the layout closed at 909 ps and signed off at both grades; the slice's port budgets derived in ps on the layout (`runs/speed-grade.rst`) | clean `make signoff`, then `--release` on all eight, `runs/signoff-release.rst` as of commit 4f437f2 |
| 1.5 | ba4990a | 2026-12-26 | hold padding removed at its causes: scan order after the tree, sign-off's extraction in the flow, derived margins and budgets from one source, the levels' offset held; slice padding 142.7 to 108.2 um2, top 47.6 to 8.9 um2 (`runs/recovery.rst`) | clean `make signoff` (all eight PASS, three own checks failing), then `--release` on all eight, `runs/signoff-release.rst` as of commit 5cc2f42 |
| 1.5.1 | eeede38 | 2026-12-26 | the slice clock pins held by a trunk with every run in the port band and a buffer over each pin, balanced on the routed wires; the top's spare flops kept; the update data's budget at 720 ps; the engine's route stage repairs the scan enable's slew (`runs/recovery.rst`, `runs/trunk-1.5.1.txt`) | clean `make signoff` (all eight PASS, the port budget check failing), then `--release` on all eight, `runs/signoff-release.rst` as of commit 8ca2340 |
| 1.5.2 | 81d6ee5 | 2026-12-26 | the engine's flow holds the top's paths through the slice pins to the slice's port budgets, from the slice's own slack at each port; the slice unchanged (`runs/recovery.rst`, `runs/budgets-1.5.2.txt`) | clean `make signoff` (all eight PASS, every own check passing), then `--release` on all eight, `runs/signoff-release.rst` as of commit e0afed2 |
| 1.5.3 | 409a159 | 2026-12-27 | AXI write responses and read data dropped ahead of a control reset; the engine laid out again, its clock stage sizing the buffers of late leaves at SS; the slice unchanged (`runs/axi-reset-1.5.3.rst`) | clean `make signoff` (all eight PASS, every own check passing), then `--release` on all eight, `runs/signoff-release.rst` |

## Targets and results

Every figure below comes from that run on commit 409a159, and release 1.5.2's figure (the clean
`make signoff` of 81d6ee5) follows in brackets where the two differ. "Sign-off" is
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
| setup at SS, 5% OCV | slack >= 0 | +112.8 ps | +136.9 ps (+143.6) | +109.4 ps | +135.8 ps (+142.5) | +21.8 / +45.9 ps, ECO +18.4 / +44.8 ps (engine +52.6, ECO +51.5) | sign-off slack |
| hold at FF | slack >= 0 | +2.5 ps | +2.2 ps (+2.4) | +2.6 ps | +2.2 ps (+2.4) | +2.5 / +2.2 ps | sign-off slack |
| flat timing across the levels | slack >= 0 | | +146.0 ps setup SS (+150.7), +2.2 ps hold FF (+2.4), +2.2 ps shift hold (+2.4) | | +136.6 ps setup SS, +2.2 ps hold FF | engine +55.0 ps setup (+59.7), ECO +45.6 ps, +2.2 ps hold | `make check-flat-timing`, `check-flat-timing-eco` |
| clock skew over every level | within 5% of the period of the mean (50 / 45.45 ps) | | 58.0 ps SS (59.9), 50.4 ps FF (47.1) spread, farthest register 30.8 ps SS and 30.5 ps FF from the mean, pass | | the same, pass | the same layout, pass at 45.45 ps | `make check-clock-skew`, `check-clock-skew-eco` |
| port registers | within 5% of the period of their level's mean | 12.5 ps | 32.9 ps (34.8) | 12.4 ps | 32.9 ps (34.8) | the same, within 45.45 ps | sign-off clocks |
| slice clock pins | within 5 ps of each other | | 1.6 ps SS, 1.9 ps FF, pass (1.8, 2.1) | | the same, pass | | `make check-clock-pins`, `check-clock-pins-eco` |
| the levels' offset at FF | within 5 ps at every slice copy | | -0.0 to +1.8 ps | | | | `make check-port-budgets` (clock of each copy) |
| slice port budgets | cover what each class needs on the flat layout, both modes | 30 of 30 rows covered, thinnest the results' minimum at +4.3 ps (+1.2) | | | | the same budgets | `make check-port-budgets` |
| the top held to the slice's budgets (the flow's own rule) | every held pin's excess at least its guard less 1 ps | | read-back hold excess 10.5 ps against a 7 ps guard (10.3), no setup pin within 40 ps | | | | `make check-budgets-engine` |
| static IR drop (estimate) | slice 0.5%, engine 2.5% a rail | 0.32% | 2.02% | 0.32% | 2.02% | 0.35% / 2.22% (SRAMs at 6.6 and 1.65 mW) | sign-off ir |
| DRC | no class beyond a stock block's | pass | pass | pass | pass | pass | sign-off drc |
| routing | no overflow, no router violation | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | sign-off routing |
| LVS | pass | pass | pass | pass | pass | pass | sign-off lvs |
| slice utilization, specification's measure | 56% +- 2; 56.0% aimed | 56.5%, spares included | | 56.5% | | the same layout | `make check-floorplan-slice`, `check-floorplan-slice-eco` |
| die area | slice at most 10,964 um2, engine at most 123,429 um2 | 10,963.9 um2 (105.200 x 104.220 um) | 123,428.9 um2 (940.626 x 131.220 um) | same | same | same | sign-off goals |
| channels between slices | at most 10 um | | 10.000 um | | | | `make check-engine-floorplan` |
| scan chains | at most 600 flops | 5 x 568-578 | 40 slice chains, 5 top chains of 543-554 (543-553) | as base | as base | | `make check-scan`, `check-scan-slice-eco` |
| SLVT share | at most 25% of cells | 1.1% | 1.1% (2.8%) | 1.1% | as base | the same cells | `make check-slvt`, `check-slvt-eco` |
| spare cells | every register and gate within 20 um of a cluster | 349 in 23 clusters, pass | 495 in 33 clusters, 18.6 um farthest (18.7), every spare flop at SDFHx1, pass | | | | `make report-spares-slice`, `report-spares-engine` |
| ECO cells | at most 150 added or moved a slice, 0 at the engine | | | 0 added, 0 moved, 0 removed; 49 nets rerouted | 0; 2 nets rerouted | the same ECO | sign-off frozen and goals |
| ECO through the used spares | timed at 909 ps | | | setup +330.3 ps at SS, hold +15.2 ps at FF, slew 175.5 ps | | | the ECO's own timing, `runs/metal-eco.rst` |
| ECO masks | metal and via layers only | | | | M2 to M6, V1 to V5 differ; no front-end layer | | `make mask-changes` |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | the same RTL | sign-off mutants |
| placed cells | | 10,484 | 16,473 (16,624) | 10,484 | as base | the same | sign-off placement |
| hold padding | | 1,380 cells, 102.3 um2 | 103 cells, 8.7 um2 (107, 8.1) | | | the same | `make report-hold-classes-slice`, `-engine` |
| power at TT (estimate) | | 51.5 mW, of which 2.9 mW standard cells | 414.2 mW, the top's own cells 2.55 mW (2.58) | 51.5 mW | 414.2 mW | 56.5 / 454.8 mW | sign-off power, `make report-power-groups` |
| cells at synthesis | about 212,000 in all | 7,774 | 9,709 (9,731); 71,813 in all (71,963) | 7,790 (reference netlist) | | the same netlists | sign-off size |

The slice came out at about 7,700 cells against the planned 25,000, so the design is about
72,000 cells, not 212,000. The sizing rule (SLICES from 6 to 8, nearest 212,000) gives 8, and
no unit was padded. Power and IR figures rest on the locked abstract SRAM power (6 mW for each
256x128 and 1.5 mW for the 64x28 at 1.0 GHz, 6.6 and 1.65 mW at 1.1 GHz) and are estimates,
and so is timing through the SRAMs at SS and FF, whose views are typical only. Sign-off's power
adds that model to the SRAMs' own Liberty power (17.0 mW a slice at 1.0 GHz).

## What is open

Nothing in `signoff/pending`. These are known and left:

- The engine's flow holds only the update, read-back, event and reset pins to the slice's
  budgets. The header, result and scan ports reach the slice from the engine's own ports, whose
  delays the port budget check moves to the engine's reference register, and the flow reads
  the result and scan outputs 21 to 49 ps below the check, so they are left to the check. The
  results' functional minimum keeps +4.3 ps on this build (+1.2 ps in release 1.5.2), and a
  later build can miss it (`runs/budgets-1.5.2.txt`).
- The budget guards (17 ps setup, 7 ps hold) rest on one trial build's comparison of the flow
  with the check, where the flow read the read-back outputs up to 15.1 ps above the check at
  setup and 5.0 ps at hold.
- The slice's utilization is 56.5% against the 56.0% aimed, 18 um2 short. The header inputs
  (61.9 um2 of padding) and the SRAM inputs (15.9 um2) hold it: the header's minimum stays
  near -15 ps because the derate spread of the unshared top tree is 13 to 14 ps at FF, and the
  SRAM model's 50 ps hold time cannot be met by clocking the SRAMs early without losing the
  setup slack of their inputs.
- The logic power fell only a little: 2.933 mW a slice at TT against 2.965 mW in release 1.4.
  The clock network is the largest group (0.81 mW); gating the banks that load every cycle
  would save about 0.02 mW a slice and is left to a later revision of the RTL.
- The skew over every level is 58.0 ps at SS and 50.4 ps at FF (59.9 and 47.1 ps in release
  1.5.2), and the top's port registers lie 32.9 ps from its mean. The engine's taps are balanced
  at FF, and their delay cells leave them up to 22 ps late at SS, so a leaf that is late within
  its tap can fall outside the 45.45 ps window. The clock stage sizes the buffers of leaves more
  than 15 ps after their tap's mean at SS, which took the farthest register at SS from 53.5 ps
  in this release's first build to 30.8 ps (`runs/axi-reset-1.5.3.rst`), but nothing bounds
  the taps' own lateness at SS.
- The router's timer reads setup at the slice's registers behind clock gates, and at the
  outputs whose budgets count from one, about 23 ps worse than sign-off's on the same files,
  because it takes their capture clock 31 ps earlier (`tools/README.rst`,
  `runs/recovery.rst`). The flow therefore repairs paths that sign-off passes, and the
  metal-only ECO's own whole-slice timing reads a few ps of negative setup there. Nothing in
  the flow corrects for it.
- The trunk's routed balance holds the copies' offsets at FF only. At SS the offsets run +8.1
  to +9.8 ps (+8.1 to +10.1 ps in release 1.5.2), and the port budget check judges the maximums
  that they feed on each build. The balance's SLVT cells only speed a buffer up, and it times
  each choice from the sum of single moves, which agreed with the built spread within 0.1 ps
  in every build.
- The slice's route stage lifts the case on the scan enable and repairs slew and load on the
  global routes, but the repair on extracted wires that follows repairs hold only, so no slew
  is repaired on the detailed routes. The slice's worst slew at SS is 211 ps against 320 ps.
- The correlation and flat-against-block reports give the figures that the 2 ps hold margins
  rest on, but do not fail when a build exceeds them. The flat-against-block report refused
  release 1.5.2's layouts, as it did release 1.5's: its slice session differed from sign-off's
  by 0.106 ps (0.469 ps in release 1.5). It was not run on release 1.5.1's or 1.5.3's.
- The scan order keeps 10 ps of estimated hold slack on each link, 5 ps more than the
  routed margin needs, at the cost of chain wire.
- The spares are 3% of the placed cells at each level, over the planned 2%, because the 20 um
  cover needs them in strips and narrow channels.
- The slice ECO changes M5 and M6 where its branches join nets that run there and where it
  routes a used cluster's tie net again, so no routing layer of the slice stays frozen; the
  engine ECO keeps the top's M5 to M7. A timing, slew or load miss stops the metal-only ECO;
  no step remaps the patch or adds a delay cell on its own.
- Crosstalk on the clock trunk is not timed; the tracks beside the root and half nets are kept
  free by spacing, not shielded.
- Sign-off's rtl check passes in both slice revisions but rests 37 compare points, the next
  states of trunk and zone hash registers, on random cycles rather than a proof. The
  equivalence tool proves the same netlists equal to their RTL in full (`make equivalence`,
  `make equiv-slice-eco`). No pending row is written, since nothing fails under them.
- The forwarding table is rated at 358 entries (`doc/table_load.rst`), but the slice
  testbench's load run, which is part of the specification's limits, fills 384 entries of
  consecutive IDs and its comment names 384 as the rated load. It places all 384. No bench run
  fills the table to 358 entries or inserts random IDs under churn, which only the model's
  Monte Carlo covers (`runs/table-load.rst`).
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
alone, and release 1.5.3 changed the AXI slave's response valids at a control reset
(`rtl/axi_lite_slave.sv`, commit e90ba05), for which the engine was laid out again by a new
run of its flow. The slice's RTL has not changed since the freeze. The ECO revision's RTL and testbench changes are patches in `eco/`, which make applies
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
113 minutes for release 1.5.3. `make handoff` builds the views that `doc/integration.rst` lists. Other
targets: `make synth`, `make gds-slice`, `make gds-engine`, `make eco-slice`,
`make gds-engine-eco`, `make picture-engine-cells`, `make bench`, `make early`, and on demand
`make report-grade-timing` (failing endpoints by class at `GRADE_PERIOD_PS`), `make
report-engine-clock`, `make report-slice-header-hold`, `make report-spare-drive`, `make
doc/clock_budget.rst`, and the reports on any build (`RECOVERY_BUILD`): `make
report-hold-classes-slice` and `-engine` (padding by path class), `report-power-groups`,
`report-correlation` (the flow's slack against sign-off's), `report-flat-block-hold` and
`report-clock-power`. The functional constraints read the core period from `CORE_PERIOD_PS`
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
