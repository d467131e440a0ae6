# Tools of the flow

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# thread count of every tool run
TOOL_THREADS ?= 8

# synthesis: gatesyn, driven by the script beside this file
SYNTH_EXE := gatesyn
SYNTH = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# place and route: laypnr, which takes OpenROAD's command line and Tcl
OPENROAD_EXE := /usr/local/bin/laypnr
PNR = $(OPENROAD_EXE) -no_splash -threads $(TOOL_THREADS) -exit

# simulation: poppy
SIM_EXE := poppy
SIM = $(SIM_EXE) sim

# one four-state run on the thread cap: $(call sim_run,FILE_LIST,TOP,SEED)
sim_run = $(call sim_run_threads,$(1),$(2),$(3),$(TOOL_THREADS))

# The same on at most N threads: $(call sim_run_threads,FILE_LIST,TOP,SEED,THREADS).
# Give poppy's build pool one thread less than N, and at least one: its main
# thread runs beside the pool, and --threads alone leaves the pool at one
# thread a core.
sim_run_threads = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) --threads $(4) \
  --build-threads $(shell n='$(4)'; case $$n in (''|*[!0-9]*) echo 1 ;; (*) expr $$n - 1 \| 1 ;; esac)

# one run with every instance of a module in two states from random values:
# $(call sim_run_random_start,FILE_LIST,TOP,SEED,STATE_SEED,MODULE)
sim_run_random_start = $(call sim_run,$(1),$(2),$(3)) --two-state=random:$(4) --two-state-module $(5)

# equivalence: eqcheck, against a reference that gatesyn writes from the RTL
EQUIV_EXE := eqcheck
EQUIV = $(TOOLS_DIR)/equiv.sh

# Clock tree options of laypnr's own: its builder spends skew on timing
# unless -max_skew bounds it.
CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW)

# Layers of single nets: the router's clock layer range binds only nets that
# reach no register or macro clock pin, so the route hook holds the other
# trunks to their layers net by net.
export NET_LAYERS_TCL = $(TOOLS_DIR)/net_layers.tcl

# Hold repair on a routed database: laypnr pads every end that meets hold
# narrowly, for crosstalk that no limit asks for (500 buffers on the slice),
# unless -hold_missed_only keeps it to the ends under the margin.
ECO_HOLD_TOOL_ARGS = -hold_missed_only

# Global route: laypnr's message for gcell edges over the adjusted capacity,
# as a pattern whose groups are the edges and the tracks, and one such line
# for the check's must-fail case. No message follows a route that leaves
# none.
GRT_OVER_CAPACITY_RE := GRT-9010\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks
GRT_OVER_CAPACITY_SAMPLE := [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
