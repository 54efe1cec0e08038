Engine sign-off
===============

Runs: ``signoff run signoff/engine.toml`` (whole) on the first engine layout, then
``--only ir,power`` and ``--only slack,electrical,routing,placement,grid,macros`` on each
change, and the whole run again with ``--record`` on the final layout
(runs/signoff-engine.txt).

The first whole run failed structure, electrical, slack and ir.

.. code-block:: text

   fail drop/VDD: 2.711 % (at most 2.5), 19 mV at slice[6].u_lookup_slice (754.884, 55.185)
   fail drop/VSS: 3.4433 % (at most 2.5), 24.1 mV at slice[4].u_lookup_slice (524.484, 54.801)
   fail slew/func/SS: 3 pins over; worst u_broadcaster.rbk_data[33]$_DFF_P_/D 0.3452 ns (at most 0.32)
   fail port_buffers: 578 ports meet logic with no buffer or pad between
   fail hold/shift/FF: -0.004353 ns, axi_wdata[26] to u_axi_lite_slave.write_data[26]

Structure failed on the AXI response bit and byte-address bits that the slave never uses,
now listed with their reasons. The drop analysis feeds each slice's 51.5 mW in at its M6
pins, and the current then flows sideways on M8 to the nearest M9 bundle of its net, 20 to
24 um away. M8 had one 1.6 um strap a net every 10.8 um; it now has a 1.8 um strap a net
every 6 um, about 2.2 times the sideways conductance, under the width at which M8 needs two
cuts. The flow had no slew repair after the tree, so the long read-back and update wires
were up to 25 ps over at SS; slew is now repaired on the global routes. The ports that run
straight to a slice pin had been left without a buffer and now get one. Hold repair also
runs in shift mode, where the AXI registers' clock arrives about 37 ps after the mean that
the shift budgets count from.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - final run
   * - static drop VDD
     - 2.71%
     - 1.46% (--only ir run)
   * - static drop VSS
     - 3.44%
     - 2.02%
   * - worst slew at SS
     - 0.345 ns
     - under 0.32 ns
   * - ports without a buffer
     - 578
     - 0
   * - setup slack at SS
     - +106.6 ps
     - +69.5 ps
   * - hold slack at FF, func and shift
     - -4.35 ps (shift)
     - -0.3 ps (func), -1.2 ps (shift)
   * - placed cells (no fill or taps)
     - 16,416
     - 27,579
   * - verdict
     - FAIL: structure, electrical, slack, ir, levels
     - FAIL: slack, drc

The final run leaves two misses, listed in signoff/pending. Hold misses by 0.3 ps in
func and 1.2 ps in shift at FF on hdr_data[1181] into slice 4, after the port buffers
were added in front of the hold cells. DRC found 3,374 M4.W.3 markers at the trunk SRAM
corner of each slice, where the bar vias of the slice's dense M5 grid over the trunk SRAM
(runs/slice-ir.rst) leave M4 widths at even multiples of the minimum. The slice's own run
checked windows that missed that corner and passed. The slew repair added about 8,100
buffers, mostly on long wires rather than at the 40 slew violators, which a later run can
trim. Levels passed, since the slice's whole run on the same GDS ended SIGNOFF PASS.
