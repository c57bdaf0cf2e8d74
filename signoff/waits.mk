# ==============================================================================
# waits.mk
# Testbench lines of two RTL copies at one period
# ==============================================================================

# ------------------------------------------------------------------ runs
# Both RTL copies run the release 1.1 testbench at the grade's period, so
# that only the RTL differs. The runs are the grade's sign-off bench and the
# RTL-only runs of release 1.1.
WAITS_REFERENCE_RTL ?= $(ECO_SRC)/rtl
WAITS_CANDIDATE_RTL ?= $(GRADE_SRC)/rtl
WAITS_REFERENCE_TB  ?= $(ECO_SRC)/tb
WAITS_CANDIDATE_TB  ?= $(GRADE_SRC)/tb
WAITS_TB_MESSAGE    ?= the grade's testbench is not that of release 1.1
WAITS_DIR           ?= $(CURDIR)/build/waits/grade
WAITS_DESIGN        ?= $(GRADE_DIR)/design.json
WAITS_PERIOD_NS     ?= $(GRADE_PERIOD_NS)
# The scan_progress run stops at its first failed check, so its later parts
# also run alone, to compare the waits that they print.
WAITS_RTL_RUNS      ?= $(BENCH_RTL_ECO_RUNS) scan_sets:16 scan_sweep:16 scan_meet:16
WAITS_ACCEPTED      ?= $(CURDIR)/grade/waits_accepted.toml
WAITS_REVIEW        ?= $(CURDIR)/doc/design_review.rst
WAITS_JOBS          ?= 4
WAITS_SCRIPT         = $(CURDIR)/signoff/compare_waits.py
WAITS_CELLS          = $(CURDIR)/build/waits/cells.v
WAITS_BENCH_DESIGN  ?= $(ECO_DIR)/design.json
waits_bench          = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; \
	print(' '.join(json.load(open('$(1)'))['bench']['files']))"))
WAITS_BENCH          = $(call waits_bench,$(WAITS_BENCH_DESIGN))
WAITS_CHECKS        ?=

# A candidate can run a bench of its own, whose files may differ from the
# reference's only in WAITS_TB_CHANGED, and take simulator options in its
# file list. A line that those options print is named in WAITS_NOTE.
WAITS_CANDIDATE_BENCH = $(WAITS_BENCH)
WAITS_CANDIDATE_START =
WAITS_NOTE            =
WAITS_TB_CHANGED      =
WAITS_TB_DIFF         = $(strip diff -rq $(addprefix --exclude=,$(WAITS_TB_CHANGED)) $(WAITS_REFERENCE_TB) $(WAITS_CANDIDATE_TB))

# One run, given its side, name and plusargs. Its exit status and time in ms
# are kept beside the log.
WAITS_RUN = side=$$0 name=$$1; shift; start=$$(date +%s%3N); \
	$(OWN_SIM) $(OWN_SIM_FILES) $(WAITS_DIR)/$$side.f $(OWN_SIM_TOP) kava_rbe_tb "$$@" \
		> $(WAITS_DIR)/$$side/$$name.log 2>&1; \
	echo $$? $$(($$(date +%s%3N) - start)) > $(WAITS_DIR)/$$side/$$name.status

.PHONY: grade-waits grade-waits-delayed low-power-1200-waits low-power-1200-waits-delayed fix-waits fix-waits-delayed

# The cell models are written as for the own checks, into a file of their own.
$(WAITS_CELLS): $(CURDIR)/signoff/cell_models.py
	@mkdir -p $(@D)
	python3 $< $(PLATFORM_DIR)/verilog/stdcell $@

# Four runs share the four cores of OWN_CPUS, so each simulates on one thread.
grade-waits low-power-1200-waits fix-waits: OWN_THREADS = 1
grade-waits: $(WAITS_CELLS) eco-src grade-src
low-power-1200-waits: $(WAITS_CELLS) power-src low-power-1200-src
fix-waits: $(WAITS_CELLS) low-power-1200-src fix-src
grade-waits low-power-1200-waits fix-waits:
	@$(OWN_TOOLS_CHECK)
	@$(WAITS_TB_DIFF) > /dev/null \
		|| { echo "WAITS FAIL $(WAITS_TB_MESSAGE)"; exit 1; }
	@test -n "$(wildcard $(WAITS_REFERENCE_RTL)/*.sv)" -a -n "$(wildcard $(WAITS_CANDIDATE_RTL)/*.sv)" \
		|| { echo "WAITS FAIL no RTL in $(WAITS_REFERENCE_RTL) or $(WAITS_CANDIDATE_RTL)"; exit 1; }
	@rm -rf $(WAITS_DIR)/reference $(WAITS_DIR)/candidate
	@mkdir -p $(WAITS_DIR)/reference $(WAITS_DIR)/candidate
	@python3 $(WAITS_SCRIPT) runs $(WAITS_DESIGN) --period $(WAITS_PERIOD_NS) \
		--extra "$(WAITS_RTL_RUNS)" > $(WAITS_DIR)/runs.txt
	@printf '%s\n' $(WAITS_CELLS) $(OWN_MACROS) $(sort $(wildcard $(WAITS_REFERENCE_RTL)/*.sv)) $(WAITS_BENCH) \
		$(WAITS_CHECKS) > $(WAITS_DIR)/reference.f
	@printf '%s\n' $(WAITS_CELLS) $(OWN_MACROS) $(sort $(wildcard $(WAITS_CANDIDATE_RTL)/*.sv)) $(WAITS_CANDIDATE_BENCH) \
		$(WAITS_CHECKS)$(if $(WAITS_CANDIDATE_START), $(WAITS_CANDIDATE_START)) > $(WAITS_DIR)/candidate.f
	@sed 's/^/reference /' $(WAITS_DIR)/runs.txt > $(WAITS_DIR)/jobs.txt
	@sed 's/^/candidate /' $(WAITS_DIR)/runs.txt >> $(WAITS_DIR)/jobs.txt
	@start=$$(date +%s); \
	xargs -P $(WAITS_JOBS) -L 1 $(SHELL) -c '$(WAITS_RUN)' < $(WAITS_DIR)/jobs.txt; \
	echo "$@: $$(wc -l < $(WAITS_DIR)/jobs.txt) runs, $(WAITS_JOBS) at a time, in $$(($$(date +%s) - start)) s"
	@python3 $(WAITS_SCRIPT) compare $(WAITS_DIR)/reference $(WAITS_DIR)/candidate \
		--runs $(WAITS_DIR)/runs.txt --accepted $(WAITS_ACCEPTED) --review $(WAITS_REVIEW)$(if $(WAITS_NOTE), --note '$(WAITS_NOTE)') \
		> $(WAITS_DIR)/compare.log; status=$$?; cat $(WAITS_DIR)/compare.log; exit $$status

# ------------------------------------------------------------------ release 6.0
# Release 6.0 adds a core flop on the register port's acknowledge, so rp_ack
# and rp_rdata may come a cfg_clk cycle later than in release 5.0. The 5.0
# and 6.0 RTL run the release 3.1 bench of the 6.0 copy at 0.833 ns with the
# held-value checks of release 5.0 bound, and every line that differs must
# be accepted in power_1200/waits_accepted.toml.
#
# The RTL-only runs are those of release 1.1, for the resets and the test
# mode, and three more seeds of cfg_reset. The run draws its cfg_clk phase
# from the seed, and whether the acknowledge slips by a whole cfg_clk cycle
# depends on that phase. Seeds 15, 1 and 13 give 0.432, 1.462 and 3.167 ns
# in this simulator, beside 1.829 ns of the sign-off seed 6, and the 5.0 RTL
# fails seed 1 at 0.833 ns, so that run's lines are compared up to its
# failure. The lockstep run of release 6.0 takes the same runs.
POWER_1200_RTL_RUNS = $(BENCH_RTL_ECO_RUNS) cfg_reset:15 cfg_reset:1 cfg_reset:13

low-power-1200-waits: WAITS_REFERENCE_RTL = $(POWER_SRC)/rtl
low-power-1200-waits: WAITS_CANDIDATE_RTL = $(POWER_1200_DIR)/src/rtl
low-power-1200-waits: WAITS_REFERENCE_TB  = $(POWER_SRC)/tb
low-power-1200-waits: WAITS_CANDIDATE_TB  = $(POWER_1200_DIR)/src/tb
low-power-1200-waits: WAITS_TB_MESSAGE    = the testbench of release 6.0 is not that of release 5.0
low-power-1200-waits: WAITS_DIR           = $(CURDIR)/build/waits/low_power_1200
low-power-1200-waits: WAITS_DESIGN        = $(POWER_1200_DIR)/design.json
low-power-1200-waits: WAITS_BENCH_DESIGN  = $(POWER_1200_DIR)/design.json
low-power-1200-waits: WAITS_PERIOD_NS     = $(POWER_1200_PERIOD_NS)
low-power-1200-waits: WAITS_RTL_RUNS      = $(POWER_1200_RTL_RUNS)
low-power-1200-waits: WAITS_ACCEPTED      = $(CURDIR)/power_1200/waits_accepted.toml
low-power-1200-waits: WAITS_CHECKS        = $(POWER_CHECKS)

# ------------------------------------------------------------------ release 6.1
# Release 6.1 keeps the epoch through a core reset and changes the register
# port's reset handling and the single-loss select, so its lines at 0.833 ns
# must each match release 6.0 or be accepted in fix/waits_accepted.toml. Each
# copy runs its own bench, because the 6.1 scoreboard expects the epoch that
# the design keeps, and the two benches may differ in that file alone. The
# 6.1 register file starts in two states, since its epoch and read data take
# no reset. The runs are those of low-power-1200-waits.
fix-waits: WAITS_REFERENCE_RTL   = $(POWER_1200_DIR)/src/rtl
fix-waits: WAITS_CANDIDATE_RTL   = $(FIX_DIR)/src/rtl
fix-waits: WAITS_REFERENCE_TB    = $(POWER_1200_DIR)/src/tb
fix-waits: WAITS_CANDIDATE_TB    = $(FIX_DIR)/src/tb
fix-waits: WAITS_TB_CHANGED      = kava_rbe_tb_scoreboard.sv
fix-waits: WAITS_TB_MESSAGE      = the testbench of release 6.1 differs from that of release 6.0 outside the scoreboard
fix-waits: WAITS_DIR             = $(CURDIR)/build/waits/fix
fix-waits: WAITS_DESIGN          = $(FIX_DIR)/design.json
fix-waits: WAITS_BENCH_DESIGN    = $(POWER_1200_DIR)/design.json
fix-waits: WAITS_CANDIDATE_BENCH = $(call waits_bench,$(FIX_DIR)/design.json)
fix-waits: WAITS_CANDIDATE_START = $(call OWN_SIM_TWO_STATE,kava_rbe_tb.dut.$(FIX_UNRESET_SCOPE))
fix-waits: WAITS_NOTE            = $(OWN_SIM_TWO_STATE_NOTE)
fix-waits: WAITS_PERIOD_NS       = $(POWER_1200_PERIOD_NS)
fix-waits: WAITS_RTL_RUNS        = $(POWER_1200_RTL_RUNS)
fix-waits: WAITS_ACCEPTED        = $(CURDIR)/fix/waits_accepted.toml
fix-waits: WAITS_CHECKS          = $(POWER_CHECKS)

# ------------------------------------------------------------------ delayed copy
# The candidate copy with one more register cycle before the first request.
# The target passes only when the comparison fails on lines that differ.
# The grade's patch applies to the 6.0 copy unchanged, because the issue
# queue is that of release 1.1 in both.
WAITS_DELAYED_DIR    = $(CURDIR)/build/waits/delayed
WAITS_DELAYED_PATCH  = $(CURDIR)/tests/cases/delayed_request.patch
WAITS_DELAYED_SOURCE = $(GRADE_SRC)
WAITS_DELAYED_CHECK  = grade-waits

low-power-1200-waits-delayed: WAITS_DELAYED_DIR    = $(CURDIR)/build/waits/low_power_1200_delayed
low-power-1200-waits-delayed: WAITS_DELAYED_SOURCE = $(POWER_1200_DIR)/src
low-power-1200-waits-delayed: WAITS_DELAYED_CHECK  = low-power-1200-waits

fix-waits-delayed: WAITS_DELAYED_DIR    = $(CURDIR)/build/waits/fix_delayed
fix-waits-delayed: WAITS_DELAYED_SOURCE = $(FIX_DIR)/src
fix-waits-delayed: WAITS_DELAYED_CHECK  = fix-waits
fix-waits-delayed: WAITS_DELAYED_PATCH  = $(CURDIR)/tests/cases/delayed_request_6_1.patch

grade-waits-delayed: grade-src
low-power-1200-waits-delayed: low-power-1200-src
fix-waits-delayed: fix-src
grade-waits-delayed low-power-1200-waits-delayed fix-waits-delayed:
	@rm -rf $(WAITS_DELAYED_DIR) && mkdir -p $(WAITS_DELAYED_DIR)
	@cp -r $(WAITS_DELAYED_SOURCE) $(WAITS_DELAYED_DIR)/src
	@patch -p1 --batch --forward --no-backup-if-mismatch -d $(WAITS_DELAYED_DIR)/src \
		< $(WAITS_DELAYED_PATCH) > /dev/null || { echo "$(WAITS_DELAYED_PATCH) does not apply"; exit 1; }
	@! find $(WAITS_DELAYED_DIR)/src -name '*.rej' | grep .
	@$(MAKE) --no-print-directory $(WAITS_DELAYED_CHECK) WAITS_CANDIDATE_RTL=$(WAITS_DELAYED_DIR)/src/rtl \
		WAITS_DIR=$(WAITS_DELAYED_DIR) > $(WAITS_DELAYED_DIR)/waits.log 2>&1; status=$$?; \
	cat $(WAITS_DELAYED_DIR)/waits.log; \
	if [ $$status -ne 0 ] && grep -q '^WAITS FAIL$$' $(WAITS_DELAYED_DIR)/waits.log \
		&& grep -q '^FAIL .* differing line' $(WAITS_DELAYED_DIR)/waits.log; then \
		echo "DELAYED CHECK PASS the delayed copy fails the comparison on lines that differ"; \
	else echo "DELAYED CHECK FAIL the delayed copy was not caught, see $(WAITS_DELAYED_DIR)/waits.log"; exit 1; fi

# ------------------------------------------------------------------ port trace
# The update flood with commands of scan_flood, traced at the bitmap port of
# the release 1.1 RTL at 1.0 ns and at the grade's period, seeds 1 to 8 and
# 16. Each run's trace counts the commands and clears that take the port and
# holds the update spacing to the rule of section 3.4, and the testbench's
# count of the same flood must equal it. The rows go to table.txt.
PORT_TRACE_DIR     ?= $(CURDIR)/build/waits/port_trace
PORT_TRACE_RTL     ?= $(ECO_SRC)/rtl
PORT_TRACE_PERIODS ?= 1.0 $(GRADE_PERIOD_NS)
PORT_TRACE_SEEDS   ?= 1 2 3 4 5 6 7 8 16
PORT_TRACE_JOBS    ?= 4

# One run, given its period and seed, in a folder of its own.
PORT_TRACE_RUN = period=$$0 seed=$$1; dir=$(PORT_TRACE_DIR)/$$period.$$seed; mkdir -p $$dir; \
	$(OWN_SIM) $(OWN_SIM_FILES) $(PORT_TRACE_DIR)/files.f $(OWN_SIM_TOP) kava_rbe_tb $(OWN_SIM_TOP) port_monitor \
		+test=scan_flood +seed=$$seed +period_ns=$$period +events=$$dir/events.txt > $$dir/run.log 2>&1; \
	echo $$? > $$dir/status

.PHONY: grade-port-trace
grade-port-trace: OWN_THREADS = 1
grade-port-trace: $(WAITS_CELLS) eco-src
	@$(OWN_TOOLS_CHECK)
	@test -n "$(wildcard $(PORT_TRACE_RTL)/*.sv)" \
		|| { echo "PORT TRACE FAIL no RTL in $(PORT_TRACE_RTL)"; exit 1; }
	@rm -rf $(PORT_TRACE_DIR) && mkdir -p $(PORT_TRACE_DIR)
	@printf '%s\n' $(WAITS_CELLS) $(OWN_MACROS) $(sort $(wildcard $(PORT_TRACE_RTL)/*.sv)) \
		$(addprefix $(CURDIR)/,$(shell python3 -c "import json; \
		print(' '.join(json.load(open('$(ECO_DIR)/design.json'))['bench']['files']))")) \
		$(CURDIR)/tests/cases/port_monitor.sv > $(PORT_TRACE_DIR)/files.f
	@for period in $(PORT_TRACE_PERIODS); do for seed in $(PORT_TRACE_SEEDS); do \
		echo $$period $$seed; done; done > $(PORT_TRACE_DIR)/jobs.txt
	@start=$$(date +%s); \
	xargs -P $(PORT_TRACE_JOBS) -L 1 $(SHELL) -c '$(PORT_TRACE_RUN)' < $(PORT_TRACE_DIR)/jobs.txt; \
	echo "grade-port-trace: $$(wc -l < $(PORT_TRACE_DIR)/jobs.txt) runs, $(PORT_TRACE_JOBS) at a time, in $$(($$(date +%s) - start)) s"
	@status=0; while read period seed; do dir=$(PORT_TRACE_DIR)/$$period.$$seed; \
		if ! grep -qx 'BENCH PASS' $$dir/run.log || [ "$$(cat $$dir/status)" != 0 ]; then \
			echo "PORT TRACE FAIL $$period ns seed $$seed: the run did not pass, see $$dir/run.log"; status=1; \
			grep -h 'BENCH FAIL' $$dir/run.log; fi; \
		python3 $(CURDIR)/signoff/port_trace.py "$$period ns seed $$seed" $$dir/events.txt $$dir/run.log \
			|| status=1; \
	done < $(PORT_TRACE_DIR)/jobs.txt > $(PORT_TRACE_DIR)/table.txt; \
	cat $(PORT_TRACE_DIR)/table.txt; \
	if [ $$status -eq 0 ]; then echo "PORT TRACE PASS $$(wc -l < $(PORT_TRACE_DIR)/jobs.txt) runs"; \
	else echo "PORT TRACE FAIL"; fi; exit $$status

# ------------------------------------------------------------------ deliberate faults
# Copies of the release 1.1 RTL with a deliberate fault in the bitmap port,
# run as the port trace with seed 16 at both periods. Each target passes
# only when the line that it names fails at both periods: in command-hold
# every BITMAP_CMD write holds the port one cycle too long and the
# testbench's spacing check must fail, and in command-turn the command
# turn is inverted and the port trace's order check must fail.
FAULT_DIR = $(CURDIR)/build/waits

command-hold: FAULT_PATCH = $(CURDIR)/tests/cases/command_hold.patch
command-hold: FAULT_LINE  = ^BENCH FAIL scan_flood: update flood with commands: updates taken [0-9]* cycles later than one every 3 cycles
command-hold: FAULT_LOG   = run.log
command-turn: FAULT_PATCH = $(CURDIR)/tests/cases/command_turn.patch
command-turn: FAULT_LINE  = ^PORT TRACE FAIL .* ahead of a held update without the command turn
command-turn: FAULT_LOG   = trace.txt

.PHONY: command-hold command-turn
command-hold command-turn: eco-src
	@rm -rf $(FAULT_DIR)/$@ && mkdir -p $(FAULT_DIR)/$@
	@cp -r $(ECO_SRC) $(FAULT_DIR)/$@/src
	@patch -p1 --batch --forward --no-backup-if-mismatch -d $(FAULT_DIR)/$@/src \
		< $(FAULT_PATCH) > /dev/null || { echo "$(FAULT_PATCH) does not apply"; exit 1; }
	@! find $(FAULT_DIR)/$@/src -name '*.rej' | grep .
	@$(MAKE) --no-print-directory grade-port-trace PORT_TRACE_RTL=$(FAULT_DIR)/$@/src/rtl \
		PORT_TRACE_DIR=$(FAULT_DIR)/$@/trace PORT_TRACE_SEEDS=16 > $(FAULT_DIR)/$@/trace.log 2>&1; \
	status=$$?; cat $(FAULT_DIR)/$@/trace.log; caught=0; \
	for period in $(PORT_TRACE_PERIODS); do \
		dir=$(FAULT_DIR)/$@/trace/$$period.16; \
		grep "^PORT TRACE .* $$period ns seed 16:" $(FAULT_DIR)/$@/trace.log > $$dir/trace.txt; \
		if grep -q "$(FAULT_LINE)" $$dir/$(FAULT_LOG); then caught=$$((caught + 1)); fi; done; \
	if [ $$status -ne 0 ] && [ $$caught -eq $(words $(PORT_TRACE_PERIODS)) ]; then \
		echo "FAULT CAUGHT $@ at $(PORT_TRACE_PERIODS) ns"; \
	else echo "FAULT MISSED $@ caught at $$caught of $(words $(PORT_TRACE_PERIODS)) periods"; exit 1; fi

# ------------------------------------------------------------------ release 1.0
# The scan progress runs of the release 1.1 testbench on the release 1.0 RTL,
# seed 16, at 1.0 ns. Each must end on the BENCH FAIL line that Run
# eco_bench, section 2, records.
RELEASE10_DIR      = $(CURDIR)/build/waits/release10
RELEASE10_EXPECTED = $(CURDIR)/tests/cases/release_1_0_scan_fails.txt
RELEASE10_RUN = name=$$0; \
	$(OWN_SIM) $(OWN_SIM_FILES) $(RELEASE10_DIR)/files.f $(OWN_SIM_TOP) kava_rbe_tb \
		+test=$$name +seed=16 +period_ns=1.0 > $(RELEASE10_DIR)/$$name.log 2>&1; true

.PHONY: release10-scan
release10-scan: OWN_THREADS = 1
release10-scan: $(WAITS_CELLS) eco-src
	@$(OWN_TOOLS_CHECK)
	@rm -rf $(RELEASE10_DIR) && mkdir -p $(RELEASE10_DIR)
	@printf '%s\n' $(WAITS_CELLS) $(OWN_MACROS) $(sort $(wildcard $(CURDIR)/rtl/*.sv)) $(WAITS_BENCH) \
		> $(RELEASE10_DIR)/files.f
	@grep -v '^#' $(RELEASE10_EXPECTED) | awk 'NF { print $$1 }' > $(RELEASE10_DIR)/runs.txt
	@test -s $(RELEASE10_DIR)/runs.txt || { echo "RELEASE 1.0 FAIL no runs in $(RELEASE10_EXPECTED)"; exit 1; }
	@xargs -P 4 -L 1 $(SHELL) -c '$(RELEASE10_RUN)' < $(RELEASE10_DIR)/runs.txt
	@status=0; grep -v '^#' $(RELEASE10_EXPECTED) | while read name expected; do \
		[ -n "$$name" ] || continue; \
		got=$$(grep -h -m1 '^BENCH ' $(RELEASE10_DIR)/$$name.log); \
		if [ "$$got" = "$$expected" ]; then echo "SAME $$name: $$got"; \
		else echo "DIFFERENT $$name: $${got:-no BENCH line}, recorded $$expected"; fi; \
	done | tee $(RELEASE10_DIR)/compare.txt; \
	if grep -q '^DIFFERENT' $(RELEASE10_DIR)/compare.txt; then echo "RELEASE 1.0 FAIL"; exit 1; fi; \
	echo "RELEASE 1.0 PASS every scan progress run fails on the release 1.0 RTL as recorded"
