include = "signoff/sfu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/sfu.v"
def = "build/flow/place/sfu.def"

# the first mode is the main one
[[mode]]
name = "func"
sdc = ["constraints/sfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sfu_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sfu_bist.sdc"]

# own behavioural models: the kit's 256x128 model ORs writes, the 64x256 has none
# and the 64x64 register file's has the wrong ports
[[macro]]
name = "fakeram_256x128"
model = ["tb/sfu_fault_pkg.sv", "macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sfu_fault_pkg.sv", "macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/sfu_fault_pkg.sv", "macros/fakeregfile_64x64.sv"]

# In shift the clock controller's own registers still run on clk, so the shift
# constraints define it, and the functional ports keep their budgets there.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 0.680
uncertainty_ns = [0.010, 0.020]

[[timing.port]]
name = "meas_*"
modes = ["shift"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]

[[timing.port]]
name = "win_*"
modes = ["shift"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]

[[timing.port]]
name = "mm_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# scan pins: 40% of the shift period in shift, the stream budget otherwise
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock-gate domain to another"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
