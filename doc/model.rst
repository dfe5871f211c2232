===============
Reference model
===============

The reference model in model/ is written in Python 3 from the block specification and the interface description, and uses only the standard library. It is the source of every expected word in the testbench.

Decoder
=======

Traffic is encoded with an RS(240,224) encoder and the zipper encoder, whose codeword n takes its virtual part from earlier rows and zeros before row 0. Decoding uses the 16 syndromes, the Berlekamp-Massey algorithm, a Chien search over the 240 positions and Forney's formula for a first root of alpha^0. A decode is correctable only when L is at most 8, the degree of Lambda equals L and the search finds that many roots.

Schedule
========

The model follows the schedule cycle by cycle: row completion at a + 64, N(f) and WINDOW sampled at 16f - 8, sweeps and bases, the unserved phases and the free-engine rule, clean marking, overlap stalls, the anchor rule with the clean bits and the rows before row 0, finality, egress order, the confirmed masks and the status packets.

The specification bounds the time a decode stays in flight but does not fix it. Every run is therefore modelled three times, with the latest release that the specification allows (tick + 62) and with two earlier ones, and the generator fails unless the egress payload is the same in all three. Status counters are written as lower and upper bounds over the three. Word 0 of a status packet is written as the pairs of WINDOW and STATUS_INTERVAL values that the registers can hold while its header may enter the FIFO, since that cycle too is known only within bounds.

Scripts
=======

=========================  ==========================================================================
script                     function
=========================  ==========================================================================
model/bank_map_proof.py    proves the bank map, the spread of a codeword over the banks, the start
                           separation of sharing codewords and the flag map by enumeration
model/selftest.py          checks the decoder against the encoder, including the syndrome set
                           S0 = 0, S1 to S15 = 1
model/gen_cases.py         writes the test vectors in tests/cases
=========================  ==========================================================================

``make -C model proof`` first runs four deliberately wrong maps, each of which must fail its own property, then the map of the specification. ``make -C model selftest`` first runs two deliberately broken decoders, which must fail.

Limits
======

The model applies a WINDOW write accepted in cycle k from the first frame f with 16f - 12 >= k, where the interface description gives 16f - 9 >= k. The config run's write of WINDOW = 40, accepted in cycle 16f - 11, therefore applies a frame earlier in the RTL than in the model, and the run passes, so its expected status counters do not tell the two frames apart. The status bounds rest on three plausible release timings, not on a proof, so an RTL with unusual release times could fall just outside them. The known-zero anchor case and the syndrome set S0 = 0, S1 to S15 = 1 show only in the counters, because the zipper code repairs the payload through the partner codewords either way. Only the vectors for ENGINES = 2 are committed.
