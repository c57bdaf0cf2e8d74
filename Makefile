# ==============================================================================
# Makefile
# Implementation flow of kava_rbe
# ==============================================================================

include flow/settings.mk
include flow/eco_settings.mk
include flow/grade_settings.mk
include flow/spare_settings.mk
include flow/metal_settings.mk
include flow/compact_settings.mk
include flow/power_settings.mk
include flow/power_1200_settings.mk
include flow/fix_settings.mk

# The source list and entry count are kept in a file, so that a change of
# either starts synthesis again.
RTL_LIST = $(RESULTS_DIR)/rtl_files.txt
$(shell mkdir -p $(RESULTS_DIR) && echo '$(RTL_FILES) $(ACC_ENTRIES)' | cmp -s - $(RTL_LIST) \
	|| echo '$(RTL_FILES) $(ACC_ENTRIES)' > $(RTL_LIST))

# Stages compare the checksums of their inputs, not their dates. A sum file
# is written again only when its input's content has changed, so its date
# moves only then.
SUMS_DIR ?= $(CURDIR)/build/flow/sums
sums = $(patsubst $(CURDIR)/%,$(SUMS_DIR)/%.md5,$(abspath $(1)))

.PHONY: FORCE
$(SUMS_DIR)/%.md5: $(CURDIR)/% FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

include tools/tools.mk

HANDOFF_DIR ?= $(ECO_BLOCK_DIR)
VIEWS_DIR    = $(HANDOFF_DIR)/views
VIEW_CORNERS = SS TT FF
VIEW_MODES   = func $(TEST_MODES)
VIEWS = $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .lef .v) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib $(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc)

STAGE = test -x "$(OPENROAD_EXE)" || { echo "layout tool not found"; exit 1; }; \
	$(OPENROAD_CMD) $(FLOW_DIR)/$(1).tcl > $(LOGS_DIR)/$(2).log 2>&1 \
	|| { tail -30 $(LOGS_DIR)/$(2).log; exit 1; }
COMMON = $(FLOW_DIR)/load.tcl $(FLOW_DIR)/settings.mk $(GRADE_SETTINGS) $(COMPACT_SETTINGS) $(POWER_SETTINGS) $(POWER_GRADE_SETTINGS) $(SDC_FILE)
INPUTS = $(call sums,$(1) $(COMMON))
MODE_SDCS = $(foreach mode,$(TEST_MODES),$(CONSTRAINTS_DIR)/$(DESIGN_TOP)_$(mode).sdc)

.PHONY: synth floorplan place cts groute route final gds views picture check clean
synth:     $(RESULTS_DIR)/1_synth.v $(BLOCK_DIR)/synth/synth.v
floorplan: $(RESULTS_DIR)/2_5_scan_swap.odb
place:     $(RESULTS_DIR)/3_3_place.odb
cts:       $(RESULTS_DIR)/4_cts.odb
groute:    $(RESULTS_DIR)/5_1_global_route.odb
route:     $(RESULTS_DIR)/5_2_route.odb
final:     $(BLOCK_DIR)/final/final.def $(BLOCK_DIR)/synth/synth.v
gds:       $(BLOCK_DIR)/final/final.gds
picture:   $(CURDIR)/doc/layout.png
views:     $(VIEWS)

$(RESULTS_DIR) $(REPORTS_DIR) $(LOGS_DIR):
	mkdir -p $@

# ------------------------------------------------------------------ floorplan
# Release 5.0 takes its outline and pins from a start layout, which is
# summed under OUTLINE_START_SUMS without a rule that could rebuild it.
$(RESULTS_DIR)/2_1_floorplan.odb: $(call INPUTS,$(RESULTS_DIR)/1_synth.v $(FLOW_DIR)/floorplan.tcl) $(OUTLINE_START_SUMS)
	$(call STAGE,floorplan,2_1_floorplan)

$(RESULTS_DIR)/2_2_macros.odb: $(call INPUTS,$(RESULTS_DIR)/2_1_floorplan.odb $(FLOW_DIR)/macros.tcl)
	$(call STAGE,macros,2_2_macros)

# The speed grade copies its pins from the release 1.1 layout, and release
# 5.0 from the release 4.0 layout.
PIN_SCRIPT ?= pins
$(RESULTS_DIR)/2_3_pins.odb: $(call INPUTS,$(RESULTS_DIR)/2_2_macros.odb $(FLOW_DIR)/$(PIN_SCRIPT).tcl $(PIN_INPUTS)) \
		$(OUTLINE_START_SUMS)
	$(call STAGE,$(PIN_SCRIPT),2_3_pins)

$(RESULTS_DIR)/2_4_power.odb: $(call INPUTS,$(RESULTS_DIR)/2_3_pins.odb $(FLOW_DIR)/power.tcl)
	$(call STAGE,power,2_4_power)

$(RESULTS_DIR)/2_5_scan_swap.odb: $(call INPUTS,$(RESULTS_DIR)/2_4_power.odb $(FLOW_DIR)/scan_swap.tcl)
	$(call STAGE,scan_swap,2_5_scan_swap)

# ------------------------------------------------------------------ placement
$(RESULTS_DIR)/3_1_global_place.odb: $(call INPUTS,$(RESULTS_DIR)/2_5_scan_swap.odb $(FLOW_DIR)/global_place.tcl)
	$(call STAGE,global_place,3_1_global_place)

$(RESULTS_DIR)/3_2_scan_stitch.odb: $(call INPUTS,$(RESULTS_DIR)/3_1_global_place.odb $(FLOW_DIR)/scan_stitch.tcl)
	$(call STAGE,scan_stitch,3_2_scan_stitch)

$(RESULTS_DIR)/3_3_place.odb: $(call INPUTS,$(RESULTS_DIR)/3_2_scan_stitch.odb $(FLOW_DIR)/detail_place.tcl)
	$(call STAGE,detail_place,3_3_place)

# ------------------------------------------------------------------ clock tree
$(RESULTS_DIR)/4_cts.odb: $(call INPUTS,$(RESULTS_DIR)/3_3_place.odb $(FLOW_DIR)/cts.tcl $(MODE_SDCS))
	$(call STAGE,cts,4_cts)

# ------------------------------------------------------------------ routing
$(RESULTS_DIR)/5_1_global_route.odb: $(call INPUTS,$(RESULTS_DIR)/4_cts.odb $(FLOW_DIR)/global_route.tcl $(MODE_SDCS))
	$(call STAGE,global_route,5_1_global_route)

$(RESULTS_DIR)/5_2_route.odb: $(call INPUTS,$(RESULTS_DIR)/5_1_global_route.odb $(FLOW_DIR)/detail_route.tcl $(MODE_SDCS))
	$(call STAGE,detail_route,5_2_route)

$(RESULTS_DIR)/5_3_eco.odb: $(call INPUTS,$(RESULTS_DIR)/5_2_route.odb $(FLOW_DIR)/eco.tcl $(MODE_SDCS))
	$(call STAGE,eco,5_3_eco)

# ------------------------------------------------------------------ final
# The final stage writes the sign-off copies of the layout under
# build/kava_rbe/final beside its own checkpoint.
$(RESULTS_DIR)/6_final.odb: $(call INPUTS,$(RESULTS_DIR)/5_3_eco.odb $(FLOW_DIR)/final.tcl $(MODE_SDCS))
	$(call STAGE,final,6_final)

$(BLOCK_DIR)/final/final.def: $(RESULTS_DIR)/6_final.odb
	test -s $@

$(BLOCK_DIR)/synth/synth.v: $(call sums,$(RESULTS_DIR)/1_synth.v)
	mkdir -p $(@D)
	cp $(RESULTS_DIR)/1_synth.v $@

GDS_INPUTS = $(BLOCK_DIR)/final/final.def $(FLOW_DIR)/gds.py $(FLOW_DIR)/settings.mk
$(BLOCK_DIR)/final/final.gds: $(call sums,$(GDS_INPUTS))
	test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with KLayout"; exit 1; }
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py $(BLOCK_DIR)/final/final.def $@ > $(LOGS_DIR)/6_gds.log 2>&1 \
		|| { tail -30 $(LOGS_DIR)/6_gds.log; exit 1; }

# ------------------------------------------------------------------ hand-off views
# The views and the picture are made from the layout that is handed off,
# which is the functional ECO of release 1.1 on the 1.0 layout. The ECO
# layout is made by make eco. The views of the 1.2 GHz grade are made by
# the same rules under GRADE=1200, from the layout of make grade.
ifeq ($(GRADE),1200)
VIEWS_WORK = $(GRADE_DIR)/flow/views
else ifeq ($(COMPACT),1)
VIEWS_WORK = $(COMPACT_DIR)/flow/views
else
VIEWS_WORK = $(CURDIR)/build/flow/views
endif

$(VIEWS_DIR) $(VIEWS_WORK):
	mkdir -p $@

VIEW_TOOL = test -x "$(OPENROAD_EXE)" || { echo "layout tool not found"; exit 1; }; \
	BLOCK_DIR=$(HANDOFF_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEW_CORNERS="$(VIEW_CORNERS)" $(2) \
	$(OPENROAD_CMD) $(FLOW_DIR)/$(1).tcl > $(LOGS_DIR)/$(3).log 2>&1 || { tail -30 $(LOGS_DIR)/$(3).log; exit 1; }

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(call sums,$(HANDOFF_DIR)/final/final.gds) | $(VIEWS_DIR)
	cp $(HANDOFF_DIR)/final/final.gds $@

# The netlist leaves out the fill and tap cells. The chain table is traced in
# the same database.
VIEW_CHAINS = $(VIEWS_DIR)/$(DESIGN_TOP)_scan_chains.txt
$(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEW_CHAINS) &: $(call sums,$(HANDOFF_DIR)/final/final.def $(FLOW_DIR)/scan_chains.tcl) | $(VIEWS_DIR)
	$(call VIEW_TOOL,scan_chains,,7_scan_chains)
	test -s $(VIEWS_DIR)/$(DESIGN_TOP).v -a -s $(VIEW_CHAINS)

$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(call sums,$(HANDOFF_DIR)/final/final.def $(FLOW_DIR)/abstract.tcl) | $(VIEWS_DIR)
	$(call VIEW_TOOL,abstract,,7_abstract)
	test -s $@

# The timing models are written from functional constraints without
# set_driving_cell, since the model would count the driver into every arc.
VIEW_SDC = $(VIEWS_WORK)/$(DESIGN_TOP)_func.sdc
$(VIEW_SDC): $(call sums,$(SDC_FILE)) | $(VIEWS_WORK)
	sed '/^ *set_driving_cell /d' $(SDC_FILE) > $@
	! grep -q set_driving_cell $@

VIEW_INPUTS = $(call sums,$(HANDOFF_DIR)/final/final.def $(FLOW_DIR)/views.tcl $(FLOW_DIR)/load.tcl $(SDC_FILE))
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef: $(VIEW_INPUTS) $(VIEW_SDC) | $(VIEWS_DIR)
	$(call VIEW_TOOL,views,VIEW_CORNER=$* SDC_FILE=$(VIEW_SDC) TEST_MODES=,7_views_$*)
	test -s $(VIEWS_DIR)/$(DESIGN_TOP)_$*.lib -a -s $(VIEWS_DIR)/$(DESIGN_TOP)_$*.spef

# Each mode's constraints are read in the routed block and written out with
# the port budgets resolved, for a reader without the sign-off helper.
HANDOFF_INPUTS = $(call sums,$(HANDOFF_DIR)/final/final.def $(FLOW_DIR)/handoff_sdc.tcl $(SDC_FILE) $(MODE_SDCS))
VIEW_SPEFS     = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef)

# The writer reads a mode from constraints/kava_rbe_<mode>.sdc, which holds
# the 1.0 clock in func. Each mode is therefore read from a copy of its own
# source, SDC_FILE in func, and the view's header is set to name that source.
handoff_source = $(if $(filter func,$(1)),$(SDC_FILE),$(CONSTRAINTS_DIR)/$(DESIGN_TOP)_$(1).sdc)

$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: $(HANDOFF_INPUTS) $(VIEW_SPEFS) | $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_WORK)/sdc_$*
	cp $(call handoff_source,$*) $(VIEWS_WORK)/sdc_$*/$(DESIGN_TOP)_$*.sdc
	$(call VIEW_TOOL,handoff_sdc,HANDOFF_MODE=$* CONSTRAINTS_DIR=$(VIEWS_WORK)/sdc_$*,7_sdc_$*)
	sed -i 's|^\(# Written by .* from constraints/\)$(DESIGN_TOP)_$*\.sdc$$|\1$(notdir $(call handoff_source,$*))|' $@
	grep -q '^# Written by .* from constraints/$(notdir $(call handoff_source,$*))$$' $@
	test -s $@

# The view check reads the views in fresh sessions with the kit alone. Its
# report is kept only when every item passes.
VIEW_CHECK = $(REPORTS_DIR)/7_view_check.rpt
$(VIEW_CHECK): $(VIEWS) $(VIEW_CHAINS) $(call sums,$(HANDOFF_DIR)/final/final.def \
		$(CURDIR)/signoff/view_check.py $(CURDIR)/signoff/view_check.tcl) | $(REPORTS_DIR) $(LOGS_DIR)
	test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with KLayout"; exit 1; }
	test -x "$(OPENROAD_EXE)" || { echo "layout tool not found"; exit 1; }
	rm -f $@
	VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_MODES="$(VIEW_MODES)" VIEW_TIMER="$(OWN_TIMER)" \
		$(PYTHON_EXE) $(CURDIR)/signoff/view_check.py $(VIEWS_DIR) $(HANDOFF_DIR)/final/final.def \
		$(VIEWS_WORK)/check > $(LOGS_DIR)/7_view_check.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|VIEW CHECK) ' $(LOGS_DIR)/7_view_check.log; \
		test $$status -eq 0 && grep -q '^VIEW CHECK PASS' $(LOGS_DIR)/7_view_check.log \
		|| { echo "VIEW CHECK FAIL, see $(LOGS_DIR)/7_view_check.log"; exit 1; }
	cp $(LOGS_DIR)/7_view_check.log $@

views: $(VIEW_CHAINS) $(VIEW_CHECK)

# The grade's views, in a make call of its own in which every stage variable
# names the grade. Its layout is read as it stands (-o), so that making the
# views never starts a stage of the grade. make grade builds the layout.
VIEWS_GRADE_LAYOUT = $(addprefix $(GRADE_BLOCK_DIR)/final/,final.def final.gds final.odb)

ifeq ($(GRADE)$(COMPACT)$(SPARE_VIEWS),)
.PHONY: views-grade views-spare views-metal views-compact views-low-power views-low-power-1200 views-fix views-compare
views: views-grade views-spare views-metal views-compact views-low-power views-low-power-1200 views-fix

views-grade:
	@for file in $(VIEWS_GRADE_LAYOUT); do \
		test -s $$file || { echo "$$file is missing: build the grade first (make grade)"; exit 1; }; \
	done
	@$(GRADE_MAKE) views HANDOFF_DIR=$(GRADE_BLOCK_DIR) $(addprefix -o ,$(VIEWS_GRADE_LAYOUT))

# The base's views, in a make call of their own whose folders are the
# base's. Its layout is read as it stands (-o), as the grade's is.
VIEWS_SPARE_LAYOUT = $(addprefix $(SPARE_BLOCK_DIR)/final/,final.def final.gds final.odb) $(SPARE_TABLE)

views-spare:
	@for file in $(VIEWS_SPARE_LAYOUT); do \
		test -s $$file || { echo "$$file is missing: build the base first (make spare)"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory views SPARE_VIEWS=1 HANDOFF_DIR=$(SPARE_BLOCK_DIR) VIEWS_WORK=$(SPARE_DIR)/flow/views \
		LOGS_DIR=$(SPARE_LOGS_DIR) REPORTS_DIR=$(SPARE_REPORTS_DIR) SUMS_DIR=$(SPARE_SUMS_DIR)/views \
		$(addprefix -o ,$(VIEWS_SPARE_LAYOUT))

# Release 3.1's views, from its own layout in the same way. Its spare
# table is the base's with the spares that the fix takes marked.
VIEWS_METAL_LAYOUT = $(addprefix $(METAL_BLOCK_DIR)/final/,final.def final.gds final.odb) $(METAL_SPARE_TABLE)

views-metal:
	@for file in $(VIEWS_METAL_LAYOUT); do \
		test -s $$file || { echo "$$file is missing: build release 3.1 first (make metal)"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory views SPARE_VIEWS=1 HANDOFF_DIR=$(METAL_BLOCK_DIR) VIEWS_WORK=$(METAL_DIR)/flow/views \
		LOGS_DIR=$(METAL_LOGS_DIR) REPORTS_DIR=$(METAL_REPORTS_DIR) SUMS_DIR=$(METAL_SUMS_DIR)/views \
		SPARE_TABLE=$(METAL_SPARE_TABLE) $(addprefix -o ,$(VIEWS_METAL_LAYOUT))

# Release 4.0's views, from its own layout in the same way, with its spare
# table.
VIEWS_COMPACT_LAYOUT = $(addprefix $(COMPACT_BLOCK_DIR)/final/,final.def final.gds final.odb) $(COMPACT_SPARE_TABLE)

views-compact:
	@for file in $(VIEWS_COMPACT_LAYOUT); do \
		test -s $$file || { echo "$$file is missing: build release 4.0 first (make compact)"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory views SPARE_VIEWS=1 HANDOFF_DIR=$(COMPACT_BLOCK_DIR) VIEWS_WORK=$(COMPACT_DIR)/flow/views \
		LOGS_DIR=$(COMPACT_DIR)/spare/logs REPORTS_DIR=$(COMPACT_DIR)/spare/reports SUMS_DIR=$(COMPACT_SUMS_DIR)/views \
		SPARE_TABLE=$(COMPACT_SPARE_TABLE) $(addprefix -o ,$(VIEWS_COMPACT_LAYOUT))

# Release 5.0's views, from its own layout in the same way, with its spare
# table.
VIEWS_POWER_LAYOUT = $(addprefix $(POWER_BLOCK_DIR)/final/,final.def final.gds final.odb) $(POWER_SPARE_TABLE)

views-low-power:
	@for file in $(VIEWS_POWER_LAYOUT); do \
		test -s $$file || { echo "$$file is missing: build release 5.0 first (make low-power)"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory views SPARE_VIEWS=1 HANDOFF_DIR=$(POWER_BLOCK_DIR) VIEWS_WORK=$(POWER_DIR)/flow/views \
		LOGS_DIR=$(POWER_DIR)/spare/logs REPORTS_DIR=$(POWER_DIR)/spare/reports SUMS_DIR=$(POWER_SUMS_DIR)/views \
		SPARE_TABLE=$(POWER_SPARE_TABLE) $(addprefix -o ,$(VIEWS_POWER_LAYOUT))

# Release 6.0's views, by the same target in its own make, where the
# functional view is written from the grade's constraints.
views-low-power-1200:
	@$(POWER_1200_MAKE) views-low-power

# Release 6.1's views, by the target of release 6.0 in its own make. Its
# LEF view must match that of 6.0 in full, whose views are made by make
# views-low-power-1200.
views-fix:
	@$(FIX_MAKE) views-low-power-1200
	@test -s $(POWER_1200_BLOCK_DIR)/views/$(DESIGN_TOP).lef \
		|| { echo "$(POWER_1200_BLOCK_DIR)/views/$(DESIGN_TOP).lef is missing: make views-low-power-1200 first"; exit 1; }
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with KLayout"; exit 1; }
	@$(PYTHON_EXE) $(CURDIR)/signoff/views_compare.py $(POWER_1200_BLOCK_DIR)/views/$(DESIGN_TOP).lef \
		$(FIX_BLOCK_DIR)/views/$(DESIGN_TOP).lef

# The grade, the base and release 3.1 take the site of release 1.1, so
# their LEF views must match that of release 1.1 in outline and in the
# name, order and shapes of its pins. Release 4.0 has an outline of its
# own, so its pins alone are compared: names, directions, edges, order
# along each edge and layers. Release 5.0 keeps the outline and pins of
# release 4.0, so its LEF view must match that of 4.0 in full, release 6.0
# must match that of 5.0 in full, and release 6.1 that of 6.0.
views-compare:
	test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with KLayout"; exit 1; }
	@$(PYTHON_EXE) $(CURDIR)/signoff/views_compare.py $(ECO_BLOCK_DIR)/views/$(DESIGN_TOP).lef \
		$(GRADE_BLOCK_DIR)/views/$(DESIGN_TOP).lef
	@$(PYTHON_EXE) $(CURDIR)/signoff/views_compare.py $(ECO_BLOCK_DIR)/views/$(DESIGN_TOP).lef \
		$(SPARE_BLOCK_DIR)/views/$(DESIGN_TOP).lef
	@$(PYTHON_EXE) $(CURDIR)/signoff/views_compare.py $(ECO_BLOCK_DIR)/views/$(DESIGN_TOP).lef \
		$(METAL_BLOCK_DIR)/views/$(DESIGN_TOP).lef
	@$(PYTHON_EXE) $(CURDIR)/signoff/views_compare.py --pins $(ECO_BLOCK_DIR)/views/$(DESIGN_TOP).lef \
		$(COMPACT_BLOCK_DIR)/views/$(DESIGN_TOP).lef
	@$(PYTHON_EXE) $(CURDIR)/signoff/views_compare.py $(COMPACT_BLOCK_DIR)/views/$(DESIGN_TOP).lef \
		$(POWER_BLOCK_DIR)/views/$(DESIGN_TOP).lef
	@$(PYTHON_EXE) $(CURDIR)/signoff/views_compare.py $(POWER_BLOCK_DIR)/views/$(DESIGN_TOP).lef \
		$(POWER_1200_BLOCK_DIR)/views/$(DESIGN_TOP).lef
	@$(PYTHON_EXE) $(CURDIR)/signoff/views_compare.py $(POWER_1200_BLOCK_DIR)/views/$(DESIGN_TOP).lef \
		$(FIX_BLOCK_DIR)/views/$(DESIGN_TOP).lef
endif

# The base and release 3.1 hand off their spare table beside the other views.
ifeq ($(SPARE_VIEWS),1)
SPARE_TABLE_VIEW = $(VIEWS_DIR)/$(DESIGN_TOP)_spare_table.txt
views: $(SPARE_TABLE_VIEW)

$(SPARE_TABLE_VIEW): $(call sums,$(SPARE_TABLE)) | $(VIEWS_DIR)
	cp $(SPARE_TABLE) $@
endif

# ------------------------------------------------------------------ picture
# The picture is drawn by KLayout from the final DEF, with the cells
# coloured by unit and the routing left out.
$(CURDIR)/doc/layout.png: $(call sums,$(HANDOFF_DIR)/final/final.def $(FLOW_DIR)/picture.py) | $(LOGS_DIR)
	test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with KLayout"; exit 1; }
	$(PYTHON_EXE) $(FLOW_DIR)/picture.py $(HANDOFF_DIR)/final/final.def $@ \
		> $(LOGS_DIR)/6_picture.log 2>&1 || { tail -30 $(LOGS_DIR)/6_picture.log; exit 1; }
	test -s $@

# ------------------------------------------------------------------ worst paths
# Worst paths, port slacks and route usage of the final layout, with the
# sign-off parasitics, one corner per session. The tables land in
# build/flow/reports/paths.
PATHS_DIR       = $(REPORTS_DIR)/paths
PATHS_SPEF_DIR ?= $(CURDIR)/build/signoff/$(DESIGN_TOP)/parasitics
PATHS_CHECKS_SS = setup usage
PATHS_CHECKS_FF = hold
PATHS_ROUTE_LOG = $(LOGS_DIR)/5_1_global_route.log
PATHS_INPUTS    = $(call sums,$(BLOCK_DIR)/final/final.def $(FLOW_DIR)/paths.tcl $(SDC_FILE) $(MODE_SDCS))

.PHONY: paths
paths: $(PATHS_DIR)/paths_SS.rst $(PATHS_DIR)/paths_FF.rst

$(PATHS_DIR)/paths_%.rst: $(PATHS_INPUTS) $(PATHS_SPEF_DIR)/%.spef | $(LOGS_DIR)
	test -x "$(OPENROAD_EXE)" || { echo "layout tool not found"; exit 1; }
	test $(PATHS_SPEF_DIR)/$*.spef -nt $(BLOCK_DIR)/final/final.def \
		|| { echo "$(PATHS_SPEF_DIR)/$*.spef is older than the final DEF"; exit 1; }
	mkdir -p $(PATHS_DIR)
	PATHS_CORNER=$* PATHS_CHECKS="$(PATHS_CHECKS_$*)" PATHS_DIR=$(PATHS_DIR) \
		PATHS_SPEF=$(PATHS_SPEF_DIR)/$*.spef LAYOUT_DEF=$(BLOCK_DIR)/final/final.def \
		PATHS_ROUTE_LOG=$(PATHS_ROUTE_LOG) \
		$(OPENROAD_CMD) $(FLOW_DIR)/paths.tcl > $(LOGS_DIR)/8_paths_$*.log 2>&1 \
		|| { tail -30 $(LOGS_DIR)/8_paths_$*.log; exit 1; }
	test -s $@

# ------------------------------------------------------------------ checks
export CHECK_FLOORPLAN_DEF ?= $(RESULTS_DIR)/2_1_floorplan.def
export CHECK_PLACED_DEF    ?= $(RESULTS_DIR)/3_3_place.def

check: $(RESULTS_DIR)/3_3_place.odb
	test -x "$(OPENROAD_EXE)" || { echo "layout tool not found"; exit 1; }
	$(OPENROAD_CMD) $(FLOW_DIR)/check_placement.tcl

clean:
	rm -rf $(RESULTS_DIR) $(REPORTS_DIR) $(LOGS_DIR) $(SUMS_DIR) $(BLOCK_DIR)

include signoff/own.mk
include signoff/waits.mk
include signoff/spare.mk
include signoff/metal_tests.mk
include signoff/power_figure.mk
include signoff/lockstep.mk

# The fix tests compare the 6.0 and 6.1 source copies. Until their file is
# written, the target fails.
ifneq ($(wildcard $(CURDIR)/signoff/fix_tests.mk),)
include signoff/fix_tests.mk
else
.PHONY: fix-tests-rtl
fix-tests-rtl:
	@echo "FIX TESTS FAIL signoff/fix_tests.mk not found"; exit 1
endif
fix-tests-rtl: low-power-1200-src fix-src

# ------------------------------------------------------------------ continuous integration
include .ci/ci.mk

# ------------------------------------------------------------------ sign-off
# The block is rebuilt to GDS first. The sign-off command and the own checks
# then run one after the other under -k, so both run whatever the other
# gives, and either one failing fails the target.
.PHONY: signoff signoff-command
# Release 1.0 is built first, because the ECO starts from its routed layout,
# and the ECO of release 1.1 after it. The 1.2 GHz grade and the spare-cell
# base of release 3.0 follow, because they read the release 1.1 layout, and
# release 3.1 on the base. The compact derivative of release 4.0 is built
# once its flow through placement has passed the checks that continuous
# integration ran on it up to release 4.0 (ci-compact-flow), then release
# 5.0, because it takes the outline and pins of the final 4.0 layout,
# release 6.0 on those of 5.0, and release 6.1 last on those of 6.0. Each
# configuration runs the whole sign-off and the own checks run on each
# layout, the spare check and its deliberate faults on the base, on 4.0,
# 5.0, 6.0 and 6.1, the armed flag's power-up run on the netlists of 3.0,
# 3.1, 4.0, 5.0, 6.0 and 6.1, the power figure and lockstep runs of 5.0
# against 4.0, the one-layout power figures of 6.0 and 6.1, the printed-line
# comparison and lockstep report of 6.0 against 5.0 with their faults, the
# fix tests on the 6.0 and 6.1 sources, and the printed-line comparison with
# its delayed copy and the lockstep report of 6.1 against 6.0.
signoff: final gds
	@$(MAKE) --no-print-directory eco
	@$(MAKE) --no-print-directory grade
	@$(MAKE) --no-print-directory spare
	@$(MAKE) --no-print-directory metal
	@$(MAKE) --no-print-directory ci-compact-flow
	@$(MAKE) --no-print-directory compact
	@$(MAKE) --no-print-directory low-power
	@$(MAKE) --no-print-directory low-power-1200
	@$(MAKE) --no-print-directory fix
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(SIGNOFF_COMMANDS) || status=1; \
	$(MAKE) --no-print-directory -k -j1 $(SIGNOFF_CHECKS) \
		SPARE_CHECK_SPEF=$(CURDIR)/build/signoff/$(DESIGN_TOP)_spare/parasitics/SS.spef || status=1; \
	exit $$status

# The sign-off runs of the levels share no folder, so SIGNOFF_JOBS of them
# may run side by side. The own checks run one at a time after them, on
# their own four cores, and the spare checks and the power figure read the
# parasitics that the sign-off runs wrote.
SIGNOFF_JOBS    ?= 1
SIGNOFF_COMMANDS = signoff-command signoff-command-eco signoff-command-grade signoff-command-spare \
	signoff-command-metal signoff-command-compact signoff-command-low-power signoff-command-low-power-1200 \
	signoff-command-fix
SIGNOFF_CHECKS   = signoff-own signoff-own-eco signoff-own-grade signoff-own-spare spare-check spare-faults \
	signoff-own-metal metal-tests-netlist signoff-own-compact compact-spare-check compact-tests-netlist \
	signoff-own-low-power low-power-spare-check low-power-tests-netlist power-figure lockstep lockstep-faults \
	signoff-own-low-power-1200 low-power-1200-spare-check low-power-1200-tests-netlist power-figure-low-power-1200 \
	low-power-1200-waits low-power-1200-waits-delayed low-power-1200-lockstep low-power-1200-lockstep-fault \
	signoff-own-fix fix-spare-check fix-tests-netlist fix-tests-rtl power-figure-fix fix-waits fix-waits-delayed fix-lockstep

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_CONFIG   = signoff/kava_rbe_eco.toml
GRADE_SIGNOFF_CONFIG = signoff/kava_rbe_1200.toml
SPARE_SIGNOFF_CONFIG = signoff/kava_rbe_spare.toml
METAL_SIGNOFF_CONFIG = signoff/kava_rbe_metal.toml
COMPACT_SIGNOFF_CONFIG = signoff/kava_rbe_compact.toml
POWER_SIGNOFF_CONFIG   = signoff/kava_rbe_low_power.toml
.PHONY: signoff-command-eco signoff-command-grade signoff-command-spare signoff-command-metal signoff-command-compact \
	signoff-command-low-power
signoff-command:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-command-eco:
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-command-grade:
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-command-spare:
	$(SIGNOFF) run $(SPARE_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-command-metal:
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-command-compact:
	$(SIGNOFF) run $(COMPACT_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-command-low-power:
	$(SIGNOFF) run $(POWER_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

# ------------------------------------------------------------------ functional ECO
# The patched sources, their netlist and the ECO layout stay under build/eco
# and build/kava_rbe_eco, with sums of their own, so that no stage of 1.0 is
# touched. Every patch in eco/ is applied to a copy of rtl/, tb/ and
# design.json, and the layout is changed from the routed 1.0 database.
ECO_SRC      = $(ECO_DIR)/src
ECO_MANIFEST = $(ECO_SRC)/manifest.md5
ECO_COMPARE  = $(ECO_DIR)/flow/compare
ECO_SUMS_DIR = $(ECO_DIR)/sums
ECO_SOURCES  = $(sort $(wildcard $(CURDIR)/rtl/* $(CURDIR)/tb/*)) $(CURDIR)/design.json
ABC_EXE     ?= $(shell command -v yosys-abc)

eco_sums = $(patsubst $(CURDIR)/%,$(ECO_SUMS_DIR)/%.md5,$(abspath $(1)))

$(ECO_SUMS_DIR)/%.md5: $(CURDIR)/% FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# Outputs of 1.0 are read as they stand. They are summed by name and never
# named as prerequisites, so that no ECO target starts a stage of 1.0.
ECO_START_SUMS = $(ECO_SUMS_DIR)/start
start_sums = $(patsubst $(CURDIR)/%,$(ECO_START_SUMS)/%.md5,$(abspath $(1)))

$(ECO_START_SUMS)/%.md5: FORCE
	@test -s $(CURDIR)/$* || { echo "$(CURDIR)/$* is missing: build release 1.0 first"; exit 1; }
	@mkdir -p $(@D)
	@md5sum $(CURDIR)/$* | cmp -s - $@ || md5sum $(CURDIR)/$* > $@

.PHONY: eco-src eco-synth eco-compare eco-patch eco-route eco-final eco
eco-src:     $(ECO_MANIFEST) $(ECO_DIR)/design.json
eco-synth:   $(ECO_RESULTS_DIR)/1_synth.v $(ECO_BLOCK_DIR)/synth/synth.v
eco-compare: $(ECO_COMPARE)/edits.txt
eco-patch:   $(ECO_RESULTS_DIR)/eco_1_patch.odb
eco-route:   $(ECO_RESULTS_DIR)/eco_2_route.odb
eco-final:   $(ECO_BLOCK_DIR)/final/final.def
eco:         $(ECO_BLOCK_DIR)/final/final.gds $(ECO_BLOCK_DIR)/synth/synth.v $(ECO_DIR)/design.json

# The patches are applied in order to a copy of rtl/, tb/ and design.json.
# The manifest is written again only when the patched sources change.
define patched_copy
rm -rf $(1).new && mkdir -p $(1).new
cp -r $(CURDIR)/rtl $(CURDIR)/tb $(CURDIR)/design.json $(1).new/
for patch in $(2); do \
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(1).new < $$patch \
		|| { echo "$$patch does not apply"; exit 1; }; \
done
! find $(1).new -name '*.rej' | grep .
cd $(1).new && find . -type f | sort | xargs md5sum > manifest.md5.new
if cmp -s $(1).new/manifest.md5.new $(1)/manifest.md5; then rm -rf $(1).new; else \
	mv $(1).new/manifest.md5.new $(1).new/manifest.md5; \
	rm -rf $(1) && mv $(1).new $(1); fi
endef

$(ECO_MANIFEST): $(call eco_sums,$(ECO_SOURCES) $(ECO_PATCHES))
	test -n "$(strip $(ECO_PATCHES))" || { echo "no ECO patch in eco/"; exit 1; }
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))

# The design description of the patched copy, for the ECO sign-off. Paths
# into rtl/ and tb/ point at the copy.
$(ECO_DIR)/design.json: $(ECO_MANIFEST)
	python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[1])); \
		move = lambda path: sys.argv[2] + "/" + path if path.startswith(("rtl/", "tb/")) else path; \
		design["files"] = [move(path) for path in design["files"]]; \
		design["bench"]["files"] = [move(path) for path in design["bench"]["files"]]; \
		json.dump(design, open(sys.argv[3], "w"), indent=2)' \
		$(ECO_SRC)/design.json $(patsubst $(CURDIR)/%,%,$(ECO_SRC)) $@

# Under GRADE=1200 the flow variables name the grade's results, so the ECO
# stages are left out there, to avoid a grade target reaching into them,
# and so under COMPACT=1.
ifeq ($(GRADE)$(COMPACT),)
include tools/eco.mk

$(ECO_BLOCK_DIR)/synth/synth.v: $(call eco_sums,$(ECO_RESULTS_DIR)/1_synth.v)
	mkdir -p $(@D)
	cp $(ECO_RESULTS_DIR)/1_synth.v $@

# ------------------------------------------------------------------ changed endpoints
# Each endpoint of the patched netlist is compared with the 1.0 netlist in a
# miter, which ABC reduces. What it does not prove equal counts as changed,
# and its cone is copied into the layout.
ECO_NETLISTS = --golden $(RESULTS_DIR)/1_synth.v --patched $(ECO_RESULTS_DIR)/1_synth.v --points $(ECO_COMPARE)/points.txt

$(ECO_COMPARE)/reduced.aig: $(call start_sums,$(RESULTS_DIR)/1_synth.v) $(call eco_sums,$(ECO_RESULTS_DIR)/1_synth.v $(FLOW_DIR)/eco_diff.py)
	test -x "$(ABC_EXE)" || { echo "ABC not found"; exit 1; }
	mkdir -p $(ECO_COMPARE) $(ECO_LOGS_DIR)
	python3 $(FLOW_DIR)/eco_diff.py miter $(ECO_NETLISTS) --out $(ECO_COMPARE)/miter.aig > $(ECO_LOGS_DIR)/eco_0_compare.log 2>&1 \
		|| { tail -20 $(ECO_LOGS_DIR)/eco_0_compare.log; exit 1; }
	cd $(ECO_COMPARE) && $(ABC_EXE) -c "read_aiger miter.aig; strash; fraig; fraig -C 1000000; write_aiger reduced.aig" \
		>> $(ECO_LOGS_DIR)/eco_0_compare.log 2>&1 || { tail -20 $(ECO_LOGS_DIR)/eco_0_compare.log; exit 1; }
	test -s $@

$(ECO_COMPARE)/edits.txt: $(ECO_COMPARE)/reduced.aig $(call start_sums,$(RESULTS_DIR)/5_3_eco.v) $(call eco_sums,$(FLOW_DIR)/eco_diff.py)
	python3 $(FLOW_DIR)/eco_diff.py edits $(ECO_NETLISTS) --reduced $< --layout $(RESULTS_DIR)/5_3_eco.v \
		--abc $(ABC_EXE) --out $@ --report $(ECO_REPORTS_DIR)/eco_0_compare.rpt >> $(ECO_LOGS_DIR)/eco_0_compare.log 2>&1 \
		|| { tail -20 $(ECO_LOGS_DIR)/eco_0_compare.log; exit 1; }
	head -8 $(ECO_REPORTS_DIR)/eco_0_compare.rpt

# ------------------------------------------------------------------ ECO layout
ECO_STAGE = test -x "$(OPENROAD_EXE)" || { echo "layout tool not found"; exit 1; }; \
	mkdir -p $(ECO_RESULTS_DIR) $(ECO_REPORTS_DIR) $(ECO_LOGS_DIR); \
	ECO_EDITS=$(ECO_COMPARE)/edits.txt RESULTS_DIR=$(ECO_RESULTS_DIR) REPORTS_DIR=$(ECO_REPORTS_DIR) \
	LOGS_DIR=$(ECO_LOGS_DIR) $(OPENROAD_CMD) $(FLOW_DIR)/$(1).tcl > $(ECO_LOGS_DIR)/$(2).log 2>&1 \
	|| { tail -30 $(ECO_LOGS_DIR)/$(2).log; exit 1; }
ECO_INPUTS = $(call eco_sums,$(1) $(COMMON) $(FLOW_DIR)/eco_settings.mk $(MODE_SDCS))

$(ECO_RESULTS_DIR)/eco_1_patch.odb: $(call ECO_INPUTS,$(ECO_COMPARE)/edits.txt $(FLOW_DIR)/eco_patch.tcl) \
		$(call start_sums,$(ECO_START) $(ECO_START_SPEF))
	$(call ECO_STAGE,eco_patch,eco_1_patch)

$(ECO_RESULTS_DIR)/eco_2_route.odb: $(call ECO_INPUTS,$(ECO_RESULTS_DIR)/eco_1_patch.odb $(FLOW_DIR)/eco_route.tcl)
	$(call ECO_STAGE,eco_route,eco_2_route)

$(ECO_RESULTS_DIR)/eco_3_final.odb: $(call ECO_INPUTS,$(ECO_RESULTS_DIR)/eco_2_route.odb $(FLOW_DIR)/eco_final.tcl)
	$(call ECO_STAGE,eco_final,eco_3_final)

$(ECO_BLOCK_DIR)/final/final.def: $(ECO_RESULTS_DIR)/eco_3_final.odb
	test -s $@

ECO_GDS_INPUTS = $(ECO_BLOCK_DIR)/final/final.def $(FLOW_DIR)/gds.py $(FLOW_DIR)/settings.mk $(FLOW_DIR)/eco_settings.mk
$(ECO_BLOCK_DIR)/final/final.gds: $(call eco_sums,$(ECO_GDS_INPUTS))
	test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with KLayout"; exit 1; }
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py $(ECO_BLOCK_DIR)/final/final.def $@ > $(ECO_LOGS_DIR)/eco_4_gds.log 2>&1 \
		|| { tail -30 $(ECO_LOGS_DIR)/eco_4_gds.log; exit 1; }

# The cells that the ECO removes and the flops that it adds are excepted
# from the frozen checks of its sign-off. The list is written to eco/ and
# committed with each new patch, so that sign-off holds the layout to it.
.PHONY: eco-frozen
eco-frozen: $(ECO_RESULTS_DIR)/eco_1_patch.odb
	python3 $(FLOW_DIR)/eco_diff.py frozen --cells $(ECO_REPORTS_DIR)/eco_1_patch_cells.rpt \
		--scan $(ECO_REPORTS_DIR)/eco_1_patch_scan.rpt --out $(CURDIR)/eco/frozen.toml
endif

# ------------------------------------------------------------------ spare-cell base
# Release 3.0 adds spare groups to the routed release 1.1 layout, which is
# read as it stands: it is summed by name and never named as a
# prerequisite, so that no spare target starts a stage of 1.0 or 1.1.
SPARE_SUMS_DIR   = $(SPARE_DIR)/sums
SPARE_START_SUMS = $(SPARE_SUMS_DIR)/start
spare_sums       = $(patsubst $(CURDIR)/%,$(SPARE_SUMS_DIR)/%.md5,$(abspath $(1)))
spare_start_sums = $(patsubst $(CURDIR)/%,$(SPARE_START_SUMS)/%.md5,$(abspath $(1)))

$(SPARE_SUMS_DIR)/%.md5: $(CURDIR)/% FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

$(SPARE_START_SUMS)/%.md5: FORCE
	@test -s $(CURDIR)/$* || { echo "$(CURDIR)/$* is missing: build release 1.1 first (make eco)"; exit 1; }
	@mkdir -p $(@D)
	@md5sum $(CURDIR)/$* | cmp -s - $@ || md5sum $(CURDIR)/$* > $@

SPARE_STAGE = test -x "$(OPENROAD_EXE)" || { echo "layout tool not found"; exit 1; }; \
	mkdir -p $(SPARE_RESULTS_DIR) $(SPARE_REPORTS_DIR) $(SPARE_LOGS_DIR); \
	RESULTS_DIR=$(SPARE_RESULTS_DIR) REPORTS_DIR=$(SPARE_REPORTS_DIR) LOGS_DIR=$(SPARE_LOGS_DIR) \
	$(OPENROAD_CMD) $(FLOW_DIR)/$(1).tcl > $(SPARE_LOGS_DIR)/$(2).log 2>&1 \
	|| { tail -30 $(SPARE_LOGS_DIR)/$(2).log; exit 1; }
SPARE_INPUTS = $(call spare_sums,$(1) $(COMMON) $(FLOW_DIR)/spare_settings.mk $(FLOW_DIR)/spare_walk.tcl $(MODE_SDCS))

.PHONY: spare spare-place spare-route spare-swap spare-final
spare-place: $(SPARE_RESULTS_DIR)/spare_1_place.odb
spare-route: $(SPARE_RESULTS_DIR)/spare_2_route.odb
spare-swap:  $(SPARE_RESULTS_DIR)/spare_3_swap.odb
spare-final: $(SPARE_BLOCK_DIR)/final/final.def
spare:       $(SPARE_BLOCK_DIR)/final/final.gds

$(SPARE_RESULTS_DIR)/spare_1_place.odb: $(call SPARE_INPUTS,$(FLOW_DIR)/spare_place.tcl) \
		$(call spare_start_sums,$(SPARE_START))
	$(call SPARE_STAGE,spare_place,spare_1_place)

$(SPARE_RESULTS_DIR)/spare_2_route.odb: $(call SPARE_INPUTS,$(SPARE_RESULTS_DIR)/spare_1_place.odb $(FLOW_DIR)/spare_route.tcl)
	$(call SPARE_STAGE,spare_route,spare_2_route)

$(SPARE_RESULTS_DIR)/spare_3_swap.odb: $(call SPARE_INPUTS,$(SPARE_RESULTS_DIR)/spare_2_route.odb $(FLOW_DIR)/spare_swap.tcl)
	$(call SPARE_STAGE,spare_swap,spare_3_swap)

$(SPARE_RESULTS_DIR)/spare_4_final.odb: $(call SPARE_INPUTS,$(SPARE_RESULTS_DIR)/spare_3_swap.odb $(FLOW_DIR)/spare_final.tcl)
	$(call SPARE_STAGE,spare_final,spare_4_final)

$(SPARE_BLOCK_DIR)/final/final.def $(SPARE_TABLE): $(SPARE_RESULTS_DIR)/spare_4_final.odb
	test -s $(SPARE_BLOCK_DIR)/final/final.def -a -s $(SPARE_TABLE)

SPARE_GDS_INPUTS = $(SPARE_BLOCK_DIR)/final/final.def $(FLOW_DIR)/gds.py $(FLOW_DIR)/settings.mk
$(SPARE_BLOCK_DIR)/final/final.gds: $(call spare_sums,$(SPARE_GDS_INPUTS))
	test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with KLayout"; exit 1; }
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py $(SPARE_BLOCK_DIR)/final/final.def $@ > $(SPARE_LOGS_DIR)/spare_5_gds.log 2>&1 \
		|| { tail -30 $(SPARE_LOGS_DIR)/spare_5_gds.log; exit 1; }

# The base's picture marks its spare cells over the units.
.PHONY: spare-picture
spare-picture: $(CURDIR)/doc/layout_spare.png

$(CURDIR)/doc/layout_spare.png: $(call spare_sums,$(SPARE_BLOCK_DIR)/final/final.def $(FLOW_DIR)/picture.py)
	test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with KLayout"; exit 1; }
	mkdir -p $(SPARE_LOGS_DIR)
	PICTURE_SPARES=1 $(PYTHON_EXE) $(FLOW_DIR)/picture.py $(SPARE_BLOCK_DIR)/final/final.def $@ \
		> $(SPARE_LOGS_DIR)/spare_picture.log 2>&1 || { tail -30 $(SPARE_LOGS_DIR)/spare_picture.log; exit 1; }
	test -s $@

# The armed-flag fix of release 3.1 connected in memory on the base and
# timed, without saving, to show that the spares within reach can take it.
.PHONY: spare-armed-map
spare-armed-map: $(SPARE_BLOCK_DIR)/final/final.def
	$(call SPARE_STAGE,spare_armed_map,spare_armed_map)
	cat $(SPARE_REPORTS_DIR)/spare_armed_map.rpt | head -24

# The spare groups, the chain flops that a spare flop precedes and the LVT
# swaps are excepted from the frozen checks of the base's sign-off. The list
# is written to spare/ and committed, so that sign-off holds the base to it.
.PHONY: spare-frozen
spare-frozen: $(SPARE_RESULTS_DIR)/spare_3_swap.odb
	python3 $(FLOW_DIR)/spare_frozen.py --scan $(SPARE_REPORTS_DIR)/spare_1_scan.rpt \
		--swaps $(SPARE_REPORTS_DIR)/spare_3_swaps.rpt --out $(CURDIR)/spare/frozen.toml

# ------------------------------------------------------------------ release 3.1 sources
# Release 3.1 changes the register port of release 1.1 by the patches in
# metal/, applied after the release 1.1 patches to a copy under build/metal.
# Its netlist is synthesized from that copy by the script of release 1.0,
# for the equivalence proof of the metal-only layout.
METAL_MANIFEST = $(METAL_SRC)/manifest.md5
METAL_SUMS_DIR = $(METAL_DIR)/sums
metal_sums     = $(patsubst $(CURDIR)/%,$(METAL_SUMS_DIR)/%.md5,$(abspath $(1)))

$(METAL_SUMS_DIR)/%.md5: $(CURDIR)/% FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: metal-src metal-synth
metal-src:   $(METAL_MANIFEST) $(METAL_DIR)/design.json
metal-synth: $(METAL_BLOCK_DIR)/synth/synth.v

$(METAL_MANIFEST): $(call metal_sums,$(ECO_SOURCES) $(METAL_PATCHES))
	test -n "$(strip $(wildcard $(CURDIR)/metal/*.patch))" || { echo "no patch in metal/"; exit 1; }
	$(call patched_copy,$(METAL_SRC),$(METAL_PATCHES))

$(METAL_DIR)/design.json: $(METAL_MANIFEST) $(CURDIR)/signoff/design_copy.py
	python3 $(CURDIR)/signoff/design_copy.py $(METAL_SRC)/design.json \
		$(patsubst $(CURDIR)/%,%,$(METAL_SRC)) $@

ifeq ($(GRADE)$(COMPACT),)
include tools/metal.mk

$(METAL_BLOCK_DIR)/synth/synth.v: $(call metal_sums,$(METAL_RESULTS_DIR)/1_synth.v)
	mkdir -p $(@D)
	cp $(METAL_RESULTS_DIR)/1_synth.v $@
endif

# ------------------------------------------------------------------ release 3.1 layout
# The fix is made on the final release 3.0 database, which is read as it
# stands: summed by name, never named as a prerequisite, so that no target
# of release 3.1 starts a stage of an earlier release.
METAL_START_SUMS = $(METAL_SUMS_DIR)/start
metal_start_sums = $(patsubst $(CURDIR)/%,$(METAL_START_SUMS)/%.md5,$(abspath $(1)))

$(METAL_START_SUMS)/%.md5: FORCE
	@test -s $(CURDIR)/$* || { echo "$(CURDIR)/$* is missing: build release 3.0 first (make spare)"; exit 1; }
	@mkdir -p $(@D)
	@md5sum $(CURDIR)/$* | cmp -s - $@ || md5sum $(CURDIR)/$* > $@

METAL_STAGE = test -x "$(OPENROAD_EXE)" || { echo "layout tool not found"; exit 1; }; \
	mkdir -p $(METAL_RESULTS_DIR) $(METAL_REPORTS_DIR) $(METAL_LOGS_DIR); \
	RESULTS_DIR=$(METAL_RESULTS_DIR) REPORTS_DIR=$(METAL_REPORTS_DIR) LOGS_DIR=$(METAL_LOGS_DIR) \
	$(OPENROAD_CMD) $(FLOW_DIR)/$(1).tcl > $(METAL_LOGS_DIR)/$(2).log 2>&1 \
	|| { tail -30 $(METAL_LOGS_DIR)/$(2).log; exit 1; }
METAL_INPUTS = $(call metal_sums,$(1) $(COMMON) $(FLOW_DIR)/metal_settings.mk $(FLOW_DIR)/spare_walk.tcl $(MODE_SDCS))

.PHONY: metal metal-connect metal-route metal-final
metal-connect: $(METAL_RESULTS_DIR)/metal_1_connect.odb
metal-route:   $(METAL_RESULTS_DIR)/metal_2_route.odb
metal-final:   $(METAL_BLOCK_DIR)/final/final.def
metal:         $(METAL_BLOCK_DIR)/final/final.gds $(METAL_BLOCK_DIR)/synth/synth.v $(METAL_DIR)/design.json

$(METAL_RESULTS_DIR)/metal_1_connect.odb: $(call METAL_INPUTS,$(FLOW_DIR)/metal_connect.tcl $(FLOW_DIR)/armed_fix.tcl) \
		$(call metal_start_sums,$(METAL_START))
	$(call METAL_STAGE,metal_connect,metal_1_connect)
	cat $(METAL_REPORTS_DIR)/metal_1_connect.rpt

$(METAL_RESULTS_DIR)/metal_2_route.odb: $(call METAL_INPUTS,$(METAL_RESULTS_DIR)/metal_1_connect.odb $(FLOW_DIR)/metal_route.tcl)
	$(call METAL_STAGE,metal_route,metal_2_route)

$(METAL_RESULTS_DIR)/metal_3_final.odb: $(call METAL_INPUTS,$(METAL_RESULTS_DIR)/metal_2_route.odb $(FLOW_DIR)/metal_final.tcl) \
		$(call metal_start_sums,$(SPARE_TABLE))
	$(call METAL_STAGE,metal_final,metal_3_final)
	head -12 $(METAL_REPORTS_DIR)/metal.rpt

$(METAL_BLOCK_DIR)/final/final.def $(METAL_SPARE_TABLE): $(METAL_RESULTS_DIR)/metal_3_final.odb
	test -s $(METAL_BLOCK_DIR)/final/final.def -a -s $(METAL_SPARE_TABLE)

METAL_GDS_INPUTS = $(METAL_BLOCK_DIR)/final/final.def $(FLOW_DIR)/gds.py $(FLOW_DIR)/settings.mk
$(METAL_BLOCK_DIR)/final/final.gds: $(call metal_sums,$(METAL_GDS_INPUTS))
	test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with KLayout"; exit 1; }
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py $(METAL_BLOCK_DIR)/final/final.def $@ > $(METAL_LOGS_DIR)/metal_4_gds.log 2>&1 \
		|| { tail -30 $(METAL_LOGS_DIR)/metal_4_gds.log; exit 1; }

# Release 3.1's picture: the whole block beside a close view of the fix's
# spare group with its rerouted nets.
.PHONY: metal-picture
metal-picture: $(CURDIR)/doc/layout_metal.png

$(CURDIR)/doc/layout_metal.png: $(call metal_sums,$(METAL_BLOCK_DIR)/final/final.def $(FLOW_DIR)/picture_fix.py)
	test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with KLayout"; exit 1; }
	mkdir -p $(METAL_LOGS_DIR)
	$(PYTHON_EXE) $(FLOW_DIR)/picture_fix.py $(METAL_BLOCK_DIR)/final/final.def $(METAL_REPORTS_DIR)/metal_1_nets.rpt $@ \
		> $(METAL_LOGS_DIR)/metal_picture.log 2>&1 || { tail -30 $(METAL_LOGS_DIR)/metal_picture.log; exit 1; }
	test -s $@

# ------------------------------------------------------------------ speed grade
# The 1.2 GHz grade is built by the stages of release 1.0 from its own
# patched copy, with GRADE=1200 moving every result under build/grade.
GRADE_MANIFEST = $(GRADE_SRC)/manifest.md5
GRADE_SUMS_DIR = $(GRADE_DIR)/sums
grade_sums     = $(patsubst $(CURDIR)/%,$(GRADE_SUMS_DIR)/%.md5,$(abspath $(1)))
GRADE_MAKE     = $(MAKE) --no-print-directory GRADE=1200 SUMS_DIR=$(GRADE_SUMS_DIR)

$(GRADE_SUMS_DIR)/%.md5: $(CURDIR)/% FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: grade-src grade grade-place grade-route
grade-src: $(GRADE_MANIFEST) $(GRADE_DIR)/design.json

$(GRADE_MANIFEST): $(call grade_sums,$(ECO_SOURCES) $(GRADE_PATCHES))
	$(call patched_copy,$(GRADE_SRC),$(GRADE_PATCHES))

$(GRADE_DIR)/design.json: $(GRADE_MANIFEST) $(CURDIR)/signoff/design_copy.py
	python3 $(CURDIR)/signoff/design_copy.py $(GRADE_SRC)/design.json \
		$(patsubst $(CURDIR)/%,%,$(GRADE_SRC)) $@ --period $(GRADE_PERIOD_NS)

grade-place: grade-src
	@$(GRADE_MAKE) place

grade-route: grade-src
	@$(GRADE_MAKE) route

grade: grade-src
	@$(GRADE_MAKE) final gds

# Worst paths of the grade's layout after its sign-off run, and its picture.
.PHONY: grade-paths grade-picture
grade-paths:
	@$(GRADE_MAKE) paths PATHS_SPEF_DIR=$(CURDIR)/build/signoff/$(GRADE_NAME)/parasitics \
		$(addprefix -o ,$(addprefix $(GRADE_BLOCK_DIR)/final/,final.def final.odb))

grade-picture: $(CURDIR)/doc/layout_1200.png

$(CURDIR)/doc/layout_1200.png: $(call grade_sums,$(GRADE_BLOCK_DIR)/final/final.def $(FLOW_DIR)/picture.py)
	test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with KLayout"; exit 1; }
	mkdir -p $(GRADE_DIR)/flow/logs
	$(PYTHON_EXE) $(FLOW_DIR)/picture.py $(GRADE_BLOCK_DIR)/final/final.def $@ \
		> $(GRADE_DIR)/flow/logs/6_picture.log 2>&1 || { tail -30 $(GRADE_DIR)/flow/logs/6_picture.log; exit 1; }
	test -s $@

# ------------------------------------------------------------------ release 4.0, compact derivative
# Release 4.0 is built by the stages of release 1.0 from the release 3.1
# patched copy on its own outline, with COMPACT=1 moving every result under
# build/compact. The spare stages of release 3.0 then add the spare groups
# to the routed layout, and write the level's copies to build/kava_rbe_compact.
COMPACT_SUMS_DIR   = $(COMPACT_DIR)/sums
COMPACT_MAKE       = $(MAKE) --no-print-directory COMPACT=1 COMPACT_DIR=$(COMPACT_DIR) SUMS_DIR=$(COMPACT_SUMS_DIR)
COMPACT_FLOW_BLOCK = $(COMPACT_DIR)/flow/block
COMPACT_SPARE_DIR  = $(COMPACT_DIR)/spare
compact_sums       = $(patsubst $(CURDIR)/%,$(COMPACT_SUMS_DIR)/%.md5,$(abspath $(1)))

$(COMPACT_SUMS_DIR)/%.md5: $(CURDIR)/% FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: compact compact-place compact-groute compact-route compact-flow compact-spares
compact-place: metal-src
	@$(COMPACT_MAKE) place

compact-groute: metal-src
	@$(COMPACT_MAKE) groute

compact-route: metal-src
	@$(COMPACT_MAKE) route

compact-flow: metal-src
	@$(COMPACT_MAKE) final

compact: compact-flow $(METAL_DIR)/design.json
	@$(MAKE) --no-print-directory compact-spares

compact-spares: $(COMPACT_BLOCK_DIR)/final/final.gds $(COMPACT_BLOCK_DIR)/synth/synth.v

# The spare stages read the routed layout of the flow as it stands.
COMPACT_SPARE_STAGE = test -x "$(OPENROAD_EXE)" || { echo "layout tool not found"; exit 1; }; \
	mkdir -p $(COMPACT_SPARE_DIR)/results $(COMPACT_SPARE_DIR)/reports $(COMPACT_SPARE_DIR)/logs; \
	RESULTS_DIR=$(COMPACT_SPARE_DIR)/results REPORTS_DIR=$(COMPACT_SPARE_DIR)/reports LOGS_DIR=$(COMPACT_SPARE_DIR)/logs \
	SPARE_START=$(COMPACT_FLOW_BLOCK)/final/final.odb SPARE_BLOCK_DIR=$(COMPACT_BLOCK_DIR) SPARE_TABLE=$(COMPACT_SPARE_TABLE) \
	SPARE_GROW_STEPS=$(COMPACT_SPARE_GROW_STEPS) SPARE_LEVEL=$(COMPACT_NAME) \
	$(OPENROAD_CMD) $(FLOW_DIR)/$(1).tcl > $(COMPACT_SPARE_DIR)/logs/$(2).log 2>&1 \
	|| { tail -30 $(COMPACT_SPARE_DIR)/logs/$(2).log; exit 1; }
COMPACT_SPARE_INPUTS = $(call compact_sums,$(1) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/settings.mk $(FLOW_DIR)/compact_settings.mk \
	$(FLOW_DIR)/spare_settings.mk $(FLOW_DIR)/spare_walk.tcl $(SDC_FILE) $(MODE_SDCS))

$(COMPACT_SPARE_DIR)/results/spare_1_place.odb: $(call COMPACT_SPARE_INPUTS,$(COMPACT_FLOW_BLOCK)/final/final.odb $(FLOW_DIR)/spare_place.tcl)
	$(call COMPACT_SPARE_STAGE,spare_place,spare_1_place)

$(COMPACT_SPARE_DIR)/results/spare_2_route.odb: $(call COMPACT_SPARE_INPUTS,$(COMPACT_SPARE_DIR)/results/spare_1_place.odb $(FLOW_DIR)/spare_route.tcl)
	$(call COMPACT_SPARE_STAGE,spare_route,spare_2_route)

$(COMPACT_SPARE_DIR)/results/spare_3_swap.odb: $(call COMPACT_SPARE_INPUTS,$(COMPACT_SPARE_DIR)/results/spare_2_route.odb $(FLOW_DIR)/spare_swap.tcl)
	$(call COMPACT_SPARE_STAGE,spare_swap,spare_3_swap)

$(COMPACT_SPARE_DIR)/results/spare_4_final.odb: $(call COMPACT_SPARE_INPUTS,$(COMPACT_SPARE_DIR)/results/spare_3_swap.odb $(FLOW_DIR)/spare_final.tcl)
	$(call COMPACT_SPARE_STAGE,spare_final,spare_4_final)

$(COMPACT_BLOCK_DIR)/final/final.def $(COMPACT_SPARE_TABLE): $(COMPACT_SPARE_DIR)/results/spare_4_final.odb
	test -s $(COMPACT_BLOCK_DIR)/final/final.def -a -s $(COMPACT_SPARE_TABLE)

COMPACT_GDS_INPUTS = $(COMPACT_BLOCK_DIR)/final/final.def $(FLOW_DIR)/gds.py $(FLOW_DIR)/settings.mk
$(COMPACT_BLOCK_DIR)/final/final.gds: $(call compact_sums,$(COMPACT_GDS_INPUTS))
	test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with KLayout"; exit 1; }
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py $(COMPACT_BLOCK_DIR)/final/final.def $@ > $(COMPACT_SPARE_DIR)/logs/spare_5_gds.log 2>&1 \
		|| { tail -30 $(COMPACT_SPARE_DIR)/logs/spare_5_gds.log; exit 1; }

$(COMPACT_BLOCK_DIR)/synth/synth.v: $(call compact_sums,$(COMPACT_DIR)/flow/results/1_synth.v)
	mkdir -p $(@D)
	cp $(COMPACT_DIR)/flow/results/1_synth.v $@

# Release 4.0 beside release 3.1 at one scale, for the README.
.PHONY: compact-picture
compact-picture: $(CURDIR)/doc/layout_compact.png

$(CURDIR)/doc/layout_compact.png: $(call compact_sums,$(COMPACT_BLOCK_DIR)/final/final.def $(METAL_BLOCK_DIR)/final/final.def \
		$(FLOW_DIR)/picture.py $(FLOW_DIR)/picture_pair.py)
	test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with KLayout"; exit 1; }
	mkdir -p $(COMPACT_SPARE_DIR)/logs
	$(PYTHON_EXE) $(FLOW_DIR)/picture_pair.py $@ 3.0 $(METAL_BLOCK_DIR)/final/final.def "release 3.1, 53% starting utilization" \
		$(COMPACT_BLOCK_DIR)/final/final.def "release 4.0, 65% starting utilization" \
		> $(COMPACT_SPARE_DIR)/logs/compact_picture.log 2>&1 || { tail -30 $(COMPACT_SPARE_DIR)/logs/compact_picture.log; exit 1; }
	test -s $@

# ------------------------------------------------------------------ release 5.0, low-power recovery
# Release 5.0 is release 4.0 with the clock-gate and load enables that the
# patches in power/ change, applied after the release 3.1 patches to a copy
# under build/low_power. It is built by the stages of release 1.0 on the
# outline and pins of the final 4.0 layout, with COMPACT=1 POWER=1 moving
# every result under build/low_power (flow/power_settings.mk), and the
# spare stages then write the level's copies to build/kava_rbe_low_power.
POWER_MANIFEST    = $(POWER_SRC)/manifest.md5
POWER_MAKE        = $(MAKE) --no-print-directory COMPACT=1 POWER=1 POWER_DIR=$(POWER_DIR) SUMS_DIR=$(POWER_SUMS_DIR)
POWER_FLOW_BLOCK  = $(POWER_DIR)/flow/block
POWER_SPARE_DIR   = $(POWER_DIR)/spare
power_sums        = $(patsubst $(CURDIR)/%,$(POWER_SUMS_DIR)/%.md5,$(abspath $(1)))
power_start_sums  = $(patsubst $(CURDIR)/%,$(POWER_START_SUMS)/%.md5,$(abspath $(1)))

$(POWER_SUMS_DIR)/%.md5: $(CURDIR)/% FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# Layouts of release 4.0 are summed by name and never named as
# prerequisites, so that no target of release 5.0 starts a stage of 4.0.
$(POWER_START_SUMS)/%.md5: FORCE
	@test -s $(CURDIR)/$* || { echo "$(CURDIR)/$* is missing: build release 4.0 first (make compact)"; exit 1; }
	@mkdir -p $(@D)
	@md5sum $(CURDIR)/$* | cmp -s - $@ || md5sum $(CURDIR)/$* > $@

# ------------------------------------------------------------------ release 5.0 sources
# The held-value checks of power/ are bound into the sources by a file of
# the design description, not of the bench, because sign-off holds the
# bench to the ports. Synthesis reads no such file, and the checks hold no
# logic that reaches an output. The description is written on every call
# and kept only when it differs.
POWER_DESIGN_EXTRA = $(POWER_CHECKS)

.PHONY: power-src
power-src: $(POWER_MANIFEST) $(POWER_DIR)/design.json

$(POWER_MANIFEST): $(call power_sums,$(ECO_SOURCES) $(POWER_PATCHES))
	test -n "$(strip $(POWER_OWN_PATCHES))" || { echo "no patch in power/"; exit 1; }
	$(call patched_copy,$(POWER_SRC),$(POWER_PATCHES))

$(POWER_DIR)/design.json: $(POWER_MANIFEST) FORCE
	@python3 $(CURDIR)/signoff/design_copy.py $(POWER_SRC)/design.json $(patsubst $(CURDIR)/%,%,$(POWER_SRC)) $@.new \
		$(addprefix --design-file ,$(patsubst $(CURDIR)/%,%,$(POWER_DESIGN_EXTRA))) $(POWER_DESIGN_FLAGS)
	@cmp -s $@.new $@ && rm $@.new || { mv $@.new $@; echo "wrote $@"; }

# ------------------------------------------------------------------ release 5.0 layout
.PHONY: low-power low-power-place low-power-groute low-power-route low-power-flow low-power-spares
low-power-place: metal-src power-src
	@$(POWER_MAKE) place

low-power-groute: metal-src power-src
	@$(POWER_MAKE) groute

low-power-route: metal-src power-src
	@$(POWER_MAKE) route

low-power-flow: metal-src power-src
	@$(POWER_MAKE) final

low-power: low-power-flow
	@$(MAKE) --no-print-directory low-power-spares

low-power-spares: $(POWER_BLOCK_DIR)/final/final.gds $(POWER_BLOCK_DIR)/synth/synth.v

# The spare stages read the routed layout of the flow as it stands.
POWER_SPARE_STAGE = test -x "$(OPENROAD_EXE)" || { echo "layout tool not found"; exit 1; }; \
	mkdir -p $(POWER_SPARE_DIR)/results $(POWER_SPARE_DIR)/reports $(POWER_SPARE_DIR)/logs; \
	RESULTS_DIR=$(POWER_SPARE_DIR)/results REPORTS_DIR=$(POWER_SPARE_DIR)/reports LOGS_DIR=$(POWER_SPARE_DIR)/logs \
	SPARE_START=$(POWER_FLOW_BLOCK)/final/final.odb SPARE_BLOCK_DIR=$(POWER_BLOCK_DIR) SPARE_TABLE=$(POWER_SPARE_TABLE) \
	SPARE_GROW_STEPS=$(COMPACT_SPARE_GROW_STEPS) SPARE_LEVEL=$(POWER_NAME) \
	$(OPENROAD_CMD) $(FLOW_DIR)/$(1).tcl > $(POWER_SPARE_DIR)/logs/$(2).log 2>&1 \
	|| { tail -30 $(POWER_SPARE_DIR)/logs/$(2).log; exit 1; }
POWER_SPARE_INPUTS = $(call power_sums,$(1) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/settings.mk $(FLOW_DIR)/compact_settings.mk \
	$(FLOW_DIR)/power_settings.mk $(POWER_GRADE_SETTINGS) $(SPARE_MARGIN_LIST) $(FLOW_DIR)/spare_settings.mk $(FLOW_DIR)/spare_walk.tcl \
	$(SDC_FILE) $(MODE_SDCS))

$(POWER_SPARE_DIR)/results/spare_1_place.odb: $(call POWER_SPARE_INPUTS,$(POWER_FLOW_BLOCK)/final/final.odb $(FLOW_DIR)/spare_place.tcl)
	$(call POWER_SPARE_STAGE,spare_place,spare_1_place)

$(POWER_SPARE_DIR)/results/spare_2_route.odb: $(call POWER_SPARE_INPUTS,$(POWER_SPARE_DIR)/results/spare_1_place.odb $(FLOW_DIR)/spare_route.tcl)
	$(call POWER_SPARE_STAGE,spare_route,spare_2_route)

$(POWER_SPARE_DIR)/results/spare_3_swap.odb: $(call POWER_SPARE_INPUTS,$(POWER_SPARE_DIR)/results/spare_2_route.odb $(FLOW_DIR)/spare_swap.tcl)
	$(call POWER_SPARE_STAGE,spare_swap,spare_3_swap)

$(POWER_SPARE_DIR)/results/spare_4_final.odb: $(call POWER_SPARE_INPUTS,$(POWER_SPARE_DIR)/results/spare_3_swap.odb $(FLOW_DIR)/spare_final.tcl)
	$(call POWER_SPARE_STAGE,spare_final,spare_4_final)

$(POWER_BLOCK_DIR)/final/final.def $(POWER_SPARE_TABLE): $(POWER_SPARE_DIR)/results/spare_4_final.odb
	test -s $(POWER_BLOCK_DIR)/final/final.def -a -s $(POWER_SPARE_TABLE)

POWER_GDS_INPUTS = $(POWER_BLOCK_DIR)/final/final.def $(FLOW_DIR)/gds.py $(FLOW_DIR)/settings.mk
$(POWER_BLOCK_DIR)/final/final.gds: $(call power_sums,$(POWER_GDS_INPUTS))
	test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with KLayout"; exit 1; }
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py $(POWER_BLOCK_DIR)/final/final.def $@ > $(POWER_SPARE_DIR)/logs/spare_5_gds.log 2>&1 \
		|| { tail -30 $(POWER_SPARE_DIR)/logs/spare_5_gds.log; exit 1; }

$(POWER_BLOCK_DIR)/synth/synth.v: $(call power_sums,$(POWER_DIR)/flow/results/1_synth.v)
	mkdir -p $(@D)
	cp $(POWER_DIR)/flow/results/1_synth.v $@

# Release 5.0 beside release 4.0 at one scale, for the README.
.PHONY: low-power-picture
low-power-picture: $(CURDIR)/doc/layout_low_power.png

$(CURDIR)/doc/layout_low_power.png: $(call power_sums,$(POWER_BLOCK_DIR)/final/final.def $(FLOW_DIR)/picture.py \
		$(FLOW_DIR)/picture_pair.py) $(call power_start_sums,$(COMPACT_BLOCK_DIR)/final/final.def)
	test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with KLayout"; exit 1; }
	mkdir -p $(POWER_SPARE_DIR)/logs
	$(PYTHON_EXE) $(FLOW_DIR)/picture_pair.py $@ 3.0 $(COMPACT_BLOCK_DIR)/final/final.def "release 4.0" \
		$(POWER_BLOCK_DIR)/final/final.def "release 5.0, outline and pins of 4.0" \
		> $(POWER_SPARE_DIR)/logs/low_power_picture.log 2>&1 || { tail -30 $(POWER_SPARE_DIR)/logs/low_power_picture.log; exit 1; }
	test -s $@

# ------------------------------------------------------------------ release 6.0, 1.2 GHz grade of 5.0
# Release 6.0 is built by the targets of release 5.0 in a make of its own
# with POWER_GRADE=1200 and the level's name, folder and start layout, so
# that every result lands under build/low_power_1200 and
# build/kava_rbe_low_power_1200 (flow/power_1200_settings.mk). The final
# release 5.0 layout is read as it stands, never rebuilt from here.
POWER_1200_MAKE = $(MAKE) --no-print-directory POWER_GRADE=1200 POWER_NAME=$(POWER_1200_NAME) \
	POWER_DIR=$(POWER_1200_DIR) POWER_START_DEF=$(POWER_1200_START_DEF)
POWER_1200_BLOCK_DIR     = $(CURDIR)/build/$(POWER_1200_NAME)
POWER_1200_SIGNOFF_CONFIG = signoff/kava_rbe_low_power_1200.toml

.PHONY: low-power-1200 low-power-1200-src low-power-1200-place low-power-1200-groute low-power-1200-route \
	low-power-1200-flow signoff-command-low-power-1200
low-power-1200-src:
	@$(POWER_1200_MAKE) power-src

low-power-1200-place:
	@$(POWER_1200_MAKE) low-power-place

low-power-1200-groute:
	@$(POWER_1200_MAKE) low-power-groute

low-power-1200-route:
	@$(POWER_1200_MAKE) low-power-route

low-power-1200-flow:
	@$(POWER_1200_MAKE) low-power-flow

low-power-1200:
	@$(POWER_1200_MAKE) low-power

signoff-command-low-power-1200:
	$(SIGNOFF) run $(POWER_1200_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

# ------------------------------------------------------------------ release 6.0 checks
# The own checks, spare check and armed-flag run of release 5.0 on the 6.0
# layout, in its own make, and its power figure in the one-layout form, with
# the workload at 0.833 ns and no target.
.PHONY: signoff-own-low-power-1200 low-power-1200-spare-check low-power-1200-tests-netlist power-figure-low-power-1200
signoff-own-low-power-1200:
	@$(POWER_1200_MAKE) signoff-own-low-power

low-power-1200-spare-check:
	@$(POWER_1200_MAKE) low-power-spare-check

low-power-1200-tests-netlist:
	@$(POWER_1200_MAKE) low-power-tests-netlist

power-figure-low-power-1200:
	@$(MAKE) --no-print-directory power-figure-compact POWER_FIGURE_SDC=$(CONSTRAINTS_DIR)/kava_rbe_1200_func.sdc \
		POWER_FIGURE_FIRST_NAME=$(POWER_1200_NAME) \
		POWER_FIGURE_FIRST_NETLIST=$(POWER_1200_BLOCK_DIR)/final/final.v \
		POWER_FIGURE_FIRST_DEF=$(POWER_1200_BLOCK_DIR)/final/final.def \
		POWER_FIGURE_FIRST_SPEF=$(CURDIR)/build/signoff/$(POWER_1200_NAME)/parasitics/TT.spef \
		POWER_FIGURE_FIRST_BENCH="$(call power_figure_bench,$(POWER_1200_DIR)/design.json)" \
		POWER_FIGURE_FIRST_RUN="+test=workload +period_ns=$(POWER_1200_PERIOD_NS)"

# Release 6.0 beside release 5.0 at one scale, for the README.
.PHONY: low-power-1200-picture
low-power-1200-picture: $(CURDIR)/doc/layout_low_power_1200.png

$(CURDIR)/doc/layout_low_power_1200.png: $(call power_sums,$(POWER_1200_BLOCK_DIR)/final/final.def $(POWER_BLOCK_DIR)/final/final.def \
		$(FLOW_DIR)/picture.py $(FLOW_DIR)/picture_pair.py)
	test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with KLayout"; exit 1; }
	mkdir -p $(POWER_1200_DIR)/spare/logs
	$(PYTHON_EXE) $(FLOW_DIR)/picture_pair.py $@ 3.0 $(POWER_BLOCK_DIR)/final/final.def "release 5.0, 1.0 GHz" \
		$(POWER_1200_BLOCK_DIR)/final/final.def "release 6.0, 1.2 GHz on the outline and pins of 5.0" \
		> $(POWER_1200_DIR)/spare/logs/low_power_1200_picture.log 2>&1 \
		|| { tail -30 $(POWER_1200_DIR)/spare/logs/low_power_1200_picture.log; exit 1; }
	test -s $@

# Worst paths of release 6.0 after its sign-off run, and those of the final
# 5.0 layout timed with the grade's constraints and the 5.0 sign-off
# parasitics, which gave the grade's starting path classes. Both layouts are
# read as they stand (-o).
.PHONY: low-power-1200-paths low-power-1200-paths-start
POWER_1200_PATHS = $(POWER_1200_MAKE) COMPACT=1 POWER=1 SUMS_DIR=$(POWER_1200_DIR)/sums paths

low-power-1200-paths:
	@$(POWER_1200_PATHS) BLOCK_DIR=$(POWER_1200_BLOCK_DIR) PATHS_SPEF_DIR=$(CURDIR)/build/signoff/$(POWER_1200_NAME)/parasitics \
		$(addprefix -o ,$(addprefix $(POWER_1200_BLOCK_DIR)/final/,final.def final.odb))

low-power-1200-paths-start:
	@$(POWER_1200_PATHS) BLOCK_DIR=$(POWER_BLOCK_DIR) PATHS_SPEF_DIR=$(CURDIR)/build/signoff/$(POWER_NAME)/parasitics \
		PATHS_DIR=$(POWER_1200_DIR)/paths_start $(addprefix -o ,$(addprefix $(POWER_BLOCK_DIR)/final/,final.def final.odb))

# ------------------------------------------------------------------ release 6.1, fixes on release 6.0
# Release 6.1 is built by the targets of release 6.0 in a make of its own with
# FIX=1 and the level's name, folder and start layout in the variables of 6.0,
# so that every result lands under build/fix and build/kava_rbe_fix
# (flow/fix_settings.mk). The final release 6.0 layout is read as it stands,
# never rebuilt from here.
FIX_MAKE = $(MAKE) --no-print-directory FIX=1 POWER_1200_NAME=$(FIX_NAME) POWER_1200_DIR=$(FIX_DIR) \
	POWER_1200_START_DEF=$(FIX_START_DEF)
FIX_SIGNOFF_CONFIG = signoff/kava_rbe_fix.toml
FIX_START_TEST = test -s $(FIX_START_DEF) || { echo "$(FIX_START_DEF) is missing: build release 6.0 first (make low-power-1200)"; exit 1; }

.PHONY: fix fix-src fix-place fix-groute fix-route fix-flow fix-patches signoff-command-fix
fix-src:
	@$(FIX_MAKE) low-power-1200-src

fix-place:
	@$(FIX_START_TEST)
	@$(FIX_MAKE) low-power-1200-place

fix-groute:
	@$(FIX_START_TEST)
	@$(FIX_MAKE) low-power-1200-groute

fix-route:
	@$(FIX_START_TEST)
	@$(FIX_MAKE) low-power-1200-route

fix-flow:
	@$(FIX_START_TEST)
	@$(FIX_MAKE) low-power-1200-flow

fix:
	@$(FIX_START_TEST)
	@$(FIX_MAKE) low-power-1200

signoff-command-fix:
	$(SIGNOFF) run $(FIX_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

# Without a patch in fix/ the copy would be that of release 6.0, so the copy
# is not made.
ifeq ($(FIX)/$(POWER_GRADE),1/1200)
$(POWER_MANIFEST): | fix-patches
endif

fix-patches:
	@test -n "$(strip $(FIX_OWN_PATCHES))" || { echo "no patch in fix/"; exit 1; }

# ------------------------------------------------------------------ release 6.1 checks
# The own checks, spare check and armed-flag run of release 6.0 on the 6.1
# layout, in its own make, and its power figure in the one-layout form, with
# the workload at 0.833 ns. Each run that sets CTRL.RUN starts the flops of
# the registers without a reset in two states.
.PHONY: signoff-own-fix fix-spare-check fix-tests-netlist power-figure-fix
signoff-own-fix:
	@$(FIX_MAKE) signoff-own-low-power-1200

fix-spare-check:
	@test -s $(FIX_MARGIN_LIST) \
		|| { echo "SPARE CHECK FAIL $(FIX_MARGIN_LIST) not found: it is written from the spare stages of the 6.1 layout"; exit 1; }
	@$(FIX_MAKE) low-power-1200-spare-check

fix-tests-netlist:
	@$(FIX_MAKE) low-power-1200-tests-netlist

power-figure-fix:
	@$(MAKE) --no-print-directory power-figure-compact POWER_FIGURE_SDC=$(CONSTRAINTS_DIR)/kava_rbe_1200_func.sdc \
		POWER_FIGURE_FIRST_NAME=$(FIX_NAME) \
		POWER_FIGURE_FIRST_NETLIST=$(FIX_BLOCK_DIR)/final/final.v \
		POWER_FIGURE_FIRST_DEF=$(FIX_BLOCK_DIR)/final/final.def \
		POWER_FIGURE_FIRST_SPEF=$(CURDIR)/build/signoff/$(FIX_NAME)/parasitics/TT.spef \
		POWER_FIGURE_FIRST_BENCH="$(call power_figure_bench,$(FIX_DIR)/design.json)" \
		POWER_FIGURE_FIRST_RUN="+test=workload +period_ns=$(POWER_1200_PERIOD_NS)" \
		POWER_FIGURE_FIRST_UNRESET="$(FIX_UNRESET_REGISTERS)"

# Release 6.1 beside release 6.0 at one scale, for the README. Both layouts
# are summed under build/fix and read as they stand.
FIX_SUMS_DIR = $(FIX_DIR)/sums
fix_sums     = $(patsubst $(CURDIR)/%,$(FIX_SUMS_DIR)/%.md5,$(abspath $(1)))

$(FIX_SUMS_DIR)/%.md5: $(CURDIR)/% FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: fix-picture
fix-picture: $(CURDIR)/doc/layout_fix.png

$(CURDIR)/doc/layout_fix.png: $(call fix_sums,$(FIX_BLOCK_DIR)/final/final.def $(POWER_1200_BLOCK_DIR)/final/final.def \
		$(FLOW_DIR)/picture.py $(FLOW_DIR)/picture_pair.py)
	test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with KLayout"; exit 1; }
	mkdir -p $(FIX_DIR)/spare/logs
	$(PYTHON_EXE) $(FLOW_DIR)/picture_pair.py $@ 3.0 $(POWER_1200_BLOCK_DIR)/final/final.def "release 6.0" \
		$(FIX_BLOCK_DIR)/final/final.def "release 6.1, placed and routed anew on the outline and pins of 6.0" \
		> $(FIX_DIR)/spare/logs/fix_picture.log 2>&1 || { tail -30 $(FIX_DIR)/spare/logs/fix_picture.log; exit 1; }
	test -s $@

# Worst paths of release 6.1 after its sign-off run, read as it stands (-o)
.PHONY: fix-paths
fix-paths:
	@$(FIX_MAKE) low-power-1200-paths
