===========
Layout flow
===========

The layout flow of thames_fecd is a small Tcl library in flow/, driven by make, and it is the flow that the other blocks of the DSP take over. Each stage is one script that the layout tool runs in a session of its own. A stage reads the previous stage's database from the build folder, sources flow/common.tcl for the shared set-up, and writes its own database and reports. The stamps in the build folder hold content hashes of each stage's inputs, so make redoes a stage only when an input has changed.

Stages
======

=================  =========================  ====================================  ====================================
make target        script                     reads                                 writes
=================  =========================  ====================================  ====================================
technology         flow/technology.py         the installed ASAP7 kit               technology.tcl
synth              tools/synthesis.tcl        RTL, constraints, technology.tcl      synth-e2/thames_fecd.v
floorplan          flow/floorplan.tcl         the netlist                           floorplan.odb
pdn                flow/pdn.tcl               floorplan.odb                         pdn.odb
place              flow/place.tcl             pdn.odb                               placed.odb, placed.def
cts                flow/cts.tcl               placed.odb                            cts.odb
route              flow/route.tcl             cts.odb                               routed.odb, routed.def
eco                flow/eco.tcl               routed.odb                            eco.odb, eco.def
eco                flow/recover.tcl           eco.odb                               final.odb, final.def
gds                flow/gds.py                final.def                             final.gds
views              flow/views.tcl             final.odb, final.gds                  views/
=================  =========================  ====================================  ====================================

flow/scan.tcl holds the scan procedures that the floorplan (flop swap), placement (stitching) and clock tree (stitching again by clock net) stages call. flow/spares.tcl, which the placement stage sources after global placement, sizes and places the spare cells by the load of each tile (doc/floorplan.rst, Spare cells). final.odb and final.def are the final layout, which the GDS, the views, the sign-off and the checks read.

Technology set-up
=================

flow/technology.py builds the technology set-up at build time from the kit installed under $FLOW_HOME/platforms/asap7. It takes the kit's Liberty, LEF and GDS files as they are, checks that every cell it names exists there, and only narrows the kit, adding no cell and no file of its own. It writes technology.tcl for the flow and, for ``make views``, the four cell lists below as plain files in views/lists/, one cell a line. Each group of cells in a list opens with a comment line that names the rule that selected it.

============================  ======================================================================  =====
list                          rule                                                                    cells
============================  ======================================================================  =====
dont_use.txt                  weak cells (``.*x1p.*|.*xp.*``), whose narrow pins crowd M1 and M2      189
                              flip-flops with a true output and no scan twin (DFFHQx4, DFFLQx4)       6
                              falling-edge flip-flops (DFFL, SDFL), which no register needs           21
                              latches (DHL, DLL), which the design does not hold                      18
                              clock gates with a built-in driver (ICGx*DC), which the tree sizes      15
clock_cells.txt               clock tree buffers BUFx4, BUFx8, BUFx12f and BUFx16f in LVT             4
                              clock inverters INVx4, INVx8 and INVx13 in LVT                          3
                              clock gates ICGx1 to ICGx5 of every flavour                             15
tie_cells.txt                 TIEHIx1 and TIELOx1 in LVT                                              2
fillers.txt                   DECAPx10 to DECAPx1, FILLER and FILLERxp5 of every flavour              21
                              the tap and end cap cell TAPCELL                                        1
============================  ======================================================================  =====

The counts are those of the kit on this machine, as written by ``make views`` in run 12, the release run, on the final layout of commit a5790bc. Each don't-use rule applies to every flavour. A cell that two rules bar stands under the first. The don't-use list is the same set of cells that the layout stages bar through set_dont_use. Synthesis bars the scan flip-flops and the clock gates as well, since the scan step swaps the flip-flops in and the design instantiates its own gates. The tree is built from the four buffers, with BUFx16f at the root. The inverters are listed in the set-up, and the flow gives them to no stage.

Threshold voltages
------------------

Synthesis maps to LVT and SLVT, and the layout stages may use all three flavours. SLVT cells may be at most 35% of the standard cells of a layout, tap, fill and decap cells not counted. LVT and RVT are unrestricted. scripts/check_vt_share counts the cells of a DEF and fails above the limit. It judges the final layout, final.def, which the views and the sign-off read. The final layout of run 12 has 21.5% SLVT cells, 26.9% LVT and 51.7% RVT, by ``python3 scripts/check_vt_share build/flow/final.def``.

Layers
------

Signals use M1 to M7. M1 holds the cells' pins, the router takes M2 to M7 (flow(signal_layers)) and the clock trees take M4 to M7 (flow(clock_layers)). The supply grid has its mesh on M8 and M9, and the M9 straps are the block's supply pins. The grid reaches the cell rails through followpin rails on M1 and M2 and thin M5 straps, and its via stacks from M5 to M8 are its only shapes on M6 and M7.

What a block sets and what it keeps
===================================

A block takes the whole of flow/, tools/ and the Makefile, and changes only what the table gives under "sets". Its own choices go into flow/settings.tcl, and its floorplan and clock tree into its own copies of flow/floorplan.tcl and flow/cts.tcl. The shared files need no edit.

=======================  ===============================================================  ===============================================================
file                     a block sets                                                     a block keeps
=======================  ===============================================================  ===============================================================
Makefile                 TOP, ENGINES and the SDC path, design.json with the RTL files    the stages, stamps, views and checks
flow/settings.tcl        all of it: utilization, aspect, core margin, pin channel,        nothing
                         macro halo and gaps, tap distance, layers, placement density,
                         spare tiles, change width and mix, clock entry and skew bound,
                         scan chains, stage margins
flow/floorplan.tcl       all of it: outline rule, memory placement, blockages, pins       the scan swap call, the floorplan report, the hook
flow/cts.tcl             all of it: tree options, chains again, repair after the tree     load_stage, report_stage, save_stage
flow/common.tcl          nothing                                                          library and technology reading, parasitics (set_parasitics),
                                                                                          the scenes slow and fast by func and shift (read_constraints),
                                                                                          stage loading, saving and reports, hooks
flow/technology.py       the platform folder, the flavours (--platform, --vts) and the    the don't-use rules and the named clock, tie, tap and filler
                         memory macro (MEMORY)                                            cells
flow/layer_rc.tcl        its own fit, written by ``make layer-rc`` on its own layout      the file format that set_parasitics sources
flow/pdn.tcl             nothing                                                          the grid: rails on M1 and M2, M5 straps, M8 and M9 mesh with
                                                                                          the M9 supply pins, the via rules, the macro grid
flow/scan.tcl            nothing                                                          flop swap, stitching by place and again by clock net
flow/place.tcl           nothing                                                          placement, spare cells, port buffers, repair, tie cells
flow/spares.tcl          nothing                                                          tiles, tile loads, the size, mix and place of each spare
                                                                                          group, the spare report
flow/regions.tcl         its units by register name, and which of them get a region       the walk from the registers, the regions' report
flow/route.tcl           nothing                                                          global route, repair, fill, detailed route
flow/eco.tcl             nothing                                                          clock skew repair, test input trees, weak drivers of long nets,
                                                                                          sizing and hold repair in rounds on the routed layout
flow/eco_settings.tcl    the spare reach and the cell that a change adds where no spare   nothing
                         can carry it
flow/eco_patch.tcl       nothing                                                          the edits of a change's plan, free sites for added cells,
                                                                                          incremental routing of the touched nets
flow/gds.py              nothing                                                          the GDS merge
flow/views.tcl           nothing                                                          abstract, netlist, constraints, models and parasitics
scripts/check_views      the top's name, port groups and pin edges at its head            the reading of each view and the comparison
constraints/             its own SDC, which takes its mode from FECD_MODE                 nothing
tools/hooks.tcl          nothing                                                          the layout tool's own settings
=======================  ===============================================================  ===============================================================

The grid's strap pitches were set for this block's current (doc/floorplan.rst, Power grid), so a block that keeps them checks its own drop. flow/common.tcl's read_constraints reads the SDC for the modes func and shift with FECD_MODE set, and repair_test_inputs lifts the case analysis on the test inputs that test_inputs names with their values (test_mode, scan_en and scan_in). A block with other modes or other test input names changes read_constraints and test_inputs in its own copy.

ECO stage
=========

flow/eco.tcl mends the routed layout on its extracted wires. It first evens out the clock leaves (flow/clock_repair.tcl, doc/floorplan.rst, Skew repair). Then it repairs in rounds. Each round lifts the case analysis on the test inputs and repairs their buffer trees for slew, since the sign-off times the slew on those trees while the earlier stages repair only the scan_en tree. It gives the driver of a net with more than 80 um of wire (flow(long_net)) whose extracted slew passes 256 ps the cell of the same function and threshold voltage with at least twice its drive, sizes cells for setup, buffers where sizing leaves a miss, and repairs hold. Only new and resized cells are legalized, and only the nets whose pins changed or moved are routed again. A round ends with the extraction, and the next round starts while the setup slack is negative, up to three rounds (flow(eco_rounds)).

A net that is routed again can come out slower than the estimate on which it was repaired. The router ran some long nets along M2 and M3 in steps of a few um with a cut at every step, for example a bank read net of 212 um with 124 cuts between M2 and M3, whose wire took 292 ps at the slow corner. The hook long_nets (tools/hooks.tcl) therefore keeps each net that a round routes again to M4 to M7 (flow(long_net_layers)) where its pins spread over more than 80 um. The ECO stage names those nets in flow(eco_routed_nets). The same bound on every long net of the routing stage made global routing 24 ps worse and detailed routing four times as long, and on every long net of the ECO stage the router took all 4,011 of them anew (run 14), so it applies only to the nets that a round routes again.

Power recovery
--------------

flow/recover.tcl takes the ECO stage's layout (eco.odb) on its extracted wires and gives SLVT cells of the data paths the LVT cell of the same function and size, which has the same footprint and pins, so no cell moves and every wire stands. The cells are tried from the most setup slack down. A cell keeps LVT only where every path through it keeps 15 ps of setup slack (flow(recover_floor)), and a register only where its data input keeps its hold slack or the 10 ps hold margin. Clock tree cells, clock gates, tie cells, spares and dont_touch cells keep their flavour. The floor is three times the routing stage's margin, and the sign-off read 3.3 ps more setup slack than the ECO stage on release 2.0's layout (run 24). An LVT cell takes 10 to 20% less internal energy per transition than its SLVT twin at the typical corner, while the RVT twin saves only 2 to 5% more, so the stage swaps to LVT alone. ``make eco`` runs both scripts. The result is final.odb and final.def.

Functional change on the spares
===============================

A functional change after tape-out of the base layers is made in metal on the spare cells (doc/floorplan.rst, Spare cells). The change stage takes a released final layout as its base, places the difference between that layout's netlist and the synthesis of the changed RTL on spares within reach, routes the touched nets again and proves the result equal to that synthesis. It last ran in run 22, where it made release 1.4 on release 1.3's layout. That change is now part of rtl/, tb/, model/ and tests/cases/, so eco/ holds no change and ``make eco-source`` stops with "eco/ holds no change". The stage stays in the Makefile for the next change.

Preparing a change
------------------

A change is made on a checkout whose sources are those of the release it changes, so that the unchanged flow rebuilds the release's final layout in build/flow. The change itself goes into eco/ and into a sign-off configuration of its own:

=======================  ==================================================================================
file                     content
=======================  ==================================================================================
eco/NAME.patch           the RTL change, a patch of rtl/ taken from the root of the repository (``-p1``)
eco/NAME_bench.patch     the same change in the model, the testbench and the vectors of tests/cases
eco/base.sha256          the content hash of the release's final DEF, one line as ``sha256sum final.def``
                         prints it in the release run's build folder
signoff/NAME_eco.toml    the sign-off configuration of the patched layout
=======================  ==================================================================================

make applies every eco/\*.patch in name order to a copy of rtl/, tb/, model/, tests/ and design.json in build/eco/src, and writes the deliberate faults of tests/faults with their paths moved into that copy (build/eco/faults). ``make eco-base`` fails unless the rebuilt build/flow/final.def hashes as eco/base.sha256 gives, so the change is always placed on the released layout.

The change's configuration keeps the locked limits (the include of signoff/thames_fecd.limits.toml) and adds a [frozen] table that holds the patched layout to the base's final DEF. Release 1.4's signoff/thames_fecd_eco.toml is the example (``git show v1.4:signoff/thames_fecd_eco.toml``). It differs from signoff/thames_fecd.toml in these entries:

=====================  ======================================================================================
entry                  release 1.4's value
=====================  ======================================================================================
name, design           thames_fecd-eco, build/eco/design.json
[vars] build           build/eco
[files] synth          build/eco/change_synthesis.v, the change netlist of ``make eco-synthesis``
[frozen]               start build/flow/final.def, placement, pins, pin order, outline and clock tree kept,
                       layers M8 and M9, and a reason
[[extra_bench]]        the testbench of build/eco/src, with +cases=build/eco/src/tests/cases
[[fault]]              the patches in build/eco/faults, and ``make eco-bench-run RUN=NAME`` for the three
                       faults that an assertion names
=====================  ======================================================================================

Release 1.4 added three cells on free sites, so its [frozen] table keeps placement and the supply layers. A change that the spares carry alone can keep the base layers (base_layers) in their place. The change netlist stands in for the synthesis of the changed RTL because the equivalence check against the whole new synthesis left 437 registers of the engines' arithmetic undecided (doc/verification.rst, Release 1.4).

Steps
-----

``make eco-patch`` runs the steps below in build/eco.

=================  ==========================  ==============================================  ======================================
make target        script                      reads                                           writes
=================  ==========================  ==============================================  ======================================
eco-source         scripts/eco_design          rtl/, tb/, model/, tests/, the patches          src/, design.json, faults/
eco-synth          tools/synthesis.tcl         the patched RTL                                 synth-e2/thames_fecd.v
eco-base           (sha256sum)                 build/flow/final.def, eco/base.sha256           base.ok
eco-plan           scripts/eco_diff,           the base's final.odb as a netlist, the new      difference/plan.tsv, record.json
                   scripts/eco_map             synthesis, the base's final.def
eco-synthesis      scripts/eco_synthesis       the base synthesis, the new synthesis           change_synthesis.v
eco-layout         flow/eco_patch.tcl          the base's final.odb, the plan                  final.odb, final.def
eco-gds            flow/gds.py                 final.def                                       final.gds
eco-proof          (netlist comparison)        final.odb, the new synthesis                    proof/
=================  ==========================  ==============================================  ======================================

Then ``make eco-check`` holds the patched layout to the routing and slack rules of the flow's own check, ``make eco-bench-assert`` runs every bench run of the patched copy with the RTL assertions, and ``make eco-picture`` draws the spares used, the added cells and the nets routed again into runs/patch.png. The sign-off command judges the patched layout with the change's configuration (``signoff run signoff/NAME_eco.toml``).

``make signoff`` and ``make ci`` build and judge the layout of rtl/ and do not run the change. For a change release both must run the stage and take the change's configuration, as release 1.4's Makefile did (tag v1.4, the targets signoff, ci-function and ci-eco). There the own checks read the patched layout through the variable PATCHED (BUILD=build/eco, the RTL files of the copy, and LAYOUT_CHANGE with the plan's record, which names the spares that the change took off their ties), while the checks that measure a stage the change does not rebuild (rc-correlation, check-floorplan) and the proofs stayed on the base.

How the change is found and placed
----------------------------------

The difference comes from the two netlists, not from the RTL patch. The equivalence checker compares the base layout's netlist (scan held off) with the synthesis of the changed RTL register by register and lists the registers whose next state differs. scripts/eco_diff then simulates both netlists on 32,768 patterns of the leaves of those registers' cones (registers, inputs and memory outputs): half at random with a bias for each bus, half around the checker's counterexamples with a few leaves flipped. It looks among the base nets that depend only on those leaves for a select, one net or the AND of two, that is set wherever the old and new next states differ, and for each register a base net that equals the new next state wherever the select is set. Each changed register then takes old | (select & value), since its old next state is 0 under the select.

scripts/eco_map places that form on spares. A merge cell takes the old next state and the select and value, in one of four forms: AO22 (old and 1, select and value), AOI22 (the complements), NAND2 of the old complement and a NAND2 of select and value, or XOR2 of the old next state and a NOR2 of the complements. Each cell of a merge must stand within flow(spare_reach) (32 um, flow/eco_settings.tcl) of the register or of the driver of its old next state, the bound from which the tile size is derived (doc/floorplan.rst, Tile size). The select is built once, NOR2 of the complements of its two nets beside the changed registers, with a buffer and an inverter. A value net whose nearest pin stands beyond reach of its merge gets a spare buffer, or a spare inverter on its complement, beside one of its pins, so that the existing net gains only a short branch. Which registers the spares can carry is a packing problem, so the script tries 20,000 random orders and choices of the merges and keeps the packing with the fewest registers left over, then the fewest merges through XOR2, then the shortest detours of the old next states. A register that no spare within reach can carry gets one new cell (flow(eco_new_cell), AO21x1) at its own place, and the plan records which groups were within reach and all taken.

flow/eco_patch.tcl applies the plan to a copy of the base database. It takes each spare's inputs off its ties and wires it in, moves each changed register's D pin to its merge, and puts new cells on free sites with every other cell locked, filler cells removed and placed again around them. It destroys the wires of every net whose pins changed, routes them incrementally, keeping the long ones to M4 to M7 (the hook long_nets), extracts and writes the final database and DEF. ``make eco-proof`` proves the patched layout equal to the synthesis of the changed RTL, and scripts/eco_synthesis writes the change netlist, the base synthesis with the changed registers' next-state cones taken from the new synthesis, which ``make eco-synthesis`` proves equal to that synthesis.

Limits of the stage
-------------------

The stage handles a change of the next state of registers that both netlists name, with a select of one net or the AND of two, an existing value for each register and the old next state 0 under the select. It stops with a message on any other difference, for example a register added or removed, a difference at an output port or a select of three terms, and such a change must be patched by other means. It ranks its packings by an estimate of each merge's delay that was fitted to one trial (run 21) and repairs no timing itself, so a patched layout that misses setup or hold is left to the sign-off to report. doc/verification.rst, Known weaknesses, lists what the stage leaves unchecked.

Views
=====

``make views`` writes the hand-off views of the final layout into views/ of the build folder. Each corner's timing model and parasitics come from a session of their own with only that corner's libraries loaded, because with both corners loaded the fast model took the slow clock-to-output times and hid hold at the top. The models are written from a copy of the constraints without set_driving_cell, since the model would otherwise count the clock port's driving cell into every arc. doc/integration.rst lists the views and their use.

To write views from an existing final database without running the layout again, copy final.odb and final.def into a build folder together with technology.tcl, synth-e2/ and stamps/synth-e2, and keep make from rebuilding the final layout::

    make -o build/NAME/final.odb -o build/NAME/final.def BUILD=build/NAME THREADS=2 views

``make check-views`` reads each view back with the tool that consumes it and compares the timing of the views with the block's own. ``make check-views-selftest`` runs the same check on a damaged copy of the views, where it must fail. Both are described in doc/integration.rst.

Make targets
============

``make ci`` is the test command that CI runs on a clean checkout, and ``make signoff`` is the whole sign-off with the project's own checks. The other targets run single steps and checks.

=============================  ================================================================================
target                         function
=============================  ================================================================================
make ci                        ci-function (the sign-off's lock, design, bench, coverage and mutants checks,
                               bench-assert, status-mutants and gate-mutants), ci-flow (route, gds, eco and
                               check-eco),
                               ci-early (the early sign-off on the placed design), check-floorplan and equiv
make signoff                   the layout from the RTL to the GDS and views, the sign-off command on
                               signoff/thames_fecd.toml and the own checks, one line each, failing unless
                               the verdict is SIGNOFF PASS or SIGNOFF OPEN and every own check passes
make synth                     synthesis at ENGINES = 2 (``make synth-counts`` for 2, 3 and 4)
make floorplan ... gds         the layout stages, each saved as a database in build/flow, where ``make eco``
                               writes the ECO stage's layout (eco.odb) and, after power recovery, the final
                               layout (final.odb, final.def)
make views                     hand-off views of the final layout: GDS, LEF, Liberty and SPEF at SS and FF,
                               netlist, SDC of both modes, and the cell lists
make check-views               reads each view back and compares the timing models with the block
make scan-check                traces and shifts all 32 scan chains in the final netlist
make xcheck                    four-state simulation: no control output unknown after either reset
make clock-report              clk_core and clk_host skew and insertion at both corners
make rc-correlation            estimated against extracted wire capacitance and slack, setup margins by stage
make layer-rc                  per-layer R and C fitted to this block's extraction (flow/layer_rc.tcl)
make check-vt                  SLVT share of the final layout
make net-lengths               routed wire of the final layout, its lane and bank read nets, and the cuts per
                               100 um of its long nets
make check-floorplan           floorplan, pin, scan and layer targets on the placed design
make spare-check               release 1.4's change and a change of 24 registers at each unit's densest place,
                               packed onto the spares of the final layout (``make spare-check-selftest`` cuts
                               the groups to the old mix and must fail)
make equiv                     equivalence of the final netlist with the RTL
make layout-counts             cells of the final layout, its GDS and the sign-off netlist, master by master
make proofs                    proofs that mutants 13 and 24, which survive the sign-off's bench, change no
                               output in functional operation
make bench-assert              every bench run with the RTL assertions evaluated
make bench-faults              deliberate faults that each assertion and the latency bound must catch
make bench-wrap                9,700 rows through the row number wrap (outside CI)
make stress                    the stress loads of the write-back at ENGINES = 2, 3 and 4, each decode's
                               flight against tick + 62
                               (``make stress-sweep`` runs 72 other error seeds of each load outside CI, and
                               ``make stress-selftest`` must fail with late releases)
make host-stall                ingress wait after one host stall of egress at 50 Gb/s, failing when a stall
                               of up to 8 row times makes the ingress wait (outside CI)
make status-mutants            73 mutants of the lines that fill status word 0, each of which a bench run
                               must catch (``make status-mutants-selftest`` adds an equivalent one)
make gate-mutants              mutants of the clock gates and the banks' write data, each of which a bench
                               run must catch, those of reset terms from random register values
make power-breakdown           the sign-off's power split by part, unit and threshold voltage, with the
                               gates' open shares, failing above release 2.1's target of 86.4 mW
make bank-accesses             each bank's accesses on the workload by kind, against the function's need
make eco-patch                 a change in eco/ on the released final layout in build/eco, proved equal to
                               the synthesis of the changed RTL (Functional change on the spares)
make eco-check                 the patched layout's routing and slack against signoff/pending
make eco-bench-assert          every bench run of the patched copy of the sources, with the assertions
make eco-picture               the picture runs/patch.png of the spares used and the nets routed again
make layout-picture            the pictures in runs/: layout, placement by unit, congestion map
make -C model proof            bank map, codeword spread, start separation and flag map, by enumeration
make -C model selftest         the reference decoder against its encoder
=============================  ================================================================================

Folders
=======

==============  ==============================================================================
folder          content
==============  ==============================================================================
rtl/            SystemVerilog, one module per file
tb/             the self-checking testbench, its runner and simulation models of the SRAM and
                clock gate
model/          the reference model, the bank-map proof and the vector generator
tests/          vectors written by the model (cases/) and deliberate faults (faults/)
eco/            release 1.4's changed registers for the spare planning check, and the patches
                and base hash of a functional change on the spares while one is made
constraints/    constraints of both modes
flow/           the layout flow library: technology set-up, floorplan, power grid, scan,
                placement, clock tree, routing, ECO, change on the spares, GDS, views
scripts/        the project's own checks and pictures
signoff/        sign-off configuration, locked limits and the pending list
views/          the committed abstract and timing models (doc/integration.rst)
doc/            specification, interface, design review, floorplan and clocking, flow, model,
                verification, integration notes
runs/           the run table, the record of each run that decided something, pictures
tools/          everything that names the synthesis, layout, simulation and equivalence tools
==============  ==============================================================================
