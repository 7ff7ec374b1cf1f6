include = ["signoff/sfu.limits.toml", "signoff/sfu.power.toml"]
design = "design.json"
# 148,000 placed cells: the layout checks need about three times the default time-outs
patience = 3

[vars]
# the flow's results; -D flow=build/NAME reads a second copy (make FLOW=build/NAME)
flow = "build/flow"

[files]
synth = "$flow/synth/sfu.v"
def = "$flow/eco/sfu.def"
gds = "$flow/gds/sfu.gds"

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

# Own behavioural models: the kit's 256x128 model ORs writes, the 64x256 has none
# and the 64x64 register file's has the wrong ports. The timing views are the flow's
# run-time copies of the kit's without their power groups, whose placeholder clock
# energy (about 4 mW a macro at 1.47 GHz) would come on top of the specification's
# 3, 2 and 1 mW that [power] adds for each macro.
[[macro]]
name = "fakeram_256x128"
model = ["tb/sfu_fault_pkg.sv", "macros/fakeram_256x128.sv"]
lib = "$flow/lib/fakeram_256x128.lib"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sfu_fault_pkg.sv", "macros/fakeram7_64x256.sv"]
lib = "$flow/lib/fakeram7_64x256.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/sfu_fault_pkg.sv", "macros/fakeregfile_64x64.sv"]
lib = "$flow/lib/fakeregfile_64x64.lib"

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

[[allow]]
what = "unread_input"
names = ["meas_tdata[136]", "meas_tdata[137]", "meas_tdata[138]", "meas_tdata[139]",
         "meas_tdata[148]", "meas_tdata[149]", "meas_tdata[150]", "meas_tdata[151]",
         "win_tdata[13]", "win_tdata[14]", "win_tdata[15]", "win_tdata[45]", "win_tdata[46]", "win_tdata[47]",
         "win_tdata[77]", "win_tdata[78]", "win_tdata[79]", "win_tdata[109]", "win_tdata[110]", "win_tdata[111]",
         "win_tdata[141]", "win_tdata[142]", "win_tdata[143]", "win_tdata[173]", "win_tdata[174]", "win_tdata[175]",
         "win_tdata[205]", "win_tdata[206]", "win_tdata[207]", "win_tdata[237]", "win_tdata[238]", "win_tdata[239]",
         "win_tdata[269]", "win_tdata[270]", "win_tdata[271]", "win_tdata[301]", "win_tdata[302]", "win_tdata[303]",
         "win_tdata[333]", "win_tdata[334]", "win_tdata[335]", "win_tdata[365]", "win_tdata[366]", "win_tdata[367]",
         "win_tdata[397]", "win_tdata[398]", "win_tdata[399]", "win_tdata[429]", "win_tdata[430]", "win_tdata[431]",
         "win_tdata[461]", "win_tdata[462]", "win_tdata[463]", "win_tdata[493]", "win_tdata[494]", "win_tdata[495]"]
reason = "the fusion uses radius >> 4 and weight >> 4, so the low four bits of both measurement fields go unread, and bits 15:13 of every window subpixel are spare"

# Clock and reset crossings

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n is sampled by the two-stage synchronizer u_rst_sync, and the core uses its output as a synchronous reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in test mode the reset synchronizer is bypassed, so the tester drives the core reset from rst_n directly and changes it only with the clocks stopped"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP asynchronously, as IEEE 1149.1 provides; it is released with tck held, so no TAP register sees it change near an edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.done", "u_tap.bist_select"]
gated_by = ["u_rst_sync.sync_n"]
reason = "BIST done crosses into tck and the TAP's BIST select into clk through two-stage synchronizers; the core reset clears the done stages"

[[crossing]]
scheme = "other"
from = ["u_rst_sync.sync_n"]
to = ["u_tap.done_meta", "u_tap.done_sync"]
modes = ["func", "bist", "capture"]
reason = "the synchronized core reset clears the TAP's two done stages asynchronously within one core period, a core cycle before the controller clears done and two before the collars clear their results, and done is 0 at its release; in test mode the bypass passes rst_n, which the tester changes with the clocks stopped"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_backgrounds"]
reason = "the background choice is written through the TAP before BIST is selected, and the controller loads it only at the start of a run, after the select has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_bist_ctrl.active", "g_bank[*].u_bank.u_collar.bist_fail", "g_bank[*].u_bank.u_collar.bist_fail_addr",
        "u_winbuf.g_macro[*].u_wrap.u_collar.bist_fail", "u_winbuf.g_macro[*].u_wrap.u_collar.bist_fail_addr",
        "u_bitmap.u_collar.bist_fail", "u_bitmap.u_collar.bist_fail_addr"]
to = ["u_tap.status_shift"]
reason = "BIST results are captured by the TAP as a snapshot beside the synchronized done bit; they stop changing before done rises, change again only at a new start, which needs a new select after done has fallen, or at a core reset, which clears the synchronized done first, and a capture counts only when its done bit reads 1"
