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
finality        16 codewords first found clean by their last decode at the end of the window, one at each     T1
                tick of the 64-cycle pattern, still in flight as rows n - 178 could become final, shown in
                those rows' confirmed masks; five gaps of 8 to 56 cycles between rows; row packets that
                pause for 6 to 8 cycles between words
==============  ============================================================================================  ============

The wrap run is not among the sign-off runs. ``make bench-wrap`` writes its vectors to the build folder and runs it in the four-state simulator: 9,700 rows at 52 Gb/s through the wrap of row numbers at 9,600, with every egress word compared. It passes there (1.3 s) and in Verilator (217,793 core cycles, 4 s), with the latency bound below.

Every run also checks the egress latency bound of the specification (Finality and egress) on every row packet. The header of row m is taken no earlier than cycle 16f, where f is the first frame with 16f - 8 at or after the completion of row m + 370. It is taken no later than S(r) + 8 cycles after cycle 16f + 59, or S(r) + 11 cycles after the host took the last word of the packet before it, whichever is later. S(r) is the specification's grant time of the r flag-word reads of the header (4 cycles for the single read from row 20 on), and the bench adds 2 cycles to the specification's figures because the host takes a word up to one host cycle after it is offered. From row 20 on the bounds are cycle 16f + 71 and 15 cycles after the packet before. The bench takes the completion cycles from the ingress packets it sees accepted. The first packet after a host or core reset, and packets that start within 16 ns of a core reset, are exempt from the upper bound, and the end of a host stall counts as the end of a packet. Every run also checks the reset gating of ing_ready and egr_valid, the handshake rules, egr_last on the last word of every packet, that no control output is unknown after reset, that scan_out is 0, and two watchdogs. Every run except backpressure also checks that ing_ready is high whenever a word is offered outside a core reset, since with a host that never stalls the egress must keep pace with the rows. This check fails when the host reset of the host_reset run is lengthened to 1,500 cycles.

Assertions in the RTL
=====================

The RTL asserts that every decode leaves flight by its tick plus 62 cycles, that real rows lie in the window and virtual rows at most 369 rows below N, that a row's words and flag clears are written when it completes, that no bank sees two accesses in a cycle, and that ingress writes are never refused. The sign-off command builds the bench without assertions, so its bench, coverage and mutant checks do not evaluate them.

``make bench-assert`` runs every sign-off run in the four-state simulator, which evaluates the immediate and concurrent assertions of the RTL and fails a run in which any of them fails (tb/run_bench, through the make variable SIMULATE). It is part of ``make ci-function`` and took 14 s for the 12 runs on two threads. A run passes only with exit 0 and BENCH PASS as its last line.

``make bench-faults`` applies each deliberate fault in tests/faults to a copy of the RTL in the build folder and requires its run to fail at the named check:

====================  ============================================================  ==========  ===================================================  ================================
fault                 change                                                        run         fails at                                             caught in the sign-off by
====================  ============================================================  ==========  ===================================================  ================================
flight_release        flight entry 5 is never released                              workload    fecd_scheduler.sv line 412 (R1, S3)                  make bench-run, line 412
row_completion        ingress words for bank 3 are never written                    smoke       fecd_buffer.sv line 698 (T2)                         make bench-run, line 698
bank_access           an egress read is granted in a decode read's bank cycle       workload    fecd_buffer.sv lines 567, 571                        make bench-run, line 571
late_finality         rows become final 3 rows (about one flight) late              smoke       the bench's egress latency bound, at row 0           bench item run/test=smoke
finality_entry        the finality check overlooks flight entry 5                   finality    the confirmed mask of row 123                        bench item run/test=finality
====================  ============================================================  ==========  ===================================================  ================================

Each was seen to fail as listed. The finality run also fails with each of the 16 flight entries left out of the finality check alone, made the same way as finality_entry. With the two late decodes that the run had before, only entries 3 and 6 failed it. In the runs of the first three faults the bench's own checks failed too, later than the assertion (a status counter, ing_ready inside a packet and an egress word).

The whole sign-off plants the same five faults, which signoff/thames_fecd.toml lists as [[fault]], each in a copy of the project. Its bench is built without the RTL assertions, so the three faults that are named by an assertion run their bench run again in the four-state simulator with ``make bench-run RUN=NAME`` in the copy. That run must fail and print the source line of the assertion (the last column). The other two must turn the sign-off bench's item of their run from pass to fail. In build/faults-check/run1 (``signoff run signoff/thames_fecd.toml --only faults -j 2``) all five were caught, and the check took 168 s. The project with its build folders is over 3 GB, so each copy holds the tracked files and the built files of up to 1 MB, about 1.3 GB, and leaves out the 1,853 larger built files, none of which a fault needs. In the first such run (build/faults-check/run1-first) the three assertion faults were not caught, because ``make bench-run`` printed only the summary line of the failed run and not the assertion's line.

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
make layout-counts       the cells of each master in the final DEF, the GDS and the netlist that the sign-off
                         writes from the layout agree
=======================  ========================================================================================

Each of these was seen to fail on a deliberately damaged input (a wrong bank map, a broken decoder, a netlist with a broken chain or a clock gate's test input tied low, a netlist with a control output left undriven, and the GDS of a layout before its ECO stage against the DEF after it, where 52 masters differed).

Mutants
=======

``signoff run signoff/thames_fecd.toml --only mutants`` draws 30 mutants over all modules and 20 in control logic. With the runs of this page it caught 27 of the 30 (90%, where the bar is 85%) and 20 of the 20 in control logic (100%, bar 70%). Three more were proved to change no output and were replaced. The three survivors below have no port-level test, for the reasons given, which come from reading the RTL and were not shown by a run.

=========  ===================================================  ==================================================================
mutant     change                                               why no port-level test catches it
=========  ===================================================  ==================================================================
1          fecd_egress_fifo.sv line 73, core_alive rises        The wait lets the host clear its side of the FIFO before the core
           without waiting for the echo of the host side        side runs, however short the core reset. At 1.4 and 1.0 GHz even
                                                                the shortest core reset keeps core_alive low for more than two
                                                                host cycles, so the host sees it fall either way. The core also
                                                                writes nothing for hundreds of cycles after a core reset, until
                                                                row 0 is final.
13         the test enable of the clock gate of crossbar lane   The gate then always passes the clock, and the lane register also
           0 of phase 1 inverted                                loads in the cycles in which its phase reads nothing. No engine
                                                                takes the lane word in those cycles, so only power changes.
24         fecd_buffer.sv line 678, the reset value of upper    upper drives only the top byte of the write data of flag bank 1.
           for flag bank 1 stuck at 1                           It loads at the bank's input clock together with the write enable
                                                                and address, so its reset value never reaches a write.
=========  ===================================================  ==================================================================

Known weaknesses
================

* The status counters are compared against bounds from three plausible release timings, not against exact values.
* The known-zero anchor case and the syndrome set S0 = 0, S1 to S15 = 1 show only in the counters, because the zipper code repairs their payload through the partner codewords either way.
* With two engines a sweep decodes every second row, and the flag bank of a codeword's anchor checks follows n mod 3, so decodes that correct 8 words checked in one bank come at best every third decode, 24 cycles apart. The hazard of review item S3, 8 checks queued in 4 cycles, needs four engines.
* The egress latency bound holds a row that is final late only when it is the first of a run of late rows, or follows a packet that was on time. Rows that are all late by the same amount are caught at the first row after reset or after an idle egress.
* The bench takes cycle 16f + 59 as the cycle in which a row is final, since the ports do not show when its last decode leaves flight. Headers of rows with no decode in flight were taken 11 to 12 cycles after cycle 16f (finality run), which is all the allowance that the bound gives after finality from row 20 on (S(1) + 8 = 12 at the take). A row whose last decode leaves flight at cycle 16f + 58, and whose flag read then waits in its bank, would show whether the RTL keeps to the bound there. No run makes one on a row that the bound from the packet before does not cover, so that case is not checked.
* The late clean codewords of the finality run were found by a search with the model over the gaps between rows, and are listed in the generator. A change to the row timing or the schedule moves their ticks. The generator then fails, because it requires all 16 ticks.
* The bench allows up to 4 words of a packet cut by a core reset to be the expected words before the zeros, a figure taken from the two-stage synchronizer and the output register, since the specification gives no count.
* The wrap run runs outside sign-off, and the row sequence number of the egress header (modulo 65,536) does not wrap in any run.
* Only ENGINES = 2 has vectors. The RTL at 3 and 4 engines was run only in unit tests.
