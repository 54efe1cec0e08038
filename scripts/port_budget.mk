# Slice port budgets

.PHONY: check-port-budgets check-port-budgets-bad check-port-budgets-bad-measure

# Take the checks' folders, tools and failure check when this file is read alone with make -f.
ifeq ($(origin expect_failure),undefined)
include $(dir $(lastword $(MAKEFILE_LIST)))checks.mk
endif

FLAT_ENGINE_NETLIST ?= build/signoff/engine/layout/final.v
FLAT_ENGINE_SPEF ?= build/signoff/engine/parasitics/{corner}.spef
FLAT_SLICE_NETLIST ?= build/signoff/slice/layout/final.v
FLAT_SLICE_SPEF ?= build/signoff/slice/parasitics/{corner}.spef
BUDGET_FILE ?= constraints/slice_budgets.toml
BUDGET_OUT ?= build/checks/budget
BUDGET_JOBS ?= 4

# Measure on the flat engine and on the slice alone what the slice's port budgets need in both
# modes, and judge a budget file: budget file, output folder, further options
port_budget = python3 scripts/port_budget.py --top forwarding_engine --netlist $(FLAT_ENGINE_NETLIST) \
	--netlist $(FLAT_SLICE_NETLIST) --top-spef '$(FLAT_ENGINE_SPEF)' --block 'lookup_slice=$(FLAT_SLICE_SPEF)' \
	--slice-netlist $(FLAT_SLICE_NETLIST) \
	--mode func=constraints/engine_func.sdc,constraints/port_drivers.sdc \
	--mode shift=constraints/engine_shift.sdc,constraints/port_drivers.sdc \
	--slice-mode func=constraints/slice_func.sdc,constraints/port_drivers.sdc \
	--slice-mode shift=constraints/slice_shift.sdc,constraints/port_drivers.sdc --budgets $(1) \
	--kit-lib $(PLATFORM_DIR)/lib/NLDM --macro fakeram_256x128 --macro fakeram7_64x28 \
	--script scripts/port_budget.tcl --sta "$(STA)" --jobs $(BUDGET_JOBS) --out $(2) $(3)

check-port-budgets:
	mkdir -p $(BUDGET_OUT)
	$(call port_budget,$(BUDGET_FILE),$(BUDGET_OUT))

# bad budget files
# Each copy moves one class's budget past what the layout needs: first port name, mode, delay,
# side and the new value in ns. The header's and the scan inputs' shift minimums at 20 ps stand
# for a shift minimum that was not lowered with the functional one.
BUDGET_CLASSES = header result update update_control reply control scan_in scan_out
BUDGET_BAD_header = hdr_* shift input_ns min 0.02
BUDGET_BAD_result = res_* func output_ns max 0.5
BUDGET_BAD_update = upd_data* func input_ns min 0.1
BUDGET_BAD_update_control = upd_valid func input_ns max 0.4
BUDGET_BAD_reply = rbk_* shift output_ns max 0.3
BUDGET_BAD_control = rst_n func input_ns max 0.3
BUDGET_BAD_scan_in = scan_in* shift input_ns min 0.02
BUDGET_BAD_scan_out = scan_out* func output_ns max 0.3

# Write a copy of the budget file with one delay changed: class, copy
budget_copy = awk -v first='$(word 1,$(BUDGET_BAD_$(1)))' -v mode='$(word 2,$(BUDGET_BAD_$(1)))' \
	-v key='$(word 3,$(BUDGET_BAD_$(1)))' -v side='$(word 4,$(BUDGET_BAD_$(1)))' -v value='$(word 5,$(BUDGET_BAD_$(1)))' \
	'/^\[\[/ { named = moded = 0 } index($$0, "name = [\"" first "\"") == 1 { named = 1 } \
	$$0 == "modes = [\"" mode "\"]" { moded = 1 } \
	named && moded && index($$0, key " = [") == 1 { split(substr($$0, length(key) + 5), range, /[],]/); \
		gsub(/ /, "", range[2]); $$0 = key " = [" (side == "min" ? value ", " range[2] : range[1] ", " value) "]"; changed++ } \
	{ print } END { exit changed != 1 }' $(BUDGET_FILE) > $(2)

check-port-budgets-bad: $(addprefix check-port-budgets-bad-,$(BUDGET_CLASSES))

# The layout is measured once, whatever the budget file's verdict, and every copy is judged against it.
check-port-budgets-bad-measure:
	mkdir -p $(BUDGET_OUT)/bad
	@echo "port budgets: measuring the layout for the bad copies, see $(BUDGET_OUT)/bad/measure.log"
	$(call port_budget,$(BUDGET_FILE),$(BUDGET_OUT)/bad) > $(BUDGET_OUT)/bad/measure.log 2>&1 || \
		grep -q '^port budgets: SHORT' $(BUDGET_OUT)/bad/measure.log

$(addprefix check-port-budgets-bad-,$(BUDGET_CLASSES)): check-port-budgets-bad-%: check-port-budgets-bad-measure
	$(call budget_copy,$*,$(BUDGET_OUT)/bad/$*.toml)
	! cmp -s $(BUDGET_FILE) $(BUDGET_OUT)/bad/$*.toml
	$(call expect_failure,port budgets,$(call port_budget,$(BUDGET_OUT)/bad/$*.toml,$(BUDGET_OUT)/bad/$*,--measured \
		$(BUDGET_OUT)/bad),$(BUDGET_OUT)/bad/$*.log)
	@grep -F 'port budgets: SHORT $(word 2,$(BUDGET_BAD_$*)) $(word 1,$(BUDGET_BAD_$*))' $(BUDGET_OUT)/bad/$*.log | \
		grep -q -F ' $(if $(filter input_ns,$(word 3,$(BUDGET_BAD_$*))),in,out) $(word 4,$(BUDGET_BAD_$*)) $(word 5,$(BUDGET_BAD_$*)) ns:' || \
		{ echo "port budgets: the bad copy failed for another reason"; exit 1; }
