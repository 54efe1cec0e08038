Counter carry bench run
=======================

Runs: ``signoff run signoff/engine.toml --only lock,design,bench``, ``--only gatesim``,
``--only mutants`` and ``--only coverage``, and the same for ``signoff/engine_eco.toml``,
each with its own output folder, after ``make eco-sources``.

Release 1.0 left one mutant alive in both revisions of the engine:

.. code-block:: text

   survivor 8 (all): rtl/slice_counters.sv:51: bit 9 of a constant inverted in 'low == 16'hFFFE',
   in the logic of u_slice_counters.counter[16].low_full (Yosys's $eq, pin B, bit 9 of 16)

The flag ``low_full`` tells the upper half of an event counter to step on the next event.
With the mutant it rises at 0xFDFE, so the upper half steps at 0xFE00 and the counter reads
0x1FE00 to 0x1FFFF until the true carry, after which it agrees again. No earlier run counts
more than a few thousand events on one counter.

The new run, ``+test=counter_carry``, loads the tables, keeps only the flows that the model
says will hit, and sends them to slice 4 at one header every two cycles, the slice's full
rate. It stops the traffic exactly at each of 0xFDF0, 0xFE10, 0xFFFE, 0xFFFF, 0x10000 and
0x10010 hits, waits for the counter pipeline, and reads ``COUNT`` of slice 4, kind hit, over
AXI4-Lite against the model's count. A check of all 32 counters ends the run. The run covers
65,552 hits in 132,794 cycles, so its watchdog is 150,000 cycles, against 40,000 for the other
runs. The ECO bench patch carries the same run.

With the mutant put into ``counter[16]`` by hand in a scratch copy, the run failed on three
reads (at 0xFE10 the counter read 0x1FE10); the reads at 0x10000 and 0x10010 agree again, so
the reads below the carry are the ones that catch it.

.. list-table:: Cost and result
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, engine
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20 (226.5 s)
   * - mutants caught, engine_eco
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20 (258.8 s)
   * - all bench runs on the RTL, engine
     - 2.1 s
     - 4.4 to 6.4 s (the new run 2.7 to 4.7 s)
   * - gatesim, sum of run times over four starts, synthesized netlist
     - 13.6 s
     - 22.0 s
   * - gatesim, sum of run times over four starts, final netlist
     - 19.8 s
     - 57.5 s
   * - coverage, engine, lines and branches
     - 99.12%, 99.47%
     - unchanged

The mutants check runs the new run only for the mutants that survive every shorter run,
six of them here at 4.6 to 5.5 s each. The check times above come from ``--only`` runs and
are not comparable with the whole run of release 1.0 (343.9 s for mutants). The gate-level
runs of the new run on the ECO engine's netlists were first made by the release run
(``runs/signoff-release.rst``).
