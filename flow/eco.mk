# ECO revision of the slice

.PHONY: synth-slice-eco eco-slice eco-engine views-slice-eco gds-slice-eco gds-engine-eco equiv-slice-eco \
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

# Synthesis of the patched RTL reorders the XOR trees of the trunk hash, whose D_ID bits now
# also load the decode, and sign-off's proof against that netlist leaves two of its bits
# undecided. Their cones are copied from the patched netlist as well, so that both netlists
# share that structure.
SLICE_ECO_REBUILD = u_key_hash.stage1_trunk_hash[0] u_key_hash.stage1_trunk_hash[3]

$(SLICE_ECO_PNR)/patch.sha256: flow/eco_patch.py $(SLICE_ECO_BASE).v $(SLICE_ECO_SYNTH)/lookup_slice.v \
		$(ECO_PATCH_LIBS) FORCE | build
	$(call stamp_content,python3 --version; echo '$(SLICE_ECO_REBUILD)')

$(SLICE_ECO_PNR)/patch.tcl: $(SLICE_ECO_PNR)/patch.sha256
	python3 flow/eco_patch.py --base $(SLICE_ECO_BASE).v --eco $(SLICE_ECO_SYNTH)/lookup_slice.v \
		$(addprefix --lib ,$(ECO_PATCH_LIBS)) $(foreach register,$(SLICE_ECO_REBUILD),--rebuild '$(register)') \
		--hold scan_en=0 --out $@ --report $(@D)/patch.txt 2>&1 | tee $(@D)/patch.log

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

# equivalence of the ECO netlist with the patched RTL and the patched netlist
include tools/eco.mk

equiv-slice-eco: $(SLICE_ECO_FINAL)/lookup_slice.v $(SLICE_ECO_SYNTH)/lookup_slice.v $$(SLICE_ECO_RTL)
	$(call prove_equal,slice_eco,lookup_slice,$<,$(SLICE_ECO_RTL),,final)
	$(call prove_netlists_equal,slice_eco,lookup_slice,$(SLICE_ECO_SYNTH)/lookup_slice.v,$<,netlists)

# A copy of the ECO netlist whose flag decode ORs in place of ANDing must fail the proof.
SLICE_ECO_BAD = build/slice_eco/equiv/bad_decode.v

equiv-bad-slice-eco: $(SLICE_ECO_FINAL)/lookup_slice.v $(SLICE_ECO_SYNTH)/lookup_slice.v
	mkdir -p $(dir $(SLICE_ECO_BAD))
	sed -E 's/^( *)AND5x1_ASAP7_75t_L( +eco_cell_)/\1OR5x1_ASAP7_75t_L\2/' $< > $(SLICE_ECO_BAD)
	! cmp -s $< $(SLICE_ECO_BAD)
	$(call netlist_equivalence_job,slice_eco,lookup_slice,$(SLICE_ECO_SYNTH)/lookup_slice.v,$(SLICE_ECO_BAD),bad)
	if ( $(call run_equivalence_job,slice_eco,bad) ) > build/slice_eco/equiv/bad.log 2>&1; then \
		tail -n 5 build/slice_eco/equiv/bad.log; echo "equivalence: passed the broken decode"; exit 1; \
	fi
	grep -e 'Verdict' build/slice_eco/equiv/bad.log
	@echo "equivalence: failed the broken decode, as it must"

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
SIGNOFF_BUILD += synth-slice-eco eco-slice views-slice-eco gds-slice-eco gds-engine-eco
SIGNOFF_CHECKS += equiv-slice-eco equiv-bad-slice-eco check-scan-slice-eco check-scan-engine-eco
