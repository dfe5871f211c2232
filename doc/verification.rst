============
Verification
============

The block is verified at the level of its ports. The testbench (tb/thames_fecd_tb.sv) was written from the specification and the interface description, not from the RTL. It drives ingress words from the vectors that the reference model writes (doc/model.rst, tests/cases), receives the egress stream and compares every word. It never reaches inside the design. Checks that only the inside can make are assertions in the RTL.

Runs
====

Each run reads tests/cases/NAME and is selected by +test=NAME (+cases=FOLDER reads another folder). All runs pass on the RTL at ENGINES = 2 in Verilator as the sign-off command runs them, and in the four-state simulator with the RTL assertions evaluated (make bench-assert).

==============  ============================================================================================  ============
run             what it shows                                                                                 review items
==============  ============================================================================================  ============
smoke           rows through the block end to end, virtual rows before row 0, a status packet every 16 rows   N4, T7
workload        52 Gb/s of rows at a symbol error rate of 2e-2; prints FIGURE payload_gbps, FIGURE            R1, R2, R3
                passes_per_codeword and FIGURE overlap_stalls; the power workload
correctable     14 codewords whose first decode corrects 8 words whose anchor checks all fall in flag bank    R1, S3
                0, in five sweeps with up to three such decodes 24 cycles apart; then dense random errors,
                at most 8 in a codeword; exact rows, counters within bounds
uncorrectable   codewords that stay uncorrectable; exact rows and counters                                    R1
anchor          miscorrections discarded by the anchor rule, including false corrections of the known-zero    S4
                symbols before row 0
syndrome        the syndrome set S0 = 0, S1 to S15 = 1 and similar sets, which must stay uncorrectable        S5
window          WINDOW = 4 forces repeated decodes and overlap stalls                                         R2, R3
backpressure    a long host stall that fills the buffer and drops ing_ready between packets                   S6, T8
core_reset      rst_core_n asserted between clock edges in mid-row, a word offered through the reset and      R5, T3
                accepted in the new cycle 0; later a 3-cycle core reset after word 4 of an egress row
                packet, whose remaining words must be the words already on their way (at most 4, 3 seen) and
                then only zeros up to egr_last; egress takes a word in the first host cycle after that reset
                and ingress one in the new cycle 0
host_reset      rst_host_n asserted between clock edges inside a row packet; the bench realigns on the next   R5, T3
                header
config          configuration writes and malformed packets in mid-traffic                                     T4
finality        codewords first found clean by their last decode at the end of the window, still in flight    T1
                as rows 40 and 125 could become final, shown in those rows' confirmed masks; row packets
                that pause for 6 to 8 cycles between words
==============  ============================================================================================  ============

The wrap run is not among the sign-off runs. ``make bench-wrap`` writes its vectors to the build folder and runs it in the four-state simulator: 9,700 rows at 52 Gb/s through the wrap of row numbers at 9,600, with every egress word compared. It passes there (3 s) and in Verilator (218,000 core cycles, 8 s).

Every run also checks the egress latency bound of the specification (Finality and egress) on every row packet: the header of row m is taken no earlier than cycle 16f, and no later than cycle 16f + 71 or 24 cycles after the last word of the packet before it, whichever is later, where f is the first frame with 16f - 8 at or after the completion of row m + 370. The bench takes the completion cycles from the ingress packets it sees accepted. The first packet after a host or core reset, and packets that start within 16 ns of a core reset, are exempt from the upper bound, and the end of a host stall counts as the end of a packet. Every run also checks the reset gating of ing_ready and egr_valid, the handshake rules, egr_last on the last word of every packet, that no control output is unknown after reset, that scan_out is 0, and two watchdogs. Every run except backpressure also checks that ing_ready is high whenever a word is offered outside a core reset, since with a host that never stalls the egress must keep pace with the rows. This check fails when the host reset of the host_reset run is lengthened to 1,500 cycles.

Assertions in the RTL
=====================

The RTL asserts that every decode leaves flight by its tick plus 62 cycles, that real rows lie in the window and virtual rows at most 369 rows below N, that a row's words and flag clears are written when it completes, that no bank sees two accesses in a cycle, and that ingress writes are never refused. The sign-off command builds the bench without assertions, so its bench, coverage and mutant checks do not evaluate them.

``make bench-assert`` runs every sign-off run in the four-state simulator, which evaluates the immediate and concurrent assertions of the RTL and fails a run in which any of them fails (tb/run_bench, through the make variable SIMULATE). It is part of ``make ci-function`` and took 14 s for the 12 runs on two threads. A run passes only with exit 0 and BENCH PASS as its last line.

``make bench-faults`` applies each deliberate fault in tests/faults to a copy of the RTL in the build folder and requires its run to fail at the named check:

====================  ============================================================  ==========  ===================================================
fault                 change                                                        run         fails at
====================  ============================================================  ==========  ===================================================
flight_release        flight entry 5 is never released                              workload    fecd_scheduler.sv line 412 (R1, S3)
row_completion        ingress words for bank 3 are never written                    smoke       fecd_buffer.sv line 698 (T2)
bank_access           an egress read is granted in a decode read's bank cycle       workload    fecd_buffer.sv lines 567, 571
late_finality         rows become final 3 rows (about one flight) late              smoke       the bench's egress latency bound, at row 0
====================  ============================================================  ==========  ===================================================

Each was seen to fail as listed.

Other checks
============

=======================  ========================================================================================
check                    function
=======================  ========================================================================================
make -C model proof      bank map, codeword spread, start separation and flag map, by enumeration
make -C model selftest   the model's decoder against its encoder
make scan-check          traces all 32 scan chains in the final netlist and shifts a pattern through each
make xcheck              four-state simulation of the RTL and the final netlist from unknown state: no control
                         output unknown after either reset
=======================  ========================================================================================

Each of these was seen to fail on a deliberately damaged input (a wrong bank map, a broken decoder, a netlist with a broken chain or a clock gate's test input tied low, a netlist with a control output left undriven).

Known weaknesses
================

* The status counters are compared against bounds from three plausible release timings, not against exact values.
* The known-zero anchor case and the syndrome set S0 = 0, S1 to S15 = 1 show only in the counters, because the zipper code repairs their payload through the partner codewords either way.
* The finality run has two late clean decodes, whose ticks the row timing fixes. A fault in the finality check that affects only decodes started at other ticks of the 64-cycle tick pattern goes unseen. An attempt to add late clean codewords at other ticks found few that stay clean only at their last decode once several patterns share a run, and none was added.
* With two engines a sweep decodes every second row, and the flag bank of a codeword's anchor checks follows n mod 3, so decodes that correct 8 words checked in one bank come at best every third decode, 24 cycles apart. The hazard of review item S3, 8 checks queued in 4 cycles, needs four engines.
* The egress latency bound holds a row that is final late only when it is the first of a run of late rows, or follows a packet that was on time. Rows that are all late by the same amount are caught at the first row after reset or after an idle egress.
* The bench allows up to 4 words of a packet cut by a core reset to be the expected words before the zeros, a figure taken from the two-stage synchronizer and the output register, since the specification gives no count.
* The wrap run runs outside sign-off, and the row sequence number of the egress header (modulo 65,536) does not wrap in any run.
* Only ENGINES = 2 has vectors. The RTL at 3 and 4 engines was run only in unit tests.
