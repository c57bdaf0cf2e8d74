# ==============================================================================
# eco_settings.mk
# Settings of the release 1.1 functional ECO
# ==============================================================================

# ------------------------------------------------------------------ functional ECO
# The ECO starts from the routed and repaired 1.0 layout before fill, and
# times that start with the parasitics extracted from the final 1.0 layout.
export ECO_DIR          = $(CURDIR)/build/eco
export ECO_RESULTS_DIR  = $(ECO_DIR)/flow/results
export ECO_REPORTS_DIR  = $(ECO_DIR)/flow/reports
export ECO_LOGS_DIR     = $(ECO_DIR)/flow/logs
export ECO_BLOCK_DIR    = $(CURDIR)/build/$(DESIGN_TOP)_eco
export ECO_START        = $(RESULTS_DIR)/5_3_eco.odb
export ECO_START_SPEF   = $(RESULTS_DIR)/6_final.spef
ECO_PATCHES            ?= $(sort $(wildcard $(CURDIR)/eco/*.patch))
