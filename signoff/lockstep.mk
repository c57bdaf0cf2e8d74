# ==============================================================================
# lockstep.mk
# Two releases of the block in one simulation
# ==============================================================================

# ------------------------------------------------------------------ sources
# Release 5.0 is the release 3.1 copy with the power patches, made by make
# power-src. Release 4.0 has the release 3.1 sources, copied here with every
# module renamed, so both sets elaborate in one simulation. Another pair
# names its reference sources, prefix and releases, and a file that gives
# the checker the reference's top (LOCKSTEP_NAMES).
LOCKSTEP_DIR          = $(CURDIR)/build/lockstep
LOCKSTEP_NEW_SRC     ?= $(POWER_SRC)
LOCKSTEP_OLD_SRC     ?= $(METAL_SRC)
LOCKSTEP_PREFIX       = release40_
LOCKSTEP_REFERENCE    = $(LOCKSTEP_DIR)/release40
LOCKSTEP_CHECK        = $(CURDIR)/signoff/lockstep_check.sv
LOCKSTEP_NAMES       ?=
LOCKSTEP_DESIGN       = $(METAL_DIR)/design.json
LOCKSTEP_NEW_RELEASE ?= release 5.0
LOCKSTEP_OLD_RELEASE ?= release 4.0
LOCKSTEP_NEW_MAKE    ?= power-src

# Bench files that may differ between the two copies, and simulator options
# of the new copy, written into its file lists
LOCKSTEP_BENCH_CHANGED ?=
LOCKSTEP_START         ?=

# ------------------------------------------------------------------ mode
# A gated run stops at its first mismatch. A reported run goes on to its end
# and counts the differing cycles of each port, and it fails only where a
# port outside LOCKSTEP_REPORT_PORTS differs. LOCKSTEP_PERIOD_NS sets the
# bench's core period, 1.0 ns when empty.
LOCKSTEP_MODE         ?= gate
LOCKSTEP_REPORT_PORTS ?= rp_ack rp_rdata
LOCKSTEP_PERIOD_NS    ?=
LOCKSTEP_PLUSARGS      = $(if $(filter report,$(LOCKSTEP_MODE)),+lockstep_report) \
                         $(if $(LOCKSTEP_PERIOD_NS),+period_ns=$(LOCKSTEP_PERIOD_NS))

# One run per core of OWN_CPUS, each on one thread. The longest run takes
# about 15 s, so a run still going after LOCKSTEP_TIMEOUT seconds has hung.
LOCKSTEP_JOBS    ?= 4
LOCKSTEP_TIMEOUT ?= 300
lockstep lockstep-short lockstep-faults: OWN_THREADS = 1

# ------------------------------------------------------------------ runs
# Plusargs of a run are joined by colons. The short runs go into CI:
# core_reset is the shortest run and takes the core ports through resets
# with traffic, and scan_progress floods the bitmap port, which works the
# scanner's gates hardest. Each fault has one of the two reset runs, which
# stops on its mismatch about 1 us into the run.
LOCKSTEP_SHORT_RUNS ?= +test=core_reset:+seed=5 +test=scan_progress:+seed=16
LOCKSTEP_FAULTS     ?= lane_hold:+test=core_reset:+seed=5 input_gate:+test=cfg_reset:+seed=6
LOCKSTEP_CASES       = $(CURDIR)/tests/cases/lockstep

# The new copy comes from its own rule where make has one. Without it, a
# missing copy stops the target here.
$(LOCKSTEP_NEW_SRC)/%.md5:
	@echo "LOCKSTEP FAIL no $(LOCKSTEP_NEW_RELEASE) copy in $(@D): run make $(LOCKSTEP_NEW_MAKE)"; exit 1

# ------------------------------------------------------------------ reference copy
$(LOCKSTEP_REFERENCE)/manifest.md5: $(LOCKSTEP_OLD_SRC)/manifest.md5
	@rm -rf $(LOCKSTEP_REFERENCE) && mkdir -p $(LOCKSTEP_REFERENCE)/rtl
	@modules=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(LOCKSTEP_OLD_SRC)/rtl/*.sv); \
	rename=$$(for module in $$modules; do printf ' -e s/\\<%s\\>/$(LOCKSTEP_PREFIX)%s/g' $$module $$module; done); \
	for file in $(LOCKSTEP_OLD_SRC)/rtl/*.sv; do \
		sed $$rename $$file > $(LOCKSTEP_REFERENCE)/rtl/$(LOCKSTEP_PREFIX)$$(basename $$file); done
	@! grep -h '^module ' $(LOCKSTEP_REFERENCE)/rtl/*.sv | grep -v '^module $(LOCKSTEP_PREFIX)' \
		|| { echo "LOCKSTEP FAIL a module of the $(LOCKSTEP_OLD_RELEASE) copy kept its name"; exit 1; }
	@cd $(LOCKSTEP_REFERENCE) && md5sum rtl/*.sv > manifest.md5

# ------------------------------------------------------------------ commands
# $(call lockstep_list,FILE,RTL_DIR) lists the new sources of RTL_DIR beside
# the renamed reference copy, the bench, the comparator and the held-value
# checks of the 5.0 gates.
define lockstep_list
test -n "$$(ls $(2)/*.sv 2> /dev/null)" || { echo "LOCKSTEP FAIL no RTL in $(2)"; exit 1; }; \
mkdir -p $(dir $(1)); \
{ printf '%s\n' $(OWN_CELLS) $(OWN_MACROS); ls $(2)/*.sv $(LOCKSTEP_REFERENCE)/rtl/*.sv; \
  python3 -c "import json, sys; print('\n'.join('$(CURDIR)/' + name for name in json.load(open(sys.argv[1]))['bench']['files']))" \
	$(LOCKSTEP_DESIGN); printf '%s\n' $(LOCKSTEP_NAMES) $(LOCKSTEP_CHECK)$(if $(LOCKSTEP_START), $(LOCKSTEP_START)); echo $(POWER_CHECKS); } > $(1)
endef

# The ports of the two tops must be declared alike, since the comparator
# names them once.
define lockstep_ports
ports() { sed -n '/^module /,/^);/p' $$1 | sed 's://.*::' | grep -E '^ *(input|output)' | tr -s ' '; }; \
ports $(1)/kava_rbe.sv > $(LOCKSTEP_DIR)/ports_new.txt; \
ports $(LOCKSTEP_OLD_SRC)/rtl/kava_rbe.sv > $(LOCKSTEP_DIR)/ports_old.txt; \
test -s $(LOCKSTEP_DIR)/ports_old.txt && cmp -s $(LOCKSTEP_DIR)/ports_new.txt $(LOCKSTEP_DIR)/ports_old.txt \
	|| { echo "LOCKSTEP FAIL the ports of kava_rbe in $(1) differ from $(LOCKSTEP_OLD_RELEASE)"; exit 1; }
endef

# A run's log is named after its plusargs (+test=mixed:+seed=1 writes
# mixed.1.log).
LOCKSTEP_LOG = $$(echo $(1) | sed 's/+test=//; s/:+seed=/./; s/[:+=]/_/g').log

# One run, given its file list, log and plusargs. The exit status and time
# in ms are kept beside the log.
LOCKSTEP_RUN = list=$$0 log=$$1 args=$$(echo $$2 | tr : " "); mkdir -p $$(dirname $$log); start=$$(date +%s%3N); \
	timeout $(LOCKSTEP_TIMEOUT) $(OWN_SIM) $(OWN_SIM_FILES) $$list $(OWN_SIM_TOP) kava_rbe_tb $$args $(LOCKSTEP_PLUSARGS) \
		> $$log 2>&1; \
	echo $$? $$(($$(date +%s%3N) - start)) > $$log.status

# The first line that tells why a run stopped, when no mismatch did
LOCKSTEP_STOPPED = '^BENCH FAIL\|^FATAL\|^ERROR\|: error:'

# $(call lockstep_verdict,LOG,ARGS) prints one line for a run. It passes with
# exit status 0, BENCH PASS, one comparator summary with edges of both
# clocks and no mismatch.
define lockstep_verdict
read status millis < $(1).status || { status=1; millis=0; }; seconds=$$(awk "BEGIN { printf \"%.1f\", $$millis / 1000 }"); \
mismatch=$$(grep -m1 '^LOCKSTEP MISMATCH' $(1) | cut -d' ' -f3-); \
summary=$$(grep '^LOCKSTEP SUMMARY' $(1)); \
if [ -n "$$mismatch" ]; then echo "LOCKSTEP RUN FAIL $(2): $$mismatch, see $(1)"; false; \
elif [ $$status -eq 124 ]; then echo "LOCKSTEP RUN FAIL $(2): no end within $(LOCKSTEP_TIMEOUT) s, see $(1)"; false; \
elif [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(1); then \
	echo "LOCKSTEP RUN FAIL $(2): $$(grep -h -m1 $(LOCKSTEP_STOPPED) $(1) || echo 'no BENCH PASS'), see $(1)"; false; \
elif [ $$(echo "$$summary" | grep -c .) -ne 1 ] \
	|| ! echo "$$summary" | grep -q ' [1-9][0-9]* core_clk edges, [1-9][0-9]* cfg_clk edges, 0 mismatches$$'; then \
	echo "LOCKSTEP RUN FAIL $(2): no comparator summary, see $(1)"; false; \
else echo "LOCKSTEP RUN PASS $(2): $$(echo "$$summary" | awk '{ print $$3, "core_clk and", $$6, "cfg_clk edges" }'), $$seconds s"; fi
endef

# ------------------------------------------------------------------ lockstep
.PHONY: lockstep lockstep-short lockstep-faults

lockstep lockstep-short: $(LOCKSTEP_NEW_SRC)/manifest.md5 $(LOCKSTEP_REFERENCE)/manifest.md5 $(LOCKSTEP_DESIGN) $(OWN_CELLS)
	@$(OWN_TOOLS_CHECK)
	@$(call lockstep_ports,$(LOCKSTEP_NEW_SRC)/rtl)
	@$(strip diff -rq $(addprefix --exclude=,$(LOCKSTEP_BENCH_CHANGED)) $(LOCKSTEP_OLD_SRC)/tb $(LOCKSTEP_NEW_SRC)/tb) > /dev/null \
		|| { echo "LOCKSTEP FAIL the bench of $(LOCKSTEP_NEW_SRC) is not that of $(LOCKSTEP_OLD_RELEASE)$(if $(LOCKSTEP_BENCH_CHANGED), outside $(LOCKSTEP_BENCH_CHANGED))"; exit 1; }
	@rm -rf $(LOCKSTEP_DIR)/$@ && mkdir -p $(LOCKSTEP_DIR)/$@
	@$(call lockstep_list,$(LOCKSTEP_DIR)/$@/files.f,$(LOCKSTEP_NEW_SRC)/rtl)
	@if [ $@ = lockstep ]; then \
		python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" \
			$(LOCKSTEP_DESIGN) | tr ' ' :; \
	else printf '%s\n' $(LOCKSTEP_SHORT_RUNS); fi > $(LOCKSTEP_DIR)/$@/runs.txt
	@test -s $(LOCKSTEP_DIR)/$@/runs.txt || { echo "LOCKSTEP FAIL no bench runs in $(LOCKSTEP_DESIGN)"; exit 1; }
	@start=$$(date +%s); \
	while read args; do echo $(LOCKSTEP_DIR)/$@/files.f $(LOCKSTEP_DIR)/$@/$(call LOCKSTEP_LOG,$$args) $$args; \
	done < $(LOCKSTEP_DIR)/$@/runs.txt | xargs -P $(LOCKSTEP_JOBS) -L 1 $(SHELL) -c '$(LOCKSTEP_RUN)'; \
	echo "$@: $$(wc -l < $(LOCKSTEP_DIR)/$@/runs.txt) runs, $(LOCKSTEP_JOBS) at a time, in $$(($$(date +%s) - start)) s"
	@$(if $(filter report,$(LOCKSTEP_MODE)),$(lockstep_report),$(lockstep_gate))

# ------------------------------------------------------------------ verdicts
# Every run of a gated target must pass.
define lockstep_gate
failed=0; runs=0; while read args; do runs=$$((runs + 1)); \
	log=$(LOCKSTEP_DIR)/$@/$(call LOCKSTEP_LOG,$$args); \
	$(call lockstep_verdict,$$log,$$(echo $$args | tr : ' ')) || failed=$$((failed + 1)); \
done < $(LOCKSTEP_DIR)/$@/runs.txt; \
if [ $$failed -eq 0 ]; then \
	awk '$$1 == "LOCKSTEP" && $$2 == "PORT" { changes[$$3] += $$4 } \
		END { for (port in changes) if (changes[port] == 0) idle = idle " " port; \
		if (idle != "") print "LOCKSTEP NOTE never changed in these runs:" idle }' $(LOCKSTEP_DIR)/$@/*.log; \
	echo "LOCKSTEP PASS $$runs runs of $(LOCKSTEP_NEW_RELEASE) against $(LOCKSTEP_OLD_RELEASE), no mismatch"; \
else echo "LOCKSTEP FAIL $$failed of $$runs runs"; exit 1; fi
endef

# A reported target lists each run's log with its plusargs for the script,
# which reads the status, bench verdict and port counts of every log.
define lockstep_report
while read args; do echo $(LOCKSTEP_DIR)/$@/$(call LOCKSTEP_LOG,$$args) $$(echo $$args | tr : ' '); \
done < $(LOCKSTEP_DIR)/$@/runs.txt > $(LOCKSTEP_DIR)/$@/logs.txt; \
python3 $(CURDIR)/signoff/lockstep_report.py $(LOCKSTEP_DIR)/$@/logs.txt --ports "$(LOCKSTEP_REPORT_PORTS)" \
	--timeout $(LOCKSTEP_TIMEOUT) --pair "$(LOCKSTEP_NEW_RELEASE) against $(LOCKSTEP_OLD_RELEASE)" \
	--period "$(or $(LOCKSTEP_PERIOD_NS),1.0)" > $(LOCKSTEP_DIR)/$@/report.txt; \
status=$$?; cat $(LOCKSTEP_DIR)/$@/report.txt; exit $$status
endef

# ------------------------------------------------------------------ deliberate faults
# Each fault is a patch on the release 5.0 copy and has one run, which must
# pass on the copy as it is and stop on a mismatch with the fault.
lockstep-faults: $(LOCKSTEP_NEW_SRC)/manifest.md5 $(LOCKSTEP_REFERENCE)/manifest.md5 $(LOCKSTEP_DESIGN) $(OWN_CELLS)
	@$(OWN_TOOLS_CHECK)
	@rm -rf $(LOCKSTEP_DIR)/faults && mkdir -p $(LOCKSTEP_DIR)/faults
	@$(call lockstep_list,$(LOCKSTEP_DIR)/faults/clean/files.f,$(LOCKSTEP_NEW_SRC)/rtl)
	@for fault in $(LOCKSTEP_FAULTS); do \
		name=$${fault%%:*}; dir=$(LOCKSTEP_DIR)/faults/$$name; mkdir -p $$dir; \
		cp -r $(LOCKSTEP_NEW_SRC)/rtl $$dir/rtl; \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $$dir < $(LOCKSTEP_CASES)/$$name.patch > $$dir/patch.log 2>&1 \
			&& ! find $$dir -name '*.rej' | grep -q . || { echo "LOCKSTEP FAIL $(LOCKSTEP_CASES)/$$name.patch does not apply"; exit 1; }; \
		$(call lockstep_list,$$dir/files.f,$$dir/rtl); \
		echo $(LOCKSTEP_DIR)/faults/clean/files.f $(LOCKSTEP_DIR)/faults/clean/$$name.log $${fault#*:} \
			>> $(LOCKSTEP_DIR)/faults/jobs.txt; \
		echo $$dir/files.f $$dir/run.log $${fault#*:} >> $(LOCKSTEP_DIR)/faults/jobs.txt; \
	done
	@xargs -P $(LOCKSTEP_JOBS) -L 1 $(SHELL) -c '$(LOCKSTEP_RUN)' < $(LOCKSTEP_DIR)/faults/jobs.txt
	@missed=0; for fault in $(LOCKSTEP_FAULTS); do \
		name=$${fault%%:*}; args=$$(echo $${fault#*:} | tr : ' '); log=$(LOCKSTEP_DIR)/faults/$$name/run.log; \
		$(call lockstep_verdict,$(LOCKSTEP_DIR)/faults/clean/$$name.log,$$args on the copy as it is) > /dev/null \
			|| { echo "FAULT MISSED $$name: $$args does not pass without the fault"; missed=$$((missed + 1)); continue; }; \
		caught=$$(grep -m1 '^LOCKSTEP MISMATCH' $$log | cut -d' ' -f3-); \
		if [ -n "$$caught" ]; then echo "FAULT CAUGHT $$name by $$args: $$caught"; \
		else echo "FAULT MISSED $$name by $$args: $$(grep -h -m1 $(LOCKSTEP_STOPPED) $$log || echo 'no mismatch'), see $$log"; \
			missed=$$((missed + 1)); fi; \
	done; \
	if [ $$missed -eq 0 ]; then echo "LOCKSTEP FAULTS PASS $(words $(LOCKSTEP_FAULTS)) faults, each stopped on a mismatch"; \
	else echo "LOCKSTEP FAULTS FAIL $$missed of $(words $(LOCKSTEP_FAULTS)) faults missed"; exit 1; fi

# ------------------------------------------------------------------ release 6.0 against 5.0
# Release 6.0 adds a core flop on the register port's acknowledge, so its
# runs are reported, not gated: rp_ack and rp_rdata may differ from release
# 5.0, and any other port fails the run. The 12 runs of the locked
# bench run at the grade's period and at 1.0 ns, and the RTL-only runs of
# low-power-1200-waits at the grade's period, each set in a make of its own.
# The 5.0 copy is renamed with the prefix release50_.
LOCKSTEP_1200_DIR      = $(CURDIR)/build/lockstep/low_power_1200
LOCKSTEP_1200_PERIODS  = $(POWER_1200_PERIOD_NS) 1.0
LOCKSTEP_1200_RTL_RUNS = $(foreach run,$(POWER_1200_RTL_RUNS),+test=$(subst :,:+seed=,$(run)))
LOCKSTEP_1200 = $(MAKE) --no-print-directory LOCKSTEP_MODE=report \
	LOCKSTEP_NEW_SRC=$(POWER_1200_DIR)/src LOCKSTEP_OLD_SRC=$(POWER_SRC) \
	LOCKSTEP_PREFIX=release50_ LOCKSTEP_REFERENCE=$(LOCKSTEP_1200_DIR)/release50 \
	LOCKSTEP_NAMES=$(CURDIR)/signoff/lockstep_release60.sv LOCKSTEP_DESIGN=$(POWER_1200_DIR)/design.json \
	LOCKSTEP_NEW_RELEASE="release 6.0" LOCKSTEP_OLD_RELEASE="release 5.0" LOCKSTEP_NEW_MAKE=low-power-1200-src

.PHONY: low-power-1200-lockstep low-power-1200-lockstep-fault
low-power-1200-lockstep: power-src low-power-1200-src
	@status=0; for period in $(LOCKSTEP_1200_PERIODS); do mkdir -p $(LOCKSTEP_1200_DIR)/$$period; \
		$(LOCKSTEP_1200) lockstep LOCKSTEP_DIR=$(LOCKSTEP_1200_DIR)/$$period LOCKSTEP_PERIOD_NS=$$period \
			|| status=1; done; \
	mkdir -p $(LOCKSTEP_1200_DIR)/rtl_runs; \
	$(LOCKSTEP_1200) lockstep-short LOCKSTEP_DIR=$(LOCKSTEP_1200_DIR)/rtl_runs \
		LOCKSTEP_PERIOD_NS=$(POWER_1200_PERIOD_NS) LOCKSTEP_SHORT_RUNS="$(LOCKSTEP_1200_RTL_RUNS)" || status=1; \
	if [ $$status -eq 0 ]; then echo "LOCKSTEP PASS release 6.0 against release 5.0, only $(LOCKSTEP_REPORT_PORTS) may differ"; \
	else echo "LOCKSTEP FAIL release 6.0 against release 5.0"; fi; exit $$status

# Faults on copies of the 6.0 sources, each reported with one run at the
# grade's period. The update gap is legal on the bitmap port and passes the
# bench, so only the comparison can catch it, and the lane fault of
# lockstep-faults is caught by both. The late interrupt passes the bench
# too and must fail on rp_irq. The target passes only when the report
# fails each run on a port outside the reported ones.
LOCKSTEP_1200_FAULTS    = update_gap:+test=core_reset:+seed=5 lane_hold:+test=core_reset:+seed=5 irq_delay:+test=errors:+seed=4
LOCKSTEP_1200_FAULT_DIR = $(LOCKSTEP_1200_DIR)/faults

low-power-1200-lockstep-fault: power-src low-power-1200-src
	@rm -rf $(LOCKSTEP_1200_FAULT_DIR) && mkdir -p $(LOCKSTEP_1200_FAULT_DIR)
	@missed=0; for fault in $(LOCKSTEP_1200_FAULTS); do \
		name=$${fault%%:*}; run=$${fault#*:}; dir=$(LOCKSTEP_1200_FAULT_DIR)/$$name; mkdir -p $$dir; \
		cp -r $(POWER_1200_DIR)/src $$dir/src; \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $$dir/src < $(LOCKSTEP_CASES)/$$name.patch > $$dir/patch.log 2>&1 \
			&& ! find $$dir/src -name '*.rej' | grep -q . \
			|| { echo "LOCKSTEP FAIL $(LOCKSTEP_CASES)/$$name.patch does not apply"; exit 1; }; \
		$(LOCKSTEP_1200) lockstep-short LOCKSTEP_NEW_SRC=$$dir/src LOCKSTEP_DIR=$$dir \
			LOCKSTEP_PERIOD_NS=$(POWER_1200_PERIOD_NS) LOCKSTEP_SHORT_RUNS=$$run > $$dir/report.log 2>&1; status=$$?; \
		caught=$$(grep -h '^LOCKSTEP RUN FAIL .* outside ' $$dir/report.log | sed 's/.*; //'); \
		if [ $$status -ne 0 ] && [ -n "$$caught" ]; then echo "FAULT CAUGHT $$name by $$(echo $$run | tr : ' '): $$caught"; \
			sed -n 's/^  \([a-z]\)/    \1/p' $$dir/report.log; \
		else echo "FAULT MISSED $$name by $$(echo $$run | tr : ' '), see $$dir/report.log"; missed=$$((missed + 1)); fi; \
	done; \
	if [ $$missed -eq 0 ]; then echo "LOCKSTEP FAULTS PASS $(words $(LOCKSTEP_1200_FAULTS)) faults, each failed the report"; \
	else echo "LOCKSTEP FAULTS FAIL $$missed of $(words $(LOCKSTEP_1200_FAULTS)) faults missed"; exit 1; fi

# ------------------------------------------------------------------ release 6.1 against 6.0
# Release 6.1 against 6.0 in the runs of low-power-1200-lockstep, reported,
# not gated, with the 6.0 copy renamed with the prefix release60_. The bench
# is that of the 6.1 copy, whose scoreboard alone differs from 6.0 and follows
# the epoch that 6.1 keeps through a core reset. The 6.1 register file starts
# in two states, since its epoch and read data take no reset.
#
# The single-loss select of 6.1 changes the order of requests in most runs
# with traffic, and its epoch changes their tags after a core reset. The
# bench answers the requests of 6.1, so from the first differing request the
# 6.0 copy sees other beats, and its East, bitmap and register ports and its
# interrupt follow. Only the survivor ports' ready and scan_out must match,
# and the report gives the first differing cycle of every other port. The
# deliberate faults of low-power-1200-lockstep-fault show on the bitmap
# port, the East port and the interrupt, all listed here, so none of them
# runs against 6.1.
LOCKSTEP_FIX_DIR   = $(CURDIR)/build/lockstep/fix
LOCKSTEP_FIX_PORTS = rq_valid rq_data rc_tvalid rc_tdata rc_tuser rc_tlast bu_ready rp_ack rp_rdata rp_irq
LOCKSTEP_FIX = $(MAKE) --no-print-directory LOCKSTEP_MODE=report \
	LOCKSTEP_NEW_SRC=$(FIX_DIR)/src LOCKSTEP_OLD_SRC=$(POWER_1200_DIR)/src \
	LOCKSTEP_PREFIX=release60_ LOCKSTEP_REFERENCE=$(LOCKSTEP_FIX_DIR)/release60 \
	LOCKSTEP_NAMES=$(CURDIR)/signoff/lockstep_release61.sv LOCKSTEP_DESIGN=$(FIX_DIR)/design.json \
	LOCKSTEP_NEW_RELEASE="release 6.1" LOCKSTEP_OLD_RELEASE="release 6.0" LOCKSTEP_NEW_MAKE=fix-src \
	LOCKSTEP_REPORT_PORTS="$(LOCKSTEP_FIX_PORTS)" LOCKSTEP_BENCH_CHANGED=kava_rbe_tb_scoreboard.sv \
	LOCKSTEP_START="$(call OWN_SIM_TWO_STATE,kava_rbe_tb.dut.$(FIX_UNRESET_SCOPE))"

.PHONY: fix-lockstep
fix-lockstep: low-power-1200-src fix-src
	@status=0; for period in $(LOCKSTEP_1200_PERIODS); do mkdir -p $(LOCKSTEP_FIX_DIR)/$$period; \
		$(LOCKSTEP_FIX) lockstep LOCKSTEP_DIR=$(LOCKSTEP_FIX_DIR)/$$period LOCKSTEP_PERIOD_NS=$$period \
			|| status=1; done; \
	mkdir -p $(LOCKSTEP_FIX_DIR)/rtl_runs; \
	$(LOCKSTEP_FIX) lockstep-short LOCKSTEP_DIR=$(LOCKSTEP_FIX_DIR)/rtl_runs \
		LOCKSTEP_PERIOD_NS=$(POWER_1200_PERIOD_NS) LOCKSTEP_SHORT_RUNS="$(LOCKSTEP_1200_RTL_RUNS)" || status=1; \
	if [ $$status -eq 0 ]; then echo "LOCKSTEP PASS release 6.1 against release 6.0, only $(LOCKSTEP_FIX_PORTS) may differ"; \
	else echo "LOCKSTEP FAIL release 6.1 against release 6.0"; fi; exit $$status
