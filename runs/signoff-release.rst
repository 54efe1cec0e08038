Sign-off of both revisions at both speed grades
===============================================

This is the sign-off of release 1.5, one layout of each revision closed at 909 ps and signed
off at 1.0 GHz and 1.1 GHz, with the hold padding removed at its causes (runs/recovery.rst).
Release 1.4 (commit 82f8980) is in brackets where a figure differs. Its record is this file as
of commit 4f437f2, release 1.3's (commit ee2ae56) as of commit 8976ccc, release 1.2's (commit
bd01939) as of commit f4348ea, release 1.1's (commit b93edf2) as of commit ca395a3, and
release 1.0's (commit 5df5339) as of commit 442a864.

Run: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit ba4990a, with
an empty build folder, on 2026-12-26. It rebuilt synthesis and both levels at 909 ps, the
ECO's patch, spare map, reference netlists and metal-only ECO of both levels, the hand-off
views and the engine's cell picture, ran ``signoff run`` on the eight configurations in turn,
and then every own check with its bad input. It took 94 minutes on the machine's 15 cores.
All eight configurations gave SIGNOFF PASS, but three own checks failed, so the run ended with
exit status 2 (below). The excerpts of the eight sign-off runs are runs/signoff-CONFIG.txt,
and runs/signoff.csv holds the figures they recorded.

.. code-block:: text

   SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS slice_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS slice_eco_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine_eco_1100: 30 passed; not applicable: antenna, rebuilt, faults, record

Record is not applicable in a run with ``--record``, which writes the figures instead of
comparing them. Antenna is not applicable because the kit has no antenna rules.

.. list-table:: Worst slack by mode (sign-off, setup at SS, hold at FF)
   :header-rows: 1

   * - configuration
     - period
     - setup func
     - setup shift
     - hold func
     - hold shift
   * - slice
     - 1,000 ps
     - +108.4 ps (+111.7)
     - +5,496.6 ps (+5,591.7)
     - +2.0 ps (+4.7)
     - +2.0 ps (+4.7)
   * - engine
     - 1,000 ps
     - +133.5 ps (+124.1)
     - +5,546.8 ps (+5,524.7)
     - +2.4 ps (+6.1)
     - +2.4 ps (+6.1)
   * - slice_eco
     - 1,000 ps
     - +107.1 ps (+114.6)
     - +5,497.8 ps (+5,594.6)
     - +2.0 ps (+4.7)
     - +2.0 ps (+4.7)
   * - engine_eco
     - 1,000 ps
     - +133.5 ps (+124.3)
     - +5,546.8 ps (+5,524.9)
     - +2.4 ps (+6.1)
     - +2.4 ps (+6.1)
   * - slice_1100
     - 909 ps
     - +17.4 ps (+20.7)
     - +5,496.6 ps
     - +2.0 ps (+4.7)
     - +2.0 ps (+4.7)
   * - engine_1100
     - 909 ps
     - +42.5 ps (+33.1)
     - +5,546.8 ps
     - +2.4 ps (+6.1)
     - +2.4 ps (+6.1)
   * - slice_eco_1100
     - 909 ps
     - +16.1 ps (+23.6)
     - +5,497.8 ps
     - +2.0 ps (+4.7)
     - +2.0 ps (+4.7)
   * - engine_eco_1100
     - 909 ps
     - +42.5 ps (+33.3)
     - +5,546.8 ps
     - +2.4 ps (+6.1)
     - +2.4 ps (+6.1)

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - slice
     - engine
     - slice_eco
     - engine_eco
   * - static drop, worse rail, at 1.0 / 1.1 GHz (estimate)
     - 0.29% / 0.32%
     - 2.02% / 2.22%
     - 0.29% / 0.32%
     - 2.02% / 2.22%
   * - power at TT, 1.0 GHz (estimate)
     - 51.5 mW
     - 414.5 mW
     - 51.5 mW
     - 414.5 mW
   * - power at TT, 1.1 GHz (estimate)
     - 56.6 mW (56.5)
     - 455.1 mW
     - 56.6 mW (56.5)
     - 455.2 mW (455.1)
   * - clock power at TT, 1.0 / 1.1 GHz
     - 0.89 / 0.98 mW (0.84 / 0.92)
     - 0.96 / 1.06 mW (0.99 / 1.09)
     - 0.89 / 0.98 mW
     - 0.96 / 1.06 mW
   * - farthest port register from its level's mean at SS
     - 10.9 ps (11.4)
     - 22.4 ps (16.1)
     - 11.0 ps (11.3)
     - 22.4 ps (16.1)
   * - placed cells
     - 10,469 (11,136)
     - 16,539 (17,045)
     - 10,469 (11,136)
     - 16,539 (17,045)
   * - cells added / moved / removed against the frozen start
     - -
     - -
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - nets rerouted against the frozen start
     - -
     - -
     - 50
     - 2
   * - drc, router violations, opens
     - pass, 0, 0
     - pass, 0, 0
     - pass, 0, 0
     - pass, 0, 0
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

The 1.1 GHz configurations give the same figures as their 1.0 GHz twins for everything that
does not depend on the period (placement, routing, DRC, LVS, equivalence, bench).

The own checks of the same run:

.. code-block:: text

   scan shift: SCAN shifting 673 cycles through 45 chains, the longest of 577 flops    (base and ECO engine)
   scan shift: SCAN chain 40: 554 flops ... chain 44: 553 flops                         (the top's own chains)
   SLVT share: build/slice/final/lookup_slice.v: 186 of 10469 cells SLVT, 1.8%, within the 25% limit
   SLVT share: build/engine/pnr/6_1_fill.v: 177 of 16539 cells SLVT, 1.1%, within the 25% limit
   flat timing at 1,000 ps:
   flat timing: func_SS    setup    133.7 ps  hold     17.2 ps  unannotated drivers 4825 (2648 open output, 2177 no load)
   flat timing: func_FF    setup    326.9 ps  hold      2.0 ps  unannotated drivers 4825 (2648 open output, 2177 no load)
   flat timing: shift_FF   setup   5734.3 ps  hold      2.0 ps  unannotated drivers 4825 (2648 open output, 2177 no load)
   flat timing at 909 ps:
   flat timing: func_SS    setup     42.7 ps  hold     17.2 ps  unannotated drivers 4825 (2648 open output, 2177 no load)
   flat timing: func_FF    setup    235.9 ps  hold      2.0 ps  unannotated drivers 4825 (2648 open output, 2177 no load)
   flat timing: func_SS    unconstrained endpoints 240 of 57957 (0 register, 0 port, 240 other)
   clock skew: SS: skew 55.7 ps over every level          (both grades, base and ECO)
   clock skew: FF: skew 33.5 ps over every level
   clock pins: func_SS: mean 177.9 ps, spread 5.2 ps
   clock pins: func_SS: spread over the 5 ps limit
   clock pins: func_FF: mean 128.4 ps, spread 5.6 ps
   clock pins: func_FF: spread over the 5 ps limit
   clock pins: FAIL                                                                     (base and ECO)
   port budgets:   func   hdr_*           in max      480   453.0    +27.0  slice[3]/hdr_data[215]  covered
   port budgets:   func   hdr_*           in min      -15   -11.4     +3.6  slice[0]/hdr_data[159]  covered
   port budgets:   func   res_*           out min      -3     1.3     +4.3  slice[3]/res_desc[11]   covered
   port budgets:   func   upd_*           in max      630   652.9    -22.9  slice[0]/upd_data[126]  SHORT by 22.9 ps
   port budgets:   func   upd_*           in min       45    64.6    +19.6  slice[1]/upd_valid      covered
   port budgets:   func   rbk_*, evt_*    out min     -35   -19.4    +15.6  slice[6]/rbk_data[7]    covered
   port budgets:   func   scan_in*        in min      -14   -10.4     +3.6  slice[0]/scan_in[2]     covered
   port budgets: FAIL                                                                   (27 of 28 entries covered)
   PASS utilization 56.5% outside the SRAMs (1925 um2 of cells over 3405 um2), target 54 to 58%   (base and ECO slice)
   Spare report: all passed                                                             (slice, 349 cells in 23 clusters)
   spare report: 495 spare cells in 33 clusters, 2.99% of 16539 placed top cells      (engine)
   spare report: SDFHx2_ASAP7_75t_L            1                                       (a spare flop sized up: FAIL)
   ECO: 50 nets to route, 4 spare flops renamed in the name map
   ECO: through the used spares, worst setup 252.2 ps at SS, worst hold 13.3 ps at FF, worst slew 233.4 ps
   ECO: the patch fits a second time on the spares left, 16 cells, at most 10.9 um from their targets
   mask changes: PASS, the change is metal-only                                        (M2 to M6, V1 to V5)

Three own checks failed: ``check-clock-pins`` (and its ECO twin) on the trunk's pin spread,
``check-port-budgets`` on the updates' maximum, and ``report-spares-engine`` on one spare flop
of the top sized up to SDFHx2, which the top's flow does not mark dont-touch after its tree as
the slice's does (runs/recovery.rst, What failed or was not run). Every check that must fail
on its bad input did, among them the port budget check's seven bad copies, one a class. The
ECO's own timing through the used spares ran at 909 ps. Sign-off's rtl check passes in both
slice revisions but rests 38 compare points on random runs, as in release 1.4; the equivalence
tool proves the same netlists in full.

Release runs
------------

After the recorded run, each configuration was run whole with ``--release`` on the same
build, in the order slice, engine, slice_eco, engine_eco, slice_1100, engine_1100,
slice_eco_1100, engine_eco_1100, on 2026-12-26.

.. code-block:: text

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slice_eco_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_eco_1100: 31 passed; not applicable: antenna, rebuilt, faults

Each ended with exit status 0, and record passed in each (16, 18, 17, 19, 16, 18, 17 and 19
figures), within 2% of runs/signoff.csv. The release bars judge the sign-off command's checks
only; the three failing own checks above stand apart from them.
