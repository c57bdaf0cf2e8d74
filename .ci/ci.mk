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

.PHONY: ci ci-function ci-flow ci-early bench-rtl ci-eco bench-rtl-eco ci-grade ci-spare ci-metal ci-compact ci-compact-flow

# ------------------------------------------------------------------ sequence
# Each step runs in its own make call, so that the first failure stops the
# sequence even under -j.
CI_STEP = @start=$$(date +%s); $(MAKE) --no-print-directory $(1) || exit 1; \
	echo "ci: $(1) passed in $$(($$(date +%s) - $$start)) s"

ci:
	$(call CI_STEP,ci-function)
	$(call CI_STEP,bench-rtl)
	$(call CI_STEP,ci-eco)
	$(call CI_STEP,bench-rtl-eco)
	$(call CI_STEP,ci-grade)
	$(call CI_STEP,ci-spare)
	$(call CI_STEP,spare-check-cases)
	$(call CI_STEP,ci-metal)
	$(call CI_STEP,metal-tests-rtl)
	$(call CI_STEP,ci-compact)
	$(call CI_STEP,ci-compact-flow)
	$(call CI_STEP,grade-waits)
	$(call CI_STEP,grade-port-trace)
	$(call CI_STEP,command-hold)
	$(call CI_STEP,command-turn)
	$(call CI_STEP,release10-scan)
	$(call CI_STEP,ci-flow)
	$(call CI_STEP,equivalence)
	$(call CI_STEP,ci-early)
	$(call CI_STEP,check)
	@echo "ci: 20 passed, 0 failed"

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
# configuration, with its spare exceptions.
ci-spare: eco-src
	$(SIGNOFF) run $(SPARE_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/spare

# Release 3.1 has its own sources and bench copy, patched after those of 1.1.
ci-metal: metal-src
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/metal

# ------------------------------------------------------------------ release 4.0
# The compact derivative has the sources and bench of release 3.1, whose
# bench runs in ci-metal. Its own configuration gets the lock and design
# checks, and its flow on the compact outline runs through placement with
# the stage checks of each mode, equivalence, early sign-off and the
# placement rules, under build/ci/compact. The placement rules read the
# compact floorplan and placement, named here because the top-level make
# exports those of release 1.0. Its layout, spares and sign-off are built
# by make signoff.
COMPACT_CI_DIR = $(CI_DIR)/compact

ci-compact: metal-src
	$(SIGNOFF) run $(COMPACT_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design --out $(COMPACT_CI_DIR)/function

ci-compact-flow: metal-src
	@mkdir -p $(COMPACT_CI_DIR)/equivalence
	@$(COMPACT_MAKE) ci-flow equivalence ci-early check CI_DIR=$(COMPACT_CI_DIR) \
		SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG) EQUIV_DIR=$$(cd $(COMPACT_CI_DIR)/equivalence && pwd -P) \
		CHECK_FLOORPLAN_DEF=$(COMPACT_DIR)/flow/results/2_1_floorplan.def \
		CHECK_PLACED_DEF=$(COMPACT_DIR)/flow/results/3_3_place.def
