Sign-off of both revisions
==========================

This is the sign-off of release 1.3, the base revision with spare cells and the ECO
revision as a metal-only change on them (``runs/metal-eco.rst``). Release 1.2 (commit
bd01939) passed the same way, and its figures follow in brackets where they differ. Its
record is this file as of commit f4348ea, release 1.1's (commit b93edf2) as of commit
ca395a3, and release 1.0's (commit 5df5339) as of commit 442a864.

Run: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit ee2ae56, with
an empty build folder, on 2026-12-25. It rebuilt synthesis, the base slice and engine with
their spares, the ECO's patch, spare map and reference netlists, the metal-only ECO slice and
engine, the hand-off views and the engine's cell picture, ran ``signoff run`` on the four
configurations in turn, and then every own check with its bad input, the spare reports and
the mask change list among them. It took 44 minutes on the machine's 15 cores and ended with
exit status 0. The excerpts of the four sign-off runs are runs/signoff-slice.txt,
signoff-engine.txt, signoff-slice_eco.txt and signoff-engine_eco.txt, and runs/signoff.csv
holds the figures they recorded.

An earlier clean run of commit c54a6ec ended SIGNOFF FAIL at the engine and its ECO: the
port register of ``ctrl_rst_n`` was clocked 51.2 ps before the mean, over the 50 ps window.
The leaves of the top's port registers are now lifted to the mean
(``runs/metal-eco.rst``), and that run's other checks all passed.

.. code-block:: text

   SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Record is not applicable in a run with ``--record``, which writes the figures instead of
comparing them. Antenna is not applicable because the kit has no antenna rules.

.. list-table:: Worst slack by mode (sign-off, setup at SS, hold at FF)
   :header-rows: 1

   * - configuration
     - setup func
     - setup shift
     - hold func
     - hold shift
   * - slice
     - +76.3 ps (+89.1)
     - +5,526.3 ps (+5,574.0)
     - +5.1 ps (+5.5)
     - +5.1 ps (+5.5)
   * - engine
     - +67.5 ps (+94.8)
     - +5,466.4 ps (+5,497.3)
     - +1.8 ps (+2.9)
     - +1.8 ps (+2.8)
   * - slice_eco
     - +73.9 ps (+88.3)
     - +5,523.9 ps (+5,573.0)
     - +5.1 ps (+5.6)
     - +5.1 ps (+5.6)
   * - engine_eco
     - +67.4 ps (+97.2)
     - +5,466.4 ps (+5,496.6)
     - +1.8 ps (+2.9)
     - +1.8 ps (+2.9)

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - slice
     - engine
     - slice_eco
     - engine_eco
   * - static drop VDD / VSS (estimate)
     - 0.29% / 0.27% (0.31% / 0.33%)
     - 1.46% / 2.02%
     - 0.29% / 0.27%
     - 1.46% / 2.02%
   * - power at TT (estimate)
     - 51.5 mW
     - 414.4 mW (414.5)
     - 51.5 mW
     - 414.4 mW (414.5)
   * - placed cells
     - 10,811 (10,711)
     - 16,278 (15,526)
     - 10,811 (10,728)
     - 16,278 (15,526)
   * - cells added / moved / removed against the frozen start
     - -
     - -
     - 0 / 0 / 0 (20 / 0 / 3)
     - 0 / 0 / 0
   * - nets rerouted against the frozen start
     - -
     - -
     - 50 (77)
     - 2 (0)
   * - drc windows, markers in rules beyond a stock block's
     - 36 of 121, 0
     - 266 of 1,330, 0
     - 36 of 121, 0
     - 266 of 1,330, 0
   * - router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

The own checks of the same run:

.. code-block:: text

   scan shift: SCAN shifting 669 cycles through 45 chains, the longest of 573 flops    (base and ECO engine)
   SLVT share: build/engine/pnr/6_1_fill.v: 280 of 16278 cells SLVT, 1.7%, within the 25% limit
   flat timing: func_SS    setup     80.8 ps  hold     14.3 ps  unannotated drivers 4621 (2452 open output, 2169 no load)
   flat timing: func_FF    setup    289.4 ps  hold      4.4 ps  unannotated drivers 4621 (2452 open output, 2169 no load)
   flat timing: shift_SS   setup   5661.6 ps  hold     30.1 ps  unannotated drivers 4621 (2452 open output, 2169 no load)
   flat timing: shift_FF   setup   5792.7 ps  hold      5.7 ps  unannotated drivers 4621 (2452 open output, 2169 no load)
   clock skew: SS: skew 69.3 ps over every level                                        (base and ECO)
   clock skew: FF: skew 48.0 ps over every level                                        (base and ECO)
   clock pins: func_SS: mean 178.2 ps, spread 1.2 ps
   clock pins: func_FF: mean 122.9 ps, spread 1.1 ps
   PASS utilization 57.3% outside the SRAMs (1952 um2 of cells over 3405 um2), target 54 to 58%   (base and ECO slice)
   Spare report: all passed                                                             (slice)
   spare report: 495 spare cells in 33 clusters, 3.04% of 16278 placed top cells      (engine)
   Verdict: 10 of 44 layers differ: M2 ... M6, V1 ... V5. No front-end layer differs.
   mask changes: PASS, the change is metal-only
   Verdict: EQUIVALENT (exit 0)      reference and named ECO netlists against the patched RTL,
                                     register by register against the patched synthesis and
                                     the reference; engine ECO reference against its RTL
   Verdict: NOT-EQUIVALENT (exit 1)  each of the three bad ECOs, with a trace

Every check that must fail on its bad input did, the spare reports, the mask change list,
the spare map and the flat timing's annotation among them. Sign-off's rtl check passes in
both slice revisions, but rests 38 compare points on 64 random runs of 20,000 cycles, as in
release 1.2; the equivalence tool proves the same netlists in full. Setup, the skew over
every level and the flat shift hold pass but moved further from release 1.2's than the few
ps aimed at (``runs/metal-eco.rst``).

Release runs
------------

After the recorded run, each configuration was run whole with ``--release`` on the same
build, in the order slice, engine, slice_eco, engine_eco.

.. code-block:: text

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each ended with exit status 0, and record passed in each (16, 18, 17 and 19 figures),
within 2% of runs/signoff.csv.
