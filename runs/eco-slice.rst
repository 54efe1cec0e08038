Slice ECO for the well-known destinations
=========================================

This record describes the ECO of release 1.0. Release 1.1 replaced its reference netlist and
dropped the trunk-hash copy described below (``runs/eco-reference.rst``).

Run: ``make synth-slice-eco eco-slice views-slice-eco gds-slice-eco gds-engine-eco
equiv-slice-eco equiv-bad-slice-eco check-scan-slice-eco check-scan-engine-eco``, then
``signoff run signoff/slice_eco.toml`` with ``--only frozen,goals``, ``--only equiv,rtl``,
``--only slack,electrical``, ``--only placement,routing`` and ``--only
structure,antenna,drc,lvs``, each with its own output folder.

The ECO starts from the final base database, ``build/slice/final/lookup_slice.odb``. It is
written unchanged from the filled database, its DEF is the frozen start of sign-off, and its
netlist comes from the same session, so the patch is computed against exactly the cells and
nets that the ECO edits. ``flow/eco_patch.py`` simulates both netlists on 4,096 random
patterns, with every register output, SRAM read port and port as an input that both share,
and compares every register input, clock gate enable, SRAM input and output port. The new
netlist differs at the four flag registers and at ``u_result_builder.stage8_outcome[32]``
(the zone deny bit). Their cones are copied from the resynthesized netlist down to the first
net of the base with the same function. The decode stops at the complemented D_ID bits of the
aligner's field select. The zone deny bit becomes one OA211 gate of the zoning table's hit
and permit registers, the flag and the data input of the forward hit bit
(``stage8_outcome[7]``). The OA21 gate and two hold cells that fed the old zone deny bit are
swept.

The first build passed every proof of the equivalence tool, but sign-off's own equivalence
check failed against the resynthesized netlist:

.. code-block:: text

   error registers: 2 of 2840 registers' next states are undecided: u_key_hash.stage1_trunk_hash[0], u_key_hash.stage1_trunk_hash[3]

The decode adds a load to the D_ID bits, and synthesis of the patched RTL reordered the XOR
trees of the trunk hash that those bits feed (bit 3 went from nine XOR2 cells and six full
adders to three and eight). The layout keeps the base order, and the proof of those two bits
ran out of its conflict budget. The cones of the two registers are now copied from the
patched netlist as well (``SLICE_ECO_REBUILD`` in ``flow/eco.mk``). That adds 40 gates and
sweeps 14 old ones, and sign-off's equivalence check then passed.

Each flop starts at its priority register and takes that register's clock leaf and scan
enable net, so no clock cell is added, moved or resized. The base cells are locked around
each legalization. A flop joins its chain ahead of the scan flop whose scan input link passes
nearest. Because the new flops sit on gated leaves, which arrive about 25 ps before the
ungated ones, two of the scan links they joined missed the 7 ps hold margin at the first
route (worst +1.1 ps), as did the new path into the zone deny bit. Three delay cells were
added in a second round, and repair_design found nothing to do.

.. list-table:: Patch
   :header-rows: 1

   * - part
     - cells
   * - flag registers (SDFHx1, LVT)
     - 4
   * - D_ID decode (OR4, two OR5, INV, four AND2, AND5)
     - 9
   * - inverters between the flag stages
     - 3
   * - zone deny gate (OA211)
     - 1
   * - trunk hash bits 0 and 3, copied for the proof
     - 40
   * - hold delay cells (HB1)
     - 3
   * - removed (old zone deny gate, two hold cells, 13 trunk hash gates)
     - 16

.. list-table:: New flops in the scan chains
   :header-rows: 1

   * - register
     - chain
     - spliced ahead of
   * - ``u_result_builder.stage1_well_known``
     - 2
     - ``u_key_hash.stage1_zone0_mac[3]``
   * - ``u_result_builder.stage3_well_known``
     - 2
     - ``u_result_builder.stage1_well_known``
   * - ``u_result_builder.stage5_well_known``
     - 2
     - ``u_key_hash.stage3_forward1[2]``
   * - ``u_result_builder.stage7_well_known``
     - 1
     - ``u_forwarding_table.payload[11]``

The chains hold 567, 568, 570, 567 and 568 flops (567, 567, 567, 567 and 568 in the base).
The scan shift passed through all five chains of the ECO slice and all 45 chains of the base
engine with the ECO slice inside.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - cells added, moved, resized, removed
     - -
     - 60, 0, 0, 16
   * - nets rerouted
     - -
     - 206
   * - setup slack, func, SS
     - +89.1 ps (slice-ir)
     - +89.5 ps
   * - hold slack, func, FF
     - +5.5 ps (slice-ir)
     - +5.7 ps
   * - setup slack, shift, SS
     - -
     - +5,574 ps
   * - hold slack, shift, FF
     - -
     - +5.7 ps
   * - hold slack, func and shift, SS
     - -
     - +20.5 ps
   * - setup slack, func, FF
     - -
     - +237.1 ps
   * - worst setup and hold in the flow's extraction
     - +86.1 ps, +7.1 ps
     - +86.4 ps, +7.1 ps

frozen (clock tree, pins, pin order, outline, ports), equiv, rtl, slack, electrical,
placement, routing (0 router violations), structure, drc and lvs passed; antenna is not
applicable on this kit. The equivalence tool proved the ECO netlist equal to the patched RTL
and to the resynthesized netlist, and left a copy whose decode ORs in place of ANDing
unproved. The same stage also ran unchanged on a scratch base with hold padded to 10 ps
(334 more padded ends, other cell and net names): 59 cells added, none moved, and both proofs
and the scan shift passed.

goals failed in that run, because it measured no bench figures and its budget goal names the
sum ``cells_added + cells_moved`` as a figure, which sign-off does not compute. Written as a
``value`` formula, the goal read 60 against the limit of 150. The rtl check rests 37 of its
9,434 compare points on random cycles, the trunk hash among them. The drc deck ran on 36 of
the die's 121 windows. The ECO engine's own sign-off, flat timing across the levels and
``SLICE_ECO_REBUILD`` against any later synthesis were not run here. A change of either
revision's synthesis can leave other registers undecided, and the list must then be measured
again.
