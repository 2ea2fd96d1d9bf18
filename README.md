# BELFRY-AHF

BELFRY-AHF is the alpha-texture any-hit filter of a GPU ray-tracing unit. It takes candidate
hits from the intersection unit on two lanes, interpolates each hit's texture coordinates,
reads four A8 texels through its own 16 KB four-bank texel cache, filters them bilinearly and
accepts the hit when the filtered alpha exceeds a threshold hashed from the ray and the
primitive. Hits whose texels miss the cache are parked, their lines are requested from the L1,
and they are replayed when the fills arrive. The block is one flat level on ASAP7 with 16 SRAM
macros and 89,818 synthesized cells, at 1.45 GHz.

![Layout](doc/layout.png)

**Status: the frozen block is signed off (SIGNOFF PASS, run 7).** The routed layout of
commit 91a67b8 passed the whole sign-off command in both modes at every corner, with nothing
on the pending list. The ECO for the late kit update, its sign-off on the updated kit and the
hand-off views are still to do, so the block is not yet ready for integration.

## Targets and results

Run 7 is the build of commit 91a67b8 (the RTL of the freeze, 821ba17, with the last
constraint and layout script changes) from an empty build folder, followed by a whole run of
the sign-off command on its routed layout; see `runs/r07_whole_signoff.rst`. The CI run of
the same commit, from a clean checkout with an empty home folder, gave the same layout
figures. Every figure that involves an SRAM macro rests on its typical-only Liberty with a 10%
derate, so those are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 1,990 verdicts per 1,000 cycles or more | 2,000 (bench workload) | run 7, 91a67b8 |
| hit latency without miss or conflict | 18 cycles or fewer | 16 cycles | run 7, 91a67b8 |
| core clock at SS (0.63 V, 100 C), 5% OCV, 20 ps uncertainty | 690 ps, no negative setup slack | +26.3 ps worst setup slack (sign-off); +112.7 ps at TT, +148.2 ps at FF | run 7, 91a67b8 |
| hold, 8 ps uncertainty | no negative hold slack at any corner, both modes | +6.8 ps at FF, +11.3 ps at SS (sign-off) | run 7, 91a67b8 |
| outline | 2:1 rectangle at 62% utilization | die 301.59 x 153.36 um, core 297.27 x 149.04 um, 61.3% utilization | run 7, 91a67b8 |
| routing | signals on M1 to M7, clean | M2 to M7, 995,371 um of wire, 0 router violations, 0 opens or shorts, 0 drc violations | run 7, 91a67b8 |
| static IR drop at TT | 2% per rail | VDD 1.69% (11.9 mV), VSS 1.73% (12.1 mV) | run 7, 91a67b8 |
| clock-pin slew | 60 ps | 25.0 ps at TT (sign-off); 53.8 ps at SS, 32.4 ps at FF (project check) | run 7, 91a67b8 |
| port-register skew of clk | 34.5 ps | 18.0 ps at SS; mean clk arrival 300 ps at SS | run 7, 91a67b8 |
| SLVT share of cells | 32% or less | 2.6% (2,776 of 105,594) | run 7, 91a67b8 |
| scan | full scan, 16 chains within 10% in length | 16 chains of 1,790 and 1,791 flops; shift simulation passes on all 16 | run 7, 91a67b8 |
| size | about 82,000 cells | 89,818 synthesized (89,802 by sign-off's count), 105,594 placed | run 7, 91a67b8 |
| power at TT, workload activity | no target | 173.7 mW, of which 108.4 mW in the macros (estimate) | run 7, 91a67b8 |
| equivalence of the routed netlist with the RTL | proved | proved (functional mode, scan held off) | run 7, 91a67b8 |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 75% (15 of 20) | run 7, 91a67b8 |
| coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | run 7, 91a67b8 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | run 7, 91a67b8 |

## RTL freeze

The RTL is frozen at commit 821ba17, the priority hand-on of the miss unit. Later RTL
changes need a reason from a report, a review or a failing test, named in the commit. The
outline that the 62% utilization target gives for the frozen RTL is a die of
301.59 x 153.36 um around a core of 297.27 x 149.04 um (44,306 um2); the routed layout of run
7 fills it to 61.3%. Sign-off holds the outline to these figures (`signoff/belfry_ahf.toml`).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file, with the project's own SRAM models in `rtl/models/` |
| `tb/` | the self-checking testbench and the bit-exact reference model |
| `model/` | Murphi models of the miss and replay protocol (`make model`) |
| `flow/` | constraints by mode (`flow/constraints/`), the layout flow's settings and hooks |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the interface specification, the plan, the review table, integration notes, verification plan |
| `runs/` | the table of runs, a record of each run that decided something, and sign-off's `signoff.csv` |
| `tests/` | test inputs of the project's own checks and the scan harnesses |

## Building

The tools are the installed synthesis, place-and-route, simulation and equivalence tools named
in `tools/README.rst`, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout,
Verilator, and the `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS signs the design off.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: what CI runs (sign-off's front checks with mutants and coverage, the flow through detailed routing, the flow gate, the equivalence check, the floorplan, SLVT, scan and reset checks, the early sign-off) |
| `make bench` | the testbench runs on the RTL, through sign-off's design and bench checks |
| `make mutants` | sign-off's mutant and coverage checks |
| `make model` | the Murphi models (needs the Debian package rumur; not in CI) |
| `make synth place cts route final` | the layout flow, stage by stage, into `build/` |
| `make equiv` | the equivalence check of the routed netlist against the RTL |
| `make checks` | the project's own checks on the last layout: flow gate, floorplan and scan rules, scan shift and reset simulations, clock report (skew and insertion by corner), clock-pin slew (fails over 60 ps), SLVT share |
| `make signoff` | the whole build to GDS, the equivalence check, the project's checks, then the sign-off command |

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their
inputs changes.

## Status of the work

Closed:

- **Trial netlist through placement.** Specification, review table, Murphi models, reference
  model, full RTL, testbench, constraints by mode, synthesis, floorplan and placement at full
  size, CI with mutants.
- **First full pass and RTL freeze.** Scan with 16 balanced chains and a shift simulation,
  designed clock trees with the macros on the register tree, routing on M2 to M7 with no
  router violation, GDS, the whole sign-off run in both modes at every corner (run 7), the
  project's own checks, coverage in CI, and the RTL freeze above.
- **Cases from the second review.** All five cases are fixed and tested; see the review table
  in `doc/design_review.rst`.

Open:

- **ECO for the late kit update.** Not started. The layout's repair uses the kit's xp33 and
  xp67 cells, which the update bans.
- **Hand-off views.** `make views` (abstract, timing views by corner, pin order) has not been
  run.

## Known weaknesses

- Under heavy misses the priority hand-on serializes allocation and replays every retry, so
  miss throughput is low, and the reset runs take about half of the bench's time. No
  specification figure bounds miss throughput.
- The RTL fails a join into an entry whose last reference leaves in the same cycle; the Murphi
  model checks a different rule (the join keeps the entry), so the RTL's rule is not
  model-checked. The pipeline model's pipeline-full case runs past five minutes and is left out
  of `make model`.
- Two of the 30 mutants survive: one in a Booth digit that is equivalent (a SAT proof of the
  row sum was run outside the repository), and one in bit 21 of the core reset hold, which has
  no effect at the ports. Five of the 20 control mutants survive. Some bench tests are tuned to
  the RTL's latencies.
- Figures that rest on the SRAM macros come from their typical-only Liberty and are estimates.
  Sign-off's equivalence and RTL checks compare with `scan_en` at 0 only; the scan shift
  simulation covers the chains.
