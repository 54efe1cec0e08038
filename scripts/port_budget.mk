# Slice port budgets

.PHONY: check-port-budgets check-port-budgets-bad

FLAT_ENGINE_NETLIST ?= build/signoff/engine/layout/final.v
FLAT_ENGINE_SPEF ?= build/signoff/engine/parasitics/{corner}.spef
FLAT_SLICE_NETLIST ?= build/signoff/slice/layout/final.v
FLAT_SLICE_SPEF ?= build/signoff/slice/parasitics/{corner}.spef
BUDGET_SLICE_SDC ?= constraints/slice_func.sdc
BUDGET_OUT ?= build/checks/budget

# Derive the slice's header and result budgets on the flat engine and judge an SDC's: SDC, output folder
port_budget = python3 scripts/port_budget.py --top forwarding_engine --netlist $(FLAT_ENGINE_NETLIST) \
	--netlist $(FLAT_SLICE_NETLIST) --top-spef '$(FLAT_ENGINE_SPEF)' --block 'lookup_slice=$(FLAT_SLICE_SPEF)' \
	--engine-sdc constraints/engine_func.sdc --sdc constraints/port_drivers.sdc --slice-sdc $(1) \
	--kit-lib $(PLATFORM_DIR)/lib/NLDM --macro fakeram_256x128 --macro fakeram7_64x28 \
	--script scripts/port_budget.tcl --sta "$(STA)" --jobs 2 --out $(2)

check-port-budgets:
	mkdir -p $(BUDGET_OUT)
	$(call port_budget,$(BUDGET_SLICE_SDC),$(BUDGET_OUT))

# The copy has the header budget at the engine's 400 ps, which leaves out the top's part of the path.
check-port-budgets-bad:
	mkdir -p $(BUDGET_OUT)/bad
	sed -E 's/^(set_input_delay .* -max )[0-9.]+( \$$header)$$/\1400\2/' $(BUDGET_SLICE_SDC) > $(BUDGET_OUT)/bad/slice_func_400.sdc
	! cmp -s $(BUDGET_SLICE_SDC) $(BUDGET_OUT)/bad/slice_func_400.sdc
	grep -q -- '-max 400 \$$header$$' $(BUDGET_OUT)/bad/slice_func_400.sdc
	$(call expect_failure,port budgets,$(call port_budget,$(BUDGET_OUT)/bad/slice_func_400.sdc,$(BUDGET_OUT)/bad),$(BUDGET_OUT)/bad/budgets.log)
