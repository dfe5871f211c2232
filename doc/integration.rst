=================
Integration notes
=================

Thames-FECD is delivered as one hard block, thames_fecd, for each of the eight 50 Gb/s streams of the DSP. The block is 295.974 by 185.76 um, with its signal pins on the west, east and south edges, its supply pins on M9 over the whole block, and two asynchronous clock domains. This page gives what the chip has to provide and what it gets. Port behaviour, packet formats and the outcome of colliding requests are in the interface description (doc/interface.rst).

Unless a figure names another run or build, it comes from run 26, the release run of release 2.1, on the final layout of commit 572a721 and the views that ``make views`` wrote from it. Release 2.2 (run 27, commit 793eb22) has the same pins and function with a changed write-back, which keeps every decode within its 62 cycles of flight under dense errors. Its die is 1.566 um wider, its power on the workload 88.89 mW and its setup slack +10.3 ps, and the pin placer has moved pins along their edges again, so the chip must take release 2.2's abstract and timing models. Release 2.3 (run 30, commit f06227a) keeps the pins and function and gives the write-back a claim on the banks of a committed decode, with an ingress pool of 16 words (specification, Bank access). Ingress words can then wait longer inside the block, but ing_ready still falls only between packets and a row still completes 64 cycles after its last word. Its die is 0.054 um wider than release 2.2's, its power on the workload 91.57 mW and its setup slack +12.8 ps, and the pins have moved along their edges again, so the chip must take release 2.3's abstract and timing models (views/). Release 2.1 has release 2.0's pins and function: every port keeps its name, direction, edge and layer, and the testbench of release 2.0 passes unchanged. It is a new layout with clock gates on the register groups that load rarely, the banks' write data held at zero outside their writes, and LVT in place of SLVT wherever the paths keep their slack, which takes the block's power on the workload from 96.0 to 88.0 mW (Power). The die is 0.594 um narrower than release 2.0's (294.948 um), because the gated sources synthesize to less cell area at the same utilization, and the pin placer has moved pins along their edges, so the chip must take the new abstract and timing models.

Pins
====

Signal pins are 0.084 by 0.024 um rectangles at the die edge, on M4 along the west and east edges and on M5 along the south edge. flow/floorplan.tcl gives each group its edge and span, and the pin placer chooses the places within the span from the placement. The side spans lie between the bank rows (from 44.70 to 141.06 um), because the banks fill both long edges.

=========================  =====  =====  ==============================  ================================  ========================
ports                      edge   layer  span of the script              places in run 26                  clock
=========================  =====  =====  ==============================  ================================  ========================
clk_core                   west   M4     first M4 track 1 um above the   y = 3.18 um
                                         core's south edge
ing_valid, ing_data[63:0]  west   M4     y from 46.70 to 141.06 um       y from 122.12 to 135.28 um        clk_core
ing_last
ing_ready                  west   M4     y from 46.70 to 141.06 um       y = 131.53 um                     clk_core
rst_core_n                 west   M4     y from 46.70 to 141.06 um       y = 125.00 um                     asynchronous
clk_host                   east   M4     y from 44.70 to 141.06 um       y = 136.91 um
egr_ready                  east   M4     y from 44.70 to 141.06 um       y = 136.81 um                     clk_host
egr_valid, egr_data[63:0]  east   M4     y from 44.70 to 141.06 um       y from 120.49 to 141.04 um        clk_host
egr_last
rst_host_n                 east   M4     y from 44.70 to 141.06 um       y = 125.77 um                     asynchronous
test_mode, scan_en         south  M5     the whole edge                  x = 255.56 and 148.81 um          static
scan_in[31:0]              south  M5     the whole edge                  x from 1.07 to 293.20 um          shift clocks
scan_out[31:0]             south  M5     the whole edge                  x from 54.73 to 69.32 um          shift clocks
=========================  =====  =====  ==============================  ================================  ========================

Port budgets
------------

Each data port has a budget outside the block, which the constraints give as an input or output delay on its clock. The minimum delay is 0 in every case.

===========  ===============================  ========  =========================
group        ports                            clock     delay outside the block
===========  ===============================  ========  =========================
ingress in   ing_valid, ing_data, ing_last    clk_core  320 ps
ingress out  ing_ready                        clk_core  320 ps
egress in    egr_ready                        clk_host  400 ps
egress out   egr_valid, egr_data, egr_last    clk_host  400 ps
===========  ===============================  ========  =========================

Each budget counts from the clock arrival at a reference register inside the block, the register nearest the mean arrival of its clock at both corners (the constraints' -reference_pin). The chip's spine must therefore deliver each block's clock pin so that the blocks on either side of a port have the same mean arrival. A chip that times the block through its timing model moves each budget to the block's clock pin. It adds the reference register's late arrival to an input's maximum delay and its early arrival to the minimum, and subtracts the early arrival from an output's maximum delay and the late arrival from the minimum.

Clocks
======

clk_core (1.4 GHz, 714 ps) enters at the southwest corner. flow/floorplan.tcl places it on the west edge, on the first M4 track at least 1 um (flow(clock_entry)) above the core's south edge, where the DSP's clock spine ends. The south bank row starts one channel east of the corner, so the clock enters the core in the channel west of the south banks. clk_host (1.0 GHz, 1000 ps) enters on the east edge and is asynchronous to clk_core. Each clock feeds one balanced tree over all its registers, clock gates and SRAM clock pins. In shift mode both clocks run at 100 MHz on their own ports.

The timing models carry the insertion delay that the chip sees from each clock pin to the block's registers (min_clock_tree_path and max_clock_tree_path). The figures below are for a rising edge with a 0 ps transition at the pin, without on-chip derates, from the models of run 20. The reference arrivals are those of the port budgets, with the constraints' driving cell at the clock port and the on-chip derates.

========  ======  =================  ===============  ==========================
clock     corner  earliest register  latest register  reference, early and late
========  ======  =================  ===============  ==========================
clk_core  slow    261.2 ps           308.6 ps         259.7 and 304.0 ps
clk_core  fast    162.8 ps           192.0 ps         167.9 and 195.2 ps
clk_host  slow    50.4 ps            57.1 ps          63.1 and 75.3 ps
clk_host  fast    32.8 ps            37.8 ps          38.6 and 45.5 ps
========  ======  =================  ===============  ==========================

Supply
======

The block has one supply, VDD, and one ground, VSS. Both are brought out as M9 straps, which are the block's supply pins: 18 for each net, 1.6 um wide at a 16 um pitch, VDD from x = 5.36 um and VSS from x = 9.36 um, each running from y = 2.151 to 183.609 um. The chip's grid must connect to every strap on M9. The abstract blocks M1 to M7, which carry the block's signals, and M8, which carries its supply mesh, over the whole outline, and it leaves M9 free of obstructions, so the chip's straps can land on the supply pins.

The static drop inside the block is held to 2% of the supply on each rail, with the supply at the block's M9 pins and 1.5 mW in each of the 27 SRAMs. That power holds because each SRAM's clock runs only in cycles with an access (doc/specification.rst, Clocks, resets and modes). The chip's own drop to the M9 pins adds to the block's. In run 20, on the grid with M5 straps at a 5.4 um pitch and one more ground strap on M8 at the top of the core, the drop was 0.91% (6.4 mV) on VDD, at a clock leaf buffer near the north bank row in the west half, and 1.00% (7.0 mV) on VSS, at an input buffer by the west edge. Release 1.2 (run 18) gave 1.53% and 1.59%, with the units held in regions that crowded the middle band, and release 1.1 (run 12) 1.16% (8.1 mV). That analysis took the power of each instance from the workload at the typical corner, which puts 1.9 to 2.2 mW in each SRAM, more than the budget assumes. The drop is an estimate, since the SRAMs' power rests on their Liberty view alone.

Power
-----

On the workload run at the typical corner the block takes 87.96 mW by the sign-off's figure (run 26), against 96.04 mW for release 2.0. That figure holds 1.5 mW for each of the 27 SRAMs by the specification's budget (40.5 mW), 17.7 mW of the SRAMs' own Liberty power and 29.7 mW in the standard cells, of which 4.9 mW is the clock tree and its gates. The workload is 52 Gb/s of payload with about 1.9 decodes a codeword. An SRAM's clock runs only in its access cycles, and 81.6% of the register bits sit behind a clock gate, so the power follows the traffic. The figures rest on the SRAMs' typical-only Liberty view and are estimates. ``make power-breakdown`` splits them by part and unit (runs 25 and 26).

Test
====

Scan is full mux-D scan with 32 chains, each within one clock domain. test_mode and scan_en are 0 in functional operation and 1 while the chains shift. scan_out reads 0 in functional operation, since each chain's end is gated by test_mode. In test mode the reset ports drive the registers directly, bypassing the reset synchronizers. In shift mode the ports of each domain have a budget of 3000 ps on the 10 ns shift period.

=======  ========  ==========  ===============================  =================
chains   clock     flip-flops  scan ports                       per chain
=======  ========  ==========  ===============================  =================
0 to 30  clk_core  11,726      scan_in[30:0], scan_out[30:0]    378 or 379
31       clk_host  99          scan_in[31], scan_out[31]        99
=======  ========  ==========  ===============================  =================

The chain figures are those of runs 12 and 16. Each chain's scan_out buffer stands by its last flip-flop, so a port net can cross the block to the south edge, and the ECO stage buffers and sizes those nets for slew. The clock tree stage stitches the chains again by clock net and writes their order to reports/scan_chains_tree.tsv of the build, which ``make scan-check`` shifts through.

Resets
======

Each domain has its own reset, rst_core_n and rst_host_n, active low. A reset is asserted asynchronously and released through a two-stage synchronizer inside the block, so the chip can drive each reset from any clock or none. The constraints bound each reset port to one core period to the synchronizers and give it no hold relation to either clock.

Either domain can be reset alone in operation. A core reset alone clears the core side and empties the egress FIFO, and the host side completes a packet it is sending with zero words, so the host keeps its framing. A host reset alone clears the host side and loses the packets in the egress FIFO, while decoding continues and ingress can stall during a long host reset. The specification gives the whole behaviour (doc/specification.rst, Clocks, resets and modes).

Status header
=============

From release 1.4 word 0 of every status packet carries both configuration registers, so the host can read back what a configuration write left in them. The fields are those of doc/interface.rst, Status packet:

=======  ================================================================================
bits     field
=======  ================================================================================
63..60   2
59..40   0
39..32   WINDOW, as the register holds it after the clamp to 4..192
31..16   STATUS_INTERVAL
15..0    row packets sent since the core reset, those lost in a host reset included, modulo 65,536
=======  ================================================================================

Both values are sampled in the cycle in which the status header enters the egress FIFO, together with the counters. A write changes its register 2 core cycles after its word is accepted, and a write to another address or a dropped configuration packet changes neither. Release 1.3 gives 0 in bits 39..16, and since WINDOW is never below 4, a nonzero bits 39..32 tells the host that the block is release 1.4 or later.

Views
=====

``make views`` writes the hand-off views of the final layout (final.odb) into views/ of the build folder.

============================  ===============================================================  ======================================
view                          content                                                          use
============================  ===============================================================  ======================================
thames_fecd.gds               layout, the kit's cells merged in; the SRAMs stay empty cells,   chip GDS and layout checks
                              since the kit has no drawn layout for them
thames_fecd.lef               abstract: 204 signal pins on their edges, VDD and VSS on M9,     chip floorplan and routing
                              obstructions over the whole outline on M1 to M8
thames_fecd_slow.lib          timing model at the slow corner (SS, 0.63 V, 100 C), estimate    chip timing with the block as one cell
thames_fecd_fast.lib          timing model at the fast corner (FF, 0.77 V, 0 C), estimate      chip timing with the block as one cell
thames_fecd.v                 netlist without supply connections, taps, fill and decap cells   flat timing, simulation
thames_fecd_slow.spef         parasitics of every net, one file a corner                       flat timing with the netlist
thames_fecd_fast.spef
thames_fecd_func.sdc          constraints of each mode as the block uses them, with the        flat timing of the block at the chip
thames_fecd_shift.sdc         reference registers of the port budgets written out
lists/dont_use.txt            cells barred from the layout, by rule                            other blocks' flows (doc/flow.rst)
lists/clock_cells.txt         clock buffers, inverters and gates
lists/tie_cells.txt           tie cells
lists/fillers.txt             fill, decap and tap cells
============================  ===============================================================  ======================================

The SRAMs have a typical view only, which the constraints derate by 10% at every corner. Both timing models and every flat timing of a path through an SRAM therefore rest on that view and are estimates.

Each timing model is written in a session of its own with one corner loaded, so the fast model carries fast clock-to-output times. The models time the functional mode with the clock tree as built and the extracted wires. They are written from a copy of the constraints without the driving cells, since a driving cell would otherwise enter every arc. The models carry no on-chip derates, so the chip applies the block's own (0.95 early, 1.05 late) to the models' arcs, as ``make check-views`` does. Without them the models' clock-to-output times were 13 to 25 ps short of the block's in build/views-work. The models leave out the exceptions that name an end point, so each reset port carries setup and hold checks against its clock where the constraints give it only a bound of one core period. The chip sets those checks aside, because the block synchronizes the release of both resets. The scan ports have no arcs in the models, which time the functional mode only. Shift mode is timed at the chip on the netlist with its parasitics and thames_fecd_shift.sdc.

The two parasitics files come from the platform's extraction rules, which hold a single model. Both therefore carry the same wire values, and only the session that wrote them differs.

The abstract and the two timing models are also committed at the root of the repository, as views/thames_fecd.lef, views/thames_fecd_slow.lib and views/thames_fecd_fast.lib. They are generated by ``make views`` from the final layout (flow/views.tcl) and must not be edited by hand, which the first comment line of each file says. flow/views.tcl writes that line in place of the layout tool's own first line, which carries the tool's version, and the files hold no date, host name or build folder. A view built from the same layout therefore equals its committed copy. The sign-off's rebuilt check compares each committed view with the one in views/ of the build folder. Liberty figures may differ by 1% or 0.5 ps, and all other content must be equal. ``make signoff`` runs ``make views`` before the sign-off for that check. The GDS, the netlist, the parasitics, the constraints and the lists are not committed and stay build products of ``make views``.

The committed views come from the final layout of release 2.0 (run 24, commit 486ae3b), written by flow/views.tcl one corner a session as ``make views`` runs it, and the sign-off's rebuilt check of run 24 found all three equal to the ones that the run built. Against release 1.4's, the abstract has the die 0.216 um wider and the pins at new places along their edges, and the timing models are those of a new layout.

Checks of the views
===================

``make check-views`` reads each view back with the tool that would consume it and fails when a view is missing, cannot be read, or differs from the block by more than its bound. It does not build the views. It runs scripts/check_views, which checks these points:

- all views and lists are present and not empty, and every listed cell is in the kit, with the don't-use list equal to the flow's barred cells,
- the abstract has one signal pin for each port bit of the netlist, each on its edge and layer as in the pin table, both supply pins on M9 alone, obstructions on M1 to M8 over the whole outline and none on M9,
- the GDS has the top cell thames_fecd with the abstract's outline,
- both models have a pin for each port bit, and both parasitics files name the design,
- the layout tool reads the abstract and each model under an empty top, a small netlist that instantiates thames_fecd with each port wired to a top port of the same name, and its router joins the 204 top ports to the block's pins on M2 to M7 without a violation,
- the netlist, each corner's parasitics and both modes' constraints read in timing, every driver with a load is annotated, and the clock periods are 714 and 1000 ps in func and 10 ns in shift.

It then compares the worst setup and hold slack of each port group with the block's own, at each corner. The block's own slacks come from its final layout with the written parasitics and functional constraints. The model is timed under the empty top with the same port constraints (clocks, uncertainty, driving cell, load, case analysis and the on-chip derates), each budget moved to the clock pin as described under Port budgets. The netlist is timed with the written parasitics and functional constraints.

A model at the top cannot take the credit for the clock path that a port's register shares with the reference register, which the block's own timing removes as clock reconvergence pessimism. The model is therefore held against the block's slack without that credit (the column "no credit"), and the netlist against the block's own.

The bounds are these:

- Netlist and parasitics, 0.5 ps. The netlist, the parasitics and the constraints are those of the block's own timing, so only the rounding of the reports (0.01 ps) may differ. A larger difference means a lost net, parasitic or constraint.
- Timing model, 5 ps, which is the setup margin of the flow's last stage (flow(setup_margin,route)). The flow keeps that margin against the error of its own timing estimates at routing and in the ECO, and a model whose error stays within it hides no more than the block already keeps in reserve. scripts/check_views reads the bound from flow/settings.tcl.

In run 24, where ``make check-views`` ran as the last part of ``make signoff``, every comparison passed. Slacks are in ps.

======  ===========  =====  =========  ===============  ======  ==========  =======
corner  ports        check  block own  block no credit  model   model diff  netlist
======  ===========  =====  =========  ===============  ======  ==========  =======
slow    ingress in   setup  51.51      51.51            51.75   +0.24       51.51
slow    ingress in   hold   49.28      49.28            48.98   -0.30       49.28
slow    ingress out  setup  65.41      39.75            39.37   -0.38       65.41
slow    ingress out  hold   135.08     119.73           119.47  -0.26       135.08
slow    egress in    setup  210.81     210.81           211.19  +0.38       210.81
slow    egress in    hold   95.89      95.89            95.24   -0.65       95.89
slow    egress out   setup  261.93     255.77           254.58  -1.19       261.93
slow    egress out   hold   118.87     110.28           110.95  +0.67       118.87
fast    ingress in   setup  194.53     194.53           194.68  +0.15       194.53
fast    ingress in   hold   14.44      14.44            14.23   -0.21       14.44
fast    ingress out  setup  193.30     177.48           177.24  -0.24       193.30
fast    ingress out  hold   56.35      46.75            46.63   -0.12       56.35
fast    egress in    setup  390.73     390.73           391.11  +0.38       390.73
fast    egress in    hold   44.43      44.43            43.79   -0.64       44.43
fast    egress out   setup  421.69     418.44           417.44  -1.00       421.69
fast    egress out   hold   51.88      47.22            47.78   +0.56       51.88
======  ===========  =====  =========  ===============  ======  ==========  =======

The netlist with its parasitics gave the block's own slack in every group. The largest model difference was 1.19 ps, on the setup of the egress outputs at the slow corner, as in run 20. Run 12 had 3.42 ps.

``make check-views-selftest`` runs the same check on a copy of the views with egr_ready moved 20 um into the block in the abstract and every setup check of the slow model made 20 ps shorter. It passes only if the check fails on the pin's edge, on the routing and on the model. On the views of run 12 (``make check-views-selftest`` on the release build after the run) it failed on all three: egr_ready was off its edge, global routing stopped on congestion because no track reached the buried pin, and the model differed by +21.19 ps (ingress in) and +22.45 ps (egress in) against the bound of 10 ps. The check also failed when the fast parasitics file was removed, and when the fast model was cut short, which the layout tool could not read.
