# ECO revision

.PHONY: synth-slice-eco reference-slice-eco reference-engine-eco eco-slice eco-engine views-slice-eco \
	gds-slice-eco gds-engine-eco equiv-slice-eco equiv-engine-eco equiv-bad-slice-eco check-spare-map \
	check-scan-slice-eco check-scan-engine-eco

# patched slice synthesis
# It runs the base slice's script, settings and constraints on the patched sources.
SLICE_ECO_SYNTH = build/slice_eco/synth

$(SLICE_ECO_SYNTH)/inputs.sha256: $$(SLICE_ECO_RTL) tools/synth.tcl $$(SLICE_FUNC_SDC) $$(SLICE_SHIFT_SDC) $$(SLICE_BUDGETS) FORCE | build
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

$(1)/lookup_slice.sha256: flow/slice/eco_reference.tcl flow/eco_edit.tcl flow/lib.tcl flow/extract.tcl flow/slice/setup.tcl \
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

# patch on the spare functions
# The patch is remapped onto the functions of the spare cells, and each remapped output is
# proved equal to the patch's own over all values of its inputs.
$(SLICE_ECO_PNR)/spare_map.sha256: flow/eco_spare_map.py flow/eco_patch.py flow/spares.tcl \
		$(SLICE_ECO_PNR)/patch.tcl $(ECO_PATCH_LIBS) FORCE | build
	$(call stamp_content,python3 --version)

$(SLICE_ECO_PNR)/spare_map.tcl: $(SLICE_ECO_PNR)/spare_map.sha256
	python3 flow/eco_spare_map.py --patch $(SLICE_ECO_PNR)/patch.tcl $(addprefix --lib ,$(ECO_PATCH_LIBS)) \
		--out $@ --report $(@D)/spare_map.txt 2>&1 | tee $(@D)/spare_map.log

# Map, route and finish a metal-only ECO: results folder, mapping script, finishing script
# Every other routed net is held as special wiring while the router works, so that only the
# changed nets get new wires, on the ECO's layers. Their routes are then put back into the
# patched DEF, which the finishing script checks, times and saves. Where the route cannot reach
# a spare's pins among the held wires, the change is mapped again without that spare.
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ECO_LAYERS = M2-M4
ECO_ROUNDS = 3

define metal_eco
	python3 flow/eco_rounds.py --results $(1) --router "$(PNR) -threads $(PNR_THREADS) -exit" --map $(2) \
		--finish $(3) $(addprefix --lef ,$(ECO_LEFS)) --layers $(ECO_LAYERS) --rounds $(ECO_ROUNDS) 2>&1 | tee $(1)/eco.log
endef

# metal-only ECO on the filled base
# The patch goes onto the base's spare cells, and only the nets whose pins change are routed
# again. The stage writes the database under the name that the final and view scripts read.
$(SLICE_ECO_PNR)/6_1_fill.sha256: flow/slice/eco.tcl flow/slice/eco_finish.tcl flow/eco_spares.tcl flow/spares.tcl \
		flow/eco_route.tcl flow/eco_rounds.py flow/eco_hold_wires.py flow/eco_splice.py flow/lib.tcl flow/extract.tcl flow/slice/setup.tcl \
		$(SLICE_ECO_BASE).odb $(SLICE_ECO_PNR)/spare_map.tcl $$(SLICE_FUNC_SDC) $$(SLICE_BUDGETS) $$(PNR_HOOK) FORCE | build
	$(call stamp_content,$(PNR_VERSION))

SLICE_ECO_ENV = FLOW_SDC="$(SLICE_FUNC_SDC)" FLOW_HOOK=$(PNR_HOOK)

$(SLICE_ECO_PNR)/6_1_fill.odb: $(SLICE_ECO_PNR)/6_1_fill.sha256
	FLOW_RESULTS=$(SLICE_ECO_PNR) FLOW_SETUP=flow/slice/setup.tcl PLATFORM_DIR=$(PLATFORM_DIR) $(SLICE_ECO_ENV) \
	FLOW_BASE=$(SLICE_ECO_BASE).odb FLOW_SPARE_MAP=$(SLICE_ECO_PNR)/spare_map.tcl \
	$(call metal_eco,$(SLICE_ECO_PNR),flow/slice/eco.tcl,flow/slice/eco_finish.tcl)

$(SLICE_ECO_PNR)/eco_names.txt: $(SLICE_ECO_PNR)/6_1_fill.odb

# final layout and hand-off views, as for the base
ECO_FINAL_ENV = FLOW_RESULTS=$(SLICE_ECO_PNR) FLOW_FINAL=$(SLICE_ECO_FINAL) FLOW_SETUP=flow/slice/setup.tcl \
	FLOW_SDC="$(SLICE_VIEWS_SDC)" PLATFORM_DIR=$(PLATFORM_DIR)

$(SLICE_ECO_FINAL)/lookup_slice.sha256: flow/slice/final.tcl flow/lib.tcl flow/extract.tcl flow/slice/setup.tcl \
		$(SLICE_ECO_PNR)/6_1_fill.odb $(SLICE_VIEWS_SDC) $$(SLICE_BUDGETS) FORCE | build
	$(call stamp_content,$(PNR_VERSION))

$(SLICE_ECO_FINAL)/lookup_slice.odb: $(SLICE_ECO_FINAL)/lookup_slice.sha256
	FLOW_CORNERS=SS $(ECO_FINAL_ENV) $(PNR) -threads $(PNR_THREADS) -exit flow/slice/final.tcl 2>&1 | tee $(@D)/final.log

$(addprefix $(SLICE_ECO_FINAL)/lookup_slice.,def v lef sdc): $(SLICE_ECO_FINAL)/lookup_slice.odb

define slice_eco_view
$(SLICE_ECO_FINAL)/lookup_slice_$(1).sha256: flow/slice/views.tcl flow/lib.tcl flow/extract.tcl flow/slice/setup.tcl \
		$(SLICE_ECO_FINAL)/lookup_slice.odb $(SLICE_VIEWS_SDC) $$$$(SLICE_BUDGETS) FORCE | build
	$$(call stamp_content,$$(PNR_VERSION))

$(SLICE_ECO_FINAL)/lookup_slice_$(1).lib: $(SLICE_ECO_FINAL)/lookup_slice_$(1).sha256
	FLOW_CORNERS=$(1) $$(ECO_FINAL_ENV) $$(PNR) -threads $$(PNR_THREADS) -exit flow/slice/views.tcl 2>&1 | tee $$(@D)/views_$(1).log

$(SLICE_ECO_FINAL)/lookup_slice_$(1).spef $(SLICE_ECO_FINAL)/lookup_slice_$(1).mean: $(SLICE_ECO_FINAL)/lookup_slice_$(1).lib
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

# ECO netlist under the reference's register names
# The layout keeps the spare flops' names, and the ECO writes which reference register each used
# one stands for. A copy of the ECO netlist takes those names, and leaves out the unused spare
# flops, whose outputs reach only scan inputs, so that the register by register proof pairs every
# register by name. The copy also comes with a bad decode, whose last gate has NAND and NOR
# swapped.
SLICE_ECO_NAMED = build/slice_eco/named
SLICE_ECO_NAMES = $(SLICE_ECO_PNR)/eco_names.txt

$(SLICE_ECO_NAMED)/lookup_slice.v: flow/eco_name_map.py $(SLICE_ECO_FINAL)/lookup_slice.v $(SLICE_ECO_NAMES)
	mkdir -p $(@D)
	python3 flow/eco_name_map.py --netlist $(SLICE_ECO_FINAL)/lookup_slice.v --map $(SLICE_ECO_NAMES) \
		$(addprefix --lib ,$(ECO_PATCH_LIBS)) --out $@

$(SLICE_ECO_NAMED)/bad_decode.v: flow/eco_name_map.py $(SLICE_ECO_FINAL)/lookup_slice.v $(SLICE_ECO_NAMES)
	mkdir -p $(@D)
	python3 flow/eco_name_map.py --netlist $(SLICE_ECO_FINAL)/lookup_slice.v --map $(SLICE_ECO_NAMES) \
		$(addprefix --lib ,$(ECO_PATCH_LIBS)) --bad-decode 'u_result_builder.stage1_well_known$$_DFF_P_' --out $@

# equivalence of the reference and ECO netlists
# The reference and the named copy of the ECO netlist are proved equal to the patched RTL. Under
# its spare names the ECO netlist gives the proof no relation between the registers to start
# from. Register by register, the reference is proved equal to the resynthesized patched netlist
# and the named copy to the reference.
include tools/eco.mk

equiv-slice-eco: $(SLICE_ECO_FINAL)/lookup_slice.v $(SLICE_ECO_REFERENCE)/lookup_slice.v \
		$(SLICE_ECO_SYNTH)/lookup_slice.v $(SLICE_ECO_NAMED)/lookup_slice.v $$(SLICE_ECO_RTL)
	$(call prove_equal,slice_eco,lookup_slice,$(SLICE_ECO_REFERENCE)/lookup_slice.v,$(SLICE_ECO_RTL),,reference)
	$(call prove_equal,slice_eco,lookup_slice,$(SLICE_ECO_NAMED)/lookup_slice.v,$(SLICE_ECO_RTL),,final)
	$(call prove_registers_equal,slice_eco,lookup_slice,$(SLICE_ECO_SYNTH)/lookup_slice.v,$(SLICE_ECO_REFERENCE)/lookup_slice.v,reference_registers)
	$(call prove_registers_equal,slice_eco,lookup_slice,$(SLICE_ECO_REFERENCE)/lookup_slice.v,$(SLICE_ECO_NAMED)/lookup_slice.v,final_registers)

# equivalence of the engine ECO's reference with the patched RTL
# The reference has no synthesis of its own, so the proof takes the base top's synthesis hints.
equiv-engine-eco: $$(ENGINE_ECO_REFERENCE)/forwarding_engine.v $$(ENGINE_ECO_RTL)
	$(call prove_equal,engine,forwarding_engine,$<,$(ENGINE_ECO_RTL),lookup_slice,eco_reference)

# spare patch against a bad patch
# A copy of the patch with its first AND gate made an OR must differ from the remapped patch.
check-spare-map: $(SLICE_ECO_PNR)/spare_map.tcl $(SLICE_ECO_PNR)/patch.tcl
	sed -E '0,/ AND([0-9])x([0-9])_ASAP7/s// OR\1x\2_ASAP7/' $(SLICE_ECO_PNR)/patch.tcl > $(SLICE_ECO_PNR)/bad_patch.tcl
	! cmp -s $(SLICE_ECO_PNR)/patch.tcl $(SLICE_ECO_PNR)/bad_patch.tcl
	! python3 flow/eco_spare_map.py --patch $(SLICE_ECO_PNR)/bad_patch.tcl $(addprefix --lib ,$(ECO_PATCH_LIBS)) \
		--check $< --report $(SLICE_ECO_PNR)/spare_map_bad.txt
	grep '^FAIL D of u_result_builder.stage1_well_known' $(SLICE_ECO_PNR)/spare_map_bad.txt
	@echo "spare map: the spare patch differs from the bad patch, as it must"

# bad ECOs, each of which the register by register proofs must refute
# A reference made from a decode that also permits FFFFEF must differ from the resynthesized
# netlist. Named ECO netlists whose zone deny ignores the flag, or whose decode's last gate has
# NAND and NOR swapped, must differ from the reference.
SLICE_ECO_BAD = build/slice_eco/bad

equiv-bad-slice-eco: $(SLICE_ECO_NAMED)/lookup_slice.v $(SLICE_ECO_NAMED)/bad_decode.v \
		$(SLICE_ECO_REFERENCE)/lookup_slice.v $(SLICE_ECO_SYNTH)/lookup_slice.v $(SLICE_ECO_BAD_DECODE)/lookup_slice.v
	mkdir -p $(SLICE_ECO_BAD)
	python3 flow/eco_tie_flag.py --netlist $< --register 'u_result_builder.stage7_well_known$$_DFF_P_' --value 1 \
		--out $(SLICE_ECO_BAD)/zone_ignores_flag.v
	$(call refute_registers_equal,slice_eco,lookup_slice,$(SLICE_ECO_SYNTH)/lookup_slice.v,$(SLICE_ECO_BAD_DECODE)/lookup_slice.v,bad_decode_permits_ffffef)
	$(call refute_registers_equal,slice_eco,lookup_slice,$(SLICE_ECO_REFERENCE)/lookup_slice.v,$(SLICE_ECO_BAD)/zone_ignores_flag.v,bad_zone_ignores_flag)
	$(call refute_registers_equal,slice_eco,lookup_slice,$(SLICE_ECO_REFERENCE)/lookup_slice.v,$(SLICE_ECO_NAMED)/bad_decode.v,bad_decode_nand_nor)
	@echo "equivalence: refuted every bad ECO, as it must"

# scan shift through every chain of the ECO slice, alone and inside the ECO engine
check-scan-slice-eco: $(SLICE_ECO_FINAL)/lookup_slice.v
	$(call need,SIM_GATES)
	$(call scan_shift,slice_eco,lookup_slice,$<)

check-scan-engine-eco: $(SLICE_ECO_FINAL)/lookup_slice.v
	$(call need,SIM_GATES)
	$(call scan_shift,engine_eco,forwarding_engine,$(ENGINE_ECO)/6_1_fill.v $<)

# engine ECO reference netlist
# The base top's synthesized netlist with the ECO revision's field, set by the same edit as the
# layout's. It is proved equal to the patched RTL.
ENGINE_ECO = build/engine_eco
ENGINE_ECO_GDS = $(ENGINE_ECO)/forwarding_engine.gds
ENGINE_ECO_REFERENCE = $(ENGINE_ECO)/reference
ENGINE_ECO_REVISION = revision=$$(sed -n "s/^ *\.VALUE (16'h\([0-9A-Fa-f]*\)).*/0x\1/p" $(ECO_SOURCES)/rtl/engine_registers.sv); \
	test -n "$$revision" || { echo "no revision value in the ECO's RTL"; exit 1; };

$(ENGINE_ECO_REFERENCE)/forwarding_engine.sha256: flow/engine/eco_reference.tcl flow/engine/revision.tcl \
		flow/eco_spares.tcl flow/lib.tcl flow/extract.tcl flow/engine/setup.tcl $$(ENGINE_SYNTH)/forwarding_engine.v \
		$$(ECO_SOURCES)/applied $(SLICE_VIEW_FILES) FORCE | build
	$(call stamp_content,$(PNR_VERSION))

$(ENGINE_ECO_REFERENCE)/forwarding_engine.v: $(ENGINE_ECO_REFERENCE)/forwarding_engine.sha256
	$(ENGINE_ECO_REVISION) \
	FLOW_RESULTS=$(@D) FLOW_SETUP=flow/engine/setup.tcl FLOW_SLICE_VIEWS=$(SLICE_FINAL) FLOW_REVISION=$$revision \
	FLOW_BASE_NETLIST=$(ENGINE_SYNTH)/forwarding_engine.v FLOW_NETLIST=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) -threads 1 -exit flow/engine/eco_reference.tcl 2>&1 | tee $(@D)/reference.log

reference-engine-eco: $(ENGINE_ECO_REFERENCE)/forwarding_engine.v

# engine metal-only ECO on the filled base
# The revision bits move to their other tie cells, and the ECO slice's views stand in for the
# base slice's, whose abstract has the same outline and pins.
ENGINE_ECO_ENV = FLOW_SDC="$(ENGINE_FUNC_SDC)" FLOW_SHIFT_SDC="$(ENGINE_SHIFT_SDC)" FLOW_HOOK=$(PNR_HOOK) \
	FLOW_SLICE_VIEWS=$(SLICE_ECO_FINAL)

$(ENGINE_ECO)/6_1_fill.sha256: flow/engine/eco.tcl flow/engine/eco_finish.tcl flow/engine/revision.tcl \
		flow/eco_spares.tcl flow/spares.tcl flow/eco_route.tcl flow/eco_rounds.py flow/eco_hold_wires.py flow/eco_splice.py \
		flow/lib.tcl flow/extract.tcl flow/engine/setup.tcl $(ENGINE_PNR)/6_1_fill.odb $$(ECO_SOURCES)/applied \
		$(SLICE_ECO_FINAL)/lookup_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_ECO_FINAL)/lookup_slice_$(corner).lib) \
		$$(ENGINE_FUNC_SDC) $$(ENGINE_SHIFT_SDC) $$(PNR_HOOK) FORCE | build
	$(call stamp_content,$(PNR_VERSION))

$(ENGINE_ECO)/6_1_fill.odb: $(ENGINE_ECO)/6_1_fill.sha256
	$(ENGINE_ECO_REVISION) \
	FLOW_RESULTS=$(ENGINE_ECO) FLOW_SETUP=flow/engine/setup.tcl PLATFORM_DIR=$(PLATFORM_DIR) $(ENGINE_ECO_ENV) \
	FLOW_BASE=$(ENGINE_PNR)/6_1_fill.odb FLOW_REVISION=$$revision \
	$(call metal_eco,$(ENGINE_ECO),flow/engine/eco.tcl,flow/engine/eco_finish.tcl)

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
SIGNOFF_BUILD += synth-slice-eco reference-slice-eco eco-slice views-slice-eco gds-slice-eco reference-engine-eco gds-engine-eco
SIGNOFF_CHECKS += equiv-slice-eco equiv-engine-eco equiv-bad-slice-eco check-spare-map check-scan-slice-eco check-scan-engine-eco
