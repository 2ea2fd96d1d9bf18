BELFRY-AHF plan
===============

BELFRY-AHF is the alpha-texture any-hit filter of the ray-tracing unit. Two lanes each take
one candidate hit per cycle from the intersection unit, convert and interpolate its texture
coordinates, read four A8 texels through a shared 16 KB texel cache, filter them bilinearly
and accept the hit when the filtered alpha exceeds a threshold hashed from the ray and the
primitive. A hit whose texels are not cached is parked in a replay buffer, its lines are
requested from the L1, and it is replayed through its own lane once they are filled, so
verdicts can leave out of order. The block is one flat level on ASAP7 with 16 SRAM macros, and
a core clock of 1.45 GHz. What is seen at the ports and registers is fixed by the interface
specification, and this plan describes how the block does it.

The RTL is split into the units below. Every macro, clock gate and synchronizer sits behind a
wrapper of its own.

===============  ==============================================================
module           content
===============  ==============================================================
belfry_ahf       top level, ports and the unit instances
belfry_reset     reset synchronizers and the hold before the core is cleared
belfry_regs      register port with its held access in ``cfg_clk``, the crossings, the
                 access sequencer and the drain
belfry_lane      intake and admission, the front end A1 to A8, the request queue, the
                 lookup stages A9 to A12 and the filter A13 to A15
belfry_cache     bank arbitration, the four banks, fill sequencing and the tag clear
belfry_miss      miss table and allocation, park queues, replay buffer and slot table,
                 miss requests and fill intake
===============  ==============================================================

Clocks and resets
-----------------

The core runs on ``clk`` at 625 ps, the period of the 1.6 GHz part, and the same layout
serves the 1.45 GHz part at 690 ps (see Speed grade of 1.6 GHz). The register port runs on ``cfg_clk`` (4 ns), which is
asynchronous to ``clk``. Only the register port's own registers and their synchronizers are on
``cfg_clk``.

When ``reg_req`` rises, the port copies ``reg_we``, ``reg_addr`` and ``reg_wdata`` into
registers of its own in ``cfg_clk``, and the request that crosses into ``clk`` is a register
loaded in the same cycle. The core copies the held access once the synchronized request is
high, which is at least two cycles after the copy settled. ``cfg_rst`` clears only the request
register and leaves the held access alone, because a requester in reset lets go of its lines
while the core may still see the request. Without the held access the core could copy a mixed
access, or turn a read into a write. The messages model found this case
(``ACCESS_HELD_THROUGH_RESET``).

The acknowledge crosses back through a two-flop synchronizer whose synchronous clear is held
while either reset is asserted. ``reg_ack`` rises only while ``reg_req`` is high, so an
acknowledge still on its way when the requester abandons the access never appears at the
pins. ``reg_rdata`` is loaded from the core's held read data in the cycle in which ``reg_ack``
rises.

No flop in the design has an asynchronous reset, because the kit's resettable flop has no
scan version. Each reset pin passes a two-flop synchronizer in its own clock, and the
synchronized reset acts through the D inputs. ``belfry_reset`` derives four signals from the
two pins:

================  =======  =====================================================================
signal            clock    meaning
================  =======  =====================================================================
``core_close``    clk      synchronized ``rst_n`` low. Channel outputs are forced to 0 and hits
                           and fills on the pins are ignored.
``core_rst``      clk      ``core_close`` held for 24 cycles. Clears the core's state.
``cfg_rst``       cfg_clk  synchronized ``cfg_rst_n`` low. Clears the register port's state.
``core_rst_cfg``  cfg_clk  ``rst_n`` synchronized into ``cfg_clk``. Blocks ``reg_ack``.
================  =======  =====================================================================

The 24-cycle hold exists because of the register port. If the core's read-data register and
its acknowledge were cleared while an acknowledge was still crossing into ``cfg_clk``, the port
could raise ``reg_ack`` with cleared data after the core had been reset. We therefore close the
channels at once, but clear the core only after the ``cfg_clk`` side has surely blocked
``reg_ack``. The port's synchronizer has blocked the input of the ``reg_ack``
register by the third ``cfg_clk`` edge after ``rst_n`` falls, at most 12 ns, so that edge is
the last at which ``reg_ack`` can rise. The core's state is cleared no earlier than 26 ``clk``
edges after the fall, two for its own synchronizer and 24 for the hold: 16.25 ns at 625 ps and
17.9 ns at 690 ps, which leaves at least one ``cfg_clk`` cycle to spare at either period. The
minimum reset lengths that follow from this are in the interface specification, section
Resets.

The hold is a chain of 24 flops that fills with ones while ``core_close`` is high, and
``core_rst`` is its last stage. We use a chain instead of a counter because a counter starts
unknown at power-up and never resolves in four-state simulation, and in silicon it could start
past the hold and wrap.

After ``core_rst`` falls, the cache writes zero tag words into every set (the tag clear below).
Credits and ``fill_ready`` wait until the clear has finished, because the tag macros hold no
reset value.

Lane pipeline
-------------

Each lane is a fixed pipeline from A0 to A15. A hit is on the pins in cycle 0 and captured in
A0 at the end of it, stage A\ *n* is captured at the end of cycle *n*, and the verdict register
A15 puts the verdict on the pins in cycle 16. Nothing from A1 to A13 ever stalls, because
admission into A1 is metered (see Sizes and margins). The only places where a hit can wait are
the hit queue behind A0 and the request queue between A8 and A9.

=========  ==================================================================================
stage      work
=========  ==================================================================================
A0         input register at the port, credit check, hit queue write (bypassed when empty)
A1         admission, a ready replay first. FP32 unpack. The descriptor address is taken
           from the A1 register.
A2         conversion to fixed point. Descriptor macro read. Hash round 1.
A3         descriptor registered. UV edge differences. Radix-4 Booth digits of ``B1, B2``.
           Hash round 2.
A4         each of the four products ``B1*DU1, B2*DU2, B1*DV1, B2*DV2`` reduced from nine
           digit rows to three. Hash round 3 gives the 8-bit threshold. Size fields clamped.
A5         per axis, both products, ``U0`` (or ``V0``) and the half-texel offset folded into
           one sum row and one carry row
A6         ``U`` and ``V`` less half a texel, one 29-bit add each
A7         ``X0, Y0``, fractions ``FX, FY``, and the neighbour texels ``XA, XB, YA, YB`` with
           wrap or clamp, the clamp limits formed in parallel with the floor
A8         for each bank its line (or not needed) and the texel selects
A9         bank arbitration between the lanes, a fill and the tag clear, in the centre. Granted
           set addresses are registered beside each bank's address pins.
A10        address into the macros (short wire from the A9 registers). ``FX*FY``.
A11        macro read (tag word and both ways' data), output registered at the macro. The
           four bilinear weights.
A12        tag compare, way select and return to the lane. Outcome is done or not done.
A13        texel select, and each weight times its widened texel as three carry-save rows.
           A hit that is not done is decided by the miss unit in this cycle.
A14        the twelve rows reduced to a sum and a carry
A15        ``ALPHA > THRESHOLD`` as a sign, verdict register driving the port
=========  ==================================================================================

The products use radix-4 Booth digits because an 18 x 25 array product does not fit one stage
at SS. Recoding in A3 and reducing over A4 and A5 leaves A6 with one carry-propagate add. The
rows' sign constant and the last digit's +1 are not added in the product itself but go into
A5's offset row with the half-texel constant.

The weights ``GX*GY, FX*GY, GX*FY, FX*FY`` are formed during the cache access, ``FX*FY`` at A10
and the four weights from it at A11. Doing them in the filter stages would put a subtract, an
8 x 8 product and an add into one cycle, which does not fit at SS under the SLVT cap.

The verdict compare needs no carry-propagate add of the filtered alpha. With ``ACC`` held as a
sum and a carry from A14, A15 adds the bound ``{1, ~THRESHOLD}`` above bit 16 and takes the
sign of the result, which is the sign of ``ACC - (THRESHOLD + 1) * 2^16``. The inverted
threshold is exactly ``-(THRESHOLD + 1)``, so the bound itself needs no adder.

A replay enters A1 with what its hit kept and skips the hash and the coordinate datapath. It
reads the descriptor again at A2. Its threshold rejoins at A4 and its ``X0, Y0, FX, FY`` at A7,
where its neighbours are formed from the kept ``X0, Y0``, and it computes its lines at A8 as a
new hit does.

The descriptor macro of each lane is single ported. The lane reads it at A2, and the register
port writes both lanes' macros together, or reads lane 0's, only while the core is drained.

Texel cache
-----------

The cache has four banks. The bank of a texel block is ``{block_y[0], block_x[0]}``, so a line
puts one block in each bank, a fill writes all four banks in one cycle, and a 2 x 2 footprint
reads each bank at most once.

=================  ===================================================================
item               organization
=================  ===================================================================
bank               256 sets, 2 ways, one 256 x 64 data macro per way
set and tag        set is ``line[7:0]``, tag is ``line[22:8]``
tag word           one 256 x 32 macro per bank, way 0 in bits 15:0 and way 1 in 31:16,
                   each half a valid bit (15 or 31) above 15 tag bits
copies             all four tag macros hold the same words, so that each bank can look
                   up a different lane's line in the same cycle
way filled last    one flop per set beside the banks, one copy for all four because
                   every fill writes the same set and way into each bank; written at
                   the edge at which F2 writes the tag words. Each bank registers its
                   set again at the end of A10, its flop is read in A11 from that copy
                   and captured in an A11 register beside the tag word, so that it
                   matches the tag word that the lookup saw
=================  ===================================================================

Arbitration at A9 serves, in order, the tag clear, a fill phase and the lanes. Two lanes share
the banks when every bank that both need is read at the same set for both, because one read
returns the tag word and both ways, and each lane compares its own tag. The compare is on the
8-bit set, not on the whole line, so two lanes on different lines of one set are both served.
Otherwise the priority lane is granted and priority passes to the other lane. A lane is
granted all the banks it needs or none. The losing request stays at the head of its request
queue.

Beside the hit and its way, each bank returns at A12 the way that a new line of the set should
take when neither is reserved. This is the empty way where one is (the lower one if both are),
and with both ways valid the way not filled last, which the miss unit uses to pick a new
line's way. The flops add 302 registers and 828 cells in all (256 flops, the fill's set and
way, and a set copy and an A11 flop per bank), 188 um2 at synthesis, or 0.7 points of
utilization on the fixed core. Each bank's read is a 256-to-1 multiplexer of about nine cell
levels between two registers, well inside the 625 ps period at SS, and the flops join the
scan chains like any other (about 19 more per chain).

The request queue writes every input at its tail, taken or not, and keeps the head's bank mask
and sets in a register of their own. The grant, which comes late in cycle 9, then only moves
the pointers and picks the next head's key.

A fill needs two phases, because the tag macro has no write mask and the new way's tag must be
merged into the word that holds the other way's tag:

F1
  the fill takes all four banks and reads the set's tag word.
F2
  two cycles after F1, the fill takes all four banks again, writes the merged tag word to all
  four tag macros and writes block ``b`` of the line into the chosen way's data macro of bank
  ``b``. The miss table marks the line filled in this cycle.

The lanes may be granted in the cycle between F1 and F2, and see the old contents. The next
F1 may come at the earliest in the cycle after F2, so that it reads the word that F2 wrote.
An earlier F1 to the same set would merge into a stale word and drop the first fill's tag.

The tag clear writes zero words into sets 0 to 255 of all four tag macros, one set a cycle,
with the highest priority. It runs after every core reset and for every cache invalidate.
``clear_busy`` is high from ``core_rst`` until the clear ends.

Misses and replay
-----------------

Misses and replays are the block's protocol, and the plan keeps them free of stalls inside
the pipeline. A hit that is not done at A12 leaves its lane at A13 and is handled by the miss
unit. Its lane keeps going. The rules below are the ones that the RTL implements. Where they
differ from the first proposal, the reason is given.

Miss table
~~~~~~~~~~

The table has 16 entries, and entry ``e`` uses ``miss_id`` ``e``. An entry stands for one line
that the block depends on, either requested from the L1 or present and held for parked hits,
and a line has at most one entry. While an entry is valid it reserves its way of its set.

==========  ===============================================================
field       meaning
==========  ===============================================================
valid       the entry is in use and reserves ``way`` of the line's set
line        23-bit line address
way         the way that holds or will hold the line
requested   the request has been taken by the L1 (or the line was present)
filled      the line is in the cache
refcount    8-bit count of parked or replaying hits that hold the entry
==========  ===============================================================

Decision in cycle 13
~~~~~~~~~~~~~~~~~~~~

Each cycle the miss unit takes both lanes' A13 reports and applies these rules:

1. A hit that is done frees its replay slot. If it held entries, each of its distinct lines
   loses one reference, and an entry that reaches zero is released, which is a release wake.
   If the done hit is the priority holder, the holder is cleared and the priority is handed on.
2. A hit that is not done while holding entries is impossible, because its lines are held and
   filled. An assertion checks it.
3. At most one lane allocates per cycle. If both lanes have a hit that is not done, the one
   that is the priority holder goes first, else the lanes alternate. The other hit is parked
   holding nothing, and replays at once. Its slot becomes a candidate if a holder exists or a
   hand-off is pending with a candidate left. If there is neither, the other hit takes the
   priority without a record, so that the alternation can never pass it without bound, and
   an allocating hit that fails in that cycle becomes a candidate behind it.
4. While the priority is being handed on and a candidate is left, a mark in the register
   included, any allocating hit is held back. While a priority holder exists and has a record (see Priority holder and wakes), any
   other allocating hit is held back if one of its lines lies in the set of one of the
   holder's lines, or if fewer entries than the holder has lines would stay free after the
   hit's new entries. A hit that is held back is parked as a retry that waits for the holder
   wake, and its slot becomes a candidate for the priority. Otherwise, for each distinct line
   of the hit:

   - If an entry for the line exists, the hit joins it, and waits on it unless it is filled.
   - If the lookup saw the line in a way that no valid entry reserves, a new entry is made
     for it, filled and requested, which the hit does not wait on.
   - If the lookup saw the line in a reserved way, the attempt fails, because that way is
     about to be overwritten by a fill.
   - Otherwise a new entry is made with a victim way that no entry reserves, in which the
     lookup found no other line of this hit, and that this hit has not given to another of its
     new entries, and the hit waits on it. With no such way the attempt fails. If both ways
     are free, the victim is the way that the bank returned: an empty way where there is
     one, and with both ways valid the one not filled last. So a line never replaces a valid
     line while the set's other way is empty and unreserved, and while only two lines of a
     set are used and no waiting hit holds another line of it, each misses at most once more
     and then both stay. A second new line
     of the same set takes the way that the first left. The lines that were found are looked
     at before any victim is chosen, whatever their banks.

   The attempt also fails if there are not enough free entries, or if an entry that the hit
   would join loses its last reference in the same cycle. It is all or nothing. On success
   the table is updated and the hit is parked holding its entries, with a wait mask of those
   not yet filled, and if it was the priority holder the holder is cleared and the priority is
   handed on. On failure nothing changes and the hit is parked as a retry. If it is the
   priority holder, or there is no holder and no hand-off is pending and it becomes the holder,
   it waits for a release wake and its lines are the holder's record. Any other hit that fails while a holder exists is parked
   like a hit that was held back: it waits for the holder wake and becomes a candidate.

Rule 4 gives three guarantees. A hit never waits while holding entries that another hit needs,
so holding cannot deadlock. A hit never holds a line that a fill is about to evict, so its
replay finds every line. And a hit that cannot get its lines is not held back without bound
(Forward progress, below).

A join into an entry whose last reference leaves in the same cycle fails because the release
is decided from the references alone, without waiting for the outcome of the decision. The
entry is released, and the hit retries as the holder if there is none, which the release wake
of the same cycle wakes, or as a candidate behind the holder. The pipeline model showed that the rule as first written let such an entry
go while the joining hit still counted on it (``JOIN_FAILS_AT_RELEASE``).

The holder is also cleared when its own replay is done. The pipeline model found a holder that
was woken by another hit's release, found both of its lines on replay and left without ever
allocating, so the holder register named a free slot and every later retry waited behind it
for good (``HOLDER_CLEARED_BY_VERDICT``).

The decision is timed as follows. The lines that will reach A13 are matched against the table
in cycle 12, from the lane's A11-stage lines, and the matches are corrected in cycle 13 for the
entries that cycle 12's decision is making. In cycle 13 every match is masked by the table's
valid bits, and the free entries are counted from them, and these bits already show the entries
that cycle 12's decision made and released. Both lanes' decisions are formed in parallel, and
the allocating lane's results are picked at the end. The decision drives registers, so the
table and the park queues apply it as a registered commit one cycle later, and what the table
shows to the next decision already includes it.

Miss requests leave from a one-entry output register, which takes the lowest entry that is
valid, not filled and not requested. A fill enters a one-entry buffer and is written by F1 and
F2. A fill whose ``fill_id`` names no entry waiting for it is dropped and sets the protocol
error.

Park queues, replay buffer and slot table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a park queue of 16 entries in flops. Both lanes can park a hit in the same cycle,
but the replay buffer has one write port, so the queues are written into it one entry a cycle,
alternating when both have one. An entry's outcome reaches it one cycle after the hit, and the
entry is not offered to the buffer in that cycle.

The replay buffer is two 128 x 64 register-file macros, 128 words of 128 bits. A word holds the
113 bits that a parked hit keeps (its IDs, threshold, ``X0, Y0`` as 13-bit signed values and
``FX, FY``) and, in bit 113, whether the hit holds entries. ``X0, Y0`` are kept signed so that
a clamp at the low edge is rebuilt exactly. The buffer's address, data and write enable come
from flops, loaded in the cycle after the park queue's head is picked, so the head select does
not meet the macro's setup. The slot table is written in the same cycle as the buffer.

The buffer address is the hit's replay slot. A new hit takes a free slot of its lane at
admission and keeps it until it is done at A13. Lane 0 owns slots 0 to 63 and lane 1 owns 64 to
127. The slot table keeps, for each slot, whether it is parked, its wait mask over the 16
entries and whether it waits for a wake.

A parked slot is ready when it does not wait for a wake and every entry of its wait mask is
filled. Each lane keeps one ready slot as its candidate, chosen round-robin, and one candidate
a cycle is read out into its lane's replay register, two cycles after the slot was written at
the earliest. Admission takes it from there.

Priority holder and wakes
~~~~~~~~~~~~~~~~~~~~~~~~~

There are two kinds of retry and two kinds of wake. The priority holder is the retry that has
first claim on what the table releases, and once its own attempt has failed it waits for a
release. Every other retry was held back by the holder or failed while there was one, and it
waits for the priority to be handed on to it. A release wake readies the holder's slot, and a
holder wake readies the slot that has just been handed the priority.

The holder's record is the set of each of its distinct lines and the number of those lines
(one to four). It is taken in the decision in which the holder fails, so a hit that fails with
no holder present takes the priority and its record together. A hit that is handed the
priority has no record until its replay has failed once, and until then it holds no other hit
back. Its lines cannot change while it waits, because a register write that could change its
descriptor drains the core first, and the record is kept until the holder is cleared.

While the holder has a record, no other hit joins or makes an entry in one of the holder's
sets, and no other hit's allocation leaves fewer free entries than the holder has lines. Any
other hit may join and allocate as before. The first proposal, in release 1.0, let no other
hit join or allocate at all while a holder existed, which kept the entries that the holder
needed from being taken but allocated one line per hand-off under steady misses (Miss
throughput, below). The record keeps what the holder needs and nothing more:

- The entries in the holder's sets are held only by hits that already hold all their entries
  and wait for fills, so they are all released in bounded time, and no new one is made.
  Once none is left, both ways of each of the holder's sets are free, and any line of the
  holder can have an entry.
- The holder needs at most one new entry per line. Once at least that many entries are free,
  no other allocation takes them, and while fewer are free no other hit joins or allocates
  at all, so the entries that hits hold are all released in bounded time.
- Every release wakes the holder, so it tries again after the release that completes these
  conditions, if not before, and then succeeds.

The oldest failing hit becomes the priority holder. A hit that is held back or fails while
another slot holds the priority marks its slot as a candidate. When the holder is cleared, the
priority is handed to the next candidate in slot order after the slot that last received it,
and the hand-off sends a holder wake. For example, if slot 5 last received the priority and
slots 2, 9 and 70 are candidates, slot 9 is next, then 70, then 2. A slot stops being a
candidate when it is handed the priority, when its hit allocates and when its hit is done,
which is also when the slot is freed. Only while there is no candidate does the next hit to
fail take the priority. So each other slot can take the priority ahead of a candidate at most
once. The pipeline model found that without the hand-off a retry can be overtaken without bound
(``HOLDER_HANDED_ON``). The first proposal of this rule woke every waiting retry at each hand-off,
as release 1.0 did. With other hits going on between hand-offs, most of those retries found
the table full again, and their replays took the lanes' admission cycles from the hits whose
lines were filled, which held the entries longer: the ``misses`` run gave 319 verdicts per
1,000 cycles at 30% that way, and 390 with the wake to the new holder alone.

The record applies until the holder is cleared, so in the cycle of the clear a hit is still
judged against it, and a hit that fails then becomes a candidate. A hit that fails while there
is no holder and no hand-off is pending takes the priority with its record, and there is then
no candidate, because a slot is marked only while a holder exists or a hand-off is pending.

Forward progress
~~~~~~~~~~~~~~~~

These rules give each parked hit the following guarantee, which the interface specification
states at the ports and the pipeline model checks as invariants:

1. A hit that fails or is held back, or loses the lanes' alternation, while another slot holds
   the priority becomes a candidate, and at most one hand-off per other slot of the block, at
   most 127, comes before its own. A hit that loses the alternation while no slot holds the
   priority takes it.
2. From the holder's first failed attempt as holder, no other hit joins or makes an entry in
   one of its sets, and no other allocation leaves fewer free entries than it has lines. The
   holder therefore waits only for the entries that existed when it failed, and for those that
   hits already held at that point, which wait for nothing but fills.
3. A hit whose lines can be had and that no record holds back allocates at once, unless the
   other lane's hit wins the same cycle, and then the first guarantee covers it.

So no stream of joins or of new lines can hold a hit back without bound. Joins and new lines
of other sets can pass it, and the record makes sure that they take nothing that it needs.

The hand-off is pipelined, because a search over 128 slots does not fit in the decision's
cycle. The A13 outcomes reach the candidate bits through a register, so the decision drives a
few flops instead of 128. Every cycle the candidates are searched for the next one, by groups
of eight slots, and the result is registered. In the cycle after the clear, the registered slot
takes the priority unless it is at A13 in that cycle, where its own outcome is being decided,
or stopped being a candidate at A13 in one of the two cycles before, which the search has not
yet seen. Otherwise the hand-off waits a cycle for a fresh search. While it is pending and a
candidate is left, including a mark still in that register, no hit other than the holder may
allocate, so no hit can slip in between the clear and the hand-off. The holder wake readies
the new holder's slot only. If no candidate is left, the wake goes out to every slot and the
priority lapses.

The record is timed like the table matches. In cycle 12 the sets of the lines that will reach
A13 are compared with the record, and with the sets of the hit decided in cycle 12, which
takes the record if it fails there. Both results are registered, and cycle 13 picks one by
whether the record was taken in the cycle before. The free-entry condition reuses the count of
free entries, which comes from the table's flops, shifted down by the holder's line count,
which is a flop as well, so the decision gains one term of the same depth as the existing
check that enough entries are free. The marks into the candidate bits stay behind their
register.

We timed the miss unit's endpoints at placement, before the full layout, with ideal clocks,
placement parasitics and the updated kit's SS Liberty, on release 1.0's RTL and on this rule's
(commit 9c9cd6e, laid out by the flow of commit 0788c92):

==============================================  ===============  ===============
endpoints (worst setup slack, ps)               release 1.0      release 1.1
==============================================  ===============  ===============
holder valid and slot                           +65.4            +38.8
record (new)                                    \-               +32.7
A13 report flops into the candidates            +157.9           +26.2
candidate bits                                  +153.3           +156.5
allocator, worst of all its endpoints           +63.5            +26.2
miss table                                      +76.4            -11.1
replay control                                  -14.2            -109.0
==============================================  ===============  ===============

The decision and the hand-off stay within their cycles. The two miss-unit endpoints that
placement leaves short are outside the rule's logic: the replay control's ready bits, which
read the table's filled bits and the wait masks, and a filled bit of the table. Repair at the
clock tree brings both positive (+16.7 and +31.4 ps after it), and the routed layout's worst
setup slack in the flow is +6.9 ps at SS.

Wakes can arrive in the cycles between the decision and the slot-table write, while the hit
sits in its park queue. Each park queue entry has a sticky woken bit, set by a holder wake and,
for the holder's entry, by a release wake. A retry whose bit is set, or that is woken in the
cycle in which its entry is picked or in the cycle of its slot-table write, is written as
ready. In the park queues a holder wake sets the bit of every entry, because the queues do not
compare slots, so a retry parked at that moment replays once more than it needs to. The first proposal used a wake count
carried with each lookup. The sticky bit needs no compare and cannot wrap, and the pipeline
model's ``WAKE_BEATS_WRITE`` case shows why the write cycle itself must count. The wakes are
registered and reach the park queues a cycle after the decision or hand-off that makes them.
This still covers every hit decided in that cycle, because such a hit is in its park queue from
the next cycle on, and a hit blocked while a hand-off is pending is covered by the wake of that
hand-off.

Worked example
~~~~~~~~~~~~~~

Hit H on lane 0 needs two lines, P, which is cached in way 1 of its set, and M, which is not.
The table is empty and there is no priority holder. The cycle numbers count from H on the pins
in cycle 0 and hold for the pipeline stages. After the decision the steps are given in order,
since their cycles depend on the other lane's parking and on the L1. The last two rows
count from the cycle in which admission takes the replay.

=====  ==================================================================================
cycle  event
=====  ==================================================================================
8      A8 computes H's banks and lines. The request queue is empty, so H goes straight on.
9      H is granted all its banks, and the set addresses are registered beside them.
12     The tag compare finds P in way 1 and M in neither way. H's lines are matched
       against the empty table.
13     The decision makes entry 0 for P (way 1, filled, requested) and entry 1 for M
       (way 0, since H itself found P in way 1, neither filled nor requested). H holds both and waits
       on entry 1 and enters lane 0's park queue. The decision is registered, and the
       table shows both entries from cycle 14 on. Entry 0 keeps way 1 from being chosen
       as a victim while H is parked.
later  H is written into the replay buffer at its slot and marked parked. ``miss_valid``
       is on the pins with ``miss_line`` = M and ``miss_id`` = 1, and the L1 takes it.
later  The fill with ``fill_id`` = 1 is taken. F1 reads M's tag word, and two cycles
       later F2 writes M's tag into way 0 and its four blocks into way 0's data macros.
       Entry 1 is filled.
later  H's slot is ready, is read out into lane 0's replay register, and admission takes
       it ahead of the hit queue.
+12    The replay's lookup finds both lines. H is done and frees its slot, and both entries
       reach zero references and are released.
+15    H's verdict is on lane 0's pins.
=====  ==================================================================================

Register port and drain
-----------------------

On the ``clk`` side a sequencer sees the synchronized request. When it first sees it high,
outside core reset and the tag clear, it copies the held access into its own registers and
decides whether the access drains the core (interface specification, section Register port).
An access that does not drain is answered at once. A draining access proceeds as follows:

1. ``drain`` rises to both lanes. In that cycle each lane copies the number of hits in A0 and
   its hit queue into a mark counter.
2. A lane admits new hits only while its mark is nonzero, and counts it down by one for each.
   Hits that arrive later wait in the hit queue. Replays are admitted as usual.
3. The drain ends when both lanes, the miss unit and the cache are idle, so every hit ahead of
   the mark, parked hits included, has its verdict. The idle flags are registered and the
   drain is held for two cycles before they are read, because the lanes take their marks in
   the cycle after ``drain`` rises.
4. The access is applied. A descriptor write goes to both lanes' descriptor macros in one
   cycle, a descriptor read takes lane 0's word two cycles later, a seed write loads the seed
   register, and an invalidate starts the tag clear and waits for it to end.
5. The core raises its acknowledge, holds its read data until the synchronized request falls,
   and returns to idle. The lanes resume admission.

The mark is needed because holding back credits alone does not stop hits that the sender has
already launched with earlier credits. Without it, such a hit could run while a descriptor is
rewritten or while the clear wipes the tags under it.

A request that falls before the access is applied abandons it, and ``drain`` is dropped. A
request that falls while the access is being applied is recorded, the access runs to its end
(a running clear included) and is not acknowledged. Any request seen high afterwards is a new
access, and its fields are copied afresh.

Floorplan
---------

The outline is a 2:1 rectangle, long side west to east. Hits enter on the west edge and
verdicts leave on the east, so each lane runs its front end (hit queue, conversion,
interpolation) at the west end and its filter (texel select, weights, verdict) at the east end.
Lane 0 takes the north half of both edges and lane 1 the south half. The bank macros stand in
two rows flush with the north and south core edges, banks 0 and 1 in the north row and 2 and 3
in the south row, with the centre band between them for the request queues, the arbiter, the
compare and return logic and the miss unit.

::

                  north: miss_* and fill_* over the bank rows
    +--------------------------------------------------------------------------+
    | lane 0   [desc 0][b0 D0 | b0 D1][b0 T | b1 T][b1 D0 | b1 D1] | lane 0     |
  w | front                                                         | filter     | e
  e |        [replay 1]   request queues, arbiter, compare, return  | texel      | a
  s |        [replay 0]   miss table, park queues                   | select,    | s
  t | lane 1                                                        | weights,   | t
    | front   [desc 1][b2 D0 | b2 D1][b2 T | b3 T][b3 D0 | b3 D1]  | verdict    |
    +--------------------------------------------------------------------------+
                  south: reg_*, clocks and resets (centre), scan

Every macro has its pins on its west edge on M4, read data at one end and address and clock
at the other. The bank macros therefore go in mirrored pairs (R0 beside MY) that face a shared
vertical pin channel of 18 um, marked ``|`` in the drawing. Each bank row holds three pairs,
way 0 with way 1 of the outer bank, then the two tag macros, then way 0 with way 1 of the other
bank. The south row is flipped (MX and R180), so that read data faces the centre band in both
rows. Each bank's A9 address registers are placed in its pin channel beside the address pins,
and the pin channels are held at half density so that the pin escapes keep their tracks. A
soft blockage keeps global placement out of the inner mouth of each channel, where the read
data leaves.

Each descriptor macro stands back to back with the west data macro of its lane's bank row,
pins toward the lane's front end. The two replay-buffer halves stand one above the other just
west of the bank rows, between the descriptors, both with their pins facing east toward
admission and the park queues. We first placed them as a mirrored pair in the centre band, and
every detailed route then left hundreds of violations at the second half's pin edge, where the
traffic along the band climbs over the pair (see the record of the first routed run).

The layout scripts find macros and ports by query and derive every position from the macro and
core sizes. The pin sides are:

=====  ===========================================================================
edge   pins
=====  ===========================================================================
west   lane 0 hit channel in the north half, lane 1 in the south half
east   lane 0 verdicts in the north half, lane 1 in the south half
north  miss requests and fills, over the span of the bank rows
south  ``clk``, ``rst_n``, ``cfg_clk`` and ``cfg_rst_n`` within 5 um of the centre, the
       register port west of them, scan east of them
=====  ===========================================================================

Each lane's half of the west and east edges stops 0.5 um short of the middle, so that no pin
of one lane sits on the boundary and is read as the other's.

Clock tree, power grid and scan
-------------------------------

The ``clk`` tree is built from the south-centre pin for the registers alone. The macros' clock
pins are then hung back onto it, one group for the pins that face one channel. Each group has a
drive buffer beside its pins, fed by a buffer at the tree net whose arrival puts the macros
90 ps ahead of the registers at SS. This advance lets the macros meet their 50 ps hold without
delay buffers at every address and data input, and A10 pays for it out of its setup slack.
Registers are clock gated by stage valid through the clock-gate wrapper, whose test enable is
``scan_en``. The clock pins of registers, latches and macros must see a slew of 60 ps or
less at SS and at FF, in both modes. Sign-off holds that bar at the typical corner, and the
project's own check (``make clock-slew``) holds it at SS, TT and FF in both modes.

From release 1.2 every pin of a clock net is held to 60 ps as well, by
``set_max_transition -clock_path`` in both modes' constraints, which the tree builder reads,
and by the same check. Release 1.1 set no such limit, and its gated subtrees ran trunks of up
to 267 um from a single BUFx8 or BUFx12, whose far ends reached 117.8 ps at SS. In the kit's
LVT cells at SS, a buffer's output slew hardly moves for input slews from 20 to 80 ps, but its
delay grows by about 0.2 ps for each ps of input slew, so a 118 ps pin costs about 10 ps per
stage that the two branches of a path do not share. A clock gate's enable setup grows with its
clock slew and twice as fast beyond 80 ps, and a register's clock to output grows by about
6 ps from 40 to 80 ps. At 60 ps, 8.7% of the period and 17% of the high phase, the minimum
pulse width of the flops (38 to 43 ps) does not bind. A limit of 70 ps was tried and left the
builder aiming at 54 ps at the register pins, too close to 60 once routed, so the one figure
of 60 ps bounds the whole clock path. The feed buffers of the macro groups are BUFx12 and tap
the tree within 90 um of their group, since longer feed wires broke the limit in release 1.1.

Flops and clock buffers are LVT. SLVT goes only where the interpolation, filter and compare
paths need it, within the requirements' cap of 32% of cells.

Signals route on M2 to M7, and clock wires on M4 and M5. The supplies run as M1 and M2 rails,
M5 straps every 2.7 um and M6 straps every 5.4 um over the core, M5 straps every 2.16 um over
the macros, M7 straps every 10.8 um, and M8 and M9 straps of 1.7 um every 5.4 um, whose M9
straps are the block's supply pins. Each figure is the pitch of a VDD and VSS pair. The sizes
come from the static drop, below.

The flops are replaced by scan flops after the floorplan, and 16 chains are stitched by
location after a first global placement. The pins are placed at release 1.0's places before
that placement, so that it already sees them; without them a lane's front end can settle at
the far edge, where the chains stitched from it then hold it. After the clock tree the chains are stitched again by
a depth-first walk of the tree's leaves, so that neighbours in a chain share a leaf and their
scan inputs need no hold buffers. The chains are balanced to within 10%, and each stays in one
clock domain or joins another through a lockup latch. ``scan_en`` gets its own buffer tree, and
its paths have 14 cycles in functional mode, which is what shift at 10 ns allows. Because
resets act through the D inputs, shifting never resets a domain.

The late kit update is taken as an ECO on the frozen routed database. ``make kit`` applies
the update to the installed kit in the build folder: Liberty of every corner and Vt without
the banned cells (the xp33 and xp67 inverters and buffers, the HBxp67 hold buffers among them,
AOI333, OAI333 and every SLVT flip-flop) and the M1 to M7 capacitance raised by 10% in the
flow's layer RC and in the extraction rules. ``make eco`` then works on a copy of the frozen
database in four scripted steps, each saved as a database: any banned cell is swapped for an
allowed one of the same function (none was in the frozen layout, because the flow's don't-use
list already bars them), setup and hold are repaired on the extracted paths with every
unchanged cell locked, the changed nets are routed again, and the layout is filled and
finished with the updated kit. The repair first tries cells of the same footprint in another
Vt or drive, so that nothing moves and the macros, pins and outline stay as they are.

The frozen layout had +20.8 ps of setup slack at SS in the flow, and the updated kit took
about 24 ps of it, to -2.8 ps, on the A9 lookup, the miss allocator and replay control, whose
longest nets run 50 to 100 um east to west. The ECO resized four cells (three to SLVT and one
flop to a drive of the same width) and rerouted 14 nets, which gave +10.6 ps in the flow.
Sign-off's figures on the updated kit are in run 9.

Sizes and margins
-----------------

Latency
~~~~~~~

A0 to A15 are sixteen registers, so a hit that never waits has its verdict on the pins 16
cycles after it was on them. A hit can also wait in the hit queue and in the request queue.
Each of them has exactly one place beyond what full rate needs (derived below), so once
earlier stalls have left a backlog that full-rate traffic cannot drain, a hit waits at most one
cycle in each. That gives 18 cycles, the requirements' bound, for every hit that meets no miss,
replay, fill or bank conflict. Note that both spare cycles are spent on the queues, so a stage
added after synthesis would have to be paid for by removing a spare place.

Hit queue
~~~~~~~~~

The credit round trip is three cycles (interface specification, section Hit channel). Three
credits in flight keep a lane at one hit per cycle, and the hit queue is sized one deeper, 4,
so that an admission stall of one cycle does not cost the sender a cycle.

Request queue
~~~~~~~~~~~~~

Admission lets a hit into A1 only while fewer than 10 hits are between A1 and the exit of the
request queue. In the worst case the queue does not move for eight cycles, and then every hit
in A1 to A8 and the one being admitted must find a place. At full rate there are eight hits in
A1 to A8, so full rate needs 9 places, and the queue has 10. The tenth absorbs a single bank
conflict without an admission bubble, and is the second spare place of the latency count.

Park queue
~~~~~~~~~~

Any hit between A1 and A13 may miss and need a park-queue entry, and the park queue may not
drain at all while the other lane keeps the replay buffer's write port. A hit is admitted only
while the park-queue entries plus every hit of the lane from A1 to A13, the request queue
included, are fewer than 16. The request rule allows at most 10 hits in A1 to A8 and the request
queue, and A9 to A13 hold 5 more, so at most 15 hits are on their way. At full rate without
misses the count is 13 or 14, so the rule never slows a lane that does not miss.

Slots per lane
~~~~~~~~~~~~~~

The replay buffer has 128 words, and each lane owns half, so that one lane's misses can never
take the other lane's slots. A hit holds a slot from A1 until it is done at A13, 13 or 14 slots
at full rate, which leaves at least 50 slots per lane for parked hits.

Miss throughput
~~~~~~~~~~~~~~~

Under steady misses the block can give no more verdicts than its entries allow. Each hit on a
new line in the ``misses`` run needs one new entry (its footprint lies in one bank), and an
entry is held from its allocation until the last hit that holds it is done. Counted from the
pipeline without any queueing, that is:

=========================================================  ===========
step                                                       cycles
=========================================================  ===========
decision to the request on the pins (commit, then the      2
output register)
L1 latency, request taken to fill on the pins              L
fill buffer, F1, and F2 two cycles later (entry filled)    4
slot ready, candidate, replay register, admission          3
admission to A13, where the replay is done                 13
=========================================================  ===========

So T is at least L + 22 cycles, 122 with the ``misses`` run's L = 100, and by Little's law the
block allocates at most 16 / T new lines per cycle. With a share p of the hits on new lines,
the verdict rate V is at most 16 / (pT), besides the bound of 2 per cycle and the bound
2 / (1 + 5p) that fills and replays put on the banks (verification plan, section Miss
throughput). While a holder with a record exists, other hits must leave as many entries free as
it has lines, one in this run, so 15 entries carry the rest of the traffic in those cycles.

=====  =================  ==============  =========  =====================  ==========
p      entries, 16 / pT   banks           bound      target of this rule    share
=====  =================  ==============  =========  =====================  ==========
2%     6,557              1,818           1,818      1,818                  100%
10%    1,311              1,333           1,311      1,000                  76%
30%    437                800             437        320                    73%
=====  =================  ==============  =========  =====================  ==========

The figures per 1,000 cycles. The rule of release 1.0 reached 390 at 10% and 147 at 30%,
because it allocated one line per hand-off. The targets are release 1.1's, and sign-off's
configuration holds them as goals on the ``misses`` run's figures.
The measured rates are in the verification plan, section Miss throughput.

Outline
~~~~~~~

Release 1.0 sized the block from its synthesized netlist. The floorplan script took the cell
area, added what the scan swap will add, grew the sum by the growth measured from synthesis to
the routed layout, and added taps and macros. That placed area, divided by 62%, was the core
area that the outline had to give. The unit's floorplan has since reserved that die, with its
pins and supply straps, for every copy, so from release 1.1 on the outline is fixed at release
1.0's and the script only reports the utilization that a new netlist will give.

The outline is the die, because the unit's floorplan reserves the die for each of the 96
copies, so the die and not the core is held to 2:1. The core is m rows of 0.27 um and n sites
of 0.054 um, with a 2.16 um margin on every side, so the die is (0.054 n + 4.32) by
(0.27 m + 4.32) um. It is exactly twice as wide as high when 0.054 n = 0.54 m + 4.32, that is
n = 10 m + 80. The script takes the even row count m whose core, with its taps, comes nearest
to the placed area at 62%, and sets n from it. The limits of the specification hold the die
to 45,250 to 46,300 um2 and its width to height to 1.995 to 2.005.

For the frozen RTL (commit 821ba17) the floorplan printed the figures below.

==============================================  =================
item                                            value
==============================================  =================
synthesized standard cells                      14,931 um2
scan flops over plain flops                     2,089 um2
growth through repair and the tree (measured)   10.8%
cells after growth                              18,858 um2
taps                                            223 um2
macros (16)                                     8,306 um2
placed area with taps                           27,387 um2
core area at 62% utilization                    44,173 um2
rows and sites                                  546 rows of 5,540 sites
core                                            299.16 x 147.42 um (44,102 um2)
die, with a 2.16 um margin                      303.48 x 151.74 um (46,050 um2), 2:1
estimated utilization                           62.1%
==============================================  =================

With m = 544 the estimate comes to 62.6%, and with m = 548 the die (46,378 um2) is over the
area limit. The routed layout of commit cb83955 stands at 61.8% by the floorplan check.

Release 1.1 keeps release 1.0's footprint exactly: the outline above, every macro's place and
orientation, every pin's shape and layer, the pin order and the M9 supply straps. The outline
is set in the flow's configuration (546 rows, 5,540 sites), the macro script derives the same
places from that core, and the pin script places each pin as release 1.0's abstract has it.
Three references of release 1.0, made from its ECO database (commit 79f9b1c), are kept in
``signoff/reference``: the abstract and the pin order that ``make views`` built, and the list
of macro places that ``scripts/macro_places.tcl`` wrote from the final DEF. Sign-off compares
each new build's abstract and pin order with the first two, and the floorplan check compares
every macro with the list. Each comparison fails on a reference with one pin or one macro
moved (``tests/cases``).

On the updated kit, the layout of release 1.1 built from the RTL of commit e169d21 came out
as follows. Synthesis gave the same 23,049 um2 as release 1.0, so the floorplan estimated
62.1% again. The floorplan check read 61.7% on the routed layout, its abstract and pin order
were byte for byte those of release 1.0, and all 16 macros were in their places.

Before the first synthesis we estimated 262 x 131 um from about 13,000 um2 of cells. The
synthesized design is larger, mostly because of the miss unit, so the core grew by about 27%.

The 147 um height holds the two 42 um bank rows and leaves 63 um between them for the centre
band and for the stacked replay halves (67.2 um, which reach a little into the rows' height
west of the banks). The bank rows span 138 um with their 18 um channels, so about 80 um remain
at each end, at the west end less the descriptor and replay macros for the lanes' front ends,
and at the east end for the filters.

The pins fit the edges comfortably. Each half of the west edge takes 322 pins over about 75 um,
and the north edge takes 291 pins over the 138 um of the bank rows. Pins on the west and east
edges use M4 and M6, and pins on the north and south edges M5 and M7.

First synthesis and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis and placement set the outline, and the later columns show where the design
stands, and each has its own run record. Run 8, the build of commit 968c9bf that passed the
whole sign-off on the 2:1 die, is the frozen database, and the ECO of run 9 starts from it.

==================================  =================  ===============  ===============
figure                              first synthesis    first routed     run 8,
                                    and placement      layout           commit 968c9bf
                                    (3cc6207)          (40a8716)
==================================  =================  ===============  ===============
synthesized cells                   91,048             \-               89,818
registers                           27,321             \-               28,654
cell and macro area at synthesis    22,546 um2         \-               23,049 um2
cells in the routed layout          \-                 106,527          106,729
core                                43,449 um2         \-               299.16 x 147.42 um
utilization                         59.5% placed       62.1% routed     61.8% routed
SLVT share of cells                 not measured       14.6%            3.0%
scan chains                         16 of 1,707 to     16               16 of 1,790 to
                                    1,708 flops                         1,791 flops
==================================  =================  ===============  ===============

The first synthesis aimed at the full period and its estimate missed it by 41 ps. Synthesis now
aims at 80% of the period, because the estimate ran about 20% short of placed timing and
at the full period it built ripple adders and linear priority chains that placement could not
recover. The cell count fell from 91,048 to about 88,600 through the restructured lane and
miss RTL, in spite of the 1.6% that the tighter aim costs, and the priority hand-on of the
miss unit brought it to 89,818. That is about 10% over the requirements' estimate of 82,000,
and two lanes remain the nearest lane count.

Timing budget per stage
~~~~~~~~~~~~~~~~~~~~~~~

At SS (0.63 V, 100 C) the kit's LVT scan flop takes about 75 ps from clock to output (20 ps
clock slew, 3 fF load) and needs about 25 ps setup. The macros have a typical Liberty view
only, 218 ps from clock to output and 50 ps setup, which sign-off derates by 10% to 240 ps and
55 ps. Every figure that rests on the macros is therefore an estimate. Each stage loses 20 ps
of uncertainty, and the 5% OCV derate is applied to the launch path.

===============================  ========================================  ===============
path                             fixed items                               left for logic
                                                                           and wire
===============================  ========================================  ===============
register to register             (690 - 20 - 25) / 1.05 - 75               about 540 ps
A9 register to macro (A10)       (690 - 20 - 55) / 1.05 - 75, less the     about 510 ps,
                                 macro clock advance                       less the advance
macro to A11 register            (690 - 20 - 25 - 240) / 1.05, plus the    about 385 ps,
                                 macro clock advance                       plus the advance
hit pins to A0                   (690 - 275 - 20 - 25) / 1.05              about 350 ps
fill pins to the fill buffer     (690 - 380 - 20 - 25) / 1.05              about 250 ps
A15 to verdict pins              (690 - 310 - 20) / 1.05 - 75              about 270 ps
miss register to miss pins       (690 - 345 - 20) / 1.05 - 75              about 235 ps
===============================  ========================================  ===============

We first estimated the advance at about 30 ps, from hold at FF, where the scan flop's clock to
output is about 36 ps against the macros' 55 ps hold and 8 ps uncertainty. The tree sets it at
90 ps at SS instead, because it shrinks to about half at FF with the rest of the tree. After
the tree the macros are clocked 80 to 107 ps ahead of the registers at SS, and no hold buffer
sits at a macro input. With 90 ps, A10 keeps about 420 ps for logic and wire, and the macro
read about 475 ps.

On the frozen layout of run 8, the flow's own report gives a worst setup slack of +20.8 ps at
SS with no negative total. Sign-off's own timing of that layout, from its extraction, gives
+28.1 ps of setup slack at SS and +5.5 ps of hold slack at FF.

IR drop
~~~~~~~

The block is one level, so the requirements' 2% per rail is its own. Sign-off judges the
static drop at TT (0.7 V), where 2% is 14 mV, from the block's power at the workload's
activity with 3 mW added to each data macro and 1.5 mW to each other macro. That power is
178 mW, of which the macros take 108 mW, so the block draws about 250 mA on each rail, or
about 4 W per mm2. The bumps are assumed 43.2 um apart on each rail, in three rows about
the middle of the die, each a 16 um pad over three M9 straps of its rail.

Every metal layer has about 0.4 ohm a square in sign-off's rules, and the rails are 18 nm
wide, so the grid is sized from three paths. The current spreads sideways from the bumps in
the M8 and M9 straps, which are as wide (1.7 um, under the 2 um limit) and as close (a pair
in 5.4 um, at the 1 um spacing of wide metal) as the rules allow. A rail reaches an M5 strap
within 2.7 um. The macros draw most of their current through single cuts where M5 crosses
their M4 supply bars, so M5 comes every 2.16 um over them.

The first layout had M8 and M9 straps of 1.6 um every 21.6 um and M5 every 5.4 um, and
dropped 5.0% on VDD and 5.8% on VSS, with the worst points midway between bumps. The wider
mesh brought it to 2.9% and 2.2%, with the worst points at the replay macros and in the
channels beside the bank macros, where a rail ran 4 um to its strap. The denser M5 over the
macros and in the core brought it to 1.69% on VDD and 1.73% on VSS (12.1 mV), which the whole
sign-off of run 7 confirmed. The first figures are in run 6's record and the last in run 7's.
The step between them came from a partial sign-off run that has no record of its own. On the
2:1 die of run 8 the bump rows moved down 0.81 um with the die's middle, and the drop is
1.64% on VDD and 1.91% on VSS (13.4 mV), worst at the lane 1 descriptor macro.

Up to release 1.0 each bump fed only the strap under its centre, at three points. To find where
release 1.0's 13.4 mV came from, we ran the sign-off's drop analysis again on its layout with
the resistance of some layers cut to 1%. The worst point fell to 5.5 mV with ideal M8 and M9,
to 7.3 mV with ideal M5 to M7 and to 12.9 mV with ideal rails. So most of the drop was in the
M8 and M9 mesh, where each bump's current, about 12 mA and more near the macros, crowded into
one 1.7 um strap before M8 spread it. The descriptor macro lies 13 um below the lowest row of
the ``VSS`` bump at x = 78.76 um, which also feeds the replay and bank 2 macros, while the
``VDD`` bumps on either side share that load. A 16 um pad covers three straps of its own rail
(5.4 um apart), so from release 1.1 each bump feeds all three, at the same three points each.
On release 1.0's layout that alone gives 1.36% on VDD and 1.44% on VSS. Moving the outer bump
rows 6 um toward the edges instead gave only 1.73%, because the crowding stays, and M7 straps
every 5.4 um instead of 10.8 um gave 1.64%, at the cost of twice the M7 tracks that the
supply takes. Neither is used, and the grid is unchanged.

Release 1.1, laid out on the updated kit from the RTL of commit e169d21, drops 1.36% on VDD
(9.5 mV, at the upper replay macro) and 1.45% on VSS (10.1 mV, at the lane 1 descriptor macro)
in sign-off's ir check (build of 24 December 2026).

Power
-----

Release 1.1 draws 179.0 mW at TT on the workload in sign-off's power check. Sign-off writes the
power of each instance; ``scripts/power_by_unit.py`` maps that report onto the units (flops,
clock gates and macros keep their RTL names, every other cell takes the unit of the nearest
named cell it feeds, and the tree's buffers form a unit of their own) and adds the macros'
fixed allowance as sign-off does. On release 1.1's layout of record (release run at commit
ef9b2dd) it gives, in mW:

================================  ======  =====  =====  =====  ====  =======  =====  ======
unit                              macros  flops  clock  clock  hold  buffers  logic  total
                                                 gates  tree   buf.
================================  ======  =====  =====  =====  ====  =======  =====  ======
cache banks                        78.46   1.35   0.03         0.05     0.60   0.05   80.54
lane front (A1 to A8)                     11.61   0.04         0.57     2.18   5.96   20.37
replay buffer macros               18.86                                0.01          18.87
clock tree                                              16.78                         16.78
descriptor macros                  11.06                                              11.06
lane lookup (A9 to A12)                    5.86   0.02         0.51     1.15   0.73    8.27
lane admission and hit queue               2.26   0.01         0.91     1.51   0.74    5.43
lane filter (A13 to A15)                   2.38   0.01         0.16     0.96   1.67    5.17
miss table, allocation, requests           2.02   0.04                  0.70   0.90    3.66
lane request queues                        1.90   0.02         0.06     0.38   0.12    2.48
fill intake                                1.04                0.32     0.56           1.93
park queues and slot pools                 1.47   0.04         0.10     0.18   0.06    1.85
replay control                             1.43   0.07                  0.07   0.05    1.62
ports, resets, register port               0.10                         0.86   0.02    0.98
total                             108.37  31.42   0.28  16.78  2.69     9.16  10.29  179.00
================================  ======  =====  =====  =====  ====  =======  =====  ======

The macros are 61% of the block. Of their 108.4 mW, 36.0 mW is the requirements' fixed
allowance and 2.1 mW leakage. The rest is the energy that each macro's Liberty puts on its
clock pin, 1.345 pJ on each edge whatever the enables, which comes to 3.90 mW for every clock
pin that toggles in every cycle. The register file of the replay buffer has two clock pins, so
each of its macros takes 7.8 mW. The macros have a typical view only, so these figures and
every saving below that rests on them are estimates. Sign-off's activity gives the share of
cycles in which each macro's enable is high on the workload:

===================  =====================  ======================
macro                share of cycles with   clock energy spent in
                     an access              idle cycles (mW)
===================  =====================  ======================
tags, banks 0 and 3  0.84                   1.3
tags, banks 1 and 2  0.11                   6.9
data, banks 0 and 3  0.77 and 0.78          3.6
data, banks 1 and 2  0.04 and 0.06          14.7
descriptors          0.74                   2.0
replay buffer        0                      15.6
total                                       44.1
===================  =====================  ======================

The workload parks no hit, so the replay buffer is never written or read, and it sends most
texels to banks 0 and 3. About a quarter of its cycles admit no hit (the tag clear after
reset, the ramp and the drains), so in a steady window with a hit admitted every cycle the
same gating saves about 37 mW. A miss-heavy frame parks hits and fills lines, and its macros
are busier; its power is in the integration notes.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each macro clock pin gets a clock gate of its own, in the macro's wrapper, enabled by the
macro's own enable: ``ce`` for the tag, data and descriptor macros, the write enable for the
replay buffer's write clock, and for its read clock a register-only enable that is high
whenever a lane holds a replay candidate, which covers every cycle with the read enable high.
The project's macro models (the kit ships stubs, and its register file model drives unknown
data on an idle edge) do nothing on an edge with the enable low and hold their read data, and
the macros' Liberty gives no function, so the gate changes the clock's activity and not the
function. The expected saving is the 44.1 mW above, less the gates' own power (under 0.1 mW
for the 18 gates by their Liberty), which puts the workload at about 135 mW against a target
of 160 mW. Both figures are estimates on the macros' model.

The enable is the one that the macro already samples. The bank's enables are registered at A9,
so in the cycle of an access the gate's latch sees the enable while the clock is low and
passes exactly the edge at which the macro samples ``ce`` high. The descriptor's enable is an
OR of ``a1_valid`` and the register port's two registered strobes, and the replay buffer's
are registers. No enable reaches a gate through more than one gate of logic. In shift,
``scan_en`` opens every gate, so the macros are clocked in shift exactly as before, and in
capture the gates follow the enables that the pattern loads, as ``ce`` did.

Before the tree is built, the flow upsizes each macro gate to ICGx8DC and holds its clock
input back in the pin's place; the gate stays where placement put it, beside its enable
register at the channel. The ICGx1 of the other gates would give the 25 fF pin a slew of
over 100 ps at SS, and ICGx5 still 65 to 72 ps; ICGx8DC gives 41 to 45 ps with a delay of
35 to 37 ps and 0.70 um2 (12.6 um2 for all 18). After the tree, each group's drive buffer
drives the gates' clock inputs, and the tap that sets the 90 ps advance is chosen by the
arrival at the macro pin itself, through the gate. The macros thus keep their advance, and
the A10 and macro-read budgets above keep their form. The gate does add an unshared branch
of about 36 ps at SS to the macro's clock path, which at the 5% derate costs about 2 ps of
setup on A10 and the macro read and about 2 ps of hold at the macro inputs at FF.

A gate's enable has the register to register budget less the advance, the gate's delay and
the gate's own setup (87 ps for ICGx8DC at SS), about 355 ps at a 90 ps advance and 337 ps at
the largest advance of 107 ps, against about 420 ps at the macro's own ``ce`` pin. The longest
enable nets are the register port's strobes to both descriptor gates, which run from the
register port to the macros at the top and bottom edges. The gates' enable slack at SS is
listed against the same net's slack at ``ce`` in the run record.

Costs: 18 clock gates (12.6 um2), no change to the pins, the outline or the macros' places,
and no scan change, since the macros are in no chain. The static drop stays judged at the
workload's activity, as sign-off does; release 1.1's drop, with every macro clocked in every
cycle, was 1.36% on VDD and 1.45% on VSS, so a frame that clocks every macro stays within the
2% of the requirements.

On release 1.2's layout the workload draws 134.2 mW in sign-off's power check (run 12), of
which 64.8 mW in the macros, against 179.0 and 108.4 mW for release 1.1: the gates saved
about 44 mW in the macros, as planned, and the deeper clock tree and the extra hold buffers
gave a little of it back. At the activity of the ``misses`` run's window with 10% of hits on
new lines, the project's own script gives 138.9 mW against 182.0 mW for release 1.1.

Changes considered and not taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane pipeline's flops (lane front, lookup, filter: 19.9 mW) are already gated by stage
valid through 306 clock gates, and the workload keeps both lanes full at 2,000 verdicts per
1,000 cycles, so further gating saves nothing on it. The miss unit, replay control, park queues
and fill intake hold 6.0 mW of flops between them, much of it in registers that are already
gated. Gating the rest by unit idle would save at most a few mW on the workload and would add
enables to the wake, fill and reset paths that the priority rule depends on. The clock tree's
16.8 mW is mostly the register tree, whose leaves the lanes keep busy. The hold buffers take
2.7 mW. None of these is needed for the target, so the RTL change is the macro gates alone.

Hold margin through the stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's routed layout missed hold at FF by 8.8 ps, and the ECO stage then added 1,069
hold buffers. We timed hold at every endpoint at FF on its database after global routing and
its repair (global routes' parasitics) and on its routed database (the flow's extraction).
At the endpoints within 30 ps of hold at global route, the routed slack moved by a median of
-0.4 ps on scan inputs and -3.1 ps on data inputs, with tails of -4.7 ps and -16.7 ps at the
0.1% quantile. The largest moves are on the hit input ports, whose budget is referenced to a
register's clock pin. There the extracted clock tree is faster than the global routes foretold
(by 16 ps up to the reference register and 10 ps to the capture register), and the port's
input buffer is 13 ps faster, so the data arrives earlier by more than the capture clock does.
After routing, 12 endpoints were under the ECO stage's margin of 5 ps, with 6.5 to 23.4 ps at
global route. The macro inputs had at least 23.6 ps at global route.

A wider margin at global route buys little against a tail this spread out. With release
1.1's figures, a margin of 12 ps would pad 231 endpoints and leave 8 of the 12, and 15 ps
would pad 1,236 and leave 7. The margin therefore stays at 10 ps after the tree and at global
route, and the ECO stage mends the endpoints that routing leaves under 5 ps one at a time,
with a buffer in front of the endpoint's pin, instead of a repair over the whole design, which
on release 1.1 took 1,069 buffers for 12 endpoints. The stage falls back on that repair only
if more than 50 endpoints miss. Hold buffers added at each stage are counted in the run
record.

The port budgets are referenced to the register clock pin nearest the tree's mean arrival,
and sign-off picks that pin again on the final wires. The ECO stage therefore reads the
functional constraints again after each extraction, so that it repairs against the same
budgets. The flow's written copy of the constraints names the pin picked after the tree, whose
arrival can lie several ps from that of sign-off's pick.

The ``fill_data`` ports are the tightest of the block on both sides. Their budget leaves about
250 ps, and the fill registers' gated clock arrives before the reference pin at SS and after it
at FF, so the repair at global route pads each port with four to seven hold buffers, which
take 120 to 200 ps at SS, and on the routed layout some keep a buffer's worth of hold to spare
at FF. Before its setup repair, the ECO stage takes hold buffers off each end under its setup
margin, one at a time, while the end's hold, less the buffer's delay in its hold path, stays
3 ps over the hold margin at both corners. It only takes a buffer that the hold repair put in
and that drives the path alone.

Speed grade of 1.6 GHz
----------------------

Release 1.3 closes the same block at a ``clk`` period of 625 ps at SS, for the ray-tracing
units that run at 1.6 GHz, with the same OCV, uncertainty, port budgets and SLVT cap as
before. One layout serves both parts: at 690 ps the 1.45 GHz part has the extra slack. The
function, the ports, the latency bound and release 1.0's footprint stay as they are. Port
budgets given in picoseconds stay in picoseconds (hits 275 ps in, fills and ``miss_ready``
380 ps in, verdicts and credits 310 ps out, miss requests 345 ps out), and those given as a
share of the period (half a period on ``fill_ready``, the scan ports and ``rst_n``) keep
their share. ``cfg_clk``, shift at 100 MHz and the uncertainties do not change.

Release 1.2 at 625 ps
~~~~~~~~~~~~~~~~~~~~~

We timed release 1.2's layout of record at 625 ps with sign-off's extraction and the
constraints with the period alone changed (``make timing-at-period``, which also groups the
failing endpoints, run on the build of run 12). At 690 ps the same script gives sign-off's
figures (setup +30.0 ps at SS, hold +7.2 ps at FF). At 625 ps only setup at SS in functional
mode fails, by up to 35.0 ps at 496 endpoints (TNS -4,835 ps). TT (+41.4 ps), FF (+82.3 ps),
hold everywhere and shift mode pass.

====================================  ====  =====  ======  =====  =====  ====  =========
group of failing endpoints            ends  worst  TNS     clock  cells  wire  hold buf.
====================================  ====  =====  ======  =====  =====  ====  =========
from the ports (``miss_ready``)       26    -35.0  -251    57     167    14    55 (2)
lane 0 A10 (``FX*FY``, from A9)       6     -30.2  -131    64     532    17    0
lane 0 A13 (texel select, weights)    101   -29.6  -1,325  39     547    18    0
miss unit                             156   -26.3  -1,396  37     551    21    0
lane 1 A8                             35    -25.6  -400    34     557    24    0
lane 1 A10                            6     -24.9  -76     31     568    9     0
lane 1 A7                             17    -21.0  -166    36     535    23    0
lane 1 A13                            63    -19.8  -555    25     557    15    0
lane 0 A8                             22    -17.4  -193    43     545    18    0
12 other groups (see below)           64    -14.8  -343    \-     \-     \-    0
====================================  ====  =====  ======  =====  =====  ====  =========

At 625 ps the Timing budget per stage leaves about 477 ps for logic and wire from register to
register, 359 ps for A10 to the macro pins, 414 ps for the macro read, 290 ps from the hit pins,
190 ps from the fill pins and ``miss_ready``, 206 ps to the verdict and credit pins and 173 ps
to the miss request pins.

The other groups are lane 0 A1 and A7, lane 1 A1, A2, A9, A11 and A15, both request queues and
hit queues, the register port and one verdict pin. The columns give the worst path of each
group in ps. Clock is what the clock costs that path:
the launch register's late arrival less the capture register's early arrival, less the
common-path credit. The data path is cells (clock to output included) and wire. No failing path
starts at a macro, the cache's own stages (A9 to A12 in the banks) pass, and hold buffers sit
only on the port paths.

What the paths are made of:

- Cell delay is 530 to 570 ps on every register-to-register worst path, 85 to 90% of the period,
  12 to 16 cells deep with full-adder chains in A10 and A13. Wire is 9 to 24 ps, and 62 to
  90 ps only on the request queues' and A9's paths across the centre. The logic was
  synthesized and repaired for 690 ps, so it is the first thing to redo at 625 ps.
- Four groups end at a stage's clock-gate enable (lane 0 A1 from ``drain``, lane 1 A1, a hit
  queue entry, the register port's read-data gate), whose gate is clocked 134 to 241 ps
  before the launching register. Synthesis times them on ideal clocks and sees them met, so
  only the repair after the tree can mend them.
- The clock costs 31 to 64 ps on each of them (median 36 ps over all 496 endpoints). Launch
  registers sit at 367 to 407 ps at SS (late) and capture registers at 330 to 346 ps (early).
  Every lane register sits behind its stage's clock gate and three or four gated buffer levels,
  and launch and capture part at the tree's first or second level (``clkbuf_1_0_0_clk`` at
  80 ps, or the level below at 120 ps), so the common-path credit is only 10 to 15 ps and the
  5% derate acts on some 300 ps of each side. About half the clock cost is that derate.
- The input ports' worst path (``miss_ready`` to ``u_miss.u_request.miss_line[13]``) counts its
  380 ps from the mean clock arrival (388 ps late) while its register is clocked at 331 ps, gets
  no common-path credit, and carries two hold buffers (55 ps) that serve other loads of the same
  buffered net.

Changes and expected gains
~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  =======================================  ==================
change                              cause it acts on                         expected gain and
                                                                             cost
==================================  =======================================  ==================
synthesis and repair at 625 ps      cell delay of 530 to 570 ps              most of the 35 ps;
                                                                             a few % more area
                                                                             and SLVT
macro clock gates beside the pins   the gates stood up to 50 um from the     one tree level off
                                    pins (13 pin buffers, 4 relays)          the macros; longer
                                                                             enable wires
clock wire values from the          the estimates used for repair after the  repair sees the
extraction                          tree                                     routed trunks
chains start and end on ``clk``     ``scan_out[15]`` ended on a ``cfg_clk``  4 ECO buffers
flops; shift hold repaired after    flop, and the flow never timed shift     and the ECO's
the tree                                                                     shift step
registers behind ``miss_ready``     the port budget counts from the late     about 20 ps on
clocked later                       mean arrival and the register is taken   that port;
                                    early, with no common-path credit        a buffer a leaf
                                                                             net, each moved
                                                                             register kept 4 ps
                                                                             inside the 31 ps
                                                                             port skew
setup repaired to 10 ps             routed slack landed 18 ps below to 3 ps  a few % more
                                    above the repair's aim of 0 from one     sizing and SLVT
                                    placement to the next
ECO stage fixes clock slew first    a clock driver upsized after the hold    none
                                    repair moved arrivals, 58 ps of hold
==================================  =======================================  ==================

We add no pipeline stage. The Latency section spends both spare cycles of the 18-cycle bound on
the hit queue's fourth place and the request queue's tenth, and a stage in the lane would have
to take one of them: a hit queue of 3 loses a cycle at every admission stall of one cycle, and
a request queue of 9 puts an admission bubble behind every single bank conflict, so the verdict
rate of 1,990 per 1,000 cycles and the miss-throughput goals would both suffer. The worst paths
are no more than 6% over the period, no stage holds a path that the table above cannot bring
back, and the stage table, the replay's rejoin at A4 and A7, the one-cycle tag compare, lane
arbitration and way select after the registered tag read, and the bank conflict handling all
stay as they are.

The clock tree keeps its structure: one tree from the south-centre pin for the registers, with
the macros hung back on it at the 90 ps advance. At 625 ps the advance leaves A10 (A9 register
to the macro pins) about 360 ps for logic and wire and the macro read about 415 ps, by the
Timing budget per stage with the period changed; neither has a failing path on release 1.2. The targets for the tree are
an insertion at SS to the registers no larger than release 1.2's (362 ps mean), because the
``rst_n`` path to its synchronizer and the input ports pay for every picosecond of it, every
clock pin at most 60 ps at SS, TT and FF in both modes, and no pin buffer or relay on the
macros' branches. The paths that cross the die part at the tree's first two levels (80 to 120 ps at SS)
and keep about 270 ps of unshared clock on each side; a tree with a longer common trunk would
move that point, but it would need its own trunk and gated branches built by hand, which the
tree builder balances coarsely, and it is not planned for this release.

Clock wire estimates
~~~~~~~~~~~~~~~~~~~~

Release 1.2 built its tree to 48 ps on estimates because the slowest trunks came out about 25%
slower routed. ``make clock-estimate`` on run 12's layout compares each of the 35,281 clock-net
pins at SS on estimated wires with sign-off's extraction, and splits the routed clock wire by
layer and via. The per-micron estimate is not the cause. The tree's trunks are routed mostly on
M6 and M7 (49% and 28% of their length), not on M4 and M5 as the flow's clock wire values
assumed, but M6 and M7's lower resistance is taken back by the vias down to the cells, and
routed length is within 1.2% of the Steiner estimate. On average the routed trunk pins are
4% faster than estimated (ratio 0.956, standard deviation 0.065). The gap is the spread
between nets: long trunks routed at the default spacing pick up 12 to 72% of their
capacitance from neighbours, and the worst pins near the aim reached 1.18 times their estimate
(1.29 on short nets far below it). The 37 trunks on the non-default rule stayed under 0.88 of
their estimated capacitance.

The flow now uses clock wire values fitted to the extraction, per direction with the vias
spread over the length (``flow/clock_wires.tcl``), which centre the trunk pins within 1%
(ratio 0.995), for the repairs after the tree. The tree builder itself prices trunks by the
layers it routes them on, and leaf nets take the signal values (their routed slews are within
3.6% of estimate), so neither changes the tree. Its aim stays 48 ps, 60 ps over the 1.25 that
covers the tail. A trial of this release with the non-default rule on every trunk level and an
aim of 50 ps left 16 clock drivers with pins over 60 ps after routing, and it was not taken. The run record
gives estimate against routed slew at the tree's pins for release 1.3.

Hold buffers
~~~~~~~~~~~~

``make hold-buffers`` splits release 1.2's 8,715 hold buffers (710.5 um2, 8.2 mm of routed
wire on the nets that they drive) by the stage that added them, the endpoint each serves, and
unit:

=========================  =====  =====  ===  =======
endpoint class             tree   route  ECO  buffers
=========================  =====  =====  ===  =======
register to register       2,661  2,382    0    5,043
input ports                3,408     80    1    3,489
scan inputs                  125     54    0      179
``scan_out[15]`` in shift      0      0    4        4
=========================  =====  =====  ===  =======

The input ports are ``hit_data`` (2,659 buffers), ``fill_data`` (646) and the register port.
Their registers are clocked within 8 ps of the mean arrival, so clocking them elsewhere would
save about 30 buffers; the need comes from the budget's minimum input delay of 0 ps, against
which the late capture clock and the 8 ps uncertainty leave a port-to-register path of 12 ps
16 ps short. Register-to-register ends have a median data path of 47 ps and miss by the 10 ps
margin more than by skew (4.7 ps between mean arrivals). Only 222 buffers sit on nets shared by
several ends, and buffering at each pin instead would add buffers. Scan neighbours differ by
1.2 ps of mean arrival, so a chain order by leaf would save at most about 114. Timed at sign-off's
extraction, about 4,900 of the 8,715 would be needed: the repairs after the tree and at global
route each pad to 10 ps on estimates that read hold worse than the extraction.

What stays and why: the input ports' buffers follow from the minimum input delay of 0 ps,
which the interface specification gives for abutting units with no measured hold figure; a
measured minimum of 20 ps would save about 1,500 and is a question for chip integration. A
trial that repaired hold only to meet after the tree (release 1.3 development) still added 6,014
there and 2,647 at global route, with setup 18 ps worse, so both stages keep 10 ps. The chain
fix removes the four ECO buffers. The run record splits release 1.3's buffers the same way.

Macro clock gates beside the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 the flow moves each macro clock gate, after the tree is built, to the macro's
edge beside its clock pin, and the placement after the repair makes it legal (section Macro
clock gates describes release 1.2, where the gate stayed beside its enable register). The
gates are then grouped by the channel that their pins face, so each drive buffer stands
between two gates a few microns away. The enable wire grows by up to 50 um instead. At 625 ps
a gate's enable has (625 - 20 - 87) / 1.05 - 75 - 90 - 36, about 292 ps, at the 90 ps advance
and about 275 ps at the largest advance of 107 ps; the worst enable had +100.2 ps at 690 ps in
run 12, so about +35 ps at 625 ps before the longer wire. The run record lists every gate's
enable slack at SS at 625 ps.

Scan chains and shift hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's last chain ended on a ``cfg_clk`` flop (``reg_rdata``), whose clock arrives about
190 ps before the ``clk`` tree's at SS, while ``scan_out`` is budgeted on the ``clk`` tree. In
shift the port then missed hold, and the ECO stage added four buffers. Every chain now starts
and ends on a ``clk`` flop. The 145 ``cfg_clk`` flops sit in the middle of chain 0, with a lockup
latch on each side of them. After the tree the flow times hold on the shift constraints and
mends each scan input, port and path between the clocks that is under 10 ps with a buffer in
front of its pin. A data pin fed from a register of its own clock has the same path and edges
in functional mode, so the repair at global route brings it to its margin in both modes, and
the shift step leaves it alone. The clock gates' ``CLK`` to
``GCLK`` arcs carry a condition on ``ENA`` and ``SE`` under which the timer passes no edge while
``scan_en`` is held at 1, which left the registers behind the gates out of the shift paths in
the flow's and the ECO stage's shift timing; those sessions read Liberty copies without the
condition (``scripts/shift_liberty.py``), as sign-off times them.

Core reset hold at 625 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

The hold before the core is cleared stays at 24 cycles. The register port blocks ``reg_ack``
by the third ``cfg_clk`` edge after ``rst_n`` falls, 12 ns, and the core is cleared no earlier
than 26 ``clk`` edges after the fall, 16.25 ns at 625 ps (Clocks and resets). Release 1.0's
count of four ``cfg_clk`` cycles against the hold alone, which left out the core's own
synchronizer, would have asked for 26 cycles at 625 ps. A first draft of this release made
that change, and the review showed the count wrong (design review, S3), so the RTL is
unchanged from release 1.2. The minimum low time of ``rst_n`` stays 32 ``clk`` cycles.

Spare cells and metal-only changes
----------------------------------

The base layers are made once. A fix found after that has to be made in metal only, from
cells that the base already holds, so release 1.4's base carries islands of spare cells
(``flow/spares.tcl``, run right after global placement). A spare is an ordinary library
cell with every input tied low by its island's own ``TIELOx1`` and its output left open.
Sign-off needs no entry for them.

A change that needs more than the islands hold takes new base layers and a layout of its own.
Release 1.5 was laid out again for its three mends, and release 1.6 for the way filled last
of every set, whose 302 flops and four 256-to-1 multiplexers are far beyond the one spare flop
and two multiplexer cells of each island.

Mix
~~~

The mix of one island follows the fixes that a block like this needs late. Most are small
changes of control logic: a decode that must see one more bit, an enable that must be
qualified, a priority that must change.

=====================================  ======================================  ======
class of fix                           spare cells                             count
=====================================  ======================================  ======
decode and enable logic                NAND2x1 (two LVT, one SLVT), NOR2x1     12
                                       (two), NAND3x1, NOR3x1, AND2x2, OR2x2,
                                       XOR2x1, AOI21x1, OAI21x1
mux in front of a register             AO22x1, AOI22x1 (with an inverter for   2
                                       the select)
register with reset                    SDFHx1 and a gate on its D input        1
clock gate                             ICGx1                                   1
hold and slew repair, polarity         BUFx2 (two), BUFx4, INVx1 (two),        7
                                       INVx2, INVx2 SLVT
constant                               TIEHIx1                                 1
=====================================  ======================================  ======

That is 24 spares and the tie cell. A change that needs more of one type than an island has
takes the rest from the next island, as the first change did with its third NAND2. Every cell
is LVT except one NAND2 and one inverter per island in SLVT, for a fix on a path
with little slack. The design has no flop with an asynchronous reset (Clocks and resets), so
a register with reset is the design's own scan flop, ``SDFHx1``, with the reset gated into
``D``. No spare is an SLVT flop or a banned cell, and the two SLVT cells per island add about
0.2 points to the SLVT share, far from the 32% cap.

Islands
~~~~~~~

The stage finds the islands' sites by query on the globally placed design. The core is cut
into tiles of about 24 um. A tile is a control tile when at least half of its flops belong to the
control units: the miss unit, the register port, the core reset, the arbiter and tag clear,
and the lanes' admission. These hold the state machines, counters and enables where late
fixes land. The filter and coordinate datapath is arithmetic, and a wrong operator there
needs far more than a few gates, so its tiles get half the density. A control tile gets two
islands, one in each half of its cells along their longer spread. Any other tile with 100
placed cells or more gets one. Cells that no island site reaches within 25 um, the reach
target less 5 um for the spread of an island's own cells, take an island of their own in
their tile, such as the logic at the far ends of the central pin channels. Each island's site is the placed cell, at least 4 um from a
macro, nearest the point that bounds the Manhattan distance to every cell of its group, and
its 25 cells are packed on the rows there and fixed
(``FIRM``), so that legalization places the logic round them. A group of cells that all sit
beside macros takes the nearest free site instead. The macros' pin channels are held at half
density by a partial blockage, and legalization counts a fixed cell under one as misplaced,
so the blockage is cut round each island in a channel. Islands that were left to legalization
in a first trial drifted up to 50 um from their sites, the flops and clock gates most.

The spare flop and clock gate have their clock pins tied low with the rest, so neither is a
sink of the clock tree nor a member of a scan chain, and the scan stitch and the floorplan
check leave spare flops out while every input of theirs is on the tie net. A spare flop that a
later change uses gets its clock by a metal connection to a leaf net of the branch that its
function needs (the same clock, and behind the same clock gate where the register is gated),
within about 10 um in the logic. That adds one sink and a few fF of wire to the leaf, a few ps
later for the leaf's other sinks, and the metal stage routes the whole leaf net again, so every
sink of that leaf must be timed with the new load. The flop stays out of the chains unless the change
also stitches it in, which alters one chain's order, its scan report and its shift run; left
out, its faults are not covered and the change's record must say so. The gates and ties are
``dont_touch``, so that repair leaves them alone. The flops and clock gates are not, because
a ``dont_touch`` flop stops the tree builder.

Reach
~~~~~

The target is the distance from any logic cell's centre to the nearest spare of each type,
Manhattan: 30 um. The core is cut into 12 by 6 tiles of 24.9 by 24.6 um, and an island's
site is the free cell nearest the point that bounds the Manhattan distance to every cell of
its group. For a whole tile that bound is 12.5 + 12.3 um, and the island's own cells spread
about 5 um from its site, which gives 30 um. The two islands of a control tile each serve half
a tile, so their cells are nearer (about 24 um at most), with twice the spares per area. At
30 um an M2 to M4 wire adds about 6 fF, a few ps behind an x1 driver, against a cycle of
625 ps. ``make spare-census`` measures
the reach on the layout of record and fails when the target is missed.

Metal-only change of release 1.4
--------------------------------

Release 1.4 makes the protocol error bit of register 129 write-one-to-clear (interface
specification, Register port) as a change in metal on the base layers of release 1.4.

RTL
~~~

In ``rtl/belfry_regs_access.sv`` the error flop gains a clear term::

    error_clear = (state == APPLY) & access_we & is_status & access_wdata[0]

An error event that reaches the flop in the same cycle sets the bit all the same, so the event
wins. A hit sent without a credit reaches the flop a cycle after it is on the pins, since
``a0_valid`` is registered, and a fill taken with no outstanding request two cycles after,
through the fill intake's check and a registered ``error_fill``. No port shows the apply cycle,
so the specification states the rule at the pins only (interface specification, Register port),
and an assertion in ``belfry_regs_access`` holds the event's priority: an event is followed by
a set bit in the next cycle. The clear acts at the end of the APPLY cycle, as the descriptor
write and the invalidate's start do, whose strobes are high in that cycle; only the seed loads
an edge earlier. The read data of the access
is taken at the end of WAIT and ``reg_ack`` follows it, and the term reads only flops, so that
the patch needs no net of the sequencer's next-state logic.

Netlist patch
~~~~~~~~~~~~~

The base computes the error flop's next state as ``NOR2(core_rst, OA211(A1, A2, B, C))``.
The OA211 gives ``~(error | event)``, with the error flop's ``QN`` on ``B`` and the three error
events folded into ``A1``, ``A2`` and ``C``. Release 1.4's synthesized cone differs from it
only by the clear term. Feeding ``B`` with ``~error | error_clear`` in place of ``~error``
gives ``~(event | error & ~error_clear)``, the new next state. The terms of the clear already
exist in the base as nets (``scripts/eco_terms.py`` lists the nets that compute products of
the access registers and the state), so the patch is five gates on spare cells
(``flow/metal/status_clear.eco``):

========================  ==========  =========================================================
gate                      spare       function
========================  ==========  =========================================================
status_clear_we           NAND2x1     ``~(is_status & access_we)``
status_clear_access       NOR2x1      ``is_status & access_we & access_wdata[0]``, from the
                                      data flop's ``QN``
status_clear_apply        NOR3x1      ``state == APPLY``, from the state flops' ``QN`` and
                                      ``state[2]``
status_clear              NAND2x1     ``~error_clear``
status_error_keep         NAND2x1     ``~error | error_clear``, onto the OA211's ``B``
========================  ==========  =========================================================

Each gate takes the free spare of its type nearest the OA211. One pin of the base moves (the
OA211's ``B``), five nets are new, and every net whose pins change is routed again: the
seven term nets that gain a load, the error flop's ``QN`` that loses one, and the tie nets of
the islands that give up spares. Among the nets with a needed function the patch takes those
with the fewest wires on the upper layers, because a rerouted net loses its old wires on every
layer. Every net that carries the write data bit runs to M7 in the base of record, and the
error flop's ``QN`` and the tie nets have no choice (up to M5 and M3).
No flop is added, so the scan chains and the clock tree stay as they are; the error flop keeps
its place in its chain. The changed register's next state is proved against release 1.4's RTL
synthesized on its own and against the RTL by sign-off's equivalence checks.

Masks
~~~~~

A net that gains a pin is routed again whole by the router, and the term nets of the data and
address registers run up to M7 in the base, since those registers stand 30 um and more from
the sequencer. So the change alters the masks V1 to V6 and M2 to M7: the touched nets are
routed on M2 to M5 only (``set_routing_layers``), and their old wires on M5 to M7 go. Every
base layer up to V0 stays, and so do M1 (the new wires' M1 shapes lie inside the cells' own M1
pins), V7, M8, V8 and M9. ``make metal-masks`` compares the base's and the change's GDS layer
by layer and fails when any other layer differs. Sign-off's frozen check holds the base layers,
the pins, the outline and the wires and vias from V7 up; it compares wires net by net, and the
rerouted nets' wires reach M1 inside the pins, so M1 is held by the GDS comparison alone.
Holding M5 to M7 as well would need the router to add a branch to a net whose wires are held,
which a scratch session with the held nets made special could do. That was not built for this
change.

Timing
~~~~~~

The term nets come from flops of the register port's access copy and sequencer, clocked by
``clk`` behind the access gate and directly, and the longest new path runs from an address
register through the ``is_status`` decode (an AND5 with ten loads), four gates of the patch,
the OA211 and the NOR2 to the error flop, about ten cells. Every gate of the patch takes the
island nearest the OA211, about 6 um from it. The last gate is the island's SLVT NAND2: with an
LVT one from the next island, 25 um away, the path had 4 ps of setup slack at SS in a first
try. With it the path has 65.9 ps of setup slack at SS and 71.0 ps of hold slack at FF on the
flow's extraction (the metal stage's report on the base of record); sign-off's figures are in
the run record of release 1.4.
