# Modes, macros, scan, crossings, supply and outline of belfry_ahf, shared by the sign-off of
# the frozen layout and that of its ECO

# Every tool's time-out is sign-off's default of 60 minutes times this. The longest step is the
# functional-mode timing audit at SS (one thread), which searches from each of the 1,239 port
# bits before and after the path exceptions. At -j 4 on this machine (15 cores, 47 GB) it took
# 38, 38, 39, 40 and 44 minutes in the five whole runs of runs 7 to 9, and at sign-off's default
# of 15 jobs it had not finished after 60. 1.5 gives 90 minutes, twice the longest measured.
patience = 1.5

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

# Supply
# Bumps stand on every eighth M9 strap of each rail, 43.2 um apart, in three rows 43.2 um
# apart about the middle of the die. The VSS bumps sit 24.3 um right of the VDD bumps, the
# nearest VSS strap to the midpoint. Each bump is a 16 um pad, which covers its own strap and
# the strap of its rail 5.4 um to either side, and feeds each of the three at its row and 6 um
# above and below it. Fed at its own strap alone, a bump's current crowded into that strap
# before M8 spread it, which was most of release 1.0's drop.
[power]
mode = "func"
sources.VDD = [
  ["M9", 5.86, 26.67], ["M9", 11.26, 26.67], ["M9", 16.66, 26.67], ["M9", 5.86, 32.67], ["M9", 11.26, 32.67], ["M9", 16.66, 32.67],
  ["M9", 5.86, 38.67], ["M9", 11.26, 38.67], ["M9", 16.66, 38.67], ["M9", 5.86, 69.87], ["M9", 11.26, 69.87], ["M9", 16.66, 69.87],
  ["M9", 5.86, 75.87], ["M9", 11.26, 75.87], ["M9", 16.66, 75.87], ["M9", 5.86, 81.87], ["M9", 11.26, 81.87], ["M9", 16.66, 81.87],
  ["M9", 5.86, 113.07], ["M9", 11.26, 113.07], ["M9", 16.66, 113.07], ["M9", 5.86, 119.07], ["M9", 11.26, 119.07], ["M9", 16.66, 119.07],
  ["M9", 5.86, 125.07], ["M9", 11.26, 125.07], ["M9", 16.66, 125.07], ["M9", 49.06, 26.67], ["M9", 54.46, 26.67], ["M9", 59.86, 26.67],
  ["M9", 49.06, 32.67], ["M9", 54.46, 32.67], ["M9", 59.86, 32.67], ["M9", 49.06, 38.67], ["M9", 54.46, 38.67], ["M9", 59.86, 38.67],
  ["M9", 49.06, 69.87], ["M9", 54.46, 69.87], ["M9", 59.86, 69.87], ["M9", 49.06, 75.87], ["M9", 54.46, 75.87], ["M9", 59.86, 75.87],
  ["M9", 49.06, 81.87], ["M9", 54.46, 81.87], ["M9", 59.86, 81.87], ["M9", 49.06, 113.07], ["M9", 54.46, 113.07], ["M9", 59.86, 113.07],
  ["M9", 49.06, 119.07], ["M9", 54.46, 119.07], ["M9", 59.86, 119.07], ["M9", 49.06, 125.07], ["M9", 54.46, 125.07], ["M9", 59.86, 125.07],
  ["M9", 92.26, 26.67], ["M9", 97.66, 26.67], ["M9", 103.06, 26.67], ["M9", 92.26, 32.67], ["M9", 97.66, 32.67], ["M9", 103.06, 32.67],
  ["M9", 92.26, 38.67], ["M9", 97.66, 38.67], ["M9", 103.06, 38.67], ["M9", 92.26, 69.87], ["M9", 97.66, 69.87], ["M9", 103.06, 69.87],
  ["M9", 92.26, 75.87], ["M9", 97.66, 75.87], ["M9", 103.06, 75.87], ["M9", 92.26, 81.87], ["M9", 97.66, 81.87], ["M9", 103.06, 81.87],
  ["M9", 92.26, 113.07], ["M9", 97.66, 113.07], ["M9", 103.06, 113.07], ["M9", 92.26, 119.07], ["M9", 97.66, 119.07], ["M9", 103.06, 119.07],
  ["M9", 92.26, 125.07], ["M9", 97.66, 125.07], ["M9", 103.06, 125.07], ["M9", 135.46, 26.67], ["M9", 140.86, 26.67], ["M9", 146.26, 26.67],
  ["M9", 135.46, 32.67], ["M9", 140.86, 32.67], ["M9", 146.26, 32.67], ["M9", 135.46, 38.67], ["M9", 140.86, 38.67], ["M9", 146.26, 38.67],
  ["M9", 135.46, 69.87], ["M9", 140.86, 69.87], ["M9", 146.26, 69.87], ["M9", 135.46, 75.87], ["M9", 140.86, 75.87], ["M9", 146.26, 75.87],
  ["M9", 135.46, 81.87], ["M9", 140.86, 81.87], ["M9", 146.26, 81.87], ["M9", 135.46, 113.07], ["M9", 140.86, 113.07], ["M9", 146.26, 113.07],
  ["M9", 135.46, 119.07], ["M9", 140.86, 119.07], ["M9", 146.26, 119.07], ["M9", 135.46, 125.07], ["M9", 140.86, 125.07], ["M9", 146.26, 125.07],
  ["M9", 178.66, 26.67], ["M9", 184.06, 26.67], ["M9", 189.46, 26.67], ["M9", 178.66, 32.67], ["M9", 184.06, 32.67], ["M9", 189.46, 32.67],
  ["M9", 178.66, 38.67], ["M9", 184.06, 38.67], ["M9", 189.46, 38.67], ["M9", 178.66, 69.87], ["M9", 184.06, 69.87], ["M9", 189.46, 69.87],
  ["M9", 178.66, 75.87], ["M9", 184.06, 75.87], ["M9", 189.46, 75.87], ["M9", 178.66, 81.87], ["M9", 184.06, 81.87], ["M9", 189.46, 81.87],
  ["M9", 178.66, 113.07], ["M9", 184.06, 113.07], ["M9", 189.46, 113.07], ["M9", 178.66, 119.07], ["M9", 184.06, 119.07], ["M9", 189.46, 119.07],
  ["M9", 178.66, 125.07], ["M9", 184.06, 125.07], ["M9", 189.46, 125.07], ["M9", 221.86, 26.67], ["M9", 227.26, 26.67], ["M9", 232.66, 26.67],
  ["M9", 221.86, 32.67], ["M9", 227.26, 32.67], ["M9", 232.66, 32.67], ["M9", 221.86, 38.67], ["M9", 227.26, 38.67], ["M9", 232.66, 38.67],
  ["M9", 221.86, 69.87], ["M9", 227.26, 69.87], ["M9", 232.66, 69.87], ["M9", 221.86, 75.87], ["M9", 227.26, 75.87], ["M9", 232.66, 75.87],
  ["M9", 221.86, 81.87], ["M9", 227.26, 81.87], ["M9", 232.66, 81.87], ["M9", 221.86, 113.07], ["M9", 227.26, 113.07], ["M9", 232.66, 113.07],
  ["M9", 221.86, 119.07], ["M9", 227.26, 119.07], ["M9", 232.66, 119.07], ["M9", 221.86, 125.07], ["M9", 227.26, 125.07], ["M9", 232.66, 125.07],
  ["M9", 265.06, 26.67], ["M9", 270.46, 26.67], ["M9", 275.86, 26.67], ["M9", 265.06, 32.67], ["M9", 270.46, 32.67], ["M9", 275.86, 32.67],
  ["M9", 265.06, 38.67], ["M9", 270.46, 38.67], ["M9", 275.86, 38.67], ["M9", 265.06, 69.87], ["M9", 270.46, 69.87], ["M9", 275.86, 69.87],
  ["M9", 265.06, 75.87], ["M9", 270.46, 75.87], ["M9", 275.86, 75.87], ["M9", 265.06, 81.87], ["M9", 270.46, 81.87], ["M9", 275.86, 81.87],
  ["M9", 265.06, 113.07], ["M9", 270.46, 113.07], ["M9", 275.86, 113.07], ["M9", 265.06, 119.07], ["M9", 270.46, 119.07], ["M9", 275.86, 119.07],
  ["M9", 265.06, 125.07], ["M9", 270.46, 125.07], ["M9", 275.86, 125.07]]
sources.VSS = [
  ["M9", 30.16, 26.67], ["M9", 35.56, 26.67], ["M9", 40.96, 26.67], ["M9", 30.16, 32.67], ["M9", 35.56, 32.67], ["M9", 40.96, 32.67],
  ["M9", 30.16, 38.67], ["M9", 35.56, 38.67], ["M9", 40.96, 38.67], ["M9", 30.16, 69.87], ["M9", 35.56, 69.87], ["M9", 40.96, 69.87],
  ["M9", 30.16, 75.87], ["M9", 35.56, 75.87], ["M9", 40.96, 75.87], ["M9", 30.16, 81.87], ["M9", 35.56, 81.87], ["M9", 40.96, 81.87],
  ["M9", 30.16, 113.07], ["M9", 35.56, 113.07], ["M9", 40.96, 113.07], ["M9", 30.16, 119.07], ["M9", 35.56, 119.07], ["M9", 40.96, 119.07],
  ["M9", 30.16, 125.07], ["M9", 35.56, 125.07], ["M9", 40.96, 125.07], ["M9", 73.36, 26.67], ["M9", 78.76, 26.67], ["M9", 84.16, 26.67],
  ["M9", 73.36, 32.67], ["M9", 78.76, 32.67], ["M9", 84.16, 32.67], ["M9", 73.36, 38.67], ["M9", 78.76, 38.67], ["M9", 84.16, 38.67],
  ["M9", 73.36, 69.87], ["M9", 78.76, 69.87], ["M9", 84.16, 69.87], ["M9", 73.36, 75.87], ["M9", 78.76, 75.87], ["M9", 84.16, 75.87],
  ["M9", 73.36, 81.87], ["M9", 78.76, 81.87], ["M9", 84.16, 81.87], ["M9", 73.36, 113.07], ["M9", 78.76, 113.07], ["M9", 84.16, 113.07],
  ["M9", 73.36, 119.07], ["M9", 78.76, 119.07], ["M9", 84.16, 119.07], ["M9", 73.36, 125.07], ["M9", 78.76, 125.07], ["M9", 84.16, 125.07],
  ["M9", 116.56, 26.67], ["M9", 121.96, 26.67], ["M9", 127.36, 26.67], ["M9", 116.56, 32.67], ["M9", 121.96, 32.67], ["M9", 127.36, 32.67],
  ["M9", 116.56, 38.67], ["M9", 121.96, 38.67], ["M9", 127.36, 38.67], ["M9", 116.56, 69.87], ["M9", 121.96, 69.87], ["M9", 127.36, 69.87],
  ["M9", 116.56, 75.87], ["M9", 121.96, 75.87], ["M9", 127.36, 75.87], ["M9", 116.56, 81.87], ["M9", 121.96, 81.87], ["M9", 127.36, 81.87],
  ["M9", 116.56, 113.07], ["M9", 121.96, 113.07], ["M9", 127.36, 113.07], ["M9", 116.56, 119.07], ["M9", 121.96, 119.07], ["M9", 127.36, 119.07],
  ["M9", 116.56, 125.07], ["M9", 121.96, 125.07], ["M9", 127.36, 125.07], ["M9", 159.76, 26.67], ["M9", 165.16, 26.67], ["M9", 170.56, 26.67],
  ["M9", 159.76, 32.67], ["M9", 165.16, 32.67], ["M9", 170.56, 32.67], ["M9", 159.76, 38.67], ["M9", 165.16, 38.67], ["M9", 170.56, 38.67],
  ["M9", 159.76, 69.87], ["M9", 165.16, 69.87], ["M9", 170.56, 69.87], ["M9", 159.76, 75.87], ["M9", 165.16, 75.87], ["M9", 170.56, 75.87],
  ["M9", 159.76, 81.87], ["M9", 165.16, 81.87], ["M9", 170.56, 81.87], ["M9", 159.76, 113.07], ["M9", 165.16, 113.07], ["M9", 170.56, 113.07],
  ["M9", 159.76, 119.07], ["M9", 165.16, 119.07], ["M9", 170.56, 119.07], ["M9", 159.76, 125.07], ["M9", 165.16, 125.07], ["M9", 170.56, 125.07],
  ["M9", 202.96, 26.67], ["M9", 208.36, 26.67], ["M9", 213.76, 26.67], ["M9", 202.96, 32.67], ["M9", 208.36, 32.67], ["M9", 213.76, 32.67],
  ["M9", 202.96, 38.67], ["M9", 208.36, 38.67], ["M9", 213.76, 38.67], ["M9", 202.96, 69.87], ["M9", 208.36, 69.87], ["M9", 213.76, 69.87],
  ["M9", 202.96, 75.87], ["M9", 208.36, 75.87], ["M9", 213.76, 75.87], ["M9", 202.96, 81.87], ["M9", 208.36, 81.87], ["M9", 213.76, 81.87],
  ["M9", 202.96, 113.07], ["M9", 208.36, 113.07], ["M9", 213.76, 113.07], ["M9", 202.96, 119.07], ["M9", 208.36, 119.07], ["M9", 213.76, 119.07],
  ["M9", 202.96, 125.07], ["M9", 208.36, 125.07], ["M9", 213.76, 125.07], ["M9", 246.16, 26.67], ["M9", 251.56, 26.67], ["M9", 256.96, 26.67],
  ["M9", 246.16, 32.67], ["M9", 251.56, 32.67], ["M9", 256.96, 32.67], ["M9", 246.16, 38.67], ["M9", 251.56, 38.67], ["M9", 256.96, 38.67],
  ["M9", 246.16, 69.87], ["M9", 251.56, 69.87], ["M9", 256.96, 69.87], ["M9", 246.16, 75.87], ["M9", 251.56, 75.87], ["M9", 256.96, 75.87],
  ["M9", 246.16, 81.87], ["M9", 251.56, 81.87], ["M9", 256.96, 81.87], ["M9", 246.16, 113.07], ["M9", 251.56, 113.07], ["M9", 256.96, 113.07],
  ["M9", 246.16, 119.07], ["M9", 251.56, 119.07], ["M9", 256.96, 119.07], ["M9", 246.16, 125.07], ["M9", 251.56, 125.07], ["M9", 256.96, 125.07],
  ["M9", 289.36, 26.67], ["M9", 294.76, 26.67], ["M9", 300.16, 26.67], ["M9", 289.36, 32.67], ["M9", 294.76, 32.67], ["M9", 300.16, 32.67],
  ["M9", 289.36, 38.67], ["M9", 294.76, 38.67], ["M9", 300.16, 38.67], ["M9", 289.36, 69.87], ["M9", 294.76, 69.87], ["M9", 300.16, 69.87],
  ["M9", 289.36, 75.87], ["M9", 294.76, 75.87], ["M9", 300.16, 75.87], ["M9", 289.36, 81.87], ["M9", 294.76, 81.87], ["M9", 300.16, 81.87],
  ["M9", 289.36, 113.07], ["M9", 294.76, 113.07], ["M9", 300.16, 113.07], ["M9", 289.36, 119.07], ["M9", 294.76, 119.07], ["M9", 300.16, 119.07],
  ["M9", 289.36, 125.07], ["M9", 294.76, 125.07], ["M9", 300.16, 125.07]]
# Outline, frozen with the RTL: a 2:1 die on the site and row grid, 546 rows of 5,540 sites at
# 62% (derivation in the floorplan section of the physical design plan)
[[goal]]
figure = "die_width_um"
min = 303.47
max = 303.49

[[goal]]
figure = "die_height_um"
min = 151.73
max = 151.75

[[goal]]
figure = "core_width_um"
min = 299.15
max = 299.17

[[goal]]
figure = "core_height_um"
min = 147.41
max = 147.43
