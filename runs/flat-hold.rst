Flat hold at FF after the engine's repair changes
=================================================

Runs: ``make signoff`` from a clean checkout of commit 7baead5 (sign-off of all four
configurations and the own checks), then the engine flow of commit f15d107 with ``make
check-flat-timing check-clock-skew check-flat-timing-eco check-clock-skew-eco``.

The clean build of 7baead5 gave SIGNOFF PASS for the slice, the engine and the ECO slice, but
the own flat timing across the levels failed hold at FF in both revisions.

.. code-block:: text

   flat timing: func_FF    setup    316.2 ps  hold     -2.2 ps
   flat timing: func_FF: hold slack -2.2 ps, see build/checks/flat/engine/func_FF/paths.rpt
   slice[7].u_lookup_slice/u_header_aligner.beat0_source_mac[24]$_DFF_P_/D  300.1  297.9  -2.2 (VIOLATED)

All 100 worst hold ends were header registers of slices 5, 6 and 7, whose clock pins the
tree reaches last. The engine's own timing read the same header inputs at +6.1 ps. The
constraints take the minimum input delay of 0 from the register at the mean clock arrival.
At the engine alone that mean is over the top's own registers (a read-back link register at
252.0 ps at FF), while flat timing takes it over every register, the slices' included (a
zoning stash register of slice 5 at 243.1 ps). The header inputs therefore arrive about 9 ps
earlier in flat timing, against the same capture clocks. The engine's repairs of runs
engine-buffers and engine-hold had cut the header padding from 1,199 hold cells to 2, which
left no room for that difference. A first fix that widened only the header inputs left the
scan inputs, which also feed the slices' chains with a minimum delay of 0, at -0.6 ps.

The engine's route stage now repairs hold with a minimum input delay 10 ps wider on the header
and scan inputs (``slice_input_hold_margin`` in flow/engine/setup.tcl). Only the repairs see
it; the constraints that sign-off reads are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - 7baead5
     - f15d107
   * - flat hold at FF, func / shift
     - -2.2 / +0.4 ps
     - +4.2 / +7.8 ps
   * - flat hold at FF, ECO revision, func
     - -3.0 ps
     - +4.2 ps
   * - flat setup at SS, func
     - +114.5 ps
     - +80.4 ps
   * - header inputs at the engine alone, FF, func / shift (flow)
     - +6.1 / +6.9 ps
     - +16.1 / +16.3 ps
   * - hold cells at the engine
     - 346
     - 856
   * - clock skew over every level, SS / FF
     - passed (figure not kept)
     - 61.0 / 52.7 ps

The margin was the only change and reaches only the header and scan inputs, so the 510 hold
cells that the engine gained (346 to 856) pad those inputs. Sign-off of the clean build of
5df5339 read hold at FF +2.2 ps and setup at SS +67.9 ps at the engine (runs/signoff-release.rst),
against +1.4 ps and +101.9 ps in run engine-buffers; its worst setup path is now a header input.

The clock skew check still passes, since every register lies within 50 ps of the common
mean. Balancing the slices' clock pins more finely than one BUFx4 a step would remove the
cause, and was not tried.
