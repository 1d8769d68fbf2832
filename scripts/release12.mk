PYTHON ?= python3
HANDOFF_DIR ?= $(BUILD)/handoff
RELEASE11_DEF ?=
# PIN_TABLE comes from the configuration (configs/*.mk)
PIN_REFERENCE := signoff/pins_release11.tsv
POWER_SIGNOFF_DIR ?= build/signoff/$(CONFIG)
POWER_DIR ?= $(BUILD)/power

.PHONY: pin_table pin_move check_pins power_breakdown

# the tables are committed, so they are written only on request: release 1.1's from its routed DEF, and
# the head's from release 1.1's for the configuration's outline (flow/settings.tcl and its overlay)
pin_table:
	@test -n "$(RELEASE11_DEF)" || { echo "pin_table: give the DEF of release 1.1 as RELEASE11_DEF=..."; exit 1; }
	$(PYTHON) scripts/pin_table.py $(RELEASE11_DEF) -o $(PIN_REFERENCE) \
	    --source "the routed DEF of release 1.1 (commit c8ca0b5, run s10)"

pin_move:
	$(PYTHON) scripts/pin_move.py $(PIN_REFERENCE) -o $(PIN_TABLE) --settings flow/settings.tcl $(PIMD_SETTINGS)

check_pins:
	$(PYTHON) scripts/check_pins.py $(HANDOFF_DIR)/$(HANDOFF_CELL).lef $(PIN_TABLE) --reference $(PIN_REFERENCE) \
	    --macro $(HANDOFF_CELL)

power_breakdown:
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/breakdown.rst $(POWER_DIR)/breakdown.tsv
	$(PYTHON) scripts/power_breakdown.py --instances $(POWER_SIGNOFF_DIR)/power/instances.tsv \
	    --activity $(POWER_SIGNOFF_DIR)/activity/activity.tcl --netlist $(POWER_SIGNOFF_DIR)/layout/final.v \
	    --report $(POWER_SIGNOFF_DIR)/report.json --out $(POWER_DIR)/breakdown.rst --tsv $(POWER_DIR)/breakdown.tsv

# picture of the routed block with the clock gates (red) and the spare cells (blue) marked
PICTURE_LEF := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

$(PIMD_OUT)/final/pimd_gates.png: $(PIMD_OUT)/final/pimd.gds scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --def $(PIMD_OUT)/final/pimd.def --lef $(PICTURE_LEF) \
	    --mark master '^ICG' d21414 --mark name '^spare_' 1450d2 --png $@

.PHONY: gates_picture
gates_picture: $(PIMD_OUT)/final/pimd_gates.png

# picture of the routed block with each unit in its colour: injector red, capture orange, FIFO brown,
# training engine green, solver purple, register block blue, the rest grey
UNIT_MARKS := --unit injector '^u_injector/' d62728 --unit capture '^u_capture/' ff7f0e \
    --unit fifo '^u_orx_fifo/' 8c564b --unit training '^u_train/' 2ca02c --unit solver '^u_solver/' 9467bd \
    --unit registers '^u_regs/' 1f77b4

$(PIMD_OUT)/final/pimd_units.png: $(PIMD_OUT)/final/pimd.gds scripts/unit_picture.py scripts/eco_picture.py
	$(PYTHON) scripts/unit_picture.py --def $(PIMD_OUT)/final/pimd.def --lef $(PICTURE_LEF) $(UNIT_MARKS) \
	    --png $@ --table $(PIMD_OUT)/final/pimd_units.tsv

.PHONY: units_picture
units_picture: $(PIMD_OUT)/final/pimd_units.png

# the configuration's power beside a reference layout's, by class, unit, clock domain and hold-buffer cause
POWER_REFERENCE ?= runs/r15-t3/release14_power.tsv
POWER_REFERENCE_NAME ?= release 1.4
power_compare: $(POWER_DIR)/breakdown.tsv
	$(PYTHON) scripts/power_compare.py --reference $(POWER_REFERENCE) --reference-name "$(POWER_REFERENCE_NAME)" \
	    --head $(POWER_DIR)/breakdown.tsv --head-name "$(CONFIG)" --out $(POWER_DIR)/compare.rst

.PHONY: power_compare
