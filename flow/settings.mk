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
export BLOCK_DIR        = $(CURDIR)/build/$(DESIGN_TOP)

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
export TEST_MODES       = shift capture

# ------------------------------------------------------------------ synthesis
export SYNTH_EFFORT     ?= 2
export SYNTH_LEAK_PRICE ?= 0.04
export SLVT_SHARE_LIMIT  = 0.28

# ------------------------------------------------------------------ floorplan
export CORE_UTILIZATION  = 0.53
export CORE_ASPECT       = 1.5
export CORE_MARGIN       = 1.08
export CORE_MARGIN_Y     = 2.16
# The core is fixed at RTL freeze: 8,959.5 um2 of cells and SRAMs at 53.2%
# and 3:2.
export CORE_WIDTH       ?= 159.246
export CORE_HEIGHT      ?= 105.840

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
export SCAN_OUT_GATE     = AND2x2_ASAP7_75t_R
export SCAN_OUT_BUFFER   = BUFx2_ASAP7_75t_R
export SETUP_SLACK_MARGIN = 0
export SIGNAL_LAYERS     = M2-M7
export CLOCK_LAYERS      = M5-M7

# ------------------------------------------------------------------ clock tree
export CTS_ROOT_BUFFER      = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 20
export CTS_SINK_SLEW        = 70
export CTS_MAX_SKEW         = 40
export CTS_DELAY_BUFFER     = BUFx2_ASAP7_75t_L
export CTS_CLOCK_BALANCE    = 20
export HOLD_SLACK_MARGIN    = 10

# ------------------------------------------------------------------ routing
export ROUTE_ADJUSTMENT     = 0.25
export DETAIL_ROUTE_SECONDS = 3600

# ------------------------------------------------------------------ ECO and final
export ECO_ROUNDS           = 4
export FILL_CELLS           = FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*
