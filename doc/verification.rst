============
Verification
============

The block is verified at the level of its ports. The testbench (tb/thames_fecd_tb.sv) was written from the specification and the interface description, not from the RTL. It drives ingress words from the vectors that the reference model writes (doc/model.rst, tests/cases), receives the egress stream and compares every word. It never reaches inside the design. Checks that only the inside can make are assertions in the RTL.

Runs
====

Each run reads tests/cases/NAME and is selected by +test=NAME. All runs pass on the RTL at ENGINES = 2 in Verilator. The runs other than finality also pass in the four-state simulator, where finality has not yet been run.

==============  ===================================================================================  ==================
run             what it shows                                                                        review items
==============  ===================================================================================  ==================
smoke           rows through the block end to end, virtual rows before row 0, a status packet         N4, T7
                every 16 rows
workload        52 Gb/s of rows at a symbol error rate of 2e-2; prints FIGURE payload_gbps,           R1, R2, R3
                FIGURE passes_per_codeword and FIGURE overlap_stalls; the power workload
correctable     dense random errors, at most 8 in a codeword; exact rows, counters within bounds     R1, S3
uncorrectable   codewords that stay uncorrectable; exact rows and counters                          R1
anchor          miscorrections discarded by the anchor rule, including false corrections of the      S4
                known-zero symbols before row 0
syndrome        the syndrome set S0 = 0, S1 to S15 = 1 and similar sets, which must stay              S5
                uncorrectable
window          WINDOW = 4 forces repeated decodes and overlap stalls                                R2, R3
backpressure    a long host stall that fills the buffer and drops ing_ready between packets          S6, T8
core_reset      rst_core_n asserted between clock edges in mid-row, a word offered through the       R5, T3
                reset and accepted in the new cycle 0
host_reset      rst_host_n asserted between clock edges inside a row packet; the bench realigns on   R5, T3
                the next header
config          configuration writes and malformed packets in mid-traffic                            T4
finality        codewords first found clean by their last decode at the end of the window, still     T1
                in flight as rows 40 and 125 could become final, shown in those rows' confirmed
                masks; row packets that pause for 6 to 8 cycles between words
==============  ===================================================================================  ==================

Every run also checks the reset gating of ing_ready and egr_valid, the handshake rules, egr_last on the last word of every packet, that no control output is unknown after reset, that scan_out is 0, and two watchdogs. Every run except backpressure also checks that ing_ready is high whenever a word is offered outside a core reset, since with a host that never stalls the egress must keep pace with the rows. This check fails when the host reset of the host_reset run is lengthened to 1,500 cycles.

Assertions in the RTL
=====================

The RTL asserts that every decode leaves flight by its tick plus 62 cycles, that real rows lie in the window and virtual rows at most 369 rows below N, that a row's words and flag clears are written when it completes, that no bank sees two accesses in a cycle, and that ingress writes are never refused. The simulators evaluate them when assertions are enabled (``--assert`` in Verilator). The sign-off command builds the bench without that option, so its bench, coverage and mutant checks do not evaluate them.

Other checks
============

=====================  ========================================================================================
check                  function
=====================  ========================================================================================
make -C model proof    bank map, codeword spread, start separation and flag map, by enumeration
make -C model selftest the model's decoder against its encoder
make scan-check        traces all 32 scan chains in the final netlist and shifts a pattern through each
make xcheck            four-state simulation of the RTL and the final netlist from unknown state: no control
                       output unknown after either reset
=====================  ========================================================================================

Each of these was seen to fail on a deliberately damaged input (a wrong bank map, a broken decoder, a netlist with a broken chain or a clock gate's test input tied low, a netlist with a control output left undriven).

Known weaknesses
================

* The status counters are compared against bounds from three plausible release timings, not against exact values.
* The known-zero anchor case and the syndrome set S0 = 0, S1 to S15 = 1 show only in the counters, because the zipper code repairs their payload through the partner codewords either way.
* The zero-word completion of an egress packet cut by a core reset has not been seen on the design, because the core_reset run resets before any egress. No run has a core reset of only a few cycles.
* The bench bounds no egress latency beyond the ingress check, so a row that becomes final up to one flight late passes unseen.
* The finality run has two late clean decodes, whose ticks the row timing fixes. A fault in the finality check that affects only decodes started at other ticks of the 64-cycle tick pattern goes unseen.
* Row numbers wrap at 9,600 rows, which no run reaches.
* Only ENGINES = 2 has vectors. The RTL at 3 and 4 engines was run only in unit tests.
