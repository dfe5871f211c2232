=======================
Floorplan and clocking
=======================

This page describes the floorplan, the supply grid, the scan chains and the clock trees of thames_fecd as the layout scripts build them at ENGINES = 2. The scripts are flow/floorplan.tcl, flow/pdn.tcl, flow/place.tcl, flow/scan.tcl and flow/cts.tcl, with their settings in flow/settings.tcl. Each figure names the layout run that produced it.

Outline
=======

The outline holds the standard cells and the memories at 63% utilization with an aspect near 1.6. The standard cell area is taken after the scan flip-flops are swapped in. The core width is the larger of two figures. One is the width that the aspect gives. The other is the width that twelve banks and six pin channels of 10 um need along each long edge. The width is then rounded up to a whole site. The height is the core area over the width, rounded to the nearest multiple of 8 rows. A multiple of 8 rows of 0.27 um is also a whole number of M4 pitches, so the pins of the north banks fall on M4 tracks. The die adds a margin of 2.16 um on each side of the core.

The figures below come from the layout of 16:37.

=========================================================  ======================
quantity                                                   value
=========================================================  ======================
standard cell area after the scan swap                     14,241.9 um2
memory area, 27 memories of 16.72 x 42.00 um               18,960.5 um2
core area, (14,241.9 + 18,960.5) / 0.63                    52,702 um2
width from the aspect, sqrt(1.6 x 52,702)                  290.4 um
width of twelve banks and six 10 um channels               260.6 um
core, 5,378 sites by 672 rows                              290.412 x 181.44 um
die                                                        294.732 x 185.76 um
=========================================================  ======================

==========  ===========
stage       utilization
==========  ===========
floorplan   63.0%
placement   65.3%
routing     66.2%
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

The flag banks stand at y = 71.28 um and span x = 114.92 um to 179.93 um, near the middle of the core.

The memory has all its pins on one edge. Banks therefore stand in facing pairs, six along each edge from the west corner. The west bank of a pair is mirrored and the east bank is not, so both face a pin channel between them. Neighbouring pairs stand back to back 0.072 um apart, which is the wide-metal spacing of M4, since the memories' obstructions are wide metal. The channel width is what remains of the core width after twelve banks, shared equally among six channels and rounded down to a whole site. Each memory then moves east to the first place where an M5 track crosses its pins, and its pins must lie on M4 tracks. In the layout of 16:37 each pin channel is 14.76 um wide.

The flag banks follow the same rule. Flag banks 0 and 1 face each other across a channel, and flag bank 2 stands back to back with flag bank 1, facing east.

Soft blockages keep the global placer out of every pin channel, from the core edge to 6 um past the banks, and out of the flag banks' channels to 6 um above and below them. Legalization and repair may still place cells there, which leaves room for the hold buffers on the memory inputs.

Pins
====

The banks fill both long edges and the corners. Side pins therefore lie between the bank rows, and the south pins lie over the south banks, where they reach the core on M5.

==========================================  =====  =====  ===================================
pins                                        edge   layer  place
==========================================  =====  =====  ===================================
clk_core                                    west   M4     y = 45.18 um, the lowest free slot
ing_*, rst_core_n                           west   M4     y from 46.70 to 141.06 um
egr_*, clk_host, rst_host_n                 east   M4     y from 44.70 to 141.06 um
test_mode, scan_en, scan_in*, scan_out*     south  M5     the whole edge
==========================================  =====  =====  ===================================

clk_core is placed first, about 0.5 um above the top of the south banks and their halo, at the slot nearest the southwest corner. clk_host lies at y = 128.17 um in the layout run of 17:16.

Power grid
==========

The block has one supply, VDD, and one ground, VSS. Every pattern starts with VDD.

=====  ==================================  ========  ========  ========  ========
layer  shapes                              width     spacing   pitch     offset
=====  ==================================  ========  ========  ========  ========
M1     rails along the rows                0.018 um
M2     rails along the rows                0.018 um
M5     straps                              0.12 um   0.288 um  10.8 um   2.7 um
M8     straps                              1.6 um    2.4 um    16.0 um   4.0 um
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

The stack from M5 to M8 is the only use of M6 and M7 by the grid. The M9 straps run the height of the core. In the layout run of 17:16 there are 18 of them for VDD and 18 for VSS, and the abstract lists them as the supply pins.

Taps
====

Tap cells stand every 25 um in each row, and the same cell closes each row as an end cap. They keep 0.54 um from the memories. Rows down to 2.0 um wide get taps too, so that the narrow rows in the pin channels can hold the hold buffers.

Scan
====

After the floorplan every flip-flop becomes its scan twin under the same name, except the four flip-flops of the two reset synchronizers. After global placement the flip-flops of each clock domain are ordered along a Hilbert curve over the die and cut into chains of nearly equal length. The first stage of a synchronizer stays next to its second, so no chain ends on a first stage. Each scan_in port drives its chain through a buffer of its own, and each scan_out port is the chain's end gated by test_mode, so it reads 0 in functional operation.

The figures below come from the layout of 16:37 and are the same in the layout run of 17:16.

=======  ========  ==========  ==========
chains   clock     flip-flops  per chain
=======  ========  ==========  ==========
0 to 30  clk_core  11,726      378 or 379
31       clk_host  99          99
=======  ========  ==========  ==========

Clock tree
==========

clk_core enters on the west edge at y = 45.18 um and clk_host on the east edge. Each clock gets one tree over all its flip-flops and clock gates. The SRAM clock pins hang behind their clock gates on the same tree, so they are balanced with the registers and no separate memory tree leads them. The trunk, which is every clock net that drives only clock buffers, runs at twice the width and twice the spacing.

=============================  ==============================================
item                           value
=============================  ==============================================
clock buffers                  BUFx4, BUFx8, BUFx12f and BUFx16f in LVT
root buffer                    BUFx16f
routing layers                 M4 to M7
wire estimate                  M5's resistance and capacitance
skew bound                     30 ps
cap on skew                    60 ps
cap on insertion delay         380 ps
=============================  ==============================================

The skew bound sits below the cap because paths into gated branches pay the full skew. The caps are the limits of ``make clock-report``, which measures each corner on the extracted wires without on-chip derates.

The final layout of 17:25 gives, by ``make clock-report``:

=========  ======  ================  ========
clock      corner  insertion delay   skew
=========  ======  ================  ========
clk_core   slow    304.4 ps          28.7 ps
clk_core   fast    107.2 ps          20.3 ps
clk_host   slow    136.6 ps          6.0 ps
clk_host   fast    51.3 ps           4.3 ps
=========  ======  ================  ========

Threshold voltages
==================

Synthesis maps to LVT and SLVT, and the layout keeps SLVT to at most 35% of the standard cells. ``make check-vt`` checks the share on the placed design. The routed layout of 16:37 has 20.5% SLVT cells, and the placed design of the final run 22.3%.

Setup margins
=============

Each stage repairs setup against a margin that covers the slack its timing model overstates. The figures come from ``make rc-correlation`` on the routed layout of 14:59. They give the slack in ps that the 556 endpoints within 50 ps of failing on the extracted layout lose between each stage's timing model and the extraction. A negative figure is a gain.

==========  ==========================================  ======  ===============  ===============  ======
stage       timing model                                median  90th percentile  99th percentile  margin
==========  ==========================================  ======  ===============  ===============  ======
placement   ideal clocks, placement estimates           15.0    30.5             53.7             35 ps
clock tree  propagated clocks, placement estimates      -7.5    3.5              16.3             20 ps
routing     propagated clocks, global-route estimates   -7.0    -1.9             2.3              5 ps
==========  ==========================================  ======  ===============  ===============  ======

Each margin lies above the 90th percentile of its stage, and above the 99th percentile at the clock tree and at routing. flow/settings.tcl still holds margins of 30, 10 and 5 ps, and the layout run of 17:16 used these. The margins in the table were derived after that run had started. The hold margin is 10 ps at every stage.

Wire resistance and capacitance
===============================

flow/layer_rc.tcl holds per-layer resistance and capacitance fitted to this block's extraction. ``make layer-rc`` runs scripts/fit_layer_rc, which writes it from the routed layout of 14:59. The flow does not source the file yet, and its estimates use the platform's values.

=====  ==================  ==================  ==================  ==================
layer  platform R, ohm/um  fitted R, ohm/um    platform C, fF/um   fitted C, fF/um
=====  ==================  ==================  ==================  ==================
M2     46.2                34.3                0.185               0.205
M3     36.3                35.7                0.154               0.159
M4     20.3                18.7                0.189               0.186
M5     19.3                19.8                0.172               0.175
M6     11.9                11.9                0.176               0.160
M7     12.5                17.6                0.147               0.159
=====  ==================  ==================  ==================  ==================

With the fitted values the global-route estimate of the wire capacitance comes within 8% of the extraction on 62% of the signal nets longer than 50 um, against 59% with the platform's values. This is still short of the 90% target. Extracted capacitance per um varies by about 25% between nets with their neighbours, which no value per layer can follow.
