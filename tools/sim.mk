# testbench runs: Verilator as the sign-off builds it, and the Poppy simulator

SIM_DIR := $(BUILD)/tb
SIM_THREADS ?= 3
SIM_SEED ?= 1
SIM_PERIOD_NS := $(CORE_PERIOD_NS)
SIM_TESTS := workload stalls axi reset_core reset_axi reset_orx fifo clip solver coupler corners capture
SIM_DESIGN := $(sort $(wildcard rtl/*.v)) $(sort $(wildcard models/*.v)) $(sort $(wildcard tests/models/*.v))
SIM_BENCH := tests/model/pimd_model_pkg.sv tests/tb/pimd_tb.sv
SIM_BIN := $(SIM_DIR)/verilator/Vpimd_tb

.PHONY: sim sim-build sim-poppy $(addprefix sim-run-,$(SIM_TESTS)) $(addprefix sim-poppy-,$(SIM_TESTS))

# every run of the bench in Verilator; make -j3 sim runs three at a time
sim: $(addprefix sim-run-,$(SIM_TESTS))
	@pass=0; fail=0; \
	for t in $(SIM_TESTS); do \
	  if [ "$$(cat $(SIM_DIR)/run_$$t.result)" = pass ]; then pass=$$((pass+1)); else fail=$$((fail+1)); echo "sim: $$t failed, see $(SIM_DIR)/run_$$t.log"; fi; \
	done; \
	echo "sim: $$pass passed, $$fail failed"; test $$fail -eq 0

sim-build: $(SIM_BIN)

$(SIM_BIN): $(SIM_DESIGN) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -DPIMD_TAPS=$(TAPS) --top-module pimd_tb -Mdir $(SIM_DIR)/verilator -j $(SIM_THREADS) \
	  $(SIM_BENCH) $(SIM_DESIGN) > $(SIM_DIR)/verilator_build.log 2>&1 || \
	  { tail -30 $(SIM_DIR)/verilator_build.log; exit 1; }

# a run passes when its last line is BENCH PASS and no line says BENCH FAIL
$(addprefix sim-run-,$(SIM_TESTS)): sim-run-%: $(SIM_BIN)
	@start=$$(date +%s.%N); \
	$(SIM_BIN) +test=$* +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/run_$*.log 2>&1; status=$$?; \
	end=$$(date +%s.%N); \
	if [ $$status -eq 0 ] && ! grep -q "BENCH FAIL" $(SIM_DIR)/run_$*.log && \
	   [ "$$(grep -v '^- ' $(SIM_DIR)/run_$*.log | tail -1)" = "BENCH PASS" ]; then \
	  echo pass > $(SIM_DIR)/run_$*.result; \
	else echo fail > $(SIM_DIR)/run_$*.result; fi; \
	printf "sim: %-10s %s  %.1f s\n" $* "$$(cat $(SIM_DIR)/run_$*.result)" "$$(echo "$$end - $$start" | bc)"

$(SIM_DIR)/files.f: $(SIM_DESIGN) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)
	@printf "%s\n" $(SIM_BENCH) $(SIM_DESIGN) > $@

# the same runs in Poppy, one at a time: make sim-poppy-workload
sim-poppy: $(addprefix sim-poppy-,$(SIM_TESTS))

$(addprefix sim-poppy-,$(SIM_TESTS)): sim-poppy-%: $(SIM_DIR)/files.f
	@poppy sim -f $(SIM_DIR)/files.f -DPIMD_TAPS=$(TAPS) --top pimd_tb --seed $(SIM_SEED) --timescale 1ns/1ps \
	  +test=$* +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/poppy_$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && ! grep -q "BENCH FAIL" $(SIM_DIR)/poppy_$*.log && \
	   grep -q "^BENCH PASS" $(SIM_DIR)/poppy_$*.log; then echo "poppy: $* pass"; \
	else echo "poppy: $* fail, see $(SIM_DIR)/poppy_$*.log"; exit 1; fi
