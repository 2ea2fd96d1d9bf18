BELFRY-AHF integration notes
============================

BELFRY-AHF is delivered as one hard block on ASAP7, placed once in every ray-tracing unit. It
sits between the intersection unit on its west side and the verdict receiver on its east side,
with the L1 to the north and the unit's register requester to the south. The behaviour at the
ports is fixed by the interface specification. These notes give what the neighbours and the
unit's floorplan, clock tree and power grid must provide, and what the block hands over.

Neighbours
----------

============================  =================================================================
neighbour                     what it must do
============================  =================================================================
intersection unit             Keep a credit count per lane, starting at zero after ``rst_n``,
                              and send a hit only while it holds a credit (interface
                              specification, Hit channel). Reset its credit counters with the
                              block's ``rst_n``.
verdict receiver              Take one verdict per lane in every cycle, because the channel has
                              no back-pressure, and match verdicts to hits by their IDs, because
                              they leave in any order.
L1                            Serve up to 16 outstanding requests, each with its own
                              ``miss_id``, and answer each with one fill of the whole line, in
                              any order. Reset its request state with the block's ``rst_n``,
                              and never answer a request made before that reset.
register requester            Keep to the four-phase handshake in ``cfg_clk`` (interface
                              specification, Register port), and see the rules below.
============================  =================================================================

The intersection unit, the L1 and the block share ``rst_n`` because a core reset makes the
block forget its credits and its outstanding requests. If either partner kept its state, the
sender would hold credits that the block no longer knows of, or a fill for an old request could
write a line under a ``miss_id`` that has since been reused.

Resets
------

The two resets are independent and may come in either order. Both clocks must run while either
reset is low, and each reset must be held low for at least its minimum length (interface
specification, Resets). After ``rst_n`` rises the block spends 256 cycles clearing its tags,
then returns four credits per lane and raises ``fill_ready``. The sender must not count on
credits before that.

The register requester must be reset by ``cfg_rst_n`` or by a reset that covers it. It must hold
``reg_req`` low while ``cfg_rst_n`` is low, so that the core sees any access in progress
abandoned. Apart from its own reset it must never lower ``reg_req`` before ``reg_ack`` has risen.
A register access may start in the first ``cfg_clk`` cycle after either reset rises, and it is
acknowledged once the core is out of reset and the tag clear has finished.

Register accesses during traffic
--------------------------------

A descriptor write or read, a seed write and an invalidate drain the core. Hits that the block
has already seen finish with the old state, and later hits wait in the hit queue until the
access is acknowledged. The sender runs out of credits during a long drain and stops by itself.
An invalidate adds the 256-cycle clear to the drain. Hits that wait behind a drain do not keep
the latency bound of the interface specification.

A hit sent between the rise of ``reg_req`` and the rise of ``reg_ack`` may see either the old or
the new state. A sender that needs a definite outcome, for example after changing a descriptor
that hits in flight use, must keep the affected lanes idle over that window. Status reads do not
drain and can be made at any time.

Port timing
-----------

The block's constraints assume the following budgets outside it, relative to the clock at the
block's port registers. The integrator must meet them on the unit's side.

===================================================  ========  ===============  ================
ports                                                clock     input delay      output delay
===================================================  ========  ===============  ================
``hit_valid``, ``hit_data``                          clk       275 ps           \-
``hit_credit``                                       clk       \-               310 ps
``verdict_valid``, ``verdict_data``                  clk       \-               310 ps
``miss_valid``, ``miss_line``, ``miss_id``           clk       \-               345 ps
``miss_ready``, ``fill_valid``, ``fill_id``,         clk       380 ps           \-
``fill_data``
``fill_ready``                                       clk       \-               half period
``reg_*``                                            cfg_clk   half period      half period
``scan_*`` in functional mode, every port in shift   own       half period      half period
===================================================  ========  ===============  ================

Every output is driven from a flop (interface specification, Ports). ``rst_n`` and
``cfg_rst_n`` are asynchronous at the pins and pass synchronizers inside the block.

Pins
----

==========  ============================================================================
edge        pins
==========  ============================================================================
west        ``hit_valid[0]``, ``hit_credit[0]`` and ``hit_data[319:0]`` in the north half,
            ``hit_valid[1]``, ``hit_credit[1]`` and ``hit_data[639:320]`` in the south half
east        ``verdict_valid[0]`` and ``verdict_data[63:0]`` in the north half,
            ``verdict_valid[1]`` and ``verdict_data[127:64]`` in the south half
north       ``miss_*`` and ``fill_*``, over the span of the cache banks
south       ``clk``, ``rst_n``, ``cfg_clk`` and ``cfg_rst_n`` within 5 um of the centre,
            ``reg_*`` west of them, ``scan_*`` east of them
==========  ============================================================================

Pins on the west and east edges are on M4 and M6, and pins on the north and south edges on M5
and M7. Each lane's half of the west and east edges stops 0.5 um short of the middle. The
exact position of every pin is in the pin-order view below. The neighbours should order their
own pins to match, because the 640 hit bits in particular leave no tracks for crossing wires.
The block's outline and pins are fixed at the frozen database, and the ECO for the late kit
update does not move them. The outline is sized from the synthesized netlist and is fixed with
the RTL freeze: a die of 301.59 x 153.36 um around a core of 297.27 x 149.04 um.

Clocks
------

``clk`` is the 1.45 GHz core clock and ``cfg_clk`` the 250 MHz register-port clock. They are
asynchronous to each other, and every crossing between them is inside the block. The block
builds its own ``clk`` tree from the south-centre pin, and the port budgets above are relative
to the mean arrival of ``clk`` at its port registers. The block's insertion delay is given in
its Liberty view, and the unit's tree balances the block's ``clk`` pin against the neighbours'
registers with it. On the routed layout of run 7 sign-off measured a mean ``clk`` arrival at
the port registers of 300 ps at SS, 220 ps at TT and 175 ps at FF, and the project's clock
report gives the spread by corner. In scan shift both clocks run at 100 MHz with ``scan_en``
at 1.

Power and scan
--------------

The block takes its supplies from its M9 straps, 1.7 um wide, whose pairs of VDD and VSS
repeat every 5.4 um. The block's sign-off assumes bumps 43.2 um apart on each rail, in three
rows 43.2 um apart about the middle of the die, each a 16 um pad over a strap. The block keeps
its own static drop within 2% per rail, measured from those points (1.69% on VDD and 1.73% on
VSS at TT, with 178 mW), so the drop in the unit's grid above them comes on top and must be
budgeted at the unit's level. Signals inside the block use M2 to M7 only.

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, of 1,790 or 1,791 flops
on the routed layout of run 7. Each ``scan_out`` is driven by a buffer. Fifteen of the
chains invert the shifted data and one does not. Their lengths and order are in the layout's scan report, which comes with the hand-off. In
functional mode ``scan_en`` must be 0.

Hand-off views
--------------

The views below are to be built from the ECO database on the updated kit. The ECO does not
exist yet. The layout flow already writes the GDS, the netlist, the SPEF and the scan report
of the routed layout, and ``make views`` is meant to write the abstract and the timing views
from it, but has not been run yet. The pin-order view has no target yet.

=============  ==================================================================
view           content
=============  ==================================================================
GDS            the block's layout merged with the kit's cells. The kit's SRAM macros are
               abstracts without layout, so they appear as empty cells.
LEF            abstract with outline, pins and routing obstructions
Liberty        timing view of the block at the slow and the fast corner
netlist        the final Verilog netlist, scan chains included
SPEF           extracted parasitics of the final layout at both corners
SDC            the block's constraints for functional mode and for scan shift
pin order      every pin with its edge, layer and position
scan report    every chain with its length and order
=============  ==================================================================

Estimates
---------

The kit's SRAM macros have a typical Liberty view only, which sign-off derates by 10%. Every
timing figure that depends on a macro, the block's own Liberty view included, is therefore an
estimate. The macro powers used for the IR-drop check (3 mW per data macro, 1.5 mW per other
macro) are assumptions of the requirements, not measurements.
