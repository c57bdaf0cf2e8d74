# ==============================================================================
# own.mk
# Simulator and timer command lines of the own checks
# ==============================================================================

export POPPY_EXE ?= $(shell command -v poppy)

# Four threads on four fixed cores, because the machine is shared.
OWN_CPUS    ?= 8-11
OWN_THREADS ?= 4
OWN_PIN      = taskset -c $(OWN_CPUS)

# ------------------------------------------------------------------ simulation
# Four-state, from X unless a check asks otherwise. The kit's cell models run
# without their specify blocks.
OWN_SIM       = $(OWN_PIN) $(POPPY_EXE) sim --threads $(OWN_THREADS) --timescale 1ns/1ps -nospecify
OWN_SIM_TOP   = --top
OWN_SIM_FILES = -f

# ------------------------------------------------------------------ timing and power
OWN_TIMER      = $(OWN_PIN) $(OPENROAD_EXE) -no_init -no_splash -threads $(OWN_THREADS) -exit
OWN_POWER_HOOK = $(CURDIR)/tools/own_power.tcl

OWN_TOOLS_CHECK = test -x "$(POPPY_EXE)" || { echo "simulator not found"; exit 1; }; \
	test -x "$(OPENROAD_EXE)" || { echo "layout tool not found"; exit 1; }; \
	command -v taskset > /dev/null || { echo "taskset not found"; exit 1; }

# ------------------------------------------------------------------ two-state start
# A random two-state start of every instance of module MODULE, drawn from
# seed SEED, untimed and without the module's own assertions (a state that no
# reset made can break them): $(call OWN_SIM_RANDOM_START,SEED,MODULE)
OWN_SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2) --two-state-untimed --two-state-no-assert

# The bench's redraw of the start state in the middle of a run
OWN_SIM_REDRAW = $(CURDIR)/tools/armed_redraw.svh

# ------------------------------------------------------------------ registers without a reset
# Registers that take no reset start at 0 and run in two states, named by the
# instances that hold them: the module instance in RTL, or each flop cell in a
# netlist: $(call OWN_SIM_TWO_STATE,INSTANCES). Without a scope the simulator
# would run the whole design in two states, and a flop cell that stores its
# inverted output starts that output at 1. The option runs the simulation at
# plain pace: a netlist run that takes 3 s four-state takes about 2 minutes.
OWN_SIM_TWO_STATE = --two-state=0 $(foreach instance,$(1),--two-state-scope '$(instance)')

# The note that the option prints ahead of the run's own lines
OWN_SIM_TWO_STATE_NOTE = ^poppy: note: --two-state is a trial

# The flop cells of registers REGISTERS in NETLIST, named under instance
# PARENT as the simulator names them, without the backslash and closing
# space of the netlist's escaped names. A register without a flop is named
# itself, which the simulator refuses as no instance:
# $(call OWN_SIM_NETLIST_FLOPS,NETLIST,REGISTERS,PARENT)
OWN_SIM_NETLIST_FLOPS = $(shell awk -v netlist='$(1)' -v registers='$(strip $(2))' -v parent='$(3)' '$(own_flops_program)')

define own_flops_program
BEGIN {
	count = split(registers, register, " ");
	while ((getline line < netlist) > 0) {
		if (split(line, word, " ") < 3 || word[3] !~ /^\(/) continue;
		name = word[2]; sub(/^\\/, "", name);
		for (i = 1; i <= count; i++) {
			if (index(name, register[i] "[") == 1 || index(name, register[i] "$$") == 1) { print parent "." name; seen[i] = 1 }
		}
	}
	for (i = 1; i <= count; i++) { if (!seen[i]) print parent "." register[i] }
}
endef
