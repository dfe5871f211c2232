=====================================
Run 15: the first release run of 1.2
=====================================

Run 15 was the first release run of release 1.2, which rebuilds the released block with the units placed along the data flow, a clock tree that is repaired on the routed layout, spare cells, one more ground strap and an ECO stage that repairs in rounds. ``make signoff THREADS=6 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 01924c0. It synthesized the RTL, built the layout through the ECO stage and the GDS, wrote the views, ran the whole sign-off with ``--record``, the project's own checks and the read-back of the views, in 68 minutes 21 seconds. ``make layout-picture`` then drew the pictures of this folder from the same build. The RTL and its synthesis are those of release 1.1.

The layout equals, byte for byte in its final DEF, the layout that the same flow built at 6 threads in a scratch build from commit c548df1, from which the committed views were taken. Release 1.1 (run 12) was built again from commit a5790bc at 6 threads for the figures of the first column below, and its flow gave run 12's figures exactly (setup +17.1 ps after the ECO stage, routed wire 1,234,093 um, the same congestion).

Flow stages
===========

Setup slack in ps at the slow corner, as the flow's stages report it.

=============================  ==========  ==========
stage                          run 12      run 15
=============================  ==========  ==========
placement                      +50.5       +39.8
clock tree                     +20.2       +23.2
global route                   not kept    -22.4
routed                         +17.1       -23.2
ECO stage                      +17.1       +3.7
=============================  ==========  ==========

The routed layout failed setup by 23.2 ps on lane registers into the syndrome registers of the far engine and on bank reads into the egress read select. The ECO stage first evened out the clock leaves, then repaired in two rounds:

.. code-block:: text

   flow: clock repair: before, clk_core skew 42.9 ps at slow (325.3 to 368.1 ps), 35.4 ps at fast (202.5 to 237.9 ps), setup -23.2 ps, tns -861.8 ps, hold 9.5 ps
   flow: clock repair: setup round, clk_core skew 32.2 ps at slow (336.0 to 368.1 ps), 30.7 ps at fast (207.2 to 237.9 ps), setup -5.8 ps, tns -8.3 ps, hold 5.3 ps
   flow: eco: 16 drivers of nets over 80 um upsized
   flow: long nets: 81 of 703 nets routed again kept to M4-M7
   flow: eco: round 1, setup -18.0 ps, tns -90.1 ps, hold 9.9 ps
   flow: long nets: 9 of 139 nets routed again kept to M4-M7
   flow: eco: round 2, setup 3.7 ps, tns 0.0 ps, hold 10.0 ps

The test input repair of the first round inserted 2 buffers on the scan_out port nets of chains 14 and 15, whose buffers stand by the last flip-flop of their chain in the northeast corner and drove 368 and 351 um of wire to the south edge.

Unit placement
==============

``make check-floorplan`` passes on the placed layout, where it failed with 24 lines on run 12 (doc/floorplan.rst, Unit placement check, gives both in full). The ingress centroid lies at x = 6.07 um, the engines' registers at x = 10.7 to 79.7 um and 207.1 to 276.1 um within the middle band, the write-back and scheduler centroids at x = 160.55 and 147.35 um over the flag banks, and every egress and clk_host register east of x = 276.88 um. The lane bits lie within 21.9 um of the nearest and 68.1 um of the farthest mouth of their channels.

Wire lengths are those of the final DEF. The lane nets are the 512 nets driven by the crossbar lane registers, and the bank read nets the 1,728 nets driven by a memory's rd_out pin. Congestion is that of ``make congestion-map``, a fresh global route of the clock tree stage's database, over the gcells that have free tracks.

==============================  ==================  ==================
figure                          run 12              run 15
==============================  ==================  ==================
routed wire                     1,234,093 um        1,443,842 um
lane nets                       9,254 um            15,689 um
bank read nets                  232,715 um          260,948 um
congestion median               20.0%               23.3%
congestion, 99th percentile     63.2%               68.0%
congestion peak                 85.7%               88.9%
gcells above 90%                0                   0
power, workload at TT           97.6 mW             98.2 mW
hold buffers                    1,178               1,067
==============================  ==================  ==================

The regions cost 17% more wire. The lane registers now stand at the mouths of their banks' channels, so the bank reads into the lanes are short, but each lane feeds both engines, and the lane nets into the far engine cross the middle block. The bank read nets also feed the egress read select at the east end and the write-back in the middle, and grew by 12%.

Clock tree
==========

``make clock-report`` on the final layout, one corner to a session:

=========================================  ==========  ==========  ========
figure                                     run 12      run 15      aim
=========================================  ==========  ==========  ========
clk_core insertion, slow                   337.2 ps    368.0 ps    360 ps
clk_core skew, slow                        54.2 ps     32.2 ps     50 ps
clk_core insertion, fast                   214.7 ps    237.8 ps
clk_core skew, fast                        39.8 ps     30.6 ps     50 ps
clk_host insertion, slow                   not given   71.2 ps
=========================================  ==========  ==========  ========

The skew keeps 27.8 ps below its cap at the slow corner and 29.4 ps at the fast corner, against the aim of 10 ps. The insertion keeps 12.0 ps below its cap, short of the aim of 20 ps. The latest registers are the write-back slot words u_writeback.g_unit[0].g_slot[7].word[*] at 368.0 ps, behind the slot's clock gate over the flag banks, which the routed tree reached at 368.1 ps before the ECO stage. The skew repair only delays early leaves, so it cannot lower the insertion, which is set by the tree stage and the routes of the tree. It moves with the placement: run 14's layout, from the same flow without the extra ground strap, reached 359.7 ps, and trial A of run 14 reached 375.4 ps. The tree stage was not changed to aim at the latest leaves, so the insertion aim stays open.

The ten worst setup paths of the final layout at the slow corner, with derates, from ``make clock-report``:

.. code-block:: text

      slack   launch  capture   spread  startpoint -> endpoint
        3.7    368.2    308.0     60.2  g_engine[1].u_engine.u_search.search_column[2]$_SDFF_PP0_/QN -> u_writeback.read_port[11]$_SDFF_PP0_/D
        5.8    368.2    308.0     60.2  g_engine[1].u_engine.u_search.search_column[2]$_SDFF_PP0_/QN -> u_writeback.read_port[9]$_SDFF_PP0_/D
        6.2    365.4    308.0     57.5  u_buffer.chosen_bank[1]$_SDFF_PP0_/QN -> u_writeback.write_port[5]$_SDFF_PP0_/D
        6.5    365.4    307.4     58.0  u_buffer.chosen_bank[1]$_SDFF_PP0_/QN -> u_writeback.write_port[10]$_SDFF_PP0_/D
        6.9    366.6    326.3     40.4  u_crossbar.g_phase[2].g_lane[1].lane_word[22]$_SDFF_PP0_/QN -> g_engine[1].u_engine.u_syndrome.syndrome[114]$_DFF_P_/D
        7.3    366.6    326.2     40.4  u_crossbar.g_phase[2].g_lane[1].lane_word[22]$_SDFF_PP0_/QN -> g_engine[1].u_engine.u_syndrome.syndrome[122]$_DFF_P_/D
        7.4    365.4    307.8     57.6  u_buffer.chosen_bank[1]$_SDFF_PP0_/QN -> u_writeback.write_port[7]$_SDFF_PP0_/D
        8.2    366.6    330.0     36.7  u_crossbar.g_phase[2].g_lane[1].lane_word[22]$_SDFF_PP0_/QN -> g_engine[1].u_engine.u_syndrome.syndrome[21]$_DFF_P_/D
        8.6    372.3    327.2     45.1  u_crossbar.g_phase[0].g_lane[0].lane_word[33]$_SDFF_PP0_/QN -> g_engine[1].u_engine.u_syndrome.syndrome[90]$_DFF_P_/D
        8.8    368.2    307.6     60.6  g_engine[1].u_engine.u_search.search_column[2]$_SDFF_PP0_/QN -> u_writeback.read_port[0]$_SDFF_PP0_/D

Before the skew repair (reports/eco_paths.txt) the worst path was the lane register lane_word[56] into engine 1's syndrome[88] at -23.2 ps, launched at 372.2 ps and captured at 311.8 ps, 60.4 ps apart. The repair moved its capture to 329.3 ps. In run 12 the worst path, from a write-back slot register to write_port[0], was launched at 336.0 ps and captured at 265.0 ps, 71.0 ps apart. In run 15 the spread on the ten worst paths is 36.7 to 60.6 ps.

Verdict
=======

The sign-off command gave SIGNOFF FAIL with 29 checks passed and one failed::

    FAIL  electrical   11 of 13 items passed, 1201 s
            fail slew/func/SS: 1 pins over; worst scan_out_buffer_15/Y 0.3217 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst scan_out_buffer_15/Y 0.3217 ns (at most 0.32)
    PASS  slack        45 of 45 items passed, 1209 s
    PASS  ir           2 of 2 items passed, 1766 s
    PASS  drc          3 of 3 items passed, 2691 s
    PASS  mutants      2 of 2 items passed, 2768 s
    PASS  faults       5 of 5 items passed, 92 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    SIGNOFF FAIL thames_fecd (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, record

``make signoff`` printed one line for each of its parts::

    signoff: SIGNOFF FAIL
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

The slew miss lies on the port net of scan_out[15]. Its buffer stands under dont_touch by the last flip-flop of chain 15, at (284.1, 157.1) um, and drives 351 um of wire, mostly on M6 and M7, to the pin at the south edge. The ECO stage's test input repair lifted the dont_touch and buffered the net of scan_out[14], whose buffer drove 368 um at 343 ps on the layout before, but the flow's timing put scan_out_buffer_15 just within the limit, and the buffer was under dont_touch again when the weak drivers were upsized. The flow after the release commit (14f00d3) keeps the scan_out buffers free through the upsizing as well. A scratch build of that flow at 6 threads upsized 23 drivers in its first round, against 16, and ended the ECO stage at +2.4 ps of setup and +10.0 ps of hold. The release run of that flow (run 16) passes the electrical check.

rc-correlation missed two targets, both in signoff/pending:

.. code-block:: text

   FAIL: global-route estimate within 8% of extracted capacitance on 61.9% of 8557 nets longer than 50 um, target 90%
   PASS: global-route estimate WNS -22.6 ps against extracted -23.2 ps, 0.6 ps apart, limit 20 ps
   FAIL: 142 endpoints meet the 30 ps clock tree margin at the clock tree stage and fail after routing and extraction

The stage margin rule held on run 12 and failed at 4 endpoints on run 14. On run 15 the clock tree stage's placement estimates miss the extracted slack of the endpoints below 50 ps by 34.6 ps at the median and 110.0 ps at worst, and the margin that the rule would need is 65 ps. The failing endpoints are the syndrome registers fed by lane registers of the far half and the egress read select fed by banks of the west half.

Figures
=======

=========================================  =================  =================
figure                                     func               shift
=========================================  =================  =================
setup slack, SS / TT / FF (ps)             +9.5 / +86.2 /     +255.7 / +410.9 /
                                           +109.9             +496.2
hold slack, SS / TT / FF (ps)              +25.4 / +15.6 /    +25.4 / +15.6 /
                                           +9.4               +9.4
=========================================  =================  =================

=========================================  =================
figure                                     run 15
=========================================  =================
clock skew (sign-off figure)               33.4 ps
clock slew at registers, typical corner    37.7 ps
clk_core port registers from the mean      8.8 ps (SS), 5.2 ps (FF)
static drop, VDD and VSS                   1.51%, 1.74%
power, workload at TT                      98.2 mW
SLVT share                                 20.9%
cells placed, cell area                    110,772, 15,790.5 um2
utilization, final                         66.4%
routed wire, cuts                          1,443,842 um, 1,471,920
router violations, DRC violations          0, 0
mutants caught                             28 of 30, 20 of 20 in control logic
=========================================  =================

Mutant 1 is caught by the extra run core_reset +host_pause. Mutants 13 and 24 survive, and scripts/prove_flag_reset proves that mutant 24 changes no write of the flag banks' SRAMs (doc/verification.rst, Mutants). The five deliberate faults are each caught by the check or run that the configuration names for them, and the three committed views equal those that the run built.

What was not checked
====================

The sign-off has not run on the flow after the release commit, whose views are committed. No whole sign-off ran on the layout of run 14's trials. The congestion figures are those of a fresh global route of the clock tree stage's database, not of the detailed routes.
