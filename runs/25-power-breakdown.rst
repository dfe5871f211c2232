======================================
Run 25: where release 2.0's power goes
======================================

Release 2.0 measures 96.0 mW, the sign-off's power_mw on the workload run at the typical corner (run 24). This run splits that figure and sets the measures of release 2.1 against its parts. The breakdown is ``make power-breakdown POWER_SIGNOFF=...`` on the power folder of run 24's sign-off, which holds the power of every instance (power/instances.tsv), the workload's activity and the final netlist. The bank accesses come from ``make bank-accesses``, a monitor bound into the RTL on the workload run (tests/monitors).

.. code-block:: text

   power_mw 96.04 = instances 55.54 + added memory power 40.50
   figures: internal 34.48, switching 17.25, leakage 3.81, clock 6.52, sequential 12.71,
            combinational 18.47, macro 58.34 mW; workload 13,167.9 ns, 1,264.6 nJ

Parts
=====

The limits add 1.5 mW to each of the 27 SRAMs, 40.5 mW in all, which no measure can recover. The SRAMs' own Liberty charges a further 17.8 mW, of which 13.3 mW is energy per clock cycle at the macro's clock pin, and each macro's clock runs only in its access cycles. What a measure can reach is the 37.7 mW of the standard cells.

=======================================  =======  ==================================================================
part                                     mW       content
=======================================  =======  ==================================================================
memories, added by the limits            40.50    1.5 mW for each of 27 SRAMs
memories, internal                       13.32    access energy at the clock pin, 0.25 to 0.55 mW a macro
memories, leakage and switching          4.52     3.48 leakage, 1.04 read data nets
logic                                    14.92    combinational cells other than repair and hold buffers
registers, clock pin (estimate)          9.78     each register's clock toggles times the energy of an idle register
                                                  of its cell
registers, data                          2.86     the rest of the registers' power
clock tree buffers                       6.32     313 buffers on free-running nets 5.1 mW, 439 behind gates 1.2 mW
repair buffers                           3.13     10,737 rebuffer and 195 slew buffers
clock gates                              0.19     123 gates
hold buffers                             0.17     829 buffers
standard cell leakage                    0.33     SLVT 0.28, LVT 0.04, RVT 0.01 mW
spares                                   0.00     1,867 cells, inputs tied
=======================================  =======  ==================================================================

The clock-pin part is an estimate: the table gives each register its cell's median internal power among registers whose clock runs every cycle and whose output never moved, scaled by its own clock's activity. By unit, with each combinational cell given to the first register, gate or memory that its output reaches:

==================  ======  ==========  =====  ==========
unit                mW      registers   logic  buffers
==================  ======  ==========  =====  ==========
memory inputs       3.91    0           2.68   1.23
buffer              4.61    3.14        1.07   0.40
engines, syndrome   6.38    0.66        5.29   0.44
engines, search     5.22    1.47        3.49   0.24
engines, BM         1.74    0.66        0.77   0.32
write-back          3.00    2.06        0.68   0.26
scheduler           2.63    2.16        0.38   0.08
crossbar            1.36    0.79        0.38   0.19
egress              1.28    1.00        0.25   0.04
ingress             0.94    0.69        0.09   0.15
==================  ======  ==========  =====  ==========

Two things stand out. The logic that feeds the SRAMs' inputs takes 3.9 mW, and the SRAMs' write data pins toggle 0.31 times a bit a cycle while a bank writes in about 3% of cycles: bank_data follows its write bus whenever that bus changes, so the four 64-bit write buses and 24 selects of 64 bits toggle with no consumer. Second, 4,556 of 11,882 register bits (38.3%) have a clock that runs every cycle, and their clock pins and the free-running tree above them cost about 6.6 and 5.1 mW, while most of them load in under 10% of cycles (the scheduler's clean ring of 384 bits in 0.6%, the flight rows of 288 bits in 0.5% an entry).

Gates
=====

7,326 of the 11,882 register bits (61.7%) sit behind a clock gate. The share of cycles in which each group of gates opens:

===================================================  =====  =======================
gates                                                count  open, mean (least, most)
===================================================  =====  =======================
engine syndrome stages                               2      57.9% (55.7, 60.1)
engine Berlekamp-Massey and search stages            4      30.6% (30.3, 31.0)
crossbar lanes                                       8      29.0% (28.4, 29.7)
data bank clocks                                     24     13.8% (13.3, 14.4)
flag bank clocks                                     3      6.6%
bank input registers                                 27     13.0% (6.6, 14.4)
ingress write buses                                  2      32.6% (1.7, 63.5)
write-back write buses                               2      4.9% (4.0, 5.9)
egress FIFO entries                                  16     2.1% (2.0, 2.1)
write-back word slots                                32     0.6% (0.0, 2.0)
egress tap, shift and sample gates                   3      5.6%, 2.3%, 0.0%
===================================================  =====  =======================

Bank accesses
=============

The monitor counts every access by kind over the steady state of the workload (cycles 8,894 to 17,929, 404 rows accepted, 22.36 cycles a row) and over the whole run, and sets each kind against the accesses that the function needs by its own rule. In the steady state, 765 decodes started: 392 found clean and 370 corrected 959 words.

=============================  ========  =======  =======  ===================================================
kind                           accesses  a row    needed   rule
=============================  ========  =======  =======  ===================================================
decode reads                   22,960    56.83    56.81    30 a decode, less virtual words before row 0
ingress row writes             6,053     14.98    15.00    15 a row accepted
egress data reads              5,277     13.06    13.03    13 a row sent
write-back reads               960       2.38     2.37     1 a corrected word
write-back writes              959       2.37     2.37     1 a corrected word
flag clears                    808       2.00     2.00     2 a row accepted
anchor writes                  784       1.94     1.94     2 a clean codeword
header flag reads              405       1.00     1.00     1 a row sent, more for rows 0 to 19
correction-check flag reads    0         0.00     0.00     none, the decision reads the scheduler's clean bits
data banks, enabled            36,209    89.63    89.59    16.7% of bank cycles
flag banks, enabled            1,997     4.94     4.94     7.4% of bank cycles
=============================  ========  =======  =======  ===================================================

Over the whole run (18,433 cycles, 800 rows in, 430 out) the data banks are enabled in 13.3 to 14.4% of their cycles and the flag banks in 6.6%, as in the gate-level activity. Every data bank access is one that the function needs, and no write stored the value that its word already held. The flag banks hold one access that no output needs: after the first 20 rows, egress reads only flag word B of a row, so the clears and anchor writes of word A (1.97 a row, 40% of the flag accesses) are never read. At 2.7 pJ an access that is about 0.33 mW. Taking the anchor from word B at every tap would remove them. It is not among the measures of release 2.1, since the flag banks' part is small beside the gates'. The write-back reads each corrected word before its decode's decision, and drops the read when the decision discards the decode: none on the workload, 86 of 102 in the anchor run and 64 of 384 in the uncorrectable run.

Measures
========

The measures were chosen from the largest parts that a design change can reach.

====================================  ==================================  ===============================================
measure                               acts on                             cost
====================================  ==================================  ===============================================
write data of a data bank held at     memory inputs, 3.9 mW               one AND term a bit, no register
zero outside its write cycles
clock gates on 2,375 register bits    registers' clock pins and the       87 gates; the gates' enables lie 1 to 9 levels
that load rarely                      free-running tree, 11.7 mW          deep; scheduler +9 registers (newest_ring_next)
LVT for SLVT cells with slack after   internal energy of SLVT cells       setup slack down to the 15 ps floor; no cell
the ECO stage                                                             moves and no wire changes
====================================  ==================================  ===============================================

Groups were left ungated where their enable is on in more than half of the cycles (the buffer's pool of ingress words, 512 bits, 62 to 67% an entry, and its stage registers, 65%), where they load every cycle, where a group has fewer than about 5 bits, and at the ingress and egress port registers, whose port budgets are tight. The gates' mutants and their results are in doc/verification.rst (Mutants of the clock gates).

LVT for SLVT on one routed database
-----------------------------------

flow/recover.tcl ran on a copy of release 2.0's final layout (run 24's ECO result), which left every cell in place and every wire as it was. It tried 19,495 SLVT cells of the data paths and gave 15,350 of them LVT, in 6 min 51 s with four threads. The sign-off then judged that database with ``--only power`` and ``--only slack,electrical`` (``-D build=`` a folder holding it as final.def):

===========================  =================  ======================
figure                       release 2.0        the same, after swaps
===========================  =================  ======================
power_mw                     96.04              95.56
setup, hold (sign-off)       +27.6, +9.8 ps     +16.3, +9.7 ps
electrical                   pass               pass
SLVT cells                   21,374 (19.5%)     6,024 (5.5%)
===========================  =================  ======================

The gain is 0.47 mW for 11.3 ps of setup slack. Swapping every SLVT cell to LVT without regard to timing would gain 0.65 mW and to RVT 0.83 mW (the sign-off's power script on the swapped DEF with run 24's parasitics, a bound, not a layout). LVT to RVT saves a further 2 to 5% of a cell's internal energy, against 10 to 20% for SLVT to LVT, so the stage stops at LVT.

RTL measures on a new layout
----------------------------

Trial 1 built a full layout of the RTL with the write data held and the gates of the buffer, write-back and egress (1,128 of the 2,375 bits; not yet the scheduler's and the ingress's), through the ECO stage and the recovery, with ``make gds THREADS=6``. The sign-off judged its ECO stage's layout (eco.def) and its final layout:

===========================  ============  ==============  ==============
figure                       release 2.0   trial 1, ECO    trial 1, final
===========================  ============  ==============  ==============
power_mw                     96.04         91.33           90.90
memory inputs                3.91 mW                       1.37 mW
logic                        14.92 mW                      12.46 mW
registers, clock pin         9.78 mW                       8.21 mW
clock tree buffers           6.32 mW                       5.56 mW
write-back, egress, buffer   8.89 mW                       7.28 mW
setup, hold (sign-off)       +27.6, +9.8                   +14.7, +9.7 ps
===========================  ============  ==============  ==============

The held write data gives 2.5 mW in the memory inputs, the gates 1.6 mW in the units that they cover and 0.8 mW in the tree, and the recovery 0.43 mW on this layout, close to its 0.47 mW on release 2.0's. A new layout also moves power by itself, through placement, tree and repair. The layouts of releases 1.3 and 2.0, of nearly the same RTL, gave 96.1 and 96.0 mW (runs 20 and 24), and the per-unit parts above move with the gated groups and the held data and not elsewhere, so the RTL measures' 4.7 mW stands well clear of that spread. Each part is compared on one layout against another, not on two layouts of each, which was not done.

The scheduler's and the ingress's gates (1,247 bits) were added after trial 1. Their estimate was about 1.7 mW of clock pins before their gates' own power. The release run of release 2.1 (run 26) gives the figure with all of them.
