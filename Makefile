# Garnierite forwarding engine

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

.PHONY: model-test
.PHONY: FORCE all eco-sources lint bench bench-slice bench-engine synth synth-slice synth-engine \
	equivalence equiv-slice equiv-engine equiv-placed equiv-slice-placed equiv-engine-placed \
	early early-slice early-engine early-slice-1100 early-engine-1100 ci signoff clean

all: synth

include tools/tools.mk
-include flow/flow.mk
-include flow/engine/engine.mk
-include flow/eco.mk
-include flow/handoff.mk
-include scripts/checks.mk
-include scripts/port_budget.mk
-include scripts/grade_timing.mk
-include scripts/shift_timing.mk
-include scripts/recovery.mk
-include scripts/correlation.mk
-include scripts/clock_power.mk
-include scripts/flat_block_hold.mk

# build folder
# build/ is never committed. A developer may make it a link to a cache folder by hand; a clean
# checkout gets an empty folder.
build:
	mkdir -p build

# sources, in the order of each level's design file
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL := $(call design_files,designs/slice.json)
ENGINE_RTL := $(call design_files,designs/engine.json)

# constraints by mode
SLICE_FUNC_SDC = constraints/slice_func.sdc constraints/port_drivers.sdc
SLICE_SHIFT_SDC = constraints/slice_shift.sdc constraints/port_drivers.sdc
ENGINE_FUNC_SDC = constraints/engine_func.sdc constraints/port_drivers.sdc
ENGINE_SHIFT_SDC = constraints/engine_shift.sdc constraints/port_drivers.sdc

# slice port budgets
# Both slice SDCs source the reader from their own folder, and the reader takes the budget file
# beside itself, so every copy of a slice SDC gets both files beside it. They stay out of the
# lists above, whose files are also read one by one and joined.
SLICE_BUDGETS = constraints/slice_budgets.toml constraints/slice_budgets.tcl

# layouts from the flow
# The flow's include may name its placed DEF and netlist of each level.
SLICE_PLACED_DEF ?= build/slice/place/lookup_slice.def
SLICE_PLACED_NETLIST ?= build/slice/place/lookup_slice.v
ENGINE_PLACED_DEF ?= build/engine/place/forwarding_engine.def
ENGINE_PLACED_NETLIST ?= build/engine/place/forwarding_engine.v

# speed grade of the layout
# The flow closes at the faster grade's core period, and sign-off times the one layout at both
# grades. The constraints read the period from the environment.
FLOW_PERIOD_PS = 909
export CORE_PERIOD_PS = $(FLOW_PERIOD_PS)

# content stamps
# A stage depends on a stamp of its inputs' content, the core period and its tool's version. The
# stamp is rewritten only when that changes, so a fresh checkout with new file dates reruns nothing.
define stamp_content
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "CORE_PERIOD_PS=$(CORE_PERIOD_PS)"; $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# lint
lint:
	$(call LINT,lookup_slice) $(SLICE_RTL)
	$(call LINT,forwarding_engine) $(ENGINE_RTL)

# bench on the RTL
bench: bench-slice bench-engine

bench-slice bench-engine: bench-%:
	signoff run signoff/$*.toml --only design,bench

# slice synthesis
SLICE_SYNTH = build/slice/synth

$(SLICE_SYNTH)/inputs.sha256: $(SLICE_RTL) tools/synth.tcl $(SLICE_FUNC_SDC) $(SLICE_SHIFT_SDC) $(SLICE_BUDGETS) FORCE | build
	$(call stamp_content,$(SYNTH_VERSION))

$(SLICE_SYNTH)/lookup_slice.v: $(SLICE_SYNTH)/inputs.sha256
	rm -rf $(@D)/stages
	$(SYNTH_RUN) lookup_slice $(@D) $(SYNTH_THREADS) "$(SLICE_RTL)" "$(SLICE_FUNC_SDC)" "" 2>&1 | tee $(@D)/synth.log
	cat $(SLICE_FUNC_SDC) > $(@D)/lookup_slice.sdc
	cat $(SLICE_SHIFT_SDC) > $(@D)/lookup_slice_shift.sdc
	cp constraints/slice_func.sdc $(@D)/lookup_slice_views.sdc
	cp $(SLICE_BUDGETS) $(@D)/
	cp $(@D)/summary.txt $(@D)/excerpt.txt
	grep -h -e 'FLOW-04[0-2]' $(@D)/synth.log >> $(@D)/excerpt.txt

synth-slice: $(SLICE_SYNTH)/lookup_slice.v

# engine synthesis, with the hardened slice as a black box
ENGINE_SYNTH = build/engine/synth

$(ENGINE_SYNTH)/inputs.sha256: $(ENGINE_RTL) tools/synth.tcl $(ENGINE_FUNC_SDC) $(ENGINE_SHIFT_SDC) FORCE | build
	$(call stamp_content,$(SYNTH_VERSION))

$(ENGINE_SYNTH)/forwarding_engine.v: $(ENGINE_SYNTH)/inputs.sha256
	rm -rf $(@D)/stages
	$(SYNTH_RUN) forwarding_engine $(@D) $(SYNTH_THREADS) "$(ENGINE_RTL)" "$(ENGINE_FUNC_SDC)" lookup_slice 2>&1 | tee $(@D)/synth.log
	cat $(ENGINE_FUNC_SDC) > $(@D)/forwarding_engine.sdc
	cat $(ENGINE_SHIFT_SDC) > $(@D)/forwarding_engine_shift.sdc
	cp $(@D)/summary.txt $(@D)/excerpt.txt
	grep -h -e 'FLOW-04[0-2]' $(@D)/synth.log >> $(@D)/excerpt.txt

synth-engine: $(ENGINE_SYNTH)/forwarding_engine.v

synth: synth-slice synth-engine

# ECO revision sources
# The ECO's RTL and bench changes are patches in eco/, applied to copies of rtl/ and tb/ under
# build/eco, so that rtl/ and tb/ keep building the base revision.
ECO_SOURCES = build/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
SLICE_ECO_RTL = $(addprefix $(ECO_SOURCES)/,$(SLICE_RTL))
ENGINE_ECO_RTL = $(addprefix $(ECO_SOURCES)/,$(ENGINE_RTL))

$(ECO_SOURCES)/sources.sha256: $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) $(ECO_PATCHES) FORCE | build
	$(call stamp_content,patch --version | head -n 1)

$(ECO_SOURCES)/applied: $(ECO_SOURCES)/sources.sha256
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	cp -r rtl tb $(ECO_SOURCES)/
	for patch_file in $(ECO_PATCHES); do \
		echo "applying $$patch_file"; \
		patch -d $(ECO_SOURCES) -p1 --forward --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	touch $@

$(SLICE_ECO_RTL) $(ENGINE_ECO_RTL): $(ECO_SOURCES)/applied

eco-sources: $(ECO_SOURCES)/applied

# equivalence with the RTL
equivalence: equiv-slice equiv-engine

equiv-slice: $(SLICE_SYNTH)/lookup_slice.v
	$(call prove_equal,slice,lookup_slice,$<,$(SLICE_RTL),,synth)

equiv-engine: $(ENGINE_SYNTH)/forwarding_engine.v
	$(call prove_equal,engine,forwarding_engine,$<,$(ENGINE_RTL),lookup_slice,synth)

equiv-placed: equiv-slice-placed equiv-engine-placed

equiv-slice-placed: $(SLICE_PLACED_NETLIST) $(SLICE_SYNTH)/lookup_slice.v
	$(call prove_equal,slice,lookup_slice,$<,$(SLICE_RTL),,placed)

equiv-engine-placed: $(ENGINE_PLACED_NETLIST) $(ENGINE_SYNTH)/forwarding_engine.v
	$(call prove_equal,engine,forwarding_engine,$<,$(ENGINE_RTL),lookup_slice,placed)

# early sign-off of constraints
# It reads the placed DEF where the flow has written one, else the synthesized netlist.
# Each level is checked at both speed grades.
early: early-slice early-engine early-slice-1100 early-engine-1100

early-slice early-slice-1100: early-slice%: $(if $(wildcard $(SLICE_PLACED_DEF)),,$(SLICE_SYNTH)/lookup_slice.v)
	signoff run signoff/slice$(subst -,_,$*).toml --early $(or $(wildcard $(SLICE_PLACED_DEF)),$(SLICE_SYNTH)/lookup_slice.v)

early-engine early-engine-1100: early-engine%: $(if $(wildcard $(ENGINE_PLACED_DEF)),,$(ENGINE_SYNTH)/forwarding_engine.v)
	signoff run signoff/engine$(subst -,_,$*).toml --early $(or $(wildcard $(ENGINE_PLACED_DEF)),$(ENGINE_SYNTH)/forwarding_engine.v)

# continuous integration
# The flow's include names its placement targets in CI_PLACE, and the last netlist of
# those is proved equal to the RTL. The 1.1 GHz configurations share the RTL and bench, so
# they run without coverage and mutants.
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_GRADE_CHECKS ?= lock,design,bench

ci: lint model-test eco-sources
	signoff run signoff/slice.toml --only $(CI_CHECKS)
	signoff run signoff/engine.toml --only $(CI_CHECKS)
	signoff run signoff/slice_eco.toml --only $(CI_CHECKS)
	signoff run signoff/engine_eco.toml --only $(CI_CHECKS)
	signoff run signoff/slice_1100.toml --only $(CI_GRADE_CHECKS)
	signoff run signoff/engine_1100.toml --only $(CI_GRADE_CHECKS)
	signoff run signoff/slice_eco_1100.toml --only $(CI_GRADE_CHECKS)
	signoff run signoff/engine_eco_1100.toml --only $(CI_GRADE_CHECKS)
	$(MAKE) synth equivalence
	$(if $(CI_PLACE),$(MAKE) $(CI_PLACE) equiv-slice-placed)
	$(MAKE) early

# reference model self-test
model-test:
	python3 tests/test_model.py

# full sign-off
# The flow's include names the layouts, ECOs and own checks in SIGNOFF_BUILD and SIGNOFF_CHECKS.
# Every configuration and check runs, and the target fails at the end if any of them failed. Each
# slice runs ahead of the engine of its revision and grade, whose levels check reads its report.
SIGNOFF_CONFIGS = slice engine slice_eco engine_eco slice_1100 engine_1100 slice_eco_1100 engine_eco_1100

signoff: $(SIGNOFF_BUILD)
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(if $(SIGNOFF_CHECKS),$(MAKE) -k $(SIGNOFF_CHECKS) || status=1;) \
	exit $$status

clean:
	rm -rf build/slice build/engine build/signoff
