# commands of the synthesis, layout, simulation and sign-off tools

THREADS ?= 8

SYNTHESIZE = gatesyn tools/synthesis.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
SIGNOFF = signoff run
LAYOUT_HOOKS = tools/hooks.tcl
SIMULATE = bash tools/simulate.sh
COMPARE_NETLISTS = bash tools/compare_netlists.sh
