BELFRY-AHF design review
========================

The plan was reviewed before any design work, against the requirements alone, by reviewers who
had no part in it. Each of them worked concrete cases through the plan and reported only faults
that they could show. Findings 1 to 16 come from that review. A second review of the
microarchitecture as decided gave cases R1 to R5. Every fix below is in the plan, the interface
specification and the RTL.

A cover names a testbench run (see the verification plan), a protocol model, a project check
or a layout figure. Every run named below passed in the whole sign-off of run 8 (commit
968c9bf, the frozen RTL of 821ba17), and the layout figures are sign-off's own from that run.
The models were run by ``make model`` on 2026-12-24, with the pipeline model on the RTL's join
rule.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - cover
   * - 1
     - After an invalidate, coherent rays miss on both lanes in the same cycle. The replay
       buffer takes one entry a cycle, and A13 cannot stall, so one of the two hits is lost.
     - serious
     - A park queue per lane, in flops, feeds the single write port one hit a cycle and is
       counted by admission. One ready hit a cycle is read out.
     - ``cold`` (both lanes miss every cycle from a cold cache, each verdict checked exactly
       once), park-queue overflow assertion
   * - 2
     - The first hit after reset reads a tag word that was never written, and a random valid
       bit with a matching tag returns wrong texels.
     - serious
     - After every core reset the tag clear writes all 256 sets of the four tag macros before
       the first credit is returned.
     - four-state reset simulation (no control output unknown after both resets), ``resets``
   * - 3
     - A hit decides to retry because both ways of its set are held, and the last entry of
       that set is released in the same cycle, before the hit is parked. Nothing wakes it and
       a later drain hangs. Later hits can also take every freed way first.
     - serious
     - Each park-queue entry keeps a sticky woken bit, and a wake in the cycle of the
       slot-table write counts too. The oldest failing hit becomes the priority holder.
     - pipeline model (``WAKE_BEATS_WRITE``), ``sets`` (three lines of one set)
   * - 4
     - With a texture 2048 texels wide, vertical neighbours share a set. One hit chooses the
       way of line B as victim for line A, a second hit then finds B present and holds it,
       and A's fill evicts B, so the second hit misses on every replay.
     - serious
     - A victim way stays reserved by its entry, a present line in a reserved way counts as
       missing, and at most one lane allocates in a cycle, so the lanes never pick one victim.
     - pipeline model (every held line is cached), ``sets`` (vertical neighbours in one set)
   * - 5
     - The core acknowledges a status read, a core reset then clears the read data, and
       ``reg_ack`` still rises with zero data. A register-port reset during a drain lets the
       core apply an address that the requester no longer holds.
     - serious
     - ``reg_ack`` and its synchronizer are held clear under either reset. The port holds the
       access in ``cfg_clk`` registers from the rise of ``reg_req``, and the core abandons an
       access whose request falls before it is applied.
     - ``resets`` (each reset in each cycle of a write, a read in the first cycle after each
       reset), messages model (``ACCESS_HELD_THROUGH_RESET``)
   * - 6
     - With a request queue of 8, a ninth hit is admitted while eight are in A1 to A8, and a
       run of back-to-back fills holding the banks overwrites a queued request.
     - serious
     - A hit enters A1 only while fewer than 10 hits are between A1 and the exit of the
       request queue, which has 10 places.
     - ``fills`` (back-to-back fills under full traffic), request-queue overflow assertion
   * - 7
     - Credits are returned when a hit-queue entry is freed, but a hit that bypasses the empty
       queue frees none, so the sender runs out of credits after four hits.
     - serious
     - One credit for every hit that leaves the queue or its bypass for A1.
     - ``workload`` (``hits_per_kcycle`` 2,000), credit check at the end of each run
   * - 8
     - A filter-weight stage with a subtract, an 8 x 8 product and an add needs about 650 ps
       of LVT logic, well over the 540 ps or so that a stage leaves at SS, and SLVT is capped.
     - serious
     - The four weights are computed from ``FX, FY`` during the cache access, and the filter
       is a four-term product sum over A13 and A14 in carry-save form, with the compare in A15.
     - setup at SS on the frozen layout (+28.1 ps, sign-off run 8), SLVT share 3.0%
   * - 9
     - The kit's only resettable flop has no scan version, so asynchronously cleared valid
       bits, credit counters and table state can be neither scanned nor reset.
     - serious
     - Both resets are synchronous, through two-flop synchronizers and the flops' D inputs,
       and the minimum reset lengths cover the synchronizers and the clear.
     - scan shift simulation through all 16 chains, ``resets`` at the minimum lengths
   * - 10
     - With every macro's pins on one vertical edge, rows of data, data and tag macros leave
       four of six pin edges facing a neighbour's back. Arbitration and the wire to the far
       bank do not fit one cycle after the early macro clock tap.
     - serious
     - Mirrored macro pairs facing pin channels, queue heads and arbiter in the centre, and
       granted addresses registered beside each bank (A10).
     - floorplan check in CI, A9 and A10 paths within the routed setup slack
   * - 11
     - A verdict launched by the register at edge 18 is on the pins in cycle 19, so the
       latency rule was off by one.
     - minor
     - Latency counts from the pin cycle of the hit to the pin cycle of the verdict, 16 in the
       pipeline and 2 for the queues.
     - ``workload`` (``latency_cycles`` 16, measured at the pins)
   * - 12
     - 15,000 to 20,000 scan flops at 0.36 um2 and the growth through repair do not fit the
       first outline of 250 x 125 um, which comes out at 65 to 70% utilization.
     - minor
     - The outline is sized from the synthesized netlist with the measured growth. The die
       is now an exact 2:1, 303.48 x 151.74 um.
     - floorplan check (utilization 61.8% on the routed layout, die 2.000:1)
   * - 13
     - Four opaque texels filter to 255, and ``255 > 255`` is false, so an opaque hit is
       rejected at threshold 255.
     - minor
     - Filtered alpha on a scale of 0 to 256.
     - ``edges`` (opaque texels at threshold 255, clear texels at threshold 0)
   * - 14
     - With width 64, clamp and u = 0.005 the floor is -1, and a replay that kept the clamped
       ``X0`` = 0 gives texel 1 the wrong weight.
     - minor
     - ``X0, Y0`` are kept as 13-bit signed values, and both texels are clamped at A7.
     - ``edges`` (clamp near u = 0, on a first pass and on a replay)
   * - 15
     - If the L1 were not reset with the block, a fill for a request made before the reset
       would write the wrong line under a reused ``miss_id``.
     - minor
     - ``rst_n`` is shared with the channel partners.
     - ``resets`` (the core reset also resets the bench's L1 and hit senders)
   * - 16
     - A reset synchronizer in a scan chain could reset its domain during shift.
     - minor
     - None needed after finding 9, because resets act through D, which shift bypasses.
     - scan shift simulation
   * - R1
     - Holding back credits does not stop hits already sent with earlier credits, so a hit
       can run while a descriptor is rewritten or while an invalidate clears the tags.
     - serious
     - When the core first sees the request, each lane marks its queue. Only hits ahead of
       the mark are admitted with the old state, and later ones wait until the access, clear
       included, has finished.
     - ``registers`` (descriptor writes and invalidates under full traffic), ``drain``,
       messages model (register drains)
   * - R2
     - After a few stalls, a backlog in the queues never drains at one hit in and one out per
       cycle, so full-rate traffic exceeds 18 cycles for good.
     - serious
     - At most two spare places in total, one in the hit queue (4 against a round trip of 3)
       and one in the request queue (10 against 9 needed), so a backlog adds at most two
       cycles.
     - ``drain`` (a backlog of two after a fill, each hit within 18 cycles), ``workload``
       (16 cycles at full rate)
   * - R3
     - The core is reset while an acknowledge is crossing, and because the acknowledge
       synchronizer ran ahead of the reset's own synchronizer in ``cfg_clk``, a read is
       acknowledged after the core has been reset.
     - serious
     - Channels close within three cycles, and the core's state is cleared 24 ``clk`` cycles
       later by a 24-flop chain, after the ``cfg_clk`` side has blocked ``reg_ack``. The
       minimum ``rst_n`` length includes the hold.
     - ``resets`` (``rst_n`` in each cycle of a write, at the minimum length), four-state
       reset simulation
   * - R4
     - A register-port reset during an invalidate, then a new write. The core finishes the
       clear, sees the request high, takes it for the old one and acknowledges it, and the
       write is lost.
     - serious
     - A request fall during an access is recorded, the access finishes without an
       acknowledge, and any request high afterwards is a new access, copied afresh.
     - ``resets`` (``cfg_rst_n`` in each cycle of a write), ``drain`` (a port reset during
       the clear of an invalidate)
   * - R5
     - A retrying hit starves while other hits keep joining the entries that hold its set.
     - serious
     - The priority holder. While the oldest failing hit lacks an entry or a way, no other
       hit joins or allocates, so the current holders finish and free what it needs. The
       holder is also cleared when its own replay is done, and a cleared holder hands the
       priority on to the next slot in slot order that the holder blocked.
     - pipeline model (``HOLDER_CLEARED_BY_VERDICT``, ``HOLDER_HANDED_ON`` and a bound on
       how often a blocked hit is passed), ``starve`` (the joining set of this case, and the
       model's overtaken retry), ``sets`` (the finished holder)

The pipeline model checks that a hit blocked by the priority holder is passed at most once by
each other slot, at the smallest size at which requests collide, with the holder handed on in
slot order as the RTL does. The RTL of commit 7cdeaf7, where the next hit to fail took the
priority, fails the ``starve`` run. Under steady misses the hand-on makes allocation go one
holder at a time, and every hand-off replays all the waiting retries, so miss throughput is
low. No specification figure bounds it. The ``misses`` run measures it with both lanes at full
rate and an L1 latency of 100 cycles: 1,818 verdicts per 1,000 cycles with 2% of hits on new
lines (the bound), 390 with 10% (bound 1,333) and 147 with 30% (bound 533).

Review of the allocation rule of release 1.1
--------------------------------------------

Release 1.1 changes the rule by which the miss unit allocates while a hit waits with the
priority (plan, sections Priority holder and wakes and Forward progress). Before any RTL was
written, a reviewer who had no part in the rule got the requirements, the interface
specification and the plan, and worked the cases below through them. Cases A1 to A10 are that
review's findings. A11 comes from the first measurement of the rule. Every run named in the
covers of this table passed in the whole sign-off of run 11 (commit b8d4be1), and the models
were run by ``make model`` on 2026-12-24. Faults A2, A3 and A4 lay
in the plan's wording of mechanisms that the RTL of release 1.0 already had, so only the text
changed there.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - cover
   * - A1
     - The holder allocates and no candidate is left, so the priority lapses. In that cycle a
       hit on the other lane is held back by the pending hand-off and marked, and becomes a
       candidate with no holder and no hand-off to come. A later failing hit that defers to
       it leaves every retry waiting for good.
     - serious
     - A hit is held back by a pending hand-off only while a candidate is left, a mark in the
       register included, and by a record only while a holder exists. A hit that fails with
       no holder and no hand-off pending takes the priority and its record.
     - RTL assertion that a candidate exists only with a holder or a pending hand-off (every
       bench run), pipeline model invariant that a candidate has a holder ahead of it
   * - A2
     - An entry is released in cycle 12, and a hit decided in cycle 13 joins it from a match
       made in cycle 12, or gives it to one of its new lines while also joining it.
     - serious
     - The plan now says that in cycle 13 every match is masked by the table's valid bits and
       the free entries are counted from them, and that these bits already show the entries
       released and made by cycle 12's decision. The RTL did this already.
     - pipeline model (A9 to A13 cycle by cycle), ``starve`` (a join in the cycle of a fill's
       F2 and the last release)
   * - A3
     - The release that the holder waits for is decided in the cycle in which its park-queue
       entry is picked, and the sticky bit is not carried to the slot table.
     - serious
     - The plan now says that a wake in the pick cycle and in the write cycle both count, as
       the RTL does.
     - pipeline model (``WAKE_BEATS_WRITE``)
   * - A4
     - In a texture 2048 texels wide, a hit's uncached line is resolved before its cached line
       of the same set and given the cached line's way as victim, so the fill evicts a line
       that the hit holds.
     - serious
     - A victim way is one that no entry reserves, in which the lookup found no other line of
       this hit, and that no other new entry of this hit takes, whatever the banks' order. The
       RTL did this already.
     - ``sets`` (three lines of one set, both orders)
   * - A5
     - A hit loses the lanes' alternation at every visit to A13, because other hits keep
       flipping the turn, and is parked holding nothing each time. No rule covers it, so it
       can wait without bound.
     - medium
     - The hit that loses the alternation becomes a candidate while a holder exists or a
       hand-off is pending, and otherwise takes the priority without a record.
     - ``starve`` (the lanes' turns and both lanes failing in one cycle), pipeline model
   * - A6
     - The holder's line count reaches the next decision a cycle late, so a hit on another
       set takes the last free entries that the holder needs.
     - medium
     - The decision that takes the record loads the sets and the count into flops read by the
       very next decision, and the sets of that decision's hit are compared in cycle 12 as a
       bypass.
     - RTL assertion that no other hit allocates in the holder's sets, pipeline model
       invariant on the free entries
   * - A7
     - The interface specification promised that the hit that has waited longest has the
       first claim, which the slot-order hand-off does not give.
     - low
     - The specification now says that waiting hits take the first claim in turn, in slot
       order, and that the protection starts at the first failed replay in the hit's turn.
     - interface specification
   * - A8
     - The plan said that a join failing at a release makes the hit retry as the holder, even
       when another hit holds the priority.
     - low
     - It retries as the holder only if there is none, and otherwise as a candidate.
     - plan
   * - A9
     - The holder is done on one lane while the other lane's hit is decided in the same
       cycle. The plan left open whether that hit is judged against the record.
     - low
     - The record applies until the holder is cleared, so that hit is judged against it, and
       becomes a candidate if it fails.
     - plan, RTL assertions
   * - A10
     - The target at 2% equals its bound, so any cycle lost to a conflict misses it.
     - low
     - Kept. The bound of 1,818 is exact for that run, and the block reaches it.
     - ``misses``
   * - A11
     - Every hand-off woke every waiting retry. With other hits allocating between hand-offs,
       most retries found the table full again, and their replays took admission cycles
       from the hits whose lines were filled, which held the entries longer.
     - medium
     - A hand-off wakes only the new holder. The ``misses`` run went from 319 to 389 verdicts
       per 1,000 cycles at 30% and from 1,119 to 1,140 at 10%.
     - ``misses``

Review of the power plan of release 1.2
---------------------------------------

Release 1.2 gives each macro clock pin a clock gate of its own and plans the hold margin
through the layout stages (plan, section Power). A reviewer who had no part in the plan got
the requirements, the interface specification and the plan, and worked concrete cases through
them. The RTL change of the macro wrappers had been drafted before the review and was first
routed after it; no finding changed it. The cases were a gated macro read or written in the
first cycle after its enable rises (the tag fill read and write-back, a lookup after an idle
period, a replay write and read of one slot), a gated read clock that receives a wake, a new
candidate or a core reset, scan shift and capture through the new gates, the four-state reset
simulation, a core reset and a register-port access during gating, a gate's enable path at
SS, hold at a gated macro clock at FF, and the arithmetic of the power and hold figures. The
gates' logic showed no fault in any of these. Findings P1 to P9 are that review's, each with
its fix; the covers name the runs of release 1.2's record (run 12).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - cover
   * - P1
     - The plan sized the macro gates as ICGx3. Driving the macro's 25 fF clock pin it gives a
       slew of 101 to 113 ps at SS and 66 to 73 ps at TT, over the 60 ps bar at the macro
       pins, and ICGx5 still gives 65 to 72 ps at SS.
     - serious
     - ICGx8DC, 41 to 45 ps at SS with a delay of 35 to 37 ps.
     - ``make clock-slew`` at SS and FF in both modes, and sign-off's clock-pin slew at TT,
       on the 18 macro clock pins
   * - P2
     - The plan gave a gate's enable the A10 budget of about 420 ps. With the gate's own setup
       (87 ps for ICGx8DC at SS), its delay and the largest advance of 107 ps, the enable has
       about 337 ps, and the register port's strobes run to both descriptor gates.
     - moderate
     - The plan states the budget from the chosen cell and the largest advance, and the run
       record lists the gates' enable slack at SS beside the slack at ``ce``.
     - sign-off timing at SS, run 12
   * - P3
     - The gate adds an unshared branch of about 36 ps at SS to the macro's clock path, so
       the A10, macro-read and macro-hold budgets are not exactly unchanged.
     - low
     - The plan quotes the cost, about 2 ps of SS setup and 2 ps of FF hold at the 5% derate.
     - sign-off timing at SS and FF, run 12
   * - P4
     - A global-route hold margin of 15 ps could pad the macro inputs, whose hold at FF rests
       on the advance.
     - moderate
     - Measured on release 1.1: every macro input had at least 23.6 ps at global route. The
       margin stays at 10 ps (P5), so no macro input is padded for it.
     - hold buffers on macro input nets, run 12
   * - P5
     - The plan raised the global-route hold margin to 15 ps to save 5 of 12 endpoints after
       routing, but its own figures show that this pads about 1,200 endpoints and still
       leaves 7, and that the moves after routing (up to 17 ps at the 0.1% tail) exceed it.
     - moderate
     - The margin stays at 10 ps and the ECO stage mends the few endpoints that routing
       leaves under 5 ps one at a time, with a buffer at each endpoint's pin.
     - hold buffers per stage in run 12's record
   * - P6
     - The plan counted a smaller current at the macros for the static drop. A miss-heavy
       frame clocks the replay and descriptor macros fully, so the drop judged at the gated
       workload does not cover it.
     - low
     - The claim is dropped. Release 1.1's drop, with every macro clocked in every cycle, was
       1.36% and 1.45%, within the 2% of the requirements.
     - sign-off's ir check, runs 11 and 12
   * - P7
     - The 44.1 mW saving and the 135 mW result rest on the macros' typical-only model and
       were not marked as estimates.
     - low
     - Marked as estimates.
     - plan
   * - P8
     - About a quarter of the workload's cycles admit no hit, so part of the saving comes from
       idle cycles.
     - low
     - The plan also gives the saving for a steady window, about 37 mW.
     - plan
   * - P9
     - The plan's text gave 7.0 mW for the miss unit's flops (the table gives 6.0 mW), named a
       stage A16 that does not exist, and did not say which macro models hold their read data
       on an idle edge. The kit's register file model drives unknown data there.
     - low
     - Figures and stage names corrected. The project's own models, which every simulation
       and the equivalence check use, hold their read data.
     - plan, equivalence of the layout with the RTL, run 12

Findings on release 1.1, fixed in release 1.2
---------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - cover
   * - B1
     - The routed layout missed hold at FF by 8.8 ps, and the ECO stage then added 1,069 hold
       buffers for 12 endpoints under its margin.
     - medium
     - Hold margin planned from the measured shift between global route and routing (plan,
       section Hold margin through the stages); the ECO stage mends the few endpoints left
       one at a time.
     - hold buffers per stage, run 12's record
   * - B2
     - The constraints set no clock-path transition limit, and the tree's inner pins reached
       121.3 ps at SS.
     - medium
     - A clock-path limit in both modes' constraints, a tree built to it, and the project's
       clock-slew check bounds every pin of every clock net at each corner and mode.
     - ``make clock-slew``, ``make clock-slew-cases``
   * - B3
     - The abstract marked ``clk`` and ``cfg_clk`` as signals; the Liberty area was the cells'
       26,995.6 um2, not the 46,050 um2 footprint; the Liberty carried no power; the reset
       ports' maximum delays were not in the timing views.
     - medium
     - Clocks USE CLOCK, die area, each corner's leakage, and one setup arc per reset port
       carrying the block's bound; the views check fails on each omission.
     - ``make views``, ``make check-views-cases``
   * - B4
     - The GDS of run 10 differed from the project's build while every other view was equal.
     - low
     - The merge writes its time into BGNLIB and every BGNSTR record. The flow now sets those
       dates to zero after the merge, so two merges of one layout are byte-identical.
     - two merges of one layout, sha256 equal (run 12's record)
   * - B5
     - Signal wire grew by 12.5% from release 1.0 to 1.1 and no record said where.
     - low
     - ``make wire-by-class`` splits the routed wire into clock, hold, scan and data nets,
       with a total equal to sign-off's. The growth was all in data nets (+137,632 um), while
       clock and hold wire fell.
     - run 12's record

Review of the 1.6 GHz plan of release 1.3
-----------------------------------------

Release 1.3 closes the block at a ``clk`` period of 625 ps (plan, section Speed grade of
1.6 GHz). A reviewer who had no part in the plan got the requirements, the interface
specification and the plan, and worked these cases through them at 625 ps: a replay entering
at A1 and rejoining at A4 and A7; a bank conflict and a full request queue against the case for
adding no stage; tag compare, lane arbitration and way select in A12 after the registered tag
read; the macro clock advance against A10's budget, and macro hold at FF; the clock-domain
crossings bounded by one ``clk`` period; scan shift across the new lockup latches; a core
reset and a register-port access in the first cycle after it; the port budgets, the clock
tree's targets and the power target. The replay path, the latency and throughput argument, the
A10 and macro-read budgets (359 and 414 ps), macro hold at FF (about +24 ps with the advance
at about 53 ps), the crossings (the protocol needs at least two periods against a bound of
one), the lockup polarity on both hops and the reset and access sequence showed no fault.
A draft of the plan had lengthened the core reset hold to 26 cycles, and finding S3 took that
change back before any layout was signed off. Findings S1 to S9 are that review's, each with
its fix; the covers name the runs of release 1.3's record.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - cover
   * - S1
     - The reviewer found no run at 625 ps: the testbench's default period is 690 ps and no
       run in the design's list names a period. Sign-off in fact adds the first clock's period
       to every run, so its bench, coverage and mutant runs are at 625 ps; but the project's
       own reset simulation (four-state check and the ``resets`` run from random starts) and
       the power script ran at 690 ps only.
     - medium
     - ``make reset-sim`` runs both checks at 625 and at 690 ps (the four-state check takes
       ``+period_ns``), and ``make power-workload`` and ``power-misses`` run the simulation
       at the part's period, with the constraints copied at the same period.
     - ``make reset-sim`` (both periods), sign-off's bench at 625 ps, power at both periods
       in the run record
   * - S2
     - The worst failing group at 625 ps, ``miss_ready`` to ``miss_line``, has about 112 ps
       of logic and 55 ps of hold buffers that serve other loads of the same buffered net.
       Synthesis at the new period cannot act on hold buffers, so the plan's changes did not
       name its fix.
     - medium
     - Repair after the tree and at global route times the port paths at 625 ps with the hold
       buffers in place. A margin of 20 ps cost about 3,000 more hold buffers on a trial
       layout, so setup is repaired to 10 ps, and the ``miss_line`` registers behind
       ``miss_ready`` are clocked about 20 ps later, each within sign-off's port-skew bound
       less 4 ps. The group is listed in the run record after the change.
     - run 16: the group holds the worst setup path at SS, +8.9 ps (``miss_ready`` to
       ``miss_line[11]``); port skew 25.6 ps against 31.25 ps
   * - S3
     - The plan's case for the 24-cycle reset hold counted four ``cfg_clk`` cycles against
       the hold alone. The port blocks ``reg_ack`` by the third ``cfg_clk`` edge, 12 ns after
       ``rst_n`` falls, and the core's own synchronizer adds two edges, so 24 cycles leave
       over 4 ns at 625 ps. The draft's change to 26 cycles rested on the wrong count.
     - low
     - The hold stays 24 cycles and the plan gives the corrected count (Clocks and resets);
       the RTL is unchanged from release 1.2.
     - ``resets`` at 625 ps (sign-off) and at both periods in ``make reset-sim``
   * - S4
     - The macro gates' section still gave release 1.2's enable budget (355 ps) and placement.
       At 625 ps the enable has about 292 ps, and moving the gates to the pins adds up to
       50 um of enable wire; the worst enable had +100.2 ps at 690 ps.
     - low
     - The plan gives the 625 ps budget and the new placement (Macro clock gates beside the
       pins), and the run record lists every gate's enable slack at SS.
     - the run record's gate enable table, sign-off's gating slack
   * - S5
     - The flow grouped the macro gates and placed each group's drive buffer from the gates'
       old places, before it moved them to the pins, so the drive buffers stood up to 50 um
       from the gates they drive.
     - low
     - The gates move before the grouping (``flow/cts_post.tcl``).
     - the tree stage's log: each group's two gates a channel apart, no pin buffer and no
       relay; ``make clock-slew``
   * - S6
     - The plan said the shift hold after the tree mends ends under 10 ps, while a draft of the
       flow used 0 ps.
     - low
     - The flow mends each shift end under 10 ps, as the plan says.
     - the shift step's log, and the ECO stage's shift step finding nothing
   * - S7
     - The table of release 1.2's failing groups at 625 ps mislabelled two groups (A9 to A10 is
       the ``FX*FY`` product, A12 to A13 the texel select and weights; no tag-compare path
       fails), and its last row did not add up to the totals.
     - low
     - Labels and the last row corrected, and the plan gives each budget at 625 ps.
     - ``make timing-at-period`` on the build of run 12
   * - S8
     - Four failing groups end at a stage's clock-gate enable, clocked 134 to 241 ps before
       the launching register; synthesis on ideal clocks sees them met.
     - low
     - Named in the plan as work for the repair after the tree.
     - sign-off's gating slack at SS at 625 ps
   * - S9
     - ``rst_n`` to its first synchronizer stage has the port budget of half a period plus one
       period less the tree's insertion; a deeper tree at 625 ps would take most of its
       +33.8 ps on release 1.2.
     - low
     - The plan bounds the insertion at release 1.2's level instead of allowing more.
     - sign-off's path-delay slack at SS, the run record's insertion

Review of the spare cells and the metal-only change of release 1.4
-------------------------------------------------------------------

Release 1.4 adds spare cells to the base layers and makes the protocol error bit of register
129 write-one-to-clear by a change in metal only (plan, sections Spare cells and metal-only
changes, and Metal-only change of release 1.4). A reviewer who had no part in the plan got
the requirements, the interface specification and the plan, and worked these cases through
them: an error event and the clearing write in one cycle; a fill with no outstanding request
taken before, in and after the write's apply; a clearing write abandoned by a port reset; a
core reset alone and a port reset alone in the middle of the clearing write, and an access in
the first cycle after each; the parked count read in the same access; the changed register's
scan chain; the reach of the nearest spares and the setup and hold of the patched path; the
equivalence of the patch with the resynthesized RTL. The reviewer also ran the register port's
access unit alone in the simulator, the spare census on a trial base, and read the trial's
metal stage report. The patch's function equals the RTL's next state in all 16 rows of
(core reset, event, error, clear); the scan chains, their order and the shift behaviour are
unchanged; the parked count and the accesses after either reset behave as specified. Findings
W1 to W18 are that review's, each with its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - cover
   * - W1
     - The specification put "the event wins" on the apply cycle, which no port shows. With
       the priority swapped, the bench's error-event sweep still shows one step from cleared
       to set, a cycle later, and passes.
     - high
     - The specification gives the rule at the pins: an event before ``reg_req`` rises is
       cleared, one after ``reg_ack`` rises is kept, either in between, with one step. The
       event's priority stays in the plan and an assertion in ``belfry_regs_access`` holds it
       (an event is followed by a set bit).
     - the assertion, and the fault ``status_clear_clear_wins.patch`` that the bench must
       catch (sign-off's faults check on ``belfry_ahf_metal.toml``)
   * - W2
     - A hit without a credit reaches the bit a cycle after it is on the pins, and a fill taken
       with no outstanding request two cycles after, so events in the last cycles before the
       apply survive the clear although the draft said earlier events are cleared.
     - medium
     - The plan gives each event's delay to the bit; the specification keeps the port rule.
     - error-event sweep of ``registers`` (both kinds)
   * - W3
     - "An error that software has not yet read is never lost" contradicted "cleared unseen".
     - medium
     - Reworded in the specification and in the RTL's comment.
     - none needed (wording)
   * - W4
     - "Shows 0 unless a new error has occurred since" did not say since what.
     - medium
     - Since the clearing write's ``reg_req`` rose; either value for an event between the rise
       of ``reg_req`` and the rise of ``reg_ack``.
     - error-event sweep
   * - W5
     - A port reset's outcome was tied to a cycle that no port shows, and a fall seen while
       the core acknowledges was a case the specification did not name.
     - medium
     - Not applied if no ``cfg_clk`` edge saw the request; after that, applied or not; an
       acknowledged clearing write has cleared the bit.
     - port reset sweep of ``resets``
   * - W6
     - ``reg_ack`` can rise up to the third ``cfg_clk`` edge after ``rst_n`` falls, and
       "pending during ``rst_n``" was not defined.
     - medium
     - Resets defines it: an access not acknowledged by that edge is pending, may have been
       applied once, and is served again after the tag clear.
     - ``resets`` (clearing write pending during ``rst_n``)
   * - W7
     - A write's acknowledge carries the status word on ``reg_rdata``, while the ports table
       called it valid read data.
     - low
     - ``reg_rdata`` is valid for a read only and undefined for a write.
     - none needed (wording)
   * - W8
     - A driver cannot tell release 1.4 from silicon of the base layers alone: no register
       shows the release, and software cannot raise an error to probe.
     - medium
     - Open. The integration notes say that the driver learns the release from the part, not
       from the block; a revision bit in 129 from a tie-high spare would be a later change.
     - none
   * - W9
     - The plan said the clear comes a cycle after the other writes' strobes; the descriptor
       and invalidate strobes are high in APPLY too.
     - low
     - Corrected: only the seed loads an edge earlier.
     - none needed (wording)
   * - W10
     - The plan's "five gates, up to 20 um" did not match the trial: the worst path runs
       through the ``is_status`` decode, so at least seven gates, and one spare came from
       another island 17.6 um away.
     - low
     - The plan and the run record give the path and the spares' distances as the metal
       stage reports them.
     - the metal stage's report in the run record of release 1.4
   * - W11
     - The mix table listed one NOR2x1 and 23 spares; the stage places two NOR2x1, 24 spares.
       The change needed three LVT NAND2x1 against an island's two.
     - low
     - Table corrected; the plan says a change takes what an island lacks from the next.
     - ``make spare-census`` (spares by master)
   * - W12
     - The reach derivation did not follow from the tile sizes that the stage makes, assumed
       the site's offset, and the trial base missed it by far (islands drifted up to 56 um in
       legalization).
     - medium
     - Islands are packed and fixed at their sites; the site bounds the Manhattan distance to
       its group; the core divides into whole tiles; the target (30 um) is worked from those
       sizes and the island's own spread.
     - ``make spare-census`` on the layout of record (CI and the run record)
   * - W13
     - The clock pins of the trial's 228 spare flops and clock gates were on no net; the
       census listed them but passed.
     - medium
     - The stage ties clock pins too, and the census fails on any spare input on no net.
     - ``make spare-census`` on the layout of record; case ``spare_floating_clock.def`` of
       ``make spare-census-cases``
   * - W14
     - The plan clocked a used spare flop from the nearest leaf, which may be gated or of the
       other clock; the metal stage routes the whole leaf net again.
     - medium
     - A leaf of the branch whose clock and gate the function needs, and every sink of that
       leaf timed with the new load.
     - none in this change (no spare flop used)
   * - W15
     - The floorplan check counted a spare flop as unused when its scan input was tied, so a
       used but unstitched flop would pass the chain count.
     - medium
     - A spare flop is left out only while every input, clock included, is on its tie net.
     - ``make check-floorplan`` on both layouts
   * - W16
     - The equivalence of the patched layout with release 1.4's RTL had never been seen to
       fail.
     - medium
     - ``make equiv-metal-case`` runs the same check on the unpatched base, which must end in a
       verdict of non-equivalence.
     - ``make equiv-metal-case``
   * - W17
     - The error flop's ``QN`` and the tie nets are routed again whatever their layers, and no
       run of the mask comparison was on record.
     - low
     - The plan names them, and the masks that the change alters (V1 to V6, M2 to M7,
       since the write data bit's nets run to M7); ``make metal-masks`` and
       ``make metal-masks-case`` run on the change.
     - ``masks.txt`` of the change in the run record
   * - W18
     - The trial's figures came from a base built with an earlier spare stage.
     - low
     - The figures of record are taken on the base of record.
     - the run record of release 1.4

Review of the way filled last, release 1.6
------------------------------------------

Release 1.6 keeps one flop per set that names the way filled last, and a new line in a full
set replaces the other way (plan, Texel cache and Decision in cycle 13). The RTL had been
written and laid out before this review. A reviewer who had no part in the change got the
requirements, the plan and the interface specification, and worked these cases through them:
a lookup in the free cycle between F1 and F2 of the same set, a lookup right after F2, and
two fills of one set back to back around a lookup; two lanes on one set, and a footprint
whose lines fall in two sets over four banks; two missing lines of one full set in one hit,
and a found and a missing line of one set; a fill whose entry was made on a half-empty set,
and fills that complete in the opposite order to their allocation; lookups after the tag
clear, which reads flops that no fill has written since; reset from an unknown state and
scan; the area and the read path at 625 ps at SS. None of the findings can change a verdict,
because the flop only chooses between two ways that the reservations and the hit's own
compare already allow. V1 to V6 are that review's.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - cover
   * - V1
     - The plan says that the base layers are made once and later fixes are made in metal
       only, but the mend needs 302 flops and four 256-to-1 multiplexers, against one spare
       flop and two multiplexer cells per island.
     - serious
     - The plan (Spare cells and metal-only changes) and the integration notes state that
       release 1.6 is a new layout with new base layers, as release 1.5 was.
     - the run record of release 1.6 (a full flow from synthesis)
   * - V2
     - The interface specification said that a new line in a full set replaces the line filled
       first and that two lines used in turn both stay whatever the set held. A line that the
       same hit finds, or that a waiting hit holds, is never replaced, and a set holding X
       (filled first) and B, used as X, Y, X, loses X to Y once before X and Y stay.
     - medium
     - The specification and plan rule 4 state the rule as applied: a way that no waiting hit
       or outstanding request holds and whose line the same hit does not read, an empty one
       first, else the one filled earlier; two lines used in turn, with no other line of the
       set held, each miss at most once more and then both stay.
     - ``sets`` cases full set in turn and every set in turn, for the full-set pattern; the
       sequence X, Y, X on a set that holds X and B is worked here only, not in the bench
   * - V3
     - The plan did not say in which cycle the flop is read or from which copy of the set; read
       in A12 it could show a fill that the tag word did not.
     - low
     - The bank table gives the set copy registered at the end of A10, the read in A11 and the
       A11 register beside the tag word.
     - RTL (``belfry_bank``, ``belfry_last_fill``); ``sets`` cases
   * - V4
     - The new paragraph on the A12 return stood between the shared-grant rule and its
       "otherwise", which then no longer read as its condition.
     - low
     - The paragraph follows the arbitration rules.
     - the plan
   * - V5
     - The worked example of a miss gave M "way 0, the lower free way", which holds under the
       new rule only if the example says why.
     - low
     - The example says that M takes way 0 because H itself found P in way 1.
     - the plan
   * - V6
     - The plan gave no size, scan or timing figures for the new logic.
     - low
     - The plan gives the 302 flops and 828 cells (188 um2, 0.7 points of utilization), the
       read path of about nine levels at 625 ps and about 19 more flops per scan chain.
     - run 25: utilization 63.6%, setup +5.0 ps at SS, 16 chains of 1,813 to 1,814 flops
