Engine header input hold
========================

Runs: engine-signoff (final) and engine-buffers (runs/engine-buffers.rst), the second checked
with ``signoff run`` and ``--only slack,electrical,clocks,power`` on its routed DEF.

The header inputs have a minimum delay of 0 from the engine's mean clock arrival, and so has
every input in shift mode. The last whole sign-off failed hold on them at FF, while the route
stage had reported 3.6 ps to spare with the slow and fast corners loaded together.

.. code-block:: text

   fail hold/func/FF -0.000298 ns (at least 0), hdr_data[1181] to slice[4].u_lookup_slice/hdr_data[157]; 1 of 8534 endpoints miss
   fail hold/shift/FF -0.00118 ns (at least 0), hdr_data[1181] to slice[4].u_lookup_slice/hdr_data[157]; 6 of 8534 endpoints miss

The failing path runs from the port through its BUFx2 port buffer to the slice pin, with no
hold cell. The port buffers go in at placement, ahead of every hold repair, so the order of
the two was not the cause: the repair never saw the miss.

Cause
-----

The constraints take the register whose clock arrives at the mean from the timing that is
loaded when they are read. The clock stage read them before the tree's wires were estimated
and the route stage before the global routes, so the reference register stood off the mean
on the wires that were repaired. On the routed engine-signoff layout, with FF loaded alone,
hdr_data[1181] reads +4.7 ps with the constraints read before the parasitics, and -0.9 ps
(func) and -2.6 ps (shift) with them read after, against sign-off's -0.3 and -1.2 ps. With
the constraints read after, sign-off read every header input between 0.9 ps under and 3.2 ps
over the flow's extracted timing.

The estimates went by the platform's mean wire values and not by the extraction rules. On
the global routes of the same layout the header inputs read 16.5 ps better on average than
extracted, up to 27.6 ps, and the result outputs 24 ps worse. The repair on the global routes
left the header inputs alone and padded the result outputs with 572 hold cells that the
extracted wires did not need. With the rules, the extraction read the header inputs between
2.1 ps under and 2.6 ps over the estimate on the same global routes. At the clock stage the
stale reference made the header inputs look about 14 ps worse than they were, which cost
1,199 hold cells and 818 port buffers sized up to delay cells. Shift mode was repaired only
there, on the placement.

Fix
---

* The constraints of both modes are read again after every estimate and extraction. The
  clock and route stages time shift mode at FF as a second scene beside the functional mode,
  so every hold repair covers both modes.
* The estimates follow the extraction rules (``estimate_as_extracted`` in tools/pnr_hook.tcl).
* Hold is padded only where it misses the margin: to 0 at the clock stage, to 5 ps on the
  global routes, and to 4 ps on the extracted wires, after which the route stage routes the
  changed nets again. The last round is needed because the global routes foretell the clocks
  of a few gated branches up to 20 ps early. In engine-buffers that left 4 ends under the
  margin once extracted (the worst at +1.5 ps), and in the same flow without the update
  repeaters scan shift paths into those branches missed by up to 5.7 ps.
* The fill stage reports hold at FF in both modes with the fast corner loaded alone, since
  with several the generated control clock mixes their latencies.

.. code-block:: text

   6_1_fill func: worst hold slack at FF 4.0 ps, on the header inputs 6.1 ps
   6_1_fill shift: worst hold slack at FF 4.0 ps, on the header inputs 6.9 ps
   pass hold/func/FF 0.001415 ns (at least 0), u_update_pipeline.stage[3].mask[1]$_DFF_P_/QN to u_update_pipeline.stage[3].data[88]$_DFF_P_/SI
   pass hold/shift/FF 0.001415 ns (at least 0), u_update_pipeline.stage[3].mask[1]$_DFF_P_/QN to u_update_pipeline.stage[3].data[88]$_DFF_P_/SI

.. list-table:: Hold at FF and setup at SS, engine-signoff (final) against engine-buffers
   :header-rows: 1

   * - figure
     - engine-signoff (final)
     - engine-buffers
   * - header inputs, flow, FF alone, func and shift
     - -0.9 ps, -2.6 ps (read afterwards)
     - +6.1 ps, +6.9 ps
   * - header inputs, sign-off, func and shift
     - -0.3 ps, -1.2 ps
     - +6.1 ps, +6.0 ps
   * - worst hold, flow
     - +3.6 ps (func, two corners)
     - +4.0 ps (func and shift, FF alone)
   * - worst hold, sign-off, func and shift
     - -0.3 ps, -1.2 ps
     - +1.4 ps, +1.4 ps
   * - setup, flow and sign-off
     - +69.8 ps, +69.5 ps
     - +104.3 ps, +101.9 ps
   * - hold cells at the engine
     - 2,961
     - 346

.. list-table:: Hold padding of the inputs with a minimum delay of 0, hold cells and port buffers sized up to delay cells
   :header-rows: 1

   * - inputs
     - each slice
     - engine, engine-signoff (final)
     - engine, engine-buffers
   * - header
     - 307 and 14
     - 1,199 and 818
     - 2 and 108
   * - update
     - 20 and 5
     - no such inputs
     - no such inputs
   * - AXI4-Lite
     - no such inputs
     - 11 and 18
     - 7 and 3
   * - scan inputs
     - 6 and 0
     - 36 and 20
     - 9 and 1
   * - resets and scan enable
     - 0 and 1
     - 0 and 1
     - 0 and 0

The slice's figures are those of its routed layout in build/slice/pnr, which this record did
not change. Its eight copies carry 2,456 hold cells on the header inputs.

The header inputs' padding follows the tree, because their hold slack is the time from the
mean clock arrival of the top's registers to the slice clock pins. The same flow without the
update repeaters built a tree whose mean stood 14.5 ps earlier at FF against slice pins at
about the same times, and padded the header inputs with 957 hold cells, to +3.9 ps (func) and
+4.6 ps (shift).

Not checked
-----------

The worst hold at sign-off, +1.4 ps on a scan shift path, stands 2.6 ps under the flow's
reading. The clock and route stages still repair with both corners loaded, so the control
clock's latency mixes them there. The slice clock balancing adds a BUFx4 of about 30 ps at a
time, which left slices 5 and 6 some 15 to 18 ps after the others at SS. Flat timing across
both levels was not run again.
