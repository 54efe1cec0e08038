First engine layout
===================

Run: ``make gds-engine`` with the slice views of the run slice-hold.

The first scan stitch ordered the top's chains from west to east along the north
strip. Their ends then sat 900 um from the east-edge scan ports, and the functional
timing after placement missed by about 450 ps on the scan port paths, which keep their
functional budget. Each chain now takes a share of the east region, runs west along one
lane of the north strip and comes back east, so both ends sit near their ports.

The clock tree balances the top's registers against the slices' insertion delay from
their Liberty views. After the tree, slice 0 was about 45 ps early, which cost its header
inputs 30 ps. A step after the tree adds buffers in front of any slice clock pin more than
10 ps early, and the slices now arrive at 318 to 344 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack at SS
     - hold slack
   * - placed
     - +120.9 ps
     - not run
   * - clock tree
     - +34.0 ps
     - +6.8 ps
   * - routed, extracted
     - +51.0 ps
     - -1.0 ps

The routed hold miss was on ``hdr_data[1009]`` into slice 3. About 2,800 hold cells pad
the header inputs, because the engine's header budget has a minimum input delay of 0 from
the top's mean clock arrival, and the repair adds about 3,750 repeaters on the 200 to 500
um update and read-back wires. The router finished with 0 violations and global routing
with 0 overflow after adjustment.
