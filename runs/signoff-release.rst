Sign-off of both revisions at both speed grades
===============================================

This is the sign-off of release 1.4, one layout of each revision closed at 909 ps and signed
off at 1.0 GHz and 1.1 GHz (runs/speed-grade.rst). Release 1.3 (commit ee2ae56) passed at
1.0 GHz alone, and its figures follow in brackets where they differ. Its record is this file
as of commit 8976ccc, release 1.2's (commit bd01939) as of commit f4348ea, release 1.1's
(commit b93edf2) as of commit ca395a3, and release 1.0's (commit 5df5339) as of commit 442a864.

Run: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 82f8980, with
an empty build folder, on 2026-12-26. It rebuilt synthesis and both levels at 909 ps, the
ECO's patch, spare map, reference netlists and metal-only ECO of both levels, the hand-off
views and the engine's cell picture, ran ``signoff run`` on the eight configurations in turn,
and then every own check with its bad input. It took 97 minutes on the machine's 15
cores and ended with exit status 0. The excerpts of the eight sign-off runs are
runs/signoff-CONFIG.txt, and runs/signoff.csv holds the figures they recorded.

The clean run before it, of commit 159f0d2, also gave SIGNOFF PASS on all eight
configurations but failed four own checks (runs/speed-grade.rst, attempt 5).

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
     - +111.7 ps (+76.3)
     - +5,591.7 ps (+5,526.3)
     - +4.7 ps (+5.1)
     - +4.7 ps (+5.1)
   * - engine
     - 1,000 ps
     - +124.1 ps (+67.5)
     - +5,524.7 ps (+5,466.4)
     - +6.1 ps (+1.8)
     - +6.1 ps (+1.8)
   * - slice_eco
     - 1,000 ps
     - +114.6 ps (+73.9)
     - +5,594.6 ps (+5,523.9)
     - +4.7 ps (+5.1)
     - +4.7 ps (+5.1)
   * - engine_eco
     - 1,000 ps
     - +124.3 ps (+67.4)
     - +5,524.9 ps (+5,466.4)
     - +6.1 ps (+1.8)
     - +6.1 ps (+1.8)
   * - slice_1100
     - 909 ps
     - +20.7 ps
     - +5,591.7 ps
     - +4.7 ps
     - +4.7 ps
   * - engine_1100
     - 909 ps
     - +33.1 ps
     - +5,524.7 ps
     - +6.1 ps
     - +6.1 ps
   * - slice_eco_1100
     - 909 ps
     - +23.6 ps
     - +5,594.6 ps
     - +4.7 ps
     - +4.7 ps
   * - engine_eco_1100
     - 909 ps
     - +33.3 ps
     - +5,524.9 ps
     - +6.1 ps
     - +6.1 ps

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - slice
     - engine
     - slice_eco
     - engine_eco
   * - static drop VDD / VSS at 1.0 GHz (estimate)
     - 0.29% / 0.27%
     - 1.46% / 2.02%
     - 0.29% / 0.27%
     - 1.46% / 2.02%
   * - static drop VDD / VSS at 1.1 GHz (estimate)
     - 0.32% / 0.30%
     - 1.60% / 2.22%
     - 0.32% / 0.30%
     - 1.60% / 2.22%
   * - power at TT, 1.0 GHz (estimate)
     - 51.5 mW
     - 414.5 mW (414.4)
     - 51.5 mW
     - 414.5 mW
   * - power at TT, 1.1 GHz (estimate)
     - 56.5 mW
     - 455.1 mW
     - 56.5 mW
     - 455.1 mW
   * - top's clock power at TT, 1.0 / 1.1 GHz
     - 0.84 / 0.92 mW (the slice's)
     - 0.99 / 1.09 mW
     - 0.84 / 0.92 mW
     - 0.99 / 1.09 mW
   * - farthest port register from its level's mean at SS
     - 11.4 ps
     - 16.1 ps
     - 11.3 ps
     - 16.1 ps
   * - placed cells
     - 11,136 (10,811)
     - 17,045 (16,278)
     - 11,136 (10,811)
     - 17,045 (16,278)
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

   scan shift: SCAN shifting 669 cycles through 45 chains, the longest of 573 flops    (base and ECO engine)
   SLVT share: build/slice/final/lookup_slice.v: 168 of 11136 cells SLVT, 1.5%, within the 25% limit
   SLVT share: build/engine/pnr/6_1_fill.v: 204 of 17045 cells SLVT, 1.2%, within the 25% limit
   flat timing at 1,000 ps:
   flat timing: func_SS    setup    144.4 ps  hold     13.5 ps  unannotated drivers 4825 (2648 open output, 2177 no load)
   flat timing: func_FF    setup    241.7 ps  hold      4.5 ps  unannotated drivers 4825 (2648 open output, 2177 no load)
   flat timing: shift_FF   setup   5728.2 ps  hold      4.5 ps  unannotated drivers 4825 (2648 open output, 2177 no load)
   flat timing at 909 ps:
   flat timing: func_SS    setup     53.4 ps  hold     13.5 ps  unannotated drivers 4825 (2648 open output, 2177 no load)
   flat timing: func_FF    setup    150.7 ps  hold      4.5 ps  unannotated drivers 4825 (2648 open output, 2177 no load)
   flat timing: shift_FF   setup   5728.2 ps  hold      4.5 ps  unannotated drivers 4825 (2648 open output, 2177 no load)
   flat timing: func_SS    unconstrained endpoints 240 of 57957 (0 register, 0 port, 240 other)
   clock skew: SS: skew 56.4 ps over every level          (both grades, base and ECO)
   clock skew: FF: skew 49.7 ps over every level
   clock skew: SS: 25645 registers, mean arrival 368.5 ps, window 323.0 to 413.9 ps   (909 ps)
   clock pins: func_SS: mean 183.6 ps, spread 3.6 ps
   clock pins: func_FF: mean 127.2 ps, spread 3.2 ps
   port budgets: header -max 480 ps in constraints/slice_func.sdc, 460.8 ps needed at slice[0].u_lookup_slice/hdr_data[131]: met by 19.2 ps
   port budgets: result -max 580 ps in constraints/slice_func.sdc, 568.8 ps needed at slice[1].u_lookup_slice/res_desc[33]: met by 11.2 ps
   port budgets: header -min -12 ps in constraints/slice_func.sdc, at most -1.7 ps allowed at slice[1].u_lookup_slice/hdr_data[117]: covered
   port budgets: result -min -20 ps in constraints/slice_func.sdc, at most 1.6 ps allowed at slice[0].u_lookup_slice/res_desc[7]: covered
   PASS utilization 57.7% outside the SRAMs (1965 um2 of cells over 3405 um2), target 54 to 58%   (base and ECO slice)
   Spare report: all passed                                                             (slice, 349 cells in 23 clusters)
   spare report: 495 spare cells in 33 clusters, 2.90% of 17045 placed top cells      (engine)
   ECO: through the used spares, worst setup 323.2 ps at SS, worst hold 21.9 ps at FF, worst slew 145.4 ps
   ECO: the patch fits a second time on the spares left, 16 cells, at most 10.9 um from their targets
   Verdict: 10 of 44 layers differ: M2 ... M6, V1 ... V5. No front-end layer differs.
   mask changes: PASS, the change is metal-only

Every check that must fail on its bad input did, the new ones among them: the port budget
check with the header at 400 ps, flat timing in shift mode with the kit's own SEQ Liberty, the
grade table on a line it cannot read, and the annotation check on a net without a port. The
ECO's own timing through the used spares ran at 909 ps, the period that the build sets for the
flow. Sign-off's rtl check passes in both slice revisions but rests 38 compare points on random
runs, as in release 1.3; the equivalence tool proves the same netlists in full.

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
figures), within 2% of runs/signoff.csv.
