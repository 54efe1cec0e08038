Slice hold padding and the first views
======================================

Run: ``make gds-slice`` followed by ``signoff run signoff/slice.toml --only
layout,decks`` and ``--only timing``, each with its own output folder.

The routed slice of the run slice-trunk carried 2,592 hold delay cells. Two causes were
found in the reports. The tree builder put the six SRAMs on their own branch, clocked
about 140 ps before the registers, and the register tree grew to about 282 ps of insertion
at SS, so every flop-to-flop path gained hold pessimism from the longer tree. And the
router's hold repair also padded ends that already met the margin: at global route it
inserted 916 delay cells for 121 ends that missed by 4.6 ps at most.

The SRAM clock pins now hang on the register tree, each from its own buffer beside the
nearest ungated leaf buffer, and the hold repair pads only the ends that miss
(``tools/pnr_hook.tcl``). The route stage also saves the database before extraction, so
its report shows extracted timing.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - register tree insertion at SS
     - about 282 ps
     - about 235 ps
   * - hold delay cells
     - 2,592
     - 1,095
   * - setup slack at SS (sign-off timing)
     - -
     - +72.0 ps
   * - hold slack at FF (sign-off timing)
     - -
     - +5.0 ps
   * - utilization, specification's measure
     - 56.8%
     - 55.5%

In the layout and decks groups placement, grid, macros, routing (0 router violations),
DRC and LVS passed; power and IR could not run because the slice bench was still failing
on the read-back timing then. An estimate of the slice's own drop in the flow read about
0.8% against the 0.5% limit, with feed points every 19.2 um. The engine grid then moved
its M7 straps to a 2.88 um pitch per net, so the slice is now fed at every crossing of
those straps with its M6 straps.
