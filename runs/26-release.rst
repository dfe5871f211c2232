=========================
Run 26: release 2.1
=========================

Release 2.1 is a full new layout of rtl/ with the three power measures of run 25: clock gates on 2,375 register bits that load rarely, the data banks' write data held at zero outside their writes, and the power recovery stage after the ECO stage. Run 26 is ``make signoff THREADS=6 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` on a clean checkout of commit 572a721, after ``make gds views THREADS=6`` had built the layout, the GDS and the views in its empty build folder (19 min 18 s). ``make signoff`` took 71 min 54 s, beside a CI run. The views that it wrote equal those committed in 572a721, byte for byte.

.. code-block:: text

   signoff: SIGNOFF PASS
   figures: synth_cells=92923 die_area_um2=54679 cell_area_um2=15639 wire_length_um=1.1566e+06 power_mw=87.956
            setup_slack_ns=0.015185 hold_slack_ns=0.009608 bench_payload_gbps=52.05

Own checks: scan-check, xcheck, clock-report, check-vt, spare-check, equiv, layout-counts and check-views pass. Four fail:

* rc-correlation, on the wire capacitance that signoff/pending lists (wire_cap_correlation).
* power-breakdown: 87.96 mW against the target of 86.4 mW (power_target, signoff/pending).
* check-floorplan: two north-bank lanes up to 237.43 um from their farthest mouths against the lane reach of 229 um. Commit 6ca3e46 lists the miss (lane_reach), and with it ``make check-floorplan`` on this layout reports the two lanes as listed and passes (trial 2, the same layout).
* proofs: the lane gate proof stayed undecided after 600 s in frame 41 (lane_gate_proof, signoff/pending). The flag reset proof passes.

``make check-selftest`` passes on the same layout with commit 6ca3e46 (5 of 5 bad inputs caught). ``make bench-faults`` sees all five faults on rtl/ (4.8 s). ``make spare-check-selftest`` was not run: the session's time ran out after the sign-off.

Results
=======

The power parts come from ``make power-breakdown`` on the sign-off's power folder of trial 2, the same layout.

=========================================  ====================  ====================
figure                                     release 2.0 (run 24)  release 2.1 (run 26)
=========================================  ====================  ====================
sign-off verdict                           SIGNOFF PASS          SIGNOFF PASS
power, workload at TT                      96.04 mW              87.96 mW
memories (added 40.5 mW, own Liberty)      58.34 mW              58.23 mW
logic                                      14.92 mW              12.09 mW
registers, clock pin (estimate) and data   12.64 mW              9.26 mW
clock tree buffers and gates               6.51 mW               4.92 mW
repair and hold buffers                    3.30 mW               3.25 mW
standard cell leakage                      0.33 mW               0.20 mW
setup, hold (sign-off)                     +27.6 ps, +9.8 ps     +15.2 ps, +9.6 ps
clk_core skew, slow and fast               29.1 ps, 20.6 ps      30.3 ps, 24.3 ps
clk_core insertion, slow and fast          340.0 ps, 212.0 ps    336.8 ps, 218.1 ps
SLVT, LVT, RVT cells                       19.5%, 27.9%, 52.6%   6.2%, 41.2%, 52.6%
synthesized cells (sign-off's count)       95,737                92,923
cell area (sign-off)                       15,758 um2            15,639 um2
register bits behind a clock gate          61.7%                 81.6%
die                                        294.948 x 185.76 um   294.354 x 185.76 um
routed wire                                1,215,126 um          1,156,600 um
congestion median, 99th percentile, peak   20.0, 60.0, 87.8%     19.7, 58.2, 80.4%
=========================================  ====================  ====================

Not compared for lack of time: shift setup, hold buffers, utilization, static drop and the correlation figures of release 2.1, which the sign-off's ir check and make rc-correlation of this run hold in build/signoff (ir passed).

make ci on a clean clone of 6ca3e46 passed in 37 min 11 s, beside the release sign-off. The power recovery stage adds about 7 minutes to the flow.
