# Failing endpoints at a speed grade

.PHONY: report-grade-timing report-grade-timing-slice report-grade-timing-engine report-grade-timing-flat \
	report-grade-timing-bad

# Take the checks' folders, tools and failure check when this file is read alone with make -f.
GRADE_SCRIPTS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifeq ($(origin expect_failure),undefined)
include $(GRADE_SCRIPTS)/checks.mk
endif

# The core clock period in ps: 1000 at 1.0 GHz, 909 at 1.1 GHz
GRADE_PERIOD_PS ?= 909
GRADE_DIR ?= $(CHECKS)/grade/$(GRADE_PERIOD_PS)
GRADE_SLICE_FINAL ?= build/slice/final
GRADE_ENGINE_NETLIST ?= build/engine/pnr/6_1_fill.v
GRADE_ENGINE_SPEF ?= build/engine/pnr/5_2_route.spef
GRADE_JOBS ?= 3
GRADE_THREADS ?= 4

# Class the failing endpoints of one level: level name, its own options
endpoint_classes = python3 $(GRADE_SCRIPTS)/endpoint_classes.py --level $(1) --period-ps $(GRADE_PERIOD_PS) $(2) \
	--corner SS --corner FF --kit-lib $(PLATFORM_DIR)/lib/NLDM --script $(GRADE_SCRIPTS)/endpoint_classes.tcl \
	--sta "$(STA)" --jobs $(GRADE_JOBS) --threads $(GRADE_THREADS) --out $(GRADE_DIR)/$(1)

GRADE_SLICE_MODES = --mode func=constraints/slice_func.sdc,constraints/port_drivers.sdc \
	--mode shift=constraints/slice_shift.sdc,constraints/port_drivers.sdc
GRADE_ENGINE_MODES = --mode func=constraints/engine_func.sdc,constraints/port_drivers.sdc \
	--mode shift=constraints/engine_shift.sdc,constraints/port_drivers.sdc
GRADE_SRAMS = --macro fakeram_256x128 --macro fakeram7_64x28

report-grade-timing: report-grade-timing-slice report-grade-timing-engine report-grade-timing-flat

# the slice alone
report-grade-timing-slice:
	$(call endpoint_classes,slice,--top lookup_slice --netlist $(GRADE_SLICE_FINAL)/lookup_slice.v \
		--top-spef '$(GRADE_SLICE_FINAL)/lookup_slice_{corner}.spef' $(GRADE_SRAMS) $(GRADE_SLICE_MODES))

# the engine, with the hardened slice as its Liberty views
report-grade-timing-engine:
	$(call endpoint_classes,engine,--top forwarding_engine --netlist $(GRADE_ENGINE_NETLIST) \
		--top-spef $(GRADE_ENGINE_SPEF) --view '$(GRADE_SLICE_FINAL)/lookup_slice_{corner}.lib' $(GRADE_ENGINE_MODES))

# the engine flat, each slice copy with its own netlist and parasitics
report-grade-timing-flat:
	$(call endpoint_classes,flat,--top forwarding_engine --netlist $(GRADE_ENGINE_NETLIST) \
		--netlist $(GRADE_SLICE_FINAL)/lookup_slice.v --top-spef $(GRADE_ENGINE_SPEF) \
		--block 'lookup_slice=$(GRADE_SLICE_FINAL)/lookup_slice_{corner}.spef' $(GRADE_SRAMS) $(GRADE_ENGINE_MODES))

# The list holds one header-input endpoint and a line cut short after its slack.
GRADE_BAD = $(CHECKS)/bad/grade

report-grade-timing-bad:
	mkdir -p $(GRADE_BAD)
	printf 'check\tgroup\tslack_ps\tstartpoint\tendpoint\tlaunch_clock\tcapture_clock\trole\n' > $(GRADE_BAD)/func_SS.tsv
	printf 'setup\tcore_clk\t-21.537\thdr_data[159]\tu_header_aligner.beat0_vlan_id[11]$$_DFF_P_/D\tcore_clk\tcore_clk\tsetup\n' \
		>> $(GRADE_BAD)/func_SS.tsv
	printf 'setup\tcore_clk\t-18.919\n' >> $(GRADE_BAD)/func_SS.tsv
	$(call expect_failure,endpoint classes,python3 $(GRADE_SCRIPTS)/endpoint_classes.py --level slice \
		--period-ps $(GRADE_PERIOD_PS) --rows func_SS=$(GRADE_BAD)/func_SS.tsv --out $(GRADE_BAD),$(GRADE_BAD)/classes.log)
	@grep -q 'line 3 is not understood' $(GRADE_BAD)/classes.log || \
		{ echo "endpoint classes: the bad input failed for another reason"; exit 1; }
