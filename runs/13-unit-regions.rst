==============================================
Run 13: unit regions and the clock tree trials
==============================================

Release 1.1 left the units where timing-driven placement put them: both engines in the east half of the middle band, the core side of the egress at the west end beside the ingress, and the egress FIFO entries spread from x = 28 to 263 um. Its clk_core tree kept 5.8 ps of skew margin at the slow corner. Run 13 is a set of trial layouts, all from the synthesis of release 1.1 with the spare cells of the floorplan stage, that led to the flow of release 1.2. Each trial was built at 4 threads from a copy of the repository at the commits named below, and judged at placement, clock tree and global route before its detailed routing.

Wire length of the regions
==========================

Global placement without timing (the layout tool's placer, density 0.70) was run on the power grid database with each set of regions, to see what each costs in wire before any timing run. HPWL is the placer's own final figure.

==================================================================  ==========  ===========
regions                                                             HPWL        against none
==================================================================  ==========  ===========
none                                                                0.845 m
lanes only                                                          0.899 m     +6%
engines only                                                        0.918 m     +9%
egress, lanes and ingress                                           0.928 m     +10%
engines and egress                                                  0.930 m     +10%
engines, egress, ingress and lanes                                  0.990 m     +17%
engines, egress, ingress, lanes and scheduler (adopted)             1.012 m     +20%
all of the above and the write-back around the flag banks           1.153 m     +36%
==================================================================  ==========  ===========

The write-back region alone cost 14% more wire, so the write-back keeps room in the middle block but no region of its own. A region also counted as a fence when its type was set to a guide, so every region binds. With the egress, lanes and ingress in regions and the engines free, the 90% boxes of the engines overlap and engine 0 spreads from x = 11 to 126 um, which the unit placement check forbids.

Trials
======

Setup slack in ps at the slow corner, as the flow's stages report it (placement estimate, clock tree estimate, global-route estimate, extraction after detailed routing, extraction after the ECO stage). Skew and insertion are those of the ECO stage's clock repair before it changes anything, on the extracted routed layout without derates.

=====  ==================================================  =======  =====  ======  ======  ======  ==============  ==============
trial  change against the trial before                     placed   tree   global  routed  ECO     skew SS / FF    insertion SS
=====  ==================================================  =======  =====  ======  ======  ======  ==============  ==============
a      regions, spares, tree built on the fitted clock      +34.3   +14.1  -20.1   -94.1   -167.8  36.3 / 27.0     353.9
       values, clock nets named as the router's first nets
b      as a, tree built on the signal values                +34.3   +22.4  -22.5   -18.9   -9.3    48.2 / 38.5     391.3
c      as a, without the first nets                         the same as a, routed DEF identical byte for byte
d      as a, and a region for the bank read selects         +34.4   -13.1  -47.3   stopped
e      as d, and regions for the two write-back units       -0.0    stopped
g      as a, clock nets bounded to twice their pin spread   +34.3   +14.1  -20.1   -4.3    -1.7    39.3 / 27.2     359.5
h      g's routed layout, early leaves lifted to 30 ps      from g                         +0.4    31.2 / 24.8     359.5
       below the latest
i      g's routed layout, capture leaves of failing         from g                         +0.9    39.3 / 27.2     359.5
       setup paths delayed
j      as g, placement at the layout tool's high effort     the same as g
=====  ==================================================  =======  =====  ======  ======  ======  ==============  ==============

Trial a failed after routing on the bank reads into the egress and write-back selects. In its worst path, u_bank_01 rd_out[55] to u_buffer.egress_data[55], the memory output drives 71.0 fF and the wire to the first select takes 360.3 ps, because the egress read select stood at the east end beside the egress (x = 280.2 um) while u_bank_01 stands at the west corner. Its ECO stage changed 6,248 cells and rerouted 13,142 nets, and ended worse than it began. Without the fitted clock values (trial b) the same placement closed to -9.3 ps, but the tree's latest register came out at 391.3 ps, past the 380 ps cap.

Naming the clock nets as the router's first nets changed nothing (trial c). A length bound per net does what the first-net list did not: such nets are routed first and give way last. With every clock net bounded to twice the spread of its pins plus 20 um (trial g), the bank reads met after routing, and the layout reached -4.3 ps routed and -1.7 ps after the ECO stage, with 39.3 ps of skew and 359.5 ps of insertion at the slow corner:

.. code-block:: text

   flow: clock routes: 939 clock nets bound to twice their pin spread
   flow: routed: setup -4.3 ps
   flow: clock repair: before, clk_core skew 39.3 ps at slow (320.2 to 359.5 ps), 27.2 ps at fast (202.8 to 230.1 ps)

The three endpoints that still failed were captured 54 to 68 ps before their launch at the slow corner with derates:

.. code-block:: text

      slack   launch  capture   spread  startpoint -> endpoint
       -4.3    364.8    308.5     56.3  u_scheduler.compared_ring_row[2] -> u_scheduler.slot_clean
       -1.4    362.7    298.0     64.7  u_crossbar.g_phase[0].g_lane[1].lane_word[38] -> g_engine[0].u_engine.u_syndrome.syndrome[42]
       -0.8    360.6    306.8     53.8  g_engine[1].u_engine.u_search.search_column[1] -> u_writeback.read_port[25]

Two changes of the ECO stage's clock repair act on that spread. Lifting the early leaves to 30 ps below the latest register instead of 45 ps (trial h) and delaying the capture leaves of failing setup paths where hold and the launching paths leave room (trial i) each brought the ECO stage above zero. Both are in the flow.

A region for the 24-way bank read selects below the flag banks (trials d and e) made the tree stage 27 ps worse and the global route 27 ps worse than trial a, through the search paths of the engines, and the regions for the two write-back units broke placement timing, so neither is used. The placer's high effort gave the same layout as normal effort (trial j).

What was not checked
====================

No trial ran the sign-off. The trials' figures come from the flow's own timing, and the skew figures from the ECO stage's clock repair, which reads arrivals as ``make clock-report`` does. Trials d and e were stopped before detailed routing. The share of the bank reads' repair between the clock length bounds and the router's other choices was not traced.
