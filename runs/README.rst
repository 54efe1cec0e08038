Run records
===========

Each run below decided something. The table gives the stage it reached and its main
figures, and the record named in the first column gives the failing paths or report
lines, the diagnosis, the fix that followed and the figures before and after. Slack is in
ps at SS for setup and at FF for hold, as the flow's own timing report gave it unless the
record says the sign-off command measured it. Area is the die in um. A dash marks a
figure that the run did not produce.

.. list-table::
   :header-rows: 1
   :widths: 22 16 9 9 9 10 9 16

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `synthesis-1 <synthesis-1.rst>`_
     - synthesis, both levels
     - +7 (estimate)
     - 0
     - -
     - -
     - -
     - 7,772 and 9,524 cells
   * - `slice-trunk <slice-trunk.rst>`_ (before)
     - slice global route
     - -
     - -
     - -
     - 428
     - -
     - 105.0 x 105.3
   * - `slice-trunk <slice-trunk.rst>`_ (after)
     - slice detailed route
     - +28.8
     - 0
     - +7.8
     - 0
     - 0
     - 105.0 x 105.3
   * - `slice-hold <slice-hold.rst>`_
     - slice GDS and views
     - +72.0 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 105.2 x 104.22
   * - `engine-first <engine-first.rst>`_
     - engine GDS
     - +51.0
     - 0
     - -1.0
     - 0
     - 0
     - 940.6 x 130.7
   * - `table-load <table-load.rst>`_, first run, fixed sets of 2n keys
     - model Monte Carlo
     - -
     - -
     - -
     - -
     - -
     - -
   * - `table-load <table-load.rst>`_, a new random key at every insert
     - model Monte Carlo; forwarding rated at 358 entries, zoning at 90
     - -
     - -
     - -
     - -
     - -
     - -
   * - `flat-timing <flat-timing.rst>`_ (before)
     - flat timing, both levels
     - -8.0
     - -
     - +5.9
     - -
     - -
     - -
   * - `flat-timing <flat-timing.rst>`_ (after)
     - flat timing, both levels
     - +97.2
     - 0
     - +5.1
     - -
     - -
     - 940.6 x 131.2
   * - `slice-ir <slice-ir.rst>`_ (before)
     - slice whole sign-off
     - +100.0 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 105.2 x 104.22
   * - `slice-ir <slice-ir.rst>`_ (after), runs/signoff-slice.txt
     - slice whole sign-off, SIGNOFF PASS
     - +89.1 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0
     - 105.2 x 104.22
   * - `engine-signoff <engine-signoff.rst>`_ (first)
     - engine whole sign-off, FAIL
     - +106.6 (sign-off)
     - 0
     - -4.4 (sign-off, shift)
     - 0
     - 0
     - 940.6 x 131.2
   * - `engine-signoff <engine-signoff.rst>`_ (final), runs/signoff-engine.txt
     - engine whole sign-off, FAIL (slack, drc)
     - +69.5 (sign-off)
     - 0
     - -1.2 (sign-off, shift)
     - 0
     - 3,374 (M4.W.3)
     - 940.6 x 131.2
   * - `slice-trunk-vias <slice-trunk-vias.rst>`_
     - engine drc on the rebuilt slice GDS
     - +89.1 (sign-off, slice)
     - 0
     - +5.5 (sign-off, slice)
     - 0
     - 0 (M4.W.3, 266 windows)
     - 940.6 x 131.2
   * - `engine-buffers <engine-buffers.rst>`_ and `engine-hold <engine-hold.rst>`_
     - engine GDS, sign-off slack, electrical, clocks, power
     - +101.9 (sign-off)
     - 0
     - +1.4 (sign-off, func and shift)
     - 0
     - 0 (router)
     - 940.6 x 131.2, 15,513 placed cells
   * - `eco-bench <eco-bench.rst>`_
     - ECO benches, coverage and mutants of both levels
     - -
     - -
     - -
     - -
     - -
     - -
   * - `eco-slice <eco-slice.rst>`_
     - slice ECO, GDS and views
     - +89.5 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 105.2 x 104.22, 60 cells added
   * - `flat-hold <flat-hold.rst>`_ (before), clean make signoff of 7baead5
     - all four sign-offs; flat timing FAIL
     - +114.5 (flat)
     - 0
     - -2.2 (flat, FF)
     - 0
     - 0
     - 940.6 x 131.2
   * - `flat-hold <flat-hold.rst>`_ (after)
     - engine GDS, flat timing and skew
     - +80.4 (flat)
     - 0
     - +4.2 (flat, FF)
     - 0
     - 0
     - 940.6 x 131.2
   * - release 1.0, clean make signoff of 5df5339 (runs/signoff-release.rst as of commit 442a864)
     - all four whole sign-offs SIGNOFF PASS, every own check passing
     - +67.9 (sign-off, engine)
     - 0
     - +2.2 (sign-off, engine)
     - 0
     - 0
     - 105.2 x 104.22 and 940.6 x 131.2
   * - `counter-carry <counter-carry.rst>`_
     - engine bench, gatesim, coverage and mutants of both revisions
     - -
     - -
     - -
     - -
     - -
     - mutants 30 of 30 at engine and engine_eco
   * - `eco-reference <eco-reference.rst>`_
     - ECO slice on the base netlist with the patch as reference, GDS, views, proofs
     - +88.3 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0
     - 105.2 x 104.22, 20 cells added
   * - release 1.1, clean make signoff of b93edf2 (runs/signoff-release.rst as of commit ca395a3)
     - all four whole sign-offs SIGNOFF PASS, every own check passing
     - +67.3 (sign-off, engine_eco)
     - 0
     - +2.2 (sign-off, engine)
     - 0
     - 0
     - 105.2 x 104.22 and 940.6 x 131.2
   * - `engine-clock <engine-clock.rst>`_, trial 1: wide trunk wires
     - engine whole sign-off; slack FAIL
     - +131.6 (sign-off)
     - 0
     - -8.4 (sign-off)
     - 0
     - 0
     - 940.6 x 131.2
   * - `engine-clock <engine-clock.rst>`_, trial 2: wide root and half nets
     - engine whole sign-off; slack FAIL
     - +111.4 (sign-off)
     - 0
     - -1.2 (sign-off)
     - 0
     - 0
     - 940.6 x 131.2
   * - `engine-clock <engine-clock.rst>`_, trial 4: minimum-width trunk, routed slew repair
     - engine whole sign-off; PASS but record and levels
     - +95.3 (sign-off)
     - 0
     - +2.0 (sign-off)
     - 0
     - 0
     - 940.6 x 131.2
   * - release 1.2, clean make signoff of bd01939 (runs/signoff-release.rst as of commit f4348ea)
     - all four whole sign-offs SIGNOFF PASS, every own check passing
     - +94.8 (sign-off, engine)
     - 0
     - +2.8 (sign-off, engine)
     - 0
     - 0
     - 105.2 x 104.22 and 940.6 x 131.2
   * - `metal-eco <metal-eco.rst>`_, trial mapping on the first spare-cell base
     - slice ECO, routed and timed
     - +399.5 through the spares
     - 0
     - +14.9 through the spares
     - 0
     - 0
     - 105.2 x 104.22
   * - `metal-eco <metal-eco.rst>`_, first whole sign-off of the spare-cell base
     - four whole sign-offs; goals (eco_cells 1 and 2) and levels FAIL
     - +105.6 (sign-off, engine)
     - 0
     - +1.7 (sign-off, engine)
     - 0
     - 0
     - 105.2 x 104.22 and 940.6 x 131.2
   * - `signoff-release <signoff-release.rst>`_, clean make signoff of c54a6ec
     - engine and engine ECO clocks FAIL (port skew 51.2 ps), all else passing
     - +68.8 (flow, engine)
     - 0
     - +5.3 (flow, engine)
     - 0
     - 0
     - 105.2 x 104.22 and 940.6 x 131.2
   * - `signoff-release <signoff-release.rst>`_, clean make signoff of ee2ae56 (release 1.3)
     - all four whole sign-offs SIGNOFF PASS, every own check passing
     - +67.5 (sign-off, engine)
     - 0
     - +1.8 (sign-off, engine)
     - 0
     - 0
     - 105.2 x 104.22 and 940.6 x 131.2
   * - `flat-annotation <flat-annotation.rst>`_
     - flat timing on release 1.2's build
     - +106.3
     - 0
     - +3.9
     - -
     - -
     - -
   * - `speed-grade <speed-grade.rst>`_, release 1.3 timed at 909 ps
     - sign-off timing of both levels; header inputs and the engine's port registers FAIL
     - -23.5 (sign-off, engine_1100)
     - -1,057 (64 endpoints)
     - +1.8 (sign-off, engine_1100)
     - -
     - -
     - 105.2 x 104.22 and 940.6 x 131.2
   * - `speed-grade <speed-grade.rst>`_, attempt 1, synthesis and layout at 909 ps
     - both levels to GDS; engine hold FAIL on three scan links
     - +9.7 (sign-off, slice_1100)
     - 0
     - -2.2 (sign-off, engine_1100)
     - 0
     - -
     - 105.2 x 104.22 and 940.6 x 131.2
   * - `speed-grade <speed-grade.rst>`_, attempt 2, hold margin behind the top's gates
     - engine to GDS
     - +26.4 (sign-off, engine_1100)
     - 0
     - +2.8 (sign-off, engine_1100)
     - 0
     - -
     - 940.6 x 131.2
   * - `speed-grade <speed-grade.rst>`_, attempt 3, the slice's budgets in ps
     - four layouts; the last passes the budget check
     - +15.3 (sign-off, slice_1100)
     - 0
     - +3.1 (sign-off, slice_1100)
     - 0
     - -
     - 105.2 x 104.22 and 940.6 x 131.2
   * - `speed-grade <speed-grade.rst>`_, attempt 4, the review's fixes
     - both levels to GDS, budget check passing
     - +29.6 (sign-off, slice_1100)
     - 0
     - +4.7 (sign-off, engine_1100)
     - 0
     - -
     - 105.2 x 104.22 and 940.6 x 131.2
   * - `speed-grade <speed-grade.rst>`_, attempt 5, clean make signoff of 159f0d2
     - all eight whole sign-offs SIGNOFF PASS; clock pins, slice utilization, spare report and the annotation check's bad input FAIL
     - +29.6 (sign-off, slice_1100)
     - 0
     - +4.7 (sign-off, engine_1100)
     - 0
     - 0
     - 105.2 x 104.22 and 940.6 x 131.2
   * - `signoff-release <signoff-release.rst>`_, clean make signoff of 82f8980 (release 1.4)
     - all eight whole sign-offs SIGNOFF PASS at both grades, every own check passing
     - +20.7 (sign-off, slice_1100)
     - 0
     - +4.7 (sign-off, slice_1100)
     - 0
     - 0
     - 105.2 x 104.22 and 940.6 x 131.2
   * - `recovery <recovery.rst>`_, attempt 1, scan order after the tree
     - slice to GDS on release 1.4's placement; 552 to 25 scan-link hold cells
     - +6.5 (flow)
     - 0
     - +7.2 (flow)
     - 0
     - -
     - 105.2 x 104.22
   * - `recovery <recovery.rst>`_, attempts 2 to 6, extraction, margins, budgets and offset
     - slice and engine to GDS, budget and clock pin checks on each build
     - +14.6 (sign-off timing, slice_1100)
     - 0
     - +1.6 (sign-off timing, slice)
     - 0
     - 0
     - 105.2 x 104.22 and 940.6 x 131.2
   * - signoff-release as of commit 5cc2f42, clean make signoff of ba4990a (release 1.5)
     - all eight whole sign-offs SIGNOFF PASS at both grades; clock pins, port budgets (updates' maximum) and the engine spare report FAIL
     - +16.1 (sign-off, slice_eco_1100)
     - 0
     - +2.0 (sign-off, slice)
     - 0
     - 0
     - 105.2 x 104.22 and 940.6 x 131.2
   * - `trunk-1.5.1 <trunk-1.5.1.txt>`_, trials A1 and A2, a buffer per slice pin at the pair's centre
     - engine route stage; pins 4.3 and 5.4 ps apart after the balance
     - -
     - -
     - -
     - 0
     - -
     - 940.6 x 131.2
   * - `trunk-1.5.1 <trunk-1.5.1.txt>`_, trials B1 to B3, every trunk run in the port band
     - engine to GDS; pins 2.0 to 2.2 ps apart after the balance, offsets within +3.2 ps
     - +49.6 (flow, B3)
     - 0
     - +2.2 (flow, B3)
     - 0
     - 0
     - 940.6 x 131.2
   * - `recovery <recovery.rst>`_, clean make signoff of 5a72bcb
     - all eight built; engine and engine_eco FAIL sign-off electrical (scan enable slew 325 ps); stopped
     - +49.3 (flow)
     - 0
     - +2.8 (flow)
     - 0
     - 0
     - 105.2 x 104.22 and 940.6 x 131.2
   * - `signoff-release <signoff-release.rst>`_, clean make signoff of eeede38 (release 1.5.1)
     - all eight whole sign-offs SIGNOFF PASS at both grades; clock pins and spare reports pass; port budgets (update row maximum, read-back minimum) FAIL
     - +18.4 (sign-off, slice_eco_1100)
     - 0
     - +2.5 (sign-off, slice)
     - 0
     - 0
     - 105.2 x 104.22 and 940.6 x 131.2
   * - `recovery <recovery.rst>`_, clean make signoff of 23d189b, wider update and read-back budgets
     - stopped at the slice's metal-only ECO (router violation, second fit 20.1 um); budgets taken back
     - -
     - -
     - -
     - -
     - 3 (ECO round 1)
     - 105.2 x 104.22 and 940.6 x 131.2
   * - `budgets-1.5.2 <budgets-1.5.2.txt>`_, trial 1, the top held to the slice's budgets (guards 8 and 3 ps), release 1.5.1's slice
     - engine to GDS and its metal-only ECO; held setup excess 291.8 ps, hold excess 5.3 ps; the port budget check on the flow's extraction passes (read-back minimum +5.0 ps)
     - +50.5 (flow)
     - 0
     - +2.3 (flow)
     - 0
     - 0
     - 940.6 x 131.2
   * - `budgets-1.5.2 <budgets-1.5.2.txt>`_, trial 2, guards 17 and 7 ps
     - engine to GDS and its metal-only ECO; the routed setup repair acts once; held setup excess 73.2 ps, hold excess 10.3 ps; the port budget check on the flow's extraction passes (read-back minimum +10.0 ps)
     - +52.6 (flow)
     - 0
     - +2.4 (flow)
     - 0
     - 0
     - 940.6 x 131.2
   * - `recovery <recovery.rst>`_, clean make signoff of 47f3fba and of 6bfe129, the first forms of the budget holding
     - stopped by hand during their sign-off runs when review findings changed the flow; no verdict
     - -
     - -
     - -
     - -
     - -
     - 105.2 x 104.22 and 940.6 x 131.2
   * - `signoff-release <signoff-release.rst>`_, clean make signoff of 81d6ee5 (release 1.5.2)
     - all eight whole sign-offs SIGNOFF PASS at both grades; every own check passes, port budgets 30 of 30 rows
     - +18.4 (sign-off, slice_eco_1100)
     - 0
     - +2.4 (sign-off, engine)
     - 0
     - 0
     - 105.2 x 104.22 and 940.6 x 131.2
   * - `axi-reset-1.5.3 <axi-reset-1.5.3.rst>`_, clean make signoff of e90ba05, the AXI mend
     - all eight whole sign-offs SIGNOFF PASS; clock skew check fails at both grades (14 and 18 registers late at SS, skew 87.7 ps); every other own check passes
     - +18.4 (sign-off, slice_eco_1100)
     - 0
     - +2.2 (sign-off, engine)
     - 0
     - 0
     - 105.2 x 104.22 and 940.6 x 131.2
   * - `axi-reset-1.5.3 <axi-reset-1.5.3.rst>`_, late clock leaves sized at SS, on the same netlist
     - engine to GDS and views; flat timing, clock skew (58.0 ps at SS), port budgets and clock pins pass on the flow's extraction
     - +47.6 (flow)
     - 0
     - +2.3 (flow)
     - 0
     - 0
     - 940.6 x 131.2
   * - `signoff-release <signoff-release.rst>`_, clean make signoff of 409a159 (release 1.5.3)
     - all eight whole sign-offs SIGNOFF PASS at both grades; every own check passes, skew 58.0 ps at SS, port budgets 30 of 30 rows
     - +18.4 (sign-off, slice_eco_1100)
     - 0
     - +2.2 (sign-off, engine)
     - 0
     - 0
     - 105.2 x 104.22 and 940.6 x 131.2
