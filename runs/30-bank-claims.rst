=========================
Run 30: write-back claims
=========================

The specification bounds every decode's flight at its tick plus 62 cycles. On commit 1843c41 (release 2.2's write-back with the ports of run 29) a decode whose first pass corrects 8 words of its own row, three of them in columns 0, 3 and 6, could stay in flight until tick + 63 at ENGINES = 2, 3 and 4. Those three words lie in one data bank. This run added loads of that kind to the stress runs, gave the write-back a claim on the banks of a committed decode, and laid out and signed off the result at ENGINES = 2.

Reproduction
============

The new loads (doc/verification.rst, Stress runs) give each of 1,200 rows after 392 clean ones 8 errors, in columns 0, 3 and 6 and in 5 columns drawn for each row from the other 12, with a row every 37 (triple), 40 (sparse) or 26 cycles (close). On a copy of commit 1843c41's RTL (``make stress STRESS_ROOT=...``):

.. code-block:: text

   FAIL triple   engines 2  flight_max 63  ERROR: flight_monitor.sv:55: flight entry 9: the decode of row 125
                                           (modulo 400) from the tick in cycle 25892 is still in flight in cycle 25955
   FAIL sparse   engines 2  flight_max 63  ... flight entry 3: ... row 147 ... 63 cycles after its tick
   FAIL close    engines 2  flight_max 63  ... flight entry 9: ... row 21 ... 63 cycles after its tick
   ERROR: .../rtl/fecd_scheduler.sv:555: [ProcAssertFail] immediate assertion failed

triple and sparse fail at three and four engines as well, and close at four. Their seeds were picked as ones that fail at every count, since most seeds pass: with 32 error seeds each (8100 to 8131), triple failed 1, 2 and 19 runs and sparse 1, 1 and 16 at ENGINES = 2, 3 and 4, and at 26 cycles a row no seed of 256 failed at three engines. Every failure was at tick + 63, and the passing runs reached 61.

Diagnosis
=========

After its decision in cycle t + 50 a decode writes from t + 52, and a word waits for a free cycle of its bank. In a bank that holds words of the decode, the decode reads of the later decodes leave at least 5 of the 11 cycles t + 52 to t + 62 free. This is figure (f) of model/bank_map_proof.py, which takes the three later decodes that read banks of that parity, each with either row residue of its phase. Ingress went first and could take 3 words of one bank in the same 11 cycles, which left 2 cycles for 3 writes. The write picks, read from the RTL, can also leave such a bank idle while two of its words wait, when both write ports take words of two other banks that each hold two, since crowding is judged on the slots of the cycle before.

Fix
===

A committed decode claims every data bank that holds one of its unwritten words, from the cycle after its decision until its last word there is written (rtl/fecd_writeback.sv, bank_claim). The ingress pool leaves claimed banks out of its choice, which it makes three cycles before the access, so only a word chosen before the claim can still go ahead of the write-back. Ingress chooses the words of one bank at least 3 cycles apart, so that is at most one of the 11 cycles, and at least 4 remain for at most 3 writes. The argument leaves out a read still pending at the decision, an older decode with words in the same bank and the sharing of the write ports (doc/specification.rst, Write-back ports).

A first form kept the ingress pool at 8 words. The locked bench then failed 8 of its 13 runs with ing_ready falling inside a packet (for example "correctable at 5073.684 ns: ing_ready is low with ingress word 6609 offered"), because the pool already held up to 6 words without claims and the words that claims kept back filled it. The pool now holds 16 words. A scratch copy of the buffer that printed the pool's highest count gave 9 in the bench runs and 10 in the 1,728 scratch stress runs below. The stress testbench now checks that ing_ready stays high inside a packet, and every load fails that check on a copy with a pool of 8 words. A new assertion holds that no ingress request reaches a bank claimed two cycles before.

Results
=======

Longest flight in cycles after the tick.

================================================  ====================  ====================  ====================
runs                                              ENGINES = 2           ENGINES = 3           ENGINES = 4
================================================  ====================  ====================  ====================
make stress, commit 1843c41                       triple, sparse,       triple, sparse fail   triple, sparse,
                                                  close fail at 63      at 63, the others     close fail at 63
                                                                        pass
triple and sparse, 32 seeds each, 1843c41         2 of 64 fail          3 of 64 fail          35 of 64 fail
make stress, commit 5f8a268                       all pass, up to 60    all pass, up to 60    all pass, up to 60
scratch runs of the issue's pattern, 9 row        576 of 576 pass,      576 of 576 pass,      576 of 576 pass,
intervals of 20 to 40 cycles, 32 seeds, columns   up to 60              up to 60              up to 60
0, 3, 6 or 8 columns drawn afresh
make stress-sweep, commit 5f8a268 (8 loads, 72    576 of 576 pass,      576 of 576 pass,      576 of 576 pass,
seeds each)                                       291 at 60             193 at 60             412 at 60
================================================  ====================  ====================  ====================

The scratch runs were made with a generator outside the project, written with model/gen_stress.py's functions, at 20, 23, 25, 26, 27, 30, 33, 37 and 40 cycles a row. With 48 seeds of the columns 0, 3 and 6 pattern at 27 and 37 cycles, the RTL of commit 1843c41 failed 3 and 3 runs at two engines and 12 and 20 at four, and commit e5d8d13 none, with flights of at most 60. ``make bench-assert`` and ``make bench-faults`` pass. The two faults in the buffer now fire at lines 819 and 689, since the buffer's assertions moved by 20 lines.

=================================  =========================  =========================
synthesis (cells, clock estimate)  commit 1843c41             commit e5d8d13
=================================  =========================  =========================
ENGINES = 2                        97,804, met by 9 ps        102,791, met by 23 ps
ENGINES = 3                        147,760, missed by 37 ps   153,482, missed by 1 ps
ENGINES = 4                        178,263, missed by 184 ps  187,726, missed by 201 ps
=================================  =========================  =========================

The claim costs about 1,600 cells and the pool of 16 words about 3,400. The latest path of the estimate at two engines now runs from the ingress bank choice to a write port of the write-back.

Layout
======

The first layout of commit e5d8d13 kept release 2.2's utilization of 63.2%. The cells of the floorplan grew by about 740 um2 to 15,377 um2, and the die came out at 299.16 x 187.92 um (56,218 um2), above the goal of 55,000 um2. Its own stage slacks were +47.9, +14.9, -2.3 and -0.2 ps at placement, clock tree, global route and routing, and +5.2 ps after the ECO stage. A sign-off of that layout was stopped once the slack, bench, equivalence and coverage checks had passed, and its rebuilt check failed, since the committed views were release 2.2's.

Commit f475ccd takes 64.6%, the least that holds the die within the goal, since the height then rounds down to 181.44 um (doc/floorplan.rst, Outline). The layout of ``make gds views THREADS=8`` (43 min beside stress runs):

=============================  ==============================  ==============================
figure                         release 2.2 (run 27)            commit f475ccd
=============================  ==============================  ==============================
core, die                      291.60 x 181.44, 295.92 x       291.654 x 181.44, 295.974 x
                               185.76 um                       185.76 um
die area                       54,970 um2                      54,980 um2
utilization before the spares  63.5%                           64.9%
spare cells                    not compared                    1,935, 243.6 um2
stage slacks, placed, clock    +20.0, -5.1, +6.0 ps            +50.5, +24.1, +1.3 ps
tree, routed
ECO stage, after recovery      +5.8 ps                         +4.6, +4.1 ps, hold +10.0 ps
routed wire                    not compared                    1,303,944 um
router DRC, congestion         0, peak 88.5%                   0, no gcell over capacity, peak
                                                               84.5%
=============================  ==============================  ==============================

The latest paths of every stage end at the ingress pool's choice (u_buffer.chosen_index), from the decode read sequencers and the scheduler's read start through the bank lookahead, the claim and the 16-way pick. Global routing saw -7.4 ps on them, which the router and the ECO stage recovered. runs/layout.png, runs/placement.png and runs/congestion.png show this layout (``make layout-picture``). The congestion map of the clock tree stage has no gcell over capacity, a median usage of 20.7% and a peak of 84.5% beside the flag banks.

Sign-off
========

The views of that layout were committed (befa89c). ``make signoff THREADS=8 SIGNOFF_THREADS=6`` on the clean clone, whose layout stages found their inputs unchanged, failed only its record check, since signoff.csv held release 2.2's figures. ``make ci`` on a clean clone of befa89c failed check-floorplan on two lanes beyond the reach, which commit f06227a lists in signoff/pending. ``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` on the same clone at f06227a (62 min for the sign-off command):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1403 s
   PASS  mutants      2 of 2 items passed, 3181 s
   PASS  faults       5 of 5 items passed, 194 s
   figures: bench_payload_gbps=52.05 ... synth_cells=1.0276e+05 die_area_um2=54980 ... cell_area_um2=17203
            wire_length_um=1.3039e+06 power_mw=91.569 ... setup_slack_ns=0.012825 hold_slack_ns=0.009714 ...
   SIGNOFF PASS thames_fecd: 30 passed; not applicable: frozen, antenna, levels, record

The project's own checks of the same run pass but three, each listed in signoff/pending: rc-correlation (52.3% of the 7,318 nets longer than 50 um within 8%, its WNS check passing at -7.7 ps against 1.3 ps extracted), power-breakdown (91.57 mW against 86.4 mW, the buffer's registers taking 3.93 mW with the pool of 16 words) and proofs (the lane gate proof undecided after 600 s in frame 42, while the flag reset proof passes). check-floorplan passes with the two lanes listed at 236.53 and 235.66 um, and stress passes at all three engine counts. The whole ``make signoff`` took 73 min 46 s.

=========================================  ====================  ====================
figure                                     release 2.2 (run 27)  release 2.3 (run 30)
=========================================  ====================  ====================
setup, hold (sign-off)                     +10.3 ps, +9.8 ps     +12.8 ps, +9.7 ps
shift setup at SS                          +280.4 ps             +253.4 ps
clk_core skew, slow and fast               32.9 ps, 24.3 ps      34.1 ps, 30.5 ps
clk_core insertion, slow and fast          331.7 ps, 211.5 ps    345.4 ps, 227.1 ps
synthesized cells, cell area               97,777, 16,125 um2    102,764, 17,203 um2
die                                        54,970 um2            54,980 um2
routed wire                                1,251,700 um          1,303,944 um
power, workload at TT                      88.89 mW              91.57 mW
static drop, VDD and VSS                   0.98%, 0.94%          1.14%, 1.31%
SLVT share                                 7.4%                  7.9%
wire capacitance within 8%                 53.0%                 52.3%
=========================================  ====================  ====================

The mutants check caught 26 of 30 and 20 of 20. The four survivors are the clock gate's test enable (13), the flag bank's upper bit at reset (25), and two in the write-back's crowding order (24 and 29), all of kinds that survived earlier draws (doc/verification.rst, Known weaknesses). ``make ci`` on a clean clone of f06227a passed in 60 min 35 s beside the sign-off.

Not run
=======

No layout was made at three or four engines. The bound is not proven for a read still pending at the decision, an older decode with words in the same bank or the sharing of the write ports, and no bound is derived on the ingress words that claims keep back. The mutants of the write-back's crowding order were not run on the stress loads.
