Run 14: release 1.3 at 625 ps, the first whole sign-off, SIGNOFF FAIL
=====================================================================

Release 1.3 is the 1.6 GHz speed grade: ``clk`` at 625 ps at SS with the function, ports,
latency, budgets and footprint of release 1.2 (plan, section Speed grade of 1.6 GHz). This
record gives the layouts tried on the way, each built from the committed flow of its day with
the settings named, the whole sign-off with ``--record`` of the first candidate at commit
e612ec0, which failed two items, and the check of the layout that fixes them.

Release 1.2 at 625 ps
---------------------

``make timing-at-period`` on run 12's build (sign-off's extraction, the period alone changed)
gives 496 failing ends at SS in functional mode, worst -35.0 ps, TNS -4,835 ps; TT, FF, hold and
shift pass. The groups are in the plan. At 690 ps the same script gives sign-off's +30.0 ps
setup and +7.2 ps hold.

Layouts tried
-------------

Each row is a whole flow and ECO stage from synthesis on, at 8 threads, in a build folder of
its own; "flow" is the ECO stage's own final report (setup at SS, hold at FF) and "sign-off"
is ``signoff run --only slack`` (with ``clocks`` and ``crossings`` where named) on that build.
Runs at the same settings repeat exactly: two builds of the same tree gave byte-identical
DEF and GDS.

==  =====================================================  ================  ================
    change against the row above                           flow (ps)         sign-off (ps)
==  =====================================================  ================  ================
a   the period alone, release 1.2's flow                   -6.3 / +7.0       +1.4 / +6.1
b   chains on clk, macro gates moved after the tree,       +0.5 (routed)     slack passed, 36
    non-default rule on every trunk, tree aim 50 ps,                         of 36 (figures
    a draft reset hold of 26 cycles                                          not kept)
c   repair hold only to meet after the tree                -17.8 (routed)    not run
d   reset hold of 26 cycles withdrawn (S3), drive          -10.6 (routed);   not run
    buffers placed after the gates (S5)                    ECO ended 58 ps
                                                           under hold
e   setup repaired to 20 ps                                +2.7 (routed),    not run
                                                           12,023 hold bufs
f   tree back to 48 ps, default rule; ECO fixes clock      +0.7 / +5.2       -1.2 / +6.3
    slew first
g   as f with setup repaired to 10 ps                      +2.8 / +5.2       +3.0 / +3.6
h   g with later clocks behind miss_ready and the fill     +6.0 / +4.9       +4.5 / +5.0
    ports
i   h with the macro gates fixed beside their pins after   +11.9 / +4.6      +16.3 / +2.6
    the first placement; ECO upsizes stage clock gates
j   i without the later clocks (none qualified)            -5.2 / +5.9       -2.7, miss_ready
k   i with the later clocks behind miss_ready only         +6.1 / +5.3       run 15
l   k with each moved register bounded after the move      +3.6 / +5.4       run 16
    (11 of 31 stay moved)
==  =====================================================  ================  ================

What the trials showed:

- The period alone, with synthesis and repair at 625 ps, reaches the period at sign-off with
  +1.4 ps: the cell delay that dominated release 1.2 at 625 ps is what repair reaches.
- From one placement to the next, the routed worst slack moved by up to 18 ps around the
  repair's aim (rows c, d, f), so setup is repaired to 10 ps. An aim of 20 ps cost about 3,000
  more hold buffers (row e).
- The tree with the non-default rule on every trunk and an aim of 50 ps (rows b to e) left
  clock pins over 60 ps after routing, whose ECO fixes moved whole subtrees: in row d the
  stage upsized them after its hold repair and ended 58 ps under hold. The tree went back to
  release 1.2's settings and the ECO stage now fixes clock slew first.
- The repair after the tree moved the macro gates back towards their enables when they were
  placed beside the pins after the tree, and legalization through the full channels put them
  40 to 50 um away when they were made legal at once. Fixed beside the pins after the first
  placement, with the channels' keep-outs short of the pin rows, they stay 3.5 to 6.1 um from
  the pins; no pin buffer or relay is left.
- A stage clock gate (ICGx1) can end far from its subtree's first buffer; the ECO stage used
  to put a buffer there, which moved a whole stage's clock and, in row i's first ECO, took 192
  ends under the hold margin. It now upsizes the gate.
- The worst path of every candidate without the later clocks was ``miss_ready`` to
  ``u_miss.u_request.miss_line`` (rows f, g, j).

Run 14: the whole sign-off of row i
-----------------------------------

Command, at commit e612ec0 on the build of that commit (``make final picture equiv eco
checks-eco picture-eco proof-booth views``, 8 threads)::

    signoff run signoff/belfry_ahf.toml -j 4 --record
    SIGNOFF FAIL belfry_ahf (not signed off): 28 passed; failed: crossings, clocks;
      not applicable: frozen, antenna, levels, record

It took 78 minutes. The two failures:

- ``crossings``: the entry for ``scan_out`` from any register matched no crossing, because no
  chain ends on a ``cfg_clk`` flop any more. The entry is removed (commit e8765e8); row j's
  run passed ``crossings`` without it.
- ``clocks``: port skew 51.0 ps at SS (35.4 ps at TT) against 5% of the period, 31.25 ps.
  Sixteen of the 1,112 registers on port paths were over, the worst
  ``u_miss.u_fill.fl_data[180]`` at 411.5 ps against a mean of 360.5 ps: the fill data
  registers sat near the bound already, and the later clock moved them over it. Only
  ``miss_ready``'s registers, which sit early, are moved now (row k).

Its other figures, which describe row i's layout and not the one of record:

=================================  ==============================  ============================
figure                             release 1.2 (run 12, 690 ps)    row i (run 14, 625 ps)
=================================  ==============================  ============================
setup slack SS / TT / FF           +30.0/+106.4/+147.3 ps          +16.3/+76.4/+103.4 ps
hold slack SS / TT / FF            +13.0/+11.6/+7.2 ps             +5.1/+4.6/+2.6 ps
setup at 690 ps on the same        \-                              +81.3 ps at SS (script)
layout
failing ends at 625 ps             496, worst -35.0 ps (script)    0 (script, every corner and
                                                                   mode)
power at TT, workload              134.2 mW at 1.45 GHz            145.0 mW at 1.6 GHz; 134.5
                                                                   mW at 1.45 GHz (script)
power, macros / sequential /       64.8 / 31.3 / 17.6 mW           67.4 / 34.7 / 20.4 mW
clock network
synthesized / placed cells         91,129 / 107,985                94,194 / 111,180
cell area                          18,869 um2                      19,159 um2
signal wire                        1,031,176 um                    1,067,051 um
IR drop                            1.10% / 1.12%                   1.19% (worst rail)
clock-pin slew, TT                 27.3 ps                         38.7 ps
worst tree pin, SS (project,       57.4 ps                         54.8 ps
router's extraction)
clk insertion, mean at the port    362 ps                          361 ps
registers, SS
hold buffers                       8,715                           7,781
mutants, control mutants           28/30, 16/20                    27/30, 16/20
coverage lines / branches          99.5% / 99.2%                   99.5% / 99.2%
=================================  ==============================  ============================

The bench passed at 625 ps (sign-off runs every bench run at the design's period). A third
mutant survives at 625 ps: number 4, ``u_miss.u_table.offered_join[5]`` stuck at 0
(``rtl/belfry_miss_table.sv`` line 71). The testbench is locked for this release, so no test
was added; it is listed as a weakness.

Hold buffers of row i by endpoint class (``make hold-buffers``), against release 1.2:

=====================  ===========  ===========
class                  release 1.2  row i
=====================  ===========  ===========
input ports            3,489        3,596
register to register   5,043        3,972
scan inputs            179          200
macro inputs           0            12
``scan_out`` in shift  4            0
total                  8,715        7,781
=====================  ===========  ===========

The ECO stage's shift step found no port under its margin. The step after the tree mended
168 ends, the register port's inputs into gated ``cfg_clk`` flops, which the functional repair
reads a few ps later through the gate's conditional arc than the shift session and sign-off.

Macro gate enables at SS (``scripts/gate_enables.tcl`` with sign-off's extraction): the worst
is ``u_lane0.u_desc.u_gate.u_cell`` at +59.1 ps (its macro's own ``ce_in`` +130.6 ps); every
bank gate has over +139 ps.

Clock estimates against routed slews at the tree's pins (``make clock-estimate``): trunk pins
read 0.943 of their estimate on average with the flow's former values (p99 1.108, largest
1.209), and 0.988 with the fitted values (p99 1.148); leaf pins 0.962 (p99 1.063).

Run 15: the fixed layout, sign-off's timing, clock and crossing checks
-----------------------------------------------------------------------

Row k is the committed flow at commit 72858e2: ``.ci/run`` on a clean clone of that commit,
with an empty home folder, built a layout whose ECO DEF is byte-identical to row k's. On row
k's build::

    signoff run signoff/belfry_ahf.toml -D build=BUILD --only slack,clocks,crossings -j 4
    PASS  crossings    8 of 8 items passed
    PASS  slack        36 of 36 items passed
    FAIL  clocks       15 of 16 items passed

The clocks check came in after the audit::

    FAIL  clocks  15 of 16 items passed
      fail port_skew/func/SS/clk: 0.031418 ns (at most 0.03125),
        u_miss.u_table.requested[0]$_DFF_P_/CLK at 0.3908, mean 0.3594; 1 of 1112 port registers over
    figures: period_ns=0.625 setup_slack_ns=0.010192 hold_slack_ns=0.000644

One of the registers moved later behind ``miss_ready`` ends 0.17 ps over the port-skew bound
at SS. The cause is in the step: it bounded each register's edge before the move (at most
10 ps past the mean, late), and the buffer then added about 20 ps. The flow's own estimate of
that register after the move was 32.1 ps past the mean (late, so 30.6 ps without the derate),
0.85 ps short of sign-off's figure. Row l measures each register after the move and keeps it
4 ps inside the bound (commit 0730707). The worst
paths in its reports: setup +10.2 ps at SS, +70.4 ps at TT and +99.5 ps at FF in
functional mode; hold +1.5 ps at SS, +1.4 ps at TT and +0.6 ps at FF in both modes. The hold
margin is thin. The project's SLVT check counts 15,164 of 111,575 cells, 13.6%. The
whole sign-off with ``--record``
and the release command from a clean checkout have not run on this layout.
