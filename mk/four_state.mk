# Four-state simulation

# Keep the including Makefile's default goal
FOUR_STATE_SAVED_GOAL := $(.DEFAULT_GOAL)

PYTHON           ?= python3
FOUR_STATE_DIR   ?= build/four_state
FOUR_STATE_ROOT  ?= .
FOUR_STATE_FAULT := $(FOUR_STATE_DIR)/fault

.PHONY: four-state four-state-fault four-state-fault-rtl

four-state:
	$(PYTHON) tests/four_state/run_four_state.py --root $(FOUR_STATE_ROOT) --out $(FOUR_STATE_DIR)/sim

# Copy the RTL without the reset of the credit link's abort flag, which leaves eg_valid unknown
four-state-fault-rtl:
	rm -rf $(FOUR_STATE_FAULT)
	mkdir -p $(FOUR_STATE_FAULT)
	cp -r $(FOUR_STATE_ROOT)/rtl $(FOUR_STATE_FAULT)/rtl
	sed -i '0,/abort_pending <= 1.b1;/{//d}' $(FOUR_STATE_FAULT)/rtl/top/vsa_credit_link.sv
	! cmp -s $(FOUR_STATE_ROOT)/rtl/top/vsa_credit_link.sv $(FOUR_STATE_FAULT)/rtl/top/vsa_credit_link.sv

# Run the check on that copy, where it must fail with unknown outputs
four-state-fault: four-state-fault-rtl
	@if $(PYTHON) tests/four_state/run_four_state.py --root $(FOUR_STATE_FAULT) --out $(FOUR_STATE_FAULT)/sim \
	    > $(FOUR_STATE_FAULT)/run.log 2>&1; then \
	  cat $(FOUR_STATE_FAULT)/run.log; echo "four-state-fault: the damaged copy passed" >&2; exit 1; fi
	@tail -5 $(FOUR_STATE_FAULT)/run.log
	@grep -q 'FOUR-STATE FAIL' $(FOUR_STATE_FAULT)/run.log
	@grep -q 'is x' $(FOUR_STATE_FAULT)/run.log
	@echo "four-state-fault: the damaged copy failed, as it must"

.DEFAULT_GOAL := $(FOUR_STATE_SAVED_GOAL)
