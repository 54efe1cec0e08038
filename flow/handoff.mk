# Hand-off views

.PHONY: handoff handoff-base handoff-eco views-engine views-engine-eco

ENGINE_CORNERS = SS TT FF

# ECO revision inputs
# The ECO include builds the ECO slice's views and the ECO engine's GDS, and the hand-off only
# waits for these paths.
SLICE_ECO_FINAL ?= build/slice_eco/final
ENGINE_ECO_GDS ?= build/engine_eco/forwarding_engine.gds

# engine views
# As at the slice, each corner's Liberty comes from a session with that corner alone, timed
# from the functional constraints without port drivers. The ECO engine is the base layout with
# two revision nets moved, so it is extracted again and timed with the ECO slice's Liberty of the
# same corner, and it shares the base abstract, whose pins and blockages the ECO keeps.
ENGINE_VIEWS = build/engine/views
ENGINE_ECO_VIEWS = build/engine_eco/views
ENGINE_VIEWS_SDC = constraints/engine_func.sdc
engine_views_env = FLOW_RESULTS=$(1) FLOW_SETUP=flow/engine/setup.tcl FLOW_SDC="$(ENGINE_VIEWS_SDC)" \
	PLATFORM_DIR=$(PLATFORM_DIR)
ENGINE_VIEWS_ENV = $(call engine_views_env,$(ENGINE_PNR))
ENGINE_VIEWS_INPUTS = flow/engine/views.tcl flow/lib.tcl flow/extract.tcl flow/engine/setup.tcl

$(ENGINE_VIEWS)/forwarding_engine.lef.sha256: $(ENGINE_VIEWS_INPUTS) $(ENGINE_PNR)/6_1_fill.odb \
	$(SLICE_FINAL)/lookup_slice.lef FORCE | build
	$(call stamp_content,$(PNR_VERSION))

$(ENGINE_VIEWS)/forwarding_engine.lef: $(ENGINE_VIEWS)/forwarding_engine.lef.sha256
	FLOW_CORNERS= FLOW_SLICE_VIEWS=$(SLICE_FINAL) FLOW_VIEWS=$(@D) $(ENGINE_VIEWS_ENV) \
	$(PNR) -threads $(PNR_THREADS) -exit flow/engine/views.tcl 2>&1 | tee $(@D)/views_lef.log

# Engine view template: views folder, slice views folder, corner, layout folder
define engine_view
$(1)/forwarding_engine_$(3).sha256: $$(ENGINE_VIEWS_INPUTS) $(4)/6_1_fill.odb $(2)/lookup_slice.lef \
	$(2)/lookup_slice_$(3).lib $$(ENGINE_VIEWS_SDC) FORCE | build
	$$(call stamp_content,$$(PNR_VERSION))

$(1)/forwarding_engine_$(3).lib: $(1)/forwarding_engine_$(3).sha256
	FLOW_CORNERS=$(3) FLOW_SLICE_VIEWS=$(2) FLOW_VIEWS=$(1) FLOW_SPEF= $$(call engine_views_env,$(4)) \
	$$(PNR) -threads $$(PNR_THREADS) -exit flow/engine/views.tcl 2>&1 | tee $(1)/views_$(3).log

$(1)/forwarding_engine_$(3).spef: $(1)/forwarding_engine_$(3).lib
endef

$(foreach corner,$(ENGINE_CORNERS),$(eval $(call engine_view,$(ENGINE_VIEWS),$(SLICE_FINAL),$(corner),$(ENGINE_PNR))))
$(foreach corner,$(ENGINE_CORNERS),$(eval $(call engine_view,$(ENGINE_ECO_VIEWS),$(SLICE_ECO_FINAL),$(corner),$(ENGINE_ECO))))

views-engine: $(ENGINE_VIEWS)/forwarding_engine.lef $(foreach corner,$(ENGINE_CORNERS),$(ENGINE_VIEWS)/forwarding_engine_$(corner).lib)
views-engine-eco: $(foreach corner,$(ENGINE_CORNERS),$(ENGINE_ECO_VIEWS)/forwarding_engine_$(corner).lib)

# hand-off folders
# Each folder build/handoff/LEVEL/REVISION holds copies of that level's views, the SDC of each
# mode as sign-off reads it (the mode's file, then the port drivers), and a list of checksums.
# The engine's abstract is the same in both revisions, since the ECO keeps the top's pins and
# its M7 and moves two nets inside the outline.
HANDOFF = build/handoff
handoff_names = $(1).gds $(1).lef $(1).v $(1)_func.sdc $(1)_shift.sdc \
	$(foreach corner,$(ENGINE_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef)
ENGINE_LIBS = $(foreach corner,$(ENGINE_CORNERS),forwarding_engine_$(corner).lib)
ENGINE_SPEFS = $(foreach corner,$(ENGINE_CORNERS),forwarding_engine_$(corner).spef)

# Copy template: copy, original
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Copy views by name: hand-off folder, original folder, names
copy_views = $(foreach name,$(3),$(eval $(call handoff_copy,$(1)/$(name),$(2)/$(name))))

# SDC template: hand-off folder, design, mode, constraints variable, title
define handoff_sdc
$(1)/$(2)_$(3).sdc: $$$$($(4))
	@mkdir -p $$(@D)
	{ echo "# $(5), as sign-off reads it: $$^"; cat $$^; } > $$@
endef

# Budget template: hand-off folder
# The slice SDCs source the budget reader from their own folder, so the budget files are copied
# beside them and listed in the checksums. Their names are expanded late, because the Makefile
# sets them after including this file.
define handoff_budgets
$(1)/views.sha256: $$$$(addprefix $(1)/,$$$$(notdir $$$$(SLICE_BUDGETS)))

$(1)/%: constraints/%
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Checksum template: hand-off folder, design
define handoff_list
$(1)/views.sha256: $(addprefix $(1)/,$(call handoff_names,$(2)))
	cd $$(@D) && sha256sum $$(notdir $$^) > $$(@F)
	@echo "hand-off views in $$(@D):"; cat $$@
endef

# slice, both revisions
$(call copy_views,$(HANDOFF)/slice/base,$(SLICE_FINAL),$(filter-out %.sdc,$(call handoff_names,lookup_slice)))
$(call copy_views,$(HANDOFF)/slice/eco,$(SLICE_ECO_FINAL),$(filter-out %.sdc,$(call handoff_names,lookup_slice)))

# engine, base revision
$(call copy_views,$(HANDOFF)/engine/base,$(ENGINE_VIEWS),forwarding_engine.lef $(ENGINE_LIBS) $(ENGINE_SPEFS))
$(eval $(call handoff_copy,$(HANDOFF)/engine/base/forwarding_engine.gds,$(ENGINE_PNR)/forwarding_engine.gds))
$(eval $(call handoff_copy,$(HANDOFF)/engine/base/forwarding_engine.v,$(ENGINE_PNR)/6_1_fill.v))

# engine, ECO revision
$(call copy_views,$(HANDOFF)/engine/eco,$(ENGINE_VIEWS),forwarding_engine.lef)
$(call copy_views,$(HANDOFF)/engine/eco,$(ENGINE_ECO_VIEWS),$(ENGINE_LIBS) $(ENGINE_SPEFS))
$(eval $(call handoff_copy,$(HANDOFF)/engine/eco/forwarding_engine.gds,$(ENGINE_ECO_GDS)))
$(eval $(call handoff_copy,$(HANDOFF)/engine/eco/forwarding_engine.v,$(ENGINE_ECO)/6_1_fill.v))

# constraints and checksums of every folder
$(foreach revision,base eco, \
	$(eval $(call handoff_sdc,$(HANDOFF)/slice/$(revision),lookup_slice,func,SLICE_FUNC_SDC,Lookup slice functional mode)) \
	$(eval $(call handoff_sdc,$(HANDOFF)/slice/$(revision),lookup_slice,shift,SLICE_SHIFT_SDC,Lookup slice scan shift mode)) \
	$(eval $(call handoff_budgets,$(HANDOFF)/slice/$(revision))) \
	$(eval $(call handoff_sdc,$(HANDOFF)/engine/$(revision),forwarding_engine,func,ENGINE_FUNC_SDC,Forwarding engine functional mode)) \
	$(eval $(call handoff_sdc,$(HANDOFF)/engine/$(revision),forwarding_engine,shift,ENGINE_SHIFT_SDC,Forwarding engine scan shift mode)) \
	$(eval $(call handoff_list,$(HANDOFF)/slice/$(revision),lookup_slice)) \
	$(eval $(call handoff_list,$(HANDOFF)/engine/$(revision),forwarding_engine)))

handoff-base: $(HANDOFF)/slice/base/views.sha256 $(HANDOFF)/engine/base/views.sha256
handoff-eco: $(HANDOFF)/slice/eco/views.sha256 $(HANDOFF)/engine/eco/views.sha256
handoff: handoff-base handoff-eco

# sign-off build
SIGNOFF_BUILD += handoff

# mask change list
# The base and ECO engine GDS are compared layer by layer as flattened geometry. Every layer
# but M1 to M9 and V1 to V9 counts as front-end, and the list fails when one of them differs,
# because a metal-only ECO must reuse the base revision's front-end masks.
.PHONY: mask-changes mask-changes-bad

MASK_PYTHON = $(or $(PYTHON_EXE),python3)
MASK_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
MASK_BASE_GDS ?= $(ENGINE_PNR)/forwarding_engine.gds
MASK_ECO_GDS ?= $(ENGINE_ECO_GDS)
MASK_CHANGES ?= $(HANDOFF)/mask_changes.txt
MASK_CHANGES_BAD ?= $(HANDOFF)/mask_changes_bad

# Compare two GDS files for a metal-only change: base, ECO, table
mask_changes = $(MASK_PYTHON) scripts/mask_changes.py --base $(1) --eco $(2) --tech $(MASK_TECH) --metal-only --out $(3)

mask-changes: $(MASK_BASE_GDS) $(MASK_ECO_GDS)
	@mkdir -p $(dir $(MASK_CHANGES))
	$(call mask_changes,$(MASK_BASE_GDS),$(MASK_ECO_GDS),$(MASK_CHANGES)) 2>&1 | tee $(MASK_CHANGES:.txt=.log)

# The copy of the ECO GDS has one logic cell of the top moved by a site, which must show as a
# front-end change. Exit status 2 (no comparison) does not count as that failure.
mask-changes-bad: $(MASK_ECO_GDS)
	mkdir -p $(MASK_CHANGES_BAD)
	$(MASK_PYTHON) tests/cases/mask_moved_cell.py --gds $< --out $(MASK_CHANGES_BAD)/forwarding_engine_moved.gds
	@echo "mask changes: running on a bad input"
	@status=0; $(call mask_changes,$<,$(MASK_CHANGES_BAD)/forwarding_engine_moved.gds,$(MASK_CHANGES_BAD)/mask_changes.txt) \
		> $(MASK_CHANGES_BAD)/mask_changes.log 2>&1 || status=$$?; \
	grep -e '^mask changes: ERROR' -e '^Verdict' -e '^mask changes: \(PASS\|FAIL\)' $(MASK_CHANGES_BAD)/mask_changes.log; \
	if [ $$status -ne 1 ]; then echo "mask changes: exit status $$status on the moved cell, 1 expected"; exit 1; fi
	@grep -q '^mask changes: FAIL, the change is not metal-only, front-end layers differ: ' \
		$(MASK_CHANGES_BAD)/mask_changes.log
	@echo "mask changes: failed the bad input, as it must"
SIGNOFF_CHECKS += mask-changes mask-changes-bad
