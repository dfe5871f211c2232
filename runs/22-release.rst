=====================================================
Run 22: release 1.4, the status header on the spares
=====================================================

Run 22 is the release run of release 1.4 on commit e83241e. ``make signoff THREADS=6 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` ran on a clean checkout in 66 minutes 29 seconds. It rebuilt release 1.3's final layout with the unchanged flow, checked that its final DEF hashes as run 20's, made the change of eco/ on it (doc/flow.rst, Functional change on the spares), wrote the views of the patched layout and ran the sign-off on signoff/thames_fecd_eco.toml and the own checks. A clean-checkout run of .ci/run on the same commit, which ran beside it, passed in 31 minutes 16 seconds, and one on commit c5506d5, which differs from it in documents, the picture and wire-sum options of two scripts, unused code taken out of the change scripts and the numpy install of .ci/run, passed on an otherwise idle machine in 26 minutes 56 seconds. The pictures patch.png, layout.png and placement.png of this folder were drawn from the same build by ``make eco-picture`` and scripts/picture.

Verdict
=======

.. code-block:: text

   SIGNOFF PASS thames_fecd-eco: 31 passed; not applicable: antenna, levels, record
   PASS  frozen       7 of 7 items passed, 306 s
   PASS  equiv        6 of 6 items passed, 444 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 2598 s   (28 of 30 and 20 of 20, survivors 13 and 24)
   setup/func/SS pass 0.023736 ns (at least 0), u_egress.outstanding[4]$_SDFF_PP0_/QN to u_egress.u_fifo.staged_data[19]$_DFF_P_/D
   hold/func/FF pass 0.009698 ns (at least 0), u_buffer.read_port[36]$_SDFFE_PP0P_/QN to u_buffer.read_port[37]$_SDFFE_PP0P_/SI

The frozen check compared the patched layout with release 1.3's final DEF and found the placement, pins, pin order, outline, clock tree and the M8 and M9 layers unchanged, with 3 cells added and none removed, resized or moved, and 189 nets routed differently. It keeps placement, not base_layers, because the change adds three cells (below). equiv held the layout to the change netlist and rtl to the changed RTL. Every own check passed but rc-correlation, which measures the base's stages and misses on the wire capacitance alone, as in run 20 (signoff/pending):

.. code-block:: text

   scan-check: pass on the patched layout         rc-correlation: FAIL on the base
   xcheck: pass on the patched layout             check-floorplan: pass on the base
   clock-report: pass on the patched layout       proofs: pass on the base
   check-vt: pass on the patched layout           eco-proof: pass
   equiv: pass on the patched layout              eco-check: pass
   layout-counts: pass on the patched layout      eco-mutants: pass
   check-views: pass on the patched layout

rc-correlation, check-floorplan and proofs read the placed, clock tree and routed databases and the RTL of rtl/, which the change does not rebuild, so they judge the base. The proofs cover mutants 13 and 24 of fecd_clock_gate and fecd_buffer, which the change leaves as they are, and the sign-off's mutants check on the patched copy of the sources left the same two survivors.

The change
==========

.. image:: patch.png
   :alt: the patched layout with the 56 spares used in yellow, the 3 added cells in red and the wires of the 121 nets that the plan names, by layer

The change stage found the 24 changed registers (staged_data[16] to [39] of the egress FIFO), built the select from _034956_ and the complement of _034432_, and placed the change as trial P12 of run 21 did, with the same result. 56 of the 600 spares are wired in, and three registers take an added AO21x1:

========================  ===============================  =====  ==================================================
use                       masters                          cells  groups
========================  ===============================  =====  ==================================================
select, its buffer and    NOR2x2, BUFx4, INVx4             3      spare_9_0
complement
merges                    AO22x1 8, AOI22x1 5, XOR2x1 5,   21     spare_8_0, spare_8_1, spare_9_0 to spare_9_3
                          NAND2x2 2, NAND2x1 1
term gates                NOR2x2 4, NOR2x1 1, NAND2x1 2,   8      spare_8_0, spare_9_0 to spare_9_3
                          NAND2x2 1
drives of value nets      BUFx4 8, BUFx2 6, INVx4 4,       24     spare_3_3, spare_6_2, spare_7_2, spare_7_3,
                          INVx2 6                                 spare_8_2, spare_8_3, spare_9_2, spare_9_3
added cells               AO21x1                           3      staged_data[28], [30] and [31]
========================  ===============================  =====  ==================================================

Every merge and term gate stands within 32 um of its register or of the driver of its old next state (7.2 to 31.9 um), and every drive of a value net within 32 um of the pin of the net that it buffers (6.5 to 31.9 um). The detours of the old next states through their merges are 13.9 to 63.2 um. The plan's record (build/eco/difference/record.json) lists each spare with its master, group, distance and the register it mends. For the three added cells, no spare that can merge was left within reach: staged_data[31] reaches only spare_9_0, staged_data[30] spare_9_0 and spare_9_1, and staged_data[28] spare_8_0, spare_9_0 and spare_9_1, and every cell of those groups that can merge or be a term gate is used. 544 spares are left:

========================  ================================================================
groups                    spares left
========================  ================================================================
spare_9_0                 INV 2, BUF 1, DFFASRHQN 2
spare_9_1                 INV 3, BUF 2, NOR2 1, DFFASRHQN 2
spare_9_2                 NOR2 1, DFFASRHQN 2
spare_9_3                 NAND2 2, NOR2 1, AOI22 1, AO22 2, DFFASRHQN 2
spare_8_0                 INV 3, BUF 2, NAND2 2, NOR2 1, DFFASRHQN 2
spare_8_1 to spare_8_3,   every cell of the mix but the drives and merges named above
spare_7_2, spare_7_3,
spare_6_2, spare_3_3
the other 28 groups       the whole mix (15 cells each)
========================  ================================================================

The stage touched 133 nets: 59 new ones, the 62 existing nets that the plan names, and 12 tie nets that lost spare inputs. It destroyed the wires of the 74 existing ones and routed all 133, keeping the 28 whose pins spread over 80 um to M4 to M7. The new nets have 2,543 um of wire, and the 62 named existing nets went from 2,008 to 3,016 um, so the routed wire grew by 3,556 um to 1,218,007 um. The longest new value net runs 182 um from its drive in spare_3_3 to its merge.

Slack of the changed registers in ps at the slow corner, on the base (flow/eco_slacks.tcl) and on the patched layout, by the global-route estimate and after extraction (reports/eco_patch_estimate.txt and eco_patch_extracted.txt):

=====================  =====  ========  =========  ========  =========
register               base   setup     setup      hold      hold
                              estimate  extracted  estimate  extracted
=====================  =====  ========  =========  ========  =========
staged_data[21]        115.0  -1.7      15.9       80.4      77.4
staged_data[24]        118.2  -22.5     18.4       60.5      55.7
staged_data[19]        116.1  5.4       18.5       80.3      79.7
staged_data[20]        121.4  -10.2     20.2       82.9      79.1
staged_data[22]        118.2  3.6       20.2       58.1      55.3
staged_data[38]        128.5  17.3      32.2       59.0      59.2
staged_data[36]        128.6  39.4      35.8       74.3      79.3
the other 17           93.7   26.1      43.9       45.6      46.2
                       to     to        to         to        to
                       153.7  90.0      92.9       91.9      88.7
=====================  =====  ========  =========  ========  =========

The estimate of global routing is up to 41 ps pessimistic here, and the change stage judges the extracted figures. The worst changed register keeps 15.9 ps by the flow's extraction and 23.7 ps by the sign-off's, where release 1.3's worst path, at 25.8 ps, ran from bank 19's read data to the write-back. The design's hold slack is that of paths the change does not touch.

Spares used
===========

Each spare of the change, with its distance to the register or driver that it mends (a merge or term gate) or to the pin of the net that it drives (a drive), from the plan's record:

============  =======  =========  ====  ==================================
spare         master   group      um    mends
============  =======  =========  ====  ==================================
spare_9_0_08  NOR2x2   spare_9_0  15.2  select
spare_9_0_04  BUFx4    spare_9_0  1.6   select drive
spare_9_0_02  INVx4    spare_9_0  2.2   select complement
spare_9_0_05  NAND2x1  spare_9_0  16.1  staged_data[26] (merge)
spare_9_0_06  NAND2x2  spare_9_0  15.8  staged_data[26] (select and value)
spare_9_2_03  BUFx2    spare_9_2  27.8  staged_data[26] value (drive)
spare_9_0_10  XOR2x1   spare_9_0  15.9  staged_data[27] (merge)
spare_9_0_07  NOR2x1   spare_9_0  17.3  staged_data[27] (select and value)
spare_9_2_00  INVx2    spare_9_2  28.1  staged_data[27] value (drive)
spare_9_0_09  AOI22x1  spare_9_0  17.5  staged_data[29] (merge)
spare_9_2_02  INVx4    spare_9_2  26.4  staged_data[29] value (drive)
spare_9_2_04  BUFx4    spare_9_2  26.0  staged_data[31] value (drive)
spare_9_1_06  NAND2x2  spare_9_1  18.4  staged_data[16] (merge)
spare_9_1_05  NAND2x1  spare_9_1  18.7  staged_data[16] (select and value)
spare_9_2_01  INVx2    spare_9_2  30.6  staged_data[16] value (drive)
spare_9_1_10  XOR2x1   spare_9_1  15.8  staged_data[17] (merge)
spare_9_1_08  NOR2x2   spare_9_1  16.8  staged_data[17] (select and value)
spare_9_3_04  BUFx4    spare_9_3  10.2  staged_data[17] value (drive)
spare_9_1_09  AOI22x1  spare_9_1  31.1  staged_data[22] (merge)
spare_9_3_03  BUFx2    spare_9_3  6.5   staged_data[22] value (drive)
spare_9_0_12  AO22x1   spare_9_0  11.6  staged_data[23] (merge)
spare_9_3_00  INVx2    spare_9_3  7.5   staged_data[23] value (drive)
spare_9_0_11  AO22x1   spare_9_0  12.4  staged_data[25] (merge)
spare_9_3_01  INVx2    spare_9_3  7.5   staged_data[25] value (drive)
spare_9_3_02  INVx4    spare_9_3  11.7  staged_data[30] value (drive)
spare_9_2_10  XOR2x1   spare_9_2  22.8  staged_data[33] (merge)
spare_9_2_08  NOR2x2   spare_9_2  23.9  staged_data[33] (select and value)
spare_8_3_04  BUFx4    spare_8_3  30.5  staged_data[33] value (drive)
spare_9_1_11  AO22x1   spare_9_1  7.2   staged_data[34] (merge)
spare_8_3_03  BUFx2    spare_8_3  30.2  staged_data[34] value (drive)
spare_9_2_11  AO22x1   spare_9_2  22.4  staged_data[36] (merge)
spare_7_3_04  BUFx4    spare_7_3  9.9   staged_data[36] value (drive)
spare_9_2_06  NAND2x2  spare_9_2  25.6  staged_data[39] (merge)
spare_9_2_05  NAND2x1  spare_9_2  25.9  staged_data[39] (select and value)
spare_7_2_04  BUFx4    spare_7_2  31.9  staged_data[39] value (drive)
spare_9_1_12  AO22x1   spare_9_1  20.1  staged_data[18] (merge)
spare_7_3_03  BUFx2    spare_7_3  30.7  staged_data[18] value (drive)
spare_8_0_11  AO22x1   spare_8_0  31.2  staged_data[19] (merge)
spare_7_3_02  INVx4    spare_7_3  30.7  staged_data[19] value (drive)
spare_8_0_10  XOR2x1   spare_8_0  30.7  staged_data[20] (merge)
spare_8_0_08  NOR2x2   spare_8_0  31.8  staged_data[20] (select and value)
spare_8_2_04  BUFx4    spare_8_2  16.4  staged_data[20] value (drive)
spare_8_0_12  AO22x1   spare_8_0  31.8  staged_data[21] (merge)
spare_6_2_04  BUFx4    spare_6_2  26.0  staged_data[21] value (drive)
spare_8_0_09  AOI22x1  spare_8_0  31.9  staged_data[24] (merge)
spare_7_2_03  BUFx2    spare_7_2  22.8  staged_data[24] value (drive)
spare_6_2_03  BUFx2    spare_6_2  18.8  staged_data[28] value (drive)
spare_9_2_09  AOI22x1  spare_9_2  26.2  staged_data[38] (merge)
spare_8_3_02  INVx4    spare_8_3  25.6  staged_data[38] value (drive)
spare_9_3_10  XOR2x1   spare_9_3  26.7  staged_data[32] (merge)
spare_9_3_08  NOR2x2   spare_9_3  27.8  staged_data[32] (select and value)
spare_3_3_04  BUFx4    spare_3_3  10.0  staged_data[32] value (drive)
spare_9_2_12  AO22x1   spare_9_2  25.2  staged_data[35] (merge)
spare_8_3_01  INVx2    spare_8_3  25.6  staged_data[35] value (drive)
spare_8_1_09  AOI22x1  spare_8_1  31.0  staged_data[37] (merge)
spare_8_3_00  INVx2    spare_8_3  27.0  staged_data[37] value (drive)
============  =======  =========  ====  ==================================

Nets routed again
=================

The 59 new nets are eco_select_raw, eco_select and eco_select_n, the merge output eco_staged_data_N__next of each register, the term eco_staged_data_N__term of each NAND2 and XOR2 merge and eco_feed_SPARE of each drive. The 62 existing nets that the plan names are the old next states and the value nets that the merges and drives read, the two select nets of the base and the tie-high nets of the groups whose AO22 merges take a constant 1:

.. code-block:: text

   _034432_ _034957_ _034969_ _045710_ _045713_ _045714_ _045717_ _045720_ _045722_ _045723_ _045763_
   _045783_ _045786_ _045790_ _045792_ _045793_ _045796_ _045798_ _045799_ _045801_ _045802_ _045804_
   _045805_ _045807_ _045830_ _045833_ _045834_ _045874_ _047160_ _059843_ _059845_ _059881_ _061123_
   _061124_ net12040 net12041 net13092 net13096 net13415 net15012 net16820 net17882 net17968 net17980
   net19541 net658 net664 net671 net691 net697 net730 net738 net7425 net7426 net743 net7445 net746 net9972
   spare_8_0_high spare_9_0_high spare_9_1_high spare_9_2_high


Release 1.3 against release 1.4
===============================

====================================  ====================  ====================
figure                                release 1.3 (run 20)  release 1.4 (run 22)
====================================  ====================  ====================
sign-off verdict                      SIGNOFF PASS          SIGNOFF PASS
setup, hold (sign-off)                +25.8 ps, +9.6 ps     +23.7 ps, +9.7 ps
shift setup                           +251.8 ps             +251.8 ps
clk_core skew, slow and fast          30.3 ps, 22.0 ps      30.1 ps, 22.0 ps
clk_core insertion, slow and fast     317.0 ps, 196.3 ps    317.0 ps, 196.3 ps
port registers from the mean arrival  4.9 ps                5.0 ps
placed cells                          107,987               107,990
cell area                             15,633.7 um2          15,634.0 um2
spares used, left                     0, 600                56, 544
nets routed again by the change       none                  133 (189 changed)
routed wire                           1,214,451 um          1,218,007 um
power, workload at TT                 96.1 mW               96.1 mW
static drop, VDD and VSS              0.91%, 1.00%          0.91%, 1.00%
SLVT share                            20.2%                 20.2%
synthesized cells (files.synth)       95,738                95,836
====================================  ====================  ====================

The setup slack falls by 2.1 ps because the worst path now runs through a merge 31 um from its register, and the figures of the clock tree do not move, since no clock net and no register moved. files.synth of release 1.4 is the change netlist, which keeps the base cells that fed only the old next states beside the copied cones, so it counts 98 more cells than the base synthesis.

What did not run or is not judged
=================================

The change stage's global-route estimate is not a check, and the change stage does not repair timing. No figure of the base's own stages (stage margins, wire capacitance correlation, floorplan check) was measured again on the patched layout, since the change rebuilds none of them. The release run's CI run shared the machine with it, so its time is longer than on an idle machine.
