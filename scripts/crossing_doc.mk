CROSSING_TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CROSSING_DIR ?= $(PIMD_OUT)/crossings
CROSSING_ODB ?= $(PIMD_OUT)/final/pimd.odb
CROSSING_SDC_FUNC ?= $(SDC_FUNC)
CROSSING_SDC_SHIFT ?= $(SDC_SHIFT)
CROSSING_DOC ?= doc/crossings.rst
CROSSING_THREADS ?= 4
CROSSING_TIMEOUT ?= 1800
CROSSING_SESSIONS := func_slow func_fast shift_slow shift_fast
CROSSING_SDCS := --sdc func=$(CROSSING_SDC_FUNC) --sdc shift=$(CROSSING_SDC_SHIFT)
RUN ?=

.PHONY: crossing_doc crossing_sessions $(CROSSING_SESSIONS:%=crossing_session_%)

# reasons first, since they fail in a second; then one session per mode and corner, two at a time
crossing_doc:
	@mkdir -p $(CROSSING_DIR)
	@$(PYTHON) scripts/crossing_doc.py reasons $(CROSSING_SDCS) > $(CROSSING_DIR)/reasons.log && \
	tail -n 1 $(CROSSING_DIR)/reasons.log || { cat $(CROSSING_DIR)/reasons.log; exit 1; }
	@rm -f $(CROSSING_SESSIONS:%=$(CROSSING_DIR)/%.tsv)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j2 -f $(CROSSING_TOP_MAKEFILE) crossing_sessions; status=$$?; \
	echo "sessions: $$(( $$(date +%s) - start )) s"; exit $$status
	@commit=$$(git rev-parse --short HEAD) || exit 1; \
	dirty=$$(test -z "$$(git status --porcelain)" || echo --dirty); \
	$(PYTHON) scripts/crossing_doc.py write $(CROSSING_SDCS) --tables $(CROSSING_DIR) \
	    --run "$(RUN)" --commit $$commit $$dirty --output $(CROSSING_DOC)

crossing_sessions: $(CROSSING_SESSIONS:%=crossing_session_%)

$(CROSSING_SESSIONS:%=crossing_session_%): crossing_session_%:
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	CROSSING_MODE=$$mode CROSSING_CORNER=$$corner CROSSING_ODB=$(CROSSING_ODB) \
	CROSSING_SDC=$(if $(filter func_%,$*),$(CROSSING_SDC_FUNC),$(CROSSING_SDC_SHIFT)) \
	CROSSING_TABLE=$(CROSSING_DIR)/$*.tsv CROSSING_THREADS=$(CROSSING_THREADS) \
	timeout $(CROSSING_TIMEOUT) $(PNR_TOOL) -no_splash -threads $(CROSSING_THREADS) -exit \
	    scripts/crossing_doc.tcl > $(CROSSING_DIR)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || [ ! -s $(CROSSING_DIR)/$*.tsv ]; then \
	  grep -e '^error: ' -e '^Error' $(CROSSING_DIR)/$*.log; \
	  echo "session $* failed (exit $$status), log $(CROSSING_DIR)/$*.log"; exit 1; \
	fi; \
	echo "session $* done"
