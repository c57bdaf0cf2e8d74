# ==============================================================================
# eco.mk
# gatesyn synthesis of the patched RTL for the functional ECO
# ==============================================================================

# The patched netlist is made by the script and settings of the 1.0 netlist.
# Only the source list and the result folders differ, and the list is taken
# from the patched copy when the rule runs, so that a file that a patch adds
# is read too.
$(ECO_RESULTS_DIR)/1_synth.v: $(ECO_MANIFEST) $(call eco_sums,$(SDC_FILE) $(CURDIR)/tools/synthesis.tcl $(FLOW_DIR)/settings.mk)
	test -x "$(GATESYN_EXE)" || { echo "gatesyn not found"; exit 1; }
	mkdir -p $(ECO_RESULTS_DIR) $(ECO_REPORTS_DIR) $(ECO_LOGS_DIR)
	RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" RESULTS_DIR=$(ECO_RESULTS_DIR) REPORTS_DIR=$(ECO_REPORTS_DIR) \
		$(GATESYN_EXE) $(CURDIR)/tools/synthesis.tcl > $(ECO_LOGS_DIR)/1_synth.log 2>&1 \
		|| { tail -20 $(ECO_LOGS_DIR)/1_synth.log; exit 1; }
	cat $(ECO_REPORTS_DIR)/1_synth_count.rpt

# ------------------------------------------------------------------ changed endpoints
# eqcheck is not used to find the changed endpoints. Paired register by
# register, the 1.0 netlist against a patched one with a new flop, it
# compared nothing and ended with exit 2:
#   Found difference: NOT VERIFIED (INCONCLUSIVE: unmatched-registers)
#   diagnosis: registers without partner (none found): candidate u_scanner.scan_turn$_DFFE_PP_
# The miter in the Makefile, reduced by ABC, stands in for it.
