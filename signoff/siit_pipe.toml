include = ["signoff/siit_pipe.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 4

# make signoff passes the build folder; stage = cts judges an earlier database
[vars]
build = "build/flow"
stage = "final"

[files]
synth = "$build/synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"

# modes, as in the specification's clocking section
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/bist.sdc"]

# the kit ships no model for fakeram7_64x256, so all three use the project's
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock to the other"

[[allow]]
what = "unread_input"
names = ["ctrl_addr[0]", "ctrl_addr[1]"]
reason = "register addresses are byte addresses of 32-bit words, so bits 1:0 are ignored"

# crossings, as in the specification's clocking and reset sections
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, so the tester drives each reset directly and holds it while the clocks pulse"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
reason = "each raw reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.stage2_n", "u_rst_ctrl.stage2_n"]
reason = "each domain takes the other's reset through a synchronizer in its own clock"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP resets asynchronously from trst_n, which IEEE 1149.1 releases with TMS high, so the TAP stays in Test-Logic-Reset for the first TCK edges"

[[crossing]]
scheme = "synchroniser"
from = ["req_toggle", "ack_toggle", "bist_run", "bist_done", "bist_failed"]
reason = "request and acknowledge toggles of the register port, the BIST run level and the BIST status, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["req_addr", "req_we", "req_wdata", "rsp_rdata"]
reason = "held still while their toggle crosses, and taken only on the synchronized toggle's edge"

# scan, stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with scan_out tied low; the chains and lockup latches are stitched after global placement"
