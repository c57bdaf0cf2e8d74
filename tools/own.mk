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
