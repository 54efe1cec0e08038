Trunk SRAM vias and M4.W.3
==========================

Runs: the engine's whole sign-off of the base revision (runs/signoff-engine.txt), then
``signoff run signoff/engine.toml --only drc`` on the engine rebuilt with the new slice GDS.

The engine's drc found 3,374 markers of one rule that stock blocks never break, all at the
trunk SRAM of a slice.

.. code-block:: text

   fail rule/M4.W.3 | 3374 of 'M4 vertical width may not be an even integer multiple of its
        minimum width' at (920.87, 105.22) in forwarding_engine, (921.23, 105.22) ... stock blocks have none

The rule flags any M4 shape whose height is 0.048, 0.096 and so on up to 0.480 um. The
trunk SRAM's supply pins are M4 strips 0.096 um high, and the slice's macro grid over it
joins them with 0.216 um M5 straps through the kit's bar vias. The grid filled each
crossing with two rows of bar cuts and drew the via's M4 over the whole pin, 0.216 x 0.096
um. The SRAM itself is an abstract with no layout, so that M4 stood alone in the GDS: 400
such shapes in each slice. The 256x128 SRAMs have pins of the same height but take small
two-cut vias from 0.12 um straps, whose M4 is 0.024 um high, and were clean.

The grid script now replaces each two-row bar via over the trunk SRAM with a one-row via of
the same rule and 0.024 um of M4 enclosure, so its M4 is 0.072 um high (three times the
minimum) and lies inside the pin. A scan of the merged GDS finds no M4 box of an even
multiple of 0.024 um, against 3,200 in the engine's GDS before. One row has half the cut
area, but each cut is still a bar of 0.216 x 0.024 um, and the slice's worst drop stays at
a clock leaf buffer, not at the trunk SRAM.

The slice's own drc draws 36 of its 121 windows. On the base revision they were 10 um
strips along the north and south edges and in the channels; the northern strips ended at
x = 89.5 um, short of the trunk SRAM at x = 89.5 to 104.1 um, which is why its run passed.
The engine's drc draws 266 of 1,330 windows with the same seed, and before the fix it found
M4.W.3 markers at the trunk SRAM of every one of the eight slices (180 to 760 each), so its
windows cover each trunk corner. On the new GDS the same windows give the same counts in
every other rule and no M4.W.3 marker.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - M4.W.3 markers at the engine (266 windows)
     - 3,374
     - 0
   * - M4 boxes of an even multiple of the minimum height, whole engine GDS
     - 3,200
     - 0
   * - slice static drop VDD / VSS (``--only timing,layout``)
     - 0.31% / 0.33%
     - 0.31% / 0.33%
   * - slice setup / hold slack, sign-off
     - +89.1 / +5.5 ps
     - +89.1 / +5.5 ps
   * - engine drc markers in the rules that stock blocks also break
     - 352,050
     - 352,050

The routing did not change, so the slice's LEF and Liberty views came out identical and the
engine's layout did not rerun. Only the two GDS files changed.
