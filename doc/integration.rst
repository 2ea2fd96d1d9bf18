BELFRY-AHF integration notes
============================

BELFRY-AHF is delivered as one hard block on ASAP7, placed once in every ray-tracing unit. It
sits between the intersection unit on its west side and the verdict receiver on its east side,
with the L1 to the north and the unit's register requester to the south. The behaviour at the
ports is fixed by the interface specification. These notes give what the neighbours and the
unit's floorplan, clock tree and power grid must provide, and what the block hands over.

Release 1.6
-----------

Release 1.6 is a new layout, with new base layers, of release 1.5's function and one mend in
the cache. The mend needs 302 flops and four 256-to-1 multiplexers, far more than the base's
spare cells hold, so it could not be a metal-only change. For the integrator and the driver:

- Cache: the cache keeps, for every set, which way was filled last. With both ways of a set
  valid and neither held, a new line replaces the line filled first, so while only two lines
  of a set are used and no waiting hit holds another line of it, each misses at most once
  more and then both stay (interface specification, Descriptors and texture layout). In
  release 1.5 a full set always
  replaced its lower way, so two lines of a set used in turn missed every time once the set
  had held two other lines. Verdicts are unchanged; only how often hits miss, and so the
  traffic to the L1, changes.
- Size: 256 flops hold the ways filled last, one copy that all four banks read.
- Scan: each ``scan_in`` now drives a buffer, and the chains hold 1,813 or 1,814 flops (Scan
  below).
- Layout: the outline, macro places, pins, pin order and supply straps are release 1.0's, and
  the abstract and pin order are compared with release 1.0's in sign-off. The base layers
  carry 102 islands of 24 spare cells. Timing, power and the port budgets are as the run
  record of release 1.6 gives them, and the views (``make views``) are built from its layout
  of record.

Release 1.5
-----------

Release 1.5 is a new layout, with new base layers, of release 1.4's function and three mends at
the ports. For the integrator and the driver:

- Register 129 is write-one-to-clear in every part of release 1.5, by the RTL; there is no
  silicon of release 1.5 without the clear.
- Cache: a new line takes an empty way of its set before it replaces a line, so a set with an
  empty way keeps two lines that are used in turn. Before, a set whose lines no parked hit
  held kept one line, and two lines of one set used in turn missed every time. A full set
  still replaced its lower way (mended in release 1.6). Verdicts are unchanged; only how
  often hits miss, and so the traffic to the L1, changes.
- Credits: a hit sent in the cycle in which a credit pulse is on ``hit_credit`` is sent without
  a credit, as the interface specification (Hit channel) always said, and is now dropped with
  the protocol error bit set. Before, it was taken, and the sender then held five credits for a
  queue of four. A sender that counts credits as the specification says sees no change.
- Register port: an access whose ``reg_ack`` rose is complete, and is not applied or
  acknowledged again when ``rst_n`` comes while the requester still holds ``reg_req``.
  ``reg_ack`` stays low until ``reg_req`` falls. An access whose ``reg_ack`` had not risen by
  the third ``cfg_clk`` edge after ``rst_n`` falls is still served again after the tag clear.
- Layout: the outline, macro places, pins, pin order and supply straps are release 1.0's, and
  the abstract and pin order are compared with release 1.0's in sign-off. The base layers
  carry 97 islands of 24 spare cells for later metal-only changes (plan, Spare cells and
  metal-only changes). Timing, power and the port budgets are as the run record of release 1.5
  gives them, and the views (``make views``) are built from its layout of record.

Release 1.4
-----------

Release 1.4 makes the protocol error bit of register 129 write-one-to-clear, by a change in
metal only on new base layers that carry spare cells. For the integrator and the driver:

- Register 129: a write with bit 0 set clears the protocol error bit; the write's other bits
  are ignored, a write with bit 0 clear changes nothing, and a write to 129 does not drain the
  core. An error event on the pins before the clearing write's ``reg_req`` rises is cleared,
  one after its ``reg_ack`` rises is kept, and one in between may come out either way
  (interface specification, Register port). ``reg_rdata`` is undefined while a write is
  acknowledged. Silicon of the base layers alone (without the change) ignores writes to 129
  as release 1.3 does, and no register tells the two apart: a driver must learn the release
  from the part it runs on (design review, W8).
- Base layers: release 1.3's RTL, laid out again with 99 islands of 24 spare cells each
  (2,376 spares, 271.4 um2, 1.4% of the placed cell area) and 42 well taps beside the islands
  in the macro channels. Utilization is 63.7% of the core with the spares and 63.1% without.
  The outline, macro places, pins, pin order and supply straps are release 1.0's, as for every
  release, and the abstract and pin order are compared with release 1.0's in both sign-off
  runs.
- Masks: the change alters V1 to V6 and M2 to M7, and holds every base layer, M1, V7, M8, V8
  and M9 (``make metal-masks`` at commit bf4776e, which compares the base's and the change's
  GDS layer by layer). It uses five of the spares (three NAND2, a NOR2 and a NOR3 of one island beside the
  register port), adds no cell and moves none.
- Spares left for later changes: 2,371. Every island keeps its flop, its clock gate, its
  buffers and most of its gates; the island beside the register port gave up five gates (plan,
  Spare cells and metal-only changes). A later
  change that uses a spare flop must clock it from a leaf of its own clock branch and time that
  leaf's sinks again.
- Timing, power and the port budgets are as the run record of release 1.4 gives them for the
  base and for the change; its views (``make views`` at commit bf4776e) are built from the
  change's database.

Release 1.3
-----------

Release 1.3 is the 1.6 GHz speed grade: the same block closes at a ``clk`` period of 625 ps
at SS, with the same function, ports, latency, footprint and port budgets in picoseconds, and
the same layout serves the 1.45 GHz part at 690 ps with more slack. For the integrator:

- Unchanged: the RTL (release 1.2's), the function at the ports, the outline, the macro
  places, every pin with its edge, layer, position and order, the supply straps, the resets
  (the core reset hold stays 24 cycles, and ``rst_n`` must still be low for 32 ``clk``
  cycles), the register map and every protocol. The abstract and the pin order are compared
  with release 1.0's in every sign-off run.
- The period: ``clk`` is 625 ps in the views' constraints. Port budgets given in picoseconds
  keep their values (Port timing, below); those set at half a period follow it: ``fill_ready``
  and the scan ports have 312.5 ps, and ``rst_n`` has an input delay of 312.5 ps and a bound of
  937.5 ps to its synchronizer. The views (``make views``) are written at 625 ps. A 1.45 GHz
  part times the same views with its own period; every path then has 65 ps more: setup at SS
  reads +73.9 ps at 690 ps against +8.9 ps at 625 ps, and hold is unchanged (+3.0 ps at FF),
  by ``make timing-at-period`` on release 1.3's layout with sign-off's extraction (run 16's
  build).
- Power at TT on the workload: 144.8 mW at 1.6 GHz (sign-off, run 16) and 134.3 mW at 1.45 GHz
  by the project's script on the same layout and extraction (``make power-workload
  POWER_PERIOD_NS=0.69``; its 1.6 GHz figure is 143.9 mW). Release 1.2 drew 134.2 mW at
  1.45 GHz. The figures include the requirements' fixed macro allowance and rest on the
  macros' typical-only Liberty; leakage is 2.35 mW at TT.
- Insertion delays: the tree is shaped as before, and the mean arrivals under Clocks are
  release 1.3's (run 16): 360 ps at SS against release 1.2's 362 ps. Eleven registers behind
  ``miss_ready`` are clocked about 20 ps after the others; sign-off's port-register skew is
  25.6 ps at SS, within the 31.25 ps (5% of the period) that the budgets allow about the mean.
- Port timing: every budget in picoseconds is unchanged (table under Port timing). The worst
  setup path at 625 ps runs from ``miss_ready`` (+8.9 ps at SS), so that budget has no room to
  grow on this layout; the worst hold paths are ``fill_data`` inputs (+3.0 ps at FF) with the
  minimum input delay of 0 ps.
- Scan: every chain starts and ends on a ``clk`` flop. The 145 ``cfg_clk`` flops sit in the
  middle of chain 0, behind a lockup latch on each side (Scan, below).

Release 1.2
-----------

Release 1.2 lowers the block's power at the same function, clocks, ports and footprint. Each
SRAM macro's clock pin now has a clock gate of its own, which passes the clock only in cycles
in which the macro is accessed. For the integrator:

- Unchanged: the function at the ports, the outline, the macro places, every pin with its
  edge, layer, position and order, the supply straps, the port budgets, the resets, the
  register map and every protocol. The abstract and the pin order are compared with release
  1.0's in every sign-off run, as before, except for the two lines named below.
- Power at TT: 134.2 mW on the workload (sign-off, run 12), against 179.0 mW for
  release 1.1. With 10% of the hits on new lines (the ``misses`` run's steady window,
  ``make power-misses``) the block draws 138.9 mW, against 182.0 mW for release 1.1 by the
  same script on release 1.1's layout of record. A frame that parks many hits clocks the
  replay buffer and the banks more, so the per-copy budget should use the miss-heavy figure.
  Every figure includes the requirements' fixed macro allowance and rests on the macros'
  typical-only Liberty, so it is an estimate.
- Changed in the views: the abstract marks ``clk`` and ``cfg_clk`` as ``USE CLOCK`` (release
  1.0 and 1.1 said ``USE SIGNAL``, which is the only difference from release 1.0's abstract);
  the Liberty area is the block's footprint, 46,050.06 um2, instead of the cells' 26,995.6 um2;
  each Liberty carries the block's leakage at its corner (``cell_leakage_power``: 3.99 mW at
  SS, 2.29 mW at TT, 2.19 mW at FF, of which 2.06 mW is the macros' typical figure at every
  corner); each reset port has one setup arc to the clock that its input delay refers to
  (``rst_n`` to ``clk``, ``cfg_rst_n`` to ``cfg_clk``), carrying the block's own bound, which
  is also given as the attribute ``reset_max_delay`` (1,035 ps and 6,000 ps in functional
  mode). Time the top with propagated clocks against these arcs.
- Changed in the clock tree: every clock pin of the block's trees is now held to 60 ps at
  every corner, and the tree has one or two more levels, so the insertion delays below are
  run 12's. The GDS carries zero dates, so two builds of one layout are byte-identical.

Release 1.1
-----------

Release 1.1 changes how the miss unit allocates its entries under steady misses, and it is
laid out on the late kit update from synthesis on. For the integrator:

- Unchanged: the outline (die 303.48 x 151.74 um), the macro places, every pin with its edge,
  layer, position and order, the supply straps, the port budgets, the clocks, the resets, the
  register map and every protocol. The LEF abstract and the pin-order view are equal, byte for
  byte, to release 1.0's, which sign-off's ``rebuilt`` check compares in every run, and the
  floorplan check holds each macro to its release 1.0 place.
- Changed at the ports: only timing of verdicts under misses. Verdict order was already free.
  Hits that miss while the miss table is short are now served in turn with a bound on how many
  others go first (interface specification, Where requests meet), and the block gives 1,140
  and 389 verdicts per 1,000 cycles where 10% and 30% of the hits need a new line, against
  390 and 147 before (L1 latency 100 cycles).
- Changed in the views: the Liberty views are timed on the updated kit, shift-mode Liberty is
  added for each corner, and the insertion delays and drop below are run 11's.
- Changed for the supply: the block's drop is now computed with each bump feeding three straps
  of its rail (Power, below). A unit that connects each bump to one strap only must check the
  drop again.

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

The two resets are independent and may come in either order. Both are asynchronous at the
pins and pass a two-flop synchronizer in each clock that they serve. The interface
specification, section Resets, gives their minimum lengths and says when either clock may
stop. After ``rst_n`` rises the block clears its tags before it returns its credits and raises
``fill_ready`` (interface specification, section Hit channel). The sender must not count on
credits before that.

The register requester must be reset by ``cfg_rst_n`` or by a reset that covers it. It must hold
``reg_req`` low while ``cfg_rst_n`` is low, so that the core sees any access in progress
abandoned. Apart from its own reset it must never lower ``reg_req`` before ``reg_ack`` has risen.
The interface specification, section Resets, says how soon after either reset an access may
start and when it is acknowledged.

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
drain and can be made at any time. How soon they are acknowledged and which error events they
show is given in the interface specification, sections Register port and Where requests meet.

Port timing
-----------

The block's constraints assume the following budgets outside it. Each is relative to the clock
at the block's port registers, that is to the register whose arrival is nearest the mean
arrival of that clock (``-reference_pin`` in the SDC views). The integrator must meet them on
the unit's side. Every minimum input and output delay is 0.

=================================================  ========  =================  =================
ports                                              clock     input delay (max)  output delay (max)
=================================================  ========  =================  =================
``hit_valid``, ``hit_data``                        clk       275 ps             \-
``hit_credit``                                     clk       \-                 310 ps
``verdict_valid``, ``verdict_data``                clk       \-                 310 ps
``miss_valid``, ``miss_line``, ``miss_id``         clk       \-                 345 ps
``miss_ready``, ``fill_valid``, ``fill_id``,       clk       380 ps             \-
``fill_data``
``fill_ready``                                     clk       \-                 312.5 ps
``reg_req``, ``reg_we``, ``reg_addr``,             cfg_clk   2,000 ps           \-
``reg_wdata``
``reg_ack``, ``reg_rdata``                         cfg_clk   \-                 2,000 ps
``scan_en``, ``scan_in``                           clk       312.5 ps           \-
``scan_out``                                       clk       \-                 312.5 ps
=================================================  ========  =================  =================

``rst_n`` and ``cfg_rst_n`` have an input delay of half their clock's period (312.5 ps and
2,000 ps) and no hold check, and their paths to the synchronizers are bounded at one and a half
periods in all (937.5 ps and 6,000 ps). In scan shift both clocks run at 100 MHz from one
source, and every port has half the period (5,000 ps) in each direction. The SDC drives every
input with ``BUFx4_ASAP7_75t_L`` and loads every output with 4 fF, or 10 fF on ``miss_valid``,
``miss_line``, ``miss_id``, ``reg_ack`` and ``reg_rdata``. Every output is driven from a flop
(interface specification, Ports).

Pins
----

The block is a die of 303.48 x 151.74 um around a core of 299.16 x 147.42 um. Outline and pins
are fixed at the frozen database, and the ECO for the late kit update does not move them. The
1,241 signal pins are on M4 and M6 along the west and east edges and on M5 and M7 along the
north and south edges. Signals inside the block use M2 to M7 only. The table below summarizes
the pin-order view of the frozen database, in which each edge is numbered from its west end
(north and south) or its south end (west and east).

=====  =========  ===================================================  ====================
edge   order      pins                                                 position (um)
=====  =========  ===================================================  ====================
west   1-322      ``hit_valid[1]``, ``hit_credit[1]``,                 y 1.93 to 75.28
                  ``hit_data[639:320]`` (lane 1)
west   323-644    ``hit_valid[0]``, ``hit_credit[0]``,                 y 76.43 to 150.92
                  ``hit_data[319:0]`` (lane 0)
east   1-65       ``verdict_valid[1]``, ``verdict_data[127:64]``       y 2.32 to 75.28
east   66-130     ``verdict_valid[0]``, ``verdict_data[63:0]``         y 76.43 to 149.52
north  1-256      ``fill_data[255:0]``                                 x 104.21 to 201.23
north  257-291    ``miss_valid``, ``miss_ready``, ``miss_id[3:0]``,    x 219.15 to 221.00
                  ``miss_line[22:0]``, ``fill_valid``,
                  ``fill_ready``, ``fill_id[3:0]``
south  1-139      ``reg_*``                                            x 44.82 to 63.66
south  140-143    ``cfg_clk``, ``cfg_rst_n``, ``rst_n``, ``clk``       x 146.80 to 150.92
south  144-176    ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``   x 156.78 to 291.56
=====  =========  ===================================================  ====================

Within a group the bits are not in index order, because the pin placer ordered them for wire
length. The exact edge, order, layer and position of every pin is in the
pin-order view. The neighbours should order their own pins to match, because the 640 hit bits
in particular leave no tracks for crossing wires.

Clocks
------

``clk`` is the 1.6 GHz core clock (625 ps; the 1.45 GHz part runs the same layout at 690 ps)
and ``cfg_clk`` the 250 MHz register-port clock (4 ns). They are asynchronous to each other, and every crossing between them is inside the
block. The block builds its own trees from the south-centre pins, and the port budgets above
are relative to the mean arrival of each clock at its port registers. The unit's tree must
balance the block's clock pins against the neighbours' registers with the insertion delays
below. Each Liberty view also carries the minimum and maximum insertion delay of its corner, as
a function of the slew at the clock pin.

===========  ======  ==================================  ================
clock        corner  mean arrival at the port registers  measured by
===========  ======  ==================================  ================
``clk``      SS      360 ps                              sign-off, run 16
``clk``      TT      266 ps                              sign-off, run 16
``clk``      FF      212 ps                              sign-off, run 16
``cfg_clk``  SS      159 ps                              sign-off, run 16
``cfg_clk``  TT      118 ps                              sign-off, run 16
``cfg_clk``  FF      94 ps                               sign-off, run 16
===========  ======  ==================================  ================

Run 16 is the sign-off of release 1.3's database, the one handed off. Release 1.2 (run 12) had
362, 267 and 212 ps for ``clk`` and 172, 127 and 101 ps for ``cfg_clk``. Release 1.1 (run 11)
had 319, 233 and 184 ps for ``clk`` and 203, 152 and 123 ps for ``cfg_clk``, and release 1.0's
ECO database (run 9) had 309, 226 and 180 ps and 183, 134 and 106 ps.

Power
-----

The block takes its supplies only from its M9 straps, which are the ``VDD`` and ``VSS`` pins of
the abstract. There are 55 ``VDD`` and 56 ``VSS`` straps, each 1.7 um wide and running from y =
2.15 um to y = 149.59 um. The straps alternate between ``VSS`` and ``VDD`` every 2.7 um
(centres), from a ``VSS`` strap at x = 3.16 um to one at x = 300.16 um. The block's sign-off
feeds the grid from bumps on these straps, as follows.

=====  ================================================  ================================
rail   bump centres, x (um)                              rows, y (um)
=====  ================================================  ================================
VDD    11.26, 54.46, 97.66, 140.86, 184.06, 227.26,       32.67, 75.87, 119.07
       270.46
VSS    35.56, 78.76, 121.96, 165.16, 208.36, 251.56,      32.67, 75.87, 119.07
       294.76
=====  ================================================  ================================

Each bump is a 16 um pad over three straps of its rail, the one at its centre and the one
5.4 um to either side. It feeds each of them at three points, at its row and 6 um above and
below it, which makes 21 bumps and 189 points a rail. A bump at x = 78.76 um and y = 32.67 um,
for example, feeds the ``VSS`` straps at x = 73.36, 78.76 and 84.16 um, each at y = 26.67,
32.67 and 38.67 um. The unit must connect its supply at these points, or the block's drop must
be checked again with the unit's own points.

The requirements hold the static drop of each rail within 2%. The block is signed off against
the whole of that limit, measured from the bump points above, at the workload's power.
Release 1.3 (run 16) drops 1.18% on ``VDD`` (8.24 mV, at the lane 0 descriptor macro) and
1.19% on ``VSS`` (8.36 mV, at the lane 1 descriptor macro) at the 1.6 GHz workload's power;
release 1.2 (run 12) dropped 1.10% and 1.12%. Release 1.1 (run 11), whose
macros were clocked in every cycle, dropped 1.36% on ``VDD`` (9.5 mV, at the upper replay
macro) and 1.45% on ``VSS`` (10.1 mV, at the lane 1 descriptor macro); a miss-heavy frame,
which clocks the replay and descriptor macros more, lies between the two. Release 1.0 was signed off with each bump
feeding its own strap alone, at 1.64% on ``VDD`` and 1.91% on ``VSS`` (run 9). Drops add
across levels, so a top level must leave the block its 2% of each rail at the block's M9 pins,
and the drop of the unit's network up to those points, package and bumps included, comes on
top of it. For example, a unit held to 3% from the package may drop at most 1% of its own up
to the block's straps.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted with ``scan_en``
at 1 and both clocks at 100 MHz in phase. In functional mode ``scan_en`` must be 0. Each
``scan_in`` drives a buffer and each ``scan_out`` is driven by one. The chains below were
traced through the netlist of release 1.6's layout of record with the project's chain tracer (``scripts/scan_chains.py``),
against the stitch's report that comes with the hand-off, and shifted in simulation (``make
checks-eco``). Every scan flop stores its data inverted, so a chain passes its data true or
inverted by the parity of its flops and inverters.

===========================  ===========  ==================================================
chains                       flops        at ``scan_out``
===========================  ===========  ==================================================
0                            1,813        inverted; holds the ``cfg_clk`` flops in its
                                          middle, behind a lockup latch on each side
1, 2, 4, 5, 7, 8, 10, 11,    1,813 each   inverted
13, 14
3, 6, 9, 12, 15              1,814 each   true
===========================  ===========  ==================================================

Hand-off views
--------------

``make views`` builds the views into ``build/views`` from the ECO database on the updated kit,
and ``make views VIEWS_VARIANT=base`` builds them from the frozen database on the installed kit.
The router writes them in separate sessions, one for each Liberty corner and each mode. The
build fails on a missing or empty view, or on one without its main content, for example an
abstract without supply pins or obstructions, or with a pin count other than the pin order's.
Every file says in its first line that it is generated and by which script, except the GDS,
whose source the ``MANIFEST`` file names beside the size and SHA-256 sum of every view.

==============================  ==============================================================
file                            content, and how it is made
==============================  ==============================================================
``belfry_ahf.gds``              The layout merged with the kit's cells, a byte copy of the
                                flow's ``6_final.gds``. The kit's SRAM macros are abstracts
                                without layout, so they appear as empty cells.
``belfry_ahf.lef``              Abstract from ``write_abstract_lef -bloat_occupied_layers``:
                                outline, the 1,241 signal pins, ``VDD`` and ``VSS`` on M9, and
                                obstructions over the whole outline on every layer that the
                                block uses (M1 to M9). The unit routes nothing over the block.
``belfry_ahf_ss.lib``,          Timing views of functional mode at SS, TT and FF, from
``belfry_ahf_tt.lib``,          ``write_timing_model``. Each corner has a session of its own
``belfry_ahf_ff.lib``           with that corner's Liberty only, because with several corners
                                loaded the fast view would get the slow clock-to-output. The
                                session reads the layout, that corner's SPEF and the functional
                                SDC without its ``set_driving_cell``, because the model would
                                otherwise count the driver of the clock pin into every arc.
``belfry_ahf_shift_ss.lib``,    Timing views of scan shift mode at SS, TT and FF, written the
``belfry_ahf_shift_tt.lib``,    same way from the shift SDC. That copy also leaves out the
``belfry_ahf_shift_ff.lib``     case analysis of ``scan_en``, so that ``scan_en`` gets setup
                                and hold arcs to both clocks, which the unit needs to time
                                its scan enable tree into the capture edge. The other arcs
                                equal the functional view's, because the model keeps every
                                timing check whatever a mode holds constant, and only the
                                minimum periods differ.
``belfry_ahf.v``                The hand-off netlist from ``write_verilog``, without taps,
                                fill and decaps. It contains the scan chains.
``belfry_ahf_physical.v``       Every instance with its ``VDD`` and ``VSS`` connections, for
                                LVS and physical checks at the unit.
``belfry_ahf_ss.spef``,         Parasitics from one ``extract_parasitics`` with the kit's
``belfry_ahf_tt.spef``,         rules. ASAP7 has one set of rules, so the three files are the
``belfry_ahf_ff.spef``          same and the corners differ only in their Liberty.
``belfry_ahf_func.sdc``,        The committed constraints of each mode as ``write_sdc`` writes
``belfry_ahf_shift.sdc``        them after reading them on the layout at SS and FF, as
                                sign-off does. They stand alone, with every reference pin
                                named. Times are in ps and capacitances in fF.
``belfry_ahf_pins.csv``         The pin order: name, direction, edge, order along the edge,
                                layer and centre of every signal pin, read from the database.
``belfry_ahf_scan_chains.rpt``  The stitch's report: each chain's length, clock domains and
                                first and last flop.
==============================  ==============================================================

The timing views leave out the constraints that name ``-to`` or ``-through``, which are the
bounds between the two clocks inside the block and do not reach a port. ``scan_en`` has arcs
in the shift views only, because functional mode holds it at 0. ``make views`` on the ECO
database of run 9, in a build folder of its own, took 81 to 86 s in all in three runs, with 10
to 18 s and at most 1.3 GB for each Liberty session. Its functional views were byte for byte
those of release 1.0's build.

ECO for the kit update
----------------------

Release 1.0's ECO database holds no cell that the kit update bans, and the ECO's first step,
which swaps each banned cell for an allowed one of the same function, found none in its frozen
layout.
``make eco-swap-case`` exercises that step. It plants one cell of each banned class into a copy
of the frozen routed database, routes it again, runs the ECO's swap step on it with the
updated kit, and compares the result with ``tests/cases/eco_swap_case/expected.txt``. The
frozen netlist has no cell with the function of AOI333 or OAI333, so each of those replaces an
AO332 or OA332 gate together with the inverter that is its only load, with the new third input
of the last group on the net of the second, which keeps the logic.

=====================  ============================  ==========================================
ban                    planted in place of           swapped to
=====================  ============================  ==========================================
SLVT scan flop         ``SDFHx1_ASAP7_75t_L``        its LVT twin
xp33 inverter          ``INVx1_ASAP7_75t_L``         ``INVx1`` of the same Vt
xp67 inverter          ``INVx1_ASAP7_75t_SL``        ``INVx1`` of the same Vt
xp67 hold buffer       a ``BUFx2`` hold buffer       ``BUFx2`` of the same Vt
AOI333                 ``AO332x1`` and its inverter  ``AO333x1`` and a new ``INVx1``
OAI333                 ``OA332x1`` and its inverter  ``OA333x1`` and a new ``INVx1``
=====================  ============================  ==========================================

The census finds the six planted cells, and none after the swap. Sign-off's frozen check finds
no change of logic, ports or clock tree, either against the planted database or against the
frozen one, and counts 6 cells resized and 2 added against the planted one. Its equivalence
check proves the swapped netlist equal to the synthesized one, with ``scan_en`` at 0. The
frozen check fails on placement, because ``AO333x1`` is one site wider than ``AOI333xp33`` and
the planted gate had neighbours on both sides, so the swap moved it three rows up. A kit update
that leaves such a cell in a dense row needs that move listed among the ECO's frozen
exceptions, with its reason. The swap changed no slack at either corner. The case took 6.5 to
7.5 minutes in two runs on release 1.0's frozen database, most of it in the two sign-off runs.

Estimates
---------

The kit's SRAM macros have a typical Liberty view only, which sign-off derates by 10%. Every
timing figure that depends on a macro, the block's own Liberty views included, is therefore an
estimate. The timing views carry no derate, because the unit applies its own. The macro powers
used for the IR-drop check (3 mW per data macro, 1.5 mW per other macro) are assumptions of the
requirements, not measurements.
