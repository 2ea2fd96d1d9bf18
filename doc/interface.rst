BELFRY-AHF interface
====================

BELFRY-AHF decides alpha-tested any-hit candidates for one ray-tracing unit. It takes
candidate hits on two lanes, interpolates each hit's texture coordinates, reads four A8
texels through its own 16 KB texel cache, filters them bilinearly and accepts the hit when
the filtered alpha exceeds a threshold hashed from the ray and primitive. Texels that are
not cached are requested from the L1, and the hit is parked and replayed when they arrive,
so verdicts can leave out of order. This document gives everything that can be seen at the
ports and registers. The internal organization is in the plan.

All numbers here are exact. The testbench's reference model follows this document bit for
bit.

Ports
-----

``L`` is the lane count, 2. Lane ``n`` uses bits ``[320n+319:320n]`` of ``hit_data`` and
``[64n+63:64n]`` of ``verdict_data``.

================  ===  ======  =========  ====================================================
port              dir  width   clock      use
================  ===  ======  =========  ====================================================
clk               in   1       \-         core clock, 1.45 GHz (690 ps)
rst_n             in   1       async      core reset, active low
cfg_clk           in   1       \-         register-port clock, 250 MHz, asynchronous to clk
cfg_rst_n         in   1       async      register-port reset, active low
hit_valid         in   L       clk        a hit is on ``hit_data`` for that lane
hit_data          in   320L    clk        hit words
hit_credit        out  L       clk        one pulse returns one credit for that lane
verdict_valid     out  L       clk        a verdict is on ``verdict_data`` for that lane
verdict_data      out  64L     clk        verdict words
miss_valid        out  1       clk        a line request is on ``miss_line`` and ``miss_id``
miss_ready        in   1       clk        the L1 takes the request
miss_line         out  23      clk        line address
miss_id           out  4       clk        request tag
fill_valid        in   1       clk        a line is on ``fill_data``
fill_ready        out  1       clk        the block takes the fill
fill_id           in   4       clk        tag of the request that this fill answers
fill_data         in   256     clk        the whole line
reg_req           in   1       cfg_clk    register access request
reg_ack           out  1       cfg_clk    register access acknowledge
reg_we            in   1       cfg_clk    1 for a write
reg_addr          in   8       cfg_clk    register number
reg_wdata         in   64      cfg_clk    write data
reg_rdata         out  64      cfg_clk    read data, valid while ``reg_ack`` of a read is 1
scan_en           in   1       \-         scan shift enable, 0 in functional mode
scan_in           in   16      \-         scan chain inputs
scan_out          out  16      \-         scan chain outputs
================  ===  ======  =========  ====================================================

Every output is driven from a flop, with the exception of ``scan_out`` in shift mode. In
functional mode ``scan_en`` must be 0 and ``scan_in`` is ignored.

Hit channel
-----------

A hit word, from bit 319 down:

==========  =====  ===========  =========================================
field       bits   format       use
==========  =====  ===========  =========================================
v2          32     FP32         V of vertex 2
u2          32     FP32         U of vertex 2
v1          32     FP32         V of vertex 1
u1          32     FP32         U of vertex 1
v0          32     FP32         V of vertex 0
u0          32     FP32         U of vertex 0
b2          32     FP32         barycentric of vertex 2
b1          32     FP32         barycentric of vertex 1
front_face  1      bit          1 for a front-facing hit
geom_id     7      unsigned     descriptor number
prim_id     32     unsigned     primitive ID
ray_id      24     unsigned     ray ID
==========  =====  ===========  =========================================

``ray_id`` is bits [23:0], ``prim_id`` [55:24], ``geom_id`` [62:56], ``front_face`` [63],
``b1`` [95:64], ``b2`` [127:96], ``u0`` [159:128], ``v0`` [191:160], ``u1`` [223:192],
``v1`` [255:224], ``u2`` [287:256], ``v2`` [319:288].

The channel is credit based, one credit per hit. The sender starts with no credits. After
``rst_n`` ends and the tag clear has finished (see Resets), the block returns four credit
pulses on each lane, one per cycle, the first at most 262 ``clk`` cycles after ``rst_n``
rises. Four is the depth of the lane's hit queue. From then on the block returns one credit
for every hit that leaves the queue for the pipeline. The sender may put a hit on the pins
(``hit_valid`` high for one cycle) in any cycle in which it holds a credit, and it holds a
credit from the cycle after the pulse is on the pins.

The credit round trip is three cycles: a pulse on the pins in cycle ``c``, a hit on the pins
in ``c+1``, the hit admitted at the end of ``c+2`` and its credit on the pins in ``c+3``.
Three credits keep a lane at one hit per cycle, so the fourth is the lane's only spare place
ahead of the pipeline. A hit sent without a credit is dropped and sets the protocol error
bit of the status register.

Verdict channel
---------------

A verdict word is ``{accept, geom_id, prim_id, ray_id}`` (1, 7, 32 and 24 bits from bit 63
down), with the IDs copied from the hit. ``verdict_valid`` is high for one cycle per verdict.
There is no back-pressure. ``verdict_data`` is undefined while ``verdict_valid`` is 0.

Every hit that is accepted by the channel gets exactly one verdict, on its own lane. Verdicts
can leave in any order, within a lane and between lanes, so the receiver matches them by their
IDs.

Latency and throughput
----------------------

Latency counts from the cycle in which a hit is on the pins to the cycle in which its verdict
is on the pins. A hit that meets no miss, replay, fill or bank conflict in the block takes 16
cycles. The hit queue and the lane's request queue ahead of the cache each have one spare
place beyond what full rate needs, so a backlog left behind by earlier stalls adds at most two
cycles. The latency is therefore at most 18 cycles for every hit while no miss, replay, fill
or bank conflict happens in the block, whatever happened before, provided that the sender
spends credits as above. Hits that wait behind a draining register access or a tag clear
(see Register port and Resets) are outside this bound.

Each lane takes one hit per cycle. Bank conflicts between the lanes (see Where requests meet)
and fills take cycles away from the lanes.

Descriptors and texture layout
------------------------------

A descriptor is a 64-bit register:

=========  ======  =========================================================
field      bits    meaning
=========  ======  =========================================================
base       22:0    line address of the texture's first line
\-         23      stored and read back, not used
log2_w     27:24   log2 of the width in texels, used as clamped to 3 to 12
log2_h     31:28   log2 of the height in texels, used as clamped to 2 to 12
wrap_u     32      1: wrap in x, 0: clamp in x
wrap_v     33      1: wrap in y, 0: clamp in y
\-         63:34   stored and read back, not used
=========  ======  =========================================================

Write ``W = 2^log2_w`` and ``H = 2^log2_h`` with the clamped fields. A texel is one byte of
alpha (A8). A block is 4 x 2 texels and a line is 8 x 4 texels (2 x 2 blocks, 256 bits).
Lines are stored row-major from ``base``. Texel ``(x, y)``, with ``0 <= x < W`` and
``0 <= y < H``, lies in:

- line ``(base + (y >> 2) * (W >> 3) + (x >> 3)) mod 2^23``;
- bank ``b = 2 * ((y >> 1) & 1) + ((x >> 2) & 1)``, which is also the block within the line;
- byte ``k = 4 * (y & 1) + (x & 3)`` of the bank's 64-bit block word, bits ``[8k+7:8k]``.

In a fill, the block word of bank ``b`` is ``fill_data[64b+63:64b]``.

Any 2 x 2 footprint touches at most one block in each bank, and at most four lines. The
cache holds 256 sets of two lines, and a line's set is bits 7:0 of its address, so lines
whose addresses differ by a multiple of 256 compete for one set. A new line goes into a way of
its set that no waiting hit or outstanding request holds and whose line the same hit does not
read. Of two such ways it takes an empty one, the lower first, or else the one filled
earlier. So while only two lines of a set are used and no waiting hit holds another line of
it, each of them misses at most once more and then both stay. This affects only how often
hits miss.

Verdict computation
-------------------

Conversion
~~~~~~~~~~

``fix(f, F, N)`` turns the FP32 value ``f`` into an N-bit two's complement number with F
fraction bits. It multiplies ``f`` by ``2^F``, truncates toward zero and saturates to
``[-2^(N-1), 2^(N-1) - 1]``. Zeros and subnormals give 0, NaN gives 0, and an infinity
saturates. The conversions are:

- ``U0, V0, U1, V1, U2, V2 = fix(u0, 20, 24)`` and so on: range [-8, 8), step 2^-20;
- ``B1, B2 = fix(b1, 16, 18)`` and ``fix(b2, 16, 18)``: range [-2, 2), step 2^-16.

Interpolation
~~~~~~~~~~~~~

All values are exact integers in units of the LSB; ``>>>`` is an arithmetic shift (floor).

- ``DU1 = U1 - U0`` and ``DU2 = U2 - U0`` (25 bits), and likewise ``DV1, DV2``;
- ``PU1 = (B1 * DU1) >>> 16`` and ``PU2 = (B2 * DU2) >>> 16`` (27 bits), likewise ``PV1, PV2``;
- ``U = U0 + PU1 + PU2`` and ``V = V0 + PV1 + PV2`` (29 bits, 20 fraction bits).

Texel coordinates
~~~~~~~~~~~~~~~~~

The texel centres lie at half-integer coordinates.

- ``SX = U * W - 2^19`` (``U << log2_w`` less one half), exact;
- ``XR = SX >>> 20`` (the floor) and ``FX = SX[19:12]`` (8 bits, the fraction truncated);
- with wrap: ``X0 = XR & (W - 1)``; with clamp: ``X0 = min(max(XR, -1), W - 1)``;
- with wrap: ``XA = X0`` and ``XB = (X0 + 1) & (W - 1)``; with clamp: ``XA = max(X0, 0)``
  and ``XB = min(X0 + 1, W - 1)``.

``Y0, FY, YA, YB`` follow from ``V`` with ``H`` and ``wrap_v``. ``X0`` and ``Y0`` fit in 13
signed bits, which is what a parked hit keeps.

Filter and verdict
~~~~~~~~~~~~~~~~~~

Let ``T00, T10, T01, T11`` be the texels at ``(XA, YA), (XB, YA), (XA, YB), (XB, YB)``, and
``GX = 256 - FX``, ``GY = 256 - FY``. Each texel is widened to the 0 to 256 scale by
``E(t) = t + (t >> 7)``. Then

- ``ACC = GX*GY*E(T00) + FX*GY*E(T10) + GX*FY*E(T01) + FX*FY*E(T11)``;
- ``ALPHA = ACC >> 16``, from 0 to 256;
- ``accept = ALPHA > THRESHOLD``.

Four opaque texels (255) give 256, which exceeds every threshold, and four clear ones give 0,
which exceeds none.

Threshold hash
~~~~~~~~~~~~~~

``SEED`` is the seed register's low 32 bits, ``rotl(x, n)`` rotates a 32-bit word left and
``+`` is modulo 2^32.

- ``K = {front_face, 7'b0, ray_id}``;
- ``A = (SEED ^ prim_id) + K``, then ``H1 = A ^ rotl(A, 11) ^ rotl(A, 25)``;
- ``B = H1 + rotl(prim_id, 16) + 32'h9E3779B9``, then ``H2 = B ^ rotl(B, 7) ^ rotl(B, 19)``;
- ``C = H2 + rotl(H2, 13)``, and ``THRESHOLD = C[31:24] ^ C[15:8]``.

The face bit enters ``K``, so the two faces of one primitive draw independent thresholds.

Miss requests and fills
-----------------------

Both channels use valid/ready, and a transfer happens in a cycle in which both are high.

``miss_valid`` rises with ``miss_line`` and ``miss_id`` and holds them until ``miss_ready``.
The block has at most 16 requests outstanding, each with its own ``miss_id``, and never
requests a line that it already has outstanding. A request is outstanding from its transfer
until the fill that carries its ``miss_id`` is taken.

A fill answers one outstanding request and carries the whole line. Fills may arrive in any
order and at any time after their request. The L1 may withdraw or change a fill until it is
taken. ``fill_ready`` is low during reset and the tag clear. A fill whose ``fill_id`` has no
outstanding request is taken and ignored, and sets the protocol error bit.

Register port
-------------

The port is a four-phase handshake in ``cfg_clk``. The requester raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises. It
then lowers ``reg_req``, and the block lowers ``reg_ack``. A new request may rise right after
the ``cfg_clk`` edge at which ``reg_ack`` is seen low. For a read, ``reg_rdata`` is valid
while ``reg_ack`` is high. For a write its value is undefined.

Registers are 64 bits wide:

==========  =====  ==============================================================
address     kind   content
==========  =====  ==============================================================
0 to 127    RW     descriptor ``geom_id``
128         RW     frame seed in bits 31:0, bits 63:32 read 0
129         RW1C   status: bit 0 sticky protocol error, bits 15:8 parked hits, other
                   bits read 0
130         WO     cache invalidate: a write of any value, reads return 0
131 to 255  \-     reads return 0, writes are ignored
==========  =====  ==============================================================

The protocol error bit is set by a hit sent without a credit or a fill with no outstanding
request. It is cleared by ``rst_n`` and by a write to register 129 with bit 0 set (write one
to clear). The write's other bits are ignored, a write with bit 0 clear changes nothing, and
a write to 129 does not drain the core. Release 1.3 and the base layers of release 1.4 ignore
every write to 129. At the pins the clear obeys one rule. An error event on the pins before
``reg_req`` of the clearing write rises is cleared by it, and one after ``reg_ack`` rises sets
the bit again. An event in between may come out either way, but a later event never comes
out cleared where an earlier one of the same kind was kept. So a read of 129 that starts after
``reg_ack`` of the clearing write rose shows 0 unless an error event came on the pins after
the clearing write's ``reg_req`` rose. As with any write-one-to-clear bit, an error between
the read that found the bit set and the clearing write is cleared unseen. The parked count is
the number of hits waiting in the replay buffer at some cycle during the access.
The seed is 0 after ``rst_n``. Descriptors are held in SRAM, keep their values
through both resets and are unknown after power-up, so every descriptor that hits use must be
written first.

A write to registers 0 to 128 or 130, and a read of 0 to 127, drains the core before it is
applied. When the core first sees the request, it lets the hits that are already in the lane
queues go on, and holds every hit that arrives later in the queue. It then waits until every
hit ahead of that point, parked hits included, has its verdict, applies the access (an
invalidate clears all tags in 256 cycles), acknowledges it, and resumes. Accesses to 129 and
131 to 255 do not drain. They are acknowledged within 8 ``cfg_clk`` cycles of the rise of
``reg_req``, unless a reset, the tag clear after ``rst_n`` or an abandoned access that is
still being applied holds them back.

Consequences for the sender: a hit on the pins before ``reg_req`` rises is processed with
the old descriptors, seed and cache, and a hit on the pins after ``reg_ack`` rises with the
new ones. A hit in between may see either. A sender that needs a definite outcome keeps that
lane idle from the rise of ``reg_req`` to the rise of ``reg_ack``.

An access whose ``reg_req`` falls before ``reg_ack`` rises is abandoned. This happens only
when the requester is reset. If the access had not been applied when the core sees the fall,
it is not applied. If it was being applied, it completes (a running clear runs to its end)
but is not acknowledged. A request that is high again when the core finishes is a new access,
and the core takes its address and data afresh.

Where requests meet
-------------------

Two lanes on one bank
  Each lane needs one to four banks for a footprint. If the lanes need different sets in a
  bank, only one of them is served in that cycle. The lane that loses waits and is served in
  a later cycle. Priority rotates on each conflict, so neither lane waits twice in a row for
  the other. If the lanes need the same set of a bank, both are served in one cycle, because
  one read returns both ways and the tag word, and each lane compares its own tag.
Fill and lookups
  A fill takes all four banks for two cycles, which the lanes lose. A lookup that reads a set
  before a fill writes it sees the old contents. In every case a verdict is computed from the
  texels of the line as the L1 filled it.
A hit on a line being filled
  The hit joins the line's outstanding request and is replayed after the fill. No second
  request is made for the line.
Hits that miss while the miss table is short
  A hit whose lines cannot all be given entries (16 entries, two ways per set) waits and is
  replayed. Waiting hits take the first claim in turn, in the order of their replay slots, and
  each waiting hit's turn comes after at most one turn per other slot (127). From the first
  replay in its turn that fails, no other hit takes an entry in a set of its lines or leaves
  fewer entries free than it has lines, while hits on other sets go on. So no stream of hits,
  on the same lines or on new ones, keeps a hit waiting without bound, and every accepted hit
  gets its verdict. How long it waits depends on the L1's latency and on how many hits miss.
A register access during traffic
  As under Register port. Status reads are answered without a drain and show some cycle
  between request and acknowledge. A read of 129 shows every error event that was on the
  pins before its ``reg_req`` rose, unless ``rst_n`` or a clearing write has cleared it.
A protocol error and a clearing write to 129
  An error event is a hit sent without a credit, or a fill with no outstanding request being
  taken. Against a clearing write it obeys the rule under Register port: cleared before
  ``reg_req`` rises, kept after ``reg_ack`` rises, either in between, with one step from
  cleared to kept.
A clearing write and a reset
  A clearing write whose ``reg_req`` falls before any ``cfg_clk`` edge has seen it high clears
  nothing. One whose ``reg_req`` falls later, because the requester is reset, may clear the
  bit or not, and is not acknowledged (Register port). A clearing write that was acknowledged
  has cleared the bit. ``rst_n`` clears the bit whatever the write does, and a clearing write
  that is pending when ``rst_n`` falls (see Resets) is served after the tag clear as a new
  access. A clearing write that starts right after the first ``cfg_clk`` edge that follows the
  rise of either reset is served as any other.
Two fills, or a fill and a miss request, in one cycle
  Independent: the channels are separate.
Verdict order
  Free, as under Verdict channel.

Resets
------

Both resets are synchronous inside the block: each input passes a two-flop synchronizer in its
own clock and acts through the flops' D inputs. Both clocks must run during a reset. Outside
a reset, ``cfg_clk`` may stop while no register access is in progress, and ``clk`` while, in
addition, no hit, line request or fill is in the block.

``rst_n`` (core)
  Within three ``clk`` cycles of ``rst_n`` falling, the core closes its channels:
  ``hit_credit``, ``verdict_valid``, ``miss_valid`` and ``fill_ready`` are 0, and hits and
  fills on the pins are ignored. The core's state is cleared 24 ``clk`` cycles later, after
  the register port has blocked ``reg_ack`` in ``cfg_clk``, so the port never completes a
  transfer while the core is in reset. Outstanding requests and credits are forgotten, which
  is why ``rst_n`` is shared with the intersection unit's credit counters and the L1's request
  state: no fill can answer a request made before the reset. After ``rst_n`` rises, the core
  writes zero tags into every set of the cache (256 cycles), then returns the four credits per
  lane and raises ``fill_ready``. ``reg_ack`` may still rise up to the third ``cfg_clk`` edge
  after ``rst_n`` falls, and that access is complete. It is not served again, and ``reg_ack``
  stays low until its ``reg_req`` falls, however long the requester holds it. An access whose
  ``reg_req`` is high and whose ``reg_ack`` has not risen by then is pending. It may have been
  applied once already, and it is served again after the clear as a new access.
``cfg_rst_n`` (register port)
  ``reg_ack`` is 0 from the third ``cfg_clk`` edge after ``cfg_rst_n`` falls until its
  synchronizer has cleared, and the port's own state is cleared. The requester must hold
  ``reg_req`` low while it is reset, so the core sees an access in progress abandoned
  (Register port). The core, its channels and its traffic go on.

``reg_ack`` and its synchronizer are held clear while either reset is active.

Minimum reset lengths, with both clocks running:

===========  =====================  ==========================================================
reset        minimum low time       what it covers
===========  =====================  ==========================================================
rst_n        32 ``clk`` cycles      synchronizer (3), hold before clearing (24), clear (1),
                                    and 4 cycles of margin. The ``cfg_clk`` synchronizer that
                                    blocks ``reg_ack`` (3 ``cfg_clk`` cycles, 12 ns) acts
                                    within the hold.
cfg_rst_n    4 ``cfg_clk`` cycles   synchronizer (3) and the core seeing ``reg_req`` fall
                                    (one ``cfg_clk`` and 3 ``clk`` cycles)
===========  =====================  ==========================================================

A hit may be sent from the cycle after the first credit pulse, and a register access may
start right after the first ``cfg_clk`` edge that follows the rise of either reset. It is
acknowledged once the core is out of reset and the clear has finished.

Scan
----

The block has full scan in 16 chains. With ``scan_en`` at 1 and both clocks at 100 MHz, each
chain shifts from ``scan_in[i]`` to ``scan_out[i]``. The chain order and lengths are given in
the layout's scan report. Shifting does not reset either domain.
