============================
Run 11: the clock trunk rule
============================

Routing added 31 to 36 ps of skew to the clock trees from the southwest corner (run 07), and the cause was not known. This run traced it on the release layout of run 09, removed the cause, and rebuilt the block with ``make signoff THREADS=6 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` on a clean checkout of commit 313beaf, in 44 minutes 20 seconds.

Diagnosis
=========

The late arrival at the slow corner, without on-chip derates, was read at every clock pin of clk_core twice: on run 09's clock tree database at placement estimates, and on its final layout with the extracted parasitics. A short timing script did this and is not kept. The registers spanned 281.9 to 311.5 ps on the first and 286.2 to 340.7 ps on the second. Their arrival rose by 11.4 ps on average, with a standard deviation of 9.5 ps. The leaf nets, from the last buffer to the registers, gained only 0.6 ps on average, while single trunk nets gained up to 23.8 ps. The latest registers were egress FIFO entries and write-back slots. Each entry and slot has a clock gate, and its registers lie spread over up to 200 um, so the gated trunk is long.

The gated trunk of egress FIFO entry 0 shows the cause. A BUFx16f at x = 171 um drives leaf buffers at x = 47, 215 and 252 um. The router made 242 um of wire, 202 um on M6 and 30 um on M7 with 34 vias between them, all of it at the layer's least width. The estimate gave 12.3 ps to the far leaf buffer, and the extraction 36.3 ps.

Until this run flow/cts.tcl gave every trunk net a rule of twice the width and twice the spacing. The router does not build wider rules on any signal layer of this kit and routes such nets at the least width and spacing, while the estimates price a trunk net at its rule's width. tools/README.rst quotes the lines of both. On the clock tree database, the same net was estimated at 12.3 ps with the rule and at 20.5 ps without it.

Fix
===

No clock net gets a rule. The tree builder builds the same tree as before, because the rule was given after the tree, so the layouts part from the clock tree stage's repair on. Placement is the same as in run 09.

A repair of the routed tree by the layout tool, which reroutes and extracts, was tried once on this layout and is not used. Both of its rounds were undone (tools/README.rst).

Result
======

The sign-off command gave SIGNOFF PASS with 28 checks passed and none failed. ``make signoff`` failed, because rc-correlation missed its target as before, and every other own check passed::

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

======================================================  ==================  ==================
figure                                                  run 09              run 11
======================================================  ==================  ==================
clk_core skew, slow and fast (make clock-report)        54.5 ps, 38.7 ps    44.9 ps, 29.9 ps
clk_core insertion, slow and fast                       340.7 ps, 217.3 ps  327.9 ps, 203.8 ps
clk_core skew by the sign-off (clock_skew)              57.5 ps             49.0 ps
setup slack, sign-off                                   +21.1 ps            +19.5 ps
hold slack, sign-off                                    +7.0 ps             +8.3 ps
setup slack after routing, flow                         +17.0 ps            +19.1 ps
estimated against extracted WNS                         13.4 ps             3.8 ps
long nets within 8% of extracted capacitance            56.7% of 6,794      57.9% of 6,668
clock tree stage loss, median and 90th percentile       4.5 ps, 16.7 ps     -2.6 ps, 6.2 ps
hold buffers                                            4,198               4,144
cell area                                               15,908 um2          15,804 um2
power, workload at TT                                   97.6 mW             97.1 mW
======================================================  ==================  ==================

The clock tree stage's loss is the slack that the endpoints within 50 ps of failing after extraction lose from that stage (``make rc-correlation``). With the trunk priced as it is routed, the estimates after the tree lie closer to the extraction.

Routing still adds 26 ps of skew, from the tree builder's 18.5 ps to 44.9 ps. Read as above, the registers nearest the entry arrive 22 ps earlier than estimated, about 2 ps at each of the nine cells before them, because the extracted loads of those cells are smaller than the estimated ones. The branches of the egress entries arrive up to 8 ps later. The flow does not correct either part.

Not run
=======

``make bench-wrap`` and ``make bench-faults`` are not part of ``make signoff`` and did not run here. The documents take their figures from run 12, which followed on the same placement.
