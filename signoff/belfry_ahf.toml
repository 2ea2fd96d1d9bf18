include = "signoff/belfry_ahf.limits.toml"
design = "$design"

# A build made elsewhere is judged with -D build=FOLDER
[vars]
build = "build"
design = "design.json"

[files]
synth = "$build/synth/belfry_ahf.v"
def = "$build/flow/results/asap7/belfry_ahf/base/6_final.def"
gds = "$build/flow/results/asap7/belfry_ahf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Macros, each with the project's own model
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan chains across clock domains"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass a two-flop synchronizer in each clock they serve"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.held_request"]
to = ["u_regs.u_access.u_sync_request.first_stage"]
reason = "the request enters clk from its cfg_clk register through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["reg_req", "reg_we", "reg_addr", "reg_wdata"]
reason = "the requester drives the port from cfg_clk, so the held access, the acknowledge and the read-data enable in cfg_clk take it directly"

# The acknowledge synchronizer is cleared in cfg_clk while either reset is asserted, from
# the two reset synchronizers of that clock.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_access.ack_core"]
gated_by = ["u_reset.u_sync_cfg_reset.second_stage", "u_reset.u_sync_core_reset_cfg.second_stage"]
reason = "the acknowledge enters cfg_clk through its two-flop synchronizer, cleared under either reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.held_we", "u_regs.u_port.held_addr", "u_regs.u_port.held_wdata"]
reason = "the held access is loaded with the rise of the request register and kept through cfg_rst, and the core copies it once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_access.core_rdata"]
reason = "read data is held by the core and captured in cfg_clk under the synchronized acknowledge"

# Scan outputs
# In functional mode a chain's last flop still drives its scan output. The chain that holds
# the cfg_clk flops ends on whichever of them the stitch by location puts last, so the entry
# names every register. Only the tester reads scan_out, in shift.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out is read only in shift, where both clocks come from one source in phase"

# Supply
# Bumps stand on every second M9 strap of each rail, 43.2 um apart and alternating
# between the rails, and each bump feeds three points of its strap under a 16 um pad.
[power]
mode = "func"
sources.VDD = [
  ["M9", 6.96, 18.00], ["M9", 6.96, 24.00], ["M9", 6.96, 30.00], ["M9", 6.96, 61.20], ["M9", 6.96, 67.20], ["M9", 6.96, 73.20],
  ["M9", 6.96, 104.40], ["M9", 6.96, 110.40], ["M9", 6.96, 116.40], ["M9", 50.16, 18.00], ["M9", 50.16, 24.00], ["M9", 50.16, 30.00],
  ["M9", 50.16, 61.20], ["M9", 50.16, 67.20], ["M9", 50.16, 73.20], ["M9", 50.16, 104.40], ["M9", 50.16, 110.40], ["M9", 50.16, 116.40],
  ["M9", 93.36, 18.00], ["M9", 93.36, 24.00], ["M9", 93.36, 30.00], ["M9", 93.36, 61.20], ["M9", 93.36, 67.20], ["M9", 93.36, 73.20],
  ["M9", 93.36, 104.40], ["M9", 93.36, 110.40], ["M9", 93.36, 116.40], ["M9", 136.56, 18.00], ["M9", 136.56, 24.00], ["M9", 136.56, 30.00],
  ["M9", 136.56, 61.20], ["M9", 136.56, 67.20], ["M9", 136.56, 73.20], ["M9", 136.56, 104.40], ["M9", 136.56, 110.40], ["M9", 136.56, 116.40],
  ["M9", 179.76, 18.00], ["M9", 179.76, 24.00], ["M9", 179.76, 30.00], ["M9", 179.76, 61.20], ["M9", 179.76, 67.20], ["M9", 179.76, 73.20],
  ["M9", 179.76, 104.40], ["M9", 179.76, 110.40], ["M9", 179.76, 116.40], ["M9", 222.96, 18.00], ["M9", 222.96, 24.00], ["M9", 222.96, 30.00],
  ["M9", 222.96, 61.20], ["M9", 222.96, 67.20], ["M9", 222.96, 73.20], ["M9", 222.96, 104.40], ["M9", 222.96, 110.40], ["M9", 222.96, 116.40],
  ["M9", 266.16, 18.00], ["M9", 266.16, 24.00], ["M9", 266.16, 30.00], ["M9", 266.16, 61.20], ["M9", 266.16, 67.20], ["M9", 266.16, 73.20],
  ["M9", 266.16, 104.40], ["M9", 266.16, 110.40], ["M9", 266.16, 116.40]]
sources.VSS = [
  ["M9", 31.76, 18.00], ["M9", 31.76, 24.00], ["M9", 31.76, 30.00], ["M9", 31.76, 61.20], ["M9", 31.76, 67.20], ["M9", 31.76, 73.20],
  ["M9", 31.76, 104.40], ["M9", 31.76, 110.40], ["M9", 31.76, 116.40], ["M9", 74.96, 18.00], ["M9", 74.96, 24.00], ["M9", 74.96, 30.00],
  ["M9", 74.96, 61.20], ["M9", 74.96, 67.20], ["M9", 74.96, 73.20], ["M9", 74.96, 104.40], ["M9", 74.96, 110.40], ["M9", 74.96, 116.40],
  ["M9", 118.16, 18.00], ["M9", 118.16, 24.00], ["M9", 118.16, 30.00], ["M9", 118.16, 61.20], ["M9", 118.16, 67.20], ["M9", 118.16, 73.20],
  ["M9", 118.16, 104.40], ["M9", 118.16, 110.40], ["M9", 118.16, 116.40], ["M9", 161.36, 18.00], ["M9", 161.36, 24.00], ["M9", 161.36, 30.00],
  ["M9", 161.36, 61.20], ["M9", 161.36, 67.20], ["M9", 161.36, 73.20], ["M9", 161.36, 104.40], ["M9", 161.36, 110.40], ["M9", 161.36, 116.40],
  ["M9", 204.56, 18.00], ["M9", 204.56, 24.00], ["M9", 204.56, 30.00], ["M9", 204.56, 61.20], ["M9", 204.56, 67.20], ["M9", 204.56, 73.20],
  ["M9", 204.56, 104.40], ["M9", 204.56, 110.40], ["M9", 204.56, 116.40], ["M9", 247.76, 18.00], ["M9", 247.76, 24.00], ["M9", 247.76, 30.00],
  ["M9", 247.76, 61.20], ["M9", 247.76, 67.20], ["M9", 247.76, 73.20], ["M9", 247.76, 104.40], ["M9", 247.76, 110.40], ["M9", 247.76, 116.40]]
