# inputs, each of which can be set on make's command line
HANDOFF ?= build/handoff
SLICE_BUDGETS ?= $(HANDOFF)/bsa_slice_budgets.txt
BUDGET_NETLIST ?= build/bsa_slice/final.v
BUDGET_SLOW_SPEF ?= build/bsa_slice/final_slow.spef
BUDGET_FAST_SPEF ?= build/bsa_slice/final_fast.spef

.PHONY: slice-budgets check-slice-budgets check-slice-budgets-bad

handoff: slice-budgets spare-maps

# port and clock budgets of the routed slice; the slice is built first only
# when the inputs are the build's own
slice-budgets: $(if $(filter build/%,$(BUDGET_NETLIST)),build/bsa_slice/final.odb)
	@mkdir -p $(dir $(SLICE_BUDGETS))
	SLICE_NETLIST=$(BUDGET_NETLIST) SLICE_SLOW_SPEF=$(BUDGET_SLOW_SPEF) SLICE_FAST_SPEF=$(BUDGET_FAST_SPEF) \
		LOGS=$(CHECKS)/slice_budgets/budgets tclsh scripts/slice_budgets.tcl $(SLICE_BUDGETS)

# the assembled design against the budgets, one sta session for each corner and mode
check-slice-budgets:
	@mkdir -p $(CHECKS)/slice_budgets
	@status=0; for corner in slow fast; do for mode in func shift; do \
		$(flat_inputs) CORNER=$$corner MODE=$$mode BUDGETS=$(SLICE_BUDGETS) REPORT=$(CHECKS)/slice_budgets/$${mode}_$$corner.txt \
			sta -no_init -exit scripts/check_slice_budgets.tcl > $(CHECKS)/slice_budgets/$${mode}_$$corner.log 2>&1 || status=1; \
		grep -E "^(note|Error|slice |u_slice|func|shift)" $(CHECKS)/slice_budgets/$${mode}_$$corner.log; \
	done; done; exit $$status

# slice 1's clock delayed ahead of its tree, which the check must reject
check-slice-budgets-bad:
	@mkdir -p $(CHECKS)/bad
	! $(flat_inputs) CORNER=slow MODE=func BUDGETS=$(SLICE_BUDGETS) CASE=tests/cases/slice_budgets_bad.tcl \
		REPORT=$(CHECKS)/bad/slice_budgets.txt sta -no_init -exit scripts/check_slice_budgets.tcl > $(CHECKS)/bad/slice_budgets.log 2>&1
	grep -E "^u_slice1 +slow +func +clock pin .* FAIL" $(CHECKS)/bad/slice_budgets.log
