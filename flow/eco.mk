# ECO revision of the slice

.PHONY: synth-slice-eco reference-slice-eco eco-slice eco-engine views-slice-eco gds-slice-eco gds-engine-eco equiv-slice-eco \
	equiv-bad-slice-eco check-scan-slice-eco check-scan-engine-eco

# patched slice synthesis
# It runs the base slice's script, settings and constraints on the patched sources.
SLICE_ECO_SYNTH = build/slice_eco/synth

$(SLICE_ECO_SYNTH)/inputs.sha256: $$(SLICE_ECO_RTL) tools/synth.tcl $$(SLICE_FUNC_SDC) $$(SLICE_SHIFT_SDC) FORCE | build
	$(call stamp_content,$(SYNTH_VERSION))

$(SLICE_ECO_SYNTH)/lookup_slice.v: $(SLICE_ECO_SYNTH)/inputs.sha256
	rm -rf $(@D)/stages
	$(SYNTH_RUN) lookup_slice $(@D) $(SYNTH_THREADS) "$(SLICE_ECO_RTL)" "$(SLICE_FUNC_SDC)" "" 2>&1 | tee $(@D)/synth.log
	cp $(@D)/summary.txt $(@D)/excerpt.txt
	grep -h -e 'FLOW-04[0-2]' $(@D)/synth.log >> $(@D)/excerpt.txt

synth-slice-eco: $(SLICE_ECO_SYNTH)/lookup_slice.v

# patch from the two netlists
# The patch is computed against the base slice's final netlist, written from the same database
# that the ECO starts from. The cell functions come from the slow corner's Liberty.
SLICE_ECO_PNR = build/slice_eco/pnr
SLICE_ECO_FINAL = build/slice_eco/final
SLICE_ECO_BASE = $(SLICE_FINAL)/lookup_slice
ECO_KIT_LIB = $(PLATFORM_DIR)/lib/NLDM
ECO_PATCH_LIBS = $(foreach vt,LVT SLVT,$(wildcard $(ECO_KIT_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(wildcard $(ECO_KIT_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*) \
	$(ECO_KIT_LIB)/fakeram_256x128.lib $(ECO_KIT_LIB)/fakeram7_64x28.lib

# ECO patch onto a base netlist: base netlist, patched netlist, flops, patch file
define eco_patch
	python3 flow/eco_patch.py --base $(1) --eco $(2) $(addprefix --lib ,$(ECO_PATCH_LIBS)) --flops $(3) \
		--hold scan_en=0 --out $(4) --report $(@D)/patch.txt 2>&1 | tee $(@D)/patch.log
endef

$(SLICE_ECO_PNR)/patch.sha256: flow/eco_patch.py $(SLICE_ECO_BASE).v $(SLICE_ECO_SYNTH)/lookup_slice.v \
		$(ECO_PATCH_LIBS) FORCE | build
	$(call stamp_content,python3 --version)

$(SLICE_ECO_PNR)/patch.tcl: $(SLICE_ECO_PNR)/patch.sha256
	$(call eco_patch,$(SLICE_ECO_BASE).v,$(SLICE_ECO_SYNTH)/lookup_slice.v,scan,$@)

# reference netlist
# The base revision's synthesized netlist with the same patch applied is the ECO's reference: it
# is proved equal to the patched RTL, and the ECO layout is proved equal to it.
SLICE_ECO_REFERENCE = build/slice_eco/reference
SLICE_BASE_NETLIST = build/slice/synth/lookup_slice.v

define slice_eco_reference
$(1)/patch.sha256: flow/eco_patch.py $(SLICE_BASE_NETLIST) $(2) $$(ECO_PATCH_LIBS) FORCE | build
	$$(call stamp_content,python3 --version)

$(1)/patch.tcl: $(1)/patch.sha256
	$$(call eco_patch,$(SLICE_BASE_NETLIST),$(2),plain,$$@)

$(1)/lookup_slice.sha256: flow/slice/eco_reference.tcl flow/eco_edit.tcl flow/lib.tcl flow/slice/setup.tcl \
		$(1)/patch.tcl FORCE | build
	$$(call stamp_content,$$(PNR_VERSION))

$(1)/lookup_slice.v: $(1)/lookup_slice.sha256
	FLOW_RESULTS=$(1) FLOW_PATCH=$(1)/patch.tcl FLOW_BASE_NETLIST=$(SLICE_BASE_NETLIST) \
	FLOW_NETLIST=$$@ PLATFORM_DIR=$$(PLATFORM_DIR) $$(PNR) -threads 1 -exit flow/slice/eco_reference.tcl \
		2>&1 | tee $(1)/reference.log
endef
$(eval $(call slice_eco_reference,$(SLICE_ECO_REFERENCE),$(SLICE_ECO_SYNTH)/lookup_slice.v))

reference-slice-eco: $(SLICE_ECO_REFERENCE)/lookup_slice.v

# bad ECO reference
# A wrong RTL change in tests/cases goes through the ECO's own steps (synthesis, patch and
# reference netlist), and gives a reference that the proofs must refute.
SLICE_ECO_BAD_DECODE = build/slice_eco/bad_decode

$(SLICE_ECO_BAD_DECODE)/synth/inputs.sha256: $$(SLICE_ECO_RTL) tests/cases/eco_bad_decode.patch tools/synth.tcl \
		FORCE | build
	$(call stamp_content,$(SYNTH_VERSION))

$(SLICE_ECO_BAD_DECODE)/synth/lookup_slice.v: $(SLICE_ECO_BAD_DECODE)/synth/inputs.sha256
	rm -rf $(SLICE_ECO_BAD_DECODE)/rtl $(@D)/stages
	cp -r $(ECO_SOURCES)/rtl $(SLICE_ECO_BAD_DECODE)/rtl
	patch -p1 -d $(SLICE_ECO_BAD_DECODE) < tests/cases/eco_bad_decode.patch
	$(SYNTH_RUN) lookup_slice $(@D) $(SYNTH_THREADS) "$(addprefix $(SLICE_ECO_BAD_DECODE)/,$(SLICE_RTL))" \
		"$(SLICE_FUNC_SDC)" "" > $(@D)/synth.log 2>&1

$(eval $(call slice_eco_reference,$(SLICE_ECO_BAD_DECODE),$(SLICE_ECO_BAD_DECODE)/synth/lookup_slice.v))

# ECO on the routed base
# The stage reruns whenever the base database, the patch or the scripts change, and writes the
# filled database under the name that the final and view scripts read.
$(SLICE_ECO_PNR)/6_1_fill.sha256: flow/slice/eco.tcl flow/lib.tcl flow/slice/setup.tcl $(SLICE_ECO_BASE).odb \
		$(SLICE_ECO_PNR)/patch.tcl $$(SLICE_FUNC_SDC) $$(PNR_HOOK) FORCE | build
	$(call stamp_content,$(PNR_VERSION))

$(SLICE_ECO_PNR)/6_1_fill.odb: $(SLICE_ECO_PNR)/6_1_fill.sha256
	FLOW_RESULTS=$(SLICE_ECO_PNR) FLOW_SETUP=flow/slice/setup.tcl FLOW_SDC="$(SLICE_FUNC_SDC)" \
	FLOW_HOOK=$(PNR_HOOK) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BASE=$(SLICE_ECO_BASE).odb FLOW_PATCH=$(SLICE_ECO_PNR)/patch.tcl \
	$(PNR) -threads $(PNR_THREADS) -exit flow/slice/eco.tcl 2>&1 | tee $(@D)/eco.log

# final layout and hand-off views, as for the base
ECO_FINAL_ENV = FLOW_RESULTS=$(SLICE_ECO_PNR) FLOW_FINAL=$(SLICE_ECO_FINAL) FLOW_SETUP=flow/slice/setup.tcl \
	FLOW_SDC="$(SLICE_VIEWS_SDC)" PLATFORM_DIR=$(PLATFORM_DIR)

$(SLICE_ECO_FINAL)/lookup_slice.sha256: flow/slice/final.tcl flow/lib.tcl flow/slice/setup.tcl \
		$(SLICE_ECO_PNR)/6_1_fill.odb $(SLICE_VIEWS_SDC) FORCE | build
	$(call stamp_content,$(PNR_VERSION))

$(SLICE_ECO_FINAL)/lookup_slice.odb: $(SLICE_ECO_FINAL)/lookup_slice.sha256
	FLOW_CORNERS=SS $(ECO_FINAL_ENV) $(PNR) -threads $(PNR_THREADS) -exit flow/slice/final.tcl 2>&1 | tee $(@D)/final.log

$(addprefix $(SLICE_ECO_FINAL)/lookup_slice.,def v lef sdc): $(SLICE_ECO_FINAL)/lookup_slice.odb

define slice_eco_view
$(SLICE_ECO_FINAL)/lookup_slice_$(1).sha256: flow/slice/views.tcl flow/lib.tcl flow/slice/setup.tcl \
		$(SLICE_ECO_FINAL)/lookup_slice.odb $(SLICE_VIEWS_SDC) FORCE | build
	$$(call stamp_content,$$(PNR_VERSION))

$(SLICE_ECO_FINAL)/lookup_slice_$(1).lib: $(SLICE_ECO_FINAL)/lookup_slice_$(1).sha256
	FLOW_CORNERS=$(1) $$(ECO_FINAL_ENV) $$(PNR) -threads $$(PNR_THREADS) -exit flow/slice/views.tcl 2>&1 | tee $$(@D)/views_$(1).log

$(SLICE_ECO_FINAL)/lookup_slice_$(1).spef: $(SLICE_ECO_FINAL)/lookup_slice_$(1).lib
endef
$(foreach corner,$(SLICE_CORNERS),$(eval $(call slice_eco_view,$(corner))))

# GDS merge, as for the base
$(SLICE_ECO_FINAL)/lookup_slice.gds.sha256: flow/stream_gds.py $(SLICE_ECO_FINAL)/lookup_slice.def FORCE | build
	$(call stamp_content,$(STREAM_VERSION))

$(SLICE_ECO_FINAL)/lookup_slice.gds: $(SLICE_ECO_FINAL)/lookup_slice.gds.sha256
	$(STREAM) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def=$(SLICE_ECO_FINAL)/lookup_slice.def \
		-rd top=lookup_slice -rd lefs="$(SLICE_LEFS)" -rd gds="$(SLICE_GDS)" -rd black_boxes='^fakeram' \
		-rd out=$@ 2>&1 | tee $(@D)/gds.log

eco-slice: $(SLICE_ECO_FINAL)/lookup_slice.odb
views-slice-eco: $(foreach corner,$(SLICE_CORNERS),$(SLICE_ECO_FINAL)/lookup_slice_$(corner).lib)
gds-slice-eco: $(SLICE_ECO_FINAL)/lookup_slice.gds

# equivalence of the reference and ECO netlists
# Both netlists are proved equal to the patched RTL. Register by register, the reference is
# proved equal to the resynthesized patched netlist and the ECO netlist to the reference.
include tools/eco.mk

equiv-slice-eco: $(SLICE_ECO_FINAL)/lookup_slice.v $(SLICE_ECO_REFERENCE)/lookup_slice.v \
		$(SLICE_ECO_SYNTH)/lookup_slice.v $$(SLICE_ECO_RTL)
	$(call prove_equal,slice_eco,lookup_slice,$(SLICE_ECO_REFERENCE)/lookup_slice.v,$(SLICE_ECO_RTL),,reference)
	$(call prove_equal,slice_eco,lookup_slice,$<,$(SLICE_ECO_RTL),,final)
	$(call prove_registers_equal,slice_eco,lookup_slice,$(SLICE_ECO_SYNTH)/lookup_slice.v,$(SLICE_ECO_REFERENCE)/lookup_slice.v,reference_registers)
	$(call prove_registers_equal,slice_eco,lookup_slice,$(SLICE_ECO_REFERENCE)/lookup_slice.v,$<,final_registers)

# bad ECOs, each of which the register by register proofs must refute
# A reference made from a decode that also permits FFFFEF must differ from the resynthesized
# netlist. ECO netlists whose zone deny gate ignores the flag, or whose decode ORs in place of
# ANDing, must differ from the reference.
SLICE_ECO_BAD = build/slice_eco/bad

equiv-bad-slice-eco: $(SLICE_ECO_FINAL)/lookup_slice.v $(SLICE_ECO_REFERENCE)/lookup_slice.v \
		$(SLICE_ECO_SYNTH)/lookup_slice.v $(SLICE_ECO_BAD_DECODE)/lookup_slice.v
	mkdir -p $(SLICE_ECO_BAD)
	python3 flow/eco_tie_flag.py --netlist $< --register 'u_result_builder.stage7_well_known$$_DFF_P_' --value 1 \
		--out $(SLICE_ECO_BAD)/zone_ignores_flag.v
	sed -E 's/^( *)AND5x1_ASAP7_75t_L( +eco_cell_)/\1OR5x1_ASAP7_75t_L\2/' $< > $(SLICE_ECO_BAD)/decode_or.v
	! cmp -s $< $(SLICE_ECO_BAD)/decode_or.v
	$(call refute_registers_equal,slice_eco,lookup_slice,$(SLICE_ECO_SYNTH)/lookup_slice.v,$(SLICE_ECO_BAD_DECODE)/lookup_slice.v,bad_decode_permits_ffffef)
	$(call refute_registers_equal,slice_eco,lookup_slice,$(SLICE_ECO_REFERENCE)/lookup_slice.v,$(SLICE_ECO_BAD)/zone_ignores_flag.v,bad_zone_ignores_flag)
	$(call refute_registers_equal,slice_eco,lookup_slice,$(SLICE_ECO_REFERENCE)/lookup_slice.v,$(SLICE_ECO_BAD)/decode_or.v,bad_decode_or)
	@echo "equivalence: refuted every bad ECO, as it must"

# scan shift through every chain of the ECO slice, alone and inside the base engine
check-scan-slice-eco: $(SLICE_ECO_FINAL)/lookup_slice.v
	$(call need,SIM_GATES)
	$(call scan_shift,slice_eco,lookup_slice,$<)

check-scan-engine-eco: $(SLICE_ECO_FINAL)/lookup_slice.v
	$(call need,SIM_GATES)
	$(call scan_shift,engine_eco,forwarding_engine,$(SCAN_ENGINE_NETLIST) $<)

# engine ECO database
# The routed base engine is taken whole with the ECO slice's views, filled and written as the
# ECO engine's database, so no top cell is added or moved.
ENGINE_ECO = build/engine_eco
ENGINE_ECO_GDS = $(ENGINE_ECO)/forwarding_engine.gds

$(ENGINE_ECO)/6_1_fill.sha256: flow/engine/eco.tcl flow/lib.tcl flow/engine/setup.tcl $(ENGINE_PNR)/5_2_route.odb \
		$(ENGINE_PNR)/5_2_route.spef $(SLICE_ECO_FINAL)/lookup_slice.lef $(SLICE_ECO_FINAL)/lookup_slice_FF.lib \
		$$(ENGINE_FUNC_SDC) $$(ENGINE_SHIFT_SDC) $$(PNR_HOOK) FORCE | build
	$(call stamp_content,$(PNR_VERSION))

$(ENGINE_ECO)/6_1_fill.odb: $(ENGINE_ECO)/6_1_fill.sha256
	FLOW_RESULTS=$(ENGINE_ECO) FLOW_SETUP=flow/engine/setup.tcl FLOW_SDC="$(ENGINE_FUNC_SDC)" \
	FLOW_SHIFT_SDC="$(ENGINE_SHIFT_SDC)" FLOW_HOOK=$(PNR_HOOK) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_SLICE_VIEWS=$(SLICE_ECO_FINAL) FLOW_BASE=$(ENGINE_PNR)/5_2_route.odb FLOW_BASE_SPEF=$(ENGINE_PNR)/5_2_route.spef \
	$(PNR) -threads $(PNR_THREADS) -exit flow/engine/eco.tcl 2>&1 | tee $(@D)/eco.log

$(ENGINE_ECO)/6_1_fill.def $(ENGINE_ECO)/6_1_fill.v: $(ENGINE_ECO)/6_1_fill.odb

eco-engine: $(ENGINE_ECO)/6_1_fill.odb

# engine GDS with the ECO slice
# The ECO engine's DEF is merged with the ECO slice's abstract and GDS in place of the base
# slice's.
ENGINE_ECO_LEFS = $(filter-out %fakeram_256x128.lef %fakeram7_64x28.lef,$(SLICE_LEFS)) $(SLICE_ECO_FINAL)/lookup_slice.lef
ENGINE_ECO_GDS_FILES = $(SLICE_GDS) $(SLICE_ECO_FINAL)/lookup_slice.gds

$(ENGINE_ECO_GDS).sha256: flow/stream_gds.py $(ENGINE_ECO)/6_1_fill.def $(SLICE_ECO_FINAL)/lookup_slice.lef \
		$(SLICE_ECO_FINAL)/lookup_slice.gds FORCE | build
	$(call stamp_content,$(STREAM_VERSION))

$(ENGINE_ECO_GDS): $(ENGINE_ECO_GDS).sha256
	$(STREAM) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def=$(ENGINE_ECO)/6_1_fill.def \
		-rd top=forwarding_engine -rd lefs="$(ENGINE_ECO_LEFS)" -rd gds="$(ENGINE_ECO_GDS_FILES)" \
		-rd black_boxes='^fakeram' -rd out=$@ 2>&1 | tee $(@D)/gds.log

gds-engine-eco: $(ENGINE_ECO_GDS)

# sign-off build
SIGNOFF_BUILD += synth-slice-eco reference-slice-eco eco-slice views-slice-eco gds-slice-eco gds-engine-eco
SIGNOFF_CHECKS += equiv-slice-eco equiv-bad-slice-eco check-scan-slice-eco check-scan-engine-eco
