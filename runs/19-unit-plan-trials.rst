=================================================
Run 19: unit plans from the loads of the lanes
=================================================

Release 1.2 broke the clock tree stage margin rule at 142 endpoints (runs 15 and 18). Its unit regions put each crossbar lane register at the mouth of the bank channels that it reads and the two engines at the two ends of the middle band, so one leg of every lane crossed the middle block to the far engine. Run 19 is a set of trial layouts that derive the unit plan again from the loads of each unit's outputs. Each trial started from release 1.2's synthesis and power grid, in a copy of the repository with flow/regions.tcl changed as named below. Trials B, L and B2 ran the flow at 5 or 6 threads and A at 4. Slack is the flow's own at the slow corner.

What the lanes feed
===================

With two engines each engine takes every phase in turn, so each of the 512 lane register bits feeds the phase select of both engines. A syndrome register of an engine sums the real lane of its phase, which reads the six banks of the west half of a bank row, and the virtual lane, which reads the six banks of the east half (doc/floorplan.rst, Unit placement). The loads of a lane therefore lie wherever the two engines stand, and the inputs of a syndrome register come from both halves of both bank rows. The bank read selects of the egress and of the write-back take words from all 24 banks.

Wire length of the region sets
==============================

Global placement without timing (density 0.70) was run on the power grid database with each set of regions, as in run 13. Lengths are half-perimeters after global placement. The lane nets are the nets of the lane register outputs, and the bank read nets those of the memories' rd_out pins.

======================================================  ==========  =============================  =============================
regions                                                 all nets    lane nets (longest)            bank read nets (longest)
======================================================  ==========  =============================  =============================
release 1.2: ingress, egress, lanes, engines, scheduler  1.010 m     88,346 um (223.4 um)           244,566 um (263.5 um)
none                                                    0.903 m     4,526 um (61.7 um)             227,804 um (273.5 um)
ingress and egress                                      0.917 m     8,999 um (95.6 um)             229,929 um (275.9 um)
ingress, egress and lanes                               1.000 m     53,969 um (198.2 um)           251,716 um (276.7 um)
ingress, egress, lanes and both syndrome stages in a    1.149 m     56,606 um (197.4 um)           261,124 um (297.7 um)
ring around the flag banks
======================================================  ==========  =============================  =============================

Held at the bank mouths, the lanes need ten times the lane wire that they need when free, and the syndrome stages held together at the middle make every net class longer.

Trials
======

=====  ==========================================  =======  =====  ======  ======  =====  ==============  ==============
trial  regions                                     placed   tree   global  routed  ECO    rule (margin)   insertion slow
=====  ==========================================  =======  =====  ======  ======  =====  ==============  ==============
R15    release 1.2 (run 15)                        +39.8    +23.2  -22.4   -23.2   +3.7   142 broken      368.1 ps
A      ingress, egress and lanes, and the engines  -17.0    -34.2  -204.0  stopped
       stacked about the centre line, engine 0                     (no
       north and engine 1 south                                    repair)
L      ingress, egress and lanes                   +53.8    +31.5  -23.2   -129.4  not run
B      ingress and egress                          +57.4    +32.4  +17.8   +17.5   +19.2  0 broken (30)   328.8 ps
B2     as B, with setup margins 50, 30 and 5 ps    +60.1    +30.2  +16.4   +23.9   +23.7  0 broken (30)   316.8 ps
=====  ==========================================  =======  =====  ======  ======  =====  ==============  ==============

The rule is that of ``make rc-correlation`` on the routed layout before the ECO stage. Insertion is the latest clk_core register at the slow corner on the extracted routed layout, as the ECO stage's skew repair reads it before it changes anything. Trial A's global-route figure is that of a fresh global route of its clock tree database without the routing stage's repair, where trial B's database gives +7.7 ps.

Trial A puts both engines in the middle of the band, one above the other, so that a lane is never more than half the band's height from its far engine. Each engine region then spans 171 um of the band (x = 61.8 to 232.9 um) and the write-back and scheduler, left free, are pushed to the ends beside the ingress and the egress. Placement missed by 17.0 ps and the clock tree stage by 34.2 ps, on the search stages of the engines, which were spread thin (u_search.evaluator_column into u_search.evaluator_value, -34.2 ps), and on the search outputs into the write-back's read ports, and the congestion map of its clock tree database reached a median of 30.0% against 20.0% for trial B. The trial was stopped before detailed routing.

Trial L keeps the lanes at the bank mouths and lets timing place the rest. The engines came together in the west half, but the egress and write-back read selects were then far from the banks of the east half, and detailed routing lost 106 ps on a bank read into the egress select:

.. code-block:: text

   u_buffer.u_bank_08.u_ram/rd_out[36] (fakeram_256x64)    239.8    617.0
   _145478_/Y (AO222x2_ASAP7_75t_L)                         365.5    982.5
   ...
   -129.4   slack (VIOLATED)

Trial B holds only the ingress and the egress. Timing-driven placement put engine 0 at the east end and engine 1 at the west end, all eight lanes together in the gap between them (x = 99 to 191 um, near the south bank row), the write-back over the middle with its return select, and the scheduler beside the egress. Each lane register then stands between the two engines that it feeds, and the bank reads converge at the lanes and the selects. The layout met setup after routing before the ECO stage, and no endpoint that meets the 30 ps clock tree margin at the tree fails after extraction:

.. code-block:: text

   PASS: global-route estimate WNS 16.7 ps against extracted 17.5 ps, 0.7 ps apart, limit 20 ps
   PASS: 0 endpoints meet the 30 ps clock tree margin at the clock tree stage and fail after routing and extraction

The margins that trial B derives are 50, 30 and 5 ps, against the 45, 30 and 10 ps it was built with. Trial B2 builds the same plan with them. Its placement puts every register within a few um of trial B's, and it meets setup after routing by 23.9 ps, with the rule holding again (least extracted slack +23.9 ps among the endpoints that meet the margin). Trial B2 derives 55, 25 and 5 ps in turn, and the rule also holds with the derived clock tree margin of 25 ps. The flow takes trial B's plan and trial B2's margins. Trial B at 6 threads gave a final DEF equal byte for byte to the one at 5 threads.

==========================================  ==============  ==============  ==============
figure                                      release 1.1     release 1.2     trial B2
==========================================  ==============  ==============  ==============
routed wire                                 1,234,093 um    1,444,081 um    1,214,451 um
lane nets                                   9,254 um        15,689 um       6,003 um
bank read nets                              232,715 um      260,948 um      227,994 um
congestion median / 99th pct / peak         20.0 / 63.2 /   23.3 / 68.0 /   20.0 / 60.6 /
                                            85.7%           88.9%           84.1% (trial B)
==========================================  ==============  ==============  ==============

The wire lengths are those of the final DEF. The congestion figures are those of ``make congestion-map`` on the clock tree database.

Steps between layers
====================

The long nets of release 1.2 step between layers every few um. To find where, the global route of run 15's clock tree database was run again and its guides were compared with the detailed routes of run 15, in scratch sessions that are not kept. Over the 4,744 signal nets with more than 80 um of routed wire, the global route gives a median of 24.0 cuts per 100 um (90th percentile 53.7) and the detailed routes 51.8 (96.7). The detailed router adds 2.6 times the guides' cuts between M4 and M5 and between M6 and M7, and 2.1 times between M2 and M3, while pin access (M1 to M2) stays the same. 58% of the cuts on long nets are track changes, where a run leaves its layer for less than 1.2 um and returns, and about 40% of the long nets' wire lies on a layer that has no guide of the net nearby. Two examples:

.. code-block:: text

   u_bank_01 rd_out[13]:  guide M6 (41.04 47.31) (74.10 47.88)
                          path M4 (61.64 47.00) (63.80 47.00)
                          path M5 (63.80 47.00) (63.80 47.34)
                          path M4 (63.80 47.34) (65.68 47.34)   ... about 20 such steps
   g_phase[2].g_lane[1].lane_word[22]:  guide M4 (120.84 130.53) (197.79 131.10),
                          routed with 104.5 um on M6 in about 20 pieces, 77 cuts against 25 in the guides

The steps therefore come from the detailed router, where the guide stays on one layer. Every ASAP7 routing layer runs one way, so a change of track costs two cuts, and track changes on M4 rise from 8.8 per 100 um in gcells below 50% usage to 31.6 in gcells above 85%. Routing the long nets first, under a length bound, changed nothing. The detailed router has no via cost setting.

Keeping a quarter of the tracks of M2 to M7 out of global routing (set_global_routing_layer_adjustment 0.25) spreads the guides where the detailed router changes track. On run 15's clock tree database it took the share of the die above what detailed routing can fill from 16.8% to 2.4% at global route. On the new plan (trial B3, trial B2's clock tree database routed with it) it did not pay, so the flow does not take it:

==============================================  ===============  ===============  ===============  ===============
figure                                          run 15           run 15 with      trial B2         trial B3, B2
                                                                 the adjustment                    with it
==============================================  ===============  ===============  ===============  ===============
nets over 80 um of routed wire                  4,836            5,037            3,672            3,733
cuts per 100 um, median / 90th percentile       51.2 / 95.7      47.3 / 93.3      39.1 / 96.7      41.5 / 91.9
routed wire                                     1,443,229 um     1,479,329 um     1,214,354 um     1,220,763 um
routed setup slack before the ECO stage         -23.2 ps         -23.7 ps         +23.9 ps         +21.8 ps
capacitance within 8% (rc-correlation)          61.9%            54.6%            57.5%            54.5%
WNS estimate against extraction                 0.6 ps           0.7 ps           7.8 ps           5.4 ps
stage margin rule, endpoints broken             142              102              0                0
==============================================  ===============  ===============  ===============  ===============

The wire and cut figures of this table come from scripts/net_lengths on each routed DEF (``make net-lengths`` runs it on the final one). It finds 4,836 long nets on run 15, where the guide comparison above counted 4,744 and run 17 4,875, since each counts the long nets a little differently. The new plan lowers the cuts more than the adjustment does, because it has fewer long nets and less crowded gcells (median usage 20.0% against 23.3%). What remains is mostly the detailed router's track changes in the crowded gcells beside the bank rows.

The wire values of the flow already carry the average cut count. A fit of the extracted resistance of the long nets of run 15 against their length on each layer and their cuts between each pair gives 17.1, 11.7 and 8.1 ohm per cut (V1 to V3, V4 to V5, V6), the platform's own values, and the cuts carry 29% of a long net's resistance at the median (41% at the 90th percentile). The fitted signal wire value of 21.0 ohm/um (flow/layer_rc.tcl) already includes them at the average, so a resistance per um for the cuts would count them twice and would still miss the nets with twice the median cut density, which are those that fail. The wire values therefore stay as they are.

Unit placement check
====================

The new plan has new bounds in ``make check-floorplan`` (doc/floorplan.rst, Unit placement check). It passes on trials B and B2 and fails on the others:

.. code-block:: text

   run 15:   FAIL: lane g_phase[3].g_lane[0]: 63 bits lie outside the gap between the engines at x = 78.13 to 211.22 um, lane_word[11] by 23.44 um
             (one line for each of the eight lanes)
   trial L:  FAIL: the 90% boxes of the engines share x = 60.67 to 77.67 um, so no lane can stand between them
             FAIL: the writeback centroid stands at x = 213.27 um, outside the middle
   trial A:  FAIL: the 90% boxes of the engines share x = 64.83 to 226.97 um, so no lane can stand between them

Not run
=======

No trial ran the sign-off, and trials A and L ran no ECO stage. The global-placement lengths of the region sets and the comparison of guides with routes come from scratch scripts that are not kept. The lane and bank read lengths of the final DEFs come from scripts/net_lengths. The wire capacitance correlation of trials B and B2 (56.9% and 57.5% within 8%) was read but not worked on.
