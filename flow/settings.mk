# ==============================================================================
# settings.mk
# Flow settings of kava_rbe by stage
# ==============================================================================

export DESIGN_TOP       = kava_rbe
export PLATFORM_DIR     = $(FLOW_HOME)/platforms/asap7
export THREADS          = 8
export FLOW_DIR         = $(CURDIR)/flow
export CONSTRAINTS_DIR  = $(CURDIR)/constraints
export RESULTS_DIR      = $(CURDIR)/build/flow/results
export REPORTS_DIR      = $(CURDIR)/build/flow/reports
export LOGS_DIR         = $(CURDIR)/build/flow/logs

# ------------------------------------------------------------------ design
# The RTL list is taken from rtl/ once the top is there, else from the
# development stand-in under build/flow/stub.
RTL_TOP_FILE           := $(wildcard $(CURDIR)/rtl/kava_rbe.sv)
ifneq ($(RTL_TOP_FILE),)
export RTL_FILES       ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
else
export RTL_FILES       ?= $(wildcard $(CURDIR)/build/flow/stub/*.sv)
endif

export ACC_ENTRIES     ?= 16
export SDC_FILE         = $(CONSTRAINTS_DIR)/kava_rbe_func.sdc

# ------------------------------------------------------------------ synthesis
export SYNTH_EFFORT     ?= 2
export SYNTH_LEAK_PRICE ?= 0.04
export SLVT_SHARE_LIMIT  = 0.28

# ------------------------------------------------------------------ floorplan
export CORE_UTILIZATION  = 0.53
export CORE_ASPECT       = 1.5
export CORE_MARGIN       = 1.08
# CORE_WIDTH and CORE_HEIGHT, in um, fix the core once the RTL is frozen.
export CORE_WIDTH       ?=
export CORE_HEIGHT      ?=

# ------------------------------------------------------------------ macros
# Centres as shares of the core width, channels and halos in um.
export STAGING_PAIR_CENTERS = 0.25 0.62
export STAGING_CHANNEL      = 20.0
export BITMAP_PAIR_CENTER   = 0.36
export BITMAP_CHANNEL       = 12.0
export COEFFICIENT_CENTER   = 0.62
export MACRO_HALO_X         = 2.0
export MACRO_HALO_Y         = 1.08

# ------------------------------------------------------------------ pins
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL   = M5
export PIN_EDGE_GAP         = 2.0

# ------------------------------------------------------------------ power grid
export RAIL_PITCH        = 0.54
export MESH_PITCH        = 5.4
export TOP_STRAP_WIDTH   = 1.6
export TOP_STRAP_PITCH   = 21.6

# ------------------------------------------------------------------ placement
export PLACE_DENSITY     = 0.62
export SCAN_CHAINS       = 16
export SCAN_BALANCE      = 0.10
export LOCKUP_LATCH      = DLLx1_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 0
export SIGNAL_LAYERS     = M2-M7
export CLOCK_LAYERS      = M5-M7
