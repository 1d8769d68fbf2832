# the configuration: pimd_t3, the three-tap derivative (release 3.0), or pimd, the grade (release 2.0)
CONFIG ?= pimd_t3
include configs/$(CONFIG).mk

# taps per order, from the design file's define
TAPS := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_FILE)'))['defines']['PIMD_TAPS'])")
CORE_PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_FILE)'))['clocks'][0]['period_ns'])")

BUILD := build/$(CONFIG)
SYNTH_DIR := $(BUILD)/synth
EQUIV_DIR := $(BUILD)/equiv
STAMP_DIR := $(BUILD)/stamps

RTL := $(sort $(wildcard rtl/*.v))
SDC_SHIFT := constraints/pimd.shift.sdc

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

comma := ,

# Stages are keyed to content, not to file dates: the checkout is laid anew each session while build/
# survives. A stamp is rewritten only when the sha256 of its files or its words change. Every make call
# writes every stamp as it reads the rules, and the integration run starts several calls at once, so each
# call drafts into a file of its own.
content_stamp = $(shell mkdir -p $(dir $(1)) && { sha256sum $(2) 2>&1; echo '$(3)'; } > $(1).new.$$$$ && \
    { cmp -s $(1).new.$$$$ $(1) && rm -f $(1).new.$$$$ || mv -f $(1).new.$$$$ $(1); })$(1)

# A result is replaced only when its content changes, so later stages keep their dates.
replace_if_changed = cmp -s $(1) $(2) || cp $(1) $(2)

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/crossing_doc.mk
include scripts/release12.mk
include scripts/gate_activity.mk
include eco/eco.mk
include tools/eco.mk

.PHONY: all synth equiv equiv_place taps-counts clean handoff

all: synth equiv layout

synth: $(SYNTH_DIR)/done

equiv: $(EQUIV_DIR)/pass

taps-counts: $(SYNTH_DIR)/taps_counts.txt

clean:
	rm -rf $(BUILD)

# the integration run of .ci/run
.PHONY: ci
ci:
	scripts/ci.sh

# The whole sign-off: the head release through every stage to GDS, its sign-off, the own checks and the
# clock script on its routed design and the clock gates' activity. SIGNOFF_FLAGS=--record writes its
# figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: $(PIMD_OUT)/final/pimd.gds
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) own_checks CHECK_LAYOUT=$(BUILD)/final/pimd.odb CHECK_STAGE=routed; own=$$?; \
	$(MAKE) clock_report_route; clocks=$$?; \
	$(MAKE) gate_activity gate_reach; gates=$$?; \
	test $$status -eq 0 -a $$own -eq 0 -a $$clocks -eq 0 -a $$gates -eq 0
