# ==============================================================================
# metal_settings.mk
# Settings of release 3.1, the metal-only fix on the release 3.0 base
# ==============================================================================

# ------------------------------------------------------------------ sources
# The sources are rtl/, tb/ and design.json with the release 1.1 patches and
# then those of metal/, applied to a copy under build/metal.
export METAL_NAME         = $(DESIGN_TOP)_metal
export METAL_DIR          = $(CURDIR)/build/metal
export METAL_SRC          = $(METAL_DIR)/src
METAL_PATCHES            ?= $(ECO_PATCHES) $(sort $(wildcard $(CURDIR)/metal/*.patch))

# ------------------------------------------------------------------ folders
# The fix starts from the routed, filled and final release 3.0 database and
# keeps its own results, sums and sign-off copies.
export METAL_RESULTS_DIR  = $(METAL_DIR)/flow/results
export METAL_REPORTS_DIR  = $(METAL_DIR)/flow/reports
export METAL_LOGS_DIR     = $(METAL_DIR)/flow/logs
export METAL_BLOCK_DIR    = $(CURDIR)/build/$(METAL_NAME)
export METAL_START        = $(SPARE_BLOCK_DIR)/final/final.odb
export METAL_SPARE_TABLE  = $(METAL_BLOCK_DIR)/final/spare_table.txt
