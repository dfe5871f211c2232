====
Runs
====

Each row is one run that decided something. WNS is the worst setup slack at the slow corner and hold the worst hold slack over all corners, unless the record says otherwise. Records in this folder give the reports, the diagnosis and the figures before and after. The pictures layout.png, placement.png and congestion.png are those of run 30's layout, drawn by ``make layout-picture`` on the build of commit f475ccd, whose layout stages the sign-off of run 30 took unchanged. patch.png is that of run 22 (``make eco-picture``). signoff.csv holds the figures of run 30 (thames_fecd) and run 22 (thames_fecd-eco), written by the sign-off command's ``--record``.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 01
     - synthesis, ENGINES = 2, 3, 4
     - +14, -3, -98 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 33,939 / 38,993 / 44,465 (cells)
     - 01-trial-synthesis.rst
   * - 02
     - synthesis, ENGINES = 2, decode core shared ports
     - +19 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 95,361 (cells)
     - 02-area.rst
   * - 03
     - whole sign-off, layout of 14:59
     - +23.6
     - n/a
     - -52.1 (shift mode)
     - 0
     - 155 (M6.W.2)
     - 18,514 cells, die 58,549
     - 03-first-signoff.rst
   * - 04
     - whole sign-off, layout of 17:25
     - +4.6
     - 0
     - +4.8
     - 0
     - 0
     - 15,658 cells, die 54,749
     - 04-final-signoff.rst
   * - 05
     - power, ir and slack checks, M5 straps at 5.4 um
     - +16.3
     - 0
     - +7.9
     - 0
     - 0 (router)
     - drop 1.27%
     - 05-grid.rst
   * - 06
     - ECO stage not run; routed layouts build/rc and build/rc2 with fitted wire values
     - +3.1, +14.7 (flow, extracted)
     - 0
     - n/a
     - not measured
     - 0 (router)
     - n/a
     - 06-correlation.rst
   * - 07
     - ECO stage, build/clock with the southwest clock entry; sign-off clocks and slack
     - +21.1
     - 0
     - +7.0
     - not measured
     - 0 (router)
     - die 54,749
     - 07-clock-tree.rst
   * - 08
     - whole sign-off, closure layout of commit 10a8e6a
     - +21.1
     - 0
     - +7.0
     - not measured
     - 0
     - 15,908 cells, die 54,749
     - 08-closure-trial.rst
   * - 09
     - release 1.0, ``make signoff`` on a clean checkout of dd23793: SIGNOFF PASS, rc-correlation missed
     - +21.1
     - 0
     - +7.0
     - 0 (peak 85.7%)
     - 0
     - 15,908 cells, die 54,749
     - 09-release.rst
   * - 10
     - clock report one corner to a session, on run 09's final layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10-clock-report.rst
   * - 11
     - whole sign-off on a clean checkout of 313beaf, no wider rule on clock nets: SIGNOFF PASS, rc-correlation missed
     - +19.5
     - 0
     - +8.3
     - not measured
     - 0
     - 15,804 cells, die 54,749
     - 11-clock-rule.rst
   * - 12
     - release 1.1, ``make signoff`` on a clean checkout of a5790bc, chains stitched again by clock net: SIGNOFF PASS, rc-correlation missed
     - +23.7
     - 0
     - +9.8
     - 0 (peak 85.7%)
     - 0
     - 15,673 cells, die 54,749
     - 12-release.rst
   * - 13
     - trial layouts with unit regions, spare cells, fitted clock values, clock length bounds and the skew repair, each through the ECO stage, no sign-off
     - +0.4 (trial h, ECO stage)
     - n/a
     - +10.0
     - 0
     - not run
     - n/a
     - 13-unit-regions.rst
   * - 14
     - ``make signoff`` on a clean checkout of ec54bc5, stopped when the disk filled: electrical and ir failed; then grid and ECO trials
     - +0.4 (flow, ECO stage)
     - n/a
     - +10.0
     - 0 (peak 94.2%)
     - not run
     - n/a
     - 14-release-trials.rst
   * - 15
     - release 1.2, ``make signoff`` on a clean checkout of 01924c0, unit regions: SIGNOFF FAIL on one slew 1.7 ps over, rc-correlation missed
     - +9.5
     - 0
     - +9.4
     - 0 (peak 88.9%)
     - 0
     - 15,791 cells, die 54,749
     - 15-release.rst
   * - 16
     - release 1.2, ``make signoff`` on a clean checkout of 57e2b37, scan_out buffers upsized in the ECO stage: SIGNOFF PASS, rc-correlation missed
     - +8.2
     - 0
     - +9.4
     - 0 (peak 88.9%)
     - 0
     - 15,791 cells, die 54,749
     - 16-release.rst
   * - 17
     - trials at the clock tree stage margin rule (A, B, C) and late leaf rounds in the ECO stage (D), on run 15's layout
     - A -7.9, C -97.7 routed; D +5.3 after ECO
     - n/a
     - D +10.0
     - B 134% at global route
     - n/a
     - as run 15
     - 17-margin-trials.rst
   * - 18
     - release 1.2, ``make signoff`` on a clean checkout of 4800aaa, late clock leaves advanced in the ECO stage: SIGNOFF PASS, rc-correlation missed
     - +11.0
     - 0
     - +9.8
     - 0 (peak 88.9%)
     - 0
     - 15,792 cells, die 54,749
     - 18-release.rst
   * - 19
     - trials of unit plans (A engines stacked, L lanes at the bank mouths, B ingress and egress only, B2 B with the derived margins) and of a global-route layer adjustment (B3), from release 1.2's synthesis
     - A -34.2 at the tree; L -129.4, B +17.5, B2 +23.9, B3 +21.8 routed; B +19.2, B2 +23.7 after ECO
     - n/a
     - B2 +10.1
     - B peak 84.1%, A 90.4% (congestion map)
     - 0 (B, B2, B3)
     - not read, die 54,749
     - 19-unit-plan-trials.rst
   * - 20
     - release 1.3, ``make signoff`` on a clean checkout of e5d57b7, only the ingress and the egress in unit regions, margins 50, 30 and 5 ps: SIGNOFF PASS, rc-correlation missed on the wire capacitance alone
     - +25.8
     - 0
     - +9.6
     - 0 (peak 87.3%)
     - 0
     - 15,634 cells, die 54,749
     - 20-release.rst
   * - 21
     - change of release 1.4 on release 1.3's final layout, twelve plans: value drives, select, packing of the merges on the spares
     - +15.9 (flow's extraction, plan P12)
     - 0
     - +10.1
     - n/a
     - 0
     - 3 cells added
     - 21-change-trials.rst
   * - 22
     - release 1.4, ``make signoff`` on a clean checkout of e83241e, the change on 56 spares and 3 added cells: SIGNOFF PASS, rc-correlation on the base missed on the wire capacitance alone
     - +23.7
     - 0
     - +9.7
     - n/a (base peak 87.3%)
     - 0
     - 15,634 cells, die 54,749
     - 22-release.rst
   * - 23
     - trial layouts of release 2.0: unit plans, spare plan, useful skew, three rounds of fitted wire values
     - +23.8 (flow, trial C4)
     - 0
     - +10.1
     - n/a (peak 87.8%)
     - 0
     - die 54,790
     - 23-release-trials.rst
   * - 24
     - release 2.0, ``make signoff`` on a clean checkout of 486ae3b: SIGNOFF PASS, rc-correlation missed on the wire capacitance alone
     - +27.6
     - 0
     - +9.8
     - n/a (peak 87.8%)
     - 0
     - 15,758 cells, die 54,790
     - 24-release.rst
   * - 25
     - power breakdown of release 2.0; LVT for SLVT on its routed database, and trial 1 of the gated RTL
     - +16.3 (swaps), +14.7 (trial 1)
     - 0
     - +9.7
     - n/a
     - 0
     - 96.04, 95.56, 90.90 mW
     - 25-power-breakdown.rst
   * - 26
     - release 2.1, ``make signoff`` on a clean checkout of 572a721: SIGNOFF PASS, power target, lane reach and lane gate proof missed (listed)
     - +15.2
     - 0
     - +9.6
     - n/a (peak 80.4%)
     - 0
     - 15,639 cells, die 54,679
     - 26-release.rst
   * - 27
     - release 2.2, the write-back's flight under dense errors; stress runs fail on release 2.1 and pass on the changed write-back; ``make signoff`` on a clean checkout of 793eb22: SIGNOFF PASS, power target and lane reach missed (listed)
     - +10.3
     - 0
     - +9.8
     - n/a (peak 88.5%)
     - 0
     - 16,125 cells, die 54,970
     - 27-write-back-flight.rst
   * - 28
     - RTL simulation of release 2.2, ingress wait after one host stall of egress at 50 Gb/s (make host-stall)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28-host-stall.rst
   * - 29
     - RTL simulation and synthesis, write-back ports by engine count, stress loads at ENGINES = 2, 3 and 4 (make stress, make stress-sweep), whole sign-off of release 2.2's unchanged layout at commit 8df4ad1 (SIGNOFF PASS)
     - +10.3
     - 0
     - +9.8
     - 0
     - 0
     - 97,804 / 147,760 / 178,263 (cells, ENGINES = 2, 3, 4)
     - 29-write-back-ports.rst
   * - 30
     - release 2.3, bank claims of the write-back and an ingress pool of 16 words; the triple, sparse and close stress loads fail on commit 1843c41 and pass; a first layout at 63.2% missed the die goal; ``make signoff`` on a clean clone of f06227a: SIGNOFF PASS, power target, lane reach and wire capacitance missed (listed)
     - +12.8
     - 0
     - +9.7
     - 0 (peak 84.5%)
     - 0
     - 17,203 cells, die 54,980
     - 30-bank-claims.rst

Release comparisons
===================

Release 2.0 against release 1.4
-------------------------------

Release 2.0 (run 24) is a full new layout of the same function and pins as release 1.4 (run 22). runs/24-release.rst gives the whole comparison, including the figures of release 1.3's layout where release 1.4 kept them.

=========================================  ====================  ====================
figure                                     release 1.4 (run 22)  release 2.0 (run 24)
=========================================  ====================  ====================
setup, hold (sign-off)                     +23.7 ps, +9.7 ps     +27.6 ps, +9.8 ps
shift setup at SS                          +251.8 ps             +276.3 ps
clk_core skew, slow and fast               30.1 ps, 22.0 ps      29.1 ps, 20.6 ps
clk_core insertion, slow and fast          317.0 ps, 196.3 ps    340.0 ps, 212.0 ps
cells of the layout netlist                107,990               109,419
spare cells and area                       600, 87.5 um2         1,867, 235.1 um2
utilization, final                         66.1%                 66.3%
routed wire                                1,218,007 um          1,215,126 um
power, workload at TT                      96.1 mW               96.0 mW
static drop, VDD and VSS                   0.91%, 1.00%          1.05%, 1.21%
SLVT share                                 20.2%                 19.5%
wire capacitance within 8%                 57.5%                 56.1%
=========================================  ====================  ====================

Release 1.4 against release 1.3
-------------------------------

Release 1.4 (run 22) was release 1.3's layout (run 20) with the status header changed on its spare cells, so the two differ only where the change touched the layout.

=========================================  ====================  ====================
figure                                     release 1.3 (run 20)  release 1.4 (run 22)
=========================================  ====================  ====================
sign-off verdict                           SIGNOFF PASS          SIGNOFF PASS
setup, hold (sign-off)                     +25.8 ps, +9.6 ps     +23.7 ps, +9.7 ps
placed cells                               107,987               107,990
cells added, moved, removed by the change  none                  3, 0, 0
spares used, left                          0, 600                56, 544
nets routed again by the change            none                  133 (189 changed)
routed wire                                1,214,451 um          1,218,007 um
power, workload at TT                      96.1 mW               96.1 mW
static drop, VDD and VSS                   0.91%, 1.00%          0.91%, 1.00%
clk_core skew and insertion, slow          30.3 ps, 317.0 ps     30.1 ps, 317.0 ps
faults and rebuilt checks                  5 caught, 3 equal     5 caught, 3 equal
mutants that survive                       13 and 24, proofs     13 and 24, proofs
=========================================  ====================  ====================

The setup slack fell by 2.1 ps, on the path of a changed register whose merge stands 31 um away, and nothing else measured moved by more than its last digit, since no base cell, clock net or supply shape moved. Release 1.4's timing models in views/ came from the patched layout, and its abstract was release 1.3's. Release 1.3 held only the ingress and the egress in unit regions and left the other units to timing-driven placement (runs 19 and 20), and release 1.2 brought the skew repair on the routed layout, spare cells, the ECO stage in rounds, the deliberate faults, committed views and the proofs for mutants 13 and 24 (runs 13 to 18). Release 1.4 kept all of them.
