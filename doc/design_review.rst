Design review
=============

The plan was first reviewed before any RTL or layout work, against the
requirements alone, and rows R1 to R12 come from that review. A second set
of cases, S1 to S5, was worked through the design as built, on its RTL,
model and benches, before RTL freeze. Rows E1 to E5 come from a review of
the ECO revision's plan against the requirements and the plan alone, made
while its testbench and layout script were being written. Rows C1 to C5
come from the review of the plan for the engine's designed clock
distribution, and rows T1 to T10 from a review of its specification
(doc/plan.rst, Engine clock distribution, with its derivation table)
against the requirements and that section alone. Rows M1 to M5 come from
the review of the plan for the metal-only ECO revision on spare cells, and
rows V1 to V11 from a review of its specification (doc/plan.rst, Scan, Spare
cells and ECO revision) against the requirements and those sections alone.
Rows G1 to G4 come from the review of the plan for the 1.1 GHz speed grade,
and rows W1 to W9 from a review of its specification (doc/plan.rst, Speed
grades, Timing across the levels and Port budgets, doc/integration.rst and the
constraints) against the requirements and those sections alone. Rows P1 to P5
come from the review of the plan for area and power recovery, and rows Q1 to
Q17 from a review of its specification (doc/plan.rst, the new parts of
Clocking, Engine clock distribution, Port budgets, Hold repair, Power and
Scan, and ``constraints/slice_budgets.toml``) against the requirements and
those sections alone. Rows U1 to U10 come from a review of release 1.5.1's
specification (doc/plan.rst, the rebuilt Engine clock distribution and the
update budgets in Port budgets) against the requirements and those sections
alone. Rows B1 to B10 come from a review of release 1.5.2's change, the
engine's flow holding the top to the slice's port budgets (doc/plan.rst, Port
budgets, and the flow's scripts), against the requirements alone. Each fault
below was shown with a concrete case. The fourth column says what was done,
and where a row was left open it says so. The last column names the test or
run that shows the result. Bench runs are
named by their plusargs, runs by their record in runs/, and the project's
own checks by their make target.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The control-clock divider had no working reset. Reset to the
       gate-closed value by the core reset, it stopped ``ctrl_clk`` while
       both resets were low, so the control domain never saw an edge and its
       valids and ``irq`` stayed unknown. Reset to the gate-open value, a core
       reset alone ran ``ctrl_clk`` at 1 GHz on paths timed at 500 MHz.
     - high
     - The divider is reset by ``ctrl_rst_n`` alone and runs through a core
       reset unchanged. Its value during a control reset is set by S2. Every
       clock gate is held open during reset.
     - ``make check-reset`` (four-state reset simulation, no control output
       unknown), and engine bench, +test=reset_both +seed=1,
       +test=reset_both +seed=2 and +test=reset_core
   * - R2
     - A core reset alone cut a broadcast in flight, so slices 4 to 7 held
       the new row and slices 0 to 3 the old one. The stash was cleared while
       bank rows survived, and a read-back in flight never answered.
     - high
     - A core reset loses all table state. Every slice answers
       ``NOT_READY`` until a clear-all has completed in it. A cut command
       ends with the error status bit set, and read-back registers answer
       ``SLVERR`` until the next command. The reload status bit and
       interrupt ask software to reload.
     - engine bench, +test=reset_core (reset during a write, a clear-all and
       a read-back)
   * - R3
     - The stash compare ran from e4 to e7 while stash entries could change
       in any cycle. An entry overwritten at e5 after matching at e4 gave the
       new entry's permit to the old key. Double matches were ORed, so ports
       5 and 9 gave port 13.
     - high
     - The stash compare and the matched payload are registered together at
       e5. A fixed priority picks one match (bank 0 slots, bank 1 slots,
       stash 0 to 3), and matches are never combined.
     - slice bench, +test=stash (overwrites in each cycle from e3 to e7,
       double matches across banks, slots and stash)
   * - R4
     - The load was rated by one build from empty. Under churn a blocked key
       stays in the stash, so long update runs at the rated forwarding load
       overflowed it. Consecutive host and target IDs overflowed where random
       IDs did not.
     - medium
     - Each table is rated under steady churn, with software moving stash
       entries back to freed slots by the rules of doc/table_load.rst. The
       random IDs are new at every insert, and the consecutive IDs come from
       fixed blocks. The CRC polynomials are chosen by Monte Carlo on random
       and structured ID sets.
     - run table-load (the model's table-load Monte Carlo), and slice bench,
       +test=load (consecutive IDs, 384 forwarding entries, above the rated
       358, and 90 zoning entries)
   * - R5
     - Reset crossed the engine through about four register stages to slice 0
       and none to slice 7, so slice 0 left reset three cycles later and
       dropped headers that slice 7 took.
     - medium
     - Every reset reaches each slice and the top through a pipeline of the
       same depth D = 4. Headers are taken from cycle 5 after release, and
       AXI handshakes from the first control edge from cycle 5 on.
     - engine bench, +test=reset_core, +test=reset_ctrl, +test=reset_both
       +seed=1 and +test=reset_both +seed=2 (headers to slices 0 and 7 and
       an AXI access in cycles 4 and 5)
   * - R6
     - ``irq`` came from a core register under the 1.0 ns AXI output delay,
       which left a negative budget. ``ctrl_phase`` had no budget.
     - medium
     - ``irq`` is registered on ``ctrl_clk``. ``ctrl_phase`` is timed on
       ``core_clk`` with the other core-clock ports.
     - engine sign-off, slack and constrained checks, and the early sign-off
       run in CI
   * - R7
     - One ``upd_op`` bit could not carry three commands. A clear-all took
       512 cycles under traffic with no completion signal, so a row written
       during it was lost in some slices only.
     - medium
     - ``upd_op`` has two bits. The top expands a clear-all into 256
       clear-row commands and runs one command at a time, at most one every
       two cycles, with a fixed landing time in every slice.
     - engine bench, +test=broadcast (a row written right after a clear-all,
       read back from slices 0 and 7)
   * - R8
     - A 2.25% engine share could not hold 4.1 W/mm2 over a slice, and the
       drop along the slice's M6 between the engine's M7 straps was counted at
       neither level.
     - medium
     - The 3% is split 0.5% in the slice and 2.5% in the engine. The slice is
       fed at every crossing of the engine's M7 straps (2.88 um a net) with
       its M6 pins, so its M6 drop is counted once. The engine grid is sized
       for the density over the slices, 4.7 W/mm2 by the slice's sign-off
       power.
     - slice and engine sign-off, ir check, with the feed points of
       flow/feed_points.py (runs/slice-ir.rst, runs/engine-signoff.rst)
   * - R9
     - The specification's 56% counts cells over the core outside the SRAMs,
       while the sign-off command's figure counts the SRAMs and reads about
       77% for the same slice.
     - medium
     - The specification defines its own measure, and the README gives both
       figures (55.5% and 85.9% on the routed slice).
     - ``make check-floorplan-slice``, in CI
   * - R10
     - The ECO flag is decoded at e1 and used at e7, so it needs six flops,
       not three, spread from the south strip to the zoning channel.
     - low
     - The ECO has six flops and about 40 gates. The base chains hold at
       most 590 flops, so each has room for all six.
     - ``make check-scan`` (base chains of 567 and 568 flops). The ECO's own
       sign-off is not built yet.
   * - R11
     - The sizing rule picks seven slices once a slice passes 26,667 cells,
       7% over its estimate.
     - low
     - None, because the rule is the requirements'. The count is taken at the
       first synthesis with every register kept. It gave 7,772 cells a slice,
       far below the bound, and eight slices.
     - run synthesis-1
   * - R12
     - Eight read-back buses along the north strip (about 1,200 wires) would
       overflow its horizontal tracks.
     - low
     - One 128-bit read-back chain runs through the north strip, and each
       slice's reply joins it in turn.
     - run engine-first (0 global-route overflow after adjustment), and the
       engine sign-off routing check
   * - S1
     - A lookup meeting a stash write could take the old key's match and the
       new entry's payload.
     - high
     - The stash compare and payload are registered at one edge, e5, which is
       the stash's only read edge.
     - slice bench, +test=stash (overwrite landing at each edge from e3 to
       e7)
   * - S2
     - With the divider held open, ``ctrl_clk`` ran at 1 GHz during a control
       reset, on paths timed at 500 MHz, while an outside AXI master kept
       advancing on ``ctrl_phase``.
     - high
     - The divider keeps dividing during both resets. It is loaded with its
       gate-closed value in the first cycle in which the top sees a control
       reset, and then divides on.
     - engine bench, +test=reset_ctrl (``ctrl_phase`` alternates, each write
       accepted once), and ``make check-reset``
   * - S3
     - VF_IDs and VLAN IDs shared one map index, so VF_ID 10 took the fabric
       that software had mapped to VLAN 10.
     - high
     - A VFT header's VF_ID is the fabric index and bypasses the map. A VF_ID
       of 128 or more is a lookup miss. The map is indexed by VLAN ID only.
     - slice bench, +test=parse, and model directed cases (VLAN 10 mapped to
       fabric 20, and VF_ID 10) in slice bench, +test=cases
   * - S4
     - A VLAN with no map entry fell into fabric 0 and was forwarded by
       fabric 0's entries.
     - medium
     - Fabric 0 is reserved, and a lookup in it always misses.
     - model directed cases in slice bench, +test=cases, and slice bench,
       +test=parse
   * - S5
     - The table rating ignored stash occupancy under churn.
     - medium
     - Each table is rated by the share of inserts that find both buckets
       and the stash full under steady churn with move-back, with a new
       random key at every insert. The share plus two standard errors must
       stay below 1e-4 (doc/table_load.rst).
     - run table-load
   * - E1
     - The fourth flag register could sit after the zone decision, or be
       read at the descriptor stage, where the next lookup two cycles later
       has already replaced it, so lookup A (zoning miss) came out
       ``FORWARD`` behind a well-known lookup B.
     - medium
     - The flag rides the four priority copies on their clock gates and is
       read by the outcome register exactly as the priority is.
     - ECO slice bench, +test=eco (well-known and other D_IDs alternating at
       full rate), and ``make equiv-slice-eco``
   * - E2
     - An orphan beat 1 one cycle after a lookup's beat 1, carrying a
       well-known D_ID, could load the flag registers and turn the lookup's
       zone deny into ``FORWARD``.
     - high
     - The flag registers load only when a lookup reaches their stage, so a
       parse error or an orphan loads none of them.
     - ECO slice bench, +test=eco (orphans, abandoned headers and parse
       errors next to lookups of the other kind)
   * - E3
     - The reference model had no ECO rule, so a bench taking its outcomes
       from the model would check base results on the ECO netlist.
     - low
     - The model takes the ECO rule behind a switch, and the ECO bench
       replays the model's ECO case file.
     - ``make model-test``, ECO slice bench, +test=cases
   * - E4
     - Software cannot tell the revisions apart, because ``INFO`` reads
       revision 0x0001 in both.
     - low
     - None, because the ECO may add no cell at the top. doc/interface.rst
       says that the revision must be read elsewhere.
     - none
   * - E5
     - The plan named no check for the cell budget or for the frozen engine.
     - low
     - The sign-off's frozen comparison with the routed base database and a
       goal on the sum of added and moved cells, in the configurations
       slice_eco and engine_eco.
     - sign-off frozen and goals of slice_eco and engine_eco
   * - C1
     - A trunk rule of double width (0.064 um on M6, 0.048 um on M5) is not
       in the kit's width tables (M6: 0.032, 0.160, 0.288 um; M5: 0.024,
       0.120, 0.216 um), and the deck flags such even multiples of the
       minimum (M6.W.3, M5.W.3). Wide wires also need 0.072 um spacing.
     - high
     - Widths from the width table only. The first build drew the root and
       half nets at 0.160 um on M6 and 0.120 um on M5. The release keeps
       the minimum widths at 0.224 and 0.216 um spacing, because sign-off
       extracts a wide wire at the minimum width's resistance (T2).
     - engine sign-off drc, with the windows over the trunk listed in
       runs/engine-clock.rst
   * - C2
     - Top registers hung from trunk nodes load them unequally. Register
       groups near x = 630, 330 and 30 um hung from the half buffers put
       about 54 fF of stubs on the west one and 12 fF on the east one, so
       slices 0 to 3 arrive 17.7 ps after slices 4 to 7 at SS. One 91 um
       stub at a pair buffer makes its two slices 5.5 ps late.
     - high
     - No load on a trunk net but the next stage or a slice pin. An identical
       tap buffer beside every pair buffer, used or not, feeds the top's
       register trees.
     - ``make check-clock-pins``: slice pin arrivals at SS and FF in both
       modes from the extracted routes, within 5 ps
   * - C3
     - Coupling of 0.05 to 0.07 fF/um to a signal 0.064 um away: one bus
       wire along the west 230.4 um branch and none along the east one adds
       12 to 15 fF and moves that branch's end 11 to 15 ps at SS. The event
       pipelines grow toward the east, so uneven neighbours are to be
       expected.
     - medium
     - Tracks beside the trunk kept free by the rule's spacing, at least
       three on each side, counted in the north strip's tracks.
     - ``make check-clock-pins``; north strip overflow in
       runs/engine-clock.rst
   * - C4
     - The stage names contradicted each other, and the tap stage depends
       on them.
     - low
     - Stages named by position (root, half buffers, pair buffers, taps)
       and nets by their driver.
     - doc/plan.rst, Engine clock distribution
   * - C5
     - The plan's power densities came from the first-cut outlines: 60 mW
       over the frozen slice is 5.5 W/mm2, not 4.1, and 0.5 W over the
       engine is 4.05 W/mm2, not 3.
     - low
     - Densities restated from the frozen outlines in doc/plan.rst (Power),
       with the M6 drop at 5.5 W/mm2. Sign-off measures the built grid.
     - engine sign-off ir
   * - T1
     - The derivation checks the trunk's slew only against the cells' own
       limits and has no TT column, while at SS the half buffers' inputs
       already reach 71.9 ps with wide wires (94.3 ps at minimum width).
     - high
     - No change to the trunk. The requirements ask for a slew check at
       every clock-tree pin only where the SDC limits clock-path slew, and
       the SDC sets no such limit, so trunk pins are held to the cells'
       320 ps. Sign-off holds the registers' clock pins to 60 ps at TT. The
       section now says so.
     - engine sign-off electrical and clocks (slew at TT)
   * - T2
     - The derivation took the wide root and half wires at their drawn
       width, while sign-off extracts them at the minimum width's
       resistance, 2,737 ohm a root branch instead of 547, which moves the
       slice pins 15 to 70 ps later than derived.
     - high
     - The trunk keeps each layer's minimum width, so the flow, sign-off
       and the derivation take the same resistance. With the wide wires
       sign-off had failed hold at the header inputs by 8.4 ps.
     - engine sign-off slack; runs/engine-clock.rst
   * - T3
     - The M6 wires are derived over the substrate, the least capacitive
       pattern of the rules, while the port band lies over cell rows and
       under M7 and M8 straps. With the pattern over M4 and under M7 the
       M6 capacitance is about half as much again.
     - medium
     - No change. The table names its pattern and says that it reads the
       pins later than the flow's extraction of the built layout, which is
       the figure the record gives.
     - ``make check-clock-pins``; runs/engine-clock.rst
   * - T4
     - The latency target used the view's latest clock tree path and named
       no corner. The earliest path is 94 ps earlier at SS, and buffers and
       the slice's tree scale differently from SS to FF.
     - medium
     - The section states that the latest path lies within 5 ps of the
       slice's mean register arrival, the earliest being the SRAMs, and
       that the taps are balanced at SS. The skew check shows the top's
       registers against the slices' at both corners.
     - ``make check-clock-skew``
   * - T5
     - The slices' port budgets add 50 ps to the engine's for the skew
       window but nothing for the engine's own port buffers and wires,
       20 to 35 ps a header at SS.
     - medium
     - No change to the budgets. Flat timing across the levels times every
       header and result path through the engine's buffers and the slices'
       cells, in both modes at SS and FF.
     - ``make check-flat-timing``
   * - T6
     - The claim that every segment sees the same neighbours rests on
       static capacitance. A bus wire switching beside a root branch
       couples into it, and the timing sees no crosstalk.
     - low
     - The section keeps the claim for the static load and the record
       gives the other nets' wire that runs beside each trunk branch in
       the built layout. Crosstalk is not timed by sign-off and is left
       unchecked.
     - runs/engine-clock.rst (trunk neighbours)
   * - T7
     - Every path was said to have 403.2 um of wire, while the buffers'
       pins, placed on the site grid, give 401.8 to 404.6 um.
     - low
     - The section gives both figures. The difference is 0.7 ps in the
       derivation.
     - doc/plan.rst, Engine clock distribution
   * - T8
     - At most three trunk wires lie side by side, not four, and the
       strip has 333 M6 tracks, not 349.
     - low
     - Corrected: three wires, seven tracks each, 21 of 333.
     - doc/plan.rst, Engine clock distribution
   * - T9
     - The derivation's rows were named by the stage that receives the
       edge and the text by the driver, and the taps were called both a
       stage and the pair buffers' outputs.
     - low
     - Nets are named by their driver in the section, and the taps are a
       row of their own in the stage table.
     - doc/plan.rst, Engine clock distribution
   * - T10
     - The first build's hold failure named no run, and the 5 ps pin
       allowance had no basis.
     - low
     - The section names the record and derives the 5 ps as a tenth of the
       50 ps skew window.
     - runs/engine-clock.rst
   * - M1
     - The plan kept the engine bench unchanged, but its power-on check
       fails unless ``INFO`` reads revision 0x0001, and the ECO revision
       reads 0x00020B48, so all engine ECO runs, and gate simulation and
       mutants with them, would fail. The ECO engine's reference was the
       base netlist, its frozen comparison kept the netlist, which the two
       moved tie nets break, and it started from the unfilled route, against
       which a comparison of the base layers counts every fill cell.
     - medium
     - The ECO's bench patch expects 0x0002 and its RTL patch sets the
       wrapper to 0x0002. The ECO engine has its own reference netlist (the
       base top with the revision edit), and its frozen comparison starts
       from the filled base and keeps the base layers, placement, clock tree,
       pins and outline. doc/interface.rst gives the ECO revision's ``INFO``.
     - engine_eco sign-off (bench, gatesim, equiv, frozen); ``make
       equiv-engine-eco``
   * - M2
     - Used spare flops keep spare names, so a register-by-register proof
       of the ECO against its reference pairs none of them with the four
       flag registers, and the refutation of a decode that permits FFFFEF
       falls back to random runs that never reach that D_ID. Renaming them
       in the layout makes the frozen comparison count four cells removed and
       four added. The scan flop has an inverted output only.
     - medium
     - The layout keeps the spare names and the ECO writes a name map,
       which the proofs apply to a copy of the netlist, with the unused spare
       flops taken out of the copy and their scan links closed. The patch's
       own inverters between the flag registers keep the reference's
       polarity.
     - ``make equiv-slice-eco`` and ``make equiv-bad-slice-eco`` (three
       definite differences); slice_eco sign-off frozen, 0 cells added,
       moved or removed
   * - M3
     - The mix named a mux, which the 7.5-track library lacks. The
       four-input NAND and NOR exist only as xp25 and xp75 and the delay
       cells as HBnxp67, all barred by the flow's dont-use. A NOR4xp25 into
       8 fF gives 371 ps of slew at SS, over the 320 ps limit, and a metal
       change can neither resize nor buffer. Clusters tied low only leave no
       tie-high for a gate used with fewer inputs. The synthesized patch
       (OR4, OR5, AND2, AND5, OA211) uses none of the spare functions.
     - medium
     - Named cells that drive the expected wire (AO22 for the mux,
       NAND4xp75, NOR4xp75, NAND2x1, NOR2x1, INVx2, HB1xp67), with the
       dont-use lifted for exactly these. A tie-high and a tie-low in every
       cluster. The patch is remapped onto the spare functions and proved
       equal to it, and a trial on the base layout met setup, hold and slew
       at SS and FF before the base was frozen.
     - ``make report-spare-drive``; ``make check-spare-map``;
       runs/metal-eco.rst (trial); slice_eco sign-off slack and electrical
   * - M4
     - One spare flop on each priority copy's gate fits the four flag
       copies once, not twice.
     - low
     - Two spare flops on each of the four gates. The chains hold 572 or
       573 flops, under 590.
     - ``make report-spares-slice``; ``make check-scan``
   * - M5
     - The engine's north strip is covered by exclusive group fences. A
       spare cluster placed there after global placement that joins no group
       is illegal, and legalization pushes it into the port band or the
       channels, away from the pipeline registers it serves.
     - low
     - A cluster inside a fence joins that fence's group before
       legalization.
     - ``make report-spares-engine`` (fence of each cluster); engine
       sign-off placement
   * - V1
     - The decode's three NAND4 and four NOR4 a copy hold only for inputs in
       both polarities. With each D_ID bit in one polarity, as a scan flop's
       inverted output gives it, a copy takes six NOR4 and two NAND4, and two
       copies need twelve NOR4 where the four decode clusters hold eight.
     - high
     - The specification no longer rests the fit on the count. The ECO
       script maps the patch a second time onto the spares that are left and
       fails if a spare of that copy lies more than 20 um from its target.
       In this base the decode's inputs are 12 low and 8 high.
     - slice ECO stage (second fit, runs/metal-eco.rst)
   * - V2
     - No rule puts AO22s within 20 um of the outcome register for the zone
       deny's second copy, and the cover drops clusters that the outcome
       cluster makes redundant.
     - medium
     - The same second fit, with the same 20 um bound, covers it; the
       second zone deny takes two AO22 within 20 um.
     - slice ECO stage (second fit)
   * - V3
     - The 16 fF rule covers the spare's own output only. A D_ID register
       that drives 20 fF in the base reaches about 345 ps once a NOR4 input
       and a 40 um branch are added, over 320 ps, and no metal change can
       buffer it.
     - medium
     - The ECO stops on any slew or load over Liberty's limit in the slice,
       the tapped nets included. In this base it finds none.
     - slice ECO stage (slew and load count); slice_eco sign-off electrical
   * - V4
     - No slack is kept for the zone decision's path, and a setup, slew or
       hold miss after the route has no next step; an HB1 on a flag hop
       would miss hold once two copies' gates differ by about 28 ps at FF.
     - medium
     - A miss through the used spares stops the ECO, and the specification
       says that it has no automatic remedy. The release build left 404.2 ps
       of setup and 16.5 ps of hold through the spares. No slack is
       reserved.
     - slice ECO stage (setup and hold through the spares);
       runs/metal-eco.rst
   * - V5
     - The revision ties were kept only through synthesis. A repair of tie
       fanout could copy a used tie or delete the unloaded one of a pair,
       which the ECO needs.
     - medium
     - The revision ties are dont-touch in the layout, and the engine's
       spare report checks that all 32 exist and that each pair abuts.
     - ``make report-spares-engine``
   * - V6
     - The top's chains cross from the control clock's registers to the
       core clock's, and a divider that runs in shift would lose every other
       bit.
     - medium
     - No change. The control clock is a clock gate on ``clk`` whose test
       enable is ``scan_en``, so in shift mode every register sees
       ``scan_clk`` through one tree, and the crossings are timed as
       synchronous paths in shift mode.
     - ``make check-scan`` (45 chains); sign-off slack in shift mode
   * - V7
     - The mix named no threshold voltage. In RVT, NOR4xp75 and HB1xp67 give
       320.2 and 343.4 ps into 16 fF at SS.
     - low
     - The mix is LVT, and the specification says so.
     - ``make report-spare-drive``
   * - V8
     - At 20 um, 28 clusters cover the 921.6 um strip with 2.9% to spare,
       while legalization moves clusters.
     - low
     - The top plans for 19 um and places 29 clusters along the strip and 4 in the east region.
     - ``make report-spares-engine``
   * - V9
     - Each cluster's tie-low drives 33 or 34 inputs, about 33 fF, and as
       dont-touch it cannot be repaired, and a change routes the whole net
       again.
     - low
     - No change. Sign-off finds no load or fanout limit broken on it, and
       routing the tie net again is part of the metal change.
     - slice and engine sign-off electrical
   * - V10
     - Sign-off's own equivalence check gets no name map, and sees the flag
       registers under spare names and the unused spare flops unmatched.
     - low
     - No change needed: sign-off's check pairs renamed registers by itself
       and passes on the ECO netlist, while the project's register-by-register
       proofs use the name map.
     - slice_eco sign-off equiv
   * - V11
     - The spare shares were given without their base (319 cells are 1.3% of
       the planned 25,000 a slice), and the text spoke of an inverter for
       each of four flag copies where the patch has three.
     - low
     - The shares are now of the placed cells of the routed layouts, and the
       text names three inverters.
     - doc/plan.rst, Spare cells
   * - G1
     - The slice's header budget, the engine's 400 ps plus 5% of the period
       (445 ps at 909 ps), does not cover the top's part of the header path,
       a delay in ps of at least 58.8 ps on release 1.3 (engine +67.5 ps
       against slice +76.3 ps at 1.0 GHz). On release 1.3 at 909 ps the
       engine read -23.5 ps, the slice -14.7 ps and flat timing -10.2 ps.
     - high
     - The slice's budgets are derived in ps from the layout: the engine's,
       plus the top's buffers, the offset of the top's mean clock arrival
       from the slice's and, for headers, the derate spread of the top's tree
       below the point where the slice's clock leaves the engine's reference
       register. On release 1.3 that gave 460.7 ps for headers. The slice
       takes 480 ps for headers and 580 ps for results at both grades, and
       the check fails a layout whose needs they do not cover.
     - ``make check-port-budgets`` and ``check-port-budgets-bad``;
       runs/speed-grade.rst, release 1.3 at 909 ps; slice_1100 and
       engine_1100 sign-off slack; ``make check-flat-timing-1100``
   * - G2
     - Two of the plan's three header hold levers cannot deliver. Moving the
       slice's hold need to the top puts about twice as much SS delay on an
       engine path already at -23.5 ps, and freeing the padding by clock needs
       36 ps of advance at FF against a 45 ps port-register window.
     - high
     - Synthesis and the layout run at 909 ps, so hold repair keeps its cells
       off branches with little setup slack, and no long header path carries a
       hold cell. The slice's header minimum of -12 ps puts the padding inside
       the slice beside the capture registers, on branches that only short
       paths use, and the top pads no header path. No hold budget moved to the
       top, the engine keeps the specification's minimum of 0, and no clock
       advance or SLVT on the aligner was needed.
     - ``make report-slice-header-hold`` (both grades); slice_1100 sign-off
       setup and hold; runs/speed-grade.rst, attempts 1 and 3
   * - G3
     - Release 1.3's first release build failed the 50 ps port-register window
       by 1.2 ps, at 45 ps it would miss by 5.8 ps, and lifting the other east
       leaves raises the top's mean, which each header path pays for.
     - medium
     - The port registers' leaves are lifted within the window as before, and
       on the release layout no other leaf needed lifting, so the top's mean
       did not move against the header inputs. Release 1.3 at 909 ps failed the
       window by 3.8 ps at ``u_readback_chain.link[0].valid``; the release
       layout passes it.
     - engine_1100 sign-off clocks; ``make check-clock-skew-1100``;
       runs/speed-grade.rst, Port registers and the top's mean
   * - G4
     - In a fallback the 1.0 GHz configurations could sign off release 1.3's
       layouts while the 1.1 GHz ones stayed pending on new ones, but a clean
       build makes one base per level, so the figures would describe silicon
       that is not shipped.
     - low
     - No fallback was taken. Both grades are timed on the one layout of each
       revision, and the release runs all eight configurations on one build.
     - the release run's eight configurations (runs/signoff-release.rst)
   * - W1
     - The result budgets left out the derate spread of the top's tree above
       the slice's clock pin, through which the slice's result registers
       launch. On one closure layout that spread was 18.2 ps at SS on
       ``slice[0]``, so the result maximum needed 557.7 ps, not 539.5 ps, and
       a build that needed 564.6 ps without it would have needed about
       583 ps against 580.
     - high
     - The check now counts the spread in the result's maximum and minimum as
       it does for headers, and the slice takes a result minimum of -20 ps.
       On the last closure layout the result needed 562.9 ps and allowed at
       most 3.0 ps at FF.
     - ``make check-port-budgets``; engine_1100 sign-off output slack
   * - W2
     - The 1.1 GHz configurations ran the power workload at the design
       files' 1.0 ns clock, while sign-off's power check wants the workload's
       clock at the mode's 0.909 ns, so power would fail in all four and the
       engine's IR would take the slices' power from failed runs.
     - high
     - Each 1.1 GHz configuration names the workload run with its own
       ``+period_ns=0.909``, which the bench reads ahead of the design file's.
       slice_1100 then passed power at 56.6 mW at TT, with the workload's
       clock at 0.91 ns.
     - slice_1100, engine_1100, slice_eco_1100 and engine_eco_1100 sign-off
       power and ir
   * - W3
     - Sign-off's port entries for the slice still held release 1.3's 450
       and 550 ps budgets, so a slice SDC back at 450 ps would pass the sdc
       check at both grades.
     - medium
     - The entries now ask for the derived budgets: headers at least 480 ps
       and at most -12 ps, results 580 ps and -20 ps, scan inputs at most
       -20 ps in both modes.
     - slice and slice_1100 sign-off sdc
   * - W4
     - The plan said that the slice's figures leave the 25 ps by which the
       needs moved, but the header maximum kept 14.9 ps and the header
       minimum 17.8 ps on the last layout.
     - medium
     - The text now gives the movement of each need (16.5, 25.1 and 11.4 ps)
       and says that the check judges each build, which is what stands
       behind the figures.
     - doc/plan.rst, Port budgets; ``make check-port-budgets`` in every
       ``make signoff``
   * - W5
     - The plan said that release 1.3 failed at 909 ps on header inputs
       alone, while engine_1100 also failed the port-register window, and its
       release 1.3 budget figures stood in no record.
     - medium
     - The plan names both failures, and the release 1.3 figures come from a
       run of the check on release 1.3's layout that runs/speed-grade.rst
       gives.
     - runs/speed-grade.rst, Release 1.3 at 909 ps and Attempt 3
   * - W6
     - The budget check and flat timing read the flow's extraction, which
       sign-off reads differently on the same paths (the engine's header
       inputs 5.6 ps worse at 909 ps, the gated branches 5.6 ps later).
     - medium
     - Both now read each level's netlist and parasitics of each corner as
       sign-off extracted them, from the 1.0 GHz configurations' runs, which
       ``make signoff`` runs first.
     - ``make check-flat-timing``, ``check-port-budgets``
   * - W7
     - The scan inputs' minimum was set by analogy and never checked by the
       budget check, and ``scan_out`` keeps 0 although it leaves the slice
       through the top's buffers.
     - medium
     - No change to the check. The scan paths across the levels are judged by
       flat timing in both modes, which now times every register behind a
       clock gate in shift mode, and by the engine's sign-off hold in both
       modes. The text says so.
     - ``make check-flat-timing``; engine and engine_1100 sign-off hold
   * - W8
     - The integration notes said that the views serve either grade, with
       no pointer to where each grade's verdict stands.
     - medium
     - The notes now say that a grade is served only where its configurations
       signed off, and point to the README's status, ``signoff/pending`` and
       each level's slack at each grade in the release record.
     - doc/integration.rst; runs/signoff-release.rst
   * - W9
     - A placeholder named no make target or sign-off figure, and the plan
       gave no place for setup and hold slack at each period, the SLVT share,
       the hold cells or flat timing at each grade.
     - low
     - The release figures at both grades are tabled in the run record and
       the README's target table, each with the target or check that made
       it.
     - runs/speed-grade.rst, Release 1.4 against release 1.3; README
   * - P1
     - The plan priced the 56% aim at about 900 HB1 cells, which frees
       52.5 um2 and leaves 56.16%. The slice must lose 57.9 um2, and the
       top's gated-branch class frees no slice area.
     - medium
     - The aim is taken from the floorplan check's exact figure, and only the
       slice's classes count toward it. The record gives the padding by class
       in um2 and HB1xp67 equivalents before and after.
     - ``make check-floorplan-slice``; ``make report-hold-classes-slice``
       (runs/recovery.rst)
   * - P2
     - The offset window as planned could not shrink the header minimum: the
       taps were lifted in whole BUFx12f steps, the minimums are FF figures
       while the window was stated at SS, and the trunk's per-pin delay was
       left out.
     - medium
     - The slice's tree is trimmed at its root and the top's taps by sizing
       their last delay cell or a trim cell, both at FF within 2 ps. The
       trunk's pins are balanced on the routed wires, and the route stage
       fails if a copy's offset at FF leaves 5 ps. The header's minimum still
       came out at -15 ps, because the derate spread of the unshared top tree
       is 14 ps at FF, as the review foresaw.
     - the engine's route log; ``make check-port-budgets``;
       ``make check-clock-pins``
   * - P3
     - The budget check read only the header and result lines of the
       functional SDC, so ``scan_in`` had no measured need, and the minimums
       stood in three places.
     - medium
     - ``constraints/slice_budgets.toml`` is the one source, read by both SDCs
       and by sign-off. The check measures every class in both modes, and
       seven bad copies, one a class, each fail. The functional repair covers
       the shift mode, for the reasons in doc/plan.rst, Hold repair.
     - ``make check-port-budgets``, ``check-port-budgets-bad``; slice and
       engine sign-off hold in shift mode at both grades
   * - P4
     - The clock power step sized leaves against the cells' 320 ps at SS,
       while sign-off holds register clock pins to 60 ps at TT, and the lever
       is small.
     - medium
     - The plan names sign-off's 60 ps at TT. The tree builder's leaves reach
       at most 25 ps at TT; a tree of BUFx4 leaves was tried, saved 8 um2 of
       clock buffers and cost about 18 um2 of hold padding, and was not kept.
       Gating candidates are recorded, not made.
     - ``make report-clock-power``, ``report-power-groups``; slice and engine
       sign-off clocks (runs/recovery.rst)
   * - P5
     - The scan order contradicted itself at the chain ends, and a stitch
       after the tree fails on the dont-touch spare flops.
     - low
     - Rising links are kept where their own delay covers the skew, the
       links to the ports are weighed like the others, and the order runs
       before the spare flops are marked dont-touch (and lifts and restores
       the mark at the top).
     - ``make check-scan``, ``check-scan-slice``; the hold classes' scan-link
       row; sign-off hold on the chain ends
   * - Q1
     - The budget file and the plan gave different windows (5 ps against
       4 ps at FF), so -13 ps stood for different needs.
     - medium
     - Both give one window, 5 ps at FF for the minimums and 7 ps at SS for
       the maximums, and the plan derives them.
     - doc/plan.rst, Engine clock distribution and Port budgets;
       ``constraints/slice_budgets.toml``
   * - Q2
     - The +-4 ps window was a sum of terms, not a bound, left out the pin
       slew, and was applied to one side of a need measured at the copy's own
       offset, so a later top build could leave the slice 4 ps short.
     - high
     - The route stage now measures every copy's offset at FF and fails
       outside 5 ps, so the window is a bound the flow enforces. Each minimum
       is the need moved from the copy's measured offset to the window's far
       edge, with a worked case in the plan.
     - the engine's route log; ``make check-port-budgets``
   * - Q3
     - What the engine's 400 and 500 ps budgets count from was not stated,
       and "reference register" was not defined.
     - high
     - The plan states that each level counts from its own mean register
       arrival at each corner, through the register that sign-off's
       ``at_mean_arrival`` names, and gives the top's mean at FF and SS.
     - doc/plan.rst, Port budgets; ``make check-port-budgets``
   * - Q4
     - The mean was given only at FF, the minimums were measured at FF only,
       and the SS window was a scaled figure that nothing checked.
     - medium
     - The plan says that the SDCs take the mean at each corner, gives the
       measured SS offsets (9 to 14 ps, the taps' delay cells slowing more than
       the slices' trees), derives the maximums' 7 ps from them, and notes that
       sign-off judges every minimum at SS as well.
     - ``make check-port-budgets``; slice and engine sign-off hold at SS
   * - Q5
     - The 2 ps hold margins rest on figures from reports that never fail,
       and several figures named no run.
     - medium
     - The figures name their runs (runs/recovery.rst). The correlation and
       flat-against-block reports were not made to fail above the figures
       that the margins assume, and the README lists that as open.
     - ``make report-correlation``, ``report-flat-block-hold``
   * - Q6
     - The engine's "0 and 5 ps" did not say which stage took which, and the
       estimate's 5 ps was not reasoned.
     - low
     - One row a stage, with the reason for the global routes' margin.
     - doc/plan.rst, Hold repair
   * - Q7
     - The claim that one repair covers both modes ignored the engine's
       divided control clock.
     - medium
     - The plan confines that claim to the slice, which has one clock, and
       says that the engine repairs both modes together.
     - engine and engine_1100 sign-off hold in shift mode
   * - Q8
     - The shift maximums of 4.0 ns for updates, read-back, events, reset and
       scan enable were not derived, while the file said every figure was.
     - low
     - The file now says which shift maximums carry the top's share (4.1 ns)
       and that the rest lie far above the top's paths, and the check
       measures each of them.
     - ``make check-port-budgets``
   * - Q9
     - ``check-port-budgets-bad`` tests the project's own check and moves one
       bound of each class only.
     - medium
     - Not adopted. Each check that the project writes must be seen to fail
       on a bad input, and one bad copy a class shows each class's need is
       judged.
     - ``make check-port-budgets-bad``
   * - Q10
     - The slice's power counts the SRAMs' own Liberty power on top of the
       specification's SRAM model.
     - medium
     - The plan gives both figures apart, and says that sign-off's power
       check adds the model to the power of every instance. The power
       densities rest on sign-off's figure and are marked as estimates.
     - slice and slice_1100 sign-off power; ``make report-power-groups``
   * - Q11
     - The chain lengths could not all lie within five flops of an even share,
       and the pin count of the scan ports was unclear.
     - low
     - The plan gives the release build's lengths from ``make check-scan``;
       the 45 scan ports are 45 inputs and 45 outputs, with ``scan_en``.
     - ``make check-scan``
   * - Q12
     - The root's size steps, the range of the estimate's gap and the routed
       figure were not given.
     - low
     - The plan gives the gap's range (4.4 to 7.9 ps), the routed figure of
       126 ps and a routed window of 4 ps, which the repair stage enforces.
     - the slice's clock and repair logs
   * - Q13
     - Tap trimming could only add delay, so a tap a few ps short had no
       move.
     - low
     - A tap that took no delay cell is sized itself, within its own width,
       before a trim cell is tried.
     - the engine's clock log
   * - Q14
     - The leaves' fanout and span limits, the slew at SS and the corners of
       the skew figures were not given.
     - low
     - The plan gives the builder's leaves (BUFx4 to BUFx12, up to 32
       registers) against the tried BUFx4 leaves of 24 registers within 30 um,
       and the corner of each figure.
     - ``make report-clock-power``; slice sign-off clocks
   * - Q15
     - The budget file named no clock or grade, and did not say the need is
       the worst over the copies.
     - medium
     - The file says that its delays count from the slice's mean at each
       corner and serve both grades. Each mode has one clock. The check takes
       the worst copy for every entry, as the plan says.
     - ``make check-port-budgets``
   * - Q16
     - The budget file cited the plan by file name and opened with a summary.
     - low
     - The citation is gone, and the file's comment gives what a reader of
       the file needs.
     - ``constraints/slice_budgets.toml``
   * - Q17
     - The scan order's 10 ps threshold was not derived against the routed
       margin of 2 ps.
     - low
     - The plan derives it from release 1.4's margins and gives what 8 and
       12 ps cost in padding and wire.
     - doc/plan.rst, Hold repair
   * - U1
     - The trunk's derivation table and the text around it still showed
       the three-stage trunk of release 1.4 and its figures.
     - high
     - The table's generator models the pair and slice buffers, and the
       table and the text were generated again from this release's slice
       views.
     - doc/clock_budget.rst; ``make check-clock-pins``
   * - U2
     - The balance holds the copies' offsets at FF only, and SLVT moves a
       pin 2 to 3 times as far at SS, where the maximum budgets' 7 ps
       margin was derived on the old trunk.
     - high
     - Not bounded in the flow. The port budget check measures every copy's
       mean at SS on each build and judges the maximums against the flat
       layout, so a build whose offset at SS outgrows the margin fails it.
       Bounding the offsets at SS in the balance is left open.
     - ``make check-port-budgets``; runs/recovery.rst
   * - U3
     - The plan put the trunk on M5 and M6 only in one place and the drops
       on M5 in another, while the flow holds the drops to M4 and M5.
     - medium
     - The plan gives the runs on M5 and M6 and the drops on M4 and M5, and
       says that the trunk rule's spacing covers M5 and M6 only. The drops
       run on M5 but for their pin access.
     - runs/trunk-1.5.1.txt; ``make check-clock-pins``
   * - U4
     - The balance's selection rule was split and incomplete: the offsets
       come first, and ``trunk_offset`` and the tie rule were not named.
     - medium
     - The plan states the rule once, with ``trunk_offset``,
       ``trunk_window`` and ``offset_window``, and where each is checked.
     - the engine's route-stage log
   * - U5
     - SLVT only speeds a buffer, so the balance can move copies only
       earlier, and the foreseen spread is never compared with the built
       one.
     - medium
     - The offsets enter the choice, and a half or pair buffer moves the
       taps below it too, so the offsets move both ways. The foreseen and
       built spreads agreed within 0.1 ps in every build (runs/trunk-1.5.1.txt).
       Starting the slice buffers at SLVT, so that they move both ways, is
       left open.
     - runs/trunk-1.5.1.txt
   * - U6
     - Figures for the trunk's builds cited no run.
     - medium
     - The route-stage lines of every trial and release build are in a
       record, which the plan and runs/recovery.rst cite.
     - runs/trunk-1.5.1.txt, runs/recovery.rst
   * - U7
     - The 720 ps update data budget leaves about 30 ps in the slice, which
       a port register's clock moving within sign-off's window could take.
     - medium
     - Measured on the release slice at 909 ps, SS, after the uncertainty and
       the derates: +31.3 ps from the data and +28.9 ps from the valid bit.
       Sign-off's slack check judges it on every build. No flow stage fails
       below a margin of its own.
     - slice_1100 sign-off slack; runs/recovery.rst
   * - U8
     - The split made eight functional classes, but no bad copy moved the
       entry that holds the valid bit.
     - medium
     - A bad copy moves that entry's maximum to 0.4 ns and must fail on
       ``upd_valid``, and the plan counts eight copies.
     - ``make check-port-budgets-bad``
   * - U9
     - The build counts for the update data's need disagreed (six against
       seven), and 720 ps does not follow the stated rule for maximums.
     - low
     - Seven builds, the release build of release 1.5 the seventh, and the
       plan says that the data take what the slice can give instead of the
       rule.
     - runs/recovery.rst
   * - U10
     - The specification carried the history of the builds.
     - low
     - The history is in runs/, and the plan keeps the rule and its
       derivation.
     - runs/trunk-1.5.1.txt
   * - B1
     - The flow reads a pin's slack with no scene named in a mode that has
       two, so setup might not be read at SS nor hold at FF, and the held
       setup excess read 291.8 to 329.7 ps against a 40 ps window.
     - high
     - Checked, not a fault. On the route stage's database the pin's slack
       equals the scene reports: ``upd_row[5]`` 490.979 ps setup (SS) and
       146.432 ps hold (FF). The large excess is the update row bus after
       the global routes' repair replaced its five inverters (slack 135.6 to
       491.0 ps). The 1,245 held pins came from a first session of the check
       that read the wires before defining the shift scene, mended before
       the check was committed.
     - runs/budgets-1.5.2.txt
   * - B2
     - A negative slack in the slice's table gives a delay looser than the
       clock check, and the exceptions stay in the flow's slack reports.
     - medium
     - A held class with a negative slack in the slice stops the flow. The
       route stage's worst slack lines include the held pins' excess, and
       every slack in the record comes from sign-off.
     - ``make check-budgets-engine``
   * - B3
     - Only the functional mode was held, and release 1.5.1 also failed a
       shift row.
     - medium
     - The slice's tables include shift mode at FF, and every held pin gets
       its minimum in both modes. The shift hold slacks equal the
       functional ones at every port.
     - runs/budgets-1.5.2.txt; ``make check-port-budgets``
   * - B4
     - The header, result and scan classes are left to the check, although
       they keep the thinnest hold margins.
     - medium
     - Left open. The check judges them on every build. Against its moved
       slack, the flow reads the result and scan outputs 21 to 49 ps low,
       and the header and scan inputs within 0.7 ps at setup and 0.8 to
       8.5 ps low at hold, so the rule would need an offset for each class.
     - ``make check-port-budgets``; runs/budgets-1.5.2.txt
   * - B5
     - The window, guards and gate were asserted, and the gate at 0 passed
       a pin that the flow reads 0.5 ps optimistic.
     - medium
     - The plan derives each from a measured figure. The flow read setup
       through the read-back outputs up to 15.1 ps above the check and hold
       up to 5.0 ps above it, so the guards are 17 and 7 ps, and the route
       stage fails 1 ps below a guard.
     - doc/plan.rst, Port budgets; runs/budgets-1.5.2.txt
   * - B6
     - The bad input moved one setup row by 400 ps and never tried the
       hold side or the output pins.
     - medium
     - A second bad copy raises every read-back and event hold slack by
       30 ps, and the check fails it at ``rbk_data[28]``.
     - ``make check-budgets-bad-engine``
   * - B7
     - A pin without a slack, or timed in the slice but not the top, passed
       silently.
     - medium
     - Both stop the flow and the check. A side with no held pin is
       reported with the window that every pin clears.
     - ``make check-budgets-engine``
   * - B8
     - The routed setup repair could swap pins or remove buffers and leave
       wires on pins that changed nets.
     - medium
     - It swaps no pins and removes no buffers, and a resized cell's nets are
       routed again. In trial 2 it took ``slice[2]/upd_row[6]`` from 15.8 to
       73.2 ps of excess, and the router then ended with no violation.
     - runs/budgets-1.5.2.txt; sign-off routing and drc
   * - B9
     - The figures named no run, and the passing check ran on the flow's
       extraction.
     - high
     - The figures are in a run record, which says which extraction each
       came from. The release record gives the check on sign-off's.
     - runs/budgets-1.5.2.txt; runs/recovery.rst
   * - B10
     - The plan's paragraph opened with history and repeated the settings,
       two files opened with summaries, and the port tables reran every
       engine stage.
     - low
     - The plan gives the rule and a table of the settings, the files begin
       with their titles, and only the clock and route stages read the
       tables.
     - doc/plan.rst, Port budgets
