# ==============================================================================
# metal.mk
# gatesyn synthesis of the release 3.1 sources
# ==============================================================================
# The netlist of the release 3.1 sources, by the same script and settings,
# for the equivalence proof of the metal-only layout. The layout itself is
# not made from it.
$(METAL_RESULTS_DIR)/1_synth.v: $(METAL_MANIFEST) $(call metal_sums,$(SDC_FILE) $(CURDIR)/tools/synthesis.tcl $(FLOW_DIR)/settings.mk)
	test -x "$(GATESYN_EXE)" || { echo "gatesyn not found"; exit 1; }
	mkdir -p $(METAL_RESULTS_DIR) $(METAL_REPORTS_DIR) $(METAL_LOGS_DIR)
	RTL_FILES="$(sort $(wildcard $(METAL_SRC)/rtl/*.sv))" RESULTS_DIR=$(METAL_RESULTS_DIR) REPORTS_DIR=$(METAL_REPORTS_DIR) \
		$(GATESYN_EXE) $(CURDIR)/tools/synthesis.tcl > $(METAL_LOGS_DIR)/1_synth.log 2>&1 \
		|| { tail -20 $(METAL_LOGS_DIR)/1_synth.log; exit 1; }
	cat $(METAL_REPORTS_DIR)/1_synth_count.rpt
