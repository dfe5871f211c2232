============================
Thames-FECD interface
============================

This page gives what is seen at the ports of thames_fecd and in its configuration registers, and the outcome wherever two requests can meet on one address or resource. The decoding rules it refers to are in the block specification.

Ports
=====

=================  =========  =====  ============  ================================================
port               direction  width  clock         function
=================  =========  =====  ============  ================================================
clk_core           in         1                    core clock, 1.4 GHz
rst_core_n         in         1      asynchronous  core reset, active low
ing_valid          in         1      clk_core      ingress word valid
ing_ready          out        1      clk_core      ingress word accepted when high with ing_valid
ing_data           in         64     clk_core      ingress word
ing_last           in         1      clk_core      last word of an ingress packet
clk_host           in         1                    host clock, 1.0 GHz
rst_host_n         in         1      asynchronous  host reset, active low
egr_valid          out        1      clk_host      egress word valid
egr_ready          in         1      clk_host      egress word taken when high with egr_valid
egr_data           out        64     clk_host      egress word
egr_last           out        1      clk_host      last word of an egress packet
test_mode          in         1      static        1 in scan test
scan_en            in         1      static        1 while scan chains shift
scan_in            in         32     shift clocks  scan chain inputs
scan_out           out        32     shift clocks  scan chain outputs
=================  =========  =====  ============  ================================================

In functional operation test_mode and scan_en are 0 and scan_out is 0.

Transfers
=========

Both data ports use the usual valid/ready handshake. A word moves in a cycle in which valid and ready are both high. A source that raises valid holds the word and valid until it moves. ing_ready does not depend on ing_valid or on the data of the same cycle.

ing_ready is low while the core domain is in reset and while the next row has no free slot (row r may start only when row r - 384 has left egress). It is otherwise high, and it rises 3 cycles after the cycle in which row r - 384 leaves egress. The slot condition can only start between packets, since the next row changes only when a row packet ends, so ing_ready never drops inside a packet unless the core reset is asserted. A configuration write waits for a free row slot like a row packet. A source that offers a word in every cycle sees a packet accepted in consecutive cycles.

egr_valid is low while the host domain is in reset. egr_last marks the last word of every egress packet.

Ingress packets
===============

Every ingress packet starts with a header word. Bits 63 to 60 of the header give the packet type.

=====  =====================  ===========================================
type   packet                 length in words, header included
=====  =====================  ===========================================
1      row                    16: the header and columns 0 to 14 in order
2      configuration write    1
=====  =====================  ===========================================

The other bits of a row header are ignored. The words of a row packet are the row's columns, symbol k in bits 8k+7 to 8k.

A configuration write carries the register address in bits 59 to 52 and the value in bits 31 to 0. The other bits are ignored.

A packet is dropped, and counted in the dropped-packet counter, when its type is not 1 or 2, or when ing_last does not come exactly on its last word. Words are discarded up to and including the next word with ing_last. A dropped row does not complete and its row number is reused. A dropped configuration write changes nothing.

Configuration registers
=======================

==========  ================  =====  ===========  ======================================================================
address     register          bits   reset value  function
==========  ================  =====  ===========  ======================================================================
0x00        WINDOW            7..0   192          window length in rows; values below 4 act as 4 and values above 192 as 192
0x01        STATUS_INTERVAL   15..0  64           row packets between status packets; 0 sends none; below 3 the status packets take egress below 50 Gb/s
==========  ================  =====  ===========  ======================================================================

A write to another address is accepted and ignored. A write changes its register 2 core cycles after its word is accepted. A WINDOW write accepted in cycle k applies from the first frame f with 16f - 9 >= k. A new STATUS_INTERVAL applies to the row packets that follow the write's arrival at the egress, which is within 8 core cycles of acceptance. The registers have no read address. From release 1.4, word 0 of every status packet carries both of them, so a host can see whether a write took effect; release 1.3 gives 0 in those bits.

Egress packets
==============

Every egress packet starts with a header word. Bits 63 to 60 of the header give the packet type.

=====  ===========  ==============================================
type   packet       length in words, header included
=====  ===========  ==============================================
1      row          14: the header and columns 0 to 12 of the row
2      status       5
=====  ===========  ==============================================

Row packet header:

=======  ===================================================================================
bits     field
=======  ===================================================================================
63..60   1
59..45   confirmed mask, bit 45 + c for column c (see the specification, Finality and egress)
44..16   0
15..0    row sequence number: row packets sent before this one since the core reset, modulo 65,536
=======  ===================================================================================

Status packet:

=====  ==============================================================================
word   content
=====  ==============================================================================
0      the status header, below
1      bits 31..0 decodes started, bits 63..32 clean decodes
2      bits 31..0 corrected decodes, bits 63..32 corrected symbols
3      bits 31..0 miscorrected decodes, bits 63..32 uncorrectable decodes
4      bits 31..0 overlap stalls, bits 47..32 dropped ingress packets, bits 63..48 0
=====  ==============================================================================

Status header (word 0):

=======  ================================================================================
bits     field
=======  ================================================================================
63..60   2
59..40   0
39..32   WINDOW, as the register holds it after the clamp to 4..192
31..16   STATUS_INTERVAL
15..0    row packets sent since the core reset, those lost in a host reset included, modulo 65,536
=======  ================================================================================

Release 1.3 gives 0 in bits 39..16. WINDOW and STATUS_INTERVAL are those of the registers in the cycle in which the status header enters the egress FIFO, the cycle in which the counters are sampled.

The counters start at 0 at a core reset and wrap (32 bits, 16 for dropped packets). A decode counts as started at its tick. Its outcome counts in the last cycle of its flight, which the specification gives for each outcome (Slots and engines), and a corrected decode adds its corrected symbols at the same time. An overlap stall counts at its tick. A dropped packet counts in cycle k + 1, where k is the cycle in which the word that decides the drop is accepted. That word is a header of another type, a row header with ing_last, a configuration header without ing_last, a word with ing_last before the last word of a row packet, or the last word of a row packet without ing_last. All counters are sampled in the cycle in which the status header enters the egress FIFO, and a status packet holds every count made in an earlier cycle. A status packet follows the row packet that brings the count of row packets since the last status packet (or since reset) to STATUS_INTERVAL or more. The count matters when STATUS_INTERVAL is lowered below it, in which case the status packet follows the next row packet.

Rows leave in row order, from row 0 after a core reset, with no gap except the rows that a host reset discards. The row sequence number counts discarded rows too, so a gap shows in it.

Colliding requests
==================

==============================================  ==================================================================================================
requests                                        outcome
==============================================  ==================================================================================================
ingress write against a decode read             Never on one word. Ingress writes row r into the slot of row r - 400, which has left egress and which no decode reads. On one bank the decode read goes first and the write waits.
write-back against ingress on one bank          Always different words. Ingress goes first, except in a bank that a committed decode claims, where only the words that ingress chose before the claim go first (specification, Bank access). Both complete within their budgets (48 cycles for the write-back, 64 for ingress), so the order has no visible effect.
two write-backs on one bank                     Different words of different decodes. The older decode goes first.
write-back against egress on one bank           Always different words, since egress reads only final rows. The write-back goes first.
two write-backs on one data word                Never at once: both decodes would overlap, so the second waits as an overlap stall and reads the first one's result.
two write-backs on one flag word                Never. Only a clean codeword writes its own row's flag words, and a clean codeword is never decoded again.
flag clear against a clean write of one row     The clear comes first, because a row is complete only after its clears, and no decode of a row starts before it is complete.
configuration write in mid-traffic              WINDOW applies from a frame boundary as above; decodes already started finish unchanged. STATUS_INTERVAL applies from the next row packet that egress starts.
core reset during a transfer                    The transfer in progress on ingress does not complete. See the specification for the egress.
host reset during a transfer                    egr_valid falls at once. See the specification for what is lost.
==============================================  ==================================================================================================

Resets
======

A reset of one domain alone behaves as the specification describes under Clocks, resets and modes. After rst_core_n rises, ing_ready is high from cycle 0. After rst_host_n rises, egr_valid rises no earlier than the third rising edge of clk_host.

Throughput and latency
======================

A row is sent on egress no earlier than the completion of row r + 370, so the first row leaves only after 371 rows have arrived. With rows arriving at 50 Gb/s, one row packet leaves for each row that arrives, and a host stall of up to 8 row times (133 ns) costs the ingress no wait. A longer stall holds ing_ready low between packets until egress has caught up. With a source that keeps its row schedule, a stall of 9 row times made the ingress wait up to 3 cycles in all, one of 10 row times 24 to 47 cycles and one of 13 row times 166 to 198 cycles, over 35 start times (make host-stall, run 28).
