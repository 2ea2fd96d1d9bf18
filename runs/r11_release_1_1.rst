Run 11: release 1.1, the new allocation rule laid out on the updated kit, SIGNOFF PASS
====================================================================================

Release 1.1 changes the miss unit's allocation rule (plan, section Priority holder and wakes)
and is laid out on the updated kit from synthesis on, in release 1.0's footprint. This run
built it from a clean clone of main at b8d4be1 (RTL of 9c9cd6e), with an empty home folder,
and signed it off with ``--record``.

Layout
------

Synthesis on the updated kit gave 91,164 cells. The outline, the macro places and every pin
are fixed to release 1.0's (the pins are taken from the committed release 1.0 abstract). The
flow reached detailed routing with 0 router violations and +6.9 ps of setup slack at SS, but
missed hold at FF by 8.8 ps on one path, from ``scan_in[4]`` to the first flop of its chain in
a lane 1 park-queue entry, whose gated clock arrives 42 ps after the mean arrival that the port
budget counts from. The repair at global route had held a 10 ps margin there, and detailed
routing took it away.

We fixed it by the ECO stage on the routed database (``make eco``), the scripted step that
took release 1.0 onto the updated kit. It found no banned cell, repaired every endpoint under
5 ps of hold at either corner on the extracted paths with the unchanged cells locked, and
routed the touched nets again::

    ECO extracted: fast setup 148.40 ps, hold -8.79 ps
    ECO repair: 1069 added, 0 removed, 149 resized, 888 rewired, 1 moved, 4214 nets
    ECO route: 0 violations left
    ECO after: slow setup 10.13 ps, hold 24.33 ps
    ECO after: fast setup 149.08 ps, hold 6.17 ps

The ECO stage's database is the layout of record (commit e673600), and the flow gate, the
sign-off configuration and the views take it. ``make checks checks-eco`` passed: floorplan
with every macro at release 1.0's place, scan shift through 16 chains of 1,793 to 1,794 flops,
the four-state reset and random-start runs, clock-pin slew 55.0 ps at SS and 33.1 ps at FF,
banned cells 0 of 216,580 components, SLVT 9.4%.

Sign-off
--------

``signoff run signoff/belfry_ahf.toml -j 4 --record`` (77 minutes, signoff 1.6d)::

    SIGNOFF PASS belfry_ahf: 30 passed; not applicable: frozen, antenna, levels, record

The ``rebuilt`` check found the abstract and the pin order equal to the committed release 1.0
views, and its two faults (one pin moved, two pins swapped in order) each failed it. The goals
of release 1.1 passed: 1,818, 1,140 and 389 verdicts per 1,000 cycles at 2%, 10% and 30% of the
hits on new lines, against 1,818, 1,000 and 320.

Release 1.0 against release 1.1
-------------------------------

Both columns are on the updated kit and are sign-off's own figures unless marked.

==================================  =======================  =======================
figure                              release 1.0, ECO (run 9)  release 1.1 (run 11)
==================================  =======================  =======================
setup slack SS / TT / FF            +23.0 / +113.2 /         +27.6 / +109.8 /
                                    +151.7 ps                +151.2 ps
hold slack SS / TT / FF             +19.0 / +12.3 / +6.6 ps  +24.2 / +15.5 / +8.7 ps
synthesized cells                   89,802                   91,164
placed cells                        106,729                  107,984
cell area                           18,761 um2               18,878 um2
signal wire                         1,012,942 um             1,140,071 um
power at TT                         175.1 mW                 179.0 mW
IR drop VDD / VSS                   1.64% / 1.91%            1.36% / 1.45%
SLVT share                          3.0%                     9.4% (10,128 cells)
clock-pin slew, sign-off TT         25.4 ps                  27.9 ps
clock-pin slew, own check SS / FF   54.8 / 33.1 ps           55.0 / 33.1 ps
port skew of ``clk`` at SS          20.7 ps                  16.4 ps
mean ``clk`` arrival SS / TT / FF   309 / 226 / 180 ps       319 / 233 / 184 ps
misses run, 2% / 10% / 30%          1,818 / 390 / 147        1,818 / 1,140 / 389
longest wait, 2% / 10% / 30%        not measured             148 / 3,653 / 4,333
mutants, all / control              28 of 30 / 15 of 20      28 of 30 / 15 of 20
lines / branches covered            99.5% / 99.1%            99.5% / 99.2%
==================================  =======================  =======================

The IR drop fell because each bump now feeds the three straps of its rail under its pad, 189
supply points a rail instead of 63 (plan, section IR drop). The wire grew by 12.5%, of which the
ECO stage's 1,069 hold buffers account for part; we did not split it further. SLVT rose because
the flow had to recover the updated kit's 10% wire capacitance from synthesis on.

Release
-------

``make signoff`` then ran in the same clone at ef9b2dd, which adds the holder-reserve case to
the bench and the records. The layout's inputs were unchanged, so synthesis, placement,
routing and the ECO stage stood, and only the routed layout's GDS merge ran again. It redid
the checks, the Booth proof and the views and ran the configuration with ``--release`` (101
minutes in all, the timing audit 49 minutes)::

    signoff: verdict, ended 2026-12-24T21:03:40Z
      SIGNOFF PASS belfry_ahf: 31 passed; not applicable: frozen, antenna, levels

The record check compared 28 figures with this run's, within their tolerance. Mutants were 28
of 30 and 16 of 20 in control, coverage 99.5% of lines and 99.2% of branches. This run used the
project's build of run 11, not an empty one.

Not judged here: the drc deck ran on 100 of 496 windows (128,314 markers in the stock rules
not judged), the macros' timing and power are estimates from typical-only Liberty, and
sign-off's equivalence compares with ``scan_en`` at 0 only. The mutant figures in the table are those
of the bench at b8d4be1; the case that kills control mutant 93 landed at e60c4b8 and is in the
release run.
