Metal-only ECO revision on spare cells
======================================

Release 1.2's ECO revision added 20 cells to each slice, removed 3 and rerouted 77 nets, so
its front-end layers differed from the base revision's. Release 1.3 puts spare cell clusters
into the base slice and the engine's top, drives the revision field of ``INFO`` from tie
cells, and makes the ECO revision a change of metal and vias on those spares
(doc/plan.rst, Spare cells and ECO revision). This record gives the trial that came before
the base was frozen, the attempts that shaped the ECO's route, and the base and ECO figures
of release 1.3 against release 1.2.

Unless a line says otherwise, release 1.3's figures come from the clean ``make signoff
SIGNOFF_FLAGS=--record`` of commit ee2ae56 (runs/signoff-release.rst), and release 1.2's
from the same run of commit bd01939.

Trial mapping
-------------

Before the base was frozen, the known patch was mapped onto the spares of a routed and
filled base slice, routed and timed. The patch that ``flow/eco_patch.py`` finds between the
base slice's netlist and a synthesis of the patched RTL has 13 gates (OR4, two OR5, INV,
four AND2, AND5, three INV and OA211), four registers and one reconnected pin. Remapped onto
the spare functions by ``flow/eco_spare_map.py``, it takes 12 gates and 4 flops, and each
remapped output was proved equal to the patch's over all its inputs (2^20 vectors for the
decode).

.. code-block:: text

   spare map: eco_net_1: 9 patch gates -> 7 spare gates, depth 3, nand4 3 nor4 4
   spare map: eco_net_28: 1 patch gates -> 2 spare gates, depth 2, ao22 2
   spare map: demand: 12 spare gates, inv 3 nand4 3 nor4 4 ao22 2
   spare map: PASS spare patch equals the patch

The first trial ran on a base with one AO22 a cluster. The route of the 50 changed nets
ended with no violation, and through the used spares setup was +399.5 ps at SS, hold
+14.9 ps at FF and the worst slew 142.7 ps. The zone deny's second AO22 had to come from
the cluster of the seventh priority copy, 12.9 um from its target, and a second copy of the
patch would have taken AO22s 17 and 19 um away. The mix was changed to two AO22 a cluster
(+2.8 um2 a slice), so that the outcome register's cluster holds one zone deny.

The second trial, on that base, left one short after 49 rounds of the route, between the
input and the output net of the spare inverter ``spare_priority1_inv_1``, whose pins lie
under held M2 wires on both sides. No router seed or wider layer range (M2 to M5, M2 to M6)
removed it. The ECO now maps the patch again without any spare at which a violation lies,
and the next round routed clean. In the base of the release the first round routed clean. With the
mix of two AO22, the trial on the base met setup by +405.9 ps at SS and hold by +18.5 ps at
FF through the used spares, with a worst slew of 139.1 ps (limit 320 ps), and the patch fit
a second time on the spares left, 16 cells at most 18.3 um from their targets.

Route of the changed nets
-------------------------

The first ECO route was the stock incremental one on the filled base. A test that swapped
the inputs of three NAND2 cells (6 nets) changed 17 nets' wires, 11 of them neighbours that
the router moved to make way, one of them a clock net, with wires moved on M1 to M6. Marking
every other net dont-touch changed nothing. Lowering the detailed router's top layer to M4
routed every net with wire above it anew and ended with 23,603 violations. The ECO therefore
holds every routed net but the changed ones as special wiring in a DEF of its own, routes the
changed nets there on M2 to M4, and puts their routes back into the patched DEF. The same
test then changed exactly its 6 nets.

Sign-off's frozen comparison then read 14 changes on M5 and 12 on M6, with their vias. The
ECO had unrouted every changed net, and the decode's input nets, which only gain a load, lost
their M5 and M6 parts when they were routed again on M2 to M4. A net that only gains pins now
keeps its wire and gets a branch. That left 7 new vias from M4 onto the M5 and M6 wires of
three such nets, and the old M5 and M6 parts of five tie nets that the ECO routes anew.
Neither can be held without moving the change off its nets, so the slice's comparison keeps
no routing layer, and the engine's keeps the top's M5 to M7 and V4 to V6, which its two
revision nets on M2 to M4 leave alone.

Findings of the first sign-off
------------------------------

The first whole sign-off of the spare-cell base (not a release run) failed in two goals and
one check, each fixed before the release run:

- ``eco_cells`` read 1 at the slice and 2 at the engine, with no cell added, moved or
  removed in the layout. Sign-off counts a cell whose pins are on no net as absent, and the
  ECO had connected a cluster's tie-high and two revision ties whose outputs were open in the
  base. The base now puts every spare tie-high and every unused revision tie on a net without
  loads, and the ECO swaps the two ties' nets of a revision bit.
- Sign-off's equivalence left one register undecided, a spare flop hung on a stash entry's
  clock gate. Stash entries are table storage, not pipeline stages, and spare flops now take
  the gate of the nearest pipeline register.
- The project's proof of the ECO netlist against the patched RTL ended undecided under the
  spare names. It now runs on the named copy, and the name map follows the hold cells that
  the route put on a spare flop's scan link.

Release 1.3 against release 1.2
-------------------------------

.. list-table:: Base revision, release 1.3 (release 1.2)
   :header-rows: 1

   * - Figure
     - Slice
     - Engine
   * - placed cells, spares among them (taps and fill not counted)
     - 10,811 (10,711), 319 in 21 clusters
     - 16,278 (15,526), 495 in 33 clusters
   * - utilization, the specification's measure
     - 57.3% (56.4%), 1,952 um2 over 3,405 um2
     -
   * - spare flops, clock sinks
     - 25 (at least two on each priority copy's gate)
     - 33 (31 on the core clock, 2 on the control clock)
   * - scan chains
     - 572 or 573 flops (567 or 568)
     - top chains of 547 to 549 (540 to 542)
   * - clock network cells at the top
     -
     - 362 (311): tap delay buffers 4, 4, 4, 0 (4, 5, 5, 1), 4 leaf delay buffers
   * - hold cells
     - 1,254 (1,455)
     - 364 at the top (293)
   * - power at TT (estimate)
     - 51.48 mW (51.51), clock 0.84 mW (0.89)
     - 414.35 mW (414.48), top clock 0.99 mW (0.92); 2.62 mW (2.38) in the project's TT session
   * - setup at SS, sign-off
     - +76.3 ps (+89.1)
     - +67.5 ps (+94.8)
   * - hold at FF, sign-off
     - +5.1 ps (+5.5)
     - +1.8 ps (+2.8)
   * - clock skew, sign-off's figure
     - 28.2 ps (30.4)
     - 72.5 ps (56.6)
   * - static drop VDD / VSS (estimate)
     - 0.29% / 0.27% (0.31% / 0.33%)
     - 1.46% / 2.02% (the same)
   * - routing violations, DRC
     - 0, pass (36 windows)
     - 0, pass (266 windows)
   * - SLVT share
     - 0.6% (0.9%)
     - 1.7% (2.2%)

.. list-table:: Across the levels, release 1.3 (release 1.2)
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - flat timing, func setup at SS
     - +80.8 ps (+106.3)
     - +80.8 ps (+106.8)
   * - flat timing, func hold at FF
     - +4.4 ps (+3.9)
     - +4.5 ps (+3.9)
   * - flat timing, shift hold at FF
     - +5.7 ps (+9.3)
     - +5.7 ps
   * - skew over every level, SS / FF
     - 69.3 / 48.0 ps (55.4 / 39.0)
     - 69.3 / 48.0 ps
   * - top's mean insertion, SS / FF
     - 381.6 / 240.4 ps (391.1 / 244.2)
     - the same
   * - slice clock pin spread, SS / FF
     - 1.2 / 1.1 ps (3.1 / 4.0)
     - the same
   * - unannotated drivers in the flat timing
     - 4,621: 2,452 open outputs, 2,169 nets without load (1,992)
     - 4,525: 2,356 and 2,169

The spares cost 100 placed cells a slice net of the hold cells that the new placement did not
need, 0.9 points of utilization and 752 cells at the top. Setup fell by 12.8 ps in the slice
and 27.3 ps at the engine. Both worst paths are header inputs: in the slice, ``hdr_data[159]``
to ``beat0_vlan_id[11]`` now carries a HB3 hold cell of 64 ps, and at the engine the slice's
view gives ``hdr_data[156]`` a setup time of 227 ps, against 173 ps for the worst pin of a
build that differed from this one only in the spare tie-high nets. The header inputs' hold
padding therefore moves this figure by about 10 ps from build to build. The skew over every
level rose by 14 ps at SS, because the east region's tree left leaves 40 to 50 ps before the
mean. The leaves of its port registers are lifted (the first release build failed sign-off's
port skew by 1.2 ps at ``u_reset_pipeline.ctrl_stage[0]``), and the other leaves are left,
since lifting them raises the mean from which every port budget counts.

The engine's clock report (``make report-engine-clock`` on the release build) reads:

.. code-block:: text

   engine clock: 362 clock network cells, 11 of them on the trunk, 364 hold cells
   engine clock: clock power at TT 2.624 mW
   engine clock: 31 congestion markers in the north strip, overflow 39

Its last step, the DRC windows over the trunk, did not run, because the ``--release`` runs
had emptied the engine's sign-off folder by then. The layout pictures runs/slice_layout.png
and runs/engine_layout.png mark the spare cells (yellow in the slice, teal in the engine) and
the revision ties.

ECO revision
------------

.. code-block:: text

   ECO: 277 free spares (inv 42, nand2 21, nor2 21, nand4 42, nor4 42, ao22 42, buf 21, delay 21, flop 25), 0 left out
   ECO: 2 cells left in place without loads
   ECO: the patch fits a second time on the spares left, 16 cells, at most 18.2 um from their targets
   ECO: 10 nets lost pins and are routed anew
   ECO: 50 nets to route, 4 spare flops renamed in the name map
   eco rounds: round 1 left 0 routing violations
   ECO: through the used spares, worst setup 404.2 ps at SS, worst hold 16.5 ps at FF, worst slew 148.4 ps
   ECO: whole slice, worst setup 76.1 ps, worst hold 7.1 ps
   ECO: 0 slew and 0 load violations
   revision: field set to 0x0002, 2 bits moved

Sign-off's frozen comparison, from the filled base layouts, reads 0 cells added, moved,
removed or resized at both levels, with 50 nets rerouted in the slice and 2 at the engine,
and passes the base layers, placement, clock tree, pins and outline, and at the engine the
top's M5 to M7 and V4 to V6. The ECO slice's sign-off setup is +73.9 ps (+88.3) and hold
+5.1 ps (+5.6), and the ECO engine's +67.4 ps and +1.8 ps. ``make mask-changes`` finds 10 of
44 GDS layers different between the two engine files, M2 to M6 and V1 to V5, and no
front-end layer. On a copy of the ECO GDS with one cell moved by a site it names 13
front-end layers and fails, as it must. The project's proofs pass: the reference and the
named ECO netlist are equal to the patched RTL, and register by register to the patched
synthesis and the reference, and the three bad ECOs end in a definite difference. The engine
ECO's reference is equal to the patched RTL.

Not done
--------

- No routing layer of the slice stays frozen (see above).
- A timing, slew or load miss of the ECO stops it; no step remaps the patch or adds a delay
  cell on its own.
- The spare counts are 3.0% of the slice's placed cells and 3.0% of the top's, over the
  planned 2%, because the 20 um cover needs them in this floorplan.
- Setup, the skew over every level and the flat shift hold are further from release 1.2 than
  the few ps aimed at; each still passes.

