# Hold inside the slice, flat against alone

.PHONY: report-flat-block-hold report-flat-block-hold-bad

# Take the checks' folders, tools and failure check when this file is read alone with make -f.
BLOCK_HOLD_SCRIPTS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifeq ($(origin expect_failure),undefined)
include $(BLOCK_HOLD_SCRIPTS)/checks.mk
endif

# build to read, its sign-off configurations, its constraints and the output folder
# The build is only read, so it may be a released one in the cache. Its constraints must be those
# that sign-off timed it with, since the slice alone must reproduce sign-off's slack.
RECOVERY_BUILD ?= build
BLOCK_HOLD_CONSTRAINTS ?= constraints
BLOCK_HOLD_ENGINE_CONFIG ?= engine_1100
BLOCK_HOLD_SLICE_CONFIG ?= slice_1100
BLOCK_HOLD_OUT ?= $(CHECKS)/flat_block_hold
BLOCK_HOLD_JOBS ?= 4
BLOCK_HOLD_SIGNOFF = $(RECOVERY_BUILD)/signoff
BLOCK_HOLD_PERIOD = $(if $(filter %_1100,$(BLOCK_HOLD_SLICE_CONFIG)),$(GRADE_PERIOD_1100),$(GRADE_PERIOD_1000))

# the modes: top constraints, slice constraints and sign-off's slice timing at FF
BLOCK_HOLD_DRIVERS = $(BLOCK_HOLD_CONSTRAINTS)/port_drivers.sdc
block_hold_sdc = $(BLOCK_HOLD_CONSTRAINTS)/$(1)_$(2).sdc$(comma)$(BLOCK_HOLD_DRIVERS)
block_hold_mode = --mode $(1)=$(call block_hold_sdc,engine,$(1)):$(call block_hold_sdc,slice,$(1)):$(2)
block_hold_facts = $(BLOCK_HOLD_SIGNOFF)/$(BLOCK_HOLD_SLICE_CONFIG)/timing/$(1)/FF/sta.tsv

# Compare the slice's hold endpoints flat and alone: mode options, output folder
flat_block_hold = CORE_PERIOD_PS=$(BLOCK_HOLD_PERIOD) python3 $(BLOCK_HOLD_SCRIPTS)/flat_block_hold.py --top forwarding_engine \
	--top-netlist $(BLOCK_HOLD_SIGNOFF)/$(BLOCK_HOLD_ENGINE_CONFIG)/layout/final.v \
	--top-spef '$(BLOCK_HOLD_SIGNOFF)/$(BLOCK_HOLD_ENGINE_CONFIG)/parasitics/{corner}.spef' \
	--block-name lookup_slice --block-netlist $(BLOCK_HOLD_SIGNOFF)/$(BLOCK_HOLD_SLICE_CONFIG)/layout/final.v \
	--block-spef '$(BLOCK_HOLD_SIGNOFF)/$(BLOCK_HOLD_SLICE_CONFIG)/parasitics/{corner}.spef' $(1) --corner FF \
	--kit-lib $(PLATFORM_DIR)/lib/NLDM --macro fakeram_256x128 --macro fakeram7_64x28 \
	--flat-script $(BLOCK_HOLD_SCRIPTS)/flat_timing.tcl --sta "$(STA)" --jobs $(BLOCK_HOLD_JOBS) --out $(2)

report-flat-block-hold:
	mkdir -p $(BLOCK_HOLD_OUT)
	$(call flat_block_hold,$(call block_hold_mode,func,$(call block_hold_facts,func)) \
		$(call block_hold_mode,shift,$(call block_hold_facts,shift)),$(BLOCK_HOLD_OUT))

# The copy of sign-off's functional timing names its first hold endpoint inside the slice otherwise.
report-flat-block-hold-bad:
	mkdir -p $(BLOCK_HOLD_OUT)/bad
	awk -F '\t' -v OFS='\t' '$$1 == "slack" && $$2 == "min" && $$4 == "0" && !done { $$6 = $$6 "_renamed"; done = 1 } { print }' \
		$(call block_hold_facts,func) > $(BLOCK_HOLD_OUT)/bad/sta.tsv
	! cmp -s $(call block_hold_facts,func) $(BLOCK_HOLD_OUT)/bad/sta.tsv
	$(call expect_failure,block hold,$(call flat_block_hold,$(call block_hold_mode,func,$(BLOCK_HOLD_OUT)/bad/sta.tsv),\
		$(BLOCK_HOLD_OUT)/bad),$(BLOCK_HOLD_OUT)/bad/flat_block_hold.log)
	@grep -q 'func: sign-off and the alone session: 1 endpoints only in sign-off, 1 only in the session' \
		$(BLOCK_HOLD_OUT)/bad/flat_block_hold.log || { echo "block hold: the bad input failed for another reason"; exit 1; }
