=================
Integration notes
=================

Thames-FECD is delivered as one hard block, thames_fecd, for each of the eight 50 Gb/s streams of the DSP. This page lists what the chip has to provide and what it gets. The port list, the packet formats and the reset behaviour are in the interface description.

Views
=====

``make views`` writes the hand-off views of the routed block into the folder views of the layout's build folder, which is build/flow/views by default:

===========================  ===========================================================
view                         content
===========================  ===========================================================
thames_fecd.gds              layout, the kit's cells and memories merged in
thames_fecd.lef              abstract with the 204 signal pins, the M9 supply pins and obstructions
thames_fecd_slow.lib         timing model at the slow corner (SS, 0.63 V, 100 C)
thames_fecd_fast.lib         timing model at the fast corner (FF, 0.77 V, 0 C)
thames_fecd.v                netlist of the routed block without supply connections
thames_fecd_slow.spef        parasitics extracted from the routed block, one file a corner
thames_fecd_fast.spef
thames_fecd.sdc              constraints of both modes, as the block uses them
===========================  ===========================================================

Each timing model is written in a session of its own with one corner loaded, so the fast model carries fast clock-to-output times. The models time the functional mode with the clock tree as built and the extracted wires. They are written from a copy of the constraints without the driving cells, since a driving cell would otherwise enter every arc. The models leave out the exceptions that name an end point, so each reset port carries setup and hold checks against its clock where the constraints give it only a bound of one core period. Both reset ports are asynchronous and are released through synchronizers inside the block, so the chip sets those checks aside. All SRAM timing rests on the kit's typical-only view with a 10% derate, so figures that involve the memories are estimates.

The two parasitics files come from the platform's extraction rules, which hold a single model. Both therefore carry the same wire values, and only the session that wrote them differs.

The abstract blocks every metal layer from M1 to M9 over the whole outline, so the chip routes nothing across the block. The netlist leaves out the tap, fill and decap cells, since it serves timing and simulation at the chip. Layout checks at the chip use the GDS.

Clocks
======

clk_core (1.4 GHz) enters on the west edge 45.2 um above the south edge, the lowest free slot above the south banks and near the southwest corner, where the DSP's clock spine ends. It feeds one balanced tree over every register and SRAM clock pin of the core domain. clk_host (1.0 GHz) enters on the east edge and is asynchronous to clk_core. The port budgets (320 ps on ingress, 400 ps on egress, outside the block) count from the mean clock arrival at the block's registers, so the chip's spine must deliver to each block the same mean arrival that it assumes for the neighbour across the port. In shift mode both clocks run at 100 MHz on their own ports.

Pins and floorplan
==================

Ingress (ing_*, rst_core_n) is on the west edge, egress (egr_*, clk_host, rst_host_n) on the east edge, and test_mode, scan_en, scan_in and scan_out on the south edge. Side pins are on M4 and south pins on M5. Signals inside the block use M1 to M7, and the supply grid uses M8 and M9.

Power
=====

The block has one supply and one ground. Both are brought out as M9 straps, which are the block's supply pins. The chip's grid must connect to them on M9 over the whole block. The static IR drop inside the block is held to the block's share of the 2% budget per rail, so the chip's own drop to the M9 pins adds to it. The drop figure assumes 1.5 mW in each SRAM, which holds because each SRAM's clock runs only in cycles with an access.

Test
====

Scan is full mux-D scan with 32 chains, each within one clock domain. test_mode and scan_en are static in functional mode (both 0) and 1 while the chains shift. In test mode the reset ports drive the registers directly, bypassing the reset synchronizers. scan_out is 0 in functional mode.

Resets
======

Each domain has its own asynchronous, active-low reset, released synchronously inside the block. Either domain can be reset alone in operation; the interface description gives what the other domain sees.
