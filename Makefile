# ==============================================================================
# Makefile
# Implementation flow of kava_rbe
# ==============================================================================

include flow/settings.mk

# The source list and entry count are kept in a file, so that a change of
# either starts synthesis again.
RTL_LIST = $(RESULTS_DIR)/rtl_files.txt
$(shell mkdir -p $(RESULTS_DIR) && echo '$(RTL_FILES) $(ACC_ENTRIES)' | cmp -s - $(RTL_LIST) \
	|| echo '$(RTL_FILES) $(ACC_ENTRIES)' > $(RTL_LIST))

include tools/tools.mk

STAGE = test -x "$(OPENROAD_EXE)" || { echo "layout tool not found"; exit 1; }; \
	$(OPENROAD_CMD) $(FLOW_DIR)/$(1).tcl > $(LOGS_DIR)/$(2).log 2>&1 \
	|| { tail -30 $(LOGS_DIR)/$(2).log; exit 1; }
COMMON = $(FLOW_DIR)/load.tcl $(FLOW_DIR)/settings.mk $(SDC_FILE)

.PHONY: synth floorplan place check clean
synth:     $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_5_scan_swap.odb
place:     $(RESULTS_DIR)/3_3_place.odb

$(RESULTS_DIR) $(REPORTS_DIR) $(LOGS_DIR):
	mkdir -p $@

# ------------------------------------------------------------------ floorplan
$(RESULTS_DIR)/2_1_floorplan.odb: $(RESULTS_DIR)/1_synth.v $(FLOW_DIR)/floorplan.tcl $(COMMON)
	$(call STAGE,floorplan,2_1_floorplan)

$(RESULTS_DIR)/2_2_macros.odb: $(RESULTS_DIR)/2_1_floorplan.odb $(FLOW_DIR)/macros.tcl $(COMMON)
	$(call STAGE,macros,2_2_macros)

$(RESULTS_DIR)/2_3_pins.odb: $(RESULTS_DIR)/2_2_macros.odb $(FLOW_DIR)/pins.tcl $(COMMON)
	$(call STAGE,pins,2_3_pins)

$(RESULTS_DIR)/2_4_power.odb: $(RESULTS_DIR)/2_3_pins.odb $(FLOW_DIR)/power.tcl $(COMMON)
	$(call STAGE,power,2_4_power)

$(RESULTS_DIR)/2_5_scan_swap.odb: $(RESULTS_DIR)/2_4_power.odb $(FLOW_DIR)/scan_swap.tcl $(COMMON)
	$(call STAGE,scan_swap,2_5_scan_swap)

# ------------------------------------------------------------------ placement
$(RESULTS_DIR)/3_1_global_place.odb: $(RESULTS_DIR)/2_5_scan_swap.odb $(FLOW_DIR)/global_place.tcl $(COMMON)
	$(call STAGE,global_place,3_1_global_place)

$(RESULTS_DIR)/3_2_scan_stitch.odb: $(RESULTS_DIR)/3_1_global_place.odb $(FLOW_DIR)/scan_stitch.tcl $(COMMON)
	$(call STAGE,scan_stitch,3_2_scan_stitch)

$(RESULTS_DIR)/3_3_place.odb: $(RESULTS_DIR)/3_2_scan_stitch.odb $(FLOW_DIR)/detail_place.tcl $(COMMON)
	$(call STAGE,detail_place,3_3_place)

# ------------------------------------------------------------------ checks
export CHECK_FLOORPLAN_DEF ?= $(RESULTS_DIR)/2_1_floorplan.def
export CHECK_PLACED_DEF    ?= $(RESULTS_DIR)/3_3_place.def

check: $(RESULTS_DIR)/3_3_place.odb
	test -x "$(OPENROAD_EXE)" || { echo "layout tool not found"; exit 1; }
	$(OPENROAD_CMD) $(FLOW_DIR)/check_placement.tcl

clean:
	rm -rf $(RESULTS_DIR) $(REPORTS_DIR) $(LOGS_DIR)
