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

Release 1.5 against release 1.4
-------------------------------

Release 1.5 is the clean ``make signoff`` of commit ba4990a (runs/signoff-release.rst). The
generated tables of its layouts are in runs/recovery-1.5/. Figures are at 909 ps where the
grade matters, and release 1.4's (commit 82f8980) are in the second column.

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
     - From
   * - slice utilization, specification's measure (aim 56.0%)
     - 57.7%, 1,964.8 um2
     - 56.5%, 1,925 um2
     - ``make check-floorplan-slice``
   * - slice padding, cells and um2
     - 2,046, 142.7
     - 1,448, 108.2
     - ``make report-hold-classes-slice``
   * - slice scan links
     - 552, 33.6
     - 8, 0.6
     -
   * - slice header inputs
     - 761, 57.0
     - 789, 61.4
     -
   * - slice update and other inputs
     - 292, 21.0
     - 143, 8.3
     -
   * - slice SRAM inputs
     - 268, 20.7
     - 303, 23.1
     -
   * - slice result and reply outputs
     - 146, 8.5
     - 159, 11.7
     -
   * - slice across leaves, scan inputs
     - 27, 1.9
     - 46, 3.1
     -
   * - top padding, cells and um2
     - 720, 47.6
     - 105, 8.9
     - ``make report-hold-classes-engine``
   * - top scan links
     - 531, 34.7
     - 5, 0.3
     -
   * - HB cells in the slice, spares included
     - 1,971
     - 1,397
     - the final netlist
   * - placed cells, slice / engine
     - 11,136 / 17,045
     - 10,469 / 16,539
     - sign-off placement
   * - setup at SS, slice / engine, 1.0 / 1.1 GHz
     - +111.7 / +20.7, +124.1 / +33.1 ps
     - +108.4 / +17.4, +133.5 / +42.5 ps
     - sign-off slack
   * - hold at FF, slice / engine
     - +4.7 / +6.1 ps
     - +2.0 / +2.4 ps
     - sign-off slack
   * - flat timing, setup at SS 1.0 / 1.1 GHz, hold at FF
     - +144.4 / +53.4 ps, +4.5 ps
     - +133.7 / +42.7 ps, +2.0 ps
     - ``make check-flat-timing``
   * - skew over every level, SS / FF
     - 56.4 / 49.7 ps
     - 55.7 / 33.5 ps
     - ``make check-clock-skew``
   * - slice clock pins, SS / FF
     - 3.6 / 3.2 ps (the router's extraction)
     - 5.2 / 5.6 ps (sign-off's), over the 5 ps aim
     - ``make check-clock-pins``
   * - slice mean insertion at FF, routed
     - 116.6 ps, not held
     - 125.8 ps against 126 +- 4
     - the slice's repair log
   * - the top's offset from each copy at FF
     - +2.0 to +9.6 ps (``make check-port-budgets`` on release 1.4), not held
     - -4.5 to +2.4 ps against +-5
     - the engine's route log
   * - logic power at TT, slice, 1.0 / 1.1 GHz
     - 2.965 / 3.256 mW
     - 2.970 / 3.261 mW
     - ``make report-power-groups``
   * - slice clock network / registers / hold cells / other logic at 1.0 GHz
     - 0.837 / 1.350 / 0.130 / 0.648 mW
     - 0.891 / 1.341 / 0.105 / 0.634 mW
     -
   * - the top's own cells at TT, 1.0 GHz
     - 2.53 mW
     - 2.49 mW
     -
   * - sign-off power at TT, slice / engine, 1.0 / 1.1 GHz
     - 51.5 / 56.5, 414.5 / 455.1 mW
     - 51.5 / 56.6, 414.5 / 455.1 mW
     - sign-off power
   * - IR drop, slice / engine at 1.1 GHz
     - 0.32% / 2.22%
     - 0.32% / 2.22%
     - sign-off ir
   * - SLVT share, slice / engine final netlists
     - 1.5% / 1.2%
     - 1.8% / 1.1%
     - ``make check-slvt``
   * - ECO: cells added, moved, removed; nets rerouted, slice / engine
     - 0, 0, 0; 50 / 2
     - 0, 0, 0; 50 / 2
     - sign-off frozen and goals
   * - ECO through the used spares at 909 ps: setup, hold, slew
     - +323.2, +21.9, 145.4 ps
     - +252.2, +13.3, 233.4 ps
     - the ECO's own timing
   * - ECO masks
     - M2 to M6, V1 to V5
     - M2 to M6, V1 to V5
     - ``make mask-changes``

The slice misses the 56.0% aim by 18 um2, about 310 HB1 cells. The header inputs hold it:
their padding rose by 4.4 um2 because the derived minimum (-15 ps) lies below release 1.4's
-12 ps, and the SRAM inputs, whose 50 ps hold time no clock change can move without losing
the 14 to 34 ps of setup slack that their address and data paths keep at SS, took 2.4 um2
more. The logic power did not move: the hold cells fell by 0.025 mW, and the clock network
rose by 0.054 mW with the root's trim and the deeper trim at the top. Hold slack fell to the
2 ps margins at both levels, as derived. Setup at the slice fell by 3.3 ps and rose at the
engine by 9.4 ps. The ECO's paths through the used spares lost 71 ps of setup and 8.6 ps of
hold, and their slew rose to 233.4 ps, all within their limits, because the spares' places
follow the new placement.

``make report-clock-power`` lists the register banks that load every cycle and could be gated
by an enable that the RTL already has: in the slice the table port's read source, clear count
and ready flag and the two tables' stash valid bits (25 flops), at the top the AXI slave's
data and address registers, the command registers and the broadcaster's row and operation (116
flops). On release 1.4's layout they would save about 0.02 mW a slice and 0.07 mW at the top
after the cost of their gates. They are candidates for a later revision of the RTL, which is
frozen here. The same report found the leaves at most 25 ps at a register clock pin at TT
against sign-off's 60 ps.

Flow against sign-off on the release layouts
--------------------------------------------

On the release layouts (runs/recovery-1.5/correlation_*.rst) the flow's hold slack agrees with
sign-off's within 0.08 ps at the top and from -0.13 to +6.47 ps at the slice, where sign-off
reads the one outlier better. At the slice the flow's setup on 99 registers behind clock gates
reads 24.7 ps worse than sign-off's, its capture clock 32 ps earlier, which this release did
not run down. The metal-only ECO's own whole-slice timing, which uses the flow's timer, reads
-7.2 ps of setup for the same reason, while sign-off gives slice_eco_1100 +16.1 ps. The flat against block report refused to compare the release layouts, because
its own slice session differed from sign-off's by 0.469 ps at one read-back register, over its
0.05 ps bar. Its worst hold slacks were 1.96 ps flat and 2.04 ps alone.

Release 1.5.1: the three checks that failed
-------------------------------------------

Release 1.5's release build (commit ba4990a) failed three own checks. Release 1.5.1 mends each
at its cause and signs off again. The route-stage lines of every build below are in
runs/trunk-1.5.1.txt.

**Slice clock pins.** Sign-off's extraction read the pins 5.6 ps apart at FF. Each pair net
ran its two M4 branches at whatever height in the north strip the router found, and a branch
deep in the strip carried up to 4 fF more from the wires below and above it than one in the
port band. A pair buffer's SLVT cell moves both of its pins alike, so the balance could not
reach the difference. A first rebuild gave each pin its own buffer beside the pair's tap
(trials A1 and A2). The balance then had eight free pins, but the buffers' runs still took
any track, their nets read 14 to 18 fF, and the pins lay 5.1 and 9.7 ps apart before the
balance and 4.3 and 5.4 ps after it. SLVT moves a pin 2.2 ps at FF and 6 ps at SS, so it could
not mend a difference that the wires make alike at both corners. The trunk now keeps every
run in the port band, with the slice buffers in the top row over their pins, so each pin's
net is a straight drop (trials B1 to B3). The pins then lay 2.6 to 5.2 ps apart before the
balance in six builds and 1.1 to 2.3 ps after it, and the foreseen spread matched the built
one within 0.1 ps. The balance also holds the copies' offsets:
trial B2, balanced for spread alone, moved them to +2.7 to +4.7 ps at FF, and with the offsets
in the choice (B3) they stayed within +1.2 to +3.2 ps, and on the release build within +0.8
to +2.5 ps. On the release build (commit eeede38) ``make check-clock-pins`` read 2.2 ps at SS
and 1.6 ps at FF on sign-off's extraction. The extra stage adds about 4 ps of insertion to the slice pins at FF, and the taps
took one more delay cell each.

**The top's spare flop.** The top's flow now marks its spare flops dont-touch after the scan
order, as the slice's does. The spare report passed, with all 33 flops at SDFHx1.

**Update budget.** The updates' maximum needed 652.9 ps, at ``upd_data[126]``. That need
follows the top's routes to the far copies, and moved by 93 ps over seven builds, release
1.5's release build the seventh. The slice's update data keep at least 120 ps of setup slack
at 630 ps at 909 ps, so the data took 720 ps and the rest kept 630 ps (commit 54cd1cb). On
release 1.5.1's layout the data need 627.2 ps and keep +31.3 ps in the slice, but the row
needed 637.4 ps at ``upd_row[5]`` against 630 ps, and the read-back outputs' minimum -36.0 ps
at ``rbk_data[18]`` against -35 ps, so ``make check-port-budgets`` failed again, by 7.4 and
1.0 ps. The read-back minimum moved from -19.4 to -36.0 ps because the new trunk put the top's
mean 7.4 to 9.2 ps after the copies' at SS and 0.9 to 2.7 ps at FF. A further build moved the
row and table to 720 ps (115 and 135 ps of slack in the slice at 630 ps) and the read-back and
event minimum to -45 ps (20 ps of hold slack at -35 ps), commit 23d189b. That rebuilt the
slice, and its metal-only ECO then stopped the clean build: the first round left three router
violations on the net of the spare it chose for ``eco_spare_11``, and with that spare left out
the second fit of the patch lay 20.1 um from its target against the 20 um that the ECO stage
allows. There was no time for another clean build and its release runs, so the budgets went
back to those of the release (commit d1eb973), and the check fails on the release build.

**Scan enable slew.** The first release build of 1.5.1 (commit 5a72bcb) failed sign-off's
electrical check in engine and engine_eco: eight scan enable pins of the read-back chain read
up to 325 ps of slew at SS against the cells' 320 ps, behind a BUFx2 that drove 45 fF. The
router's timer gives a net that case analysis holds constant a slew of its own (68 ps here),
and the route stage repaired slew with the scan enable held, so it never saw the net. With the
case lifted, the router's timer read 324.5 ps on the same layout, as sign-off did. The
placement stage already lifted it, and both route-stage repairs now do (commit eeede38). The
slice's route stage has lifted it before its slew repair since the first slice layout, and its
repair on extracted wires repairs hold only; its worst slew at SS is 211 ps.

**Flow against sign-off behind the slice's clock gates.** The flow's setup of -7.3 ps at the
slice's read-back outputs against sign-off's +17.4 ps (release 1.5, slice_1100) is the
router's timer, not the layout. On sign-off's own DEF, extraction and constraints the router's
timer reads the same -7.3 ps: it takes the capture clock of the output budgets' reference
register, which sits behind a clock gate, at its early arrival (204.7 ps), where sign-off's
timer takes 236.9 ps. On release 1.5.1's layout the correlation report shows the same for
every register behind a clock gate: the flow reads their setup 22.7 ps worse on average, its
capture clock 31.4 ps earlier, while ports and other registers agree within 0.8 ps
(runs/recovery-1.5.1/correlation_slice.rst). The flow is the more pessimistic and repairs what
sign-off passes (tools/README.rst).

.. list-table:: Release 1.5.1 against release 1.5
   :header-rows: 1

   * - figure
     - release 1.5 (ba4990a)
     - release 1.5.1 (eeede38)
     - from
   * - slice clock pins, SS / FF
     - 5.2 / 5.6 ps
     - 2.2 / 1.6 ps
     - ``make check-clock-pins``
   * - offset of the top's mean from each copy's, FF
     - -4.5 to +2.4 ps
     - +0.8 to +2.5 ps
     - the engine's route stage
   * - setup at SS, slice / engine, 1.0 GHz
     - +108.4 / +133.5 ps
     - +112.8 / +140.9 ps
     - sign-off slack
   * - setup at SS, slice / engine, 1.1 GHz
     - +17.4 / +42.5 ps
     - +21.8 / +49.9 ps
     - sign-off slack
   * - setup at SS, ECO slice / engine, 1.1 GHz
     - +16.1 / +42.5 ps
     - +18.4 / +48.8 ps
     - sign-off slack
   * - hold at FF, slice / engine
     - +2.0 / +2.4 ps
     - +2.5 / +2.9 ps
     - sign-off slack
   * - flat timing, setup at 1.0 / 1.1 GHz, hold
     - +133.7 / +42.7, +2.0 ps
     - +148.6 / +57.6, +2.5 ps
     - ``make check-flat-timing``
   * - skew over every level, SS / FF
     - 55.7 / 33.5 ps
     - 67.7 / 47.8 ps
     - ``make check-clock-skew``
   * - port registers from their level's mean, slice / engine
     - 10.9 / 22.4 ps
     - 12.5 / 35.8 ps
     - sign-off clocks
   * - slice utilization
     - 56.5%
     - 56.5%
     - ``make check-floorplan-slice``
   * - slice padding, cells and area
     - 1,448, 108.2 um2
     - 1,380, 102.3 um2
     - ``make report-hold-classes-slice``
   * - top padding, cells and area
     - 105, 8.9 um2
     - 98, 7.5 um2
     - ``make report-hold-classes-engine``
   * - logic power at TT, slice, 1.0 / 1.1 GHz
     - 2.970 / 3.261 mW
     - 2.933 / 3.221 mW
     - ``make report-power-groups``
   * - the top's own logic power at TT, 1.0 / 1.1 GHz
     - 2.49 / 2.74 mW
     - 2.55 / 2.80 mW
     - ``make report-power-groups``
   * - static drop, slice / engine, 1.0 GHz
     - 0.29% / 2.02%
     - 0.32% / 2.02%
     - sign-off ir
   * - placed cells, slice / engine
     - 10,469 / 16,539
     - 10,484 / 16,616
     - sign-off placement
   * - SLVT share, slice / engine
     - 1.8% / 1.1%
     - 1.1% / 1.4%
     - ``make check-slvt``
   * - ECO through the used spares at 909 ps: setup, hold, slew
     - +252.2, +13.3, 233.4 ps
     - +330.3, +15.2, 175.5 ps
     - the ECO's own timing
   * - ECO cells added, moved, removed; nets rerouted, slice / engine
     - 0, 0, 0; 50 / 2
     - 0, 0, 0; 49 / 2
     - sign-off frozen

The skew over every level and the top's port registers got worse. The trunk's extra stage and
the balance's SLVT cells, which move a pin about three times as far at SS as at FF, left the
top's mean 7.4 to 9.2 ps after the copies' at SS against 0.8 to 2.7 ps at FF, and the skew
check and the port-register window count from the common mean at each corner. Both stay
inside their windows of 5% of the period (45.45 ps at 909 ps). The top's logic power rose by
0.06 mW with the eight slice buffers and the taps' extra delay cells.

Release 1.5.2: the top held to the slice's budgets
--------------------------------------------------

Release 1.5.1 failed one own check, ``make check-port-budgets``: on its layout the update row
input ``slice[0]/upd_row[5]`` needed 637.4 ps against its 630 ps budget, and the read-back
output ``slice[6]/rbk_data[18]`` -36.0 ps against its -35 ps minimum. Widening those budgets
had rebuilt the slice and broken its metal-only ECO (above). Release 1.5.2 leaves the slice and
its budgets as they were and mends the top instead. The route-stage lines, the timer comparisons
and the check's tables of both trial builds are in runs/budgets-1.5.2.txt.

**Cause.** The engine's flow times the top's paths into a slice against the slice's timing
view. There the update row's path kept 135.6 ps of setup slack at 909 ps, so no repair touched
it, although it ran through five INVx1 cells in a row, about 100 ps each, and reached the pin
7.4 ps past its budget. The check's need is the budget plus the slice's own slack at the port
less the flat slack through the pin, so a path whose slack in the top falls below the slice's
own is past its budget, whatever its slack. Nothing in the flow knew the slice's own slack.

**Fix.** The slice's flow now writes the slice's own worst setup and hold slack of every port,
from the check's own session on the flow's netlist and extraction (``flow/slice_ports.py``),
and the engine's flow holds every update, read-back, event and reset pin whose slack in the
top comes within 40 ps of that by a path delay, so that its repairs see the excess over the
slice's own less a guard (doc/plan.rst, Port budgets). The router's timer was first asked for
the slice's own slacks in the views session, and read every output port 24.5 ps low at SS and
15.2 ps at FF against the check's session, so the check's session writes them. In the first
trial, with guards of 8 ps (setup) and 3 ps (hold), the global routes' repair rebuilt the
update row bus (``upd_row[5]`` from 135.6 to 491.0 ps of slack) and the check passed on the
flow's extraction, but the read-back minimum kept only +5.0 ps, and a table by pin class
showed the flow reading setup through the read-back outputs up to 15.1 ps above the check and
hold up to 5.0 ps above it. The guards went to 17 and 7 ps, and the route stage now fails 1 ps
below a guard (commit 81d6ee5). In the second trial the routed setup repair acted once, on
``slice[2]/upd_row[6]`` (15.8 to 73.2 ps of excess), and the read-back minimum kept +10.0 ps.
The release build repeated the second trial exactly.

.. list-table:: Release 1.5.2 against release 1.5.1
   :header-rows: 1

   * - figure
     - release 1.5.1 (eeede38)
     - release 1.5.2 (81d6ee5)
     - from
   * - update row and control maximum: need, margin
     - 637.4 ps, -7.4 ps at ``slice[0]/upd_row[5]``
     - 557.0 ps, +73.0 ps at ``slice[2]/upd_row[6]``
     - ``make check-port-budgets``
   * - update data maximum: need, margin
     - 627.2 ps, +92.8 ps
     - 656.1 ps, +63.9 ps
     - ``make check-port-budgets``
   * - read-back and event minimum: allowed, margin
     - -36.0 ps, -1.0 ps at ``slice[6]/rbk_data[18]``
     - -25.0 ps, +10.0 ps at ``slice[6]/rbk_data[28]``
     - ``make check-port-budgets``
   * - result minimum, functional / shift margin
     - +3.3 / +2.7 ps
     - +1.2 / +2.7 ps
     - ``make check-port-budgets``
   * - rows covered
     - 27 of 30
     - 30 of 30
     - ``make check-port-budgets``
   * - setup at SS, engine, 1.0 / 1.1 GHz
     - +140.9 / +49.9 ps
     - +143.6 / +52.6 ps
     - sign-off slack
   * - hold at FF, engine
     - +2.9 ps
     - +2.4 ps
     - sign-off slack
   * - flat timing, setup at 1.0 / 1.1 GHz, hold
     - +148.6 / +57.6, +2.5 ps
     - +150.7 / +59.7, +2.4 ps
     - ``make check-flat-timing``
   * - skew over every level, SS / FF
     - 67.7 / 47.8 ps
     - 59.9 / 47.1 ps
     - ``make check-clock-skew``
   * - slice clock pins, SS / FF
     - 2.2 / 1.6 ps
     - 1.8 / 2.1 ps
     - ``make check-clock-pins``
   * - offset of the top's mean from each copy's, FF
     - +0.8 to +2.5 ps
     - +1.0 to +3.2 ps
     - the engine's route stage
   * - the top's port registers from its mean
     - 35.8 ps
     - 34.8 ps
     - sign-off clocks
   * - top padding, cells and area
     - 98, 7.5 um2
     - 107, 8.1 um2
     - ``make report-hold-classes-engine``
   * - the top's own logic power at TT, 1.0 / 1.1 GHz
     - 2.55 / 2.80 mW
     - 2.58 / 2.83 mW
     - ``make report-power-groups``
   * - placed cells, engine
     - 16,616
     - 16,624
     - sign-off placement
   * - SLVT share, engine
     - 1.4%
     - 2.8%
     - ``make check-slvt``
   * - engine ECO: cells added, moved, removed; nets rerouted
     - 0, 0, 0; 2
     - 0, 0, 0; 2
     - sign-off frozen

The slice is the same layout as release 1.5.1's, and every slice figure (slack at both grades,
utilization 56.5%, padding 1,380 cells and 102.3 um2, logic power 2.933 / 3.221 mW, IR, the
metal-only ECO and its timing through the spares) is unchanged. The engine's SLVT share doubled
because the repair of the update paths used SLVT cells and an SDFHx4 SLVT flop. The top's
padding grew by 9 cells, all in the class of register to register across leaves: 16 of its 20
cells now pad paths from ``slice[6]``'s read-back outputs into ``u_readback_chain.link[0]``,
which carry the hold guard (runs/recovery-1.5.2/hold_classes_engine.rst). The engine's hold
slack fell from +2.9 to +2.4 ps, still above the routed margin of 2 ps, on a scan hop into the
read-back chain. The results' functional minimum keeps only +1.2 ps; the flow leaves that class to the
check (runs/budgets-1.5.2.txt gives the flow's reading of it, 21 to 32 ps below the check's at
hold), so a later build can miss it.

What failed or was not run
--------------------------

Release 1.5.2 is the clean ``make signoff`` of commit 81d6ee5 (runs/signoff-release.rst). All
eight configurations gave SIGNOFF PASS, every own check passed, and every check that must fail
on a bad input did. These were not run or did not pass:

* ``make report-flat-block-hold`` refused the release layouts: its session of the slice alone
  differed from sign-off's report by 0.106 ps at ``u_table_port.command_table[2]`` (its limit
  is tighter). Its flat and alone sessions read the slice's worst hold at 2.40 and 2.54 ps.
* Two clean builds of earlier commits of this release (47f3fba and 6bfe129) were stopped by
  hand in their sign-off runs, when review findings changed the flow (doc/design_review.rst,
  rows B1 to B10); they gave no verdict.

Release 1.5.1 is the clean ``make signoff`` of commit eeede38. All eight configurations gave
SIGNOFF PASS, and every own check passed but one:

* ``make check-port-budgets``: 27 of 30 rows covered. The maximum of the entry that holds the
  update row and operation needed 637.4 ps against 630 ps, and the read-back and event minimum
  -36.0 ps against -35 ps in both modes (above). Flat timing, which times those paths whole,
  passes.

``make report-spares-bad-engine``, which must fail on an engine without one spare cluster,
stopped in that build on a full disk, which a copy of the build folder made beside it had
filled, before it reached its verdict. Run again on the same build, it failed the bad input as
it must. The first build of the rebuilt trunk (commit 5a72bcb) failed sign-off's electrical
check in engine and engine_eco on the scan enable's slew (above), and was not released.
