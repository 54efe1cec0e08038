ECO revision testbench
======================

Runs:

* ``make eco-sources``, which applies eco/engine_tb.patch, eco/rtl.patch and
  eco/slice_tb.patch to copies of rtl/ and tb/ under build/eco
* ``signoff run signoff/slice_eco.toml --only design,bench`` and the same for
  signoff/engine_eco.toml
* ``signoff run signoff/slice_eco.toml --only coverage,mutants`` and the same for the
  engine, then ``--only mutants --seed 2`` and ``--seed 3`` on the slice
* ``signoff run signoff/slice.toml --only design,bench`` and the same for the engine, on
  the unchanged rtl/ and tb/
* the ECO benches on the base RTL, through a scratch design file that names rtl/ with the
  bench files of build/eco
* ``make model-test``

The ECO benches are the base benches with the well-known rule in their own references and
one more test each. The slice reference and the engine's ``expected_result`` permit a
forwarding hit whose D_ID lies in FFFFF0 to FFFFFF, so every base run now also checks that
all other D_IDs keep their base outcome. ``+test=cases`` also replays
tests/cases/slice_eco_directed.vec, which model/gen_cases.py renders with the model's ECO
switch (``LookupSlice(eco=True)``) and checks against 388 stated outcomes. The model's
self-test shows that the two base case files give the same outputs in both revisions, so
the ECO bench replays them unchanged.

The slice's ``+test=eco`` states 363 outcomes of its own and judges them against its
reference, which in turn judges the RTL. It covers these cases:

* well-known D_IDs during a clear-all that skips row 6, during a complete clear-all and in
  the cycle of ``CLEAR`` 255, all ``NOT_READY``
* FFFFEF, FFFFF0, FFFFF8 and FFFFFF against a deny entry (bank 0, bank 1, the stash, and
  bank 0 over a permitting stash copy), no entry and a permit entry, behind zero, one and
  two tags, with and without a VFT header, one header every two cycles
* every low nibble of FFFFFx, and FFFFFx with each of bits 23 to 4 cleared in turn
* permitted and denied lookups alternating at full rate, with orphan beats, abandoned
  headers and parse errors of the other kind between them
* zoning writes to bank 0, bank 1 and the stash landing at e3 to e8 of two lookups one
  header apart, and a permit withdrawn in place at the same edges
* forwarding misses, an unmapped VLAN, VF_IDs 128, 148 and 4095, every parse error code
  and MAC-pair zoning, all with well-known D_IDs
* random commands, permit bits flipped among them, under 300 full-rate headers

The engine's ``+test=eco`` routes well-known D_IDs in fabric 1 against deny entries and
sends eight flows (three permitted, two FFFFEF denied, two misses and an ethertype error)
at full rate on all eight slices. Each slice then gets 24 scripted headers, and each
``COUNT`` register must grow by the number sent of its kind (9 hits, 6 zone denies, 6
misses and 3 parse errors). Last, a deny entry is written under well-known traffic, after
which every hit counter has grown and no zone-deny counter has.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Run
     - Runs
     - Result
   * - slice_eco design,bench
     - 12
     - all pass, 0.51 s of simulation, 500 headers a kcycle, latency 11
   * - engine_eco design,bench
     - 11
     - all pass, 1.65 s of simulation, 4000 headers a kcycle, latency 11
   * - slice design,bench (base)
     - 10
     - all pass
   * - engine design,bench (base)
     - 9
     - all pass
   * - ECO slice bench on the base RTL
     - 12
     - cases, eco and eco seed 2 fail (172 mismatching vector cycles, 240 and 228
       errors), the other 9 pass
   * - ECO engine bench on the base RTL
     - 11
     - eco and eco seed 2 fail (1007 and 1018 errors), the other 9 pass

.. code-block:: text

   [8050] cases: tests/cases/slice_eco_directed.vec: 2130 cycles, 172 mismatching
   [1317] eco: ERROR result for beat 1 in cycle 1306
       expected c00080a0a0a4 (forward egress 41 queue 0 fabric 20 port 40 tags 0 vft 0 ...
       got      c00080a0a0a5 (deny egress 41 queue 0 fabric 20 port 40 tags 0 vft 0 ...

.. list-table:: Coverage and mutants on the patched RTL
   :header-rows: 1

   * - Run
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - slice_eco coverage,mutants
     - 100% (394 of 394)
     - 100% (117 of 117)
     - 30 of 30
     - 20 of 20
   * - slice_eco mutants, seed 2
     - -
     - -
     - 30 of 30
     - 20 of 20
   * - slice_eco mutants, seed 3
     - -
     - -
     - 30 of 30
     - 20 of 20
   * - engine_eco coverage,mutants
     - 99.13% (567 of 572)
     - 99.47% (189 of 190)
     - 29 of 30
     - 20 of 20

The engine's uncovered lines are the same aligner lines as in the base engine run. The seed
3 draw put a mutant on the new flag (``well_known_destination`` stuck at 0), which
``+test=eco`` caught.

Survivors
---------

The engine's one survivor is the base engine's as well. It inverts bit 9 of the constant in
``low == 16'hFFFE`` (slice_counters.sv:51), which only a counter that has reached 65,534
events can show, so no test was added.

In the first seed 2 draw, ``u_table_port.clear_count[0]`` stuck at 1 survived every run.
With that bit stuck, the clears of odd rows still advance the ready counter, so a clear-all
that misses an even row still makes the slice ready. ``+test=eco`` now begins with a clear
of every row but row 6 and expects ``NOT_READY`` after it, and the seed 2 draw above was run
again with that test in place. The base bench has the same gap.

The base bench's ``+test=reset`` now closes that gap. After a reset it clears every row
but one even row drawn from its seed (rows 20, 48 and 146 for seeds 1, 2 and 3), and
expects ``NOT_READY`` after that clear, after the skipped row is cleared alone, and in the
cycle of the last clear of the rows above it, then a served lookup. On a scratch copy of
the RTL with the bit stuck, each reset run fails on those three lookups. In ``signoff run
signoff/slice.toml --only mutants --seed 2`` the mutant is now caught by ``+test=reset``
and the draw scores 30 of 30 and 20 of 20. In ``signoff run signoff/slice.toml --only
design,bench`` the reset runs take 9,162 to 9,430 cycles, up from 8,089 to 8,568.

Mutants of the new logic
------------------------

The default draws put no mutant on the well-known logic and the seed 3 draw only one, so
35 mutants of it were made by hand on a scratch copy of the patched RTL: each of the 20
constant bits of the compare inverted, the flag stuck at 0 and at 1, the compare inverted
or shifted one bit, each flag register skipping the one before it, the stage 1 copy
inverted, the decision reading the stage 1 or stage 5 copy, the flag's sense or operator
changed in the decision (four ways), and the zoning hit cleared for a well-known D_ID.
Every one failed each of ``+test=eco``, ``+test=eco +seed=2`` and ``+test=cases``.

The model's self-test passes (24 passed). With the well-known rule removed from a scratch
copy of the model, 3 of its tests fail: test_eco_permits_deny_and_miss,
test_eco_engine_counts_hits and test_case_files_match_model.

Not checked
-----------

Gate-level simulation of the ECO benches was not run, because it needs the ECO netlists.
The engine bench replays no case file, so the model's ECO cases reach the RTL only at the
slice.
