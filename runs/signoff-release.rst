Sign-off of both revisions
==========================

Run: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 5df5339, with
an empty build folder, on 2026-12-25. It rebuilt synthesis, the base slice and engine, the
ECO slice and engine, and the hand-off views, ran ``signoff run`` on the four
configurations in turn, and then every own check with its bad input. It took 53 minutes on
the machine's 15 cores and ended with exit status 0. The excerpts of the four sign-off runs
are runs/signoff-slice.txt, signoff-engine.txt, signoff-slice_eco.txt and
signoff-engine_eco.txt, and runs/signoff.csv holds the figures they recorded.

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
     - +89.1 ps
     - +5,574.0 ps
     - +5.5 ps
     - +5.5 ps
   * - engine
     - +67.9 ps
     - +5,467.9 ps
     - +2.2 ps
     - +2.2 ps
   * - slice_eco
     - +89.5 ps
     - +5,574.3 ps
     - +5.7 ps
     - +5.7 ps
   * - engine_eco
     - +67.4 ps
     - +5,467.4 ps
     - +2.2 ps
     - +2.2 ps

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - slice
     - engine
     - slice_eco
     - engine_eco
   * - static drop VDD / VSS (estimate)
     - 0.31% / 0.33%
     - 1.46% / 2.02%
     - 0.31% / 0.33%
     - 1.46% / 2.02%
   * - power at TT (estimate)
     - 51.5 mW
     - 414.6 mW
     - 51.5 mW
     - 414.7 mW
   * - placed cells
     - 10,711
     - 16,024
     - 10,755
     - 16,024
   * - cells added / moved against the frozen start
     - -
     - -
     - 60 / 0
     - 0 / 0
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
     - 29 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

The own checks of the same run:

.. code-block:: text

   scan shift: SCAN shifting 664 cycles through 45 chains, the longest of 568 flops    (engine)
   scan shift: SCAN shifting 666 cycles through 5 chains, the longest of 570 flops     (ECO slice)
   SLVT share: build/engine/pnr/6_1_fill.v: 316 of 16024 cells SLVT, 2.0%, within the 25% limit
   flat timing: func_FF    setup    314.9 ps  hold      4.2 ps                          (base)
   flat timing: func_FF    setup    315.4 ps  hold      4.2 ps                          (ECO)
   clock skew: SS: skew 61.0 ps over every level
   PASS utilization 56.6% outside the SRAMs (1928 um2 of cells over 3405 um2), target 54 to 58%   (ECO slice)
   Verdict: EQUIVALENT (exit 0)    ECO slice netlist against the patched RTL, and against the patched netlist

Every check that must fail on its bad input did. The broken ECO decode ends INCONCLUSIVE
(exit 2) in the equivalence tool rather than with a definite difference, which the check takes
as a failure. The engine's mutant survivor is the 16-bit counter boundary that only 65,534
events on one counter can reach.

Release runs
------------

After the recorded run, each configuration was run whole with ``--release`` on the same
build, in the order slice, engine, slice_eco, engine_eco.

.. code-block:: text

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each ended with exit status 0, and record passed in each, within 2% of runs/signoff.csv.
Commit 5df5339 carries the tag ``release-1.0``.
