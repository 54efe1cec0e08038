Area and power recovery
=======================

Release 1.5 removes hold padding at its causes and measures what that frees in area and power
(doc/plan.rst, Hold repair, Port budgets and Power). The RTL, outlines, pins, locked limits and
benches are those of release 1.4. This record gives the two tables that decided the fixes,
each attempt with its figures, the correlation of the flow's timing with sign-off's, and the
release against release 1.4.

Release 1.4's padding and power
-------------------------------

``make report-hold-classes-slice`` and ``report-hold-classes-engine`` time a build's sign-off
netlist on sign-off's FF extraction in both modes and put every padding cell in the class of
the worst hold path through it: the hold cells that the repair inserted, and every other HB
cell, which the repairs sized down from port buffers and rebuffers. A cell is "needed" when
the path fails with all padding set to zero delay, and "kept for margin only" when it does
not. The generated tables of release 1.4's layouts (commit 82f8980) are in
runs/recovery-1.4/.

.. list-table:: Padding of release 1.4 by class, at 909 ps and FF (runs/recovery-1.4/)
   :header-rows: 1

   * - Level and class
     - Cells
     - Area (um2)
     - Needed
     - Worst slack without padding (ps)
     - Cause
   * - slice, scan links
     - 552
     - 33.6
     - 125
     - -5.5
     - derate 13.9, uncertainty 10, SI hold 5.3, skew 3.6, against 27.4 of data path
   * - slice, header inputs
     - 761
     - 57.0
     - 755
     - -47.4
     - derate 18.5 (no credit for the shared tree at a port), budget 12, uncertainty 10
   * - slice, other input ports (updates)
     - 292
     - 21.0
     - 286
     - -21.4
     - derate 19.2, uncertainty 10, against the budget's 0
   * - slice, SRAM inputs
     - 268
     - 20.8
     - 262
     - -24.3
     - the SRAM model's 50 ps hold time
   * - slice, result and reply outputs
     - 146
     - 8.5
     - 0
     - +20.5
     - output buffers sized down to HB by the repairs, no hold need
   * - slice, all classes
     - 2,046
     - 142.7
     - 1,443
     -
     -
   * - engine, scan links
     - 531
     - 34.7
     - 215
     - -26.5
     - skew 24.7 between the top's leaves
   * - engine, all classes
     - 720
     - 47.6
     - 358
     -
     - 615 cells behind the top's clock gates

``make report-power-groups`` splits sign-off's power at TT by group. Sign-off's slice power
of 51.5 mW at 1.0 GHz is the specification's SRAM model of 31.5 mW, the SRAMs' own Liberty rows
of 17.0 mW, and 3.0 mW of standard cells: clock network 0.84, registers 1.35, hold cells 0.13
and other logic 0.65 mW, with 20 uW of cell leakage. At 1.1 GHz the same groups read 34.65,
18.6 and 3.3 mW. The engine's own cells, without the slices, take 2.5 mW (3.0 at 1.1 GHz). So
the power that this work can move is about 3 mW a slice, and the clock network's 0.84 mW of it
is the largest single group.

Flow against sign-off
---------------------

``make report-correlation-slice`` and ``report-correlation-engine`` time the 100 worst setup
and hold endpoints of each level twice on the same layout, once as the flow does and once on
sign-off's netlist, Liberty and extraction. On release 1.4 sign-off read the top's registers
behind its clock gates 0.70 ps later on average and up to 9.79 ps, and the slice's other
registers 3.06 ps on average (runs/recovery-1.4/correlation_*.rst). The cause was the
extractor, not the cut resistances, the Liberty copies or the corners: the router's own
extraction read the clock nets' coupling 1.4 to 1.8 times lighter, up to 3.4 times on the
trunk. Extracted by OpenROAD as sign-off does, the same layouts agreed within 0.2 ps at the
top and 0.9 ps at the slice, where the timers differ at the SRAM inputs. ``make
report-flat-block-hold`` found flat timing reading hold inside a slice within 0.31 ps of the
slice alone, not the 4 to 6 ps that the slice's repair margin had assumed.

Attempts
--------

1. Scan order after the tree. The chains were ordered by place before the tree, and 895 links
   on release 1.4's placement missed the hold estimate that a link's own delay covers. The
   slice's chains are now ordered after the tree from the flops' arrival at FF. On release
   1.4's placement the scan-link hold cells fell from 552 to 25 after routing and the slice
   from 57.7% to 56.7%, for 12% more chain wire. The top's own chains, ordered the same way,
   took 15 scan-link cells against 250, and the top's hold cells fell from 324 to 94.
2. Extraction and margins. The routed repairs now time on OpenROAD's extraction, which
   removed the 6 ps margin behind the top's clock gates. The slice's margins went from 5, 5
   and 7 ps to 2 ps at every stage (doc/plan.rst, Hold repair), and the slice from 56.7% to
   56.5%.
3. Leaf sizing. A tree of BUFx4 leaves of at most 24 registers within 30 um cut the slice's
   clock buffers from 37.7 to 29.7 um2, but its skew rose from 16.4 to 19.3 ps, and the
   padding across leaves and at the header inputs rose by 6.5 um2 net, so the slice stayed at
   56.7%. It was returned to the tree builder's own leaves.
4. One source for the budgets. The first full measurement of every class, on release 1.4's
   layout, found the read-back outputs allowing -37 ps against the slice's 0 and the updates
   allowing +65 ps against 0. The updates' minimum rose, and the slice's update padding fell
   from 21.0 to 8.2 um2. A read-back minimum of -45 ps then padded 124 paths (12 um2), so the
   budgets were set only from a layout with the offset held.
5. The offset held by design. The slice's tree is trimmed at its root to 132 ps at FF on the
   placement's estimate, and the top's taps to the slices' mean. The first trims put the top
   7.7 ps early on the routed wires, which the taps' target now carries (``tap_route_lead``),
   and the slices' views gave their latest clock path, 15 ps after the registers' mean, which
   the views' stage now notes apart. The trunk's pins then spread 9.8 ps on sign-off's
   extraction, because one pair net ran its M6 beside the slices. With the pair nets on M4 and
   M5 and the routed SLVT choice the spread came to 4.4 to 5.9 ps over four builds, which the
   clock pin check's 5 ps does not always meet.
6. Derived budgets. On the layout with the offset held, the measured needs moved to the far
   edge of the 5 ps window gave the header -13 ps, the results -2 ps, the updates +65 ps, the
   read-back -35 ps, the scan inputs -12 ps and the scan outputs +5 ps. The next build moved
   the updates' need by 12 ps and the read-back valid's maximum by 80 ps through the top's
   routes, and read the offset about 1 ps apart from the route stage, so the release takes
   2 ps more on each minimum and more room on those two: header -15, results -3, updates
   +45, read-back -35 and 650, scan inputs -14 ps.

What failed or was not run
--------------------------

* The clock pin check's 5 ps is not met on every build: the routed balancing left 5.7 ps at
  FF and 5.9 ps at SS on the layout before the release build.
* The correlation and flat-against-block reports give the figures that the 2 ps margins rest
  on, but do not fail when a build exceeds them.
* Only the slice's and the top's own scan chains were ordered; the spare flops' positions in
  the chains follow the order, and the ECO keeps the base's.
