# Clock network power

.PHONY: report-clock-power report-clock-power-bad

# Take the checks' folders, tools and failure check when this file is read alone with make -f.
CLOCK_POWER_SCRIPTS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifeq ($(origin expect_failure),undefined)
include $(CLOCK_POWER_SCRIPTS)/checks.mk
endif

# build whose sign-off reports are read, and the report folder
RECOVERY_BUILD ?= build
CLOCK_POWER_OUT ?= $(CHECKS)/clock_power
CLOCK_POWER_MARGIN_PS ?= 10
CLOCK_POWER_CLUSTER ?= BUFx4_ASAP7_75t_L:24

# The control clock gate divides the core clock by two, so the registers behind it alone still
# load on every control edge and are listed with the ungated ones.
CLOCK_POWER_DIVIDERS = u_control_clock.u_gate.u_cell
CLOCK_POWER_PORT_DRIVER = $(shell sed -n 's/^set_driving_cell -lib_cell \([^ ]*\) .*/\1/p' constraints/port_drivers.sdc)
CLOCK_POWER_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram7_64x28.lef)
CLOCK_POWER_VIEWS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Report the clock network and gating candidates of the levels named: build folder, levels, output folder
clock_power = python3 $(CLOCK_POWER_SCRIPTS)/clock_power.py --build $(1) $(2) --kit-lib $(PLATFORM_DIR)/lib/NLDM \
	$(addprefix --lef ,$(CLOCK_POWER_LEFS)) $(addprefix --view ,$(CLOCK_POWER_VIEWS)) \
	--port-driver $(CLOCK_POWER_PORT_DRIVER) $(addprefix --divider ,$(CLOCK_POWER_DIVIDERS)) \
	--margin-ps $(CLOCK_POWER_MARGIN_PS) --cluster $(CLOCK_POWER_CLUSTER) --out $(3)

report-clock-power:
	mkdir -p $(CLOCK_POWER_OUT)
	$(call clock_power,$(RECOVERY_BUILD),--level slice=slice$(comma)slice_1100 --level engine=engine$(comma)engine_1100 \
		--view $(RECOVERY_BUILD)/slice/final/lookup_slice_TT.lib --lef $(RECOVERY_BUILD)/slice/final/lookup_slice.lef \
		--copies slice=engine:8,$(CLOCK_POWER_OUT))

# The copy of the build lacks the slice's power table at 1.1 GHz.
CLOCK_POWER_BAD = $(CHECKS)/bad/clock_power

report-clock-power-bad:
	rm -rf $(CLOCK_POWER_BAD)
	for config in slice slice_1100; do \
		mkdir -p $(CLOCK_POWER_BAD)/build/signoff/$$config/power; \
		for item in report.json layout timing parasitics activity power/clocks.log; do \
			ln -s $(abspath $(RECOVERY_BUILD))/signoff/$$config/$$item $(CLOCK_POWER_BAD)/build/signoff/$$config/$$item; \
		done; \
	done
	ln -s $(abspath $(RECOVERY_BUILD))/signoff/slice/power/instances.tsv $(CLOCK_POWER_BAD)/build/signoff/slice/power/instances.tsv
	$(call expect_failure,clock power,$(call clock_power,$(CLOCK_POWER_BAD)/build,--level slice=slice$(comma)slice_1100,\
		$(CLOCK_POWER_BAD)/out),$(CLOCK_POWER_BAD)/clock_power.log)
	@grep -q 'missing .*slice_1100/power/instances.tsv' $(CLOCK_POWER_BAD)/clock_power.log || \
		{ echo "clock power: the bad input failed for another reason"; exit 1; }
