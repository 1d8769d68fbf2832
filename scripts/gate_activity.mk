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

GATE_REACH_DIR ?= $(BUILD)/activity_reach
GATE_REACH_TEST ?= idle_reload idle_fifo back_to_back
GATE_REACH_HELD ?= 15
GATE_REACH_BENCH := tests/model/pimd_model_pkg.sv tests/tb/pimd_gate_tb.sv

.PHONY: gate_activity gate_reach

# one run of the check: output folder, bench files, bench top, test and its own options
define gate_check
	@mkdir -p $(1)
	@$(PYTHON) scripts/gate_activity.py --design $(GATE_ACTIVITY_DESIGN) --bench $(2) --bench-top $(3) \
	    --test $(4) $(5) --period-ns $(CORE_PERIOD_NS) --define PIMD_TAPS=$(TAPS) --jobs $(GATE_ACTIVITY_THREADS) --timeout $(GATE_ACTIVITY_TIMEOUT) $(GATE_ACTIVITY_OPEN) \
	    --out $(1) > $(1)/gate_activity.log 2>&1; \
	status=$$?; cat $(1)/gate_activity.log; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1)/gate_activity.log)" = "GATE_ACTIVITY PASS" ]; then \
	  exit 0; \
	else echo "exit status $$status, log $(1)/gate_activity.log"; exit 1; fi
endef

# share of clock edges at which each clock gate is closed over the workload run
gate_activity:
	$(call gate_check,$(GATE_ACTIVITY_DIR),$(GATE_ACTIVITY_BENCH),pimd_tb,$(GATE_ACTIVITY_TEST),--min-closed $(GATE_ACTIVITY_MIN))

# every gate held closed for many edges and then opened, in the further bench's runs of settings rewritten
# after a long idle, of a stopped link and of updates, and in the locked bench's corners run (OUT_SAT); a
# FIFO word's gate opens once a lap of the write pointer while the link runs, so the bar is one lap
gate_reach:
	$(call gate_check,$(GATE_REACH_DIR)/locked,$(GATE_ACTIVITY_BENCH),pimd_tb,corners,--min-closed 0)
	$(call gate_check,$(GATE_REACH_DIR),$(GATE_REACH_BENCH),pimd_gate_tb,$(GATE_REACH_TEST),--min-closed 0 \
	    --held-min $(GATE_REACH_HELD) --add-table $(GATE_REACH_DIR)/locked/gates.tsv)
