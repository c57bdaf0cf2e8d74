# ==============================================================================
# tools.mk
# Tool names, command lines and the synthesis rule
# ==============================================================================

export GATESYN_EXE  ?= $(shell command -v gatesyn)
export OPENROAD_EXE ?= $(shell command -v laypnr)

OPENROAD_CMD = $(OPENROAD_EXE) -no_init -no_splash -threads $(THREADS) -exit

# ------------------------------------------------------------------ synthesis
$(RESULTS_DIR)/1_synth.v: $(call sums,$(RTL_FILES) $(RTL_LIST) $(SDC_FILE) $(CURDIR)/tools/synthesis.tcl) | $(RESULTS_DIR) $(REPORTS_DIR) $(LOGS_DIR)
	test -x "$(GATESYN_EXE)" || { echo "gatesyn not found"; exit 1; }
	$(GATESYN_EXE) $(CURDIR)/tools/synthesis.tcl > $(LOGS_DIR)/1_synth.log 2>&1 \
		|| { tail -20 $(LOGS_DIR)/1_synth.log; exit 1; }
	cat $(REPORTS_DIR)/1_synth_count.rpt
