# ==============================================================================
# spare_settings.mk
# Settings of the release 3.0 spare-cell base
# ==============================================================================

# ------------------------------------------------------------------ folders
# The base starts from the routed and filled release 1.1 layout and keeps
# its own results, sums and sign-off copies.
export SPARE_DIR          = $(CURDIR)/build/spare
export SPARE_RESULTS_DIR  = $(SPARE_DIR)/flow/results
export SPARE_REPORTS_DIR  = $(SPARE_DIR)/flow/reports
export SPARE_LOGS_DIR     = $(SPARE_DIR)/flow/logs
export SPARE_BLOCK_DIR    = $(CURDIR)/build/$(DESIGN_TOP)_spare
export SPARE_START        = $(ECO_BLOCK_DIR)/final/final.odb
export SPARE_TABLE        = $(SPARE_BLOCK_DIR)/final/spare_table.txt

# ------------------------------------------------------------------ groups
# Control tiles of 12 um get a group each, datapath tiles of about 35 um one
# between them. A spare counts as within reach of a cell at 16 um of
# Manhattan distance, centre to centre.
export SPARE_CONTROL_TILE  = 12.0
export SPARE_DATAPATH_TILE = 35.0
export SPARE_REACH_UM      = 16.0
export SPARE_CONTROL_UNITS = u_regport u_scanner u_issue_queue u_staging u_recon u_core_reset u_cfg_reset
export SPARE_ARRAY_BITS    = 64
export SPARE_MACRO_KEEPOUT = 3.0
export SPARE_PIN_KEEPOUT   = 3.0

# ------------------------------------------------------------------ spare flops
# A spare flop's clock stub, to the nearest flop of its leaf, stays within
# this length where a leaf of the wanted domain and enable allows it.
export SPARE_STUB_UM       = 8.0

# ------------------------------------------------------------------ margin
# Control endpoints within reach keep this setup slack at SS. The flow
# swaps to LVT up to a few picoseconds above it, since its own extraction
# reads close to, but not exactly as, sign-off's.
export SPARE_SETUP_MARGIN_PS = 100
export SPARE_SWAP_TARGET_PS  = 110
