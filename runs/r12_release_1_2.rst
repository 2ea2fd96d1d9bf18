Run 12: release 1.2, the macro clock gates, SIGNOFF PASS
==========================================================

Release 1.2 lowers the block's power at the same function, clocks, ports and footprint (plan,
section Power). Each macro clock pin has a clock gate of its own (RTL of e5d6488), the tree is
built to a clock-path slew limit of 60 ps, and the ECO stage mends the last hold and slew
misses end by end. This run built the layout in a build folder of its own from the committed
scripts and signed it off with ``--record`` at commit 02e61a5.

Layout
------

Synthesis gave 91,145 cells by its own count (91,129 by sign-off's, against 91,164 for
release 1.1), 18 of them the new macro clock gates. The
first layout with the gates (ICGx3, the gates where placement put them) left the macro clock
pins up to 50 um from their gates, and a trial on estimates found the gate size too weak for
the 60 ps bar, as the review had said (finding P1). The layout of record upsizes the gates to
ICGx8DC, puts a BUFx12 at every macro pin more than 20 um from its gate (13 pins), and a
relay halfway along the four feed wires that tap the tree more than 90 um away. The tree
builder reads the constraints' 60 ps clock-path limit; the first routed tree built to it came
out with 30 tree pins over 60 ps at SS (worst 75.8 ps), whose routed slews were about 25%
above the estimates, so the tree is now built to 48 ps on estimates. That costs one level in
the gated subtrees and 43 ps of insertion at SS (sign-off's mean arrival at the port
registers, 319 to 362 ps).

Hold buffers by stage, against release 1.1:

=====================================  ===========  ===========
stage                                  release 1.1  release 1.2
=====================================  ===========  ===========
after the tree (margin 10 ps)          3,720        6,195
global route (margin 10 ps)            2,672        2,516
ECO stage, functional hold             1,069        1
ECO stage, shift hold at the ports     \-           4
total                                  7,461        8,716
=====================================  ===========  ===========

The ECO stage found one endpoint under its 5 ps hold margin and mended it with one buffer at
its pin, and upsized one clock buffer whose routed slew was over 60 ps::

    ECO hold: 1 ends under 5 ps, 1 buffers at their pins
    ECO clock slew: 1 drivers upsized or pins buffered
    ECO shift hold: scan_out[15] 0.94 ps after 4 buffers
    ECO route: 0 violations left
    ECO after: slow setup 24.77 ps, hold 12.86 ps
    ECO after: fast setup 145.28 ps, hold 7.09 ps

The tree after the tree stage's repair needed more hold buffers than release 1.1's (6,195
against 3,720), because the deeper tree moved the clock's mean arrival at the port registers,
against which the hit input ports are budgeted, by about 43 ps at SS. The first whole sign-off of
this layout (without the shift step) failed one item: ``scan_out[15]`` missed hold in shift
mode by 14.5 ps at SS and 7.3 ps at FF. Its chain ends on a ``cfg_clk`` flop, which shift
times against the ``clk`` budget, and the flow and the ECO's repair time functional mode only,
where the two clocks are unrelated. The ECO stage now has a step that times the ports on the
shift constraints and puts buffers in front of a port's driver; it put four before
``scan_out[15]``. Its own estimate of that port's slack reads lower than sign-off's (0.9 ps at
its worst corner after the buffers), so the port has more delay than it needs; its setup in
shift has over 4 ns. Sign-off's ``--only slack`` on the new layout then passed (setup
+30.0 ps, hold +7.2 ps).

``make checks-eco`` on the layout of record passed: floorplan with every macro at release
1.0's place, scan shift through 16 chains of 1,793 to 1,794 flops, clock-path slew at SS, TT
and FF in both modes (clock pins 41.1 ps and tree pins 57.4 ps at SS), banned cells 0, SLVT
8.4%. The routed layout before the ECO stage has one tree pin at 61.5 ps at SS, which the ECO
stage's upsizing mends, so ``make signoff`` now checks the layout of record only. The
equivalence check of the layout with the RTL passed.

Sign-off
--------

``signoff run signoff/belfry_ahf.toml -j 4 --record -D build=BUILD`` (76 minutes,
signoff 1.6d)::

    SIGNOFF PASS belfry_ahf: 30 passed; not applicable: frozen, antenna, levels, record

Every check passed. The ``rebuilt`` check found the abstract and the pin order equal to
release 1.0's (the abstract compared with the clocks' ``USE`` lines mapped back, which is the
one difference), and both of its faults failed it. The goals passed: 134.2 mW against 160 mW,
and 1,818, 1,140 and 389 verdicts per 1,000 cycles at 2%, 10% and 30% of the hits on new
lines. Mutants: 28 of 30 caught, and 16 of 20 in control logic. The two survivors are those of
earlier runs: 7, the Booth digit mutant that ``make proof-booth`` proves equivalent, and 29,
the core reset hold's bit 21. The draw covers the macro wrappers with their new gates. Coverage
99.5% of lines and 99.2% of branches. The drc deck found nothing on its 100 sampled windows
and left 130,137 stock markers unjudged.

Release 1.1 against release 1.2
-------------------------------

Sign-off's own figures unless marked. Release 1.1's are from its release run at ef9b2dd.

============================  ======================  ======================
figure                        release 1.1 (ef9b2dd)   release 1.2 (run 12)
============================  ======================  ======================
power at TT, workload         179.0 mW                134.2 mW
power, macros                 108.4 mW                64.8 mW
power, sequential             31.4 mW                 31.3 mW
power, clock network          17.1 mW                 17.6 mW
power, combinational          22.1 mW                 20.5 mW
power, leakage                2.3 mW                  2.3 mW
setup slack SS / TT / FF      +27.6/+109.8/+151.2 ps  +30.0/+106.4/+147.3 ps
hold slack SS / TT / FF       +24.2/+15.5/+8.7 ps     +13.0/+11.6/+7.2 ps
hold slack in shift, SS / FF  +24.2/+8.7 ps           +13.0/+7.2 ps
synthesized / placed cells    91,164 / 107,984        91,129 / 107,985
cell area                     18,878 um2              18,869 um2
signal wire                   1,140,071 um            1,031,176 um
IR drop VDD / VSS             1.36% / 1.45%           1.10% / 1.12%
clock-pin slew, TT            27.9 ps                 27.3 ps
clock-pin slew, SS (project)  55.0 ps                 41.1 ps
worst tree pin, SS (project)  117.8 ps                57.4 ps
port-register skew of clk     16.4 ps                 18.5 ps
clk arrival SS / TT / FF      319/233/184 ps          362/267/212 ps
cfg_clk arrival SS / TT / FF  203/152/123 ps          172/127/101 ps
mutants, control mutants      93.3%, 80%              93.3%, 80%
coverage lines / branches     99.5% / 99.2%           99.5% / 99.2%
utilization                   62.1%                   62.0%
SLVT share (project)          9.4%                    8.4%
clock gates                   306                     324
flops behind a clock gate     93.5%                   93.5%
hold buffers (all stages)     7,461                   8,716
============================  ======================  ======================

Power by unit and kind
----------------------

``scripts/power_by_unit.py`` on sign-off's per-instance report (mW, the macros' allowance
included):

::

    unit                                      macros  flops and la   clock gates  clock networ  hold buffers  buffers and   combinationa     total
    cache banks                                52.02          1.34          0.10          0.00          0.30          0.57          0.08     54.41
    lane front (A1-A8)                          0.00         11.65          0.04          0.00          0.45          1.97          5.57     19.68
    clock network                               0.00          0.00          0.00         17.16          0.00          0.00          0.00     17.16
    descriptor macros                           9.06          0.00          0.04          0.00          0.00          0.00          0.00      9.09
    lane lookup (A9-A12)                        0.00          5.86          0.02          0.00          0.28          1.09          0.66      7.91
    lane admission, hit queue                   0.00          2.19          0.01          0.00          1.60          0.79          0.53      5.11
    lane filter (A13-A15)                       0.00          2.32          0.01          0.00          0.05          0.83          1.60      4.80
    replay buffer macros                        3.70          0.00          0.01          0.00          0.00          0.02          0.00      3.72
    miss table, allocation, requests            0.00          2.02          0.04          0.00          0.00          0.65          0.86      3.57
    lane request queue                          0.00          1.92          0.02          0.00          0.00          0.40          0.11      2.45
    fill intake                                 0.00          1.01          0.00          0.00          0.41          0.60          0.00      2.03
    park queues, slot pools                     0.00          1.45          0.04          0.00          0.06          0.18          0.07      1.79
    replay control                              0.00          1.43          0.08          0.00          0.00          0.04          0.05      1.60
    ports and unattributed                      0.00          0.00          0.00          0.00          0.00          0.69          0.00      0.70
    resets                                      0.00          0.05          0.00          0.00          0.00          0.00          0.00      0.05
    register port                               0.00          0.03          0.00          0.00          0.00          0.01          0.00      0.04
    cache arbiter, clear                        0.00          0.02          0.00          0.00          0.00          0.00          0.02      0.04
    lane other                                  0.00          0.00          0.00          0.00          0.00          0.00          0.00      0.00
    total                                      64.78         31.29          0.40         17.16          3.15          7.83          9.55    134.16
    instances with power: 108001
    sum 134.16 mW against sign-off's 134.16 mW (-0.00)

The power at the activity of the ``misses`` run's window with 10% of hits on new lines, by
``make power-misses`` on the same netlist and parasitics as sign-off's, is 138.9 mW for
release 1.2 and 182.0 mW for release 1.1 (its workload figure by the same script: 133.1 mW
and 178.4 mW, against sign-off's 134.2 and 179.0 mW).

Enable slack of the macro gates
-------------------------------

Setup slack at SS on the flow's extraction of the layout (functional mode), at each macro
gate's enable and at the same macro's own enable pin (review finding P2). The worst gate
enable has 100.2 ps.

::

    ENA u_cache.u_bank0.u_data0.u_gate.u_cell           129.2  {ce_in 225.6}
    ENA u_cache.u_bank0.u_data1.u_gate.u_cell           159.0  {ce_in 257.0}
    ENA u_cache.u_bank0.u_tag.u_gate.u_cell             205.3  {ce_in 243.6}
    ENA u_cache.u_bank1.u_data0.u_gate.u_cell           161.9  {ce_in 206.3}
    ENA u_cache.u_bank1.u_data1.u_gate.u_cell           116.2  {ce_in 222.5}
    ENA u_cache.u_bank1.u_tag.u_gate.u_cell             198.5  {ce_in 306.4}
    ENA u_cache.u_bank2.u_data0.u_gate.u_cell           190.2  {ce_in 287.9}
    ENA u_cache.u_bank2.u_data1.u_gate.u_cell           187.8  {ce_in 294.0}
    ENA u_cache.u_bank2.u_tag.u_gate.u_cell             159.7  {ce_in 260.7}
    ENA u_cache.u_bank3.u_data0.u_gate.u_cell           120.3  {ce_in 164.3}
    ENA u_cache.u_bank3.u_data1.u_gate.u_cell           125.3  {ce_in 227.3}
    ENA u_cache.u_bank3.u_tag.u_gate.u_cell             105.9  {ce_in 215.0}
    ENA u_lane0.u_desc.u_gate.u_cell                    128.8  {ce_in 201.1}
    ENA u_lane1.u_desc.u_gate.u_cell                    110.3  {ce_in 176.5}
    ENA u_miss.u_replay0.u_read_gate.u_cell             100.2  {wen_in 321.2} {ren_in 93.0}
    ENA u_miss.u_replay0.u_write_gate.u_cell            246.0  {wen_in 321.2} {ren_in 93.0}
    ENA u_miss.u_replay1.u_read_gate.u_cell             100.4  {wen_in 329.0} {ren_in 104.9}
    ENA u_miss.u_replay1.u_write_gate.u_cell            256.4  {wen_in 329.0} {ren_in 104.9}

Wire by net class
-----------------

``make wire-by-class`` (``scripts/wire_by_class.py``), whose total equals sign-off's
``wire_length_um``:

==========  =================  =================  =================
class       release 1.0 (um)   release 1.1 (um)   release 1.2 (um)
==========  =================  =================  =================
clock       129,390            120,598            130,314
hold        42,577             40,775             48,347
scan        4,756              4,848              5,049
data        836,218            973,850            847,465
total       1,012,942          1,140,071          1,031,176
==========  =================  =================  =================

Clock nets include the 13 short nets from a macro gate to its pin buffer. Hold nets are those
driven by or driving a hold buffer; scan nets load only scan inputs; a functional net that
also feeds the next flop's scan input counts as data.

Release 1.0 to 1.1, the wire grew by 127,130 um, all of it in data nets (+137,632 um; clock
-8,792 um, hold -1,802 um). Release 1.2 has 109,000 um less signal wire than release 1.1 (1,031,176 um), nearly all of it in data nets, while clock wire rose by 9,716 um with the deeper tree and hold wire by 7,571 um.

What was not run
----------------

The drc deck ran on its 100 sampled windows of 496, as in every run; the macros' figures rest
on their typical-only Liberty. The flow was not run again from an empty build folder in this
run; the release run does that.
