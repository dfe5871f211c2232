=========================
Run 02: decode core area
=========================

Run 01 put the decode core (buffer, write-back, scheduler, crossbar and top) at about 58,700 cells with two engines, against about 16,000 planned. A synthesis with the hierarchy kept gave the split below. The write-back kept two read and two write ports for each engine into every bank, and each data bank chose its write data from six ports through a 64-bit register of its own.

The write-back now has two read ports, two write ports and one flag port shared by all engines, each data port serving the even or the odd slots, and it takes write data from the slot in the request cycle. An uncorrectable or miscorrected decode drops its slots at the decision, so its unread words take no bank cycles. Each data bank takes its write data from four registered buses (two for ingress, two for the write-back), chosen by a 2-bit source.

==============  =======  ======
unit            before   after
==============  =======  ======
buffer          20,218   14,287
write-back      27,884   22,102
scheduler       6,815    6,853
crossbar        2,837    2,836
top             905      1,003
five units      58,659   47,081
whole block     107,737  95,361
==============  =======  ======

The unit figures come from a synthesis with the hierarchy kept, and the block figures from the project's synthesis (``make synth``), whose estimate meets the clock with 19 ps to spare. All eleven bench runs pass with assertions on. The longest flight in the stress runs at a symbol error rate of 4% is now 62 cycles, exactly the bound, against 61 before. The new write buses drive all 24 data banks, and one register drives the 56 data pins of a flag bank; the layout has to buffer these.

Left: the slot storage and its merge logic (about 8,000 cells with two engines) and the scheduler's comparison against every decode in flight. Keeping each decode's corrections as a list of at most 8 positions and values, loaded from the shared return bus, would save an estimated 4,000 to 5,000 cells an engine; it was not built.
