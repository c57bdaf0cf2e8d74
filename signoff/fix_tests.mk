# ==============================================================================
# fix_tests.mk
# Fault runs of releases 6.0 and 6.1
# ==============================================================================

# Each run holds one fault of release 6.0, so 6.0 must fail every run and
# release 6.1 must pass every run. The target passes only when every
# outcome is the expected one. Every run starts the design in a random
# two-state state, because the epoch flop of 6.1 takes no reset.
FIX_TESTS_DIR       = $(CURDIR)/build/fix_tests
FIX_TESTS_BENCH     = $(CURDIR)/fix/fault_tb.sv
FIX_TESTS_RUNS      = epoch reset_order single_stall rdata_hold
FIX_TESTS_SEED     ?= 1
FIX_TESTS_ARGS     ?=
FIX_TESTS_TIMEOUT  ?= 900
FIX_TESTS_BASE_SRC ?= $(CURDIR)/build/low_power_1200/src/rtl
FIX_TESTS_SRC      ?= $(CURDIR)/build/fix/src/rtl

# Each pair is release:expected outcome, with the sources and log folder of
# each release below.
FIX_TESTS_PAIRS     = 6.0:FAIL 6.1:PASS
FIX_TESTS_SRC_6.0    = $(FIX_TESTS_BASE_SRC)
FIX_TESTS_SRC_6.1    = $(FIX_TESTS_SRC)

# $(call fix_expect,RUN,LOG,EXPECTED,LABEL) prints the run's verdict with
# the expected one, and fails unless they agree. A run that exits non-zero,
# prints no verdict or prints more than one counts as neither outcome.
define fix_expect
status=$$?; line=$$(grep -h -o "^FAULT $(1) \(PASS\|FAIL\).*" $(2) | tail -1); \
verdicts=$$(grep -c "^FAULT $(1) \(PASS\|FAIL\)" $(2)); \
case "$$line" in "FAULT $(1) PASS"*) got=PASS ;; "FAULT $(1) FAIL"*) got=FAIL ;; \
	*) got=NONE; line="FAULT $(1) FAIL no verdict, see $(2)" ;; esac; \
if [ $$status -ne 0 ]; then got=NONE; line="FAULT $(1) FAIL the simulator exited with status $$status, see $(2)"; \
elif [ $$verdicts -gt 1 ]; then got=NONE; line="FAULT $(1) FAIL $$verdicts verdicts, see $(2)"; fi; \
if [ "$$got" = "$(3)" ]; then echo "$(4) $$line [expected $(3)]"; else echo "$(4) $$line [expected $(3): WRONG]"; false; fi
endef

# $(call fix_run,DIR,RUN) runs RUN on the list of DIR into DIR/RUN.log.
define fix_run
timeout $(FIX_TESTS_TIMEOUT) $(OWN_SIM) $(call OWN_SIM_RANDOM_START,$(FIX_TESTS_SEED),kava_rbe) \
	$(OWN_SIM_FILES) $(1)/rtl.f $(OWN_SIM_TOP) fault_tb +test=$(2) \
	+coefficients=$(CURDIR)/tests/cases/coefficients.hex $(FIX_TESTS_ARGS) > $(1)/$(2).log 2>&1
endef

.PHONY: fix-tests-rtl
fix-tests-rtl: $(OWN_CELLS)
	@$(OWN_TOOLS_CHECK)
	@test -s $(FIX_TESTS_BENCH) || { echo "FIX TESTS RTL FAIL bench not found: $(FIX_TESTS_BENCH)"; exit 1; }
	@wrong=0; \
	$(foreach pair,$(FIX_TESTS_PAIRS), \
	release=$(word 1,$(subst :, ,$(pair))); expected=$(word 2,$(subst :, ,$(pair))); \
	src=$(FIX_TESTS_SRC_$(word 1,$(subst :, ,$(pair)))); dir=$(FIX_TESTS_DIR)/rtl_$$(echo $$release | tr . _); \
	if ls $$src/*.sv > /dev/null 2>&1; then \
		mkdir -p $$dir; \
		printf '%s\n' $(OWN_CELLS) $(OWN_MACROS) $$(ls $$src/*.sv) $(FIX_TESTS_BENCH) > $$dir/rtl.f; \
		for run in $(FIX_TESTS_RUNS); do \
			start=$$(date +%s); \
			$(call fix_run,$$dir,$$run); \
			$(call fix_expect,$$run,$$dir/$$run.log,$$expected,$$release RTL ($$(( $$(date +%s) - start )) s):) \
				|| wrong=$$((wrong + 1)); \
		done; \
	else \
		for run in $(FIX_TESTS_RUNS); do \
			echo "$$release RTL: FAULT $$run FAIL sources not found: $$src [expected $$expected: WRONG]"; \
			wrong=$$((wrong + 1)); \
		done; \
	fi;) \
	if [ $$wrong -eq 0 ]; then echo "FIX TESTS RTL PASS every outcome of $(words $(FIX_TESTS_RUNS)) runs on 6.0 and 6.1 as expected"; \
	else echo "FIX TESTS RTL FAIL $$wrong outcomes not as expected, logs in $(FIX_TESTS_DIR)/rtl_*"; exit 1; fi
