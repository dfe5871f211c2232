SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk

# design
TOP := thames_fecd
ENGINES ?= 2
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/thames_fecd.sdc

# build folders
BUILD ?= build/flow
SYNTH := $(BUILD)/synth-e$(ENGINES)
STAMPS := $(BUILD)/stamps
TECHNOLOGY := $(BUILD)/technology.tcl
NETLIST := $(SYNTH)/$(TOP).v

FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/layer_rc.tcl $(TECHNOLOGY) $(SDC) $(LAYOUT_HOOKS)
LAYOUT_ENV := FLOW_BUILD=$(BUILD) FLOW_TECHNOLOGY=$(TECHNOLOGY) FLOW_SDC=$(SDC) \
	FLOW_NETLIST=$(NETLIST) FLOW_HOOKS=$(LAYOUT_HOOKS)

.PHONY: help technology synth synth-counts floorplan pdn place cts route gds pictures \
	check-floorplan check-vt check-selftest signoff-early net-lengths FORCE

help:
	@echo "make synth            synthesis at ENGINES=$(ENGINES)"
	@echo "make synth-counts     synthesis at ENGINES=3 and 4, with cell counts"
	@echo "make floorplan | pdn | place | cts | route | gds"
	@echo "make pictures         pictures of the placed and routed design"
	@echo "make check-floorplan  floorplan, scan and layer targets on the placed design"
	@echo "make check-vt         SLVT share of the final layout"
	@echo "make net-lengths      routed wire of the lane and bank read nets, cuts of the long nets"
	@echo "make check-selftest   each check run on damaged inputs, where it must fail"
	@echo "make spare-check      release 1.4's change and each unit's densest registers packed onto the spares"
	@echo "make signoff-early    constraints and taps on the placed design"
	@echo "make views            hand-off views of the final layout in $(BUILD)/views"
	@echo "make proofs           proofs that the surviving mutants of the sign-off change no output"
	@echo "make bank-accesses    bank accesses of the workload run by kind, against the function's need"
	@echo "make power-breakdown  the sign-off's power split by part, unit and threshold voltage"
	@echo "make stress           the write-back under the heaviest loads at ENGINES = 2, 3 and 4, each decode's flight"
	@echo "                      against its bound"
	@echo "make host-stall       ingress wait after a host stall of egress at 50 Gb/s, at several stall lengths"

# stamps, renewed only when an input's content changes
$(STAMPS)/%: FORCE
	@flow/stamp $@ $(STAMP_INPUTS_$*)

# technology
technology: $(TECHNOLOGY)

$(TECHNOLOGY): flow/technology.py
	python3 flow/technology.py $@

# synthesis
STAMP_INPUTS_synth-e$(ENGINES) = $(RTL_FILES) $(SDC) tools/synthesis.tcl $(TECHNOLOGY) ENGINES=$(ENGINES)

synth: $(NETLIST)

$(STAMPS)/synth-e$(ENGINES): $(TECHNOLOGY)

$(NETLIST): $(STAMPS)/synth-e$(ENGINES)
	@mkdir -p $(SYNTH)
	FECD_MODE=func $(SYNTHESIZE) $(TECHNOLOGY) $(SDC) $(ENGINES) $(SYNTH) $(RTL_FILES) > $(SYNTH)/synthesis.log 2>&1
	@grep -E 'FLOW-040' $(SYNTH)/synthesis.log

synth-counts:
	$(MAKE) synth ENGINES=2
	$(MAKE) synth ENGINES=3
	$(MAKE) synth ENGINES=4
	@for engines in 2 3 4; do \
	  printf 'ENGINES=%s  ' $$engines; sed -n 's/.*\(FLOW-040\)\] \([0-9]* cells, [0-9]* of them registers, area [0-9.]*\).*/\2/p' $(BUILD)/synth-e$$engines/synthesis.log; \
	done

# layout
STAMP_INPUTS_floorplan = $(NETLIST) flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON)
STAMP_INPUTS_pdn = $(BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
STAMP_INPUTS_place = $(BUILD)/pdn.odb flow/place.tcl flow/regions.tcl flow/scan.tcl flow/spares.tcl \
	flow/eco_settings.tcl $(FLOW_COMMON)
STAMP_INPUTS_cts = $(BUILD)/placed.odb flow/cts.tcl flow/clock_layer_rc.tcl flow/scan.tcl $(FLOW_COMMON)
STAMP_INPUTS_route = $(BUILD)/cts.odb flow/route.tcl $(FLOW_COMMON)

floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/routed.odb

$(STAMPS)/floorplan: $(NETLIST)
$(STAMPS)/pdn: $(BUILD)/floorplan.odb
$(STAMPS)/place: $(BUILD)/pdn.odb
$(STAMPS)/cts: $(BUILD)/placed.odb
$(STAMPS)/route: $(BUILD)/cts.odb

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	$(LAYOUT_ENV) $(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1

$(BUILD)/pdn.odb: $(STAMPS)/pdn
	$(LAYOUT_ENV) $(LAYOUT) flow/pdn.tcl > $(BUILD)/pdn.log 2>&1

$(BUILD)/placed.odb: $(STAMPS)/place
	$(LAYOUT_ENV) $(LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1

$(BUILD)/cts.odb: $(STAMPS)/cts
	$(LAYOUT_ENV) $(LAYOUT) flow/cts.tcl > $(BUILD)/cts.log 2>&1

$(BUILD)/routed.odb: $(STAMPS)/route
	$(LAYOUT_ENV) $(LAYOUT) flow/route.tcl > $(BUILD)/route.log 2>&1

# GDS, the routed DEF merged with the kit's cell and memory layouts
KLAYOUT ?= klayout
STAMP_INPUTS_gds = $(BUILD)/final.def flow/gds.py $(TECHNOLOGY)

gds: $(BUILD)/final.gds

$(STAMPS)/gds: $(BUILD)/final.odb

$(BUILD)/final.gds: $(STAMPS)/gds
	$(KLAYOUT) -zz -rd def=$(BUILD)/final.def -rd output=$@ -rd technology=$(TECHNOLOGY) -r flow/gds.py > $(BUILD)/gds.log 2>&1

# pictures of the placed and routed design
OPENROAD ?= openroad
PICTURES := $(BUILD)/pictures

.PHONY: placement-picture congestion-map

pictures: $(BUILD)/final.odb
	@mkdir -p $(PICTURES)
	for stage in placed final; do \
	  QT_QPA_PLATFORM=offscreen FLOW_TECHNOLOGY=$(TECHNOLOGY) FLOW_PICTURE_DEF=$(BUILD)/$$stage.def \
	    FLOW_PICTURE=$(PICTURES)/$$stage.png $(OPENROAD) -exit -no_splash flow/picture.tcl > $(PICTURES)/$$stage.log 2>&1 || exit 1; \
	done

# cells coloured by unit on the final layout, with the centre and spread of each unit in placement_units.tsv
placement-picture: $(BUILD)/final.odb
	@mkdir -p $(PICTURES)
	python3 scripts/picture placement $(BUILD)/final.def --technology $(TECHNOLOGY) --output runs/placement.png \
	  --centres $(PICTURES)/placement_units.tsv > $(PICTURES)/placement.log 2>&1
	@cat $(PICTURES)/placement.log $(PICTURES)/placement_units.tsv

# gcell usage of a fresh global route on the clock tree stage, against the tracks that blockages leave
congestion-map: $(BUILD)/cts.odb
	@mkdir -p $(PICTURES)
	$(LAYOUT_ENV) $(LAYOUT) flow/congestion.tcl > $(PICTURES)/congestion.log 2>&1
	python3 scripts/picture congestion --blocked $(PICTURES)/gcells_blocked.txt --routed $(PICTURES)/gcells_routed.txt \
	  --macros $(PICTURES)/gcells_macros.txt --output runs/congestion.png > $(PICTURES)/congestion_map.log 2>&1
	@cat $(PICTURES)/congestion_map.log

# checks
check-floorplan: $(BUILD)/placed.odb
	python3 scripts/check_floorplan $(BUILD)/placed.def --settings flow/settings.tcl --technology $(TECHNOLOGY) \
	  --chains $(BUILD)/reports/scan_chains.tsv --sdc $(SDC) --units-report $(BUILD)/reports/units.tsv

check-vt: $(BUILD)/final.odb
	python3 scripts/check_vt_share $(BUILD)/final.def

# routed wire of the final layout, of the lane and bank read nets, and the cuts of the long nets
net-lengths: $(BUILD)/final.odb
	python3 scripts/net_lengths $(BUILD)/final.def

check-selftest: $(BUILD)/placed.odb
	bash scripts/check_selftest $(BUILD)

signoff-early: $(BUILD)/placed.odb
	$(SIGNOFF) signoff/thames_fecd.toml --early $(BUILD)/placed.def --out $(BUILD)/signoff-early

FORCE:

# simulation checks on the final layout
.PHONY: scan-check xcheck

scan-check:
	SIMULATE="$(SIMULATE)" python3 scripts/scan_shift --layout $(BUILD)/final.def --chains $(BUILD)/reports/scan_chains_tree.tsv

xcheck:
	SIMULATE="$(SIMULATE)" python3 scripts/xcheck --layout $(BUILD)/final.def --engines $(ENGINES)

# timing checks on the routed layout
TIMING_BUILD ?= $(BUILD)/timing
TIMING_THREADS ?= 4
TIMING_ENV := FLOW_BUILD=$(TIMING_BUILD) FLOW_TECHNOLOGY=$(TECHNOLOGY) FLOW_SDC=$(SDC) TIMING_THREADS=$(TIMING_THREADS)
# runs scripts/$(1) in the layout tool with the settings $(2), keeps its log and shows its report; the scripts
# set their own thread count from TIMING_THREADS
run_timing = mkdir -p $(TIMING_BUILD); rm -f $(TIMING_BUILD)/$(1).txt; \
	$(TIMING_ENV) $(2) $(LAYOUT) scripts/$(1) > $(TIMING_BUILD)/$(1).log 2>&1; status=$$?; \
	cat $(TIMING_BUILD)/$(1).txt 2>/dev/null || tail -3 $(TIMING_BUILD)/$(1).log; exit $$status

.PHONY: clock-report rc-correlation layer-rc clock-rc

$(TIMING_BUILD)/routed.spef: $(BUILD)/routed.odb scripts/extract_routed
	@$(call run_timing,extract_routed,TIMING_DB=$(BUILD)/routed.odb TIMING_SPEF=$@)

$(TIMING_BUILD)/final.spef: $(BUILD)/final.odb scripts/extract_routed
	@$(call run_timing,extract_routed,TIMING_DB=$(BUILD)/final.odb TIMING_SPEF=$@)

# each corner in a session of its own
clock-report: $(BUILD)/final.odb $(TIMING_BUILD)/final.spef
	@mkdir -p $(TIMING_BUILD); status=0; for corner in slow fast; do \
	  rm -f $(TIMING_BUILD)/clock_report_$$corner.txt; \
	  $(TIMING_ENV) CLOCK_CORNER=$$corner TIMING_DB=$(BUILD)/final.odb TIMING_SPEF=$(TIMING_BUILD)/final.spef \
	    $(LAYOUT) scripts/clock_report > $(TIMING_BUILD)/clock_report_$$corner.log 2>&1 || status=1; \
	  cat $(TIMING_BUILD)/clock_report_$$corner.txt 2>/dev/null || tail -3 $(TIMING_BUILD)/clock_report_$$corner.log; \
	done; exit $$status

rc-correlation: $(BUILD)/routed.odb $(BUILD)/cts.odb $(BUILD)/placed.odb $(TIMING_BUILD)/routed.spef
	@$(call run_timing,stage_slacks,TIMING_DB=$(BUILD)/placed.odb TIMING_CLOCKS=ideal TIMING_SLACKS=$(TIMING_BUILD)/place.slacks)
	@$(call run_timing,stage_slacks,TIMING_DB=$(BUILD)/cts.odb TIMING_SLACKS=$(TIMING_BUILD)/cts.slacks)
	@$(call run_timing,rc_correlation,TIMING_DB=$(BUILD)/routed.odb TIMING_SPEF=$(TIMING_BUILD)/routed.spef \
	  TIMING_CTS_SLACKS=$(TIMING_BUILD)/cts.slacks TIMING_PLACE_SLACKS=$(TIMING_BUILD)/place.slacks)

layer-rc: $(BUILD)/routed.odb $(TIMING_BUILD)/routed.spef
	@$(call run_timing,fit_layer_rc,TIMING_DB=$(BUILD)/routed.odb TIMING_SPEF=$(TIMING_BUILD)/routed.spef)

# values for clock nets in flow/clock_layer_rc.tcl, fitted on the routed layout's clock nets
clock-rc: $(BUILD)/routed.odb $(TIMING_BUILD)/routed.spef
	@mkdir -p $(TIMING_BUILD); rm -f $(TIMING_BUILD)/fit_clock_rc.txt; \
	$(TIMING_ENV) TIMING_FIT=clock TIMING_DB=$(BUILD)/routed.odb TIMING_SPEF=$(TIMING_BUILD)/routed.spef \
	  $(LAYOUT) scripts/fit_layer_rc > $(TIMING_BUILD)/fit_clock_rc.log 2>&1; status=$$?; \
	cat $(TIMING_BUILD)/fit_clock_rc.txt 2>/dev/null || tail -3 $(TIMING_BUILD)/fit_clock_rc.log; exit $$status

# equivalence of the routed layout with the RTL
EQUIV_BUILD ?= build/equiv
EQUIV_THREADS ?= 4
EQUIVALENCE = bash tools/equivalence.sh --technology $(TECHNOLOGY) --stages $(SYNTH)/stages \
	--engines $(ENGINES) --threads $(EQUIV_THREADS) --def $(BUILD)/final.def

.PHONY: equiv equiv-selftest

equiv:
	$(EQUIVALENCE) --work $(EQUIV_BUILD)/routed $(RTL_FILES)

# the damaged copy must be found different (exit 1); a search that merely ends unproved does not count
equiv-selftest:
	$(EQUIVALENCE) --work $(EQUIV_BUILD)/damaged --damage $(RTL_FILES); status=$$?; \
	  [[ $$status -eq 1 ]] || { echo "equiv-selftest: FAIL: the damaged netlist ended with exit $$status, not 1"; exit 1; }

# landing checks, run by .ci/run on a clean checkout
CI_BUILD ?= build/ci
CI_THREADS ?= 4

.PHONY: ci ci-function ci-flow ci-early check-flow

ci: ci-function ci-flow ci-early check-floorplan equiv

ci-function:
	$(SIGNOFF) signoff/thames_fecd.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_BUILD)/function

ci-flow: route gds eco check-eco

check-flow: $(BUILD)/routed.odb
	@mkdir -p $(CI_BUILD)
	CHECK_OUTPUT=$(CI_BUILD)/routed_check.txt $(LAYOUT_ENV) $(LAYOUT) scripts/check_routed.tcl > $(CI_BUILD)/check_routed.log 2>&1
	python3 scripts/check_flow --build $(BUILD) --routed-check $(CI_BUILD)/routed_check.txt

ci-early: $(BUILD)/placed.odb
	$(SIGNOFF) signoff/thames_fecd.toml --early $(BUILD)/placed.def -j $(CI_THREADS) --out $(CI_BUILD)/early

# hand-off views of the final layout
VIEWS := $(BUILD)/views
VIEW_ENV := $(LAYOUT_ENV) FLOW_VIEWS=$(VIEWS) FLOW_TOP=$(TOP)
VIEW_LISTS := $(addprefix $(VIEWS)/lists/,dont_use.txt clock_cells.txt tie_cells.txt fillers.txt)
VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.gds .lef .v _func.sdc _shift.sdc _slow.lib _fast.lib _slow.spef _fast.spef) \
	$(VIEW_LISTS)

.PHONY: views check-views check-views-selftest

views: $(VIEW_FILES)

$(VIEWS)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEW_LISTS) &: flow/technology.py
	python3 flow/technology.py --lists $(VIEWS)/lists

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc &: $(BUILD)/final.odb flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS)
	FLOW_VIEW=abstract $(VIEW_ENV) $(LAYOUT) flow/views.tcl > $(BUILD)/views_abstract.log 2>&1

# each corner in a session of its own
$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef: $(BUILD)/final.odb flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS)
	FLOW_VIEW=$* $(VIEW_ENV) $(LAYOUT) flow/views.tcl > $(BUILD)/views_$*.log 2>&1

# each view read back by the tool that consumes it; judges the views as they stand and builds none
CHECK_VIEWS = python3 scripts/check_views --build $(BUILD) --views $(VIEWS) --technology $(TECHNOLOGY) \
	--layout "$(VIEW_ENV) $(LAYOUT)"

check-views:
	$(CHECK_VIEWS) --out $(BUILD)/check-views

# a copy of the views with a pin buried in the block and a slow model 20 ps short in setup must fail
check-views-selftest:
	$(CHECK_VIEWS) --out $(BUILD)/check-views-selftest --damage

# timing repair on the routed layout, with only the repaired cells placed and their nets routed again, then
# power recovery; the recovered database is the final one, which the GDS, the views, the sign-off and the
# checks read
STAMP_INPUTS_eco = $(BUILD)/routed.odb flow/eco.tcl flow/clock_repair.tcl $(FLOW_COMMON)

.PHONY: eco check-eco

eco: $(BUILD)/final.odb

$(STAMPS)/eco: $(BUILD)/routed.odb

$(BUILD)/eco.odb $(BUILD)/eco.def &: $(STAMPS)/eco
	$(LAYOUT_ENV) $(LAYOUT) flow/eco.tcl > $(BUILD)/eco.log 2>&1

# power recovery: threshold voltage swaps on the ECO stage's layout, with its wires
STAMP_INPUTS_recover = $(BUILD)/eco.odb flow/recover.tcl $(FLOW_COMMON)

$(STAMPS)/recover: $(BUILD)/eco.odb

$(BUILD)/final.odb $(BUILD)/final.def &: $(STAMPS)/recover
	$(LAYOUT_ENV) $(LAYOUT) flow/recover.tcl > $(BUILD)/recover.log 2>&1

check-eco: $(BUILD)/final.odb
	CHECK_STAGE=final CHECK_OUTPUT=$(BUILD)/reports/eco_check.txt $(LAYOUT_ENV) $(LAYOUT) scripts/check_routed.tcl > $(BUILD)/check_eco.log 2>&1
	python3 scripts/check_flow --build $(BUILD) --stage final --routed-check $(BUILD)/reports/eco_check.txt

# small picture of the final layout for the README
layout-picture: $(BUILD)/final.odb placement-picture congestion-map
	python3 scripts/picture layout $(BUILD)/final.def --technology $(TECHNOLOGY) --output runs/layout.png > $(BUILD)/layout-picture.log 2>&1

# proofs that mutants of the sign-off that survive its bench change no output, and the same proofs on damaged
# copies, which must end with a counterexample
PROOF_BUILD ?= build/proofs

.PHONY: proofs proofs-selftest

proofs:
	python3 scripts/prove_flag_reset --build $(PROOF_BUILD)/flag-reset
	python3 scripts/prove_lane_gate --build $(PROOF_BUILD)/lane-gate

proofs-selftest:
	@mkdir -p $(PROOF_BUILD); for proof in flag_reset lane_gate; do \
	  python3 scripts/prove_$$proof --build $(PROOF_BUILD)/$$proof-damage --damage > $(PROOF_BUILD)/$$proof-damage.log 2>&1; \
	  cat $(PROOF_BUILD)/$$proof-damage.log; \
	  grep -q '^FAIL .* frame [0-9]* of the counterexample' $(PROOF_BUILD)/$$proof-damage.log || \
	    { echo "proofs-selftest: FAIL: the damaged copy of $$proof gave no counterexample"; exit 1; }; \
	done

# whole sign-off from a clean checkout, with the project's own checks of the targets it does not measure;
# fails unless the verdict is PASS or OPEN and every own check passes
SIGNOFF_BUILD ?= build/signoff/thames_fecd
SIGNOFF_THREADS ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_SUMMARY := $(SIGNOFF_BUILD).summary
OWN_CHECKS := scan-check xcheck clock-report rc-correlation check-vt check-floorplan spare-check equiv layout-counts proofs \
	power-breakdown stress

.PHONY: signoff layout-counts

# the GDS and the netlist that the sign-off wrote from the layout hold the final layout's cells
layout-counts:
	python3 scripts/layout_counts --def $(BUILD)/final.def --gds $(BUILD)/final.gds --netlist $(SIGNOFF_BUILD)/layout/final.v \
	  $(if $(LAYOUT_CHANGE),--change $(LAYOUT_CHANGE))

# the power of a sign-off run split by part, unit and threshold voltage; POWER_SIGNOFF names the design's folder
# of another run, such as one of signoff run --only power with its own --out
POWER_SIGNOFF ?= $(SIGNOFF_BUILD)

.PHONY: power-breakdown

# release 2.1's power target (doc/specification.rst, Power)
POWER_TARGET_MW := 86.4

power-breakdown:
	python3 scripts/power_breakdown --signoff $(POWER_SIGNOFF) --limits signoff/thames_fecd.limits.toml \
	  --target-mw $(POWER_TARGET_MW)

signoff: gds views
	@mkdir -p $(dir $(SIGNOFF_BUILD)); rm -f $(SIGNOFF_SUMMARY)
	-$(SIGNOFF) signoff/thames_fecd.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_BUILD) > $(SIGNOFF_BUILD).log 2>&1
	@verdict=$$(grep -o 'SIGNOFF [A-Z]*' $(SIGNOFF_BUILD).log | tail -1); \
	  echo "signoff: $${verdict:-no verdict} (log $(SIGNOFF_BUILD).log)" >> $(SIGNOFF_SUMMARY)
	@for check in $(OWN_CHECKS) check-views; do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_BUILD).$$check.log 2>&1; then state=pass; else state=FAIL; fi; \
	  echo "$$check: $$state (log $(SIGNOFF_BUILD).$$check.log)" >> $(SIGNOFF_SUMMARY); \
	done
	@cat $(SIGNOFF_SUMMARY)
	@grep -qE '^signoff: SIGNOFF (PASS|OPEN) ' $(SIGNOFF_SUMMARY) && ! grep -q ': FAIL ' $(SIGNOFF_SUMMARY)

# assertion and long runs
BENCH_BUILD ?= build/bench
BENCH_THREADS ?= 2
BENCH_RUN = SIMULATE="$(SIMULATE)" SIMULATE_THREADS=$(BENCH_THREADS) SIMULATE_CACHE=$(abspath $(BENCH_BUILD))/cache \
	python3 tb/run_bench
WRAP_CASES := $(BENCH_BUILD)/cases

.PHONY: bench-assert bench-faults bench-run bench-wrap

ci-function: bench-assert stress status-mutants gate-mutants

# every sign-off bench run, with the RTL assertions evaluated
bench-assert:
	$(BENCH_RUN) --build $(BENCH_BUILD)/assert

# each deliberate fault in tests/faults must fail its run at the named assertion or check
bench-faults:
	$(BENCH_RUN) --build $(BENCH_BUILD)/fault-flight --runs +test=workload \
		--patch tests/faults/flight_release.patch --expect 'fecd_scheduler\.sv:555\b'
	$(BENCH_RUN) --build $(BENCH_BUILD)/fault-completion --runs +test=smoke \
		--patch tests/faults/row_completion.patch --expect 'fecd_buffer\.sv:(819|821|822|823)\b'
	$(BENCH_RUN) --build $(BENCH_BUILD)/fault-bank --runs +test=workload \
		--patch tests/faults/bank_access.patch --expect 'fecd_buffer\.sv:(685|689)\b'
	$(BENCH_RUN) --build $(BENCH_BUILD)/fault-finality --runs +test=smoke \
		--patch tests/faults/late_finality.patch --expect 'leaves egress in cycle [0-9]+, after cycle'
	$(BENCH_RUN) --build $(BENCH_BUILD)/fault-finality-entry --runs +test=finality \
		--patch tests/faults/finality_entry.patch --expect 'egress line [0-9]+ \(word 0 of the packet'

# one sign-off bench run (RUN=workload) with the RTL assertions evaluated, on rtl/ as it stands, as the
# sign-off's faults check runs it on its copies with a fault planted; a failed run shows its first lines
# that name an RTL source line, so that the check can see which assertion failed
bench-run:
	@test -n "$(RUN)" || { echo "bench-run: RUN names no bench run"; exit 1; }
	$(BENCH_RUN) --build $(BENCH_BUILD)/run-$(RUN) --runs +test=$(RUN) || \
	  { grep -m 3 -E '/rtl/\w+\.sv:[0-9]+:' $(BENCH_BUILD)/run-$(RUN)/run.test=$(RUN).log; exit 1; }

# mutants of the lines that fill status word 0, each of which a bench run must catch
LINE_MUTANTS = SIMULATE="$(SIMULATE)" python3 scripts/line_mutants

.PHONY: status-mutants status-mutants-selftest

status-mutants:
	$(LINE_MUTANTS) --build $(BENCH_BUILD)/status-mutants

# an equivalent mutant added to the list must survive, so the script must end with exit 1
status-mutants-selftest:
	$(LINE_MUTANTS) --build $(BENCH_BUILD)/status-mutants-damage --damage; status=$$?; \
	  [[ $$status -eq 1 ]] || { echo "status-mutants-selftest: FAIL: the script ended with exit $$status, not 1"; exit 1; }

# mutants of the clock gates and the bank write data of release 2.1, each of which a bench run must catch; those
# of reset terms in reset.tsv show only from random register values, so their runs start from three random states.
# equivalent.tsv lists the mutants that no run can catch, and missed.tsv those that no run catches yet
# (doc/verification.rst, Mutants of the clock gates)
GATE_MUTANTS := $(filter-out tests/mutants/reset.tsv tests/mutants/equivalent.tsv tests/mutants/missed.tsv,$(wildcard tests/mutants/*.tsv))

.PHONY: gate-mutants

gate-mutants:
	$(LINE_MUTANTS) --build $(BENCH_BUILD)/gate-mutants $(addprefix --list ,$(sort $(GATE_MUTANTS)))
	$(LINE_MUTANTS) --build $(BENCH_BUILD)/reset-mutants --list tests/mutants/reset.tsv \
	  --random-start "$(SIMULATE_RANDOM_START)" --seeds 3

# the write-back under the heaviest loads that the ports allow, with every decode's flight measured against its bound
# of 62 cycles at each engine count in STRESS_ENGINES (doc/verification.rst, Stress runs). STRESS_ROOT can name a
# copy of rtl/, tb/models and design.json to run in place of rtl/
STRESS_BUILD ?= build/stress
STRESS_JOBS ?= 8
STRESS_ENGINES ?= 2 3 4
STRESS_ROOT ?=
STRESS = SIMULATE="$(SIMULATE)" SIMULATE_THREADS=$(BENCH_THREADS) python3 scripts/stress

# every count runs, even after one has failed
stress_counts = status=0; for engines in $(STRESS_ENGINES); do \
	  $(STRESS) --engines $$engines --build $(STRESS_BUILD)/$(1)-e$$engines $(if $(STRESS_ROOT),--root $(STRESS_ROOT)) \
	    $(2) || status=1; \
	done; exit $$status

.PHONY: stress stress-sweep stress-selftest

stress:
	@$(call stress_counts,rtl,--jobs $(STRESS_JOBS))

# each load again with 72 other seeds of its errors, outside CI (about 37 minutes on 4 jobs)
stress-sweep:
	@$(call stress_counts,sweep,--load-seeds 8100 72 --jobs $(STRESS_JOBS))

# with each decode's release held back, the monitor must report a flight beyond the bound
stress-selftest:
	rm -rf $(STRESS_BUILD)/late && mkdir -p $(STRESS_BUILD)/late && cp -r rtl design.json $(STRESS_BUILD)/late
	mkdir -p $(STRESS_BUILD)/late/tb && cp -r tb/models $(STRESS_BUILD)/late/tb
	patch -p1 --batch -s -d $(STRESS_BUILD)/late -i $(abspath tests/faults/flight_release.patch)
	$(STRESS) --build $(STRESS_BUILD)/late-run --root $(STRESS_BUILD)/late --loads banked > $(STRESS_BUILD)/late-run.log; \
	  status=$$?; cat $(STRESS_BUILD)/late-run.log; \
	  [[ $$status -eq 1 ]] && grep -q 'still in flight' $(STRESS_BUILD)/late-run.log || \
	  { echo "stress-selftest: FAIL: the run with late releases ended with exit $$status"; exit 1; }

# ingress wait after one host stall of egress at 50 Gb/s, at 35 start times for each length, outside CI (about 2
# minutes); a stall of up to 8 row times must cost the ingress no wait (doc/interface.rst, Throughput and latency)
HOST_STALL_BUILD ?= build/host-stall
HOST_STALL_JOBS ?= 4

.PHONY: host-stall

host-stall:
	SIMULATE="$(SIMULATE)" SIMULATE_THREADS=1 python3 scripts/host_stall --build $(HOST_STALL_BUILD) \
	  --rows-of-stall 0 7 8 9 10 11 13 --hold-rows 8 --jobs $(HOST_STALL_JOBS)

# 9,700 rows through the row number wrap at 9,600, with vectors written to the build folder
bench-wrap:
	python3 model/gen_cases.py --only wrap --output $(WRAP_CASES)
	$(BENCH_RUN) --build $(BENCH_BUILD)/wrap --cases $(WRAP_CASES) --runs +test=wrap

# accesses of each bank by kind on the workload run, against the accesses that the function needs
BANK_ACCESS_BUILD ?= build/bank-accesses

.PHONY: bank-accesses

bank-accesses:
	SIMULATE="$(SIMULATE)" SIMULATE_THREADS=$(BENCH_THREADS) python3 scripts/bank_accesses --build $(BANK_ACCESS_BUILD)

# functional change on the spare cells of the released layout: the RTL and bench changes in eco/ go onto a copy
# of the sources, the copy is synthesized, and the difference between the base layout's netlist and that synthesis
# is placed on spares of the base layout and routed. Release 1.4 was built so (run 22); eco/ holds no change now
ECO_BUILD ?= build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SYNTH := $(ECO_BUILD)/synth-e$(ENGINES)
ECO_NETLIST := $(ECO_SYNTH)/$(TOP).v
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_THREADS ?= 4
ECO_COPIED := rtl tb model tests design.json

.PHONY: eco-source eco-synth eco-base eco-plan eco-synthesis eco-layout eco-gds eco-proof eco-patch

$(ECO_STAMPS)/%: FORCE
	@flow/stamp $@ $(STAMP_INPUTS_eco-$*)

STAMP_INPUTS_eco-source = $(ECO_PATCHES) scripts/eco_design $(shell git ls-files $(ECO_COPIED) 2>/dev/null)

eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_STAMPS)/source
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: eco/ holds no change"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --batch --forward -d $(ECO_SOURCE) -i $(abspath $$patch) || exit 1; done
	rm -rf $(ECO_BUILD)/faults
	mkdir -p $(ECO_BUILD)/faults
	for fault in tests/faults/*.patch; do \
	  sed -E 's#^(---|\+\+\+) ([ab])/#\1 \2/$(ECO_SOURCE)/#' $$fault > $(ECO_BUILD)/faults/$$(basename $$fault) || exit 1; \
	done
	python3 scripts/eco_design --source $(ECO_SOURCE) --output $@

STAMP_INPUTS_eco-synth = $(RTL_FILES) $(ECO_PATCHES) $(SDC) tools/synthesis.tcl $(TECHNOLOGY) ENGINES=$(ENGINES)

eco-synth: $(ECO_NETLIST)

$(ECO_STAMPS)/synth: $(ECO_DESIGN) $(TECHNOLOGY)

$(ECO_NETLIST): $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_SYNTH)
	FECD_MODE=func $(SYNTHESIZE) $(TECHNOLOGY) $(SDC) $(ENGINES) $(ECO_SYNTH) $(ECO_RTL_FILES) > $(ECO_SYNTH)/synthesis.log 2>&1
	@grep -E 'FLOW-040' $(ECO_SYNTH)/synthesis.log

# the base is the released final layout, rebuilt by the unchanged flow; its DEF must hash as the release's did
eco-base: $(ECO_BUILD)/base.ok

$(ECO_BUILD)/base.ok: $(BUILD)/final.def eco/base.sha256
	@mkdir -p $(ECO_BUILD)
	@expected=$$(awk '{print $$1}' eco/base.sha256); built=$$(sha256sum $(BUILD)/final.def | awk '{print $$1}'); \
	  if [[ $$built != $$expected ]]; then \
	    echo "eco-base: FAIL: $(BUILD)/final.def hashes $$built, the released final DEF $$expected"; exit 1; fi; \
	  echo "eco-base: $(BUILD)/final.def is the released final DEF ($$built)"; echo $$built > $@

# the registers whose next state differs, and the spares that carry the change
ECO_DIFF := $(ECO_BUILD)/difference
STAMP_INPUTS_eco-plan = $(ECO_BUILD)/base.ok $(ECO_NETLIST) scripts/eco_netlist.py scripts/eco_diff scripts/eco_map \
	flow/eco_netlist.tcl flow/eco_slacks.tcl flow/eco_settings.tcl tools/compare_netlists.sh

eco-plan: $(ECO_DIFF)/plan.tsv

$(ECO_STAMPS)/plan: $(ECO_BUILD)/base.ok $(ECO_NETLIST)

$(ECO_DIFF)/plan.tsv: $(ECO_STAMPS)/plan
	@mkdir -p $(ECO_DIFF)
	FLOW_TECHNOLOGY=$(TECHNOLOGY) ECO_DB=$(BUILD)/final.odb ECO_NETLIST=$(ECO_DIFF)/base.v \
	  $(LAYOUT) flow/eco_netlist.tcl > $(ECO_DIFF)/base_netlist.log 2>&1
	tclsh <<< 'source $(TECHNOLOGY); puts [join [concat $$tech(libs,slow) [list $$tech(memory_lib)]] "\n"]' > $(ECO_DIFF)/libraries.txt
	$(COMPARE_NETLISTS) --golden $(ECO_DIFF)/base.v --candidate $(ECO_NETLIST) --technology $(TECHNOLOGY) \
	  --work $(ECO_DIFF)/compare --threads $(ECO_THREADS); status=$$?; \
	  if [[ $$status -eq 0 ]]; then echo "eco-plan: FAIL: the synthesis of the changed RTL equals the base layout"; exit 1; fi; \
	  [[ $$status -eq 1 ]]
	python3 scripts/eco_diff --base $(ECO_DIFF)/base.v --new $(ECO_NETLIST) --libraries $(ECO_DIFF)/libraries.txt \
	  --report $(ECO_DIFF)/compare/report.json --constant scan_en=0 --constant test_mode=0 \
	  --output $(ECO_DIFF)/difference.json > $(ECO_DIFF)/difference.log 2>&1 || { tail -3 $(ECO_DIFF)/difference.log; exit 1; }
	python3 -c 'import json; print("\n".join(e["register"] for e in json.load(open("$(ECO_DIFF)/difference.json"))["registers"]))' \
	  > $(ECO_DIFF)/registers.txt
	FLOW_BUILD=$(ECO_DIFF) FLOW_TECHNOLOGY=$(TECHNOLOGY) FLOW_SDC=$(SDC) FLOW_HOOKS=$(LAYOUT_HOOKS) ECO_BASE=$(BUILD)/final.odb \
	  ECO_REGISTERS=$(ECO_DIFF)/registers.txt ECO_SLACKS=$(ECO_DIFF)/base_slacks.tsv $(LAYOUT) flow/eco_slacks.tcl \
	  > $(ECO_DIFF)/base_slacks.log 2>&1
	python3 scripts/eco_map --difference $(ECO_DIFF)/difference.json --base $(ECO_DIFF)/base.v --def $(BUILD)/final.def \
	  --libraries $(ECO_DIFF)/libraries.txt --settings flow/eco_settings.tcl --slacks $(ECO_DIFF)/base_slacks.tsv --plan $@.part \
	  --record $(ECO_DIFF)/record.json | tee $(ECO_DIFF)/map.log
	mv $@.part $@

# the netlist that the patched layout is held to: the base synthesis with the changed registers' next-state cones
# taken from the synthesis of the changed RTL, proved equal to that synthesis; the sign-off's equivalence check
# then meets the base's structure everywhere but those cones
ECO_CHANGE_NETLIST := $(ECO_BUILD)/change_synthesis.v

eco-synthesis: $(ECO_CHANGE_NETLIST)

$(ECO_CHANGE_NETLIST): $(ECO_DIFF)/plan.tsv scripts/eco_synthesis $(NETLIST)
	python3 scripts/eco_synthesis --base $(NETLIST) --new $(ECO_NETLIST) --difference $(ECO_DIFF)/difference.json \
	  --libraries $(ECO_DIFF)/libraries.txt --output $@.part
	$(COMPARE_NETLISTS) --golden $(ECO_NETLIST) --candidate $@.part --technology $(TECHNOLOGY) \
	  --work $(ECO_BUILD)/change_proof --threads $(ECO_THREADS)
	mv $@.part $@

# the patch on a copy of the base database, routed incrementally
STAMP_INPUTS_eco-layout = $(ECO_DIFF)/plan.tsv flow/eco_patch.tcl flow/eco_settings.tcl $(FLOW_COMMON)

eco-layout: $(ECO_BUILD)/final.odb

$(ECO_STAMPS)/layout: $(ECO_DIFF)/plan.tsv

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def &: $(ECO_STAMPS)/layout
	@mkdir -p $(ECO_BUILD)/reports
	cp $(BUILD)/reports/scan_chains.tsv $(BUILD)/reports/scan_chains_tree.tsv $(BUILD)/reports/spares.txt $(ECO_BUILD)/reports/
	cp $(TECHNOLOGY) $(ECO_BUILD)/technology.tcl
	FLOW_BUILD=$(ECO_BUILD) FLOW_TECHNOLOGY=$(TECHNOLOGY) FLOW_SDC=$(SDC) FLOW_HOOKS=$(LAYOUT_HOOKS) \
	  ECO_BASE=$(BUILD)/final.odb ECO_PLAN=$(ECO_DIFF)/plan.tsv $(LAYOUT) flow/eco_patch.tcl > $(ECO_BUILD)/patch.log 2>&1
	@grep 'flow: eco patch' $(ECO_BUILD)/patch.log

STAMP_INPUTS_eco-gds = $(ECO_BUILD)/final.def flow/gds.py $(TECHNOLOGY)

eco-gds: $(ECO_BUILD)/final.gds

$(ECO_STAMPS)/gds: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.gds: $(ECO_STAMPS)/gds
	$(KLAYOUT) -zz -rd def=$(ECO_BUILD)/final.def -rd output=$@ -rd technology=$(TECHNOLOGY) -r flow/gds.py > $(ECO_BUILD)/gds.log 2>&1

# the patched layout equals the synthesis of the changed RTL, register by register
eco-proof: $(ECO_BUILD)/final.odb $(ECO_NETLIST)
	FLOW_TECHNOLOGY=$(TECHNOLOGY) ECO_DB=$(ECO_BUILD)/final.odb ECO_NETLIST=$(ECO_BUILD)/patched.v \
	  $(LAYOUT) flow/eco_netlist.tcl > $(ECO_BUILD)/patched_netlist.log 2>&1
	$(COMPARE_NETLISTS) --golden $(ECO_NETLIST) --candidate $(ECO_BUILD)/patched.v --technology $(TECHNOLOGY) \
	  --work $(ECO_BUILD)/proof --threads $(ECO_THREADS)

eco-patch: eco-gds eco-synthesis eco-proof

# the spare plan: release 1.4's change at its registers' places in a layout, and a change of the same width at
# the densest place of each unit, packed onto the layout's spares as the change stage packs them; judges the
# layout as it stands (SPARE_STAGE placed or final) and builds none
SPARE_STAGE ?= final
SPARE_CHECK_BUILD ?= $(BUILD)/spare-check
SPARE_CHECK_THREADS ?= 4
SPARE_CHECK = python3 scripts/spare_check --def $(BUILD)/$(SPARE_STAGE).def --netlist $(SPARE_CHECK_BUILD)/$(SPARE_STAGE).v \
	--libraries $(SPARE_CHECK_BUILD)/libraries.txt --technology $(TECHNOLOGY) --change eco/status_word0.tsv \
	--eco-settings flow/eco_settings.tcl --jobs $(SPARE_CHECK_THREADS)

.PHONY: spare-check spare-check-netlist spare-check-selftest

spare-check-netlist:
	@mkdir -p $(SPARE_CHECK_BUILD)
	FLOW_TECHNOLOGY=$(TECHNOLOGY) ECO_DB=$(BUILD)/$(SPARE_STAGE).odb ECO_NETLIST=$(SPARE_CHECK_BUILD)/$(SPARE_STAGE).v \
	  $(LAYOUT) flow/eco_netlist.tcl > $(SPARE_CHECK_BUILD)/netlist.log 2>&1
	tclsh <<< 'source $(TECHNOLOGY); puts [join [concat $$tech(libs,slow) [list $$tech(memory_lib)]] "\n"]' \
	  > $(SPARE_CHECK_BUILD)/libraries.txt

spare-check: spare-check-netlist
	$(SPARE_CHECK) --work $(SPARE_CHECK_BUILD)/$(SPARE_STAGE)

# the same layout with every group cut to the merge cells of the old fixed mix must fail
spare-check-selftest: spare-check-netlist
	$(SPARE_CHECK) --work $(SPARE_CHECK_BUILD)/$(SPARE_STAGE)-damaged --damage; status=$$?; \
	  [[ $$status -eq 1 ]] || { echo "spare-check-selftest: FAIL: the damaged layout ended with exit $$status, not 1"; exit 1; }

# the spares used, the cells added and the nets routed again, over the patched layout
.PHONY: eco-picture

eco-picture: $(ECO_BUILD)/final.odb
	python3 scripts/picture patch $(ECO_BUILD)/final.def --technology $(TECHNOLOGY) --record $(ECO_DIFF)/record.json \
	  --output runs/patch.png > $(ECO_BUILD)/patch-picture.log 2>&1
	@cat $(ECO_BUILD)/patch-picture.log

# the bench on the patched copy of the sources; eco-bench-run takes the copy as it stands, since the sign-off's
# faults check plants its faults there
.PHONY: eco-bench-assert eco-bench-run

eco-bench-assert: $(ECO_DESIGN)
	$(BENCH_RUN) --root $(ECO_SOURCE) --build $(BENCH_BUILD)/eco-assert

eco-bench-run:
	@test -n "$(RUN)" || { echo "eco-bench-run: RUN names no bench run"; exit 1; }
	@test -f $(ECO_DESIGN) || { echo "eco-bench-run: no patched copy of the sources in $(ECO_SOURCE)"; exit 1; }
	$(BENCH_RUN) --root $(ECO_SOURCE) --build $(BENCH_BUILD)/eco-run-$(RUN) --runs +test=$(RUN) || \
	  { grep -m 3 -E '/rtl/\w+\.sv:[0-9]+:' $(BENCH_BUILD)/eco-run-$(RUN)/run.test=$(RUN).log; exit 1; }

# the patched layout: routed whole and clean, with no negative slack, frozen against its base and equal to the
# synthesis of the changed RTL
.PHONY: eco-check

eco-check: $(ECO_BUILD)/final.odb
	CHECK_STAGE=final CHECK_OUTPUT=$(ECO_BUILD)/reports/eco_patch_check.txt FLOW_BUILD=$(ECO_BUILD) FLOW_TECHNOLOGY=$(TECHNOLOGY) \
	  FLOW_SDC=$(SDC) FLOW_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) scripts/check_routed.tcl > $(ECO_BUILD)/check_patch.log 2>&1
	python3 scripts/check_flow --build $(ECO_BUILD) --stage eco_patch --routed-check $(ECO_BUILD)/reports/eco_patch_check.txt
