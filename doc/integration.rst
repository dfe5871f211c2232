=================
Integration notes
=================

Thames-FECD is delivered as one hard block, thames_fecd, for each of the eight 50 Gb/s streams of the DSP. This page lists what the chip has to provide and what it gets. The port list, the packet formats and the reset behaviour are in the interface description.

Views
=====

``make views`` writes the hand-off views of the routed block into build/views:

===========================  ===========================================================
view                         content
===========================  ===========================================================
thames_fecd.gds              layout, the kit's cells and memories merged in
thames_fecd.lef              abstract with pins, obstructions and the M9 supply pins
thames_fecd_slow.lib         timing model at the slow corner (SS, 0.63 V, 100 C)
thames_fecd_fast.lib         timing model at the fast corner
thames_fecd.v                netlist of the routed block
thames_fecd_slow.spef        parasitics extracted from the routed block, one file a corner
thames_fecd_fast.spef
thames_fecd.sdc              constraints of both modes
===========================  ===========================================================

Each timing model is written in a session of its own with one corner loaded, from constraints without driving cells, so the fast model carries fast clock-to-output times. All SRAM timing rests on the kit's typical-only view with a 10% derate, so figures that involve the memories are estimates.

Clocks
======

clk_core (1.4 GHz) enters at the southwest corner, where the DSP's clock spine ends, and feeds one balanced tree over every register and SRAM clock pin of the core domain. clk_host (1.0 GHz) enters on the east edge and is asynchronous to clk_core. The port budgets (320 ps on ingress, 400 ps on egress, outside the block) count from the mean clock arrival at the block's registers, so the chip's spine must deliver to each block the same mean arrival that it assumes for the neighbour across the port. In shift mode both clocks run at 100 MHz on their own ports.

Pins and floorplan
==================

Ingress (ing_*, rst_core_n) is on the west edge, egress (egr_*, clk_host, rst_host_n) on the east edge, and test_mode, scan_en, scan_in and scan_out on the south edge. Signals use M1 to M7. Nothing of the chip may route over the block below M8.

Power
=====

The block has one supply and one ground. Both are brought out as M9 straps, which are the block's supply pins. The chip's grid must connect to them on M9 over the whole block. The static IR drop inside the block is held to the block's share of the 2% budget per rail, so the chip's own drop to the M9 pins adds to it. The drop figure assumes 1.5 mW in each SRAM, which holds because each SRAM's clock runs only in cycles with an access.

Test
====

Scan is full mux-D scan with 32 chains, each within one clock domain. test_mode and scan_en are static in functional mode (both 0) and 1 while the chains shift. In test mode the reset ports drive the registers directly, bypassing the reset synchronizers. scan_out is 0 in functional mode.

Resets
======

Each domain has its own asynchronous, active-low reset, released synchronously inside the block. Either domain can be reset alone in operation; the interface description gives what the other domain sees.
