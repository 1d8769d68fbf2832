PYTHON ?= python3
BUILD ?= build/pimd
GATE_ACTIVITY_DIR ?= $(BUILD)/activity
GATE_ACTIVITY_RTL ?= rtl
GATE_ACTIVITY_MIN ?= 1
GATE_ACTIVITY_TEST ?= workload
GATE_ACTIVITY_THREADS ?= 4
GATE_ACTIVITY_TIMEOUT ?= 900
GATE_ACTIVITY_DESIGN = $(sort $(wildcard $(GATE_ACTIVITY_RTL)/*.v)) $(sort $(wildcard models/*.v)) \
    $(sort $(wildcard tests/models/*.v))
GATE_ACTIVITY_BENCH := tests/model/pimd_model_pkg.sv tests/tb/pimd_tb.sv
# the injector's stream gates follow its advance, which the workload's sink holds high in every cycle, so
# they close only when the sink stalls or the stream has gaps (the stalls run)
GATE_ACTIVITY_OPEN := \
    --open u_injector.u_input_gate "stream stage, closes only on a stall" \
    --open u_injector.u_basis_gate "stream stage, closes only on a stall" \
    --open u_injector.u_product_gate "stream stage, closes only on a stall" \
    --open u_injector.u_output_gate "stream stage, closes only on a stall" \
    --open u_injector.u_history_gate "delay line, loads with every valid stream sample"

.PHONY: gate_activity

# share of clock edges at which each clock gate is closed over the workload run
gate_activity:
	@mkdir -p $(GATE_ACTIVITY_DIR)
	@$(PYTHON) scripts/gate_activity.py --design $(GATE_ACTIVITY_DESIGN) --bench $(GATE_ACTIVITY_BENCH) \
	    --test $(GATE_ACTIVITY_TEST) --min-closed $(GATE_ACTIVITY_MIN) --jobs $(GATE_ACTIVITY_THREADS) \
	    --timeout $(GATE_ACTIVITY_TIMEOUT) $(GATE_ACTIVITY_OPEN) --out $(GATE_ACTIVITY_DIR) > $(GATE_ACTIVITY_DIR)/gate_activity.log 2>&1; \
	status=$$?; cat $(GATE_ACTIVITY_DIR)/gate_activity.log; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(GATE_ACTIVITY_DIR)/gate_activity.log)" = "GATE_ACTIVITY PASS" ]; then \
	  exit 0; \
	else echo "exit status $$status, log $(GATE_ACTIVITY_DIR)/gate_activity.log"; exit 1; fi
