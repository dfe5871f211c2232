====================================
Run 23: trial layouts of release 2.0
====================================

Release 2.0 is a full new layout of rtl/ with release 1.4's status header folded into the sources. Every trial below started from the synthesis of the folded sources: 95,764 cells, 11,829 of them registers, 32,006.6 um2, against 95,738 cells for release 1.3's synthesis and 95,836 for the change netlist of release 1.4 (run 22). All trials were built with the setup margins of 55, 25 and 5 ps, each in a worktree and build folder of its own at 4 to 6 threads. Slack is the flow's own at the slow corner after each stage. The whole sign-off was run on none of them.

Unit plan
=========

Trial A ran the flow of commit 80a2b1f (release 1.3's flow and spares, run 06's wire values) on the folded sources. It met timing as release 1.3 did, but timing-driven placement arranged the units otherwise, and ``make check-floorplan`` failed:

.. code-block:: text

   FAIL: the 90% boxes of the engines share x = 46.89 to 73.30 um, so no lane can stand between them
   FAIL: the writeback centroid stands at x = 230.99 um, outside the middle

Engine 0 stood at the west end (centroid x = 39.9 um), engine 1 over the west half of the middle (x = 108.4 um), and the write-back and the scheduler in the east half beside the egress. Every later layout of the folded sources that left the units free came out the same way (S2 and C1 to C4). Five plans then held the engines or the write-back in regions of global placement:

=====  ==================================================  ======  =====  ======  ======  =========================
trial  regions besides the ingress and the egress          placed  tree   global  routed  end
=====  ==================================================  ======  =====  ======  ======  =========================
A      none                                                +52.4   +27.3  +18.7   +25.1   +24.0 after the ECO stage
E1     engines at the two ends, each sized at density 0.6  +27.7   +22.4  -70.4           stopped
E2     engines from each end to 0.35 of the core width                                    GPL-0301, 117.6% outside
                                                                                          the regions
E3     engines at the two ends, each sized at density 0.5  +19.9   -6.3   -52.4           stopped
R      write-back in the middle, sized at density 0.6                                     GPL-0301, 123.6% in the
                                                                                          region (flag banks)
P      as E3 for a first pass, then a second pass without  +45.1   +21.1  -19.5   -12.0   +1.0 after the ECO stage,
       the engines' regions                                                               skew 56.0 ps routed
P2     as P, with release 1.3's engine spans (0 to 0.235   +9.2                           stopped
       and 0.69 to 0.915 of the core width)
P3     as P, with the new spares                           +44.8   +26.4  -15.7   -5.5    stopped, skew 61.0 ps
                                                                                          routed
=====  ==================================================  ======  =====  ======  ======  =========================

E2, E3, R, P, P2 and P3 used the first fitted wire values (see Wire values), A and E1 those of run 06. The layout tool closes a region that holds cells to every other cell, so the wide regions of E2 and R left too few rows for the rest. Engines held at the ends lost on their search stages' paths into the write-back (E1) or spread them out, and once the engines stood apart the scheduler's engine_phase registers reached one of them across the die: at global route the worst paths of P and P3 run from u_scheduler.engine_phase into the syndromes of the far engine. P and P3 also came out of routing with 56.0 and 61.0 ps of clk_core skew, against 39.8 ps in A. No plan that holds the engines came within 20 ps of A after routing, so the engines and the write-back are left to timing. ``make check-floorplan`` keeps the rules on the ends, the lane reach, the pins, chains and macros, and drops the gap between the engines and the middle for the write-back. Its self-test now moves a lane register beyond the lane reach instead of to the west end (doc/floorplan.rst, Unit placement check).

Spare plan
==========

The new spare plan is created after global placement and sized by the registers of each tile (doc/floorplan.rst, Spare cells). Its trials S1 and S2 ran on the synthesis of A with run 06's wire values: S2 holds 1,859 spares (234.4 um2) against 600 (87.5 um2), and ended at +14.6 ps after the ECO stage against A's +24.0 ps. The planning check (``make spare-check``) carries 12 of release 1.4's 24 registers on A's layout and all 24 on S2's:

.. code-block:: text

   release_1_4   12 of 24 carried, 12 added,  35 spares
   spare_check: FAIL: the spares carry 12 of the 24 registers of release 1.4

The layouts with the new spares and the fitted wire values differed widely at placement, with the same arrangement of the units:

=====  =====================================================  =======  =====  ======  ======  ===========
trial  flow                                                   placed   tree   global  routed  ECO stage
=====  =====================================================  =======  =====  ======  ======  ===========
C1     new spares, first fitted values                        +8.2     -17.4  -11.6   -7.5    +3.8
C2     as C1, with the setup repair's area price raised to    -4.7     -36.3  -26.4           stopped
       10% a 1% of period (tools/hooks.tcl, not kept)
C3     new spares, useful skew, second fitted values, and a   +23.8    +21.0  +3.3    +13.4   +23.8
       second global placement around the spares (not kept)
C4     new spares, useful skew, second fitted values          +48.3    +16.7  +11.4   +17.0   +23.8
=====  =====================================================  =======  =====  ======  ======  ===========

C1 and C2 lost at placement on engine 1's search stage (evaluator_column into evaluator_value) and on engine 0's error values into the write-back's read ports, which the repair could not mend by sizing: C2's repair stopped where 1% of the period was worth 8.4% of area. The higher area price of C2 therefore made placement no better and was not kept. C3's second pass of global placement around the spares reached the same slack after the ECO stage as C4 without it, so the flow keeps the single pass. C4 is the flow of commit 26fce4f, and its layout was taken for release 2.0. On C4 ``make check-floorplan`` and ``make spare-check`` pass, the lane registers stand at most 227.86 um from the farthest mouth of their banks' channels (12.1 um inside the 240 um bound), and ``make rc-correlation`` gives:

.. code-block:: text

   PASS: global-route estimate WNS 11.4 ps against extracted 17.0 ps, 5.6 ps apart, limit 20 ps
   PASS: 0 endpoints meet the 25 ps clock tree margin at the clock tree stage and fail after routing and extraction
   placement   ideal clocks, placement estimates, placed database      518   34.0   49.4  120.9  140.5   48.3    138   41.4      45     55   17.0      0
   clock tree  propagated clocks, placement estimates, clock tree ...  518    4.4   13.6   83.4  104.5   16.7    119    8.6      10     25   17.0      0
   routing     propagated clocks, global-route estimates, routed ...   518   -7.0    0.0   69.8   87.8   11.4    245    2.5       5      5   17.0      0

C4 derives margins of 45, 10 and 5 ps, not the 55, 25 and 5 ps that it was built with. Its clock tree stage ended at +16.7 ps, short of the 25 ps margin, so the endpoints that it left lowest lost little.

Useful skew
===========

A copy of A's routed layout ran the ECO stage twice, with the old setup round and with a round that gives every path below 30 ps its skew back (doc/floorplan.rst, Skew repair). The worst paths of A were the bank reads into egress_data, the bank sequencer into chosen_index and the scheduler's engine_phase into engine 1's syndromes, whose capture leaves arrive 5 to 13 ps before their launch leaves without derates. The old round acted only on failing paths, and its room check converted slacks that were already in ps a second time, so it never bound.

=============================================  ===================  ===================
figure                                         old round            useful skew
=============================================  ===================  ===================
setup slack after the ECO stage                +24.0 ps             +30.5 ps
hold slack after the ECO stage                 +10.0 ps             +10.2 ps
sign-off setup, func, SS                       +25.2 ps             +33.5 ps
sign-off hold, func and shift, FF              +9.75 ps             +9.79 ps
clk_core insertion and skew, slow              351.2 ps, 30.8 ps    350.9 ps, 30.4 ps
clk_core insertion and skew, fast              223.2 ps, 29.1 ps    223.2 ps, 29.0 ps
leaf drivers resized by the setup round        none                 13 later, 3 earlier
=============================================  ===================  ===================

The sign-off figures come from ``signoff run --only slack`` on each final layout. The round was adopted. On C3 it took the ECO stage's setup round from +13.4 to +16.0 ps, with 20 leaves delayed and 11 advanced.

Wire values
===========

Each round fitted flow/layer_rc.tcl with ``make layer-rc`` on a routed layout that had been built with the previous round's values:

=====  ===========================  =======================  ========================  ==========================
round  fitted on                    built with               largest move, resistance  largest move, capacitance
=====  ===========================  =======================  ========================  ==========================
1      A                            run 06's values          30.9% (M2)                4.6% (M3)
2      C1                           round 1's                2.9% (M5)                 2.8% (M5)
3      C4                           round 2's                22.6% (M2)                3.7% (M7)
3      C3                           round 2's                8.8% (M4)                 2.9% (M7)
=====  ===========================  =======================  ========================  ==========================

The values did not settle within 2%. C3 and C4 were both built with round 2's values, and their fits differ by up to 20.9% in M2's resistance and 3.8% in capacitance, so a fit moves by more than 2% from one layout to the next even with unchanged values. The resistance of M2, which carries the least of the long nets' wire, is the least determined. The flow keeps round 2's values, with which C4 and release 2.0 were built. The share of long nets whose global-route capacitance lies within 8% of extraction was 57.4% on A, 56.7% on C1 and 56.1% on C4 with the values fitted on each.

The fall from release 1.2's 61.9% to release 1.3's 57.5% was split as run 06 split the error, on release 1.2's layout rebuilt from tag v1.2 (61.9% of 8,557 nets, as in run 18) and on release 1.3's layout as run 22 rebuilt it. On the signal nets longer than 50 um:

=========================  ==================  ==================  ==================
part of the error          release 1.2         release 1.3         C4
=========================  ==================  ==================  ==================
estimate                   62.4%, -0.7%        59.3%, -1.3%        57.9%, -2.0%
length alone               21.9%, +19.0%       37.5%, +10.0%       31.3%, +12.1%
value per length alone     16.0%, -18.8%       25.5%, -12.3%       20.8%, -14.3%
length, median removed     39.2%               42.7%               48.6%
value, median removed      34.9%               36.0%               43.4%
spread of the estimate     0.098               0.106               0.106
spread of the length       0.145               0.141               0.126
spread of the value        0.190               0.174               0.163
correlation of the parts   -0.86               -0.79               -0.76
=========================  ==================  ==================  ==================

Each cell gives the share within 8% and the median error. In release 1.3 both parts are smaller and narrower than in release 1.2: its plan routes less densely, so the global route overstates the routed length by 10.0% at the median against 19.0%, and the extraction gives 12.3% less than the fitted value per um against 18.8%. But the two parts cancel less (correlation -0.79 against -0.86), so the estimate's spread grows from 0.098 to 0.106 and fewer nets fall within 8%. Neither part alone worsened. C4 continues the trend: each part is narrower again, and they cancel less again.
