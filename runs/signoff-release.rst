Sign-off of both revisions at both speed grades
===============================================

This is the sign-off of release 1.5.3, one layout of each revision closed at 909 ps and signed
off at 1.0 GHz and 1.1 GHz. The AXI slave drops its write response and read data ahead of a
control reset, the engine was laid out again with that change, and its clock stage sizes the
buffers of late clock leaves at SS (runs/axi-reset-1.5.3.rst). The slice is release 1.5.2's,
rebuilt unchanged. Release 1.5.2 (commit 81d6ee5) is in brackets where a figure differs. Its
record is this file as of commit e0afed2, release 1.5.1's (commit eeede38) as of commit
8ca2340, release 1.5's (commit ba4990a) as of commit 5cc2f42, release 1.4's (commit 82f8980)
as of commit 4f437f2, release 1.3's (commit ee2ae56) as of commit 8976ccc, release 1.2's
(commit bd01939) as of commit f4348ea, release 1.1's (commit b93edf2) as of commit ca395a3,
and release 1.0's (commit 5df5339) as of commit 442a864.

Run: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 409a159, with
an empty build folder, on 2026-12-27. It rebuilt synthesis and both levels at 909 ps, the
slice's port tables, the ECO's patch, spare map, reference netlists and metal-only ECO of both
levels, the hand-off views and the engine's cell picture, ran ``signoff run`` on the eight
configurations in turn, and then every own check with its bad input. It took 113 minutes on
the machine's 15 cores, part of it beside a CI run, and ended with exit status 0: all eight
configurations gave SIGNOFF PASS, and every own check passed and failed its bad inputs. The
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
     - +112.8 ps
     - +5,492.8 ps
     - +2.5 ps
     - +2.5 ps
   * - engine
     - 1,000 ps
     - +136.9 ps (+143.6)
     - +5,537.6 ps (+5,542.6)
     - +2.2 ps (+2.4)
     - +2.2 ps (+2.4)
   * - slice_eco
     - 1,000 ps
     - +109.4 ps
     - +5,489.4 ps
     - +2.6 ps
     - +2.6 ps
   * - engine_eco
     - 1,000 ps
     - +135.8 ps (+142.5)
     - +5,536.5 ps (+5,541.5)
     - +2.2 ps (+2.4)
     - +2.2 ps (+2.4)
   * - slice_1100
     - 909 ps
     - +21.8 ps
     - +5,492.8 ps
     - +2.5 ps
     - +2.5 ps
   * - engine_1100
     - 909 ps
     - +45.9 ps (+52.6)
     - +5,537.6 ps (+5,542.6)
     - +2.2 ps (+2.4)
     - +2.2 ps (+2.4)
   * - slice_eco_1100
     - 909 ps
     - +18.4 ps
     - +5,489.4 ps
     - +2.6 ps
     - +2.6 ps
   * - engine_eco_1100
     - 909 ps
     - +44.8 ps (+51.5)
     - +5,536.5 ps (+5,541.5)
     - +2.2 ps (+2.4)
     - +2.2 ps (+2.4)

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
     - 454.8 mW (454.9)
   * - the top's clock network at TT, 1.0 / 1.1 GHz
     - 0.81 / 0.89 mW
     - 1.03 / 1.13 mW (1.00 / 1.10)
     - 0.81 / 0.89 mW
     - 1.03 / 1.13 mW (1.00 / 1.10)
   * - farthest port register from its level's mean at SS
     - 12.5 ps
     - 32.9 ps (34.8)
     - 12.4 ps
     - 32.9 ps (34.8)
   * - placed cells
     - 10,484
     - 16,473 (16,624)
     - 10,484
     - 16,473 (16,624)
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

   SLVT share: build/slice/final/lookup_slice.v: 115 of 10484 cells SLVT, 1.1%, within the 25% limit (10369 LVT, 0 RVT)
   SLVT share: build/engine/pnr/6_1_fill.v: 186 of 16473 cells SLVT, 1.1%, within the 25% limit (16287 LVT, 0 RVT)
   flat timing at 1,000 ps:
   flat timing: func_SS    setup    146.0 ps  hold     19.3 ps  unannotated drivers 4721 (2552 open output, 2169 no load)
   flat timing: func_FF    setup    303.8 ps  hold      2.2 ps  unannotated drivers 4721 (2552 open output, 2169 no load)
   flat timing: shift_FF   setup   5734.4 ps  hold      2.2 ps  unannotated drivers 4721 (2552 open output, 2169 no load)
   flat timing at 909 ps:
   flat timing: func_SS    setup     55.0 ps  hold     19.3 ps  unannotated drivers 4721 (2552 open output, 2169 no load)
   flat timing: func_FF    setup    212.8 ps  hold      2.2 ps  unannotated drivers 4721 (2552 open output, 2169 no load)
   flat timing, ECO revision: func_SS setup 136.6 ps at 1,000 ps and 45.6 ps at 909 ps, hold 2.2 ps at FF
   clock skew: SS: 25637 registers, mean arrival 389.7 ps, window 339.7 to 439.7 ps
   clock skew: SS: top                        register core_clk   2489  min  358.9  mean  397.9  max  416.8 ps  mean   +8.2 ps off
   clock skew: SS: skew 58.0 ps over every level          (both grades, base and ECO)
   clock skew: FF: skew 50.4 ps over every level
   clock pins: func_SS: mean 192.1 ps, spread 1.6 ps
   clock pins: func_FF: mean 132.3 ps, spread 1.9 ps
   clock pins: PASS                                                                     (base and ECO)
   port budgets:   func   res_*                                     out min      -3     1.3     +4.3  slice[5]/res_desc[17]   covered
   port budgets:   func   upd_data*                                 in max      720   556.6   +163.4  slice[2]/upd_data[10]   covered
   port budgets:   func   upd_valid, upd_op*, upd_table*, upd_row*  in max      630   542.1    +87.9  slice[6]/upd_row[2]     covered
   port budgets:   func   rbk_*, evt_*                              out min     -35   -24.7    +10.3  slice[6]/rbk_data[62]   covered
   port budgets:   func   scan_out*                                 out max     550   533.9    +16.1  slice[7]/scan_out[0]    covered
   port budgets: PASS                                                                   (30 of 30 rows covered)
   slice budgets check: slice budgets: worst min excess over the slice's own slack 10.5 ps at slice[6].u_lookup_slice/rbk_data[62], guard 7.0 ps
   slice budgets check: PASS
   PASS utilization 56.5% outside the SRAMs (1925 um2 of cells over 3405 um2), target 54 to 58%   (base and ECO slice)
   spare report: 495 spare cells in 33 clusters, 3.00% of 16473 placed top cells      (engine)
   spare report: PASS registers and gates in the east region and north strip: 10031, farthest 18.64 um from a cluster centre, 0 beyond 20 um
   spare report: PASS
   ECO: 49 nets to route, 4 spare flops renamed in the name map
   ECO: through the used spares, worst setup 330.3 ps at SS, worst hold 15.2 ps at FF, worst slew 175.5 ps
   mask changes: PASS, the change is metal-only

The scan chains hold 568 to 578 flops in the slice and 543 to 554 in the top's own chains.
Every row of ``check-port-budgets`` is covered. The thinnest is the results' minimum, +4.3 ps
in the functional mode and +4.6 ps in shift mode, a class that the engine's flow leaves to the
check (doc/plan.rst, Port budgets). Every check that must fail on its bad input did, among
them the port budget check's eight bad copies, the slice budgets check's two and the clock
skew check's copy with ten registers 80 ps late. The ECO's own timing through the used spares
ran at 909 ps. Sign-off's rtl check passes in both slice revisions but rests 37 compare points
on random cycles, as in release 1.5.2; the equivalence tool proves the same netlists in full.

Release runs
------------

After the recorded run, each configuration was run whole with ``--release`` on the same
build, each into a report folder of its own (``--out``) so that the recovery reports could
still read the recorded run's, in the order slice, engine, slice_eco, engine_eco, slice_1100,
engine_1100, slice_eco_1100, engine_eco_1100, on 2026-12-27, which took 78 minutes. Each
record item compared the figures with runs/signoff.csv of the recorded run and passed
(18 of 18 items in the engine's run).

.. code-block:: text

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slice_eco_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_eco_1100: 31 passed; not applicable: antenna, rebuilt, faults
