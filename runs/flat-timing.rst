Flat timing across the levels
=============================

Run: ``make check-flat-timing check-clock-skew`` on the routed engine with every slice
copy's final netlist and parasitics.

The engine's own timing reads each slice through its Liberty view and met at SS. The
flat run, which times every path through the slices' own cells, found two header paths
that missed.

.. code-block:: text

   flat timing: func_SS    setup     -8.0 ps  hold     20.9 ps
   hdr_data -> slice[0].u_lookup_slice.u_header_aligner.beat0_error[1]   -8.0 ps
   hdr_data -> slice[7].u_lookup_slice.u_header_aligner.beat0_error[1]   -6.1 ps

The engine counts the 400 ps header budget from the mean clock arrival of its own
registers, while the slice met the same 400 ps from its own mean arrival. The slices'
registers arrive up to 25 ps from the engine's mean (the skew check reads 78.9 ps of
spread at SS), so a slice that closed its header inputs with a few ps to spare can miss
once placed. The slice's header budget is now 450 ps and its result budget 550 ps, 50 ps
tighter than the engine's, which is the 5% of the period that the skew check allows
between levels.

.. list-table::
   :header-rows: 1

   * - flat timing
     - before
     - after
   * - setup, func, SS
     - -8.0 ps
     - +97.2 ps
   * - hold, func, FF
     - +5.9 ps
     - +5.1 ps
   * - setup, shift, SS
     - +5547.0 ps
     - +5626.6 ps
   * - hold, shift, FF
     - +7.8 ps
     - +6.3 ps

The same rebuild took the new hash polynomials. The skew check after it reads the
registers of every slice within -24.8 to +15.2 ps of the common mean at SS, inside the
50 ps window.
