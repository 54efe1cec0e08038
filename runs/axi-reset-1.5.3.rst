Release 1.5.3: AXI responses inside a control reset
===================================================

The engine answered a write or a read that took effect at the last control edge before a
control reset inside that reset. In assertion numbering, with ``ctrl_rst_n`` low from cycle 1
and ``ctrl_phase`` high in cycles 2 and 4, a write whose address and data handshakes fell at
edge 2 took effect at edge 4 and loaded ``axi_bvalid`` there. The valid stayed high in
cycles 5 and 6, and a master holding ``axi_bready`` high completed the response at the control
edge ending cycle 6, where the top already saw the reset. A read answered at edge 4 did the
same with ``axi_rvalid``. The readies were already low, as doc/interface.rst (Resets) has
them.

**Cause.** In ``rtl/axi_lite_slave.sv`` the next state of both valids was cleared by the
control reset as the top sees it, from assertion cycle 5, while the ready registers use the
early reset, two core cycles ahead, and fall at the last control edge before the reset. The
valids fell one control edge later than the readies.

**Test.** The engine testbench of the specification's limits now fails any B or R handshake
at a control edge at which the top sees the control reset (it allowed one at the first such
edge before), and its master drops unanswered transfers when the top first sees the reset.
On the RTL of release 1.5.2 with that testbench (sign-off's design and bench checks of
``engine``, run on 2026-12-27):

.. code-block:: text

   FAIL  bench        10 of 13 items passed, 34 s
           fail run/test=reset_ctrl: BENCH FAIL, after: ERROR cycle 1379: B response during a control reset
           fail run/test=reset_both,seed=1: BENCH FAIL, after: ERROR cycle 2758: B response during a control reset
           fail run/test=reset_both,seed=2: BENCH FAIL, after: ERROR cycle 1379: B response during a control reset

**Fix.** Both valid next-state terms are cleared by the early reset, as the readies are
(commit e90ba05). A response not taken by the last control edge before the reset, including
one that this edge would load, is dropped, and the write takes effect all the same. With the
fix the design, bench, coverage and mutant checks of ``engine`` and ``engine_eco`` pass (13 and
15 bench runs, every mutant caught), and the ECO revision's testbench patch applies
unchanged. The reference model leaves the AXI port to its caller and did not change.

The layout
----------

The slice's RTL did not change, and its layout rebuilt identical to release 1.5.2's (same
figures in every sign-off check). The engine was laid out again by a new run of its flow from
synthesis, which took 9,709 cells against 9,731.

**First build (commit e90ba05).** A clean ``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF
PASS on all eight configurations, and every own check passed and failed its bad inputs but
one: ``make check-clock-skew`` failed in both revisions at both grades.

.. code-block:: text

   clock skew: SS: top                        register core_clk   2489  min  344.1  mean  384.9  max  431.8 ps  mean   +6.6 ps off
   clock skew: SS: skew 87.7 ps over every level
   clock skew: SS: 14 registers more than 50.00 ps from the mean
   clock skew: SS: 18 registers more than 45.45 ps from the mean   (the 1.1 GHz run)

The late registers were all ungated registers of the first tap's tree (event pipeline stage 0,
the reset registers of slices 0 and 1 and of group 3, one read-back valid, two update masks
and a spare flop), 428.9 to 431.8 ps at SS against a mean of 378.3 ps over every level, and
256 to 263 ps at FF against 244.1 ps. The tree builder had reached them from one BUFx4 below
the tap, through two more BUFx4 on each branch, with the branch buffers spread over 176 um of
the north strip. Such long wires from small drivers slow down more from FF to SS than the
tap's gated branches, which hold most of its 291 registers, so these leaves sat 33 ps after
their tap's mean at SS and 17 ps at FF. The taps are balanced
at FF, and the tap's delay cells already put it 20 ps late at SS.

**Fix.** The engine's clock stage now sizes every buffer from a tap down to a leaf that
arrives more than 15 ps after its tap's mean at SS to BUFx12, before the taps are balanced
(commit 409a159, doc/plan.rst, Timing across the levels). On the same netlist it sized
7 buffers under three leaves, among them the first tree buffer below the first tap, which all
six of its ungated leaves share, the three late ones among them. Two other changes were tried on the same netlist and not kept: a skew bound of 20 ps for the
tree builder in place of 40 built the same tree, and a limit of 50 um between tree cells left
the fourth tap (``clock_tap_tree_3``) 30.7 ps from its latency target at FF, which stops the
clock stage.

.. list-table:: The engine's clock arrivals, sign-off's extraction of each build
   :header-rows: 1

   * - figure
     - release 1.5.2 (81d6ee5)
     - first build (e90ba05)
     - release 1.5.3 (409a159)
   * - skew over every level, SS / FF
     - 59.9 / 47.1 ps
     - 87.7 / 49.1 ps
     - 58.0 / 50.4 ps
   * - registers outside the window at 1.0 / 1.1 GHz
     - 0 / 0
     - 14 / 18
     - 0 / 0
   * - the top's core clock registers at SS, earliest to latest
     -
     - 344.1 to 431.8 ps
     - 358.9 to 416.8 ps
   * - farthest register from the mean of every level, SS / FF
     -
     - 53.5 / 30.3 ps
     - 30.8 / 30.5 ps

**Release build (commit 409a159).** A clean ``make signoff SIGNOFF_FLAGS=--record`` gave
SIGNOFF PASS on all eight configurations, and every own check passed and failed its bad
inputs, and each configuration then passed with ``--release`` on that build
(runs/signoff-release.rst). Its engine layout is the same, DEF for DEF, as the trial of
the fix on the first build's netlist. At SS the latest register of the top now lies 27.1 ps
after the mean of every level and the earliest 30.8 ps before it.

.. list-table:: Release 1.5.3 against release 1.5.2
   :header-rows: 1

   * - figure
     - release 1.5.2 (81d6ee5)
     - release 1.5.3 (409a159)
     - from
   * - setup at SS, engine, 1.0 / 1.1 GHz
     - +143.6 / +52.6 ps
     - +136.9 / +45.9 ps
     - sign-off slack
   * - hold at FF, engine
     - +2.4 ps
     - +2.2 ps
     - sign-off slack
   * - flat timing, setup at 1.0 / 1.1 GHz, hold
     - +150.7 / +59.7, +2.4 ps
     - +146.0 / +55.0, +2.2 ps
     - ``make check-flat-timing``
   * - skew over every level, SS / FF
     - 59.9 / 47.1 ps
     - 58.0 / 50.4 ps
     - ``make check-clock-skew``
   * - slice clock pins, SS / FF
     - 1.8 / 2.1 ps
     - 1.6 / 1.9 ps
     - ``make check-clock-pins``
   * - offset of the top's mean from each copy's, SS / FF
     - +8.1 to +10.1 / +1.0 to +3.2 ps
     - +8.1 to +9.8 / -0.0 to +1.8 ps
     - ``make check-port-budgets``
   * - the top's port registers from its mean
     - 34.8 ps
     - 32.9 ps
     - sign-off clocks
   * - results' minimum, functional / shift margin
     - +1.2 / +2.7 ps
     - +4.3 / +4.6 ps
     - ``make check-port-budgets``
   * - update row and control maximum margin
     - +73.0 ps
     - +87.9 ps
     - ``make check-port-budgets``
   * - read-back and event minimum margin
     - +10.0 ps
     - +10.3 ps
     - ``make check-port-budgets``
   * - top padding, cells and area
     - 107, 8.1 um2
     - 103, 8.7 um2
     - ``make report-hold-classes-engine``
   * - the top's own logic power at TT, 1.0 / 1.1 GHz
     - 2.58 / 2.83 mW
     - 2.55 / 2.80 mW
     - ``make report-power-groups``
   * - the top's clock network at TT, 1.0 / 1.1 GHz
     - 1.00 / 1.10 mW
     - 1.03 / 1.13 mW
     - ``make report-power-groups``
   * - cells at synthesis, engine
     - 9,731
     - 9,709
     - sign-off size
   * - placed cells, engine
     - 16,624
     - 16,473
     - sign-off placement
   * - SLVT share, engine
     - 2.8%
     - 1.1%
     - ``make check-slvt``
   * - engine ECO: cells added, moved, removed; nets rerouted
     - 0, 0, 0; 2
     - 0, 0, 0; 2
     - sign-off frozen

On the new placement the engine's setup slack fell by 6.7 ps and its SLVT share from 2.8% to
1.1%, and every path still meets 909 ps. The top's hold, padding and power figures moved by a
few percent. Every slice figure is unchanged, and so are the slice ECO and its timing through
the used spares.

What failed or was not run
--------------------------

* The first build (commit e90ba05) failed ``make check-clock-skew`` and
  ``make check-clock-skew-eco`` at both grades, as above; every other check passed. It was not
  released.
* The bench was run on the old RTL with the new testbench only for the engine's base
  revision; the ECO revision's bench was run only on the mended RTL.
* The fix of the late leaves was judged on the flow's own extraction of the trial layout (flat
  timing, clock skew, port budgets and clock pins, all passing) before the release build
  repeated every check on sign-off's extraction. The two tried changes that were not kept
  were judged at the clock stage only.
* ``make report-flat-block-hold`` was not run on this release.
