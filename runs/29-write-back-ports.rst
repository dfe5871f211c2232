==================================
Run 29: write-back ports by engine
==================================

The specification supports ENGINES = 2 to 4 and bounds a decode's flight at its tick plus 62 cycles for any error pattern. The stress runs of run 27 were made at two engines only. At four engines a decode can start at every tick, and a decode that corrects 8 words needs 8 reads and 8 writes after its words are found. A run of such decodes therefore asks for 16 accesses every 4 cycles, which is all that the write-back's two read ports and two write ports offer, so each grant lost to a bank that the decode reads, the ingress or the egress take delays every later decode of the run.

Reproduction
============

The stress bench now takes the engine count, and two new loads give every row after 392 clean ones exactly 8 errors, one in each of its real words of columns 7 to 14 (columns) or of columns 2, 5, 8 and 10 to 14 (shared). ``make stress`` runs all five loads at ENGINES = 2, 3 and 4 (doc/verification.rst, Stress runs). On the RTL of release 2.2 (commit 6fc09aa, run with STRESS_ROOT) the new loads fail at four engines:

.. code-block:: text

   ERROR: .../flight_monitor.sv:55: flight entry 15: the decode of row 75 (modulo 400) from the tick in cycle 8828
          is still in flight in cycle 8891, 63 cycles after its tick
   ERROR: .../base/rtl/fecd_scheduler.sv:555: [ProcAssertFail] immediate assertion failed
   flight: 2766 decodes released, 0 still in flight, 6 never released, 39 entries set again while valid, 6 releases of idle entries
   flight: hold 62 cycles: 343
   flight: hold 63 cycles: 68
   flight: hold 64 cycles: 33
   FIGURE flight_max 64
   STRESS FAIL 146 flight errors (core cycle 36548)

A run of the columns load with every release printed showed runs of 24 to 28 decodes at consecutive ticks, each correcting 8 words, whose flights grew along the run from 56 cycles to 62 and beyond. At two engines the same decodes come 8 cycles apart, and every load passes at two and three engines.

Fix
===

The write-back now has a pair of read ports and a pair of write ports for every two engines, one pair at ENGINES = 2 and two at 3 and 4, and the buffer takes as many write-back ports and write buses. A run of 8-word decodes then needs half of what the ports offer at every engine count. Pair k serves the decode of rank k, the oldest first, with the picks of release 2.2 within the pair and the second write port falling back to rank k + P (doc/specification.rst, Write-back ports).

A first form gave each pair of engines its own pair of ports. It passed the columns and shared loads, but the banked load still reached 63 in 15 of 24 seeds at four engines. A trace of seed 8101 showed why: the correcting rows of that load are 0 and 1 modulo 4, which engines 0 and 1 serve, so two decodes of 8 words decided 4 cycles apart shared one pair while the other pair stood idle. Ports shared by rank serve the two oldest decodes wherever they come from.

At ENGINES = 2 the synthesized netlist of commit 1843c41 is byte for byte the netlist of release 2.2 (the same checksum as run 27's synthesis), so release 2.2's layout and sign-off stand for the current RTL and no layout was run. The equivalence check of ``make ci`` compares that layout's final netlist with the RTL.

Results
=======

Longest flight in cycles after the tick, over the runs named. Release 2.2's figures are from STRESS_ROOT runs on a copy of its RTL.

==============================  ======================  ======================  =========================================
runs                            ENGINES = 2             ENGINES = 3             ENGINES = 4
==============================  ======================  ======================  =========================================
make stress, release 2.2        all pass, up to 62      all pass, up to 62      columns 64 and shared 64 fail, full 61,
                                                                                paced 62, banked 61 pass
make stress-sweep, release 2.2  360 of 360 pass         360 of 360 pass         162 of 360 pass: banked 54 of 72 fail at
                                                                                63, columns and shared 72 of 72 at 64
make stress, commit 1843c41     all pass, up to 62      all pass, up to 62      all pass, up to 62
make stress-sweep, 1843c41      360 of 360 pass         360 of 360 pass         360 of 360 pass
egress seeds 2 to 8, 1843c41    not run                 35 of 35 pass, up to    35 of 35 pass, up to 62
                                                        62
==============================  ======================  ======================  =========================================

The runs at 62 are full and paced runs at every count, as in run 27. On commit 1843c41 the columns load at four engines ends with:

.. code-block:: text

   stress: 4 engines, decodes started by each: 693 693 691 691
   stress: last status packet: 2737 decodes, 1542 clean, 1181 corrected with 9448 symbols, 0 miscorrected, 0 uncorrectable, 2 overlap stalls
   flight: 2768 decodes released, 0 still in flight, 0 never released, 0 entries set again while valid, 0 releases of idle entries
   FIGURE flight_max 60
   STRESS PASS

Scratch copies of the columns and shared loads with a row every 24, 26 or 30 cycles, written with model/gen_stress.py's functions and run on the stress bench outside any target, passed at three and four engines with flights of at most 61. Error seeds 8200 to 8271 of all five loads, run before the sweep with scripts/stress, also passed 360 of 360 at three engines and 360 of 360 at four. The bench runs of design.json passed at three engines (12 runs) and four (11 runs, all but finality, whose vectors model/gen_cases.py cannot make for four engines) with vectors written for those counts into a scratch folder and a copy of the RTL whose ENGINES default was changed, with every egress word compared. ``signoff run --only lock,design,bench,coverage,mutants`` passed on commit 1843c41 (coverage 99.7% of lines and 97.8% of branches, mutants 25 of 30 and 20 of 20), with survivors 7 and 29 in the write-back's crowding order (doc/verification.rst, Known weaknesses).

=================================  =========================  =========================
synthesis (cells, clock estimate)  release 2.2                commit 1843c41
=================================  =========================  =========================
ENGINES = 2                        97,804, met by 9 ps        the same netlist
ENGINES = 3                        133,379, missed by 31 ps   147,760, missed by 37 ps
ENGINES = 4                        165,436, missed by 51 ps   178,263, missed by 184 ps
=================================  =========================  =========================

At four engines the latest path of the estimate runs from the ingress bank choice through the rank of the write picks to the write port's age.

Not run
=======

No layout was made at three or four engines, and their timing rests on the synthesis estimate alone. The bound is still not proven, and the stress runs still reach it exactly in full and paced runs. The two survivors of the mutants check were not run on the stress loads. 
Sign-off
========

``make signoff THREADS=6 SIGNOFF_THREADS=6`` on a clean clone of commit b55771a rebuilt the layout (the same netlist as run 27) and ran the whole sign-off in 97 min. It failed its faults check alone:

.. code-block:: text

   FAIL  faults       3 of 5 items passed, 123 s
           fail row_completion: the command exited with 2 and did not print 'fecd_buffer.sv:790:'
           fail bank_access: the command exited with 2 and did not print 'fecd_buffer.sv:660:'

The new parameter, localparams and source select of fecd_buffer moved its assertions by 9 lines, so the two faults fired at lines 799 and 669. Commit 8df4ad1 names those lines in signoff/thames_fecd.toml and make bench-faults, and moves the two patches' hunks. The same clone at that commit, whose layout stages found their inputs unchanged, then gave (67 min):

.. code-block:: text

   PASS  faults       5 of 5 items passed, 212 s
   figures: ... synth_cells=97777 die_area_um2=54970 ... power_mw=88.886 ... setup_slack_ns=0.010339 hold_slack_ns=0.009803 ...
   SIGNOFF PASS thames_fecd: 31 passed; not applicable: frozen, antenna, levels

Every figure equals run 27's. The own checks fail where release 2.2's did, rc-correlation (53.0% of 7,044 nets) and power-breakdown (88.89 mW), and the others pass, stress at all three engine counts among them. The mutants check caught 25 of 30 and 20 of 20, with survivors 7, 24, 29 and 33 (doc/verification.rst, Known weaknesses). ``make ci`` passed on a clean clone of 8df4ad1 in 47 min 10 s beside the sign-off. The layout picture is release 2.2's and was not made again.
