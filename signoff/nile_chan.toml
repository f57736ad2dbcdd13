# Channel partition sign-off

include = "signoff/nile_chan.limits.toml"
design = "designs/nile_chan.json"

[files]
synth = "build/nile_chan/synth/nile_chan.v"
def = "build/nile_chan/final/nile_chan.def"
gds = "build/nile_chan/final/nile_chan.gds"

# Port budgets of the partition, from the top floorplan
# Inputs leave top flops at most about 210 um away, and outputs cross the same
# distance to the steering and handshake flops.
[[timing.port]]
name = ["rst_smp_n", "smp_*", "ctl_run", "mem_req", "mem_write", "mem_sel", "mem_addr", "mem_wdata"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["pix_*", "mem_ack", "mem_rdata"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Functional mode comes first, as the main mode
[[mode]]
name = "func"
sdc = ["constraints/nile_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nile_chan.shift.sdc"]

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

# Butterfly 2's rounding carry, caught by the unit-gain case of the unmap run
[[fault]]
patch = "tests/faults/butterfly_2_carry.patch"
fails = "bench:run/test=unmap"

# Release 2.0 goal (plan, section Release 2.0: the 1.2 GHz grade)
# Power at 833 ps stays within release 1.4's 16.878 mW scaled by 909/833, plus 5%.
[[goal]]
figure = "power_mw"
max = 19.34

# Release 2.1 goal (plan, section Release 2.1: area and hold recovery)
# The macros' fixed figures carry most of the power, so the own cells get a
# goal of their own, release 2.0's 1.334 mW plus 2%.
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 1.36
