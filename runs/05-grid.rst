=========================
Run 05: denser M5 straps
=========================

Run 04 missed the static drop by 0.10 points on VDD and 0.16 on VSS, at clock leaf buffers near the west edge. Between the M9 pins and the cell rails, the narrow part of the path is the set of M5 straps, 0.12 um wide at a 10.8 um pitch, each tied to the M8 mesh by a via stack of at most four rows of cuts (run 04 cut the stacks to four rows to keep the M6 pads under 640 nm). The M5 pitch was halved to 5.4 um, which doubles both the M5 straps and the stacks to M8.

The whole flow ran from synthesis with the new grid in a build of its own (``make gds BUILD=build/pdnfix THREADS=6``), and the sign-off command then ran its power, ir and slack checks on that layout.

==========================  ============  ============
figure                      run 04        run 05
==========================  ============  ============
M5 strap pitch              10.8 um       5.4 um
static drop                 2.16%         1.27%
drop (mV)                   15.1          8.9
setup slack (sign-off)      +4.6 ps       +16.3 ps
hold slack (sign-off)       +4.8 ps       +7.9 ps
routed setup (flow)         -2.2 ps       +9.1 ps
router violations           0             0
power                       96.3 mW       96.4 mW
==========================  ============  ============

Excerpts from the report::

    PASS  power        4 of 4 items passed
    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed

The grid change is adopted in flow/pdn.tcl. Not run on this layout: the other sign-off checks, among them drc, lvs and routing, so run 04 stays the last whole sign-off run, and a whole run on the new grid is the next step.
