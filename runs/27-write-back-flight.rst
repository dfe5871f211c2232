============================================
Run 27: write-back flight under dense errors
============================================

Release 2.1 let a corrected decode stay in flight past its tick plus 62 cycles when the errors were dense and the rows came fast. The specification bounds the flight at 62 cycles, and the scheduler gives a decode's flight entry to the next decode 64 cycles after its tick. A decode released at tick + 63 or later therefore cleared the entry of the decode that had taken it over, and that decode then stood outside the overlap and finality checks for the rest of its flight. This run reproduced the fault with a new stress testbench, changed the write-back's ports, and built release 2.2 from the change.

Reproduction
============

The sign-off runs never showed the fault. Their longest flights, read by a scratch monitor on the flight entries, were 62 cycles in the correctable run and 60 in the workload run. ``make stress`` (doc/verification.rst, Stress runs) drives rows at the port's full rate with a host that takes 97% of the egress cycles. On release 2.1's RTL all three loads fail:

.. code-block:: text

   FAIL full    flight_max 63   exit 1, ERROR: flight_monitor.sv:55: flight entry 9: the decode of row 337 (modulo 400)
                                from the tick in cycle 35556 is still in flight in cycle 35619, 63 cycles after its tick
   FAIL paced   flight_max 63   exit 1, ERROR: flight_monitor.sv:55: flight entry 12: ... row 220 ... 63 cycles after its tick
   FAIL banked  flight_max 64   exit 1, ERROR: flight_monitor.sv:55: flight entry 9: ... row 205 ... 63 cycles after its tick

In the banked load 7 decodes outlived the bound, 2 of them until their entries were set again, and the scheduler's assertion and the write-back's order assertion fired with them.

Diagnosis
=========

Traces of the late decodes showed three causes, in this order of weight.

* The last words of a decode are found in the last columns of its search, at the decision. Each then needs a read and, four cycles later, a write in its bank. The decode reads take a bank in up to 7 of 12 cycles, and the ingress takes up to 3 words of a bank in each row, so a bank had as few as 2 free cycles in the 12 after the decision.
* Each write port served the even or the odd slots. Two ready words of one parity waited for one port while the other stood idle, and the lowest-slot rule sent words of idle banks ahead of words whose bank had several words left.
* The age of a decode, 4 bits of ticks, wrapped at tick + 61, and a late decode then lost its bank to a younger one.

Measures
========

Each measure was tried in the simulator on the sign-off runs, on scratch loads of dense errors and on the stress loads, and the longest flight compared. The layout trials ran ``make route`` at THREADS=6 on worktrees.

==========================================================================  ===========================================================
measure                                                                     result
==========================================================================  ===========================================================
age counting on past 15 ticks, write ports taking any slot (serial picks)   the tail of flights of 59 cycles and more halved; routed
                                                                            WNS -146.7 ps, the second pick waiting on the first's bank
read port for odd slots skipping the even port's bank                       no gain; routed WNS -215.0 ps on the read port path, dropped
a write issued in the cycle in which its read data returns                  every write one cycle earlier; kept
ingress taking words for banks that the write-back still has to read or    no change on the stress loads, 4 more levels on the ingress
write only when it has no other                                             pick (global route -14.3 ps in u_buffer), dropped
the same, but holding such words back outright                              longest flights 56 to 58 cycles, but ing_ready fell inside a
                                                                            packet in the workload run; dropped
write picks found per decode in parallel, port state held one-hot           routed WNS -2.9 ps, +3.4 ps after the ECO stage
words whose bank holds another unwritten word of the decode first           216 of 216 stress runs of other seeds within the bound;
                                                                            without it 6 of 72 (seeds 8200 to 8223) ended at 63 or 64
==========================================================================  ===========================================================

The read port skip and both forms of the ingress rule were removed again. The change adds 4,854 synthesized cells and 486 um2 of cell area to release 2.1 (the sign-off's counts below), so at 63.0% utilization the core came out 292.03 um wide and the die 55,052 um2, over the goal of 55,000 um2 (floorplan of a trial synthesis). The outline now takes 63.2% (flow/settings.tcl), which gives 295.92 x 185.76 um.

The bound is not proven. The stress runs reach it exactly in most runs of the full and paced loads (flight_max 62), so the design meets it without a cycle to spare on these loads.

Release 2.2
===========

Release 2.2 is a full new layout of rtl/ with the changed write-back. ``make gds views THREADS=6`` ran on a clean checkout of commit 7e4ad1e (25 min 33 s), the views were committed (d177e67), and ``make signoff THREADS=6 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` ran on the same checkout at commit 793eb22, whose build stamps left the layout as it was (62 min 54 s with the own checks).

.. code-block:: text

   signoff: SIGNOFF PASS thames_fecd: 30 passed; not applicable: frozen, antenna, levels, record
   figures: synth_cells=97777 die_area_um2=54970 core_area_um2=52908 cell_area_um2=16125 wire_length_um=1.2517e+06
            power_mw=88.886 setup_slack_ns=0.010339 hold_slack_ns=0.009803 bench_payload_gbps=52.05

Own checks: scan-check, xcheck, clock-report, check-vt, check-floorplan, spare-check, equiv, layout-counts, proofs, stress and check-views pass. The lane gate proof, undecided after 600 s on release 2.1, was proved in 523 s. check-floorplan passes with the lane reach listed: g_phase[2].g_lane[1] stands up to 229.48 um from its farthest mouth against 229 um (signoff/pending, lane_reach). Two fail on items that signoff/pending lists:

* rc-correlation: 53.0% of the 7,044 nets longer than 50 um within 8% (wire_cap_correlation). Its WNS check passes, the global-route estimate at -2.2 ps against 6.0 ps extracted.
* power-breakdown: 88.89 mW against the target of 86.4 mW (power_target).

=========================================  ====================  ====================
figure                                     release 2.1 (run 26)  release 2.2 (run 27)
=========================================  ====================  ====================
sign-off verdict                           SIGNOFF PASS          SIGNOFF PASS
longest flight, make stress                63, 63, 64 (fail)     62, 62, 61
setup, hold (sign-off)                     +15.2 ps, +9.6 ps     +10.3 ps, +9.8 ps
shift setup, slow corner                   not compared          +280.4 ps
stage slacks, placed, clock tree, routed   not compared          +20.0, -5.1, +6.0 ps (ECO stage +5.8)
clk_core skew, slow and fast               30.3 ps, 24.3 ps      32.9 ps, 24.3 ps
clk_core insertion, slow and fast          336.8 ps, 218.1 ps    331.7 ps, 211.5 ps
SLVT share                                 6.2%                  7.4%
synthesized cells (sign-off's count)       92,923                97,777
cell area (sign-off)                       15,639 um2            16,125 um2
die                                        294.354 x 185.76 um   295.92 x 185.76 um
utilization, floorplan and final           not compared          63.5%, 66.1%
routed wire                                1,156,600 um          1,251,700 um
congestion median, 99th percentile, peak   19.7, 58.2, 80.4%     20.0, 66.7, 88.5%
static drop, VDD and VSS                   not compared          0.98%, 0.94%
power, workload at TT                      87.96 mW              88.89 mW
=========================================  ====================  ====================

The change costs 4,854 synthesized cells, 486 um2 of cell area, 4.9 ps of setup slack and 0.93 mW, and the stage slacks show the clock tree stage 5.1 ps short of zero, which the routing stage and the ECO stage recovered. ``make ci`` on a clean clone of 793eb22 passed in 41 min 19 s beside the sign-off.

After the sign-off, ``make check-selftest`` (5 of 5 bad inputs caught) and ``make spare-check-selftest`` (the damaged layout ended with exit 1) passed on the release build, and ``make bench-faults`` saw all five faults on rtl/, as the sign-off's faults check did. The power of the change was not split by ``make power-breakdown`` into parts beyond its total.
