# ==============================================================================
# power_figure.mk
# Power figure of release 5.0 against release 4.0
# ==============================================================================

POWER_FIGURE_DIR   = $(CURDIR)/build/power_figure
POWER_FIGURE_CELLS = $(POWER_FIGURE_DIR)/cells.v
POWER_FIGURE_SDC  ?= $(CONSTRAINTS_DIR)/kava_rbe_func.sdc
POWER_FIGURE_CASES = $(CURDIR)/tests/cases/power_figure

power_figure_bench = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['bench']['files']))" 2> /dev/null)

# ------------------------------------------------------------------ layouts
# The first layout is the base and the second is held to the targets
# against it. Each runs the workload of its own bench, with the ports that
# both share.
POWER_FIGURE_FIRST_NAME     ?= $(COMPACT_NAME)
POWER_FIGURE_FIRST_NETLIST  ?= $(COMPACT_BLOCK_DIR)/final/final.v
POWER_FIGURE_FIRST_DEF      ?= $(COMPACT_BLOCK_DIR)/final/final.def
POWER_FIGURE_FIRST_SPEF     ?= $(CURDIR)/build/signoff/$(COMPACT_NAME)/parasitics/TT.spef
POWER_FIGURE_FIRST_BENCH    ?= $(call power_figure_bench,$(METAL_DIR)/design.json)
POWER_FIGURE_FIRST_RUN      ?= +test=workload

POWER_FIGURE_SECOND_NAME    ?= $(POWER_NAME)
POWER_FIGURE_SECOND_NETLIST ?= $(POWER_BLOCK_DIR)/final/final.v
POWER_FIGURE_SECOND_DEF     ?= $(POWER_BLOCK_DIR)/final/final.def
POWER_FIGURE_SECOND_SPEF    ?= $(CURDIR)/build/signoff/$(POWER_NAME)/parasitics/TT.spef
POWER_FIGURE_SECOND_BENCH   ?= $(call power_figure_bench,$(POWER_DIR)/design.json)
POWER_FIGURE_SECOND_RUN     ?= +test=workload

# Registers of a layout that take no reset, whose flops its workload run
# starts in two states
POWER_FIGURE_FIRST_UNRESET  ?=
POWER_FIGURE_SECOND_UNRESET ?=

# ------------------------------------------------------------------ steps
# Each takes the layout's variable prefix, FIRST or SECOND.
power_figure_name = $(POWER_FIGURE_$(1)_NAME)
power_figure_work = $(POWER_FIGURE_DIR)/$(POWER_FIGURE_$(1)_NAME)
power_figure_sim  = $(OWN_SIM)$(if $(POWER_FIGURE_$(1)_UNRESET), $(call OWN_SIM_TWO_STATE,$(call \
	OWN_SIM_NETLIST_FLOPS,$(POWER_FIGURE_$(1)_NETLIST),$(POWER_FIGURE_$(1)_UNRESET),kava_rbe_tb.dut)))

define power_figure_inputs
for file in "$(POWER_FIGURE_$(1)_NETLIST)" "$(POWER_FIGURE_$(1)_DEF)" "$(POWER_FIGURE_$(1)_SPEF)" $(POWER_FIGURE_$(1)_BENCH); do \
	test -s "$$file" || { echo "POWER FIGURE FAIL $(call power_figure_name,$(1)): file not found: '$$file'"; exit 1; }; \
done; \
test -n "$(strip $(POWER_FIGURE_$(1)_BENCH))" || { echo "POWER FIGURE FAIL $(call power_figure_name,$(1)): no bench files"; exit 1; }
endef

define power_figure_workload
mkdir -p $(call power_figure_work,$(1)); \
rm -f $(call power_figure_work,$(1))/workload.vcd $(call power_figure_work,$(1))/summary.txt; \
printf '%s\n' $(POWER_FIGURE_CELLS) $(OWN_MACROS) $(POWER_FIGURE_$(1)_NETLIST) $(POWER_FIGURE_$(1)_BENCH) \
	$(CURDIR)/signoff/power_dump.sv > $(call power_figure_work,$(1))/files.f; \
$(call power_figure_sim,$(1)) $(OWN_SIM_FILES) $(call power_figure_work,$(1))/files.f \
	$(OWN_SIM_TOP) kava_rbe_tb $(OWN_SIM_TOP) power_dump $(POWER_FIGURE_$(1)_RUN) \
	+dump=$(call power_figure_work,$(1))/workload.vcd > $(call power_figure_work,$(1))/workload.log 2>&1 \
	|| { echo "POWER FIGURE FAIL $(call power_figure_name,$(1)): the workload run stopped, see $(call power_figure_work,$(1))/workload.log"; exit 1; }
endef

# The timer step takes a name, its own folder, the DEF, parasitics,
# workload log and dump.
define power_figure_views
mkdir -p $(2); \
OWN_SIGNOFF_DIR=$(CURDIR)/signoff OWN_THREADS=$(OWN_THREADS) OWN_SDC=$(POWER_FIGURE_SDC) \
OWN_DEF=$(3) OWN_SPEF=$(4) OWN_POWER_LOG=$(5) OWN_POWER_VCD=$(6) OWN_POWER_HOOK=$(OWN_POWER_HOOK) \
POWER_FIGURE_LAYOUT=$(1) POWER_FIGURE_DIR=$(2) \
	$(OWN_TIMER) $(CURDIR)/signoff/power_figure.tcl > $(2)/views.log 2>&1; status=$$?; \
if [ $$status -ne 0 ] || ! grep -q "^POWER FIGURE VIEWS $(1) " $(2)/views.log; then \
	grep -h "^POWER FIGURE FAIL" $(2)/views.log || echo "POWER FIGURE FAIL $(1): the timer stopped, see $(2)/views.log"; \
	exit 1; \
fi
endef

define power_figure_layout
@$(call power_figure_workload,$(1))
@$(call power_figure_views,$(call power_figure_name,$(1)),$(call power_figure_work,$(1)),$(POWER_FIGURE_$(1)_DEF),$(POWER_FIGURE_$(1)_SPEF),$(call power_figure_work,$(1))/workload.log,$(call power_figure_work,$(1))/workload.vcd)
endef

# $(1) report, $(2) layout prefixes in order
define power_figure_table
@python3 $(CURDIR)/signoff/power_figure.py --platform $(PLATFORM_DIR) --report $(POWER_FIGURE_DIR)/$(1) \
	$(foreach layout,$(2),$(call power_figure_work,$(layout)))
endef

$(POWER_FIGURE_CELLS): $(CURDIR)/signoff/cell_models.py
	@mkdir -p $(@D)
	python3 $< $(PLATFORM_DIR)/verilog/stdcell $@

# ------------------------------------------------------------------ targets
.PHONY: power-figure power-figure-compact power-figure-case

power-figure: $(POWER_FIGURE_CELLS)
	@$(OWN_TOOLS_CHECK)
	@$(call power_figure_inputs,FIRST)
	@$(call power_figure_inputs,SECOND)
	$(call power_figure_layout,FIRST)
	$(call power_figure_layout,SECOND)
	$(call power_figure_table,power_figure.rst,FIRST SECOND)

# The first layout alone, release 4.0 unless it is set otherwise
power-figure-compact: $(POWER_FIGURE_CELLS)
	@$(OWN_TOOLS_CHECK)
	@$(call power_figure_inputs,FIRST)
	$(call power_figure_layout,FIRST)
	$(call power_figure_table,power_figure_$(POWER_FIGURE_FIRST_NAME).rst,FIRST)

# The timer step on a workload log without its idle end must stop with the
# FAIL line that names the missing window line.
POWER_FIGURE_CASE = $(POWER_FIGURE_DIR)/bad_window
power-figure-case:
	@( $(call power_figure_views,bad_window,$(POWER_FIGURE_CASE),$(POWER_FIGURE_FIRST_DEF),$(POWER_FIGURE_FIRST_SPEF),$(POWER_FIGURE_CASES)/workload_no_idle_end.log,$(call power_figure_work,FIRST)/workload.vcd) ); \
	if [ $$? -ne 0 ] && grep -q "^POWER FIGURE FAIL bad_window: no FIGURE idle_end_ns" $(POWER_FIGURE_CASE)/views.log; then \
		echo "POWER FIGURE CASE PASS the log without idle_end_ns fails"; \
	else echo "POWER FIGURE CASE FAIL the log without idle_end_ns did not fail on its window line"; exit 1; fi
