include = "signoff/thames_fecd.limits.toml"
name = "thames_fecd-eco"
# release 1.4: the change in eco/ on a copy of the sources, placed on release 1.3's final layout
design = "build/eco/design.json"

# the patched layout; its base is release 1.3's final layout in build/flow
[vars]
build = "build/eco"

[[mode]]
name = "func"
sdc = ["constraints/thames_fecd.sdc"]
vars = { FECD_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/thames_fecd.sdc"]
vars = { FECD_MODE = "shift" }

# the synthesis of the changed RTL as the layout meets it: the base synthesis with the changed registers' cones
# from the new synthesis, which make proves equal to the whole new synthesis; against the whole new synthesis the
# equivalence check left 437 registers of the engines' arithmetic undecided, since synthesis restructured them
[files]
synth = "$build/change_synthesis.v"
def = "$build/final.def"
gds = "$build/final.gds"

# the change adds cells on free sites, so the base cells keep their places but the layers under them are not
# all the base's
[frozen]
start = "build/flow/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "no spare within reach carries three of the 24 changed registers, so three merge cells are added on free sites and base_layers cannot hold; every base cell keeps its master and place, and the supply layers stay as they are"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in and stitched into chains after placement, and scan_out reads 0 outside test mode"

[[macro]]
name = "fakeram_256x64"

# runs beyond the twelve that design.json holds
[[extra_bench]]
top = "thames_fecd_tb"
files = ["build/eco/src/tb/thames_fecd_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=core_reset +host_pause +cases=build/eco/src/tests/cases"]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_core.stage2"]
modes = ["func"]
reason = "the core reset port enters only its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_host_n"]
to = ["u_reset_sync_host.stage1", "u_reset_sync_host.stage2"]
modes = ["func"]
reason = "the host reset port enters only its two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_host_n"]
modes = ["func"]
reason = "each synchronizer's output falls at once with its port and clears every register of its domain synchronously; it stays low for at least two edges, so a register that samples the falling edge late still resets, and the rising edge is synchronous"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.u_fifo.write_gray"]
to = ["u_egress.u_fifo.u_write_sync.stage1"]
gated_by = ["u_egress.u_fifo.u_core_alive.stage2"]
reason = "Gray-coded write pointer of the egress FIFO, one bit changes per write; the host side clears its copy while the core side is not running"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.u_fifo.read_gray"]
to = ["u_egress.u_fifo.u_read_sync.stage1"]
gated_by = ["u_egress.u_fifo.core_alive", "u_egress.u_fifo.u_alive_echo.stage2"]
reason = "Gray-coded read pointer of the egress FIFO, one bit changes per read; the core side clears its copy until the host has seen it running"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.u_fifo.core_alive", "u_egress.u_fifo.u_core_alive.stage2"]
reason = "run state of each side of the egress FIFO for the reset handshake, one bit each way"

[[crossing]]
scheme = "qualified"
from = ["u_egress.u_fifo.g_entry[*].word"]
to = ["u_egress.u_host.egr_data", "u_egress.u_host.row_packet"]
reason = "egress FIFO words, read on clk_host only at entries that the synchronized write pointer shows as written"

# deliberate faults, the patches of tests/faults with their paths in the patched copy of the sources
# the sign-off builds its bench without the RTL assertions, so a fault that only an assertion catches runs its
# bench run again in the simulator, with the assertions evaluated
[[fault]]
patch = "build/eco/faults/flight_release.patch"
command = "make eco-bench-run RUN=workload"
says = "fecd_scheduler.sv:412:"

[[fault]]
patch = "build/eco/faults/row_completion.patch"
command = "make eco-bench-run RUN=smoke"
says = "fecd_buffer.sv:698:"

[[fault]]
patch = "build/eco/faults/bank_access.patch"
command = "make eco-bench-run RUN=workload"
says = "fecd_buffer.sv:571:"

[[fault]]
patch = "build/eco/faults/late_finality.patch"
fails = "bench:run/test=smoke,cases=cases"

[[fault]]
patch = "build/eco/faults/finality_entry.patch"
fails = "bench:run/test=finality,cases=cases"

# committed views, renewed from the patched layout
[[rebuilt]]
committed = "views/thames_fecd.lef"
built = "$build/views/thames_fecd.lef"

[[rebuilt]]
committed = "views/thames_fecd_slow.lib"
built = "$build/views/thames_fecd_slow.lib"

[[rebuilt]]
committed = "views/thames_fecd_fast.lib"
built = "$build/views/thames_fecd_fast.lib"
