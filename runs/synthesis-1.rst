First synthesis
===============

Run: ``make synth-slice synth-engine`` on the first complete RTL, registers kept, LVT
first with SLVT allowed, the engine with ``lookup_slice`` as a black box.

.. code-block:: text

   slice   cells 7772  logic_cells 7765  flops 2836  clock_gates 43  slvt_share_pct 0.0  macros 6
   engine  cells 9524  logic_cells 9515  flops 2708  clock_gates 46  slvt_share_pct 0.0  macros 8
   slice:  the clock of 1000 ps is met with 7 ps to spare, by an estimate of the layout
   engine: the clock of 1000 ps is met with 91 ps to spare, by an estimate of the layout

The slice came out at about a third of the planned 25,000 cells. Its largest units are
the key hashes (1,901 cells), the zoning table (1,809), the table port (1,303) and the
forwarding table (1,016), and its 2,836 flops are mostly pipeline and stash registers. No
unit was padded or cut.

The sizing rule takes the SLICES from 6 to 8 whose total comes nearest 212,000 cells.

.. list-table::
   :header-rows: 1

   * - SLICES
     - total cells
   * - 6
     - 56,156
   * - 7
     - 63,928
   * - 8
     - 71,700

SLICES stays at 8. The design is therefore about 72,000 cells, not the 212,000 that the
specification expected, and the README says so. The flop counts also set the scan
chains: 5 chains of at most 590 flops a slice and 5 at the top.
