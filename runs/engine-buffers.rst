Engine buffer count
===================

Runs: engine-signoff (final), the layout of the last whole sign-off, and engine-buffers, the
engine flow of this record from ``3_1_global`` on the same floorplan and slice views, checked
with ``signoff run`` and ``--only slack,electrical,clocks,power`` on its routed DEF. Buffers
are counted in the filled database by the name each repair gives its cells, and put in a
group by the registers, ports and slice pins at the two ends of their buffer tree.

Placed cells at the engine had grown from 16,416 in the first layout to 27,579. The repair
of slew, load and fanout added 3,680 buffers at placement and 8,283 on the global routes,
where it found only 56 slew violations. Most of them sat on the update and read-back wires,
about eleven on each update net.

.. code-block:: text

   engine-signoff:  placed_cells 27579
   engine-buffers:  pass slew/func/SS 0 pins over; worst _17027_/C 0.3011 ns (at most 0.32)
   engine-buffers:  pass capacitance/func/SS 0 pins over; worst input29982/Y 3.783 fF (at most 23.04)
   engine-buffers:  pass port_buffers 0 ports meet logic with no buffer or pad between

Cause
-----

The router's repair also buffers against crosstalk, which no limit asks for and sign-off
does not time. On the global routes it held 6,581 nets that run into a slice pin or over a
slice to 60% of the slice pins' 320 ps slew limit, and cut 1,425 long wires for it (the 275
cells named for wire length at placement came from the same cure). On the same global
routes, with that cure off, the repair inserted 132 buffers in place of 8,283 and left no
slew or load violation. The flow gives no wire length limit, and the port buffers (2,220
inputs, 478 outputs) go in after global placement, one a port, as sign-off's port buffer
check asks.

The 10% slew margin on the global routes stays. The repair keeps an allowance of its own for
routing on each net close to its limit when the margin given is small: on the same wires a
margin of 0% gave 634 buffers, 5% 425 and 10% 222. With estimates taken from the extraction
rules (runs/engine-hold.rst) the worst extracted slew reads 0.301 ns against 0.32.

Without any repeater the update and read-back nets read up to 3.3 ns of slew on the global
routes, 408 of their 1,604 nets over 1 ns, so the buses do need repeaters. An update net
runs west from its stage along the north strip and drops down the channel west of each slice
that it feeds. flow/engine/repeaters.tcl puts a BUFx4 at the top of each such channel west
of the driver, in front of the slice pin and every load beyond it, before the repair: 1,136
repeaters on 572 nets. The repair then adds 330 on the update bus, behind weak stage
drivers, behind repeaters with the longest runs and on the 12 valid bits that cross a group
without a tap. The same flow without the script put 2,010 buffers on the update bus. For the
read-back chain a scripted repeater at the group boundary or halfway between a link register
and the next merge gates did not save the one buffer that the repair puts on each link net,
so the read-back wires are left to the repair.

Fix
---

The router's buffering against crosstalk is turned off in every stage
(``keep_repairs_to_limits`` in tools/pnr_hook.tcl), the estimates follow the extraction
rules, the update bus gets its repeaters by script, and the repairs keep only what a limit
or a timing path needs.

.. list-table:: Inserted cells by net group, engine-signoff (final) against engine-buffers
   :header-rows: 1

   * - net group
     - repair buffers
     - scripted repeaters
     - port buffers
     - hold cells
   * - header feed-throughs
     - 0, 0
     - 0, 0
     - 2,112, 2,112
     - 1,199, 2
   * - result feed-throughs
     - 0, 0
     - 0, 0
     - 392, 392
     - 617, 0
   * - update broadcast
     - 6,545, 330
     - 0, 1,136
     - 4, 3
     - 161, 26
   * - read-back chain
     - 4,201, 738
     - 0, 0
     - 0, 1
     - 188, 64
   * - events
     - 455, 121
     - 0, 0
     - 1, 1
     - 94, 42
   * - resets
     - 70, 25
     - 0, 0
     - 2, 2
     - 23, 9
   * - scan
     - 200, 118
     - 0, 0
     - 85, 85
     - 131, 9
   * - control and counters
     - 400, 18
     - 0, 0
     - 102, 102
     - 548, 194
   * - all
     - 11,871, 1,350
     - 0, 1,136
     - 2,698, 2,698
     - 2,961, 346

.. list-table:: Results
   :header-rows: 1

   * - figure
     - engine-signoff (final)
     - engine-buffers
   * - placed cells (no taps or fill)
     - 27,578
     - 15,513
   * - buffers of the repair at placement, on global routes
     - 3,680, 8,283
     - 1,131, 222
   * - hold cells
     - 2,961
     - 346
   * - setup slack at SS, flow (5_2_route)
     - +69.8 ps
     - +104.3 ps
   * - setup slack at SS, sign-off
     - +69.5 ps
     - +101.9 ps
   * - hold slack at FF, sign-off, func and shift
     - -0.3 ps, -1.2 ps
     - +1.4 ps, +1.4 ps
   * - power at TT, sign-off, cells of the top
     - 2.83 mW
     - 2.49 mW
   * - global route, gcell edges over the adjusted capacity
     - 547 (702 tracks), 0 over the real one
     - 389 (434 tracks), 0 over the real one
   * - router DRC violations
     - 0
     - 0
   * - wire length
     - 610,509 um
     - 582,730 um

The power figure is the top's own cells on the workload activity. The sign-off run of
engine-buffers left out the slices' 412 mW, which the whole run takes from the levels check.
Leakage fell from 63 to 26 uW. The clock tree has 303 buffers and 6 slice clock delays
before, 259 and 3 after. The hold cells and the setup slack are discussed in
runs/engine-hold.rst.

Not checked
-----------

Only slack, electrical, clocks and power were run on engine-buffers. DRC, LVS, routing,
placement, IR drop and the equivalence of the new netlist wait for the next whole run. The
group of a buffer is read from the registers near its tree, which can put a few cells of a
merge gate or a scan link in the neighbouring group.
