# Equivalence with the RTL

KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(wildcard $(KIT_LIB)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(KIT_LIB)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*) \
	$(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram7_64x28.lib
comma = ,
empty =
space = $(empty) $(empty)
EQUIV_LIB_LIST = $(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))

# Prove a netlist equal to the RTL: level, top, netlist, RTL, black boxes, job name.
# The scan outputs are taken off both sides and scan_en is held low. The checker refuses
# paths through links and inputs in its own folder, so it runs in the job's real folder
# with its inputs one folder below.
define prove_equal
	@echo "equivalence: $(3) against the RTL of $(2)"
	rm -rf build/$(1)/equiv/$(6)
	mkdir -p build/$(1)/equiv/$(6)/in
	$(EQUIV_REFERENCE) --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(5)) \
		--remove-port scan_out -o build/$(1)/equiv/$(6)/in/reference.v $(4)
	python3 tools/drop_ports.py scan_out < $(3) > build/$(1)/equiv/$(6)/in/netlist.v
	cp -r build/$(1)/synth/stages build/$(1)/equiv/$(6)/in/stages
	sed -e 's|@TOP@|$(2)|' -e 's|@LIBS@|$(EQUIV_LIB_LIST)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
		tools/equivalence.yaml > build/$(1)/equiv/$(6)/job.yaml
	cd $$(realpath build/$(1)/equiv/$(6)) && $(EQUIV) --config job.yaml
endef
