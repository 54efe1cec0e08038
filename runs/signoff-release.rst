Sign-off of both revisions at both speed grades
===============================================

This is the sign-off of release 1.5.2, one layout of each revision closed at 909 ps and signed
off at 1.0 GHz and 1.1 GHz. The slice is release 1.5.1's, rebuilt unchanged, and the engine's
flow now holds the top's paths through the slice pins to the slice's port budgets
(runs/recovery.rst, runs/budgets-1.5.2.txt). Release 1.5.1 (commit eeede38) is in brackets
where a figure differs. Its record is this file as of commit 8ca2340, release 1.5's (commit
ba4990a) as of commit 5cc2f42, release 1.4's (commit 82f8980) as of commit 4f437f2, release
1.3's (commit ee2ae56) as of commit 8976ccc, release 1.2's (commit bd01939) as of commit
f4348ea, release 1.1's (commit b93edf2) as of commit ca395a3, and release 1.0's (commit
5df5339) as of commit 442a864.

Run: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 81d6ee5, with
an empty build folder, on 2026-12-26. It rebuilt synthesis and both levels at 909 ps, the
slice's port tables, the ECO's patch, spare map, reference netlists and metal-only ECO of both
levels, the hand-off views and the engine's cell picture, ran ``signoff run`` on the eight
configurations in turn, and then every own check with its bad input. It took 88 minutes on
the machine's 15 cores and ended with exit status 0: all eight configurations gave SIGNOFF
PASS, and every own check passed and failed its bad inputs. The excerpts of the eight sign-off
runs are runs/signoff-CONFIG.txt, and runs/signoff.csv holds the figures they recorded.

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
     - +112.8 ps
     - +5,492.8 ps
     - +2.5 ps
     - +2.5 ps
   * - engine
     - 1,000 ps
     - +143.6 ps (+140.9)
     - +5,542.6 ps (+5,542.1)
     - +2.4 ps (+2.9)
     - +2.4 ps (+2.9)
   * - slice_eco
     - 1,000 ps
     - +109.4 ps
     - +5,489.4 ps
     - +2.6 ps
     - +2.6 ps
   * - engine_eco
     - 1,000 ps
     - +142.5 ps (+139.8)
     - +5,541.5 ps (+5,541.0)
     - +2.4 ps (+2.9)
     - +2.4 ps (+2.9)
   * - slice_1100
     - 909 ps
     - +21.8 ps
     - +5,492.8 ps
     - +2.5 ps
     - +2.5 ps
   * - engine_1100
     - 909 ps
     - +52.6 ps (+49.9)
     - +5,542.6 ps (+5,542.1)
     - +2.4 ps (+2.9)
     - +2.4 ps (+2.9)
   * - slice_eco_1100
     - 909 ps
     - +18.4 ps
     - +5,489.4 ps
     - +2.6 ps
     - +2.6 ps
   * - engine_eco_1100
     - 909 ps
     - +51.5 ps (+48.8)
     - +5,541.5 ps (+5,541.0)
     - +2.4 ps (+2.9)
     - +2.4 ps (+2.9)

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - slice
     - engine
     - slice_eco
     - engine_eco
   * - static drop, worse rail, at 1.0 / 1.1 GHz (estimate)
     - 0.32% / 0.35%
     - 2.02% / 2.22%
     - 0.32% / 0.35%
     - 2.02% / 2.22%
   * - power at TT, 1.0 GHz (estimate)
     - 51.5 mW
     - 414.2 mW
     - 51.5 mW
     - 414.2 mW
   * - power at TT, 1.1 GHz (estimate)
     - 56.5 mW
     - 454.8 mW
     - 56.5 mW
     - 454.9 mW (454.8)
   * - the top's clock network at TT, 1.0 / 1.1 GHz
     - 0.81 / 0.89 mW
     - 1.00 / 1.10 mW
     - 0.81 / 0.89 mW
     - 1.00 / 1.10 mW
   * - farthest port register from its level's mean at SS
     - 12.5 ps
     - 34.8 ps (35.8)
     - 12.4 ps
     - 34.8 ps (35.8)
   * - placed cells
     - 10,484
     - 16,624 (16,616)
     - 10,484
     - 16,624 (16,616)
   * - cells added / moved / removed against the frozen start
     - -
     - -
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - nets rerouted against the frozen start
     - -
     - -
     - 49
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

The clock network figures are ``make report-power-groups`` on this build (for the engine, the
top's own part). The 1.1 GHz configurations give the same figures as their 1.0 GHz twins for everything that
does not depend on the period (placement, routing, DRC, LVS, equivalence, bench).

The own checks of the same run:

.. code-block:: text

   SLVT share: build/slice/final/lookup_slice.v: 115 of 10484 cells SLVT, 1.1%, within the 25% limit
   SLVT share: build/engine/pnr/6_1_fill.v: 463 of 16624 cells SLVT, 2.8%, within the 25% limit
   flat timing at 1,000 ps:
   flat timing: func_SS    setup    150.7 ps  hold     11.7 ps  unannotated drivers 4721 (2552 open output, 2169 no load)
   flat timing: func_FF    setup    331.4 ps  hold      2.4 ps  unannotated drivers 4721 (2552 open output, 2169 no load)
   flat timing: shift_FF   setup   5735.5 ps  hold      2.4 ps  unannotated drivers 4721 (2552 open output, 2169 no load)
   flat timing at 909 ps:
   flat timing: func_SS    setup     59.7 ps  hold     11.7 ps  unannotated drivers 4721 (2552 open output, 2169 no load)
   flat timing: func_FF    setup    240.3 ps  hold      2.4 ps  unannotated drivers 4721 (2552 open output, 2169 no load)
   clock skew: SS: skew 59.9 ps over every level          (both grades, base and ECO)
   clock skew: FF: skew 47.1 ps over every level
   clock pins: func_SS: mean 184.4 ps, spread 1.8 ps
   clock pins: func_FF: mean 129.7 ps, spread 2.1 ps
   clock pins: PASS                                                                     (base and ECO)
   port budgets:   func   res_*                                     out min      -3    -1.8     +1.2  slice[1]/res_desc[12]   covered
   port budgets:   func   upd_data*                                 in max      720   656.1    +63.9  slice[0]/upd_data[126]  covered
   port budgets:   func   upd_valid, upd_op*, upd_table*, upd_row*  in max      630   557.0    +73.0  slice[2]/upd_row[6]     covered
   port budgets:   func   rbk_*, evt_*                              out min     -35   -25.0    +10.0  slice[6]/rbk_data[28]   covered
   port budgets:   shift  rbk_*, evt_*                              out min     -35   -25.0    +10.0  slice[6]/rbk_data[28]   covered
   port budgets: PASS                                                                   (30 of 30 rows covered)
   slice budgets check: slice budgets: worst min excess over the slice's own slack 10.3 ps at slice[6].u_lookup_slice/rbk_data[28], guard 7.0 ps
   slice budgets check: PASS
   PASS utilization 56.5% outside the SRAMs (1925 um2 of cells over 3405 um2), target 54 to 58%   (base and ECO slice)
   spare report: 495 spare cells in 33 clusters, 2.98% of 16624 placed top cells      (engine)
   spare report: PASS registers and gates in the east region and north strip: 10322, farthest 18.73 um from a cluster centre, 0 beyond 20 um
   spare report: PASS
   ECO: 49 nets to route, 4 spare flops renamed in the name map
   ECO: through the used spares, worst setup 330.3 ps at SS, worst hold 15.2 ps at FF, worst slew 175.5 ps
   mask changes: PASS, the change is metal-only

The scan chains hold 568 to 578 flops in the slice and 543 to 553 in the top's own chains.
Every row of ``check-port-budgets`` is covered. The thinnest is the results' minimum, +1.2 ps
in the functional mode and +2.7 ps in shift mode, a class that the engine's flow leaves to the
check (doc/plan.rst, Port budgets). Every check that must fail on its bad input did, among
them the port budget check's eight bad copies and the slice budgets check's two. The ECO's own
timing through the used spares ran at 909 ps. Sign-off's rtl check passes in both slice
revisions but rests 37 compare points on random cycles, as in release 1.5.1; the equivalence tool
proves the same netlists in full.

Release runs
------------

After the recorded run, each configuration was run whole with ``--release`` on the same
build, in the order slice, engine, slice_eco, engine_eco, slice_1100, engine_1100,
slice_eco_1100, engine_eco_1100, on 2026-12-26, which took 75 minutes. Each record item
compared the figures with runs/signoff.csv of the recorded run and passed (18 of 18 items in
the engine's run).

.. code-block:: text

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slice_eco_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_eco_1100: 31 passed; not applicable: antenna, rebuilt, faults
