1.1 GHz speed grade
===================

Release 1.4 closes one layout of each revision at the faster grade's 909 ps and signs it off
at both grades (doc/plan.rst, Speed grades). This record gives the timing of release 1.3's
layout at 909 ps, which decided the fixes, each attempt that followed, and the release's
figures at both grades against release 1.3 at 1.0 GHz.

Release 1.3 at 909 ps
---------------------

Release 1.3's routed layouts (the clean build of commit ee2ae56) were timed at 909 ps before
any change, with the functional constraints reading the period from ``CORE_PERIOD_PS``.
``make report-grade-timing`` times the slice, the engine on the slice's Liberty views and the
flat engine in both modes at SS and FF, and sorts every failing endpoint into a class. Its own
timing reads the build's extraction, while sign-off extracts the layout again, so the two
differ by a few ps on the same paths. The header inputs were the only failing class at every
level.

.. list-table:: Failing endpoints of release 1.3 at 909 ps (make report-grade-timing)
   :header-rows: 1

   * - Level
     - Class
     - Session
     - Endpoints
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - slice
     - header inputs
     - func SS setup
     - 11 of 6,653
     - -21.5
     - -109.1
     - ``hdr_data[159]`` to ``u_header_aligner.beat0_vlan_id[11]``
   * - engine
     - header inputs
     - func SS setup
     - 64 of 9,285
     - -17.9
     - -960.8
     - ``hdr_data[156]`` to ``slice[0].u_lookup_slice/hdr_data[156]``
   * - flat
     - header inputs
     - func SS setup
     - 32 of 57,941
     - -10.2
     - -192.8
     - ``hdr_data[156]`` to ``slice[0].u_lookup_slice/u_header_aligner.beat0_vlan_id[11]``

The generated tables of all three levels are in runs/grade-1.3/. Every other class (SRAM
reads into the bucket, stash and zone compares, the trunk read,
result outputs, counters and the register file, paths between the control and the core
clock, scan) had no failing endpoint in either mode or corner, and no endpoint fell outside
the classes. The first version of the table showed 298 failing shift-mode hold endpoints at
the engine. They came from the timer leaving every register behind a clock gate untimed in
shift mode, which also moved the mean clock arrival that the shift constraints count from.
The own timing scripts now open the clock gate's conditional arc and fail on any untimed
register pin (``make check-bad-gated-shift``), and with that none failed.

Sign-off at 909 ps on the same layout agreed on the class:

.. code-block:: text

   slice_1100   fail setup/func/SS: -0.014687 ns, hdr_data[159] to u_header_aligner.beat0_vlan_id[11]$_DFF_P_/D; 10 of 6466 endpoints miss
   engine_1100  fail setup/func/SS: -0.023542 ns, hdr_data[1180] to slice[4].u_lookup_slice/hdr_data[156]; 64 of 8567 endpoints miss
   engine_1100  fail port_skew/func/SS/core_clk: 0.049279 ns (at most 0.04545), u_readback_chain.link[0].valid$_DFF_P_/CLK at 0.3395, mean 0.3887

The worst slice path carried a 62.7 ps HB3 hold cell right at the capture pin, and the
capture register's clock arrived 28 ps before the reference register's. Hold repair at
1,000 ps had 76 ps of setup slack on that path and padded it freely. The port-register
window, 45.45 ps at 909 ps, failed on two east-region port registers 49.3 ps before the
top's mean.

Attempt 1: synthesis and layout at 909 ps
-----------------------------------------

The build now sets ``CORE_PERIOD_PS`` to 909 ps for synthesis and every layout stage, so the
hold repair sees the faster grade's setup slack and keeps its cells off the branches that the
long paths use (commit c6da134). The slice closed at once. On its header inputs the long
paths carry no hold cells, and the hold cells stand behind ports that only short paths use
(``make report-slice-header-hold``: 10 header ports with no hold cell, 218 with one, 8 with
two, the worst header setup path at +40.9 ps with no hold cell on it).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off slack)
     - Release 1.3 at 909 ps
     - Attempt 1
   * - slice_1100 setup
     - -14.7 ps
     - +9.7 ps (``rst_n`` to an SRAM's ``we_in``)
   * - slice_1100 hold
     - +5.1 ps
     - +2.6 ps
   * - slice setup at 1,000 ps
     - +76.3 ps
     - +100.7 ps
   * - engine_1100 setup
     - -23.5 ps
     - +26.4 ps
   * - engine_1100 hold
     - +1.8 ps
     - -2.2 ps
   * - engine_1100 port registers
     - 49.3 ps off the mean
     - within the window
   * - flat setup at SS, 909 ps
     - -10.2 ps
     - +49.7 ps
   * - flat hold at FF
     - +4.4 ps
     - +2.3 ps

The engine's hold failed on three scan links into the read-back chain's link 3:

.. code-block:: text

   engine_1100  fail hold/func/FF: -0.002167 ns, u_event_pipeline.stage[0][0]$_DFF_P_/QN to u_readback_chain.link[3].data[15]$_DFF_P_/SI; 3 of 8567 endpoints miss

Attempt 2: hold margin behind the top's clock gates
---------------------------------------------------

The flow's own timing put that path at +6.5 ps. Timing the same layout with the flow's
parasitics and with sign-off's showed where they part. Sign-off's extraction reads the gated
branch ``clkbuf_0__03818_`` at 35.9 ps against 32.0, so the capture clock arrives 5.6 ps
later, and the launching output 3 ps earlier. The gap lies on the branches behind the top's
clock gates. The routed hold repair now gives the 2,534 registers behind a top clock gate
6 ps more hold uncertainty in both modes (commit d42905b), and engine_1100 then signed off
hold at +2.8 ps with setup unchanged at +26.4 ps.

Attempt 3: the slice's port budgets
-----------------------------------

On release 1.3's layout the check, in its final form (attempt 4) and on sign-off's
extraction, finds both of release 1.3's slice budgets short:

.. code-block:: text

   port budgets: header -max 450 ps in slice_func.sdc, 455.8 ps needed at slice[0].u_lookup_slice/hdr_data[23]: SHORT by 5.8 ps
   port budgets: result -max 550 ps in slice_func.sdc, 565.7 ps needed at slice[1].u_lookup_slice/res_desc[42]: SHORT by 15.7 ps
   port budgets: header -min 0 ps in slice_func.sdc, at most 1.1 ps allowed at slice[7].u_lookup_slice/hdr_data[124]: covered
   port budgets: result -min 0 ps in slice_func.sdc, at most 1.4 ps allowed at slice[4].u_lookup_slice/res_desc[1]: covered

The slice's budgets were still the engine's plus 5% of the period (450 ps for headers,
550 ps for results). ``make check-port-budgets`` derives on the flat layout what each slice
copy needs (doc/plan.rst, Port budgets). On attempt 2's layout the header needed 484.8 ps,
because the top's hold repair had padded ``slice[5]``'s ``hdr_data[28]`` to a 46 ps top delay.
That is hold padding on the port's stem at the top, which the long paths share. The slice
then took a negative header minimum, so that it pads its own short header paths, and a
header maximum of 480 ps. The check's spread was also cut to the part of the top's tree that
the slice's clock does not share with the engine's reference register, since timing gives the
shared part back.

Each setting was built through the engine and checked on its own layout.

.. list-table:: Budget settings and their layouts (make check-port-budgets, sign-off slack)
   :header-rows: 1

   * - Slice SDC (header max, header min, result max)
     - Header max needed
     - Result max needed
     - Header min allowed
     - Result
   * - 480, -5, 550 ps
     - 454.8 ps
     - 548.8 ps
     - -6.6 ps
     - header min short by 1.6 ps
   * - 480, -12, 565 ps
     - 448.6 ps
     - 564.6 ps
     - -13.6 ps
     - header min short by 1.6 ps, engine_1100 hold -1.1 ps at
       ``slice[2].u_lookup_slice/hdr_data[123]``
   * - 480, -20, 580 ps
     - 456.3 ps
     - 547.5 ps
     - -10.7 ps
     - covered, engine_1100 hold -0.66 ps at ``slice[2].u_lookup_slice/scan_in[1]``
   * - 480, -20, 580 ps, scan inputs -20 ps
     - 465.1 ps
     - 539.5 ps
     - -2.2 ps
     - covered, slice_1100 +15.3 / +3.1 ps, engine_1100 +31.1 / +3.9 ps

The check and the engine's sign-off agreed on each layout. Where the check found the header
minimum short, the engine's hold failed on a header pin of the same slice by about as much.
The needs moved by up to 25 ps from one layout to the next, because the slice's own tree and
the top's repairs change with each build and move the offset between the two levels' means.
The slice's settings therefore leave that much in hand. The scan inputs reach the slice from
the engine's ports through buffers alone, like the headers, and failed the same way, so they
take the same minimum in both modes (commit ccc67a8).

One of these netlists put a logic cell inside the 1 um halo at the zoning bank's west edge,
more than 18 um from every free cell, and the slice's spare cover stopped. Such a cell is now
a candidate site itself (commit 6db3b2a), and the slice has 24 clusters of 364 spare cells.

Attempt 4: the review of the budgets
------------------------------------

A review of the new sections against the requirements (doc/design_review.rst, W1 to W9)
found four faults that the closure had not shown. The result budgets left out the same
spread as the headers', which the slice's result registers launch through (18.2 ps at SS on
``slice[0]``). The 1.1 GHz configurations would have run the power workload at the design
files' 1.0 ns clock, which sign-off's power check refuses. Sign-off's own port entries for the
slice still held 450 and 550 ps. The budget check and flat timing read the flow's extraction
rather than sign-off's. The check now counts the spread in both result figures, the slice
takes a result minimum of -20 ps, sign-off's port entries ask for the derived budgets, the
1.1 GHz configurations run the workload at 909 ps, and flat timing and the budget check read
the netlists and parasitics that sign-off extracted (commits 8818a18 to 159f0d2).

.. list-table:: The last closure layout, after the review's fixes
   :header-rows: 1

   * - Figure
     - Value
   * - header maximum needed, with the spread
     - 465.6 ps (480 ps given)
   * - result maximum needed, with the spread
     - 562.9 ps (580 ps given)
   * - header and result minimum allowed at FF
     - -5.1 and 3.0 ps (-20 ps given)
   * - slice_1100 setup and hold
     - +29.6 and +5.5 ps
   * - engine_1100 setup and hold
     - +40.6 and +4.7 ps
   * - slice_1100 power at TT, workload at 0.91 ns
     - 56.6 mW (a layout before the result minimum)

Attempt 5: the own checks of the first clean build
--------------------------------------------------

The first clean ``make signoff`` (commit 159f0d2) gave SIGNOFF PASS on all eight
configurations, but four own checks failed and the target ended with exit status 2:

.. code-block:: text

   clock pins: func_SS: mean 186.4 ps, spread 5.4 ps
   FAIL utilization 58.5% outside the SRAMs (1991 um2 of cells over 3405 um2), target 54 to 58%
   FAIL 1 spare cells off their master (spare_grid09_flop_0 (SDFHx2_ASAP7_75t_L))
   flat timing: passed a bad input

- The slice had 293 more hold cells than release 1.3 (1,563 against 1,270), most of them
  HB3 on header inputs for the -20 ps minimum, and the repairs at 909 ps had sized up
  cells on paths that end with slack. The header minimum went to -12 ps, twice the -5.1 ps
  that the layout needed (58.1%), and the slice's global-route repair now gives the third of
  the paths with the most slack back to area before hold is padded (57.7%).
- A repair had sized a spare flop up. Spare flops are left free for the tree builder, which
  stops on a dont-touch flop, and are now marked dont-touch right after the tree.
- The annotation check's bad input removed the parasitics of ``scan_en``, the first net
  that joins two cells in sign-off's extraction, whose driver is the port. It now removes the
  first such net without a port.
- The slice clock pins lay 5.4 ps apart against the 5 ps aim. The west half of the trunk
  arrived 3.4 ps later at its pair buffers than the east half, and the west pair nets took
  3 ps longer to their slices. The slice's clock pin load had also grown from 5.4 to 8.7 fF,
  because the tree builder put its root buffer 46 um from the pin. A buffer beside the pin
  cut that load to 1.6 fF, but the spread rose to 5.9 ps and the engine's hold fell to
  +1.3 ps, so that change was taken back. With the other fixes the next layout's pins lay
  3.6 ps apart at SS and 3.2 ps at FF. The trunk's balance thus moves by a few ps from one
  build's routes to the next, and it is not held by design (README, What is open).

Port registers and the top's mean
---------------------------------

The engine's clock flow lifts only the leaves of port registers that arrive more than 20 ps
before the top's mean, as in release 1.3. On the release layout its farthest port register
lies 16.1 ps from the mean at SS against the 45.45 ps window, after two delay buffers on
leaves 37.5 and 26.6 ps early, so no other east leaf was lifted and the top's mean did not move
against the header inputs. Over all levels the farthest register lies 34.2 ps from the common
mean at SS (``make check-clock-skew``).

Release 1.4 against release 1.3
-------------------------------

Unless a line says otherwise, release 1.4's figures come from the clean ``make signoff
SIGNOFF_FLAGS=--record`` of commit 82f8980 (runs/signoff-release.rst), and release 1.3's from
the same run of commit ee2ae56.

.. list-table:: Release 1.4 at both grades against release 1.3 at 1.0 GHz
   :header-rows: 1

   * - Figure
     - Release 1.3, 1.0 GHz
     - Release 1.4, 1.0 GHz
     - Release 1.4, 1.1 GHz
   * - slice setup / hold (sign-off)
     - +76.3 / +5.1 ps
     - +111.7 / +4.7 ps
     - +20.7 / +4.7 ps
   * - engine setup / hold (sign-off)
     - +67.5 / +1.8 ps
     - +124.1 / +6.1 ps
     - +33.1 / +6.1 ps
   * - ECO slice and engine setup (sign-off)
     - +73.9 / +67.4 ps
     - +114.6 / +124.3 ps
     - +23.6 / +33.3 ps
   * - flat setup at SS / hold at FF / shift hold at FF
     - +80.8 / +4.4 / +5.7 ps
     - +144.4 / +4.5 / +4.5 ps
     - +53.4 / +4.5 / +4.5 ps
   * - skew over every level, SS / FF
     - 69.3 / 48.0 ps
     - 56.4 / 49.7 ps
     - the same, against a 45.45 ps window
   * - farthest port register, slice / engine (sign-off)
     - -
     - 11.4 / 16.1 ps
     - the same
   * - slice clock pins, SS / FF
     - 1.2 / 1.1 ps
     - 3.6 / 3.2 ps
     - the same
   * - static IR, slice / engine, worse rail
     - 0.29 / 2.02%
     - 0.29 / 2.02%
     - 0.32 / 2.22%
   * - power at TT, slice / engine
     - 51.5 / 414.4 mW
     - 51.5 / 414.5 mW
     - 56.5 / 455.1 mW
   * - SLVT share, slice / engine final
     - 0.6 / 1.7%
     - 1.5 / 1.2%
     - the same cells
   * - slice utilization outside the SRAMs
     - 57.3%
     - 57.7%
     - the same
   * - placed cells, slice / engine
     - 10,811 / 16,278
     - 11,136 / 17,045
     - the same
   * - hold cells in the slice
     - 1,270
     - 1,971, most of them HB1
     - the same
   * - slice header budget, max / min
     - 450 / 0 ps (455.8 / 1.1 ps needed)
     - 480 / -12 ps (460.8 / -1.7 ps needed)
     - the same
   * - slice result budget, max / min
     - 550 / 0 ps (565.7 / 1.4 ps needed)
     - 580 / -20 ps (568.8 / 1.6 ps needed)
     - the same
   * - ECO through the used spares, setup / hold
     - +404.2 / +16.5 ps at 1,000 ps
     - +323.2 / +21.9 ps at 909 ps
     - the same
   * - ECO cells added, moved, removed / nets rerouted (slice)
     - 0, 0, 0 / 50
     - 0, 0, 0 / 50
     - the same

Setup at 1.0 GHz rose by 35 to 57 ps at each level, since the layout is closed at 909 ps.
The engine's hold rose from +1.8 to +6.1 ps with the wider margin behind its clock gates.
The slice carries more, smaller hold cells, because its short header paths are now padded
inside it and the area recovery gave some cells back smaller. The SLVT share in the slice
rose from 0.6 to 1.5%, far under the 25% allowed. The release 1.3 budget needs are the check
run on release 1.3's layout (Attempt 3).

What was not done
-----------------

- The aligner's long header paths were not sped up by sizing or SLVT. With the flow at
  909 ps they met the faster grade, so no such change was needed.
- No partial clock advance of the header capture registers was made, for the same reason.
- The budget check derives no figure for the scan inputs and ``scan_out``. Their paths
  across the levels are judged by flat timing and the engine's sign-off alone.
- The attempt 3 table's figures come from the check as it stood then, on the flow's
  extraction and without the result's spread.
