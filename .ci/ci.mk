# ==============================================================================
# ci.mk
# Checks run on every landing
# ==============================================================================

SIGNOFF        ?= signoff
SIGNOFF_CONFIG  = signoff/kava_rbe.toml
CI_DIR          = $(CURDIR)/build/ci
CI_STAGE        = $(RESULTS_DIR)/3_2_scan_stitch
CI_MODES        = func shift capture

CI_FUNCTION    ?= lock,design,bench,coverage,mutants

include tools/equivalence.mk

.PHONY: ci ci-function ci-flow ci-early bench-rtl ci-eco bench-rtl-eco ci-grade ci-spare ci-metal ci-compact ci-compact-flow \
	ci-low-power ci-low-power-flow ci-low-power-1200 ci-fix ci-fix-flow

# ------------------------------------------------------------------ sequence
# Each step runs in its own make call, so that the first failure stops the
# sequence even under -j.
CI_STEP = @start=$$(date +%s); $(MAKE) --no-print-directory $(1) || exit 1; \
	echo "ci: $(1) passed in $$(($$(date +%s) - $$start)) s"

ci:
	$(call CI_STEP,ci-levels)
	$(call CI_STEP,bench-rtl)
	$(call CI_STEP,bench-rtl-eco)
	$(call CI_STEP,spare-check-cases)
	$(call CI_STEP,metal-tests-rtl)
	$(call CI_STEP,ci-low-power-flow)
	$(call CI_STEP,ci-fix-flow)
	$(call CI_STEP,lockstep-short)
	$(call CI_STEP,grade-waits)
	$(call CI_STEP,grade-port-trace)
	$(call CI_STEP,command-hold)
	$(call CI_STEP,command-turn)
	$(call CI_STEP,release10-scan)
	$(call CI_STEP,ci-flow)
	$(call CI_STEP,equivalence)
	$(call CI_STEP,ci-early)
	$(call CI_STEP,check)
	@echo "ci: 17 steps passed, 0 failed"

# The sign-off checks of the nine configurations read their own source
# copies and write their own folders, and spend most of their time in
# one-thread bench builds, so they run side by side in one step. Each keeps
# its output together, and the first failure stops the step.
CI_LEVELS = ci-function ci-eco ci-grade ci-spare ci-metal ci-compact ci-low-power ci-low-power-1200 ci-fix

.PHONY: ci-levels
ci-levels:
	@$(MAKE) --no-print-directory --output-sync=target -j$(words $(CI_LEVELS)) $(CI_LEVELS)

# ------------------------------------------------------------------ function
ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(CI_FUNCTION) --out $(CI_DIR)/function

# ------------------------------------------------------------------ RTL-only testbench runs
# The sign-off bench holds twelve runs, which also run on the netlists. These
# runs add seeds of the random runs, and the test-mode run, which applies
# only to RTL because scan_en shifts the chains of a netlist. Each runs in
# the simulator, four-state from X, and must end with BENCH PASS.
BENCH_RTL_RUNS = backpressure:3 core_reset:10 both_resets:9 test_mode:13
BENCH_RTL_DIR  = $(CI_DIR)/bench_rtl

bench-rtl: $(OWN_CELLS)
	@$(OWN_TOOLS_CHECK)
	@mkdir -p $(BENCH_RTL_DIR)
	@printf '%s\n' $(OWN_CELLS) $(OWN_MACROS) $(RTL_FILES) $(addprefix $(CURDIR)/,$(OWN_BENCH)) \
		> $(BENCH_RTL_DIR)/files.f
	@failed=0; for run in $(BENCH_RTL_RUNS); do \
		test=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_RTL_DIR)/$$test.$$seed.log; \
		$(OWN_SIM) $(OWN_SIM_FILES) $(BENCH_RTL_DIR)/files.f $(OWN_SIM_TOP) kava_rbe_tb \
			+test=$$test +seed=$$seed > $$log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
			echo "BENCH PASS test=$$test,seed=$$seed"; \
		else echo "BENCH FAIL test=$$test,seed=$$seed, see $$log"; failed=1; fi; \
	done; test $$failed -eq 0

# ------------------------------------------------------------------ flow through global placement
ci-flow: $(foreach mode,$(CI_MODES),$(CI_DIR)/flow/$(mode).log)

$(CI_DIR)/flow/%.log: $(CI_STAGE).odb $(FLOW_DIR)/check_global_place.tcl $(CONSTRAINTS_DIR)/kava_rbe_%.sdc $(COMMON)
	mkdir -p $(@D)
	test -x "$(OPENROAD_EXE)" || { echo "layout tool not found"; exit 1; }
	CHECK_STAGE_ODB=$(CI_STAGE).odb SDC_FILE=$(CONSTRAINTS_DIR)/kava_rbe_$*.sdc \
		$(OPENROAD_CMD) $(FLOW_DIR)/check_global_place.tcl > $@.tmp 2>&1 \
		|| { grep -E '^(PASS|FAIL) |^      ' $@.tmp || tail -20 $@.tmp; exit 1; }
	grep -E '^(PASS|FAIL) ' $@.tmp
	mv $@.tmp $@

# ------------------------------------------------------------------ early sign-off
ci-early: $(CI_STAGE).odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(CI_STAGE).def --out $(CI_DIR)/early

# ------------------------------------------------------------------ release 1.1 patches
# The patches of eco/ are applied to a copy, and the sign-off command checks
# the patched RTL and testbench. The ECO layout is built by make signoff.
ci-eco: eco-src
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/eco

# The RTL-only runs of the patched testbench on the patched RTL, with the run
# that release 1.1 moved out of the sign-off bench.
BENCH_RTL_ECO_RUNS = backpressure:3 core_reset:10 both_resets:7 both_resets:9 test_mode:13

bench-rtl-eco: eco-src
	@$(MAKE) --no-print-directory bench-rtl BENCH_RTL_DIR=$(CI_DIR)/bench_rtl_eco \
		BENCH_RTL_RUNS="$(BENCH_RTL_ECO_RUNS)" RTL_FILES="$$(echo $(ECO_DIR)/src/rtl/*.sv)" \
		OWN_BENCH="$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO_DIR)/design.json'))['bench']['files']))")"

# ------------------------------------------------------------------ 1.2 GHz grade
# The grade's patched copy, checked by the sign-off command with its bench
# at the grade's period. The grade's layout is built by make signoff.
ci-grade: grade-src
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/grade

# The base keeps the sources and bench of release 1.1 under its own
# configuration, with its spare exceptions. Its bench would run the release
# 1.1 bench on the release 1.1 sources, which ci-eco runs already, so only
# the lock and design checks run here.
ci-spare: eco-src
	$(SIGNOFF) run $(SPARE_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design --out $(CI_DIR)/spare

# Release 3.1 has its own sources and bench copy, patched after those of 1.1.
# Its bench runs here, because no other step runs the release 3.1 sources:
# release 4.0 shares them and runs lock and design only, and release 5.0
# runs the same bench on its own patched sources.
ci-metal: metal-src
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/metal

# ------------------------------------------------------------------ release 4.0
# The compact derivative has the sources and bench of release 3.1, whose
# bench runs in ci-metal. Its own configuration gets the lock and design
# checks. Its flow on the compact outline through placement, with the stage
# checks of each mode, equivalence, early sign-off and the placement rules
# under build/ci/compact, runs in make signoff before its layout is built.
# The placement rules read the compact floorplan and placement, named here
# because the top-level make exports those of release 1.0.
COMPACT_CI_DIR = $(CI_DIR)/compact

ci-compact: metal-src
	$(SIGNOFF) run $(COMPACT_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design --out $(COMPACT_CI_DIR)/function

ci-compact-flow: metal-src
	@mkdir -p $(COMPACT_CI_DIR)/equivalence
	@$(COMPACT_MAKE) ci-flow equivalence ci-early check CI_DIR=$(COMPACT_CI_DIR) \
		SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG) EQUIV_DIR=$$(cd $(COMPACT_CI_DIR)/equivalence && pwd -P) \
		CHECK_FLOORPLAN_DEF=$(COMPACT_DIR)/flow/results/2_1_floorplan.def \
		CHECK_PLACED_DEF=$(COMPACT_DIR)/flow/results/3_3_place.def

# ------------------------------------------------------------------ release 5.0
# Release 5.0 has its own patched sources, so its configuration gets the
# lock and design checks and the bench with the power checker.
POWER_CI_DIR = $(CURDIR)/build/low_power_ci

ci-low-power: power-src
	$(SIGNOFF) run $(POWER_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(POWER_CI_DIR)/function

# Its flow through placement runs with the same checks as that of release
# 1.0, under build/low_power_ci. A fresh clone has no release 4.0 layout to
# give the outline and pins, so release 4.0 is first run to its pin stage
# in a folder of its own, and that DEF stands in for the final 4.0 DEF: the
# stages after it move neither the die, the rows nor a signal pin. The
# layout of 5.0 itself is built by make signoff from the final 4.0 DEF.
POWER_CI_COMPACT = $(POWER_CI_DIR)/compact
POWER_CI_LAYOUT  = $(POWER_CI_DIR)/layout

ci-low-power-flow: metal-src power-src
	@$(MAKE) --no-print-directory COMPACT=1 COMPACT_DIR=$(POWER_CI_COMPACT) SUMS_DIR=$(POWER_CI_COMPACT)/sums \
		$(POWER_CI_COMPACT)/flow/results/2_3_pins.odb
	@mkdir -p $(POWER_CI_DIR)/equivalence
	@$(MAKE) --no-print-directory COMPACT=1 POWER=1 POWER_DIR=$(POWER_CI_LAYOUT) POWER_SRC=$(POWER_SRC) \
		SUMS_DIR=$(POWER_CI_LAYOUT)/sums POWER_START_DEF=$(POWER_CI_COMPACT)/flow/results/2_3_pins.def \
		ci-flow equivalence ci-early check CI_DIR=$(POWER_CI_DIR) \
		SIGNOFF_CONFIG=$(POWER_SIGNOFF_CONFIG) EQUIV_DIR=$$(cd $(POWER_CI_DIR)/equivalence && pwd -P) \
		CHECK_FLOORPLAN_DEF=$(POWER_CI_LAYOUT)/flow/results/2_1_floorplan.def \
		CHECK_PLACED_DEF=$(POWER_CI_LAYOUT)/flow/results/3_3_place.def

# ------------------------------------------------------------------ release 6.0
# Release 6.0 runs the 5.0 sources with the bench at 0.833 ns, which no other
# step does, so its configuration gets the lock and design checks and the
# bench. Its flow is that of 5.0 with the grade's constraints, and its layout
# is built by make signoff from the final 5.0 DEF.
POWER_1200_CI_DIR = $(CURDIR)/build/low_power_1200_ci

ci-low-power-1200: low-power-1200-src
	$(SIGNOFF) run $(POWER_1200_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(POWER_1200_CI_DIR)/function

# ------------------------------------------------------------------ release 6.1
# Release 6.1 has the 6.0 sources with the fixes and a bench whose scoreboard
# follows them, so its configuration gets the lock and design checks and the
# bench, and the fix tests run on the 6.0 and 6.1 copies. Its layout is built
# by make signoff from the final 6.0 DEF.
FIX_CI_DIR = $(CURDIR)/build/fix_ci

ci-fix: fix-src
	$(SIGNOFF) run $(FIX_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(FIX_CI_DIR)/function
	@$(MAKE) --no-print-directory fix-tests-rtl

# Its flow through placement runs with the same checks as that of release
# 5.0, under build/fix_ci, on the pin-stage DEF that ci-low-power-flow
# builds in place of a final 4.0 DEF. Releases 5.0 to 6.1 keep the 4.0 die,
# rows and pins, so that DEF stands in for the final 6.0 DEF.
FIX_CI_LAYOUT = $(FIX_CI_DIR)/layout

ci-fix-flow: metal-src power-src low-power-1200-src fix-src
	@$(MAKE) --no-print-directory COMPACT=1 COMPACT_DIR=$(POWER_CI_COMPACT) SUMS_DIR=$(POWER_CI_COMPACT)/sums \
		$(POWER_CI_COMPACT)/flow/results/2_3_pins.odb
	@mkdir -p $(FIX_CI_DIR)/equivalence
	@$(MAKE) --no-print-directory COMPACT=1 POWER=1 POWER_GRADE=1200 FIX=1 \
		POWER_1200_NAME=$(FIX_NAME) POWER_1200_DIR=$(FIX_DIR) POWER_NAME=$(FIX_NAME) \
		POWER_DIR=$(FIX_CI_LAYOUT) POWER_SRC=$(FIX_DIR)/src SUMS_DIR=$(FIX_CI_LAYOUT)/sums \
		POWER_START_DEF=$(POWER_CI_COMPACT)/flow/results/2_3_pins.def \
		ci-flow equivalence ci-early check CI_DIR=$(FIX_CI_DIR) \
		SIGNOFF_CONFIG=$(FIX_SIGNOFF_CONFIG) EQUIV_DIR=$$(cd $(FIX_CI_DIR)/equivalence && pwd -P) \
		CHECK_FLOORPLAN_DEF=$(FIX_CI_LAYOUT)/flow/results/2_1_floorplan.def \
		CHECK_PLACED_DEF=$(FIX_CI_LAYOUT)/flow/results/3_3_place.def
