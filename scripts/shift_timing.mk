# Gated registers in the shift mode

.PHONY: check-bad-gated-shift

# Take the checks' folders, tools and failure check when this file is read alone with make -f.
ifeq ($(origin expect_failure),undefined)
include $(dir $(lastword $(MAKEFILE_LIST)))checks.mk
endif

# The final slice in the shift mode, read with the kit's own SEQ files. Their clock gates then pass
# no rising edge while scan_en is held at 1, so the registers behind them have no setup or hold check.
check-bad-gated-shift:
	mkdir -p $(CHECKS)/bad
	$(call expect_failure,flat timing,python3 scripts/flat_timing.py --top lookup_slice --kit-seq \
		--netlist $(FLAT_SLICE_NETLIST) --top-spef '$(FLAT_SLICE_SPEF)' \
		--mode shift=constraints/slice_shift.sdc$(comma)constraints/port_drivers.sdc \
		$(FLAT_COMMON) --out $(CHECKS)/bad/gated_shift,$(CHECKS)/bad/gated_shift.log)
	@grep -q 'register pins without a setup or hold check' $(CHECKS)/bad/gated_shift.log || \
		{ echo "flat timing: the bad input failed for another reason"; exit 1; }
