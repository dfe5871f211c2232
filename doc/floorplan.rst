=======================
Floorplan and clocking
=======================

This page describes the floorplan, the supply grid, the spare cells, the scan chains and the clock trees of thames_fecd as the layout scripts build them at ENGINES = 2. The scripts are flow/floorplan.tcl, flow/pdn.tcl, flow/place.tcl, flow/spares.tcl, flow/scan.tcl and flow/cts.tcl, with their settings in flow/settings.tcl. Each figure names the layout run that produced it.

Outline
=======

The outline holds the standard cells and the memories at 63% utilization with an aspect near 1.6. Release 2.2 took 63.2% to keep the die within the goal of 55,000 um2 with its larger write-back, and the bank claims with the ingress pool of 16 words take 64.6% (run 30). The standard cell area is taken after the scan flip-flops are swapped in. The core width is the larger of two figures. One is the width that the aspect gives. The other is the width that twelve banks and seven channels of 10 um need along each long edge, which are six pin channels and the clock entry. The width is then rounded up to a whole site. The height is the core area over the width, rounded to the nearest multiple of 8 rows. A multiple of 8 rows of 0.27 um is also a whole number of M4 pitches, so the pins of the north banks fall on M4 tracks. The die adds a margin of 2.16 um on each side of the core.

The figures below come from run 12, the release run. Runs 09, 11 and 12 share the floorplan and the placement.

=========================================================  ======================
quantity                                                   value
=========================================================  ======================
standard cell area after the scan swap                     14,241.9 um2
memory area, 27 memories of 16.72 x 42.00 um               18,960.5 um2
core area, (14,241.9 + 18,960.5) / 0.63                    52,702 um2
width from the aspect, sqrt(1.6 x 52,702)                  290.4 um
width of twelve banks and seven 10 um channels             270.6 um
core, 5,378 sites by 672 rows                              290.412 x 181.44 um
die                                                        294.732 x 185.76 um
=========================================================  ======================

==========  ===========
stage       utilization
==========  ===========
floorplan   63.0%
placement   65.3%
final       66.1%
==========  ===========

Memories
========

The 24 data banks stand in two rows along the long edges and the three flag banks stand in the middle band. A bank goes north when its number has an even residue modulo 8 and south when the residue is odd. Each edge is split into a west and an east half, and the banks of one half share the read lanes.

=======  ==========  =========================  =========================
row      y           west half                  east half
=======  ==========  =========================  =========================
north    141.60 um   banks 0, 4, 8, 12, 16, 20  banks 2, 6, 10, 14, 18, 22
south    2.16 um     banks 1, 5, 9, 13, 17, 21  banks 3, 7, 11, 15, 19, 23
=======  ==========  =========================  =========================

In run 12 the flag banks stand at y = 71.28 um and span x = 116.02 um to 178.92 um, near the middle of the core.

The memory has all its pins on one edge. Banks therefore stand in facing pairs, six along each edge, the north row from the west corner and the south row from one channel east of it (see Pins). The west bank of a pair is mirrored and the east bank is not, so both face a pin channel between them. Neighbouring pairs stand back to back 0.072 um apart, which is the wide-metal spacing of M4, since the memories' obstructions are wide metal. The channel width is what remains of the core width after twelve banks, shared equally among seven channels and rounded down to a whole site. Each memory then moves east to the first place where an M5 track crosses its pins, and its pins must lie on M4 tracks. In run 12 each channel is 12.65 um wide.

The flag banks follow the same rule. Flag banks 0 and 1 face each other across a channel, and flag bank 2 stands back to back with flag bank 1, facing east.

Soft blockages keep the global placer out of every pin channel, from the core edge to 6 um past the banks, and out of the flag banks' channels to 6 um above and below them. Legalization and repair may still place cells there, which leaves room for the hold buffers on the memory inputs.

Pins
====

clk_core enters at the southwest corner of the block, where the clock spine of the DSP ends. To keep that corner free of memories, the south bank row starts one channel east of the core corner, and the north row starts at the corner as before. The core width is then shared by seven channels of one width: the six pin channels of each row and the clock entry. In run 12 the first south bank stands 12.68 um east of the core corner. The banks fill the rest of both long edges. Side pins therefore lie between the bank rows, and the south pins lie over the south banks, where they reach the core on M5.

==========================================  =====  =====  ==========================================
pins                                        edge   layer  place
==========================================  =====  =====  ==========================================
clk_core                                    west   M4     y = 3.18 um, the first M4 track 1 um above
                                                          the core's south edge
ing_*, rst_core_n                           west   M4     between the bank rows
egr_*, clk_host, rst_host_n                 east   M4     between the bank rows
test_mode, scan_en, scan_in*, scan_out*     south  M5     the whole edge
==========================================  =====  =====  ==========================================

``make check-floorplan`` requires clk_core on the west or south edge within 5 um of the die's southwest corner, and a free corner of at least one 10 um pin channel west of the south row. On the placed layout of run 05, where clk_core lies at y = 45.18 um and the south row starts at the corner, it fails on both counts.

Power grid
==========

The block has one supply, VDD, and one ground, VSS. Every pattern starts with VDD.

=====  ==================================  ========  ========  ========  ========
layer  shapes                              width     spacing   pitch     offset
=====  ==================================  ========  ========  ========  ========
M1     rails along the rows                0.018 um
M2     rails along the rows                0.018 um
M5     straps                              0.12 um   0.288 um  5.4 um    2.7 um
M8     straps                              1.6 um    2.4 um    16.0 um   4.0 um
M8     one ground strap at the top         1.6 um                        176.0 um
M9     straps, the block's supply pins     1.6 um    2.4 um    16.0 um   4.0 um
=====  ==================================  ========  ========  ========  ========

================  ====================  ==============================================================
connection        cut pitch             reason
================  ====================  ==============================================================
M1 to M2          the default
M2 to M5          the default
M5 to M8          0.08 x 0.08 um        The stack keeps the V6 and V7 spacing. It has at most 4 rows
                                        of cuts, so each M6 pad stays below the 640 nm height limit.
M8 to M9          0.114 x 0.114 um      The default V8 arrays are denser than the layout rules allow.
memory M4 to M5   the default           The memories' supply pins run on M4 under the M5 straps.
================  ====================  ==============================================================

The M8 pairs start at 4 um from the core's south edge, so the last ground strap of the pairs lies at 168 um and the top rows, 13.4 um above it, fed their ground current along the M5 straps. The drop on VSS reached 2.21% there in run 14, in the northeast corner beside the north bank row, where the write-back and its buffers stand. One more ground strap half a pitch above the last one (176 um) takes the top rows to within 5.4 um of ground on M8, while the last supply strap at 180 um already lies 1.4 um below the top. The stack from M5 to M8 is the only use of M6 and M7 by the grid. The M9 straps run the height of the core. In run 12 there are 18 of them for VDD and 18 for VSS, and the abstract lists them as the supply pins. The M5 pitch of 5.4 um comes from run 05, where the 10.8 um pitch before it left a static drop of 2.16%. Run 12 gives 1.16% (8.1 mV).

Taps
====

Tap cells stand every 25 um in each row, and the same cell closes each row as an end cap. They keep 0.54 um from the memories. Rows down to 2.0 um wide get taps too, so that the narrow rows in the pin channels can hold the hold buffers.

Unit placement
==============

The units are placed along the data flow. The ingress stands at the west end beside its pins, and the egress at the east end with the whole clk_host domain. Between them, timing-driven placement arranges the crossbar, the engines, the write-back and the scheduler, and each unit ends up where its outputs' loads are.

Each crossbar lane register feeds the phase select of both engines, because with two engines each engine takes every phase in turn. A syndrome register sums the real lane of its phase, which reads the west half of a bank row, and the virtual lane, which reads the east half, so the inputs of every syndrome stage come from both halves. The bank read selects of the egress and of the write-back take words from all 24 banks, and they stand near the middle, where those reads converge, while their registers carry the distance to their units. In release 1.3 timing put the engines at the two ends of the band, the lanes in the gap between them and the write-back over the middle. On the netlist of release 2.0 it puts engine 0 at the west end, engine 1 over the west half of the middle, and the write-back and the scheduler in the east half beside the egress, with the lanes between the engines' centres and the bank row that they read. Holding the engines at the two ends with regions cost 20 to 50 ps of setup slack in each of four trials (run 23), so the engines and the write-back are left to timing.

Release 1.2 held every unit in a region and put the lane registers at the mouths of their bank channels. One leg of every lane then crossed the middle block to the far engine, and the clock tree stage margin rule broke at 142 endpoints (runs 15 and 18). Run 19 compares the region sets.

Unit regions
------------

Global placement keeps the ingress and the egress in regions of their own, which flow/regions.tcl derives from the places of the memories. The netlist is flat, so the script finds the registers and clock gates of a unit by their hierarchical names and its logic by walking back from the inputs of those registers. A logic cell that only one unit's registers read belongs to that unit. Logic that several units read stays free, and the walk stops at nets read by more than 64 registers (resets and enables), which serve every unit. The crossbar, the engines, the scheduler and the write-back seed the walk too, although they get no region, so that logic that they share with the ingress or the egress is not pulled to the ends.

Each region spans the band between the two bank rows and is as wide as its unit's cell area needs at a density of 0.6 (flow(region_density)), and at least 8 um. The placement density over the whole core is 0.70. The regions bind global placement alone. flow/place.tcl removes them before the scan chains are stitched, so that legalization, repair, the clock tree and the hold buffers can use any free site.

=================  ======  ==========  ===========  =======  ==============================
region             cells   cell area   region area  density  place
=================  ======  ==========  ===========  =======  ==============================
ingress            867     176 um2     771 um2      0.23     x = 2.2 to 10.2 um
egress             4,244   927 um2     1,545 um2    0.60     x = 276.5 to 292.6 um
=================  ======  ==========  ===========  =======  ==============================

Both span y = 44.7 to 141.1 um. Run 19 judged five region sets by the wire of global placement without timing and three of them by the flow's timing up to routing. Holding the lanes at the bank mouths cost ten times the lane wire of free lanes and, with the engines free, a bank read into the egress select of 365 ps after routing. Both engines in the middle, one above the other, missed placement by 17 ps. With only the ingress and the egress held, the routed layout met setup by 23.9 ps before the ECO stage, with less wire than release 1.1:

=====================  ==============  ==============  ==============
figure                 release 1.1     release 1.2     release 1.3
=====================  ==============  ==============  ==============
routed wire            1,234,093 um    1,444,081 um    1,214,451 um
lane nets              9,254 um        15,689 um       6,003 um
bank read nets         232,715 um      260,948 um      227,994 um
=====================  ==============  ==============  ==============

The lane nets are the nets of the 512 lane register outputs, and the bank read nets those of the 1,728 memory read data pins, both in the final DEF of each release's release run (runs 12, 18 and 20); the figures of release 1.3 come from ``make net-lengths``.

Unit placement check
--------------------

``make check-floorplan`` holds the placed design to this plan. It finds every flip-flop of the placed DEF by its hierarchical name and gives each unit's register centroid and bounding box, both in full and over the 5th to 95th percentile on each axis (the 90% box), since a few registers by the pins widen the full box. The figures go to the log and to reports/units.tsv in the build folder. The clk_host domain is taken from the DEF's nets. It holds every flip-flop that the clk_host port clocks through buffers and clock gates.

===========  =======================================================================
unit         registers
===========  =======================================================================
ingress      u_ingress
buffer       u_buffer
crossbar     u_crossbar
scheduler    u_scheduler
engine[N]    g_engine[N]
writeback    u_writeback
egress_core  u_egress, outside u_egress.u_fifo and u_egress.u_host
egress_fifo  u_egress.u_fifo, outside the clk_host domain
clk_host     u_egress.u_host and every other flip-flop on the clk_host clock net
other        the port row registers of the top level and the core reset synchronizer
===========  =======================================================================

Lane g_phase[q].g_lane[v] reads the six banks 8 floor(k/2) + b + 4 (k mod 2), k = 0 to 5, where b is q for v = 0 and (q + 2) mod 4 for v = 1. They form three facing pairs in one half of one bank row, so each lane reads three pin channels. The check finds each channel between two banks whose pin edges face each other, from the memory's abstract and the banks' orientations. The mouth of a channel is the point on its centre line at the edge of the bank row that faces the middle band. For each lane bit the check gives the Manhattan distance to the nearest and to the farthest mouth of its lane's channels.

The bounds are settings of flow/settings.tcl. The figures in um are those of the floorplan of release 2.0's release run (run 24).

=============  ======  =====================================================  =============
setting        value   rule                                                   bound
=============  ======  =====================================================  =============
unit_west_end  0.25    the ingress register centroid lies west of this share  x < 74.82 um
                       of the core width
unit_east_end  0.85    every egress_core, egress_fifo and clk_host register   x > 249.19 um
                       lies east of this share of the core width
lane_reach     229 um  every lane bit lies within this Manhattan distance of
                       the farthest mouth of its lane's channels
=============  ======  =====================================================  =============

unit_west_end keeps the ingress in the west quarter of the core, next to its ports. Up to release 1.4 the check also asked that the engines' 90% boxes lie apart with every lane bit in the gap between them, and that the write-back's centroid lie within 0.22 of the core width around the centre. Those rules described where timing had put the units in release 1.3, and on release 2.0's netlist every plan that held the engines there lost 20 ps or more of setup slack (run 23), so they were dropped. A plan like release 1.2's, with the lanes at the bank mouths, is caught by the clock tree stage margin rule of ``make rc-correlation``, which it broke at 142 endpoints (run 18).

The egress has 1,903 registers (683 egress_core, 1,119 egress_fifo and 101 clk_host), with 694.8 um2 of cell area in run 12. Registers are 29% of the standard cell area of the block, but the egress is mostly FIFO storage, so its logic is taken as large as its registers. It then needs about 1,990 um2 at the placement density of 0.70. East of 0.85 of the core width the band is 43.56 by 96.4 um, which holds the egress with room to spare. The FIFO in that strip also keeps each entry's gated clock net short.

The lane reach comes from the bank read's timing. The bank read leaves 714 ps less 21.0 ps of clock uncertainty, 26.5 ps of setup and 239.8 ps of memory access, which is about 400 ps for the wire and the 6-way select at the slow corner (run 12, with the memory's derate). Both the memories and the lane registers are behind clock gates, so a lane path pays the full skew cap of 60 ps, and the placement estimate overstates its slack by up to the 55 ps placement margin. That leaves 285 ps at placement. On the placed layout of run 12 the worst path into each of the 512 lane bits is fitted by 146 ps plus 0.50 ps per um of Manhattan distance from the memory pin to the register, at placement estimates. The 146 ps are the three levels of the select, so timing allows 278 um from pin to register. The rd_out pins lie in the lowest 18.2 um of each bank, so a south bank's pins lie up to 42.0 um deep in its channel and 6.3 um from the channel's centre line. A bit 229 um from its farthest mouth is then at most 278 um from its farthest pin. Up to release 1.4 the placement margin was 50 ps and the lane reach 240 um.

The release layouts of releases 1.3 and 2.0 pass every rule. On the placed layout of release 2.0 the lane bits stand at most 227.86 um from the farthest mouth of their channels, 1.1 um inside the lane reach of 229 um, against 234.94 um in release 1.3 (then inside its reach of 240 um). On release 2.2's placed layout one bit of g_phase[2].g_lane[1] stands 229.48 um from its farthest mouth (run 27), because timing-driven placement of the gated netlist pulls the north-bank lanes toward the engines in the south half of the band. The bank reads meet timing at sign-off, and signoff/pending lists the miss in its lane_reach row.

The lane_reach row opens with the lanes that it waives, each with its figure (g_phase[2].g_lane[1] up to 229.48 um). The check reports such a lane without failing only while its farthest bit lies within that figure. It fails on any other lane beyond the reach, on a named lane beyond its figure, on a named lane that meets the reach, and on a row that opens with no lane.

========================================  =========================  =========================  ============
rule                                      run 20 (release 1.3)       run 24 (release 2.0)       bound
========================================  =========================  =========================  ============
ingress centroid                          x = 6.77 um                x = 7.07 um                x < 74.82 um
egress, FIFO and clk_host registers west  none                       none                       0
of the east end
lane bits beyond the reach                none, the worst 234.94 um  none, the worst 227.86 um  0
========================================  =========================  =========================  ============

``make check-selftest`` moves the first register of a north-bank lane to the southeast corner of the band, about 346 um from the farthest mouth of its channels, and expects the check to fail. It does so for g_phase[0].g_lane[0] with no pending list and with signoff/pending, and for g_phase[2].g_lane[1], which the lane_reach row names, with signoff/pending. It also runs the unchanged layout with a lane_reach row that names no lane, and with one that names g_phase[1].g_lane[0], which meets the reach, and expects both to fail.


Spare cells
===========

Groups of spare cells stand over the band between the bank rows for later changes in metal. flow/spares.tcl sizes and places them in the placement stage, right after global placement and before the scan stitch and legalization, from the registers and logic cells that global placement puts in each tile. The outline is derived from the synthesized cells alone, so the floorplan's utilization of 63% excludes the spares and they raise it. The spares are firm cells, so legalization moves the logic off their sites and never moves them. The combinational spares and the ties are also dont_touch, so no repair sizes or removes them, and the scan stitch keeps every dont_touch cell whose output is open. The spare flip-flops are left without dont_touch, because a dont_touch flip-flop stops the clock tree builder. Nothing times through a spare, so no repair reaches them either.

The spares are placed after global placement because the plan follows the registers, and their places are not known before it. Only the ingress and the egress are held in regions, and timing-driven placement arranges the crossbar, the engines, the scheduler and the write-back (see Unit placement). A plan made in the floorplan stage would have to guess the load of each tile from the unit plan, and a tile that the guess left light would lack merge cells where a unit actually lands. Global placement does not see the spares, which take about 0.4% of the core.

Tile size
---------

A late fix wires a spare into the logic that it mends, so the wire runs to the spare and back. A spare at a Manhattan distance d from that logic therefore adds about 2d of wire. This detour is allowed 5% of the clk_core period (36 ps) at the slow corner when an x2 spare drives it. NAND2x2 and BUFx2 in LVT take 2.6 and 2.4 ps per fF at that corner, and the fitted signal wire has 21.0 ohm/um and 0.174 fF/um (flow/layer_rc.tcl). The delay of 2d of wire is then 2.6 x 0.174 x 2d + 0.021 x 0.174 x (2d)^2 / 2 ps, which reaches 36 ps at 2d = 63 um, so a spare may stand up to 32 um from the logic it mends (flow(spare_reach) in flow/eco_settings.tcl). Tiles of at most 32 um on a side (flow(spare_tile)) cover the band, so every point of a tile lies within reach of its group. In trial S2 the band runs from y = 44.16 um to 141.60 um, so the 290.6 um of core width and 97.4 um of height take 10 columns and 4 rows of tiles of 29.06 x 24.36 um. The group of column C and row R is named spare_C_R, its cells spare_C_R_NN and its ties spare_C_R_tie_low and spare_C_R_tie_high.

Each group stands at the point nearest its tile's centre that has a free run of 4 um (flow(spare_span)) around it, clear of the memories' halo, the taps and the soft blockages of the pin channels. Its cells fill runs of at most 4 um on the rows nearest that spot, so that they stay together, and the farthest cell of a group stands 1.8 to 2.8 um from its spot. The flag banks cover the centres of tiles 4_1, 5_1, 4_2 and 5_2, whose groups stand just below the flag banks (y = 70.6 um) and just above them (y = 114.1 um).

Size of a group
---------------

A change of release 1.4's kind ORs a term into the next state of each changed register, so every register needs its own merge cell within reach of the register or of the driver of its old next state. The 24 registers of release 1.4 stand in one column at the east edge, and six of them reached only one group (see Use in release 1.4). The plan therefore asks that a change of 24 registers (flow(spare_change)) at the place of any register find a merge cell for each within reach, with a quarter more (30, flow(spare_merges)) because the packing also takes term gates, the select gate and the value drives from the same groups.

A register asks for merge cells when its 4 um bucket and the eight around it hold at least 24 registers (flow(spare_bucket)), since only such a place can hold a change of that width. Its demand of 30 merge cells is shared equally by the k groups whose spots lie within 28 um of it, the reach less the 4 um run of a group. Each group holds the largest share that any register asks of it, ceil(30 / k). The sum over the groups within reach of any asking register is then at least 30. Spots stand 29.06 um apart along a row of tiles and 24.36 um across, so a register beside a spot or near the band's edge often reaches that group alone, and most groups hold 30 merge cells. Trial S2 gives the shares below.

====================================  ======  ==============
fewest groups within reach            groups  merge cells
====================================  ======  ==============
1                                     22      30
2                                     16      15
3                                     1       10
no register asks                      1       0
====================================  ======  ==============

The merge cells are two thirds AO22x1 and one third XOR2x1, each XOR2 with a NOR2x1 for its term. AO22 takes the new value in its own polarity and XOR2 with its NOR2 term takes the complement, so a change finds merges whichever polarity its values hold. The AOI22 and NAND2 forms of the change stage also need the complement of the old next state, which the logic seldom holds as a net of its own (see Planning check), so they stay in the base mix only. The other cells follow the tile's logic and registers.

==========================  ==================================================  ======================
cell                        count in a group                                    use
==========================  ==================================================  ======================
AO22x1_ASAP7_75t_L          two thirds of the merge cells                       merge, MUX2 with an
                                                                                inverter
XOR2x1_ASAP7_75t_L          one third of the merge cells                        merge, parity
NOR2x1_ASAP7_75t_L          one for each XOR2                                   term of a merge
INVx2_ASAP7_75t_L           2, and one for each 1,000 logic cells of the tile   value drive, inversion
BUFx4_ASAP7_75t_L           1, and one for each 1,000 logic cells of the tile   value drive
INVx4_ASAP7_75t_L           1                                                   inversion, drive
BUFx2_ASAP7_75t_L           1                                                   select drive, delay
NAND2x1_ASAP7_75t_L         1                                                   logic
NAND2x2_ASAP7_75t_L         1                                                   logic
NOR2x2_ASAP7_75t_L          1                                                   select, logic
AOI22x1_ASAP7_75t_L         1                                                   logic
DFFASRHQNx1_ASAP7_75t_L     one for each 400 registers of the tile              register with reset
==========================  ==================================================  ======================

Release 1.4 took 24 value drives for its 24 registers from nine groups between x = 101 and 283 um, each beside a pin of a value net, so the drives follow the logic cells, which hold such pins. The kit has no MUX2, so AO22 stands in for it, with a spare inverter on the select. DFFASRHQNx1, with asynchronous set and reset and an inverted output, is the kit's only flip-flop with reset, and the flow's don't-use list allows it. A synchronous reset can be built from the spare gates in front of its D pin. Every input is tied to the group's TIELOx1, except SETN of the flip-flops, which goes to the TIEHIx1. A spare flip-flop thus has its clock and data held low and its reset asserted. The outputs are left open. flow/settings.tcl holds the tile size, the change width and margin, the run length, the base mix and the drive and flip-flop rates.

Groups
------

The table gives each group of trial S2 with the figures that set it: the fewest groups within reach of an asking register for its merge cells, the tile's logic cells for the drive pairs (BUFx4 and INVx2) beyond the base, and its registers for the flip-flops. Registers and logic cells are counted by their centres after global placement, those outside the band in the nearest tile. The base adds 9 cells to every group, and the ties are not counted.

=========  ============  =========  ===========  ===============  ===========  ============  ==========  =====
group      spot, um      registers  logic cells  fewest in reach  AO22 + XOR2  drives added  flip-flops  cells
=========  ============  =========  ===========  ===============  ===========  ============  ==========  =====
spare_0_0  16.7, 56.3    276        4,854        1                20 + 10      5             1           60
spare_1_0  45.8, 56.3    162        3,246        1                20 + 10      4             1           58
spare_2_0  74.8, 56.3    59         2,759        2                10 + 5       3             1           36
spare_3_0  103.9, 56.3   196        2,107        1                20 + 10      3             1           56
spare_4_0  132.9, 56.3   259        1,008        2                10 + 5       2             1           34
spare_5_0  162.0, 56.3   26         1,526        3                7 + 3        2             1           27
spare_6_0  191.1, 56.3   202        1,947        1                20 + 10      2             1           54
spare_7_0  220.1, 56.3   448        2,183        1                20 + 10      3             2           57
spare_8_0  249.2, 56.3   469        2,082        1                20 + 10      3             2           57
spare_9_0  278.3, 56.6   611        1,140        1                20 + 10      2             2           55
spare_0_1  16.7, 80.6    124        2,251        2                10 + 5       3             1           36
spare_1_1  45.8, 80.6    169        3,117        2                10 + 5       4             1           38
spare_2_1  74.8, 80.6    123        3,150        2                10 + 5       4             1           38
spare_3_1  103.9, 80.6   128        2,476        1                20 + 10      3             1           56
spare_4_1  130.8, 70.6   18         93           2                10 + 5       1             1           32
spare_5_1  162.0, 70.6   1          190          none             0 + 0        1             1           12
spare_6_1  191.1, 80.6   303        1,579        2                10 + 5       2             1           34
spare_7_1  220.1, 80.6   612        2,392        2                10 + 5       3             2           37
spare_8_1  249.2, 80.6   582        2,493        2                10 + 5       3             2           37
spare_9_1  278.3, 80.6   709        1,444        1                20 + 10      2             2           55
spare_0_2  16.7, 105.2   381        1,839        1                20 + 10      2             1           54
spare_1_2  45.8, 105.2   246        3,345        2                10 + 5       4             1           38
spare_2_2  74.8, 105.2   221        3,686        2                10 + 5       4             1           38
spare_3_2  103.9, 104.9  162        3,092        1                20 + 10      4             1           58
spare_4_2  130.8, 114.1  2          312          2                10 + 5       1             1           32
spare_5_2  162.0, 114.1  54         383          2                10 + 5       1             1           32
spare_6_2  191.1, 105.2  313        1,981        1                20 + 10      2             1           54
spare_7_2  220.1, 105.2  486        3,069        2                10 + 5       4             2           39
spare_8_2  249.2, 105.2  494        3,138        2                10 + 5       4             2           39
spare_9_2  278.3, 104.9  715        1,314        1                20 + 10      2             2           55
spare_0_3  16.7, 129.5   445        1,386        1                20 + 10      2             2           55
spare_1_3  45.8, 129.5   421        2,870        1                20 + 10      3             2           57
spare_2_3  74.8, 129.5   113        3,060        1                20 + 10      4             1           58
spare_3_3  103.9, 129.2  201        2,380        1                20 + 10      3             1           56
spare_4_3  132.9, 129.5  17         2,899        2                10 + 5       3             1           36
spare_5_3  162.0, 129.5  141        2,638        1                20 + 10      3             1           56
spare_6_3  191.1, 129.5  256        3,119        1                20 + 10      4             1           58
spare_7_3  220.1, 129.5  389        2,663        1                20 + 10      3             1           56
spare_8_3  249.2, 129.5  441        2,178        1                20 + 10      3             2           57
spare_9_3  278.3, 129.5  854        4,020        1                20 + 10      5             3           62
=========  ============  =========  ===========  ===============  ===========  ============  ==========  =====

reports/spares.txt lists each group with its spot, its tile's registers and logic cells, the fewest groups within reach of a register that set its share, its merge cells and the distance of its farthest cell, and then each group's mix. ``make layout-counts`` fails if a group of the final layout lacks a cell of its own mix or if a spare input is not on a net driven by its tie cell.

Planning check
--------------

``make spare-check`` judges a layout's spares by the change stage's own packing. It writes a netlist from the layout (SPARE_STAGE final or placed) with flow/eco_netlist.tcl, as the change stage does, and scripts/spare_check runs scripts/eco_map on that netlist and the layout's DEF for two kinds of change. It fails unless the spares carry all 24 registers of release 1.4 with no added cell, and it gives the same figure for a change of 24 registers at the densest place of each unit.

Release 1.4's function is already in the RTL, so the layout holds the merged logic and no net of the old next state. eco/status_word0.tsv, written by hand from rtl/fecd_egress.sv, names the 24 registers u_egress.u_fifo.staged_data[16] to [39] and the register whose value each one takes, u_ingress.status_interval[0] to [15] and u_ingress.window[0] to [7]. The script finds them in the layout's netlist by name and simulates the cones of their next states on 32,768 patterns, half random with a bias for each bus and half taken from the random patterns that set the select, with 4% of the leaves flipped. The select is where a register's next state follows its value, the difference of its next state with the value registers held at 1 and at 0, and the old next state is its next state with them held at 0, which is release 1.3's. As in the change stage, the select is taken as the AND of two nets of the layout, and the value nets are the nets that equal a value or its complement on every pattern. The registers stand at their places in the layout, and the driver of each register's D net stands for the driver of its old next state.

For each unit, as make check-floorplan defines the units, the densest place is the set of 24 of its registers whose farthest member lies nearest to one of them (Manhattan). The hypothetical change puts release 1.4's select and values onto those 24 registers, value k onto the k-th register, with each register's present next state as its old one, taken as 0 under the select.

The model has these limits.

* The signatures come from simulation, so a net taken as equal to a value or a select may differ in states that no pattern reached.
* No net of the layout holds an old next state or its complement, so only the AO22 form and the XOR2 form with its NOR2 term can merge. On release 1.3's layout the change stage could also use AOI22 and NAND2 pairs, so the check is the stricter.
* The value nets keep the pins that the change's own logic gives them in the layout, so the check finds more value pins within reach than a real change would and takes fewer value drives. A missing drive makes the change stage let the value net take the load itself, so it does not decide whether a register is carried.
* The packing is ranked without timing, by each merge's estimated cost alone, since every register is given the same slack.
* The hypothetical change of a unit keeps release 1.4's select and values, whose nets stand at the ingress and the egress, and it assumes the form old | (select & value) for registers whose logic may not allow it.

On the final layout of the old plan (600 spares, built from the same sources in build tA), the check fails. Some lines of its output:

.. code-block:: text

   release_1_4   12 of 24 carried, 12 added,  35 spares
   ingress        6 of 24 carried, 18 added,  14 spares   2.81 um at (7.5, 102.4)
   egress_core    5 of 24 carried, 19 added,  15 spares   2.48 um at (290.8, 132.1)
   egress_fifo    5 of 24 carried, 19 added,  34 spares   2.59 um at (281.9, 47.4)
   spare_check: FAIL: the spares carry 12 of the 24 registers of release 1.4

``make spare-check-selftest`` runs the check on a copy of the layout with every group cut to the merge cells of the old mix (two AO22, one AOI22, one XOR2 and two NAND2), and requires it to fail. On trial S2's final layout the copy carries 13 of release 1.4's 24 registers and 7 to 17 at the units' densest places.

Use in release 1.4
------------------

The change of release 1.4 (doc/flow.rst, Functional change on the spares) was made on release 1.3's final layout, whose 40 groups each held the same 15 cells, 600 in all (87.5 um2). Each of the 24 changed registers, the bits of the egress FIFO's input register that word 0 of a status packet now fills, needed its own merge cell within 32 um of the register or of its old next state's driver. They stood at the east edge (x = 278 to 281 um), within reach of spare_8_0 to spare_8_2 and spare_9_0 to spare_9_2 only, and six of them reached spare_9_0 alone. A group held six cells that can merge, so the spares carried 21 registers with 56 spare cells, and the other three each took an added AO21x1 on free sites (runs 21 and 22). The plan above sizes every group for such a change.

Scan and timing
---------------

The spare flip-flops stay out of the scan chains. Their clock is tied, so a chained spare would shift nothing until a change wires its clock, and it holds no state that a test must reach. The spares are created after the scan swap, and the stitch takes only the scan flip-flops (SDFH), so it does not pick up a DFFASRHQNx1.

No clock reaches a spare flip-flop, and the timer sees each as an unclocked register. In OpenSTA's check_setup neither the constant on the clock pin nor set_case_analysis or set_disable_timing on it changes that. The D pin is driven by a tie cell, which has no arrival, so it is not an unconstrained endpoint. The sign-off's timing checks record which register clock pins hold a logic constant before the constraints are read, and do not count those as unclocked. A clock pin held by a tie cell in the netlist is therefore accepted, while one held only by set_case_analysis in the SDC would still count. With the old plan's 80 spare flip-flops (build/spares, release 1.1's flow), the constrained check passed in both modes on the placed and on the final layout and listed their 80 clock pins as tied. The reset exceptions of the SDC take every asynchronous pin of the registers, so they also name the spare flip-flops' RESETN and SETN.

Results
-------

Trials S1 and S2 ran the flow on the sources of commit 80a2b1f, which hold release 1.4's function in the RTL, from one synthesis. Trial S1 (build/s1) had half of the merge cells as AO22x1, a quarter as AOI22x1 and the rest as XOR2x1, and trial S2 (build/s2) is the plan above. The old plan's figures come from a layout of the same sources and synthesis with 600 spares at the floorplan (build tA), and run 22's from release 1.3's layout, the base of release 1.4. Slack is the flow's own figure at each stage. The congestion is that of a fresh global route of the clock tree stage's database (flow/congestion.tcl), and the static drop is the sign-off's ir check.

========================================  ================  =================  ===============  =================
figure                                    trial S1          trial S2           old plan (tA)    run 22 (base)
========================================  ================  =================  ===============  =================
groups                                    40                40                 40               40
spare cells, ties excluded                1,720             1,859              600              600
spare area, ties excluded                 219.1 um2         234.4 um2          87.5 um2         87.5 um2
share of the core                         0.42%             0.44%              0.17%            0.17%
utilization at the floorplan              63.1%             63.1%              63.1%            63.0%
utilization of the final layout           not built         66.2%              66.0%            66.1%
setup slack after placement               +37.3 ps          +44.4 ps           +52.4 ps         not recorded
setup slack after the clock tree          +27.2 ps          +25.7 ps           not recorded     not recorded
setup slack after routing                 +11.6 ps          +14.6 ps           +25.1 ps         not recorded
setup, hold slack of the final layout     not built         +14.6, +10.1 ps    +24.0, +10.0 ps  +25.8, +9.6 ps
congestion median, 99th percentile, peak  not measured      19.7, 64.3, 87.8%  not measured     20.0, 60.7, 87.3%
static drop, VDD and VSS                  not measured      0.99%, 1.03%       not measured     0.91%, 1.00%
release 1.4 carried, no cell added        24 of 24, placed  24 of 24           12 of 24         21 of 24
units carrying 24 at the densest place    8 of 9, placed    9 of 9             0 of 9           not checked
========================================  ================  =================  ===============  =================

Run 22's slack is the sign-off's figure for release 1.3's layout (run 20, the same layout), and its 21 registers are those that the change stage carried on that layout with all four merge forms. The spare plan costs 147 um2 of cells over the old plan, 0.28% of the core, and the final utilization rises by 0.2 points. In trial S2 global placement sees no spare, and legalization moves the logic off the spares' sites. Its placement slack is 8.0 ps lower and its routed slack 10.5 ps lower than the old plan's. The worst path after routing runs from the scheduler into g_engine[1]'s syndrome registers and loses 62 ps to the capture clock arriving early, so the loss was not traced to the spares, and one trial of each plan does not separate the plan from the spread between layouts. The congestion peak lies at (145.6, 71.0) um, at the south edge of the flag banks between the groups spare_4_1 and spare_5_1, 0.5 points above run 22's. The static drop peaks at (83, 62 to 65) um on both rails, 14 to 17 um from the nearest group (spare_2_0), 0.08 points above run 22's on VDD and 0.03 on VSS, where the trial's synthesis of the changed RTL also differs from run 22's.

Trial S2 carries release 1.4's change on 47 spares with no added cell, and a change of 24 at every unit's densest place on 36 to 59 spares:

.. code-block:: text

   release_1_4   24 of 24 carried, 0 added,  47 spares
   ingress       24 of 24 carried, 0 added,  36 spares   2.92 um at (7.9, 107.3)
   buffer        24 of 24 carried, 0 added,  47 spares   2.65 um at (190.3, 137.5)
   crossbar      24 of 24 carried, 0 added,  59 spares   2.75 um at (130.3, 58.8)
   scheduler     24 of 24 carried, 0 added,  57 spares   2.70 um at (259.8, 55.9)
   engine[0]     24 of 24 carried, 0 added,  56 spares   2.81 um at (17.0, 76.8)
   engine[1]     24 of 24 carried, 0 added,  55 spares   3.13 um at (102.5, 120.6)
   writeback     24 of 24 carried, 0 added,  49 spares   2.86 um at (220.0, 103.1)
   egress_core   24 of 24 carried, 0 added,  42 spares   2.65 um at (290.0, 129.3)
   egress_fifo   24 of 24 carried, 0 added,  56 spares   2.54 um at (282.4, 65.0)

On trial S1's placed layout the ingress carried 22 of 24 at (7.5, 133.5) um, where only spare_0_3 lies within reach and 8 of its 30 merge cells were AOI22, which the check's model cannot use. Trial S2 takes those cells as XOR2 with a NOR2 term.

scripts/layout_counts passed on trial S2's final DEF, its GDS and the netlist that the sign-off's ir check wrote from it, with all 1,859 spares whole and tied, and it failed on a copy of that DEF without spare_9_0_03 (group spare_9_0 short by one AO22x1).

Trial S2's placed layout broke the two unit rules that make check-floorplan then had, with the engines' 90% boxes overlapping and the write-back in the east half, and so did a placed layout of the old plan from the same sources (build tA). Those rules were dropped for release 2.0 (see Unit placement check and run 23).

On the release layout of release 2.0 (run 24) the plan holds 1,867 spares in 40 groups (235.1 um2), and ``make spare-check`` carries release 1.4's change on 46 spares and a change of 24 registers at every unit's densest place on 35 to 57 spares, with no added cell. Against release 1.3's layout, the base of release 1.4 (run 22), the final utilization is 66.3% against 66.1%, the congestion of a fresh global route on the clock tree database has a median of 20.0%, a 99th percentile of 60.0% and a peak of 87.8% against 20.0, 60.7 and 87.3%, and the static drop is 1.05% on VDD and 1.21% on VSS against 0.91% and 1.00%, with its peak at the ingress end, at (2.4, 118.3) um on VSS. No change was made on the new spares by the change stage itself. 380 of the 11,829 registers stand beyond the reach of every group at global placement, mostly in the pin channels, and a change among them would find no spare.

Scan
====

After the floorplan every flip-flop becomes its scan twin under the same name, except the four flip-flops of the two reset synchronizers. After global placement the flip-flops of each clock domain are ordered along a Hilbert curve over the die and cut into chains of nearly equal length. The first stage of a synchronizer stays next to its second, so no chain ends on a first stage. Each scan_in port drives its chain through a buffer of its own, and each scan_out port is the chain's end gated by test_mode, so it reads 0 in functional operation.

Once the clock tree is built, flow/cts.tcl stitches the chains again. In each clock domain the flip-flops are grouped by the net at their clock pins, the last net of the tree. The groups follow one another along the same Hilbert curve by their centres, and the flip-flops of a group follow one another in place order. The chains keep their ports, port cells, domains and lengths. A link within one clock net sees almost no skew, while a link between two nets sees the skew between them and needs hold buffers in shift mode at the fast corner. On the layout of run 11, which was stitched by place alone, 5,141 of the 9,701 links between clk_core flip-flops joined two clock nets, and 2,800 of them took 3,245 hold buffers, against 30 on the 4,560 links within one net. Stitched again, the chains of run 12 have 662 links between clock nets, and the layout has 1,178 hold buffers in all instead of 4,144. ``make check-floorplan`` holds the placed design to the chain list of placement (reports/scan_chains.tsv), and ``make scan-check`` traces and shifts the chains of the final layout against the list of the clock tree stage (reports/scan_chains_tree.tsv).

The figures below come from run 12.

=======  ========  ==========  ==========
chains   clock     flip-flops  per chain
=======  ========  ==========  ==========
0 to 30  clk_core  11,726      378 or 379
31       clk_host  99          99
=======  ========  ==========  ==========

Clock tree
==========

clk_core enters at the southwest corner and clk_host on the east edge. Each clock gets one tree over all its flip-flops and clock gates, built from a BUFx16f root at the pin. The SRAM clock pins hang behind their clock gates on the same tree, so they are balanced with the registers and no separate memory tree leads them.

The registers lie far from the corner entry. In release 1.3 the engines stand at the two ends of the middle band, the lane registers between them near the south bank row, the write-back slots over the middle beside the flag banks, the scheduler by the egress at the east end, and the bank queues along the bank rows (see Unit placement). clk_core drives 4,679 sinks directly: ungated flip-flops and 123 clock gates (ICGx2). The gates clock the other 7,172 flip-flops and all 27 memories, so the deepest branches of the tree lie behind them.

Structure
---------

flow/clock_structure.tcl finds the clock gates on clk_core by master, and places each memory's gate at the memory's clock pin before the tree is built. The clock pin lies at the top of the memory's pin edge, so the gate stands in the pin channel, 0.54 um from the memory, and the gated net is a few um long. The 96 register gates (engine stages, bank inputs, read lanes, write-back slots and egress entries) stay where placement put them. flow/cts.tcl then builds the tree from the pin.

=============================  ==============================================
item                           value
=============================  ==============================================
clock buffers                  BUFx4, BUFx8, BUFx12f and BUFx16f in LVT
root buffer                    BUFx16f
routing layers                 M4 to M7
trunk rule                     none, as for every clock net
wire estimate                  the fitted values of the layers
skew bound                     30 ps
cap on skew                    60 ps
cap on insertion delay         380 ps
=============================  ==============================================

The plan gives the trunk a rule of twice the width and twice the spacing. The flow gave it that rule until run 11, but the router keeps the least width and spacing for wider rules on every signal layer of this kit, while the estimates price a clock net at its rule's width. Routed trunk nets then came out up to three times slower than the tree was balanced for (run 11), so no clock net gets a rule. The estimates price each clock net by the fitted values of the layers that it will take. The skew bound sits below the cap because paths into gated branches pay the full skew. The caps are the limits of ``make clock-report``, which measures each corner on the extracted wires without on-chip derates.

Budget by level
---------------

The tree has three levels of trunk, a distribution down to the clock gates and the last buffers, and the leaves behind them. The figures below are late arrivals at the slow corner without on-chip derates, read pin by pin on the clock tree database of run 12 at placement estimates.

============  ====================================================  ==================  ==========
level         cells                                                 arrival at output   budget
============  ====================================================  ==================  ==========
trunk         the BUFx16f root at the pin and two buffers in a      58.0, 104.5 and     155 ps
              chain, then three branches                            141.9 to 150.7 ps
distribution  levels 4 to 6, down to the clock gates                gates reached at    140 ps
                                                                    177.7 to 283.5 ps
leaf          levels 7 to 9 and the gated branches                  registers at        40 ps
                                                                    304.3 to 322.7 ps
routing       the extracted wires against the estimates             +14.5 ps at the     45 ps
                                                                    latest register
============  ====================================================  ==================  ==========

The budgets add up to the 380 ps cap, and the trunk takes over a third of it. The skew cap of 60 ps is shared between the tree builder's bound of 30 ps and what routing adds. In run 12 routing took the latest register from 322.7 to 337.2 ps and the earliest from 304.3 to 283.0 ps, so the skew grew from 18.4 to 54.2 ps and leaves 5.8 ps below the cap. The registers nearest the entry arrive about 2 ps earlier than estimated at each of the nine cells before them, because the extracted loads of those cells are smaller than the estimated ones. The latest registers sit behind the gated trunk of egress FIFO entry 0, whose leaf buffers placement leaves at x = 47, 215 and 252 um. Its wire to the far leaf buffer was extracted at 24.0 ps in run 11 and at 32.7 ps in run 12, on the same tree and estimate, as the router took another way. The flow corrects neither part.

Structures that were tried
--------------------------

Three structures with cells of their own were built up to the tree on the placement of 20:02 in run 07 (build/clock), before the flow took the fitted wire values. They are judged by the tree builder's own figures on placement estimates at the slow corner. In each, a BUFx16f root at the corner, a repeater half way and a hub at the middle of the registers were marked dont_touch, which the builder keeps. The builder then balances the gated branches only below the hub, so these levels stand in front of every clock gate. The taps were one BUFx16f at the middle of each cluster of the floorplan: the north and the south row, each in a west and an east half, and the middle band in the ingress column, the centre with the flag banks, write-back and scheduler, and the engines to the east.

============================================================  ==================  ==========  =====
structure                                                     latency             skew        depth
============================================================  ==================  ==========  =====
builder from the pin, gates where placement left them         327.5 to 350.1 ps   22.7 ps     7-9
builder from the pin, every gate at its registers             301.0 to 329.4 ps   28.4 ps     7-9
root, repeater and hub, builder below the hub                 326.4 to 351.0 ps   24.6 ps     9-11
root, repeater, hub and seven cluster taps                    367.0 to 384.3 ps   17.3 ps     10-12
============================================================  ==================  ==========  =====

Four structures were then routed in run 07 with the fitted wire values, and measured by the scripts of ``make clock-report`` on their final layouts. The last row is the adopted one.

=============================================================  =========  ============  ========  ============  ============
structure                                                      layout     slow corner             fast corner
-------------------------------------------------------------  ---------  ----------------------  --------------------------
                                                                          insertion     skew      insertion     skew
=============================================================  =========  ============  ========  ============  ============
every gate at its registers, trunk held to M6 and M7           20:30      335.9 ps      53.1 ps   126.7 ps      40.7 ps
as above, and the builder told M6 and M7 before the tree       20:51      341.3 ps      67.4 ps   112.1 ps      26.6 ps
every gate at its registers, trunk on M4 to M7                 20:58      345.3 ps      57.1 ps   120.5 ps      37.8 ps
memory gates at their memories, trunk on M4 to M7              21:08      340.7 ps      54.5 ps   122.5 ps      29.3 ps
=============================================================  =========  ============  ========  ============  ============

On the tree builder's estimates the third and fourth trees had 26.5 and 18.3 ps of skew. Routing added 31 and 36 ps, where the stock tree of run 05 (build/pdnfix) gained 5 ps. The latest registers of the slow corner are gated ones (write-back slots and egress entries), and the earliest are free registers near the middle and the ingress registers. Run 11 found one cause in the trunk rule, which the router did not build. On the placement of run 09, routing without the rule added 26 ps.

Results
-------

The adopted tree is that of the final layout of 21:08 in run 07, and runs 09, 11 and 12 built the same tree. The fast-corner figures of run 07 were measured with both corners loaded in one session, which makes them too early. Measured one corner to a session (run 10), the layout of run 09 gives 217.3 ps of insertion and 38.7 ps of skew at the fast corner, and the same slow figures. Runs 11 and 12 were measured one corner to a session. For comparison, the stock tree (no gate placed, the same flow and placement) was built in build/clock/stock, and build/pdnfix (run 05) holds the stock tree with clk_core on the west edge at y = 45.18 um and the platform's wire values. Insertion and skew come from the scripts of ``make clock-report`` on each layout, on build/pdnfix on its routed layout, since it has no ECO stage. The slew is the tree builder's largest slew at a register at the slow corner, on placement estimates. Hold buffers are those that the clock tree, routing and ECO stages inserted.

=========================================  ==========  ==========  ==========  ==========  ========  ============
layout                                     slow        slow skew   fast        fast skew   slew      hold buffers
                                           insertion               insertion
=========================================  ==========  ==========  ==========  ==========  ========  ============
build/pdnfix, stock tree, west pin         299.9 ps    35.0 ps     108.5 ps    23.7 ps     33.4 ps   2,395
build/clock/stock, stock tree, corner      350.9 ps    53.7 ps     120.5 ps    30.2 ps     45.3 ps   5,156
build/clock, memory gates at memories      340.7 ps    54.5 ps     122.5 ps    29.3 ps     36.9 ps   4,197
run 11, no trunk rule                      327.9 ps    44.9 ps     203.8 ps    29.9 ps     36.9 ps   4,144
run 12, chains again by clock net          337.2 ps    54.2 ps     214.7 ps    39.8 ps     36.9 ps   1,178
run 15, unit regions and skew repair       368.0 ps    32.2 ps     237.8 ps    30.6 ps     not read  1,067
run 18, late leaves advanced               362.8 ps    31.9 ps     235.3 ps    30.1 ps     not read  1,061
run 20, units placed by timing             317.0 ps    30.3 ps     196.3 ps    22.0 ps     not read  1,088
=========================================  ==========  ==========  ==========  ==========  ========  ============

Against the stock tree at the same entry and flow, placing the memory gates takes 10 ps off the insertion delay at the slow corner, 19% of the hold buffers and 8 ps off the leaf slew, with the same skew. Against build/pdnfix the tree is 41 ps later and has 20 ps more skew at the slow corner, and the hold buffers nearly double. Most of those hold buffers stood on scan links between two clock nets, and the chains stitched again by clock net in run 12 leave 1,178 (see Scan). Both corner-entry layouts lose most of the skew in routing, which adds 31 to 36 ps where build/pdnfix gained 11 ps. At the tree stage the stock tree reads 310.9 to 333.8 ps at the corner against 283.1 to 307.0 ps in build/pdnfix, but the two also differ in their wire values and setup margins, so the share of the corner entry is not known.

The final layout of run 12 ends the ECO stage with +17.1 ps of setup and +10.0 ps of hold in the flow's own timing. The sign-off command gives SIGNOFF PASS on it, with these figures:

=====================================================  ==============  ==========
figure                                                 value           limit
=====================================================  ==============  ==========
setup slack                                            +23.7 ps
hold slack                                             +9.8 ps
clock slew at registers, typical corner                34.3 ps         60 ps
clk_core port registers from the mean arrival, slow    18.3 ps         35.7 ps
clk_core port registers from the mean arrival, fast    9.2 ps          35.7 ps
=====================================================  ==============  ==========

The ingress registers thus stay within the window that the port budgets need. The earliest port register is u_buffer.accepted_delay[0], 18.3 ps before the mean of 300 ps at the slow corner.

The release layout of run 15 builds the same tree from the unit placement, and the ECO stage evens out its leaves. It ends the ECO stage with +3.7 ps of setup and +10.0 ps of hold in the flow's own timing, and its sign-off gives +9.5 ps of setup and +9.4 ps of hold, a clock slew of 37.7 ps at the typical corner and clk_core port registers within 8.8 ps of the mean arrival at the slow corner. Its insertion delay keeps 12.0 ps below the cap, and its latest registers are the write-back slot words u_writeback.g_unit[0].g_slot[7].word[*] over the flag banks. The release run of commit 4800aaa (run 18) advances those leaves in the ECO stage and gives +11.0 ps of setup and +9.8 ps of hold at sign-off, a clock slew of 37.1 ps and port registers within 8.2 ps of the mean arrival, with the insertion 17.2 ps below the cap.

Release 1.3 (run 20) builds the same tree on the placement of the new unit plan, where the engines stand at the two ends of the band and the write-back slots over the middle. The tree stage is unchanged. The latest register arrives at 316.8 ps at the slow corner on the routed layout before the ECO stage and at 317.0 ps after it, 63.0 ps below the cap, so no leaf reaches the 355 ps aim of the late rounds and the ECO stage only delays the earliest leaves, which took the skew from 42.0 to 30.3 ps. The latest registers are now lane registers of phase 1 (u_crossbar.g_phase[1].g_lane[0].lane_word[*]) behind their lane clock gate. The sign-off gives +25.8 ps of setup and +9.6 ps of hold, a clock slew of 33.7 ps at the typical corner and clk_core port registers within 4.9 ps of the mean arrival at the slow corner.

Skew repair
-----------

Routing leaves clk_core with more skew than the tree was built for, because the registers nearest the entry arrive earlier and those behind the gated trunk of egress FIFO entry 0 later than estimated (see Budget by level). The ECO stage evens out the leaves on the extracted wires before it repairs setup and hold (flow/clock_repair.tcl). It reads the late arrival of every flip-flop and memory clock pin at both corners without on-chip derates, as ``make clock-report`` does, and groups the pins by the last buffer or clock gate that drives them. A net is delayed when its earliest pin arrives more than ``flow(clock_repair_skew)`` (30 ps, the tree stage's bound) before the latest pin of the tree at the slow corner. The clock buffers and their variants in the other threshold voltages are tried in turn on the net's driver. Of those that lift the earliest pin past that mark, the one that lifts it least is kept. A choice must leave every pin of the net no later than the tree's latest pin at either corner, and the slew at the pins within ``flow(clock_repair_slew)`` (45 ps) at the slow corner. A clock buffer is inserted ahead of the driver only where no size is enough. The changed cells are legalized, their nets are routed again and the layout is extracted, and a second round follows while the skew is above the aim.

Before the early leaves are delayed, the late ones are advanced. A leaf net whose latest sink arrives after ``flow(clock_repair_latest)`` (355 ps at the slow corner) tries the threshold voltage twins of its driver, and for a buffer the other clock buffers. Of those that leave no sink before the tree's earliest at either corner and the slew within 45 ps, it takes the slowest that brings the net within the aim, or else the fastest that gains. Two such rounds run, each followed by legalization, routing and extraction, and the earliest leaves are then delayed to 30 ps below the new latest. The aim lies 25 ps below the cap, since the leaves came out about 6 ps later once the larger drivers were placed and routed, and a lower aim resized more drivers and ended later, because their load slows the clock gates above them (run 17).

ASAP7 has no delay cell, and the steps of the clock buffers are coarse. The figures below were read on the extracted routed layout of run 12 (build/skew) at the driver of clkbuf_leaf_73_clk_core, a BUFx12f in LVT that clocks 25 registers, in a session that is not kept.

===========================================  ============  ============  ==============
change of the driver                         slow corner   fast corner   slew, slow
===========================================  ============  ============  ==============
none (BUFx12f, LVT)                          285.7 ps      175.5 ps      22.8 ps
BUFx12f in RVT                               +8.3 ps       +3.2 ps       26.7 ps
BUFx8 in LVT                                 +10.6 ps      +5.8 ps       32.0 ps
BUFx4 in LVT                                 +21.7 ps      +11.2 ps      53.0 ps
BUFx8 in LVT inserted ahead                  +24.5 ps      +11.6 ps      22.1 ps
===========================================  ============  ============  ==============

The repair was first run with a mark of 45 ps on a copy of run 12's routed layout (build/skew), and ``make clock-report`` measured its final layout. In the first round 165 leaf nets started before 292.2 ps, and every one of them took a slower driver. Routing them again moved the earliest register to 288.4 ps, so a second round resized 26 more drivers and found none for 3. No buffer was inserted. The two rounds took the worst hold slack of the flow's own timing from +8.0 to +7.4 ps, and the ECO stage's hold repair then inserted 8 hold buffers and resized one cell.

=========================================  ==========  ==========
figure                                     run 12      build/skew
=========================================  ==========  ==========
clk_core insertion, slow                   337.2 ps    337.2 ps
clk_core skew, slow                        54.2 ps     47.7 ps
clk_core insertion, fast                   214.7 ps    214.7 ps
clk_core skew, fast                        39.8 ps     37.4 ps
setup slack after the ECO stage            +17.1 ps    +17.6 ps
hold slack after the ECO stage             +10.0 ps    +10.0 ps
=========================================  ==========  ==========

The skew at the slow corner leaves 12.3 ps below its cap and the insertion 42.8 ps. The slacks are the flow's own timing at the end of the ECO stage. The latest registers, and hence the insertion delay, are unchanged, since the repair only delays early leaves.

The ECO stage writes the launch and capture clock arrivals of the ten worst setup paths at the slow corner, with derates, before and after the repair to reports/eco_paths.txt, and ``make clock-report`` gives the same table for the final layout. In run 12 the worst path runs from the write-back slot register u_writeback.g_unit[1].g_slot[12].word_bank[2] to u_writeback.write_port[0], and nine of the ten worst paths start at that register. Their capture registers were among the early ones, so the repair relieves them:

======================================================  ========  ========  ========
path, at the slow corner                                slack     launch    capture
======================================================  ========  ========  ========
word_bank[2] to write_port[0], run 12                   +17.1 ps  336.0 ps  265.0 ps
word_bank[2] to write_port[0], build/skew               +20.5 ps  336.0 ps  267.2 ps
column_class[1] to chosen_bank[5], build/skew (worst)   +17.6 ps  310.8 ps  274.0 ps
======================================================  ========  ========  ========

After the repair the ten worst paths are mostly those of the bank sequencers in u_buffer, with 36 to 38 ps between launch and capture, and the write-back path is the ninth.

A last round gives the worst setup paths useful skew. After the skew rounds, every clk_core path below ``flow(clock_repair_setup)`` (30 ps of slack at the slow corner) has its capture leaf delayed, the worst first, and the paths still below that mark then have their launch leaf advanced. The drivers are tried as in the skew rounds, and each leaf takes the least change that brings its worst path to the mark, or else the most that stays within its room. A later capture leaf must leave the hold slack at its registers' data inputs above the 10 ps hold margin and the setup slack of the paths that they launch above the mark. An earlier launch leaf must leave the setup slack at its registers' inputs above the mark and the hold slack of the paths that they launch above the margin. Each corner is judged on its own, with the 5% derates counted against the room. Hold into scan inputs is left out of the room, because the scan links bind hold at almost every leaf, and the hold repair of the ECO rounds pads them at no cost to the shift paths, which have hundreds of ps of setup. The tree's latest and earliest pins stay the bounds, so insertion and skew keep their figures.

Before this form the round only delayed the capture leaves of failing paths, up to 3 ps of slack. On the region layouts of run 13 the skew rounds with a mark of 30 ps took the ECO stage from -1.7 to +0.4 ps, and that round to +0.9 ps. Its room check read pin slacks that the timer gives in ps and converted them once more, so the room was about 10^13 ps and never bound. On the routed layout of commit 80a2b1f the useful skew round delayed 13 capture leaves and advanced 3 launch leaves by resizing their drivers, and the ECO stage then inserted 9 hold buffers against 8 without the round. The ECO stage ended at +30.5 ps of setup slack against +24.0 ps, and the slack group of the sign-off gave +33.5 ps of setup against +25.2 ps, with the hold slack of +9.8 ps unchanged. Insertion and skew moved by less than 0.5 ps at either corner.

``make check-eco`` passes on the final layout of build/skew, with 110,075 nets routed and no router violation, and ``make equiv`` proves it equal to the RTL. The slack and clocks groups of the sign-off, run alone on that layout (build/skew/signoff-slack), pass with +23.3 ps of setup and +9.7 ps of hold slack, where run 12 had +23.7 and +9.8 ps. The sign-off's clock skew figure falls from 55.1 to 49.0 ps and the clock slew stays at 34.3 ps. The clk_core port registers lie up to 26.5 ps from the mean arrival, against 18.3 ps in run 12 and a limit of 35.7 ps, and which registers set that figure was not looked into. No whole sign-off was run on build/skew. On the release layout of run 15 the repair took the slow-corner skew from 42.9 ps (325.3 to 368.1 ps) to 32.2 ps in two rounds and a setup round, with 189 drivers resized and 10 buffers inserted, and the fast-corner skew from 35.4 to 30.6 ps. The latest register, and so the insertion of 368.0 ps, stayed where routing left it. The three leaf nets left in the second round had no size that met the limits. The late rounds that followed in run 18 took the insertion to 362.8 ps (run 17). The layout tool's own repair of the tree was not tried again.

Clock wire values
-----------------

The clock tree stage builds and times the tree with values fitted to this block's extracted clock nets (flow/clock_layer_rc.tcl). ``make clock-rc`` runs scripts/fit_layer_rc with TIMING_FIT=clock on a routed layout, and the file's first line names that layout. The current file was fitted on run 12's routed layout. The signal values of flow/layer_rc.tcl come back before the stage repairs the data paths, because the layout tool prices clock and data wires with the same values.

The layout tool's placement estimate prices a clock net neither by the clock wire value nor by the layers that the router gives it. Each value was raised on its own on run 12's clock tree database, and the clock arrivals were read at the slow corner without derates. Half as much capacitance on M4 to M7 moved every register by 47.5 ps at the median, a tenfold signal wire value moved 11,556 of the 11,755 registers, and the clock wire value and the values of M2 and M3 moved none. On run 12's routed layout the placement estimate prices 23,430 um of clock wire (78%) at the signal wire value and 6,472 um at the values of M4 to M7. The leaf nets are routed mostly on M2 and M3, since the clock layers bind only nets that reach no register clock pin. The estimate places no via capacitance.

Against the extraction of run 12's routed layout, the placement estimate with the flow's values gives these errors of clock wire capacitance:

==================================  =====  ===========  ======
clock nets                          count  within 8%    median
==================================  =====  ===========  ======
all                                 1,048  40.7%        -2.6%
longer than 50 um                   282    29.8%        -11.9%
100 to 200 um long                  55     12.7%        -24.6%
longer than 200 um                  22     0.0%         -27.8%
routed mainly on M4                 181    39.2%        +6.2%
routed mainly on M6                 256    26.6%        -13.9%
fanout 2 to 4                       135    31.9%        -10.2%
fanout 16 or more                   400    51.8%        -0.9%
driver within 100 um of the pin     118    46.6%        +5.3%
behind clock gates                  123    32.5%        -11.4%
==================================  =====  ===========  ======

The errors add up along the paths. The registers nearest the pin arrive 21.0 ps earlier after extraction at the median. Half of it lies in front of the root: the 72.9 um of wire from the clk_core pin to the root buffer is estimated at 10.8 fF against 7.2 fF extracted, so the driving cell that the constraints give the port has a slew of 49.1 ps there against 38.9 ps. That part is common to every register and costs insertion, not skew. The rest lies in the trunk near the entry, on short M4 and M5 nets whose capacitance is overestimated. The latest registers sit behind the gated trunks of the egress FIFO entries, about 200 um of M6 each, estimated at 29 to 32 fF against 45 to 48 fF extracted. Behind entry 0 that wire takes 31.7 ps after extraction against 18.6 ps estimated.

The fit takes the clock nets' estimate lengths from the change of the estimate when one value alone is raised, and fits capacitance on every clock net and resistance on the 282 longer than 50 um, in the way of the signal fit. Values that fit below zero keep the flow's (M7, the capacitance of M4 and the resistance of M6). On run 12's routed layout:

=======  ======================  ======================
value    flow, ohm/um and fF/um  fitted, ohm/um and fF/um
=======  ======================  ======================
M4       20.4, 0.182             17.0, 0.182
M5       18.5, 0.174             12.1, 0.151
M6       12.0, 0.163             12.0, 0.269
signal   21.0, 0.174             28.2, 0.172
=======  ======================  ======================

With the fitted values, 40.1% of the clock nets longer than 50 um lie within 8% of the extraction, against 29.8%, and the gated branches come to -1.5% at the median. Run 12's tree then reads 318.6 to 352.2 ps, 33.5 ps of skew, against 283.0 to 337.2 ps extracted. The skew error falls from 35.8 to 20.6 ps, but the registers nearest the pin now read 35.8 ps late at the median, because M6 prices the pin wire as well. Neither the via stacks nor the port's slew can be given to the layout tool apart from these values.

The router's detailed routing routes the clock nets first. A net with a length bound goes first and gives way last, so the hook clock_routes (tools/hooks.tcl) bounds each clock net to twice the spread of its pins plus 20 um, which leaves room for any tree shape and rules out long detours. An earlier form of the hook named the clock nets as the router's first nets, and the routed DEF came out byte for byte the same as without it (run 13). Global routing has no such order, and the clock nets take their layers from set_routing_layers as before. On the region placement of run 13 the bound took the routed setup slack from -94.1 to -4.3 ps. Without the bound the bank reads into the egress and write-back selects failed by up to 94.1 ps, and with it they met; the cause was not traced further. The slow-corner skew after routing went from 36.3 to 39.3 ps.

The flow was run from run 12's placement in the layout build/clockrc, which made every figure of the last column. Arrivals and skew are those of ``make clock-report`` on the final layout. The tree-stage estimate reads the new tree at the slow corner without derates, and the correlation figures come from ``make rc-correlation`` at the flow's values.

==================================================  ==============  ==============
figure                                              run 12          build/clockrc
==================================================  ==============  ==============
tree-stage estimate, flow's values                  304.3 to 322.7  328.9 to 354.0
                                                    ps, 18.4 ps     ps, 25.1 ps
tree-stage estimate, fitted clock values            318.6 to 352.2  350.9 to 364.9
                                                    ps, 33.5 ps     ps, 14.0 ps
routed and extracted, slow corner                   283.0 to 337.2  322.8 to 361.1
                                                    ps, 54.2 ps     ps, 38.2 ps
clk_core skew, slow and fast corner                 54.2, 39.8 ps   38.2, 23.2 ps
clk_core insertion, slow and fast corner            337.2, 214.7    361.1, 229.0
                                                    ps              ps
clock nets within 8%, placement estimate            29.8%           33.4%
clock nets within 8%, global-route estimate         20.2%           26.9%
setup slack after the ECO stage                     +17.1 ps        +9.7 ps
hold slack after the ECO stage                      +10.0 ps        +10.1 ps
==================================================  ==============  ==============

The skew falls by 16.0 ps at the slow corner and 16.6 ps at the fast corner, and the routed tree comes within 4 ps of its estimate at the latest register. The insertion delay grows by 23.9 ps and leaves 18.9 ps below the cap, and the setup slack after the ECO stage falls by 7.4 ps. The extraction still puts the earliest registers 28.1 ps before the estimate, so most of the remaining skew comes from the trunk near the entry. The fitted values do not read the new tree better than the flow's values. On the routed layout of build/clockrc, the placement estimate puts the skew 24.2 ps below the extracted with the fitted values and 13.1 ps with the flow's, and a fit repeated on that layout (``make clock-rc``) fails its skew check. The new tree also stands its root at the pin, with 2.3 um of wire in front of it. The shares of the routing order, the values and the root's place in the gain were not separated, and no sign-off ran on build/clockrc.

Threshold voltages
==================

Synthesis maps to LVT and SLVT, and the layout keeps SLVT to at most 35% of the standard cells. ``make check-vt`` checks the share on the final layout. In run 12, 21.5% of the standard cells are SLVT.

Setup margins
=============

Each stage repairs setup against a margin that covers the slack its timing model overstates. ``make rc-correlation`` times every endpoint under each stage's model and on the extraction of the routed layout before the ECO stage, and takes the difference as the slack lost. A stage's repair stops at its margin, so the endpoints that it leaves lowest (within 20 ps of the stage's worst slack) are those that a loss can make fail. Each margin is the worst loss among them, rounded up to 5 ps. At the clock tree a further rule holds: no endpoint that meets the clock tree margin after the tree may fail after routing and extraction, and ``make rc-correlation`` fails when one does.

flow/settings.tcl holds 55, 25 and 5 ps for placement, the clock tree and routing, the margins that release 1.3's layout derived. The table gives them as the release layout of release 2.0 (run 24) derives them, over the 518 endpoints within 50 ps of failing after extraction, in ps. A negative figure is a gain.

==========  =========================================  ======  ===============  ===============  =====  ===============  =======  ======
stage       timing model                               median  90th percentile  99th percentile  worst  worst of lowest  derived  margin
==========  =========================================  ======  ===============  ===============  =====  ===============  =======  ======
placement   ideal clocks, placement estimates          34.0    49.4             120.9            140.5  41.4             45 ps    55 ps
clock tree  propagated clocks, placement estimates     4.4     13.6             83.4             104.5  8.6              10 ps    25 ps
routing     propagated clocks, global-route estimates  -7.0    0.0              69.8             87.8   2.5              5 ps     5 ps
==========  =========================================  ======  ===============  ===============  =====  ===============  =======  ======

No endpoint that meets the 25 ps clock tree margin after the tree fails after routing and extraction, measured before the ECO stage, and the least extracted slack among them is +17.0 ps. The clock tree stage of release 2.0 ended at +16.7 ps, short of its margin, so the endpoints that it left lowest are few and lost little, and the derived clock tree margin falls to 10 ps.

The margins move from one layout to the next, because each stage repairs to its margin and so sets the endpoints that the next derivation sees. Run 06 derived 45, 30 and 10 ps on the layout build/rc, which had been built with 35, 20 and 5 ps, and those stayed in the flow up to release 1.2: the layouts built with them derived 50, 25 and 5 ps (build/rc2, run 06), 50, 15 and 10 ps (run 09) and 50, 15 and 5 ps (release 1.1, run 12), and run 08, with the margins one step further, lost slack and broke the rule at ing_ready. Release 1.2's unit regions broke the rule at 142 endpoints and derived 60, 65 and 15 ps, and a layout built with those moved the clock tree past its insertion cap (run 17). The unit plan of release 1.3, built with 45, 30 and 10 ps, derived 50, 30 and 5 ps, and the layout built with those (run 20) derived 55, 25 and 5 ps. Release 2.0 is built with those and derives 45, 10 and 5 ps, so the layout does not derive the margins that it was built with. The trial layouts of run 23 with the same margins derived 20, 20 and 5 ps (C3) and 45, 10 and 5 ps (C4), so the derivation follows the layout more than the margins. The margins are not stepped again, since the rule holds with them on both layouts of run 23 where it was measured (C3 and C4). The hold margin is 10 ps at every stage.

Part of the clock tree stage's loss comes from the routing stage's own changes rather than from the wires. Timed at placement estimates on both databases, these changes took 0.0 ps at the median and 24.6 ps at worst on run 20. Before detailed routing, the routing stage's setup repair would size all cells together for slack and area and slow cells on paths that met, which run 06 traced on the layout of 17:25. The routing stage's setup repair is therefore limited to cells of failing paths, through an option of the layout tool that the hooks add.

Wire resistance and capacitance
===============================

flow/layer_rc.tcl holds resistance and capacitance per routing layer, fitted to this block's extraction. ``make layer-rc`` runs scripts/fit_layer_rc on a routed layout, and the script names that layout in the file's first line. Every stage estimates with these values: set_parasitics in flow/common.tcl reads the platform's values, which give the vias, and then flow/layer_rc.tcl. M8 and M9 take the extraction rules' resistance. set_parasitics gives clock wires the fitted M5 values, for estimators that price every clock net by one value. The layout tool's estimates price each clock net by the fitted values of the layers that it will take, and the value for clock wires changes none of them: in run 12 the fitted M5 values and the fitted clock wire value (63.8 ohm/um, which lumps the via stacks at the sinks into the wire) give the 282 clock nets longer than 50 um the same placement estimate, 29.8% of them within 8% of the extraction.

The values below were fitted by ``make layer-rc`` in the second of three rounds on the trial layouts of release 2.0 (run 23), on the 6,654 signal nets longer than 50 um of trial C1 against their global-route lengths. Release 2.0 is built with them. Run 06's values, fitted on build/rc, served up to release 1.4.

=====  ==================  ========  =============  =================  ========  =============
layer  platform R, ohm/um  run 06 R  release 2.0 R  platform C, fF/um  run 06 C  release 2.0 C
=====  ==================  ========  =============  =================  ========  =============
M2     46.2                39.4      27.8           0.185              0.204     0.201
M3     36.3                30.5      34.2           0.154              0.157     0.151
M4     20.3                20.4      19.4           0.189              0.182     0.179
M5     19.3                18.5      18.7           0.172              0.174     0.164
M6     11.9                12.0      11.9           0.176              0.163     0.163
M7     12.5                17.0      17.9           0.147              0.158     0.164
=====  ==================  ========  =============  =================  ========  =============

Each round fitted the values on a layout built with the previous round's. The first round, on a layout built with run 06's values, moved M2's resistance by 30.9% and the capacitances by up to 4.6%, the second by 2.9% and 2.8%, and the third by up to 22.6% in resistance and 3.7% in capacitance. Two layouts built with the same values (trials C3 and C4) gave fits that differ by up to 20.9% in M2's resistance and 3.8% in capacitance, so the fit itself moves by more than 2% from one layout to the next, and the values did not settle within 2% (run 23). M2 carries the least of the long nets' wire and its resistance is the least determined.

``make rc-correlation`` compares the global-route estimate with the extraction on the same routed database and constraints. The extraction is that of scripts/extract_routed, with the platform's rules file (one model) and the coupling to neighbouring nets counted to ground. Neither side counts pin capacitance, and the estimate counts no via capacitance. On build/rc (run 06) the estimate is within 8% of the extraction on 60.8% of the 6,750 nets longer than 50 um, against the specification's 90%. The estimated worst setup slack lies 8.6 ps from the extracted one, within the specification's 20 ps. On the release layout (run 12) the figures are 60.1% of 6,854 nets and 12.2 ps, and runs/12-release.rst gives them by layer. By main layer and by routed length, for the signal nets of run 06:

====================  =====  ============  ============  ===============
nets                  count  within 8%     median error  90th percentile
                                                         of the size
====================  =====  ============  ============  ===============
mainly on M2          498    76.1%         -0.6%         11.7%
mainly on M3          378    70.1%         +2.4%         13.5%
mainly on M4          1,244  75.1%         -2.1%         11.7%
mainly on M5          1,489  57.4%         -3.4%         16.0%
mainly on M6          2,225  57.9%         +0.7%         18.9%
mainly on M7          628    59.1%         +2.3%         19.1%
50 to 100 um          4,326  63.5%         +0.1%         16.5%
100 to 200 um         1,862  62.6%         -2.8%         15.2%
200 to 500 um         274    66.1%         -3.2%         16.5%
all signal nets       6,462  63.3%         -0.8%         16.1%
====================  =====  ============  ============  ===============

The error of a net splits into the global route's length against the routed length, both priced at the fitted values, and the extracted capacitance per routed um against the fitted value. The second part has the larger spread (standard deviation of the log ratio 0.172 against 0.136), and the two largely cancel (correlation -0.82). Where routing is densest, the global route is 22.6% longer than the routed wire at the median, and the extraction gives 20.6% more per um than the fitted value, through coupling. A value per layer cannot follow the second part: with its median removed, it alone leaves 38.3% of the nets within 8%. Run 06 records three attempts at the cause, and the target stays open in signoff/pending. The best figure is 63.8%, on build/rc2 in run 06, from the same global routes priced by the extraction's own rules.

On the release layout of release 1.3 (run 20) the estimate is within 8% of the extraction on 57.5% of the 6,746 signal nets longer than 50 um, against 61.9% of 8,557 nets in release 1.2 (run 18). Split into its two parts, the error of release 1.3 is smaller in each: the global route overstates the routed length by 10.0% at the median against 19.0%, and the extraction gives 12.3% less than the fitted value per um against 18.8%, since the plan of release 1.3 routes less densely. The two parts cancel less, however (correlation -0.79 against -0.86), so the spread of the estimate grows from 0.098 to 0.106 and fewer nets fall within 8%. Neither part alone accounts for the fall (run 23). On the release layout of release 2.0 (run 24) the estimate is within 8% on 56.1% of 6,722 nets, each part is narrower again and the two cancel less again (correlation -0.76), and the estimated worst setup slack lies 5.6 ps from the extracted one. The target stays open in signoff/pending.
