# ==============================================================================
# power_settings.mk
# Settings of release 5.0, the low-power recovery of release 4.0
# ==============================================================================

# ------------------------------------------------------------------ sources
# The sources are rtl/, tb/ and design.json with the release 3.1 patches and
# then those of power/, applied to a copy under build/low_power. The checker
# of power/ joins the bench when it is there.
POWER_NAME          = $(DESIGN_TOP)_low_power
POWER_DIR          ?= $(CURDIR)/build/low_power
POWER_SRC          ?= $(POWER_DIR)/src
POWER_BLOCK_DIR    ?= $(CURDIR)/build/$(POWER_NAME)
POWER_SPARE_TABLE   = $(POWER_BLOCK_DIR)/final/spare_table.txt
POWER_OWN_PATCHES  ?= $(sort $(wildcard $(CURDIR)/power/*.patch))
POWER_PATCHES       = $(METAL_PATCHES) $(POWER_OWN_PATCHES)
POWER_CHECKS        = $(CURDIR)/power/power_checks.sv

# ------------------------------------------------------------------ start layout
# The outline and the pins are taken from the final release 4.0 layout, which
# is read as it stands and summed under POWER_START_SUMS.
POWER_START_DEF    ?= $(COMPACT_BLOCK_DIR)/final/final.def
POWER_SUMS_DIR      = $(POWER_DIR)/sums
POWER_START_SUMS    = $(POWER_SUMS_DIR)/start

# ------------------------------------------------------------------ folders
# Release 5.0 runs the stages of release 1.0 under COMPACT=1, which gives it
# every setting of release 4.0 (flow/compact_settings.mk), and POWER=1,
# which moves its sources and results under POWER_DIR. The routed layout
# before the spares lands in POWER_DIR/flow/block; the spare stages then
# write the level's sign-off copies under build/kava_rbe_low_power.
ifeq ($(POWER),1)
ifneq ($(COMPACT),1)
$(error release 5.0 takes the settings of release 4.0: run it with COMPACT=1 POWER=1, as make low-power does)
endif
POWER_SETTINGS            = $(FLOW_DIR)/power_settings.mk
export RESULTS_DIR        = $(POWER_DIR)/flow/results
export REPORTS_DIR        = $(POWER_DIR)/flow/reports
export LOGS_DIR           = $(POWER_DIR)/flow/logs
export BLOCK_DIR          = $(POWER_DIR)/flow/block
export RTL_FILES          = $(sort $(wildcard $(POWER_SRC)/rtl/*.sv))
ifeq ($(RTL_FILES),)
$(error the release 5.0 sources are missing: run make power-src first)
endif

# ------------------------------------------------------------------ outline
# The die and the core are read from the start layout: the core's lower left
# corner from its lowest and leftmost row, its width from the longest row
# and its height from the top row and the row pitch. The floorplan stage
# rebuilds the die from the core and its margins, so a start layout whose
# die is not the core with equal margins on opposite sides is refused.
ifeq ($(wildcard $(POWER_START_DEF)),)
$(error $(POWER_START_DEF) is missing: build release 4.0 first (make compact))
endif

define outline_program
/^UNITS DISTANCE MICRONS/ { dbu = $$4 }
/^DIEAREA/ { die_x = $$7; die_y = $$8; origin = ($$3 == 0 && $$4 == 0) }
/^ROW / {
	right = $$4 + $$8 * $$12
	if (!rows++) { lx = $$4; ly = $$5; ux = right; top = $$5 }
	if ($$4 < lx) lx = $$4
	if (right > ux) ux = right
	if ($$5 > top) top = $$5
	if ($$5 < ly) { second = ly; ly = $$5 } else if ($$5 > ly && (!second || $$5 < second)) second = $$5
}
/^COMPONENTS/ { exit }
END {
	width = ux - lx; height = top + second - 2 * ly
	if (dbu && origin && second && 2 * lx + width == die_x && 2 * ly + height == die_y)
		printf "%.3f %.3f %.3f %.3f", lx / dbu, ly / dbu, width / dbu, height / dbu
}
endef

POWER_OUTLINE := $(shell awk '$(outline_program)' $(POWER_START_DEF))
ifneq ($(words $(POWER_OUTLINE)),4)
$(error no outline read from $(POWER_START_DEF))
endif
export CORE_MARGIN        = $(word 1,$(POWER_OUTLINE))
export CORE_MARGIN_Y      = $(word 2,$(POWER_OUTLINE))
export CORE_WIDTH         = $(word 3,$(POWER_OUTLINE))
export CORE_HEIGHT        = $(word 4,$(POWER_OUTLINE))

# The outline is that of release 4.0, so the starting utilization follows
# from the netlist. Gates in place of load-enable multiplexers take 4.6% off
# the synthesized cells (5,798 against 6,080 um2), which gives 62.9% on the
# 4.0 core; the placement rule and the floorplan check hold 5.0 to 63%.
export CORE_UTILIZATION   = 0.63
OUTLINE_START_SUMS        = $(patsubst $(CURDIR)/%,$(POWER_START_SUMS)/%.md5,$(abspath $(POWER_START_DEF)))

# ------------------------------------------------------------------ spares
# Hold buffers on the survivor inputs fill the rows by the south edge, 243
# of them between 33 and 53 um against 165 in release 4.0, after the input
# flops moved behind a gate. No free site for a spare flop was left
# within 16 um of u_staging.g_stream[0].in_tag[15] (run low_power_3), and
# aiming the group elsewhere in its tile found none either. A box of six
# rows among the stream 0 input flops, in the channel between the two west
# staging banks, is therefore kept free of cells from global placement to
# the fill stage, so that the spare stage finds room there (run low_power_4).
export SPARE_ROOM         = 40.500 4.320 44.500 5.940

# ------------------------------------------------------------------ pins
# Every signal pin is copied shape for shape from the start layout, as the
# speed grade copies those of release 1.1.
PIN_SCRIPT                = pins_copy
export PIN_REFERENCE_DEF  = $(POWER_START_DEF)
endif
