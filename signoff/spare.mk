# ==============================================================================
# spare.mk
# Spare check of the spare-cell base and its faults
# ==============================================================================

ifndef SPARE_REACH_UM
include $(CURDIR)/flow/spare_settings.mk
endif

# ------------------------------------------------------------------ inputs
SPARE_CHECK_DEF   ?= $(SPARE_BLOCK_DIR)/final/final.def
SPARE_CHECK_ODB   ?= $(SPARE_BLOCK_DIR)/final/final.odb
SPARE_CHECK_SPEF  ?= $(SPARE_RESULTS_DIR)/spare_4_final.spef
SPARE_CHECK_TABLE ?= $(SPARE_TABLE)
SPARE_CHECK_DIR   ?= $(SPARE_DIR)/check
SPARE_CHECK_LIST  ?=
SPARE_FAULT_DIR    = $(SPARE_CHECK_DIR)/faults
SPARE_CASES_DIR    = $(CURDIR)/tests/cases/spare
SPARE_CASES_WORK   = $(SPARE_CHECK_DIR)/cases

SPARE_CHECK = python3 $(CURDIR)/signoff/spare_check.py
SPARE_RULES = --reach $(SPARE_REACH_UM) --control-units "$(SPARE_CONTROL_UNITS)" \
              --array-bits $(SPARE_ARRAY_BITS) --margin $(SPARE_SETUP_MARGIN_PS)
SPARE_LIST  = $(if $(SPARE_CHECK_LIST),--margin-list $(SPARE_CHECK_LIST))

# Failed items shown on the console, the rest stay in the report
SPARE_SHOWN ?= 30

# The rule that each fault must fail and the rules that it may fail besides.
# A removed group leaves the leaf of u_regport.armed without a spare flop and
# can leave control flops out of reach. A gate output that drives a spare
# also takes that spare's input off its tie.
SPARE_FAULTS                   = no_group output_connected entry_gate
SPARE_EXPECT_no_group          = --expect table --allow port,reach
SPARE_EXPECT_output_connected  = --expect open --allow tied
SPARE_EXPECT_entry_gate        = --expect leaf
SPARE_EXPECT_incomplete        = --expect input
SPARE_CASES                    = $(SPARE_FAULTS) incomplete

# A margin list without its first endpoint leaves that endpoint below the
# margin. A list that drops or adds a name also fails the table, whose
# limited lines no longer match it.
SPARE_EXPECT_list_dropped      = --expect margin --allow table
SPARE_EXPECT_list_malformed    = --expect input
SPARE_EXPECT_list_stale        = --expect margin --allow table
SPARE_LIST_CASES               = list_malformed list_stale

.PHONY: spare-check spare-faults spare-check-cases

# The dumps run at four threads beside the other checks.
SPARE_THREADS ?= 4
spare-check spare-faults: THREADS = $(SPARE_THREADS)

# ------------------------------------------------------------------ commands
# $(1) layout DEF, $(2) facts file, $(3) log
spare_dump = SPARE_CHECK_DEF=$(1) SPARE_CHECK_SPEF=$(SPARE_CHECK_SPEF) SPARE_CHECK_FACTS=$(2) \
	$(OPENROAD_CMD) $(CURDIR)/signoff/spare_dump.tcl > $(3) 2>&1

# Shows the first failed items of report $(1) and its verdict line $(2),
# and passes only on exit status 0 with a PASS line.
define spare_verdict
status=$$?; failed=$$(grep -c '^FAIL' $(1)); \
grep '^FAIL' $(1) | head -n $(SPARE_SHOWN); \
test $$failed -le $(SPARE_SHOWN) || echo "... $$((failed - $(SPARE_SHOWN))) more items in $(1)"; \
grep '^\(LISTED\|NOTE\)' $(1); \
line=$$(grep -h -o "$(2) \(PASS\|FAIL\).*" $(1) | tail -1); \
echo "$${line:-$(2) FAIL no verdict, see $(1)}"; \
case "$$line" in "$(2) PASS"*) test $$status -eq 0 ;; *) false ;; esac
endef

SPARE_LAYOUT_TEST = test -x "$(OPENROAD_EXE)" || { echo "layout tool not found"; exit 1; }; \
	for file in $(1); do test -s $$file || { echo "$(2) FAIL $$file not found"; exit 1; }; done

# ------------------------------------------------------------------ base layout
spare-check:
	@$(call SPARE_LAYOUT_TEST,$(SPARE_CHECK_DEF) $(SPARE_CHECK_SPEF),SPARE CHECK)
	@mkdir -p $(SPARE_CHECK_DIR)
	@rm -f $(SPARE_CHECK_DIR)/base.facts $(SPARE_CHECK_DIR)/base.rpt
	@$(call spare_dump,$(SPARE_CHECK_DEF),$(SPARE_CHECK_DIR)/base.facts,$(SPARE_CHECK_DIR)/base_dump.log) \
		|| { tail -20 $(SPARE_CHECK_DIR)/base_dump.log; echo "SPARE CHECK FAIL the dump stopped, see $(SPARE_CHECK_DIR)/base_dump.log"; exit 1; }
	@$(SPARE_CHECK) $(SPARE_CHECK_DIR)/base.facts $(SPARE_CHECK_TABLE) $(SPARE_RULES) $(SPARE_LIST) \
		> $(SPARE_CHECK_DIR)/base.rpt 2>&1; \
	$(call spare_verdict,$(SPARE_CHECK_DIR)/base.rpt,SPARE CHECK)
ifneq ($(SPARE_CHECK_LIST),)
	@mkdir -p $(SPARE_FAULT_DIR)
	@failed=0; $(call spare_list_fault,$(SPARE_CHECK_DIR)/base.facts,$(SPARE_CHECK_TABLE),$(SPARE_CHECK_LIST),$(SPARE_FAULT_DIR)) \
	test $$failed -eq 0
endif

# ------------------------------------------------------------------ faults
# Each fault is made in a copy of the base database, dumped with the base's
# parasitics and checked against the base's table. Every fault runs, and the
# target fails if one of them is not caught.
define spare_fault
report=$(SPARE_FAULT_DIR)/$(1).rpt; status=1; rm -f $$report $(SPARE_FAULT_DIR)/$(1).def $(SPARE_FAULT_DIR)/$(1).facts; \
if ! SPARE_FAULT=$(1) SPARE_FAULT_ODB=$(SPARE_CHECK_ODB) SPARE_FAULT_DEF=$(SPARE_FAULT_DIR)/$(1).def \
		$(OPENROAD_CMD) $(CURDIR)/signoff/spare_faults.tcl > $(SPARE_FAULT_DIR)/$(1)_copy.log 2>&1; then \
	tail -10 $(SPARE_FAULT_DIR)/$(1)_copy.log; \
	echo "SPARE FAULT $(1) FAIL no copy, see $(SPARE_FAULT_DIR)/$(1)_copy.log" > $$report; \
elif ! $(call spare_dump,$(SPARE_FAULT_DIR)/$(1).def,$(SPARE_FAULT_DIR)/$(1).facts,$(SPARE_FAULT_DIR)/$(1)_dump.log); then \
	tail -10 $(SPARE_FAULT_DIR)/$(1)_dump.log; \
	echo "SPARE FAULT $(1) FAIL the dump stopped, see $(SPARE_FAULT_DIR)/$(1)_dump.log" > $$report; \
else \
	grep -h '^spare_faults:' $(SPARE_FAULT_DIR)/$(1)_copy.log; \
	$(SPARE_CHECK) $(SPARE_FAULT_DIR)/$(1).facts $(SPARE_CHECK_TABLE) $(SPARE_RULES) $(SPARE_LIST) --fault $(1) \
		$(SPARE_EXPECT_$(1)) > $$report 2>&1; status=$$?; \
fi; \
line=$$(grep -h -o "SPARE FAULT $(1) \(PASS\|FAIL\).*" $$report | tail -1); \
echo "$${line:-SPARE FAULT $(1) FAIL no verdict, see $$report}"; \
case "$$line" in "SPARE FAULT $(1) PASS"*) test $$status -eq 0 || failed=$$((failed + 1)) ;; *) failed=$$((failed + 1)) ;; esac;
endef

spare-faults:
	@$(call SPARE_LAYOUT_TEST,$(SPARE_CHECK_ODB) $(SPARE_CHECK_SPEF) $(SPARE_CHECK_TABLE),SPARE FAULTS)
	@mkdir -p $(SPARE_FAULT_DIR)
	@failed=0; $(foreach fault,$(SPARE_FAULTS),$(call spare_fault,$(fault))) \
	if [ $$failed -eq 0 ]; then echo "SPARE FAULTS PASS $(words $(SPARE_FAULTS)) of $(words $(SPARE_FAULTS)) faults caught"; \
	else echo "SPARE FAULTS FAIL $$failed of $(words $(SPARE_FAULTS)) faults not caught"; exit 1; fi

# ------------------------------------------------------------------ margin list fault
# $(1) facts, $(2) table, $(3) margin list, $(4) folder. The copy of the
# list leaves out its first endpoint, and a list without one fails the fault.
define spare_list_fault
report=$(4)/list_dropped.rpt; copy=$(4)/list_dropped.txt; status=1; rm -f $$report $$copy; \
first=$$(awk '!/^[ \t]*(#|$$)/ { print $$1; exit }' $(3)); \
if [ -z "$$first" ]; then \
	echo "SPARE FAULT list_dropped FAIL no endpoint to leave out of $(3)" > $$report; \
else \
	awk 'dropped || /^[ \t]*(#|$$)/ { print; next } { dropped = 1 }' $(3) > $$copy; \
	echo "spare_faults: list_dropped leaves $$first out of the margin list"; \
	$(SPARE_CHECK) $(1) $(2) $(SPARE_RULES) --margin-list $$copy --fault list_dropped \
		$(SPARE_EXPECT_list_dropped) > $$report 2>&1; status=$$?; \
fi; \
line=$$(grep -h -o "SPARE FAULT list_dropped \(PASS\|FAIL\).*" $$report | tail -1); \
echo "$${line:-SPARE FAULT list_dropped FAIL no verdict, see $$report}"; \
case "$$line" in "SPARE FAULT list_dropped PASS"*) test $$status -eq 0 || failed=1 ;; *) failed=1 ;; esac;
endef

# ------------------------------------------------------------------ hand-written cases
# The checker alone on small facts, for continuous integration. The good
# cases must pass and every fault case must fail on its own rule. The margin
# list cases run on facts with two endpoints below the margin and a table
# that marks the three listed ones.
# $(1) case, $(2) facts, $(3) table, $(4) further options
define spare_case
$(SPARE_CHECK) $(2) $(3) $(SPARE_RULES) $(4) --fault $(1) \
	$(SPARE_EXPECT_$(1)) > $(SPARE_CASES_WORK)/$(1).rpt 2>&1; status=$$?; \
line=$$(grep -h -o "SPARE FAULT $(1) \(PASS\|FAIL\).*" $(SPARE_CASES_WORK)/$(1).rpt | tail -1); \
echo "$${line:-SPARE FAULT $(1) FAIL no verdict, see $(SPARE_CASES_WORK)/$(1).rpt}"; \
case "$$line" in "SPARE FAULT $(1) PASS"*) test $$status -eq 0 || failed=1 ;; *) failed=1 ;; esac;
endef

SPARE_LISTED_FACTS = $(SPARE_CASES_DIR)/listed.facts
SPARE_LISTED_TABLE = $(SPARE_CASES_DIR)/listed_table.txt

spare-check-cases:
	@mkdir -p $(SPARE_CASES_WORK)
	@$(SPARE_CHECK) $(SPARE_CASES_DIR)/good.facts $(SPARE_CASES_DIR)/table.txt $(SPARE_RULES) \
		> $(SPARE_CASES_WORK)/good.rpt 2>&1; \
	$(call spare_verdict,$(SPARE_CASES_WORK)/good.rpt,SPARE CHECK)
	@$(SPARE_CHECK) $(SPARE_LISTED_FACTS) $(SPARE_LISTED_TABLE) $(SPARE_RULES) --margin-list $(SPARE_CASES_DIR)/margin_list.txt \
		> $(SPARE_CASES_WORK)/listed.rpt 2>&1; \
	$(call spare_verdict,$(SPARE_CASES_WORK)/listed.rpt,SPARE CHECK)
	@failed=0; \
	$(foreach case,$(SPARE_CASES),$(call spare_case,$(case),$(SPARE_CASES_DIR)/$(case).facts,$(SPARE_CASES_DIR)/table.txt)) \
	$(call spare_list_fault,$(SPARE_LISTED_FACTS),$(SPARE_LISTED_TABLE),$(SPARE_CASES_DIR)/margin_list.txt,$(SPARE_CASES_WORK)) \
	$(foreach case,$(SPARE_LIST_CASES),$(call spare_case,$(case),$(SPARE_LISTED_FACTS),$(SPARE_LISTED_TABLE),--margin-list $(SPARE_CASES_DIR)/$(case).txt)) \
	test $$failed -eq 0

# ------------------------------------------------------------------ release 4.0
# The same check and faults on the compact derivative's layout, with its
# spare table and the sign-off parasitics of its own run.
COMPACT_SPARE_SPEF ?= $(CURDIR)/build/signoff/$(DESIGN_TOP)_compact/parasitics/SS.spef
.PHONY: compact-spare-check
compact-spare-check:
	@$(MAKE) --no-print-directory -k spare-check spare-faults \
		SPARE_CHECK_DEF=$(COMPACT_BLOCK_DIR)/final/final.def SPARE_CHECK_ODB=$(COMPACT_BLOCK_DIR)/final/final.odb \
		SPARE_CHECK_SPEF=$(COMPACT_SPARE_SPEF) SPARE_CHECK_TABLE=$(COMPACT_SPARE_TABLE) \
		SPARE_CHECK_DIR=$(COMPACT_DIR)/spare_check

# ------------------------------------------------------------------ release 5.0
# The same check and faults on the release 5.0 layout, with its spare table
# and the sign-off parasitics of its own run. Release 6.0 runs it in its own make,
# where the level's margin list is read too.
POWER_SPARE_SPEF ?= $(CURDIR)/build/signoff/$(POWER_NAME)/parasitics/SS.spef
.PHONY: low-power-spare-check
low-power-spare-check:
	@$(MAKE) --no-print-directory -k spare-check spare-faults \
		SPARE_CHECK_DEF=$(POWER_BLOCK_DIR)/final/final.def SPARE_CHECK_ODB=$(POWER_BLOCK_DIR)/final/final.odb \
		SPARE_CHECK_SPEF=$(POWER_SPARE_SPEF) SPARE_CHECK_TABLE=$(POWER_SPARE_TABLE) \
		SPARE_CHECK_DIR=$(POWER_DIR)/spare_check $(if $(SPARE_MARGIN_LIST),SPARE_CHECK_LIST=$(SPARE_MARGIN_LIST))
