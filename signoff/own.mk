# ==============================================================================
# own.mk
# Project checks beside the sign-off command
# ==============================================================================

include tools/own.mk

# ------------------------------------------------------------------ layout
# OWN_STAGE = place runs the checks on the placed design, before a clock
# tree and parasitics exist.
OWN_STAGE ?= final
ifeq ($(OWN_STAGE),place)
OWN_NETLIST ?= $(RESULTS_DIR)/3_3_place.v
OWN_DEF     ?= $(RESULTS_DIR)/3_3_place.def
OWN_SPEF    ?=
else
OWN_NETLIST ?= $(BLOCK_DIR)/final/final.v
OWN_DEF     ?= $(BLOCK_DIR)/final/final.def
OWN_SPEF    ?= $(RESULTS_DIR)/6_final.spef
endif

OWN_DIR        = $(CURDIR)/build/own
OWN_CELLS      = $(OWN_DIR)/cells.v
OWN_MACROS     = $(CURDIR)/models/fakeram_256x64.sv $(CURDIR)/models/fakeregfile_128x64.sv \
                 $(CURDIR)/models/fakeram7_256x32.sv
OWN_BENCH      = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
OWN_CHAINS     = $(REPORTS_DIR)/3_2_scan_chains.rpt
OWN_FLOORPLAN  = $(RESULTS_DIR)/2_1_floorplan.def
OWN_SYNTH      = $(BLOCK_DIR)/synth/synth.v
OWN_LEFS       = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)

# Functional constraints of the clock-tree and power checks, and plusargs of
# the workload run, which must run at the period of those constraints.
OWN_SDC           ?= $(CONSTRAINTS_DIR)/kava_rbe_func.sdc
OWN_WORKLOAD_ARGS ?=
OWN_CLOCK_MODES    = func $(TEST_MODES)
OWN_CORNERS        = SS TT FF

# SLVT share planned for the layout, printed beside the limit when set
OWN_SLVT_PLAN ?=

# Registers without a reset, named in the netlist, whose flops the runs that
# set CTRL.RUN start in two states. The reset X check and the scan shift
# never set RUN and keep their four-state start from X.
OWN_TWO_STATE_REGISTERS ?=
ifneq ($(strip $(OWN_TWO_STATE_REGISTERS)),)
own-resets own-power: OWN_SIM += $(call OWN_SIM_TWO_STATE,$(call OWN_SIM_NETLIST_FLOPS,$(OWN_NETLIST),$(OWN_TWO_STATE_REGISTERS),kava_rbe_tb.dut))
endif

OWN_TIMER_ENV  = OWN_SIGNOFF_DIR=$(CURDIR)/signoff OWN_THREADS=$(OWN_THREADS) OWN_DEF=$(OWN_DEF) \
                 OWN_SPEF=$(OWN_SPEF) OWN_SDC=$(OWN_SDC)

# A check passes only with exit status 0 and its PASS line. Anything else,
# a crash or a missing line, prints a FAIL line and stops.
define own_verdict
status=$$?; line=$$(grep -h -o "$(1) \(PASS\|FAIL\).*" $(2) | tail -1); \
echo "$${line:-$(1) FAIL no verdict, see $(2)}"; \
case "$$line" in "$(1) PASS"*) test $$status -eq 0 ;; *) false ;; esac
endef

OWN_CHECKS = own-scan own-reset own-resets own-clock own-slvt own-power own-floorplan
.PHONY: signoff-own $(OWN_CHECKS)

# Every check runs, and the target fails if one of them failed.
signoff-own:
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS)

$(OWN_CELLS): $(CURDIR)/signoff/cell_models.py
	@mkdir -p $(@D)
	python3 $< $(PLATFORM_DIR)/verilog/stdcell $@

# ------------------------------------------------------------------ scan shift
own-scan: $(OWN_CELLS)
	@$(OWN_TOOLS_CHECK)
	@mkdir -p $(OWN_DIR)/scan
	@test -s $(OWN_NETLIST) || { echo "SCAN SHIFT FAIL netlist not found: $(OWN_NETLIST)"; exit 1; }
	@test -s $(OWN_CHAINS) || { echo "SCAN SHIFT FAIL chain report not found: $(OWN_CHAINS)"; exit 1; }
	@printf '%s\n' $(OWN_CELLS) $(OWN_MACROS) $(OWN_NETLIST) $(CURDIR)/signoff/scan_shift_tb.sv \
		> $(OWN_DIR)/scan/files.f
	@lengths=$$(awk '/^[0-9]+ +[0-9]+ /{printf "+length%d=%d ", $$1, $$2}' $(OWN_CHAINS)); \
	$(OWN_SIM) $(OWN_SIM_FILES) $(OWN_DIR)/scan/files.f $(OWN_SIM_TOP) scan_shift_tb \
		$$lengths +design=$(notdir $(OWN_NETLIST)) > $(OWN_DIR)/scan/scan.log 2>&1; \
	$(call own_verdict,SCAN SHIFT,$(OWN_DIR)/scan/scan.log)

# ------------------------------------------------------------------ outputs after reset
# The core runs at the period of the layout's constraints, as in the
# workload run.
own-reset: $(OWN_CELLS)
	@$(OWN_TOOLS_CHECK)
	@mkdir -p $(OWN_DIR)/reset
	@test -s $(OWN_NETLIST) || { echo "RESET X FAIL netlist not found: $(OWN_NETLIST)"; exit 1; }
	@printf '%s\n' $(OWN_CELLS) $(OWN_MACROS) $(RTL_FILES) $(CURDIR)/signoff/reset_x_tb.sv \
		> $(OWN_DIR)/reset/rtl.f
	@printf '%s\n' $(OWN_CELLS) $(OWN_MACROS) $(OWN_NETLIST) $(CURDIR)/signoff/reset_x_tb.sv \
		> $(OWN_DIR)/reset/netlist.f
	@$(OWN_SIM) $(OWN_SIM_FILES) $(OWN_DIR)/reset/rtl.f $(OWN_SIM_TOP) reset_x_tb +design=RTL $(OWN_WORKLOAD_ARGS) \
		> $(OWN_DIR)/reset/rtl.log 2>&1; \
	$(call own_verdict,RESET X,$(OWN_DIR)/reset/rtl.log); rtl=$$?; \
	$(OWN_SIM) $(OWN_SIM_FILES) $(OWN_DIR)/reset/netlist.f $(OWN_SIM_TOP) reset_x_tb \
		+design=$(notdir $(OWN_NETLIST)) $(OWN_WORKLOAD_ARGS) > $(OWN_DIR)/reset/netlist.log 2>&1; \
	$(call own_verdict,RESET X,$(OWN_DIR)/reset/netlist.log); netlist=$$?; \
	test $$rtl -eq 0 -a $$netlist -eq 0

# ------------------------------------------------------------------ both resets on the netlist
# The sign-off bench of release 1.1 and of the grade has no run that resets
# both domains at once, so the final netlist runs one here, four-state from
# X, at the period of the layout's constraints.
OWN_RESETS_RUN ?= +test=both_resets +seed=7

own-resets: $(OWN_CELLS)
	@$(OWN_TOOLS_CHECK)
	@mkdir -p $(OWN_DIR)/resets
	@test -s $(OWN_NETLIST) || { echo "BOTH RESETS FAIL netlist not found: $(OWN_NETLIST)"; exit 1; }
	@printf '%s\n' $(OWN_CELLS) $(OWN_MACROS) $(OWN_NETLIST) $(OWN_BENCH) > $(OWN_DIR)/resets/files.f
	@$(OWN_SIM) $(OWN_SIM_FILES) $(OWN_DIR)/resets/files.f $(OWN_SIM_TOP) kava_rbe_tb \
		$(OWN_RESETS_RUN) $(OWN_WORKLOAD_ARGS) > $(OWN_DIR)/resets/run.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $(OWN_DIR)/resets/run.log)" = "BENCH PASS" ]; then \
		echo "BOTH RESETS PASS $(notdir $(OWN_NETLIST)): $(strip $(OWN_RESETS_RUN) $(OWN_WORKLOAD_ARGS)), $$(grep -h 'stripe signatures' $(OWN_DIR)/resets/run.log | tail -1)"; \
	else echo "BOTH RESETS FAIL $(notdir $(OWN_NETLIST)): $(OWN_RESETS_RUN), see $(OWN_DIR)/resets/run.log"; exit 1; fi

# ------------------------------------------------------------------ clock trees
# Every mode at every corner, each with its own constraints
own-clock:
	@$(OWN_TOOLS_CHECK)
	@mkdir -p $(OWN_DIR)/clock
	@failed=0; for mode in $(OWN_CLOCK_MODES); do \
		if [ $$mode = func ]; then sdc=$(OWN_SDC); else sdc=$(CONSTRAINTS_DIR)/$(DESIGN_TOP)_$$mode.sdc; fi; \
		for corner in $(OWN_CORNERS); do \
			log=$(OWN_DIR)/clock/$${mode}_$$corner.log; \
			$(OWN_TIMER_ENV) OWN_SDC=$$sdc OWN_MODE=$$mode OWN_CORNER=$$corner \
				$(OWN_TIMER) $(CURDIR)/signoff/clock_tree.tcl > $$log 2>&1; \
			$(call own_verdict,CLOCK TREE,$$log) || failed=1; \
		done; \
	done; test $$failed -eq 0

# ------------------------------------------------------------------ SLVT share
own-slvt:
	@python3 $(CURDIR)/signoff/slvt_share.py $(OWN_NETLIST) $(if $(OWN_SLVT_PLAN),--plan $(OWN_SLVT_PLAN))

# ------------------------------------------------------------------ idle power
own-power: $(OWN_CELLS)
	@$(OWN_TOOLS_CHECK)
	@mkdir -p $(OWN_DIR)/power
	@test -s $(OWN_NETLIST) || { echo "POWER RATIO FAIL netlist not found: $(OWN_NETLIST)"; exit 1; }
	@printf '%s\n' $(OWN_CELLS) $(OWN_MACROS) $(OWN_NETLIST) $(OWN_BENCH) $(CURDIR)/signoff/power_dump.sv \
		> $(OWN_DIR)/power/files.f
	@rm -f $(OWN_DIR)/power/workload.vcd
	@$(OWN_SIM) $(OWN_SIM_FILES) $(OWN_DIR)/power/files.f \
		$(OWN_SIM_TOP) kava_rbe_tb $(OWN_SIM_TOP) power_dump +test=workload $(OWN_WORKLOAD_ARGS) \
		+dump=$(OWN_DIR)/power/workload.vcd > $(OWN_DIR)/power/workload.log 2>&1 \
		|| { echo "POWER RATIO FAIL the workload run stopped, see $(OWN_DIR)/power/workload.log"; exit 1; }
	@$(OWN_TIMER_ENV) OWN_POWER_HOOK=$(OWN_POWER_HOOK) OWN_POWER_LOG=$(OWN_DIR)/power/workload.log \
		OWN_POWER_VCD=$(OWN_DIR)/power/workload.vcd \
		$(OWN_TIMER) $(CURDIR)/signoff/power_ratio.tcl > $(OWN_DIR)/power/power.log 2>&1; \
	$(call own_verdict,POWER RATIO,$(OWN_DIR)/power/power.log)

# ------------------------------------------------------------------ outline
own-floorplan:
	@python3 $(CURDIR)/signoff/floorplan_target.py $(if $(OWN_UTILIZATION),--target $(OWN_UTILIZATION)) \
		$(if $(OWN_SPARES),--spares $(OWN_NETLIST)) \
		$(OWN_FLOORPLAN) $(OWN_SYNTH) $(OWN_LEFS)

# ------------------------------------------------------------------ ECO layout
# The same checks on the ECO layout, in a make call of their own. It reads
# the patched sources and bench, the ECO's chain table and parasitics, and
# keeps its list and logs under build/eco, away from those of 1.0.
.PHONY: signoff-own-eco
signoff-own-eco: $(ECO_DIR)/design.json
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS) \
		RESULTS_DIR=$(ECO_DIR)/own/results REPORTS_DIR=$(ECO_DIR)/own/reports LOGS_DIR=$(ECO_DIR)/own/logs \
		OWN_DIR=$(ECO_DIR)/own \
		OWN_NETLIST=$(ECO_BLOCK_DIR)/final/final.v \
		OWN_DEF=$(ECO_BLOCK_DIR)/final/final.def \
		OWN_SPEF=$(ECO_RESULTS_DIR)/eco_3_final.spef \
		OWN_CHAINS=$(ECO_REPORTS_DIR)/eco_scan_chains.rpt \
		OWN_SYNTH=$(ECO_BLOCK_DIR)/synth/synth.v \
		OWN_FLOORPLAN=$(RESULTS_DIR)/2_1_floorplan.def \
		RTL_FILES="$(sort $(wildcard $(ECO_DIR)/src/rtl/*.sv))" \
		OWN_BENCH="$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO_DIR)/design.json'))['bench']['files']))")"

# ------------------------------------------------------------------ spare-cell base
# The same checks on the base, which keeps the sources, bench and netlist
# of release 1.1. Its chain table and parasitics are its own, and the
# floorplan check gives the spares' share beside the starting utilization.
.PHONY: signoff-own-spare
signoff-own-spare: $(ECO_DIR)/design.json
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS) \
		RESULTS_DIR=$(SPARE_DIR)/own/results REPORTS_DIR=$(SPARE_DIR)/own/reports LOGS_DIR=$(SPARE_DIR)/own/logs \
		OWN_DIR=$(SPARE_DIR)/own \
		OWN_NETLIST=$(SPARE_BLOCK_DIR)/final/final.v \
		OWN_DEF=$(SPARE_BLOCK_DIR)/final/final.def \
		OWN_SPEF=$(SPARE_RESULTS_DIR)/spare_4_final.spef \
		OWN_CHAINS=$(SPARE_REPORTS_DIR)/spare_scan_chains.rpt \
		OWN_SYNTH=$(ECO_BLOCK_DIR)/synth/synth.v \
		OWN_FLOORPLAN=$(RESULTS_DIR)/2_1_floorplan.def \
		OWN_SPARES=1 \
		RTL_FILES="$(sort $(wildcard $(ECO_DIR)/src/rtl/*.sv))" \
		OWN_BENCH="$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO_DIR)/design.json'))['bench']['files']))")"

# ------------------------------------------------------------------ release 3.1
# The same checks on release 3.1, with its patched sources and bench, its
# netlist and parasitics, and the chain table traced in its final layout.
.PHONY: signoff-own-metal
signoff-own-metal: $(METAL_DIR)/design.json
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS) \
		RESULTS_DIR=$(METAL_DIR)/own/results REPORTS_DIR=$(METAL_DIR)/own/reports LOGS_DIR=$(METAL_DIR)/own/logs \
		OWN_DIR=$(METAL_DIR)/own \
		OWN_NETLIST=$(METAL_BLOCK_DIR)/final/final.v \
		OWN_DEF=$(METAL_BLOCK_DIR)/final/final.def \
		OWN_SPEF=$(METAL_RESULTS_DIR)/metal_3_final.spef \
		OWN_CHAINS=$(METAL_REPORTS_DIR)/metal_scan_chains.rpt \
		OWN_SYNTH=$(METAL_BLOCK_DIR)/synth/synth.v \
		OWN_FLOORPLAN=$(RESULTS_DIR)/2_1_floorplan.def \
		OWN_SPARES=1 \
		RTL_FILES="$(sort $(wildcard $(METAL_SRC)/rtl/*.sv))" \
		OWN_BENCH="$$(python3 -c "import json; print(' '.join(json.load(open('$(METAL_DIR)/design.json'))['bench']['files']))")"

# ------------------------------------------------------------------ speed grade
# The same checks on the 1.2 GHz grade, which is a layout of its own. The
# clock-tree and power checks read the grade's functional constraints, and
# the workload runs at its period.
.PHONY: signoff-own-grade
signoff-own-grade: $(GRADE_DIR)/design.json
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS) \
		RESULTS_DIR=$(GRADE_DIR)/own/results REPORTS_DIR=$(GRADE_DIR)/own/reports LOGS_DIR=$(GRADE_DIR)/own/logs \
		OWN_DIR=$(GRADE_DIR)/own \
		OWN_NETLIST=$(GRADE_BLOCK_DIR)/final/final.v \
		OWN_DEF=$(GRADE_BLOCK_DIR)/final/final.def \
		OWN_SPEF=$(GRADE_DIR)/flow/results/6_final.spef \
		OWN_CHAINS=$(GRADE_DIR)/flow/reports/3_2_scan_chains.rpt \
		OWN_SYNTH=$(GRADE_BLOCK_DIR)/synth/synth.v \
		OWN_FLOORPLAN=$(GRADE_DIR)/flow/results/2_1_floorplan.def \
		OWN_SDC=$(CONSTRAINTS_DIR)/kava_rbe_1200_func.sdc \
		OWN_WORKLOAD_ARGS=+period_ns=$(GRADE_PERIOD_NS) \
		OWN_SLVT_PLAN=15 \
		RTL_FILES="$(sort $(wildcard $(GRADE_SRC)/rtl/*.sv))" \
		OWN_BENCH="$$(python3 -c "import json; print(' '.join(json.load(open('$(GRADE_DIR)/design.json'))['bench']['files']))")"

# ------------------------------------------------------------------ release 4.0
# The same checks on the compact derivative, which has the sources and bench
# of release 3.1, its own layout, chain table and parasitics, and its own
# starting utilization for the floorplan check, with the spares' share
# beside it.
COMPACT_OWN_UTILIZATION = 65
.PHONY: signoff-own-compact
signoff-own-compact: $(METAL_DIR)/design.json
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS) \
		RESULTS_DIR=$(COMPACT_DIR)/own/results REPORTS_DIR=$(COMPACT_DIR)/own/reports LOGS_DIR=$(COMPACT_DIR)/own/logs \
		OWN_DIR=$(COMPACT_DIR)/own \
		OWN_NETLIST=$(COMPACT_BLOCK_DIR)/final/final.v \
		OWN_DEF=$(COMPACT_BLOCK_DIR)/final/final.def \
		OWN_SPEF=$(COMPACT_DIR)/spare/results/spare_4_final.spef \
		OWN_CHAINS=$(COMPACT_DIR)/spare/reports/spare_scan_chains.rpt \
		OWN_SYNTH=$(COMPACT_BLOCK_DIR)/synth/synth.v \
		OWN_FLOORPLAN=$(COMPACT_DIR)/flow/results/2_1_floorplan.def \
		OWN_UTILIZATION=$(COMPACT_OWN_UTILIZATION) \
		OWN_SPARES=1 \
		RTL_FILES="$(sort $(wildcard $(METAL_SRC)/rtl/*.sv))" \
		OWN_BENCH="$$(python3 -c "import json; print(' '.join(json.load(open('$(METAL_DIR)/design.json'))['bench']['files']))")"

# ------------------------------------------------------------------ release 5.0
# The same checks on release 5.0, with its patched sources and bench, its own
# layout, chain table and parasitics, and the spares of release 4.0. It keeps
# the 4.0 outline, on which its smaller netlist starts at 63%.
# Release 6.0 runs them in its own make, with POWER_OWN_FLAGS, and release
# 6.1 in its own as well, with the flops of its registers without a reset.
POWER_OWN_UTILIZATION = 63
ifeq ($(FIX),1)
POWER_OWN_FLAGS += OWN_TWO_STATE_REGISTERS="$(FIX_UNRESET_REGISTERS)"
endif
.PHONY: signoff-own-low-power
signoff-own-low-power: $(POWER_DIR)/design.json
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS) \
		RESULTS_DIR=$(POWER_DIR)/own/results REPORTS_DIR=$(POWER_DIR)/own/reports LOGS_DIR=$(POWER_DIR)/own/logs \
		OWN_DIR=$(POWER_DIR)/own \
		OWN_NETLIST=$(POWER_BLOCK_DIR)/final/final.v \
		OWN_DEF=$(POWER_BLOCK_DIR)/final/final.def \
		OWN_SPEF=$(POWER_DIR)/spare/results/spare_4_final.spef \
		OWN_CHAINS=$(POWER_DIR)/spare/reports/spare_scan_chains.rpt \
		OWN_SYNTH=$(POWER_BLOCK_DIR)/synth/synth.v \
		OWN_FLOORPLAN=$(POWER_DIR)/flow/results/2_1_floorplan.def \
		OWN_UTILIZATION=$(POWER_OWN_UTILIZATION) \
		OWN_SPARES=1 $(POWER_OWN_FLAGS) \
		RTL_FILES="$(sort $(wildcard $(POWER_SRC)/rtl/*.sv))" \
		OWN_BENCH="$$(python3 -c "import json; print(' '.join(json.load(open('$(POWER_DIR)/design.json'))['bench']['files']))")"
