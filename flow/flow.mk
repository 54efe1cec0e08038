# Physical flow

.PHONY: floorplan-slice swap-slice global-slice stitch-slice place-slice clock-slice route-slice \
	picture-slice check-floorplan-slice check-floorplan-bad-slice

PNR_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Stage template: level, stage, script, inputs, netlist, name of the constraints variable
# A stage reruns when the content of its script, the flow library, the level's setup, its
# inputs or the tool version changes. It writes NAME.odb, NAME.def and NAME.log. The
# constraints are named by variable and expanded late, because the Makefile sets them after
# including this file.
.SECONDEXPANSION:

define pnr_stage
build/$(1)/pnr/$(2).sha256: $(3) flow/lib.tcl flow/$(1)/setup.tcl $(4) $$$$($(6)) FORCE | build
	$$(call stamp_content,$$(PNR_VERSION))

build/$(1)/pnr/$(2).odb: build/$(1)/pnr/$(2).sha256
	FLOW_RESULTS=build/$(1)/pnr FLOW_SETUP=flow/$(1)/setup.tcl FLOW_NETLIST=$(5) \
	FLOW_SDC="$$($(6))" PLATFORM_DIR=$(PLATFORM_DIR) \
	$$(PNR) -threads $$(PNR_THREADS) -exit $(3) 2>&1 | tee build/$(1)/pnr/$(2).log
endef

# slice stages
SLICE_PNR = build/slice/pnr
SLICE_NETLIST = build/slice/synth/lookup_slice.v

$(eval $(call pnr_stage,slice,1_floorplan,flow/slice/floorplan.tcl,flow/slice/pdn.tcl $(SLICE_NETLIST),$(SLICE_NETLIST),SLICE_FUNC_SDC))
$(eval $(call pnr_stage,slice,2_scan_swap,flow/scan/swap.tcl,$(SLICE_PNR)/1_floorplan.odb,,SLICE_FUNC_SDC))
$(eval $(call pnr_stage,slice,3_1_global,flow/slice/place.tcl,$(SLICE_PNR)/2_scan_swap.odb,,SLICE_FUNC_SDC))
$(eval $(call pnr_stage,slice,3_2_scan_stitch,flow/scan/stitch.tcl,$(SLICE_PNR)/3_1_global.odb,,SLICE_FUNC_SDC))
$(eval $(call pnr_stage,slice,3_3_place,flow/slice/detail.tcl,$(SLICE_PNR)/3_2_scan_stitch.odb,,SLICE_FUNC_SDC))
$(eval $(call pnr_stage,slice,4_clock,flow/slice/clock.tcl,$(SLICE_PNR)/3_3_place.odb,,SLICE_FUNC_SDC))
$(eval $(call pnr_stage,slice,5_2_route,flow/slice/route.tcl,$(SLICE_PNR)/4_clock.odb,,SLICE_FUNC_SDC))

floorplan-slice: $(SLICE_PNR)/1_floorplan.odb
swap-slice: $(SLICE_PNR)/2_scan_swap.odb
global-slice: $(SLICE_PNR)/3_1_global.odb
stitch-slice: $(SLICE_PNR)/3_2_scan_stitch.odb
place-slice: $(SLICE_PNR)/3_3_place.odb $(SLICE_PNR)/slice_placed.png
clock-slice: $(SLICE_PNR)/4_clock.odb
route-slice: $(SLICE_PNR)/5_2_route.odb

# placed views for the equivalence and early checks
SLICE_PLACED_DEF = $(SLICE_PNR)/3_3_place.def
SLICE_PLACED_NETLIST = $(SLICE_PNR)/3_3_place.v

$(SLICE_PNR)/3_3_place.def $(SLICE_PNR)/3_3_place.v: $(SLICE_PNR)/3_3_place.odb

# layout picture
# The router draws no pictures, so the open OpenROAD draws it from the DEF.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

picture-slice: $(SLICE_PNR)/slice_placed.png

$(SLICE_PNR)/slice_placed.png: $(SLICE_PNR)/3_3_place.odb flow/picture.tcl
	FLOW_CORNERS= FLOW_RESULTS=$(SLICE_PNR) FLOW_SETUP=flow/slice/setup.tcl \
	FLOW_DEF=$(SLICE_PNR)/3_3_place.def FLOW_IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PICTURE) flow/picture.tcl > $(SLICE_PNR)/picture.log 2>&1

# floorplan and scan targets
# The check reads the routed slice, whose utilization the specification gives.
FLOOR_CHECK = FLOW_CORNERS= FLOW_RESULTS=$(SLICE_PNR) FLOW_SETUP=flow/slice/setup.tcl \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -threads 1 -exit

check-floorplan-slice: $(SLICE_PNR)/5_2_route.odb flow/check_floorplan.tcl
	FLOW_DEF=$(SLICE_PNR)/5_2_route.def $(FLOOR_CHECK) flow/check_floorplan.tcl 2>&1 | tee $(SLICE_PNR)/check_floorplan.log

# The check must fail on a copy of the slice with a turned SRAM, a moved pin, a cut chain and a
# cell in a keep-out.
check-floorplan-bad-slice: $(SLICE_PNR)/5_2_route.odb flow/check_floorplan.tcl tests/cases/bad_floorplan.tcl
	FLOW_DEF=$(SLICE_PNR)/5_2_route.def FLOW_BAD_DEF=$(SLICE_PNR)/bad_floorplan.def \
	$(FLOOR_CHECK) tests/cases/bad_floorplan.tcl > $(SLICE_PNR)/bad_floorplan.log 2>&1
	if FLOW_DEF=$(SLICE_PNR)/bad_floorplan.def $(FLOOR_CHECK) flow/check_floorplan.tcl \
		> $(SLICE_PNR)/check_bad_floorplan.log 2>&1; then \
		echo "floorplan check passed a bad floorplan"; exit 1; \
	fi
	grep FAIL $(SLICE_PNR)/check_bad_floorplan.log
	@echo "floorplan check failed the bad floorplan, as it must"

# continuous integration and sign-off
CI_PLACE = place-slice clock-slice route-slice check-floorplan-slice check-floorplan-bad-slice
