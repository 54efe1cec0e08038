# Engine physical flow
# The stage template, the picture command and the thread count come from flow/flow.mk, which
# must be included first.

.PHONY: floorplan-engine swap-engine global-engine stitch-engine place-engine clock-engine route-engine \
	fill-engine gds-engine picture-engine

ENGINE_PNR = build/engine/pnr
ENGINE_NETLIST = build/engine/synth/forwarding_engine.v

# slice views
# The slice's final abstract and its Liberty view of every corner come from the slice flow.
SLICE_VIEW_FILES = $(SLICE_FINAL)/lookup_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_FINAL)/lookup_slice_$(corner).lib \
	$(SLICE_FINAL)/lookup_slice_$(corner).mean)

# engine stages
# Every stage reads the slice's views of its corners, so each one reruns when they change. The
# clock tree and route stages also read the slice's port slacks. The clock tree stage also
# repairs hold in shift mode. The tool include may name a hook for the
# clock trunk, which the clock and route stages use.
PNR_CLOCK_HOOK ?=

$(ENGINE_PNR)/%.odb: export FLOW_SLICE_VIEWS = $(SLICE_FINAL)
$(ENGINE_PNR)/%.odb: export FLOW_SHIFT_SDC = $(ENGINE_SHIFT_SDC)
$(ENGINE_PNR)/%.odb: export FLOW_CLOCK_HOOK = $(PNR_CLOCK_HOOK)

$(eval $(call pnr_stage,engine,1_floorplan,flow/engine/floorplan.tcl,flow/engine/pdn.tcl $(ENGINE_NETLIST) $(SLICE_VIEW_FILES),$(ENGINE_NETLIST),ENGINE_FUNC_SDC))
$(eval $(call pnr_stage,engine,2_scan_swap,flow/scan/swap.tcl,$(ENGINE_PNR)/1_floorplan.odb $(SLICE_VIEW_FILES),,ENGINE_FUNC_SDC))
$(eval $(call pnr_stage,engine,3_1_global,flow/engine/place.tcl,flow/spares.tcl flow/engine/spares.tcl $(ENGINE_PNR)/2_scan_swap.odb $(SLICE_VIEW_FILES),,ENGINE_FUNC_SDC))
$(eval $(call pnr_stage,engine,3_2_scan_stitch,flow/engine/stitch.tcl,$(ENGINE_PNR)/3_1_global.odb $(SLICE_VIEW_FILES),,ENGINE_FUNC_SDC))
$(eval $(call pnr_stage,engine,3_3_place,flow/engine/detail.tcl,flow/engine/repeaters.tcl $(ENGINE_PNR)/3_2_scan_stitch.odb $(SLICE_VIEW_FILES),,ENGINE_FUNC_SDC))
$(eval $(call pnr_stage,engine,4_clock,flow/engine/clock.tcl,flow/scan/order.tcl $(ENGINE_PNR)/3_3_place.odb $(SLICE_VIEW_FILES) $(SLICE_PORT_TABLES) $$$$(ENGINE_SHIFT_SDC) $$$$(PNR_CLOCK_HOOK),,ENGINE_FUNC_SDC))
$(eval $(call pnr_stage,engine,5_2_route,flow/engine/route.tcl,$(ENGINE_PNR)/4_clock.odb $(SLICE_VIEW_FILES) $(SLICE_PORT_TABLES) $$$$(PNR_CLOCK_HOOK),,ENGINE_FUNC_SDC))
$(eval $(call pnr_stage,engine,6_1_fill,flow/engine/fill.tcl,$(ENGINE_PNR)/5_2_route.odb $(SLICE_VIEW_FILES),,ENGINE_FUNC_SDC))

floorplan-engine: $(ENGINE_PNR)/1_floorplan.odb
swap-engine: $(ENGINE_PNR)/2_scan_swap.odb
global-engine: $(ENGINE_PNR)/3_1_global.odb
stitch-engine: $(ENGINE_PNR)/3_2_scan_stitch.odb
place-engine: $(ENGINE_PNR)/3_3_place.odb $(ENGINE_PNR)/engine_placed.png
clock-engine: $(ENGINE_PNR)/4_clock.odb
route-engine: $(ENGINE_PNR)/5_2_route.odb
fill-engine: $(ENGINE_PNR)/6_1_fill.odb
gds-engine: $(ENGINE_PNR)/forwarding_engine.gds

# GDS merge
# The slice comes in as its own merged GDS, with its SRAMs as empty cells.
ENGINE_LEFS = $(filter-out %fakeram_256x128.lef %fakeram7_64x28.lef,$(SLICE_LEFS)) $(SLICE_FINAL)/lookup_slice.lef
ENGINE_GDS = $(SLICE_GDS) $(SLICE_FINAL)/lookup_slice.gds

$(ENGINE_PNR)/forwarding_engine.gds.sha256: flow/stream_gds.py $(ENGINE_PNR)/6_1_fill.def \
		$(SLICE_FINAL)/lookup_slice.gds FORCE | build
	$(call stamp_content,$(STREAM_VERSION))

$(ENGINE_PNR)/forwarding_engine.gds: $(ENGINE_PNR)/forwarding_engine.gds.sha256
	$(STREAM) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def=$(ENGINE_PNR)/6_1_fill.def \
		-rd top=forwarding_engine -rd lefs="$(ENGINE_LEFS)" -rd gds="$(ENGINE_GDS)" -rd black_boxes='^fakeram' \
		-rd out=$@ 2>&1 | tee $(ENGINE_PNR)/gds.log

$(ENGINE_PNR)/6_1_fill.def $(ENGINE_PNR)/6_1_fill.v: $(ENGINE_PNR)/6_1_fill.odb

# placed views for the equivalence and early checks
ENGINE_PLACED_DEF = $(ENGINE_PNR)/3_3_place.def
ENGINE_PLACED_NETLIST = $(ENGINE_PNR)/3_3_place.v

$(ENGINE_PNR)/3_3_place.def $(ENGINE_PNR)/3_3_place.v: $(ENGINE_PNR)/3_3_place.odb

# layout picture
picture-engine: $(ENGINE_PNR)/engine_placed.png

$(ENGINE_PNR)/engine_placed.png: $(ENGINE_PNR)/3_3_place.odb flow/engine/picture.tcl
	FLOW_CORNERS= FLOW_RESULTS=$(ENGINE_PNR) FLOW_SETUP=flow/engine/setup.tcl FLOW_SLICE_VIEWS=$(SLICE_FINAL) \
	FLOW_DEF=$(ENGINE_PNR)/3_3_place.def FLOW_IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PICTURE) flow/engine/picture.tcl > $(ENGINE_PNR)/picture.log 2>&1

# cell picture
# The top's own cells are far smaller than a pixel in the layout picture, so a script draws the
# routed engine's cells by class instead, with the die above a detail of its east end. It reads
# the filled DEF, which the GDS is streamed from.
.PHONY: picture-engine-cells

CELL_PICTURE_PYTHON = $(or $(PYTHON_EXE),python3)

picture-engine-cells: $(ENGINE_PNR)/engine_cells.png

$(ENGINE_PNR)/engine_cells.sha256: flow/engine/cell_picture.py $(ENGINE_PNR)/6_1_fill.def $(ENGINE_LEFS) FORCE | build
	$(call stamp_content,$(CELL_PICTURE_PYTHON) -c 'import klayout.db; print("klayout " + klayout.db.__version__)')

$(ENGINE_PNR)/engine_cells.png: $(ENGINE_PNR)/engine_cells.sha256
	$(CELL_PICTURE_PYTHON) flow/engine/cell_picture.py --def $(ENGINE_PNR)/6_1_fill.def \
		$(addprefix --lef ,$(ENGINE_LEFS)) --out $@ 2>&1 | tee $(ENGINE_PNR)/cell_picture.log

# sign-off build
SIGNOFF_BUILD += gds-engine picture-engine-cells

# slice budgets on the routed engine
# The route stage fails where the top's path through a slice pin keeps less than budget_gate over
# the slice's own slack. The check judges the routed engine alone. Its two bad inputs raise the
# slice's own setup slack of the update row bit that once went past its budget by 400 ps, and the
# hold slack of every read-back and event port by 30 ps, and the check must fail each.
.PHONY: check-budgets-engine check-budgets-bad-engine check-budgets-bad-setup-engine check-budgets-bad-hold-engine

BUDGETS_ENGINE_RUN = FLOW_RESULTS=$(ENGINE_PNR) FLOW_SETUP=flow/engine/setup.tcl FLOW_SLICE_VIEWS=$(SLICE_FINAL) \
	FLOW_SDC="$(ENGINE_FUNC_SDC)" FLOW_SHIFT_SDC="$(ENGINE_SHIFT_SDC)" FLOW_HOOK=$(PNR_HOOK) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) -threads $(PNR_THREADS) -exit flow/engine/budgets.tcl
BUDGETS_BAD = $(ENGINE_PNR)/budgets_bad

check-budgets-engine: $(ENGINE_PNR)/5_2_route.odb $(SLICE_PORT_TABLES) flow/engine/budgets.tcl
	$(BUDGETS_ENGINE_RUN) > $(ENGINE_PNR)/budgets.log 2>&1 || { grep -e 'slice budgets' -e '^Error' $(ENGINE_PNR)/budgets.log; exit 1; }
	@grep -e 'Slice budgets' -e 'slice budgets' $(ENGINE_PNR)/budgets.log

# Write a bad copy of the port tables and run the check on it: side, table, column, awk pattern
# of the ports, raise in ps
define budgets_bad
	mkdir -p $(BUDGETS_BAD)/$(1)
	cp $(SLICE_PORT_TABLES) $(BUDGETS_BAD)/$(1)/
	awk -F '\t' -v OFS='\t' '$$1 ~ /$(4)/ { $$$(3) += $(5); changed++ } { print } END { exit !changed }' \
		$(SLICE_FINAL)/lookup_slice_$(2).ports > $(BUDGETS_BAD)/$(1)/lookup_slice_$(2).ports
	@if FLOW_SLICE_PORTS=$(BUDGETS_BAD)/$(1) $(BUDGETS_ENGINE_RUN) > $(BUDGETS_BAD)/$(1)/budgets.log 2>&1; then \
		grep 'slice budgets' $(BUDGETS_BAD)/$(1)/budgets.log; echo "slice budgets check passed a bad $(1) table"; exit 1; fi
	@grep -q "keeps .* ps over the slice's own $(1) slack" $(BUDGETS_BAD)/$(1)/budgets.log || \
		{ tail -n 5 $(BUDGETS_BAD)/$(1)/budgets.log; echo "slice budgets check failed for another reason"; exit 1; }
	@grep -e 'slice budgets' -e "over the slice's own" $(BUDGETS_BAD)/$(1)/budgets.log
	@echo "slice budgets check failed the bad $(1) table, as it must"
endef

check-budgets-bad-engine: check-budgets-bad-setup-engine check-budgets-bad-hold-engine

check-budgets-bad-setup-engine: $(ENGINE_PNR)/5_2_route.odb $(SLICE_PORT_TABLES) flow/engine/budgets.tcl
	$(call budgets_bad,max,SS,6,^upd_row\[5\]$$,400)

check-budgets-bad-hold-engine: $(ENGINE_PNR)/5_2_route.odb $(SLICE_PORT_TABLES) flow/engine/budgets.tcl
	$(call budgets_bad,min,FF,7,^(rbk|evt)_,30)

SIGNOFF_CHECKS += check-budgets-engine check-budgets-bad-engine

# spare cell report
# The report reads the filled engine. Point the variables at another folder or stage to report
# on that. The bad copy lacks the cluster nearest the middle of all, and the report must fail
# on it.
.PHONY: report-spares-engine report-spares-bad-engine

SPARE_ENGINE_PNR ?= $(ENGINE_PNR)
SPARE_ENGINE_STAGE ?= 6_1_fill
SPARE_ENGINE_VIEWS ?= $(SLICE_FINAL)
SPARE_ENGINE_RUN = FLOW_SETUP=flow/engine/setup.tcl FLOW_SLICE_VIEWS=$(SPARE_ENGINE_VIEWS) FLOW_SDC="$(ENGINE_FUNC_SDC)" \
	FLOW_STAGE=$(SPARE_ENGINE_STAGE) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -threads 1 -exit
SPARE_ENGINE_LOG = $(SPARE_ENGINE_PNR)/spare_report.log

report-spares-engine: $(SPARE_ENGINE_PNR)/$(SPARE_ENGINE_STAGE).odb scripts/spare_report_engine.tcl flow/spares.tcl
	@echo "spare report: $(SPARE_ENGINE_PNR)/$(SPARE_ENGINE_STAGE).odb, log in $(SPARE_ENGINE_LOG)"
	@FLOW_RESULTS=$(SPARE_ENGINE_PNR) $(SPARE_ENGINE_RUN) scripts/spare_report_engine.tcl > $(SPARE_ENGINE_LOG) 2>&1 \
		|| { grep -e '^spare report' -e '^Error' $(SPARE_ENGINE_LOG); exit 1; }
	@grep '^spare report' $(SPARE_ENGINE_LOG)

report-spares-bad-engine: $(SPARE_ENGINE_PNR)/$(SPARE_ENGINE_STAGE).odb scripts/spare_report_engine.tcl \
		tests/cases/bad_spares_engine.tcl flow/spares.tcl
	FLOW_RESULTS=$(SPARE_ENGINE_PNR) $(SPARE_ENGINE_RUN) tests/cases/bad_spares_engine.tcl \
		> $(SPARE_ENGINE_PNR)/bad_spares.log 2>&1 || { tail -n 5 $(SPARE_ENGINE_PNR)/bad_spares.log; exit 1; }
	@grep '^Removing' $(SPARE_ENGINE_PNR)/bad_spares.log
	@if FLOW_RESULTS=$(SPARE_ENGINE_PNR)/bad $(SPARE_ENGINE_RUN) scripts/spare_report_engine.tcl \
		> $(SPARE_ENGINE_PNR)/bad/spare_report.log 2>&1; then \
		grep '^spare report' $(SPARE_ENGINE_PNR)/bad/spare_report.log; \
		echo "spare report passed an engine without a cluster"; exit 1; \
	fi
	@grep -e '^spare report: FAIL' -e '^spare report:   ' $(SPARE_ENGINE_PNR)/bad/spare_report.log
	@echo "spare report failed the engine without a cluster, as it must"
