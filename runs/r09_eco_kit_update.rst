Run 9: the ECO for the late kit update, SIGNOFF PASS on the updated kit
=======================================================================

The late kit update bans the xp33 and xp67 inverters and buffers in every Vt, every SLVT
flip-flop and AOI333 and OAI333, and raises the wire capacitance of M1 to M7 by 10%. ``make
kit`` applied it to the installed kit in the build folder (123 cells removed from 45 Liberty
files, 1,229 coupling and 1,821 fringe values of the extraction rules scaled), and ``make
eco`` took it on a copy of the frozen layout of run 8 at commit 0840621.

The banned-cell census found no banned instance in the frozen layout, because the flow's
don't-use list already bars every ``*xp*`` cell and the SLVT flops, so nothing had to be
swapped. Timed with the updated kit, the frozen layout missed setup at SS by 2.84 ps in the
flow (it had +20.8 ps on the old kit). Over the 999 endpoints within 60 ps of failing the
mean loss was 11 ps and the largest 29 ps, on the A9 lookup, the miss allocator and replay
control, whose longest nets carry 48 to 104 um of mostly west-to-east wire. The repair tried
cells of the same footprint first, so that nothing moved: three cells on those paths went from
LVT to SLVT (among them the INVx2 that drives 24 fF into ``u_a9.q[12]``) and one flop from
SDFHx3 to SDFHx4. Fourteen nets were routed again, with no violation, and the flow read
+10.6 ps at SS.

Then ``signoff run signoff/belfry_ahf_eco.toml -j 4 --record`` ran on the same build, with
the updated kit's Liberty and extraction rules at SS, TT and FF and the frozen routed DEF as
the start of the ``frozen`` check (73 min, signoff 1.6d, at the same time as the release run
of the frozen configuration)::

    SIGNOFF PASS belfry_ahf_eco: 29 passed; not applicable: antenna, rebuilt, levels,
    faults, record

The ``frozen`` check kept ports, logic, clock tree, placement, pins, pin order and outline
with no change: 0 cells added, removed or moved, 4 resized, 14 nets rerouted.

Frozen against ECO
------------------

The frozen column is run 8 (old kit), the ECO column run 9 (updated kit), both sign-off's own
figures unless marked.

==================================  =====================  =====================
figure                              frozen (run 8)         ECO (run 9)
==================================  =====================  =====================
setup slack SS / TT / FF            +28.1 / +117.8 /       +23.0 / +113.2 /
                                    +155.9 ps              +151.7 ps
hold slack SS / TT / FF             +16.2 / +10.1 /        +19.0 / +12.3 /
                                    +5.5 ps                +6.6 ps
setup slack SS, flow, updated kit   -2.8 ps                +10.6 ps
banned instances                    0                      0
cells added / removed / resized     \-                     0 / 0 / 4
signal wire                         1,012,943 um           1,012,942 um
power at TT                         174.1 mW               175.1 mW
IR drop VDD / VSS                   1.64% / 1.91%          1.64% / 1.91%
SLVT share                          3.0% (3,219 cells)     3.0% (3,222 cells)
clock-pin slew, sign-off TT         24.8 ps                25.4 ps
clock-pin slew, own check SS / FF   54.4 / 32.9 ps         54.8 / 33.1 ps
port skew of ``clk`` at SS          19.4 ps                20.7 ps
mean ``clk`` arrival SS / TT / FF   299 / 219 / 174 ps     309 / 226 / 180 ps
==================================  =====================  =====================

The hold figures rose a little and setup lost 5.1 ps at SS. ``make checks-eco`` passed on the ECO database: floorplan 40 of 40,
scan shift through all 16 chains, clock report, clock-pin slew, banned cells (0 of 216,746
components) and the Vt mix. ``make views`` built every hand-off view from it in 62 s.

Both configurations then passed ``signoff run --release`` on the same build, with the
record compared: the frozen one with 29 checks passed, the ECO one with 30 (73 min each). Not judged here: the drc deck ran on 100 of 496 windows (129,247
markers in 14 stock rules not judged), the macros' timing and power are estimates from
typical-only Liberty, and the ECO path that swaps banned cells did not run, as there were none.
