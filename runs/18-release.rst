====================================
Run 18: release 1.2 with late leaves
====================================

Run 18 is the release run of release 1.2 on commit 4800aaa, which adds two things to commit 57e2b37 of run 16: the late leaf rounds of the ECO stage's skew repair (run 17) with the timing models of their layout, and the proof for mutant 13 (scripts/prove_lane_gate), which ``make signoff`` now runs among its own checks as ``make proofs``. ``make signoff THREADS=6 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` ran on a clean checkout in 67 minutes 55 seconds, while a clean-checkout run of .ci/run on the same commit passed beside it in 29 minutes 36 seconds. ``make layout-picture`` then drew the pictures of this folder from the same build.

The synthesis, placement, clock tree and routed layout equal those of runs 15 and 16 (placed DEF compared byte for byte with run 16's build), since only the ECO stage changed. The final DEF equals that of trial D of run 17, from which the committed timing models were taken.

ECO stage
=========

.. code-block:: text

   flow: clock repair: before, clk_core skew 42.9 ps at slow (325.3 to 368.1 ps), 35.4 ps at fast (202.5 to 237.9 ps), setup -23.2 ps, tns -861.8 ps, hold 9.5 ps
   flow: clock repair: late round 1, 85 clock nets end after 355.0 ps, 85 drivers resized, 0 still later
   flow: clock repair: late round 2, 38 clock nets end after 355.0 ps, 37 drivers resized, 1 still later
   flow: clock repair: round 2, clk_core skew 30.0 ps at slow (331.0 to 361.0 ps), 30.1 ps at fast (205.2 to 235.3 ps), setup -20.0 ps, tns -843.8 ps, hold 7.2 ps
   flow: clock repair: setup round, clk_core skew 31.6 ps at slow (331.0 to 362.6 ps), 30.1 ps at fast (205.2 to 235.3 ps), setup -8.4 ps, tns -54.8 ps, hold 7.2 ps
   flow: eco: round 1, setup -5.8 ps, tns -5.8 ps, hold 10.0 ps
   flow: eco: round 2, setup 5.3 ps, tns 0.0 ps, hold 10.0 ps

Verdict
=======

The sign-off command gave SIGNOFF PASS with 30 checks passed and none failed::

    PASS  electrical   13 of 13 items passed, 854 s
    PASS  slack        45 of 45 items passed, 856 s
    PASS  ir           2 of 2 items passed, 1529 s
    PASS  drc          3 of 3 items passed, 2426 s
    PASS  mutants      2 of 2 items passed, 2507 s
    PASS  faults       5 of 5 items passed, 88 s
    SIGNOFF PASS thames_fecd: 30 passed; not applicable: frozen, antenna, levels, record

The mutants check caught 28 of 30 and 20 of 20 in control logic, with mutants 13 and 24 surviving as in run 16, and the faults check caught all five faults. The rebuilt check found the committed abstract and both timing models equal to those that the run built.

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

The block is therefore not signed off. The two misses of rc-correlation are those of runs 15 and 16, the wire capacitance correlation (61.9%) and the clock tree stage margin rule (142 endpoints), which stand in signoff/pending with the attempts of run 17.

Figures
=======

=========================================  =================  =================
figure                                     run 16             run 18
=========================================  =================  =================
setup slack, sign-off                      +8.2 ps            +11.0 ps
hold slack, sign-off                       +9.4 ps            +9.8 ps
worst slew, slow corner                    310.2 ps           310.2 ps
clk_core insertion, slow (clock report)    367.9 ps           362.8 ps
clk_core insertion, fast (clock report)    237.7 ps           235.3 ps
clk_core skew, slow and fast               32.1 ps, 30.6 ps   31.9 ps, 30.1 ps
clock skew (sign-off figure)               33.3 ps            31.1 ps
clock slew at registers, TT                37.7 ps            37.1 ps
clk_core port registers from the mean, SS  8.8 ps             8.2 ps
static drop, VDD and VSS                   1.51%, 1.74%       1.53%, 1.59%
power, workload at TT                      98.2 mW            98.2 mW
clock power, workload at TT                6.82 mW            6.85 mW
SLVT share                                 20.9%              20.9%
cell area                                  15,790.6 um2       15,792.3 um2
routed wire                                1,443,870 um       1,444,081 um
mutants caught                             28 of 30           28 of 30
=========================================  =================  =================

The insertion keeps 17.2 ps below the 380 ps cap at the slow corner, against the 20 ps aimed at. The latest registers are now u_writeback.context_older[12] and [14] and u_writeback.g_unit[0].slot_valid[13], at 362.8 ps. Both rails' worst drop stays at the clock entry in the southwest corner, on VSS at clkbuf_7_1__f_clk_core (8.3, 18.9) um, where run 16 had rebuffer14717 (13.9, 18.9) um, and on VDD at u_buffer.pool_address[46] (13.5, 32.1) um.

What was not checked
====================

The own checks that read the routed database before the ECO stage (rc-correlation, check-floorplan) see the same layout as in runs 15 and 16 and give the same figures.
