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
config          configuration writes and malformed packets in mid-traffic, and word 0 of its eight status     T4
                packets after WINDOW writes that the clamp changes (2, 200, and 300 of which the register
                takes 44), a dropped write, a write to address 0x80 and STATUS_INTERVAL = 65535 accepted
                between a row's start and its status header, each with one allowed pair
finality        16 codewords first found clean by their last decode at the end of the window, one at each     T1
                tick of the 64-cycle pattern, still in flight as rows n - 178 could become final, shown in
                those rows' confirmed masks; five gaps of 8 to 56 cycles between rows; row packets that
                pause for 6 to 8 cycles between words
==============  ============================================================================================  ============

The sign-off takes at most twelve runs from design.json, so a thirteenth is listed in the sign-off configuration as an extra run of the same testbench. The sign-off's coverage and mutant checks count it, but not at a release, and its bench check does not run it. ``make bench-assert`` runs it with the others.

==============================  ==========================================================================================
run                             what it shows
==============================  ==========================================================================================
core_reset +host_pause          the core_reset run with clk_host held low from the start of the 3-cycle core reset until
                                12 core cycles after its end (about 11 ns). The host side first sees the core's run state
                                again after the core side has restarted, and it must still clear its side of the egress
                                FIFO before the core side runs. The packet cut by the reset must end as in core_reset.
==============================  ==========================================================================================

The wrap run is not among the sign-off runs. ``make bench-wrap`` writes its vectors to the build folder and runs it in the four-state simulator: 9,700 rows at 52 Gb/s through the wrap of row numbers at 9,600, with every egress word compared. It passes there (1.3 s) and in Verilator (217,793 core cycles, 4 s), with the latency bound below.

Every run checks word 0 of every status packet, the backpressure run included:

=======  ===================================================================================================
bits     check
=======  ===================================================================================================
63..60   2
59..40   0
39..16   WINDOW and STATUS_INTERVAL equal to one of the pairs that registers.mem gives for the packet
15..0    row packets sent since the core reset, as in egress.mem
=======  ===================================================================================================

The model lists every pair that the registers hold while the status header can enter the FIFO (tests/cases/README.rst, Status bounds). In the current vectors every status packet has one pair, so the check is exact. A run fails when registers.mem is missing, holds fewer lines than egress.mem has status packets or lacks its end mark, and when a run with status packets ends without a status header checked. The core_reset run shows the reset values 192 and 64 after the core reset, where the stream before it had written 50 and 16.

Every run also checks an egress latency bound, derived from the specification's chain (Finality and egress), on every row packet. The header of row m is taken no earlier than cycle 16f, where f is the first frame with 16f - 8 at or after the completion of row m + 370. It is taken no later than S(r) + 8 cycles after cycle 16f + 59, or S(r) + 11 cycles after the host took the last word of the packet before it, whichever is later. S(r) is the specification's grant time of the r flag-word reads of the header (4 cycles for the single read from row 20 on). From row 20 on the bounds are cycle 16f + 71 and 15 cycles after the packet before, which is tighter than the specification's bound (Known weaknesses). The bench takes the completion cycles from the ingress packets it sees accepted. The first packet after a host or core reset, and packets that start within 16 ns of a core reset, are exempt from the upper bound, and the end of a host stall counts as the end of a packet. Every run also checks the reset gating of ing_ready and egr_valid, the handshake rules, egr_last on the last word of every packet, that no control output is unknown after reset, that scan_out is 0, and two watchdogs. Every run except backpressure also checks that ing_ready is high whenever a word is offered outside a core reset, since with a host that never stalls the egress must keep pace with the rows. This check fails when the host reset of the host_reset run is lengthened to 1,500 cycles.

Assertions in the RTL
=====================

The RTL asserts that every decode leaves flight by its tick plus 62 cycles, that real rows lie in the window and virtual rows at most 369 rows below N, that a row's words and flag clears are written when it completes, that no bank sees two accesses in a cycle, and that ingress writes are never refused. The sign-off command builds the bench without assertions, so its bench, coverage and mutant checks do not evaluate them.

``make bench-assert`` runs every sign-off run in the four-state simulator, which evaluates the immediate and concurrent assertions of the RTL and fails a run in which any of them fails (tb/run_bench, through the make variable SIMULATE). It is part of ``make ci-function`` and took 8.5 s for the 13 runs on two threads (build/bench-mutants). A run passes only with exit 0 and BENCH PASS as its last line.

``make bench-faults`` applies each deliberate fault in tests/faults to a copy of the RTL in the build folder and requires its run to fail at the named check:

====================  ============================================================  ==========  ===================================================  ================================
fault                 change                                                        run         fails at                                             caught in the sign-off by
====================  ============================================================  ==========  ===================================================  ================================
flight_release        flight entry 5 is never released                              workload    fecd_scheduler.sv line 555 (R1, S3)                  make bench-run, line 555
row_completion        ingress words for bank 3 are never written                    smoke       fecd_buffer.sv line 819 (T2)                         make bench-run, line 819
bank_access           an egress read is granted in a decode read's bank cycle       workload    fecd_buffer.sv lines 685, 689                        make bench-run, line 689
late_finality         rows become final 3 rows (about one flight) late              smoke       the bench's egress latency bound, at row 0           bench item run/test=smoke
finality_entry        the finality check overlooks flight entry 5                   finality    the confirmed mask of row 123                        bench item run/test=finality
====================  ============================================================  ==========  ===================================================  ================================

Each was seen to fail as listed. The finality run also fails with each of the 16 flight entries left out of the finality check alone, made the same way as finality_entry. With the two late decodes that the run had before, only entries 3 and 6 failed it. In the runs of the first three faults the bench's own checks failed too, later than the assertion (a status counter, ing_ready inside a packet and an egress word).

The whole sign-off plants the same five faults, which signoff/thames_fecd.toml lists as [[fault]], each in a copy of the project. Its bench is built without the RTL assertions, so the three faults that are named by an assertion run their bench run again in the four-state simulator with ``make bench-run RUN=NAME`` in the copy. That run must fail and print the source line of the assertion (the last column). The other two must turn the sign-off bench's item of their run from pass to fail. In build/faults-check/run1 (``signoff run signoff/thames_fecd.toml --only faults -j 2``) all five were caught, and the check took 168 s. The project with its build folders is over 3 GB, so each copy holds the tracked files and the built files of up to 1 MB, about 1.3 GB, and leaves out the 1,853 larger built files, none of which a fault needs. In the first such run (build/faults-check/run1-first) the three assertion faults were not caught, because ``make bench-run`` printed only the summary line of the failed run and not the assertion's line.

Stress runs
===========

The sign-off runs keep the rows at up to 52 Gb/s with a host that takes every egress word, and they bound the errors of most runs, so the write-back meets fewer words in crowded banks than the ports allow. ``make stress`` (part of ``make ci-function``) runs a second testbench, tests/stress/fecd_stress_tb.sv, on eight loads that model/gen_stress.py writes to the build folder, at ENGINES = 2, 3 and 4. scripts/stress sets the count (``--engines``) in a top of its own around the testbench, which passes it to the design and prints the width of the scheduler's engine starts, and a run fails when that width differs from the count. The testbench drives the ingress words as fast as ing_ready takes them, or with a given row spacing, and takes egress words with egr_ready high in 97% of the host cycles (seeded). It checks the port handshakes and that ing_ready does not fall inside a packet, counts the packets and compares no payload. The monitor tests/monitors/flight_monitor.sv, bound into the scheduler, takes the cycle in which each flight entry is set (the tick, cycle 0) and the cycle of its release, fails the run when a decode is still in flight at its tick plus 63 or an entry is set while valid, and prints the flight of every decode from 55 cycles up and the longest (FIGURE flight_max). The RTL assertions are evaluated in the same runs.

=======  ===============================================================================================================
load     rows, rate and errors (STATUS_INTERVAL 2, WINDOW 192)
=======  ===============================================================================================================
full     2,400 rows back to back at the port's full rate, symbol errors at 3% and 4.5% in alternating blocks of 250 rows,
         and every 7 to 15 rows a codeword that carries a codeword of weight 17 split into 9 errors and 8 other positions
         on 8 words, which the decoder takes as 8 corrections
paced    2,400 rows every 26 cycles (about 45 Gb/s), errors at 4% and 6%, the same weight-17 codewords
banked   2,400 rows at full rate, and every row that is 0 or 1 modulo 4 with exactly 8 errors on real words in 3 data
         banks. Since every d(c) is 2 modulo 4, these rows share no codeword and every such decode corrects its 8 words
columns  392 rows without errors and then 1,200 rows, all at full rate. Each of the 1,200 carries exactly 8 errors, one in
         each real word of columns 7 to 14 at a random symbol. The clean rows fill the buffer, so the later rows arrive
         at the egress rate. Since d(c) is at least 98 for these columns, a codeword's virtual words are corrected before
         its first decode, which then corrects 8 words
shared   as columns, on columns 2, 5, 8 and 10 to 14. Columns 2, 5 and 8 of a row lie in one data bank, 10 and 13 in
         another, and 11 and 14 in a third
triple   392 rows without errors and then 1,200 rows, all one every 37 cycles. Each of the 1,200 carries exactly 8
         errors at random symbols, one in each real word of columns 0, 3 and 6, which lie in one data bank, and of 5
         columns drawn for each row from the other 12. A decode that corrects the 8 words of such a row writes 3 of them
         to one bank
sparse   as triple, one row every 40 cycles
close    as triple, one row every 26 cycles
=======  ===============================================================================================================

``make stress`` runs every load at each engine count in STRESS_ENGINES (2 3 4 unless set) with 8 jobs (STRESS_JOBS), each count in a build folder of its own (build/stress/rtl-e2 to rtl-e4), and runs all counts before it fails. STRESS_ROOT runs a copy of rtl/, tb/models and design.json in place of rtl/. A run takes 4 to 12 s, and ``make stress`` took 36 s on 6 jobs beside other runs. ``make stress-sweep`` runs each load again with 72 other seeds of its errors (8100 to 8171) at the same counts, outside CI (36 min 41 s on 4 jobs beside a layout run). Results on rtl/ of commit e5d8d13 with the testbench of commit 5f8a268 (run 30):

==========================  ====================  ====================  ====================
runs                        ENGINES = 2           ENGINES = 3           ENGINES = 4
==========================  ====================  ====================  ====================
make stress                 full 60, paced 58,    full 60, paced 58,    full 60, paced 58,
                            banked 59, columns    banked 59, columns    banked 59, columns
                            60, shared 60,        60, shared 59,        60, shared 60,
                            triple 60, sparse     triple 58, sparse     triple 60, sparse
                            60, close 58          59, close 58          60, close 60
make stress-sweep           576 of 576 pass, 291  576 of 576 pass, 193  576 of 576 pass, 412
                            runs at 60            runs at 60            runs at 60
==========================  ====================  ====================  ====================

The figures are the longest flight of a run in cycles after the tick, and every run passes. On the RTL of commit 1843c41 (release 2.2's write-back with the ports of run 29) the triple and sparse loads fail at every engine count and the close load at two and four, each at 63 (run 30). Before that change, in run 29, the longest flights were 62 in the full and paced loads at every count, and the RTL of release 2.2 failed the columns and shared loads at four engines with every seed, at 64, and the banked load with 54 of 72 seeds. With two or three engines the shared load leaves most codewords uncorrectable, because a codeword can be first decoded in the sweep of codeword n - 34 while row n - 34 still holds its error in column 2, so it loads the write-back fully only at four engines. The triple, sparse and close loads also leave most codewords uncorrectable at two and three engines (151 corrected against 4,638 uncorrectable in the triple run at two engines) and correct most at four. The seeds of the columns and shared loads change only the symbol and value of each error, which leaves the write-back's timing as it is, so the egress seed varies these two loads and their error seeds do not. The egress seeds 2 to 8 of run 29 were not run again.

``make stress-selftest`` applies tests/faults/flight_release.patch to a copy of the RTL, and the banked load must then fail at the monitor (it did, with flight entry 5 still in flight 63 cycles after its tick). The full and paced loads with their own seeds were chosen because they fail on release 2.1. On a copy of the RTL whose ingress pool holds 8 words, all eight loads failed the check on ing_ready at ENGINES = 2, 3 and 4, each with ing_ready low inside a row packet, and they passed without the check. A bench that drives full rate and a host below 100% was also seen to end with STRESS FAIL on a cut ingress file and on a cycle budget too short for the load. With the testbench itself as the top, which keeps its default of two engines, a run at ``--engines 3`` failed with "engine count 2 in the log, not 3".

Host stall
==========

``make host-stall``, outside CI, runs a third testbench, tests/stall/fecd_stall_tb.sv, on 800 rows that model/gen_stall.py writes at a symbol error rate of 1e-2. The bench offers a row every 16.64 ns (50 Gb/s) and holds egr_ready low for one stall of 7 to 13 row times, at 35 start times for each length, or for none, and counts the cycles in which the ingress waits. It checks the handshakes and the packet counts, with the flight monitor of the stress runs bound in, and compares no payload. The target fails on any wait before the stall and when a stall of up to 8 row times makes the ingress wait, the limit of the interface description (Throughput and latency). In run 28 no stall of up to 8 row times made it wait, and 4 of the 35 stalls of 9 row times did, for up to 3 cycles.

Other checks
============

========================  ========================================================================================
check                     function
========================  ========================================================================================
make -C model proof       bank map, codeword spread, start separation and flag map, by enumeration
make -C model selftest    the model's decoder against its encoder
make scan-check           traces all 32 scan chains in the final netlist and shifts a pattern through each
make xcheck               four-state simulation of the RTL and the final netlist from unknown state: no control
                          output unknown after either reset
make layout-counts        the cells of each master in the final DEF, the GDS and the netlist that the sign-off
                          writes from the layout agree, and every spare cell group is whole with its inputs
                          on its tie cells
scripts/prove_flag_reset  the reset value of upper in the flag banks never reaches a write of their SRAMs,
                          by a proof on fecd_buffer (see Mutants)
scripts/prove_lane_gate   with scan_en at 0 an engine's syndrome stage loads only after a cycle in which the
                          lanes that it takes were clocked, by a proof on the whole block (see Mutants)
make eco-base             for a change on the spares, the rebuilt final DEF hashes as the released one
                          (eco/base.sha256)
make eco-proof            the patched layout equals the synthesis of the changed RTL, register by register
========================  ========================================================================================

On a patched layout, ``make layout-counts`` takes the change's record (LAYOUT_CHANGE) and leaves the spares that the change wired in out of the tie check. Without the record it failed on the patched layout of run 22 on 112 spare inputs off their ties. In the work on release 1.4, ``make eco-base`` failed with a hash file whose first eight digits were zeroed, and the netlist comparison of ``make eco-proof`` found the base layout different from the synthesis of the changed RTL at the 24 changed registers in every run of ``make eco-plan``.

Each of these was seen to fail on a deliberately damaged input (a wrong bank map, a broken decoder, a netlist with a broken chain or a clock gate's test input tied low, a netlist with a control output left undriven, the GDS of a layout before its ECO stage against the DEF after it, where 52 masters differed, final DEFs with a spare cell removed or a spare clock pin off its tie, flag banks whose input registers load only in reset, and lanes that take the enable of the cycle before).

Mutants
=======

``signoff run signoff/thames_fecd.toml --only mutants -j 2`` draws 30 mutants over all modules and 20 in control logic. On commit 60911a7 (build/mutants/s5-final) it caught 28 of the 30 (93.3%, where the bar is 85%) and 20 of the 20 in control logic (100%, bar 70%). Mutants 26 and 28 of the first draw and 96 of the control draw were proved to change no output and were replaced. None was set aside. The twelve runs of design.json, which alone count at a release, catch 27 of the 30 (90.0%) and 20 of the 20. The whole sign-off runs of release 1.2 (runs 15, 16 and 18, commits 01924c0, 57e2b37 and 4800aaa) gave the same figures, with mutants 13 and 24 surviving and 26, 28 and 96 proved equivalent, and its faults check caught each of the five deliberate faults by the check or run that signoff/thames_fecd.toml names for it.

=========  =======================================================  ==============================================================
mutant     change                                                   result
=========  =======================================================  ==============================================================
1          fecd_egress_fifo.sv line 73, core_alive rises without    Caught by core_reset +host_pause, at the fifth nonzero word
           waiting for the echo of the host side                    after the short core reset (word 7 of the packet it cuts).
                                                                    With its clock held, the host side never sees core_alive
                                                                    low. It keeps its read pointer and goes on reading the FIFO
                                                                    after the core side has cleared its own pointers. With the
                                                                    host clock running at 1.0 GHz, even the shortest core reset
                                                                    keeps core_alive low for more than two host cycles, so the
                                                                    host sees it fall either way.
13         the test enable of the clock gate of crossbar lane 0 of  Survives in the sign-off. scripts/prove_lane_gate proves that
           phase 1 inverted (pin SE of                              it changes no word that an engine takes while scan_en is 0.
           u_crossbar.g_phase[1].g_lane[0].u_clock_gate.u_icg)      With scan_en at 1 the gate follows its enable, but the RTL
                                                                    has no scan chains (scan_out is 0) and the specification
                                                                    gives the ports no function in test mode, so no run can show
                                                                    the lane register at a port.
24         fecd_buffer.sv line 779, the reset value of upper for    Survives in the sign-off. scripts/prove_flag_reset proves
           flag bank 1 stuck at 1                                   that it changes no write of the flag banks' SRAMs.
=========  =======================================================  ==============================================================

The check replaces a mutant whose own proof shows that it changes no output, and sets aside one that changes only a RAM's pins while idle, or that shows only when a clock gate's test pin rises where [[inserted]] holds that input at 0 (scan_en and test_mode are held at 0 there). Mutant 24 is of the first kind that is set aside and mutant 13 fits the second by its wording, but the check decided neither. Its proof cuts out kit cells and macros and compares their pins, so for mutant 13 it fails at once on the SE pin of the ICG cell (proofs/proof13.log: "The network has no latches. Running CEC." and then "SATISFIABLE"). The log of the proof for mutant 24 is empty. The analysis that would set them aside, a PDR run over the whole design (proofs/spread13.log and spread24.log), is stopped undecided by its CPU limit of 39 s, in frame 2 for mutant 13 and in frame 4 for mutant 24. Both therefore stay survivors, as in the earlier runs of the check.

``scripts/prove_flag_reset --build DIR`` copies fecd_buffer and its submodules to DIR and adds, in every flag bank, a second set of the bank's input registers with upper reset to 1, clocked by the same gated clock. It flags every cycle in which the bank is accessed (bank_enable, which drives the SRAM's ce_in) while the two write words differ. Yosys reads the copy with the clock gates as the testbench's latch model of the ICG cell, and with the clock, the reset, the test enable, every other input and the SRAMs' read data free in every step. ABC's PDR then proves from a start of zeros that no flag is ever raised. It passed in 14 s (build/mutants-s5/proof, an invariant of 27 clauses). upper drives only the top byte of bank_data, the write word of its SRAM, and the SRAM stores a word only in a cycle with ce_in and we_in, so the mutant changes no SRAM content and no output. With ``--damage`` the clock gate of the bank inputs is enabled only in reset, so the reset values reach every write, and the check failed with a counterexample in frame 3 (build/mutants-s5/proof-damage).

With scan_en at 0 the mutant's gate passes the clock in every cycle, so the lane register also loads in the cycles in which its own enable is 0. ``scripts/prove_lane_gate --build DIR`` copies the RTL to DIR and gives each lane register a registered copy of its clock enable, and each engine a flag for a cycle in which its syndrome stage loads (start or collecting, the stage's clock enable) while the lanes of its phase were not clocked in the cycle before. Yosys reads the whole block with the clock gates as the testbench's latch model of the ICG cell, scan_en and test_mode at 0, the clock and the reset free in every step, the SRAMs' read data free, and the scheduler's inputs and slot checks (slot_open, slot_clean, slot_overlap) free, which only adds behaviour. What is left of the model's cone is 207 flip-flops, and ABC's PDR proves from a start of zeros that neither flag is ever raised, in 105 s with an invariant of 4,953 clauses on release 2.0's RTL (build/proofs/lane-gate, make proofs). On release 2.1's RTL it stayed undecided after its limit of 600 s, and on release 2.2's RTL it was proved in 523 s with 7,045 clauses (run 27). In every cycle in which a syndrome stage loads, the lanes that it takes were therefore clocked at the edge before, and a lane register clocked in every cycle holds the same word there. The lane words reach only the engines' syndrome stages (read from fecd_crossbar, thames_fecd and fecd_engine, not proved), so the mutant changes no output while scan_en is 0. With ``--damage`` the lanes take the enable of the cycle before, and the check failed with a counterexample in frame 67 after 25 s (build/proofs/lane_gate-damage, make proofs-selftest). ``make proofs`` runs both proofs, and ``make signoff`` runs it among its own checks. ``make proofs-selftest`` runs both damaged copies, which must end with a counterexample.

Two earlier forms of the proof for mutant 13 stayed undecided. Each had the mutant's lane register beside the real one and a flag for a syndrome stage that loads while the two differ. With nothing cut, the cone had 15,519 latches, and ABC's PDR had not decided it after 600 s, nor after 1,500 s with signal correspondence applied first (build/mutants-s5/lane). With the scheduler's inputs free the cone still held 5,264 flip-flops, most of them the lane words and syndromes, and PDR had not decided it after 900 s (a scratch run that was not kept). The check on the clock enables alone leaves the data out of the cone.

Mutants of status word 0
------------------------

``scripts/line_mutants`` (``make status-mutants``, part of ``make ci-function``) mutates the lines of rtl/ that put WINDOW and STATUS_INTERVAL into word 0 of the status packet, in fecd_egress and at the window port of thames_fecd. With ``--root`` it mutates a copy of the sources instead, as it did on the patched copy of release 1.4 under the name scripts/eco_mutants. The script was named scripts/status_mutants until release 2.0. Each mutant is a patch that tb/run_bench applies to its own copy of the RTL. The script first runs the unchanged RTL, then tries each mutant on the runs whose vectors hold status packets, config and core_reset first, and stops at the first run that fails. It exits with 1 when a mutant survives and with 2 when a run cannot be made, including a failure of the unchanged RTL. A mutant costs one compile and one run of about 1 s, so the mutants are not grouped.

===========  ==========================================================================  ======================================================
mutants      change                                                                      caught
===========  ==========================================================================  ======================================================
1 to 16      each bit of WINDOW (word bits 39..32) stuck at 0 and at 1                   config, status packets 0, 1, 2 or 4
17 to 48     each bit of STATUS_INTERVAL (word bits 31..16) stuck at 0 and at 1          config, status packets 0, 5 or 6
49 to 68     each of word bits 59..40 stuck at 1                                         config, status packet 0, bits 59..40 not 0
69           the two fields swapped                                                      config, status packet 0
70           the egress's row_interval register in place of status_interval              config, status packet 5, STATUS_INTERVAL 16 for 65535
71           the window port of fecd_egress left unconnected                             config, egr_data unknown in status packet 0
72, 73       the window port tied to 192, or driven by status_interval[7:0]              config, status packet 0
===========  ==========================================================================  ======================================================

All 73 are caught by the config run. On rtl/ the script took 22 s with four jobs, as on the patched copy in the release run of release 1.4 (run 22), and 43 to 52 s when it was held to four cores (``taskset -c 0-3``) in a scratch run. row_interval is the copy of STATUS_INTERVAL that a row takes as it opens, so it differs from the register only after a write that arrives between a row's start and the status packet that follows it. The config run accepts STATUS_INTERVAL = 65535 there, 10 cycles after row 95 can be final, which is also the only status packet that shows bits 15..7 of the register set. With ``--damage`` (``make status-mutants-selftest``) the list gains an equivalent mutant, the 20 zero bits written as 20'h00000, which passed all twelve runs with status packets, and the script ended with exit 1 (57 to 59 s on four cores). With the testbench of release 1.3, which expects bits 39..16 to be 0, the script stopped at the unchanged RTL with exit 2.

Mutants of the clock gates
--------------------------

Release 2.1 gates register groups that load rarely and holds the banks' write data at zero outside their write cycles (doc/specification.rst, Power). ``make gate-mutants`` (part of ``make ci-function``) runs scripts/line_mutants on the mutants listed in tests/mutants: for each new gate, its enable stuck at 1, stuck at 0, and without its reset term, and for the write data, the select stuck, without either of its terms, and the isolation removed. Each line of a list holds a name, a file, the old text and the new text. The script tries each mutant on every run of design.json, config and core_reset first, and a mutant must fail one of them.

A gate's reset term lets the synchronous reset reach its registers. Removing it shows only where a register held another value than its reset value when the reset came, which a start from zeros or from unknown values does not give, since an unknown enable clocks the register in reset. The mutants in tests/mutants/reset.tsv therefore run from random register values (``--random-start``, the simulator's two-state start with three seeds, SIMULATE_RANDOM_START in tools/tools.mk), and the unchanged RTL must pass the same runs first. Of the 26 mutants that the plain runs left, the random starts caught two: the walk start gate of the write-back without its reset term (config, seed 2, a wrong word at egress line 11) and the gate of the decision counters without its reset term (config, seed 3, a count of miscorrected decodes of 2,708,069,510 in status packet 0).

Of the 124 mutants as first written, 87 were caught by plain runs (buffer.tsv, control.tsv and scheduler.tsv now hold them), one of them by an RTL assertion of fecd_scheduler (the slot rows' gate without its reset term). The 37 that survived all twelve runs then ran from six random starts each (scripts/line_mutants with ``--random-start`` and ``--seeds 6``, 784 s and 365 s with three and four jobs). The two above were caught. 29 change no output, for the reasons below, which were read from the RTL and not proved. They stand in tests/mutants/equivalent.tsv, which no target runs. The other six are listed misses (below).

=============================================================  ====================================================================================
mutants                                                        why no run can catch them
=============================================================  ====================================================================================
bank write data: isolation removed, select stuck at 1,         an SRAM stores wd_in only in a cycle with ce_in and we_in, and rd_out does not
select without bank_enable, select without bank_write          depend on wd_in
sequencer stepping state without its reset term                with active at 1 the gate is open in reset, and at 0 it holds its reset value;
                                                               the other registers of the group load at the next start before they are read
sequencer start row without its reset term                     row and early are read only while load or active is high, and load sets them
clear row and tag stuck at 1                                   the row stays the same from column 0 to 14 of a row, and both clears leave
                                                               within 2 cycles, so loading it again changes nothing
clear row and tag, egress queue slot, egress_data, the         data registers read only under a valid bit that resets on the free clock
write-back's returned words, without their reset terms
egress_data, the write-back's returned words, the egress       read only in the cycle after the enable, which loads them
returned word and the FIFO's staged word stuck at 1
write-back job row and entry, pending words, anchors,          read only after the event that loads them (a job, a walk, a search start) or
context start, without their reset terms                       overwritten whole before a search reads them
write-back clean, commit and decision counters stuck at 1      outside the enable the increment is zero
egress request row and request count without their reset       discard is true from the second cycle of a reset, which lasts at least two edges,
terms                                                          and the drain state reloads both from sent_*
scheduler clean ring stuck at 1                                with the clock running every cycle, each bit keeps its own select, as before
scheduler clean ring without its reset term                    each clean bit is cleared as its row completes, and is read only for rows
                                                               completed since the reset
scheduler slot rows stuck at 1                                 their inputs change only at a frame's sample, so a reload gives the same values
scheduler decision state without its reset term                position is 0 in reset, so the enable is on and the reset arrives
scheduler flight entry rows without their reset term           an entry's rows load at the edge that sets its valid bit, which resets on its own,
                                                               and are read only while it is set
=============================================================  ====================================================================================

The six mutants in tests/mutants/missed.tsv survive every run, from zeros and from random starts, and are not shown to be equivalent:

* The scheduler's frame sample and top row gates stuck at 1, and the top row gate without its reset term. The ports stayed the same as those of the unchanged RTL, cycle for cycle, on all thirteen runs, but no argument covers every case. The top row gate without its reset term can start the first sweep after a core reset from another row.
* The ingress queue slot gates stuck at 1, which would overwrite a word that waits two cycles or more in its slot. No run was seen to keep a word there that long.
* The clean ring's set and clear with the group taken from the low row bits only. The set differs only when a set and a clear fall in different groups in the same cycle, which no run has. The clear changes the cycle in which ing_ready falls twice in the backpressure run (core cycles 11,568 and 11,584), which the testbench does not check.

The testbench and its vectors are locked for release 2.1, so these stand as known weaknesses (Known weaknesses).

Release 1.4
===========

Release 1.4 was release 1.3 with the change of the status header (doc/interface.rst, Status packet) made on the spare cells of release 1.3's final layout (doc/flow.rst, Functional change on the spares). The change is now part of rtl/, tb/, model/ and tests/cases/, and the testbench checks word 0 of every status packet against the model in every run (Runs). signoff/thames_fecd.toml judges the layout of rtl/ again, and its equivalence check compares the final layout with the synthesis of rtl/.

In release 1.4 the RTL, model, testbench and vectors were a patched copy of the sources in build/eco/src, and signoff/thames_fecd_eco.toml (tag v1.4) judged the patched layout in build/eco with the same locked limits. The testbench runs, the faults and the mutants ran on that copy. The five deliberate faults were the patches of tests/faults with their paths moved into the copy, and the three that an assertion names ran ``make eco-bench-run RUN=NAME``. The patched layout of run 22 was held to the following:

===========================================  =====================================================================================
check                                        what it held the patched layout to
===========================================  =====================================================================================
sign-off equiv                               build/eco/change_synthesis.v, the base synthesis with the 24 changed registers'
                                             next-state cones copied from the synthesis of the changed RTL
sign-off rtl                                 the changed RTL
sign-off frozen                              release 1.3's final DEF: placement, pins, pin order, outline, clock tree, M8 and M9
``make eco-synthesis``                       change_synthesis.v equal to the whole synthesis of the changed RTL
``make eco-proof``                           the patched layout equal to the whole synthesis of the changed RTL
``make equiv`` on build/eco                  the patched layout equal to the changed RTL
``make eco-mutants``                         73 mutants of the changed lines, each caught by a bench run (now
                                             ``make status-mutants``)
===========================================  =====================================================================================

The sign-off's equivalence check against the whole synthesis of the changed RTL left 437 registers undecided after 805 s (run 21), all in the engines' syndrome and search arithmetic, which synthesis had structured differently from the base's. The change netlist kept the base's structure there, and the check passed on it in 82 s in run 21 and in the release run (run 22). The netlist comparison of ``make eco-synthesis`` proved the change netlist equal to the whole synthesis, register by register, so the two checks together held the layout to the synthesis of the changed RTL.

Known weaknesses
================

Testbench and proofs
--------------------

* The status counters are compared against bounds from three plausible release timings, not against exact values.
* The known-zero anchor case and the syndrome set S0 = 0, S1 to S15 = 1 show only in the counters, because the zipper code repairs their payload through the partner codewords either way.
* With two engines a sweep decodes every second row, and the flag bank of a codeword's anchor checks follows n mod 3, so decodes that correct 8 words checked in one bank come at best every third decode, 24 cycles apart. The hazard of review item S3, 8 checks queued in 4 cycles, needs four engines.
* The egress latency bound holds a row that is final late only when it is the first of a run of late rows, or follows a packet that was on time. Rows that are all late by the same amount are caught at the first row after reset or after an idle egress.
* The bench's egress latency bound is tighter than the specification's. From row 20 on the specification has the header offered by cycle 16f + 81, or 20 cycles after the host took the last word of the packet before (Finality and egress), and the bench has it taken by cycle 16f + 71, or 15 cycles after that word. The bench takes cycle 16f + 59 as the cycle in which a row is final, since the ports do not show when its last decode leaves flight. A row whose last decode is still in flight after cycle 16f + 46 can therefore be taken after the bench's bound while the RTL keeps the specification's. In make bench-assert the latest header of each run was taken 14 to 22 cycles before the bench's bound from finality and 12 to 20 cycles before its bound from the packet before. Headers of rows with no decode in flight were taken 11 to 12 cycles after cycle 16f (finality run). No run makes a row whose last decode leaves flight near cycle 16f + 58 on a row that the bound from the packet before does not cover, so the end of the specification's bound is not checked.
* The late clean codewords of the finality run were found by a search with the model over the gaps between rows, and are listed in the generator. A change to the row timing or the schedule moves their ticks. The generator then fails, because it requires all 16 ticks.
* The bench allows up to 4 words of a packet cut by a core reset to be the expected words before the zeros, as the specification gives (Clocks, resets and modes). The core_reset run's cut packet has 3 of them, so no run reaches the bound.
* The wrap run runs outside sign-off, and the row sequence number of the egress header (modulo 65,536) does not wrap in any run.
* The run core_reset +host_pause holds clk_host low for about 11 ns. The specification gives clk_host only as 1.0 GHz and neither allows nor excludes a stopped host clock. The run stands for a host clock so much slower than clk_core that a short core reset falls between two host edges.
* core_reset +host_pause is an extra run, so at a release the mutants check counts 27 of 30 without it.
* The proofs for mutants 13 and 24 (13 and 25 in release 2.3's draw) stand outside the sign-off, which still counts both as survivors. On release 2.3's RTL the proof for mutant 13 stayed undecided after its 600 s limit (signoff/pending, lane_gate_proof), so only the flag reset proof stands for it. In the final netlist a clock gate whose test input does not follow scan_en is caught by make scan-check, which failed on a netlist with a clock gate's test input tied low.
* The proof for mutant 13 holds the syndrome stages' loads against the lane clocks. That the lane words reach nothing else was read from the RTL, not proved.
* The proof for mutant 24 covers fecd_buffer alone. That upper drives only the write word of its SRAM, and that the SRAM stores a word only with ce_in and we_in, were read from the RTL and the SRAM's simulation model, not proved.
* Six mutants of the clock gates of release 2.1 survive every run and are not shown to be equivalent (Mutants of the clock gates, tests/mutants/missed.tsv). 29 more are argued to be equivalent from the RTL, without a proof. The reset terms of two gates show only from random register values.
* The write-back's bound, that every decode leaves flight by cycle tick + 62, is guaranteed by construction only in part (doc/specification.rst, Write-back ports). The bank claims keep ingress out of a committed decode's banks, and figure (f) of model/bank_map_proof.py leaves enough free cycles for its writes, but a read still pending at the decision, an older decode with words in the same bank and the sharing of the write ports are covered only by the stress runs. In those runs on commit e5d8d13 the longest flight is 60 cycles (run 30). A load that crowds the banks more than these can still break the bound, and the scheduler's assertion and the monitor are then the only checks that see it. The stress bench compares no payload.
* No bound is derived on the ingress words that claims keep back. The pool of 16 words held at most 10 in the bench runs and in 1,728 scratch stress runs of run 30, and ing_ready stays high inside a packet only while the pool has room.
* Two mutants of the sign-off's draw in the write-back's crowding order survive every bench run: an input of the crowding term inverted (rtl/fecd_writeback.sv, crowded_next) and a bit of a slot's bank stuck at 0 in the comparison that finds slots of one bank (write_same). They were drawn in release 2.2's sign-off (mutants 7 and 30), on commits 1843c41 and 8df4ad1 (7 and 29) and in release 2.3's (24 and 29), where the check still passes. They change only the order in which a decode's words are written, which the ports show only as a shift of flight ends that stays within the bounds that the bench allows. The stress runs, whose flight bound could see a late write, were not run on them.
* Mutant 33 of the sign-off's draw on commit 8df4ad1 survives every bench run: the divisor of row_mod384 taken as 2 in place of 3 in the flag row of the egress read queue's slot 3 (rtl/fecd_pkg.sv, u_buffer.g_egress_slot[3].flag_row). A row packet from row 20 on pushes 14 reads into the 4-slot queue, one flag read and 13 data reads, and the first 20 rows push 458, so from row 20 on every flag read falls in slot 0 or 2 and slots 1 and 3 carry flag reads only for rows below 20, where the divisor makes no difference. That the mutant survives shows that no run puts a flag read of a row from 256 on into those slots (the host reset of the host_reset run, which abandons requests, included), and the locked bench and vectors cannot be given such a run. Release 2.3's draw did not include it.
* No assertion holds a clean decode's release to cycle tick + 23. The range of the specification (Slots and engines) was read from the RTL for whole rows only, and dropped row packets can bring flag clears closer together.
* Only ENGINES = 2 has vectors in tests/cases, and CI runs the bench at that count alone. The bench runs passed at 3 and 4 engines with vectors that model/gen_cases.py wrote for those counts (all twelve at 3, all but finality at 4, whose vectors the generator cannot make), in run 29 and outside any make target. At 3 and 4 engines the RTL was synthesized but never laid out, and synthesis estimates that it misses the clock by 37 and 184 ps.
* The model applies a WINDOW write 3 cycles later than the interface description (doc/model.rst, Limits). The config run's write of WINDOW = 40 falls in those 3 cycles, and the run passes with the RTL applying it a frame earlier than the model, so its checks do not tell the two frames apart.
* The model bounds the cycle in which a status header enters the FIFO over about 200 cycles, so a configuration write that falls in that span allows two pairs, and the bench cannot tell which one the RTL took. The config run keeps its writes outside these spans.
* The STATUS_INTERVAL write of the config run at status packet 5 has 2 cycles of margin on either side in the model, between the latest cycle in which the header of row 95 can enter the FIFO (8 cycles after the row is final) and the earliest for its status header (14 cycles after). The RTL showed about 13 cycles on either side. The config run lists the pairs it expects, so a change of its row timing that moves the write makes the generator fail.

Layout
------

* The router still steps long nets between layers. The nets over 80 um carry a median of 39 cuts per 100 um on release 1.4's layout (90th percentile 96, make net-lengths on the patched layout of run 22), mostly track changes of the detailed router where its guide stays on one layer. Keeping a quarter of the tracks out of global routing did not pay, and the flow does not use it (run 19). This was not measured again on release 2.0.
* One lane register of release 2.2 (g_phase[2].g_lane[1].lane_word[58]) stands 229.48 um from the farthest mouth of its banks' channels, beyond the 229 um that the bank read's timing allows with the 55 ps placement margin (doc/floorplan.rst, Unit placement check), while release 2.0 met the reach by 1.1 um. The bank reads meet timing, and signoff/pending lists the miss for that lane up to that figure. Regions that hold the lanes near their bank rows were not tried.
* Global placement arranges the units differently from one layout to the next with nearly the same inputs. Trial layouts of release 2.0 that differed only in their wire values or in one setting of the setup repair ended placement between -4.7 and +48.3 ps (run 23), and the release layout was taken from the best of them. A change that moves placement can lose 20 ps or more.
* The margins move from one layout to the next: release 2.0 derives 45, 10 and 5 ps against the 55, 25 and 5 ps that it was built with, and its clock tree stage ended short of its margin.
* The spare plan's check models release 1.4's change from signatures of simulation and with the AO22 and XOR2 forms alone, and 380 registers in the bank rows' pin channels stand beyond the reach of every spare group (doc/floorplan.rst, Planning check).

Change stage
------------

* A changed register that no spare within reach can merge takes an added cell, and the change is then not metal-only. In release 1.4 each of the 24 changed registers needed its own merge cell within 32 um, six of them reached only one spare group, and a group holds six cells that can merge, so three registers took an added AO21x1 (doc/floorplan.rst, Use in release 1.4). An exact solution of the packing found no plan with more than 21 carried (run 21).
* The stage finds only one form of difference, an existing select and, for each changed register, an existing value, with the old next state 0 under the select. Another change stops the stage with a message, and its patch must be written by other means. The stage ranks its plans by an estimate of each merge's delay that was fitted to one trial (run 21), and it repairs no timing itself.
* The sign-off's equivalence check of a patched layout must take the change netlist, the base synthesis with the changed registers' cones from the new synthesis, because against the whole new synthesis it left 437 registers of the engines' arithmetic undecided (Release 1.4). The netlist comparison of ``make eco-synthesis`` proves the change netlist equal to that synthesis.
* ``make ci`` does not run the stage, and eco/ holds no change to run it on, so it was last run in run 22. A change to the flow or to the scripts that it shares with the stage can break it unseen until the next change is made.
