======================================
Run 07: clock entry and the clock tree
======================================

clk_core must enter at the southwest corner, where the DSP's clock spine ends. Until this run the south bank row started at the corner, so the pin stood on the west edge at y = 45.18 um, and the tree was the tree builder's stock tree from that pin. The layouts of this run were made in build/clock from the synthesis of build/flow with the per-layer values of run 06, by ``make BUILD=build/clock THREADS=4`` up to the ECO stage, with the clock scripts changed between layouts. Insertion and skew come from the scripts of ``make clock-report`` on each final layout.

Floorplan
=========

The core width is now shared by seven channels of one width, the six pin channels of a row and the clock entry, so the south row starts one channel (12.65 um) east of the core corner while the north row still starts at it. clk_core stands on the west edge on M4 at y = 3.18 um, 3.2 um from the die's corner. ``make check-floorplan`` now requires the pin within 5 um of the corner and a free corner of at least one pin channel. On the placed design of build/pdnfix, with the old pin, it fails::

    FAIL: the south row starts 0.01 um from the southwest corner, which leaves no clock entry
    FAIL: clk_core lies 45.22 um from the southwest corner, more than 5.0 um
    check_floorplan: FAIL (2)

Structures
==========

Four structures were built up to the tree on one placement and judged by the tree builder's figures at the slow corner. Three had cells of their own (a BUFx16f root at the corner, a repeater half way, a hub at the middle of the registers, and in one of them seven taps, one at the middle of each cluster of the floorplan), marked dont_touch. The builder keeps such cells, but it balances the gated branches only below them, so the fixed levels stand in front of all 123 clock gates and the branches behind the gates come out unbalanced or late:

============================================================  ==================  ==========  =====
structure                                                     latency             skew        depth
============================================================  ==================  ==========  =====
builder from the pin, gates where placement left them         327.5 to 350.1 ps   22.7 ps     7-9
builder from the pin, every gate at its registers             301.0 to 329.4 ps   28.4 ps     7-9
root, repeater and hub, builder below the hub                 326.4 to 351.0 ps   24.6 ps     9-11
root, repeater, hub and seven cluster taps                    367.0 to 384.3 ps   17.3 ps     10-12
============================================================  ==================  ==========  =====

Routed, the structure that moves only the memory gates did best. flow/clock_structure.tcl finds the gates on clk_core by master and stands each memory's gate in its pin channel at the memory's clock pin, 0.54 um from the memory, so the gated net is a few um long. The register gates stay where placement put them, the builder builds the tree from a BUFx16f at the pin with a 30 ps bound, and the trunk (nets that drive only clock buffers) takes twice the width and spacing on M4 to M7. Holding the trunk to M6 and M7 routed to 53.1 and 67.4 ps of skew, against 54.5 ps on M4 to M7.

Before and after
================

=========================================  ==========  ==========  ==========  ==========  ========  ============
layout                                     slow        slow skew   fast        fast skew   leaf      hold buffers
                                           insertion               insertion               slew
=========================================  ==========  ==========  ==========  ==========  ========  ============
build/pdnfix, stock tree, west pin         299.9 ps    35.0 ps     108.5 ps    23.7 ps     33.4 ps   2,395
build/clock/stock, stock tree, corner      350.9 ps    53.7 ps     120.5 ps    30.2 ps     45.3 ps   5,156
build/clock, memory gates at memories      340.7 ps    54.5 ps     122.5 ps    29.3 ps     36.9 ps   4,197
=========================================  ==========  ==========  ==========  ==========  ========  ============

The leaf slew is the builder's largest at a register at the slow corner. The fast figures were measured with both corners loaded in one session and are too early (run 10). Both trees from the corner meet the caps of 60 ps and 380 ps at both corners, but with less room than the stock tree from the west pin: routing adds 31 to 36 ps of skew to the corner trees against 11 ps to that of build/pdnfix, and the hold buffers nearly double. The layouts also differ in their wire values and setup margins, so the share of the corner entry alone is not known, and the cause of the skew that routing adds has not been found. Against the stock tree at the same entry, placing the memory gates takes 10 ps off the insertion delay, 19% of the hold buffers and 8 ps off the leaf slew.

On the final layout of build/clock the sign-off checks clocks and slack (``--only clocks,slack``) pass with setup +21.1 ps and hold +7.0 ps. The clk_core port registers lie within 18.4 ps of the mean arrival at the slow corner (limit 35.7 ps), so the ingress registers keep the window that the port budgets need (design review S2).

Not done
========

An own trunk that beats the builder's, and the cause of the skew added in routing. The whole sign-off was not run on these layouts.
