===========================
Run 09: release 1.0
===========================

``make signoff THREADS=6 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit dd23793, which is tagged v1.0. It synthesized the RTL, built the layout through the ECO stage and the GDS, ran the whole sign-off with ``--record``, the project's own checks, the views and their read-back, in 45 minutes 33 seconds. The layout is the same as that of run 08, cell for cell, since the flow and the netlist did not change and the thread count was the same. ``make layout-picture`` then drew the pictures of this folder from the same build.

Verdict
=======

The sign-off command gave SIGNOFF PASS with 28 checks passed and none failed::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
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

The block is therefore not signed off. The miss is the wire capacitance correlation (below), which stands in signoff/pending with its three recorded attempts (run 06).

Figures
=======

=========================================  =================  =================
figure                                     func               shift
=========================================  =================  =================
setup slack, SS / TT / FF (ps)             +21.1 / +117.0 /   +287.0 / +431.5 /
                                           +149.6             +510.8
hold slack, SS / TT / FF (ps)              +25.7 / +15.3 /    +23.5 / +15.3 /
                                           +7.0               +7.0
=========================================  =================  =================

Hold is checked with 8 ps of uncertainty, so the worst end keeps 7.0 ps beyond it, at the fast corner in both modes.

==============================================  ========================
figure                                          run 09
==============================================  ========================
synthesized cells                               95,738
placed cells (with fill, taps, clock and hold)  110,938 logic, 254,681 in all
hold buffers                                    4,198
cell area                                       15,908 um2
die                                             294.73 x 185.76 um, 54,749 um2
utilization at floorplan, placement, final      63.0%, 65.3%, 66.6%
wire length                                     1.21 m, 1,323,213 vias
router violations (routing, ECO)                0, 0
global-route usage                              median 20.0%, peak 85.7%, no gcell over capacity
static IR drop                                  1.17% (8.2 mV)
power, workload at TT                           97.6 mW (58.3 mW in the SRAMs, an estimate)
payload throughput, workload run                52.05 Gb/s
clk_core insertion and skew, SS                 340.7 ps, 54.5 ps
clk_core insertion and skew, FF                 122.5 ps, 29.3 ps (too early, see run 10: 217.3 ps, 38.7 ps)
clk_host insertion and skew, SS                 194.3 ps, 6.2 ps
SLVT share                                      22.1%
==============================================  ========================

The flow's own timing read +50.5 ps after placement, +14.7 ps after the clock tree, +17.3 ps at global route and +17.0 ps after detailed routing. The ECO stage changed 23 cells for hold and left setup at +17.0 ps and hold at +10.1 ps.

The GDS, the final DEF and the netlist that the sign-off wrote from the layout hold the same cells (``make layout-counts``)::

    layout_counts: layout 254681 cells, GDS 254681 cells, netlist 110965 cells (143716 layout cells of masters without logic left out)
    layout_counts: PASS

Wire values and margins
=======================

``make rc-correlation`` compared the global-route estimate, at the per-layer values that flow/layer_rc.tcl holds (fitted on build/rc in run 06), with the extraction of the routed database before the ECO stage by the platform's rules file, which holds one model. Both count wire and coupling capacitance and no pin capacitance::

    global routes                     56.7% within, median  +1.2%, p10 -10.3%, p90 +17.8% of 6794 nets
    global routes, extraction rules   61.0% within, median  -1.4%, p10 -11.9%, p90 +12.4% of 6794 nets
    FAIL: global-route estimate within 8% of extracted capacitance on 56.7% of 6794 nets longer than 50 um, target 90%
    PASS: global-route estimate WNS 3.5 ps against extracted 17.0 ps, 13.4 ps apart, limit 20 ps
    PASS: 0 endpoints meet the 30 ps clock tree margin at the clock tree stage and fail after routing and extraction

By layer, for the 6,512 long signal nets (platform and fitted values in ohm/um and fF/um):

=====  ===========  ===========  ============  ======  ==============  ============  ===============
layer  platform     fitted       nets routed   mainly  within 8%       median error  90th percentile
       R, C         R, C         on the layer  on it                                 of the size
=====  ===========  ===========  ============  ======  ==============  ============  ===============
M2     46.2, 0.185  39.4, 0.204  6,409         429     63.9%           +2.7%         15.9%
M3     36.3, 0.154  30.5, 0.157  6,512         405     68.9%           +0.8%         14.5%
M4     20.3, 0.189  20.4, 0.182  6,429         1,190   64.7%           +0.1%         13.6%
M5     19.3, 0.172  18.5, 0.174  6,214         1,429   56.7%           -2.0%         16.8%
M6     11.9, 0.176  12.0, 0.163  5,496         2,481   53.4%           +2.0%         20.5%
M7     12.5, 0.147  17.0, 0.158  4,208         578     57.1%           +2.9%         21.2%
=====  ===========  ===========  ============  ======  ==============  ============  ===============

By routed length the share is 55.0% from 50 to 100 um, 64.7% from 100 to 200 um and 56.3% from 200 to 500 um. As in run 06, the error per length dominates (spread 0.175 in the log ratio against 0.143 for the length), and the two parts largely cancel (correlation -0.80).

The setup margin table, over the 393 endpoints within 50 ps of failing after extraction (slack lost from the stage to the extraction, in ps)::

    stage       timing model                                                   count    p50    p90    p99  worst lowest   near  worst derived margin  least broken
    placement   ideal clocks, placement estimates, placed database               393   23.7   39.0   66.4  230.7   50.5    474   47.5      50     45   17.0      0
    clock tree  propagated clocks, placement estimates, clock tree database      393    4.5   16.7   34.4   74.4   18.7     47   12.0      15     30   17.0      0
    routing     propagated clocks, global-route estimates, routed database       393   -7.9   -1.4    5.6   37.8    3.5     40    5.2      10     10   17.0      0

No endpoint that met the 30 ps clock tree margin fails after routing and extraction, and the least extracted slack among them is +17.0 ps. The derivation on this layout gives 50, 15 and 10 ps. Run 08 built a layout with margins and values taken one step further and lost slack, so flow/settings.tcl keeps 45, 30 and 10 ps from run 06.

Pictures
========

runs/layout.png shows the final layout without the layers above M7, runs/placement.png the cells coloured by unit with the banks labelled, and runs/congestion.png the usage of a fresh global route on the clock tree database against the tracks that blockages leave. By the centres of their cells, the engines stand in the east half of the middle band, engine 0 (x = 207 um) against the north banks and engine 1 (x = 267 um) against the south banks. The crossbar lanes sit around the flag banks in the middle (x = 109 to 163 um), with the buffer's read logic between them and the banks. The write-back occupies the west and centre of the band and the scheduler the west end. The engines do not stand between the west halves of the bank rows, so the read data of the west banks travel up to about 180 um to the lanes. The crossbar's cells end at x = 163 um, next to engine 0 (from x = 166 um), while engine 1 begins at x = 244 um, so the lanes are short to engine 0 and cross engine 0's area, about 80 um, to engine 1. The congestion peaks at 85.7% at (112.6, 69.8) um, at the southwest corner of flag bank 0 where the lanes meet the write-back, and no gcell of any layer is over capacity.

Not run
=======

``make bench-wrap`` and ``make bench-faults`` are not part of ``make signoff`` and did not run here. The hand-off views were read back by ``make check-views`` (all comparisons passed), and doc/integration.rst gives their figures.
