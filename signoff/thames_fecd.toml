include = "signoff/thames_fecd.limits.toml"
design = "design.json"

# the layout build that the run judges; another build is judged with -D build=FOLDER
[vars]
build = "build/flow"

[[mode]]
name = "func"
sdc = ["constraints/thames_fecd.sdc"]
vars = { FECD_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/thames_fecd.sdc"]
vars = { FECD_MODE = "shift" }

[files]
synth = "$build/synth-e2/thames_fecd.v"
def = "$build/final.def"
gds = "$build/final.gds"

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
files = ["tb/thames_fecd_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=core_reset +host_pause"]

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

# deliberate faults
# the sign-off builds its bench without the RTL assertions, so a fault that only an assertion catches runs its
# bench run again in the simulator, with the assertions evaluated
[[fault]]
patch = "tests/faults/flight_release.patch"
command = "make bench-run RUN=workload"
says = "fecd_scheduler.sv:555:"

[[fault]]
patch = "tests/faults/row_completion.patch"
command = "make bench-run RUN=smoke"
says = "fecd_buffer.sv:819:"

[[fault]]
patch = "tests/faults/bank_access.patch"
command = "make bench-run RUN=workload"
says = "fecd_buffer.sv:689:"

[[fault]]
patch = "tests/faults/late_finality.patch"
fails = "bench:run/test=smoke"

[[fault]]
patch = "tests/faults/finality_entry.patch"
fails = "bench:run/test=finality"

# committed views
[[rebuilt]]
committed = "views/thames_fecd.lef"
built = "$build/views/thames_fecd.lef"

[[rebuilt]]
committed = "views/thames_fecd_slow.lib"
built = "$build/views/thames_fecd_slow.lib"

[[rebuilt]]
committed = "views/thames_fecd_fast.lib"
built = "$build/views/thames_fecd_fast.lib"
