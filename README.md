# BELFRY-AHF

BELFRY-AHF is the alpha-texture any-hit filter of a GPU ray-tracing unit. It takes candidate
hits from the intersection unit on two lanes, interpolates each hit's texture coordinates,
reads four A8 texels through its own 16 KB four-bank texel cache, filters them bilinearly and
accepts the hit when the filtered alpha exceeds a threshold hashed from the ray and the
primitive. Hits whose texels miss the cache are parked, their lines are requested from the L1,
and they are replayed when the fills arrive. The block is one flat level on ASAP7 with 16 SRAM
macros and about 88,000 synthesized cells, at 1.45 GHz.

![Layout](doc/layout.png)

**Status: not signed off.** The design is routed with no router violations and meets setup
and hold in the flow's final report, but the sign-off command has not yet been run on the whole
layout, the supply drop has not been measured and the mutant score is below its bar. The open
items are listed below and in `signoff/pending`. The RTL is not frozen yet.

## Targets and results

The layout figures come from the flow's own reports (placement and routing parasitics, one
run of `.ci/run`), not from sign-off's extraction, and every figure that involves an SRAM macro
rests on its typical-only Liberty, so these are estimates until sign-off has run.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 1,990 verdicts per 1,000 cycles or more | 2,000 | bench workload, run 5, 509ae46 |
| hit latency without miss or conflict | 18 cycles or fewer | 16 | bench workload, run 5, 509ae46 |
| core clock at SS (0.63 V, 100 C), 5% OCV, 20 ps uncertainty | 690 ps, no negative setup slack | +11.1 ps worst setup slack, flow's final report | run 5, 509ae46 |
| hold at FF, 8 ps uncertainty | no negative hold slack | +4.0 ps, flow's final report | run 5, 509ae46 |
| outline | 2:1 rectangle at 62% utilization | die 299.8 x 152.3 um, core 295.4 x 148.0 um, 61.4% | run 5, 509ae46 |
| routing | signals on M1 to M7 | M2 to M7, 109,168 nets, 0 router violations | run 5, 509ae46 |
| SLVT share of cells | 32% or less | 2.3% (2,382 of 104,249) | run 5, 509ae46 |
| scan | full scan, 16 chains | 16 chains of 1,771 and 1,772 flops, shift simulation passes | run 5, 509ae46 |
| static IR drop | 2% per rail | not measured yet | |
| size | about 82,000 cells | 87,883 synthesized, 104,249 placed | run 5, 509ae46 |
| equivalence of the routed netlist with the RTL | proved | proved (functional mode, scan held off) | run 5, 509ae46 |
| mutants caught | 85% of 30, 70% of 20 in control | 83% and 75% | run 5, 509ae46 |
| coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | coverage run on the testbench of 509ae46 |

Run 5 is the CI run of commit 509ae46 recorded in `runs/`.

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
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | test inputs of the project's own checks and the scan harnesses |

## Building

The tools are the installed synthesis, place-and-route, simulation and equivalence tools named
in `tools/README.rst`, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout, and the
`signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS signs the
design off.

| command | what it does |
|---|---|
| `make bench` | the testbench runs on the RTL, through sign-off's design and bench checks |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make synth place cts route final` | the layout flow, stage by stage, into `build/` |
| `make checks` | the project's own checks on the last layout |
| `make signoff` | the whole build from a clean checkout, then the sign-off command |
| `bash .ci/run` | what CI runs |

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their
inputs changes.

## Issues

PLACEHOLDER
