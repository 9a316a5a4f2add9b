# How each step calls its tool; the Makefile names none of them

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)

# synthesis, a script run by gatesyn with the settings in the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# layout stages, each an OpenROAD script run by laypnr
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit

# laypnr's own options, which the layout scripts append to OpenROAD's commands. Its tree
# builder spends skew on timing unless -max_skew bounds it.
export CTS_ARGS := -max_skew 30
export EXTRACT_ARGS := -for_timing

# equivalence of a layout netlist against the RTL
EQUIVALENCE = tools/equivalence.sh

# simulation
SIMULATE = poppy sim
