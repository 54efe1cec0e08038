Unannotated drivers in the flat timing
======================================

Every session of the flat timing (``make check-flat-timing``: the engine's
netlist with eight copies of the slice's, each under its own SPEF, in both
modes at SS and FF) reported 1,992 drivers without parasitics, and no record
named them. The session now lists them with
``report_parasitic_annotation -report_unannotated`` and writes each one, with
its net, its loads across the levels and its cell's output function, to
``unannotated.tsv`` in the session's folder.

The first listing ran on release 1.2's build (commit bd01939). All 1,992 lie
inside the slices, 249 in each copy, and the engine's top has none. They are
the same in both modes, both corners and both slice revisions.

.. list-table:: Unannotated drivers of release 1.2, each slice copy
   :header-rows: 1

   * - Class
     - A copy
     - All
     - Why the net has no parasitics
   * - no load
     - 244
     - 1,952
     - Carry outputs (``CON``) of full adders whose net holds that pin alone.
       The routed DEF keeps such a net unrouted, so extraction writes no
       section for it.
   * - open output
     - 5
     - 40
     - Buffers that synthesis put ahead of ``scan_out[0]`` to ``[4]`` from a
       tie cell. The stitch drove those ports from the chain flops and left
       the buffers' outputs without a net.

No class is a routed wire without parasitics. Nets that cross between the
engine and a slice take parasitics from both SPEF files (``slice[0]/res_valid``
has 0.484 fF inside the slice and 2.577 fF at the top), and no driver has some
of its loads annotated and others not. The annotation therefore needed no
fix, and every slack stayed as it was.

.. code-block:: text

   flat timing: func_SS    setup    106.3 ps  hold     11.7 ps  unannotated drivers 1992 (40 open output, 1952 no load)
   flat timing: func_FF    setup    320.7 ps  hold      3.9 ps  unannotated drivers 1992 (40 open output, 1952 no load)
   flat timing: shift_SS   setup   5652.2 ps  hold     31.0 ps  unannotated drivers 1992 (40 open output, 1952 no load)
   flat timing: shift_FF   setup   5795.7 ps  hold      9.3 ps  unannotated drivers 1992 (40 open output, 1952 no load)

The check now accepts three classes only, each by a rule that the session
tests: an open output (the pin has no net), a net without a load (nothing is
timed through it and no arc reads its load), and a tie output (the cell's
function is a constant, so no path is timed through its wire). A driver of
any other kind, or one with some loads unannotated, fails the check and is
printed by name. ``make check-bad-annotation`` removes the section of the
first net that joins two cells (``_00001_``, driven by
``u_table_port.rbk_data[0]``) from a copy of the slice's SPEF, and the check
fails on exactly that driver:

.. code-block:: text

   flat timing: func_SS: drivers without parasitics of no justified class: 1
   flat timing: func_SS:   u_table_port.rbk_data[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L, net _00001_, 2 loads)
   flat timing: FAIL

Release 1.3's spare cells add their open gate outputs to the open-output class,
and their tie-high nets and the unused revision ties to the class of nets
without loads. In the clean ``make signoff`` of release 1.3 (commit ee2ae56)
every session listed 4,621 unannotated drivers, 2,452 open outputs and 2,169
nets without loads, and the check passed; with the ECO slice, 4,525 (2,356 and
2,169).
