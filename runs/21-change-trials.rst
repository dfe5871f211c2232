========================================================
Run 21: the status header change on release 1.3's spares
========================================================

Run 21 is the set of trial patches that led to the change stage of release 1.4 (doc/flow.rst, Functional change on the spares). Every trial patched the final layout of release 1.3, rebuilt by the unchanged flow, whose final DEF hashes as run 20's (b1bb9c5c...4f04), and each ran flow/eco_patch.tcl at 6 or 8 threads on a plan from the scripts of its time. Slack is the change stage's own after extraction at the slow corner, for the whole design and for the 24 changed registers. Release 1.3's final layout has +23.7 ps of setup and +10.1 ps of hold by the same measure.

The difference
==============

The equivalence checker found 24 registers whose next state differs between the base layout's netlist and the synthesis of the changed RTL, in 6 s: the input register of the egress FIFO, u_egress.u_fifo.staged_data[16] to [39], whose word 0 of a status packet was 0 in those bits. No base net equals the select of word 0 of a status packet, and scripts/eco_diff found it as the AND of two, u_egress's _034956_ and the complement of _034432_, the shallowest of 7 pairs that give the same select (5 gates behind a register). Every changed register has base nets of its new value where the select is set (copies of WINDOW and STATUS_INTERVAL) and its old next state is 0 under the select, so each takes old | (select & value).

========================================  ==========================================================
item                                      figure
========================================  ==========================================================
changed registers                         24 (staged_data[16] to [39])
leaves of their cones                     161
base nets that depend only on them        1,205
select                                    _034956_ & !_034432_, set on 8,496 of 32,768 patterns
base slack of the changed registers       93.7 to 153.7 ps (flow/eco_slacks.tcl, extracted)
========================================  ==========================================================

Trials
======

====  ====================================================================  =====  =========  ============
plan  what changed                                                          added  setup      changed regs
====  ====================================================================  =====  =========  ============
P1    each merge on the nearest existing net of its value                   4      -169.4 ps  +15.3 ps
P2    a spare buffer beside the value net's nearest pin, where that pin     4      -6.3 ps    +16.8 ps
      stands beyond reach of the merge
P3    a spare buffer beside any pin of a net of the value, or an inverter   4      +17.7 ps   +17.7 ps
      on a net of its complement
P4    200 orders of the greedy, fewest added cells, then fewest spares      3      +9.1 ps    +9.1 ps
P5    as P4, then the shortest detours of the old next states               3      +5.8 ps    +5.8 ps
P6    as P4, then the fewest merges through XOR2, and the select from the   3      +16.1 ps   +16.1 ps
      shallowest pair of nets
P7    as P6, the detours before the XOR2 count                              3      +14.5 ps   +14.5 ps
P8    as P6, with each merge form skipped at random on a first sweep        3      +14.5 ps   +14.5 ps
P9    20,000 packings of the merges, XOR2 count, then detours               3      +9.7 ps    +9.7 ps
P10   20,000 packings, the least estimated cost of the slowest merge        3      +5.9 ps    +5.9 ps
P11   20,000 packings, the most slack left by base slack less estimate      3      +10.4 ps   +10.4 ps
P12   as P11, the estimate fitted to P11's 24 registers                     3      +15.9 ps   +15.9 ps
====  ====================================================================  =====  =========  ============

Hold stayed at +10.1 ps in every trial, on paths that the change does not touch, and the changed registers kept +44.8 to +47.1 ps.

P1 hung the merge of each WINDOW bit on the nearest existing copy of the value, a net in the scheduler, and the WINDOW register's own paths into the scheduler lost 193 ps:

.. code-block:: text

   u_ingress.window[7]$_SDFFE_PP1P_/QN (SDFHx1_ASAP7_75t_L)      51.3 fF  662.8  599.2
   rebuffer750/Y (INVx2_ASAP7_75t_SL)                            22.2 fF  285.3  724.1
   rebuffer7445/Y (BUFx3_ASAP7_75t_L)                            28.5 fF  104.9  839.7
   ...
   u_scheduler.top_row[5]$_SDFFE_PP0P_/D                                        1120.7
   -169.4   slack (VIOLATED)

A value net whose nearest pin stands beyond reach of its merge now gets a spare buffer beside that pin (P2), but near the scheduler no buffer was left and rebuffer743, an INVx1, still drove 14.9 fF into the east end. P3 takes a spare buffer beside any pin of any net of the value, or a spare inverter beside a net of the complement, and every value reached its merge through a spare (24 feeds, 32 to 150 um of new wire each).

From P4 on, the greedy tried 200 orders and kept the plan with the fewest added cells, 3. P4's and P5's worst paths ran through far merges too, and P5's ran from the select's base net through four spare gates (NOR2, INV, NOR2 and XOR2) and the select's base net, an OA21x2 with 23 loads, arrived at 716 ps. P6 built the select from the pair of base nets that stand fewest gates behind a register, and its worst path became the old next state's detour to a merge 60 um away in group spare_8_0:

.. code-block:: text

   _131730_/Y (OA331x1_ASAP7_75t_R)        7.5 fF   95.0  135.0  841.6
   spare_8_0_09/Y (AOI22x1_ASAP7_75t_L)    4.5 fF   85.0   70.4  911.9
   u_egress.u_fifo.staged_data[20]$_DFF_P_/D                      913.3
   16.1   slack (MET)

P7 and P8 varied the greedy's order of the merge forms and gave less. Which registers take the far merges decides the slack, and a count of XOR2 merges or of detours does not see which registers those are (P9, P10). P11 chose among 20,000 random packings the one that leaves the most slack at the register that keeps the least, by the register's base slack less an estimate of what its merge adds. Its first estimate (45 to 65 ps a cell and 1.2 ps/um of detour) gave +10.4 ps. The patched slack of P11's 24 registers, against their base slack, fitted a cost by master (AO22x1 40 ps + 0.9 ps/um, AOI22x1 38 + 1.1, XOR2x1 38 + 1.2, NAND2x1 0 + 1.5, NAND2x2 10 + 0.9, and an added AO21x1 beside its register 25 ps). P12 on the fitted estimate gave +15.9 ps, 5.1 ps better than its estimate, and the change stage keeps it. The fit rests on one trial, and NAND2x2 on one register.

How many cells the spares carry
===============================

Each changed register needs its own merge cell, and its cells must stand within 32 um of the register or of the driver of its old next state. The 24 registers stand at x = 278 to 281 um, within reach of the spare groups spare_9_0, spare_9_1, spare_9_2 and spare_8_0 to spare_8_2, and six of them (staged_data[25], [26], [27], [29], [30], [31]) reach only spare_9_0. A group holds six cells that can merge: two AO22, one AOI22, one XOR2 with a NOR2 for its term, and two NAND2, of which one must be the other's term gate. Every packing of the 20,000 left 3 registers to added cells. The packing was also written as a pseudo-Boolean problem (each spare in at most one merge or term, each register with at most one merge, its term gate within reach where its form needs one, a form only where its nets exist) and solved exactly in z3 in a scratch script that was not kept: at most 21 of the 24 registers can be carried, so 3 added cells are the fewest under the 32 um bound.

Equivalence
===========

``make eco-proof`` proves the patched layout of every plan equal to the synthesis of the changed RTL, register by register, in 7 to 15 s. The sign-off's own equivalence check against that synthesis (``--only equiv`` in a scratch build, on P5's layout) left 437 registers undecided after 805 s, all in the syndrome and search arithmetic of the engines, which synthesis of the changed RTL had structured differently from the base's. The change netlist of scripts/eco_synthesis, the base synthesis with the changed registers' cones copied from the new synthesis, keeps the base's structure there. The check passed on it in 82 s, and the netlist comparison proves the change netlist equal to the whole new synthesis. The same run's frozen check found the placement, pins, pin order, outline, clock tree and M8 and M9 unchanged, with 3 cells added and 237 nets routed again, and its rtl check passed in 1,001 s.

What was not tried
==================

A spare buffer on the old next state of the far merges, beside its weak driver, was not tried. Neither was a spare mix with more merge cells in the groups by the egress FIFO, which needs a new floorplan and so a new base.
