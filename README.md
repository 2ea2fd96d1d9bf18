# BELFRY-AHF

BELFRY-AHF is the alpha-texture any-hit filter of a GPU ray-tracing unit. It takes candidate
hits from the intersection unit on two lanes, interpolates each hit's texture coordinates,
reads four A8 texels through its own 16 KB four-bank texel cache, filters them bilinearly and
accepts the hit when the filtered alpha exceeds a threshold hashed from the ray and the
primitive. Hits whose texels miss the cache are parked, their lines are requested from the L1,
and they are replayed when the fills arrive. The block is one flat level on ASAP7 with 16 SRAM
macros and 89,818 synthesized cells, at 1.45 GHz, on a 303.48 x 151.74 um die.

![Layout of the ECO database](doc/layout.png)

**Status: release 1.0, not yet passed by its own command.** The frozen layout (run 8) and its
ECO for the late kit update (run 9), timed on the updated kit, each passed the whole sign-off
command with `--record` and then `signoff run --release`, with nothing on the pending list,
on the project's build. Release 1.0 is the design of commit 79f9b1c: its RTL, testbench,
constraints, scripts and sign-off configurations are those of the release runs. Its release
command, `make signoff`, has not passed from a clean checkout: run once on a clean clone of
a5ed5fb, it built and checked everything and then failed the first sign-off configuration on
a time-out of the functional-mode timing audit (four timing checks and the record), because it
ran sign-off at its default of one job per core. `make signoff` now pins 4 jobs as the
recorded runs did, runs both configurations with `--release`, and the shared configuration
sets `patience` from the measured audit times. Until that command has passed in one piece from
a clean checkout, release 1.0 is not released by it. What is still open is listed below.

## Targets and results

The frozen database is the build of commit 968c9bf (layout scripts and RTL as at cb83955, the
RTL frozen at 821ba17) from an empty build folder; see `runs/r08_frozen_2to1.rst`. The ECO
database is `make eco` on it with the updated kit, commit 0840621; see
`runs/r09_eco_kit_update.rst`. Figures are sign-off's own unless marked. Every figure that
involves an SRAM macro rests on its typical-only Liberty with a 10% derate, so those are
estimates.

| target | specification | frozen, run 8 (968c9bf), kit as installed | ECO, run 9 (0840621), updated kit |
|---|---|---|---|
| throughput | 1,990 verdicts per 1,000 cycles or more | 2,000 (bench workload) | 2,000 |
| hit latency without miss or conflict | 18 cycles or fewer | 16 cycles | 16 cycles |
| setup at 690 ps, SS (0.63 V, 100 C), 5% OCV, 20 ps uncertainty | no negative slack | +28.1 ps; +117.8 TT, +155.9 FF | +23.0 ps; +113.2 TT, +151.7 FF |
| hold, 8 ps uncertainty, both modes | no negative slack at any corner | +5.5 ps FF, +16.2 SS | +6.6 ps FF, +19.0 SS |
| outline | 2:1 die at 62%; die 45,250 to 46,300 um2, aspect 1.995 to 2.005 | die 303.48 x 151.74 um (46,050 um2, 2.000), core 299.16 x 147.42 um, 61.8% | unchanged (frozen check: outline, pins, pin order, placement) |
| routing | signals on M1 to M7, clean | M2 to M7, 1,012,943 um, 0 router violations, opens or shorts; drc 0 violations on the 100 of 496 windows that its deck ran, 129,225 markers in 14 stock rules not judged | 1,012,942 um, 0 violations; drc as frozen (129,247 markers not judged) |
| static IR drop at TT | 2% per rail | VDD 1.64%, VSS 1.91% (13.4 mV) | VDD 1.64%, VSS 1.91% |
| clock-pin slew | 60 ps | 24.8 ps TT; 54.4 ps SS, 32.9 ps FF (project check) | 25.4 ps TT; 54.8 ps SS, 33.1 ps FF (project check) |
| port-register skew of clk | 34.5 ps | 19.4 ps SS | 20.7 ps SS |
| SLVT share of cells | 32% or less | 3.0% (3,219 of 106,729) | 3.0% (3,222) |
| banned cells of the kit update | none | 0 (project census) | 0 |
| scan | full scan, 16 chains | 16 chains of 1,790 to 1,791 flops, shift simulation passes | same, shift simulation passes |
| size | about 82,000 cells | 89,818 synthesized, 106,729 placed | 0 cells added or removed, 4 resized |
| power at TT, workload activity | no target | 174.1 mW (108.4 in the macros, estimate) | 175.1 mW |
| equivalence with the RTL | proved | proved, functional mode | proved against the synthesized netlist |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 | same bench |
| coverage | 90% of lines and branches | 99.5%, 99.1% | same bench |
| sign-off | SIGNOFF PASS | PASS, 28 passed (`--record`); PASS with `--release`, 29 passed | PASS, 29 passed (`--record`); PASS with `--release`, 30 passed |

The clock insertion delays, port budgets, supply and IR share, resets and scan chains that an
integrator needs are in `doc/integration.rst`.

## Hand-off views

`make views` builds them into `build/views/` from the ECO database; they are built, not
committed. The integration notes say how each is made.

| view | file |
|---|---|
| GDS, merged with the kit's cells | `belfry_ahf.gds` |
| LEF abstract, supply pins on M9 | `belfry_ahf.lef` |
| Liberty, SS, TT and FF, each written in a session of its own | `belfry_ahf_ss.lib`, `_tt.lib`, `_ff.lib` |
| Liberty of scan shift mode, SS, TT and FF, with the arcs of `scan_en` | `belfry_ahf_shift_ss.lib`, `_shift_tt.lib`, `_shift_ff.lib` |
| Verilog netlist, without and with physical cells | `belfry_ahf.v`, `belfry_ahf_physical.v` |
| SPEF for each corner, from the updated kit's rules | `belfry_ahf_ss.spef`, `_tt.spef`, `_ff.spef` |
| SDC of each mode | `belfry_ahf_func.sdc`, `belfry_ahf_shift.sdc` |
| pin order (edge, order, layer, position) | `belfry_ahf_pins.csv` |
| scan chains | `belfry_ahf_scan_chains.rpt` |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file, with the project's own SRAM models in `rtl/models/` |
| `tb/` | the self-checking testbench and the bit-exact reference model |
| `model/` | Murphi models of the miss and replay protocol (`make model`) |
| `formal/` | the proof that the Booth digit survivor of the mutants is equivalent |
| `flow/` | constraints by mode (`flow/constraints/`), the layout flow's settings and hooks, the kit update, ECO and views stages |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configurations of the frozen and ECO databases, their shared part, the locked limits and the pending list |
| `doc/` | the interface specification, the plan, the review table, integration notes, verification plan |
| `runs/` | the table of runs, a record of each run that decided something, and sign-off's `signoff.csv` |
| `tests/` | test inputs of the project's own checks and the scan harnesses |

## Building

The tools are the installed synthesis, place-and-route, simulation and equivalence tools named
in `tools/README.rst`, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout,
Verilator, sby with Z3 for the Booth proof, rumur for the models, and the `signoff` command,
which is the project's sign-off. Only its verdict SIGNOFF PASS signs the design off.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: what CI runs (sign-off's front checks with mutants and coverage, the flow through detailed routing, the flow gate, the equivalence check, the floorplan, SLVT, scan and reset checks, the early sign-off) |
| `make bench`, `make mutants` | the testbench runs, and sign-off's mutant and coverage checks |
| `make model`, `make proof-booth` | the Murphi models, and the Booth survivor proof (not in CI) |
| `make synth place cts route final` | the layout flow, stage by stage, into `build/` |
| `make equiv`, `make checks` | the equivalence check and the project's own checks on the frozen layout |
| `make kit` | the late kit update applied to the installed kit, into `build/kit/` |
| `make eco`, `make checks-eco` | the ECO on a copy of the frozen layout, and the project's checks on it |
| `make check-banned` | the census of banned cells in a DEF |
| `make views` | the hand-off views of the ECO database (`VIEWS_VARIANT=base`: of the frozen one) |
| `make signoff` | all of the above from a clean build, then both sign-off configurations with `--release` at 4 jobs, printing each verdict |

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their
inputs changes.

## Status of the work

Closed:

- **Trial netlist, first full pass and RTL freeze, second review.** See runs 1 to 7 and the
  review table in `doc/design_review.rst`.
- **Closure on the 2:1 die.** The die is an exact 2:1 on the site and row grid (derivation in
  the plan), rebuilt and signed off in run 8. The resets are tested from random starts and in
  every cycle of a read and a write, and case R3 with `cfg_clk` stepped across a `clk` period.
  The bench checks the specification's bounds, and a `misses` run measures miss throughput.
  The Booth survivor has a committed proof. The pipeline model checks the RTL's join rule.
- **The late kit update.** `make kit`, the banned-cell census, `make eco`, its sign-off on
  the updated kit (run 9), the hand-off views and `make signoff`.

Open:

- `make signoff` has not passed in one piece from a clean checkout. Its one run there (a clean
  clone of a5ed5fb, no core count given) built and checked everything, with the figures of the
  records, and then failed `signoff/belfry_ahf.toml`: the functional-mode timing audit at SS
  ran past sign-off's 60-minute time-out, so four timing checks (clocks, sdc, constrained,
  exceptions) and the record failed, and the ECO configuration did not run. That audit searches
  from each of the 1,239 port bits before and after the path exceptions, and took 38 to 44
  minutes at 4 jobs in runs 7 to 9. `make signoff` now runs at 4 jobs with `--release`, with
  `patience = 1.5`; its clean run is pending.
- Nothing stands in `signoff/pending`. No limit of the lock was found to misstate the
  requirements.

## Known weaknesses

- Under steady misses the priority hand-on serializes allocation and replays every retry. With
  both lanes at full rate and an L1 latency of 100 cycles, the `misses` run gives 1,818
  verdicts per 1,000 cycles when 2% of hits need a new line, which is the bound that fills and
  replays set, but 390 with 10% and 147 with 30%, under a third of the bounds of 1,333 and 533
  (verification plan, section Miss throughput). No specification figure bounds it, and a fix
  would be a functional change with its own review.
- Two of the 30 mutants survive. The Booth digit mutant is proved equivalent by `make
  proof-booth`, but sign-off still counts it. The mutant that shortens the core reset hold
  cannot show at the ports for any reset of the specified length (verification plan, section
  Mutants and coverage). Five of the 20 control mutants survive.
- Some bench checks still rest on this RTL's timing: reach checks of directed cases in `sets`
  and `drain`, and the port reset during an invalidate's clear in `drain`. The every-cycle
  reset sweeps run with idle lanes, and resets under traffic fall at four points of a write.
- The VSS drop is 1.91%, 0.09 points under the limit.
- The ECO's path for banned cells did not run, because neither layout holds one. Its AOI333 and
  OAI333 replacement (AO333 or OA333 and an inverter) changes the gate's structure, which the
  frozen check may not accept.
- The timing views leave out the block's internal `-to` and `-through` exceptions and have no
  shift-mode view, the three SPEF files are equal because ASAP7 has one set of rules, and the
  LEF obstructs every layer over the whole outline.
- The constraints set no clock-path slew limit. The project's check holds the clock pins to
  60 ps and reports the tree's inner pins (85.6 ps at SS on the frozen layout).
- Figures that rest on the SRAM macros come from their typical-only Liberty and are estimates.
  Sign-off's equivalence checks compare with `scan_en` at 0 only, and its drc deck samples 100
  of 496 windows.
