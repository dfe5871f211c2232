=======================================================
Run 17: the clock tree stage margin and the late leaves
=======================================================

Run 17 is a set of trials on the release 1.2 layout (run 15), aimed at the clock tree stage margin rule, which 142 endpoints break there, and at the insertion delay, which keeps 12.1 ps below its cap against the 20 ps aimed at. Each trial ran the flow at 6 threads from the release layout's synthesis or from one of its saved stages, on a copy of the repository. Slack is the flow's own at the slow corner, and the rule is judged by ``make rc-correlation`` on the routed layout before the ECO stage.

What breaks the rule
====================

Of the 142 endpoints, 123 are syndrome registers of the engines, 8 are egress_data registers of the buffer's egress read select, 10 are read_port and write_port registers of the write-back and one is u_scheduler.slot_clean. Each endpoint's worst path was timed on the clock tree stage's database with placement estimates and on the routed database with its extraction, in scratch sessions that are not kept. From the first to the second, at the median over the 142:

==========================================  ======  ===============
change                                      median  90th percentile
==========================================  ======  ===============
launch clock arrival                        +24.4   +60.6
required time (capture clock arrival)       +8.6    +13.0
data path delay                             +25.7   +52.3
==========================================  ======  ===============

The lane registers stand at the mouths of the bank channels along the north and south edges, and their clock arrives later after routing than the tree stage estimates, by more than the engines' registers in the middle band do. The data part lies in the long nets. In the routed layout of run 15 the 4,875 signal nets with more than 80 um of wire carry a median of 51 cuts per 100 um of wire (90th percentile 96), because the router steps between layers along the way, and the estimates of the earlier stages take in neither the cuts nor the detours.

Trials
======

=====  ==========================================================  =======  =====  ======  ======  ===============  =================
trial  change                                                      placed   tree   global  routed  rule (margin)    insertion, slow
=====  ==========================================================  =======  =====  ======  ======  ===============  =================
R15    run 15                                                      +39.8    +23.2  -22.4   -23.2   142 broken (30)  368.1 ps routed
A      setup margins derived on run 15: 60, 65 and 15 ps           +38.5    +13.2  -17.5   -7.9    0 broken (65)    390.2 ps routed
B      every signal net with pins over 80 um apart kept to M4 to   as R15   as R15 -63.4   stopped
       M7 from the first global route (4,126 nets)
C      clock tree and routing margins of 65 and 15 ps, placement   as R15   +10.0  -25.6   -97.7   35 broken (65)   378.9 ps routed
       as in run 15
=====  ==========================================================  =======  =====  ======  ======  ===============  =================

Trial A follows the derivation of doc/floorplan.rst (Setup margins) on run 15, which gives 60, 65 and 15 ps. Its clock tree stage repaired toward 65 ps and resized 43,419 cells, and the rule holds: no endpoint that meets 65 ps after the tree fails after routing, and the least extracted slack among them is +11.7 ps. The margins that trial A's own layout derives are 60, 35 and 5 ps. But its tree came out later at every leaf, 341.7 to 390.2 ps at the slow corner after routing against 325.3 to 368.1 ps in run 15, and its latest registers (write-back slot words behind their clock gates over the flag banks) lie 10.2 ps past the insertion cap, which the skew repair of the ECO stage cannot lower. The ECO stage was stopped.

Trial B repeats trial B of run 14 on the unit placement, with the same outcome. Global routing found 14% of the die over what detailed routing can fill (134% near (130.0, 108.3) um), the repair at global route started from -112.9 ps against -86.0 ps in run 15 and ended at -63.4 ps, and the trial was stopped before detailed routing.

Trial C kept run 15's placement and tree and raised only the later margins. The clock tree stage resized and buffered more, and global routing ended at -25.6 ps. Detailed routing then lost 72 ps on the bank reads into the egress read select:

.. code-block:: text

   u_buffer.u_bank_01.u_ram/rd_out[13] (fakeram_256x64)    239.8    595.4
   _130956_/Y (AO332x1_ASAP7_75t_SL)                        371.0    966.5
   ...
   -97.7   slack (VIOLATED)

The net of rd_out[13] runs 288.2 um to five loads, 74.8 um on M4, 86.0 um on M5 and 80.3 um on M6, with 367 cuts, mostly between M4 and M5, so its wire alone takes 371 ps. The rule broke at 35 endpoints with a margin of 65 ps, the least at -97.7 ps, and the trial was stopped in the ECO stage.

The rule therefore stays in signoff/pending. A margin large enough to hold it moved the tree past the insertion cap in the only trial in which it held, and a margin alone did not hold it on run 15's placement, where the routed delay of a long net depends on how many cuts the router gives it. Keeping the long nets on the upper layers from the start congests them.

Late leaves
===========

The ECO stage's skew repair only delayed early leaves, so the latest leaves set the insertion delay. Trial D adds two rounds ahead of the delay rounds (flow/clock_repair.tcl). A leaf net whose latest sink arrives after ``flow(clock_repair_latest)`` at the slow corner tries the threshold voltage twins of its driver, and for a buffer the other clock buffers. Of those that leave no sink before the tree's earliest at either corner and the slew within ``flow(clock_repair_slew)``, it takes the slowest that brings the net within the aim, or else the fastest that gains. The earliest leaves are then delayed to 30 ps below the new latest, as before. Trial D ran the ECO stage of this flow on run 15's routed layout.

On run 15's final layout, in a scratch session, 59 leaf nets ended after 358 ps, nearly all behind the write-back slot clock gates, and most were driven by BUFx8 cells in LVT. A BUFx12f in LVT brought such a net about 13 ps earlier and one in SLVT about 20 ps.

=====================================  ============  =============  =============
figure                                 run 16        D, aim 355 ps  D, aim 350 ps
=====================================  ============  =============  =============
late round 1: nets, drivers resized    no round      85, 85         185, 185
latest after late round 1, slow        368.1 ps      362.7 ps       365.7 ps
late round 2: nets, drivers resized    no round      38, 37         94, 82
latest after late round 2, slow        368.1 ps      361.0 ps       363.5 ps
final insertion, slow                  367.9 ps      362.8 ps       stopped
final skew, slow                       32.1 ps       31.9 ps        stopped
ECO stage setup / hold                 +2.4 / +10.0  +5.3 / +10.0   stopped
=====================================  ============  =============  =============

Each net resized in place came within the aim, but once the larger drivers were placed and routed the leaves came out about 6 ps later, and the larger drivers load the clock gates above them. An aim of 350 ps resized more than twice as many drivers and ended later than 355 ps did, so the aim is 355 ps. The final insertion of 362.8 ps keeps 17.2 ps below the cap, against 12.1 ps in run 16 and the 20 ps aimed at. Run 16's flow is that of trial D without the late rounds, on the same routed layout. The latest registers are then u_writeback.context_older and u_writeback.g_unit[0].slot_valid, which the setup round of the skew repair delays up to the tree's latest arrival. What limits the insertion is the arrival at the clock gates and buffers above the leaves, which the repair does not change.

Not run
=======

The ECO stages of trials A and C were stopped, so neither was judged at sign-off. Trial D's layout is judged by the release run that follows it.
