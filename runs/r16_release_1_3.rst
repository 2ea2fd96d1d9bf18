Runs 16 and 17: release 1.3 at 625 ps, ``--record`` and the release command
=============================================================================

Release 1.3 is the 1.6 GHz speed grade (plan, section Speed grade of 1.6 GHz). Its layout is
row l of run 14's table: the flow of commit 0730707, in which the registers behind
``miss_ready`` that are clocked later are each bounded after the move by the port-skew limit
less 4 ps. The RTL is release 1.2's (frozen at e5d6488), unchanged.

Command, at commit 0730707, on the build of that commit (``make final picture equiv eco
checks-eco picture-eco proof-booth views``, 8 threads)::

    signoff run signoff/belfry_ahf.toml -j 4 --record
    SIGNOFF PASS belfry_ahf: 30 passed; not applicable: frozen, antenna, levels, record

It started at 13:11 UTC and took 80 minutes; ``record`` wrote 26 figures to
``runs/signoff.csv`` (commit 525cc3b). A clean clone of 0730707 built by ``.ci/run`` with an
empty home folder (14 passed, 0 failed, 10.8 minutes) gave an ECO DEF byte-identical to this
build's.

The flow's step behind ``miss_ready`` kept 11 of 31 candidate registers moved (all
``u_miss.u_request.miss_line``, on 2 leaf nets), the latest 24.9 ps past the mean by its own
estimate (late), against its bound of 28.8 ps; sign-off's port skew is 25.6 ps at SS, at
``u_lane1.u_filter.u_a15.q[27]``, which the step did not move. The ECO stage upsized or
buffered 3 clock drivers, added 1 hold buffer and resized 7 cells; its shift step found no
port under its margin.

Against release 1.2
-------------------

Release 1.2's figures are run 12's (sign-off at 690 ps) unless marked; release 1.3's are run
16's. "Script" marks the project's own measurement on run 16's build and sign-off's
extraction: ``make timing-at-period`` (with sign-off's Liberty copies for the flops and
clock gates), ``make power-workload``, ``make hold-buffers``, ``make wire-by-class``, ``make
clock-estimate``, ``scripts/gated_flops.py``, ``scripts/check_vt.py`` and
``scripts/gate_enables.tcl``.

=====================================  ===============================  ===============================
figure                                 release 1.2                      release 1.3
=====================================  ===============================  ===============================
clk period signed off                  690 ps                           625 ps
setup slack, func, SS / TT / FF        +30.0 / +106.4 / +147.3 ps       +8.9 / +66.4 / +93.4 ps
hold slack, func, SS / TT / FF         +13.0 / +11.6 / +7.2 ps          +10.9 / +6.2 / +3.0 ps
setup slack, shift, SS / TT / FF       \-                               +4,559 / +4,676 / +4,743 ps
hold slack, shift, SS / TT / FF        +13.0 / \- / +7.2 ps             +10.9 / +6.2 / +3.0 ps
setup at 690 ps on the same layout,    +30.0 / +106.4 / +147.3 ps       +73.9 / +131.4 / +158.4 ps
SS / TT / FF                                                            (script)
failing ends at 625 ps, SS func        496, worst -35.0 ps, TNS         0 at every corner and mode
                                       -4,835 ps (script)               (script)
worst setup path                       ``miss_ready`` to                ``miss_ready`` to
                                       ``miss_line[13]``                ``miss_line[11]``
hit latency                            16 cycles                        16 cycles
verdicts per 1,000 cycles              2,000                            2,000
miss verdicts at 2 / 10 / 30%          1,818 / 1,140 / 389              1,818 / 1,148 / 389
power at TT, workload, at 1.45 GHz     134.2 mW                         134.3 mW (script)
power at TT, workload, at 1.6 GHz      \-                               144.8 mW (goal 160); 143.9
                                                                        (script)
power by kind, macros / sequential /   64.8 / 31.3 / 20.5 / 17.6 mW     1.6 GHz: 67.4 / 34.8 / 22.2 /
combinational / clock                                                   20.4 mW; 1.45 GHz: 64.5 /
                                                                        31.3 / 20.1 / 18.5 (script)
internal / switching / leakage         69.6 / 26.2 / 2.33 mW            76.9 / 29.5 / 2.35 mW
(without the macro allowance)
synthesized / placed cells             91,129 / 107,985                 94,194 / 109,851
cell area, utilization                 18,869 um2, 62.0%                19,042 um2, 62.4%
SLVT share (project)                   8.4%                             10.8% (11,832 of 109,851)
signal wire                            1,031,176 um                     1,075,473 um
IR drop VDD / VSS                      1.10% / 1.12%                    1.18% / 1.19%
clock-pin slew, TT                     27.3 ps                          42.2 ps
clock-pin slew, SS (project, router's  41.1 ps                          49.5 ps
extraction)
worst tree pin, SS (project)           57.4 ps                          58.6 ps
clk mean arrival SS / TT / FF          362 / 267 / 212 ps               360 / 266 / 212 ps
cfg_clk mean arrival SS / TT / FF      172 / 127 / 101 ps               159 / 118 / 94 ps
port-register skew of clk, SS          18.5 ps (bound 34.5)             25.6 ps (bound 31.25)
hold buffers                           8,715                            6,862
clock gates                            324                              324
flops behind a clock gate              93.5%                            93.5% (26,828 of 28,700)
mutants, control mutants               28/30, 16/20                     27/30, 16/20
coverage lines / branches              99.5% / 99.2%                    99.5% / 99.2%
=====================================  ===============================  ===============================

The bench passes at 625 ps: sign-off runs every bench run at the design's period. The
mutant survivors are release 1.2's (the Booth digit, proved equivalent by ``make
proof-booth``; the reset hold's bit 21) and number 4, ``u_miss.u_table.offered_join[5]`` stuck
at 0, which survives at 625 ps; the testbench is locked for this release, so no test was
added. Control survivors: 91, 96, 97, 100, as in release 1.2.

Power by unit and kind
----------------------

``scripts/power_by_unit.py`` (mW, with the macros' allowance), at 1.6 GHz on sign-off's
per-instance report, and at 1.45 GHz on the script's (``make power-workload
POWER_PERIOD_NS=0.69``, which writes the same columns):

==================================  ==========  ==========  =================
unit                                1.2, 1.45   1.3, 1.45   1.3, 1.6 GHz
                                    GHz         GHz         (sign-off)
                                                (script)
==================================  ==========  ==========  =================
cache banks                         54.41       53.92       56.51
lane front (A1-A8)                  19.68       19.67       21.81
clock network                       17.16       18.02       19.91
descriptor macros                   9.09        9.06        9.68
lane lookup (A9-A12)                7.91        7.82        8.70
lane filter (A13-A15)               4.80        5.10        5.66
lane admission, hit queue           5.11        4.93        5.45
miss table, allocation, requests    3.57        3.53        3.91
replay buffer macros                3.72        3.71        3.75
lane request queue                  2.45        2.49        2.76
fill intake                         2.03        2.08        2.27
park queues, slot pools             1.79        1.72        1.91
replay control                      1.60        1.60        1.76
other (ports, resets, register      0.83        0.65        0.72
port, arbiter)
total                               134.16      134.30      144.80
of it hold buffers                  3.15        2.70        2.98
==================================  ==========  ==========  =================

At 1.45 GHz the faster layout draws what release 1.2 drew (+0.1 mW): the macros take 0.3 mW
less, the clock network 0.86 mW more and the hold buffers 0.45 mW less. Its 1.6 GHz power scales with the clock, 144.8 mW against the
goal of 160 mW.

Hold buffers
------------

``make hold-buffers`` on run 16's build and, with ``HOLD_SOURCE``, on release 1.2's:

=====================  =============================  =============================
class                  release 1.2 (tree/route/ECO)   release 1.3 (tree/route/ECO)
=====================  =============================  =============================
input ports            3,408 / 80 / 1 = 3,489         3,412 / 189 / 1 = 3,602
register to register   2,661 / 2,382 / 0 = 5,043      2,839 / 250 / 0 = 3,089
scan inputs            125 / 54 / 0 = 179             135 / 26 / 0 = 161
macro inputs           0                              10 / 0 / 0 = 10
``scan_out`` in shift  0 / 0 / 4 = 4                  0
total                  6,194 / 2,516 / 5 = 8,715      6,396 / 465 / 1 = 6,862
=====================  =============================  =============================

By pipeline stage of the endpoint (both lanes, from the same two runs of the script):

==========================  =====  =====
stage                       1.2    1.3
==========================  =====  =====
A0 (``hit_data`` inputs)    2,662  2,700
A1 to A8                    1,768  1,271
A9 to A12                   1,215  1,069
A13 to A15                  161    136
hit queue                   495    262
request queue               42     177
==========================  =====  =====

Register-to-register buffers added at global route fell from 2,382 to 250. The fitted clock
wire values, which that stage's repair uses, are the change that acts there; their share was
not measured apart from the other changes of this release. The input ports keep theirs for the
reason given in the plan (minimum input delay of 0 ps); the script's model puts the buffers
needed at sign-off's extraction at 4,899, and at 3,300 with a measured minimum input delay of
20 ps.

Wire by net class
-----------------

``make wire-by-class``: clock 138,405 um (release 1.2: 130,314), hold 39,653 (48,347), scan
6,161 (5,049), data 891,254 (847,465); total 1,075,473 um, equal to sign-off's.

Clock tree
----------

- Insertion at SS, the mean arrival at the registers: 360 ps (sign-off), against the plan's
  target of no more than release 1.2's 362 ps.
- Unshared clock of the worst paths: ``make timing-at-period PERIOD_PS=600`` at SS in
  functional mode lists the 58 ends that have less than 25 ps at 625 ps. Their worst register
  paths (A7, A8, A10 and A13 of both lanes, and one in the miss unit) launch at 380 to 392 ps
  (late) and capture at 318 to 342 ps (early); launch and capture part at the tree's first to
  third level, 78 to 158 ps at SS, so the launch side keeps about 225 to 315 ps of unshared
  clock (late), with a common-path credit of 9 to 19 ps. The plan's target, parting by 120 ps
  with about 270 ps unshared, holds for four of the seven groups; three part one level lower,
  at 157 ps. 34 of the 58 ends are ``miss_ready``'s.
- Clock-net pins at most 60 ps at SS, TT and FF in both modes (``make checks-eco``, router's
  extraction): worst register pin 49.5 ps SS, worst tree pin 58.6 ps SS
  (``clkbuf_leaf_9__029635_/A``), 48.9 ps TT, 44.9 ps FF.
- Estimate against routed slew at the tree's 36,200 pins at SS (``make clock-estimate``,
  sign-off's extraction): trunk pins read 0.949 of their estimate on the flow's former values
  (p99 1.115, largest 1.253) and 0.994 on the fitted values (p99 1.175); leaf pins 0.962
  (p99 1.067). The largest estimated slew, 79.4 ps, routed at 50.7 ps.
- Macro clock gates: every enable meets at SS at 625 ps (``scripts/gate_enables.tcl`` with
  sign-off's extraction). The least slack is at ``u_lane0.u_desc.u_gate.u_cell``, +68.1 ps
  (its macro's ``ce_in`` +139.1 ps), then the replay buffers' read gates at +76.5 and +87.4 ps
  and ``u_lane1.u_desc`` at +104.9 ps; every bank gate has +144.5 ps or more. Release 1.2's
  worst was +100.2 ps at 690 ps.

Setup slack at SS, 625 ps, in ps, at each macro clock gate's enable and at its macro's own
enable pins:

=========================================  =========  ==============================
clock gate                                 enable     macro's own enables
=========================================  =========  ==============================
``u_lane0.u_desc.u_gate.u_cell``           +68.1      ce_in 139.1
``u_miss.u_replay1.u_read_gate.u_cell``    +76.5      wen_in 304.7, ren_in 60.0
``u_miss.u_replay0.u_read_gate.u_cell``    +87.4      wen_in 323.2, ren_in 72.6
``u_lane1.u_desc.u_gate.u_cell``           +104.9     ce_in 169.2
``u_cache.u_bank1.u_data1.u_gate.u_cell``  +144.5     ce_in 221.4
``u_cache.u_bank0.u_tag.u_gate.u_cell``    +149.4     ce_in 223.3
``u_cache.u_bank2.u_tag.u_gate.u_cell``    +162.5     ce_in 236.9
``u_cache.u_bank0.u_data0.u_gate.u_cell``  +170.0     ce_in 243.6
``u_cache.u_bank1.u_data0.u_gate.u_cell``  +172.4     ce_in 247.3
``u_cache.u_bank3.u_tag.u_gate.u_cell``    +177.3     ce_in 253.8
``u_cache.u_bank2.u_data0.u_gate.u_cell``  +182.6     ce_in 255.6
``u_cache.u_bank1.u_tag.u_gate.u_cell``    +186.1     ce_in 260.5
``u_cache.u_bank0.u_data1.u_gate.u_cell``  +190.8     ce_in 264.8
``u_cache.u_bank3.u_data1.u_gate.u_cell``  +193.4     ce_in 266.5
``u_cache.u_bank2.u_data1.u_gate.u_cell``  +206.5     ce_in 280.9
``u_cache.u_bank3.u_data0.u_gate.u_cell``  +223.4     ce_in 297.1
``u_miss.u_replay1.u_write_gate.u_cell``   +232.4     wen_in 304.7, ren_in 60.0
``u_miss.u_replay0.u_write_gate.u_cell``   +250.9     wen_in 323.2, ren_in 72.6
=========================================  =========  ==============================

Weaknesses seen on this layout
------------------------------

- Hold at FF is +3.0 ps (``fill_data[13]`` to ``u_miss.u_fill.fl_data[13]``), in both modes.
- The ECO stage's shift session reads hold at FF as -2.44 ps, before and after its step, on
  an end that is not a port, so the step (which mends ports) does nothing there; sign-off's
  extraction reads shift hold at FF as +3.0 ps. The ECO stage's estimate and sign-off's
  differ by about 5 ps on that end; which end it is was not looked up.
- The ECO stage still mends 3 clock drivers and 1 hold end.

Run 17: the release command from a clean checkout
--------------------------------------------------

``make signoff`` at commit 525cc3b (0730707's design with run 16's record), in a new clone,
with an empty home folder and no build folder, outside any login environment::

    git clone /work/main CLONE
    env -i PATH=/usr/local/bin:/usr/bin:/bin:/usr/sbin:/sbin HOME=EMPTY TERM=xterm \
      bash -c 'cd CLONE && time make signoff'

    signoff: signoff/belfry_ahf.toml --release, -j 4, started 2026-12-25T14:51:02Z
    PASS  record       28 of 28 items passed
    SIGNOFF PASS belfry_ahf: 31 passed; not applicable: frozen, antenna, levels
    signoff: verdict, ended 2026-12-25T16:07:31Z
    real    97m3.663s

The build from synthesis to the views took about 20 minutes and sign-off 76.5. The ECO DEF and
the GDS of this build are byte-identical to run 16's build, and its figures are run 16's
(setup +8.9 ps at SS, hold +3.0 ps at FF, 144.8 mW). The timing audit, the longest item, ended
after 76 minutes (``clocks``, 4,576 s), within ``patience = 1.5`` (90 minutes).
