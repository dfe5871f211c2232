===============================================
Run 08: whole sign-off on the closure layout
===============================================

The flow of commit 10a8e6a, with the ECO stage's database as the final layout, the southwest clock entry and the clock structure of run 07, the per-layer values and the margins of 45, 30 and 10 ps of run 06, and the routing stage's setup repair confined to failing paths, was run from a clean checkout by ``make gds THREADS=6``. The whole sign-off then ran on it without ``--record`` at six cores, and the project's own checks ran beside it at two threads each. It took 35 minutes. The grid is that of run 05.

Verdict: SIGNOFF FAIL with 28 checks passed and one failed, record, because the setup slack and the wire length moved more than 2% from runs/signoff.csv, which still held run 04's figures::

    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  record       16 of 18 items passed
            fail setup_slack_ns: 0.021126, recorded as 0.004642 (within 0.0143)
            fail wire_length_um: 1.2108e+06, recorded as 1.1808e+06 (within 2.36e+04)

Every other check passed, ir among them (1.17%), so the next step is a run with ``--record`` on the release commit (run 09).

====================================  ========  =========
figure                                run 04    run 08
====================================  ========  =========
setup slack (ps)                      +4.6      +21.1
hold slack, func / shift at FF (ps)   +4.8      +7.0 / +7.0
hold slack, func / shift at SS (ps)             +25.7 / +23.5
static IR drop                        2.16%     1.17%
power (mW, workload at TT)            96.3      97.6
cell area (um2)                       15,658    15,908
wire length (m)                       1.18      1.21
checks failed                         1         1 (record)
====================================  ========  =========

The own checks on the same layout: scan shift through all 32 chains, the four-state check, skew 54.5 ps and insertion 340.7 ps at the slow corner, SLVT share 22.1%, the floorplan check, equivalence of the final netlist and the views' read-back all passed. ``make rc-correlation`` passed the WNS target (13.4 ps apart) and the stage rule (no endpoint that met the 30 ps clock tree margin fails, least extracted slack +17.0 ps) and missed the wire capacitance target with 56.7% of 6,794 long nets within 8%.

A further fit
=============

``make layer-rc`` on this layout moved the fitted capacitance per um by at most 6% (M6) and M2's resistance by 37%, and the margins derived on it were 50, 15 and 10 ps. A layout built with both in build/check2, from the same netlist, placed with +32.1 ps against +50.5 ps, routed with +2.3 ps against +17.0 ps, and broke the stage rule at ing_ready (+93.1 ps at the clock tree stage, -6.6 ps extracted before the ECO stage). Its own derivation then gave 50, 30 and 5 ps. The step from one fit to the next is thus within the noise of the layout, and the values fitted on build/rc (run 06) with the margins derived there stay in the flow. The release run retakes the correlation and the derivation.
