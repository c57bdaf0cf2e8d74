# ==============================================================================
# waits.mk
# Testbench lines of the grade's RTL against release 1.1
# ==============================================================================

# ------------------------------------------------------------------ runs
# Both RTL copies run the release 1.1 testbench at the grade's period, so
# that only the RTL differs. The runs are the grade's sign-off bench and the
# RTL-only runs of release 1.1.
WAITS_REFERENCE_RTL ?= $(ECO_SRC)/rtl
WAITS_CANDIDATE_RTL ?= $(GRADE_SRC)/rtl
WAITS_DIR           ?= $(CURDIR)/build/waits/grade
WAITS_DESIGN        ?= $(GRADE_DIR)/design.json
WAITS_PERIOD_NS     ?= $(GRADE_PERIOD_NS)
# The scan_progress run stops at its first failed check, so its later parts
# also run alone, to compare the waits that they print.
WAITS_RTL_RUNS      ?= $(BENCH_RTL_ECO_RUNS) scan_sets:16 scan_sweep:16 scan_meet:16
WAITS_ACCEPTED      ?= $(CURDIR)/grade/waits_accepted.toml
WAITS_JOBS          ?= 4
WAITS_SCRIPT         = $(CURDIR)/signoff/compare_waits.py
WAITS_CELLS          = $(CURDIR)/build/waits/cells.v
WAITS_BENCH          = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; \
	print(' '.join(json.load(open('$(ECO_DIR)/design.json'))['bench']['files']))"))

# One run, given its side, name and plusargs. Its exit status and time in ms
# are kept beside the log.
WAITS_RUN = side=$$0 name=$$1; shift; start=$$(date +%s%3N); \
	$(OWN_SIM) $(OWN_SIM_FILES) $(WAITS_DIR)/$$side.f $(OWN_SIM_TOP) kava_rbe_tb "$$@" \
		> $(WAITS_DIR)/$$side/$$name.log 2>&1; \
	echo $$? $$(($$(date +%s%3N) - start)) > $(WAITS_DIR)/$$side/$$name.status

.PHONY: grade-waits grade-waits-delayed

# The cell models are written as for the own checks, into a file of their own.
$(WAITS_CELLS): $(CURDIR)/signoff/cell_models.py
	@mkdir -p $(@D)
	python3 $< $(PLATFORM_DIR)/verilog/stdcell $@

# Four runs share the four cores of OWN_CPUS, so each simulates on one thread.
grade-waits: OWN_THREADS = 1
grade-waits: $(WAITS_CELLS) eco-src grade-src
	@$(OWN_TOOLS_CHECK)
	@diff -rq $(ECO_SRC)/tb $(GRADE_SRC)/tb > /dev/null \
		|| { echo "WAITS FAIL the grade's testbench is not that of release 1.1"; exit 1; }
	@test -n "$(wildcard $(WAITS_REFERENCE_RTL)/*.sv)" -a -n "$(wildcard $(WAITS_CANDIDATE_RTL)/*.sv)" \
		|| { echo "WAITS FAIL no RTL in $(WAITS_REFERENCE_RTL) or $(WAITS_CANDIDATE_RTL)"; exit 1; }
	@rm -rf $(WAITS_DIR)/reference $(WAITS_DIR)/candidate
	@mkdir -p $(WAITS_DIR)/reference $(WAITS_DIR)/candidate
	@python3 $(WAITS_SCRIPT) runs $(WAITS_DESIGN) --period $(WAITS_PERIOD_NS) \
		--extra "$(WAITS_RTL_RUNS)" > $(WAITS_DIR)/runs.txt
	@printf '%s\n' $(WAITS_CELLS) $(OWN_MACROS) $(sort $(wildcard $(WAITS_REFERENCE_RTL)/*.sv)) $(WAITS_BENCH) \
		> $(WAITS_DIR)/reference.f
	@printf '%s\n' $(WAITS_CELLS) $(OWN_MACROS) $(sort $(wildcard $(WAITS_CANDIDATE_RTL)/*.sv)) $(WAITS_BENCH) \
		> $(WAITS_DIR)/candidate.f
	@sed 's/^/reference /' $(WAITS_DIR)/runs.txt > $(WAITS_DIR)/jobs.txt
	@sed 's/^/candidate /' $(WAITS_DIR)/runs.txt >> $(WAITS_DIR)/jobs.txt
	@start=$$(date +%s); \
	xargs -P $(WAITS_JOBS) -L 1 $(SHELL) -c '$(WAITS_RUN)' < $(WAITS_DIR)/jobs.txt; \
	echo "grade-waits: $$(wc -l < $(WAITS_DIR)/jobs.txt) runs, $(WAITS_JOBS) at a time, in $$(($$(date +%s) - start)) s"
	@python3 $(WAITS_SCRIPT) compare $(WAITS_DIR)/reference $(WAITS_DIR)/candidate \
		--runs $(WAITS_DIR)/runs.txt --accepted $(WAITS_ACCEPTED) --review $(CURDIR)/doc/design_review.rst \
		> $(WAITS_DIR)/compare.log; status=$$?; cat $(WAITS_DIR)/compare.log; exit $$status

# ------------------------------------------------------------------ delayed copy
# The grade's copy with one more register cycle before the first request.
# The target passes only when the comparison fails on lines that differ.
WAITS_DELAYED_DIR   = $(CURDIR)/build/waits/delayed
WAITS_DELAYED_PATCH = $(CURDIR)/tests/cases/delayed_request.patch

grade-waits-delayed: grade-src
	@rm -rf $(WAITS_DELAYED_DIR) && mkdir -p $(WAITS_DELAYED_DIR)
	@cp -r $(GRADE_SRC) $(WAITS_DELAYED_DIR)/src
	@patch -p1 --batch --forward --no-backup-if-mismatch -d $(WAITS_DELAYED_DIR)/src \
		< $(WAITS_DELAYED_PATCH) > /dev/null || { echo "$(WAITS_DELAYED_PATCH) does not apply"; exit 1; }
	@! find $(WAITS_DELAYED_DIR)/src -name '*.rej' | grep .
	@$(MAKE) --no-print-directory grade-waits WAITS_CANDIDATE_RTL=$(WAITS_DELAYED_DIR)/src/rtl \
		WAITS_DIR=$(WAITS_DELAYED_DIR) > $(WAITS_DELAYED_DIR)/waits.log 2>&1; status=$$?; \
	cat $(WAITS_DELAYED_DIR)/waits.log; \
	if [ $$status -ne 0 ] && grep -q '^WAITS FAIL$$' $(WAITS_DELAYED_DIR)/waits.log \
		&& grep -q '^FAIL .* differing line' $(WAITS_DELAYED_DIR)/waits.log; then \
		echo "DELAYED CHECK PASS the delayed copy fails the comparison on lines that differ"; \
	else echo "DELAYED CHECK FAIL the delayed copy was not caught, see $(WAITS_DELAYED_DIR)/waits.log"; exit 1; fi

# ------------------------------------------------------------------ port trace
# The update flood with commands of scan_progress, traced at the bitmap port
# of the grade's RTL at the grade's period. The trace counts the commands
# that take the port, where the testbench counts those whose register access
# has ended, and holds the update spacing to the rule of section 3.4.
PORT_TRACE_DIR     = $(CURDIR)/build/waits/port_trace
PORT_TRACE_RTL    ?= $(GRADE_SRC)/rtl
PORT_TRACE_PERIOD ?= $(GRADE_PERIOD_NS)

.PHONY: grade-port-trace
grade-port-trace: OWN_THREADS = 1
grade-port-trace: $(WAITS_CELLS) grade-src
	@$(OWN_TOOLS_CHECK)
	@rm -rf $(PORT_TRACE_DIR) && mkdir -p $(PORT_TRACE_DIR)
	@printf '%s\n' $(WAITS_CELLS) $(OWN_MACROS) $(sort $(wildcard $(PORT_TRACE_RTL)/*.sv)) \
		$(addprefix $(CURDIR)/,$(shell python3 -c "import json; \
		print(' '.join(json.load(open('$(GRADE_DIR)/design.json'))['bench']['files']))")) \
		$(CURDIR)/tests/cases/port_monitor.sv > $(PORT_TRACE_DIR)/files.f
	@$(OWN_SIM) $(OWN_SIM_FILES) $(PORT_TRACE_DIR)/files.f $(OWN_SIM_TOP) kava_rbe_tb $(OWN_SIM_TOP) port_monitor \
		+test=scan_flood +seed=16 +period_ns=$(PORT_TRACE_PERIOD) +events=$(PORT_TRACE_DIR)/events.txt \
		> $(PORT_TRACE_DIR)/run.log 2>&1; \
	grep -h -m1 "update flood with commands:" $(PORT_TRACE_DIR)/run.log \
		|| { echo "PORT TRACE FAIL the run did not reach the flood, see $(PORT_TRACE_DIR)/run.log"; exit 1; }
	@python3 $(CURDIR)/signoff/port_trace.py $(PORT_TRACE_DIR)/events.txt
