===============================
Thames-FECD block specification
===============================

Thames-FECD decodes one 50 Gb/s stream of a Reed-Solomon zipper code. Rows of 120 symbols arrive on a 64-bit ingress port, wait in a 400-row delay buffer while the decode engines correct them in repeated passes, and leave without parity on a 64-bit egress port in the host clock domain. One DSP carries eight such slices. This document is the reference for the RTL, the reference model and the testbench. Port-level behaviour, packet formats and the outcome of colliding requests are in the interface description (doc/interface.rst).

Code
====

Every codeword is a shortened RS(240,224) code over GF(2^8) with t = 8. The field polynomial is x^8 + x^4 + x^3 + x^2 + 1 and the primitive element is alpha = 2. The generator polynomial has the roots alpha^0 to alpha^15, so syndrome S_i is the received polynomial evaluated at alpha^i (i = 0 to 15), as in "Custom LSIs, ICs and DAC for Compact Disc Player", section 4.4, formula (2). Error values follow Forney's formula for a first root of alpha^0.

A row carries 120 symbols as 15 words of 8 symbols (columns 0 to 14). Symbol k of a word occupies bits 8k+7 to 8k. Columns 0 to 12 are payload (104 symbols, 832 bits) and columns 13 and 14 are parity.

Codeword n consists of a virtual part and a real part. The real part is row n. Virtual column c is real column c of row n - d(c), with the symbols in the same order, where

.. math::

   d(c) = 18 + 12c - 4\,(c \bmod 3)

which gives 18, 26, 34, 54, 62, 70, 90, 98, 106, 126, 134, 142, 162, 170 and 178 rows. Every real symbol therefore lies in exactly two codewords, n and n + d(c). Symbol k of virtual column c has degree 239 - 8c - k and symbol k of real column c has degree 119 - 8c - k, so parity sits at degrees 15 to 0.

Virtual words of rows before the first row after a core reset are zero, as in the encoder. Row numbers alone cannot tell such rows from rows 9,600 apart, so the block keeps a count of complete rows that stops at 400. While it is below 400, a row number above the newest complete row lies before the first row.

A codeword is decoded as follows.

* It is clean when all 16 syndromes are zero.
* Otherwise the inversionless Berlekamp-Massey algorithm gives the error locator Lambda of degree at most 8, the register length L and the error evaluator. The decode is correctable only when L is at most 8, the degree of Lambda equals L, and the Chien search finds exactly deg Lambda roots among the 240 positions. Every other decode is uncorrectable and changes nothing. The condition on L rejects syndrome sets that no pattern of 8 or fewer errors produces, such as S0 = 0 with S1 to S15 = 1, for which the algorithm ends with Lambda = 1 + x and L = 2.
* A correctable decode yields up to 8 corrections. Each correction adds its error value to one symbol. The corrections are grouped by word, so one decode touches at most 8 words.

Rows, numbering and rates
=========================

Rows are numbered from 0 in the order in which they complete after a core reset. Row numbers are kept modulo 9,600, which is a multiple of 400, 384 and 8, so the bank map and the flag ring below are exact at the wrap. Every comparison of two row numbers is made on their difference modulo 9,600, which never exceeds 400 in normal operation.

At 50 Gb/s a row of 832 payload bits arrives every 16.64 ns, which is 23.3 clk_core cycles. An ingress row packet occupies 16 cycles (a header and 15 words), so the ingress port alone could carry 72.8 Gb/s. An egress row packet is a header and 13 words, 14 ns at 1.0 GHz or 19.6 clk_core cycles, so egress bounds sustained throughput at 59 Gb/s.

Cycles and frames
=================

Cycle 0 is the first clk_core cycle in which the core domain is out of reset: the synchronized core reset rises at a clk_core edge, cycle 0 starts at that edge, and the edge that ends cycle 0 is the first at which registers load their next state. With the two-stage reset synchronizer, that edge is the third rising edge of clk_core after rst_core_n rises. A word is accepted in cycle k when ing_valid and ing_ready are both high during cycle k.

Frame f covers cycles 16f to 16f + 15. It has four ticks, at cycles 16f + 4q for phase q = 0 to 3.

Row completion
==============

A row is complete (committed) in cycle a + 64, where a is the cycle in which its last word was accepted. By that cycle all 15 words are in their banks and both flag words of the row are cleared. A row packet that is dropped (see the interface description) never completes, and the next row reuses its number. N(f), the newest complete row seen by frame f, is the highest row number whose completion cycle is at most 16f - 8. Rows complete in order.

Decoding schedule
=================

Window
------

The window for frame f holds the rows from N(f) - W + 1 to N(f), and never a row below 0. W is the WINDOW register (4 to 192 rows, reset value 192) as it stands in cycle 16f - 7. A short window forces repeated decodes of the same codewords, which is how the overlap rule below is exercised.

Sweeps
------

Rows are decoded in sweeps from newest to oldest. A sweep starts in frame f with the base row B, the largest row number not above N(f) with B mod 4 = 1, and frame j of the sweep (j = 0, 1, ...) offers one slot to each phase:

=====  ===================
phase  row of frame j
=====  ===================
0      B - 1 - 4j
1      B - 4j
2      B - 3 - 4j
3      B - 2 - 4j
=====  ===================

A new sweep starts in frame f when no sweep is running or when all four rows that frame j would offer lie below the window. A slot whose row lies outside the window, or below row 0, stays empty. Sweeps are numbered from 0 after a core reset. Before the first complete row no sweep starts.

With these offsets two codewords that share a word, n and n + d(c), start exactly 4 d(c) cycles apart within a sweep, which is at least 72 cycles, longer than any flight. Across a sweep boundary they can start as little as 56 cycles apart at W = 192 (for example, codeword 200 in the last frame of a sweep and codeword 378 in frame 2 of the next, from base 389), so an overlap stall is possible there when the earlier decode is still in flight. Such stalls are rare and are counted.

Slots and engines
-----------------

The engine count E is the parameter ENGINES (2 to 4). An engine holds a decode for 16 cycles from its tick. In sweep s, the phases in the unserved set U(s) get no decodes:

=======  ==========================
E        U(s)
=======  ==========================
4        none
3        phase 3 - (s mod 4)
2        phases 1 and 3 for even s, phases 0 and 2 for odd s
=======  ==========================

With four engines, engine q always serves phase q. With fewer, a served tick goes to the lowest-numbered engine that is free, that is, whose last decode started at least 16 cycles before the tick. With three engines the unserved phase moves down by one at each sweep, so every codeword is decoded in three of every four sweeps. A served tick that finds no free engine stays empty. With three engines this happens only in the first frame of a sweep in which the unserved phase moves from 0 to 3, and with two engines in the first frame of some sweeps.

A slot at tick t starts a decode of codeword n, its row, unless one of the following holds, in which case it stays empty:

* the phase is unserved or no engine is free;
* the row is outside the window;
* codeword n is marked clean;
* a decode of a codeword that overlaps n was in flight in cycle t - 6, or starts at tick t - 4 (an overlap stall).

The conditions are taken in the order listed, and an overlap stall is counted only when none of the earlier ones holds.

Two codewords overlap when they share a word: they are the same codeword, or their row numbers differ by one of the 15 values of d(c). A decode that starts at tick t is in flight from cycle t through the cycle in which the write-back has written the last of its corrections and anchor flags. That is cycle t + 62 at the latest, 48 cycles after its last read in cycle t + 14. The last cycle in flight follows the outcome (Outcomes):

============================  ====================  ===============================================================
outcome                       last cycle in flight  cause
============================  ====================  ===============================================================
clean                         t + 21 to t + 23      its two flag writes, each a cycle later when an ingress flag
                                                    clear takes its flag bank in the same cycle
uncorrectable, miscorrected   t + 50                the decision
corrected                     t + 53 to t + 62      the last corrected word written (Write-back ports)
============================  ====================  ===============================================================

Ingress clears a row's two flag words in two consecutive cycles, and the clears of whole rows start at least 15 cycles apart, so at most two of a clean decode's flag writes wait. Clears of dropped row packets can come closer together and delay it further. The clean bit of row n is set at the end of cycle t + 18, so a slot with tick t + 24 or later finds codeword n marked clean.

Reads
-----

A decode that starts at tick t reads, in cycle t + c (c = 0 to 14), real column c of row n and virtual column c of row n - d(c). Cycle t + 15 reads nothing. A virtual word of a row before the first row is not read. The read lane supplies zero for it.

Outcomes
--------

Each decode ends in exactly one of four outcomes, each counted:

clean
  All syndromes are zero. Codeword n is marked clean, is never decoded again, and anchors all 240 of its symbols: both flag words of row n are written all ones, and the clean bit of row n is set.

corrected
  The decode is correctable and no correction falls on an anchored symbol. Every corrected word is read, its error values are added, and it is written back.

miscorrected
  The decode is correctable but at least one correction falls on an anchored symbol. All corrections of the codeword are discarded. This is the flag rule of "Custom LSIs, ICs and DAC for Compact Disc Player", section 3.2.2: a correction that would change a symbol already confirmed by a clean codeword is a miscorrection.

uncorrectable
  The decode is not correctable and changes nothing.

Anchors
-------

Symbol (row m, column c) is anchored when codeword m is clean or codeword m + d(c) is clean. Every symbol of a row before the first row is anchored. For a decode of codeword n, a correction to real word c is therefore checked against the clean bit of row n + d(c) (not anchored when that row is not yet complete), and a correction to virtual word c against the clean bit of row n - d(c) (always anchored when that row lies before the first row).

The decision uses a register of one clean bit per row, in a ring of 384 entries indexed by row mod 384. The bit of row r is cleared when row r completes and set when codeword r is found clean. The flag banks hold the same information per symbol for the egress (see Egress). A decision never waits for a flag bank, which keeps the 48-cycle bound below whatever the error pattern.

Latency
-------

Corrections and anchor flags of a decode are written at most 48 cycles after its last read:

=============================================================  ======
step                                                           cycles
=============================================================  ======
lane register, engine select and last syndrome update          2
Berlekamp-Massey, 16 iterations and output                     17
Chien search over 240 positions, 16 a cycle                    15
error value pipeline                                           3
anchor decision                                                1
write-back, at most 3 words in one bank                        10
total                                                          48
=============================================================  ======

The write-back reads each corrected word as the search finds it, and writes only after the decision. A clean codeword's flag writes start when its syndromes are known.

Finality and egress
===================

Row m is final from the first frame f with N(f) at least m + 370, once no decode in flight touches row m (codeword m or any codeword m + d(c)). No decode of frame f or later touches it, because codeword m + 178 has then left the window. Egress sends rows in order, each as a row packet with columns 0 to 12. A row leaves egress when its last data word enters the egress FIFO.

Frame f is the first frame with 16f - 8 at or after the completion cycle of row m + 370. The last decode that can touch row m starts at tick 16f - 4 and leaves flight by cycle 16f + 58, so row m is final by cycle 16f + 59 and never before cycle 16f. From the cycle in which row m is final, its header needs flag word A of every row among m and m + d(c) that no earlier header since the core reset has read: 16 reads for rows 0 to 7, 6 for rows 8 to 17, 5 for rows 18 and 19, and one (row m + 178) from row 20 on. The reads are made in order, one a cycle, and each is served last in its flag bank. Flag banks hold no decode reads, and in any 16 cycles ingress clears and the flag writes of clean codewords take at most 3 cycles of one flag bank and 6 of all three, since a row clears two words in different banks, and a clean codeword writes two while the two engines start at most two decodes in 16 cycles. r reads are therefore granted within S(r) cycles of the first one reaching the bank port, where S(1) = 4, S(r) = r + 6 for up to 10 reads and S(r) = r + 12 for up to 16.

While the host takes every word offered, the header of a row that waits only for its finality takes these steps:

========================================================================  ==================
step                                                                      core cycles
========================================================================  ==================
from the last cycle in flight of the last decode that touches row m to    4 or 5
the first cycle in which the scheduler's finality register has moved on
to the egress's first flag read request                                   2
from that request to the header's FIFO write, for r reads                 6 to S(r) + 5
from the FIFO write to the cycle in which the port offers the header      6 or 7
========================================================================  ==================

The finality check shares its comparison with the slot checks and waits a cycle in some positions of the frame. A request reaches the bank port 2 cycles after it is made, and the header enters the FIFO 4 cycles after the grant of its last read. The FIFO's write pointer changes at the end of the cycle after the write, and the port offers the header from the fourth clk_host edge after that change, 3 to 4 host cycles later with the wait for the first edge included. The header of row m's packet is therefore offered on the egress port no earlier than cycle 16f and no later than S(r) + 19 cycles after the last cycle in flight of the last decode that touches row m (cycle 16f + 81 from row 20 on, since that decode leaves flight by cycle 16f + 58), or S(r) + 16 cycles after the cycle in which the host took the last word of the packet before it (20 cycles from row 20 on), whichever is later. The second bound covers a header that waits for room in the FIFO. The host read that frees the room comes at least one host cycle before the host takes the last word of the packet before, and the read pointer crosses back and the room is registered in 5 cycles, after which the request is made and the chain above runs from it. The data reads of the packet before, served last in their banks, can delay that packet's last word, but they delay the host's taking of it by as much, so they add nothing to either bound.

A new row r may start only when row r - 384 has left egress. Of the 384 row slots, 370 hold the live rows and one the row being written. The other 13 also hold the rows that wait to complete, 64 cycles after their last word, and final rows until their packet has left egress, so the host can stall egress for fewer than 13 row times before ingress waits (interface description, Throughput and latency). The data banks could hold 29 waiting rows, but the flag ring of 384 rows limits the wait, because the egress header reads the flag words of its own row.

The row packet header carries the confirmed mask: bit c is set when the symbols of column c are anchored, that is, when the flag bits of row m or those of row m + d(c) are set. All flag bits of a row are equal, since a row's flag words are only ever cleared or set whole, and they no longer change once the row's codeword has left the window. The egress therefore reads flag word A of each row once and keeps the clean bits of rows m to m + 178 in a register.

Status packets are inserted after every STATUS_INTERVAL-th row packet, as described in the interface description. From release 1.4 the status header also carries WINDOW and STATUS_INTERVAL as the registers hold them when the header enters the egress FIFO. WINDOW comes from the ingress on the west edge and the header is built in the egress on the east edge, so that path crosses the block.

Memories
========

All 27 memories are single-port fakeram_256x64 macros of the ASAP7 kit (typical view only) behind the wrapper fecd_sram, whose clock runs only in cycles with an access.

==================  ======================  ==============================
memories            instances               content
==================  ======================  ==============================
data banks          u_bank_00 to u_bank_23  rows, 8 symbols a word
flag banks          u_flag_0 to u_flag_2    anchor flags, 1 bit a symbol
==================  ======================  ==============================

Bank map
--------

Word (row r, column c) is stored in bank 8 (c mod 3) + ((r + s(c)) mod 8) at address 50 floor(c/3) + floor((r mod 400)/8), which runs from 0 to 249. s(c) is 4 for columns 9 to 14 and 0 otherwise. Because every decode's row matches its tick's phase, the 8 reads of any cycle fall in 8 different banks whatever rows are taken, and a codeword's 30 words lie at most 3 to a bank. The script model/bank_map_proof.py proves both properties and the 72-cycle separation of sharing codewords by enumeration.

Phases 0 and 2 read only banks of even residue (r + s(c)) mod 8, and phases 1 and 3 only odd ones, so each of the 8 read lanes selects from 6 banks:

=====  ================  ===================
phase  real lane banks   virtual lane banks
=====  ================  ===================
0      residues 0, 4     residues 2, 6
1      residues 1, 5     residues 3, 7
2      residues 2, 6     residues 0, 4
3      residues 3, 7     residues 1, 5
=====  ================  ===================

Flag map
--------

Row r has two flag words: A holds columns 0 to 7 (bit 8c + k for symbol k) and B holds columns 8 to 14 (bit 8(c - 8) + k, bits 56 to 63 unused and zero). Flag word f = 2 (r mod 384) + h (h = 0 for A, 1 for B) is in flag bank f mod 3 at address floor(f/3).

Bank access
-----------

The fixed decode reads take every bank cycle they need. The remaining cycles of each bank serve, in this order of priority, ingress (row words and flag clears), the write-back (reads and writes of corrected words, flag writes of clean codewords) and egress (row words and flag words). Ingress goes first because it has a fixed completion time and takes at most 3 words of a bank in each row. Within the write-back the oldest decode goes first, and a decode's reads go before its writes. No flag word is ever read, modified and written.

A committed decode claims every data bank that holds one of its unwritten words, from the cycle after its decision until its last word there is written. Ingress chooses a word three cycles before its access and chooses none for a claimed bank, so in a claimed bank an ingress word waits from the second cycle after the claim until the claim ends, and only the words that ingress chose before the claim still go ahead of the write-back. Ingress words wait in a pool of 16, sized so that the words that claims and decode reads keep back do not lower ing_ready inside a packet. No bound on those words is derived, and the most seen is 10 (doc/verification.rst, Known weaknesses). A row still completes 64 cycles after its last word (Row completion).

=============  ===================================================
requester      accesses in one row period (23.3 cycles, 24 banks)
=============  ===================================================
decode reads   175
ingress        15 data writes and 2 flag clears
egress         13 data reads and 1 flag read
write-back     up to 16 for each decode that corrects, 2 flag writes for each clean codeword
=============  ===================================================

Over one row period the data banks offer 559 accesses, and the flag banks 70.

Write-back ports
----------------

The write-back holds the words of up to two decodes for each engine between search and write, each word in one of 8 slots. It has P pairs of ports into the data banks, shared by all engines, with P = 1 at ENGINES = 2 and P = 2 at 3 and 4. A pair has two read ports and two write ports, and each port offers one word a cycle. A decode that corrects 8 words needs 16 accesses, so a run of such decodes, one at every start, needs half of what the ports offer at every engine count (16 accesses in 8 cycles against 32 at two engines, and in 4 cycles against 32 at four). A word is offered for reading from the cycle in which the search finds it, and for writing from the cycle in which its read data returns, once its decode has committed. A write in that cycle carries the returning data merged in.

Decodes are ranked by their age, the ticks since their own tick, the oldest first. The age counts on past 15 for a decode still busy 16 ticks after its tick, so a late decode never ranks below a younger one. Of two decodes of one age the lower-numbered context goes first. Pair k (k = 0 to P - 1) serves the decode of rank k:

* Its first read port offers the lowest even slot of the decode of rank k among those with an even slot to read, and its second read port the same for the odd slots, since each read port returns its data to slots of its own parity.
* Its first write port offers the lowest slot of the decode of rank k among those with a word to write, and its second write port that decode's highest slot in another bank, or else the lowest slot of the decode of rank k + P. On both, a word whose bank holds another unwritten word of its decode goes before the others, as the slots stood in the cycle before, because those banks need more of their free cycles.

At a bank, the requests of all ports follow the order of their decodes, and a decode's reads go before its writes.

The 10 cycles of the write-back in the latency table rest on the claims (Bank access). A decode that starts at tick t is decided in cycle t + 50 and writes from t + 52. From t + 52 to t + 62 the decode reads leave at least 5 free cycles in every bank that holds words of the decode (figure (f) of model/bank_map_proof.py, which enumerates the three later decodes that read banks of that parity, each with either row residue of its phase, as after a new sweep), and a decode holds at most 3 words in one bank. In a claimed bank ingress can take at most one of these cycles, for a word chosen before the claim, because it chooses the words of one bank at least 3 cycles apart. That leaves at least 4 cycles for at most 3 writes. The argument leaves out a word whose read is still pending at the decision (found in the last columns of the search, or kept from its bank before the decision, while ingress still goes first), an older decode with words in the same bank, and the sharing of the write ports among banks and decodes. The stress runs of the verification plan (doc/verification.rst, Stress runs) measure the flight of every decode with these included, and the RTL asserts that every decode leaves flight by its tick plus 62.

Units
=====

==================  ===========================================================  =========  ==================
unit                function                                                     clock      cells (estimate)
==================  ===========================================================  =========  ==================
fecd_ingress        packet parsing, configuration registers, row writer          clk_core   3,000
fecd_buffer         bank queues, fixed read schedule, address generation         clk_core   4,000
fecd_crossbar       8 read lanes by phase, registered at the lane                clk_core   6,000
fecd_scheduler      sweeps, clean bits, overlap check, finality                  clk_core   2,000
fecd_engine         syndromes, Berlekamp-Massey, Chien search and Forney         clk_core   22,000 each
fecd_writeback      anchor decision, read-modify-write, flag writes              clk_core   4,000
fecd_egress         row reader, status packets, crossing FIFO                    both       4,000
==================  ===========================================================  =========  ==================

The read lanes belong to the tick phases, not to the engines. An engine takes its phase's lanes through a select after the lane registers.

ENGINES is 2. The trial synthesis of run 01 gave 107,653 cells with two engines, 143,223 with three and 185,174 with four, so every count misses the planned 85,000 by far and two engines come nearest. An engine alone is 20,700 cells, close to the estimate. The excess lay in the write-back and the bank buffer, whose ports and word storage grew with each engine. Sharing the write-back's bank ports among the engines and taking the banks' write data from four shared buses then brought the block to 95,361 cells with two engines (run 02). The write-back still holds up to 16 corrected words for each engine, since one decode can still be writing 8 words while the next one's search has found 8. The planned size of the block is therefore about 95,000 cells with two engines. The write-back's bank claims and the ingress pool of 16 words that they need bring the synthesized block to 102,791 cells with two engines (run 30).

Clocks, resets and modes
========================

clk_core runs at 1.4 GHz (714 ps) and clocks everything except the host side of the egress FIFO and the egress port registers, which run on clk_host at 1.0 GHz. The two clocks are asynchronous. The only data crossing is the egress FIFO, with Gray-coded pointers and two-flop synchronizers (fecd_sync), and the reset status of each domain, synchronized into the other.

Each domain has its own reset (rst_core_n, rst_host_n), asserted asynchronously and released through a reset synchronizer (fecd_reset_sync). Only the reset synchronizers use asynchronous-reset flops. All other registers reset synchronously. ing_ready and egr_valid are gated by the asynchronously asserted output of their own domain's reset synchronizer, so no port accepts or offers a transfer while its logic is in reset.

A core reset alone clears every core register: the buffer holds nothing valid, row numbers restart at 0, counters clear and the configuration registers return to their reset values. The egress FIFO is emptied. A row or status packet that the host side is sending is completed with zero words and egr_last, so the host keeps its framing. Up to 4 words of the packet, the word on the port when rst_core_n falls included, still leave before the zeros, because the host side reads the FIFO until the core's run state has crossed its synchronizer. egr_valid then stays low until a packet from the restarted core is available.

A host reset alone clears the host side and empties the egress FIFO, which holds 16 words. The packets in the FIFO are lost. The core egress restarts the packet it was writing from its header once the host reset has ended, and holds the following rows until then, so ingress can stall during a long host reset. Decoding continues.

There are two modes. In func, scan_en and test_mode are 0. In shift, scan_en and test_mode are 1 and both clocks run at 100 MHz on their own ports. Scan is full mux-D scan with 32 chains, each within one clock domain, stitched by placement and stitched again once the clock tree is built, so that the flip-flops of each last clock net follow one another. The reset synchronizers are bypassed in test mode. Clock gates are ICG cells behind fecd_clock_gate, with their test enable on scan_en. Gating covers each engine stage, each SRAM, each bank queue and the crossbar lanes. An SRAM's clock runs only in cycles with an access, because its Liberty view charges 2.7 pJ a cycle at the clock pin (3.8 mW ungated at 1.4 GHz) against the 1.5 mW that the drop budget assumes. Register groups that load rarely have gates of their own as well (Power).

Power
=====

The block's power is the sign-off's power_mw: the workload run over its whole length on the final netlist with extracted wires, in func mode at the typical corner, with 1.5 mW added for each of the 27 SRAMs. Release 2.0 measured 96.0 mW. The target of release 2.1 is at most 86.4 mW, 10% below, with the same function and workload. The 40.5 mW added for the SRAMs and their access energy, which follows the accesses that the function needs (Bank access), lie outside any measure of the design.

Three measures of release 2.1 act on the rest:

* A register group whose clock ran every cycle while it loaded in few of them has a clock gate of its own, enabled in the cycles in which the group loads and in reset, since every reset is synchronous. Under the gated clock the group loads on every edge.
* A data bank's write data is zero outside its write cycles, so the write buses reach only the bank that writes.
* After the ECO stage, the layout flow gives SLVT cells of the data paths LVT where every path keeps 15 ps of setup slack (doc/flow.rst, Power recovery).

RTL freeze
==========

The RTL was frozen at commit 3ddb6b7, and release 1.4 went in as an ECO on the frozen design. Releases 2.0 to 2.3 are new layouts of changed RTL. At the freeze the floorplan that the synthesized area gives at 63% utilization is a core of 290.41 by 181.44 um inside a die of 294.73 by 185.76 um (54,749 um2), which is the figure for a goal on die_area_um2.
