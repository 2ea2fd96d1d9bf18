BELFRY-AHF verification plan
============================

We verify BELFRY-AHF against the interface specification with a bit-exact reference model and
a self-checking top-level testbench, check its miss and replay protocol and its register port
with two Murphi models, and prove the synthesized and layout netlists equal to the RTL. The
layout is held to the plan's floorplan and scan rules by checks of our own, and the whole
design is signed off with the ``signoff`` command. Each item below is marked in place (written
and running), in place but not run on the latest layout, or planned (not yet written). The
whole sign-off passed on the frozen layout of run 8 (commit 968c9bf) and on its ECO database
for the late kit update in run 9.

Reference model
---------------

The reference model follows the interface specification bit for bit (in place). For each hit
it computes the verdict from the hit word, the descriptor and seed that were in force when the
hit was sent, and the texture memory of the bench's L1. It covers conversion, interpolation,
texel addressing with wrap and clamp, the filter on the 0 to 256 scale and the threshold hash.
The model knows nothing of the cache, the queues or the timing, so it checks what a hit's
verdict is and not when it comes.

For a hit sent while a draining register access is in progress, the interface specification
allows either the old or the new state, and the scoreboard accepts either.

Testbench
---------

The testbench drives the block from its ports alone and is written from the interface
specification by someone other than the RTL's author (in place). It contains:

==================  ============================================================================
part                behaviour
==================  ============================================================================
hit sender          one per lane, spends credits as the specification allows, and keeps the IDs
                    of hits in flight unique so that verdicts can be matched. For the cases
                    that need it, it sends one hit without a credit, either once it holds
                    none or in the cycle of a credit pulse
verdict checker     matches each verdict to its hit by ID, checks the lane and the accept bit
                    against the model, fails on a missing, extra or repeated verdict, and
                    watches the channels and ``reg_ack`` around each reset
L1                  holds the texture lines, takes requests with random ``miss_ready``, answers
                    them in random order after random delays, checks that no line is
                    requested twice while outstanding, and is reset by ``rst_n``
register driver     four-phase requester in ``cfg_clk``, with its own reset. It can keep
                    ``reg_req`` high for a given number of cycles after ``reg_ack`` and
                    counts the rises of ``reg_ack`` in that time
==================  ============================================================================

Sign-off runs the bench in Verilator, and the simulator runs it too. Each run ends with a
failure on any mismatch, any assertion, a verdict that is still missing at the end, or a
time-out. In the whole sign-off of run 8, all twelve runs also passed on the synthesized and
on the routed netlist, each from three random start states and from all ones.

The checks below are in place, as assertions in the RTL or checks in the bench:

- No hit queue, request queue or park queue overflows (RTL).
- Each lane holds exactly four credits when idle, at the end of every run (bench).
- No lookup finds both ways of a set matching its tag (RTL).
- No hit that holds entries comes back from a lookup not done (RTL).
- The miss table's joins, releases, fills and requests touch only entries in the right state
  (RTL).
- No channel output is high during ``rst_n`` or before the tag clear can have finished, and
  ``reg_ack`` is never high while either reset holds it, nor rises while ``reg_req`` is low
  (bench).

Runs
~~~~

The runs are the ones that sign-off's bench check starts, in this order. All twelve passed
sign-off's bench check in the whole sign-off of run 8 (commit 968c9bf, the frozen RTL of
821ba17) and in CI. The ``starve`` run fails on the RTL of commit 7cdeaf7, where the next hit
to fail takes the priority, and passes with the priority handed on. With release 1.1's rule
for the priority holder (plan, section Priority holder and wakes), all twelve passed again
(``signoff run signoff/belfry_ahf.toml --only lock,design,bench``, 2026-12-24, on the RTL
of release 1.1, commit 9c9cd6e). The ``starve`` run fails on release 1.0's RTL (commit
e169d21), where no other hit may allocate while a holder exists, with no verdict within 400
cycles for a hit on another set while a holder waits.

With the cases of release 1.4 added, all twelve passed sign-off's bench check on both
designs at 625 ps (``signoff run signoff/belfry_ahf.toml --only lock,design,bench``, with
``-D design=design.json`` for release 1.4's RTL and without it for ``design_base.json``,
2026-12-25, on commit 3b79e8b with release 1.4's changes in the working tree). The twelve
runs took 17.4 s of CPU time together on ``design.json`` and 14.2 s on
``design_base.json``. The same build passed all twelve runs at 690 ps as well.

=============  ===================================================================
run            what it does and covers
=============  ===================================================================
``workload``   A hit on every lane every cycle on a warm texture, after a warm-up.
               Prints ``FIGURE hits_per_kcycle N`` over 5,000 steady cycles and
               ``FIGURE latency_cycles N``, the longest latency at the pins of a
               hit that met no miss, replay, fill or conflict. Fails on a miss
               request in the window or under 1,990 verdicts per 1,000 cycles.
               Gives the activity for power. Measured 2,000 and 16.
``random``     Random hits, descriptors, seeds, textures and register accesses,
               with two seeds (``+seed=1`` and ``+seed=2``) that differ in L1
               delays and in the share of shared, special and outside values.
``cold``       Every hit on a line not seen before, both lanes at full rate from
               a cold cache, until the park queues and the replay buffer fill.
``sets``       A texture 2048 texels wide, so that lines four rows apart share a
               set. Vertical neighbours in one set, three and more lines of one
               set, and both lanes in bank 0 on different sets in every cycle,
               where each lane must get at least 800 verdicts in 2,000 cycles.
               Then the pipeline model's counterexamples, with fills held back in
               the L1. A priority holder finds its lines on replay and leaves,
               and later misses on another set and on the holder's own set must
               still be served. A hit joins
               an entry at each offset from its last release, and the join in
               that same cycle must fail and retry, with the joined line
               requested once. The same join is made in each of the miss
               table's entries 0 to 13, with the entries below held by other
               lines, and a fourth line of the set must not evict the joined
               line. On each lane a failing hit is sent at each offset from a
               release, so that one reaches the slot table in the cycle of its
               wake. The last offsets at which it fails are then repeated with
               one more parked hit before each case, which moves the woken hit
               through all 16 places of its park queue. Before the joins in
               every entry, and again at the end, the 16 entries are counted.
               With every fill held, 16 hits on new lines of 16 sets must each
               have their line requested, and a 17th must wait for an entry.
               Last, two lines of each of four sets are used in turn, first on
               empty sets and then on sets that two other lines have filled. The
               second pattern is then repeated on all 256 sets, with a hit on
               every set in each step, and last every set takes a third line
               after exactly 255 fills of other sets since its second (see
               Replacement, credit pulse and held request below).
``registers``  Descriptor and seed writes, descriptor and status reads, and
               invalidates under full traffic on both lanes, with checks of the
               hits on either side of each access. Then the writes to the status
               register (see Status register below), and a hit without a credit
               in the cycle of a credit pulse.
``edges``      Number edges of the specification (zeros, subnormals, NaN and
               infinities, saturation, size fields outside their ranges, wrap and
               clamp at every edge), clamp near u = 0 on a first pass and on a
               replay, opaque texels at threshold 255 and clear texels at 0.
               Then hits whose verdict turns on the last bit of one
               interpolation product, at a texture size of 4096 (these also
               run alone as ``+test=precision``, outside sign-off).
``resets``     Starts from a random state (start seed 5, see below). Each reset
               alone and both together in mid-traffic, each followed by a read
               in the first ``cfg_clk`` cycle after it, and each reset kind at
               four points of a write that waits for a drain. Then, with the
               lanes idle, ``cfg_rst_n``, ``rst_n`` and both together in every
               ``cfg_clk`` cycle of a descriptor write and of a descriptor read
               (13 cycles each, from the rise of ``reg_req`` to three cycles
               after the fall of ``reg_ack``), at the minimum lengths (32
               ``clk`` and 4 ``cfg_clk`` cycles), each followed by a read in the
               first cycle after the reset. During a port reset the
               requester's lines show a write of other data to the same or
               another descriptor, which must never be applied. The core reset
               also resets the bench's hit senders and L1. Last, case R3.
               ``cfg_clk`` moves against ``clk`` in 30 ps steps over a whole
               ``clk`` period, and at each of the 23 phases ``rst_n`` falls in
               each ``clk`` cycle from four ``cfg_clk`` cycles before the
               acknowledge of a seed read or write to two cycles after it.
               ``reg_ack`` may not rise later than three ``cfg_clk`` cycles
               after ``rst_n`` falls. A read acknowledged before the clear must
               return the old seed and one served after it 0, and a write
               acknowledged before the clear is undone by it. The run fails if
               no acknowledge comes while ``rst_n`` is low. In sign-off's run on
               the frozen RTL, 23 of the 598 seed accesses were acknowledged
               before ``rst_n`` fell, 138 while it was low and 437 after the
               clear. The status register's cases against the resets run in the
               traffic and after the descriptor sweeps (see Status register
               below). Last, accesses whose requester keeps ``reg_req`` high over
               ``rst_n`` after their acknowledge.
``fills``      Back-to-back fills under full traffic, fills in any order, a fill
               with an unknown ``fill_id``, and ``miss_ready`` held low.
``drain``      Hits held back behind a drain, a seed change that a queued hit
               must not see, more hits than replay slots, a second fill for an
               answered request, a port reset during the clear of an invalidate,
               a status read across the clear after ``rst_n``, and seed writes
               under full-rate traffic whose verdicts turn on the seed. A hit
               with a verdict from the old seed went ahead of the drain. It
               must take 16 cycles when the lanes started idle, as the
               specification gives a hit without a stall, and at most 18
               behind the backlog that a fill leaves.
``starve``     Retries against the priority rule, with the L1 answering in 4 to 10
               cycles. First 8,000 cycles on both lanes of hits P and Q on the
               four lines around either side of lines A and A + 256 of the
               2048-wide texture, which share a set, and of hits on the
               4096-wide texture that evict the lines beside that set, with at
               most 32 hits waiting. P and Q keep missing and joining A and
               A + 256, and four hits on further lines of the set, 1,400 cycles
               apart on alternate lanes, fail and hold the priority while the
               joins go on. No hit may wait more than 3,000 cycles, because
               each of the other 31 waiting hits takes the priority at most
               once, for about 90 cycles (a fill round trip and two replays).
               Then the directed cases of the priority rule, with the fills
               that matter held in the L1 (see Priority holder cases below).
``misses``     Miss throughput. Both lanes at full rate on the warm texture of
               the workload, with 2%, 10% and then 30% of the hits on a line
               that no hit has used before, and the L1 answering in exactly 100
               cycles. Each rate runs 3,000 cycles to settle and 8,000 measured
               cycles, and the traffic goes on until every hit of the measured
               cycles has its verdict, or fails after 40,000 more. Prints
               ``FIGURE missN_verdicts_per_kcycle``,
               ``FIGURE missN_bound_per_kcycle`` and
               ``FIGURE missN_longest_wait_cycles`` (see Miss throughput below).
               Every verdict is checked, but no rate has a pass mark in the
               bench. Sign-off's goals can hold the figures, which it names
               ``bench_missN_...``.
=============  ===================================================================

The ``resets`` run starts from a random state in sign-off's bench check. Sign-off builds
the bench in Verilator with ``--x-initial unique``, so the run's ``+verilator+rand+reset+2``
draws every flop, every macro word and the bench's unset variables at random, from the seed
of the last ``+verilator+seed+N`` on the command line. We saw this take effect by running the
bench as sign-off builds it. The run prints ``reg_rdata`` before the first access and a
descriptor that is never written, which were all zeros without the plusargs, other nonzero
values with seeds 5 and 6, and changed when the run's seed was left out, so the later
``+verilator+seed+5`` overrides the ``+verilator+seed+1`` that sign-off puts first. With
``+start_seed`` given, the run fails when either value is zero or unknown, so a start that
did not happen cannot pass. Gate simulation appends its own start plusargs after the run's
and keeps its three random starts and all ones. The other runs start from zeros.

``make reset-sim`` runs the four-state reset simulation, then the same check and the
``resets`` run from a random two-state start of the whole design for each seed in
``RESET_SEEDS`` (1 to 4 by default). It passes ``+seed`` and ``+start_seed`` as the seed, so
the ``cfg_clk`` phase also changes. All four seeds passed on the frozen RTL (commit
cf2827c). The bench holds the design's assertions off until ``rst_n`` has been low for 32
cycles, because from a random start their reset condition can be false before the reset
has reached them. Without this, a random start with seed 1 failed three of them at the first
``clk`` edge.

Status register
~~~~~~~~~~~~~~~

Release 1.4 makes the protocol error bit of register 129 write-one-to-clear. Release 1.3's
register port, which the base layers of release 1.4 keep, ignores every write to 129. One
bench serves both. With ``BELFRY_STATUS_CLEAR`` defined, as the bench's ``defines`` in
``design.json`` do, its model and checks expect the clear. Without it (``design_base.json``)
they expect every write to 129 to leave the bit as it was. We saw the define reach the
Verilator command line of sign-off's bench build, and ``make reset-sim`` passes the bench's
defines from the design file that it reads (``DESIGN_JSON``, which the Makefile sets to
``design_base.json``). ``make reset-sim`` with ``RESET_SEEDS="1 2"`` passed on both design
files at both periods (2026-12-25).

The bench makes an error event at the pins in one of two ways. The L1 sends a fill with a
``fill_id`` that has no request outstanding, or lane 0 sends a hit while it holds no credit.
For the second, lane 0 first parks hits on one line whose fill is held until its replay
slots are taken and its hit queue is full, and it stays so while the fill is held.

=======================  =========  ==============================================================
case                     run        what it does and checks
=======================  =========  ==============================================================
other registers          registers  With the bit set, writes with bit 0 set to a descriptor, the
                                    seed and an unused register must leave it set.
bit 0 decides            registers  Writes of random data with bit 0 clear and of all ones but bit
                                    0 must leave the bit set. Random data with bit 0 set, all ones
                                    and 1 alone must clear it. Bits 63:16 and 7:1 must read as
                                    before the writes.
no drain                 registers  A clearing write while lane 0's hits wait for their held fill
                                    and lane 1 runs hits on cached lines. A drain would wait for
                                    the parked hits, so the write must be acknowledged while they
                                    wait. Hits of lane 1 sent after ``reg_req`` rose must have
                                    verdicts before ``reg_ack`` rises, and the parked count must
                                    read the same before and after the write.
error event sweep        registers  One clearing write for each ``clk`` cycle from two ``cfg_clk``
                                    cycles before ``reg_req`` rises to four cycles after
                                    ``reg_ack`` rises, with one error event in that cycle, then a
                                    read of 129. ``cfg_clk`` is moved before each write so that
                                    every access meets ``clk`` at the same phase. An event before
                                    the rise of ``reg_req`` must be cleared, one after the rise of
                                    ``reg_ack`` must leave the bit set, both outcomes must occur,
                                    and they must change once, from cleared to set. Run with a
                                    hit without a credit and with an unanswered fill.
port reset before apply  resets     ``cfg_rst_n`` falls a quarter ``cfg_clk`` cycle after a
                                    clearing write's ``reg_req`` rises, before any edge has seen
                                    it. The write must be abandoned and the bit stay set.
each reset in a write    resets     In traffic, ``cfg_rst_n`` alone one cycle into a clearing
                                    write, which may then have cleared the bit or not, and
                                    ``rst_n`` alone in a clearing write and in a write with bit 0
                                    clear. ``rst_n`` abandons neither, and the bit must read 0.
first cycle after reset  resets     For each reset kind in traffic, a read of 129 in the first
                                    ``cfg_clk`` cycle after the reset ends, and after a second
                                    reset a clearing write in that cycle and then a read.
port reset sweep         resets     ``cfg_rst_n`` in each of the first eight ``cfg_clk`` cycles of
                                    a clearing write, with the lanes idle. An acknowledged write
                                    must have cleared the bit, and an abandoned one may have
                                    cleared it or not.
pending during rst_n     resets     A clearing write whose ``reg_req`` rises while ``rst_n`` is
                                    low, and a hit without a credit 100 cycles into the tag
                                    clear. The write must be served after the clear and clear the
                                    bit that the hit set. With a port reset during the clear, the
                                    write is abandoned before it can be applied, so the bit must
                                    stay set.
=======================  =========  ==============================================================

In sign-off's bench check on release 1.4 (``signoff run signoff/belfry_ahf.toml --only
lock,design,bench -D design=design.json``, 2026-12-25, at 625 ps), the sweep read the
outcomes below, where 0 is cleared, 1 is set and the brackets mark the rise of ``reg_req``
and that of ``reg_ack``. With the same bench at 690 ps, the step lay six and five cycles
after the rise of ``reg_req`` as well. On ``design_base.json`` every point read 1. The port
reset sweep gave an abandoned write that left the bit set in cycle 0, abandoned writes that
had cleared it in cycles 1 to 4, and acknowledged writes from cycle 5.

======================  ==========================================================
error event             outcome for each ``clk`` cycle
======================  ==========================================================
hit without a credit    ``0000000000000[00000011111111111111111111111]1111``
unanswered fill         ``0000000000000[00000111111111111111111111111]1111``
======================  ==========================================================

The changes below are kept in ``tests/cases`` as patches of release 1.4's core side of the
register port (``rtl/belfry_regs_access.sv``). Each was applied to a copy of the project and
failed sign-off's bench check on ``design.json`` (2026-12-25), while the unchanged design
passed. They patch a file that only ``design.json`` builds, so with ``design_base.json`` they
change nothing.

==================================  ===================================  ==========================================
patch                               change                               first failures
==================================  ===================================  ==========================================
``status_clear_any_bit.patch``      every write to 129 clears the bit    ``registers``: bit 0 reads 0 after a write
                                                                         with bit 0 clear
``status_clear_on_read.patch``      a read of 129 clears the bit         ``registers``, ``resets`` and ``drain``: a
                                                                         read after an error event returns 0
``status_clear_any_address.patch``  a write of 1 in bit 0 to any         ``registers``: bit 0 reads 0 after writes
                                    register clears the bit              to a descriptor, the seed and register 131
                                                                         or above
``status_clear_never.patch``        no write clears the bit              ``registers`` and ``resets``: bit 0 reads 1
                                                                         after a clearing write
``status_clear_abandoned.patch``    the bit is cleared while the core    ``registers``: events after the rise of
                                    sees a clearing request, also one    ``reg_ack`` are cleared in the sweep.
                                    that the tag clear holds back and    ``resets``: bit 0 reads 0 after the
                                    that is then abandoned               pending write was abandoned
``status_clear_clear_wins.patch``   the clear takes priority over an     ``registers``: the assertion on the error
                                    error event in the same cycle        flop
==================================  ===================================  ==========================================

One change cannot be caught at the ports. If the clear wins over an error event in its own
apply cycle, the block behaves exactly as the specified one would with its apply cycle one
cycle later, and the specification places that cycle anywhere between the rise of
``reg_req`` and the rise of ``reg_ack``. On a copy of the RTL with this change and without an
assertion the bench passed, and the sweep showed the step one cycle later
(``0000000000000[00000001111111111111111111111]1111`` for the hit). So the RTL holds the
event's priority with an assertion in ``belfry_regs_access`` (an error event is followed by a
set bit in the next cycle), and ``status_clear_clear_wins.patch`` swaps the priority: sign-off's
bench check on a copy with that patch failed in ``registers`` on the assertion (2026-12-25).
Sign-off leaves assertions out of its mutant runs, so a mutant of that priority would still
survive there; the six patches are [[fault]] entries of ``signoff/belfry_ahf.toml``.

Replacement, credit pulse and held request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three faults of the RTL of commit 7cf491e and one of release 1.5's RTL (commit f71c0e1) have
a case each, in the run that covers their area, because sign-off takes at most twelve runs.
On the RTL of commit 7cf491e a new line went into way 0 of its set whenever no parked hit held
a line there, so two lines of one set used in turn missed every time. A hit sent in the cycle
of a credit pulse was taken although the sender held no credit. An access acknowledged just
before ``rst_n`` was served a second time after the tag clear when its requester kept
``reg_req`` high. On release 1.5's RTL a new line took an empty way where one was free, but
once both ways of a set held lines it always replaced way 0. Two new lines used in turn then
evicted each other, while way 1 kept a line that no hit used.

=================  =========  ==================================================================
case               run        what it does and checks
=================  =========  ==================================================================
two lines in turn  sets       An invalidate empties the cache, and descriptor 0 is a texture
                              2,048 texels wide at line 0x10000, so line (r, c) is
                              0x10000 + 256r + c, in set c. Lane 0 sends one hit at a time,
                              each after the previous verdict, at texel (8s + 1, 0) and
                              (8s + 1, 4) in turn with FX = FY = 10, 24 hits on each of sets
                              0 to 3. Each hit reads one line. Both lines of a set must stay
                              once filled, so each of the 8 lines must be requested once.
full set in turn   sets       The same on full sets spread over the set range, each read in
                              its own bank. After a second invalidate, set i of the sets 0x00,
                              0x7F, 0x80 and 0xFF (i = 0 to 3) is read in bank i only, at
                              texel (8s + 1 + 4 (i & 1), 4r + 2 (i >> 1)) of line (r, s).
                              Lines X and Y (rows 2 and 3) are used as X, Y, X, Y, so they
                              fill both ways, and each must be requested once. Then lines A
                              and B (rows 0 and 1) take 24 turns. Whichever line each of them
                              replaces, both must stay once filled, so each of the 8 lines A
                              and B must be requested once. The bench stops if a hit's
                              footprint reads another line or another bank. Sets 0x00 and
                              0x80 differ only in the top bit, as do 0x7F and 0xFF. The low
                              set of each pair stops after its first A while the high set
                              takes its first six hits, and then all four go on in rotation.
every set in turn  sets       The 28 steps of full set in turn on all 256 sets, after a third
                              invalidate, with set s read in bank s mod 4. In each step lane
                              0 sends one hit on every set back to back, and the next step
                              starts once every verdict is back and every fill has landed.
                              A set's last line is then filled before its next hit looks up
                              the set. With its fill still pending, the hit would take the
                              other way whatever state the set keeps, which would hide a
                              wrong state. X and Y of every set must be requested once, and
                              so must A and B. The run prints the requests for A and B over
                              all sets and for X and Y. The first 16 failing lines are
                              named, and then the number of the others.
foreign fills      sets       After a fourth invalidate, set s read in bank s mod 4 as above.
                              Lane 0 sends X (row 2) on all 256 sets back to back and waits
                              until the block is idle. Then one hit at a time, each after the
                              previous verdict and with no fill outstanding, Y (row 3) on sets
                              0 to 255 in order, which fills each set's second way, and then
                              A (row 0) on sets 0 to 255 in order. Between Y's fill of set s
                              and A's lookup there are exactly 255 fills of other sets,
                              (255 - s) of Y and s of A, an odd number for every set. A must
                              replace X. Last, Y is sent again on every set back to back.
                              X, Y and A of every set must each be requested once. The run
                              prints the requests for the 768 lines. The first 16 failing
                              lines are named, and then the number of the others.
credit pulse       registers  ``rst_n`` first clears the error bit. A lane 0 hit parks on a
                              held fill, and a descriptor write drains behind it. Lane 1
                              spends its four credits on hits that wait behind the drain.
                              When the fill goes, lane 1 puts a fifth hit on the pins in the
                              cycle of its first credit pulse, while it holds no credit. That
                              hit must get no verdict, each lane must hold four credits when
                              idle, and bit 0 of register 129 must read 1. The case fails if
                              lane 1's hits were not held with no credit left.
held request       resets     A seed write of 0xB1FB9201 whose requester keeps ``reg_req``
                              high for 117 ``cfg_clk`` cycles after ``reg_ack``, with
                              ``rst_n`` low for 32 cycles from the first, second, third or
                              fourth ``clk`` edge after ``reg_ack`` rises. ``reg_ack`` must
                              not rise again while ``reg_req`` stays high, and the seed must
                              then read 0. A descriptor read and a clearing write are held the
                              same way, with a hit without a credit 100 cycles into the tag
                              clear after the write, so bit 0 must then read 1. Last,
                              ``rst_n`` falls 1, 4, 7 and so on to 31 cycles before the
                              acknowledge of a held seed write. A write acknowledged by the
                              third ``cfg_clk`` edge after the fall must not be served again,
                              a pending one must be served after the clear and keep its
                              value, and at least one must be pending.
=================  =========  ==================================================================

On the RTL of commit 7cf491e, sign-off's bench check failed in exactly these three runs, with
``design.json`` and with ``design_base.json`` alike (2026-12-26). With Verilator's stop at the
first error lifted, the runs reported the failures below, the same for both design files but
for the clearing write.

=================  ==========================================================================
case               failures before the mends
=================  ==========================================================================
two lines in turn  each of the 8 lines requested 12 times, 96 requests for 96 hits
credit pulse       the hit of the pulse's cycle had a verdict, lane 1 held five credits, and
                   bit 0 read 0
held request       in all four cases after the acknowledge ``reg_ack`` rose a second time,
                   198 ns after the first, and the seed read 0xB1FB9201. The descriptor read
                   and the clearing write were acknowledged twice too, and with
                   ``design.json`` the second clear removed the error of the tag clear. In
                   the sweep, the 4 writes acknowledged by the third edge were acknowledged
                   again, and the other 6 were served after the clear
=================  ==========================================================================

On the mended RTL (commit 9431ce7) all twelve runs passed sign-off's bench check with both
design files, in 14.2 s of CPU time together with ``design.json``, against 10.8 s for the bench
without these cases on the RTL of commit 7cf491e. Most of the difference is in ``resets``.
On the mended RTL the first case made 8 requests for the 8 lines, the hit of the pulse's
cycle had no verdict and lane 1 ended with four credits, and in the sweep 6 of the 10 held
writes were still pending at the third edge and were served after the clear. The
simulator gave the same outcomes at 690 ps, with the ``resets`` run from a random start
(seed 1). Each of ``replacement_lower_way.patch``, ``credit_same_cycle.patch`` and
``request_after_reset.patch`` in ``tests/cases``, which undo the mends, fails the run of its
own case and no other of the three (Verilator as sign-off builds the bench).

The two lines in turn case passes on release 1.5's RTL, because its sets start empty and A
and B then take the two free ways. The full set in turn case fails there, in ``sets`` with
seed 2, at 690 ps and 625 ps in the simulator (commit f71c0e1 with the current testbench,
2026-12-26). In each of the four sets, X and Y were requested once and A and B 12 times each,
96 requests for 96 hits. The simulator's log at 625 ps shows this for set 0x00 and in the
summary:

.. code-block:: text

   sets: line 010000 requested 12 times by 12 hits that took turns with another line of set 00 in bank 0, which lines 010200 and 010300 had filled, so the set did not keep both
   sets: 96 hits on two lines of each of full sets 00, 7f, 80 and ff, read in banks 0, 1, 2 and 3, in turn made 96 requests for 8 lines, and the 16 hits that filled the sets 8

With the way filled last kept for each set, the same case made 8 requests for the 8 lines A
and B at both periods, and all twelve runs passed sign-off's bench check at 625 ps (``signoff
run signoff/belfry_ahf.toml --only design,bench``, 2026-12-26, on the RTL of commit c4cc097),
in 15.3 s of CPU time together.

The order of the hits is chosen for faults in the set decode of the way filled last. If a
fill also wrote the state of the other set of its pair, the high set's fills would overwrite
the low set's state between its A and its B, so B would evict A. If a lookup read the state of
the other set of its pair, the high set's B would read the low set's state, which stands still
meanwhile, and would evict A. We ran three faulty copies of the mended RTL in the simulator at
690 ps and 625 ps. Each of them fails the case, and the two lines in turn case passes on
all three.

=====================================================  =========================================
copy of the mended RTL                                 full set in turn
=====================================================  =========================================
``replacement_full_set.patch`` of ``tests/cases``,     A and B of every set requested 12 times,
which undoes the mend                                  96 requests
the write of the state compares set bits 6 to 0 only   A of sets 0x00 and 0x7F requested twice,
                                                       10 requests
bank 3 reads the state with set bit 7 taken as 0       A of set 0xFF requested twice, 9 requests
=====================================================  =========================================

The second copy passed the case when the sets took their turns one after another, and also
with the sets 0x00, 0x5A, 0xA5 and 0xFF in the case's order, since no two of those differ only
in the top bit.

Sign-off's mutation check left mutant 21 alive on the bench with these two cases. It
inverts the way that the flop of set 215 (0xD7) stores,
``u_cache.u_last_fill.filled_last[215]``, so set 215 replaces the line filled last, and A and
B of a full set 215 evict each other on every turn. No case used set 215, so the every set in
turn case was added. We ran ``sets`` with seed 2 in the simulator at 690 ps and 625 ps
(2026-12-26) on release 1.5's RTL (commit f71c0e1), on the RTL of commit c4cc097, and on three
copies of the latter in which the flop of one set stores the inverted way. Both periods gave
the same results:

====================================  ============================  ===========================
RTL                                   full set in turn              every set in turn
====================================  ============================  ===========================
release 1.5 (commit f71c0e1)          A and B of every set          A and B of every set
                                      requested 12 times, 96        requested 12 times, 6,144
                                      requests                      requests
copy with set 0xD7's flop inverted    passes, 8 requests            A and B of set 0xD7
                                                                    requested 12 times, 534
                                                                    requests
copy with set 0x03's flop inverted    passes, 8 requests            A and B of set 0x03
                                                                    requested 12 times, 534
                                                                    requests
copy with set 0x80's flop inverted    A and B of set 0x80           A and B of set 0x80
                                      requested 12 times, 30        requested 12 times, 534
                                      requests                      requests
commit c4cc097                        passes, 8 requests            passes, 512 requests for
                                                                    512 lines A and B, and 512
                                                                    for X and Y
====================================  ============================  ===========================

The log of the copy for set 215 at 625 ps shows:

.. code-block:: text

   sets: line 0100d7 requested 12 times by 12 hits that took turns with another line of set d7 in bank 3, which lines 0102d7 and 0103d7 had filled, so the set did not keep both
   sets: line 0101d7 requested 12 times by 12 hits that took turns with another line of set d7 in bank 3, which lines 0102d7 and 0103d7 had filled, so the set did not keep both
   sets: 6144 hits on two lines of each of the 256 full sets, set s read in bank s % 4, in turn made 534 requests for 512 lines, and the 1024 hits that filled the sets 512

Built with Verilator as sign-off builds the bench, the same copy stops at the first of these
errors at 625 ps. The case adds 14,684 ``clk`` cycles to ``sets`` at 625 ps (83,777 to
98,461), and about 0.2 s of CPU time in that build (1.48 s to 1.69 s, the mean of three runs
each). All twelve runs passed sign-off's bench check at 625 ps on the RTL of commit c4cc097
(``signoff run signoff/belfry_ahf.toml --only design,bench``, 2026-12-26), in 17.6 s of CPU
time together, 2.4 s of it in ``sets``, against 15.3 s for the bench before this case. The
runs that did not change took 1.9 s more, so most of the difference is the machine's load.

Sign-off's mutation check still left mutant 21 alive in runs 25 and 26 with the every set in
turn case (2026-12-26). As sign-off's mutated netlist shows, the mutant inverts the hold
branch of the flop of set 215, not the way it stores: the flop's next state is the fill's way
on a fill of set 215 and its own inverse otherwise. The flops are clocked only by fills, so
the flop of set 215 toggles on every fill of another set. In the every set in turn case the
number of such fills between the set's last fill and its next lookup was even, so the flop
read right. The foreign fills case was added for it, with an odd number of fills of
other sets, 255, between every set's second fill and its next miss, so a set whose flop
toggles evicts Y, whichever set it is. We ran ``sets`` with seed 2 in the simulator at 690 ps
and 625 ps (2026-12-26) on the RTL of commit c4cc097 and on three copies in which the flop of
one set toggles on every fill of another set. The new case gave the same at both periods:

====================================  ===================================================
RTL                                   foreign fills
====================================  ===================================================
copy with set 0xD7's flop toggling    Y of set 0xD7 (line 0x103D7) requested twice, 769
                                      requests
copy with set 0x00's flop toggling    Y of set 0x00 (line 0x10300) requested twice, 769
                                      requests
copy with set 0x80's flop toggling    Y of set 0x80 (line 0x10380) requested twice, 769
                                      requests
commit c4cc097                        passes, 768 requests for 768 lines
====================================  ===================================================

The earlier cases fail on the copies for sets 0x00 and 0x80 at both periods and on the copy
for set 0xD7 at 625 ps only, where the full set in turn case then catches it; at 690 ps only
the new case fails on that copy. Its log at 690 ps shows:

.. code-block:: text

   sets: line 0103d7 of set d7 in bank 3 requested 2 times, expected once, with 255 fills of other sets between the set's second fill (line 0103d7) and its next miss
   sets: 1024 hits on three lines of each of the 256 sets, 255 fills of other sets between a set's second fill and its third line, made 769 requests for 768 lines

The case adds 29,559 ``clk`` cycles to ``sets`` in the simulator at 625 ps (96,186 to
125,745), and 29,642 in sign-off's build (98,461 to 128,103). All twelve runs passed
sign-off's bench check on the RTL of commit c4cc097 (``signoff run signoff/belfry_ahf.toml
--only design,bench``, 2026-12-26), in 16.6 s of CPU time together, 2.8 s of it in ``sets``.

Priority holder cases
~~~~~~~~~~~~~~~~~~~~~

After its joining traffic, the ``starve`` run works through these cases of the interface
specification's item "Hits that miss while the miss table is short" and of the plan's rules 3
and 4 (section Decision in cycle 13). Sets are named by the column of the 4096-wide texture,
whose set is the column's low eight bits, and a full set has both ways held by two hits whose
fills wait in the L1.

==================  =========================================================================
case                what it does and checks
==================  =========================================================================
overtaken           A holder waits for a way of a full set and a watched hit arrives after it,
                    once on another set and once on the holder's set. Each round lets one
                    fill of the set go, and a new hit of the other lane on the same set reaches
                    A13 between the holder's allocation and the watched hit's replay. The
                    watched hit must have its verdict within six allocations.
lane turns          Eight times, both lanes put a hit on a new line on the pins in one cycle,
                    each in a bank of its own, so both miss at A13 in one cycle with no holder.
                    The lane whose line is requested first allocated. It must change from one
                    contest to the next. The idle gap between contests grows by one cycle each
                    time, so a turn that moved with the cycle count would show.
both lanes fail     Both lanes put a hit needing a third line of one full set on the pins in
                    one cycle. Then, twice, each lane a hit needing a third line of its own
                    full set, with the set of lane 1 freed first. Across the two rounds the
                    lane turns make each lane the holder once, so in one of them the other
                    hit's set is freed while it waits for the hand-off. Each hit must have
                    its verdict within 1,000 cycles of the last fill let go.
other sets          A holder waits for a way of a full set. Two hits on new lines of other
                    sets, one per lane, must have their verdicts within 400 cycles, and so must
                    a hit that joins a held line of another set once that line's fill goes,
                    while the holder still waits. This is the rule that release 1.1 added.
full table          Hits whose fills are held take all 16 entries, and a hit on a 17th line
                    becomes the holder. The other lane then sends a hit on a new line every
                    four cycles. The first fill is let go, and the holder must have its verdict
                    within 300 cycles, because no other hit may take the entry that it frees.
join at release     A hit joins lines B and D of one set in the cycle in which the last other
                    hit on B is done and D's fill is written (F2). A first case times B's last
                    release and D's fill from the pins, and 49 cases then move the join and
                    the fill over seven cycles each around that point. The hit must have its
                    verdict, and B and D must each be requested once. By the plan's stage
                    counts (A13 13 cycles after the pins, F2 4 cycles after the fill), at
                    least one case must put all three in one cycle. One does.
slots full          Lane 0 parks hits until its 64 replay slots are taken (16 hold every entry
                    with held fills, the rest wait on new lines), and its sender runs out of
                    credits. Lane 1 then sends 600 hits on cached lines, and must have at least
                    495 verdicts in 500 cycles, each within 18 cycles. Then the fills go one at
                    a time and every hit must have its verdict.
holder reserve      Hits whose fills wait in the L1 leave a known number of entries free, two
                    of them filling one set. A holder of k lines (1, 2 or 4) on that set fails,
                    and a hit on other sets then needs n new entries (0 to 4, where 0 and 3
                    join a held line). Each pair of k and n is run with k + n - 1 and with
                    k + n entries free, which covers 0 to 8. The hit's new lines must be
                    requested within 60 cycles exactly when at least k entries stay free after
                    its own, and a hit that only joins must then have its verdict once the
                    joined fill goes, and otherwise wait.
holder first        A holder on one lane waits for a way of a full set. One of the set's fills
                    goes, and a hit on a new line of another set is sent on the other lane 8 to
                    39 cycles later, one offset per case, so that at one offset both hits miss
                    at A13 in one cycle. The holder's line must be requested within six cycles
                    of the same time at every offset, because a holder that lost the contest
                    would replay once more first. The other lane's line must be requested
                    before the holder's at some offset and after it at another. This runs with
                    the holder on each lane, because a lane that ignored the holder would lose
                    only where the lanes' turn favours the other lane.
==================  =========================================================================

Until release 1.4 no case checked the first clause of rule 3, that the priority holder
allocates first when both lanes miss in one cycle. The lane turns case has no holder, and in
the other cases the holder replays alone. The holder first case was run on a copy of the RTL
whose allocating lane follows the turn alone (``lane_select`` set to ``turn`` in every
contest). ``starve`` failed there with the holder on lane 1, whose line was requested 40 or 41
cycles after the fill at every offset but one, and 59 cycles after it where the other lane's
hit met it at A13. On the RTL of release 1.4 the holder's line was requested 40 or 41 cycles after
the fill at every offset on both lanes, and the other lane's hit lost the contest at one
offset, where its line was requested 59 cycles after the fill instead of 40 (sign-off's bench
check, 2026-12-25).

Bounds and rules, not cycle counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench judges latency and order by the interface specification's bounds and rules, and not
by the cycle counts that the frozen RTL happens to have. The checks below had been written
against this RTL's counts, and now check the rule:

==========================================  ==========================================  ================
old check                                   new check                                   specification
==========================================  ==========================================  ================
``drain``: after a fixed wait of 300        status is read until it shows every hit     Register port
cycles, twice, the status must show each    that has left its hit queue as parked, in   (status
waiting hit as parked (the second time      a read during which no hit was sent or      register)
less those in the hit queues)               admitted, and fails after 4,000 cycles.
                                            Any read that shows more hits than were
                                            waiting fails at once, as before.
``registers``: with an invalidate pending,  the bench keeps sending until lane 0 has    Register port
lane 0 must hold no credit and one unsent   no credit and an unsent hit, and fails if   (the drain)
hit within 100 cycles of its fifth hit      ``reg_ack`` rises first
==========================================  ==========================================  ================

Release 1.1 changed the rule for the priority holder. Where a check rested on the old rule,
it was changed as follows. No check of the bench held that no other hit allocates while a
holder exists, and the ``other sets`` case now checks the opposite.

==========================================  ==========================================  ================
old check                                   new check                                   reason
==========================================  ==========================================  ================
``sets``: after a holder has left, a later  a later miss on another set and one on the  a holder holds
miss on another set must be served          holder's own set must both be served        back only hits
                                                                                        on its sets or
                                                                                        when entries
                                                                                        run short
``starve``: the watched hit, on another     the same case, and a second one with the    as above
set, is parked behind the holder and must   watched hit on the holder's set, which is
have its verdict within six allocations     held back and handed the priority
``starve``: one hit on a third line of the  four hits on further lines of the set       a stream of
set under the joining traffic               (the 3,000-cycle bound is unchanged, as     joins may not
                                            each other waiting hit still takes the      hold a holder
                                            priority at most once)                      back
``misses``: bound from 16 requests held     bound from 16 entries held for T = L + 22   plan, section
for L cycles, 16 / (pL)                     cycles, 16 / (pT), and the longest wait     Miss throughput
==========================================  ==========================================  ================

One latency check was kept as it stands because the specification states the figure. A hit
that meets no miss, replay, fill or bank conflict takes 16 cycles (Latency and throughput), and
from idle lanes no queue holds a backlog, so the hits that go ahead of a seed write sent from
idle lanes in ``drain`` are held to 16 cycles, and those sent behind a fill's backlog to the
bound of 18. Every other measured hit is held to 18, and the longest is reported as
``FIGURE latency_cycles``. With the 16-cycle check relaxed to 18 in a trial, mutant 11 (lane
0's drain rise stuck at 0, which costs a hit one admission cycle) survived, so the check is
what catches it.

Some checks still rest on something other than the specification, and are kept for the
reason given:

- Reach checks, which fail when a directed case did not reach its target in this RTL: in
  ``drain``, at least one hit sent after ``reg_req`` rose must go ahead of the drain (the
  specification allows either outcome for it); in ``sets``, one offset of the join at
  release must put the joined hit's request 12 or more cycles later than the others, and
  the wake at the slot-table write must fail at three or more offsets. In ``starve``, the
  two hits of a pair must reach the pins in one cycle, lane 0 must run out of replay slots,
  one case of the join at a fill and a release must meet the plan's stage counts, and in the
  holder first case the other lane's line must be requested before the holder's at one
  offset and after it at another. In ``registers``, lane 0 must run out of credits behind its
  held fill, the status must show parked hits, and a hit of lane 1 sent during the write to
  129 must have its verdict before ``reg_ack`` rises. A block with other
  internal timing could fail them while meeting the specification, and would then need new
  offsets, not a change.
- Bounds from the plan: ``starve``'s lane turns follow the plan's rule 3, which the interface
  specification leaves free, and its 64 replay slots per lane, 300 cycles for the holder of a
  full table and 1,000 cycles after the last fill for two hits that failed together are the
  plan's sizes and generous limits. ``starve``'s 3,000 cycles and six allocations follow from the
  priority hand-on, ``sets``' one request for a joined line from the rule that a held line
  is never evicted, and ``drain``'s waiting hit queues from 64 replay slots per lane. In
  ``starve``'s holder reserve case, the 60 cycles in which a hit that may go on must have its
  lines requested come from the plan's rule 4, which lets it allocate at once. The holder
  first case holds the holder to its own request time within six cycles, a margin below the
  replay of about 19 cycles that a lost contest costs in this RTL, and checks the plan's rule
  3, which the specification leaves free. The
  specification itself only requires that every hit gets its verdict.
- In ``drain``, the port reset 20 ``cfg_clk`` cycles after the request of an invalidate is
  taken to land in its tag clear, so the invalidate counts as applied. The specification
  bounds the acknowledge of accesses that do not drain (8 ``cfg_clk`` cycles), but not when
  the core sees a request that drains, so a slower crossing could fail this while meeting
  it. This stays open.
- Time-outs (400 and 1,000 cycles for a directed verdict, the idle waits, the first credit
  within 320 cycles of ``rst_n`` rising) are generous liveness limits and claim no latency.
  The specification now bounds the first credit at 262 cycles, which the bench does not
  hold the design to.
- The bench raises the first request after a reset at the falling ``cfg_clk`` edge at which
  the reset rises, half a cycle before the specification's earliest start (right after the
  first rising edge that follows the rise). The design serves such requests, but the
  specification does not promise it, so these cases test more than it asks.

The 16-cycle check had caught one mutant, ``drain_rise`` of lane 0's admission stuck at 0,
which costs lane 0 one admission cycle when a drain starts. It now survives, as mutant 11 of
sign-off's draw. The lost cycle adds one to the hits ahead of the drain only while the
request queue holds no backlog, because a backlog there shrinks by one when the gap reaches
it. The hit queue holds at most one hit of backlog, so such a hit takes at most
16 + 1 + 1 = 18 cycles. With the mutant, the bench measured 17 with the lanes started idle
and 18 behind a fill's backlog. By the plan's queue sizes no case that the bound covers can
exceed 18, so no test against the bound can catch it. What it breaks is the 16-cycle figure
above and, for a hit due for admission in the first cycle of a drain, the three-cycle credit
round trip (interface specification, section Hit channel), neither of which the bench holds
as a rule.

Miss throughput
~~~~~~~~~~~~~~~

With a share p of the hits on new lines, an L1 latency of L cycles and V verdicts per
cycle, three limits bound V:

- Each lane takes one hit per cycle, so V is at most 2.
- Each hit on a new line needs one new entry, which is held from its allocation until the
  last hit that holds it is done, at least T = L + 22 cycles (plan, section Miss
  throughput). With 16 entries, Little's law gives pV at most 16 / T.
- A fill takes all four banks for two cycles, which both lanes lose, and a hit on a new line
  is looked up twice, once missing and once on its replay. Each lane then needs
  (V / 2)(1 + p) lookups and 2pV fill cycles per cycle, so V(1 + 5p) / 2 is at most 1.

The bound is the least of 2, 16 / (pT) and 2 / (1 + 5p). The ``misses`` run uses L = 100,
so T = 122. Release 1.0's bench used 16 / (pL), from the requests alone, which gave 8,000,
1,600 and 533.

The longest wait is the longest time from a hit on the pins to its verdict, over the hits
put on the pins during the 8,000 measured cycles. The traffic goes on until the last of
them has its verdict, so that each waits under the same load. Only a parked hit can wait
longer than 18 cycles, so this is the longest wait of a parked hit.

The run measured these figures in sign-off's bench check (``signoff run
signoff/belfry_ahf.toml --only lock,design,bench``, sign-off's seed 1, 2026-12-24) on the
RTL of release 1.1 (commit 9c9cd6e) and on release 1.0's (commit 821ba17), in verdicts per
1,000 cycles:

=====  =======  =======  ========  ========  ========  ===========  ============  =============
p      entries  banks    bound     1.0       1.1       1.1 share    requests      longest wait
                                                       of bound     outstanding   (cycles)
=====  =======  =======  ========  ========  ========  ===========  ============  =============
2%     6,557    1,818    1,818     1,818     1,818     100%         3.7           148
10%    1,311    1,333    1,311     390       1,140     87%          11.6          3,653
30%    437      800      437       147       389       89%          12.0          4,333
=====  =======  =======  ========  ========  ========  ===========  ============  =============

At 2% the block meets the bound, because its fills and replays use every bank cycle that the
lanes leave. With release 1.0's rule it reached less than a third of the bound at 10% and
30%, while only 4 or 5 requests were outstanding. Once an allocation had failed, the priority
was handed from one blocked hit to the next and never lapsed, and no other hit could allocate
while a holder existed, so the block allocated one line per hand-off, every 22 to 28 cycles.
With release 1.1's rule, hits on other sets go on while a holder waits, and 11 to 12 requests
are outstanding on average. The longest waits at 10% and 30% are several thousand cycles,
because a hit that fails waits for the hand-offs ahead of it. The interface specification
bounds that wait in hand-offs and not in cycles. The figures at 10% and 30% move with the
settling time and with small changes of the RTL's timing, so they are good to about 15%. The
project's simulator, running the same run on the same RTL, gave 1,818, 1,159 and 387, with
longest waits of 148, 3,559 and 4,219 cycles.

Murphi models
-------------

The miss and replay protocol and the register port are checked with two Murphi models
(in place). ``make model`` runs six checks outside CI, each with a limit of five minutes.
All six passed on 2026-12-24 with four threads, in 11 minutes 30 seconds together, the
longest (``pipeline-three``, bounded at 45 steps) in 260 s of search under a load of 10 to
13. The models follow the allocation rule of release 1.1, the hand-off's wake to the new
holder alone and the loser's claim of the priority. The loser's rule was then brought in line
with the RTL (with no holder the loser claims the priority whatever the allocating hit's
outcome, and an allocating hit that fails beside it becomes a candidate), and the three
pipeline checks passed again on 2026-12-24, ``pipeline-three`` in 257 s of search under a load
of 8 to 16. The messages model has no contending lanes and was not run again. The models' own
notes give their sizes, what each leaves out, their results and the counterexamples, each of
which led to a rule of the plan.

=================  ========================================================================
model              content
=================  ========================================================================
messages           Hits, line requests, fills, replays and register accesses as messages
                   between the sender, the lanes, the miss unit, the L1 and the register
                   port. A message that a state does not expect is an error. Checks that
                   every hit gets exactly one verdict from the texels that the L1 filled,
                   that hits outside an access never see a mix of old and new state, that
                   ``reg_ack`` answers only the access that the requester holds, and that
                   nothing deadlocks.
pipeline           A9 to A13 cycle by cycle, with the tag word, the miss table, the park
                   queues, the slot table and the replay registers, and only the stalls
                   that the plan states. A join into an entry that loses its last
                   reference in the same cycle fails and retries, as in the RTL. Checks
                   that no two ways of the set hold one line, that every held line is
                   cached, that reference counts match, that a waiting retry always has a
                   wake coming, and is a candidate unless it is the holder, that a hit
                   blocked by the holder is passed at most once by each other slot, that
                   a hit that loses the lanes' alternation is a candidate, the holder or
                   holds its entries, that a hit that fails beside a loser's claim is a
                   candidate, and that nothing deadlocks.
=================  ========================================================================

Both run at the smallest size at which requests collide: one set with two ways, three lines,
two miss-table entries and two or three slots, and a second set with a third entry where a
hit on another set must be able to allocate while the holder waits. The models follow the
plan's rules, and so the RTL's rule for a join in the cycle of the entry's last release: the entry is released
and the joining hit fails, retries, and is woken by the release of the same cycle. The
``sets`` run tests the same case on the RTL. The unbounded search of the three-slot
configuration (``pipeline-full``), which runs past five minutes and is not part of ``make
model``, also passed with the RTL's rule before release 1.1, in 28 minutes on three
threads. The pipeline
model's earlier rule, which kept the entry, can still be selected. Models and RTL both hand
the priority on to the next blocked slot when the holder is cleared. The RTL's hand-off is
pipelined over three cycles, which the model does not follow cycle by cycle, so a loser that
meets a pending hand-off is not modelled. With the loser's claim switched off the pipeline
model finds a hit on lane 0 passed twice by the alternation, by two slots of lane 1, in 45
steps. No testbench run carries that case yet. The wake to every slot fails no property, and
the case for the targeted wake is the throughput of the ``misses`` run. The unbounded
three-slot search passed with these rules on 2026-12-25 (76.6 million states in 1,539 s on
three threads, with a bound of 7,200 s); it does not model the pending hand-off either.

Project checks
--------------

These are scripts of our own for what sign-off does not measure. Each fails when it cannot run
or cannot read its input.

============================  =====================================================  ================
check                         what it measures                                       status
============================  =====================================================  ================
scan shift simulation         a marked pattern shifted through each of the 16        passed on the
                              chains of the layout netlist arrives intact at         frozen and ECO
                              ``scan_out`` (``make scan-sim``)                       databases
reset simulation              from an unknown state, and from random two-state       passed, 4 seeds
                              starts with seeds 1 to 4, every control output is
                              known after both resets at their minimum length,
                              each lane returns four credits, and the ``resets``
                              run passes (``make reset-sim``)
flow gate (CI)                unconstrained endpoints, unmatched constraints,        passed, 29 items
                              illegal macros, unconnected supplies, unrouted
                              nets, router DRC and negative slack that the
                              pending list does not hold (``make gate``)
floorplan check (CI)          utilization, 2:1 die (1.995 to 2.005), macro           passed, 40 of 40,
                              orientation, pairs and channels, keep-outs, pin        on both databases
                              sides, routing layers, chain count and balance on
                              a placed or routed DEF (``make check-floorplan``)
SLVT share                    SLVT cells at most 32% of cells, flops, latches,       passed, 3.0% on
                              clock gates and clock buffers LVT                      both databases
skew and insertion delay      of the ``clk`` and ``cfg_clk`` trees at each corner    passed
                              (``make clock-report``)
clock-path slew               the slew at every clock pin of registers and macros,   passed on
                              and at every other pin of a clock net, at SS, TT and   release 1.2's
                              FF in both modes, failing over 60 ps, the limit that   layout: clock
                              both modes' constraints set (``make clock-slew``; the  pins 41.1 ps, tree
                              case ``make clock-slew-cases`` must fail)              57.4 ps at SS
banned cells                  instances of the late kit update's banned cells in     passed, 0 on
                              a DEF (``make check-banned``)                          both databases
============================  =====================================================  ================

The statuses are those of ``make checks`` on the frozen layout of run 8 and ``make
checks-eco`` on the ECO database of run 9, on 2026-12-24. The flow gate has 19 hand-made
cases, each of which must give its expected verdict (``make gate-cases``), and the banned-cell
census four (``make check-banned-cases``). The gate's cases are log excerpts of the
place-and-route tool and are kept with the tools (``tools/gate_cases``). Bad inputs for the
SLVT check and the census are kept in ``tests/cases``. The floorplan check failed on the die of run 7 (1.9665) once the
aspect rule was moved from the core to the die. Up to release 1.1 the constraints set no
clock-path slew limit, so the tree's inner pins (85.6 ps at SS on the frozen layout, 117.8 ps
on release 1.1's) were reported and not judged. From release 1.2 they are judged against the
constraints' 60 ps. On release 1.1's layout the check fails with 969 tree pins over the limit
at SS. On release 1.2's layout (``make checks-eco`` on the build of commit f9607e4, on
2026-12-25) every check above passed, with 8.4% SLVT, 0 banned cells and the scan shift
simulation through all 16 chains.

Equivalence check
-----------------

The last netlist of the flow is proved equal to the RTL, with the macros compared at their
pins (in place, ``make equiv``). ``scan_en`` is held at 0 and the scan outputs are left out,
because the chains exist only in the netlist. With two clocks the check does not cover
glitches or clock-domain crossings, which sign-off's crossing check covers instead. It passed
on the routed netlist of the frozen layout (run 8) and in CI.

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and requires the bench
to catch 26 and 14 of them. Mutants and coverage run in CI. The bench of this plan catches 28
of 30 (93.3%) and 15 of 20 in control (75%), and its runs reach 99.5% of the RTL's lines and
99.1% of its branches (``signoff run signoff/belfry_ahf.toml --only mutants,coverage -j 4``
on the frozen RTL, 2026-12-24). Three of the catches came from tests written for survivors:
every miss-table entry joined while a fourth line of the set is missing, a wake in every place
of each park queue, and a seed write from idle lanes whose hits must pass ahead of the drain
in the 16 cycles that the specification gives (mutant 11, see Bounds and rules, not cycle
counts).

On the RTL of release 1.2 (commit e5d6488, with the macro clock gates), the whole sign-off
of run 12 drew over the same modules and the macro wrappers: the bench caught 28 of 30 and 16
of 20 in control, with the same survivors as release 1.1 (7, 29; 91, 96, 97, 100), and its
runs reach 99.5% of the lines and 99.2% of the branches. The bench is unchanged since release
1.1. A mutant that opened a macro gate for good would change power only, and no test could
catch it; none was drawn.

On release 1.3's layout (the same RTL and bench, at a ``clk`` period of 625 ps), the whole
sign-off of run 16 caught 27 of 30 and 16 of 20 in control, with 99.5% of the lines and 99.2%
of the branches. The control survivors are release 1.2's (91, 96, 97, 100). A third mutant of
the 30 survives: number 4, ``u_miss.u_table.offered_join[5]`` stuck at 0, which run 12 caught
in the ``sets`` run with seed 2 at 690 ps. Sign-off runs the bench at the design's period
while ``cfg_clk`` stays at 4 ns, so the ``clk`` cycles in which the register port's accesses
land move with the period. The bench was locked for release 1.3, so no test was added then,
and the survivor is listed in the README.

For release 1.4 we traced the lost reach. With the mutant, a join into entry 5 is not
counted in the reference count. The case that caught it is the join in every entry of
``sets``, with five entries taken below, where line B sits in entry 5. The entry is then
freed while the joining hit still holds it, the fourth line of the set evicts B, and B is
requested twice. At 625 ps the register accesses before the traffic end in other ``clk``
cycles, so the L1's and the senders' random draws, which advance every cycle, give other
traffic. In the traffic on three and more lines of one set, a join into entry 5 was lost and
both hits then left the entry in one cycle. Its count wrapped to 255 instead of reaching 0,
so the entry was never freed, the table worked with 15 entries from then on, and B of the
directed case landed in entry 6. We saw this on a copy of the RTL with the bit stuck at 0, the
assertions removed as sign-off removes them for mutants, and a print of every entry's creates,
joins and frees, built by sign-off's bench check (entry 5 created for line 020902 at 13.98 us
and never freed). The bench's own check of the joined line cannot see a lost entry, so the
count of all 16 entries was added to ``sets``, before the joins in every entry and at the
end. On the same copy without the print, ``sets`` with seed 2 fails at both periods, and the
unchanged RTL passes at both (Verilator as sign-off builds it, 2026-12-25):

=========  ==================================  ===============================================
period     bench of release 1.3                bench of release 1.4
=========  ==================================  ===============================================
690 ps     fails: line B requested twice       fails: line B requested twice
625 ps     passes                              fails: 15 of 16 new lines requested in the
                                               first count
=========  ==================================  ===============================================

The project's simulator draws the same traffic differently. It lost entry 5 early at 690 ps
and caught the mutant only at 625 ps with release 1.3's bench, and fails at both with the
count.

On release 1.4's RTL with this bench (``signoff run signoff/belfry_ahf.toml --only
mutants,coverage -D design=design.json -j 4``, 2026-12-25, 9 minutes), the bench catches 28
of 30 (93.3%) and 16 of 20 in control (80%), with mutant 4 caught in ``sets``. The survivors
are 7 and 29 of the 30 (the Booth digit and the reset hold's bit 21, as in release 1.2) and 91,
96, 97 and 100 in control. The runs reach 99.5% of the lines (1,258 of 1,264) and 99.2% of the
branches (356 of 359). The draw put no mutant into the status register's clear, which the
patches under Status register cover instead. One of the branches not reached is the access
sequencer's return to idle when the request has fallen by its decode cycle
(``rtl/belfry_regs_access.sv``). The port holds a request for at least one ``cfg_clk`` cycle,
so an access that the core has seen always reaches its apply cycle, and a port reset can
abandon a write before its apply only while the core has not seen it or while a tag clear
holds it back.

On release 1.5's RTL with the cases for the three mends (run 21, commit 8cce103, 2026-12-26),
the bench catches 28 of 30 (93.3%) and 17 of 20 in control (85%), and reaches 99.5% of the lines
(1,270 of 1,276) and 99.2% of the branches (358 of 361). Sign-off draws its mutants from the
RTL, so the mends moved the numbers. The survivors are 7 and 29 of the 30 (the Booth digit and
the reset hold's bit 21) and 91, 96 and 99 in control, which are the hit queue's last entry,
the allocator's turn (97 in the table below) and the replay read's turn (100 below). The draw
put no mutant into the port's held request or its record of the acknowledge; one (8) holds lane
0's delayed credit pulse at 1 and is caught in ``workload``.

On the RTL of release 1.1 (commit 9c9cd6e), the bench catches 28 of 30 (93.3%) and 15 of 20
in control (75%), and its runs reach 99.5% of the lines and 99.2% of the branches (the same
command, 2026-12-24). The lane turns of the ``starve`` run catch mutant 92, which inverts
``contest`` in the update of the allocator's turn. Before that case, release 1.0's bench had
no check of the plan's rule 3, and two of its control survivors sat in the lane turns. The
control survivors of release 1.1 are these:

=======  ==========================================  ==============================================
mutant   change                                      why no test catches it
=======  ==========================================  ==============================================
91       lane 1's hit queue writes its last entry    the entry is read only once the queue holds
         on every push                               four hits, and the push that makes it four
                                                     writes it again, so no output changes
93       one term of the allocator's count of free   none in that run, so the holder reserve case
         entries, up to eight, stuck at 1            of ``starve`` was added (below)
96       ``held_request`` kept through a port reset  the requester holds ``reg_req`` low during
                                                     its reset, as the specification requires
97       the allocator's turn inverted where it      the turns still alternate, starting with the
         picks the lane                              other lane after each reset, which the plan
                                                     leaves free
100      the replay read's turn inverted where it    as 97, for the turn between the lanes' replay
         picks the lane                              candidates
=======  ==========================================  ==============================================

The holder reserve case of the ``starve`` run (see Priority holder cases) answers mutant 93.
It was run on copies of the RTL in which the term's result is stuck at 1 for one count from
1 to 8, once inside the count function, which all three of its sums use, and once in the
final sum alone. ``+test=starve`` fails on all 16 copies, each in the case with one entry too
few for the count in question (k + n - 1 entries free), and passes on the frozen RTL with
seeds 1 to 4 (the bench built with Verilator 5.046 ``--binary``, 2026-12-24). With the case
in place, the same sign-off command on the frozen RTL (commit 26ee86a plus this bench,
2026-12-24) catches mutant 93 in ``starve``, and the bench catches 28 of 30 (93.3%) and 16 of
20 in control (80%), with 99.5% of the lines and 99.2% of the branches reached.

Two of the 30 survive. One holds bit 14 of lane 0's second weight at 0 in the sign term of
Booth digit 7, which inverts the digit's sign only when its group is 111, where the digit's
magnitude is zero, so the row and its carry-in sum to the same value. ``make proof-booth``
proves it equivalent: two copies of the lane product, fed by the front's digit function and
by a copy with the mutant that a script cuts from the RTL, give the same value to A4 for
every weight and difference. ABC's PDR in sby proved it in 337 s on 2026-12-24, and the
same proof fails at once on a change that inverts the sign for group 011 (``make
proof-booth-bad``, the change kept in ``tests/cases``). Sign-off still counts the mutant as a
survivor, because its own proof gives up after a minute. The other holds bit 21 of the
24-cycle core reset hold high, which
cuts the hold to two cycles. The R3 part of the ``resets`` run does not catch it. A copy of
the RTL with this mutant, and one with no hold at all, give the same log as the frozen RTL,
line for line. This follows from the RTL. The channel outputs close within three cycles of
``rst_n`` falling, whatever the hold. What crosses into ``cfg_clk`` is ``ack_core`` and the
core's read data, and the core reset does not clear the read data. A clear of ``ack_core``
first passes the core's own two-flop synchronizer, so it reaches the first flop of the
acknowledge synchronizer no earlier than the falling ``rst_n`` reaches the first flop of
the port's blocking synchronizer. Both then take the same two ``cfg_clk`` edges, so
``reg_ack`` is blocked in the same edge or earlier with any hold. The hold would show only for a
reset shorter than 28 ``clk`` cycles, which the interface specification does not allow, or
for a synchronizer that resolves a cycle late, which simulation does not model. A copy that
also clears the read data in the core reset fails the run with no hold, where a seed read
acknowledged during the reset returns 0, and passes with the 24-cycle hold. A copy whose
port is not blocked by ``rst_n`` fails on a ``reg_ack`` that rises more than three
``cfg_clk`` cycles after ``rst_n`` falls. The control survivors are listed above.

Sign-off
--------

The design is signed off by ``signoff run signoff/belfry_ahf.toml``. CI runs sign-off's lock,
design, bench, mutant and coverage checks, the flow at full size through detailed routing,
the flow gate, the equivalence check, the floorplan and SLVT checks, the scan shift and reset
simulations, and ``signoff run --early`` on the placed design. ``make signoff`` rebuilds the
block from a clean checkout to GDS and runs the project checks and the whole command.

In run 8 (commit 968c9bf) the build to GDS, the equivalence check and the project checks
passed, and the whole command gave SIGNOFF PASS with 28 checks passed and six not applicable,
in both modes at every corner. The ECO database passed its own configuration,
``signoff/belfry_ahf_eco.toml``, on the updated kit in run 9. The block is one flat level, so
its timing is the flat timing. The figures are in the runs' records. The command's own notes
say what it left out: the macros' timing and power rest on typical-only Liberty and stated
figures, its DRC deck ran on 100 of 496 windows and left about 129,000 markers in 14 stock
rules unjudged, the macros are black boxes in DRC and LVS, and its equivalence checks
compare with ``scan_en`` at 0 only. ``signoff/pending`` is empty.
