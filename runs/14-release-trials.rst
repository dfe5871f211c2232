=======================================================
Run 14: the first release run of 1.2 and its follow-up
=======================================================

Run 14 ran ``make signoff THREADS=6 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` on a clean checkout of commit ec54bc5, the flow of run 13 with the unit regions, the clock length bounds and both clock repair marks. The layout equalled trial layout C1 of the same commit at 6 threads byte for byte (final DEF), so the layout figures below are those of both. The sign-off stopped when the disk filled during its later checks, so the mutants, faults and drc checks did not run, and the run has no verdict. The trials that followed were built from its synthesis, each on a copy of the repository, and judged at global route and after the ECO stage.

What run 14 showed
==================

The flow's own timing ended at +0.4 ps of setup and +10.0 ps of hold after the ECO stage, with 31.2 ps of clk_core skew and 359.7 ps of insertion at the slow corner (24.7 ps and 230.1 ps at the fast corner). Of the checks that ran, lock, rebuilt, placement, size, structure, design, grid, macros, crossings, coverage, lvs, bench (16 of 16), equiv, power, parasitics, slack (45 of 45), corners, routing and gatesim passed. Two failed:

.. code-block:: text

   FAIL  electrical   slew/func/SS: INVx1 _100177_ at (109, 68) um drives 108 um of wire to rebuffer10370 at (217, 68) um, 566 ps at its input against 320 ps
   FAIL  ir           drop/VSS 2.205% (15.4 mV) at (282.9, 181.4) um

The slew miss lies on the test_mode tree. test_mode is held at a constant in both modes, so the flow's timer gives its buffer tree no slew, and only the scan_en tree was repaired with its case analysis lifted. The sign-off times the slew on that tree from the port's driving cell.

The drop lies in the northeast corner of the core, east of the north bank row, where 2,542 cells (the second write-back unit and repair buffers) stand between y = 141.6 and 183.6 um. The M8 strap pairs start at 4 um from the core's south edge with a pitch of 16 um, so the last ground strap lies at 168 um and the top rows are up to 13.4 um from it, while the last supply strap lies at 180 um.

``make rc-correlation`` failed the stage margin rule at 4 endpoints, which met the 30 ps margin after the clock tree and failed by 0.4 to 4.3 ps after routing: u_scheduler.slot_clean (+45.2 to -4.3 ps) and the syndrome registers 42, 87 and 126 of engine 0, fed by lane registers of the northeast channels (+55 to +62 ps before). The wire of such a lane net was estimated at 25.8 fF and extracted at 39.5 fF.

Trials
======

Each trial changed the flow and ran it again from the synthesis at 6 threads. Slack is the flow's own at the slow corner.

=====  ========================================================  =======  =====  ======  ======  ===========================
trial  change                                                    placed   tree   global  routed  ECO stage
=====  ========================================================  =======  =====  ======  ======  ===========================
R14    run 14                                                    +34.3    +14.1  -20.1   -4.3    +0.4
A      M8 pairs 3.6 um apart, centred, 12 pairs                  +35.3    +25.1  -25.2   -49.1   -82.0
B      as A, and every signal net with pins over 80 um apart     as A     as A   -48.7   -67.3   not run
       kept to M4 to M7 in the routing stage
V1     run 14's grid and one more ground strap on M8 at 176 um   +39.8    +23.2  -22.4   -23.2   see below
=====  ========================================================  =======  =====  ======  ======  ===========================

Trial A's ECO stage ran one round and upsized the drivers of long nets above 190 ps of slew (319 of them). Every grid change gave a new placement, because global placement reads the routing capacity that the grid's via stacks leave on M6 and M7, and each new placement routed differently. The worst paths of A and V1 after routing were the lane registers into the syndrome registers of the far engine and the bank reads into the egress read select. In A the lane net of the worst path (net11301, 171.6 um) ran 125.3 um on M2 with 239 cuts between M2 and M3, and its wire took 290.6 ps. Over the 4,958 nets of A longer than 80 um, 44.1 mm of wire lay on M2 and 41.2 mm on M3, with 83,448 cuts between them, and 337 of those nets had more than 40 um of M2.

Trial B kept such nets to M4 to M7 from the start of routing. Their M2 wire fell to 8.5 mm and the cuts between M2 and M3 to 41,125, but global routing found 15% of the die over what detailed routing can fill (137% at the worst spot), detailed routing took 21 minutes instead of 5, and the routed slack fell to -67.3 ps on a lane net of 150.6 um that ran in steps between M4 and M5 with 102 cuts.

ECO stage trials
================

The ECO stage was run on trial V1's routed layout with each change in turn.

=====  ===================================================================  ==========================  ======
trial  ECO stage                                                            setup after each round      hold
=====  ===================================================================  ==========================  ======
D      run 14's (one round)                                                 -37.0                       +9.9
E      one round, drivers of long nets upsized above 256 ps                 -46.3                       +9.9
F      as E in rounds of at most three                                      -46.3, -8.1, -50.4          +10.0
G      as F, and the test input trees repaired for slew                     -43.2, -6.6, -6.6           +10.0
=====  ===================================================================  ==========================  ======

Every trial ended on the bank reads of u_bank_08 into u_buffer.egress_data, and in D the read net of rd_out[55] (211.7 um) had been routed again by the ECO stage along M2 and M3 with 124 cuts between them and 68 between M3 and M4, where the routed layout had it on M4 to M7. Its wire took 292.4 ps. In F the third round changed one cell and routed two nets again, and the setup slack fell from -8.1 to -50.4 ps on the same bank's rd_out[28]. In G the test input repair found 4 slew misses in its first round and mended 3 of them with 3 resized cells and 2 buffers. The last, at scan_out_buffer_14, stayed.

The ECO stage of G left the layout of V1 with the static drop within its limit. The sign-off's ir check on G's final layout (-D build, --only ir, 1,241 s) passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1241 s
           drop/VDD  1.5089 % (at most 2), 10.6 mV at clkbuf_leaf_65_clk_core (13.446, 19.17)
           drop/VSS  1.7386 % (at most 2), 12.2 mV at rebuffer14717 (13.878, 18.9)

The worst drop now lies in the southwest corner by the clock entry, and the northeast corner is no longer the worst point on either rail.

The sign-off's electrical check on A's final layout (--only electrical, 900 s) failed at 6 pins at the slow corner. Two of them lie on the same test_mode net as in run 14 (rebuffer17425/A at 467 ps and _125930_/A2 at 438 ps, behind the INVx1 rebuffer5 at the same place), whose slew the flow's timer gives as 157 and 7 ps because the case analysis stops it at the port. Two are the inputs of the OA331 at the end of net11301, at 366 ps, and the flow's own extraction puts them at 429 ps. The last is the port buffer scan_out_buffer_14 at 348 ps.

Trial H ran G's ECO stage with every signal net whose pins lie more than 80 um apart bounded to M4 to M7. The router then took all 4,011 of them anew in the first round, and after 19 minutes its first pass had not ended, so the trial was stopped. The bound is now given only to the long nets that a round routes again.

Trial I gave the bound only to the long nets that a round routes again, 80 of the 701 nets of the first round and 12 of the 310 of the second. The bank read nets stayed on the upper layers, and the second round ended above zero:

.. code-block:: text

   flow: long nets: 80 of 701 nets routed again kept to M4-M7
   flow: eco: round 1, setup -9.9 ps, tns -38.7 ps, hold 9.9 ps
   flow: long nets: 12 of 310 nets routed again kept to M4-M7
   flow: eco: round 2, setup 6.3 ps, tns 0.0 ps, hold 10.0 ps

=====  ===================================================================  ==========================  ======
trial  ECO stage                                                            setup after each round      hold
=====  ===================================================================  ==========================  ======
I      as G, the best round kept, the driver's own slew counted, and the    -9.9, +6.3                  +10.0
       long nets that a round routes again kept to M4 to M7
=====  ===================================================================  ==========================  ======

What followed
=============

The flow of the next release run has:

* one more ground strap on M8 at 176 um from the core's south edge (flow/pdn.tcl), half a pitch above the last ground strap;
* the test input trees repaired for slew with their case analysis lifted in each ECO round (repair_test_inputs in flow/common.tcl);
* drivers of nets with more than 80 um of wire upsized where the extracted slew passes 256 ps, 80% of the limit;
* ECO rounds, at most three, each written out, and the round with the best setup slack kept as the final layout;
* the long signal nets kept to M4 to M7 when the ECO stage routes them again (the hook long_nets), not in the routing stage.

What was not checked
====================

No sign-off ran on the trial layouts apart from the electrical check on A's final layout and the ir check on G's.  The stage margin rule was checked only on A, where 211 endpoints that met the clock tree margin failed after routing, almost all of them syndrome registers fed by lane nets longer than 100 um.
