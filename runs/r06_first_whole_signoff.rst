Run 6: first whole sign-off run
===============================

Commit 780147c, built by ``.ci/run`` from an empty build folder with an empty home folder (12
passed, 0 failed; the layout figures equal run 5's), then ``signoff run
signoff/belfry_ahf.toml -j 4`` on that build (55 min). This is the first run of every check in
both modes at every corner on the routed layout.

Verdict: SIGNOFF FAIL, 23 checks passed, 5 failed (crossings, electrical, slack, ir, record),
mutants open.

================  =============================================================================
check             result
================  =============================================================================
placement, size   pass, 61.4% utilization, die 299.8 x 152.3 um
design, bench     pass, 2,000 hits per 1,000 cycles, latency 16 cycles
equiv, rtl        pass (``rtl``: 13 of 86,480 points rest on 20,000 random cycles)
lvs, drc          pass (drc on 96 of 480 windows; 68,367 markers in 14 stock rules)
routing, grid     pass, 1,031,050 um of signal wire, 0 router violations
gatesim           pass, 22 items
clocks            pass, clock-pin slew 24.6 ps at TT, skew 42 ps
slack             fail: ``hold/shift`` -113.7 ps at SS, -83.0 at TT, -67.0 at FF, 74 endpoints;
                  func setup +22.7 ps at SS, func hold +3.6 ps at FF
crossings         fail: the shift-mode reset entry matched nothing, and the cfg_clk chain's
                  last flop to ``scan_out[15]`` was unlisted
electrical        fail: 12 ``scan_out`` ports met logic with no buffer
ir                error: the supply sources lay on no M9 strap
record            error: ``runs/signoff.csv`` has no row
mutants           open: 25 of 30 (83%) against 85%, control 15 of 20 (75%)
power             178.5 mW at TT, of which 108.5 mW in the macros
================  =============================================================================

Causes and fixes, in the commits that follow this run:

- ``hold/shift``: the 74 endpoints are the D inputs of the clk flops that take the register
  port's held access from cfg_clk. In shift, scan_en selects every flop's scan input, so these
  D inputs capture nothing. The shift SDC now cuts hold from cfg_clk to those D pins only, with
  the reason written above it. The chain hops between the clocks keep their checks. A partial
  run on this layout with that SDC (``--only crossings,slack,ir``) passed slack, 36 of 36.
- ``crossings``: shift mode is not searched, so its reset entry took nothing and went. The
  stitch after the clock tree ends the cfg_clk chain on the core reset's second synchronizer
  stage (never on a first stage), so the scan-out entry now names every register as source,
  for ``scan_out`` only, in func mode. The same partial run passed crossings, 9 of 9.
- ``electrical``: the stitch after the clock tree tied each chain's last flop straight to its
  port and dropped the port buffers that placement had put there. The stitch now puts a
  buffer at each ``scan_out``.
- ``ir``: the supply points in the configuration were left from an older grid. With the
  points moved onto the straps, the partial run measured 5.0% on VDD and 5.8% on VSS against
  2%. Every layer has about 0.4 ohm a square in sign-off's rules, and the M8 and M9 straps
  (1.6 um every 21.6 um) carried the current sideways from the bumps. The grid now has M8 and
  M9 straps of 1.7 um in every 5.4 um and M7 in every 10.8 um.

The mutant survivors are listed in ``signoff/pending``. Not read in this run: the worst setup
paths, which pass.
