BELFRY-AHF verification plan
============================

We verify BELFRY-AHF against the interface specification with a bit-exact reference model and
a self-checking top-level testbench, check its miss and replay protocol and its register port
with two Murphi models, and prove the synthesized and layout netlists equal to the RTL. The
layout is held to the plan's floorplan and scan rules by checks of our own, and the whole
design is signed off with the ``signoff`` command. Each item below is marked in place (written
and running), in place but not run on the latest layout, or planned (not yet written). The
whole sign-off passed on the routed layout of run 7 (commit 91a67b8).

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
                    of hits in flight unique so that verdicts can be matched
verdict checker     matches each verdict to its hit by ID, checks the lane and the accept bit
                    against the model, fails on a missing, extra or repeated verdict, and
                    watches the channels and ``reg_ack`` around each reset
L1                  holds the texture lines, takes requests with random ``miss_ready``, answers
                    them in random order after random delays, checks that no line is
                    requested twice while outstanding, and is reset by ``rst_n``
register driver     four-phase requester in ``cfg_clk``, with its own reset
==================  ============================================================================

Sign-off runs the bench in Verilator, and the simulator runs it too. Each run ends with a
failure on any mismatch, any assertion, a verdict that is still missing at the end, or a
time-out. In the whole sign-off of run 7, all twelve runs also passed on the synthesized and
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

The runs are the ones that sign-off's bench check starts, in this order. Every run but
``drain`` and ``precision`` ran in CI on commit c1011eb and passed. With those two added, all
eleven runs pass sign-off's bench check on the RTL of commit 322474e. The ``starve`` run fails
on the RTL of commit 7cdeaf7, where the next hit to fail takes the priority, and passes with
the priority handed on.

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
               and a later miss on another set must still be served. A hit joins
               an entry at each offset from its last release, and the join in
               that same cycle must fail and retry, with the joined line
               requested once. The same join is made in each of the miss
               table's entries 0 to 13, with the entries below held by other
               lines, and a fourth line of the set must not evict the joined
               line. On each lane a failing hit is sent at each offset from a
               release, so that one reaches the slot table in the cycle of its
               wake. The last offsets at which it fails are then repeated with
               one more parked hit before each case, which moves the woken hit
               through all 16 places of its park queue.
``registers``  Descriptor and seed writes, descriptor and status reads, and
               invalidates under full traffic on both lanes, with checks of the
               hits on either side of each access.
``edges``      Number edges of the specification (zeros, subnormals, NaN and
               infinities, saturation, size fields outside their ranges, wrap and
               clamp at every edge), clamp near u = 0 on a first pass and on a
               replay, opaque texels at threshold 255 and clear texels at 0.
``resets``     Each reset alone in mid-traffic, then an access in the first
               cycle after it. ``cfg_rst_n`` and ``rst_n`` in each cycle of a
               write, and both together during a write, at the minimum lengths
               (32 ``clk`` and 4 ``cfg_clk`` cycles). The core reset also resets
               the bench's hit senders and L1. During the port reset sweeps the
               requester's lines then show a write of other data, to the same
               or another descriptor, which must never be applied. This covers
               each cycle of a write and the first eight of a read.
``fills``      Back-to-back fills under full traffic, fills in any order, a fill
               with an unknown ``fill_id``, and ``miss_ready`` held low.
``drain``      Hits held back behind a drain, a seed change that a queued hit
               must not see, more hits than replay slots, a second fill for an
               answered request, a port reset during the clear of an invalidate,
               a status read across the clear after ``rst_n``, and seed writes
               under full-rate traffic whose verdicts turn on the seed. A hit
               with a verdict from the old seed went ahead of the drain, and
               it must take 16 cycles when the lanes started idle and at most
               18 after a fill has left a backlog.
``precision``  Hits whose verdict turns on the last bit of one interpolation
               product, at a texture size of 4096.
``starve``     Retries against the priority rule, with at most 32 hits waiting
               and the L1 answering in 4 to 10 cycles. First 8,000 cycles on
               both lanes of hits P and Q on the four lines around either side
               of lines A and A + 256 of the 2048-wide texture, which share a
               set, and of hits on the 4096-wide texture that evict the lines
               beside that set. P and Q keep missing and joining A and A + 256,
               and one hit needs a third line of the set. No hit may wait more
               than 3,000 cycles, because each of the other 31 waiting hits
               takes the priority at most once, for about 90 cycles (a fill
               round trip and two replays). Then a hit parked behind the holder
               of a full set, while the L1 lets that set's fills go one at a
               time and a new hit of the other lane on the same set reaches A13
               after each allocation. It must have its verdict within six
               allocations.
=============  ===================================================================

The resets are not yet tested from a random start state. The four-state reset simulation
below starts from unknown values, and the bench starts from the simulator's initial values.

Murphi models
-------------

The miss and replay protocol and the register port are checked with two Murphi models
(in place). ``make model`` runs five checks outside CI, each with a limit of five minutes.
The models' own notes give their sizes, what each leaves out, their results and the
counterexamples, each of which led to a rule of the plan.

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
                   that the plan states. Checks that no two ways of the set hold one line,
                   that every held line is cached, that reference counts match, that a
                   waiting retry always has a wake coming, that a hit blocked by the holder
                   is passed at most once by each other slot, and that nothing deadlocks.
=================  ========================================================================

Both run at the smallest size at which requests collide: one set with two ways, three lines,
two miss-table entries and two or three slots. The models follow the plan's rules, with one
difference from the RTL. The pipeline model keeps an entry that is joined in the cycle of its
last release, where the RTL releases it and makes the joining hit retry, so the RTL's rule
there is tested by the ``sets`` run but not model-checked. Models and RTL both hand the
priority on to the next blocked slot when the holder is cleared. The RTL's hand-off is
pipelined over three cycles, which the model does not follow cycle by cycle.

Project checks
--------------

These are scripts of our own for what sign-off does not measure. Each fails when it cannot run
or cannot read its input.

============================  =====================================================  ================
check                         what it measures                                       status
============================  =====================================================  ================
scan shift simulation         a marked pattern shifted through each of the 16        in place, passed
                              chains of the layout netlist arrives intact at         on c1011eb
                              ``scan_out`` (``make scan-sim``)
four-state reset simulation   from an unknown state, every control output is         in place, passed
                              known after both resets at their minimum length,       on c1011eb
                              and each lane returns four credits
                              (``make reset-sim``)
flow gate (CI)                unconstrained endpoints, unmatched constraints,        in place, see
                              illegal macros, unconnected supplies, unrouted         below
                              nets, router DRC and negative slack that the
                              pending list does not hold (``make gate``)
floorplan check (CI)          utilization, 2:1 outline, macro orientation, pairs     in place, see
                              and channels, keep-outs, pin sides, routing layers,    below
                              chain count and balance on a placed or routed DEF
                              (``make check-floorplan``)
SLVT share                    SLVT cells at most 32% of cells, flops, latches,       in place, passed
                              clock gates and clock buffers LVT                      on c1011eb
skew and insertion delay      of the ``clk`` and ``cfg_clk`` trees at each corner    written, not in
                                                                                     make or CI
clock-pin slew                the slew at every pin of the clock trees against       planned
                              a clock-path limit, should the constraints set one
============================  =====================================================  ================

The flow gate has 19 hand-made cases, each of which must give its expected verdict
(``make gate-cases``), and a bad input for the SLVT check is kept in ``tests/cases``. On the CI run of
commit c1011eb the gate passed every item but one, a stale pending row for setup slack that was
removed in the next commit. The floorplan check failed one rule there, ``hit_credit[1]`` placed
on the boundary between the lane halves, and the pin script was changed to keep the halves
apart. Neither has been run again since.

Equivalence check
-----------------

The last netlist of the flow is proved equal to the RTL, with the macros compared at their
pins (in place, ``make equiv``). ``scan_en`` is held at 0 and the scan outputs are left out,
because the chains exist only in the netlist. With two clocks the check does not cover
glitches or clock-domain crossings, which sign-off's crossing check covers instead. It passed
on the routed netlist of the CI run of commit c1011eb.

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and requires the bench
to catch 26 and 14 of them. Mutants and coverage run in CI. With the testbench of the RTL
freeze the bench catches 28 of 30 (93%) and 15 of 20 in control (75%), and the runs reach
99.5% of the RTL's lines and 99.1% of its branches. Three of the catches came from tests
written for survivors: every miss-table entry joined while a fourth line of the set is
missing, a wake in every place of each park queue, and a seed write whose hits must pass
ahead of the drain within 16 cycles.

Two of the 30 survive. One inverts the sign of Booth digit 7 of a lane product only when its
digit group is 111, where the digit's magnitude is zero, so the row and its carry-in sum to
the same value. A SAT proof of that sum was run, outside the repository, and the mutant is
taken as equivalent. The other holds bit 21 of the 24-cycle core reset hold high, which
shortens the hold. During the hold every channel output is already closed, so no legal reset
of at least the minimum length shows a difference at the ports. The five control survivors
are listed by the mutant check's report.

Sign-off
--------

The design is signed off by ``signoff run signoff/belfry_ahf.toml``. CI runs sign-off's lock,
design, bench, mutant and coverage checks, the flow at full size through detailed routing,
the flow gate, the equivalence check, the floorplan and SLVT checks, the scan shift and reset
simulations, and ``signoff run --early`` on the placed design. ``make signoff`` rebuilds the
block from a clean checkout to GDS and runs the project checks and the whole command.

In run 7 (commit 91a67b8) the build to GDS, the equivalence check and the project checks
passed, and the whole command gave SIGNOFF PASS with 28 checks passed and six not applicable,
in both modes at every corner. The block is one flat level, so its timing is the flat timing.
The figures are in the run's record. The command's own notes say what it left out: the
macros' timing and power rest on typical-only Liberty and stated figures, its DRC deck ran on
100 of 496 windows, the macros are black boxes in DRC and LVS, and its equivalence checks
compare with ``scan_en`` at 0 only. The ECO for the late kit update and its sign-off
configuration do not exist yet. ``signoff/pending`` is empty.
