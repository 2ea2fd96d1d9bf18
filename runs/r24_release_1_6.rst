Runs 24 to 26: release 1.6, the replacement in a full set
=========================================================

Release 1.5 took an empty way for a new line, but once both ways of a set held lines it always
replaced way 0, so two lines of a set used in turn evicted each other while way 1 kept a line
that no hit used. Release 1.6 keeps one flop per set that names the way filled last, and a
new line in a full set replaces the other way (commit c4cc097). Everything else of release
1.5's function is unchanged. Run 24 was the first whole sign-off of the new layout and failed
one item; run 25 is the whole sign-off with ``--record`` of the layout that mends it, and run 26
the release command from a clean checkout. Every layout below was built with 8 threads on one
machine of the project's kind.

The mend
--------

The first version kept a copy of the 256 flops in each bank, beside its tag macro. Synthesis
gave 98,615 cells and the floorplan check read 64.9% utilization against 62% within 2 points.
All four tag macros hold the same words, since every fill writes the same set and way into
each bank, so one copy serves the four banks through four read ports (``belfry_last_fill``).

=================================  ==================  ==================  ==================
figure                             release 1.5         four copies         one copy
                                   (f71c0e1)                               (c4cc097)
=================================  ==================  ==================  ==================
synthesized cells                  93,956              98,615              94,784
registers                          28,711              29,815              29,013
synthesized area (um2)             23,399              24,095              23,587
utilization of the routed layout   62.9%               64.9%               63.5%
=================================  ==================  ==================  ==================

The synthesis figures are the synthesis tool's own, each from its run on this machine on
2026-12-26 (release 1.5's RTL synthesized again for the table; sign-off counts 94,768 cells
for c4cc097 by its own synthesis). One copy adds 828 cells and 302 flops: the 256 flops, the
fill's set and way, and a set and a flop for each bank's read.

The new testbench case (``full_set_in_turn`` in ``sets``, commit ec17316) failed on release
1.5's RTL with 96 requests for 96 hits on lines A and B and passes on c4cc097 with 8; the
verification plan gives the case and the faulty copies it was run on. The Murphi messages
model carries the rule, and ``make model`` found no error in its six checks (figures in the
models' README).

The miss throughput figures of the ``misses`` run did not move (1,818, 1,148 and 389 verdicts
per 1,000 cycles). That run's new lines are each used once, in sets 80 to FF of its texture,
and its warm lines lie in sets 00 to 7F, which no new line reaches (testbench,
``new_line_hit``), so the run never replaces a line that is used again and the replacement
rule cannot change it.

The ECO stage on the new layout
-------------------------------

The first layout of the one-copy RTL ended its ECO stage with setup -3.87 ps at SS at
``u_miss.u_request.miss_id[2]``: the stage's hold repair had put a buffer at the D pin of two
``miss_id`` registers, whose setup from ``miss_ready`` then missed. The hold path and the setup
path entered the AO332 in front of each register by different pins, so the repair now tries the
last four input pins of the hold path from the end and takes the first that keeps the setup
margin. The two buffers went in front of ``_160714_/A2`` and ``_160716_/C1`` (setup +12.8 and
+17.6 ps after), and the stage's verdict read setup +7.78 ps and hold +5.10 ps.

The flow's final report on the same database then read hold -0.95 ps at ``miss_id[3]``,
because it timed the flow's copy of the constraints, whose budget reference register
(``u_lane1.u_admission.u_hit_queue.g_entry[2].u_entry.q[258]``, picked after the tree) was
clocked about 40 ps before the routed mean arrival. The route step of the ECO stage now
extracts, reads the port budgets again on the routed wires and writes the constraints that
the final report times; the report then read what the stage's verdict read (commit b6a34b0).

Run 24
------

Command, at commit b6a34b0, on the build of that commit::

    signoff run signoff/belfry_ahf.toml -j 4 --record
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: miss_ready
    PASS  faults       12 of 12 items passed
    SIGNOFF FAIL belfry_ahf (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, record

It started at 18:11 UTC and took 91 minutes. Every other check passed: setup +6.7 ps at SS and
hold +2.7 ps at FF, 142.5 mW, IR drop 1.19%, mutants 28 of 30 and 17 of 20, coverage 99.5% and
99.2%, and the fault that undoes the mend was caught in ``sets``. After the tree, the repair
had rebuilt ``miss_ready``'s input inverter into an OR2 of the logic behind it
(``remap10890``), so the port drove that OR2 and a buffer directly. Release 1.5's layouts
had kept an inverter or buffer on every port only because the repair happened not to rebuild
one.

A first mend held every port net through the repairs after the tree and after global
routing. It kept ``miss_ready`` on its inverter, but the layout took 3,490 more hold buffers
(10,589 against 7,099) and 64.1% utilization, because the hold repair could no longer pad a
port net once for all of its loads. It was dropped. Instead the ECO stage puts a BUFx4 in
front of the loads of any input port that drives logic, before its own repair (commit
99ab199); on the layout of record that was ``miss_ready``, with 2 loads. The same layout
also showed ``scan_in[14]`` on its chain's first flop: the restitch after the tree removes
each port's buffer with the old chain, and release 1.5's repair had happened to put one back.
The stitch now places a buffer at every ``scan_in`` port as it does at ``scan_out``. On the
layout of record every signal port drives exactly one buffer or inverter (project session on
the ECO database).

Sign-off's mutation check in run 24 left a mutant of the new module alive: survivor 21, the
flop of set 215 storing the inverted way. No case used set 215.

Run 25, the whole sign-off
--------------------------

Command, at commit 99ab199, on the build of that commit (``make final eco``, then ``make
gate checks equiv picture picture-eco spare-census views``, 8 threads)::

    signoff run signoff/belfry_ahf.toml -j 4 --record
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 21 (all): rtl/belfry_last_fill.sv:58: u_cache.u_last_fill.filled_last[215] inverted in 'filled_last[set] <= write_way;'
    PASS  faults       12 of 12 items passed
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS belfry_ahf: 30 passed; not applicable: frozen, antenna, levels, record

It started at 19:22 UTC and took 83 minutes. The bench of that commit did not yet have the
all-sets case (b034f4d), nor the case that catches survivor 21 (09c7ce7, see After run 26). A clean clone of b034f4d built by ``.ci/run`` with an
empty home folder (15 passed, 0 failed) gave an ECO DEF and GDS byte-identical to this build's.

=====================================  ===================  ===================
figure                                 release 1.5          release 1.6
                                       (run 21)             (run 25)
=====================================  ===================  ===================
setup at SS / TT / FF (ps)             +7.3 / +68.0 / +96.3  +5.0 / +63.5 / +90.9
hold at FF / TT / SS (ps)              +5.5 / +10.4 / +19.1  +4.5 / +7.5 / +9.5
port skew at SS (ps), bound 31.25      25.7                 31.2
signal wire (um)                       964,067              1,006,036
synthesized / placed cells             93,940 / 111,549     94,768 / 113,712
utilization                            62.9%                63.6%
IR drop, VDD / VSS                     1.16% / 1.19%        1.17% / 1.19%
power at TT, 1.6 GHz (mW)              140.7                142.3
power at TT, 1.45 GHz (mW, script)     130.6                131.9
mutants, all / control                 28 of 30 / 17 of 20  28 of 30 / 17 of 20
lines / branches reached               99.5% / 99.2%        99.5% / 99.2%
=====================================  ===================  ===================

The worst setup end is ``miss_ready`` to ``u_miss.u_request.miss_line[1]``, and the worst hold
end at FF is ``u_lane0.u_front.u_a7.q[160]`` to ``u_lane0.u_front.u_a8.q[87]``. The port skew
at SS is set by ``u_miss.u_fill.fl_data[236]``, clocked at 396.8 ps against a mean of 365.6 ps,
0.05 ps inside the bound. The survivors are 7 (the Booth digit) and 21 of the 30, and 91, 96
and 99 of the 20 in control, the last three of the kinds that survived release 1.5. The
faults check caught all twelve patches, ``replacement_full_set.patch`` in ``sets``.

Project checks on the same database: the flow gate 44 passed, 0 failed (setup +6.37 ps at SS,
hold +3.88 ps at FF in both modes); the ECO stage took off 198 hold buffers, added the
``miss_ready`` buffer and one hold buffer and resized 22 cells; the equivalence check proved the
layout of record and the routed base equal to the RTL; ``make power-workload`` on sign-off's
extraction gives 141.2 mW at 1.6 GHz and 131.9 mW at 1.45 GHz (``POWER_PERIOD_NS=0.69``);
every clock-net pin under 60 ps (worst
tree pin 56.9 ps at SS, worst clock pin 32.8 ps at TT); SLVT 11.1% (12,569 of 113,712); 16
chains of 1,813 to 1,814 flops, shift simulation passes; 0 banned cells; utilization 63.6%.
Spares: 2,448 in 102 islands (58 control, 44 datapath), 279.6 um2, 1.43% of the placed cell
area; reach at worst 25.8 um (control) and 29.0 um (datapath) against 30.

Run 26: the release command from a clean checkout
-------------------------------------------------

``make signoff`` at commit 8d5ab4b (the design of 99ab199, the bench of b034f4d and the
records of run 25), in a new clone beside the specification's locked limits, with an empty
home folder and no build folder, outside any login environment::

    git clone /work/main CLONE
    env -i PATH=/usr/local/bin:/usr/bin:/bin:/usr/sbin:/sbin HOME=EMPTY TERM=xterm \
      bash -c 'cd CLONE && time make signoff'

    signoff: signoff/belfry_ahf.toml --release, -j 4, started 2026-12-26T21:10:25Z
    PASS  lock         2 of 2 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       28 of 28 items passed
    SIGNOFF PASS belfry_ahf: 31 passed; not applicable: frozen, antenna, levels
    signoff: signoff/belfry_ahf.toml verdict, ended 2026-12-26T22:26:19Z
    real    96m40.367s

The build, from synthesis through the ECO stage, its checks, equivalence, the Booth proof
(340 s), the spare census and the views, took 20 minutes, and the sign-off 75.9 minutes,
with another session's runs sharing the machine. The base's and the layout of record's DEF
and GDS are byte-identical to run 25's build. Its mutation check left survivor 21 as run 25
did, since the all-sets case of b034f4d reads set 215's flop after an even count of other
fills.

After run 26
------------

A third case (commit 09c7ce7) fills X on every set, then Y and A one set at a time in set
order, so that exactly 255 fills of other sets fall between each set's second fill and its
third line; Y must still hit after A. It fails on copies of the RTL whose flop of set 215, 0
or 128 toggles on other fills. Sign-off's design, bench and mutant checks on that commit
(``signoff run signoff/belfry_ahf.toml -j 6 --only design,bench,mutants``, 2026-12-26)::

    PASS  mutants      2 of 2 items passed, 327 s
            note: survivor 7 (all): rtl/belfry_lane_front.sv:206: u_lane0.u_front.u_a2.q[96] stuck at 0
            note: survivor 91 (control): rtl/belfry_lane_queue.sv:40: ...at_free stuck at 1
            note: survivor 96 (control): rtl/belfry_miss_alloc.sv:265: u_miss.u_alloc.turn inverted
            note: survivor 99 (control): rtl/belfry_replay_control.sv:262: ...read_turn inverted

so 29 of 30 and 17 of 20 are caught. The release command was not run again with this bench.
