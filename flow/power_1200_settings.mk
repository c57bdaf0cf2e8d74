# ==============================================================================
# power_1200_settings.mk
# Settings of release 6.0, the 1.2 GHz grade of release 5.0
# ==============================================================================

# ------------------------------------------------------------------ level
# Release 6.0 is release 5.0 built again at a core period of 0.833 ns. It
# runs every stage and rule of release 5.0 (flow/power_settings.mk) under
# POWER_GRADE=1200, which the Makefile passes together with the level's own
# name, folder and start layout: the final release 5.0 layout, whose outline,
# rows and pins it copies, as 5.0 copies those of 4.0.
POWER_1200_NAME      = $(DESIGN_TOP)_low_power_1200
POWER_1200_DIR      ?= $(CURDIR)/build/low_power_1200
POWER_1200_START_DEF = $(CURDIR)/build/$(DESIGN_TOP)_low_power/final/final.def
POWER_1200_PERIOD_NS = 0.833

ifeq ($(POWER_GRADE),1200)
ifneq ($(POWER_NAME),$(POWER_1200_NAME))
$(error release 6.0 runs under its own name: use make low-power-1200 and its sibling targets)
endif
POWER_GRADE_SETTINGS      = $(FLOW_DIR)/power_1200_settings.mk

# ------------------------------------------------------------------ sources
# The 5.0 sources with the grade's own patches of power_1200/ after those of
# power/.
POWER_PATCHES             = $(METAL_PATCHES) $(POWER_OWN_PATCHES) $(sort $(wildcard $(CURDIR)/power_1200/*.patch))

# ------------------------------------------------------------------ clocks
# The grade's functional constraints: core_clk at 0.833 ns and the port
# budgets of the 1.0 GHz grade in ps. The bench runs at the same period.
export SDC_FILE           = $(CONSTRAINTS_DIR)/kava_rbe_1200_func.sdc
POWER_DESIGN_FLAGS        = --period $(POWER_1200_PERIOD_NS)

# ------------------------------------------------------------------ own checks
# The clock-tree and idle-power checks read the grade's constraints, the
# workload runs at its period, and the SLVT share is printed beside the
# planned 15%.
POWER_RELEASE             = 6.0
POWER_OWN_FLAGS           = OWN_SDC=$(SDC_FILE) OWN_WORKLOAD_ARGS=+period_ns=$(POWER_1200_PERIOD_NS) OWN_SLVT_PLAN=15

# ------------------------------------------------------------------ repair
# Release 5.0 aimed its repair 110 ps above zero everywhere for the ECO
# margin; at 0.833 ns that would be a 1.38 GHz design. Repair aims 20 ps
# above zero, as in the release 2.0 grade, and the spare stage's threshold
# swaps then bring the control endpoints within reach of a spare to the
# margin where they can.
export SETUP_SLACK_MARGIN = 20

# ------------------------------------------------------------------ reset synchronizers
# Both reset inputs keep 400 ps from the registers' mean clock arrival under a
# one-period bound that ignores the capture clock's latency, so pin to first
# stage keeps about 833 - 400 - 275 - setup, some 135 ps at SS. In release
# 5.0 the first stages sat on leaves 30 ps (FF) behind the mean, and the hold
# check of the test modes, which holds the pin from the mean arrival, took
# three hold buffers on each input. That left the core reset at -16.7 ps at
# 0.833 ns (run lp1200_probe). Each first stage is therefore hung one buffer
# up its tree once the tree is built, so that most of its hold is met by the
# earlier clock and not by delay cells. Hung straight on the parent net, the
# core stage became the earliest sink and put the core tree's skew at
# 82.6 ps at SS (run lp1200_1), so it sits behind a small buffer of its own.
export CTS_EARLY_SINKS    = u_core_reset.stage*:core_clk:1:BUFx2_ASAP7_75t_L u_cfg_reset.stage*:cfg_clk:1

# ------------------------------------------------------------------ spares
# At 0.833 ns LVT swaps left 166 control endpoints within reach below the
# target (run lp1200_1), so the swap stage goes on to SLVT within the planned
# share. Endpoints that still cannot keep the margin are named in the
# level's margin list.
export SPARE_SWAP_SLVT    = 15

# The register-port flops by the rp_* pins fill the rows around them at
# 0.833 ns, and in run lp1200_3 the spare flops of their tiles landed 10 um
# south, so that seven of them had no spare flop within 16 um. A second box
# of six rows just south of them is kept free until fill, beside the box of
# release 5.0.
export SPARE_ROOM         = 40.500 4.320 44.500 5.940 4.000 56.700 8.000 58.320
export SPARE_MARGIN_LIST  = $(CURDIR)/spare/kava_rbe_low_power_1200_margin.txt
endif
