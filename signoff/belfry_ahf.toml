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
# Bumps stand on every eighth M9 strap of each rail, 43.2 um apart, in three rows 43.2 um
# apart about the middle of the die, and each bump feeds three points of its strap under a
# 16 um pad. The VSS bumps sit 24.3 um right of the VDD bumps, the nearest VSS strap to the
# midpoint.
[power]
mode = "func"
sources.VDD = [
  ["M9", 11.26, 27.48], ["M9", 11.26, 33.48], ["M9", 11.26, 39.48], ["M9", 11.26, 70.68], ["M9", 11.26, 76.68], ["M9", 11.26, 82.68],
  ["M9", 11.26, 113.88], ["M9", 11.26, 119.88], ["M9", 11.26, 125.88], ["M9", 54.46, 27.48], ["M9", 54.46, 33.48], ["M9", 54.46, 39.48],
  ["M9", 54.46, 70.68], ["M9", 54.46, 76.68], ["M9", 54.46, 82.68], ["M9", 54.46, 113.88], ["M9", 54.46, 119.88], ["M9", 54.46, 125.88],
  ["M9", 97.66, 27.48], ["M9", 97.66, 33.48], ["M9", 97.66, 39.48], ["M9", 97.66, 70.68], ["M9", 97.66, 76.68], ["M9", 97.66, 82.68],
  ["M9", 97.66, 113.88], ["M9", 97.66, 119.88], ["M9", 97.66, 125.88], ["M9", 140.86, 27.48], ["M9", 140.86, 33.48], ["M9", 140.86, 39.48],
  ["M9", 140.86, 70.68], ["M9", 140.86, 76.68], ["M9", 140.86, 82.68], ["M9", 140.86, 113.88], ["M9", 140.86, 119.88], ["M9", 140.86, 125.88],
  ["M9", 184.06, 27.48], ["M9", 184.06, 33.48], ["M9", 184.06, 39.48], ["M9", 184.06, 70.68], ["M9", 184.06, 76.68], ["M9", 184.06, 82.68],
  ["M9", 184.06, 113.88], ["M9", 184.06, 119.88], ["M9", 184.06, 125.88], ["M9", 227.26, 27.48], ["M9", 227.26, 33.48], ["M9", 227.26, 39.48],
  ["M9", 227.26, 70.68], ["M9", 227.26, 76.68], ["M9", 227.26, 82.68], ["M9", 227.26, 113.88], ["M9", 227.26, 119.88], ["M9", 227.26, 125.88],
  ["M9", 270.46, 27.48], ["M9", 270.46, 33.48], ["M9", 270.46, 39.48], ["M9", 270.46, 70.68], ["M9", 270.46, 76.68], ["M9", 270.46, 82.68],
  ["M9", 270.46, 113.88], ["M9", 270.46, 119.88], ["M9", 270.46, 125.88]]
sources.VSS = [
  ["M9", 35.56, 27.48], ["M9", 35.56, 33.48], ["M9", 35.56, 39.48], ["M9", 35.56, 70.68], ["M9", 35.56, 76.68], ["M9", 35.56, 82.68],
  ["M9", 35.56, 113.88], ["M9", 35.56, 119.88], ["M9", 35.56, 125.88], ["M9", 78.76, 27.48], ["M9", 78.76, 33.48], ["M9", 78.76, 39.48],
  ["M9", 78.76, 70.68], ["M9", 78.76, 76.68], ["M9", 78.76, 82.68], ["M9", 78.76, 113.88], ["M9", 78.76, 119.88], ["M9", 78.76, 125.88],
  ["M9", 121.96, 27.48], ["M9", 121.96, 33.48], ["M9", 121.96, 39.48], ["M9", 121.96, 70.68], ["M9", 121.96, 76.68], ["M9", 121.96, 82.68],
  ["M9", 121.96, 113.88], ["M9", 121.96, 119.88], ["M9", 121.96, 125.88], ["M9", 165.16, 27.48], ["M9", 165.16, 33.48], ["M9", 165.16, 39.48],
  ["M9", 165.16, 70.68], ["M9", 165.16, 76.68], ["M9", 165.16, 82.68], ["M9", 165.16, 113.88], ["M9", 165.16, 119.88], ["M9", 165.16, 125.88],
  ["M9", 208.36, 27.48], ["M9", 208.36, 33.48], ["M9", 208.36, 39.48], ["M9", 208.36, 70.68], ["M9", 208.36, 76.68], ["M9", 208.36, 82.68],
  ["M9", 208.36, 113.88], ["M9", 208.36, 119.88], ["M9", 208.36, 125.88], ["M9", 251.56, 27.48], ["M9", 251.56, 33.48], ["M9", 251.56, 39.48],
  ["M9", 251.56, 70.68], ["M9", 251.56, 76.68], ["M9", 251.56, 82.68], ["M9", 251.56, 113.88], ["M9", 251.56, 119.88], ["M9", 251.56, 125.88],
  ["M9", 294.76, 27.48], ["M9", 294.76, 33.48], ["M9", 294.76, 39.48], ["M9", 294.76, 70.68], ["M9", 294.76, 76.68], ["M9", 294.76, 82.68],
  ["M9", 294.76, 113.88], ["M9", 294.76, 119.88], ["M9", 294.76, 125.88]]
# Outline, frozen with the RTL: die and core from the synthesized netlist of 821ba17 at 62%
[[goal]]
figure = "die_width_um"
min = 301.58
max = 301.60

[[goal]]
figure = "die_height_um"
min = 153.35
max = 153.37

[[goal]]
figure = "core_width_um"
min = 297.26
max = 297.28

[[goal]]
figure = "core_height_um"
min = 149.03
max = 149.05
