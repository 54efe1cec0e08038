Sign-off of both revisions
==========================

This is the sign-off of release 1.2, the engine's designed clock distribution
(``runs/engine-clock.rst``). Release 1.1 (commit b93edf2) passed the same way, and its
figures follow in brackets where they differ. Its record is this file as of commit ca395a3,
and release 1.0's (commit 5df5339) as of commit 442a864.

Run: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit bd01939, with
an empty build folder, on 2026-12-25. It rebuilt synthesis, the base slice and engine, the
ECO reference netlist, the ECO slice and engine, the hand-off views and the engine's cell
picture, ran ``signoff run`` on the four configurations in turn, and then every own check
with its bad input. It took 41 minutes on the machine's 15 cores and ended with exit status
0. The slice layouts came out the same as release 1.1's, byte for byte in their DEF. The
excerpts of the four sign-off runs are runs/signoff-slice.txt, signoff-engine.txt,
signoff-slice_eco.txt and signoff-engine_eco.txt, and runs/signoff.csv holds the figures
they recorded.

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
     - +94.8 ps (+67.9)
     - +5,497.3 ps (+5,467.9)
     - +2.9 ps (+2.2)
     - +2.8 ps (+2.2)
   * - slice_eco
     - +88.3 ps
     - +5,573.0 ps
     - +5.6 ps
     - +5.6 ps
   * - engine_eco
     - +97.2 ps (+67.3)
     - +5,496.6 ps (+5,467.4)
     - +2.9 ps (+2.2)
     - +2.9 ps (+2.2)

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
     - 414.5 mW (414.6)
     - 51.5 mW
     - 414.5 mW (414.6)
   * - placed cells
     - 10,711
     - 15,526 (16,024)
     - 10,728
     - 15,526 (16,024)
   * - cells added / moved / removed against the frozen start
     - -
     - -
     - 20 / 0 / 3
     - 0 / 0 / 0
   * - nets rerouted against the frozen start
     - -
     - -
     - 77
     - 0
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

   scan shift: SCAN shifting 664 cycles through 45 chains, the longest of 568 flops    (engine)
   scan shift: SCAN shifting 666 cycles through 5 chains, the longest of 570 flops     (ECO slice)
   SLVT share: build/engine/pnr/6_1_fill.v: 345 of 15526 cells SLVT, 2.2%, within the 25% limit
   flat timing: func_SS    setup    106.3 ps  hold     11.7 ps                          (base)
   flat timing: func_FF    setup    320.7 ps  hold      3.9 ps                          (base)
   flat timing: shift_SS   setup   5652.2 ps  hold     31.0 ps                          (base)
   flat timing: shift_FF   setup   5795.7 ps  hold      9.3 ps                          (base)
   flat timing: func_SS    setup    106.8 ps  hold     11.7 ps                          (ECO)
   flat timing: func_FF    setup    321.0 ps  hold      3.9 ps                          (ECO)
   clock skew: SS: skew 55.4 ps over every level                                        (base)
   clock skew: FF: skew 39.0 ps over every level                                        (base)
   clock skew: SS: skew 56.1 ps over every level                                        (ECO)
   clock skew: FF: skew 38.5 ps over every level                                        (ECO)
   clock pins: func_SS: mean 182.3 ps, spread 3.1 ps                                    (base)
   clock pins: func_FF: mean 126.6 ps, spread 4.0 ps                                    (base)
   clock pins: func_FF: mean 126.1 ps, spread 3.9 ps                                    (ECO)
   PASS utilization 56.4% outside the SRAMs (1921 um2 of cells over 3405 um2), target 54 to 58%   (base slice)
   PASS utilization 56.5% outside the SRAMs (1924 um2 of cells over 3405 um2), target 54 to 58%   (ECO slice)
   Verdict: EQUIVALENT (exit 0)      reference and ECO netlists against the patched RTL
   Verdict: EQUIVALENT (exit 0)      reference against the patched synthesis, ECO netlist against
                                     the reference, register by register
   Verdict: NOT-EQUIVALENT (exit 1)  each of the three bad ECOs, with a trace

Every check that must fail on its bad input did, the new clock pin check included. Flat hold
at FF reads +3.9 ps, 0.3 ps under release 1.1, on a path inside the top from read-back link 0
to the broadcaster (``runs/engine-clock.rst``). Sign-off's rtl check passes in both slice
revisions, but rests 38 of about 9,430 compare points on 64 random runs of 20,000 cycles
instead of a proof. They are the next states of 38 trunk and zone hash registers of
``u_key_hash``, the same in both revisions, so the ECO's reference adds none. The equivalence
tool proves both slice netlists and the ECO reference equal to their RTL in full (``make
equivalence``, ``make equiv-slice-eco``). No pending row is written for them, because nothing
fails under them.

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
