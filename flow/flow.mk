# Physical flow

.PHONY: floorplan-slice swap-slice global-slice stitch-slice place-slice clock-slice route-slice \
	fill-slice final-slice views-slice gds-slice picture-slice check-floorplan-slice check-floorplan-bad-slice \
	report-spares-slice report-spares-bad-slice

PNR_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_HOOK ?=

# extraction of routed layouts
# The router's own extraction reads clock nets lighter than sign-off's, so the open OpenROAD
# extracts every routed stage as sign-off does (flow/extract.tcl).
export FLOW_EXTRACT = openroad -no_splash -threads $(PNR_THREADS) -exit

# Stage template: level, stage, script, inputs, netlist, name of the constraints variable
# A stage reruns when the content of its script, the flow library, the level's setup, its
# inputs, the level's STAGE_INPUTS_LEVEL or the tool version changes. It writes NAME.odb,
# NAME.def and NAME.log. The constraints are named by variable and expanded late, because the
# Makefile sets them after including this file.
.SECONDEXPANSION:

define pnr_stage
build/$(1)/pnr/$(2).sha256: $(3) flow/lib.tcl flow/extract.tcl flow/$(1)/setup.tcl $(4) $$$$($(6)) $$$$(STAGE_INPUTS_$(1)) $$(PNR_HOOK) FORCE | build
	$$(call stamp_content,$$(PNR_VERSION))

build/$(1)/pnr/$(2).odb: build/$(1)/pnr/$(2).sha256
	FLOW_RESULTS=build/$(1)/pnr FLOW_SETUP=flow/$(1)/setup.tcl FLOW_NETLIST=$(5) \
	FLOW_SDC="$$($(6))" FLOW_HOOK=$$(PNR_HOOK) PLATFORM_DIR=$(PLATFORM_DIR) \
	$$(PNR) -threads $$(PNR_THREADS) -exit $(3) 2>&1 | tee build/$(1)/pnr/$(2).log
endef

# slice stages
# The slice's constraints source its port budgets, which every stage therefore takes as inputs.
SLICE_PNR = build/slice/pnr
SLICE_NETLIST = build/slice/synth/lookup_slice.v
STAGE_INPUTS_slice = $(SLICE_BUDGETS)

$(eval $(call pnr_stage,slice,1_floorplan,flow/slice/floorplan.tcl,flow/slice/pdn.tcl $(SLICE_NETLIST),$(SLICE_NETLIST),SLICE_FUNC_SDC))
$(eval $(call pnr_stage,slice,2_scan_swap,flow/scan/swap.tcl,$(SLICE_PNR)/1_floorplan.odb,,SLICE_FUNC_SDC))
$(eval $(call pnr_stage,slice,3_1_global,flow/slice/place.tcl,flow/spares.tcl flow/slice/spares.tcl $(SLICE_PNR)/2_scan_swap.odb,,SLICE_FUNC_SDC))
$(eval $(call pnr_stage,slice,3_2_scan_stitch,flow/scan/stitch.tcl,$(SLICE_PNR)/3_1_global.odb,,SLICE_FUNC_SDC))
$(eval $(call pnr_stage,slice,3_3_place,flow/slice/detail.tcl,$(SLICE_PNR)/3_2_scan_stitch.odb,,SLICE_FUNC_SDC))
$(eval $(call pnr_stage,slice,4_clock,flow/slice/clock.tcl,flow/scan/order.tcl $(SLICE_PNR)/3_3_place.odb,,SLICE_FUNC_SDC))
$(eval $(call pnr_stage,slice,5_2_route,flow/slice/route.tcl,$(SLICE_PNR)/4_clock.odb,,SLICE_FUNC_SDC))
$(eval $(call pnr_stage,slice,5_3_repair,flow/slice/repair.tcl,$(SLICE_PNR)/5_2_route.odb,,SLICE_FUNC_SDC))
$(eval $(call pnr_stage,slice,6_1_fill,flow/slice/fill.tcl,$(SLICE_PNR)/5_3_repair.odb,,SLICE_FUNC_SDC))

floorplan-slice: $(SLICE_PNR)/1_floorplan.odb
swap-slice: $(SLICE_PNR)/2_scan_swap.odb
global-slice: $(SLICE_PNR)/3_1_global.odb
stitch-slice: $(SLICE_PNR)/3_2_scan_stitch.odb
place-slice: $(SLICE_PNR)/3_3_place.odb $(SLICE_PNR)/slice_placed.png
clock-slice: $(SLICE_PNR)/4_clock.odb
route-slice: $(SLICE_PNR)/5_3_repair.odb
fill-slice: $(SLICE_PNR)/6_1_fill.odb

# final layout and hand-off views
# The views are timed without the port drivers, since a timing model would count the clock
# port's driver into every arc. Each corner's Liberty comes from a session with only that
# corner loaded, because with several the fast view takes the slow clock-to-output.
SLICE_FINAL = build/slice/final
SLICE_VIEWS_SDC = constraints/slice_func.sdc
SLICE_CORNERS = SS TT FF
FINAL_ENV = FLOW_RESULTS=$(SLICE_PNR) FLOW_FINAL=$(SLICE_FINAL) FLOW_SETUP=flow/slice/setup.tcl \
	FLOW_SDC="$(SLICE_VIEWS_SDC)" PLATFORM_DIR=$(PLATFORM_DIR)

$(SLICE_FINAL)/lookup_slice.sha256: flow/slice/final.tcl flow/lib.tcl flow/extract.tcl flow/slice/setup.tcl \
	$(SLICE_PNR)/6_1_fill.odb $(SLICE_VIEWS_SDC) $$(SLICE_BUDGETS) FORCE | build
	$(call stamp_content,$(PNR_VERSION))

$(SLICE_FINAL)/lookup_slice.odb: $(SLICE_FINAL)/lookup_slice.sha256
	FLOW_CORNERS=SS $(FINAL_ENV) $(PNR) -threads $(PNR_THREADS) -exit flow/slice/final.tcl 2>&1 | tee $(@D)/final.log

$(addprefix $(SLICE_FINAL)/lookup_slice.,def v lef sdc): $(SLICE_FINAL)/lookup_slice.odb

define slice_view
$(SLICE_FINAL)/lookup_slice_$(1).sha256: flow/slice/views.tcl flow/lib.tcl flow/extract.tcl flow/slice/setup.tcl \
	$(SLICE_FINAL)/lookup_slice.odb $(SLICE_VIEWS_SDC) $$$$(SLICE_BUDGETS) FORCE | build
	$$(call stamp_content,$$(PNR_VERSION))

$(SLICE_FINAL)/lookup_slice_$(1).lib: $(SLICE_FINAL)/lookup_slice_$(1).sha256
	FLOW_CORNERS=$(1) $$(FINAL_ENV) $$(PNR) -threads $$(PNR_THREADS) -exit flow/slice/views.tcl 2>&1 | tee $$(@D)/views_$(1).log

$(SLICE_FINAL)/lookup_slice_$(1).spef $(SLICE_FINAL)/lookup_slice_$(1).mean: $(SLICE_FINAL)/lookup_slice_$(1).lib
endef
$(foreach corner,$(SLICE_CORNERS),$(eval $(call slice_view,$(corner))))

# slice port slacks
# The engine's flow holds its paths through the slice pins to the slice's own slack at each
# port, which the port budget check's session for the slice alone gives on the final layout.
# The router's timer read every output port 24.5 ps lower at SS and 15.2 ps at FF than that
# session (tools/README.rst), so the check's session writes the tables.
SLICE_PORT_TABLES = $(foreach name,SS FF shift_FF,$(SLICE_FINAL)/lookup_slice_$(name).ports)

$(SLICE_FINAL)/ports.sha256: flow/slice_ports.py scripts/flat_timing.py scripts/flat_timing.tcl scripts/port_budget.tcl \
	scripts/runner.py $(SLICE_FINAL)/lookup_slice.v $(SLICE_FINAL)/lookup_slice_SS.spef $(SLICE_FINAL)/lookup_slice_FF.spef \
	$(SLICE_FUNC_SDC) $(SLICE_SHIFT_SDC) $$(SLICE_BUDGETS) FORCE | build
	$(call stamp_content,sta -version)

$(SLICE_PORT_TABLES) &: $(SLICE_FINAL)/ports.sha256
	python3 flow/slice_ports.py --top lookup_slice --netlist $(SLICE_FINAL)/lookup_slice.v \
		--spef '$(SLICE_FINAL)/lookup_slice_{corner}.spef' $(addprefix --func-sdc ,$(SLICE_FUNC_SDC)) \
		$(addprefix --shift-sdc ,$(SLICE_SHIFT_SDC)) --kit-lib $(PLATFORM_DIR)/lib/NLDM \
		--macro fakeram_256x128 --macro fakeram7_64x28 --script scripts/port_budget.tcl --sta "$(STA)" \
		--out $(SLICE_FINAL)/ports --table '$(SLICE_FINAL)/lookup_slice_{name}.ports' 2>&1 | tee $(SLICE_FINAL)/ports.log; \
		exit $${PIPESTATUS[0]}

# GDS merge
# The router writes no GDS, so KLayout merges the routed DEF with the cells' GDS. The SRAMs
# have no GDS in the platform and stay empty cells, checked at their LEF pins.
STREAM = klayout -zz -r flow/stream_gds.py
STREAM_VERSION = klayout -v
SLICE_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_64x28.lef)
SLICE_GDS = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(SLICE_FINAL)/lookup_slice.gds.sha256: flow/stream_gds.py $(SLICE_FINAL)/lookup_slice.def FORCE | build
	$(call stamp_content,$(STREAM_VERSION))

$(SLICE_FINAL)/lookup_slice.gds: $(SLICE_FINAL)/lookup_slice.gds.sha256
	$(STREAM) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def=$(SLICE_FINAL)/lookup_slice.def \
		-rd top=lookup_slice -rd lefs="$(SLICE_LEFS)" -rd gds="$(SLICE_GDS)" -rd black_boxes='^fakeram' \
		-rd out=$@ 2>&1 | tee $(@D)/gds.log

final-slice: $(SLICE_FINAL)/lookup_slice.odb
views-slice: $(foreach corner,$(SLICE_CORNERS),$(SLICE_FINAL)/lookup_slice_$(corner).lib)
gds-slice: $(SLICE_FINAL)/lookup_slice.gds

# placed views for the equivalence and early checks
SLICE_PLACED_DEF = $(SLICE_PNR)/3_3_place.def
SLICE_PLACED_NETLIST = $(SLICE_PNR)/3_3_place.v

$(SLICE_PNR)/3_3_place.def $(SLICE_PNR)/3_3_place.v: $(SLICE_PNR)/3_3_place.odb

# layout picture
# The router draws no pictures, so the open OpenROAD draws it from the DEF. The slice's picture
# highlights the spare cells, which takes the GUI, run offscreen.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
SLICE_PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit

picture-slice: $(SLICE_PNR)/slice_placed.png

$(SLICE_PNR)/slice_placed.png: $(SLICE_PNR)/3_3_place.odb flow/picture.tcl
	FLOW_CORNERS= FLOW_RESULTS=$(SLICE_PNR) FLOW_SETUP=flow/slice/setup.tcl \
	FLOW_DEF=$(SLICE_PNR)/3_3_place.def FLOW_IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SLICE_PICTURE) flow/picture.tcl > $(SLICE_PNR)/picture.log 2>&1

# floorplan and scan targets
# The check reads the routed slice, whose utilization the specification gives.
SLICE_ROUTED = $(SLICE_PNR)/5_3_repair
FLOOR_CHECK = FLOW_CORNERS= FLOW_RESULTS=$(SLICE_PNR) FLOW_SETUP=flow/slice/setup.tcl \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -threads 1 -exit

check-floorplan-slice: $(SLICE_ROUTED).odb flow/check_floorplan.tcl
	FLOW_DEF=$(SLICE_ROUTED).def $(FLOOR_CHECK) flow/check_floorplan.tcl 2>&1 | tee $(SLICE_PNR)/check_floorplan.log

# The check must fail on a copy of the slice with a turned SRAM, a moved pin, a cut chain and a
# cell in a keep-out.
check-floorplan-bad-slice: $(SLICE_ROUTED).odb flow/check_floorplan.tcl tests/cases/bad_floorplan.tcl
	FLOW_DEF=$(SLICE_ROUTED).def FLOW_BAD_DEF=$(SLICE_PNR)/bad_floorplan.def \
	$(FLOOR_CHECK) tests/cases/bad_floorplan.tcl > $(SLICE_PNR)/bad_floorplan.log 2>&1
	if FLOW_DEF=$(SLICE_PNR)/bad_floorplan.def $(FLOOR_CHECK) flow/check_floorplan.tcl \
		> $(SLICE_PNR)/check_bad_floorplan.log 2>&1; then \
		echo "floorplan check passed a bad floorplan"; exit 1; \
	fi
	grep FAIL $(SLICE_PNR)/check_bad_floorplan.log
	@echo "floorplan check failed the bad floorplan, as it must"

# spare cell report
# The report reads the filled slice's database, because DEF keeps no dont-touch marks. It must
# fail on a copy with a priority copy's cluster, the west edge's clusters and three gates lost.
SPARE_REPORT = FLOW_CORNERS= FLOW_RESULTS=$(SLICE_PNR) FLOW_SETUP=flow/slice/setup.tcl FLOW_LEVEL=slice \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -threads 1 -exit

report-spares-slice: $(SLICE_PNR)/6_1_fill.odb scripts/spare_report.tcl flow/spares.tcl
	FLOW_DB=$(SLICE_PNR)/6_1_fill.odb FLOW_REPORT=$(SLICE_PNR)/spares.rpt \
	$(SPARE_REPORT) scripts/spare_report.tcl 2>&1 | tee $(SLICE_PNR)/spares.log

report-spares-bad-slice: $(SLICE_PNR)/6_1_fill.odb scripts/spare_report.tcl flow/spares.tcl tests/cases/bad_spares.tcl
	FLOW_DB=$(SLICE_PNR)/6_1_fill.odb FLOW_BAD_DB=$(SLICE_PNR)/bad_spares.odb \
	$(SPARE_REPORT) tests/cases/bad_spares.tcl > $(SLICE_PNR)/bad_spares.log 2>&1
	if FLOW_DB=$(SLICE_PNR)/bad_spares.odb FLOW_REPORT=$(SLICE_PNR)/spares_bad.rpt \
		$(SPARE_REPORT) scripts/spare_report.tcl > $(SLICE_PNR)/spares_bad.log 2>&1; then \
		echo "spare report passed a slice with lost spare cells"; exit 1; \
	fi
	grep FAIL $(SLICE_PNR)/spares_bad.log
	grep -q "Spare report: .* failed" $(SLICE_PNR)/spares_bad.log
	@echo "spare report failed the bad slice, as it must"

# placed design check
# The placed slice must have every endpoint constrained, no constraint that matches nothing,
# legal macros and every supply pin connected. The check must fail on a broken copy.
PLACED_CHECK = FLOW_SETUP=flow/slice/setup.tcl PLATFORM_DIR=$(PLATFORM_DIR) FLOW_STAGE=3_3_place

# The broken copy must fail for each of its faults, and its results without a budget are listed
# as unconstrained endpoints.
PLACED_BAD_REASONS = '^FAIL macros: 1 overlapping' '^FAIL supply pins: 1 not connected' \
	'^FAIL constraints: 1 names match nothing' '^  res_valid$$'

check-placed-slice: $(SLICE_PNR)/3_3_place.odb flow/check_placed.tcl
	$(PLACED_CHECK) FLOW_RESULTS=$(SLICE_PNR) FLOW_SDC="$(SLICE_FUNC_SDC)" \
	$(PNR) -threads 1 -exit flow/check_placed.tcl 2>&1 | tee $(SLICE_PNR)/check_placed.log

check-placed-bad-slice: $(SLICE_PNR)/3_3_place.odb flow/check_placed.tcl tests/cases/bad_placed.tcl
	mkdir -p $(SLICE_PNR)/bad
	$(PLACED_CHECK) FLOW_RESULTS=$(SLICE_PNR) FLOW_SDC="$(SLICE_FUNC_SDC)" \
	$(PNR) -threads 1 -exit tests/cases/bad_placed.tcl > $(SLICE_PNR)/bad/make.log 2>&1
	if $(PLACED_CHECK) FLOW_RESULTS=$(SLICE_PNR)/bad FLOW_SDC="$(SLICE_PNR)/bad/bad.sdc constraints/port_drivers.sdc" \
		$(PNR) -threads 1 -exit flow/check_placed.tcl > $(SLICE_PNR)/bad/check_placed.log 2>&1; then \
		echo "placed check passed a broken slice"; exit 1; \
	fi
	grep FAIL $(SLICE_PNR)/bad/check_placed.log
	@for reason in $(PLACED_BAD_REASONS); do grep -q -e "$$reason" $(SLICE_PNR)/bad/check_placed.log || \
		{ echo "placed check: the broken slice did not fail for $$reason"; exit 1; }; done
	@echo "placed check failed the broken slice, as it must"

# continuous integration and sign-off
CI_PLACE = place-slice check-placed-slice check-placed-bad-slice clock-slice route-slice check-floorplan-slice check-floorplan-bad-slice
SIGNOFF_BUILD += final-slice views-slice gds-slice
