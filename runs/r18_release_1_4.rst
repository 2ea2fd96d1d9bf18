Runs 18 to 20: release 1.4, the base layers with spare cells and the metal-only change
=======================================================================================

Release 1.4 lays release 1.3's RTL out again with islands of spare cells in the base layers
(plan, section Spare cells and metal-only changes), and then makes the protocol error bit of
register 129 write-one-to-clear by a change in metal only on those spares (plan, section
Metal-only change of release 1.4). Run 18 signs off the base, run 19 the change, and run 20
is the release command for both from a clean checkout. Runs 18 and 19 were
built by the flow of commit b2c62ec at 8 threads (``make final eco``, then ``make metal``).
A clean clone of b2c62ec built by ``.ci/run`` with an empty home folder (18 passed, 0 failed,
17.8 minutes) gave a base layout of record and a metal-only DEF byte-identical to this build's.

Run 18, the base layers
-----------------------

Command, at commit b2c62ec, on the build of that commit (``make final eco equiv checks-eco
picture picture-eco views-base``)::

    signoff run signoff/belfry_ahf.toml -j 4 --record
    SIGNOFF PASS belfry_ahf: 30 passed; not applicable: frozen, antenna, levels, record

It started at 19:15 UTC and took 66 minutes; ``record`` wrote 26 figures to
``runs/signoff.csv``. The configuration judges ``design_base.json``, release 1.3's RTL with
``rtl/base/belfry_regs_access.sv``. Some lines of its report::

    PASS  lvs          7 of 7 items passed, 314 s
    PASS  slack        36 of 36 items passed, 1185 s
    PASS  drc          3 of 3 items passed, 3703 s
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
            note: 127335 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3949 s
    figures: ... power_mw=145.59 period_ns=0.625 setup_slack_ns=0.006589 hold_slack_ns=0.009555

The spare stage placed 99 islands (60 control, 39 datapath) of 24 spares, 2,376 spares of
271.4 um2, and 42 well taps beside the islands in the macro channels. The ECO stage on the
routed base found nothing to mend: 0 clock drivers, 0 hold ends, 0 cells added or resized
(release 1.3's ECO stage mended 3 clock drivers and 1 hold end and resized 7 cells). Its
shift step read hold at FF as +8.4 ps, where sign-off reads +9.6 ps in shift mode.

Spares
~~~~~~

``make spare-census`` on the layout of record (``build/spares/census.txt``):

=====================  ===========  ===========  ==========
figure                 control      datapath     total
=====================  ===========  ===========  ==========
islands                60           39           99
spares                 1,440        936          2,376
area (um2)             164.5        106.9        271.4
reach, worst (um)      29.3         28.2         target 30
reach, p99 (um)        18.8-21.7    21.3-22.6
=====================  ===========  ===========  ==========

Every island holds two INVx1, INVx2, INVx2 SLVT, two BUFx2, BUFx4, two NAND2x1, NAND2x1 SLVT,
two NOR2x1, AND2x2, OR2x2, NAND3x1, NOR3x1, AOI21x1, OAI21x1, AO22x1, AOI22x1, XOR2x1,
SDFHx1, ICGx1 and TIEHIx1, so each master has 99 spares (198 of the doubled ones). The spares
are 1.39% of the placed cell area of 19,592 um2 (1.41% with the island ties), and 0.89% of
the standard-cell area with fill, decap and taps. Utilization is 63.68% of the core with the
spares and 63.06% without them and their ties, as sign-off's placement check counts it. The
reach is the Manhattan distance from each logic cell's centre to the nearest spare of each
master; the worst control figure is an ``SDFHx1`` and an ``INVx1`` at 29.3 um, the worst
datapath one an ``INVx2`` SLVT at 28.2 um. No spare input is on no net.

Against release 1.3
~~~~~~~~~~~~~~~~~~~

Release 1.3's figures are run 16's. Both layouts are release 1.3's RTL at 625 ps on the same
flow but for the spare stage and the tree and shift steps of commit 10049f2, so a difference of
a few ps lies within what one placement to the next gives (plan, Speed grade of 1.6 GHz).

===================================  =====================  =====================
figure                               release 1.3 (run 16)   1.4 base (run 18)
===================================  =====================  =====================
setup at SS / TT / FF (ps)           +8.9 / +66.4 / +93.4   +6.6 / +70.1 / +97.5
hold at SS / TT / FF (ps)            +10.9 / +6.2 / +3.0    +22.1 / +16.2 / +9.6
power at TT, 1.6 GHz (mW)            144.8                  145.6
leakage at TT (mW)                   2.35                   2.38
IR drop VDD / VSS                    1.18% / 1.19%          1.18% / 1.20%
port skew of clk at SS (ps)          25.6                   22.0
clock-pin slew, sign-off TT (ps)     42.2                   35.0
mean clock arrival at SS (ps)        360                    356.6
cells synthesized / placed           94,194 / 109,851       94,194 / 114,983
cell area (um2)                      19,042                 19,592
utilization                          62.4%                  63.7%
signal wire (um)                     1,075,473              1,060,899
SLVT share (project check)           10.8%                  11.7%
ECO stage: clock drivers, hold ends  3, 1                   0, 0
mutants, control mutants             27 of 30, 16 of 20     28 of 30, 16 of 20
coverage, lines and branches         99.5%, 99.2%           99.5%, 99.2%
===================================  =====================  =====================

What the spares cost: 2,376 cells and 271 um2 (1.4% of cell area, 1.3 points of utilization
beyond release 1.3's 62.4%), 0.03 mW of leakage at TT, and no setup or hold that the noise of
one placement against another does not cover. Every clock-net pin is at most 50.8 ps at SS,
43.6 ps at TT and 40.6 ps at FF in both modes (``make checks-eco``, the router's extraction).
The base passes the same goals as release 1.3: 2,000 verdicts per 1,000 cycles, 16 cycles of
latency, miss throughput 1,818 / 1,148 / 389, power under 160 mW, equivalence with the RTL,
16 chains of 1,793 to 1,794 flops with the shift simulation passing, 0 banned cells.

Run 19, the metal-only change
-----------------------------

Command, at commit 6d2d7b2 (which changes only the views' comparison copies against b2c62ec),
on the same build after ``make metal synth-metal equiv-metal checks-metal views picture-metal
metal-masks``::

    signoff run signoff/belfry_ahf_metal.toml -j 4 --record
    SIGNOFF PASS belfry_ahf_metal: 31 passed; not applicable: antenna, levels, record

It started at 20:28 UTC and took 75 minutes. The configuration judges ``design.json``, release
1.4's RTL, with its resynthesized netlist as ``files.synth``. A first start of this run, at
20:21, failed ``rebuilt`` at once: the views' first comment line named the metal database
where release 1.0's names the ECO one, and the comparison copies now carry release 1.0's
wording there (commit 6d2d7b2). Some lines of its report::

    PASS  frozen       7 of 7 items passed, 271 s
            pass base_layers: 0 changes
            pass layer/V7: 0 changes   (M8, V8, M9 the same)
    PASS  equiv        6 of 6 items passed, 306 s
    PASS  rtl          7 of 7 items passed, 860 s
            note: not a full proof: 14 of 87558 compare points rest on 20000 random cycles
    PASS  faults       7 of 7 items passed
            pass status_clear_clear_wins caught by bench:run/test=registers: %Error:
                 belfry_regs_access.sv:253: Assertion failed in belfry_tb.dut.u_regs.u_access
    figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15

The change
~~~~~~~~~~

``make metal`` (``build/flow/reports/asap7/belfry_ahf/metal/metal_patch.rpt``):

=====================  =========================  =============================================
gate                   spare                      place
=====================  =========================  =============================================
status_clear_we        spare_d022_NAND2x1_L_0     (60.97, 88.56) um, 5.9 um from the OA211
status_clear_access    spare_d022_NOR2x1_L_0      (61.94, 88.56) um, 6.9 um
status_clear_apply     spare_d022_NOR3x1_L_0      (59.72, 88.83) um, 5.9 um
status_clear           spare_d022_NAND2x1_L_1     (61.29, 88.56) um, 6.2 um
status_error_keep      spare_d022_NAND2x1_SL_0    (61.61, 88.56) um, 6.5 um
=====================  =========================  =============================================

One pin moved (``_148134_/B``, the OA211 of the error flop's cone, from the flop's ``QN`` to
``status_error_keep_n``). Five nets are new; the seven term nets, the error flop's ``QN`` and
the island's tie net were routed again on M2 to M5, 141.0 um of wire added, 0 router
violations; sign-off counts 15 nets rerouted against the stage's 14, and the fifteenth was
not looked up. The rest of island d022 and every other island are unused: 2,371
spares are left. ``make equiv-metal`` proved the patched layout equivalent to release 1.4's
RTL (the project's equivalence check, 2026-12-25), and ``make equiv-metal-case`` failed the
same check on the unpatched base as it must (an undecided verdict after 796 s, not a
counterexample).

Masks, from ``make metal-masks`` (the base's and the change's GDS compared layer by layer):
V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7 changed; every base layer (well, fin, gate,
active, selects, LIG, LISD, V0, the threshold layers, boundary), M1, V7, M8, V8 and M9 held.
The term nets of the access data register run to M7 in the base, and the router takes up a net
whole when it gains a pin, so M5 to M7 change by the removal of those wires.
``make metal-masks-case``, with M3 held, failed as it must.

The changed path, from the access registers through the ``is_status`` decode and the five
gates to the error flop, in a project session with sign-off's extraction and Liberty copies of
run 19 (the flow's constraints): setup +114.6 ps at SS and +343.1 ps at FF, hold +131.3 ps
at SS and +63.8 ps at FF. The metal stage's own estimate was +103.6 ps setup at SS and
+65.4 ps hold at FF.

Against the base
~~~~~~~~~~~~~~~~

=====================================  ======================  ======================
figure                                 base (run 18)           change (run 19)
=====================================  ======================  ======================
setup at SS / TT / FF (ps)             +6.6 / +70.1 / +97.5    +4.5 / +70.4 / +97.6
hold at SS / TT / FF (ps)              +22.1 / +16.2 / +9.6    +20.0 / +16.2 / +9.6
power at TT, 1.6 GHz (mW)              145.6                   145.6
power at TT, 1.45 GHz (mW, script)     134.8                   134.8
IR drop VDD / VSS                      1.18% / 1.20%           1.18% / 1.20%
port skew of clk at SS (ps)            22.0                    22.0
placed cells, cell area (um2)          114,983, 19,592         114,983, 19,592
signal wire (um)                       1,060,899               1,061,040
synthesized cells (the reference)      94,194                  94,340
mutants, control mutants               28 of 30, 16 of 20      28 of 30, 16 of 20
coverage, lines and branches           99.5%, 99.2%            99.5%, 99.2%
=====================================  ======================  ======================

The worst setup end at SS is the same port path in both runs, ``fill_data[174]`` to
``u_miss.u_fill.fl_data[174]``, 2.1 ps less on the change. Traced afterwards in the two runs'
``setup.rpt`` at SS: the data path (two hold buffers and a rebuffer) and the capture clock are
the same to 0.1 ps; the 2.1 ps are all in the start of the input delay. The port budgets start
at the register clock pin nearest the tree's mean arrival (the constraints'
``at_mean_arrival``), and that pin differs between the layouts:
``u_regs.u_access.core_rdata[47]`` at 381.8 ps on the base,
``u_lane0.u_request_queue.g_entry[3].u_entry.q[222]`` at 383.9 ps on the change. Every
``fill_data`` and ``rst_n`` end moves by the same 2.1 ps. Why the nearest pin changed (a shift
of the mean by the 15 rerouted nets, or a near tie) was not looked into. Hold at FF is the
same end at the same slack.

Run 20: the release command from a clean checkout
-------------------------------------------------

``make signoff`` at commit bf4776e (the design of b2c62ec for the base, the change of
6d2d7b2, and the records of runs 18 and 19), in a new clone, with an empty home folder and no
build folder, outside any login environment::

    git clone /work/main CLONE
    env -i PATH=/usr/local/bin:/usr/bin:/bin:/usr/sbin:/sbin HOME=EMPTY TERM=xterm \
      bash -c 'cd CLONE && time make signoff'

    signoff: signoff/belfry_ahf.toml --release, -j 4, started 2026-12-25T22:54:14Z
    PASS  record       28 of 28 items passed
    SIGNOFF PASS belfry_ahf: 31 passed; not applicable: frozen, antenna, levels
    signoff: signoff/belfry_ahf.toml verdict, ended 2026-12-26T00:01:32Z
    signoff: signoff/belfry_ahf_metal.toml --release, -j 4, started 2026-12-26T00:01:32Z
    PASS  frozen       7 of 7 items passed
    PASS  faults       7 of 7 items passed
    PASS  record       28 of 28 items passed
    SIGNOFF PASS belfry_ahf_metal: 32 passed; not applicable: antenna, levels
    signoff: signoff/belfry_ahf_metal.toml verdict, ended 2026-12-26T01:20:07Z
    real    177m46.358s

The build, from synthesis through the base's layout of record, the metal-only change, their
equivalence checks, the Booth proof (327 s), the mask comparison, the spare census, the
project's checks and both sets of views, took 32 minutes; the base's sign-off 67.3 minutes
and the change's 78.6. The base's layout of record and GDS (``eco/6_final``), the change's DEF
and GDS (``metal/6_final``) and the base's routed DEF of this build are byte-identical to
those of the build that runs 18 and 19 judged, and sign-off's figures are theirs: setup
+6.6 ps at SS on the base and +4.5 ps on the change, hold +9.6 ps at FF on both, 145.6 mW,
94,194 and 94,340 synthesized cells. Release 1.4 is the change's database of commit bf4776e
on the base of commit b2c62ec.

Trials before the base of record
--------------------------------

Seven trial bases came before it, each from placement on, each laid out in about seven
minutes. Their figures are the flow's and the census's, and sign-off's slack check where
named.

- The first left the islands to legalization: they drifted up to 53 um, the flops and clock
  gates most, and the 228 clock pins of the spare flops and clock gates were on no net (the
  stage tied only signal pins). Sign-off's slack check failed setup at SS by 3.9 ps on seven
  ``fill_data`` ends. Its ECO stage had upsized four stage clock gates after the repair and
  resized 90 cells; the tree and shift steps of commit 10049f2 come from that study.
- Fixed islands under the channels' partial blockages stopped legalization (DPL-0033);
  islands kept out of the channels left the channel logic 50 to 57 um from any spare; movable
  islands in the channels let their flops drift 60 um; thin tiles at the core's edges and sites
  at the centroid of clustered cells left 32.8 um at the worst control cell.
- The seventh, with sites that bound the Manhattan distance, passed the census and sign-off's
  slack check (+5.5 ps), but its whole sign-off failed lvs: six n-wells of islands in the macro
  channels reached no tap, because fill leaves the channels' partial blockages empty. That run
  was stopped; the islands there now get a well tap on each row (commit b2c62ec).

Findings of release 1.3's review
--------------------------------

- Mutant 4 (``u_miss.u_table.offered_join[5]`` stuck at 0): the ``sets`` run reached it at
  690 ps through a join into entry 5 that the random traffic stopped making at 625 ps. A new
  case (16 new lines with every fill held, and a 17th that must wait) catches it at both
  periods; run 18's mutant check lists it as caught (verification plan, Mutants and coverage).
- The priority holder goes first when both lanes miss: a new ``starve`` case checks it, and
  failed on an RTL copy that breaks the rule.
- The ECO stage's shift session read hold at FF as -2.4 ps on release 1.3 (-11.95 ps on the
  first trial base) because it timed the nets that its repair step changed without parasitics
  and picked the port budgets' reference register before any wire was loaded. It now estimates
  those nets from their global routes and reads the constraints again (commit 10049f2): on the
  base of record it reads +8.4 ps at FF where sign-off reads +9.6 ps in shift mode.
- Parting of the worst paths' clocks, at SS in functional mode at 625 ps, by ``make
  timing-at-period`` at 576 ps (to list seven register groups) and the worst path of each group
  expanded: on the base with sign-off's extraction, 5 of the 7 worst groups part by the plan's
  120 ps (at the tree's first level, 79 ps, and one at 118 ps) and keep 271 to 310 ps of
  unshared clock; the lane 1 request queue parts at 282 ps and the miss unit at 237 ps. The
  metal-only change, on the flow's extraction, gives the same parting pins for the same groups
  (the miss unit's worst path there parts at 151 ps). Release 1.3 had 4 of 7. The mean
  insertion at SS is 356.6 ps on the base (sign-off's extraction) and 357.9 ps on both
  databases with the flow's, under release 1.2's 362 ps.
- The ECO stage's mends: none on the base of record (0 clock drivers, 0 hold ends, 0 cells).
  Their cause was the stage clock gates left at ICGx1 by synthesis and upsized only by the ECO
  stage, and a full legalization in the shift step after the tree; both are fixed in the flow
  (commit 10049f2).

Power at 1.45 GHz
-----------------

``make power-workload`` with sign-off's TT extraction of run 18: 134.8 mW at 690 ps
(``POWER_PERIOD_NS=0.69``) and 144.4 mW at 625 ps, against sign-off's 145.6 mW at 625 ps.
Release 1.3 drew 134.3 mW at 1.45 GHz by the same script. The script's check of unannotated
drivers now allows the spares' open outputs.
