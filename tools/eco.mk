# Equivalence of two netlists of one level

# Write the job that proves a layout netlist equal to a synthesized one: level, top, synthesized
# netlist, layout netlist, job name.
# The scan outputs are taken off both sides and scan_en is held low, as for the proof against
# the RTL, whose settings the job shares.
define netlist_equivalence_job
	rm -rf build/$(1)/equiv/$(5)
	mkdir -p build/$(1)/equiv/$(5)/in
	python3 tools/drop_ports.py scan_out < $(3) > build/$(1)/equiv/$(5)/in/golden.v
	python3 tools/drop_ports.py scan_out < $(4) > build/$(1)/equiv/$(5)/in/candidate.v
	cp -r build/$(1)/synth/stages build/$(1)/equiv/$(5)/in/stages
	sed -e 's|@TOP@|$(2)|' -e 's|@LIBS@|$(EQUIV_LIB_LIST)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
		tools/netlist_equivalence.yaml > build/$(1)/equiv/$(5)/job.yaml
endef

# Run a written job: level, job name
# The checker refuses paths through links and inputs in its own folder, so it runs in the job's
# real folder with its inputs one folder below.
run_equivalence_job = cd $$(realpath build/$(1)/equiv/$(2)) && $(EQUIV) --config job.yaml

# Prove a layout netlist equal to a synthesized one, with the arguments of the job
define prove_netlists_equal
	@echo "equivalence: $(4) against $(3)"
	$(call netlist_equivalence_job,$(1),$(2),$(3),$(4),$(5))
	$(call run_equivalence_job,$(1),$(5))
endef
