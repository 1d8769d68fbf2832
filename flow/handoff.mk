# views of the routed block for the chip, and their read-back

HANDOFF_DIR ?= $(PIMD_OUT)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
# threads of each session; empty keeps the script's own count
HANDOFF_THREADS ?=
export HANDOFF_DIR HANDOFF_CELL HANDOFF_THREADS

# Every view is named after the configuration's hand-off cell, in its file name and inside. The
# database, DEF and GDS of final/ keep the RTL top, pimd.
ifeq ($(HANDOFF_CELL),)
$(error configs/$(CONFIG).mk sets no HANDOFF_CELL)
endif
HANDOFF_VIEW := $(HANDOFF_DIR)/$(HANDOFF_CELL)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_LAYOUT := $(addprefix $(HANDOFF_VIEW).,gds lef v pg.v spef)
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEW).$(mode).sdc \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW).$(mode).$(corner).lib))
HANDOFF_SCRIPTS := flow/handoff.tcl $(LAYOUT_COMMON)
HANDOFF_VERDICTS := $(words lef gds $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),flat model)))

# $(call handoff_session,NAME,COMMAND) runs one tool session into logs/NAME.log and ends with its status
handoff_session = ( log=$(HANDOFF_LOGS)/$(strip $(1)).log; start=$$(date +%s); $(2) > $$log 2>&1; status=$$?; \
    printf "wall %s s\nexit %s\n" $$(( $$(date +%s) - start )) $$status >> $$log; \
    echo "handoff: $(strip $(1)) $$(( $$(date +%s) - start )) s, exit $$status"; \
    if [ $$status -ne 0 ]; then tail -n 6 $$log; fi; exit $$status )

# $(call handoff_pair,NAME,COMMAND,NAME,COMMAND) runs two sessions side by side
handoff_pair = $(call handoff_session,$(1),$(2)) & first=$$!; $(call handoff_session,$(3),$(4)) & second=$$!; \
    wait $$first; first=$$?; wait $$second; test $$first -eq 0 -a $$? -eq 0

handoff_write = HANDOFF_STEP=$(1) $(2) $(PNR) flow/handoff.tcl
handoff_read = HANDOFF_CHECK=$(1) $(2) $(PNR) scripts/check_handoff.tcl

# The finish stage writes its database beside the GDS, which is the stage's target.
$(HANDOFF_LAYOUT) &: $(PIMD_OUT)/final/pimd.gds $(wildcard $(PIMD_OUT)/final/pimd.odb) \
    $(call content_stamp,$(HANDOFF_DIR)/stamps/layout.sha,$(HANDOFF_SCRIPTS) flow/handoff_gds.py)
	@mkdir -p $(HANDOFF_LOGS)
	@$(call handoff_session,views,$(call handoff_write,views))
# a copy of the merged GDS, its top cell renamed where the hand-off cell differs
ifeq ($(HANDOFF_CELL),pimd)
	cp $(PIMD_OUT)/final/pimd.gds $(HANDOFF_VIEW).gds
else
	$(PYTHON) flow/handoff_gds.py $(PIMD_OUT)/final/pimd.gds $(HANDOFF_VIEW).gds --top pimd --cell $(HANDOFF_CELL)
endif

# constraints of each mode, then a model of each mode at each corner, two sessions at a time
$(HANDOFF_TIMING) &: $(HANDOFF_VIEW).spef \
    $(call content_stamp,$(HANDOFF_DIR)/stamps/timing.sha,$(HANDOFF_SCRIPTS) $(PIMD_SDC) $(PIMD_SHIFT_SDC))
	@mkdir -p $(HANDOFF_LOGS)
	@$(call handoff_pair,constraints.func,$(call handoff_write,constraints,HANDOFF_MODE=func), \
	    constraints.shift,$(call handoff_write,constraints,HANDOFF_MODE=shift))
	@for mode in $(HANDOFF_MODES); do \
	    $(call handoff_pair,model.$$mode.slow,$(call handoff_write,model,HANDOFF_MODE=$$mode HANDOFF_CORNER=slow), \
	        model.$$mode.fast,$(call handoff_write,model,HANDOFF_MODE=$$mode HANDOFF_CORNER=fast)) || exit 1; \
	done

handoff_views: $(HANDOFF_LAYOUT) $(HANDOFF_TIMING)

# read-back of every view; runs every time, so a failed check is never taken as done
handoff_check: handoff_views
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $(HANDOFF_LOGS)/check.*.log
	@$(call handoff_pair,check.lef,$(call handoff_read,lef,HANDOFF_DEF=$(PIMD_OUT)/final/pimd.def), \
	    check.gds,$(PYTHON) scripts/check_handoff.py --gds $(HANDOFF_VIEW).gds --netlist $(HANDOFF_VIEW).v \
	        --supply-netlist $(HANDOFF_VIEW).pg.v --kit-lef $(FLOW_HOME)/platforms/asap7/lef --cell $(HANDOFF_CELL)); \
	for mode in $(HANDOFF_MODES); do \
	    for step in flat model; do \
	        $(call handoff_pair,check.$$step.$$mode.slow,$(call handoff_read,$$step,HANDOFF_MODE=$$mode HANDOFF_CORNER=slow), \
	            check.$$step.$$mode.fast,$(call handoff_read,$$step,HANDOFF_MODE=$$mode HANDOFF_CORNER=fast)); \
	    done; \
	done; \
	pass=0; fail=0; \
	for log in $(HANDOFF_LOGS)/check.*.log; do \
	    name=$$(basename $$log .log); \
	    grep -h -e '^FIGURE ' -e '^miss: ' -e '^error: ' -e '^note: ' -e '^table: ' $$log | sed "s/^/$$name: /"; \
	    if grep -q -E '^HANDOFF_[A-Z]+ PASS$$' $$log && [ "$$(tail -n 1 $$log)" = "exit 0" ]; then \
	        echo "$$name: PASS"; pass=$$((pass + 1)); else echo "$$name: FAIL"; fail=$$((fail + 1)); fi; \
	done; \
	echo "handoff checks: $$pass passed, $$fail failed"; test $$fail -eq 0 -a $$pass -eq $(HANDOFF_VERDICTS)

.PHONY: handoff handoff_views handoff_check
handoff: handoff_check
