===================
Run 16: release 1.2
===================

Run 15 failed the sign-off at one slew 1.7 ps over the limit, on the port net of scan_out[15]. The ECO stage of commit 14f00d3 keeps the scan_out buffers free of dont_touch through its upsizing of weak drivers as well as through the test input repair. ``make signoff THREADS=6 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 57e2b37, which adds the views of that flow's layout, in 58 minutes 15 seconds. ``make layout-picture`` then drew the pictures of this folder from the same build.

The synthesis, placement, clock tree and routed layout are those of run 15, byte for byte up to the routed database, since only the ECO stage changed. The final DEF equals that of the scratch build from which the committed views were taken.

ECO stage
=========

.. code-block:: text

   flow: eco: 23 drivers of nets over 80 um upsized
   flow: long nets: 89 of 726 nets routed again kept to M4-M7
   flow: eco: round 1, setup -10.8 ps, tns -52.5 ps, hold 9.9 ps
   flow: eco: round 2, setup 2.4 ps, tns 0.0 ps, hold 10.0 ps

The first round upsized 23 drivers of long nets, against 16 in run 15, and the scan_out buffers among them. Each round routes a different set of nets again, so the slacks of the rounds differ from run 15's (-18.0 and +3.7 ps).

Verdict
=======

The sign-off command gave SIGNOFF PASS with 30 checks passed and none failed::

    PASS  electrical   13 of 13 items passed, 675 s
    PASS  slack        45 of 45 items passed, 676 s
    PASS  ir           2 of 2 items passed, 1383 s
    PASS  drc          3 of 3 items passed, 2018 s
    PASS  mutants      2 of 2 items passed, 2063 s
    PASS  faults       5 of 5 items passed, 81 s
    SIGNOFF PASS thames_fecd: 30 passed; not applicable: frozen, antenna, levels, record

The worst slew at the slow corner is now 310.2 ps, at the hold buffer hold40789, and no pin passes the limit. Setup is +8.2 ps at the slow corner in the functional mode, and hold +9.4 ps at the fast corner in both modes. The mutants check caught 28 of 30 and 20 of 20 in control logic, with mutants 13 and 24 surviving, and the faults check caught all five faults. The three committed views equal those that the run built.

``make signoff`` printed one line for each of its parts::

    signoff: SIGNOFF PASS
    scan-check: pass
    xcheck: pass
    clock-report: pass
    rc-correlation: FAIL
    check-vt: pass
    check-floorplan: pass
    equiv: pass
    layout-counts: pass
    views: pass
    check-views: pass

The block is therefore not signed off. The two misses of the own checks are those of run 15, the wire capacitance correlation and the clock tree stage margin rule, which stand in signoff/pending.

Figures
=======

Figures that the ECO stage does not change (placement, unit regions, routed layout, congestion, the stage margin rule and the wire capacitance correlation) are those of run 15.

=========================================  =================  =================
figure                                     run 15             run 16
=========================================  =================  =================
setup slack, sign-off                      +9.5 ps            +8.2 ps
hold slack, sign-off                       +9.4 ps            +9.4 ps
worst slew, slow corner                    321.7 ps           310.2 ps
clk_core insertion, slow (clock report)    368.0 ps           367.9 ps
clk_core skew, slow and fast               32.2 ps, 30.6 ps   32.1 ps, 30.6 ps
clock skew (sign-off figure)               33.4 ps            33.3 ps
static drop, VDD and VSS                   1.51%, 1.74%       1.51%, 1.74%
power, workload at TT                      98.2 mW            98.2 mW
SLVT share                                 20.9%              20.9%
routed wire                                1,443,842 um       1,443,870 um
mutants caught                             28 of 30           28 of 30
=========================================  =================  =================

What was not checked
====================

The own checks that read the routed database before the ECO stage (rc-correlation, check-floorplan) see the same layout as in run 15 and give the same figures.
