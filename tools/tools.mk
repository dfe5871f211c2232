# commands of the synthesis, layout, simulation and sign-off tools

THREADS ?= 8

SYNTHESIZE = gatesyn tools/synthesis.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
SIGNOFF = signoff run
LAYOUT_HOOKS = tools/hooks.tcl
SIMULATE = bash tools/simulate.sh
# the simulator's options that start the design's registers from random two-state values
SIMULATE_RANDOM_START = --two-state=random:SEED --two-state-module $(TOP)
COMPARE_NETLISTS = bash tools/compare_netlists.sh
