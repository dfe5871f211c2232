===========================
Run 24: release 2.0
===========================

Release 2.0 is a full new layout of rtl/, which holds release 1.4's status header, with the spare plan, the useful skew of the ECO stage and the wire values of run 23. Run 24 is ``make signoff THREADS=6 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` on a clean checkout of commit 486ae3b. The layout, the GDS and the views were built by ``make gds views THREADS=6`` in that checkout's empty build folder (24 minutes, beside other runs), and ``make signoff`` then found them up to date and ran the sign-off and the own checks (50 minutes 16 seconds, with exit 2 because rc-correlation fails on the wire capacitance that signoff/pending lists). The verdict:

.. code-block:: text

   SIGNOFF PASS thames_fecd: 30 passed; not applicable: frozen, antenna, levels, record

Two earlier attempts
====================

Release runs on commits b31fe21 and 6a8e5e1 were stopped in their layout stages when the lane reach and then the scan_out buffers' drive were changed. The run on commit 78e5b2c stopped twice and is not the release either. Its first sign-off stopped at once on files that a killed run had left in the output folder (``SIGNOFF ERROR: ... holds files that signoff did not write``), so the folder was removed and ``make signoff`` run again on the same build. That run passed 28 checks and failed two:

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed
           fail views/thames_fecd_slow.lib: 246 entries differ from build/flow/views/thames_fecd_slow.lib: thames_fecd/scan_en/capacitance (2.2353 against 2.8800), ...
   ERROR faults       0 of 5 items passed
           error flight_release: the project could not be copied: [Errno 28] No space left on device: ...

The committed timing models had been written from trial C4 before the ECO stage upsized the scan_out buffers, which changes the scan_en pin's load and the models' area. Commit 486ae3b renews them from that run's layout. The faults check copies the project with its build folder for each fault, and the disk held 2.1 GB then. Old trial builds were removed (101 GB free) before run 24. All own checks of that attempt passed except rc-correlation, on the same layout as run 24.

Before that, trial C4's layout failed the sign-off's electrical check on one pin, scan_out_buffer_31/Y, with 331.7 ps of slew against the 320 ps limit. The buffer stands beside its chain's last flip-flop at (284.3, 48.1) um and drove 194 um of wire to scan_out[31] at x = 90.3 um with a BUFx2, while the flow's estimate had its slew under the ECO stage's mark of 256 ps. The ECO stage now gives each scan_out buffer on a port net longer than 80 um twice its drive in its first round (flow/eco.tcl). On a copy of C4 with that change, 40 drivers were upsized instead of 12, the ECO stage ended at +24.3 ps against +23.8 ps, and ``signoff run --only slack,electrical`` passed with setup +27.6 ps and hold +9.8 ps. That is the layout of run 24.

Results
=======

Release 1.4's figures come from run 22. Where release 1.4 kept release 1.3's layout, its base's figures (run 20) are given.

===========================================  ==========================  ==========================
figure                                       release 1.4 (run 22)        release 2.0 (run 24)
===========================================  ==========================  ==========================
sign-off verdict                             SIGNOFF PASS                SIGNOFF PASS
setup, hold (sign-off, worst of both modes)  +23.7 ps, +9.7 ps           +27.6 ps, +9.8 ps
shift setup at SS                            +251.8 ps                   +276.3 ps
clk_core skew, slow and fast                 30.1 ps, 22.0 ps            29.1 ps, 20.6 ps
clk_core insertion, slow and fast            317.0 ps, 196.3 ps          340.0 ps, 212.0 ps
synthesized cells (sign-off's count)         95,738 (base)               95,737
cells of the layout netlist                  107,990                     109,419
cell area (sign-off)                         15,633.7 um2 (base)         15,758 um2
spare cells and area                         600, 87.5 um2               1,867, 235.1 um2
utilization at the floorplan, final          63.0%, 66.1% (base)         63.1%, 66.3%
die                                          294.732 x 185.76 um         294.948 x 185.76 um
routed wire                                  1,218,007 um                1,215,126 um
congestion median, 99th percentile, peak     20.0, 60.7, 87.3% (base)    20.0, 60.0, 87.8%
hold buffers                                 1,088 (base)                829
power, workload at TT                        96.1 mW                     96.0 mW
static drop, VDD and VSS                     0.91%, 1.00%                1.05%, 1.21%
SLVT share                                   20.2%                       19.5%
wire capacitance within 8%                   57.5% of 6,746 nets (base)  56.1% of 6,722 nets
estimated against extracted WNS              7.8 ps (base)               5.6 ps
margins built with, derived                  50, 30, 5 ps; 55, 25, 5 ps  55, 25, 5 ps; 45, 10, 5 ps
lane bits, worst distance to the far mouth   234.94 um                   227.86 um
release 1.4's change on the spares           21 of 24, 3 cells added     24 of 24 (spare-check)
mutants caught                               28 of 30, 20 of 20          28 of 30, 20 of 20
===========================================  ==========================  ==========================

The setup slack rises by 3.9 ps over release 1.4, with useful skew in the ECO stage. The clock tree is 23 ps later at the slow corner than release 1.3's, within the 380 ps cap, and its skew is 1 ps lower. The spares take 1,867 cells and 235.1 um2 against 600 and 87.5 um2. They add 0.2 points of final utilization, 0.5 points of congestion peak and 0.14 and 0.21 points of static drop on VDD and VSS against release 1.3's layout. The static drop peaks at the ingress end, at (2.4, 118.3) um on VSS. The power is 0.1 mW lower.

Own checks
==========

The summary that ``make signoff`` printed:

.. code-block:: text

   signoff: SIGNOFF PASS (log build/signoff/thames_fecd.log)
   scan-check: pass (log build/signoff/thames_fecd.scan-check.log)
   xcheck: pass (log build/signoff/thames_fecd.xcheck.log)
   clock-report: pass (log build/signoff/thames_fecd.clock-report.log)
   rc-correlation: FAIL (log build/signoff/thames_fecd.rc-correlation.log)
   check-vt: pass (log build/signoff/thames_fecd.check-vt.log)
   check-floorplan: pass (log build/signoff/thames_fecd.check-floorplan.log)
   spare-check: pass (log build/signoff/thames_fecd.spare-check.log)
   equiv: pass (log build/signoff/thames_fecd.equiv.log)
   layout-counts: pass (log build/signoff/thames_fecd.layout-counts.log)
   proofs: pass (log build/signoff/thames_fecd.proofs.log)
   check-views: pass (log build/signoff/thames_fecd.check-views.log)

rc-correlation fails on the wire capacitance alone, which signoff/pending lists:

.. code-block:: text

   FAIL: global-route estimate within 8% of extracted capacitance on 56.1% of 6722 nets longer than 50 um, target 90%
   PASS: global-route estimate WNS 11.4 ps against extracted 17.0 ps, 5.6 ps apart, limit 20 ps
   PASS: 0 endpoints meet the 25 ps clock tree margin at the clock tree stage and fail after routing and extraction

The layout derives margins of 45, 10 and 5 ps against the 55, 25 and 5 ps it was built with (doc/floorplan.rst, Setup margins). The spare planning check carries all 24 registers of release 1.4 and a change of 24 registers at the densest place of each of the nine units, with no added cell:

.. code-block:: text

   release_1_4   24 of 24 carried, 0 added,  46 spares
   spare_check: PASS: the spares carry all 24 registers of release 1.4; 9 of 9 units carry a change of 24 at their densest place

The lane registers stand at most 227.86 um from the farthest mouth of their banks' channels, against the lane reach of 229 um and release 1.3's 234.94 um.

What was not run
================

``make check-selftest``, ``make spare-check-selftest`` and ``make bench-faults`` were not run on this layout. ``make net-lengths`` was not run, so the cuts per 100 um of long nets are not measured for release 2.0. The congestion figures and the pictures come from ``make layout-picture`` on the build of the first attempt (commit 78e5b2c), whose flow is that of 486ae3b and whose clock tree database and final layout run 24 rebuilt.
