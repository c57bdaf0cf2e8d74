# ==============================================================================
# compact_settings.mk
# Settings of release 4.0, the compact derivative of release 3.1
# ==============================================================================

# ------------------------------------------------------------------ folders
# Release 4.0 is built by the stages of release 1.0 from the release 3.1
# patched copy (build/metal/src). Under COMPACT=1 every stage reads and
# writes under COMPACT_DIR. The routed layout before the spares lands in
# COMPACT_DIR/flow/block; the spare stages of release 3.0 then write the
# level's sign-off copies under build/kava_rbe_compact.
export COMPACT_NAME       = $(DESIGN_TOP)_compact
COMPACT_DIR              ?= $(CURDIR)/build/compact
export COMPACT_DIR
COMPACT_BLOCK_DIR        ?= $(CURDIR)/build/$(COMPACT_NAME)
export COMPACT_BLOCK_DIR
export COMPACT_SPARE_TABLE = $(COMPACT_BLOCK_DIR)/final/spare_table.txt

# ------------------------------------------------------------------ spares
# The groups of release 3.0 (flow/spare_settings.mk). On the denser rows a
# tile may grow by 2 um a side up to seven times to find free sites; the
# spare check then holds every control flop to the 16 um reach.
COMPACT_SPARE_GROW_STEPS  = 8

ifeq ($(COMPACT),1)
COMPACT_SETTINGS          = $(FLOW_DIR)/compact_settings.mk
export RESULTS_DIR        = $(COMPACT_DIR)/flow/results
export REPORTS_DIR        = $(COMPACT_DIR)/flow/reports
export LOGS_DIR           = $(COMPACT_DIR)/flow/logs
export BLOCK_DIR          = $(COMPACT_DIR)/flow/block
export RTL_FILES          = $(sort $(wildcard $(METAL_SRC)/rtl/*.sv))
ifeq ($(RTL_FILES),)
$(error the release 3.1 sources are missing: run make metal-src first)
endif

# ------------------------------------------------------------------ outline
# The core was sized by the trial (run compact_trial) from the synthesized
# area, 6,079.9 um2 of cells and 2,879.2 um2 of SRAMs, at 65% starting
# utilization: the height is the whole number of 2.16 um periods nearest a
# 3:2 core (44 periods) and the width follows from the area. It is fixed
# here and does not change. A trial of another figure sets
# CORE_UTILIZATION on the command line with CORE_WIDTH and CORE_HEIGHT
# empty, which sizes the core in the same way (flow/floorplan.tcl).
export CORE_UTILIZATION   = 0.65
export CORE_WIDTH         = 145.044
export CORE_HEIGHT        = 95.040

# The placement rules bound the placed utilization by the density budget
# (Block specification, section 15.2): 6,080 um2 of cells grown by 23.5%,
# with 2,879 um2 of SRAMs, fill 75.4% of the core, so at most 0.76.
export PLACED_UTILIZATION_LIMIT = 0.76

# ------------------------------------------------------------------ macros
# Staging pairs on the south edge under the lanes; the bitmap pair on the
# north edge over the west pair, clear of the accumulator region above the
# east pair; the coefficient SRAM on the east edge. The bitmap pair sits at
# 0.22 rather than the trial's 0.19: at 0.19 the 6.6 um strip between the
# rp_* pins and the pair held register-port flops with no spare flop within
# reach (run compact_2); at 0.22 the strip is 11 um and the spare check
# passes (run compact_3).
export STAGING_PAIR_CENTERS = 0.25 0.62
export BITMAP_PAIR_CENTER   = 0.22
export COEFFICIENT_CENTER   = 0.62

# ------------------------------------------------------------------ power grid
# The grid of release 1.1 with the top straps (M7, M8 and M9) at half its
# pitch. At 21.6 um the static drop at sign-off's power basis read 2.18%
# over the staging banks of the smaller die (run compact_1), over the
# block's share of 2.03%; at 10.8 um it read 1.09% (run compact_2). The mesh
# on M5 and M6 keeps 5.4 um.
export TOP_STRAP_PITCH    = 10.8

# ------------------------------------------------------------------ repair
# The spare groups of release 3.0 need 100 ps of setup at every control
# endpoint within reach (ECO margin). With repair aiming at zero, the
# layout left u_issue_queue.busy_q at 99.2 ps, on a path from rq_ready whose
# gates are SLVT already and whose two hold buffers serve a shorter branch,
# so no threshold swap could give the margin (run compact_spares_1). Repair
# therefore aims 110 ps above zero: the routed layout then kept +135.4 ps
# at SS for 45 um2 more cells (run compact_spares_2).
export SETUP_SLACK_MARGIN = 110
endif
