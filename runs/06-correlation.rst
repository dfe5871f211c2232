============================================
Run 06: fitted wire values and stage margins
============================================

Every stage now estimates its wires with the per-layer values of flow/layer_rc.tcl. The layout build/rc was made with them by ``make route BUILD=build/rc THREADS=4``, from the synthesis of build/flow, with the values fitted on the layout of 14:59 and margins of 35, 20 and 5 ps. Its clock tree stage ran the designed clock tree that flow/cts.tcl held in the working tree at the time, and its floorplan still had clk_core on the west edge at y = 45.2 um. ``make layer-rc`` then refitted flow/layer_rc.tcl on build/rc (routed 20:10), and ``make rc-correlation`` gave the figures below. Two copies of the routing stage were run from build/rc's clock tree database, each with one option changed, in build/rc/v_fewcells and build/rc/v_notiming. The ECO stage, the GDS and the sign-off checks were not run on any of these layouts.

The two endpoints
=================

On the layout of 17:25, real_mask[10] and real_mask[8] of engine 1's error-value stage met the 10 ps clock tree margin and failed after routing. Their paths were timed cell by cell on the clock tree database and on the routed database, with the values fitted on 14:59:

============================================  ================  ===============
database and wire model                       real_mask[10]     real_mask[8]
============================================  ================  ===============
clock tree, placement estimates               +28.5 ps          +25.9 ps
routed, placement estimates                   -11.6 ps          -10.2 ps
routed, global-route estimates                -0.7 ps           +1.6 ps
routed, extraction                            -2.2 ps           -0.4 ps
============================================  ================  ===============

Under one wire model the routed database loses 40 ps, so the wires are not the cause. The clock paths and the placement are the same, but 13 of the 34 cells on the two paths changed size or threshold voltage between the databases, 11 of them to a slower cell (INVx6 to INVx4, AO22x2 to AO22x1, XOR2x2 to XOR2x1, SLVT to LVT and LVT to RVT). The routing stage's setup repair at global route did this: its log reports 11,307 cells resized, and says that before detailed routing it sizes all cells together for slack and area, whatever endpoints fail. tools/README.rst quotes the lines.

The fix is an option of the layout tool's setup repair that limits it to cells of failing paths (tools/README.rst names it). build/rc/v_fewcells ran the routing stage with it: the repair resized 66 cells instead of 9,188, the routed setup slack rose from +3.1 to +9.0 ps, and engine 0's real_mask[10], the endpoint of the pair that lost most on build/rc, kept +29.6 ps of its +31.3 ps (+17.9 ps without the option). On the endpoints within 50 ps of failing (730 on build/rc, 775 on build/rc/v_fewcells), the slack taken by the routing stage's changes fell from 5.9 to 0.0 ps at the median and from 20.9 to 1.7 ps at the 90th percentile. The worst stays at 46.5 ps on both, at queue_data_row endpoints of the buffer, whose paths took two hold buffers (hold48595 and hold49902 on build/rc) from the routing stage's hold repair. flow/route.tcl was not changed during this run, and the estimated WNS of build/rc/v_fewcells lies 15.5 ps from the extracted one, against 8.6 ps on build/rc.

Setup margins
=============

``make rc-correlation`` now reports, for each stage, the slack lost to the extracted layout by the endpoints within 50 ps of failing, and the worst loss of the endpoints that the stage left lowest (within 20 ps of its worst slack). The latter, rounded up to 5 ps, is the stage's margin. On build/rc::

    stage       timing model                                                   count    p50    p90    p99  worst lowest   near  worst derived margin  least broken
    placement   ideal clocks, placement estimates, placed database               730   31.2   47.9   95.2  131.1   44.0    322   44.5      45     45    3.1      0
    clock tree  propagated clocks, placement estimates, clock tree database      730    6.8   18.1   45.3  123.0   23.3    412   28.3      30     30    3.1      0
    routing     propagated clocks, global-route estimates, routed database       730   -8.4   -1.1    6.6   65.1   -5.5    106    7.1      10     10    3.1      0
    PASS: 0 endpoints meet the 30 ps clock tree margin at the clock tree stage and fail after routing and extraction

flow/settings.tcl now holds 45, 30 and 10 ps. The stage rule held on build/rc at 20 ps and holds at 30 ps, with +3.1 ps as the least extracted slack of the endpoints that met the margin. The stage_margin row of signoff/pending is removed.

A second layout, build/rc2 (routed 20:46), was then built with these margins by the committed flow, which by then had the southwest clock entry and the designed clock tree. Its clock tree stage reached +25.7 ps, short of the 30 ps margin, and its routed setup slack is +14.7 ps::

    placement   ideal clocks, placement estimates, placed database               541   28.3   40.5   56.1   69.9   50.5    474   45.6      50     45   14.7      0
    clock tree  propagated clocks, placement estimates, clock tree database      541    9.1   19.8   33.9   57.1   25.7    260   24.4      25     30   14.7      0
    routing     propagated clocks, global-route estimates, routed database       541   -6.2   -1.3    3.6   33.3    2.5     97    0.7       5     10   19.6      0
    PASS: 0 endpoints meet the 30 ps clock tree margin at the clock tree stage and fail after routing and extraction

The derivation on build/rc2 gives 50, 25 and 5 ps, a step away from the margins it was built with, so the margins are retaken from the release layout.

Wire capacitance
================

The estimate's error on each net longer than 50 um was split into its length part (the global-route length on each layer against the routed length on that layer, both priced at the fitted values) and its part per length (the extracted capacitance against the fitted values on the routed length). On build/rc, for 6,462 signal nets::

    estimate                 6462    63.3%     -0.8%     16.1%
    length alone             6462    31.7%    +12.0%     33.0%
    value per length alone   6462    24.2%    -13.0%     28.2%
    length, median removed   6462    43.4%     +0.0%     22.4%
    value, median removed    6462    38.3%     +0.0%     30.5%
    spread (standard deviation of the log ratio): estimate 0.099, length 0.136, value per length 0.172; correlation of the two parts -0.82

The part per length dominates, and the two parts largely cancel. By routing density, the global route is 0.4% longer than the routed wire at the median in the sparsest third and 22.6% longer in the densest third, while the extraction gives 1.2% less than the fitted value per um in the sparsest third and 20.6% more in the densest. The global route also puts its vertical wire on other layers than the router: over the long signal nets it has 1.46 times the routed length on M7 and 0.70 times that on M5, and 1.12 times the routed length in all.

Three attempts were made at the cause:

a. Global routes that the router keeps. The router chooses layers and spacing by slack, so the routing stage ran with the router told to route without timing (build/rc/v_notiming, an option of the router that tools/README.rst names). The router still moved the wire from M7 to M5 (1.45 and 0.69 times), the share within 8% stayed at 60.8%, and the routed setup slack fell to -20.0 ps. On the clock tree database of 17:25, a global route with ``-infinite_cap`` was only 3% shorter than the normal one and moved most wire to M6 and M7, so it was not routed. flow/route.tcl is unchanged.
b. Values per layer at this block's routed density. The values were refitted on build/rc, whose estimates had already used fitted values, and they gave the same 63.3% of the signal nets as the values of 14:59. The estimator's factors for lone and crowded wires (an option of the layout tool that tools/README.rst names) with the fitted values gave between 22.5% and 48.8% of the signal nets for seven pairs of factors, from a trial script that is not kept.
c. Estimate and extraction on the same rules and net boundaries. Both sides were checked: the extraction uses the platform's rules file, which holds one model, and counts no pin capacitance. The estimate's total for a net equals its lengths priced at the fitted values to within 0.05%, so it counts no pin or via capacitance either, and every long net of the extraction has an estimate. The same global routes priced by the extraction's own rules (``set_extraction_rules_file``) came within 8% on 62.3% of the nets, with a narrower spread (10th percentile -12.3%, 90th +10.3%) and an estimated WNS 3.7 ps from the extracted one.

On build/rc2 the flow's estimate gave 59.8% and the estimate by the extraction rules 63.8%, the best figure of this run. None reaches 90%, so the target stays in signoff/pending. ``make rc-correlation`` reports all three estimates, the split and its groups, so the release layout gives the figures again.

Before and after
================

=================================================  =========  =========  ===================  =========
figure                                             17:25      build/rc   build/rc/v_fewcells  build/rc2
=================================================  =========  =========  ===================  =========
wire values of the estimates                       platform   fitted     fitted               fitted
setup margins while built (ps)                     30, 10, 5  35, 20, 5  35, 20, 5            45, 30, 10
long nets within 8% of extracted capacitance       56.3%      60.8%      57.1%                59.8%
estimated against extracted WNS                    4.5 ps     8.6 ps     15.5 ps              12.2 ps
routed setup slack (flow)                          -2.2 ps    +3.1 ps    +9.0 ps              +14.7 ps
cells resized by the routing stage's setup repair  11,307     9,188      66                   14,832
endpoints that met the tree margin and fail        2          0          0                    0
=================================================  =========  =========  ===================  =========

The build/rc figures are those of the values refitted on it. With the values of 14:59 the same layout gave 60.8% and 8.0 ps.

Checks on bad inputs
====================

``make rc-correlation``'s last step was run on damaged inputs, and each run ended with exit 1:

=====================================================  ==================================================================
input                                                  result
=====================================================  ==================================================================
one slack in cts.slacks replaced by n/a                could not run: unparsed line in cts_damaged.slacks
the extraction without its name map                    could not run: 113148 loaded nets have no parasitics
capacitance of the net into queue_data_row[8] x 20     FAIL: 1 endpoint meets the 30 ps margin and fails (-8.3 ps)
=====================================================  ==================================================================

The planted endpoint had +65.2 ps at the clock tree stage. build/rc/v_notiming trips the stage rule too, with 8 endpoints that meet the 30 ps margin and fail after routing (14 at the 20 ps margin it was built with).

Not done
========

The repair option was not in flow/route.tcl during this run. It was added afterwards, through the layout hooks. The ECO stage and the sign-off checks were not run on build/rc or build/rc2. The target of 90% within 8% is missed on every layout.
