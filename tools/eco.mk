# synthesis of the patched sources of the ECO, with the release's script and settings
ECO_SYNTH_INPUTS := tools/synth.tcl tools/tools.mk tools/eco.mk $(SDC_FUNC)

$(ECO_NETLIST): $(ECO_SRC)/design.json $(call content_stamp,$(ECO_STAMPS)/synth.sha,$(ECO_SYNTH_INPUTS),TAPS=$(TAPS) $(TOOL_VERSIONS))
	rm -rf $(ECO_OUT)/synth/run
	mkdir -p $(ECO_OUT)/synth/run
	SYNTH_THREADS=$(ECO_THREADS) $(GATESYN) tools/synth.tcl $(ECO_OUT)/synth/run $(TAPS) $(SDC_FUNC) pimd $(ECO_RTL) \
	    > $(ECO_OUT)/synth/run/synth.log 2>&1 || { tail -20 $(ECO_OUT)/synth/run/synth.log; exit 1; }
	grep -h -e "^cells [0-9]*, flops" $(ECO_OUT)/synth/run/synth.log
	cp $(ECO_OUT)/synth/run/counts.txt $(ECO_OUT)/synth/
	$(call replace_if_changed,$(ECO_OUT)/synth/run/pimd.v,$@)

eco_synth: $(ECO_NETLIST)

# the written patch of a metal-only change, mapped onto the spare masters alone, with the arrival of its
# inputs from its constraints
$(ECO_PATCH_NETLIST): $(ECO_PATCH_LOGIC) $(ECO_PATCH_SDC) $(ECO_OUT)/patch/spare.lib tools/eco.mk
	@mkdir -p $(ECO_OUT)/patch
	$(GATESYN) --top $(ECO_PATCH_TOP) --lib $(ECO_OUT)/patch/spare.lib --threads 1 \
	    $(if $(ECO_PATCH_SDC),--sdc $(ECO_PATCH_SDC)) -o $@.new $(ECO_PATCH_LOGIC) \
	    > $(ECO_OUT)/patch/patch_synth.log 2>&1 || { tail -20 $(ECO_OUT)/patch/patch_synth.log; exit 1; }
	grep -h "cells, " $(ECO_OUT)/patch/patch_synth.log
	mv $@.new $@
