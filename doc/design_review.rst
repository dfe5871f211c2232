=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan. A second set of cases came from a later reading of the plan, a third round covered the changes that the specification made to the plan, a fourth covered the move of the clock entry to the southwest corner with the clock structure built for it and the later changes of the clock tree stage, and a fifth the functional change of release 1.4 on the spare cells (rows E1 to E4). Rows W1 to W3 hold faults that stress runs found after releases 2.1 and 2.2 and after the write-back ports of commit 1843c41, and the changes that answer them. Each row gives the failing case, its severity, the fix, and the test or run that covers it. A row whose cover has not yet run, or has failed, says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A clean codeword wrote its own flag words and read-modified-wrote those of its 15 virtual rows. With every d(c) a multiple of 3, most of these fell in one flag bank, and anchors became readable 165 to 247 cycles after the last read against the 48-cycle bound.
     - high
     - A clean codeword writes only its own row's two flag words, all ones, and nothing is read-modified-written. d(c) became 18 + 12c - 4 (c mod 3), which spreads partner rows over the three banks. The anchor decision reads a register of clean bits (see S3).
     - RTL assertion that every decode leaves flight within 48 cycles of its last read, evaluated on every bench run by make bench-assert, and seen to fail on a deliberate fault (tests/faults/flight_release.patch).
   * - R2
     - Each engine swept from its own newest row, so codewords 1002 and 984, which share row 984 column 0, started 56 cycles apart, inside the 62-cycle flight, and about 23% of slots stalled.
     - medium
     - Every sweep starts from a base row B with B mod 4 = 1, with phases at B - 1, B, B - 3 and B - 2, so sharing codewords start 4 d(c) cycles apart, at least 72.
     - model/bank_map_proof.py property (c), which proves 72 cycles within a sweep and finds 56 across a sweep boundary, where a rare stall remains possible; FIGURE overlap_stalls of the workload run.
   * - R3
     - A 48-row sweep ran past the window and decoded codeword N - 188, whose virtual column 14 had already been overwritten by a new row.
     - high
     - A sweep ends at the first frame whose rows have all left the window, and slots below the window stay empty.
     - RTL assertion that no decode reads a row outside the live rows; FIGURE passes_per_codeword of the workload run.
   * - R4
     - Engines were estimated at 15,000 cells against 20,000 to 25,000 counted, and with 3 or 5 engines the lanes needed 24-way selects.
     - high
     - The lanes belong to the four tick phases, each a 6-way select. Engines take a phase's lanes after the lane registers. ENGINES runs from 2 to 4 and is set from the first synthesis.
     - Trial synthesis at ENGINES = 2, 3 and 4 (run 01), which set ENGINES to 2.
   * - R5
     - rst_core_n fell between two edges in mid-traffic, and ing_ready, a synchronously reset register, still completed a transfer at the next edge. egr_valid did the same on clk_host.
     - medium
     - ing_ready and egr_valid are gated by the asynchronously asserted output of their domain's reset synchronizer.
     - Bench runs core_reset and host_reset, each with its reset asserted between clock edges in mid-traffic.
   * - N1
     - A Berlekamp-Massey iteration takes about 520 ps at the slow corner, not 300.
     - low
     - The iteration is one general multiply, one XOR and one select between registers placed at their processing element.
     - Sign-off slack at the slow corner, runs 04, 09, 11 and 12 (+23.7 ps in run 12).
   * - N2
     - The SRAM Liberty view charges 3.8 mW per SRAM at 1.4 GHz when the clock runs, against the 1.5 mW of the drop budget.
     - medium
     - Each SRAM's clock is gated per access inside fecd_sram.
     - Sign-off power and ir checks. Power passed in runs 03 and 04. The drop passed in run 03, missed by 0.1 to 0.16 points in run 04 after the grid's via stacks were cut to four rows for a metal width rule, passed at 1.27% in run 05 with denser M5 straps, passed at 1.17% in the release run 09, and at 1.16% in the release run 12.
   * - N3
     - The clock trunk from the southwest corner to the middle of the die costs about 87 ps of the 380 ps insertion.
     - low
     - Watched at clock tree synthesis.
     - make clock-report on the release layout with the clock entering at the southwest corner (run 12): 337.2 ps of insertion and 54.2 ps of skew at the slow corner, against caps of 380 and 60 ps.
   * - N4
     - Virtual rows before the first row after a reset were undefined.
     - medium
     - The read lanes supply zeros for them.
     - Bench run smoke, whose first rows have virtual parts before row 0.
   * - S1
     - With three engines, an engine that moves to the next phase on every second decode leaves every third tick idle. A codeword's slot returns after 192 ticks, a multiple of 3, so the same codewords were skipped in nearly every sweep.
     - high
     - The unserved phase changes only at the start of a sweep, moving down by one each sweep, so every codeword is decoded in three of every four sweeps.
     - Model and bench at ENGINES = 3, workload run.
   * - S2
     - ing_ready must be valid 714 - 21 - 320 = 373 ps after the clock edge at the port, but the plan allows 380 ps of insertion delay to the register that drives it.
     - high
     - The port budgets count from the mean clock arrival at the block's registers, since the clock spine delivers the same mean to the blocks on both sides of the port. The registers on port paths are then held within 30 ps of the mean, and the output path gets 373 ps from there. The ingress registers stand at the west edge next to the pins.
     - Sign-off clocks and slack checks, which passed in runs 03, 04, 09, 11 and 12. In run 12, with the clock entering at the southwest corner, the port registers lie within 18.3 ps of the mean arrival at the slow corner.
   * - S3
     - Successive decodes that each correct 8 words whose checks fall in one flag bank queue 8 reads in 4 cycles against 4 served, so the 48-cycle bound fails, and a late clear could erase a new row's anchors.
     - high
     - The anchor decision reads a register of one clean bit per row (384 entries) and never waits for a flag bank. A row completes only after its flag clears.
     - RTL assertion of the 48-cycle bound, evaluated by make bench-assert on the correctable run, which has 14 decodes that each correct 8 words checked in flag bank 0, at best every third decode with two engines.
   * - S4
     - After a reset, a false solution with roots in the known-zero virtual words of codeword 0 was checked against stale flags of ring entry 366 and could be accepted.
     - high
     - Every symbol of a row before the first row is anchored, without a flag read.
     - Bench run anchor, known-zero case.
   * - S5
     - Syndromes S0 = 0 and S1 to S15 = 1 end with Lambda = 1 + x and a register length of 2. The plan's degree-and-root test accepted it and changed a parity symbol.
     - medium
     - A decode is correctable only when L is at most 8 and equals the degree of Lambda, and the search finds that many roots.
     - Bench run syndrome.
   * - S6
     - The egress header reads the flag words of its own row. The flag ring holds 384 rows, so with 29 rows waiting for egress, row m + 384 could clear row m's flags before row m left.
     - medium
     - A new row r starts only when row r - 384 has left egress, which leaves 13 row slots beyond the live rows and the row being written, instead of 29. Rows that wait to complete and final rows whose packet has not left egress also take them (interface description, Throughput and latency).
     - Bench run backpressure.
   * - T1
     - Finality judged on the actual completion of row m + 370 let row 40 become final at cycle 9654, while frame 603, sampled before that completion, still started codeword 218 = 40 + 178 at cycle 9656.
     - high
     - Row m is final from the first frame whose sampled N(f) is at least m + 370, once no decode in flight touches it.
     - Model and bench, every run with egress (the model applies the same rule), and the bench's egress latency bound, which a row final one flight late fails (tests/faults/late_finality.patch).
   * - T2
     - With the write-back above ingress, a load of three corrected words in one bank per decode delayed an ingress word to a + 70, past the completion at a + 64.
     - medium
     - Ingress takes priority over the write-back, which it costs at most 3 bank cycles per row. The write-back serves the oldest decode first, reads before writes.
     - RTL assertions that every word and clear of a row is written at its completion, that a bank sees one access a cycle, and the 48-cycle assertion, evaluated on every bench run by make bench-assert, each seen to fail on a deliberate fault in tests/faults.
   * - T3
     - A reset of one domain alone moved the FIFO's Gray pointers by several bits in one cycle while the other side still read them.
     - medium
     - The pointers of both sides return to zero only while both sides hold off, as the interface description states. See the egress FIFO's reset handling.
     - Bench runs core_reset and host_reset.
   * - T4
     - Lowering STATUS_INTERVAL below the count since the last status packet stopped status packets until the count wrapped.
     - medium
     - A status packet follows the row packet that brings the count to STATUS_INTERVAL or more.
     - Bench run config.
   * - T5
     - STATUS_INTERVAL = 1 needs 19 host cycles per row against 16.64 ns.
     - low
     - The interface description states that intervals below 3 cannot carry 50 Gb/s.
     - None needed.
   * - T6
     - The reasons for an empty slot had no order, so the overlap stall count was not defined when a codeword was also clean or its phase unserved.
     - low
     - The conditions are taken in the listed order, and a stall counts only when no earlier one holds.
     - Status bounds of every run.
   * - T7
     - Row numbers modulo 9,600 cannot tell a row before the first row from one 9,600 rows earlier.
     - low
     - A count of complete rows that stops at 400 decides it.
     - Bench run smoke (rows before row 0), and the wrap run of make bench-wrap (9,700 rows), outside sign-off.
   * - T8
     - ing_ready could not tell a row header from a configuration write, so the rule for dropping it was ambiguous.
     - low
     - ing_ready drops only between packets, and a configuration write waits for a free row slot too.
     - Bench run backpressure.
   * - U1
     - The clock report gave clk_core 93.2 to 122.5 ps at the fast corner on the release layout, while the fast timing model of the same layout gives 163.4 to 209.2 ps and the sign-off's mean fast arrival is 185.8 ps, so the fast-corner caps on skew and insertion were not shown.
     - medium
     - The clock report measures each corner in a session with only that corner's libraries: 217.3 ps of insertion and 38.7 ps of skew at the fast corner.
     - make clock-report on the release layout, run 10.
   * - U2
     - The plan gives the clock trunk a rule of twice the width and spacing. The router builds no wider rule on this kit and routed the trunk at the least width, while the estimates priced it at the rule's width. The gated trunk of egress FIFO entry 0 was estimated at 12.3 ps and extracted at 36.3 ps, and routing added 36 ps of skew on the release layout.
     - medium
     - No clock net gets a rule, so the estimates price each trunk net as it is routed. On the same placement the routed skew fell from 54.5 to 44.9 ps at the slow corner.
     - make clock-report and the whole sign-off, run 11.
   * - U3
     - The plan stitches the chains by placement alone. On the layout of run 11, 5,141 of the 9,701 links between clk_core flip-flops joined two last clock nets, and 2,800 of them took 3,245 hold buffers for shift mode, against 30 buffers on the 4,560 links within one net.
     - low
     - The clock tree stage stitches the chains again with the flip-flops of each last clock net in a row, keeping ports, domains and lengths: 662 links between clock nets and 1,178 hold buffers in all.
     - make scan-check, which traces and shifts every chain of the final layout, and the whole sign-off, run 12.
   * - E1
     - Word 0 of the status packet takes WINDOW, whose register stands in the ingress on the west edge, 270 um from the egress FIFO's input register on the east edge. The first patch hung each new merge on the nearest existing net of the value, a copy in the scheduler, and the scheduler's paths from WINDOW lost 193 ps of setup slack to the added wire (-169.4 ps after extraction, run 21).
     - high
     - A value net whose nearest pin stands beyond reach of its merge gets a spare buffer beside one of its pins, or a spare inverter on a net of its complement, so the existing net gains a short branch and the spare drives the long one (scripts/eco_map).
     - The patched layout's extracted timing in the change stage and the whole sign-off on the patched layout, runs 21 and 22.
   * - E2
     - The new connections add short paths from the select logic beside the egress FIFO to its input register, which could miss hold at the fast corner.
     - low
     - None needed: the changed registers keep 45 to 47 ps of hold slack after extraction.
     - The change stage's report of the changed registers' hold slack, and the sign-off's hold check at the fast corner, runs 21 and 22.
   * - E3
     - Each of the 24 changed registers needs its own merge cell within 32 um, but the registers stand at the east edge within reach of two or three spare groups, and a group holds six cells that can merge (two AO22, one AOI22, one XOR2 and two NAND2, which need a term gate). Six registers reach only one group.
     - medium
     - The spares carry 21 registers, and each of the other three gets one AO21 cell on free sites, so release 1.4 is not metal-only. An exact solution of the packing found no plan with more than 21 (run 21). A spare mix with more merge cells in the groups by the egress FIFO would be needed for a change of this width.
     - The sign-off's frozen check with placement kept in place of base_layers, run 22.
   * - E4
     - A merge beside the FIFO puts the old next state's path through a detour of up to 63 um and one more gate, where the base left 94 to 154 ps of slack on the changed registers.
     - medium
     - The packing keeps the plan that leaves the most slack at the register that keeps the least, by the base slack less an estimate of each merge's delay and detour, and the select is built from the pair of base nets that stand fewest gates behind a register.
     - The sign-off's setup check on the patched layout, run 22.

   * - F1
     - On release 2.0's netlist timing-driven placement puts engine 0 at the west end and the write-back in the east half, so the plan's rules that the lanes stand between the engines and the write-back in the middle fail. Holding the engines at the ends with regions lost 20 to 70 ps of setup after global routing in every trial, and two trials came out of routing with 56 and 61 ps of clk_core skew.
     - medium
     - The engines and the write-back are left to timing, and the plan check keeps the ends, pins and the lane reach, now derived as 229 um from the 55 ps placement margin. The failure that the dropped rules guarded against, lanes far from one engine as in release 1.2, breaks the clock tree stage margin rule, which make rc-correlation checks on every release layout.
     - make check-floorplan and make rc-correlation on the release layout, runs 23 and 24.
   * - F2
     - The spare plan that carries a change of 24 registers anywhere holds 1,867 cells and 235 um2 against 600 cells and 87.5 um2. The spares are placed after global placement, so legalization moves logic off their sites, which could raise the utilization, the congestion at the groups and the static drop.
     - low
     - Each group packs into runs of at most 4 um, and the spares add 0.28% of the core. The final utilization, the congestion peak and the static drop are measured on the release layout against run 22.
     - make spare-check, make congestion-map and the sign-off's ir check, run 24.
   * - F3
     - Useful skew in the ECO stage delays capture leaves and advances launch leaves of the worst setup paths, which could break hold with its 8 ps uncertainty at the fast corner or push the tree past its skew or insertion cap.
     - medium
     - A leaf moves only within the hold slack of its registers' data inputs less the 10 ps hold margin and within the setup slack of their other paths, at each corner with the derates, and the tree's earliest and latest pins stay the bounds. Scan inputs are left to the hold repair of the ECO rounds.
     - The sign-off's hold check at the fast corner and make clock-report on the release layout, runs 23 and 24.
   * - G1
     - Release 2.1 adds 87 clock gates on 2,375 register bits. A gate's enable reaches the gate at the root of its branch, 100 to 150 ps before the leaves, through up to 9 levels of logic. A gate whose reset term is missing leaves its registers out of the synchronous reset, and a gate whose test enable does not follow scan_en breaks the chains in shift mode. The tree builder balances gated against free branches coarsely, so skew could rise.
     - medium
     - Every gate takes the register group's load condition or reset as its enable and scan_en as its test enable, and its registers load on every gated edge, so the gate is the only place where they hold. The enables' setup is timed at the gates' pins in both modes, and make clock-report judges skew and insertion over every register.
     - make gate-mutants (mutants of every enable, reset terms from random register values, runs 25 and 26), make scan-check, the sign-off's slack and clocks checks and make clock-report, run 26.
   * - G2
     - A data bank's write data is now zero outside its write cycles. An SRAM that took its data a cycle other than its write cycle would store zero.
     - low
     - The select is bank_enable and bank_write, the registered inputs of the access cycle itself, so the write cycle gets the word from its write bus as before. The held data and the isolation's mutants change no output (doc/verification.rst, Mutants of the clock gates).
     - The testbench's runs with assertions, the sign-off's bench on the final netlist and its equivalence check against the synthesis of rtl/, run 26.
   * - G3
     - The power recovery stage slows paths after routing by giving SLVT cells LVT. Hold at the fast corner could change with the new cells' input loads and a register's hold time, and a path that met after the clock tree could end below zero at sign-off.
     - medium
     - A swap stands only where every path through the cell keeps 15 ps of setup slack at the slow corner and a register's data input keeps its hold slack or the 10 ps hold margin. Clock tree cells and gates keep their cells. On release 2.0's layout the sign-off read +16.3 ps of setup and +9.7 ps of hold after the swaps, against +27.6 and +9.8 ps.
     - The sign-off's slack check at both corners in both modes, run 25 on release 2.0's layout and run 26.
   * - W1
     - With ENGINES = 2, rows back to back at the ingress port's full rate and dense errors, a corrected decode was still writing 63 to 65 cycles after its tick. Its last words were found in the last columns of the search, in banks that the decode reads and the ingress took in most cycles after the decision. The write-back's age of 4 bits wrapped at tick + 61, so the late decode then ranked as the youngest and lost its bank to a younger decode, and the scheduler gave its flight entry to a new decode while the entry was valid. The late release then cleared the new decode's entry, which hid that decode from the overlap and finality checks for the rest of its flight.
     - high
     - The age counts on past 15 for a decode still busy after 16 ticks. The first write port takes the oldest decode's lowest ready word and the second its highest ready word in another bank, or the next decode's lowest, in place of one port for the even and one for the odd slots, and words of a bank that holds another unwritten word of their decode go first. A word may be written in the cycle in which its read data returns, one cycle earlier than before (doc/specification.rst, Write-back ports). The bound is not guaranteed by construction, since the decode reads can take one bank in 7 of 12 cycles.
     - make stress (three loads, each decode's flight against tick + 62, seen to fail on release 2.1 and with late releases), the scheduler's assertion in every bench run, run 27.
   * - W2
     - With ENGINES = 4, rows at the ingress port's full rate that each carry 8 errors in their own words of columns 7 to 14, so that every first decode corrects 8 words and each sweep opens with a run of such decodes at consecutive ticks. Each needs 8 reads and 8 writes, 16 accesses every 4 cycles, which is all that two read ports and two write ports offer, so every grant lost to a taken bank delayed the rest of the run. Flights reached tick + 64, and a late release cleared a newer decode's flight entry.
     - high
     - A pair of read ports and a pair of write ports for every two engines, pair k serving the decode of rank k, so such a run needs half of what the ports offer at every engine count (doc/specification.rst, Write-back ports). Ports tied to a pair of engines were tried first and left the banked load at tick + 63, since its correcting rows fall on two engines of one pair. The netlist at ENGINES = 2 is unchanged. The bound is still not guaranteed by construction.
     - make stress at ENGINES = 2, 3 and 4 (five loads, the columns and shared loads seen to fail on release 2.2 at four engines), make stress-sweep, run 29.
   * - W3
     - With ENGINES = 2, 3 or 4, rows every 25 to 40 cycles that each carry 8 errors in their own words, three of them in columns 0, 3 and 6, which lie in one data bank. The first decode of such a row writes 3 words to one bank after its decision in tick + 50. The decode reads leave that bank 5 or more of the 11 cycles up to tick + 62, ingress went first and could take 3 of them, and the write picks could leave the bank idle while two of its words waited. Flights reached tick + 63.
     - high
     - A committed decode claims every data bank that holds one of its unwritten words, and ingress chooses no word for a claimed bank, so only a word chosen before the claim goes ahead of the write-back (doc/specification.rst, Bank access). The ingress pool grows from 8 to 16 words, since with 8 the words that claims keep back lowered ing_ready inside packets. The bound is shown against the decode reads and ingress (figure (f) of model/bank_map_proof.py), not against pending reads, older decodes in the same bank or the sharing of the write ports.
     - make stress at ENGINES = 2, 3 and 4 (the triple, sparse and close loads, seen to fail on commit 1843c41), make stress-sweep, the buffer's assertion that no ingress request reaches a claimed bank, run 30.
