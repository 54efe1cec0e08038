Engine clock distribution
=========================

Runs: the clean ``make signoff`` of release 1.1 (commit b93edf2, the "before" column) and
of release 1.2 (commit bd01939, the "after" column), with ``make check-clock-pins``,
``make report-engine-clock`` and ``make report-slice-header-hold`` on each build. Four
whole engine sign-offs of trial builds and one of slack and electrical alone (``signoff run
signoff/engine.toml`` with an output folder of their own, trials 1 to 5 below) decided the
trunk's wires and the margins.

Release 1.1 built the engine's clock with the tree builder's own topology and then put
BUFx4s, one at a time, in front of any slice clock pin more than 10 ps early. The pins
still spread over 29.1 ps at SS, and slices 5 and 6 came last. The route stage gave the
header and scan inputs 10 ps more hold margin for that spread, which cost about 510 of the
engine's 856 hold cells. Release 1.2 builds the trunk by script (flow/engine/clock.tcl):
a root, two half buffers and four pair buffers in the top row of the port band, each over
a channel at the centre of the pins it serves, and one tap beside every pair buffer for the
top's registers (doc/plan.rst, Engine clock distribution). The tree builder builds the
top's trees below the dont-touch trunk and balances them against the slices' insertion
delay; the taps then take delay buffers until their registers reach the latency target.

.. code-block:: text

   Latency target of the top's registers: 424.3 ps
   Registers under clock_tap_tree_0: 284 at 417.3 ps after 4 delay buffers
   Registers under clock_tap_tree_1: 295 at 431.6 ps after 5 delay buffers
   Registers under clock_tap_tree_2: 304 at 430.6 ps after 5 delay buffers
   Registers under clock_tap_tree_3: 1825 at 423.7 ps after 1 delay buffers

.. image:: engine_layout.png
   :alt: The routed engine of release 1.2 with the clock trunk drawn from the root through the
         half and pair buffers to the eight slice clock pins, and a tap beside each pair buffer

The picture (``make picture-engine-cells`` on the release build) draws the trunk's wires in
magenta and its buffers in black with their stage names, above a detail of the east half.

Trunk wires
-----------

The first build drew the root and half nets at 0.160 um on M6 and 0.120 um on M5, and the
pins matched within 1.4 ps in the flow's extraction. Its engine sign-off failed hold at FF
by 8.4 ps on 1,177 header inputs (trial 1):

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 221 s
         fail hold/func/FF: -0.008433 ns (at least 0), hdr_data[1727] to slice[6].u_lookup_slice/hdr_data[191]

Sign-off's extraction rules hold one width a layer, and it extracted the root net at
5,943 ohm against the flow's 1,449 ohm, the minimum width's resistance. The pair nets'
wire from the pair buffer to the pins, which the taps do not share, then took 14.7 ps in
sign-off's timing against about 3.5 ps in the flow's, so the slices were clocked 11 ps later
against the top's registers than the flow had balanced them. A second build kept the pair
nets at the minimum width and failed by 1.2 ps: with the wide root and half nets extracted
at four to five times their resistance, sign-off read the header inputs 16 ps worse than
the flow (trial 2). The release keeps every trunk net at the minimum width with the rule's
spacing, and the third build's sign-off passed slack with no header margin (trial 3).

Hold margins
------------

The route stage's extra 10 ps of hold margin on the header and scan inputs is gone. Without
it the header inputs read at least +6.4 ps of flat hold at FF in the functional mode and the
scan inputs +13.8 ps in shift mode. The worst flat hold at FF, +3.9 ps in the functional
mode, is a path inside the top, from read-back link 0 to the broadcaster under tap 3, which no
margin on the inputs reaches:

.. code-block:: text

   flat timing: func_FF    setup    320.7 ps  hold      3.9 ps  unannotated drivers 1992
   u_broadcaster.rbk_data[94]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  274.0  277.9    3.9 (MET)
   slice[5].u_lookup_slice/u_header_aligner.word36[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  276.2  282.6    6.4 (MET)

The third build's sign-off failed slew at SS on two read-back outputs of slice 6, which cross
the slice on M7 alone (371 and 355 ps against 320). The flow's extraction had read 328 and
337 ps, and nothing repaired slew after the routing. The route stage now repairs slew on the
extracted wires with a 15% margin before its last hold repair, which added 29 buffers. That
build's sign-off passed everything but the record and the slice's own run (trial 4), and read
engine hold at FF +2.0 ps, on a counter path and on the header inputs of slice 1, 0.2 ps
under release 1.1. The routed hold margin then went from 4 to 5 ps: engine hold at FF rose to
+2.8 ps (trial 5 and the release), while flat hold at FF in the functional mode fell from
+4.3 ps to +3.9 ps, 0.3 ps under release 1.1 and 0.1 ps under the +4 ps that the header
margin's removal was to keep. That flat figure is left as it is, since its path is not one
that the header margin reaches and raising the routed margin further pads the whole top.

Figures
-------

.. list-table:: Before and after (the 1.1 column is the release build of b93edf2, measured with the same scripts)
   :header-rows: 1
   :widths: 40 20 25 15

   * - figure
     - release 1.1 (b93edf2)
     - release 1.2 (bd01939)
     - from
   * - slice clock pins, spread SS / FF, both modes
     - 29.1 / 26.1 ps
     - 3.1 / 4.0 ps (aim 5)
     - ``make check-clock-pins``
   * - skew over every level, SS / FF
     - 61.0 / 52.7 ps
     - 55.4 / 39.0 ps
     - ``make check-clock-skew``
   * - top's insertion delay, mean, SS / FF
     - 442.7 / 269.8 ps
     - 391.1 / 244.2 ps
     - ``make check-clock-skew``
   * - clock cells at the top: trunk, other buffers, clock gates
     - 0, 262, 46
     - 11, 254 (15 of them tap delay buffers), 46
     - ``make report-engine-clock``
   * - hold cells at the top
     - 856
     - 293
     - ``make report-engine-clock``
   * - top's clock power at TT, Clock group of the engine alone
     - 2.418 mW
     - 2.378 mW
     - ``make report-engine-clock``
   * - top's clock power at TT, sign-off
     - 0.974 mW
     - 0.915 mW
     - engine sign-off power
   * - engine setup SS / hold FF, worst of both modes
     - +67.9 / +2.2 ps
     - +94.8 / +2.8 ps
     - engine sign-off slack
   * - slice setup SS / hold FF
     - +89.1 / +5.5 ps
     - +89.1 / +5.5 ps (same layout)
     - slice sign-off slack
   * - flat setup SS, func / shift
     - +80.4 / +5,625.5 ps
     - +106.3 / +5,652.2 ps
     - ``make check-flat-timing``
   * - flat hold FF, func / shift
     - +4.2 / +7.8 ps
     - +3.9 / +9.3 ps
     - ``make check-flat-timing``
   * - north strip overflow at the first global route, markers and tracks over the reduced capacity, horizontal / vertical
     - 3, 6 / 41, 61
     - 6, 24 / 38, 55
     - ``make report-engine-clock``
   * - overflow and router violations at the end
     - 0, 0
     - 0, 0
     - engine sign-off routing
   * - DRC windows over the trunk, of 266 run; markers beyond a stock block's
     - 29; 0
     - 32; 0
     - ``make report-engine-clock``, engine sign-off drc

Slice clock pins
----------------

.. list-table:: Late rise arrival at the slice clock pins, ps (``make check-clock-pins``; shift mode reads the same)
   :header-rows: 1

   * - slice
     - SS, release 1.1
     - SS, release 1.2
     - FF, release 1.1
     - FF, release 1.2
   * - 0
     - 228.2
     - 184.1
     - 143.5
     - 129.1
   * - 1
     - 230.1
     - 184.4
     - 139.9
     - 129.4
   * - 2
     - 235.0
     - 182.6
     - 144.5
     - 126.7
   * - 3
     - 229.9
     - 181.8
     - 130.0
     - 125.9
   * - 4
     - 235.3
     - 181.4
     - 136.9
     - 125.5
   * - 5
     - 254.3
     - 181.3
     - 152.8
     - 125.4
   * - 6
     - 257.4
     - 181.4
     - 156.1
     - 125.4
   * - 7
     - 240.4
     - 181.6
     - 154.2
     - 125.7
   * - mean
     - 238.8
     - 182.3
     - 144.7
     - 126.6
   * - spread
     - 29.1
     - 3.1
     - 26.1
     - 4.0

Slices 0 and 1 come about 2.5 ps after the other six at FF. Their pair net's west branch
drops to slice 0 on 7.0 um of M5 and runs its M6 lower in the strip, where the other seven
branches drop about 21 um straight to their pins, and an M6 power strap runs beside the
whole branch 0.255 um away. The pair nets lost their rule in global routing
(``GRT-0273 Disabled NDR (to reduce congestion)``), and the detailed router kept every
untapered trunk wire at least the rule's spacing from other nets.

Neighbours of the trunk
-----------------------

``make report-engine-clock`` sums the wire of other nets that runs beside each trunk branch
on the same layer. No signal wire runs within 0.128 um (centre to centre) of the new trunk,
against 179.6 um beside the old tree's nets, and 307.5 um lies within 0.256 um, the first
track that the rule leaves free, against 1,011.6 um. The neighbours are not even: the east
branch of ``clock_trunk_half_1`` has 72.2 um at that distance and its west branch 0.1 um.
Crosstalk is not timed, so how much a switching neighbour moves a pin is unchecked.

DRC over the trunk
------------------

Sign-off ran the deck on 266 of the die's 1,330 windows, 32 of which meet a trunk wire
(29 over the old tree's nets). Every marker in them lies in the rules that stock blocks break
too (V7.M8.AUX.2, V5.M6.AUX.2, V4.M5.AUX.2, V2.M3.AUX.2, M4.S.5, M1.S.2, LIG.S.4-5, M5.S.5 and
a few V0.S.1, LIG.LISD.S.7, GCUT.AUX.1 and M4.S.3 to M4.S.5), and none in the width rules
M6.W.3 or M5.W.3 that a wide trunk rule would have risked. ``make report-engine-clock`` lists
the windows with their boxes and rules. The other 1,064 windows were not run.

Slice header padding
--------------------

Run: ``make report-slice-header-hold`` on the final slice of release 1.2, unchanged since release 1.1, in build/slice/final, one OpenSTA
session at FF and one at SS with the functional constraints. The tables are in
build/checks/header_hold/FF.txt and SS.txt.

Each slice carries 307 hold cells in the buffer chains behind its ``hdr_*`` ports, 301 behind the
228 connected hdr_data bits and 6 behind hdr_port. Of the connected ports, 170 have one cell,
43 have two and 17 have three, and 158 of the cells are HB4. Another 14 port buffers are
delay cells, and 6 hold cells sit behind scan_in. The 28 hdr_data bits that the slice does
not use are connected to nothing. FF sets the padding.

.. code-block:: text

   header hold: FF: capture registers 352, midway arrival from the mean -4.4 / 1.4 / 5.8 ps
   header hold: FF: padding needed at most 29.0 ps, clock advance to free it 36.0 ps
   header hold: FF: worst hold slack 8.4 ps on 358 endpoints
   header hold: SS: padding needed at most 33.3 ps, clock advance to free it 40.3 ps
   header hold: SS: worst hold slack 36.0 ps on 358 endpoints

Cause
~~~~~

The capture registers are not clocked late. The header aligner's registers hang under its
beat0, beat1 and event clock gates in the south strip, 114 to 146 um from the clock pin on
the north edge, and arrive within -4.4 to +5.8 ps of the mean at FF.

The padding comes from the budget itself. The minimum input delay of 0 starts at the
reference register's early arrival, 9.3 ps before the mean at FF, and the capture register
is clocked at its late arrival, about 9.5 ps after its midway arrival. Only the 3.5 ps on the
tree shared down to clkbuf_0_clk could be given back, and OpenSTA gives nothing back on an
input delay. With 10 ps of hold uncertainty and about 6 ps of library hold time, each path
must cover 36 to 39 ps. The port driver, one input buffer and a short wire give 10 to 15 ps.
The route stage pads the rest with 7 ps in hand, and the coarse delay cells leave the
hdr_data paths a mean hold slack of 14.9 ps.

.. list-table:: Hold balance, ps
   :header-rows: 1

   * - item
     - worst at FF
     - typical at FF
     - worst at SS
   * - capture register, midway arrival from the mean
     - +3.9
     - +1.7
     - +2.4
   * - capture register, late minus midway arrival
     - +9.6
     - +9.4
     - +16.8
   * - mean minus reference early arrival
     - +9.3
     - +9.3
     - +16.7
   * - hold uncertainty and library hold time
     - +16.5
     - +16.2
     - +17.4
   * - port driver, input buffer and wires
     - -10.3
     - -15.0
     - -20.0
   * - padding needed
     - 29.0
     - 21.6
     - 33.3
   * - hold cells and their delay
     - 3, 45.6
     - 1, 33.7
     - 3, 91.6
   * - hold slack
     - 16.6
     - 12.2
     - 58.3

The worst path runs from hdr_data[11] to u_header_aligner.beat0_word28[11] and the typical
one from hdr_data[231] to u_header_aligner.beat0_destination_mac[23].

Changes that would free it
~~~~~~~~~~~~~~~~~~~~~~~~~~

Header setup at SS has room. The worst header path meets the 450 ps input delay with
119.1 ps, and without hold cells the worst header setup slack would be 154.1 ps.

.. list-table:: Changes and their cost
   :header-rows: 1

   * - change
     - worst header setup slack at SS
     - other cost
   * - minimum input delay of 41 ps at the slice pins
     - 154.1 ps
     - the engine must deliver it at every slice pin
   * - capture registers clocked 36 ps earlier at FF
     - 92.6 ps
     - 134 of the 271 endpoints in other registers that they launch to have less than 36 ps of
       hold slack at FF
   * - capture on flops near the clock pin
     - not measured
     - the earliest flop arrives only 10.8 ps before the mean at FF
   * - capture on the falling edge
     - -345.9 ps
     - fails setup

A minimum input delay of 41 ps frees every cell, since 36.0 ps does so at FF and 40.3 ps at
SS. It costs no setup in the slice, because the 450 ps maximum stays. At 30 ps, 107 header
endpoints would still need padding at FF. The engine passes the headers from its pins to
the slice pins through buffers only, and times its own header inputs with a minimum of 0,
so the ingress budget at the engine pins would have to grow by about the same amount. An
earlier branch for the capture registers frees the same cells, but it costs 61.5 ps of
header setup at SS and moves the hold repair to the paths that those registers launch.

Not checked
~~~~~~~~~~~

The engine's side of a larger minimum input delay was not timed in this run. The padding
that the launched paths would take after an earlier branch was not measured, because it
needs a new clock stage and repair. The 61.5 ps at SS scales the 36 ps at FF by the ratio of
the mean arrivals (218.1 and 127.7 ps) and was not timed. Each session takes the reference
register nearest its own corner's mean. The constraints written with the layout name
u_zoning_table.stage6_bank0[10], whose early arrival at FF stands 4.4 ps before the mean, so
against them every header path needs about 5 ps less.

A flat session at FF with the slice's hold cells taken out read the header paths of all
eight slices at -31.0 ps worst and -19.3 ps mean. The engine's header paths carry no hold
cells, so freeing the slice's padding by a larger minimum input delay needs the same delay
guaranteed at the engine's pins, or moves the padding into the engine's south strip.

Not done
--------

- The tree builder adds no delay ahead of a shallow tree, so the taps over the north strip
  carry 4 or 5 BUFx12f delay buffers each. A latency target that the tree builder meets by
  itself was not found among its options.
- Crosstalk on the trunk is not timed, and the tracks beside it are kept free by spacing
  rather than shielded.
- Flat hold at FF reads +3.9 ps in the functional mode, 0.3 ps under release 1.1, on a path
  inside the top (Hold margins, above). Two builds gave either that or engine hold 0.2 ps
  under release 1.1; a third margin was not tried.
- The derivation table reads the pins 13 to 16 ps later than the extracted layout, because it
  lumps each buffer's load; it was not refined.
