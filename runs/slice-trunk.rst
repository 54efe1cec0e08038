Slice trunk SRAM placement
==========================

Run: ``make route-slice`` on the first slice floorplan, then again with the trunk SRAM
moved.

The first floorplan put the 64x28 trunk SRAM in the north strip above the forwarding
channel, where the trunk address and read data meet the member select. Global routing
reported 428 gcell edges over capacity, all in the north strip between the forwarding
banks and the map. The congestion map showed the result registers, the trunk SRAM's pins
and the north ends of the forwarding channel crowding the same few rows of the strip,
while the channel mouths themselves were not hot.

The trunk SRAM moved flush into the north-east corner, over the second zoning bank,
which leaves the strip above the forwarding pair to the member select and the result
registers. No soft blockages were added, since the mouths were not congested.

.. list-table::
   :header-rows: 1

   * - figure
     - trunk over chF
     - trunk in the north-east corner
   * - global-route overflow
     - 428
     - 25
   * - detailed-route violations
     - not run
     - 0
   * - placed setup slack at SS
     - -
     - +30.7 ps
   * - routed setup slack at SS
     - -
     - +28.8 ps
   * - routed hold slack at FF
     - -
     - +7.8 ps

The hold padding of this run was heavy (2,592 delay cells, about 5 points of
utilization), which the run slice-hold took up.
