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

.PHONY: ci ci-function ci-flow ci-early

# ------------------------------------------------------------------ sequence
# Each step runs in its own make call, so that the first failure stops the
# sequence even under -j.
CI_STEP = @start=$$(date +%s); $(MAKE) --no-print-directory $(1) || exit 1; \
	echo "ci: $(1) passed in $$(($$(date +%s) - $$start)) s"

ci:
	$(call CI_STEP,ci-function)
	$(call CI_STEP,ci-flow)
	$(call CI_STEP,equivalence)
	$(call CI_STEP,ci-early)
	$(call CI_STEP,check)
	@echo "ci: 5 passed, 0 failed"

# ------------------------------------------------------------------ function
ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(CI_FUNCTION) --out $(CI_DIR)/function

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
