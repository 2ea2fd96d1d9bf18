BELFRY-AHF verification plan
============================

We verify BELFRY-AHF against the interface specification with a bit-exact reference model and
a self-checking top-level testbench, check its miss and replay protocol with two Murphi
models, and prove every netlist equal to the RTL. The layout is held to the plan's floorplan
and scan rules by checks of our own, and the whole design is signed off with the ``signoff``
command. Each item below is marked planned (not yet written),
in progress (written, but not yet run because the RTL is not complete) or in place (running).
No item is in place yet.

Reference model
---------------

The reference model follows the interface specification bit for bit (in progress). For each
hit it computes the verdict from the hit word, the descriptor and seed that were in force when
the hit was sent, and the texture memory of the bench's L1. It covers conversion,
interpolation, texel addressing with wrap and clamp, the filter on the 0 to 256 scale and the
threshold hash. The model knows nothing of the cache, the queues or the timing, so it checks
what a hit's verdict is and not when it comes.

For a hit sent while a draining register access is in progress, the interface specification
allows either the old or the new state, and the scoreboard accepts either.

Testbench
---------

The testbench drives the block from its ports alone and is written from the interface
specification by someone other than the RTL's author (in progress). It contains:

==================  ============================================================================
part                behaviour
==================  ============================================================================
hit sender          one per lane, spends credits as the specification allows, and keeps the IDs
                    of hits in flight unique so that verdicts can be matched
verdict checker     matches each verdict to its hit by ID, checks the lane and the accept bit
                    against the model, and fails on a missing, extra or repeated verdict
L1                  holds the texture lines, takes requests with random ``miss_ready``, answers
                    them in random order after random delays, and checks that no line is
                    requested twice while outstanding
register driver     four-phase requester in ``cfg_clk``, with its own reset
==================  ============================================================================

The bench runs in the simulator and in Verilator, because sign-off runs it there. It also runs
on the synthesized and the final netlist. Each run ends with a failure on any mismatch, any
assertion, a verdict that is still missing at the end, or a time-out.

The RTL and the bench carry these assertions (planned):

- No hit queue, request queue or park queue overflows.
- The credit count of each lane stays between 0 and 4.
- No lookup finds both ways of a set matching its tag.
- No hit that holds entries comes back from a lookup not done.
- No channel output and no ``reg_ack`` is high while its reset is active.

Runs
~~~~

====================  ================================================================  ============
run                   what it does and covers                                           status
====================  ================================================================  ============
``workload``          A hit on every lane every cycle with warm, conflict-free          in progress
                      footprints, after a phase of bank conflicts and fills that
                      leaves a backlog. Prints ``FIGURE hits_per_kcycle N`` over
                      at least 4,000 steady cycles and ``FIGURE latency_cycles N``,
                      the longest latency at the pins of a hit that met no miss,
                      replay, fill or conflict. Gives the activity for power.
``random``            Random hits, descriptors, seeds, textures and register            in progress
                      accesses, from a random start state, for many seeds.
``cold_misses``       Both lanes miss in every cycle from a cold cache, after           in progress
                      reset and after an invalidate, until the park queues and
                      the replay buffer are full.
``set_conflicts``     Three lines of one set, vertical neighbours in one set            in progress
                      (width 2048), a release in the cycle of a retry decision,
                      and a retry against a stream of hits to its set.
``register_traffic``  Descriptor and seed writes, descriptor and status reads,          in progress
                      and invalidates under full traffic on both lanes, with
                      checks of the hits on either side of each access.
``edges``             Number edges of the specification (zeros, subnormals, NaN         in progress
                      and infinities, saturation, size fields outside 3 to 12
                      and 2 to 12, wrap and clamp at every edge), clamp near
                      u = 0 on a first pass and on a replay, opaque texels at
                      threshold 255 and clear texels at threshold 0.
``resets``            Each reset alone in mid-traffic and both together, at the         in progress
                      minimum lengths and longer, from a random start state, in
                      each cycle of a register handshake and of a drain, during
                      an invalidate, and with an access in the first cycle after
                      each reset. The core reset also resets the bench's hit
                      senders and L1.
``fills``             Back-to-back fills under full traffic, fills in any order,        in progress
                      a fill with an unknown ``fill_id``, and ``miss_ready`` held
                      low for long stretches.
====================  ================================================================  ============

Every counterexample from the Murphi models becomes a case in ``tests/cases`` that one of these
runs replays.

Murphi models
-------------

The miss and replay protocol is checked with two Murphi models (planned). ``make model`` runs
both outside CI. Each model is cut down until it finishes within five minutes, and what it
leaves out is written here when it is.

=================  ========================================================================
model              content
=================  ========================================================================
messages           Hits, line requests, fills, replays and register drains as messages
                   between lanes, miss unit, cache and L1. A message that a state does not
                   expect is an error. Checks that every hit gets exactly one verdict from
                   the texels that the L1 filled, and that nothing deadlocks.
pipeline           A9 to A13 cycle by cycle, with the tag words, the miss table, the slot
                   table, the park queues, the wake count and the priority holder, and only
                   the stalls that the plan states. Checks that no two ways of a set hold
                   one line, that every held line is cached, that no retry misses its wake,
                   that a retry waits only a bounded number of wakes, and that nothing
                   deadlocks.
=================  ========================================================================

Both run at the smallest size at which requests collide: two lanes, one set with two ways,
three lines, two or three miss-table entries and a few slots per lane.

Project checks
--------------

These are scripts of our own for what sign-off does not measure. Each fails when it cannot run
or cannot read its input, and each is shown to fail once on a bad input before it is relied
on.

============================  ===========================================================  ========
check                         what it measures                                             status
============================  ===========================================================  ========
scan shift simulation         a pattern shifted through each of the 16 chains of the       planned
                              final netlist arrives intact at ``scan_out``
four-state reset simulation   from an unknown state, no control output is unknown after    planned
                              both resets
utilization                   placed standard cells and macros against the core, at 62%    planned
SLVT share                    SLVT cells at most 32% of cells                              planned
chain balance                 chain lengths within 10% of each other, each chain in one    planned
                              clock domain or joined by a lockup latch
skew and insertion delay      of the ``clk`` and ``cfg_clk`` trees, at each corner and     planned
                              mode
clock-pin slew                the slew at every pin of the clock trees, at each corner     planned
                              and mode, against the constraints' limit
floorplan check (CI)          pin sides, macro orientation and pairs, keep-outs, routing   planned
                              layers and chain count, on the placed design and the flow's
                              settings
============================  ===========================================================  ========

Equivalence check
-----------------

In CI the last netlist of the flow is proved equal to the RTL, with the macros compared at their
pins (planned). ``scan_en`` is held at 0 and the scan outputs are left out, because the chains
exist only in the netlist. With two clocks the check does not cover glitches or clock-domain
crossings, which sign-off's crossing check covers instead.

Mutants and coverage
--------------------

Sign-off plants mutants in the RTL and requires the bench to catch them. Mutants run in CI from
the first landing whose bench passes, and every surviving mutant gets a better test. Coverage
runs from RTL freeze on. Both are planned.

Sign-off
--------

The design is signed off by ``signoff run signoff/belfry_ahf.toml``. CI runs
``signoff run --only lock,design,bench`` on every landing, then the flow at full size through
detailed routing, the equivalence check, ``signoff run --early`` on the placed design and the
floorplan check. ``make signoff`` rebuilds the block from a clean checkout to GDS, the ECO
included, and runs the whole command and the project checks. The ECO database has its own
configuration with the same limits. What is not met yet is listed in ``signoff/pending``
with its figure. None of this has been run yet.
