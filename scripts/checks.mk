# Own checks

.PHONY: checks checks-bad checks-eco check-reset-eco check-slvt-eco check-flat-timing-eco check-clock-skew-eco \
	check-floorplan-slice-eco check-scan check-scan-slice check-scan-engine check-reset check-reset-slice \
	check-reset-engine check-slvt check-flat-timing check-clock-skew check-engine-floorplan \
	check-bad-scan check-bad-reset check-bad-slvt check-bad-flat-timing check-bad-annotation check-bad-clock-skew \
	check-bad-engine-floorplan check-clock-pins check-clock-pins-eco check-bad-clock-pins report-engine-clock \
	report-spare-drive

# The RTL lists are set by the Makefile after this file may have been read.
.SECONDEXPANSION:

CHECKS = build/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIM_MODELS = tb/models/ICGx1_ASAP7_75t_L.sv tb/models/TIEHIx1_ASAP7_75t_L.sv tb/models/TIELOx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x28.sv
STA ?= sta -no_splash -exit
comma := ,
SIGNOFF_CHECKS += checks checks-bad checks-eco check-floorplan-slice check-floorplan-bad-slice \
	report-spares-slice report-spares-bad-slice report-spares-engine report-spares-bad-engine report-spare-drive

# Stop with a clear message where the tool include lacks a command
need = $(if $($(1)),,$(error $(1) is not defined, the tool include must define it))

# Run a check that must fail on a bad input: name, command, log
define expect_failure
	@echo "$(1): running on a bad input"
	@if $(2) > $(3) 2>&1; then cat $(3); echo "$(1): passed a bad input"; exit 1; fi
	@grep -v -e '^$(1): reading' -e 'bits compared, 0 wrong' $(3) | tail -n 25
	@grep -q '^$(1): FAIL$$' $(3)
	@echo "$(1): failed the bad input, as it must"
endef

checks: check-scan check-reset check-slvt check-flat-timing check-clock-skew check-engine-floorplan check-clock-pins \
	check-port-budgets

checks-bad: check-bad-scan check-bad-reset check-bad-slvt check-bad-flat-timing check-bad-annotation check-bad-clock-skew \
	check-bad-engine-floorplan check-bad-clock-pins check-bad-gated-shift check-port-budgets-bad report-grade-timing-bad

# scan shift through every chain
# The engine's slices are simulated as the slice netlist that its layout was built with.
SCAN_SLICE_NETLIST ?= build/slice/final/lookup_slice.v
SCAN_ENGINE_NETLIST ?= build/engine/pnr/6_1_fill.v
SCAN_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram_256x128.lef fakeram7_64x28.lef)

# Trace and shift the chains of a netlist: name, top, netlists
scan_shift = python3 scripts/scan_shift.py --top $(2) $(addprefix --netlist ,$(3)) $(addprefix --lef ,$(SCAN_LEFS)) \
	--kit-models $(PLATFORM_DIR)/verilog/stdcell --models $(SIM_MODELS) --bench scripts/scan_shift_tb.sv \
	--out $(CHECKS)/scan/$(1) --simulate "$(call SIM_GATES,scan_shift_tb,$(CHECKS)/scan/$(1)/files.f)"

check-scan: check-scan-slice check-scan-engine

check-scan-slice:
	$(call need,SIM_GATES)
	$(call scan_shift,slice,lookup_slice,$(SCAN_SLICE_NETLIST))

check-scan-engine:
	$(call need,SIM_GATES)
	$(call scan_shift,engine,forwarding_engine,$(SCAN_ENGINE_NETLIST) $(SCAN_SLICE_NETLIST))

# One netlist has two scan inputs crossed, the other a flop whose scan enable is tied low.
check-bad-scan:
	$(call need,SIM_GATES)
	mkdir -p $(CHECKS)/bad
	python3 scripts/break_scan.py --fault cross $(SCAN_SLICE_NETLIST) > $(CHECKS)/bad/scan_cross.v
	python3 scripts/break_scan.py --fault cut $(SCAN_SLICE_NETLIST) > $(CHECKS)/bad/scan_cut.v
	$(call expect_failure,scan shift,$(call scan_shift,bad_cross,lookup_slice,$(CHECKS)/bad/scan_cross.v),$(CHECKS)/bad/scan_cross.log)
	$(call expect_failure,scan shift,$(call scan_shift,bad_cut,lookup_slice,$(CHECKS)/bad/scan_cut.v),$(CHECKS)/bad/scan_cut.log)

# four-state reset simulation
# Write the file list of a run: name, RTL files, bench level
reset_files = mkdir -p $(CHECKS)/reset/$(1) && \
	printf '%s\n' $(2) $(SIM_MODELS) scripts/reset_xcheck_$(3)_tb.sv > $(CHECKS)/reset/$(1)/files.f

# Run the bench of a file list: name, bench level
reset_xcheck = python3 scripts/runner.py --name "reset x-check" --prefix XCHECK \
	--log $(CHECKS)/reset/$(1)/simulation.log "$(call SIM_FOUR_STATE,reset_xcheck_$(2)_tb,$(CHECKS)/reset/$(1)/files.f)"

check-reset: check-reset-slice check-reset-engine

check-reset-slice: $$(SLICE_RTL)
	$(call need,SIM_FOUR_STATE)
	$(call reset_files,slice,$(SLICE_RTL),slice)
	$(call reset_xcheck,slice,slice)

check-reset-engine: $$(ENGINE_RTL)
	$(call need,SIM_FOUR_STATE)
	$(call reset_files,engine,$(ENGINE_RTL),engine)
	$(call reset_xcheck,engine,engine)

# The copy loses the reset of the result pipeline's valid bits.
BAD_RTL = $(CHECKS)/bad/rtl

check-bad-reset: $$(SLICE_RTL)
	$(call need,SIM_FOUR_STATE)
	rm -rf $(BAD_RTL)
	mkdir -p $(BAD_RTL)
	cp $(SLICE_RTL) $(BAD_RTL)/
	sed -i "s/stage_valid\[s\] <= 1'b0;/stage_valid[s] <= stage_valid[s-1];/" $(BAD_RTL)/result_builder.sv
	! cmp -s rtl/result_builder.sv $(BAD_RTL)/result_builder.sv
	$(call reset_files,bad_slice,$(patsubst rtl/%,$(BAD_RTL)/%,$(SLICE_RTL)),slice)
	$(call expect_failure,reset x-check,$(call reset_xcheck,bad_slice,slice),$(CHECKS)/bad/reset.log)

# SLVT share of the synthesized and final netlists
SLVT_NETLISTS ?= lookup_slice=build/slice/synth/lookup_slice.v forwarding_engine=build/engine/synth/forwarding_engine.v \
	lookup_slice=build/slice/final/lookup_slice.v forwarding_engine=build/engine/pnr/6_1_fill.v

check-slvt:
	python3 scripts/vt_share.py --limit 25 $(SLVT_NETLISTS)

# The copy has every AND, OR, AO and OA cell in SLVT.
check-bad-slvt:
	mkdir -p $(CHECKS)/bad
	sed 's/^\( *[AO][A-Za-z0-9]*\)_ASAP7_75t_L /\1_ASAP7_75t_SL /' build/slice/synth/lookup_slice.v > $(CHECKS)/bad/slvt.v
	$(call expect_failure,SLVT share,python3 scripts/vt_share.py --limit 25 lookup_slice=$(CHECKS)/bad/slvt.v,$(CHECKS)/bad/slvt.log)

# flat timing across the levels
# Each level takes the netlist and the parasitics of each corner that sign-off extracted from its
# layout, so these checks run after the 1.0 GHz configurations; each slice copy takes the slice's
# under its instance. Both grades read the same layouts.
FLAT_ENGINE_NETLIST ?= build/signoff/engine/layout/final.v
FLAT_ENGINE_SPEF ?= build/signoff/engine/parasitics/{corner}.spef
FLAT_SLICE_NETLIST ?= build/signoff/slice/layout/final.v
FLAT_SLICE_SPEF ?= build/signoff/slice/parasitics/{corner}.spef
FLAT_JOBS ?= 4
FLAT_COMMON = --kit-lib $(PLATFORM_DIR)/lib/NLDM --macro fakeram_256x128 --macro fakeram7_64x28 \
	--script scripts/flat_timing.tcl --sta "$(STA)" --jobs $(FLAT_JOBS) --corner SS --corner FF

# Each speed grade is timed on the one layout, with the core period of its configurations.
GRADES = 1000 1100
GRADE_PERIOD_1000 = 1000
GRADE_PERIOD_1100 = 909

check-flat-timing: $(foreach grade,$(GRADES),check-flat-timing-$(grade))

$(addprefix check-flat-timing-,$(GRADES)): check-flat-timing-%:
	CORE_PERIOD_PS=$(GRADE_PERIOD_$*) python3 scripts/flat_timing.py --top forwarding_engine \
		--netlist $(FLAT_ENGINE_NETLIST) --netlist $(FLAT_SLICE_NETLIST) --top-spef '$(FLAT_ENGINE_SPEF)' \
		--block 'lookup_slice=$(FLAT_SLICE_SPEF)' \
		--mode func=constraints/engine_func.sdc,constraints/port_drivers.sdc \
		--mode shift=constraints/engine_shift.sdc,constraints/port_drivers.sdc \
		$(FLAT_COMMON) --out $(CHECKS)/flat/engine_$*

# The final slice alone, with its clock at 700 ps
check-bad-flat-timing:
	mkdir -p $(CHECKS)/bad
	$(call expect_failure,flat timing,CORE_PERIOD_PS=700 python3 scripts/flat_timing.py --top lookup_slice \
		--netlist $(FLAT_SLICE_NETLIST) --top-spef '$(FLAT_SLICE_SPEF)' \
		--mode func=constraints/slice_func.sdc$(comma)constraints/port_drivers.sdc \
		$(FLAT_COMMON) --out $(CHECKS)/bad/flat,$(CHECKS)/bad/flat_timing.log)

# The copy of the slice's parasitics lacks the first net that joins two cells and no port, so
# its driver has no parasitics and falls in none of the classes that the flat timing accepts.
# A port's net is left, since sign-off's extraction lists the scan enable first, whose driver
# is the port and whose loads are held constant.
BAD_SPEF_NET = '/^\*NAME_MAP/ { map = 1 } /^\*(PORTS|D_NET)/ { map = 0 } map && NF == 2 { names[$$1] = $$2 } \
	/^\*D_NET/ { held = ""; holding = !done; cells = 0; ports = 0; net = $$2 } \
	holding { held = held $$0 "\n"; cells += /^\*I /; ports += /^\*P /; if (/^\*END/) { holding = 0; \
		if (cells >= 2 && ports == 0) { done = 1; print "flat timing: removed the parasitics of net " names[net] > "/dev/stderr" } \
		else printf "%s", held }; next } { print }'

check-bad-annotation:
	mkdir -p $(CHECKS)/bad
	for corner in SS FF; do \
		awk $(BAD_SPEF_NET) $(subst {corner},$$corner,$(FLAT_SLICE_SPEF)) > $(CHECKS)/bad/slice_unannotated_$$corner.spef || exit 1; \
		! cmp -s $(subst {corner},$$corner,$(FLAT_SLICE_SPEF)) $(CHECKS)/bad/slice_unannotated_$$corner.spef || exit 1; \
	done
	$(call expect_failure,flat timing,python3 scripts/flat_timing.py --top lookup_slice \
		--netlist $(FLAT_SLICE_NETLIST) --top-spef '$(CHECKS)/bad/slice_unannotated_{corner}.spef' \
		--mode func=constraints/slice_func.sdc$(comma)constraints/port_drivers.sdc \
		$(FLAT_COMMON) --out $(CHECKS)/bad/annotation,$(CHECKS)/bad/annotation.log)
	@grep -q 'drivers without parasitics of no justified class: 1,' $(CHECKS)/bad/annotation.log || \
		{ echo "flat timing: the bad input failed for another reason"; exit 1; }

# clock skew across the levels, from the flat timing sessions
# Every register of every level must be clocked within 5% of the period (50 ps at 1.0 GHz,
# 45.45 ps at 1.1 GHz) of the mean
# arrival over all of them, at SS and at FF. The port budgets of the engine (headers 400 ps,
# results 500 ps, AXI 1 ns) and of the slice (updates 600 ps, read-back and events 500 ps)
# count from the mean clock arrival of their own level, and headers and results pass between
# the engine's pins and the slice's through buffers only. A register clocked a time d from the
# common mean therefore takes d from one of those budgets, and 5% of the period is the window
# that sign-off grants a port register about its own level's mean on this kit. The SRAMs are
# clocked early on purpose inside the slice, so they are reported and not bound.
SKEW_WINDOW_PCT = 5

check-clock-skew: $(foreach grade,$(GRADES),check-clock-skew-$(grade))

$(addprefix check-clock-skew-,$(GRADES)): check-clock-skew-%:
	python3 scripts/clock_skew.py --period-ps $(GRADE_PERIOD_$*) --window-pct $(SKEW_WINDOW_PCT) \
		SS=$(CHECKS)/flat/engine_$*/func_SS/arrivals.tsv FF=$(CHECKS)/flat/engine_$*/func_FF/arrivals.tsv

# The bad session's arrivals, with ten registers clocked 80 ps late
check-bad-clock-skew: check-bad-flat-timing
	awk -F '\t' -v OFS='\t' 'NR > 1 && NR <= 11 { $$4 += 80; $$5 += 80 } { print }' \
		$(CHECKS)/bad/flat/func_SS/arrivals.tsv > $(CHECKS)/bad/late_arrivals.tsv
	$(call expect_failure,clock skew,python3 scripts/clock_skew.py --period-ps 1000 \
		--window-pct $(SKEW_WINDOW_PCT) SS=$(CHECKS)/bad/late_arrivals.tsv,$(CHECKS)/bad/clock_skew.log)

# channels and pin sides of the engine
ENGINE_FLOORPLAN_DEF ?= build/engine/pnr/3_3_place.def
ENGINE_FLOORPLAN_LEF ?= build/slice/final/lookup_slice.lef

check-engine-floorplan:
	python3 scripts/engine_floorplan.py --def $(ENGINE_FLOORPLAN_DEF) --lef $(ENGINE_FLOORPLAN_LEF) --max-channel 10

# The copy has the last slice 2 um further east.
check-bad-engine-floorplan:
	mkdir -p $(CHECKS)/bad
	awk '/^ *- slice\\\[7\\\]\.u_lookup_slice lookup_slice / { $$7 += 2000 } { print }' \
		$(ENGINE_FLOORPLAN_DEF) > $(CHECKS)/bad/engine_moved.def
	! cmp -s $(ENGINE_FLOORPLAN_DEF) $(CHECKS)/bad/engine_moved.def
	$(call expect_failure,engine floorplan,python3 scripts/engine_floorplan.py --def $(CHECKS)/bad/engine_moved.def \
		--lef $(ENGINE_FLOORPLAN_LEF) --max-channel 10,$(CHECKS)/bad/engine_floorplan.log)

# clock arrival at the slice clock pins
# The eight slices must see the clock within 5 ps of each other at their clk pins, in both
# modes at SS and at FF. The engine's SPEF holds the wire up to each slice's pin.
CLOCK_PINS_NETLIST ?= build/engine/pnr/6_1_fill.v
CLOCK_PINS_SPEF ?= build/engine/pnr/5_2_route.spef
CLOCK_PINS_SLICE_VIEWS ?= build/slice/final
CLOCK_PINS_LIMIT_PS = 5
CLOCK_PINS_JOBS ?= 4

# Check the slice clock pins of a routed engine: name, netlist, SPEF, slice views folder
clock_pins = python3 scripts/clock_pins.py --netlist $(2) --spef $(3) --slice-views $(4) \
	--mode func=constraints/engine_func.sdc,constraints/port_drivers.sdc \
	--mode shift=constraints/engine_shift.sdc,constraints/port_drivers.sdc --corner SS --corner FF \
	--kit-lib $(PLATFORM_DIR)/lib/NLDM --script scripts/clock_pins.tcl --sta "$(STA)" \
	--limit-ps $(CLOCK_PINS_LIMIT_PS) --jobs $(CLOCK_PINS_JOBS) --out $(CHECKS)/clock_pins/$(1)

check-clock-pins:
	$(call clock_pins,engine,$(CLOCK_PINS_NETLIST),$(CLOCK_PINS_SPEF),$(CLOCK_PINS_SLICE_VIEWS))

# The copy has every resistor of the net into slice[3]'s clk pin at ten times its extracted value,
# so the wire's delay clocks that slice late.
CLOCK_PINS_BAD_SLICE = slice\\[3\\]\\.u_lookup_slice

check-bad-clock-pins:
	mkdir -p $(CHECKS)/bad
	awk -v slice='$(CLOCK_PINS_BAD_SLICE)' ' \
		$$2 == slice { pin = $$1 ":clk" } \
		/^\*(D_NET|CONN|CAP|END)/ { in_res = 0 } /^\*D_NET/ { raise = 0 } /^\*RES/ { in_res = 1 } \
		$$1 == "*I" && ($$2 == pin || $$2 == slice ":clk") { raise = 1 } \
		in_res && raise && NF == 4 { $$4 *= 10 } { print }' \
		$(CLOCK_PINS_SPEF) > $(CHECKS)/bad/clock_pin_resistive.spef
	! cmp -s $(CLOCK_PINS_SPEF) $(CHECKS)/bad/clock_pin_resistive.spef
	$(call expect_failure,clock pins,$(call clock_pins,bad,$(CLOCK_PINS_NETLIST),$(CHECKS)/bad/clock_pin_resistive.spef,$(CLOCK_PINS_SLICE_VIEWS)),$(CHECKS)/bad/clock_pins.log)

# engine clock figures, on demand
# Point the variables at another build's pnr and sign-off folders to compare it.
ENGINE_CLOCK_PNR ?= build/engine/pnr
ENGINE_CLOCK_SIGNOFF ?= build/signoff/engine
ENGINE_CLOCK_SLICE_VIEWS ?= build/slice/final

report-engine-clock:
	mkdir -p $(CHECKS)/engine_clock
	python3 scripts/engine_clock_figures.py --pnr $(ENGINE_CLOCK_PNR) --signoff $(ENGINE_CLOCK_SIGNOFF) \
		--slice-views $(ENGINE_CLOCK_SLICE_VIEWS) --kit $(PLATFORM_DIR) \
		--sdc constraints/engine_func.sdc --sdc constraints/port_drivers.sdc --sta "$(STA)" \
		--work $(CHECKS)/engine_clock --out $(CHECKS)/engine_clock/figures.txt

# ECO revision
# The ECO slice's scan shift is checked by the ECO include. Here the patched RTL gets the
# four-state reset run, the ECO slice's netlist the SLVT share and the floorplan check, and the
# ECO engine with the ECO slice's netlist and parasitics the flat timing and the clock skew.
SLICE_ECO_FINAL ?= build/slice_eco/final

checks-eco: check-reset-eco check-slvt-eco check-flat-timing-eco check-clock-skew-eco check-floorplan-slice-eco \
	check-clock-pins-eco

check-reset-eco: $$(SLICE_ECO_RTL) $$(ENGINE_ECO_RTL)
	$(call need,SIM_FOUR_STATE)
	$(call reset_files,slice_eco,$(SLICE_ECO_RTL),slice)
	$(call reset_xcheck,slice_eco,slice)
	$(call reset_files,engine_eco,$(ENGINE_ECO_RTL),engine)
	$(call reset_xcheck,engine_eco,engine)

check-slvt-eco: $(SLICE_ECO_FINAL)/lookup_slice.v
	python3 scripts/vt_share.py --limit 25 lookup_slice=$<

ENGINE_ECO_LAYOUT ?= build/engine_eco/6_1_fill
FLAT_ENGINE_ECO ?= build/signoff/engine_eco
FLAT_SLICE_ECO ?= build/signoff/slice_eco

check-flat-timing-eco: $(foreach grade,$(GRADES),check-flat-timing-eco-$(grade))

$(addprefix check-flat-timing-eco-,$(GRADES)): check-flat-timing-eco-%:
	CORE_PERIOD_PS=$(GRADE_PERIOD_$*) python3 scripts/flat_timing.py --top forwarding_engine \
		--netlist $(FLAT_ENGINE_ECO)/layout/final.v --netlist $(FLAT_SLICE_ECO)/layout/final.v \
		--top-spef '$(FLAT_ENGINE_ECO)/parasitics/{corner}.spef' \
		--block 'lookup_slice=$(FLAT_SLICE_ECO)/parasitics/{corner}.spef' \
		--mode func=constraints/engine_func.sdc,constraints/port_drivers.sdc \
		--mode shift=constraints/engine_shift.sdc,constraints/port_drivers.sdc \
		$(FLAT_COMMON) --out $(CHECKS)/flat/engine_eco_$*

check-clock-skew-eco: $(foreach grade,$(GRADES),check-clock-skew-eco-$(grade))

$(addprefix check-clock-skew-eco-,$(GRADES)): check-clock-skew-eco-%: check-flat-timing-eco-%
	python3 scripts/clock_skew.py --period-ps $(GRADE_PERIOD_$*) --window-pct $(SKEW_WINDOW_PCT) \
		SS=$(CHECKS)/flat/engine_eco_$*/func_SS/arrivals.tsv FF=$(CHECKS)/flat/engine_eco_$*/func_FF/arrivals.tsv

check-floorplan-slice-eco: $(SLICE_ECO_FINAL)/lookup_slice.def flow/check_floorplan.tcl
	mkdir -p $(CHECKS)/floorplan
	FLOW_DEF=$< $(FLOOR_CHECK) flow/check_floorplan.tcl 2>&1 | tee $(CHECKS)/floorplan/slice_eco.log

# The ECO engine reads its own extraction, with the two revision nets moved.
check-clock-pins-eco:
	$(call clock_pins,engine_eco,$(ENGINE_ECO_LAYOUT).v,$(ENGINE_ECO_LAYOUT).spef,$(SLICE_ECO_FINAL))

# engine clock budget, written into the documents
doc/clock_budget.rst: scripts/trunk_budget.py build/slice/final/lookup_slice_SS.lib build/slice/final/lookup_slice_FF.lib
	python3 scripts/trunk_budget.py --slice-views build/slice/final > $@.new
	mv $@.new $@

# hold padding of the slice's header inputs, on demand
.PHONY: report-slice-header-hold report-slice-header-hold-bad

HEADER_HOLD_FINAL ?= build/slice/final

# Time the header inputs of the final slice at FF and SS: constraints, output folder
header_hold = python3 scripts/header_hold.py --top lookup_slice --netlist $(HEADER_HOLD_FINAL)/lookup_slice.v \
	--spef '$(HEADER_HOLD_FINAL)/lookup_slice_{corner}.spef' --def $(HEADER_HOLD_FINAL)/lookup_slice.def \
	--written-sdc $(HEADER_HOLD_FINAL)/lookup_slice.sdc \
	--kit-lib $(PLATFORM_DIR)/lib/NLDM --macro fakeram_256x128 --macro fakeram7_64x28 \
	--script scripts/header_hold.tcl --sta "$(STA)" --corner FF --corner SS $(addprefix --sdc ,$(1)) --out $(2)

report-slice-header-hold: $(addprefix report-slice-header-hold-,$(GRADES))

$(addprefix report-slice-header-hold-,$(GRADES)): report-slice-header-hold-%:
	CORE_PERIOD_PS=$(GRADE_PERIOD_$*) $(call header_hold,constraints/slice_func.sdc constraints/port_drivers.sdc,$(CHECKS)/header_hold_$*)

# The copy asks for 40 ps of hold uncertainty instead of 10, which the padded header paths miss at FF.
# It sources the budget reader from its own folder, so the budget files go beside it.
report-slice-header-hold-bad:
	mkdir -p $(CHECKS)/bad
	cp $(SLICE_BUDGETS) $(CHECKS)/bad/
	sed 's/-hold 10 /-hold 40 /' constraints/slice_func.sdc > $(CHECKS)/bad/slice_func_hold40.sdc
	! cmp -s constraints/slice_func.sdc $(CHECKS)/bad/slice_func_hold40.sdc
	$(call expect_failure,header hold,$(call header_hold,$(CHECKS)/bad/slice_func_hold40.sdc \
		constraints/port_drivers.sdc,$(CHECKS)/bad/header_hold),$(CHECKS)/bad/header_hold.log)
	@grep -q '^header hold: FF: hold slack -[0-9.]* ps on a header path' $(CHECKS)/bad/header_hold.log || \
		{ echo "header hold: the bad input failed for another reason"; exit 1; }

# drive of the spare cells
# Each cell of the spare mix drives the wire and pins of a 40 um net (8 fF) and of an 80 um net
# (16 fF) from a 50 ps input, at SS and FF. The slews are given in the specification.
SPARE_DRIVE_CELLS = INVx2 NAND2x1 NOR2x1 NAND4xp75 NOR4xp75 AO22x1 BUFx2 HB1xp67 SDFHx1

report-spare-drive:
	mkdir -p $(CHECKS)/spares
	for corner in SS FF; do for load in 8 16; do \
		PLATFORM_DIR=$(PLATFORM_DIR) SPARE_CORNER=$$corner SPARE_LOAD_FF=$$load SPARE_CELLS="$(SPARE_DRIVE_CELLS)" \
		SPARE_NETLIST=$(CHECKS)/spares/drive_$$corner.v $(STA) scripts/spare_drive.tcl > $(CHECKS)/spares/drive_$${corner}_$${load}.log 2>&1 \
		|| exit 1; grep 'spare drive' $(CHECKS)/spares/drive_$${corner}_$${load}.log || exit 1; \
	done; done | tee $(CHECKS)/spares/drive.txt
	test $$(grep -c 'spare drive' $(CHECKS)/spares/drive.txt) -eq 36
