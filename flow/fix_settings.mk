# ==============================================================================
# fix_settings.mk
# Settings of release 6.1, release 6.0 with RTL fixes
# ==============================================================================

# ------------------------------------------------------------------ level
# Release 6.1 is release 6.0 with the fixes of fix/, placed and routed anew on
# the outline, rows and pins of the final 6.0 layout. It runs the targets of
# release 6.0 in a make of its own under FIX=1, which passes the level's name,
# folder and start layout in the variables of 6.0. Every stage, setting and
# rule of flow/power_1200_settings.mk therefore applies unchanged (the repair
# margin of 20 ps, the early reset sinks, the SLVT swaps within the 15% plan
# and both spare rooms), and only what differs is set below.
FIX_NAME         = $(DESIGN_TOP)_fix
FIX_DIR          = $(CURDIR)/build/fix
FIX_BLOCK_DIR    = $(CURDIR)/build/$(FIX_NAME)
FIX_START_DEF    = $(CURDIR)/build/$(DESIGN_TOP)_low_power_1200/final/final.def
FIX_OWN_PATCHES  = $(sort $(wildcard $(CURDIR)/fix/*.patch))
FIX_MARGIN_LIST  = $(CURDIR)/spare/$(FIX_NAME)_margin.txt

ifeq ($(FIX),1)
ifneq ($(POWER_1200_NAME) $(POWER_1200_DIR),$(FIX_NAME) $(FIX_DIR))
$(error release 6.1 runs under its own name and folder: use make fix and its sibling targets)
endif
else ifeq ($(POWER_1200_NAME),$(FIX_NAME))
$(error release 6.1 takes the patches of fix/ only under FIX=1: use make fix and its sibling targets)
endif

# ------------------------------------------------------------------ two-state start
# The epoch flop and the read data of the register file take no reset in
# this release, so a four-state run stays X there from power-up. Every run
# of 6.1 that sets CTRL.RUN starts these registers in two states.
FIX_UNRESET_REGISTERS = u_regport.u_regfile.cfg_epoch u_regport.u_regfile.access_rdata
FIX_UNRESET_SCOPE     = u_regport.u_regfile

ifeq ($(FIX),1)
ifeq ($(POWER_GRADE),1200)
POWER_GRADE_SETTINGS     += $(FLOW_DIR)/fix_settings.mk

# ------------------------------------------------------------------ sources
# The 6.0 sources with the patches of fix/ applied last
POWER_PATCHES            += $(FIX_OWN_PATCHES)

# ------------------------------------------------------------------ own checks
POWER_RELEASE             = 6.1

# ------------------------------------------------------------------ spares
# The margin list is made from the spare stages of the first 6.1 layout, so
# that layout is built without one. Once the list is committed the spare
# stages run again with it, and the spare check fails while it is missing.
export SPARE_MARGIN_LIST  = $(wildcard $(FIX_MARGIN_LIST))
endif
endif
