Slice static drop
=================

Run: ``signoff run signoff/slice.toml`` (whole), then ``--only power,ir`` on each grid
change, and the whole run again on the final grid (runs/signoff-slice.txt).

The first whole sign-off of the slice failed ir. One VDD feed point lay in the margin
outside the slice's M6 straps, so its VDD drop could not be judged, and VSS read 1.26%
against the slice's 0.5% share.

.. code-block:: text

   fail drop/VSS | 1.2577 % (at most 0.5), 8.8 mV at u_trunk_select.u_trunk.u_macro (96.797, 99.84)
   error drop/VDD | power.sources: ['M6', 0.72, 1.977] lies on no wire of VDD

The feed points now skip the engine M7 straps that cross the margin. The trunk SRAM draws
4.3 mW at TT (the locked 1.5 mW and 2.8 mW of internal power from its Liberty view) through
eight 0.096 um M4 pins a net, about eight times the current density of a 256x128. It was
reached only by the core's 0.12 um M5 straps, six a net, each joined to a pin by two small
cuts, 0.9 um of thin M4 from the pin's centre, and one M6 pair at its foot. One M4 segment
and one via gave about 6 of the 8.8 mV.

A macro grid over the trunk SRAM now puts 0.216 um M5 straps every 0.576 um, which take the
kit's bar vias onto M4 (an eighth of the old via resistance), and an extra M6 pair along the
core's top edge feeds it from above.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - static drop VDD
     - 1.19%
     - 0.31%
   * - static drop VSS
     - 1.26%
     - 0.33%
   * - worst point
     - trunk SRAM
     - a clock leaf buffer in the forwarding channel
   * - routed setup slack at SS (sign-off)
     - +100.0 ps
     - +89.1 ps
   * - utilization, specification's measure
     - 55.5%
     - 56.4%

The whole run on the new grid ended SIGNOFF PASS.
