Run 8: the frozen layout on a 2:1 die, SIGNOFF PASS
=================================================

The die of run 7 was 301.59 x 153.36 um, 1.967 to 1. The unit reserves the die for each of
the 96 copies, so the specification's 2:1 applies to the die, and the locked limits now hold
its area (45,250 to 46,300 um2) and its width over height (1.995 to 2.005). The floorplan
script now derives an exact 2:1 die on the site and row grid: 546 rows of 5,540 sites, a core
of 299.16 x 147.42 um and a die of 303.48 x 151.74 um (46,050 um2), at an estimated 62.1%
(plan, section Outline). The macro rows, channels, pin regions and power grid are found by
query and followed the new outline without change. The supply bumps of the sign-off
configuration moved down 0.81 um to stay about the middle of the die.

The layout was built by ``make final`` at commit cb83955 from an empty build folder. The
flow's final report gave setup +20.8 ps at SS, global route ended with an overflow of one
track on one edge, and detailed routing left no violation. The picture, the worst paths
(a register-port input into ``held_wdata``, a fill input into ``fl_data``) and the congestion
report (at most 37% on M4) showed nothing new against run 7. The equivalence check passed. The
floorplan check failed once, because it held the core and not the die to 2:1 (core 2.029);
it was changed to hold the die to the specification's 1.995 to 2.005, passed 40 of 40, and
failed on the old die (1.9665).

A trial run of the layout groups (``--only logic,timing,layout,decks``) passed all 21 checks
in 56 min. Then ``signoff run signoff/belfry_ahf.toml -j 4 --record`` ran on the same build
at commit 968c9bf, whose layout scripts and RTL are those of cb83955, with the testbench of
a825ffc (63 min, signoff 1.6d)::

    SIGNOFF PASS belfry_ahf: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

================  =============================================================================
check             result
================  =============================================================================
goals             die 303.48 x 151.74 um, 46,050 um2, aspect 2.000; core 299.16 x 147.42 um;
                  2,000 hits per 1,000 cycles; latency 16 cycles
placement, size   61.79% utilization, 106,729 placed cells, 89,802 synthesized
slack             setup +28.1 ps SS (``candidate_bit[3]`` to ``candidate_bit[59]`` in replay
                  control), +117.8 TT, +155.9 FF; hold +5.5 ps FF, +10.1 TT, +16.2 SS (the
                  ``fill_data[177]`` input); output setup +73.0 ps SS; shift hold +5.5 ps FF
clocks            clock-pin slew 24.8 ps TT (at most 60), skew 49 ps, port skew 19.4 ps SS (at
                  most 34.5); mean ``clk`` arrival 299, 219, 174 ps; ``cfg_clk`` 178, 131,
                  103 ps at SS, TT, FF
ir                VDD 1.64% (11.5 mV), VSS 1.91% (13.4 mV), at most 2%
power             174.1 mW at TT, 108.4 mW of it in the macros (stated figures), 16.5 in the
                  clock
routing           1,012,943 um on M2 to M7, 1,221,135 vias, 0 opens, shorts or violations
drc               0 violations on the 100 of 496 windows that the deck ran on; 129,225 markers
                  in 14 stock rules not judged
bench, gatesim    12 runs pass on the RTL, and on the synthesized and routed netlists from three
                  random starts and all ones
mutants           28 of 30 (93.3%), control 15 of 20 (75%)
coverage          99.5% of lines, 99.1% of branches
================  =============================================================================

Against run 7 the die lost 1.62 um of height and gained 1.89 um of width. Setup at SS moved
from +26.3 to +28.1 ps and hold at FF from +6.8 to +5.5 ps. The VSS drop rose from 1.73% to
1.91%, within the limit with 0.09 points left. The worst point is at the lane 1 descriptor
macro (74.3, 13.4 um), 13 um below the lowest row of bumps, whose rows moved down 0.81 um
with the die. ``runs/signoff.csv``
now holds the 23 figures of this run.

Not judged or not run here: the drc deck covers a sample of windows, the macros' timing and
power are estimates from typical-only Liberty, and fanout is limited by neither Liberty nor
the SDC. The project's checks on this layout are in ``make checks`` (see the README).
