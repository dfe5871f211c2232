===========================================
Run 20: release 1.3 with the new unit plan
===========================================

Run 20 is the release run of release 1.3 on commit e5d57b7, which changes the layout of release 1.2 in three ways: only the ingress and the egress keep unit regions (flow/regions.tcl), the placement and routing setup margins are 50 and 5 ps, and ``make check-floorplan`` holds the placed design to the new plan. The RTL, the synthesis and the clock tree stage are those of release 1.2. ``make signoff THREADS=6 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` ran on a clean checkout in 67 minutes 40 seconds, while a clean-checkout run of .ci/run on the same commit passed beside it in 26 minutes 56 seconds. ``make layout-picture`` then drew the pictures of this folder from the same build.

The final DEF equals, byte for byte, that of trial B2 of run 19, from which the committed timing models were taken.

Flow stages
===========

Setup slack in ps at the slow corner, as the flow's stages report it.

=============================  ==========  ==========  ==========
stage                          run 12      run 18      run 20
=============================  ==========  ==========  ==========
placement                      +50.5       +39.8       +60.1
clock tree                     +20.2       +23.2       +30.2
global route                   not kept    -22.4       +16.4
routed                         +17.1       -23.2       +23.9
ECO stage                      +17.1       +5.3        +23.7
=============================  ==========  ==========  ==========

The routed layout meets setup before the ECO stage, so the ECO stage only evens out the clock leaves and mends hold:

.. code-block:: text

   flow: clock repair: before, clk_core skew 42.0 ps at slow (274.8 to 316.8 ps), 23.6 ps at fast (172.7 to 196.3 ps), setup 23.9 ps, tns 0.0 ps, hold 7.2 ps
   flow: clock repair: round 2, clk_core skew 30.0 ps at slow (286.8 to 316.8 ps), 22.0 ps at fast (174.3 to 196.3 ps), setup 23.7 ps, tns 0.0 ps, hold 7.2 ps
   flow: eco: 7 drivers of nets over 80 um upsized
   flow: eco: round 1, setup 23.7 ps, tns 0.0 ps, hold 10.1 ps

No leaf arrives after the 355 ps aim of the late rounds, so none ran.

Stage margin rule
=================

``make rc-correlation`` on the routed layout before the ECO stage:

.. code-block:: text

     stage       count    p50    p90    p99  worst lowest   near  worst derived margin  least broken
     placement     511   37.1   46.6   80.6  101.7   60.1    602   50.1      55     50   23.9      0
     clock tree    511    7.8   19.4   33.7   87.1   30.2    418   21.4      25     30   23.9      0
     routing       511   -7.1   -2.0    3.7   55.9   16.1    374    3.7       5      5   23.9      0
   FAIL: global-route estimate within 8% of extracted capacitance on 57.5% of 6746 nets longer than 50 um, target 90%
   PASS: global-route estimate WNS 16.1 ps against extracted 23.9 ps, 7.8 ps apart, limit 20 ps
   PASS: 0 endpoints meet the 30 ps clock tree margin at the clock tree stage and fail after routing and extraction

The rule holds, with the least extracted slack at +23.9 ps among the endpoints that meet the clock tree margin. doc/floorplan.rst (Setup margins) gives the margin table and how the margins moved.

The ten worst setup paths of the final layout at the slow corner, with derates, from ``make clock-report``, against those of run 18:

.. code-block:: text

   run 18
      slack   launch  capture   spread  startpoint -> endpoint
        5.3    368.7    308.9     59.8  g_engine[1].u_engine.u_search.search_column[1] -> u_writeback.read_port[9]
        6.5    368.7    308.9     59.9  g_engine[1].u_engine.u_search.search_column[1] -> u_writeback.read_port[11]
        7.7    368.7    301.1     67.6  g_engine[1].u_engine.u_search.search_column[1] -> u_writeback.read_age[0]
        8.0    370.6    307.7     62.9  u_scheduler.pending_row[5] -> u_buffer.chosen_index[1]
        8.0    368.7    301.1     67.6  g_engine[1].u_engine.u_search.search_column[2] -> u_writeback.g_unit[1].slot_busy[12]
        8.4    368.7    320.8     47.9  g_engine[1].u_engine.u_search.search_column[2] -> u_writeback.read_port[26]
        8.6    368.7    301.2     67.5  g_engine[1].u_engine.u_search.search_column[1] -> u_writeback.read_age[6]
        8.6    368.7    308.1     60.6  g_engine[1].u_engine.u_search.search_column[1] -> u_writeback.read_port[2]
        9.0    370.6    306.8     63.8  u_scheduler.pending_row[5] -> u_buffer.chosen_index[0]
        9.0    368.7    301.2     67.5  g_engine[1].u_engine.u_search.search_column[1] -> u_writeback.read_age[5]
   run 20
       23.7    314.8    266.6     48.2  u_buffer.u_bank_19.u_ram/rd_out[13] -> u_writeback.return_data[13]
       26.2    323.2    277.3     45.9  u_scheduler.engine_phase[1] -> g_engine[0].u_engine.u_syndrome.syndrome[101]
       26.7    307.2    264.2     43.0  u_scheduler.pending_phase[0] -> u_buffer.chosen_bank[0]
       26.7    323.0    272.5     50.6  u_scheduler.engine_phase[2] -> g_engine[1].u_engine.u_syndrome.syndrome[43]
       27.3    323.2    278.0     45.2  u_scheduler.engine_phase[1] -> g_engine[0].u_engine.u_syndrome.syndrome[117]
       27.6    318.2    266.7     51.5  g_engine[0].u_engine.u_search.search_column[3] -> u_writeback.read_port[25]
       27.9    305.6    267.3     38.3  u_buffer.chosen_bank[3] -> u_writeback.write_port[5]
       28.2    304.1    259.4     44.8  g_engine[1].u_engine.u_search.odd_value[79] -> g_engine[1].u_engine.u_search.u_error_value.real_mask[12]
       28.2    307.2    264.1     43.1  u_scheduler.pending_phase[0] -> u_buffer.chosen_bank[2]
       28.2    320.3    264.3     55.9  u_buffer.g_sequencer[2].virtual_row[2] -> u_buffer.chosen_bank[9]

The launch arrivals of the ten worst paths lie 45 to 66 ps earlier, with the insertion delay, and the spread between launch and capture on the ten worst paths is 38.3 to 55.9 ps against 47.9 to 67.6 ps. The worst path is a bank read into the write-back's return select, which stands near the middle of the band (doc/floorplan.rst, Unit placement).

Verdict
=======

The sign-off command gave SIGNOFF PASS with 30 checks passed and none failed::

    PASS  electrical   13 of 13 items passed, 737 s
    PASS  slack        45 of 45 items passed, 740 s
    PASS  ir           2 of 2 items passed, 1320 s
    PASS  drc          3 of 3 items passed, 2551 s
    PASS  mutants      2 of 2 items passed, 2652 s
    PASS  faults       5 of 5 items passed, 89 s
    SIGNOFF PASS thames_fecd: 30 passed; not applicable: frozen, antenna, levels, record

The mutants check caught 28 of 30 and 20 of 20 in control logic, with mutants 13 and 24 surviving as in run 18, and the faults check caught all five faults. The rebuilt check found the committed abstract and both timing models equal to those that the run built.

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
    proofs: pass
    views: pass
    check-views: pass

rc-correlation fails on the wire capacitance correlation alone, which stands in signoff/pending, so the block is not signed off. After the run, ``make check-views-selftest`` caught the damaged views on all three expected failures with the timing model bound now at 5 ps, and ``make check-selftest`` caught all five damaged inputs, the moved lane register among them.

Figures
=======

=========================================  =================  =================  =================
figure                                     run 12 (1.1)       run 18 (1.2)       run 20 (1.3)
=========================================  =================  =================  =================
setup slack, sign-off                      +23.7 ps           +11.0 ps           +25.8 ps
hold slack, sign-off                       +9.8 ps            +9.8 ps            +9.6 ps
setup slack, shift mode                    not recorded       +255.7 ps          +251.8 ps
clock skew (sign-off figure)               not recorded       31.1 ps            27.7 ps
clk_core skew, slow and fast               54.2, 39.8 ps      31.9, 30.1 ps      30.3, 22.0 ps
clk_core insertion, slow and fast          337.2, 214.7 ps    362.8, 235.3 ps    317.0, 196.3 ps
clock slew at registers, typical corner    34.3 ps            37.1 ps            33.7 ps
clk_core port registers from the mean      18.3 ps            8.2 ps             4.9 ps
static drop, VDD and VSS                   1.16% (worst)      1.53%, 1.59%       0.91%, 1.00%
power, workload at TT                      97.6 mW            98.2 mW            96.1 mW
SLVT share                                 21.5%              20.9%              20.2%
cell area                                  not recorded       15,792.3 um2       15,633.7 um2
utilization, final                         not recorded       66.4%              66.1%
routed wire                                1,234,093 um       1,444,081 um       1,214,451 um
congestion median, 99th percentile, peak   20.0, 63.2, 85.7%  23.3, 68.0, 88.9%  20.0, 60.7, 87.3%
hold buffers                               1,178              1,061              1,088
wire capacitance within 8%                 60.1%              61.9%              57.5%
estimated against extracted WNS            12.2 ps            0.6 ps             7.8 ps
router violations, DRC violations          0, 0               0, 0               0, 0
mutants caught                             27 of 30           28 of 30           28 of 30
=========================================  =================  =================  =================

Five figures are worse than in one of the earlier releases. The hold slack is 0.2 ps below releases 1.1 and 1.2, on a path from the scheduler to the egress at the fast corner, within the ECO stage's 10 ps hold margin. The shift setup slack is 3.9 ps below release 1.2, on an egress FIFO word into the host registers. The congestion peak lies 1.6 points above release 1.1's, in the gcell at the southwest corner of the flag banks (116.0, 71.0 um), in the strip between the flag banks and the south bank row that the lane registers now share with the write-back and the bank queues. Release 1.2 has 27 fewer hold buffers. The wire capacitance correlation fell by 4.4 points against release 1.2 (doc/floorplan.rst, Wire resistance and capacitance), and the estimated WNS lies 7.2 ps further from the extracted one, still within the 20 ps target. The cause of the lower correlation was not traced.

Not checked
===========

The congestion figures are those of a fresh global route of the clock tree stage's database, not of the detailed routes. The layer values of flow/layer_rc.tcl and the clock values of flow/clock_layer_rc.tcl were not fitted again on this layout. The step of the margins to 55, 25 and 5 ps, which this layout derives, was not tried.
