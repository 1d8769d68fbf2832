# a later change as an ECO on the routed database of the head release: the change as patches in ECO_DIR,
# and its own sign-off configuration, ECO_CONFIG, with a [frozen] section against that database. The head
# holds no change in eco/ itself: release 1.3's patches are merged into rtl/ and tests/tb/, and the stage
# waits for the next one, in either mode below.

ECO_DIR ?= eco
ECO_OUT ?= build/pimd_eco
ECO_SRC := $(ECO_OUT)/src
ECO_STAMPS := $(ECO_OUT)/stamps
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_NETLIST := $(ECO_OUT)/synth/pimd.v
ECO_START ?= $(BUILD)/final/pimd.odb
ECO_CONFIG ?= signoff/pimd_eco.toml

# The patches apply to the sources of the working tree, or with ECO_BASE to those of that revision, which
# must be the RTL that the database at ECO_START was built from.
ECO_BASE ?=
ECO_BASE_COMMIT := $(if $(ECO_BASE),$(shell git rev-parse --verify --quiet $(ECO_BASE)^{commit}))
ifneq ($(ECO_BASE),)
ifeq ($(ECO_BASE_COMMIT),)
$(error ECO_BASE $(ECO_BASE) is no revision of this repository)
endif
ECO_BASE_RTL := $(filter %.v,$(shell git ls-tree --name-only $(ECO_BASE_COMMIT) rtl/))
endif
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(if $(ECO_BASE),$(ECO_BASE_RTL),$(RTL)))
ECO_SOURCES := $(RTL) $(sort $(wildcard tests/tb/* tests/model/*)) design.json

# threads of the layout and synthesis steps; empty keeps the flow's own count
ECO_THREADS ?=

# With ECO_METAL_ONLY=1 the new cells of the patch take free spare cells of the same master, released gates
# left without loads stay in place and no cell is placed, sized or removed
ECO_METAL_ONLY ?= 1
ECO_METAL := $(filter 1,$(ECO_METAL_ONLY))
ECO_SPARE_INVERTER := INVx2_ASAP7_75t_R

# A written patch (NAME_patch.v in ECO_DIR, module pimd_NAME_patch) is written against the database's
# nets, with the database pin of each port in NAME_patch.tsv and the arrival of its inputs in
# NAME_patch.sdc, and mapped by synthesis onto the spare masters alone. Without one the cones of the
# changed registers are copied from the new netlist.
ECO_PATCH_LOGIC := $(wildcard $(ECO_DIR)/*_patch.v)
ifneq ($(word 2,$(ECO_PATCH_LOGIC)),)
$(error $(ECO_DIR) holds more than one written patch: $(ECO_PATCH_LOGIC))
endif
ECO_PATCH_MAP := $(ECO_PATCH_LOGIC:.v=.tsv)
ECO_PATCH_SDC := $(wildcard $(ECO_PATCH_LOGIC:.v=.sdc))
ECO_PATCH_TOP := $(addprefix pimd_,$(basename $(notdir $(ECO_PATCH_LOGIC))))
ECO_PATCH_NETLIST := $(if $(ECO_PATCH_LOGIC),$(ECO_OUT)/patch/mapped.v)
ECO_SPARE_MASTERS := $(filter-out SDFH%,$(shell sed -n 's/^set spare_cells *{\(.*\)}/\1/p' flow/settings.tcl))

$(ECO_OUT)/patch/spare.lib: scripts/spare_liberty.py flow/settings.tcl
	@mkdir -p $(ECO_OUT)/patch
	$(PYTHON) scripts/spare_liberty.py --masters $(ECO_SPARE_MASTERS) --output $@ $(filter %RVT_SS_nldm_211120.lib.gz %RVT_SS_nldm_220122.lib.gz,$(SLOW_LIBS))

.PHONY: eco_sources eco_synth eco_patch eco_layout eco_finish eco_signoff eco_clean

# the released sources, copied and patched; the copy's design file names the copy
$(ECO_SRC)/design.json: $(call content_stamp,$(ECO_STAMPS)/sources.sha,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk,$(ECO_BASE_COMMIT))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
ifeq ($(ECO_BASE),)
	cp -r rtl design.json $(ECO_SRC)/
	cp -r tests/tb tests/model $(ECO_SRC)/tests/
else
	git archive $(ECO_BASE_COMMIT) rtl tests/tb tests/model design.json | tar -x -C $(ECO_SRC)
endif
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; \
	    path, prefix = sys.argv[1:3]; design = json.load(open(path)); \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    design["model"] = prefix + design["model"]; \
	    json.dump(design, open(path, "w"), indent=2); open(path, "a").write("\n")' \
	    $@ $(ECO_SRC)/

eco_sources: $(ECO_SRC)/design.json

$(ECO_RTL): $(ECO_SRC)/design.json
	@:

# the database as released, and its netlist for the comparison
$(ECO_OUT)/start/pimd.odb: $(ECO_START) $(call content_stamp,$(ECO_STAMPS)/start.sha,flow/eco_start.tcl $(LAYOUT_COMMON),$(abspath $(ECO_START)))
	@mkdir -p $(ECO_OUT)/start
	PIMD_OUT=$(ECO_OUT) PIMD_THREADS=$(ECO_THREADS) PIMD_ECO_START=$(ECO_START) $(PNR) flow/eco_start.tcl > $(ECO_OUT)/start/start.log 2>&1 || \
	    { tail -20 $(ECO_OUT)/start/start.log; rm -f $@; exit 1; }

$(ECO_OUT)/start/pimd.v: $(ECO_OUT)/start/pimd.odb
	@:

# the patch: registers whose next state changed, the cones to copy and the gates left without loads
$(ECO_OUT)/patch/edits.tcl: $(ECO_OUT)/start/pimd.v $(ECO_NETLIST) $(ECO_PATCH_NETLIST) \
        $(call content_stamp,$(ECO_STAMPS)/patch.sha,scripts/eco_patch.py $(ECO_PATCH_MAP),$(if $(ECO_METAL),metal_only))
	@mkdir -p $(ECO_OUT)/patch
	$(PYTHON) scripts/eco_patch.py --start $(ECO_OUT)/start/pimd.v --new $(ECO_NETLIST) --liberty $(SLOW_LIBS) \
	    $(if $(ECO_METAL),--metal-only --inverter $(ECO_SPARE_INVERTER)) \
	    $(if $(ECO_PATCH_NETLIST),--patch-netlist $(ECO_PATCH_NETLIST) --patch-map $(ECO_PATCH_MAP)) \
	    --tcl $(ECO_OUT)/patch/edits.tcl.new --report $(ECO_OUT)/patch/patch.json > $(ECO_OUT)/patch/patch.log 2>&1 || \
	    { tail -20 $(ECO_OUT)/patch/patch.log; exit 1; }
	cat $(ECO_OUT)/patch/patch.log
	mv $(ECO_OUT)/patch/edits.tcl.new $@

eco_patch: $(ECO_OUT)/patch/edits.tcl

# the patch placed, stitched, repaired and routed on the released database, then fill and GDS; a metal-only
# change stops before routing, and the routing stage routes its nets alone, with every other wire held
ECO_EDIT_STAGE := $(if $(ECO_METAL),eco_edit,eco)

# the reach of a spare in um and the setup margin of its check in ps, where they differ from the settings
ECO_SPARE_REACH ?=
ECO_SETUP_MARGIN ?=

$(ECO_OUT)/$(ECO_EDIT_STAGE)/pimd.odb: $(ECO_OUT)/start/pimd.odb $(ECO_OUT)/patch/edits.tcl \
        $(call content_stamp,$(ECO_STAMPS)/layout.sha,flow/eco_patch.tcl flow/eco_paths.tcl $(LAYOUT_COMMON) $(PIMD_SDC) $(PIMD_SHIFT_SDC) $(wildcard $(ECO_CONFIG)),$(if $(ECO_METAL),metal_only) $(ECO_SPARE_REACH) $(ECO_SETUP_MARGIN))
	@mkdir -p $(ECO_OUT)/eco
	$(PYTHON) scripts/eco_except.py $(ECO_OUT)/patch/edits.tcl $(ECO_CONFIG)
	@echo "layout: eco patch"
	@start=$$(date +%s); \
	PIMD_OUT=$(ECO_OUT) PIMD_THREADS=$(ECO_THREADS) PIMD_NETLIST=$(ECO_NETLIST) PIMD_ECO_EDITS=$(ECO_OUT)/patch/edits.tcl \
	    PIMD_ECO_METAL_ONLY=$(ECO_METAL) PIMD_ECO_SPARE_REACH=$(ECO_SPARE_REACH) PIMD_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    $(PNR) flow/eco_patch.tcl > $(ECO_OUT)/eco/eco.log 2>&1; status=$$?; \
	echo "wall $$(( $$(date +%s) - start )) s" >> $(ECO_OUT)/eco/eco.log; \
	grep "^eco: " $(ECO_OUT)/eco/eco.log; \
	if [ $$status -ne 0 ]; then tail -n 20 $(ECO_OUT)/eco/eco.log; rm -f $@; exit $$status; fi

ifneq ($(ECO_METAL),)
$(ECO_OUT)/eco/pimd.odb: $(ECO_OUT)/eco_edit/pimd.odb \
        $(call content_stamp,$(ECO_STAMPS)/route.sha,flow/eco_route.tcl flow/eco_timing.tcl $(LAYOUT_COMMON) $(PIMD_SDC) $(PIMD_SHIFT_SDC))
	@echo "layout: eco route"
	@start=$$(date +%s); \
	PIMD_OUT=$(ECO_OUT) PIMD_THREADS=$(ECO_THREADS) PIMD_NETLIST=$(ECO_NETLIST) PIMD_ECO_DEF=$(ECO_OUT)/eco_edit/pimd.def \
	    PIMD_ECO_NETS=$(ECO_OUT)/eco/nets.tsv $(PNR) flow/eco_route.tcl > $(ECO_OUT)/eco/route.log 2>&1; status=$$?; \
	echo "wall $$(( $$(date +%s) - start )) s" >> $(ECO_OUT)/eco/route.log; \
	grep "^eco route: " $(ECO_OUT)/eco/route.log; \
	if [ $$status -ne 0 ]; then tail -n 20 $(ECO_OUT)/eco/route.log; rm -f $@; exit $$status; fi
	@echo "layout: eco timing"
	@PIMD_OUT=$(ECO_OUT) PIMD_THREADS=$(ECO_THREADS) PIMD_NETLIST=$(ECO_NETLIST) $(PNR) flow/eco_timing.tcl > $(ECO_OUT)/eco/timing.log 2>&1; status=$$?; \
	grep "^eco: " $(ECO_OUT)/eco/timing.log; \
	if [ $$status -ne 0 ]; then tail -n 20 $(ECO_OUT)/eco/timing.log; rm -f $@; exit $$status; fi
endif

eco_layout: $(ECO_OUT)/eco/pimd.odb

$(ECO_OUT)/final/pimd.gds: $(ECO_OUT)/eco/pimd.odb $(call content_stamp,$(ECO_STAMPS)/finish.sha,flow/finish.tcl $(LAYOUT_COMMON))
	@mkdir -p $(ECO_OUT)/final
	@echo "layout: eco finish"
	@PIMD_OUT=$(ECO_OUT) PIMD_THREADS=$(ECO_THREADS) PIMD_NETLIST=$(ECO_NETLIST) PIMD_ECO_METAL_ONLY=$(ECO_METAL) $(PNR) flow/finish.tcl \
	    > $(ECO_OUT)/final/finish.log 2>&1; status=$$?; \
	tail -n 1 $(ECO_OUT)/final/finish.log; \
	if [ $$status -ne 0 ]; then tail -n 20 $(ECO_OUT)/final/finish.log; rm -f $@; exit $$status; fi

eco_finish: $(ECO_OUT)/final/pimd.gds

# the sign-off of the ECO and the own checks on its database
eco_signoff: $(ECO_OUT)/final/pimd.gds
	signoff run $(ECO_CONFIG) -j 8 $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) own_checks CHECK_LAYOUT=$(ECO_OUT)/final/pimd.odb CHECK_STAGE=routed CHECK_DIR=build/checks_eco \
	    CHECK_NETLIST=$(ECO_NETLIST) CHECK_CHAIN_REPORT=$(ECO_OUT)/eco/chains.rpt; own=$$?; \
	$(MAKE) eco_clock_report; clocks=$$?; \
	test $$status -eq 0 -a $$own -eq 0 -a $$clocks -eq 0

# clock tree figures of the ECO database; runs every time, so a failed check is never taken as done
.PHONY: eco_clock_report
eco_clock_report: $(ECO_OUT)/eco/pimd.odb scripts/clock_report.tcl
	CLOCK_STAGE=eco PIMD_OUT=$(ECO_OUT) $(PNR) scripts/clock_report.tcl > $(ECO_OUT)/eco/clock_report.rpt 2>&1; \
	status=$$?; grep -e "^MISS" -e "^MISSING" -e "^ERROR" -e "^CLOCKS" $(ECO_OUT)/eco/clock_report.rpt; exit $$status

eco_clean:
	rm -rf $(ECO_OUT)

# spares taken, nets routed, routing checks and the slack of the patch registers of a metal-only change;
# runs every time, so a failed check is never taken as done
.PHONY: eco_report
eco_report: $(ECO_OUT)/final/pimd.gds scripts/eco_report.py
	$(PYTHON) scripts/eco_report.py --out $(ECO_OUT) --lef $(ECO_PICTURE_LEF) --output $(ECO_OUT)/report.rpt

# The made-up change of eco/trial/ on the routed database at ECO_START, to show that its spares are
# reachable and routable. It is never released.
TRIAL_OUT ?= build/pimd_trial

.PHONY: eco_trial
eco_trial:
	$(MAKE) eco_report ECO_DIR=eco/trial ECO_OUT=$(TRIAL_OUT) ECO_CONFIG=eco/trial/trial.toml ECO_METAL_ONLY=1

# hand-off views of the ECO database; the sub-make takes the built layout as it is
.PHONY: eco_handoff
eco_handoff: $(ECO_OUT)/final/pimd.gds
	$(MAKE) handoff PIMD_OUT=$(ECO_OUT) PIMD_NETLIST=$(ECO_NETLIST) HANDOFF_DIR=$(ECO_OUT)/handoff \
	    -o $(ECO_OUT)/final/pimd.gds -o $(ECO_OUT)/final/pimd.odb -o $(ECO_OUT)/eco/pimd.odb

# picture of the ECO database with the added cells marked
ECO_PICTURE_LEF := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

$(ECO_OUT)/final/pimd_eco.png: $(ECO_OUT)/final/pimd.gds scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --def $(ECO_OUT)/final/pimd.def --lef $(ECO_PICTURE_LEF) \
	    --changes $(ECO_OUT)/eco/changes.rpt --png $@

.PHONY: eco_picture
eco_picture: $(ECO_OUT)/final/pimd_eco.png

# the patched bench on the patched RTL, every run that the patched design file lists; make -j4 eco_sim
ECO_SIM_BENCH := $(ECO_SRC)/tests/model/pimd_model_pkg.sv $(ECO_SRC)/tests/tb/pimd_tb.sv
ECO_SIM_DESIGN := $(ECO_RTL) $(sort $(wildcard models/*.v)) $(sort $(wildcard tests/models/*.v))

.PHONY: eco_sim
eco_sim: $(ECO_SRC)/design.json
	$(MAKE) sim SIM_DIR=$(ECO_OUT)/tb SIM_THREADS=4 SIM_BENCH="$(ECO_SIM_BENCH)" SIM_DESIGN="$(ECO_SIM_DESIGN)" \
	    SIM_TESTS="$$($(PYTHON) -c 'import json, sys; \
	        print(" ".join(arg.split("=", 1)[1] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $<)"
