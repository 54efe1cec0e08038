Integration notes
=================

The forwarding engine is delivered as one hard block, ``forwarding_engine``,
with SLICES lookup slices inside it. You place one engine for each ingress
pipeline. It needs one clock, two synchronous resets, one supply pair fed from
the chip grid, a header and result port for each slice, and an AXI4-Lite
master on its control port. The ports and registers are specified in
doc/interface.rst and the design in doc/plan.rst.

Two revisions are delivered with the same outline, pins and timing budgets.
The base revision applies the zoning table to all frames. The ECO revision
also forwards each frame that hits in the forwarding table with a D_ID in
FFFFF0 to FFFFFF, whatever the zoning table holds. The ECO revision differs
from the base revision in metal and via layers only, so wafers can be started
as one design and finished as either (`Revisions`_). You choose one by the
views you take.

The engine is sold in two speed grades of the same silicon, with a core clock
of 1.0 GHz or 1.1 GHz. Each revision has one layout, closed at the faster
grade's 909 ps, and sign-off times that layout at both grades. The views you
take serve a grade only where its configurations below signed off. The
README's status gives the verdict of each, with the release that ran them,
and ``signoff/pending`` lists any configuration that did not pass with its
best figure. The setup and hold slack of each level at each grade are in
runs/signoff-release.rst.

.. list-table:: Sign-off configurations by grade
   :header-rows: 1

   * - Grade
     - ``CORE_PERIOD_PS``
     - Slice
     - Engine
   * - 1.0 GHz
     - 1000
     - ``slice``, ``slice_eco``
     - ``engine``, ``engine_eco``
   * - 1.1 GHz
     - 909
     - ``slice_1100``, ``slice_eco_1100``
     - ``engine_1100``, ``engine_eco_1100``

Clocks
------

``clk`` enters at the centre of the north edge. In functional mode it carries
the core clock of the grade, 1,000 ps (1.0 GHz) or 909 ps (1.1 GHz). The
engine makes its control clock itself at half that rate, 2,000 ps (500 MHz)
or 1,818 ps (550 MHz), with a clock gate on ``clk``, so you provide no second
clock. The AXI4-Lite ports and ``irq`` are timed on that control clock, whose
rising edges are every other rising edge of ``clk``. The output
``ctrl_phase`` is high in each cycle of ``clk`` that ends at a control-clock
edge. Your AXI master must change its outputs just after those edges and
sample the engine's outputs at them. It can do that with a clock of half the core rate (550 MHz at 1.1 GHz) kept in
phase with ``ctrl_phase``, or on ``clk`` with ``ctrl_phase`` as its enable.

In scan shift mode ``clk`` carries the 100 MHz shift clock at both grades,
and ``scan_en`` high opens all clock gates, the control clock gate too, and
all flops shift on each edge.

The port budgets below are absolute times and the same at both grades. They
count from the engine's mean clock arrival, the mean arrival of the clock at
the top's registers, and not from the ``clk`` pin. At 1.1 GHz the ingress
parser must therefore still deliver each header within 400 ps of that
arrival, which leaves the engine 509 ps of the 909 ps period. The queue
manager's path from the result pins, setup included, must still fit in
500 ps, and the AXI master keeps its 1.0 ns on the 550 MHz control clock. On
the hold side every minimum delay is 0 at both grades: your inputs must hold
their value until the engine's mean clock arrival, and the engine's outputs
hold theirs until that arrival, which must cover your receivers' hold.

.. list-table:: Port timing budgets
   :header-rows: 1
   :widths: 30 12 34 24

   * - Ports
     - Clock
     - Budget outside the engine, minimum 0
     - Left to the engine at 1.0 / 1.1 GHz
   * - ``hdr_*``
     - core
     - input delay 400 ps (the ingress parser is adjacent)
     - 600 / 509 ps
   * - ``res_*``
     - core
     - output delay 500 ps, 10 fF load (the queue manager is across the
       pipeline)
     - 500 / 409 ps
   * - ``axi_*``, ``irq``
     - control
     - input and output delay 1.0 ns
     - 1,000 / 818 ps
   * - ``ctrl_phase``, ``rst_n``, ``ctrl_rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - core
     - input and output delay 500 ps
     - 500 / 409 ps
   * - all ports in shift mode
     - shift
     - input and output delay 4.0 ns
     - 6.0 / 6.0 ns

Each input is modelled as driven by ``BUFx4_ASAP7_75t_R`` and each output
other than the results as loaded with 5 fF. The corners, derates and clock
uncertainties are given in doc/plan.rst.

Resets
------

``rst_n`` resets the core domain and ``ctrl_rst_n`` the control domain. Both
are active low and sampled on rising edges of ``clk``, so you must
synchronize them to ``clk`` before the engine. Neither reaches a flop
asynchronously. You can assert either alone, for example ``ctrl_rst_n`` alone
to recover the control port without losing the tables. A core reset loses the
tables. After it, software must run a clear-all and reload them, and all
lookups miss until the clear-all is done.

``rst_n`` must stay low for at least 5 cycles of ``clk`` and ``ctrl_rst_n``
for at least 2. Both reach the logic through a pipeline of depth 4, so
headers are taken from the fifth cycle after ``rst_n`` rises, and AXI
handshakes from the first control edge from the fifth cycle after
``ctrl_rst_n`` rises. What each reset clears is specified in
doc/interface.rst.

In silicon the control clock divider starts from either value and divides
from the first cycle. In a four-state simulation of the chip it stays unknown
until ``ctrl_rst_n`` has been seen high and then low, so hold ``ctrl_rst_n``
high for two cycles of ``clk`` before the power-on reset.

Power
-----

The engine has one supply pair. The chip grid must feed each rail under
16 um pads on a 50 um square grid, on the engine's M9 straps. In engine die
coordinates the VDD pads are centred at (25 + 50 i, 15 + 50 j) and the VSS
pads at (50 + 50 i, 40 + 50 j) um, for every pad that lies inside the die
(57 VDD and 36 VSS pads). The engine's M9 straps stand in bundles of four
under each column of pads of their net, and its IR analysis feeds each pad at
20 points on those straps. Of the 3% static drop allowed on each rail below
the feed points, 2.5% is taken by the engine's own grid (M7 to M9) down to the
slices' pins and 0.5% by the slices, at both grades. Drop above the feed
points belongs to the chip.

The engine uses M8 and M9 for power only and routes signals on M1 to M7, so
no chip signal can cross it on those layers. At TT on the workload activity,
the release build's sign-off power check (runs/signoff-release.rst) gives
each slice 51.5 mW at 1.0 GHz and
56.5 mW at 1.1 GHz, and the whole engine
414.5 mW and 455.1 mW. These figures
rest on the abstract SRAM power and are estimates.

Pins
----

.. list-table:: Pin sides of the engine
   :header-rows: 1

   * - Edge
     - Pins
   * - south
     - ``hdr_valid``, ``hdr_start``, ``hdr_port`` and ``hdr_data`` of each
       slice below that slice, in slice order from the west, with the
       slice's ``scan_in`` bits beside them
   * - north
     - ``res_valid`` and ``res_desc`` of each slice above that slice, with
       the slice's ``scan_out`` bits beside them, and ``clk`` at the centre
   * - east
     - AXI4-Lite, ``irq``, ``ctrl_phase``, ``rst_n``, ``ctrl_rst_n``,
       ``scan_en``, and the top's own ``scan_in`` and ``scan_out`` bits
   * - west
     - none

Header and result ports are wide (264 and 49 pins a slice), so place the
ingress parser south of the engine and run the result buses north to the
queue manager.

Test
----

Scan is full, with 45 chains of at most 600 flops. Each slice has five
chains of 572 or 573 flops and the top five of 547 to 549 flops, spare flops
included. The spare flops shift like any other flop and hold their data input
tied low in functional mode. Each chain
lies inside one slice or the top, and runs from one ``scan_in`` bit to the
``scan_out`` bit of the same index. The scan flops have an inverting output
only, so the data is inverted between consecutive flops of a chain, and a
chain of an odd number of flops inverts from end to end. The chains shift at
100 MHz with ``scan_en`` high. Only the functional and shift modes are
timed.

Hand-off views
--------------

You place the engine, and you take its views from one revision. The slice views
come with it because the engine holds eight copies of ``lookup_slice``. The
engine's netlist instantiates the slice, so a gate-level simulation also needs
the slice's netlist of the same revision, and a flat timing run reads the
slice's SPEF under each slice instance. The engine's GDS already contains the
slice's GDS.

``make handoff`` builds the views of both levels and both revisions from a
clean checkout and copies them into ``build/handoff/LEVEL/REVISION/``, where
LEVEL is ``slice`` or ``engine`` and REVISION is ``base`` or ``eco``.
``make handoff-base`` and ``make handoff-eco`` build one revision. A file has
the same name in both revisions, so take the whole folder of the revision you
choose. Each folder holds ``views.sha256``, the checksums of its files. The
run records in runs/ give the figures that each build reached. CORNER below
stands for ``SS``, ``TT`` and ``FF``.

.. list-table:: Slice views in build/handoff/slice/REVISION
   :header-rows: 1
   :widths: 14 26 30 30

   * - View
     - File
     - Base revision, copied from
     - ECO revision, copied from
   * - Layout
     - ``lookup_slice.gds``
     - ``build/slice/final/lookup_slice.gds``
     - ``build/slice_eco/final/lookup_slice.gds``
   * - Abstract
     - ``lookup_slice.lef``
     - ``build/slice/final/lookup_slice.lef``
     - ``build/slice_eco/final/lookup_slice.lef``
   * - Timing, one file a corner
     - ``lookup_slice_CORNER.lib``
     - ``build/slice/final/lookup_slice_CORNER.lib``
     - ``build/slice_eco/final/lookup_slice_CORNER.lib``
   * - Netlist
     - ``lookup_slice.v``
     - ``build/slice/final/lookup_slice.v``
     - ``build/slice_eco/final/lookup_slice.v``
   * - Parasitics, one file a corner
     - ``lookup_slice_CORNER.spef``
     - ``build/slice/final/lookup_slice_CORNER.spef``
     - ``build/slice_eco/final/lookup_slice_CORNER.spef``
   * - Functional mode constraints
     - ``lookup_slice_func.sdc``
     - ``constraints/slice_func.sdc``, then ``constraints/port_drivers.sdc``
     - as the base revision
   * - Scan shift mode constraints
     - ``lookup_slice_shift.sdc``
     - ``constraints/slice_shift.sdc``, then ``constraints/port_drivers.sdc``
     - as the base revision
   * - Port budgets, which both SDCs read from beside themselves
     - ``slice_budgets.toml``, ``slice_budgets.tcl``
     - ``constraints/slice_budgets.toml`` and ``.tcl``
     - as the base revision

.. list-table:: Engine views in build/handoff/engine/REVISION
   :header-rows: 1
   :widths: 14 26 30 30

   * - View
     - File
     - Base revision, copied from
     - ECO revision, copied from
   * - Layout
     - ``forwarding_engine.gds``
     - ``build/engine/pnr/forwarding_engine.gds``
     - ``build/engine_eco/forwarding_engine.gds``
   * - Abstract
     - ``forwarding_engine.lef``
     - ``build/engine/views/forwarding_engine.lef``
     - as the base revision
   * - Timing, one file a corner
     - ``forwarding_engine_CORNER.lib``
     - ``build/engine/views/forwarding_engine_CORNER.lib``
     - ``build/engine_eco/views/forwarding_engine_CORNER.lib``
   * - Netlist
     - ``forwarding_engine.v``
     - ``build/engine/pnr/6_1_fill.v``
     - ``build/engine_eco/6_1_fill.v``
   * - Parasitics, one file a corner
     - ``forwarding_engine_CORNER.spef``
     - ``build/engine/views/forwarding_engine_CORNER.spef``
     - ``build/engine_eco/views/forwarding_engine_CORNER.spef``
   * - Functional mode constraints
     - ``forwarding_engine_func.sdc``
     - ``constraints/engine_func.sdc``, then ``constraints/port_drivers.sdc``
     - as the base revision
   * - Scan shift mode constraints
     - ``forwarding_engine_shift.sdc``
     - ``constraints/engine_shift.sdc``, then ``constraints/port_drivers.sdc``
     - as the base revision

The ECO revision's engine is the base engine's filled layout with the ECO
slice inside and the two revision nets moved, so the engine's abstract is that
of the base revision and its other views are its own.

The timing views cover the functional mode. Each corner is written in a
router session of its own, because with several corners loaded the fast
view takes the slow corner's clock-to-output. They are timed from the
functional constraints without ``constraints/port_drivers.sdc``, because a
timing model counts the clock port's driving cell into every arc, so you
model your own drivers. The arcs count from the ``clk`` port and include the
clock insertion delay inside the block, which the ``clk`` pin gives in its
``min_clock_tree_path`` and ``max_clock_tree_path`` tables. The engine's view
of a corner times each slice by the slice's view of the same corner and
revision, on the engine's parasitics of that corner. Cell area in the timing
views is the area of the cells, not of the die. The die is given by the
abstract (940.626 um by 131.220 um for the engine).

The constraints are the files that sign-off reads, joined in its order. They
source the sign-off helper ``/opt/signoff/sdc.tcl``, which sets the port
budgets against the mean clock arrival of the block's registers. The
functional constraints read the core period in ps from the environment
variable ``CORE_PERIOD_PS`` and stop when it is not set, so set it to 1000 or
909 for the grade that you time.

The platform has one set of extraction rules, so the three parasitics files
of a level hold the same values to rounding, and the corners differ in the
cells' timing only. The SRAMs are abstract models with no layout, so both GDS
files hold them as empty cells, checked at their LEF pins.

The views hold no power data. Every power and IR drop figure of either level
rests on the SRAMs' abstract power and is an estimate. So is the timing of
every path through an SRAM at SS and FF, which rests on the SRAMs' typical
view alone (see below).

Revisions
---------

Software tells the revisions apart by reading ``INFO`` [31:16] after the
power-on reset: 0x0001 is the base revision and 0x0002 the ECO revision
(doc/interface.rst). Release 1.2 and earlier read 0x0001 in both. Each bit of
the field is driven by one of a pair of tie cells, so the value is part of the
metal.

Both revisions are built on one set of front-end masks. The base revision
carries spare cells in every slice and at the top (doc/plan.rst), and the ECO
revision connects some of them by metal alone. You can start every wafer as
the base design, hold it before the first metal, and finish it as either
revision with the metal and via masks of that revision. The masks that differ
are found by comparing the two engine GDS files layer by layer
(``make mask-changes``, which fails when a front-end layer differs). The
``make signoff`` of release 1.3 (commit ee2ae56) gave the following list.

.. list-table:: GDS layers whose shapes differ between the base and ECO engine
   :header-rows: 1

   * - Layer
     - GDS layer/datatype
   * - M2, M3, M4, M5, M6
     - 20/0, 30/0, 40/0, 50/0, 60/0
   * - V1, V2, V3, V4, V5
     - 21/0, 25/0, 35/0, 45/0, 55/0

Every other layer is the same in both files, M1, V6 and above included, and
no front-end layer (active, gate, fin, well, implant, threshold voltage,
local interconnect or V0) differs. The ECO's new wires run on M2 to M4 with
their vias, and it changes M5, M6, V4 and V5 where its branches join nets that
run there and where it routes the tie nets of the used spare clusters again.

What is estimated
-----------------

The SRAMs are abstract models, so some figures are estimates:

* SRAM power is modelled at 6.0 mW for each 256x128 SRAM and 1.5 mW for the
  64x28 at 1.0 GHz, and 6.6 mW and 1.65 mW at 1.1 GHz, accessed in each
  cycle, so the engine's power and all IR figures are estimates.
* The SRAMs have a typical timing view only. Timing through them at the SS and
  FF corners uses the typical view with twice the cells' OCV derate.
