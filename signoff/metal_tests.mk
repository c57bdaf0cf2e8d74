# ==============================================================================
# metal_tests.mk
# Armed-flag runs of release 3.1
# ==============================================================================

# Release 3.1 must pass every run. Release 3.0 must fail the runs where its
# rule differs and pass the others, so a target passes only when every
# outcome is the expected one.
METAL_TESTS_DIR    = $(CURDIR)/build/metal_tests
METAL_TESTS_BENCH  = $(CURDIR)/metal/armed_tb.sv
METAL_TESTS_RUNS   = random_start forced_start raise_sweep drop_rise warm_reset both_resets first_access
# Runs where the release 3.0 rule differs from that of 3.1, so 3.0 fails them
METAL_TESTS_DIFFER = random_start forced_start raise_sweep drop_rise
# Runs from a two-state start: random_start redraws it METAL_TESTS_STARTS times
METAL_TESTS_2STATE = random_start forced_start
METAL_TESTS_SEED   ?= 1
METAL_TESTS_STARTS ?= 32

# The release 3.1 netlist of the powerup run is the routed one; until it
# exists, METAL_TESTS_NETLIST=$(METAL_BLOCK_DIR)/synth/synth.v runs the
# netlist synthesized from the same sources.
METAL_TESTS_NETLIST    ?= $(METAL_BLOCK_DIR)/final/final.v
METAL_TESTS_NETLIST_30 ?= $(SPARE_BLOCK_DIR)/final/final.v

# Each pair is release:netlist:expected outcome of the powerup run.
METAL_TESTS_PAIRS     ?= 3.1:$(METAL_TESTS_NETLIST):PASS 3.0:$(METAL_TESTS_NETLIST_30):FAIL
METAL_TESTS_PASS_TEXT ?= powerup fails on 3.0 and passes on 3.1 as expected

# The mutant drops the newest history term of the 3.1 rule: in reset it
# disarms on rp_req now and two edges before only.
METAL_TESTS_MUTANT_FROM = armed <= ~rp_req | (armed & ~(req_last & ~req_low_prior));
METAL_TESTS_MUTANT_TO   = armed <= ~rp_req | (armed \& req_low_prior);

# $(call metal_expect,RUN,LOG,EXPECTED,LABEL) prints the run's verdict with
# the expected one, and fails unless they agree. A PASS line counts only
# with exit status 0, and a missing line is a failure.
define metal_expect
status=$$?; line=$$(grep -h -o "ARMED $(1) \(PASS\|FAIL\).*" $(2) | tail -1); \
case "$$line" in "ARMED $(1) PASS"*) got=PASS; test $$status -eq 0 || got=FAIL ;; \
	"ARMED $(1) FAIL"*) got=FAIL ;; *) got=NONE; line="ARMED $(1) FAIL no verdict, see $(2)" ;; esac; \
if [ "$$got" = "$(3)" ]; then echo "$(4) $$line [expected $(3)]"; else echo "$(4) $$line [expected $(3): WRONG]"; false; fi
endef

# $(call metal_lists,DIR,RTL_DIR) writes DIR/rtl.f and DIR/two_state.f for the
# sources in RTL_DIR, listed when the recipe runs.
define metal_lists
mkdir -p $(1)
printf '%s\n' $(OWN_CELLS) $(OWN_MACROS) $$(ls $(2)/*.sv) $(METAL_TESTS_BENCH) > $(1)/rtl.f
printf '%s\n' $(OWN_CELLS) $(OWN_MACROS) $$(ls $(2)/*.sv) +define+ARMED_TWO_STATE $(OWN_SIM_REDRAW) $(METAL_TESTS_BENCH) \
	> $(1)/two_state.f
endef

# $(call metal_run,DIR,RUN) runs RUN on the lists of DIR into DIR/RUN.log.
define metal_run
if echo " $(METAL_TESTS_2STATE) " | grep -q " $(2) "; then \
	$(OWN_SIM) $(call OWN_SIM_RANDOM_START,$(METAL_TESTS_SEED),kava_rbe) $(OWN_SIM_FILES) $(1)/two_state.f \
		$(OWN_SIM_TOP) armed_tb +test=$(2) +seed=$(METAL_TESTS_SEED) +starts=$(METAL_TESTS_STARTS) > $(1)/$(2).log 2>&1; \
else \
	$(OWN_SIM) $(OWN_SIM_FILES) $(1)/rtl.f $(OWN_SIM_TOP) armed_tb +test=$(2) > $(1)/$(2).log 2>&1; \
fi
endef

.PHONY: metal-tests-rtl metal-tests-netlist metal-tests-mutant

metal-tests-rtl: $(METAL_MANIFEST) $(ECO_MANIFEST) $(OWN_CELLS)
	@$(OWN_TOOLS_CHECK)
	@$(call metal_lists,$(METAL_TESTS_DIR)/rtl_3_1,$(METAL_SRC)/rtl)
	@$(call metal_lists,$(METAL_TESTS_DIR)/rtl_3_0,$(ECO_SRC)/rtl)
	@wrong=0; for run in $(METAL_TESTS_RUNS); do \
		$(call metal_run,$(METAL_TESTS_DIR)/rtl_3_1,$$run); \
		$(call metal_expect,$$run,$(METAL_TESTS_DIR)/rtl_3_1/$$run.log,PASS,3.1 RTL:) || wrong=$$((wrong + 1)); \
		if echo " $(METAL_TESTS_DIFFER) " | grep -q " $$run "; then expected=FAIL; else expected=PASS; fi; \
		$(call metal_run,$(METAL_TESTS_DIR)/rtl_3_0,$$run); \
		$(call metal_expect,$$run,$(METAL_TESTS_DIR)/rtl_3_0/$$run.log,$$expected,3.0 RTL:) || wrong=$$((wrong + 1)); \
	done; \
	if [ $$wrong -eq 0 ]; then echo "METAL TESTS RTL PASS every outcome of $(words $(METAL_TESTS_RUNS)) runs on 3.1 and 3.0 as expected"; \
	else echo "METAL TESTS RTL FAIL $$wrong outcomes not as expected, logs in $(METAL_TESTS_DIR)/rtl_3_*"; exit 1; fi

metal-tests-netlist: $(OWN_CELLS)
	@$(OWN_TOOLS_CHECK)
	@wrong=0; for pair in $(METAL_TESTS_PAIRS); do \
		release=$${pair%%:*}; rest=$${pair#*:}; netlist=$${rest%:*}; expected=$${rest##*:}; \
		dir=$(METAL_TESTS_DIR)/netlist_$$(echo $$release | tr . _); mkdir -p $$dir; \
		if [ ! -s $$netlist ]; then echo "$$release netlist: ARMED powerup FAIL netlist not found: $$netlist"; \
			wrong=$$((wrong + 1)); continue; fi; \
		printf '%s\n' $(OWN_CELLS) $(OWN_MACROS) $$netlist +define+ARMED_NETLIST $(METAL_TESTS_BENCH) > $$dir/netlist.f; \
		$(OWN_SIM) $(OWN_SIM_FILES) $$dir/netlist.f $(OWN_SIM_TOP) armed_tb +test=powerup > $$dir/powerup.log 2>&1; \
		$(call metal_expect,powerup,$$dir/powerup.log,$$expected,$$release netlist $$(basename $$(dirname $$(dirname $$netlist)))/$$(basename $$(dirname $$netlist))/$$(basename $$netlist):) \
			|| wrong=$$((wrong + 1)); \
	done; \
	if [ $$wrong -eq 0 ]; then echo "METAL TESTS NETLIST PASS $(METAL_TESTS_PASS_TEXT)"; \
	else echo "METAL TESTS NETLIST FAIL $$wrong outcomes not as expected, logs in $(METAL_TESTS_DIR)/netlist_*"; exit 1; fi

# The mutant's runs: drop_rise must fail on it. The other runs are listed.
metal-tests-mutant: $(METAL_MANIFEST) $(OWN_CELLS)
	@$(OWN_TOOLS_CHECK)
	@rm -rf $(METAL_TESTS_DIR)/mutant && mkdir -p $(METAL_TESTS_DIR)/mutant
	@cp -r $(METAL_SRC)/rtl $(METAL_TESTS_DIR)/mutant/rtl
	@sed -i 's/$(METAL_TESTS_MUTANT_FROM)/$(METAL_TESTS_MUTANT_TO)/' $(METAL_TESTS_DIR)/mutant/rtl/rbe_regport.sv
	@grep -q 'armed <= ~rp_req | (armed & req_low_prior);' $(METAL_TESTS_DIR)/mutant/rtl/rbe_regport.sv \
		|| { echo "METAL TESTS MUTANT FAIL the mutant was not made"; exit 1; }
	@$(call metal_lists,$(METAL_TESTS_DIR)/mutant,$(METAL_TESTS_DIR)/mutant/rtl)
	@for run in $(METAL_TESTS_RUNS); do \
		$(call metal_run,$(METAL_TESTS_DIR)/mutant,$$run); \
		line=$$(grep -h -o "ARMED $$run \(PASS\|FAIL\).*" $(METAL_TESTS_DIR)/mutant/$$run.log | tail -1); \
		echo "mutant RTL: $${line:-ARMED $$run FAIL no verdict}"; \
	done
	@$(call metal_run,$(METAL_TESTS_DIR)/mutant,drop_rise); \
	$(call metal_expect,drop_rise,$(METAL_TESTS_DIR)/mutant/drop_rise.log,FAIL,METAL TESTS MUTANT killed by drop_rise:)

# The powerup run on the routed netlist of release 4.0, which carries the
# release 3.1 rule and must pass, with its logs under build/compact.
.PHONY: compact-tests-netlist
compact-tests-netlist:
	@$(MAKE) --no-print-directory metal-tests-netlist METAL_TESTS_DIR=$(COMPACT_DIR)/armed \
		METAL_TESTS_PAIRS=4.0:$(COMPACT_BLOCK_DIR)/final/final.v:PASS \
		METAL_TESTS_PASS_TEXT="powerup passes on 4.0 as expected"

# The powerup run on the routed netlist of release 5.0, which keeps the
# release 3.1 rule and must pass, with its logs under build/low_power, and
# on that of 6.0 in its own make.
POWER_RELEASE ?= 5.0
.PHONY: low-power-tests-netlist
low-power-tests-netlist:
	@$(MAKE) --no-print-directory metal-tests-netlist METAL_TESTS_DIR=$(POWER_DIR)/armed \
		METAL_TESTS_PAIRS=$(POWER_RELEASE):$(POWER_BLOCK_DIR)/final/final.v:PASS \
		METAL_TESTS_PASS_TEXT="powerup passes on $(POWER_RELEASE) as expected"
