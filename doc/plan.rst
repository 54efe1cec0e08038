Forwarding engine specification
===============================

garnierite-fwd is the FCoE forwarding and zoning engine of one ingress
pipeline of a converged storage switch. It takes a frame header on each of
its header ports and returns, 11 cycles later, a 48-bit result descriptor
that tells the queue manager whether to forward the frame, to which port and
queue, or why not. The engine (module ``forwarding_engine``) contains SLICES
identical lookup slices (module ``lookup_slice``), hardened once and placed
SLICES times in one row, and shared top logic that holds the AXI4-Lite
control port, the table-write broadcaster and the event counters. It is built
in ASAP7 and sold in two speed grades of the same silicon, with a core clock
of 1.0 GHz or 1.1 GHz (`Speed grades`_). SLICES is 8, the value that the
first synthesis gave by the rule in `Number of slices`_.

Each slice accepts one header in two cycles and does not stall. The
engine therefore carries 0.5 x SLICES headers a cycle, which with eight
slices is 4.0 G headers/s at 1.0 GHz and 4.4 G headers/s at 1.1 GHz. Each
slice keeps a copy of all the tables. Software writes the tables through the
AXI4-Lite port, and the broadcaster applies each command to all copies in the
SRAM cycles that lookups leave idle, so updates do not slow lookups.

You will find the ports, registers, table formats and outcomes in
doc/interface.rst. This document explains the design and derives its sizes
and margins.

Lookup slice
------------

Function
~~~~~~~~

A header arrives as two 256-bit beats, beat 0 with ``hdr_start`` high and
beat 1 in a later cycle, which together hold the first 64 bytes of the frame.
The header aligner finds the FC frame header behind zero, one or two VLAN
tags (802.1ad outer, 802.1Q inner), the FCoE header and an optional
virtual-fabric tagging (VFT) header. The FC header then starts at byte 28,
32, 36, 40 or 44. Even in the longest case the last field used (OX_ID) ends
at byte 61, and a header needs no third beat. Each field keeps its 4-byte
alignment in all five cases. A field is therefore a five-way select of beat
bytes, and fields cross the beat boundary only as whole words.

Each lookup runs in a virtual fabric, named by a 7-bit fabric index. A frame
with a VFT header takes its fabric from the VF_ID directly. Any other frame
takes it from the VLAN-to-fabric map, indexed by the VLAN ID of its innermost
tag, which also gives the fabric's zoning key type. VF_IDs and VLAN IDs never
share a map entry, because the VFT path bypasses the map. Fabric 0 is
reserved for unmapped VLANs and always misses. A VLAN that software has not
mapped cannot reach the entries of any fabric. A VF_ID of 128 or more has no
fabric index and misses as well.

The forwarding table is looked up on fabric and D_ID and gives an egress
port or a trunk group, with an optional queue. The zoning table is looked up
on fabric, S_ID and D_ID, or on fabric and the two MAC addresses when the
fabric's key type says so, and gives permit or deny. A zoning miss denies. A
trunked entry takes one of up to four member ports from the trunk table, by
a hash of S_ID, D_ID and OX_ID, so all frames of one exchange leave by one
port. The queue is the entry's own when it sets the override, else the
priority of the outer tag.

.. list-table:: Tables of one slice
   :header-rows: 1

   * - Table
     - Storage
     - Capacity
     - Key
     - Result
   * - map
     - one 256x128 SRAM, 16 entries a row
     - 4,096 entries of 8 bits
     - VLAN ID
     - fabric index, zoning key type
   * - forwarding
     - two 256x128 SRAM banks with two 64-bit entries a row, and a stash of
       four entries in flops
     - 1,024 + 4 entries
     - fabric, D_ID
     - egress port or trunk group, queue
   * - zoning
     - two 256x128 SRAM banks with one 128-bit entry a row, and a stash of
       four entries in flops
     - 512 + 4 entries
     - fabric, key type, 96-bit key
     - permit
   * - trunk
     - one 64x28 SRAM
     - 64 groups
     - trunk group
     - one to four member ports

Each bank is indexed by its own 8-bit CRC of the key, with a different
polynomial for each bank, so a key has one candidate row in each bank, which
gives it four slots in forwarding and two in zoning. Software puts a key
whose slots are all taken into the stash. A key can match more than once
while software moves an entry, because the new place is written before the
old one is cleared. The first
match in a fixed order then wins, and matches are never combined.

Table load
~~~~~~~~~~

An insert fails only when the key's bank slots and the stash are all full.
Each table is therefore rated for the number of entries that you can keep in
it while entries come and go, provided that software places and moves entries
by the rules that go with the rating. The rating rests on the blocking
analysis of "The Hashnet Interconnection Scheme", Section 2, and on the
model's table-load Monte Carlo, which runs the real CRCs on random and on
consecutive IDs. The bank polynomials were chosen from that run. The rated
loads, the placement rules and the run are in doc/table_load.rst, and the
polynomials in doc/interface.rst.

Pipeline
~~~~~~~~

Edges are numbered from e0, the edge that samples beat 1. The map, bank and
trunk reads depend on one another, because the map gives the fabric that
both bank addresses hash, and the forwarding entry gives the trunk row. Each
read therefore has its own stage, and each SRAM's read data goes straight into
a flop beside the macro. The bucket compares, the stash merge and the zone
decision sit in the channel between the two banks of their table.

.. list-table:: Slice pipeline
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Registered at this edge
   * - e-1
     - beat 0, with its tag count and ethertype decoded early
   * - e0
     - beat 1
   * - e1
     - extracted fields, map address, the trunk hash, and the parts of the
       bank hashes that do not depend on the fabric (the CRC is linear, so
       the fabric's part is added at e4)
   * - e2
     - map read (the SRAM samples its address)
   * - e3
     - map data
   * - e4
     - fabric and key type, forwarding and zoning keys, bank addresses
   * - e5
     - bank reads, and the stash compares together with the matched stash
       payloads
   * - e6
     - bank data
   * - e7
     - bucket compares merged with the stash, hit select, zone decision,
       trunk address
   * - e8
     - trunk read
   * - e9
     - trunk data
   * - e10
     - member select, descriptor into the output register

Beat 1 is in cycle 0, which ends at e0. The descriptor is registered at e10
and is on ``res_desc`` in cycle 11, one cycle inside the specification's
limit of 12 cycles. The engine passes headers and results through buffers
only, and its latency is also 11.

A lookup reads each SRAM once, at e2, e5 or e8. Two headers that both reach
the lookup have their beat 1 at least two cycles apart, and each SRAM is read
at most once in two cycles. A table command therefore waits at most one cycle
for an idle edge of its SRAM, and never holds up a lookup. Results for
malformed headers read no SRAM.

Pipeline registers are clock-gated by their stage's valid. Each clock gate
is also open while reset is asserted, so that the synchronous reset reaches
the registers behind it.

Table commands
~~~~~~~~~~~~~~

Each slice takes write-row, read-row and clear-row commands on its update
port. A clear-row clears the row in all tables of the slice at once. The
stash entries are written and read as rows 0 to 3 of two extra table codes.
The SRAMs write whole rows, so software writes whole buckets. A command
lands in each SRAM it concerns one or two cycles after it arrives. A read
that arrives in cycle c answers on the read-back port in cycle c + 3 or
c + 4, because the row read is registered before the port.

A core reset cuts commands in flight, so after it the copies of the tables in
the slices may differ, and the stash has been cleared while the banks kept
their rows. A core reset is therefore treated as the loss of all table state.
Each slice answers lookup miss with the code ``NOT_READY`` until a complete
clear-all has run in it, and a status bit tells software to reload.

Number of slices
~~~~~~~~~~~~~~~~

SLICES is the value from 6 to 8 whose engine total, SLICES times the slice
cell count plus the top cell count, comes nearest 212,000 cells. The counts
are taken from the first synthesis with all registers kept, and no unit is
padded or cut to move the total.

The first synthesis gave 7,772 cells a slice and 9,524 at the top
(runs/synthesis-1.rst), about a third of the 25,000 cells planned for a
slice. The totals are 56,156, 63,928 and 71,700 cells for six, seven and
eight slices, so the rule gives 8. The engine is about 72,000 cells, not the
212,000 that the specification expected. Nothing was added to make up the
difference. Each slice carries 0.5 header a cycle at both speed grades.

Forwarding engine
-----------------

The top logic has two clock domains. On the control clock (half the core
clock, 500 MHz or 550 MHz by grade) it holds the AXI4-Lite slave, its
registers and the interrupt. On the core clock it
holds the broadcaster, the read-back chain, the event pipelines with the
hit, miss, zone-deny and parse-error counters of each slice (32 bits each),
and the reset pipelines. Commands cross from the control domain to the core
domain by a handshake that neither loses, repeats nor invents a command when
either domain is reset alone. Both domains run from one clock tree, and each
crossing between them is synchronous and timed.

The broadcaster runs one command at a time, sends commands to the slices at
most once in two cycles, and expands a clear-all into 256 clear-row commands.
Each slice lands a command within a fixed time. No command overtakes
another, and the broadcaster knows when the last slice has applied it. A
read returns one row of one slice. The replies share one 128-bit chain along
the north strip, into which each slice's reply is merged in turn.

Each reset input is registered and sent to the slices and to the top's own
logic through pipelines of one depth, and all parts leave reset in the same
cycle. The depth, each reset's effect and its minimum length are specified in
doc/interface.rst.

Speed grades
------------

The part is binned into two speed grades, 1.0 GHz and 1.1 GHz, which are the
same silicon. Each revision (base and ECO) therefore has one RTL, one netlist
and one layout for both grades, and the RTL stays frozen. The flow closes the
layout at the faster grade's core period of 909 ps, for which the build sets
``CORE_PERIOD_PS`` to 909 in synthesis, placement, clock tree, routing and the
ECO. Sign-off then times that one layout at both grades.

.. list-table:: Figures that depend on the grade
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.1 GHz
   * - ``CORE_PERIOD_PS``, the core clock period in ps
     - 1000
     - 909
   * - sign-off configurations
     - ``slice``, ``engine``, ``slice_eco``, ``engine_eco``
     - ``slice_1100``, ``engine_1100``, ``slice_eco_1100``,
       ``engine_eco_1100``
   * - limits
     - signoff/slice.limits.toml, signoff/engine.limits.toml
     - signoff/slice_1100.limits.toml, signoff/engine_1100.limits.toml
   * - engine throughput
     - 4.0 G headers/s
     - 4.4 G headers/s
   * - skew and port register window, 5% of the period
     - 50 ps
     - 45.45 ps
   * - SRAM power, 256x128 and 64x28
     - 6.0 mW and 1.5 mW
     - 6.6 mW and 1.65 mW

The clock periods are given in `Clocking`_. Every other target is the same at
both grades, so the faster grade must meet it as well: the corners, derates
and uncertainties, the SLVT share, the outlines and utilization, the routing
layers, the static IR shares of the slice (0.5%) and the engine (2.5%), and
throughput and latency in cycles. The port budgets are absolute times and
are also the same at both grades (`Port budgets`_).

Each mode has one SDC for both grades. The functional SDCs read the core
period in ps from the environment variable ``CORE_PERIOD_PS`` and stop with
an error when it is not set. Each sign-off configuration sets it as a mode
variable, and each engine configuration reads the slice report of its own
revision and grade. The project's own timing checks run once at each grade.
``make report-grade-timing`` sorts the failing endpoints of the slice, the
engine and the flat engine by class at ``GRADE_PERIOD_PS`` (909 by default).

Closing at 909 ps
~~~~~~~~~~~~~~~~~

Release 1.3's layout, closed at 1,000 ps, failed at 909 ps in two ways
(runs/speed-grade.rst). Its only failing class of endpoints was the header
inputs, in setup at SS: sign-off read -14.7 ps in the slice and -23.5 ps at
the engine, and flat timing -10.2 ps (``make report-grade-timing``). Hold
repair at 1,000 ps had put hold cells on long header paths, such as a 64 ps
HB3 on ``hdr_data[159]``, and these took the setup slack that the shorter
period needs. Sign-off's port-register window also failed at the engine, with
``u_readback_chain.link[0].valid`` 49.3 ps before the top's mean against
45.45 ps. The faster grade is closed by these changes:

- With synthesis, placement and repair at 909 ps, hold repair keeps to the
  branches that have setup slack, so the long header paths carry no hold
  cells.
- The slice's header minimum is below zero (`Port budgets`_), so the padding
  of the short header paths is placed inside the slice, next to the capture
  registers, and the top pads none of them.
- Release 1.4's routed hold repair gave the registers behind the top's clock
  gates 6 ps more hold margin, because sign-off's extraction read their
  gated clocks later than the flow's did. Release 1.5 extracts as sign-off
  does and needs no such margin (`Hold repair`_).
- The new layout's port registers lie within the window without lifting
  more leaves (`Timing across the levels`_).

Clocking
--------

The core clock ``core_clk`` enters on port ``clk`` at the grade's rate. The
control clock ``ctrl_clk`` is the output of one clock gate (``clock_gate``
wrapper) on ``clk`` whose enable toggles in each core cycle. It runs at half the core
rate on the same tree, and the paths between the domains are timed as
synchronous paths. The gate's test enable is ``scan_en``, which lets all
registers see the shift clock in shift mode. The output ``ctrl_phase`` is a
core-clock register that is high in each core cycle that ends at a rising
edge of ``ctrl_clk``. It tells the outside AXI master which core edges are control
edges. How the divider behaves during a reset is specified with the resets in
doc/interface.rst.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period at 1.0 GHz
     - Period at 1.1 GHz
     - Mode
   * - ``core_clk``
     - port ``clk``
     - 1,000 ps
     - 909 ps
     - func
   * - ``ctrl_clk``
     - divide-by-2 generated clock at the control clock gate's output
       (engine only)
     - 2,000 ps (500 MHz)
     - 1,818 ps (550 MHz)
     - func
   * - ``scan_clk``
     - port ``clk``
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - shift

At both grades, timing is closed for setup at SS (0.63 V, 100 C) and for hold
at SS and FF, with 5% OCV derates and an uncertainty of 30 ps for setup and
10 ps for hold, in both modes.

Each level has one clock tree. The slice's clock pin is at the centre of its
north edge, and its tree is built in the slice. The SRAM clock pins are hung
on the register tree once it is built, each from a buffer of its own beside
the nearest ungated leaf buffer. The tree builder had given the SRAMs a
branch of their own, clocked about 140 ps before the registers, which made
the register tree longer and cost hold padding on every input
(runs/slice-hold.rst).

The slice's tree is built to a stated mean insertion: the registers' mean
clock arrival at FF, from the clock port through the port driver of the
constraints, is 126 ps on the routed wires as sign-off extracts them. The tree
builder lands some ps short of it, so the flow then gives the root buffer the
size, and where that is not enough adds the buffer ahead of it, that brings
the mean nearest 132 ps on the placement's wire estimate. The estimate read
the mean 4.4 to 7.9 ps over the routed wires in the builds measured, so the
clock stage fails outside 132 +- 2 ps and the routed repair stage outside
126 +- 4 ps. The slice's budgets count from this mean, so the insertion itself
moves no budget, and the top's taps are built to the mean that the slice's
views give (`Engine clock distribution`_), so an error in it does not reach
the offset between the levels. It adds its share to the derate spread of
every port path, 10% of the insertion at FF, because a port's minimum delay
takes no credit for the tree shared with the reference register.

The leaves are sized against sign-off's limit of 60 ps at every register
clock pin at TT, not the cells' own 320 ps at SS. The tree builder's leaves
(BUFx4, BUFx8 and BUFx12, up to 32 registers) reach at most 25 ps at TT, so
they keep more than half the limit in hand. A tree of BUFx4 leaves of at most
24 registers within 30 um would reach about 41 ps at TT and save about 8 um2
of clock buffers and an estimated 0.12 mW a slice, but it spread the leaves' arrivals
(19.3 ps of skew against 16.4 ps), and the slice took about 18 um2 more
hold padding across leaves and at the header inputs (runs/recovery.rst).
The builder's own leaves therefore stay.

Engine clock distribution
~~~~~~~~~~~~~~~~~~~~~~~~~

The engine's clock is a designed trunk that reaches the eight slice clock
pins over equal paths, with the top's registers hung below it on taps. The
trunk is a binary tree of four buffer stages: the root, half buffers, pair
buffers with a tap beside each, and a slice buffer over each slice clock
pin that drives that pin alone. All of them stand in the top row
of the north strip's port band (y = 129.87 um), outside the group fences,
each at the mean x of the clock pins that it serves and clear of the row's
well taps. Nets are named by their driver.

.. list-table:: Trunk stages
   :header-rows: 1

   * - Stage
     - Cells
     - x (um)
     - Output net and its loads
   * - root
     - ``clock_root``, BUFx24
     - 466.9, the array's centre, 3.4 um from the ``clk`` port
     - ``clock_trunk_root``: two 230.4 um branches to the half buffers
   * - half buffers
     - ``clock_half_0`` and ``_1``, BUFx16f
     - 236.5, 697.3
     - ``clock_trunk_half_*``: two 115.2 um branches each, to the pair buffers
   * - pair buffers
     - ``clock_pair_0`` to ``_3``, BUFx12f
     - 121.3, 351.7, 582.1, 812.5
     - ``clock_trunk_pair_*``: two 57.6 um branches each, to the slice
       buffers, and the tap
   * - slice buffers
     - ``clock_slice_0`` to ``_7``, BUFx12f
     - over each slice clock pin, 63.7 + 115.2 k
     - ``clock_trunk_slice_*``: a 21.2 um drop on M5 to the slice's clock
       pin
   * - taps
     - ``clock_tap_0`` to ``_3``, BUFx12f
     - 1.0 east of each pair buffer
     - ``clock_tap_tree_*``: the tree of the top's registers nearest to
       the tap

Every path from the root to a slice pin has the same cells, the same loads
and about 403 um of horizontal wire between the buffers' centres, so the
pins match by construction up to the routes' own differences, which the
balance on the routed wires takes up (below). Each pair net carries one
tap whether or not registers hang from it, so the pair nets load alike, and
no top register ever hangs on a trunk net. The scan shift clock and the
control clock gate use the same tree.

The trunk nets, ``clk`` included, take the rule ``clock_trunk``: each
layer's minimum width, the first entry of the kit's width table, at
0.224 um spacing on M6 and 0.216 um on M5. A first build drew the root and
half nets 0.160 um wide on M6 and 0.120 um on M5, two other entries of the
width table. Sign-off's extraction rules hold only the minimum width and
extract a wide wire at the minimum width's resistance, four to five times
the flow's, so sign-off read hold at the header inputs 16 ps worse than
the flow did and failed it (runs/engine-clock.rst). The spacing keeps at
least three M6 tracks free on each side of a trunk wire, so each segment
sees the same neighbours whatever the event and update buses beside it
carry. At minimum spacing one bus wire along one root branch would move
its four slices 33 ps at SS, and at the rule's spacing 0.5 ps (the table
below). At most three trunk wires lie side by side (the root, a half and a
pair net near x = 300 um), and each blocks seven M6 tracks, so the trunk
takes about 21 of the 333 M6 tracks over the north strip. The router takes
the trunk nets first, the runs on M5 and M6 and the drops on M4 and M5, and
they and the trunk cells are
dont-touch, so no later repair sizes or buffers them.

The tree builder then builds from the trunk down, and the taps are then
trimmed to the slices at FF. The latency target of the top's registers is the
slices' mean register arrival at FF: each slice pin's arrival plus the
slice's mean insertion at that pin's slew. The slice's view gives only its
latest clock tree path, which ends at an SRAM about 15 ps after the
registers' mean, so the slice's view stage also notes the registers' mean
behind a sharp clock edge, and the view's table adds how much later it comes
at the pin's slew. The tree builder adds no delay ahead of a shallow tree, so
each tap takes whole delay cells at its output (BUFx12f, about 9 ps each at
FF) until its registers are 6 to 16 ps short of the target at FF. The last
of them, or the tap itself where it took none, is then given the size, and a
trim cell is added where that is not enough, that lands the tap's registers
nearest the target. A tap takes no size wider than its own, which fills its
place in the row. The sizes move the arrival several ps either way and the
trim cells' delays differ in steps under 2 ps, so a tap that starts only a
few ps short still lands. The clock stage fails if a
tap's registers end more than 2 ps from the target. The target carries no
lead (``tap_route_lead`` is 0), because the placement's estimate reads the
top's trees under the taps and the slices' registers alike slower than the
routed wires (runs/recovery.rst).

The offset between the levels at each slice copy, the top's mean less that
copy's mean, is then held by design. The taps are trimmed to within 2 ps, the
trunk's pins are balanced on the routed wires (below), and the slice's own
trim cancels, since the top follows the slice through its views. The route
stage measures each copy's offset at FF on the extracted wires, each copy's
mean being its pin's arrival and the slice's mean insertion at the pin's
slew, and fails if any lies more than 5 ps from the top's mean. The trunk's
balance (below) keeps every offset within 3.5 ps where one of its choices
can, since a slice buffer moves its copy alone and a half or pair buffer the
taps below it as well. That is the
window from which the minimum budgets are derived. At SS the top's mean runs
9 to 14 ps after the slices' on the release layout, because the taps' delay
cells slow more from FF to SS than the slices' trees. The maximum budgets
measure that at SS and keep 7 ps beyond it: the copies' offsets at SS spread
over 4.9 ps on the layout that set the budgets, and the taps' 2 ps trim at FF
comes to about 3.4 ps at SS.

The trunk's nets route alike on the placement's estimate but not on the
routed wires, and sign-off's extraction reads the difference. A run that
leaves the port band picks up the load of the north strip's wires below and
above it, which differs from one track to the next by up to 4 fF a net. Every
run along the row therefore stays in the port band: the root, half and pair
nets run on M5 and M6 between buffers that all stand in the top row, and
each slice buffer stands over its slice's clock pin, so that its net is a
straight drop, held to M4 and M5. The trunk rule's spacing applies on M5 and
M6 only, and the drops run on M5 apart from their pin access
(runs/recovery.rst gives the builds that led here).

The routed wires still leave the pins a few ps apart, and the route stage
balances them. Each of the 14 half, pair and slice buffers may take the SLVT
cell of its footprint, which has the same pins, so no net is routed again.
SLVT moves a pin about 2 ps at FF and 4 to 10 ps at SS, and only earlier, so
it mends a difference that the wires make at one corner better than one they
make alike at both. The stage times the pins at SS and FF and each copy's
offset at FF with every buffer at LVT and with each buffer alone at SLVT, and
judges all 16,384 choices from the sum of those moves. It keeps the choice
that holds every offset within ``trunk_offset`` (3.5 ps, 1.5 ps inside the
offset window) with the smallest spread of the pins at the worse of SS and
FF, or the one with the smallest offsets where no choice holds them. A
choice must beat the last by 0.05 ps, so fewer SLVT cells win a tie. After
the repair and the route of the changed nets, the stage fails if the pins
lie more than ``trunk_window`` (4.5 ps) apart at SS or FF, 0.5 ps inside the
5 ps of the clock pin check (``make check-clock-pins``), which reads
sign-off's extraction, or if an offset leaves ``offset_window``.

The table below derives the trunk from the kit's wire and cell data and the
slices' timing views. It takes each buffer's load as lumped and the M6
wires over the substrate, so it reads the pins about 18 ps later at SS and
14 ps later at FF than sign-off's extraction of the built layout does
(185.9 ps at SS, 130.8 ps at FF on release 1.5.1's layout,
``make check-clock-pins``), and it expects the pins to match within 0.8 ps
from the buffers' places. The routes' own jogs and via counts come on top,
and the balance on the routed wires takes them up.
The clock pin check allows 5 ps between the slices, about a tenth of the
window that the skew check gives every register about the common mean
(`Timing across the levels`_). The SDC sets no slew limit on clock paths, so
the trunk's pins are held to the cells' own 320 ps, and sign-off holds the
registers' clock pins to 60 ps at TT.

.. include:: clock_budget.rst

Timing across the levels
~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing (``make check-flat-timing``) times the whole engine with each
slice copy on its own netlist and parasitics, at both grades, in both modes,
at SS and FF. The kit's clock gate puts a condition on its clock arc that the
timer treats as never met while ``scan_en`` is held at 1, which left every
register behind a clock gate untimed in shift mode. The flat timing therefore
reads run-time copies of the kit's SEQ Liberty files with that condition
removed, and fails on any register pin that has no setup or hold check.

The skew target holds every register of every level within 5% of the period
of the mean arrival over all of them, at SS and at FF (``make
check-clock-skew``, at each grade). A register clocked a time d from the
common mean takes d from the port budgets of its paths, because each level
counts its budgets from its own mean. The SRAMs are clocked early on purpose
inside the slice, so they are reported and not bound. The layout is the same
at both grades, so its arrivals are too, and the 45.45 ps window of the faster
grade is the one that binds.

Sign-off also holds each port register within 5% of the period of its own
level's mean clock arrival. The engine's clock flow lifts each leaf of port
registers that arrives more than 20 ps before the top's mean, with up to four
delay buffers ahead of its loads. An earlier build of release 1.3 had the
port register of ``ctrl_rst_n`` 51.2 ps before the mean without this lift
(runs/signoff-release.rst). In release 1.5 the lift took one delay buffer,
on a leaf 28.8 ps early, against two in release 1.4. No other leaf is lifted,
because that would raise the top's mean, from which every port budget of the
engine counts, and the release layout needed none.

The taps are balanced at FF, and their delay cells leave them up to 22 ps
late at SS. The few registers of a tap that take no clock gate are spread
along the north strip and reached over long wires, whose delay grows more
from FF to SS than that of the gated branches. Before the taps are balanced,
the engine's clock flow therefore sizes every buffer from a tap down to a
leaf that arrives more than 15 ps after the tap's mean at SS to BUFx12, so
that no such leaf falls outside the 45.45 ps window.

.. list-table:: Clock arrivals of the release layout (runs/signoff-release.rst)
   :header-rows: 1

   * - Figure
     - Window at 1.0 / 1.1 GHz
     - Measured
   * - farthest register from the common mean at SS, and the spread
       (``make check-clock-skew``)
     - 50 / 45.45 ps
     - 30.8 ps, spread 58.0 ps
   * - farthest register from the common mean at FF, and the spread
     - 50 / 45.45 ps
     - 30.5 ps, spread 50.4 ps
   * - farthest port register of the slice from the slice's mean
       (sign-off)
     - 50 / 45.45 ps
     - 12.5 ps (``u_table_port.command_data[114]``, SS)
   * - farthest port register of the engine from the top's mean (sign-off)
     - 50 / 45.45 ps
     - 32.9 ps (``u_broadcaster.clearing``, SS)
   * - delay buffers on early leaves of port registers
     -
     - 1, on a leaf 30.8 ps before the mean
   * - buffers sized on late leaves below the taps
     -
     - 7, under three leaves 15.7 to 22.4 ps after their tap's mean at SS

Port budgets
~~~~~~~~~~~~

Each level counts its port budgets from the mean clock arrival of its own
registers, and headers and results pass between the engine's pins and the
slice's through the top's buffers only. The engine's budgets are set by its
neighbours in absolute time (doc/integration.rst). The slice is signed off
alone, so its budgets must also cover what the top adds between the two sets
of pins.

The slice's budgets are written once, in ``constraints/slice_budgets.toml``,
in sign-off's form for port entries. Sign-off's slice configurations include
the file, and both slice SDCs apply it through ``constraints/slice_budgets.tcl``,
which stops at any line that it does not read and at any port left without a
budget. The functional SDC, the shift SDC and sign-off's port limits therefore
cannot differ.

``make check-port-budgets`` measures what each entry needs on the flat
layout, for every slice port class in both modes, maximums at SS and minimums
at FF. A maximum is needed up to where the slice's own worst setup slack
through a port comes down to the flat engine's through that copy's pin, and a
minimum is allowed down to where the slice's own hold slack comes up to the
flat engine's. The slice's slack moves one for one with a port's delay, so the
figure is exact for the timer, and it holds all that the top adds: its
buffers, the offset of the levels' means and the derate spread of the part of
the top's tree that the slice's clock path does not share with the engine's
reference register. ``make check-port-budgets-bad`` judges eight copies of
the file, each with one class moved past its need, and each must fail.

Each level's budgets count from its own mean register arrival at each corner.
The SDCs take that mean through sign-off's ``at_mean_arrival``, which names
the register whose clock arrival lies nearest the mean at every corner as the
reference of the port delays. At the engine that is the reference register,
and its budgets therefore count from the top's mean, 248 ps at FF and 380 ps
at SS from the ``clk`` port on the layout that set the slice's budgets (the
route stage's log and ``make check-port-budgets``).

A minimum is measured at the copy's own offset, and the next build may put
that copy anywhere in the window, so each minimum is the measured need moved
to the window's far edge: an input's allowed minimum falls one for one as the
top's mean moves earlier against the copy, and an output's as it moves later.
The route stage and the check read the offset about 1 ps apart, so each
minimum keeps 2 ps more. On a layout of this release the header's need was
-10.0 ps at ``slice[0]``, whose offset was -2.4 ps at FF, which gives
-10.0 - 2.6 - 2 = -14.6 ps and a budget of -15 ps. The maximums are the
measured need at SS plus 7 ps, rounded outward, and more where the top's own
routes moved the need between builds: the updates' earliest change moved by
12 ps and the read-back valid's latest by 80 ps over two builds. The update
data are the exception to that rule. Their need follows the top's routes to
the far copies and moved by 93 ps over seven builds (runs/recovery.rst), so
they take what the slice can give instead: 720 ps, which the data's paths in
the slice meet with about 30 ps of setup slack at 909 ps, SS, after the clock
uncertainty and the derates. The valid bit, which enables the command
register's clock gate and keeps only about 34 ps at 630 ps, and the other
update ports keep 630 ps. Hold is judged at FF, where it binds, and sign-off judges every
minimum at SS as well. A minimum may lie above zero where the top's
own path is long, as for the updates, whose earliest change at a slice pin
comes well after the top's mean. The read-back and event outputs feed
registers of the top's north strip, whose clock path shares only the trunk
with the slice's, so their minimum lies below zero by the derate spread of
both trees, and the slice pads its own short read-back paths.

.. list-table:: Slice port budgets (``constraints/slice_budgets.toml``), in ps from the slice's mean
   :header-rows: 1

   * - Ports
     - Functional minimum
     - Functional maximum
     - Shift minimum
     - Shift maximum
   * - headers (``hdr_*``)
     - -15
     - 480
     - -15
     - 4,100
   * - results (``res_*``)
     - -3
     - 580
     - -3
     - 4,100
   * - update data (``upd_data*``)
     - 45
     - 720
     - 45
     - 4,000
   * - other updates (``upd_valid``, ``upd_op*``, ``upd_table*``,
       ``upd_row*``)
     - 45
     - 630
     - 45
     - 4,000
   * - read-back and events (``rbk_*``, ``evt_*``)
     - -35
     - 650
     - -35
     - 4,000
   * - reset and scan enable
     - 50
     - 500
     - 50
     - 4,000
   * - scan inputs
     - -14
     - 600
     - -14
     - 4,100
   * - scan outputs
     - 5
     - 550
     - 5
     - 4,100

The engine's own budgets are 400 ps (headers) and 500 ps (results and all
other core-clock ports) for the maximum and 0 for the minimum, and 4 ns at the
scan rate. The header's minimum stays near release 1.4's -12 ps. The offset
between the levels is now held within its window, but the derate spread of
the top's tree above the slices that share least of it with the engine's
reference register is 13 to 14 ps at FF, and only the trunk is shared. The
results' minimum rose from -20 ps to -3 ps, and the updates' from 0 to 45 ps,
which frees the padding on those paths. The figures that each build measures
stand in the release record.

The budgets bind the top's layout as well. The engine's flow times the top's
paths into a slice against the slice's timing view, where they keep well over
100 ps of setup slack, so by that view alone it has no reason to keep them
inside the budgets. You therefore give the flow the slice's own worst slack of
every port. The slice's flow writes it at SS and FF in the functional mode and
at FF in shift mode (``lookup_slice_SS.ports``, ``_FF`` and ``_shift_FF``
beside the views), from the check's own session for the slice alone on the
flow's netlist and extraction (``flow/slice_ports.py``). A pin's budget covers
the top where the top's slack through the pin is at least the slice's own
slack at its port.

The engine's clock stage, global routes and routed wires hold every update,
read-back, event and reset pin of every copy whose slack in the top comes
within a window of the slice's own. An input pin gets a maximum delay to it
and an output pin a maximum delay through it, at the period less the slice's
setup slack and a guard. Each also gets a minimum delay at the slice's hold
slack plus a guard, in both modes. The flow's slack through a held pin then
reads its excess over the slice's own less the guard, and the repairs work on
that. The route stage fails where a held pin's excess ends more than a gate
below its guard, and where a pin that the slice times has no timed path in
the top.

.. list-table:: Holding the top to the slice's budgets (``flow/engine/setup.tcl``)
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``budget_window``
     - 40 ps
     - covers the largest move of a held pin's setup excess from the global
       routes to the routed wires (33.7 ps)
   * - ``budget_setup_guard``
     - 17 ps
     - the flow reads setup through these pins up to 15.1 ps above the
       check (read-back outputs; the update inputs within 0.7 ps), and the
       gate leaves 1 ps to the repairs
   * - ``budget_hold_guard``
     - 7 ps
     - the flow reads hold through these pins up to 5.0 ps above the check
       (read-back outputs), and the gate leaves 1 ps
   * - ``budget_gate``
     - 1 ps
     - how far below its guard a held pin may end on the routed wires
       before the route stage fails

The figures come from runs/budgets-1.5.2.txt. The header, result and scan
ports come from the engine's own ports, whose delays the check moves to the
engine's reference register, so the flow leaves them to the check. The flow
reads the result and scan outputs 21 to 49 ps below the check for that
reason, and the header and scan inputs within 0.7 ps at setup and 0.8 to
8.5 ps below it at hold.
``make check-budgets-engine`` judges the routed engine as the route stage
does, and ``make check-budgets-bad-engine`` must fail two bad copies of the
tables, one with the setup slack of ``upd_row[5]`` raised by 400 ps and one
with the hold slack of every read-back and event port raised by 30 ps.

Hold repair
~~~~~~~~~~~

Hold is repaired by the router's repair, which pads only the ends that miss
the margin, with the smallest delay that meets it, on the branch that the
short path alone uses. Every level repairs on the placement after the tree, on
the global routes and on the routed wires. The routed repair times on
OpenROAD's extraction of the stage's DEF, with the platform's rules and cut
resistances, which is the extraction that sign-off runs. The router's own
extraction had read the clock nets' coupling 1.4 to 1.8 times lighter, so
sign-off's clocks arrived 1.4 to 7.8 ps later at the top's registers and up
to 4.5 ps at the slice's, and release 1.4 held the 2,530 registers behind the
top's clock gates to 6 ps more hold margin to cover that. That margin is gone.

.. list-table:: Hold margins
   :header-rows: 1

   * - Level and stage
     - Margin
     - Derivation
   * - both levels, every stage
     - 10 ps uncertainty
     - the specification's hold uncertainty
   * - slice, placement and global routes
     - 2 ps
     - the routed margin, since the routed repair mends whatever the
       estimates missed
   * - slice, routed
     - 2 ps
     - the flow's timer reads hold within 0.9 ps of sign-off's on the same
       extraction (``make report-correlation-slice``), and flat timing reads
       hold inside a slice within 0.31 ps of the slice alone (``make
       report-flat-block-hold``), both on release 1.4's layout
       (runs/recovery.rst)
   * - engine, placement
     - 0
     - the repair pads only what misses, and the later stages mend the rest
   * - engine, global routes
     - 5 ps
     - the global routes foretold the top's scan paths into gated branches up
       to 20 ps better than the extracted wires (runs/engine-hold.rst), and a
       miss found only on the routed wires costs an incremental route, so the
       estimate keeps a margin
   * - engine, routed
     - 2 ps
     - the flow's timer reads hold within 0.2 ps of sign-off's at the top's
       registers, on release 1.4's layout (runs/recovery.rst)

The flat timing's 0.31 ps comes from the slew at each slice's clock pin,
57 to 68 ps from the trunk against 24 ps from the port driver alone, which
slows a plain buffer below the slice's root by 0.31 ps more than a clock gate
beside it. The root buffer's own share is common to launch and capture and
cancels.

The slice's repair runs in the functional mode, which covers the shift mode's
checks. The slice has one clock, and both modes use the same clock port, tree,
uncertainty and derates, hold is a check on one edge, ``scan_en`` reaches only
the scan flops' and the clock gates' SE pins, the D and SI hold arcs of a scan
flop apply whatever its SE, and the shift mode's port minimums equal the
functional ones. Sign-off reads the same hold slack in both modes at every
corner. The engine repairs both modes together, because its control clock is
divided by a clock gate whose test enable holds it open in shift mode, so the
flops of the control domain see every scan edge.

A scan link pads when its capture flop is clocked later than its launch flop
by more than the link's own delay covers, about 15 ps at FF. The chains are
therefore ordered again right after the tree, from placement and the flops'
clock arrival at FF (``flow/scan/order.tcl``), before the spare flops are
marked dont-touch. A link stays inside one leaf where it can, a link to a
later-clocked flop is kept only where its estimated hold slack, clock to QN
less the SI hold time, the uncertainty and the skew, with the credit for the
shared clock path, reaches 10 ps. That margin is release 1.4's routed repair
margin of 7 ps and the 3 ps by which the extracted wires read scan links below
the placement's estimate (the 5th percentile on release 1.4's layout). With
the routed margin now 2 ps it keeps 5 ps that no repair needs. On release
1.4's placement a margin of 8 ps gave 58 scan-link hold cells after routing
and 4,409 um of chain wire, 10 ps gave 25 and 4,960 um, and 12 ps gave 10 and
6,131 um (runs/recovery.rst). The links from ``scan_in`` and to ``scan_out``
are weighed like the others, so each chain starts at an early flop near its
``scan_in`` buffer and ends near its ``scan_out`` buffer. The first link still
misses by 38 to 46 ps whatever flop it reaches, because the port's minimum
takes no credit for the shared tree, and keeps its delay cells, while the last
has 21 to 26 ps in hand. The search moves runs of up to 60 flops within and
between chains wherever the chain wire and the links' misses weigh less, and
keeps every chain at 590 flops or fewer. The top orders its own five chains
the same way, and the slices' chains through the top are left alone. The
metal-only ECO starts from the base's final database, so it keeps the base's
order.

Floorplan
---------

Both outlines were fixed at RTL freeze. Where the figures of the first cut,
made before synthesis, help to follow a size, they are given beside the
frozen ones.

Slice
~~~~~

The five 256x128 SRAMs (16.72 x 84.0 um) stand upright in one row. Each has
all pins on one long edge on M4, with read data in the 37 um nearest one
end, write data in the middle and address and controls at the other end, and
obstructs M1 to M4 only, so M5 and M6 pass over it. The two banks of each
table face each other across their channel, and the map faces its own.

::

   north: res_, clk at the centre, scan_out
   +------------------------------------------------------------+
   | north strip: member select, result registers | trunk SRAM  |
   | W | F0 >| chF |< F1 | chM |< M | Z0 >| chZ |<     Z1       |
   | south strip: input registers, header aligner               |
   +------------------------------------------------------------+
   south: hdr_, scan_in          west: upd_, rbk_, evt_, rst_n, scan_en

The arrows mark each macro's pin edge. F0 and F1 are the forwarding banks
around chF, Z0 and Z1 the zoning banks around chZ, M the map facing chM, and
W the column of the table port at the west edge. The map and Z0 stand back
to back. Each macro is mirrored or turned so that its address end faces the
south strip, where the addresses are made, and its read data faces north,
towards the compares and the trunk read that follow. Write data comes from
the west edge over the macros on M5 and M6. The 64x28 trunk SRAM
(14.63 x 6.0 um) sits flush in the north-east corner, over Z1, and leaves the
strip above the forwarding banks to the member select and the result
registers. Placed above chF, it left 428 gcell edges over capacity in the
strip. In the corner global routing left 25, and detailed routing finished
with no violations (runs/slice-trunk.rst). The slice routes on M1 to M6.

The frozen outline is a die of 105.200 x 104.220 um, with the core from
(1.080, 1.080) to (104.112, 103.140). The floorplan script derives it from the
synthesized netlist, in three steps.

1. Each column gets the width that holds its table's registers as scan
   flops, with 20% more for the compares and selects, at 75% over the SRAM
   height, plus a 1.08 um halo at each SRAM edge. The channels are filled
   above the average because their registers line the pin edges.
2. The die width is rounded up so that the slice and one 10 um engine
   channel make 115.2 um, which is 40 pitches of the engine's M7 straps. The
   extra sites go to the west column.
3. The core height holds the SRAMs and the expected routed cell area at 56%
   outside the SRAMs, in whole rows. The north strip is the trunk SRAM's
   height and two halos (8.16 um), and the south strip takes the rest
   (9.90 um).

.. list-table:: Slice columns from west to east
   :header-rows: 1

   * - Column
     - Between
     - Flops
     - Width (um)
   * - W
     - core edge and F0
     - 291
     - 3.29
   * - chF
     - F0 and F1
     - 463
     - 5.40
   * - chM
     - F1 and M
     - 160
     - 3.29
   * - chZ
     - Z0 and Z1
     - 748
     - 7.40
   * - east margin
     - Z1 and core edge
     -
     - 0.05
   * - five SRAMs
     -
     -
     - 83.60
   * - core
     -
     -
     - 103.03

Utilization is the standard-cell area (logic, buffers, clock tree and tap
cells, without fill or decap cells) over the core area outside the SRAMs.
The specification asks for 56%, and the floorplan check accepts 54% to 58%.
At the faster grade the repairs size up cells and pad the short header paths
inside the slice, so the slice's global-route repair gives the third of the
paths with the most slack back to area before hold is padded. The release
layout uses 57.7% (runs/speed-grade.rst). The first cut assumed the planned 25,000 cells and a 140 x 105 um core. The
first synthesis gave 7,772 cells a slice, so that outline would have been
about a quarter full, and the frozen outline was derived from the netlist
instead.

.. list-table:: Slice area
   :header-rows: 1

   * - Item
     - First cut (um2)
     - Frozen (um2)
   * - core
     - 14,700 (140 x 105 um)
     - 10,515 (103.032 x 102.060 um)
   * - five 256x128 SRAMs
     - 7,022
     - 7,022
   * - one 64x28 SRAM
     - 88
     - 88
   * - core outside the SRAMs
     - 7,590
     - 3,405
   * - standard cells at 56%
     - 4,250
     - 1,907
   * - standard cells at 54% and 58%
     - 4,099 and 4,402
     - 1,839 and 1,975
   * - standard cells, routed
     -
     - 1,891 (55.5%)

The floorplan script expected 1,896 um2 of routed cells from 1,367 um2 after
synthesis, with the scan flops, 15% for repair, clock tree and hold padding,
and the taps. The routed slice has 1,891 um2, 55.5% by the specification's
measure (runs/slice-hold.rst, and ``make check-floorplan-slice``). The
sign-off command's ``utilisation_pct`` counts the SRAMs as used area, and
reads 85.9% on the same slice, because the SRAMs fill 68% of the core. It is
not the specification's figure, and the README gives both.

The read data of both banks enters a channel on M4 over a 37 um span, which
holds 770 M4 tracks for 256 wires, so the cells, not the tracks, set the
channel widths.

Engine
~~~~~~

The slices stand in one row from west to east, lower-left corners at
x = 11.088 + 115.2 i and y = 4.608 um, with 10.000 um channels between them.
A strip along the north edge carries the broadcast bus, the read-back chain,
the event pipelines, the reset pipelines, the clock trunk and the result port
buffers. A 3.5 um strip along the south edge holds the header port buffers.
The control logic and counters sit in a region at the east end beside the
AXI4-Lite pins. The engine routes on M1 to M7, with M7 running vertically over
the slices.

The frozen outline is a die of 940.626 x 131.220 um, with a 1.08 um core
margin. The engine's floorplan script derives it from the slice outline and
the top's cell area.

.. list-table:: Engine outline
   :header-rows: 1

   * - Item
     - Size (um)
     - Derived from
   * - west margin
     - 10.008
     - 10 um, on the 0.048 um pin pitch
   * - slice row
     - 911.600
     - eight slices of 105.2 um and seven 10 um channels
   * - east region
     - 15.768
     - 6,788 cells, 1,220 um2 when routed, at 60% over the core height
   * - die width
     - 940.626
     - the above, a 1.08 um halo, the core margins and whole sites
   * - south strip
     - 3.528
     - a row of buffers under each slice pin, on the pin pitch
   * - slice height
     - 104.220
     - the slice outline
   * - north strip
     - 21.312
     - 341 wires at the busiest group boundary over 18.2 tracks a um,
       and a 2.16 um port band, which give 21.06 um, rounded up to whole
       rows of the core
   * - die height
     - 131.220
     - the above and the core margins

The north strip's buses run on M4 and M6 with half of each layer's tracks,
and the other half is left to the power straps and the vias of the vertical
wires. The update bus and the read-back chain are registered once every two
slices (230 um). One read-back bus per slice would add about 900 wires and take the
strip to about 70 um, which is why the replies share one chain. The first cut
was about 1,240 x 130 um, for slices of 140 um.

The channels between slices are limited to 10 um by the specification. Each
channel, and the west margin for slice 0, carries the west-edge signals of the
slice to its east between the north strip and that slice's pins. These are
142 update, 129 read-back, 4 event, reset and scan-enable wires, 277 in all.

.. list-table:: Vertical tracks in one 10 um channel
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks
   * - M3
     - 0.036
     - 277
   * - M5
     - 0.048
     - 208
   * - M7
     - 0.064
     - 156
   * - total
     -
     - 641

The 277 wires take 43% of the channel's vertical tracks before the power
straps, which leaves room for the M7 straps and for detours.

Pins per edge
~~~~~~~~~~~~~

A slice has five scan chains and the top five (see `Scan`_).

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 10 8 40 12 12 14

   * - Level
     - Edge
     - Ports
     - Pins
     - Length (um)
     - Mean pitch (um)
   * - slice
     - south
     - header (264 pins), ``scan_in``
     - 269
     - 105.2
     - 0.39
   * - slice
     - north
     - result (49 pins), ``clk``, ``scan_out``
     - 55
     - 105.2
     - 1.9
   * - slice
     - west
     - update (142 pins), read-back (129 pins), events (4 pins), ``rst_n``,
       ``scan_en``
     - 277
     - 104.2
     - 0.38
   * - engine
     - south
     - each slice's header and ``scan_in`` pins, below that slice
     - 2,152
     - 105.2 a slice
     - 0.39
   * - engine
     - north
     - each slice's result and ``scan_out`` pins, above that slice, and
       ``clk``
     - 433
     - 105.2 a slice
     - 1.9
   * - engine
     - east
     - AXI4-Lite (106 pins), ``irq``, ``ctrl_phase``, ``rst_n``,
       ``ctrl_rst_n``, ``scan_en``, the top's scan ports
     - 121
     - 131.2
     - 1.1

The densest edges, the slice's and engine's south edges, put one pin on
about every eighth M5 track. On the slice's west edge the update pins face
the 39 um write-data span of the SRAM pins and the read-back pins the 37 um
read-data span, which puts one pin on about every sixth M4 track. A header
pin of the engine sits directly south of its slice pin, and a header crosses
the south strip in a straight line.

Power
-----

The specification models each 256x128 SRAM at 6.0 mW and the 64x28 at
1.5 mW at 1.0 GHz, accessed every cycle. The power scales with the access
rate, to 6.6 mW and 1.65 mW at 1.1 GHz, and each grade's sign-off
configurations give power and IR drop at that grade's SRAM power. Release
1.3's slice read 51.5 mW at TT and 1.0 GHz in its sign-off power check, on
the activity of the workload run. Sign-off adds the SRAM model, 31.5 mW
(61%), to the power of every instance, and the SRAMs' own Liberty rows add
another 17.0 mW, so the SRAMs take 94%. The standard cells take 3.0 mW: the
clock network 0.84 mW, the registers 1.35 mW, the hold cells 0.13 mW and the
other logic 0.65 mW (``make report-power-groups``, runs/recovery.rst). Their
leakage is about 20 uW at TT, so no threshold swap is worth making. Over the
frozen slice outline (105.2 x 104.22 um) this is 4.7 W/mm2, and 10% more at
1.1 GHz would be about 5.2 W/mm2. The first cut planned 60 mW a slice, which
is 5.5 W/mm2 over the frozen outline (its 4.1 W/mm2 came from the first-cut
outline), and 0.5 W for the engine, which is 4.05 W/mm2 over the frozen die. All these
figures rest on the abstract SRAM power and are estimates.

The specification allows 3% static drop per rail, and the drops of the two
levels add. The slice takes 0.5%, measured from the points where the engine's
M7 straps cross its M6 pins down to the cells, and the engine takes 2.5%,
from the chip's feed points down to the slice pins. The shares are the same
at both grades.

.. list-table:: Power at TT and static IR drop of the release layout (runs/signoff-release.rst)
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.1 GHz
   * - slice power
     - 51.5 mW
     - 56.6 mW
   * - of which the slice's standard cells (``make report-power-groups``)
     - 2.97 mW
     - 3.26 mW
   * - engine power
     - 414.5 mW
     - 455.1 mW
   * - of which the top's own cells
     - 2.49 mW
     - 2.74 mW
   * - slice IR drop, worse rail (0.5% allowed)
     - 0.29% (VDD)
     - 0.32% (VDD)
   * - engine IR drop, worse rail (2.5% allowed)
     - 2.02% (VSS)
     - 2.22% (VSS)

.. list-table:: Power grid
   :header-rows: 1
   :widths: 10 10 14 20 46

   * - Level
     - Layer
     - Direction
     - Width and pitch
     - Use
   * - slice
     - M1, M2
     - horizontal
     - rails on the rows
     - cell rails
   * - slice
     - M5
     - vertical
     - 0.12 um every 2.7 um a net
     - over the cells and the SRAMs, joined to the SRAMs' M4 supply straps
   * - slice
     - M6
     - horizontal
     - 0.288 um every 5.4 um a net
     - the slice's supply pins
   * - engine
     - M7
     - vertical
     - 0.288 um every 2.88 um a net
     - over the slices, from a grid laid out from each slice's lower-left
       corner, and over the standard-cell areas
   * - engine
     - M8
     - horizontal
     - a 1.8 um strap of each net every 6 um, 1.2 um apart
     - joins the M7 straps to M9
   * - engine
     - M9
     - vertical
     - bundles of four 1.6 um straps at 4 um
     - one bundle centred on each feed column of its net

The slice's grid also has a macro grid over the trunk SRAM, with 0.216 um M5
straps every 0.576 um, and an extra M6 pair along the core's top edge, because
the trunk SRAM's current is dense on its few M4 pins (runs/slice-ir.rst). The
engine's M8 straps were made denser after the first engine sign-off, which
read 3.44% on VSS, because the slices' current flows sideways on M8 to the
nearest M9 bundle of its net.

The slice is fed at every crossing of an engine M7 strap with a slice M6
strap of the same net. Because the slice is measured from those crossings,
the drop along its M6 between them is counted once, in the slice's 0.5%. A
strap fed at both ends drops i r L^2 / 8 at its middle, where i is the
current it collects per unit length, r its resistance per unit length and L
the distance between feeds. At 4.7 W/mm2 and 0.7 V the current density is
6.7 uA/um2. An M6 strap of 0.288 um every 5.4 um collects 36 uA/um, and with
the M6 resistance that the flow uses (about 0.38 ohm a square) has about
1.3 ohm/um. The first grid fed it every 19.2 um, which gives 2.2 mV (0.3%)
along M6 alone, and the flow's estimate of the whole slice read about 0.8%
(runs/slice-hold.rst). At the 2.88 um M7 pitch the M6 drop is under 0.1 mV, also
at the planned 5.5 W/mm2 (42 uA/um, 57 uV), which covers the 1.1 GHz grade,
and the slice's share goes to the M5 straps, the rails, the vias and the SRAM
straps. These are estimates from the layer resistance, and the slice's IR
check gives the measured figure.

The chip grid feeds the engine under 16 um pads on a 50 um grid for each
rail. In engine die coordinates the VDD pads are centred at
(25 + 50 i, 15 + 50 j) and the VSS pads at (50 + 50 i, 40 + 50 j), every pad
that lies inside the die, which gives 57 VDD and 36 VSS pads. Each pad feeds
the four M9 straps of its bundle at five points 4 um apart, 20 points a pad.
The engine grid is sized for the current density over the slices, not the
average over the die, because the slices are where the current is drawn.

Scan
----

Scan is full. Flops are swapped to scan flops after the floorplan and stitched
by location after global placement, by script, with the spare flops among them
(`Spare cells`_). Once each level's tree is built, its own chains are ordered
again by the flops' clock arrival (`Hold repair`_). Each chain stays inside
one slice or the top and holds at most 590 flops, under the specification's
600. The first synthesis gave 2,836 flops a slice and 2,708 at the top
(runs/synthesis-1.rst), so a slice has ceil(2,836 / 590) = 5 chains and the
top 5. ``lookup_slice`` has SCAN_CHAINS = 5, and the engine has 8 x 5 + 5 = 45
scan ports, each an input and an output, with ``scan_en``. With the spare
flops the chains of release 1.5 hold 568 to 577 flops in a slice and 543 to
554 at the top after the order by clock arrival, which keeps each within six
flops of an even share of its level's flops (``make check-scan`` gives each
build's lengths).

A slice's chain i runs from ``scan_in[i]`` on its south edge to
``scan_out[i]`` on its north edge, both above the i-th fifth of the core
width. The engine's slice chains leave beside their slice's header and
result pins. Each top chain takes a share of the east region, runs west along
one lane of the north strip and comes back east, so that both its ends sit
near the east-edge scan ports (runs/engine-first.rst). Shift runs at 100 MHz
on ``scan_clk``, with ``scan_en`` forcing the clock gates open. No flop has an
asynchronous reset.

Spare cells
-----------

Both levels carry spare cells, so that a later change can be made in metal and
vias alone (`ECO revision`_). They stand in clusters, each of one fixed mix of
library cells, with the gates' inputs on the cluster's tie-low cell, their
outputs open, and a tie-high cell beside it for the unused inputs of a gate
that a change uses with fewer inputs. Gates and ties are dont-touch, so that
no repair removes or resizes them. Spare flops are left free, because the tree
builder stops at a dont-touch sink. The spare scripts lift the flow's dont-use
for exactly the cells of the mix.

.. list-table:: Cluster mix (LVT cells), with the slew of each cell into 8 fF (a 40 um net) and 16 fF at SS
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
     - Slew at 8 / 16 fF (ps)
     - Use
   * - INVx2
     - 2
     - 0.058
     - 56 / 99
     - polarity, the flag copies
   * - NAND2x1, NOR2x1
     - 1 each
     - 0.088
     - 106 / 196, 100 / 186
     - two-input terms
   * - NAND4xp75, NOR4xp75
     - 2 each
     - 0.204
     - 95 / 168, 142 / 258
     - wide ANDs and ORs, the decode
   * - AO22x1
     - 2
     - 0.131
     - 98 / 189
     - select, AND-OR, the zone deny
   * - BUFx2
     - 1
     - 0.073
     - 51 / 97
     - a long net
   * - HB1xp67
     - 1
     - 0.058
     - 142 / 280
     - hold
   * - TIELOx1, TIEHIx1
     - 1 each
     - 0.044
     -
     - inputs of unused gates
   * - SDFHx1
     - 1 or 2
     - 0.365
     - 104 / 193
     - a new register

The library has no mux in its 7.5-track height, so AO22 stands in for one.
The four-input gates are the xp75 sizes, because the xp25 ones give 371 ps
into 8 fF at SS, over the 320 ps limit. A metal change can neither resize nor
buffer, so every cell of the mix must drive the wire that a change will give
it: each stays under 320 ps into 16 fF, twice the load of a net that spans the
20 um rule below in both directions. The slews are those of
``make report-spare-drive`` (from a 50 ps input). A cluster without flops has
14 cells and 1.59 um2, and a flop adds 0.365 um2.

The mix and its density come from the known ECO remapped onto the spare
functions (`Metal-only ECO`_), not from its synthesized cells: the decode takes
three NAND4 and four NOR4 a copy, the four flag registers one spare flop each
on their priority copy's clock gate, with an inverter ahead of each of the last
three, and the zone deny two AO22. The patch must fit at least twice in the
clusters near the cells it touches, because distance alone is no test of a
change that can neither resize nor buffer. Near means within the 20 um of the
cover below. The decode's count holds for inputs in both polarities as this
base gives them (12 low, 8 high). With every input in one polarity a copy
would take six NOR4 and two NAND4, and the second copy would draw NOR4s from
the clusters around the four decode clusters. The count alone therefore proves
nothing: the ECO script maps the patch a second time onto the spares that are
left, without wiring it, and fails if a spare of that second copy lies more
than 20 um from its target (`Metal-only ECO`_).

- Each of the four priority copies gets a cluster at its registers with two
  spare flops on the copy's own clock gate, which holds two flag copies.
- Four clusters stand together at the D_ID extraction in the south strip,
  found as the header aligner's field registers. They hold eight NAND4 and
  eight NOR4, twice the decode and two more.
- A cluster at the outcome register holds the zone deny's two AO22. The second
  copy takes the AO22 of two clusters within 20 um of it.
- The rest of the slice is covered so that no placed register or gate is more
  than 20 um from a cluster centre, for changes not yet known. The logic lies
  in two strips along the slice's long edges and in four narrow columns, which
  no single pitch fits, so the script takes a cluster at the free place that
  covers the most uncovered cells until all are covered, and then drops or
  merges clusters that others make redundant. It plans for 18 um, since the
  later steps still move and add cells.

Every other cluster has one spare flop, on the gated clock of the pipeline
register nearest it. The stash entries are table storage, not pipeline stages,
and get none. The spare flops are balanced by the tree builder as sinks and
stitched into the chains, with D tied low, so in shift mode they shift like
any flop.

The slice then has 21 clusters, 9 for the known ECO and 12 for the cover, with
319 cells (25 of them flops, at least two on each priority copy's gate),
3.0% of the 10,811 cells that the routed slice places (taps and fill not
counted). They take 42.5 um2, or 1.25 points of the
area outside the SRAMs, which the routed slice meets at 57.3%, within the
specification's 56% and its 2 points. The cover needs more than the 2% that
was planned, because a 20 um circle covers at most 39 um of the 9.9 um south
strip and less of the narrower columns.

At the top the clusters stand in the east region, beside the register file,
the broadcaster and the counters, and along the north strip, beside the
broadcast and read-back pipeline registers, so that every top register and
gate there is within 20 um of one. A cluster inside a strip fence joins that
fence's group, or legalization pushes it out of the strip. The strip is
921.6 um long and 21.3 um tall, so a cluster covers at most 33.9 um of it, and
the strip alone needs 28 clusters. The script plans for 19 um, as legalization
moves a cluster's cells up to about 1.3 um, and places 29 clusters along the
strip and 4 in the east region. The top has 33 clusters of 15 cells, 495
cells, 3.0% of its 16,278 placed cells. The 32 revision ties are dont-touch in the
layout as well, so no repair removes the unloaded one of a pair. Each flop hangs on the clock leaf of the
nearest register, on the core clock and, in the east region, on the control
clock. The port-band buffers and channel repeaters are buffers, not registers
or gates, and fall outside the rule. ``make report-spares-slice`` and
``make report-spares-engine`` count the spares by cell, clock gate and fence,
list their positions, check the rule from every placed register and gate, and
fail on a copy of the layout with lost spares.

Threshold voltage
-----------------

Cells are LVT, and SLVT is used only where timing needs it, on at most 25% of
the cells. The project's own script counts the share.

ECO revision
------------

The ECO revision permits frames addressed to the well-known fabric addresses
(D_ID FFFFF0 to FFFFFF) whatever the zoning table holds, as doc/interface.rst
states. The aligner decodes the flag in the cycle in which it extracts the
D_ID (a 20-input AND of bits 23 to 4), and the result builder carries it to
the zone decision beside the lookup's priority. The priority is copied into
four registers, each loaded by its own clock gate only when a lookup reaches
that stage, and is read by the register that takes the lookup's outcome. The
flag takes four more registers on those four gates, so it meets the outcome
register exactly as the priority does. A parse error or an orphan beat is no
lookup and loads none of them, and because two lookups are at least two
cycles apart, each copy holds until its lookup has read it. This costs four
flops and about ten gates. The requirements estimate three flops and the
first plan had six; four follow from the priority copies that are already
there. The zone deny of the outcome register is then set only when the flag
is low.

The RTL and bench changes are patches in eco/, which make applies to copies
under build/, so that the base revision still builds from rtl/ and tb/. The
reference model takes the ECO rule behind a switch. The ECO revision also
reads 0x0002 in the revision field of ``INFO`` (doc/interface.rst), so that
software can tell the revisions apart. Its limits are those of the base
revision.

The storage OEM is still qualifying the change, so the fab must be able to
start every wafer as one design, hold it before the first metal and finish it
as either revision. The ECO revision is therefore a change of metal and via
layers alone, made on spare cells that the base revision already carries
(`Spare cells`_). No cell is added, moved or removed at either level, fill
included.

Revision field
~~~~~~~~~~~~~~

Each bit of ``INFO`` [31:16] comes from the wrapper ``revision_ties``, which
holds one tie-high and one tie-low cell for the bit, with the bit's net on the
one that gives its value and the other left without a load. Synthesis keeps
all 32 cells and the nets they drive, so the read logic takes the bits as
signals and never folds the value into its gates. The placement puts each
pair side by side in one row beside the read logic. The ECO moves the nets of
bits 16 and 17 (0x0001 to 0x0002) to their other tie cell, which changes two
short nets and no cell. Software of release 1.2 could not tell the revisions
apart, because that field was a constant of the read logic.

Metal-only ECO
~~~~~~~~~~~~~~

The patch is found as before, by comparing the base slice's final netlist
with a synthesis of the patched RTL, and it is then remapped onto the spare
functions. Each of its combinational outputs is collapsed into an AND/OR
expression of base nets and new register outputs, and the expression is mapped
level by level onto NAND4 and NOR4 gates of alternating polarity, with AO22 for
two-input ANDs and ORs and an inverter only where a polarity must be fixed.
Unused inputs go to the cluster's tie-high (NAND) or tie-low (NOR). The
mapper proves each remapped output equal to the patch's own over every value
of its inputs (all 2^20 for the decode), and fails otherwise.

.. list-table:: The known patch on spare functions
   :header-rows: 1

   * - Part
     - Patch cells
     - Spare cells
     - Depth
   * - D_ID decode (20 inputs)
     - OR4, two OR5, INV, four AND2, AND5
     - three NAND4, four NOR4
     - 3
   * - flag copies 3, 5 and 7
     - three INV
     - three INVx2
     - 1
   * - zone deny at the outcome register
     - OA211
     - two AO22
     - 2
   * - flag registers
     - four scan flops
     - four spare flops, one on each priority copy's gate
     -

The ECO script reads the filled base slice. It puts each new register on the
free spare flop nearest its priority register that hangs on the same clock
gate, so that no clock cell changes, and the patch's loads join that flop's
output, which is also its scan link. Each gate then takes the free spare of
its kind nearest the place estimated from the pins it joins, the gates with
the best match first. Cells that the patch drops stay placed with their
outputs unloaded. The script connects pins and creates nets only. It then
maps the patch a second time onto the spares that are left, without wiring
it, to show that the clusters hold it twice.

Only the nets whose pins change are routed. Every other routed net is held as
special wiring while the router works, so that it cannot move, and the
changed nets get their new wires on M2 to M4. A net that only gains pins keeps
its wire and gets a branch, and a net that loses a pin (the tie nets of the
used clusters, the old input of the outcome register) is routed anew. Where
the router cannot reach a spare's pins among the held wires, the script maps
the patch again without that spare. The routes are then put back into the
patched layout, which is checked for routing violations and wiring faults and
timed on extracted wires. A metal change can neither resize nor buffer, so a
setup or hold miss through the used spares, or any slew or load over Liberty's
limit in the slice (the nets that the change taps included), stops the ECO.
Such a miss has no automatic remedy: the mix, the clusters or the mapping must
be changed. The clock tree, the chains' order, the supply
layers and the fill are not touched. Because the change joins nets that run
on M5 and M6 and reroutes whole tie nets, every routing layer of the slice can
change. At the engine, only the two revision nets change, on M2 to M4, and the
top's M5 to M7 stay frozen.

The engine ECO starts from the filled base engine, moves the two revision
bits and takes the ECO slice's views, whose abstract is the base one. It has
its own reference netlist, the base top's synthesized netlist with the same
revision edit, which is proved equal to the patched RTL. Sign-off's frozen
comparison starts from the filled base layouts and holds, at both levels, the
same cells in the same places (fill included), the placement, the clock tree,
the pins and the outline, with a goal of 0 cells added, moved and removed. The
engine's comparison also holds the top's M5 to M7 and V4 to V6. The hand-off
compares the two engine GDS files layer by layer and lists the layers that
differ (doc/integration.rst). It must name no front-end layer.

The layout keeps the spare names, so that the frozen comparison counts no
cell as removed and added. The ECO script writes which reference register each
used spare flop stands for, and the project's register-by-register proofs
apply that map to a copy of the ECO netlist, with the unused spare flops taken
out of the copy and the scan links that pass through them closed. This is
sound because their outputs reach only scan inputs, which the proofs hold
unselected. The spare flop has only an inverted output, like every scan flop
of the library, and keeps the reference's polarity because the patch's own
inverters sit between the flag registers. The reference is proved equal to the
patched RTL and, register by register, to the patched synthesis, and the named
copy of the ECO netlist to the patched RTL and, register by register, to the
reference. A reference made from a decode that also permits FFFFEF, a named
copy whose zone deny ignores the flag, and one whose decode's last gate has
NAND and NOR swapped must each end in a definite difference.

Verification
------------

A bit-exact reference model in Python (model/) comes with this
specification, and also runs the table-load Monte Carlo. Each level has a
self-checking testbench written from the specification by someone other than
the RTL's author, with one sustained run at full rate on all slices that
measures throughput and latency and gives the activity for power. The
project's own scripts cover scan shift through each chain, a four-state reset
simulation, flat timing and clock skew across the levels at both grades, the
slice's port budgets on the flat layout, the SLVT share, utilization, the
engine's channel widths and the slice's pin sides, macros, layers and chains.
