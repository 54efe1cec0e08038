# Flow and sign-off timing correlation

.PHONY: report-correlation report-correlation-slice report-correlation-engine report-correlation-bad

# Take the tool include and the failure check when this file is read alone with make -f.
CORRELATION_SCRIPTS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif
ifeq ($(origin expect_failure),undefined)
include $(CORRELATION_SCRIPTS)/checks.mk
endif
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# inputs and outputs
# Point RECOVERY_BUILD at another build folder, such as a release's, to correlate its layouts.
# The flow side takes each level's final stage and the SPEF that the flow timed it on. Give it
# another SPEF to see the flow on other parasitics.
RECOVERY_BUILD ?= build
CORRELATION_OUT ?= build/checks/correlation
CORRELATION_SLICE_CONFIG ?= slice_1100
CORRELATION_ENGINE_CONFIG ?= engine_1100
CORRELATION_MODE ?= func
CORRELATION_COUNT ?= 100
CORRELATION_SLICE_STAGE ?= 6_1_fill
CORRELATION_SLICE_SPEF ?= $(RECOVERY_BUILD)/slice/pnr/5_3_repair.spef
CORRELATION_ENGINE_STAGE ?= 6_1_fill
CORRELATION_ENGINE_SPEF ?= $(RECOVERY_BUILD)/engine/pnr/5_2_route.spef

# tools and threads
# The flow side is timed by the router, as the flow times it, and the sign-off side by the
# OpenROAD that sign-off runs, since the router cannot read sign-off's database. Four sessions
# of one thread each run at once.
CORRELATION_JOBS ?= 4
CORRELATION_FLOW_STA ?= $(PNR) -threads 1 -exit
CORRELATION_SIGNOFF_STA ?= openroad -no_splash -threads 1 -exit

# Correlate one level: level, sign-off configuration, flow stage, flow SPEF, output folder, own options
# A configuration named *_1100 is the 1.1 GHz grade, timed at 909 ps, and any other at 1000 ps.
correlation = python3 $(CORRELATION_SCRIPTS)/correlation.py --level $(1) --config $(2) --mode $(CORRELATION_MODE) \
	--period-ps $(if $(filter %_1100,$(2)),909,1000) --sdc constraints/$(1)_$(CORRELATION_MODE).sdc \
	--sdc constraints/port_drivers.sdc --flow-setup flow/$(1)/setup.tcl --flow-results $(RECOVERY_BUILD)/$(1)/pnr \
	--flow-stage $(3) --flow-spef $(4) --signoff $(RECOVERY_BUILD)/signoff/$(2) --kit-lib $(PLATFORM_DIR)/lib/NLDM \
	--platform $(PLATFORM_DIR) --macro fakeram_256x128 --macro fakeram7_64x28 \
	--script $(CORRELATION_SCRIPTS)/correlation.tcl --flow-sta "$(CORRELATION_FLOW_STA)" \
	--signoff-sta "$(CORRELATION_SIGNOFF_STA)" --count $(CORRELATION_COUNT) --jobs $(CORRELATION_JOBS) \
	--out $(5) $(6)

report-correlation: report-correlation-slice report-correlation-engine

report-correlation-slice:
	$(call correlation,slice,$(CORRELATION_SLICE_CONFIG),$(CORRELATION_SLICE_STAGE),$(CORRELATION_SLICE_SPEF),$(CORRELATION_OUT)/slice)

# The engine is timed with the slice's Liberty views, as sign-off times it.
report-correlation-engine:
	$(call correlation,engine,$(CORRELATION_ENGINE_CONFIG),$(CORRELATION_ENGINE_STAGE),$(CORRELATION_ENGINE_SPEF),$(CORRELATION_OUT)/engine,--slice-views $(RECOVERY_BUILD)/slice/final --view '$(RECOVERY_BUILD)/slice/final/lookup_slice_{corner}.lib')

# The copy of the slice's flow SPEF lacks the parasitics of its first leaf clock net, so the
# registers on that net are timed without their clock wire.
CORRELATION_BAD = $(CORRELATION_OUT)/bad
CORRELATION_BAD_SPEF = $(CORRELATION_BAD)/slice_unannotated.spef
DROP_CLOCK_NET = '/^\*NAME_MAP/ { map = 1 } /^\*(PORTS|D_NET)/ { map = 0 } map && NF == 2 { names[$$1] = $$2 } \
	/^\*D_NET/ { dropping = !done && names[$$2] ~ /^clknet_leaf_/; \
		if (dropping) { done = 1; print "correlation: dropped the parasitics of " names[$$2] > "/dev/stderr" } } \
	!dropping { print } /^\*END/ { dropping = 0 }'

report-correlation-bad:
	mkdir -p $(CORRELATION_BAD)
	awk $(DROP_CLOCK_NET) $(CORRELATION_SLICE_SPEF) > $(CORRELATION_BAD_SPEF)
	! cmp -s $(CORRELATION_SLICE_SPEF) $(CORRELATION_BAD_SPEF)
	$(call expect_failure,correlation,$(call correlation,slice,$(CORRELATION_SLICE_CONFIG),$(CORRELATION_SLICE_STAGE),$(CORRELATION_BAD_SPEF),$(CORRELATION_BAD)/slice),$(CORRELATION_BAD)/correlation.log)
	@grep -q 'flow_FF: .* leaves unannotated' $(CORRELATION_BAD)/correlation.log || \
		{ echo "correlation: the bad input failed for another reason"; exit 1; }
