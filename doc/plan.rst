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
in ASAP7 for a 1.0 GHz core clock. SLICES is 8 unless the first synthesis
gives another value by the rule in `Number of slices`_.

Each slice accepts one header in two cycles and does not stall. The
engine therefore carries 0.5 x SLICES headers a cycle, which is 4 G headers/s with
eight slices. Each slice keeps a copy of all the tables. Software writes
the tables through the AXI4-Lite port, and the broadcaster applies each
command to all copies in the SRAM cycles that lookups leave idle, and updates
do not slow lookups.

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
whose slots are all taken into the stash. A key can match more than once while software moves an entry,
because the new place is written before the old one is cleared. The first
match in a fixed order then wins, and matches are never combined.

Table load
~~~~~~~~~~

The bank slots behave like the selector cells of "The Hashnet
Interconnection Scheme", Section 2. With a fraction L of the slots busy and
each key's rows chosen independently, all the slots of a new key are busy
with a probability of about L^4 in forwarding and L^2 in zoning (the
paper's unused fraction U is 1 - L). Each table is rated at the load at which
an insert, under steady churn, finds both buckets and the stash full with the
target probability. A rating by one build from empty would be too high,
because under churn a blocked key stays in the stash until software moves it
back. Software must therefore move a stash entry back into a bank slot as
soon as one of its slots frees.

The model's table-load Monte Carlo runs the real CRCs on random IDs and on
consecutive host and target IDs, to which a linear hash is least kind, and
the CRC polynomials are chosen from that run. The target probability, the
rated loads and the run that gives them are in doc/table_load.rst.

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
lands in each SRAM it concerns one or two cycles after it arrives, and a read
answers on the read-back port a cycle after it lands.

A core reset cuts commands in flight, so after it the copies of the tables in
the slices may differ, and the stash has been cleared while the banks kept
their rows. A core reset is therefore treated as the loss of all table state.
Each slice answers lookup miss with the code ``NOT_READY`` until a complete
clear-all has run in it, and a status bit tells software to reload.

Number of slices
~~~~~~~~~~~~~~~~

SLICES is the value from 6 to 8 whose engine total, SLICES times the slice
cell count plus the top cell count, comes nearest 212,000 cells. The counts
are taken from the first synthesis with all registers kept. No unit is
padded or cut to move the total. With t top cells, eight slices are chosen
while a slice has fewer than (212,000 - t) / 7.5 cells, seven while it has
fewer than (212,000 - t) / 6.5, and six above that. At the planned 12,000 top
cells these bounds are 26,667 and 30,769 cells a slice. The run records in
runs/ hold the counts from the first synthesis and the value of SLICES they
give. Each slice carries 0.5 header a cycle whatever the count, and seven
slices carry 3.5 G headers/s.

Forwarding engine
-----------------

The top logic has two clock domains. On the control clock (500 MHz) it holds
the AXI4-Lite slave, its registers and the interrupt. On the core clock it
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

Clocking
--------

The core clock ``core_clk`` (1.0 GHz) enters on port ``clk``. The control
clock ``ctrl_clk`` is the output of one clock gate (``clock_gate`` wrapper)
on ``clk`` whose enable toggles in each core cycle. It runs at half the core
rate on the same tree, and the paths between the domains are timed as
synchronous paths. The gate's test enable is ``scan_en``, which lets all
registers see the shift clock in shift mode. The output ``ctrl_phase`` is a core-clock
register that is high in each core cycle that ends at a rising edge of
``ctrl_clk``. It tells the outside AXI master which core edges are control
edges. How the divider behaves during a reset is specified with the resets in
doc/interface.rst.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``core_clk``
     - port ``clk``
     - 1.000 ns
     - func
   * - ``ctrl_clk``
     - divide-by-2 generated clock at the control clock gate's output
       (engine only)
     - 2.000 ns
     - func
   * - ``scan_clk``
     - port ``clk``
     - 10.0 ns
     - shift

Timing is closed for setup at SS (0.63 V, 100 C) and for hold at SS and FF,
with 5% OCV derates and an uncertainty of 30 ps for setup and 10 ps for hold,
in both modes.

Each level has one clock tree. The slice's clock pin is at the centre of its
north edge, and its tree is built in the slice. The engine's trunk runs along
the north strip to each slice's clock pin, and balances the slices' insertion
delay, read from their timing views, against the top's own registers. The
project's flat timing script checks skew and insertion delay across the two
levels.

Floorplan
---------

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
   | north strip: trunk SRAM, member select, result registers   |
   |  F0 >| chF |< F1 | chM |< M | Z0 >| chZ |< Z1               |
   | south strip: input registers, header aligner               |
   +------------------------------------------------------------+
   south: hdr_, scan_in          west: upd_, rbk_, evt_, rst_n, scan_en

The arrows mark each macro's pin edge. F0 and F1 are the forwarding banks
around chF, Z0 and Z1 the zoning banks around chZ, and M the map facing chM.
Each macro is mirrored or flipped so that its address end faces the south
strip, where the addresses are made, and its read data faces north, towards
the compares and the trunk read that follow. Write data comes from the west
edge over the macros on M5 and M6. The first-cut outline is 140 x 105 um.
The slice routes on M1 to M6.

The outline is fixed at RTL freeze, at the size that gives the routed slice
a utilization of 56%, within 2 points. The floorplan script derives it from
the synthesized cell area. Its core area is the SRAM area plus the routed
cell area over 0.56, and the run record of that floorplan gives the outline
and the measured utilization. The figures below are for the first cut.
Utilization is the standard-cell area
(logic, buffers, clock tree and tap cells, without fill or decap cells) over
the core area outside the SRAMs. The project's own utilization script
measures it on the placed and routed slice.

.. list-table:: Slice area at the first-cut outline
   :header-rows: 1

   * - Item
     - Area (um2)
   * - core, 140 x 105 um
     - 14,700
   * - five 256x128 SRAMs
     - 7,022
   * - one 64x28 SRAM (14.63 x 6.0 um)
     - 88
   * - core outside the SRAMs
     - 7,590
   * - standard cells at 56%
     - 4,250
   * - standard cells at 54% and 58%
     - 4,099 and 4,402

The outline is therefore right when the routed cell area is known to about
3.5% at freeze. The sign-off command's own utilization figure counts the
SRAMs as used area. It reads 0.56 + 0.44 x (SRAM area / core area), about 77%
at the first cut, and is not the specification's figure. The README gives
both.

Of the 140 um width, 83.6 um are SRAM, which leaves 56.4 um for the three
channels and the margins at the west and east edges. Each channel's width is
set by the cells it must hold at 56% (the data registers, compares and stash
of its table), not by routing. The read data of both banks enters a channel
on M4 over a 37 um span, which holds 770 M4 tracks for 256 wires.

Engine
~~~~~~

The slices stand in one row from west to east, with 10 um channels between
them and a 10 um margin at the west edge. A strip along the north edge, about
20 um high, carries the broadcast bus, the read-back chain, the event
pipelines, the reset pipelines, the clock trunk and the result port buffers.
Long wires in the strip are registered about every 300 um. A 3 um strip along
the south edge holds the header port buffers. The control logic and counters
sit in a region at the east end beside the AXI4-Lite pins. The engine routes
on M1 to M7, with M7 running vertically over the slices. The first-cut
outline is about 1,240 x 130 um.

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
straps, which leaves room for the M7 power straps and for detours.

The north strip's horizontal demand is the 142-bit broadcast bus, the 129-bit
read-back chain, 4 event wires from each slice and the reset and scan-enable
wires, about 310 wires at the east end where they all arrive. A 20 um strip
has 416 M4 and 312 M6 tracks, and the M2 tracks between the cell rails that
the strip's own registers leave free, about 880 usable tracks in all. One
read-back bus per slice would need about 1,200, which is why the replies share
one chain.

Pins per edge
~~~~~~~~~~~~~

C is the number of scan chains of a slice, and T that of the top (see
`Scan`_). C starts at 6.

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 10 8 40 16 12 14

   * - Level
     - Edge
     - Ports
     - Pins
     - Length (um)
     - Mean pitch (um)
   * - slice
     - south
     - header (264 pins), ``scan_in``
     - 264 + C
     - 140
     - 0.52
   * - slice
     - north
     - result (49 pins), ``clk``, ``scan_out``
     - 50 + C
     - 140
     - 2.5
   * - slice
     - west
     - update (142 pins), read-back (129 pins), events (4 pins), ``rst_n``,
       ``scan_en``
     - 277
     - 105
     - 0.38
   * - engine
     - south
     - each slice's header and ``scan_in`` pins, below that slice
     - SLICES x (264 + C)
     - 140 a slice
     - 0.52
   * - engine
     - north
     - each slice's result and ``scan_out`` pins, above that slice, and
       ``clk``
     - SLICES x (49 + C) + 1
     - 140 a slice
     - 2.5
   * - engine
     - east
     - AXI4-Lite (106 pins), ``irq``, ``ctrl_phase``, ``rst_n``,
       ``ctrl_rst_n``, ``scan_en``, the top's scan ports
     - 111 + 2T
     - 130
     - 1.1

Mean pitches are given for six chains in each slice and six in the top. The
densest edges, the slice's and engine's south edges, put one pin on about every tenth M5 track, and the
slice's west edge one on every eighth M4 track. A header pin of the engine
sits directly south of its slice pin, and a header crosses the south strip
in a straight line.

Power
-----

Each 256x128 SRAM is modelled at 6 mW and the 64x28 at 1.5 mW, accessed
every cycle, which is 31.5 mW a slice. With the logic, a slice is estimated at
about 60 mW and the engine at about 0.5 W at TT. Over the first-cut slice
outline (0.0147 mm2) this is 4.1 W/mm2, and the engine averages about
3.1 W/mm2 over its 0.161 mm2. These figures rest on abstract SRAM models and
are estimates.

The specification allows 3% static drop per rail, and the drops of the two
levels add. The slice takes 0.5%, measured from the points where the engine's
M7 straps cross its M6 pins down to the cells, and the engine takes 2.5%,
from the chip's feed points down to the slice pins. The chip grid feeds each
rail at points on a 50 um square pitch, the VSS points offset by half a pitch,
and each point is modelled as a 16 um pad on the M9 straps.

The slice grid has M1 and M2 rails, M5 and M6 straps, and M4 power straps on
the SRAMs joined by M5 over the macros. Its supply pins are its M6 straps. The
engine puts M7 straps onto those pins and keeps M8 and M9 for power only.

Because the slice is measured from the M7 crossings, the drop along its M6
between two M7 straps is counted once, in the slice's 0.5%. A strap fed at
both ends drops i r L^2 / 8 at its middle, where i is the current it collects
per unit length, r its resistance per unit length and L the M7 pitch of its
net. At 4.1 W/mm2 and 0.7 V the current density is 5.9 uA/um2. An M6 strap
0.288 um wide at a 5.4 um pitch (the platform's usual M6 strap) collects
32 uA/um, and with the M6 resistance that the flow uses (about 0.38 ohm a
square) has about 1.3 ohm/um. This gives
2.1 mV (0.30%) at a 20 um M7 pitch and 8.4 mV (1.2%) at 40 um. The M7 straps
of each net are therefore at most 20 um apart over the slices, which leaves
about 0.2% for the M1 and M2 rails, the M5 straps and the vias. The drop
grows with the power density, so a smaller frozen outline needs the M7 pitch
checked again by the same formula. These are estimates from the layer
resistance, and the slice's IR run gives the measured figure.

The engine grid is sized for the slice's 4.1 W/mm2, not the 3.1 W/mm2
average, because the slices are where the current is drawn. Static drop
grows in proportion to current density on a given grid. The stock ASAP7
grid is not enough here, and the engine's M7, M8 and M9 straps have about
twice its conductance. The engine's IR run with the feed model confirms the
sizes.

Scan
----

Scan is full. Flops are swapped to scan flops after the
floorplan and stitched by location after global placement, by script. Each
chain stays inside one slice or the top and holds at most 590 flops, which
keeps room for the ECO's six flops under the specification's 600. A slice
has C = ceil(slice flops / 590) chains, with ``scan_in`` on its south edge and
``scan_out`` on its north edge, and the top has T = ceil(top flops / 590)
chains on the east edge. The engine's slice chains leave beside their slice's
header and result pins. Shift runs at 100 MHz on ``scan_clk``, with
``scan_en`` forcing the clock gates open. No flop has an asynchronous reset.

Threshold voltage
-----------------

Cells are LVT, and SLVT is used only where timing needs it, on at most 25% of
the cells. The project's own script counts the share.

ECO revision
------------

The ECO revision permits frames addressed to the well-known fabric addresses
(D_ID FFFFF0 to FFFFFF) whatever the zoning table holds. The flag is decoded
in the aligner at e1 and carried beside the pipeline to the zone decision at
e7, which takes six flops (registered at e1 to e6) and about 40 gates. The
base layout leaves free sites beside each stage's registers along that path,
and its chains have room for the new flops. The ECO is a script on the routed
slice database that adds or moves at most 150 cells, puts the new flops on
existing clock leaves and chains, and is proved equal to the patched RTL. It
has its own sign-off with the same limits.

Verification
------------

A bit-exact reference model in Python (model/) comes with this
specification, and also runs the table-load Monte Carlo. Each level has a
self-checking testbench written from the specification by someone other than
the RTL's author, with one sustained run at full rate on all slices that
measures throughput and latency and gives the activity for power. The
project's own scripts cover scan shift through each chain, a four-state reset
simulation, flat timing across the levels, the SLVT share, utilization,
channel widths and pin sides.
