# Hold cells and power by group

.PHONY: report-hold-classes report-hold-classes-slice report-hold-classes-engine report-hold-classes-bad \
	report-power-groups report-power-groups-bad

# Take the checks' folders, tools and failure check when this file is read alone with make -f.
RECOVERY_SCRIPTS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifeq ($(origin expect_failure),undefined)
include $(RECOVERY_SCRIPTS)/checks.mk
endif

# build to read, its sign-off configurations and the output folder
# The build is only read, so it may be a released one in the cache.
RECOVERY_BUILD ?= build
RECOVERY_CONFIG_slice ?= slice_1100
RECOVERY_CONFIG_engine ?= engine_1100
RECOVERY_POWER_CONFIGS ?= slice slice_1100 engine:slice engine_1100:slice_1100
RECOVERY_OUT ?= $(CHECKS)/recovery
RECOVERY_JOBS ?= 2
RECOVERY_THREADS ?= 2
RECOVERY_SIGNOFF = $(RECOVERY_BUILD)/signoff
RECOVERY_SRAMS = --macro fakeram_256x128 --macro fakeram7_64x28
RECOVERY_LEFS = $(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The core period of a configuration in ps: 909 for the 1.1 GHz grade, else 1000
recovery_period = $(if $(filter %_1100,$(1)),$(GRADE_PERIOD_1100),$(GRADE_PERIOD_1000))

# the flow's last hold repair margins in ps, and the extra margin of the top's gated registers
RECOVERY_MARGIN_slice = 7
RECOVERY_MARGIN_engine = 5
RECOVERY_GATED_MARGIN = 6

# Sort the padding cells of one level by path class: level, configuration, netlist, output name, options
hold_classes = python3 $(RECOVERY_SCRIPTS)/hold_classes.py --level $(1) --config $(2) \
	--period-ps $(call recovery_period,$(2)) --netlist $(strip $(3)) --spef $(RECOVERY_SIGNOFF)/$(2)/parasitics/FF.spef \
	--signoff-report $(RECOVERY_SIGNOFF)/$(2)/report.json --kit-lib $(PLATFORM_DIR)/lib/NLDM $(RECOVERY_SRAMS) $(RECOVERY_LEFS) \
	--repair-margin $(RECOVERY_MARGIN_$(1)) --script $(RECOVERY_SCRIPTS)/hold_classes.tcl --sta "$(STA)" \
	--jobs $(RECOVERY_JOBS) --threads $(RECOVERY_THREADS) --out $(RECOVERY_OUT)/$(strip $(4)) --table $(RECOVERY_OUT)/$(strip $(4)) $(5)

RECOVERY_SLICE_MODES = --mode func=constraints/slice_func.sdc,constraints/port_drivers.sdc \
	--mode shift=constraints/slice_shift.sdc,constraints/port_drivers.sdc
RECOVERY_ENGINE_MODES = --mode func=constraints/engine_func.sdc,constraints/port_drivers.sdc \
	--mode shift=constraints/engine_shift.sdc,constraints/port_drivers.sdc

report-hold-classes: report-hold-classes-slice report-hold-classes-engine

report-hold-classes-slice:
	$(call hold_classes,slice,$(RECOVERY_CONFIG_slice),$(RECOVERY_SIGNOFF)/$(RECOVERY_CONFIG_slice)/layout/final.v,\
		hold_classes_slice,--top lookup_slice $(RECOVERY_SLICE_MODES))

# The engine reads each slice as the Liberty view it was signed off with.
report-hold-classes-engine:
	$(call hold_classes,engine,$(RECOVERY_CONFIG_engine),$(RECOVERY_SIGNOFF)/$(RECOVERY_CONFIG_engine)/layout/final.v,\
		hold_classes_engine,--top forwarding_engine --block lookup_slice \
		--view $(RECOVERY_BUILD)/slice/final/lookup_slice_FF.lib --gated-margin $(RECOVERY_GATED_MARGIN) --gated-split \
		$(RECOVERY_ENGINE_MODES))

# The copy of the slice netlist has one more hold cell and one more HB rebuffer, whose outputs drive nothing.
RECOVERY_BAD = $(RECOVERY_OUT)/bad

report-hold-classes-bad:
	mkdir -p $(RECOVERY_BAD)
	awk '/^ *(HB|BUF)[^ ]* hold[0-9]+ \(\.A\(/ && net == "" { match($$0, /\.A\([^)]*\)/); net = substr($$0, RSTART + 3, RLENGTH - 4) } \
		/^endmodule/ && net != "" { print " wire hold_open;"; print " HB1xp67_ASAP7_75t_L hold0 (.A(" net "), .Y(hold_open));"; \
			print " wire rebuffer_open;"; print " HB1xp67_ASAP7_75t_L rebuffer0 (.A(" net "), .Y(rebuffer_open));" } \
		{ print }' $(RECOVERY_SIGNOFF)/$(RECOVERY_CONFIG_slice)/layout/final.v > $(RECOVERY_BAD)/open_hold.v
	grep -q '^ HB1xp67_ASAP7_75t_L hold0 (\.A(' $(RECOVERY_BAD)/open_hold.v
	grep -q '^ HB1xp67_ASAP7_75t_L rebuffer0 (\.A(' $(RECOVERY_BAD)/open_hold.v
	$(call expect_failure,hold classes,$(call hold_classes,slice,$(RECOVERY_CONFIG_slice),$(RECOVERY_BAD)/open_hold.v,\
		bad/hold_classes,--top lookup_slice --mode func=constraints/slice_func.sdc$(comma)constraints/port_drivers.sdc),\
		$(RECOVERY_BAD)/hold_classes.log)
	@grep -q 'hold cell hold0 pads no timed path' $(RECOVERY_BAD)/hold_classes.log && \
		grep -q 'delay cell rebuffer0 pads no timed path' $(RECOVERY_BAD)/hold_classes.log || \
		{ echo "hold classes: the bad input failed for another reason"; exit 1; }

# Split sign-off's power at TT by group: configurations, sign-off folder, output name
# An engine configuration names the slice configuration whose power its slices take.
power_groups = python3 $(RECOVERY_SCRIPTS)/power_groups.py $(addprefix --config ,$(1)) --signoff $(2) \
	--limits 'signoff/{config}.limits.toml' $(RECOVERY_SRAMS) --block lookup_slice --table $(RECOVERY_OUT)/$(3)

report-power-groups:
	mkdir -p $(RECOVERY_OUT)
	$(call power_groups,$(RECOVERY_POWER_CONFIGS),$(RECOVERY_SIGNOFF),power_groups)

# The copy of the slice's power table has a row cut short.
report-power-groups-bad:
	rm -rf $(RECOVERY_BAD)/signoff
	mkdir -p $(RECOVERY_BAD)/signoff/slice/power
	cp $(RECOVERY_SIGNOFF)/slice/report.json $(RECOVERY_BAD)/signoff/slice/
	cp $(RECOVERY_SIGNOFF)/slice/power/clocks.log $(RECOVERY_SIGNOFF)/slice/power/power.log $(RECOVERY_BAD)/signoff/slice/power/
	awk -F '\t' 'NR == 100 { print $$1 "\t" $$2 "\t" $$3; next } { print }' $(RECOVERY_SIGNOFF)/slice/power/instances.tsv \
		> $(RECOVERY_BAD)/signoff/slice/power/instances.tsv
	$(call expect_failure,power groups,$(call power_groups,slice,$(RECOVERY_BAD)/signoff,bad/power_groups),\
		$(RECOVERY_BAD)/power_groups.log)
