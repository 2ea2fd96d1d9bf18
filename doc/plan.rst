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
belfry_regs      register port, the crossing into ``clk``, access sequencer and drain
belfry_lane      hit channel, A0 to A8 with admission, request queue, lane side of A9 to A15
belfry_cache     bank arbitration, the four banks, fill sequencing and the tag clear
belfry_miss      miss table, park queues, replay buffer and slot table, miss and fill ports
===============  ==============================================================

Clocks and resets
-----------------

The core runs on ``clk`` (690 ps). The register port runs on ``cfg_clk`` (4 ns), which is
asynchronous to ``clk``. Only the register port's own registers and their synchronizers are on
``cfg_clk``. The request crosses into ``clk`` through a two-flop synchronizer, and the
acknowledge crosses back the same way. Address, write data and read data
are held stable across the crossing by the handshake, so they are taken without synchronizers.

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
``reg_ack``. That takes three ``cfg_clk`` cycles for its synchronizer and the ``reg_ack``
register, plus one more because the phase of ``cfg_clk`` against ``clk`` is unknown. Four
cycles of 4 ns are 16 ns, which is 23.2 ``clk`` cycles, so the hold is 24 cycles. The
minimum reset lengths that follow from this are in the interface specification, section
Resets.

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
A1         admission, a ready replay first. Descriptor address. FP32 unpack. Hash round 1.
A2         conversion to fixed point ends. Descriptor macro read. Hash round 2.
A3         descriptor registered. UV edge differences. Hash ends with the 8-bit threshold.
A4, A5     the four products ``B1*DU1, B2*DU2, B1*DV1, B2*DV2`` (18 x 25 bits)
A6         ``U`` and ``V``
A7         scale by the texture size, half-texel offset, floor, wrap or clamp to ``X0, Y0``,
           fractions ``FX, FY``
A8         ``XA, XB, YA, YB``, and for each bank its line (or not needed) and the texel selects
A9         bank arbitration between the lanes, a fill and the tag clear, in the centre. Granted
           set addresses are registered beside each bank's address pins.
A10        address into the macros (short wire from the A9 registers)
A11        macro read (tag word and both ways' data), output registered at the macro
A12        tag compare, way select and return to the lane. Outcome is done or not done.
A13        texel select from the returned blocks. A hit that is not done goes to the miss unit.
A14        four texel-weight products in carry-save form
A15        sum, ``ALPHA > THRESHOLD``, verdict register driving the port
=========  ==================================================================================

The four bilinear weights ``GX*GY, FX*GY, GX*FY, FX*FY`` are computed from ``FX, FY`` during
A9 to A12, while the cache is read. Doing them in the filter stages would put a subtract, an
8 x 8 product and an add into one cycle, which does not fit at SS under the SLVT cap.

A replay enters A1 with what its hit kept and skips the hash and the coordinate datapath. It
reads the descriptor again at A2, and its ``X0, Y0, FX, FY`` and threshold ride along to A8,
where it computes its lines as a new hit does.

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
=================  ===================================================================

Arbitration at A9 serves, in order, the tag clear, a fill phase and the lanes. When both lanes
request, both are granted if every bank that both need holds the same line for both. Otherwise
the priority lane is granted and priority passes to the other lane. A lane is granted all the
banks it needs or none. The losing request stays at the head of its request queue.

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
unit. Its lane keeps going.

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

Allocation
~~~~~~~~~~

Each cycle the miss unit takes both lanes' A13 reports and applies these rules, in order:

1. A hit that is done frees its replay slot. If it held entries, each of its distinct lines
   loses one reference, and an entry that reaches zero is released and advances the wake
   count.
2. A hit that is not done while holding entries is impossible, because its lines are held and
   filled. An assertion checks it.
3. At most one lane allocates per cycle. If both lanes have a hit that is not done, the one
   that is the priority holder goes first, else the lanes alternate. The other hit is parked
   as a retry that is ready at once.
4. While a priority holder exists, any other allocating hit is parked as a retry that waits
   for a wake. Otherwise, for each distinct line of the hit:

   - If an entry for the line exists, the hit joins it, and waits on it unless it is filled.
   - If the lookup saw the line in a way that no valid entry reserves, a new entry is made
     for it, filled and requested, which the hit does not wait on.
   - If the lookup saw the line in a reserved way, the attempt fails, because that way is
     about to be overwritten by a fill.
   - Otherwise a new entry is made with a victim way that no entry reserves and that this hit
     has not given to another of its new entries (the lower way if both are free), and the
     hit waits on it. With no such way the attempt fails.

   The attempt also fails if there are not enough free entries. It is all or nothing. On
   success the table is updated and the hit is parked holding its entries, with a wait mask
   of those not yet filled, and if it was the priority holder the holder is cleared and the
   wake count advances. On failure nothing changes, the hit is parked as a retry waiting for a
   wake, and it becomes the priority holder if there is none.

The decision acts on the table as it stands in cycle 13, including entries made, filled or
released in cycle 12. Rule 4 gives two guarantees. A hit never waits while holding entries
that another hit needs, so holding cannot deadlock. A hit never holds a line that a fill is
about to evict, so its replay finds every line.

Miss requests leave from a one-entry output register, which takes the lowest entry that is
valid, not filled and not requested. A fill enters a one-entry buffer and is written by F1 and
F2. A fill whose ``fill_id`` names no entry waiting for it is dropped and sets the protocol
error.

Park queues, replay buffer and slot table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a park queue of 16 entries in flops. Both lanes can park a hit in the same cycle,
but the replay buffer has one write port, so the queues are written into it one entry a cycle,
alternating when both have one. The replay buffer is two 128 x 64 register-file macros side by
side, 128 words of 128 bits, and a parked hit keeps 113 of them: its IDs, threshold,
``X0, Y0`` (13-bit signed, so a clamp at the low edge is rebuilt exactly) and ``FX, FY``.

The buffer address is the hit's replay slot. A new hit takes a free slot of its lane at
admission and keeps it until it is done at A13. Lane 0 owns slots 0 to 63 and lane 1 owns 64 to
127. The slot table keeps, for each slot, whether it is allocated and parked, whether it holds
entries, its wait mask over the 16 entries and whether it waits for a wake.

A parked slot is ready when it does not wait for a wake and every entry of its wait mask is
filled. One ready slot a cycle is read out, chosen round-robin among those whose lane can take
a replay, and the next cycle it sits in that lane's replay register until admission takes it.

Priority holder and wake count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A retry waits for a wake, which is either a release or the clearing of the priority holder,
and every wake makes every waiting retry ready. Two hazards shape this. The first is a release
in the same cycle as a retry decision, before the hit is parked. To catch it, the park queue
entry keeps the wake count seen at the decision, and a retry whose count has moved by the time
it is written to the slot table is ready at once. The second is starvation. The oldest failing
hit becomes the priority holder, and while it exists no other hit may join or allocate, so the
hits that already hold entries finish and release what it needs.

Worked example
~~~~~~~~~~~~~~

Hit H on lane 0 needs two lines, P, which is cached in way 1 of its set, and M, which is not.
The table is empty and there is no priority holder. The cycle numbers below count from H on
the pins in cycle 0, and the fill's arrival in cycle 60 is chosen for the example.

=====  ==================================================================================
cycle  event
=====  ==================================================================================
8      A8 computes H's banks and lines. The request queue is empty, so H goes straight on.
9      H is granted all its banks, and the set addresses are registered beside them.
12     The tag compare finds P in way 1 and M in neither way. H is not done.
13     The miss unit makes entry 0 for P (way 1, filled, requested) and entry 1 for M
       (way 0, the lower free way, neither filled nor requested). H holds both, waits on
       entry 1 and enters lane 0's park queue. Entry 0 now keeps way 1 from being chosen as
       a victim while H is parked.
14     H is written into the replay buffer at its slot and marked parked.
15     ``miss_valid`` is on the pins with ``miss_line`` = M and ``miss_id`` = 1. The L1 takes
       it in this cycle.
60     The fill with ``fill_id`` = 1 is taken.
61     F1 reads M's tag word.
63     F2 writes M's tag into way 0 and its four blocks into way 0's data macros. Entry 1
       is filled.
64     H's slot is ready and is read out.
65     H is in lane 0's replay register, and admission takes it ahead of the hit queue.
77     The replay's lookup finds both lines. H is done, frees its slot, and both entries
       reach zero references and are released. The wake count advances by two.
80     H's verdict is on lane 0's pins.
=====  ==================================================================================

Register port and drain
-----------------------

The ``cfg_clk`` side holds ``reg_ack`` and ``reg_rdata``. ``reg_ack`` is the synchronized
core acknowledge, forced low while either reset is active, and ``reg_rdata`` is loaded from
the core's read-data register in the cycle in which the synchronized acknowledge rises.

On the ``clk`` side a sequencer sees the synchronized request. When it first sees it high,
outside core reset and the tag clear, it copies ``reg_we``, ``reg_addr`` and ``reg_wdata``
into its own registers, and decides whether the access drains the core (interface
specification, section Register port). An access that does not drain is answered at once.
A draining access proceeds as follows:

1. ``drain`` rises to both lanes. In that cycle each lane copies the number of hits in A0 and
   its hit queue into a mark counter.
2. A lane admits new hits only while its mark is nonzero, and counts it down by one for each.
   Hits that arrive later wait in the hit queue. Replays are admitted as usual.
3. The drain ends when both lanes, the miss unit and the cache are idle, so every hit ahead of
   the mark, parked hits included, has its verdict.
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
    +------------------------------------------------------------------------+
    | lane 0  [desc 0][b0 D0 | b0 D1][b0 T | b1 T][b1 D0 | b1 D1] | lane 0     |
  w | front                                                       | filter     | e
  e |           request queues, arbiter, compare, return          | texel      | a
  s |- - - - -[replay 0 | replay 1]   miss table, park queues      | select,    | s
  t | lane 1                                                      | weights,   | t
    | front   [desc 1][b2 D0 | b2 D1][b2 T | b3 T][b3 D0 | b3 D1] | verdict    |
    +------------------------------------------------------------------------+
                  south: reg_*, clocks and resets (centre), scan

Every macro has its pins on one vertical edge on M4, read data at one end and address and
clock at the other. The macros therefore go in mirrored pairs (R0 beside MY) that face a shared
vertical pin channel, marked ``|`` in the drawing. Each bank row holds three pairs, way 0 with
way 1 of the outer bank, then the two tag macros, then way 0 with way 1 of the other bank. The
south row is flipped (MX and R180), so that read data faces the centre band in both rows. Each
bank's A9 address registers are placed in its pin channel beside the address pins, and the pin
channels are held at half density so that the pin escapes keep their tracks. Each descriptor
macro stands at the west end of its lane's bank row, and the two replay-buffer macros stand as
a mirrored pair in the centre band at the west end of the rows, where admission and the park
queues meet.

The layout scripts find macros and ports by query and derive every position from the macro and
core sizes. The pin sides are:

=====  ===========================================================================
edge   pins
=====  ===========================================================================
west   lane 0 hit channel in the north half, lane 1 in the south half
east   lane 0 verdicts in the north half, lane 1 in the south half
north  miss requests and fills, over the span of the bank rows
south  ``clk``, ``rst_n``, ``cfg_clk`` and ``cfg_rst_n`` at the centre, the register port
       west of them, scan east of them
=====  ===========================================================================

Clock tree, power grid and scan
-------------------------------

The ``clk`` tree is built from the south-centre pin. The macros' clock pins are tapped earlier
than the registers around them, so that the macros' 50 ps hold is met without delay buffers on
every address and data input. A10 pays for this tap out of its setup slack. Registers are
clock gated by stage valid through the clock-gate wrapper, whose test enable is ``scan_en``.
Flops and clock buffers are LVT. SLVT goes only where the interpolation, filter and compare
paths need it, within the requirements' cap of 32% of cells.

Signals route on M2 to M7. The supplies run as M1 rails, M5 and M6 straps with grids over the
macros, and an M8 and M9 mesh whose pins feed the block.

The flops are replaced by scan flops after the floorplan, and 16 chains are stitched by
location after a first global placement. The chains are balanced to within 10%, and each stays
in one clock domain or joins another through a lockup latch. ``scan_en`` gets its own buffer
tree. Because resets act through the D inputs, shifting never resets a domain.

The late kit update is taken as an ECO on the frozen routed database, so the frozen design
keeps setup margin for 10% more wire capacitance and room for cell swaps.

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

Admission lets a hit into A1 only while the free places of the request queue outnumber the
hits in A1 to A8. In the worst case the queue does not move for eight cycles, and then every
hit in A1 to A8 and the one being admitted must find a place. At full rate there are eight hits
in A1 to A8, so full rate needs 9 places, and the queue has 10. The tenth absorbs a single
bank conflict without an admission bubble, and is the second spare place of the latency count.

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

Outline
~~~~~~~

This is an estimate until the first synthesis.

======================================  =========================================
item                                    estimate
======================================  =========================================
data macros, 8 x 16.72 x 42.0 um        5,618 um2
tag macros, 4 x 8.36 x 42.0 um          1,404 um2
descriptor macros, 2 x 16.72 x 21.6 um  722 um2
replay macros, 2 x 8.36 x 33.6 um       562 um2
macros                                  8,306 um2
scan flops, 15,000 to 20,000 x 0.36     5,500 to 7,300 um2
other logic                             about 4,500 um2
growth through repair and the tree      8 to 24%
standard cells with taps                about 13,000 um2
core at 62% utilization                 34,400 um2, about 262 x 131 um
======================================  =========================================

The 131 um height holds the two 42 um bank rows and leaves 47 um between them for the centre
band and the 33.6 um replay macros. With 18 um pin channels the bank rows span about 138 um,
so about 62 um remain at each end of a row, less the descriptor macro at the west end, for the
lanes' front ends and filters.

The pins fit the edges comfortably. Each half of the west edge takes 322 pins over about 65 um,
one pin in four M4 tracks, and the north edge takes 291 pins over the 138 um of the bank rows.

First synthesis and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. note::

   Not yet run. The figures of the first synthesis and placement go here, and replace the
   outline estimate above.

=====================================  ===========
figure                                 value
=====================================  ===========
synthesized cells                      not yet run
flops                                  not yet run
standard-cell area                     not yet run
SLVT share                             not yet run
core outline                           not yet run
utilization at placement               not yet run
=====================================  ===========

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
                                 early macro clock tap                     less the tap
macro to A11 register            (690 - 20 - 25 - 240) / 1.05, plus the    about 385 ps,
                                 early macro clock tap                     plus the tap
hit pins to A0                   (690 - 275 - 20 - 25) / 1.05              about 350 ps
fill pins to the fill buffer     (690 - 380 - 20 - 25) / 1.05              about 250 ps
A15 to verdict pins              (690 - 310 - 20) / 1.05 - 75              about 270 ps
miss register to miss pins       (690 - 345 - 20) / 1.05 - 75              about 235 ps
===============================  ========================================  ===============

The early tap is set by hold at FF, where the scan flop's clock to output is about 36 ps
against the macros' 55 ps hold and 8 ps uncertainty, so it is about 30 ps. It is an estimate
until the tree is built.

IR drop
~~~~~~~

The block is one level, so the requirements' 2% per rail is its own. At 0.63 V that is
12.6 mV on VDD and on VSS, measured from the M8 and M9 mesh pins. The macros draw 36 mW
(8 data macros at 3 mW and 8 others at 1.5 mW), 57 mA, and each bank row draws 15 mW of it
over about 138 um. The standard-cell power is not yet known. It will come from the workload
run's activity on the routed netlist, and the strap pitch over the bank rows is set from it.
