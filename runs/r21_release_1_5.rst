Runs 21 to 23: release 1.5, three mends at the ports on a new layout
====================================================================

Release 1.5 lays out release 1.4's RTL, with the clearing write of register 129 in the RTL, and
mends three faults at the ports: the cache's replacement (a set kept one line when two were
used in turn), the credit check (a hit in the cycle of a credit pulse was taken without a
credit) and the register port (an acknowledged access whose requester held ``reg_req`` over
``rst_n`` was applied again). The base layers of release 1.4 and its metal-only change are
replaced by this one layout. Run 21 is its whole sign-off with ``--record``, and runs 22 and 23
its release command from a clean checkout. Every layout below was built with 8 threads
(``make final eco``): the trials and run 21 on one machine of the project's kind, runs 22 and
23 on another of the same kind.

Layout trials
-------------

The mended RTL changed the flow's outcome far more than its few cells suggest, and each trial
below found a cause in the flow, which the next one fixed. Slack is the flow's own at SS unless
marked; "gate" is the flow gate's session on the layout of record, which picks the port
budgets' reference pin as sign-off does.

=====  ==============================================  =========================================
trial  flow                                            outcome
=====  ==============================================  =========================================
1      release 1.4's flow on the mended RTL            the spare stage stopped: no room for a
                                                       well tap beside island c056 on ROW_80_5
2      a channel island that abuts fixed cells that    setup -21.9 ps at the A0 clock gate's
       reach a tap takes no tap of its own             enable from ``hit_valid[0]``; signal
                                                       wire 1,157 mm (release 1.4: 1,062 mm)
3      the pins are placed before the first global     ECO stage +9.1 ps; spare census failed,
       placement                                       cells 42 to 44.6 um from the nearest
                                                       island at 7 islands (target 30 um)
4      islands for cells beyond 25 um of every site    the shift hold step stopped with 1,063
                                                       ends under its 10 ps margin
5      the shift hold step leaves data pins fed from   ECO stage +2.0 ps; gate -6.2 ps at
       their own clock's registers to the repair at    ``fl_data[6]``
       global route
6      the ECO stage picks the port budgets' pin       gate +3.7 ps; sign-off's slack check
       again after each extraction                     +0.9 ps setup, +5.5 ps hold
7      the ECO stage takes hold buffers off setup      gate +9.8 ps setup, +6.0 ps hold;
       misses with hold to spare                       sign-off's slack check +7.3 ps setup,
                                                       +5.5 ps hold
=====  ==============================================  =========================================

Trial 2: in the first global placement, which ran without the pins, lane 0's front end
settled at the east edge (A0 centroid at x = 241 um), the scan chains were stitched by that
placement, and the second placement, with the pins, left 199 of lane 0's 321 A0 cells 60 to
250 um from their hit pins on the west edge (centroid 115.8 um; release 1.4's build 9.5 um).
The A0 clock gate then took its clock 66 ps earlier than in release 1.4's layout, because
its subtree spanned the die, and its enable from ``hit_valid[0]`` missed by 21.9 ps. With the
pins placed first (trial 3), lane 0's A0 cells centre at 7.2 um, the miss unit at 217.8 um as
in release 1.4, the second placement's wire estimate fell from 841 to 680 mm, and the routed
signal wire is 974 mm.

Trial 3: the cells at the north and south ends of the central pin channel between the tag
macros stand in tiles with fewer than 100 placed cells, which took no island, and the nearest
islands were at the channel's mouths 40 um away. Trial 4 adds 7 islands (97 in all) and the
census passes.

Trial 4: the shift hold step after the tree stops when more than 500 ends are under its margin.
Of the 1,063, 945 were data pins fed from registers of their own clock, whose paths and edges
are the same in functional mode, where the repair at global route brings them to its margin.
Trial 5 leaves them to it; the step then buffered 118 scan inputs at their pins and ended with
every remaining end over 0.68 ps at FF.

Trial 5: the ECO stage read its constraints from the flow's written copy, whose port budgets
name ``u_regs.u_access.core_rdata[24]`` (372.96 ps at SS), picked after the tree on estimated
wires. Sign-off and the gate pick the register clock pin nearest the mean arrival again on
the final wires, ``u_lane0.u_front.u_a2.q[13]`` at 382.23 ps, so every port budget was 9.3 ps
tighter than the stage repaired against.

Trial 6: the 162 ends within 15 ps of setup were ``fill_data`` ends but one, each behind four
to seven hold buffers from the repair at global route. On ``fl_data[141]`` five buffers took
150 ps at SS and left 27.5 ps of hold at FF and 64.6 ps at SS. Trial 7 took 68 hold buffers
off; the next worst ends are ``fill_data`` ports and ``miss_line`` registers.

The models
----------

The Murphi model's victim rule follows the mend (an empty, unreserved upper way is taken when
the lower way holds a line). ``make model`` with rumur 2025.02.02 from Debian's package, at 4
threads, 2026-12-26: all six checks found no error (messages-port 2,649,160 states in 47 s,
messages-traffic 1,092,000 in 18 s, messages-drain 30,676,380 in 157 s, pipeline-pair 414,205
in 30 s, pipeline-sets 6,506,230 in 73 s, pipeline-three 16,060,234 in 236 s).

Run 21, the whole sign-off
--------------------------

Command, at commit 8cce103, on the build of that commit (``make final eco``, then ``make
picture-eco checks-eco proof-booth views spare-census equiv``, 8 threads)::

    signoff run signoff/belfry_ahf.toml -j 4 --record
    SIGNOFF PASS belfry_ahf: 30 passed; not applicable: frozen, antenna, levels, record

It started at 11:06 UTC and took 74 minutes; ``record`` wrote 26 figures to
``runs/signoff.csv``. The configuration judges ``design.json``, release 1.4's RTL with the
three mends. A clean clone of the same commit built by ``.ci/run`` with an empty home folder
(15 passed, 0 failed, 9.0 minutes) gave base and ECO DEFs byte-identical to this build's. Some
lines of its report::

    PASS  slack        36 of 36 items passed, 894 s
    PASS  ir           2 of 2 items passed, 1665 s
    PASS  drc          3 of 3 items passed, 3455 s
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
            note: 126743 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3664 s
    PASS  faults       11 of 11 items passed, 772 s
    figures: ... power_mw=140.69 period_ns=0.625 setup_slack_ns=0.007299 hold_slack_ns=0.005479

=====================================  ===================  ===================
figure                                 release 1.4 base     release 1.5
                                       (run 18)             (run 21)
=====================================  ===================  ===================
setup at SS / TT / FF (ps)             +6.6 / +70.1 / +97.5  +7.3 / +68.0 / +96.3
hold at FF / TT / SS (ps)              +9.6 / +16.2 / +22.1  +5.5 / +10.4 / +19.1
port skew at SS (ps)                   22.0                 25.7
signal wire (um)                       1,060,899            964,067
synthesized / placed cells             94,194 / 114,983     93,940 / 111,549
utilization                            63.7%                62.9%
IR drop, VDD / VSS                     1.18% / 1.20%        1.16% / 1.19%
power at TT, 1.6 GHz (mW)              145.6                140.7
power at TT, 1.45 GHz (mW, script)     134.8                130.6
mutants, all / control                 28 of 30 / 16 of 20  28 of 30 / 17 of 20
lines / branches reached               99.5% / 99.2%        99.5% / 99.2%
=====================================  ===================  ===================

The faults check ran the bench on each [[fault]] patch: the three that undo the mends were
caught in ``sets`` (a line requested 12 times), ``registers`` (five credits held) and
``resets`` (``reg_ack`` rose again), and the six of the clearing write in ``registers``. The
surviving mutants are 7 and 29 of the 30 (the Booth digit and the reset hold's bit 21) and 91,
96 and 99 of the 20 in control: the hit queue's last entry, the allocator's turn and the replay
read's turn, the kinds that survived before under other numbers. The miss throughput figures
are release 1.4's (1,818, 1,148 and 389 verdicts per 1,000 cycles, with the same longest
waits); why the replacement moved none of them was not looked into.

Project checks on the same database: the flow gate 44 passed, 0 failed (setup +9.8 ps at SS,
hold +6.0 ps at FF in both modes on the flow's extraction); the equivalence check proved the
layout of record and the routed base equal to the RTL; every clock-net pin under 60 ps (worst
tree pin 57.8 ps at SS); SLVT 11.6%; 16 chains of 1,794 to 1,795 flops, shift simulation
passes; 0 banned cells. ``make power-workload`` gives 139.8 mW at 1.6 GHz and 130.6 mW at
1.45 GHz (``POWER_PERIOD_NS=0.69``).

Spares: 2,328 in 97 islands (50 control, 47 datapath) and 35 well taps, 265.9 um2, 1.38% of the
placed cell area of 19,244 um2. Reach at worst 29.0 um (control) and 28.4 um (datapath)
against 30, p99 18.1 to 21.2 and 21.1 to 22.0 um. Utilization 62.9% with the spares, 62.3%
without.

Runs 22 and 23: the release command from a clean checkout
----------------------------------------------------------

``make signoff`` at commit 8bb768c (the design of 8cce103 and the records of run 21), each
time in a new clone, with an empty home folder and no build folder, outside any login
environment::

    git clone /work/main CLONE
    env -i PATH=/usr/local/bin:/usr/bin:/bin:/usr/sbin:/sbin HOME=EMPTY TERM=xterm \
      bash -c 'cd CLONE && time make signoff'

Run 22, from a clone in a cache folder::

    signoff: signoff/belfry_ahf.toml --release, -j 4, started 2026-12-26T13:36:01Z
    PASS  faults       11 of 11 items passed
    PASS  record       28 of 28 items passed
    SIGNOFF PASS belfry_ahf: 30 passed; not applicable: lock, frozen, antenna, levels
    signoff: signoff/belfry_ahf.toml verdict, ended 2026-12-26T14:49:51Z
    real    92m51.000s

The build, from synthesis through the ECO stage, its checks, the equivalence checks of the
layout of record and the routed base, the Booth proof (340 s), the spare census and the
views, took 19 minutes, and the sign-off 73.8 minutes. The lock check found no copy of the
specification's locked limits beside that clone and compared nothing, so it counts as not
applicable there. Run 23 repeats the command from a clone that stands beside them.

Run 23, from a clone beside the specification's locked limits::

    signoff: signoff/belfry_ahf.toml --release, -j 4, started 2026-12-26T15:13:12Z
    PASS  lock         2 of 2 items passed
    PASS  faults       11 of 11 items passed
    PASS  record       28 of 28 items passed
    SIGNOFF PASS belfry_ahf: 31 passed; not applicable: frozen, antenna, levels
    signoff: signoff/belfry_ahf.toml verdict, ended 2026-12-26T16:44:43Z
    real    113m50.198s

The build took 22 minutes (Booth proof 365 s) and the sign-off 91.5 minutes. The record's 28
figures are within tolerance in both runs, and their figures lines are identical. The base's
and the layout of record's DEF and GDS of runs 22 and 23 are byte-identical to each other.
Run 21's build was not kept, so they were not compared with it; its figures in
``runs/signoff.csv`` are the ones both release runs checked.
