CHECKS_TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECK_DIR ?= build/checks/$(CONFIG)
CHECK_LAYOUT ?= $(BUILD)/place/pimd.odb
CHECK_SDC ?= $(SDC_FUNC)
CHECK_CHAIN_REPORT ?= $(BUILD)/scan_stitch/chains.rpt
CHECK_NETLIST ?= $(BUILD)/synth/pimd.v
CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 1800
CHECK_PNR ?= $(PNR_TOOL) -threads $(CHECK_THREADS) -exit
PYTHON ?= python3

CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
    $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS := models/fakeram_256x64.v models/fakeregfile_128x64.v
CELL_WRAPPERS := $(CHECK_DIR)/models/cell_wrappers.v

include tools/checks.mk

OWN_CHECKS := vt_share utilization crossings scan_shift reset_x

export CHECK_LAYOUT CHECK_SDC CHECK_THREADS

# The verdict needs both the exit status and the log's last verdict line, so that a crash or a
# time-out after a printed PASS still fails.
define check_verdict
status=$$?; \
grep -e '^FIGURE ' -e '^miss: ' -e '^error: ' -e '^note: ' -e '^table: ' $(2); \
if [ $$status -eq 0 ] && [ "$$(grep -E '^$(1) (PASS|FAIL)$$' $(2) | tail -n 1)" = "$(1) PASS" ]; then \
  echo "$(1) PASS"; \
else \
  echo "exit status $$status, log $(2)"; echo "$(1) FAIL"; exit 1; \
fi
endef

.PHONY: own_checks $(OWN_CHECKS) cell_wrappers

# every check, whatever the others gave
own_checks:
	@pass=0; fail=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(CHECKS_TOP_MAKEFILE) $$check; then pass=$$((pass+1)); else fail=$$((fail+1)); fi; \
	done; \
	echo "own checks: $$pass passed, $$fail failed"; test $$fail -eq 0

vt_share:
	@mkdir -p $(CHECK_DIR)
	@timeout $(CHECK_TIMEOUT) $(CHECK_PNR) scripts/vt_share.tcl > $(CHECK_DIR)/vt_share.log 2>&1; \
	$(call check_verdict,VT_SHARE,$(CHECK_DIR)/vt_share.log)

utilization:
	@mkdir -p $(CHECK_DIR)
	@timeout $(CHECK_TIMEOUT) $(CHECK_PNR) scripts/utilization.tcl > $(CHECK_DIR)/utilization.log 2>&1; \
	$(call check_verdict,UTILIZATION,$(CHECK_DIR)/utilization.log)

crossings:
	@mkdir -p $(CHECK_DIR)/crossings
	@CHECK_OUT=$(CHECK_DIR)/crossings timeout $(CHECK_TIMEOUT) $(CHECK_PNR) scripts/crossing_report.tcl \
	    > $(CHECK_DIR)/crossings/crossings.log 2>&1; \
	$(call check_verdict,CROSSINGS,$(CHECK_DIR)/crossings/crossings.log)

# LVT and SLVT cells take the kit's RVT models
cell_wrappers:
	@mkdir -p $(dir $(CELL_WRAPPERS))
	@$(PYTHON) scripts/cell_wrappers.py $(CELL_MODELS) -o $(CELL_WRAPPERS)

# chains traced and the netlist written from the layout, then every chain shifted at 100 MHz
scan_shift: cell_wrappers
	@rm -rf $(CHECK_DIR)/scan && mkdir -p $(CHECK_DIR)/scan
	@CHECK_OUT=$(CHECK_DIR)/scan CHECK_CHAIN_REPORT=$(CHECK_CHAIN_REPORT) timeout $(CHECK_TIMEOUT) \
	    $(CHECK_PNR) scripts/scan_chains.tcl > $(CHECK_DIR)/scan/trace.log 2>&1 || \
	    { grep -e '^FIGURE scan' -e '^miss: ' -e '^error: ' $(CHECK_DIR)/scan/trace.log; \
	      echo "log $(CHECK_DIR)/scan/trace.log"; echo "SCAN_SHIFT FAIL"; exit 1; }
	@printf "%s\n" tests/scan/scan_shift_tb.sv $(CHECK_DIR)/scan/pimd.v $(CELL_WRAPPERS) $(CELL_MODELS) \
	    $(MACRO_MODELS) > $(CHECK_DIR)/scan/files.f
	@timeout $(CHECK_TIMEOUT) $(call check_sim,$(CHECK_DIR)/scan/files.f,scan_shift_tb,+chains=$(CHECK_DIR)/scan/chains.txt) \
	    > $(CHECK_DIR)/scan/shift.log 2>&1; \
	$(call check_verdict,SCAN_SHIFT,$(CHECK_DIR)/scan/shift.log)

# the synthesized netlist from X, all three resets asserted with the clocks running, then released
reset_x: cell_wrappers
	@mkdir -p $(CHECK_DIR)/reset
	@test -r $(CHECK_NETLIST) || { echo "no netlist $(CHECK_NETLIST)"; echo "RESET_X FAIL"; exit 1; }
	@printf "%s\n" tests/reset/reset_x_tb.sv $(CHECK_NETLIST) $(CELL_WRAPPERS) $(CELL_MODELS) \
	    $(MACRO_MODELS) > $(CHECK_DIR)/reset/files.f
	@timeout $(CHECK_TIMEOUT) $(call check_sim,$(CHECK_DIR)/reset/files.f,reset_x_tb,) \
	    > $(CHECK_DIR)/reset/reset.log 2>&1; \
	$(call check_verdict,RESET_X,$(CHECK_DIR)/reset/reset.log)

# the design file's and the functional constraints' clocks against the locked limits, for each
# configuration: the grade's and the derivative's
SETTINGS_GRADE := --limits signoff/pimd.limits.toml --design design.json --sdc constraints/pimd.func.sdc \
    --config signoff/pimd.toml
SETTINGS_T3 := --limits signoff/pimd_t3.limits.toml --design design_t3.json --sdc constraints/pimd_t3.func.sdc \
    --config signoff/pimd_t3.toml
.PHONY: check_settings check_settings_fails
check_settings:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/check_settings.py $(SETTINGS_GRADE) > $(CHECK_DIR)/settings_pimd.log 2>&1; \
	$(call check_verdict,SETTINGS,$(CHECK_DIR)/settings_pimd.log); grade=$$?; \
	$(PYTHON) scripts/check_settings.py $(SETTINGS_T3) > $(CHECK_DIR)/settings_pimd_t3.log 2>&1; \
	$(call check_verdict,SETTINGS,$(CHECK_DIR)/settings_pimd_t3.log); t3=$$?; \
	test $$grade -eq 0 -a $$t3 -eq 0

# the check must fail on the grade's design file left at release 1.4's periods, and on the derivative's
# design file at the grade's
check_settings_fails:
	@mkdir -p $(CHECK_DIR)
	@sed -e 's/"period_ns": 0.6782/"period_ns": 0.8138/' -e 's/"target_ns": 0.6782/"target_ns": 0.8138/' \
	    design.json > $(CHECK_DIR)/design_old_period.json
	@sed -e 's/"period_ns": 0.8138/"period_ns": 0.6782/' -e 's/"target_ns": 0.8138/"target_ns": 0.6782/' \
	    design_t3.json > $(CHECK_DIR)/design_t3_grade_period.json
	@if $(PYTHON) scripts/check_settings.py $(SETTINGS_GRADE) --design $(CHECK_DIR)/design_old_period.json \
	    > $(CHECK_DIR)/settings_fails.log 2>&1; then \
	  echo "the settings check passed a grade's design file at 0.8138 ns"; exit 1; \
	else grep '^miss: ' $(CHECK_DIR)/settings_fails.log; echo "SETTINGS FAIL seen on the grade's design file at 0.8138 ns"; fi
	@if $(PYTHON) scripts/check_settings.py $(SETTINGS_T3) --design $(CHECK_DIR)/design_t3_grade_period.json \
	    > $(CHECK_DIR)/settings_t3_fails.log 2>&1; then \
	  echo "the settings check passed the derivative's design file at 0.6782 ns"; exit 1; \
	else grep '^miss: ' $(CHECK_DIR)/settings_t3_fails.log; echo "SETTINGS FAIL seen on the derivative's design file at 0.6782 ns"; fi

# threshold-voltage share of each stage and the cells that each stage's repair swapped or sized
.PHONY: vt_stages
vt_stages:
	@$(PYTHON) scripts/vt_stages.py --build $(PIMD_OUT) | tee $(PIMD_OUT)/vt_stages.rpt
