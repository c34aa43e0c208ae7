include = "signoff/spmv_partition.limits.toml"
design = "designs/spmv_partition.json"

[files]
synth = "build/flow/spmv_partition/synth.v"
odb = "build/flow/spmv_partition/final.odb"
gds = "build/flow/spmv_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spmv_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_partition.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/spmv_partition.capture.sdc"]

# PORT BUDGETS
# Both sides of the boundary are registered, so a partition port sees the
# top's clock-to-output plus one short wire; the budgets derive in doc/spec.rst.
[[timing.port]]
name = "rst_n"
modes = ["func", "capture"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "capture"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [1.0, 4.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 4.6]
output_ns = [0.0, 4.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The partition is tested where it stands, so the top's macros need models too.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after placement, so the RTL has the ports with the outputs tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch that is open while the clock is low, so the next group's first flop takes the data half a cycle later"
