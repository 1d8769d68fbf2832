# layout stages, each from the previous stage's checkpoint

PNR ?= openroad -exit
BUILD ?= build/pimd
STAMP_DIR ?= $(BUILD)/stamps
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -exit
PYTHON ?= python3

PIMD_OUT ?= $(BUILD)
PIMD_NETLIST ?= $(BUILD)/synth/pimd.v
PIMD_SDC ?= $(SDC_FUNC)
# the configuration's own settings, read after flow/settings.tcl, and its pin table; a trial may add
# files of its own to the list
PIMD_SETTINGS ?=
PIMD_PINS ?= $(PIN_TABLE)
export PIMD_OUT PIMD_NETLIST PIMD_SDC PIMD_SETTINGS PIMD_PINS

# each output folder keeps the stamps of its own layout, so that a trial in a folder of its own leaves
# the configuration's build as it is
LAYOUT_STAMP_DIR := $(PIMD_OUT)/stamps

LAYOUT_STAGES := floorplan pdn scan_swap scan_stitch place
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl flow/corners.tcl $(PIMD_SETTINGS)

# One stage from its script, settings and inputs. Committed inputs count by content through a stamp,
# because the checkout is laid anew each session; the previous checkpoint counts by date.
define layout_stage
$(PIMD_OUT)/$(1)/pimd.odb: $(call content_stamp,$(LAYOUT_STAMP_DIR)/layout_$(1).sha,flow/$(1).tcl $(LAYOUT_COMMON) $(3)) $(2)
	@mkdir -p $(PIMD_OUT)/$(1)
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	$(PNR) flow/$(1).tcl > $(PIMD_OUT)/$(1)/$(1).log 2>&1; status=$$$$?; \
	echo "wall $$$$(( $$$$(date +%s) - start )) s" >> $(PIMD_OUT)/$(1)/$(1).log; \
	tail -n 1 $(PIMD_OUT)/$(1)/$(1).log; \
	if [ $$$$status -ne 0 ]; then tail -n 20 $(PIMD_OUT)/$(1)/$(1).log; rm -f $$@; exit $$$$status; fi
endef

$(eval $(call layout_stage,floorplan,$(PIMD_NETLIST),$(PIMD_PINS)))
$(eval $(call layout_stage,pdn,$(PIMD_OUT)/floorplan/pimd.odb))
$(eval $(call layout_stage,scan_swap,$(PIMD_OUT)/pdn/pimd.odb))
$(eval $(call layout_stage,scan_stitch,$(PIMD_OUT)/scan_swap/pimd.odb,flow/injector_region.tcl))
$(eval $(call layout_stage,place,$(PIMD_OUT)/scan_stitch/pimd.odb,$(PIMD_SDC)))

$(PIMD_OUT)/place/pimd.png: $(PIMD_OUT)/place/pimd.odb $(call content_stamp,$(LAYOUT_STAMP_DIR)/picture.sha,flow/picture.tcl flow/view.tcl)
	PIMD_DEF=$(PIMD_OUT)/place/pimd.def PIMD_PNG=$@ $(PICTURE) flow/picture.tcl > $(PIMD_OUT)/place/picture.log 2>&1

# the injector's registers by stage over the placed cells: input and basis blue, taps and banks green,
# coefficient products orange, resolved products red, sums magenta, output cyan, register block brown
$(PIMD_OUT)/place/injector.png: $(PIMD_OUT)/place/pimd.odb scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --def $(PIMD_OUT)/place/pimd.def --lef $(PICTURE_LEF) \
	    --mark name '^u_injector/(sample_1\[|u_basis/|sample_delay)' 1f5fd0 \
	    --mark name '^u_injector/(g_history|active|shadow)' 18a018 \
	    --mark name '^u_injector/product_cs_8' f08c00 \
	    --mark name '^u_injector/product_9' d01010 \
	    --mark name '^u_injector/corr_(re|im)_10' ff00ff \
	    --mark name '^u_injector/(sample_(8|9|10|11)|head|skid|limit_11)' 00b8c8 \
	    --mark name '^u_regs/' 806040 --png $@

# runs every time, so a failed check is never taken as done
check_floorplan: $(PIMD_OUT)/place/pimd.odb
	$(PYTHON) scripts/check_floorplan.py $(PIMD_OUT)/place/pimd.def --settings flow/settings.tcl $(PIMD_SETTINGS) > $(PIMD_OUT)/place/check_floorplan.rpt; \
	status=$$?; tail -n 1 $(PIMD_OUT)/place/check_floorplan.rpt; exit $$status

.PHONY: layout $(LAYOUT_STAGES) layout_picture injector_picture check_floorplan layout_clean
$(foreach stage,$(LAYOUT_STAGES),$(eval $(stage): $(PIMD_OUT)/$(stage)/pimd.odb))
layout_picture: $(PIMD_OUT)/place/pimd.png
injector_picture: $(PIMD_OUT)/place/injector.png
layout: place layout_picture check_floorplan

layout_clean:
	rm -rf $(addprefix $(PIMD_OUT)/,$(LAYOUT_STAGES))

# clock tree, routing, fill and GDS
PIMD_SHIFT_SDC ?= constraints/pimd.shift.sdc
export PIMD_SHIFT_SDC

$(eval $(call layout_stage,cts,$(PIMD_OUT)/place/pimd.odb,$(PIMD_SDC) $(PIMD_SHIFT_SDC)))
$(eval $(call layout_stage,route,$(PIMD_OUT)/cts/pimd.odb,$(PIMD_SDC) $(PIMD_SHIFT_SDC)))

# sizing and buffering on the routed database, from extracted wires; PIMD_ECO_TARGETS may name a file
# of pins from the sign-off's electrical report
PIMD_ECO_TARGETS ?=
export PIMD_ECO_TARGETS
$(eval $(call layout_stage,eco,$(PIMD_OUT)/route/pimd.odb,$(PIMD_SDC) $(PIMD_SHIFT_SDC) $(PIMD_ECO_TARGETS)))

# the last stage writes final/, the folder that the sign-off configuration names
$(PIMD_OUT)/final/pimd.gds: $(call content_stamp,$(LAYOUT_STAMP_DIR)/layout_finish.sha,flow/finish.tcl $(LAYOUT_COMMON)) $(PIMD_OUT)/eco/pimd.odb
	@mkdir -p $(PIMD_OUT)/final
	@echo "layout: finish"
	@start=$$(date +%s); \
	$(PNR) flow/finish.tcl > $(PIMD_OUT)/final/finish.log 2>&1; status=$$?; \
	echo "wall $$(( $$(date +%s) - start )) s" >> $(PIMD_OUT)/final/finish.log; \
	tail -n 1 $(PIMD_OUT)/final/finish.log; \
	if [ $$status -ne 0 ]; then tail -n 20 $(PIMD_OUT)/final/finish.log; rm -f $@; exit $$status; fi

# clock tree figures at both corners; runs every time, so a failed check is never taken as done
clock_report_cts clock_report_route: clock_report_%: $(PIMD_OUT)/%/pimd.odb scripts/clock_report.tcl
	CLOCK_STAGE=$* $(PNR) scripts/clock_report.tcl > $(PIMD_OUT)/$*/clock_report.rpt 2>&1; \
	status=$$?; grep -e "^MISS" -e "^MISSING" -e "^ERROR" -e "^CLOCKS" $(PIMD_OUT)/$*/clock_report.rpt; exit $$status

.PHONY: cts route eco finish clock_report clock_report_cts clock_report_route layout_final layout_final_clean
cts: $(PIMD_OUT)/cts/pimd.odb
route: $(PIMD_OUT)/route/pimd.odb
eco: $(PIMD_OUT)/eco/pimd.odb
finish: $(PIMD_OUT)/final/pimd.gds
clock_report: clock_report_route
layout_final: finish clock_report_route

layout_clean: layout_final_clean
layout_final_clean:
	rm -rf $(addprefix $(PIMD_OUT)/,cts route eco final)

# picture of the routed block for the README
$(PIMD_OUT)/final/pimd.png: $(PIMD_OUT)/final/pimd.gds $(call content_stamp,$(LAYOUT_STAMP_DIR)/picture.sha,flow/picture.tcl flow/view.tcl)
	PIMD_DEF=$(PIMD_OUT)/final/pimd.def PIMD_PNG=$@ $(PICTURE) flow/picture.tcl > $(PIMD_OUT)/final/picture.log 2>&1

.PHONY: final_picture
final_picture: $(PIMD_OUT)/final/pimd.png

# cell density and routing demand of a layout before fill, as pictures and tables
MAPS_DEF ?= $(PIMD_OUT)/eco/pimd.def
MAPS_OUT ?= $(PIMD_OUT)/maps
.PHONY: maps
maps:
	@mkdir -p $(MAPS_OUT)
	PIMD_DEF=$(MAPS_DEF) PIMD_MAPS=$(MAPS_OUT)/pimd $(PICTURE) flow/maps.tcl > $(MAPS_OUT)/maps.log 2>&1 || \
	    { tail -20 $(MAPS_OUT)/maps.log; exit 1; }
	for map in density congestion; do convert $(MAPS_OUT)/pimd_$$map.png -colors 64 $(MAPS_OUT)/pimd_$${map}_64.png || exit 1; done
	$(PYTHON) scripts/map_regions.py $(MAPS_OUT)/pimd_density.csv $(MAPS_OUT)/pimd_congestion.csv $(PIMD_OUT)/floorplan/floorplan.rpt | tee $(MAPS_OUT)/regions.txt
