Ports and registers
===================

The forwarding engine takes frame headers on SLICES header ports, one for
each lookup slice, and returns one 48-bit result descriptor for each header on
the result port above the same slice. Software writes and reads the tables,
reads the event counters and takes the interrupt through a 32-bit AXI4-Lite
slave. All signals are synchronous to ``clk``, and both resets are active low
and synchronous. No input is ever backpressured.

Cycles and edges are numbered together, so that edge n is the rising edge of
``clk`` that ends cycle n. An input "in cycle n" is sampled at edge n, and a
registered output changes just after an edge and holds for the following
cycle.

Lookup slice
------------

Slice ports
~~~~~~~~~~~

.. list-table:: Ports of ``lookup_slice``
   :header-rows: 1
   :widths: 22 6 12 10 50

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - core clock, at the centre of the edge
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable
   * - ``scan_in``
     - in
     - SCAN_CHAINS
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - SCAN_CHAINS
     - north
     - scan chain outputs
   * - ``hdr_valid``
     - in
     - 1
     - south
     - a header beat is present
   * - ``hdr_start``
     - in
     - 1
     - south
     - the beat is beat 0
   * - ``hdr_port``
     - in
     - 6
     - south
     - source port, sampled with beat 0
   * - ``hdr_data``
     - in
     - 256
     - south
     - beat data
   * - ``res_valid``
     - out
     - 1
     - north
     - a result is present
   * - ``res_desc``
     - out
     - 48
     - north
     - result descriptor, 0 while ``res_valid`` is low
   * - ``upd_valid``
     - in
     - 1
     - west
     - a table command is present, for one cycle
   * - ``upd_op``
     - in
     - 2
     - west
     - command
   * - ``upd_table``
     - in
     - 3
     - west
     - table code
   * - ``upd_row``
     - in
     - 8
     - west
     - row
   * - ``upd_data``
     - in
     - 128
     - west
     - row data for a write
   * - ``rbk_valid``
     - out
     - 1
     - west
     - read-back data is present, for one cycle
   * - ``rbk_data``
     - out
     - 128
     - west
     - row read back, 0 while ``rbk_valid`` is low
   * - ``evt_hit``, ``evt_miss``, ``evt_deny``, ``evt_parse_error``
     - out
     - 1 each
     - west
     - one of these is high with each result, by its action

SCAN_CHAINS is a parameter of ``lookup_slice``, and is 5. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. All outputs are driven from flops.

Headers
~~~~~~~

A header is two beats. Beat 0 (``hdr_valid`` and ``hdr_start`` high) carries
frame bytes 0 to 31, and beat 1 (``hdr_valid`` high, ``hdr_start`` low)
carries bytes 32 to 63. Byte n of a beat is ``hdr_data[255-8*(n%32) -: 8]``,
so byte 0 is in ``hdr_data[255:248]``. ``hdr_start``, ``hdr_port`` and
``hdr_data`` are ignored in a cycle with ``hdr_valid`` low.

A beat 0 opens a header, and the next beat 1 closes it. Idle cycles between
the two beats are allowed, and the header stays open through them. Each
header that a beat 1 closes gives one result, 11 cycles after its
beat 1. Results never merge, vanish or change order.

.. list-table:: Beat sequences
   :header-rows: 1
   :widths: 40 60

   * - Sequence
     - Outcome
   * - beat 0, any idle cycles, beat 1
     - one result, 11 cycles after beat 1
   * - beat 1 while no header is open
     - one ``PARSE_ERROR`` result with code ``ORPHAN``, 11 cycles after that
       beat, with that beat's ``hdr_port`` as source port
   * - beat 0 while a header is open
     - the open header gives one ``PARSE_ERROR`` result with code
       ``ABANDONED`` and its own source port, 11 cycles after the new beat 0,
       and the new beat 0 opens a new header

No two results can fall in one cycle, because each result is 11 cycles after
its own beat and each cycle holds one beat.

Every header without a parse error that finds the slice ready is looked up,
and reads the map at e2, all four banks at e5 and the trunk table at e8,
whatever its fabric, VFT header or hits. A parse error or a ``NOT_READY``
result reads no SRAM. Two headers that are looked up have their beat 1 at
least two cycles apart, and each SRAM is read at most once in two cycles
whatever the beat sequence.

Frame fields
~~~~~~~~~~~~

Positions below are frame bytes, and t is the number of accepted tags.

.. list-table:: Field positions
   :header-rows: 1
   :widths: 35 65

   * - Field
     - Bytes
   * - destination MAC (DA)
     - 0 to 5
   * - source MAC (SA)
     - 6 to 11
   * - tag k (k = 0, 1)
     - 12 + 4k to 15 + 4k: TPID, then TCI (PCP = TCI[15:13], VID = TCI[11:0])
   * - ethertype
     - 12 + 4t and 13 + 4t, must be 0x8906
   * - FCoE header
     - 14 bytes from 14 + 4t, version in the high 4 bits of its first byte
   * - F0, start of the FC part
     - 28 + 4t
   * - VFT header
     - 8 bytes at F0, present when byte F0 (R_CTL) is 0x50. VF_ID is bits
       [12:1] of the big-endian word in bytes F0 to F0 + 3.
   * - F, start of the FC header
     - F0 + 8 with a VFT header, else F0
   * - D_ID
     - F + 1 to F + 3
   * - S_ID
     - F + 5 to F + 7
   * - OX_ID
     - F + 16 and F + 17

The accepted tag sequences are none, one tag with TPID 0x88A8 or 0x8100, and
0x88A8 followed by 0x8100. The VLAN ID used by the map is the VID of the
innermost accepted tag, and the priority (PCP) used for the queue is that of
the outermost. Both are 0 for an untagged frame. R_CTL, TYPE and the rest of
the FC header are not checked.

.. list-table:: Parse errors, highest priority first
   :header-rows: 1
   :widths: 8 17 50 25

   * - Code
     - Name
     - Condition
     - Tag count reported
   * - 4
     - ``TAG_ORDER``
     - 0x8100 followed by 0x88A8 or 0x8100, or 0x88A8 followed by 0x88A8
     - 1
   * - 5
     - ``THIRD_TAG``
     - two accepted tags followed by 0x8100 or 0x88A8
     - 2
   * - 3
     - ``ETHERTYPE``
     - the type after the accepted tags is not 0x8906
     - tags accepted
   * - 6
     - ``VERSION``
     - the FCoE version is not 0
     - tags accepted

When several conditions hold, the first in the table gives the code. Codes
1 (``ORPHAN``) and 2 (``ABANDONED``) come from the beat sequence, and code 7
(``NOT_READY``) from the reset rules in `Ready state`_.

Fabric and keys
~~~~~~~~~~~~~~~

The lookup's fabric index and zoning key type come from the VFT header when
there is one, and from the map otherwise.

.. list-table:: Fabric selection
   :header-rows: 1

   * - Frame
     - Fabric index
     - Zoning key type
   * - VFT header, VF_ID < 128
     - VF_ID (the map entry is ignored)
     - 0
   * - VFT header, VF_ID >= 128
     - none, the result is a lookup miss with fabric field 0
     - none
   * - no VFT header
     - map entry of the VLAN ID, bits [6:0]
     - map entry of the VLAN ID, bit [7]

Fabric 0 is reserved for unmapped VLANs, and a lookup whose fabric is 0 is a
lookup miss whatever the tables hold. A clear-all leaves all map entries 0,
and all VLANs are unmapped until software maps them.

Five hashes are computed, one for each bank and one for the trunk table.
Each is an 8-bit CRC, h = (M(x) x^8) mod P(x) over
GF(2), where the most significant bit of the message M is the highest power,
with no initial value, no reflection and no final XOR. P(x) is x^8 plus the
polynomial in the table below.

.. list-table:: Keys and hashes
   :header-rows: 1
   :widths: 20 55 25

   * - Hash
     - Message, most significant first
     - Polynomial
   * - forwarding bank 0
     - {fabric[6:0], D_ID[23:0]}, 31 bits
     - 0xDF
   * - forwarding bank 1
     - same
     - 0x4D
   * - zoning bank 0
     - {fabric[6:0], key[95:0]}, 103 bits
     - 0x6F
   * - zoning bank 1
     - same
     - 0x7F
   * - trunk
     - {S_ID[23:0], D_ID[23:0], OX_ID[15:0]}, 64 bits
     - 0x31

The zoning key is {48'h0, S_ID, D_ID} for key type 0 and {SA, DA} for key
type 1. The forwarding key is the fabric and D_ID. A bank's hash is the row
of the key's bucket in that bank.

Results
~~~~~~~

.. list-table:: Result descriptor ``res_desc``
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - [1:0]
     - action: 0 ``FORWARD``, 1 ``ZONE_DENY``, 2 ``LOOKUP_MISS``,
       3 ``PARSE_ERROR``
   * - [7:2]
     - egress port
   * - [10:8]
     - queue
   * - [17:11]
     - fabric index
   * - [23:18]
     - source port
   * - [25:24]
     - tag count
   * - [26]
     - VFT header present
   * - [27]
     - forwarding hit from the stash
   * - [28]
     - forwarding hit in bank 1
   * - [29]
     - forwarding key matched more than once
   * - [30]
     - zoning hit from the stash
   * - [31]
     - zoning hit in bank 1
   * - [32]
     - zoning key matched more than once
   * - [33]
     - trunked
   * - [35:34]
     - trunk member index
   * - [41:36]
     - trunk group
   * - [42]
     - queue override used
   * - [45:43]
     - error code: 0 none, 1 ``ORPHAN``, 2 ``ABANDONED``, 3 ``ETHERTYPE``,
       4 ``TAG_ORDER``, 5 ``THIRD_TAG``, 6 ``VERSION``, 7 ``NOT_READY``
   * - [46]
     - zoning hit
   * - [47]
     - forwarding hit

The first of the following rules that applies gives the result. Any field
that a rule does not name is 0.

1. A parse error (codes 1 to 6) gives action ``PARSE_ERROR`` with the error
   code, the source port, the tag count from the table of parse errors, and
   the VFT flag found at F0 for that tag count. An orphan beat reports tag
   count 0 and VFT flag 0. An abandoned header reports the tag count of its
   beat 0 and VFT flag 0, because it has no beat 1.
2. A lookup while the slice is not ready gives action ``LOOKUP_MISS`` with
   error code ``NOT_READY``, the source port, tag count and VFT flag.
3. A lookup in fabric 0, or with a VF_ID of 128 or more, gives action
   ``LOOKUP_MISS`` with fabric field 0, the source port, tag count, VFT flag,
   and the PCP as queue.
4. A forwarding miss gives action ``LOOKUP_MISS`` with the fabric, source
   port, tag count, VFT flag, the PCP as queue and the zoning flags ([30],
   [31], [32], [46]).
5. A forwarding hit gives all fields. The queue is the entry's queue when
   its override bit is set, which also sets [42], and the PCP otherwise. The
   egress port is the entry's port unless the entry is trunked. A trunked
   entry reads trunk row [trunk group], the member index is the trunk hash
   modulo the row's member count (its count field plus 1), and the egress
   port is that member's port.
   Member index and trunk group are 0 for an entry that is not trunked. The
   action is ``ZONE_DENY`` when the zoning key has no match or the winning
   zoning entry has permit 0, and ``FORWARD`` otherwise.

A table's hit flag ([46] or [47]) is set when any entry matches. Its stash
and bank 1 flags tell where the winning match is, and its multiple-match flag
is set when more than one entry matches.

Each result raises one event output in the same cycle as
``res_valid``: ``evt_hit`` for ``FORWARD``, ``evt_miss`` for ``LOOKUP_MISS``,
``evt_deny`` for ``ZONE_DENY`` and ``evt_parse_error`` for ``PARSE_ERROR``.
The event outputs are low in all other cycles.

Tables
~~~~~~

.. list-table:: Table codes ``upd_table``
   :header-rows: 1

   * - Code
     - Table
     - Rows
   * - 0
     - map
     - 256
   * - 1
     - forwarding bank 0
     - 256
   * - 2
     - forwarding bank 1
     - 256
   * - 3
     - zoning bank 0
     - 256
   * - 4
     - zoning bank 1
     - 256
   * - 5
     - trunk
     - 64, ``upd_row[5:0]`` (bits [7:6] ignored)
   * - 6
     - forwarding stash
     - 4, ``upd_row[1:0]`` (bits [7:2] ignored)
   * - 7
     - zoning stash
     - 4, ``upd_row[1:0]`` (bits [7:2] ignored)

The map entry of VLAN v is byte v[3:0] of row v[11:4], at row bits
[8*v[3:0]+7 : 8*v[3:0]]. Bits [6:0] of an entry are the fabric index and bit
[7] the zoning key type (0 for S_ID and D_ID, 1 for the MAC pair).

A forwarding row holds slot 0 in bits [63:0] and slot 1 in bits [127:64]. A
forwarding stash entry is written from bits [63:0] of the row data, keeps
bits [48:0] and reads back 0 above them.

.. list-table:: Forwarding entry, 64 bits
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - valid
   * - [7:1]
     - fabric index
   * - [31:8]
     - D_ID
   * - [37:32]
     - egress port
   * - [38]
     - trunked
   * - [44:39]
     - trunk group
   * - [45]
     - queue override
   * - [48:46]
     - queue
   * - [63:49]
     - reserved, stored in the SRAM and ignored

A zoning row holds one entry. A zoning stash entry keeps bits [105:0] and
reads back 0 above them.

.. list-table:: Zoning entry, 128 bits
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - valid
   * - [1]
     - key type
   * - [8:2]
     - fabric index
   * - [104:9]
     - 96-bit key
   * - [105]
     - permit
   * - [127:106]
     - reserved, stored in the SRAM and ignored

A trunk row is ``upd_data[27:0]``. It reads back with 0 above bit 27.

.. list-table:: Trunk row, 28 bits
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - member count minus 1 (one to four members)
   * - [7:2]
     - member 0 port
   * - [13:8]
     - member 1 port
   * - [19:14]
     - member 2 port
   * - [25:20]
     - member 3 port
   * - [27:26]
     - reserved

An entry matches when it is valid, its fabric equals the lookup's fabric and
its key equals the lookup's key (the D_ID for forwarding, the key type and
the 96-bit key for zoning). When several entries match, one wins in a fixed
order and the others are ignored: bank 0 slot 0, bank 0 slot 1, bank 1
slot 0, bank 1 slot 1, then stash entries 0 to 3 for forwarding, and bank 0,
bank 1, then stash entries 0 to 3 for zoning. Fields of several matches are
never combined.

Table commands
~~~~~~~~~~~~~~

.. list-table:: Commands ``upd_op``
   :header-rows: 1
   :widths: 10 15 75

   * - Code
     - Command
     - Effect
   * - 0
     - ``WRITE``
     - the row of ``upd_table`` becomes ``upd_data``, cut to the width that
       the table keeps
   * - 1
     - ``READ``
     - the row of ``upd_table`` is returned on ``rbk_data``
   * - 2
     - ``CLEAR``
     - row ``upd_row`` becomes 0 in all tables at once: the map, both
       forwarding banks, both zoning banks, the trunk table when the row is
       below 64, and entry ``upd_row`` of both stashes when it is below 4.
       ``upd_table`` is ignored.
   * - 3
     - none
     - nothing

A command is present for one cycle with ``upd_valid`` high, and commands must
be at least two cycles apart. A command in cycle c is registered at edge c.
Each SRAM that the command concerns takes it at edge c + 1 when no lookup
reads that SRAM at edge c + 1, and at edge c + 2 otherwise, which is always
free. The stash flops take it at edge c + 1. The edge at which an SRAM or the
stash takes a command is where the command lands. A ``READ`` that lands at
edge w loads the read-back register at edge w + 1, so ``rbk_valid`` is high
for one cycle, with the row on ``rbk_data``, in cycle w + 2, which is cycle
c + 3 or c + 4.

Ready state
~~~~~~~~~~~

After a reset the slice is not ready, and each header without a parse
error gives ``NOT_READY``. A counter, cleared by the reset, counts ``CLEAR``
commands in row order. A ``CLEAR`` whose row equals the counter advances it at
edge c + 1, and any other ``CLEAR`` leaves it. When the ``CLEAR`` of row 255
advances the counter from 255, the slice becomes ready at that edge. A
complete clear-all, rows 0 to 255 in order, therefore makes the slice ready,
and commands of other kinds may come between its clears. A header is
looked up when the slice became ready at or before its edge e0, and gets
``NOT_READY`` otherwise. By then the rows cleared by the clear-all are
already cleared in all SRAMs that the lookup reads.

Lookups and writes that meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup reads the map at e2, both banks of both tables at e5, and the trunk
table at e8, where e0 is the edge that samples its beat 1. The stash compare
and the payload of the matching stash entries are registered together at e5,
which is the stash's only read edge. A write that lands at edge w is seen by
the lookup as below, and a lookup never sees part of a row or entry from
before a write and part from after it.

.. list-table:: Write of the same row landing at edge w
   :header-rows: 1

   * - Storage
     - Seen when
     - Not seen when
   * - map
     - w <= e1
     - w >= e3 (w = e2 cannot occur)
   * - forwarding and zoning banks
     - w <= e4
     - w >= e6 (w = e5 cannot occur)
   * - stashes
     - w <= e4
     - w >= e5
   * - trunk table
     - w <= e7
     - w >= e9 (w = e8 cannot occur)

A ``CLEAR`` follows the same rules in each table it clears. A ``READ`` that
lands after a ``WRITE`` of the same row returns the written row. A key that
matches both its old and its new place while software moves it gives the
result of the winning place, and sets the multiple-match flag.

Slice reset
~~~~~~~~~~~

``rst_n`` low at an edge clears all valid registers at that edge. Lookups
and commands in flight are dropped without a result or read-back, nothing is
written to an SRAM or a stash at that edge, both stashes are emptied (the
valid bit of every entry is cleared, and a ``READ`` returns the other bits as
they were) and the slice becomes not ready. The SRAMs keep their rows. A
result or read-back due in the cycle after that edge does not appear, and
``res_valid``, ``rbk_valid`` and the event outputs stay low until a header or
read taken after the reset produces one. One cycle of ``rst_n`` low is
enough. A beat or command in the first cycle with ``rst_n`` high is taken.

Forwarding engine
-----------------

Engine ports
~~~~~~~~~~~~

.. list-table:: Ports of ``forwarding_engine``
   :header-rows: 1
   :widths: 24 6 16 12 42

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - core clock, at the centre of the edge
   * - ``rst_n``
     - in
     - 1
     - east
     - core reset
   * - ``ctrl_rst_n``
     - in
     - 1
     - east
     - control reset
   * - ``scan_en``
     - in
     - 1
     - east
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - SCAN_PORTS
     - south, north, east
     - scan chains: each slice's beside its header and result pins, the
       top's on the east edge
   * - ``hdr_valid``, ``hdr_start``
     - in
     - SLICES each
     - south
     - bit i to slice i
   * - ``hdr_port``
     - in
     - 6 x SLICES
     - south
     - bits [6i+5:6i] to slice i
   * - ``hdr_data``
     - in
     - 256 x SLICES
     - south
     - bits [256i+255:256i] to slice i
   * - ``res_valid``
     - out
     - SLICES
     - north
     - bit i from slice i
   * - ``res_desc``
     - out
     - 48 x SLICES
     - north
     - bits [48i+47:48i] from slice i
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     - 1, 1, 12
     - east
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``,
       ``axi_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - east
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - east
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     - 1, 1, 12
     - east
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``,
       ``axi_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - east
     - read data
   * - ``irq``
     - out
     - 1
     - east
     - interrupt, a control-clock register
   * - ``ctrl_phase``
     - out
     - 1
     - east
     - high in each core cycle that ends at a control edge

The header and result ports of slice i are the slice's own, through buffers,
so everything specified for the slice holds at them, and the engine's latency
is also 11 cycles. SCAN_PORTS is 5 x SLICES + 5, which is 45 with eight
slices. Scan bits [5i+4:5i] belong to slice i, and the top's five chains take
the highest five bits. The AXI4-Lite port has no PROT signals.

Below, slice i belongs to group g = floor((SLICES - 1 - i) / 2), so slices
SLICES - 1 and SLICES - 2 are group 0, at the east end. G = ceil(SLICES / 2)
is the number of groups, 4 for seven or eight slices.

Control clock
~~~~~~~~~~~~~

The control clock rises at every other rising edge of ``clk``, called a
control edge, and is high for the high half of that ``clk`` cycle only. A
control cycle is the time between two control edges, normally two core
cycles. ``ctrl_phase`` is a core-clock register output that is high in exactly
the core cycles that end at a control edge. An AXI master must change its
outputs just after a control edge and sample the engine's outputs at control
edges.

AXI4-Lite transfers
~~~~~~~~~~~~~~~~~~~

All AXI outputs are control-clock registers. Each direction has at most one
transfer outstanding. The edges below are core edges, and all handshakes and
effects fall on control edges.

* ``axi_awready`` and ``axi_wready`` are high while their channel is idle
  and the control domain is out of reset. The address and the data are taken
  independently, in one control cycle or in different ones, in either order.
  After its handshake each ready stays low until the write response has been
  taken.
* A write takes effect at the control edge W that ends the control cycle in
  which both address and data are held, one control cycle after the later of
  the two handshakes. ``axi_bvalid`` and ``axi_bresp`` are loaded at W, so
  they are visible from cycle W + 1, and hold until ``axi_bready``. At the
  response handshake both readies rise again.
* ``axi_arready`` is high while the read channel is idle and the control
  domain is out of reset. A read address taken at edge H is answered at
  control edge R = H + 2, where the registers are sampled and ``axi_rdata``,
  ``axi_rresp`` and ``axi_rvalid`` are loaded. ``axi_rvalid`` holds until
  ``axi_rready``, and ``axi_arready`` rises at the read handshake.
* Back to back, with ``axi_bready`` held high, a write whose address and data
  handshakes fall at edge H takes effect at H + 2, has its response taken at
  H + 4, and the next address and data can be taken at H + 6.
* The word address is ``addr[11:2]``, and ``addr[1:0]`` are ignored.

A transfer is answered ``SLVERR`` (2) in these cases, and ``OKAY`` (0)
otherwise:

* a write with ``axi_wstrb`` other than 0xF, which is ignored,
* a read or write of an unmapped address, or of the counters of a slice
  number of SLICES or more, where a read returns 0 and a write is ignored,
* a write to ``CMD`` while ``STATUS.busy`` is 1, or of a ``READ`` command for
  a slice number of SLICES or more, which starts nothing and leaves ``CMD``
  as it was,
* a read of ``RBK_DATA0`` to ``RBK_DATA3`` while ``STATUS.error`` is 1, which
  returns 0.

Writes with ``axi_wstrb`` 0xF to ``INFO``, ``STATUS`` and ``RBK_DATA0`` to
``RBK_DATA3`` are ignored and answered ``OKAY``.

Registers
~~~~~~~~~

Registers are 32 bits wide at byte addresses. Bits not named read 0.

.. list-table:: Register map
   :header-rows: 1
   :widths: 18 16 12 54

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``INFO``
     - RO
     - [3:0] SLICES, [7:4] reset depth D (4), [15:8] slice latency (11),
       [31:16] revision, 0x0001 in the base revision and 0x0002 in the ECO
       revision
   * - 0x004
     - ``STATUS``
     - RO
     - [0] busy, [1] reload, [2] error, [3] rbk_valid
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - [0] command done, [1] reload needed
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - [1:0] enable for each ``IRQ_STATUS`` bit
   * - 0x010 to 0x01C
     - ``CMD_DATA0`` to ``CMD_DATA3``
     - RW
     - row data bits [31:0], [63:32], [95:64] and [127:96] of a ``WRITE``
   * - 0x020
     - ``CMD``
     - RW
     - [1:0] op, [6:4] table, [15:8] row, [19:16] slice. A write starts the
       command, and a read returns the last command accepted.
   * - 0x030 to 0x03C
     - ``RBK_DATA0`` to ``RBK_DATA3``
     - RO
     - row bits [31:0], [63:32], [95:64] and [127:96] of the last ``READ``
   * - 0x100 + 16s + 4k
     - ``COUNT`` of slice s, kind k
     - RO, a write clears
     - 32-bit count that wraps, of results with action ``FORWARD`` (k = 0),
       ``LOOKUP_MISS`` (k = 1), ``ZONE_DENY`` (k = 2) and ``PARSE_ERROR``
       (k = 3)

``STATUS.busy`` is 1 while a command runs and while the core domain is in
reset. ``STATUS.reload`` is set by a core reset and cleared when a
``CLEAR_ALL`` completes. ``STATUS.error`` is set when a core reset cuts a
command and cleared when a command is accepted. ``STATUS.rbk_valid`` is set
when a ``READ`` completes, and cleared when a ``READ`` is accepted and by a
core reset, so it stays set through later writes and clears. ``irq`` is high
when some bit is 1 in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. It is loaded at
the same control edge as the status bits, so it rises in the cycle after the
edge that sets the bit it follows.

Commands
~~~~~~~~

The ``CMD`` op field selects the command. Table codes, row formats and the
effect of each command in a slice are those of the slice's table commands.

.. list-table:: Command ops
   :header-rows: 1
   :widths: 10 16 74

   * - Op
     - Command
     - Effect
   * - 0
     - ``WRITE``
     - writes ``CMD_DATA0`` to ``CMD_DATA3`` into the row of the table in
       every slice
   * - 1
     - ``READ``
     - reads the row of the table in slice ``CMD.slice`` into ``RBK_DATA0``
       to ``RBK_DATA3``
   * - 2
     - ``CLEAR``
     - clears the row in all tables of all slices
   * - 3
     - ``CLEAR_ALL``
     - clears rows 0 to 255 in order in all slices, which also makes the
       slices ready

A command starts at the control edge W at which its ``CMD`` write takes
effect, unless it is refused there. Commands never overlap, because a ``CMD``
write that takes effect at or before the done edge of the running command is
refused, so no command overtakes another. The core finishes a command at a
control edge, called done, where ``STATUS.busy`` falls and ``IRQ_STATUS``
bit 0 is set. Reads that sample at W or before see busy 0 (unless something
else is running), reads from W + 2 up to the done edge see 1, and reads from
done + 2 on see 0.

.. list-table:: Command timing from W
   :header-rows: 1
   :widths: 14 40 46

   * - Command
     - At the slice pins
     - Done
   * - ``WRITE``, ``CLEAR``
     - ``upd_valid`` in cycle W + 1 + g in each slice
     - at the first control edge at or after W + G + 2 (W + 6 with four
       groups)
   * - ``CLEAR_ALL``
     - row r as a ``CLEAR`` in cycle W + 1 + 2r + g
     - at the first control edge at or after W + 512 + G (W + 516 with four
       groups), where ``STATUS.reload`` clears
   * - ``READ`` of slice s
     - ``upd_valid`` in cycle W + 1 + g of slice s only
     - at W + 6 + 2g when the read lands at c + 1 in the slice, and at
       W + 8 + 2g when it lands at c + 2. ``RBK_DATA`` is loaded at edge
       W + 5 + 2g or W + 6 + 2g, and ``STATUS.rbk_valid`` is set at done.

A reply from slice i in cycle t reaches the top in cycle t + 1 + g and is
loaded into ``RBK_DATA`` at edge t + 1 + g.

Counters
~~~~~~~~

Each result raises one event in its slice, and the event reaches its
counter through four registers, the same number for all slices. A result at
``res_valid[i]`` in cycle n is added to its counter at edge n + 4. A counter
read answered at control edge R counts exactly the results in cycles up to
R - 5. A counter write (any data, ``axi_wstrb`` 0xF) clears the counter at
its control edge W, so the counter is 0 from cycle W + 1, or 1 when a result
was added at edge W. Counters are cleared by the core reset.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - an AXI read and write in the same cycle
     - independent. A read that samples at the edge where a write takes
       effect returns the value from before the write.
   * - a counter read while results arrive
     - the count of results in cycles up to R - 5
   * - a counter clear and an increment at one edge
     - the counter is 1
   * - an ``IRQ_STATUS`` clear and the event that sets the same bit at one
       edge
     - the bit stays set
   * - a ``CMD`` write that takes effect at or before the done edge of the
       running command, or while the core is in reset
     - refused with ``SLVERR``, and nothing starts
   * - one ``WRITE`` or ``CLEAR`` and lookups in several slices
     - the command is at the pins of slice SLICES - 1 first and of slice 0
       last, up to G - 1 = 3 cycles apart. With the slice's own landing at
       c + 1 or c + 2, the same row lands in two slices at most 4 edges
       apart, so lookups in the same cycle in two slices can see the old and
       the new row.
   * - a core reset during a command
     - the command is cut, as specified under the resets

Resets
~~~~~~

Each reset pin is registered and pipelined to depth D = 4, so the top's own
logic and each slice's ``rst_n`` see the pin's value of cycle n in cycle
n + 4. Below, release numbering counts cycle 1 as the first core cycle with
the pin high again, and assertion numbering counts cycle 1 as the first core
cycle with the pin low.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum
     - Reason
   * - ``rst_n``
     - G + 1 cycles (5 with four groups)
     - The read-back chain data and the event pipelines have no reset of
       their own. They are flushed with zeros from the slices, which give 0
       from the cycle after their first reset edge, and the far group takes
       G + 1 cycles to flush. The reset also lasts at least one control
       edge.
   * - ``ctrl_rst_n``
     - 2 cycles
     - the cycle in which the divider is loaded closed, and one control edge
       inside the reset as the top sees it

Shorter resets are not supported. When both are asserted, each must last its
own minimum, and they may overlap in any way and in either order.

.. list-table:: What each reset clears
   :header-rows: 1
   :widths: 14 50 36

   * - Reset
     - Clears
     - Leaves
   * - ``rst_n``
     - each slice as specified for the slice reset, the broadcaster (a
       running command is cut), the update pipeline valids, the read-back
       chain (its data flushed), the event pipelines (flushed), all counters
       (to 0) and ``STATUS.rbk_valid``. It sets ``STATUS.reload``.
       ``RBK_DATA`` holds no defined value until the next ``READ``
       completes.
     - the control domain, the control clock and ``ctrl_phase``, ``CMD``,
       ``CMD_DATA``, the ``IRQ_STATUS`` and ``IRQ_ENABLE`` bits
   * - ``ctrl_rst_n``
     - the AXI channels (readies and valids low, transfers taken but not
       answered are dropped), ``IRQ_STATUS``, ``IRQ_ENABLE``, ``irq``,
       ``STATUS.error``, ``CMD`` (to 0), the record of the running command,
       and the divider's phase
     - ``CMD_DATA`` (undefined until written) and the whole core domain. A
       running command runs to its end and shows in ``STATUS.busy``, but its
       end sets no ``IRQ_STATUS`` bit.

While the top sees the core reset (release cycles up to 4),
``STATUS.busy`` reads 1 and a ``CMD`` write is refused. A command that is
running when the core reset reaches the top is cut. ``STATUS.error`` and
``IRQ_STATUS`` bit 0 are set at the first control edge inside the core reset,
unless the control domain is in reset at that edge or a control reset has
cleared the record of the running command, in which case neither is set.
When ``STATUS.error`` is set, ``RBK_DATA`` reads answer ``SLVERR`` until the
next command is accepted. A core reset sets ``STATUS.reload`` and clears
``STATUS.rbk_valid`` at the edge that ends assertion cycle 5 (D + 1), so a
read that samples at that edge still sees their old values. ``IRQ_STATUS``
bit 1 is set at the first control edge at which the control domain sees the
core out of reset after seeing it in reset (release cycle 5 or 6). When the
control domain is in reset at that edge or at the control edge before it, as
when both resets are released together, the bit is not set, but
``STATUS.reload`` still reads 1.

.. list-table:: First transfer after each reset, in release numbering
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Port
     - First transfer
   * - ``rst_n``
     - headers, all slices
     - cycle 5 (D + 1). A beat in cycle 4 is ignored.
   * - ``rst_n``
     - a ``CMD`` write
     - accepted when it takes effect at a control edge ending cycle 5 or
       later, refused with ``SLVERR`` at cycle 4 or earlier
   * - ``rst_n``
     - AXI handshakes
     - not affected
   * - ``ctrl_rst_n``
     - AXI address and data handshakes
     - at the control edge ending cycle 5 after a reset of an odd number of
       cycles, and cycle 6 after an even number (the first cycle from 5 on
       with ``ctrl_phase`` high), with the readies high through that control
       cycle
   * - ``ctrl_rst_n``
     - headers
     - not affected

In assertion numbering, the last handshake before a control reset can fall at
the control edge ending cycle 4, and none falls from cycle 5 until the
release cycle above. This holds for the responses too. A write response or
read data that is not taken by the last control edge before the reset,
including one that this edge would load, is dropped, and the write takes
effect all the same.

Headers, results and events around a core reset follow from the depth D. In
assertion numbering, with the pin low in cycles 1 to L, the results in
cycle 0 and earlier are counted, the results in cycles 1 to L are not, and no
slice gives a result in cycles L + 1 to L + 4.

The control clock divider toggles in each core cycle, through both resets.
A core reset never touches it. When a control reset reaches the top, in
assertion cycle 5 (D + 1), the divider is loaded with its gate-closed value
for that one cycle and then divides again, so ``ctrl_phase`` is 0 in cycle 5,
1 in cycle 6, 0 in cycle 7 and so on. Up to cycle 4 the old phase runs on, so
one control cycle can last three core cycles, and none is shorter than two.

In a four-state simulation the divider is unknown until the control reset
pipeline has seen ``ctrl_rst_n`` high and then low. A simulation that starts
from unknown state must therefore hold ``ctrl_rst_n`` high for two cycles
before the power-on reset.

ECO revision
------------

The ECO revision changes one rule. A forwarding hit whose extracted D_ID
lies in FFFFF0 to FFFFFF (a well-known fabric address) gives action
``FORWARD`` whatever the zoning table holds, so that a zoning miss or a
zoning entry with permit 0 no longer gives ``ZONE_DENY``. Rule 5 then reads:
the action is ``ZONE_DENY`` when the D_ID lies outside FFFFF0 to FFFFFF and
the zoning key has no match or the winning zoning entry has permit 0, and
``FORWARD`` otherwise. The D_ID is taken from
the FC header at the start that the tag count and the VFT header select, as
for the lookup key. The rules of the base revision apply otherwise, in the
same order, and the table gives the outcome for each case that meets a
well-known D_ID.

.. list-table:: Outcome for a well-known D_ID
   :header-rows: 1

   * - Case
     - Action
     - Event
   * - parse error (codes 1 to 6)
     - ``PARSE_ERROR``, as in the base revision
     - ``evt_parse_error``
   * - lookup while the slice is not ready
     - ``LOOKUP_MISS`` with ``NOT_READY``
     - ``evt_miss``
   * - fabric 0, or a VF_ID of 128 or more
     - ``LOOKUP_MISS`` with fabric field 0
     - ``evt_miss``
   * - forwarding miss
     - ``LOOKUP_MISS``
     - ``evt_miss``
   * - forwarding hit, zoning miss
     - ``FORWARD``
     - ``evt_hit``
   * - forwarding hit, winning zoning entry with permit 0
     - ``FORWARD``
     - ``evt_hit``
   * - forwarding hit, winning zoning entry with permit 1
     - ``FORWARD``
     - ``evt_hit``

Every field of a permitted result is as rule 5 gives it, and the zoning
flags ([30], [31], [32], [46]) still report what the zoning lookup found, so
a permitted zoning miss reads zoning hit 0 with action ``FORWARD``. At the
engine, such a result counts in the hit counter (k = 0) and never in the
zone-deny counter. D_ID FFFFEF and every other D_ID keep the base outcome.
All ports, registers, latencies and timing are as in the base revision,
except for the revision field of ``INFO``, which reads 0x0002. You can tell
the two revisions apart by reading ``INFO`` [31:16] after the power-on reset
(0x0001 for the base revision, 0x0002 for the ECO revision). Each bit of the
field is driven by one of a pair of tie cells, and the ECO moves bits 0 and 1
to their other tie in metal, so no cell is added at the top.
