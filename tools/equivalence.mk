# ==============================================================================
# equivalence.mk
# eqcheck proof of the placed netlist against the RTL
# ==============================================================================

export EQCHECK_EXE ?= $(shell command -v eqcheck)

# eqcheck refuses a path through a symbolic link, and build/ may be one. It
# also wants its inputs one folder below its working folder.
EQUIV_STAGE    ?= 3_2_scan_stitch
EQUIV_DIR      := $(shell mkdir -p $(CURDIR)/build/ci/equivalence && cd $(CURDIR)/build/ci/equivalence && pwd -P)
EQUIV_INPUTS    = $(EQUIV_DIR)/inputs
EQUIV_BUDGET_S ?= 600
EQUIV_THREADS  ?= $(THREADS)

EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                 $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
             $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_256x32, \
                 $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: equivalence
equivalence: $(EQUIV_DIR)/eqcheck.pass

$(EQUIV_INPUTS):
	mkdir -p $@

# ------------------------------------------------------------------ reference
# The scan outputs are left out on both sides, since the RTL ties them off.
$(EQUIV_INPUTS)/reference.v: $(RTL_FILES) $(RTL_LIST) $(CURDIR)/tools/equivalence.mk | $(EQUIV_INPUTS)
	test -x "$(GATESYN_EXE)" || { echo "gatesyn not found"; exit 1; }
	$(GATESYN_EXE) ref --top $(DESIGN_TOP) -G ACC_ENTRIES=$(ACC_ENTRIES) $(addprefix --lib ,$(EQUIV_LIBS)) \
		--remove-port scan_out --findings $(EQUIV_INPUTS)/reference.findings -o $@ $(RTL_FILES) \
		> $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

# ------------------------------------------------------------------ netlist
# The stage's netlist is written beside its database, which the rule names.
$(EQUIV_INPUTS)/netlist.v: $(RESULTS_DIR)/$(EQUIV_STAGE).odb | $(EQUIV_INPUTS)
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \(\[[0-9]*:0\] \)\{0,1\}scan_out;$$/ wire \1scan_out;/' \
		$(RESULTS_DIR)/$(EQUIV_STAGE).v > $@.tmp
	if grep -q -E '^ *(output|input)[^;]*scan_out;|^ *scan_out[,)]' $@.tmp; then \
		echo "scan_out is still a port of $@"; exit 1; fi
	mv $@.tmp $@

$(EQUIV_INPUTS)/stages: $(RESULTS_DIR)/1_synth.v | $(EQUIV_INPUTS)
	test -s $(RESULTS_DIR)/1_synth_stages/ladder.txt || { echo "no synthesis stages"; exit 1; }
	rm -rf $@
	cp -r $(RESULTS_DIR)/1_synth_stages $@

# ------------------------------------------------------------------ job
$(EQUIV_DIR)/job.yaml: $(CURDIR)/tools/equivalence.yaml $(CURDIR)/tools/equivalence.mk | $(EQUIV_INPUTS)
	sed -e 's|@TOP@|$(DESIGN_TOP)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
		-e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|" -e 's|,\]|]|' $< > $@

# ------------------------------------------------------------------ proof
# Only exit 0 is a proof. An undecided search (2) fails as a difference does.
$(EQUIV_DIR)/eqcheck.pass: $(EQUIV_DIR)/job.yaml $(EQUIV_INPUTS)/reference.v $(EQUIV_INPUTS)/netlist.v $(EQUIV_INPUTS)/stages
	test -x "$(EQCHECK_EXE)" || { echo "eqcheck not found"; exit 1; }
	rm -f $@
	cd $(EQUIV_DIR) && status=0; \
		timeout $$(($(EQUIV_BUDGET_S) + 300)) $(EQCHECK_EXE) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
		grep -E 'Verdict|NOT VERIFIED|VERIFIED|diagnosis' eqcheck.out | tail -12; \
		if [ $$status -ne 0 ]; then echo "equivalence: eqcheck exit $$status, see $(EQUIV_DIR)/eqcheck.out"; exit 1; fi
	touch $@
