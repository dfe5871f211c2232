=================================
Run 03: first whole sign-off run
=================================

The whole sign-off command ran on the routed layout of 14:59 (107,700 synthesized cells at ENGINES = 2, before the area change of run 02), with a copy of that layout's DEF and GDS and the synthesized netlist of 14:57, and with the RTL and bench of commit 0812c76. It took 89 minutes at four cores. Its purpose was a first answer from every check.

Figures from the run: setup slack +23.6 ps and hold slack -52.1 ps over both modes and all corners, die 58,549 um2, core 56,421 um2, cell area 18,514 um2, wire length 1.40 m, power 98.4 mW on the workload run, 59,692 timed endpoints.

================  =======  ==========================================================================================
check             verdict  cause and action
================  =======  ==========================================================================================
lock, design,     pass
bench, size,
structure,
grid, lvs,
coverage,
parasitics,
corners,
macros, power,
ir, exceptions,
constrained,
clocks, sdc,
routing,
gatesim, goals
crossings         fail     10,896 crossings had no entry. The reset synchronizers, the reset fan-out, the Gray pointers with their run-state clears, the run-state handshake and the FIFO words are now listed; the check then passed on the same layout (9 of 9 items).
electrical        fail     13 scan_out pins over the 320 ps slew limit (worst 340.5 ps at scan_out_buffer_29/Y), and 6 scan_in ports without a buffer. Scan ports get stronger buffers in the flow.
slack             fail     Shift mode only: hold from scan_in[0] to a scan input, -52.1 ps, 7 of 29,775 endpoints; removal of rst_host_n at the host reset synchronizer, -19.4 ps. Functional mode passes at every corner. The flow now repairs hold in both modes.
drc               fail     155 markers of M6.W.2 (maximum vertical width of M6, 640 nm), a rule that stock blocks do not break. 64,771 markers of 13 rules that stock blocks break too are not judged. Sampled on 124 of 620 windows.
mutants           fail     25 of 30 caught against 26. The bench has since gained an ingress pace check and a finality run, with which 26 of 30 and 20 of 20 are caught.
equiv, rtl        fail     The copied synthesized netlist and the RTL were both newer than the layout, which had been routed from an earlier netlist. Not a fault of the design; the check is repeated on a layout made from the same netlist.
record            error    runs/signoff.csv did not exist yet.
================  =======  ==========================================================================================

Excerpts from the report::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 13 pins over; worst scan_out_buffer_29/Y 0.3405 ns (at most 0.32)
            fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], ...
    FAIL  slack        39 of 45 items passed
            fail removal/shift/SS: -0.019352 ns (at least 0), rst_host_n to u_reset_sync_host.stage2$_DFF_PN0_/RESETN
            fail hold/shift/SS: -0.052056 ns (at least 0), scan_in[0] to g_engine[1].u_engine.u_berlekamp.theta[173]$_DFFE_PP_/SI
    FAIL  drc          3 of 4 items passed
            fail rule/M6.W.2: 155 of 'Max. vertical width of M6 : 640nm' at (199.26, 134.16) ...; stock blocks have none
