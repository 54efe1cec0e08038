# Equivalence of two netlists of one level

# Write the job that proves two netlists equal register by register: level, top, golden netlist,
# candidate netlist, job name.
# Both netlists keep the RTL's register names, so every register is paired by name and the proof
# needs no search over the pipeline. Clock and reset pulses are left to the proofs against the
# RTL, which keep that rule. The scan outputs are taken off both sides and scan_en is held low.
define paired_equivalence_job
	rm -rf build/$(1)/equiv/$(5)
	mkdir -p build/$(1)/equiv/$(5)/in
	python3 tools/drop_ports.py scan_out < $(3) > build/$(1)/equiv/$(5)/in/golden.v
	python3 tools/drop_ports.py scan_out < $(4) > build/$(1)/equiv/$(5)/in/candidate.v
	cp -r build/$(1)/synth/stages build/$(1)/equiv/$(5)/in/stages
	sed -e 's|@TOP@|$(2)|' -e 's|@LIBS@|$(EQUIV_LIB_LIST)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
		tools/paired_equivalence.yaml > build/$(1)/equiv/$(5)/job.yaml
endef

# Run a written job: level, job name
# The checker refuses paths through links and inputs in its own folder, so it runs in the job's
# real folder with its inputs one folder below.
run_equivalence_job = cd $$(realpath build/$(1)/equiv/$(2)) && $(EQUIV) --config job.yaml

# Prove two netlists equal register by register, with the arguments of the job
define prove_registers_equal
	@echo "equivalence: $(4) against $(3), register by register"
	$(call paired_equivalence_job,$(1),$(2),$(3),$(4),$(5))
	$(call run_equivalence_job,$(1),$(5))
endef

# Show that the register by register proof refutes a bad netlist, with the arguments of the job
# Only a definite difference passes: exit status 1, with the differing point and a trace. An
# undecided proof (exit status 2) or a proof of equivalence fails.
define refute_registers_equal
	@echo "equivalence: $(4) against $(3), which must differ"
	$(call paired_equivalence_job,$(1),$(2),$(3),$(4),$(5))
	status=0; ( $(call run_equivalence_job,$(1),$(5)) ) > build/$(1)/equiv/$(5).log 2>&1 || status=$$?; \
	grep -h 'Verdict' build/$(1)/equiv/$(5).log; \
	if [ $$status -ne 1 ]; then echo "equivalence: $(5) ended with exit status $$status, not a difference"; exit 1; fi; \
	python3 -c 'import json, sys; print("equivalence: " + json.load(open(sys.argv[1]))["why"])' \
		build/$(1)/equiv/$(5)/report.json; \
	test -s build/$(1)/equiv/$(5)/trace.vcd || { echo "equivalence: $(5) wrote no trace"; exit 1; }; \
	echo "equivalence: $(5) refuted, trace in build/$(1)/equiv/$(5)/trace.vcd"
endef
