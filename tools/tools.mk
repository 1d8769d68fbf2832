GATESYN := gatesyn
EQCHECK := eqcheck
LAYPNR := laypnr
POPPY := poppy

# neutral names for the layout scripts and checks outside this folder
PNR_TOOL := $(LAYPNR)
PNR := $(LAYPNR) -exit

TOOL_VERSIONS := $(shell $(GATESYN) --version; $(EQCHECK) --version)

# slow-corner Liberty of every Vt, macros last
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT, \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(ASAP7_LIB_DIR)/fakeram_256x64.lib \
    $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# synthesis
SYNTH_INPUTS := $(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk

$(SYNTH_DIR)/done: $(call content_stamp,$(STAMP_DIR)/synth.sha,$(SYNTH_INPUTS),TAPS=$(TAPS) $(TOOL_VERSIONS))
	rm -rf $(SYNTH_DIR)/run
	mkdir -p $(SYNTH_DIR)/run
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR)/run $(TAPS) $(SDC_FUNC) pimd $(RTL) \
	    > $(SYNTH_DIR)/run/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/run/synth.log; exit 1; }
	$(call replace_if_changed,$(SYNTH_DIR)/run/pimd.v,$(SYNTH_DIR)/pimd.v)
	cp $(SYNTH_DIR)/run/counts.txt $(SYNTH_DIR)/run/cell_usage.rpt $(SYNTH_DIR)/
	grep -h -e "^Note: \[FLOW-040\]" -e "^cells [0-9]*, flops" $(SYNTH_DIR)/run/synth.log
	touch $@

$(SYNTH_DIR)/pimd.v: $(SYNTH_DIR)/done
	@:

# cell counts at every size, one run at a time
$(SYNTH_DIR)/taps_counts.txt: $(call content_stamp,$(STAMP_DIR)/taps.sha,$(SYNTH_INPUTS),$(TOOL_VERSIONS)) | $(SYNTH_DIR)/done
	for taps in 1 2 3; do \
	    rm -rf $(SYNTH_DIR)/taps$$taps && mkdir -p $(SYNTH_DIR)/taps$$taps && \
	    $(GATESYN) tools/synth.tcl $(SYNTH_DIR)/taps$$taps $$taps $(SDC_FUNC) pimd $(RTL) \
	        > $(SYNTH_DIR)/taps$$taps/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/taps$$taps/synth.log; exit 1; }; \
	done
	{ printf "taps\tcells\tflops\tslvt_share_pct\n"; \
	  for taps in 1 2 3; do \
	    awk -v taps=$$taps '{ v[$$1] = $$2 } END { printf "%s\t%s\t%s\t%s\n", taps, v["cells"], v["flops"], v["slvt_share_pct"] }' \
	        $(SYNTH_DIR)/taps$$taps/counts.txt; \
	  done; } > $@.tmp
	mv $@.tmp $@
	cat $@

# equivalence of the netlist with the RTL. eqcheck refuses a path through a link and inputs in its own
# folder, so it runs in the real folder with the inputs one level below.
EQUIV_INPUTS := $(RTL) tools/eqcheck.job.in tools/tools.mk

$(EQUIV_DIR)/pass: $(SYNTH_DIR)/pimd.v $(call content_stamp,$(STAMP_DIR)/eqcheck.sha,$(EQUIV_INPUTS),TAPS=$(TAPS) $(TOOL_VERSIONS))
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top pimd $(addprefix --lib ,$(SLOW_LIBS)) -G TAPS=$(TAPS) \
	    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(SYNTH_DIR)/pimd.v $(EQUIV_DIR)/in/pimd.v
	cp -r $(SYNTH_DIR)/run/stages $(EQUIV_DIR)/in/stages
	sed "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(SLOW_LIBS)))|" tools/eqcheck.job.in > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; \
	    echo "eqcheck exit $$status"; test $$status -eq 0; }
	touch $@

# equivalence of the placed netlist with the RTL, scan in functional mode. The RTL ties scan_out low while
# the netlist drives it from the chains, so the port is taken off the reference and off a copy of the
# netlist. scan_in stays an unread input on both sides.
EQUIV_PLACE_DIR := $(BUILD)/equiv_place
PLACE_DIR := $(BUILD)/place
EQUIV_PLACE_INPUTS := $(RTL) $(PLACE_DIR)/pimd.v tools/eqcheck_place.job.in tools/tools.mk

$(EQUIV_PLACE_DIR)/pass: $(PLACE_DIR)/pimd.odb $(call content_stamp,$(STAMP_DIR)/equiv_place.sha,$(EQUIV_PLACE_INPUTS),TAPS=$(TAPS) $(TOOL_VERSIONS)) | $(SYNTH_DIR)/done
	rm -rf $(EQUIV_PLACE_DIR)
	mkdir -p $(EQUIV_PLACE_DIR)/in
	$(GATESYN) ref --top pimd $(addprefix --lib ,$(SLOW_LIBS)) -G TAPS=$(TAPS) --remove-port scan_out \
	    -o $(EQUIV_PLACE_DIR)/in/ref.v --findings $(EQUIV_PLACE_DIR)/in/ref.findings $(RTL) \
	    > $(EQUIV_PLACE_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_PLACE_DIR)/ref.log; exit 1; }
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \(\[[0-9]*:0\]\) scan_out;$$/ wire \1 scan_out;/' \
	    $(PLACE_DIR)/pimd.v > $(EQUIV_PLACE_DIR)/in/pimd.v
	grep -q '^ wire \[[0-9]*:0\] scan_out;$$' $(EQUIV_PLACE_DIR)/in/pimd.v || \
	    { echo "scan_out is not an output port of $(PLACE_DIR)/pimd.v"; exit 1; }
	cp -r $(SYNTH_DIR)/run/stages $(EQUIV_PLACE_DIR)/in/stages
	sed "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(SLOW_LIBS)))|" tools/eqcheck_place.job.in > $(EQUIV_PLACE_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_PLACE_DIR))" && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; \
	    echo "eqcheck exit $$status"; test $$status -eq 0; }
	touch $@

equiv_place: $(EQUIV_PLACE_DIR)/pass

# equivalence of the head's RTL at TAPS 2 with release 2.0's RTL. Release 2.0's sources are taken from
# git into the check's folder and written as the reference; the head's are written as generic gates.
# RELEASE20_HEAD_RTL names other sources in place of the head's, as for a planted fault.
RELEASE20_COMMIT := 4b02fa0

# Repairs since release 2.0 that change its function: the reference takes each commit's own RTL diff,
# so the proof shows that nothing else differs. 73ab8dc: a capture is valid only if the FIFO read, with
# no start or slip, from the command to the capture's end, which the bench's parts update_window,
# capture_window and first_word require.
RELEASE20_REPAIRS := 73ab8dc
EQUIV_RELEASE20_DIR := build/equiv_release20
RELEASE20_HEAD_RTL ?= $(RTL)
EQUIV_RELEASE20_INPUTS := $(RELEASE20_HEAD_RTL) tools/rtl_gates.tcl tools/eqcheck_release20.job.in tools/tools.mk

$(EQUIV_RELEASE20_DIR)/pass: $(call content_stamp,build/stamps/equiv_release20.sha,$(EQUIV_RELEASE20_INPUTS),$(RELEASE20_COMMIT) $(RELEASE20_REPAIRS) $(TOOL_VERSIONS))
	rm -rf $(EQUIV_RELEASE20_DIR)
	mkdir -p $(EQUIV_RELEASE20_DIR)/release20 $(EQUIV_RELEASE20_DIR)/in
	git archive -o $(EQUIV_RELEASE20_DIR)/release20.tar $(RELEASE20_COMMIT) rtl
	tar -xf $(EQUIV_RELEASE20_DIR)/release20.tar -C $(EQUIV_RELEASE20_DIR)/release20
	for commit in $(RELEASE20_REPAIRS); do \
	    git diff $$commit^ $$commit -- rtl > $(EQUIV_RELEASE20_DIR)/repair_$$commit.patch && \
	    patch -d $(EQUIV_RELEASE20_DIR)/release20 -p1 --no-backup-if-mismatch < $(EQUIV_RELEASE20_DIR)/repair_$$commit.patch \
	        > $(EQUIV_RELEASE20_DIR)/repair_$$commit.log || { cat $(EQUIV_RELEASE20_DIR)/repair_$$commit.log; exit 1; }; \
	done
	$(GATESYN) ref --top pimd $(addprefix --lib ,$(SLOW_LIBS)) -G TAPS=2 \
	    -o $(EQUIV_RELEASE20_DIR)/in/release20.v --findings $(EQUIV_RELEASE20_DIR)/in/release20.findings \
	    $(EQUIV_RELEASE20_DIR)/release20/rtl/*.v \
	    > $(EQUIV_RELEASE20_DIR)/release20.log 2>&1 || { tail -20 $(EQUIV_RELEASE20_DIR)/release20.log; exit 1; }
	$(GATESYN) tools/rtl_gates.tcl $(EQUIV_RELEASE20_DIR)/in/head.gates.v 2 $(RELEASE20_HEAD_RTL) \
	    > $(EQUIV_RELEASE20_DIR)/head.log 2>&1 || { tail -20 $(EQUIV_RELEASE20_DIR)/head.log; exit 1; }
	sed "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(SLOW_LIBS)))|" tools/eqcheck_release20.job.in \
	    > $(EQUIV_RELEASE20_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_RELEASE20_DIR))" && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; \
	    echo "eqcheck exit $$status"; test $$status -eq 0; }
	touch $@

.PHONY: equiv_release20
equiv_release20: $(EQUIV_RELEASE20_DIR)/pass

# the synthesis, layout, simulation and equivalence tools come with the machine, not from a package
.PHONY: tools_present
tools_present:
	@for tool in $(GATESYN) $(EQCHECK) $(LAYPNR) $(POPPY); do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
