ECO reference netlist
=====================

Runs: ``make reference-slice-eco eco-slice views-slice-eco gds-slice-eco gds-engine-eco
equiv-slice-eco equiv-bad-slice-eco``, whole sign-off runs of ``slice_eco`` and
``engine_eco``, and the release run of commit b93edf2 (``runs/signoff-release.rst``), whose
figures the tables give.

In release 1.0 the ECO slice was judged against a synthesis of the patched RTL. Sign-off's
equiv check could not decide two trunk-hash registers there, because that synthesis had
reordered their XOR trees (``runs/eco-slice.rst``). The ECO therefore also copied the cones of
those two registers from the patched synthesis: 40 gates added and 13 swept that have nothing
to do with the change, reroutes around the trunk hash, and a register list
(``SLICE_ECO_REBUILD``) that had to be measured again after any synthesis.

The ECO's reference netlist is now the base revision's synthesized netlist with the ECO patch
applied (``build/slice_eco/reference/lookup_slice.v``). ``flow/eco_patch.py`` computes that
patch against the synthesized base netlist, keeping the new registers as synthesized, and
``flow/slice/eco_reference.tcl`` applies it with the same edit procedure as the layout's ECO
(``flow/eco_edit.tcl``). The layout's patch is still computed against the routed base netlist.
Both patches hold the same 4 registers and 13 gates and remove the old zone deny gate; the
layout's also removes two hold cells that fed it. ``signoff/slice_eco.toml`` names the
reference as its synthesized netlist, so sign-off's rtl check compares it with the patched RTL
and its equiv check compares the ECO layout with it. The trunk-hash copy and
``SLICE_ECO_REBUILD`` are gone.

.. code-block:: text

   ECO reference: 7753 cells before, 7769 after, 17 added, 1 removed, 1 pins reconnected
   ECO: base chain lengths 567 567 567 567 568
   ECO: chain lengths 567 568 570 567 568
   eco_route: worst setup slack 86.4 ps, total 0.0 ps
   eco_route: worst hold slack 1.2 ps
   ECO: 3 repair cells added
   eco_repair: worst hold slack 7.1 ps
   ECO: 20 cells added, 0 base cells moved or resized, 3 removed, 57 nets routed again

Proofs
------

``make equiv-slice-eco`` runs four proofs. The reference and the ECO netlist are each proved
equal to the patched RTL with free registers, as the base revision's netlists are. The
reference is proved equal to the patched synthesis, and the ECO netlist to the reference,
register by register: every register keeps its RTL name in both netlists, so the proof pairs
them by name and decides each point in about 3 seconds. All four ended EQUIVALENT (exit 0).

``make equiv-bad-slice-eco`` shows the register-by-register proofs refuting three bad ECOs,
each with a definite difference (exit 1), the point that differs and a trace:

.. list-table::
   :header-rows: 1

   * - bad ECO
     - compared with
     - first point that differs
   * - a patch made through the ECO's own steps from a decode that also permits FFFFEF
       (``tests/cases/eco_bad_decode.patch``)
     - the patched synthesis
     - ``u_result_builder.stage1_well_known:data``
   * - the ECO netlist with the zone deny gate's flag input tied off
       (``flow/eco_tie_flag.py``)
     - the reference
     - ``u_result_builder.stage8_outcome[32]:data``
   * - the ECO netlist with OR5 in place of the decode's AND5
     - the reference
     - ``u_result_builder.stage1_well_known:data``

In release 1.0 the decode that ORs ended INCONCLUSIVE (exit 2) against the patched synthesis.
The free-register proof against the patched RTL also ended undecided on the first two bad
ECOs after several minutes, because its random runs never reach a D_ID of FFFFEF. The
refutation was also run once on the good ECO netlist, where it failed as it must ("ended with
exit status 0, not a difference").

Before and after
----------------

Release 1.0 is the clean sign-off of commit 5df5339, and the ECO reference is the clean
sign-off of commit b93edf2. Slack is sign-off's, setup at SS and hold at FF, the worst over
the functional and shift modes; flat timing and skew are the project's checks with the ECO
slice inside the base engine.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO reference
   * - ECO slice cells added, moved, resized, removed
     - 60, 0, 0, 16
     - 20, 0, 0, 3
   * - cells added by kind
     - 4 flops, 13 flag and zone deny gates, 40 trunk-hash gates, 3 hold cells
     - 4 flops, 13 flag and zone deny gates, 3 hold cells
   * - nets routed again, by the ECO script's count
     - 206
     - 57
   * - nets rerouted, by sign-off's frozen comparison
     - not recorded
     - 77
   * - chains before the ECO
     - 567, 567, 567, 567, 568
     - 567, 567, 567, 567, 568
   * - chains after the ECO (chain 1 takes stage 7, chain 2 stages 1, 3 and 5)
     - 567, 568, 570, 567, 568
     - 567, 568, 570, 567, 568
   * - slice_eco setup, func / shift
     - +89.5 ps / +5,574.3 ps
     - +88.3 ps / +5,573.0 ps
   * - slice_eco hold, func / shift
     - +5.7 ps / +5.7 ps
     - +5.6 ps / +5.6 ps
   * - engine_eco setup, func / shift
     - +67.4 ps / +5,467.4 ps
     - +67.3 ps / +5,467.4 ps
   * - engine_eco hold, func / shift
     - +2.2 ps / +2.2 ps
     - +2.2 ps / +2.2 ps
   * - flat timing with the ECO slice, setup SS / hold FF (func)
     - +82.1 ps / +4.2 ps
     - +82.0 ps / +4.2 ps
   * - clock skew over every level with the ECO slice, SS / FF
     - 60.8 ps / 53.0 ps
     - 61.0 ps / 53.0 ps
   * - slice_eco utilization, the specification's measure
     - 56.6%
     - 56.5%
   * - equivalence of the broken decode
     - INCONCLUSIVE (exit 2)
     - NOT-EQUIVALENT (exit 1), with two more bad ECOs

Sign-off's rtl check of slice_eco rests 38 of 9,434 compare points, the next states of trunk
and zone hash registers of ``u_key_hash``, on random cycles rather than a proof, as it does
for the base slice (38 of 9,422). The check passes; the equivalence tool proves the reference
equal to the patched RTL in full. Sign-off's equiv check of slice_eco proves every point.
