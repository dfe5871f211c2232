=========================================
Run 28: host stall against ingress wait
=========================================

The interface description said that egress holds the rate until the host stalls it for longer than 13 rows, a figure taken from the 13 row slots that remain beyond the 370 live rows and the row being written. Those slots are not all free for a stall. A row holds its slot from its first word, through the 64 cycles before it completes, and after it is final until its packet has left egress. With rows at 50 Gb/s and a host that takes every word, 375 to 377 rows have started at ingress and not yet been taken by the host, so 5 to 7 rows already sit between ingress and the host before any stall.

Run 28 measures the stall that the ingress absorbs. ``make host-stall`` runs a second testbench, tests/stall/fecd_stall_tb.sv, on the RTL of release 2.2 (unchanged since commit 793eb22) at ENGINES = 2. model/gen_stall.py writes 800 rows with a symbol error rate of 1e-2 and at most 8 errors in a codeword (seed 4101). The bench offers one row every 16.64 ns, which is 23.3 core cycles, with a source that keeps its schedule after a wait and catches up at the port's rate. The host takes every egress word except during one stall of D row times, rounded to host cycles. Each stall starts at one of 35 host cycles: 17 consecutive ones from the start of row 500, and 0, 6 and 11 host cycles after the start of rows 480, 490, 505, 520, 550 and 600, which together cover 14 of the 16 positions in the frame. The bench counts the cycles in which ing_valid is high and ing_ready low. A run fails on a handshake or packet count error, on a flight that the monitor of the stress runs rejects, and on any ingress wait before the stall. The make target fails when a stall of up to 8 row times makes the ingress wait. It took 57 s with 4 runs at a time.

.. code-block:: text

   pacing   load      host cycles  rows   starts  that wait  wait total     longest wait  flight max
   absolute 4101-800  0            0.00   1       0          0 to 0         0 to 0        60 to 60
   absolute 4101-800  116          6.97   35      0          0 to 0         0 to 0        60 to 60
   absolute 4101-800  133          7.99   35      0          0 to 0         0 to 0        60 to 60
   absolute 4101-800  150          9.01   35      4          0 to 3         0 to 2        60 to 60
   absolute 4101-800  166          9.98   35      35         24 to 47       14 to 25      60 to 60
   absolute 4101-800  183          11.00  35      35         71 to 101      38 to 48      60 to 60
   absolute 4101-800  216          12.98  35      35         166 to 198     84 to 95      57 to 60
   211 of 211 runs pass, 0 stalls within 8 row periods made the ingress wait

A stall of up to 8 row times costs the ingress no wait at any start time. At 9 row times 4 of the 35 starts make it wait 1 to 3 cycles, and from 10 row times every start does. Each further row time of stall then costs the ingress about two row times of waiting with a source that keeps its schedule, and about one with a source that shifts its later rows. The sweep with a source that shifts every later row by its wait (``--pacing relative``), and the sweep with error seed 4102, gave the same limits:

======================  ==============  ==================  ==================  ==================
stall                   8 row times     9 row times         10 row times        13 row times
======================  ==============  ==================  ==================  ==================
seed 4101, absolute     0               0 to 3 (4 starts)   24 to 47            166 to 198
seed 4101, relative     0               0 to 2 (4 starts)   14 to 25            84 to 95
seed 4102, absolute     0               0 to 3 (4 starts)   24 to 47            167 to 198
======================  ==============  ==================  ==================  ==================

The figures are the ingress wait in core cycles over the 35 starts. The interface description now gives 8 row times, and the specification explains why the 13 free slots do not all serve a stall.

``scripts/host_stall --rows-of-stall 9 --hold-rows 9`` fails, as it must, on the 4 starts that wait. The bench was seen to fail on an ingress file cut short at line 5,000.

Not run: ENGINES = 3 and 4, STATUS_INTERVAL other than 64 (the status packets take egress words while it catches up), a host that is ready less than every cycle outside the stall, more than one stall in a run, and the netlist. The bench's clock is 0.714 ns, so a row is 23.305 cycles and not 23.296.
