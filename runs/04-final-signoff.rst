====================================
Run 04: whole sign-off, final layout
====================================

The whole sign-off command ran with ``--record`` on the layout of 17:25 in build/flow, made by ``make gds`` from the frozen RTL of commit 3ddb6b7 with the scan ports buffered, hold repaired in both modes, and the grid's M5-to-M8 via stacks cut to four rows for rule M6.W.2. It took 54 minutes at six cores. The figures went into runs/signoff.csv.

Verdict: SIGNOFF FAIL with 27 checks passed and one failed, ir. With the drop listed in signoff/pending the verdict is SIGNOFF OPEN. The block is not signed off.

=====================  ========  ========
figure                 run 03    run 04
=====================  ========  ========
synthesized cells      107,710   95,738
setup slack (ps)       +23.6     +4.6
hold slack (ps)        -52.1     +4.8
die area (um2)         58,549    54,749
cell area (um2)        18,514    15,658
wire length (m)        1.40      1.18
power (mW)             98.4      96.3
M6.W.2 markers         155       0
checks failed          8         1
=====================  ========  ========

Excerpts from the report::

    PASS  crossings    9 of 9 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.0983 % (at most 2), 14.7 mV at clkbuf_leaf_52_clk_core (11.016, 108.27)
            fail drop/VSS: 2.1557 % (at most 2), 15.1 mV at clkbuf_leaf_60_clk_core (10.476, 113.94)

The drop passed in run 03, before the via stacks between M5 and M8 were limited to four rows of cuts to keep the M6 pads under 640 nm. The worst points lie at clock leaf buffers near the west edge. The M5 straps, 0.12 um wide at a 10.8 um pitch, are the narrow part of the path from the M9 pins to the rails. A trial with the M5 straps at a 5.4 um pitch was started in a separate build and had reached placement at -8.3 ps of setup slack when this record was written; it has not been judged.

The project's own checks on the same layout: scan shift through all 32 chains passed, the four-state check passed on the RTL and the netlist, the equivalence check of the routed netlist passed, skew 28.7 ps and insertion 304.4 ps at the slow corner (caps 60 and 380), SLVT share 22.3%, floorplan check passed. ``make rc-correlation`` missed two targets: 56.3% of long nets within 8% of extracted capacitance against 90%, and two endpoints that met the clock tree margin and missed after routing on the flow's extraction (-2.2 and -0.4 ps), which the ECO stage closes. The estimated WNS lay 4.5 ps from the extracted one against a limit of 20 ps.
