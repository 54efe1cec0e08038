Sign-off of both revisions at both speed grades
===============================================

This is the sign-off of release 1.5.1, one layout of each revision closed at 909 ps and signed
off at 1.0 GHz and 1.1 GHz, with the rebuilt clock trunk, the top's spare flops kept as placed
and the update data's wider budget (runs/recovery.rst). Release 1.5 (commit ba4990a) is in
brackets where a figure differs. Its record is this file as of commit 5cc2f42, release 1.4's
(commit 82f8980) as of commit 4f437f2, release 1.3's (commit ee2ae56) as of commit 8976ccc,
release 1.2's (commit bd01939) as of commit f4348ea, release 1.1's (commit b93edf2) as of
commit ca395a3, and release 1.0's (commit 5df5339) as of commit 442a864.

Run: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit eeede38, with
an empty build folder, on 2026-12-26. It rebuilt synthesis and both levels at 909 ps, the
ECO's patch, spare map, reference netlists and metal-only ECO of both levels, the hand-off
views and the engine's cell picture, ran ``signoff run`` on the eight configurations in turn,
and then every own check with its bad input. It took 94 minutes on the machine's 15 cores.
All eight configurations gave SIGNOFF PASS. One own check failed, ``check-port-budgets``, and
one bad-input run stopped on a full disk (below), so the run ended with exit status 2. The
excerpts of the eight sign-off runs are runs/signoff-CONFIG.txt, and runs/signoff.csv holds
the figures they recorded.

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
     - +112.8 ps (+108.4)
     - +5,492.8 ps (+5,496.6)
     - +2.5 ps (+2.0)
     - +2.5 ps (+2.0)
   * - engine
     - 1,000 ps
     - +140.9 ps (+133.5)
     - +5,542.1 ps (+5,546.8)
     - +2.9 ps (+2.4)
     - +2.9 ps (+2.4)
   * - slice_eco
     - 1,000 ps
     - +109.4 ps (+107.1)
     - +5,489.4 ps (+5,497.8)
     - +2.6 ps (+2.0)
     - +2.6 ps (+2.0)
   * - engine_eco
     - 1,000 ps
     - +139.8 ps (+133.5)
     - +5,541.0 ps (+5,546.8)
     - +2.9 ps (+2.4)
     - +2.9 ps (+2.4)
   * - slice_1100
     - 909 ps
     - +21.8 ps (+17.4)
     - +5,492.8 ps (+5,496.6)
     - +2.5 ps (+2.0)
     - +2.5 ps (+2.0)
   * - engine_1100
     - 909 ps
     - +49.9 ps (+42.5)
     - +5,542.1 ps (+5,546.8)
     - +2.9 ps (+2.4)
     - +2.9 ps (+2.4)
   * - slice_eco_1100
     - 909 ps
     - +18.4 ps (+16.1)
     - +5,489.4 ps (+5,497.8)
     - +2.6 ps (+2.0)
     - +2.6 ps (+2.0)
   * - engine_eco_1100
     - 909 ps
     - +48.8 ps (+42.5)
     - +5,541.0 ps (+5,546.8)
     - +2.9 ps (+2.4)
     - +2.9 ps (+2.4)

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - slice
     - engine
     - slice_eco
     - engine_eco
   * - static drop, worse rail, at 1.0 / 1.1 GHz (estimate)
     - 0.32% / 0.35% (0.29% / 0.32%)
     - 2.02% / 2.22%
     - 0.32% / 0.35% (0.29% / 0.32%)
     - 2.02% / 2.22%
   * - power at TT, 1.0 GHz (estimate)
     - 51.5 mW
     - 414.2 mW (414.5)
     - 51.5 mW
     - 414.2 mW (414.5)
   * - power at TT, 1.1 GHz (estimate)
     - 56.5 mW (56.6)
     - 454.8 mW (455.1)
     - 56.5 mW (56.6)
     - 454.8 mW (455.2)
   * - clock power at TT, 1.0 / 1.1 GHz
     - 0.81 / 0.89 mW (0.89 / 0.98)
     - 1.00 / 1.10 mW (0.96 / 1.06)
     - 0.81 / 0.89 mW
     - 1.00 / 1.10 mW
   * - farthest port register from its level's mean at SS
     - 12.5 ps (10.9)
     - 35.8 ps (22.4)
     - 12.4 ps (11.0)
     - 35.8 ps (22.4)
   * - placed cells
     - 10,484 (10,469)
     - 16,616 (16,539)
     - 10,484 (10,469)
     - 16,616 (16,539)
   * - cells added / moved / removed against the frozen start
     - -
     - -
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - nets rerouted against the frozen start
     - -
     - -
     - 49 (50)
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

   SLVT share: build/slice/final/lookup_slice.v: 115 of 10484 cells SLVT, 1.1%, within the 25% limit
   SLVT share: build/engine/pnr/6_1_fill.v: 237 of 16616 cells SLVT, 1.4%, within the 25% limit
   flat timing at 1,000 ps:
   flat timing: func_SS    setup    148.6 ps  hold     14.2 ps  unannotated drivers 4721 (2552 open output, 2169 no load)
   flat timing: func_FF    setup    328.0 ps  hold      2.5 ps  unannotated drivers 4721 (2552 open output, 2169 no load)
   flat timing: shift_FF   setup   5733.9 ps  hold      2.5 ps  unannotated drivers 4721 (2552 open output, 2169 no load)
   flat timing at 909 ps:
   flat timing: func_SS    setup     57.6 ps  hold     14.2 ps  unannotated drivers 4721 (2552 open output, 2169 no load)
   flat timing: func_FF    setup    237.0 ps  hold      2.5 ps  unannotated drivers 4721 (2552 open output, 2169 no load)
   clock skew: SS: skew 67.7 ps over every level          (both grades, base and ECO)
   clock skew: FF: skew 47.8 ps over every level
   clock pins: func_SS: mean 185.9 ps, spread 2.2 ps
   clock pins: func_FF: mean 130.8 ps, spread 1.6 ps
   clock pins: PASS                                                                     (base and ECO)
   port budgets:   func   upd_data*                                 in max      720   627.2    +92.8  slice[0]/upd_data[85]   covered
   port budgets:   func   upd_valid, upd_op*, upd_table*, upd_row*  in max      630   637.4     -7.4  slice[0]/upd_row[5]     SHORT by 7.4 ps
   port budgets:   func   rbk_*, evt_*                              out min     -35   -36.0     -1.0  slice[6]/rbk_data[18]   SHORT by 1.0 ps
   port budgets:   shift  rbk_*, evt_*                              out min     -35   -36.0     -1.0  slice[6]/rbk_data[18]   SHORT by 1.0 ps
   port budgets: FAIL                                                                   (27 of 30 rows covered)
   PASS utilization 56.5% outside the SRAMs (1925 um2 of cells over 3405 um2), target 54 to 58%   (base and ECO slice)
   spare report: 495 spare cells in 33 clusters, 2.98% of 16616 placed top cells      (engine)
   spare report: SDFHx1_ASAP7_75t_L           33
   spare report: PASS
   ECO: 49 nets to route, 4 spare flops renamed in the name map
   ECO: through the used spares, worst setup 330.3 ps at SS, worst hold 15.2 ps at FF, worst slew 175.5 ps
   mask changes: PASS, the change is metal-only

The scan chains hold 568 to 578 flops in the slice and 543 to 553 in the top's own chains.
``check-port-budgets`` failed on two entries, the update row's maximum and the read-back and
event minimum, by 7.4 and 1.0 ps (runs/recovery.rst, What failed or was not run). Every check
that must fail on its bad input did, among them the port budget check's eight bad copies, one
a class. ``report-spares-bad-engine`` stopped on a full disk before its verdict, because a
copy of the build folder made beside the run had filled it; run again on the same build after
the copy was removed, it failed the bad input as it must. The ECO's own timing through the used
spares ran at 909 ps. Sign-off's rtl check passes in both slice revisions but rests 38 compare
points on random runs, as in release 1.5; the equivalence tool proves the same netlists in full.

Release runs
------------

After the recorded run, each configuration was run whole with ``--release`` on the same
build, in the order slice, engine, slice_eco, engine_eco, slice_1100, engine_1100,
slice_eco_1100, engine_eco_1100, on 2026-12-26. Each record item compared the figures with
runs/signoff.csv of the recorded run and passed.

.. code-block:: text

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slice_eco_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_eco_1100: 31 passed; not applicable: antenna, rebuilt, faults
