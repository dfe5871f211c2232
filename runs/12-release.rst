===================
Run 12: release 1.1
===================

Release 1.1 adds two changes of the clock tree stage to release 1.0: no clock net gets a wider rule (run 11), and the scan chains are stitched again by clock net once the tree is built. ``make signoff THREADS=6 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit a5790bc, which is tagged v1.1. It synthesized the RTL, built the layout through the ECO stage and the GDS, ran the whole sign-off with ``--record``, the project's own checks, the views and their read-back, in 43 minutes 33 seconds. ``make layout-picture`` then drew the pictures of this folder from the same build. Synthesis, floorplan and placement are the same as in runs 09 and 11.

Scan links and hold buffers
===========================

Run 11's layout had 4,144 hold buffers. Tracing every scan input back through its buffers to the flip-flop that drives it, and reading the clock arrival of both at the slow corner, gave these figures for the 9,701 links between clk_core flip-flops (a short script that is not kept):

======================================  =====  =======================  ============
link                                    count  links with hold buffers  hold buffers
======================================  =====  =======================  ============
both flip-flops on one last clock net   4,560  30                       30
flip-flops on two last clock nets       5,141  2,800                    3,245
======================================  =====  =======================  ============

A link within one net sees almost no skew. A link between two nets sees the skew between them, and in shift mode at the fast corner, with 8 ps of uncertainty and the 10 ps hold margin, a few ps of it already need a buffer. The chains had been stitched at placement, before any clock net existed.

The clock tree stage now stitches the chains again (flow/scan.tcl, scan_restitch). The flip-flops of each domain are grouped by their last clock net, the groups follow a Hilbert curve by their centres and the flip-flops of a group follow one another in place order. The chains keep their ports, port cells, domains and lengths of 378 or 379 (clk_core) and 99 (clk_host). The stage reported 662 links between clock nets, and the layout has 1,178 hold buffers (682 from the clock tree stage, 489 from routing and 7 from the ECO stage).

Tried and not kept
==================

Three other changes were built on trial copies of the flow from the same synthesis, up to the ECO stage, and judged by the flow's slack and ``make clock-report``:

=============================================================  ==========  =====================  =====================  ============
change                                                         routed      slow insertion, skew   fast insertion, skew   hold buffers
                                                               setup
=============================================================  ==========  =====================  =====================  ============
none (this run)                                                +17.1 ps    337.2 ps, 54.2 ps      214.7 ps, 39.8 ps      1,178
egress FIFO entries and clk_host side in a fence at the east   +10.2 ps    352.6 ps, 50.3 ps      231.4 ps, 40.0 ps      904
clock gates copied per group of registers                      +24.0 ps    339.6 ps, 42.9 ps      208.7 ps, 22.6 ps      883
buffers of the tree at most 80 um apart                        -6.1 ps     368.8 ps, 46.8 ps      228.3 ps, 31.7 ps      not counted
=============================================================  ==========  =====================  =====================  ============

The fence puts the egress storage, which placement spreads from x = 28 to 263 um, by the egress pins as the plan has it, but the east end is the part of the die farthest from the clock entry, and the insertion grew by 15 ps. The copied clock gates gave the best tree, but the equivalence check of that layout ended inconclusive after its budget, with 2,700 registers that it could not pair (tools/README.rst quotes the lines). The shorter buffer distance brought the insertion within 12 ps of its cap and failed setup after routing. None of them is in the flow.

Verdict
=======

The sign-off command gave SIGNOFF PASS with 28 checks passed and none failed::

    PASS  slack        45 of 45 items passed, 634 s
    PASS  clocks       16 of 16 items passed, 1573 s
    PASS  ir           2 of 2 items passed, 1067 s
    PASS  drc          3 of 3 items passed, 1861 s
    PASS  mutants      2 of 2 items passed, 1955 s
    SIGNOFF PASS thames_fecd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` printed one line for each of its parts and failed, because one own check missed its target::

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

The block is therefore not signed off. The miss is the wire capacitance correlation, which stands in signoff/pending with its three recorded attempts (run 06).

Figures
=======

=========================================  =================  =================
figure                                     func               shift
=========================================  =================  =================
setup slack, SS / TT / FF (ps)             +23.7 / +104.8 /   +257.1 / +406.0 /
                                           +138.9             +487.1
hold slack, SS / TT / FF (ps)              +22.7 / +14.5 /    +22.7 / +14.5 /
                                           +9.8               +9.8
=========================================  =================  =================

Hold is checked with 8 ps of uncertainty, so the worst end keeps 9.8 ps beyond it, at the fast corner in both modes.

==============================================  ========================  ========================
figure                                          run 09 (release 1.0)      run 12 (release 1.1)
==============================================  ========================  ========================
synthesized cells                               95,738                    95,738
placed cells (with fill, taps, clock and hold)  110,938 logic,            107,910 logic,
                                                254,681 in all            251,439 in all
hold buffers                                    4,198                     1,178
cell area                                       15,908 um2                15,673 um2
die                                             294.73 x 185.76 um,       294.73 x 185.76 um,
                                                54,749 um2                54,749 um2
utilization at floorplan, placement, final      63.0%, 65.3%, 66.6%       63.0%, 65.3%, 66.1%
wire length                                     1.21 m, 1,323,213 vias    1.23 m, 1,310,198 vias
router violations (routing, ECO)                0, 0                      0, 0
static IR drop                                  1.17% (8.2 mV)            1.16% (8.1 mV)
power, workload at TT                           97.6 mW                   97.6 mW (58.3 mW in the
                                                                          SRAMs, an estimate)
payload throughput, workload run                52.05 Gb/s                52.05 Gb/s
clk_core insertion and skew, SS                 340.7 ps, 54.5 ps         337.2 ps, 54.2 ps
clk_core insertion and skew, FF (run 10)        217.3 ps, 38.7 ps         214.7 ps, 39.8 ps
clk_core skew by the sign-off (clock_skew)      57.5 ps                   55.1 ps
clk_host insertion and skew, SS                 194.3 ps, 6.2 ps          185.9 ps, 4.8 ps
SLVT share                                      22.1%                     21.5%
==============================================  ========================  ========================

The flow's own timing read +50.5 ps after placement, +20.2 ps after the clock tree, +5.5 ps at global route and +17.1 ps after detailed routing. The ECO stage changed 8 cells for hold and left setup at +17.1 ps and hold at +10.0 ps.

The skew is back at the level of run 09, although the trunk rule is gone. The latest registers are those of egress FIFO entry 0 at 337.2 ps, behind the same gated trunk as in run 11. Its estimate is unchanged, but its extracted wire delay to the far leaf buffer is 32.7 ps here and was 24.0 ps in run 11, on the same tree, with the route that the router found among the other wires.

The GDS, the final DEF and the netlist that the sign-off wrote from the layout hold the same cells (``make layout-counts``)::

    layout_counts: layout 251439 cells, GDS 251439 cells, netlist 107937 cells (143502 layout cells of masters without logic left out)
    layout_counts: PASS

Wire values and margins
=======================

``make rc-correlation`` compared the global-route estimate, at the per-layer values that flow/layer_rc.tcl holds (fitted on build/rc in run 06), with the extraction of the routed database before the ECO stage by the platform's rules file, which holds one model. Both count wire and coupling capacitance and no pin capacitance::

    global routes                     60.1% within, median  -0.2%, p10 -11.0%, p90 +15.4% of 6854 nets
    global routes, extraction rules   64.1% within, median  -2.6%, p10 -12.0%, p90  +9.9% of 6854 nets
    FAIL: global-route estimate within 8% of extracted capacitance on 60.1% of 6854 nets longer than 50 um, target 90%
    PASS: global-route estimate WNS 5.0 ps against extracted 17.1 ps, 12.2 ps apart, limit 20 ps
    PASS: 0 endpoints meet the 30 ps clock tree margin at the clock tree stage and fail after routing and extraction

By layer, for the 6,572 long signal nets (platform and fitted values in ohm/um and fF/um):

=====  ===========  ===========  ============  ======  ==============  ============  ===============
layer  platform     fitted       nets routed   mainly  within 8%       median error  90th percentile
       R, C         R, C         on the layer  on it                                 of the size
=====  ===========  ===========  ============  ======  ==============  ============  ===============
M2     46.2, 0.185  39.4, 0.204  6,486         545     71.0%           +1.0%         12.3%
M3     36.3, 0.154  30.5, 0.157  6,572         418     73.9%           +0.7%         12.4%
M4     20.3, 0.189  20.4, 0.182  6,494         1,238   71.2%           -1.3%         12.2%
M5     19.3, 0.172  18.5, 0.174  6,203         1,503   56.1%           -3.8%         17.6%
M6     11.9, 0.176  12.0, 0.163  5,264         2,334   56.9%           +0.4%         19.2%
M7     12.5, 0.147  17.0, 0.158  3,713         534     59.0%           +0.7%         19.1%
=====  ===========  ===========  ============  ======  ==============  ============  ===============

By routed length the share is 60.2% from 50 to 100 um, 65.5% from 100 to 200 um and 60.7% from 200 to 500 um. As in run 06, the error per length dominates (spread 0.176 in the log ratio against 0.144 for the length), and the two parts largely cancel (correlation -0.81). In the densest third of the nets the global route is 25.7% longer than the routed wire at the median, and the fitted values give 22.3% less than the extraction per routed um.

The setup margin table, over the 561 endpoints within 50 ps of failing after extraction (slack lost from the stage to the extraction, in ps)::

    stage       timing model                                                   count    p50    p90    p99  worst lowest   near  worst derived margin  least broken
    placement   ideal clocks, placement estimates, placed database               561   27.1   43.5   95.5  181.1   50.5    474   49.0      50     45   17.1      0
    clock tree  propagated clocks, placement estimates, clock tree database      561    6.0   19.6   47.9   75.2   20.2     93   10.8      15     30   17.1      0
    routing     propagated clocks, global-route estimates, routed database       561  -12.1   -1.4    3.9   40.4    5.0    216   -0.2       5     10   19.0      0

No endpoint that met the 30 ps clock tree margin fails after routing and extraction, and the least extracted slack among them is +17.1 ps. The derivation on this layout gives 50, 15 and 5 ps. flow/settings.tcl keeps 45, 30 and 10 ps from run 06, for the reason that run 09 gives.

Pictures
========

runs/layout.png shows the final layout without the layers above M7, runs/placement.png the cells coloured by unit with the banks labelled, and runs/congestion.png the usage of a fresh global route on the clock tree database against the tracks that blockages leave. Placement is that of run 09, so the units stand where run 09 describes them.

Not run
=======

``make bench-wrap`` and ``make bench-faults`` are not part of ``make signoff`` and did not run here. The hand-off views were read back by ``make check-views`` (all comparisons passed), and doc/integration.rst gives their figures.
