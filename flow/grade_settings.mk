# ==============================================================================
# grade_settings.mk
# Settings of the 1.2 GHz speed grade
# ==============================================================================

# ------------------------------------------------------------------ sources
# The grade's sources are rtl/, tb/ and design.json with the release 1.1
# patches and then those of grade/, applied to a copy under build/grade.
export GRADE_NAME       = kava_rbe_1200
export GRADE_DIR        = $(CURDIR)/build/grade
export GRADE_SRC        = $(GRADE_DIR)/src
export GRADE_BLOCK_DIR  = $(CURDIR)/build/$(GRADE_NAME)
export GRADE_PERIOD_NS  = 0.833
GRADE_PATCHES          ?= $(ECO_PATCHES) $(sort $(wildcard $(CURDIR)/grade/*.patch))

# The stages below are those of release 1.0. Under GRADE=1200 they read the
# grade's sources and constraints and write under build/grade.
ifeq ($(GRADE),1200)
GRADE_SETTINGS          = $(FLOW_DIR)/grade_settings.mk
export RESULTS_DIR      = $(GRADE_DIR)/flow/results
export REPORTS_DIR      = $(GRADE_DIR)/flow/reports
export LOGS_DIR         = $(GRADE_DIR)/flow/logs
export BLOCK_DIR        = $(GRADE_BLOCK_DIR)
export SDC_FILE         = $(CONSTRAINTS_DIR)/kava_rbe_1200_func.sdc
export RTL_FILES        = $(sort $(wildcard $(GRADE_SRC)/rtl/*.sv))
ifeq ($(RTL_FILES),)
$(error the grade's sources are missing: run make grade-src first)
endif

# ------------------------------------------------------------------ floorplan
# The outline is that of release 1.0 and 1.1 (CORE_WIDTH, CORE_HEIGHT). The
# pins are copied shape for shape from the release 1.1 layout, because the
# pin placer follows the netlist.
PIN_SCRIPT              = pins_copy
export PIN_REFERENCE_DEF = $(ECO_BLOCK_DIR)/final/final.def
PIN_INPUTS              = $(PIN_REFERENCE_DEF)

# ------------------------------------------------------------------ synthesis
# SLVT is planned at 15% of the cells at most. The release 1.1 RTL mapped at
# 0.833 ns with the 1.0 leakage price took 4.2% SLVT (run grade_1), so the
# price stays.
export SYNTH_LEAK_PRICE  = 0.04

# ------------------------------------------------------------------ placement
# Run grade_1 placed at 53.4% starting utilization and +19.4 ps of setup
# slack with ideal clocks, so the density of 1.0 holds. Run grade_2 signed
# off its setup at +4.7 ps on rq_ready, where the flow's timer read +2.3 ps,
# so repair aims 20 ps above zero.
export PLACE_DENSITY     = 0.62
export SETUP_SLACK_MARGIN = 20

# ------------------------------------------------------------------ clock tree
# The tree of run grade_1 kept the 1.0 shape (insertion about 285 ps, skew
# within 40 ps), inside the 350 and 80 ps limits at every corner.
export CTS_MAX_SKEW      = 40
export CTS_SINK_SLEW     = 70

# Hold margin from the first routed layout: run grade_1 read +8.1 ps of hold
# in the flow and +9.4 ps extracted at FF, so the 10 ps margin of 1.0 leaves
# the extracted hold positive.
export HOLD_SLACK_MARGIN = 10

# ------------------------------------------------------------------ routing
export ROUTE_ADJUSTMENT  = 0.25
endif
