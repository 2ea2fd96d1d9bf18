Run 3: first routed layout
==========================

The design of commit ce73d67 (synthesis aiming at 80% of the period) with the flow scripts
of commit 40a8716, built at 8 threads. This run decided the clock tree, the scan order and
the replay macros' place, and it is the first that routes.

Three faults of the earlier layout runs were found and fixed on the way.

- The tree's timing repair stopped after 58 s with RSZ-9960 and left -189 ps at SS. The flow
  leaves ``scan_en`` free so that shift paths get hold repair, and the repair counted the
  ``scan_en`` tree (29,551 SE pins) against 690 ps. The flow's constraints now give those
  paths 14 cycles, which is what shift at 10 ns allows. The repair then started from 1,850
  ends and finished at +0.6 ps.
- The tree step added 21,684 hold buffers, 18,969 of them on scan inputs, because neighbouring
  flops of a chain hung on different tree leaves. The chains are now stitched again after the
  tree by a walk of its leaves, and the tree step adds 3,641.
- With the two replay macros side by side, every detailed route left 237 to 456 violations at
  the second one's pin edge. Stacked one above the other, west of the bank rows with their pins
  east, the router leaves none.

The multicycle reached the flow while this run was under way, so synthesis and placement read
the constraints without it and the tree step onward with it. Run 4 is the clean rebuild.

Timing was read on the routed layout with its extracted parasitics, one corner a session:

=======================  ============  ==========
figure                   earlier run   this run
=======================  ============  ==========
setup WNS at SS          -186.3 ps     +2.6 ps
setup TNS at SS          -159 ns       0
hold WNS at FF           -7.8 ps       +2.1 ps
hold buffers at tree     21,684        3,641
router DRC violations    not routed    0
global-route overflow    73 tracks     12 tracks
cells                    110,145       106,527
utilization              66.3%         62.1%
SLVT share of cells      17.0%         14.6%
=======================  ============  ==========

The worst setup end is lane 1's A3 to A4 (the product rows). Every stage within 15 ps of
failing is logic-bound with 12 to 22 gates, and the RTL changes of commits 4fd3437 and
d88be28 shorten most of them. Two weaknesses remain. The global route still overflows by 12
tracks at the replay pins and bank 1's data channel, although every such edge has free tracks
on the layers below, and the lane stages spread over most of the die width instead of keeping
to the plan's thirds. The scan shift simulation passed through all 16 chains of this layout
(38 s) and the equivalence check of its netlist against the RTL passed (52 s). The supply
drop and the sign-off command were not run on it.
