# Top module, shared by the 1.6:1 block and the column derivative

# Channel partition, hardened once and placed four times
[[macro]]
name = "nile_chan"
lef = "build/nile_chan/views/nile_chan.lef"
gds = "build/nile_chan/final/nile_chan.gds"
lib = { slow = "build/nile_chan/views/nile_chan_ss.lib", typical = "build/nile_chan/views/nile_chan_tt.lib", fast = "build/nile_chan/views/nile_chan_ff.lib" }

# The kit's models of these macros are wrong or missing, so the project's own stand in
[[macro]]
name = "fakeram7_256x32"
model = ["models/ram_model.sv", "models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/ram_model.sv", "models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/regfile_model.sv", "models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/regfile_model.sv", "models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/regfile_model.sv", "models/fakeregfile_32x46.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "apb_presetn"]
modes = ["func"]
reason = "outside pins, each synchronized by two flops in its own domain and acting synchronously behind them"

# Control and status
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable", "u_regs.frame_lines", "u_regs.frame_delay", "u_regs.chan_mask"]
to = ["u_frame.u_settings_sync.first_stage"]
reason = "enable, frame and channel mask registers, which the APB side changes only while the block is disabled; a frame runs on copies taken at its trigger"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame.busy", "u_frame.reset_status", "u_steer.mismatch"]
to = ["u_regs.u_status_sync.first_stage"]
reason = "busy, sample reset and mismatch status, each a level that holds for many APB cycles"

# Table and counter handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.request"]
to = ["u_handshake.u_request_sync.first_stage"]
reason = "four-phase request, which holds until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.done"]
to = ["u_handshake.u_done_sync.first_stage"]
reason = "four-phase acknowledge, which holds until the request is seen low"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.held_*"]
reason = "access held on the APB side from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.response"]
reason = "response held in the sample domain from before the acknowledge rises until the next access"

# Inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the APB protection attributes and the byte address bits 1:0 are ignored, since every register is a 32-bit word; the slave decides each transfer from apb_psel and its own registered apb_pready, so an access that begins while it is held in reset is still answered, and apb_penable carries no further information"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

# Channel mask run
# The design's bench holds twelve runs, which is the most that a bench may
# have, so the channel mask run is a second bench of the same top. It counts
# for coverage and mutants; the bench check does not run it, so the build runs
# it beside the bench (make bench-mask).
[[extra_bench]]
top = "nile_tb"
files = ["tb/nile_ref_pkg.sv", "tb/nile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=channel_mask"]

# Faults of the trigger count, each planted in a copy of the RTL
[[fault]]
patch = "tests/faults/trigger_ignore_line_1_3.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/trigger_ignore_no_holdoff.patch"
fails = "bench"

# Read data outside a read's completion, caught by the tables run
[[fault]]
patch = "tests/faults/read_remote_on_writes.patch"
fails = "bench:run/test=tables"

# Hold at FF in both modes keeps 10 ps at both tops (plan, sections Release
# 2.1: area and hold recovery, and Release 3.0: the column derivative)
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010
