# BELFRY-AHF

BELFRY-AHF is the alpha-texture any-hit filter of a GPU ray-tracing unit. It takes candidate
hits from the intersection unit on two lanes, interpolates each hit's texture coordinates,
reads four A8 texels through its own 16 KB four-bank texel cache, filters them bilinearly and
accepts the hit when the filtered alpha exceeds a threshold hashed from the ray and the
primitive. Hits whose texels miss the cache are parked, their lines are requested from the L1,
and they are replayed when the fills arrive. The block is one flat level on ASAP7 with 16 SRAM
macros and about 94,000 synthesized cells, on a 303.48 x 151.74 um die. Release 1.3 is the
1.6 GHz speed grade (625 ps at SS); the same layout serves the 1.45 GHz part of releases 1.0
to 1.2. Release 1.4 added spare cells to the base layers and made the protocol error bit of
register 129 write-one-to-clear by a change in metal only on them. Release 1.5 is a new layout
of release 1.4's function, with the clear in its RTL and three faults at the ports mended.
Release 1.6 is a new layout of release 1.5's function in which a full cache set keeps two
lines that are used in turn.

![Layout of release 1.6](doc/layout.png)

**Status: release 1.6 is released. Its layout passed the whole sign-off with `--record` (run
25, SIGNOFF PASS, 30 passed: setup +5.0 ps at SS, hold +4.5 ps at FF at 625 ps), and its
release command, `make signoff` at commit 8d5ab4b from a clean checkout, passed with
`--release` (run 26, SIGNOFF PASS, 31 passed). Releases 1.0 to 1.5 stay released with their
own commands.**

- **Release 1.0** is the design of commit 79f9b1c: the frozen layout (run 8) and its ECO for
  the late kit update (run 9). Its release command is `make signoff` at commit e169d21, which
  passed in one piece from a clean checkout with an empty home folder and an empty build
  folder, in 186.5 minutes: SIGNOFF PASS for both configurations with `--release` (run 10).
  To rebuild it, check out e169d21 and run `make signoff`.
- **Release 1.1** changes the miss unit's allocation rule, which raises miss throughput about
  threefold, and is laid out on the updated kit from synthesis on, in release 1.0's footprint.
  The RTL is frozen at commit 9c9cd6e. Its whole sign-off with `--record` passed at commit
  b8d4be1 (run 11), and its release command, `make signoff`, passed with `--release` at commit
  ef9b2dd: SIGNOFF PASS, 31 passed. To rebuild it, check out ef9b2dd and run `make signoff`.
- **Release 1.2** lowers the power at the same function, clocks, ports and footprint: a clock
  gate in front of every macro clock pin, enabled by the macro's own enable, takes the
  workload from 179.0 mW to 134.2 mW at TT (goal 160 mW). The RTL is frozen again at
  commit e5d6488. It also fixes the findings on release 1.1: the clock tree is held to a
  clock-path slew limit of 60 ps, hold is planned through the stages so that the ECO stage adds
  a handful of cells instead of 1,069, the views mark the clocks, carry the die area, the
  leakage and the reset bounds, the GDS is byte-reproducible, and wire is split by net class.
  Its whole sign-off with `--record` passed at commit 02e61a5 (run 12): SIGNOFF PASS, 30
  passed. Its release command, `make signoff`, passed in one piece at commit c25e541 from a
  clean checkout with an empty home folder and an empty build folder, in 101.5 minutes:
  SIGNOFF PASS with `--release`, 31 passed (run 13). Release 1.2 is the design of commit
  02e61a5; later commits change only records and documents. To rebuild it, check out c25e541
  and run `make signoff`.
- **Release 1.3** closes the same RTL (release 1.2's, frozen at e5d6488, unchanged) at a
  `clk` period of 625 ps at SS, so that one layout serves a 1.6 GHz part and the 1.45 GHz
  part. The plan and its review are in `doc/plan.rst` (Speed grade of 1.6 GHz) and
  `doc/design_review.rst` (S1 to S9). The first whole sign-off (run 14, e612ec0) failed two
  items and the next layout missed port skew by 0.17 ps (run 15); the layout of the flow at
  commit 0730707 passed the whole sign-off with `--record` (run 16): SIGNOFF PASS, 30 passed,
  setup +8.9 ps at SS and hold +3.0 ps at FF at 625 ps, 144.8 mW at 1.6 GHz. Its release
  command, `make signoff` at commit 525cc3b from a clean checkout with an empty home folder
  and an empty build folder, passed in one piece in 97.1 minutes: SIGNOFF PASS with
  `--release`, 31 passed, the record's 28 figures within tolerance (run 17; its DEF and GDS
  are byte-identical to run 16's build). Release 1.3 is the design of
  commit 0730707 (the records of run 16 and the figures in `runs/signoff.csv` are at
  525cc3b); later commits change only records, documents and the measurement scripts. To
  rebuild it, check out 525cc3b and run `make signoff`.
- **Release 1.4** lays release 1.3's RTL out again with 2,376 spare cells in 99
  islands (`flow/spares.tcl`), and makes the protocol error bit of register 129
  write-one-to-clear by a change in metal only on five of them (`make metal`,
  `flow/metal/status_clear.eco`). The plan and its independent review are in
  `doc/plan.rst` (Spare cells and metal-only changes; Metal-only change of release 1.4) and
  `doc/design_review.rst` (W1 to W18). The base's whole sign-off with `--record` passed at
  b2c62ec (run 18): SIGNOFF PASS, 30 passed, setup +6.6 ps at SS and hold +9.6 ps at FF at
  625 ps, 145.6 mW. The change's passed at 6d2d7b2 on the same build (run 19): SIGNOFF PASS,
  31 passed, frozen against the base with 0 cells added, removed, moved or resized, equivalent
  to release 1.4's RTL resynthesized and to the RTL. Its release command, `make signoff` at
  commit bf4776e from a clean checkout with an empty home folder and an empty build folder,
  passed in one piece in 177.8 minutes: SIGNOFF PASS with `--release` for the base (31
  passed) and the change (32 passed), the record's 28 figures within tolerance for each (run
  20; its DEFs and GDS are byte-identical to the build of runs 18 and 19). Release 1.4 is the
  metal-only change's database of commit bf4776e on the base layers of commit b2c62ec. To
  rebuild it, check out bf4776e and run `make signoff`. Release 1.5 no longer builds the
  metal-only change: its files (`flow/metal.mk`, `flow/metal_patch.tcl`, `flow/metal/`,
  `signoff/belfry_ahf_metal.toml`, `design_base.json`, `rtl/base/`) stay in the tree, outside
  the build, CI and `make signoff`, and run at commit bf4776e.
- **Release 1.5** lays out release 1.4's RTL, with the clearing write of register 129 in the
  RTL, and mends three faults at the ports: a cache set kept only one line when two lines of
  the set were used in turn, a hit sent in the cycle of a credit pulse was taken without a
  credit, and an acknowledged register access whose requester held `reg_req` over `rst_n` was
  applied and acknowledged again. The testbench has a case for each, which fails on release
  1.4's RTL, and each mend undone is a fault that sign-off's bench must catch. CI and the flow
  gate now judge the layout of record (the ECO stage's database) and scan-shift slack at SS and
  FF, the ECO stage fails on router violations and negative slack, and the equivalence check
  covers the layout of record and the routed base. The layout keeps release 1.0's footprint.
  Its whole sign-off with `--record` passed at commit 8cce103 (run 21): SIGNOFF PASS, 30
  passed. Its release command, `make signoff` at commit 8bb768c from a clean checkout with an
  empty home folder and an empty build folder, passed in one piece in 113.8 minutes: SIGNOFF
  PASS with `--release`, 31 passed, the record's 28 figures within tolerance (run 23). An
  earlier run of the same command (run 22) passed with 30, its lock check not applicable
  because that clone stood apart from the specification's locked limits; the two runs' DEFs
  and GDS are byte-identical. Release 1.5 is the design of commit 8cce103; later commits
  change only records and documents. To rebuild it, check out 8bb768c and run `make signoff`.
- **Release 1.6** lays out release 1.5's function again with one mend in the cache: release
  1.5 replaced the lower way of a full set every time, so two lines of a set used in turn
  evicted each other once the set had held two other lines. One flop per set now names the
  way filled last, and a new line in a full set replaces the other way (plan, Texel cache; interface
  specification, Descriptors and texture layout). The testbench has two cases for it in
  `sets`, which fail on release 1.5's RTL, and undoing the mend is a fault that sign-off's
  bench must catch. The flow puts a buffer at every `scan_in` port and at any input port that
  the repair left on logic, and the ECO stage places hold buffers off setup paths and times
  its final report on budgets read on the routed wires. The first whole sign-off of the new
  layout (run 24) failed one item, an input port on logic; the layout of commit 99ab199 passed
  the whole sign-off with `--record` (run 25): SIGNOFF PASS, 30 passed. An independent
  review of the change found six faults of the documents (V1 to V6 in
  `doc/design_review.rst`), none of which can change a verdict; each is fixed in the plan and
  the interface specification. Its release command,
  `make signoff` at commit 8d5ab4b from a clean checkout with an empty home folder and an
  empty build folder, passed in one piece in 96.7 minutes: SIGNOFF PASS with `--release`, 31
  passed, the record's 28 figures within tolerance (run 26; its DEFs and GDS are
  byte-identical to run 25's build). A testbench case added after it (commit 09c7ce7)
  catches the one mutant of the new logic that runs 25 and 26 left alive (21); sign-off's
  design, bench and mutant checks on that commit give 29 of 30 and 17 of 20, and the release
  command was not run again with it. Release 1.6 is the design of commit b034f4d (the RTL of
  c4cc097, the flow of 99ab199, the bench of b034f4d); later commits change only records,
  documents and the testbench (the case of 09c7ce7). To rebuild it, check out 8d5ab4b and run `make signoff`.

## Targets and results

Figures are sign-off's own unless marked, and each column names its run; see `runs/`. Every
figure that involves an SRAM macro rests on its typical-only Liberty with a 10% derate, so
those are estimates.

| target | specification | 1.0 frozen, run 8, installed kit | 1.0 ECO, run 9, updated kit | 1.1, run 11, updated kit | 1.2, run 12, updated kit | 1.3, run 16 at 625 ps, updated kit | 1.4 base layers, run 18 at 625 ps | 1.4 metal-only change, run 19 at 625 ps | 1.5, run 21 at 625 ps | 1.6, run 25 at 625 ps |
|---|---|---|---|---|---|---|---|---|---|---|
| throughput | 1,990 verdicts per 1,000 cycles or more | 2,000 (bench workload) | 2,000 | 2,000 | 2,000 | 2,000 (bench at 625 ps) | 2,000 | 2,000 | 2,000 | 2,000 |
| hit latency without miss or conflict | 18 cycles or fewer | 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles |
| miss throughput, L1 latency 100 (goals of 1.1) | 1,818 / 1,000 / 320 per 1,000 cycles at 2% / 10% / 30% new lines | 1,818 / 390 / 147 | same RTL | 1,818 / 1,140 / 389; longest wait 148 / 3,653 / 4,333 cycles | 1,818 / 1,140 / 389; longest wait 148 / 3,653 / 4,333 cycles | 1,818 / 1,148 / 389; longest wait 148 / 3,660 / 4,185 cycles | 1,818 / 1,148 / 389; longest wait 148 / 3,660 / 4,185 cycles | 1,818 / 1,148 / 389; longest wait 148 / 3,660 / 4,185 cycles | 1,818 / 1,148 / 389; longest wait 148 / 3,660 / 4,185 cycles | 1,818 / 1,148 / 389; longest wait 148 / 3,660 / 4,185 cycles |
| setup at 690 ps, SS (0.63 V, 100 C), 5% OCV, 20 ps uncertainty | no negative slack | +28.1 ps; +117.8 TT, +155.9 FF | +23.0 ps; +113.2 TT, +151.7 FF | +27.6 ps; +109.8 TT, +151.2 FF | +30.0 ps; +106.4 TT, +147.3 FF | at 625 ps: +8.9 ps; +66.4 TT, +93.4 FF; at 690 ps +73.9 SS, +131.4 TT, +158.4 FF (project script, `make timing-at-period`) | at 625 ps: +6.6 ps; +70.1 TT, +97.5 FF | at 625 ps: +4.5 ps; +70.4 TT, +97.6 FF; the changed path +114.6 ps SS (project session on sign-off's extraction) | at 625 ps: +7.3 ps; +68.0 TT, +96.3 FF | at 625 ps: +5.0 ps; +63.5 TT, +90.9 FF |
| hold, 8 ps uncertainty, both modes | no negative slack at any corner | +5.5 ps FF, +16.2 SS | +6.6 ps FF, +19.0 SS | +8.7 ps FF, +24.2 SS | +7.2 ps FF, +13.0 SS | +3.0 ps FF, +6.2 TT, +10.9 SS | +9.6 ps FF, +16.2 TT, +22.1 SS | +9.6 ps FF, +16.2 TT, +20.0 SS; the changed path +63.8 ps FF | +5.5 ps FF, +10.4 TT, +19.1 SS, both modes | +4.5 ps FF, +7.5 TT, +9.5 SS, both modes |
| outline | 2:1 die at 62%; die 45,250 to 46,300 um2, aspect 1.995 to 2.005 | die 303.48 x 151.74 um (46,050 um2, 2.000), core 299.16 x 147.42 um, 61.8% | unchanged | unchanged (fixed), 62.1% | unchanged (fixed), 62.0% | unchanged (fixed), 62.4% | unchanged (fixed), 63.7% with the spares, 63.1% without | unchanged (fixed), 63.7% | unchanged (fixed), 62.9% with the spares, 62.3% without | unchanged (fixed), 63.6% with the spares, 62.9% without |
| footprint of 1.0 | outline, macros, pins, pin order, supply pins | \- | frozen check | abstract and pin order equal to 1.0's (`rebuilt`), macros at 1.0's places (floorplan check) | equal to 1.0's but for the clocks' `USE CLOCK` (`rebuilt`), macros at 1.0's places | equal to 1.0's but for the clocks' `USE CLOCK` (`rebuilt`), macros at 1.0's places | equal to 1.0's but for the clocks' `USE CLOCK` (`rebuilt`), macros at 1.0's places | as the base (`rebuilt`); frozen against the base: 0 changes to base layers, pins, outline and wires from V7 up | equal to 1.0's but for the clocks' `USE CLOCK` (`rebuilt`), macros at 1.0's places | equal to 1.0's but for the clocks' `USE CLOCK` (`rebuilt`), macros at 1.0's places |
| routing | signals on M1 to M7, clean | M2 to M7, 1,012,943 um, 0 router violations; drc 0 on the 100 of 496 windows that its deck ran, 129,225 stock markers not judged | 1,012,942 um, 0 violations | 1,140,071 um, 0 violations; drc 0 on 100 of 496 windows, 128,314 markers not judged | 1,031,176 um, 0 violations; drc 0 on 100 of 496 windows, 130,137 markers not judged | 1,075,473 um, 0 router violations; drc 0 on 100 of 496 windows, 132,332 markers not judged | 1,060,899 um, 0 router violations; drc 0 on 100 of 496 windows, 127,335 markers not judged | 1,061,040 um, 0 router violations; 15 nets routed again, 141 um of wire added; drc 0 on 100 of 496 windows, 127,335 markers not judged | 964,067 um, 0 router violations; drc 0 on 100 of 496 windows, 126,743 markers not judged | 1,006,036 um, 0 router violations; drc 0 on 100 of 496 windows, 128,436 markers not judged |
| static IR drop at TT | 2% per rail | VDD 1.64%, VSS 1.91% | VDD 1.64%, VSS 1.91% | VDD 1.36%, VSS 1.45% (10.1 mV) | VDD 1.10%, VSS 1.12% | VDD 1.18%, VSS 1.19% | VDD 1.18%, VSS 1.20% | VDD 1.18%, VSS 1.20% | VDD 1.16%, VSS 1.19% | VDD 1.17%, VSS 1.19% |
| clock-pin slew | 60 ps | 24.8 ps TT; 54.4 SS, 32.9 FF (project check) | 25.4 ps TT; 54.8 SS, 33.1 FF | 27.9 ps TT; 55.0 SS, 33.1 FF | 27.3 ps TT; 41.1 SS, 27.2 FF; every tree pin under 60 ps (57.4 SS) | 42.2 ps TT; every clock-net pin under 60 ps at SS, TT and FF in both modes (worst tree pin 58.6 ps SS, router's extraction) | 35.0 ps TT; every clock-net pin under 60 ps at SS, TT and FF in both modes (worst tree pin 50.8 ps SS, project check) | 35.0 ps TT; every clock-net pin under 60 ps at SS, TT and FF in both modes (worst tree pin 50.8 ps SS, project check) | 34.4 ps TT; every clock-net pin under 60 ps at SS, TT and FF in both modes (worst tree pin 57.8 ps SS, project check) | 32.8 ps TT; every clock-net pin under 60 ps at SS, TT and FF in both modes (worst tree pin 56.9 ps SS, project check) |
| port-register skew of clk | 34.5 ps | 19.4 ps SS | 20.7 ps SS | 16.4 ps SS | 18.5 ps SS | 25.6 ps SS, against 31.25 ps at 625 ps | 22.0 ps SS | 22.0 ps SS | 25.7 ps SS | 31.2 ps SS |
| SLVT share of cells | 32% or less | 3.0% | 3.0% | 9.4% (10,128 of 107,984) | 8.4% (project check) | 10.8% (11,832 of 109,851, project check) | 11.7% (13,503 of 114,983, project check) | 11.7% (project check) | 11.6% (12,905 of 111,549, project check) | 11.1% (12,569 of 113,712, project check) |
| banned cells of the kit update | none | 0 (project census) | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| scan | full scan, 16 chains | 16 chains of 1,790 to 1,791 flops, shift simulation passes | same | 16 chains of 1,793 to 1,794 flops, shift simulation passes | 16 chains of 1,793 to 1,794 flops, shift simulation passes | 16 chains of 1,793 to 1,794 flops, every chain starts and ends on clk, shift simulation passes | 16 chains of 1,793 to 1,794 flops, shift simulation passes; the 99 spare flops are in no chain | the base's chains unchanged, shift simulation passes | 16 chains of 1,794 to 1,795 flops, shift simulation passes; the 97 spare flops are in no chain | 16 chains of 1,813 to 1,814 flops, shift simulation passes; the 102 spare flops are in no chain |
| size | about 82,000 cells | 89,818 synthesized, 106,729 placed | 4 cells resized | 91,164 synthesized, 107,984 placed (1,069 hold buffers of the ECO stage among them) | 91,129 synthesized, 107,985 placed (18 macro clock gates; 5 cells of the ECO stage) | 94,194 synthesized, 109,851 placed (324 clock gates; the ECO stage added 1 cell and resized 7) | 94,194 synthesized, 114,983 placed (2,376 spares, 99 island ties, 42 well taps; the ECO stage added and resized nothing) | 94,340 synthesized (release 1.4's RTL, the reference), 114,983 placed; 5 spares used, 0 cells added, removed, moved or resized | 93,940 synthesized, 111,549 placed (2,328 spares, 97 island ties, 35 well taps; the ECO stage took off 68 hold buffers, added 1 cell and resized 4) | 94,784 synthesized (94,768 by sign-off's synthesis), 113,712 placed (2,448 spares, 102 island ties; the ECO stage took off 198 hold buffers, added 2 cells and resized 22) |
| power at TT, workload activity | no target (1.2: 160 mW goal) | 174.1 mW (108.4 in the macros, estimate) | 175.1 mW | 179.0 mW | 134.2 mW (64.8 in the macros, estimate; goal 160 mW); 138.9 mW at 10% new lines (project script) | 144.8 mW at 1.6 GHz (goal 160 mW); 134.3 mW at 1.45 GHz (project script) | 145.6 mW at 1.6 GHz; 134.8 mW at 1.45 GHz (project script) | 145.6 mW at 1.6 GHz; 134.8 mW at 1.45 GHz (project script) | 140.7 mW at 1.6 GHz; 130.6 mW at 1.45 GHz (project script) | 142.3 mW at 1.6 GHz; 131.9 mW at 1.45 GHz (project script) |
| equivalence with the RTL | proved | proved, functional mode | proved | proved, functional mode | proved, functional mode | proved, functional mode | proved, functional mode (release 1.3's RTL) | proved against release 1.4's RTL resynthesized (`equiv`) and against the RTL (`rtl`), functional mode | proved, functional mode (release 1.5's RTL); the project's check proves the layout of record and the routed base | proved, functional mode (release 1.6's RTL); the project's check proves the layout of record and the routed base |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 | same bench | 28 of 30, 16 of 20 (`--release` at ef9b2dd; 15 of 20 in run 11) | 28 of 30, 16 of 20 | 27 of 30, 16 of 20 | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 (release 1.4's RTL) | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 (runs 25 and 26); 29 of 30, 17 of 20 with the bench of 09c7ce7 (design, bench and mutant checks only) |
| coverage | 90% of lines and branches | 99.5%, 99.1% | same bench | 99.5%, 99.2% | 99.5%, 99.2% | 99.5%, 99.2% | 99.5%, 99.2% | 99.5%, 99.2% | 99.5%, 99.2% | 99.5%, 99.2% |
| spare cells | none required before 1.4 (1.4: islands for metal-only changes) | \- | \- | \- | \- | \- | 2,376 in 99 islands (60 control, 39 datapath), 271.4 um2, 1.4% of cell area; reach 29.3 um at worst against 30 (project census) | 5 used (one island, 5.9 to 6.9 um from the changed cone), 2,371 left | 2,328 in 97 islands (50 control, 47 datapath), 265.9 um2, 1.4% of cell area; reach 29.0 um at worst against 30 (project census) | 2,448 in 102 islands (58 control, 44 datapath), 279.6 um2, 1.4% of cell area; reach 29.0 um at worst against 30 (project census) |
| metal-only change | metal masks only, on the base layers | \- | \- | \- | \- | \- | \- | V1 to V6 and M2 to M7 changed; every base layer, M1, V7, M8, V8 and M9 held (project GDS comparison) | none: the clear is in the RTL | none |
| sign-off | SIGNOFF PASS | PASS (`--record`, 28 passed); PASS with `--release` (29), also from a clean checkout (run 10) | PASS (`--record`, 29); PASS with `--release` (30), also from a clean checkout (run 10) | PASS (`--record` at b8d4be1, 30 passed); PASS with `--release` by `make signoff` at ef9b2dd (31) | PASS (`--record` at 02e61a5, 30 passed); PASS with `--release` by `make signoff` from a clean checkout at c25e541 (31, run 13) | PASS (`--record` at 0730707, 30 passed, run 16); PASS with `--release` by `make signoff` from a clean checkout at 525cc3b (31, run 17) | PASS (`--record` at b2c62ec, 30 passed, run 18); PASS with `--release` by `make signoff` from a clean checkout at bf4776e (31, run 20) | PASS (`--record` at 6d2d7b2 on the build of b2c62ec, 31 passed, run 19); PASS with `--release` by `make signoff` from a clean checkout at bf4776e (32, run 20) | PASS (`--record` at 8cce103, 30 passed, run 21); PASS with `--release` by `make signoff` from a clean checkout at 8bb768c (31, run 23) | PASS (`--record` at 99ab199, 30 passed, run 25); PASS with `--release` by `make signoff` from a clean checkout at 8d5ab4b (31, run 26) |

Runs 14 and 15 were earlier layouts at 625 ps (run 14 failed crossings and port skew, run 15
port skew by 0.17 ps); their records give the trials. Release 1.3's table against release 1.2
(slack per corner and mode, failing ends at 625 ps before and after, power at both clocks by
kind and unit, hold buffers by class and stage, wire by class, clock tree figures) is in
`runs/r16_release_1_3.rst`. Release 1.4's record (the base against release 1.3, the spares,
the change against its base, its masks and the trials) is in `runs/r18_release_1_4.rst`, and
release 1.5's (the layout trials, the sign-off against release 1.4's base) in
`runs/r21_release_1_5.rst`, and release 1.6's (the mend, the ECO stage on its layout, run 24's
failure and its mend, runs 25 and 26) in `runs/r24_release_1_6.rst`.

The clock insertion delays, port budgets, supply and IR share, resets and scan chains that an
integrator needs, and what each release changes for the integrator, are in
`doc/integration.rst`.

## Hand-off views

`make views` builds them into `build/views/` from the layout of record, the ECO stage's
database; they are built, not committed. The integration notes say how each is made.

| view | file |
|---|---|---|---|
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
|---|---|---|---|
| `rtl/` | the RTL of release 1.6, one module per file, with the project's own SRAM models in `rtl/models/`; `rtl/base/` holds release 1.3's register port access unit, which release 1.4's base layers kept (outside the build) |
| `tb/` | the self-checking testbench and the bit-exact reference model |
| `model/` | Murphi models of the miss and replay protocol (`make model`) |
| `formal/` | the proof that the Booth digit survivor of the mutants is equivalent |
| `flow/` | constraints by mode (`flow/constraints/`), the layout flow's settings and hooks, the kit update, ECO and views stages |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration of the block (`belfry_ahf.toml`, on `design.json`), release 1.4's metal-only configuration (`belfry_ahf_metal.toml`, outside the build) and release 1.0's ECO configuration, their shared part, the locked limits and the pending list |
| `doc/` | the interface specification, the plan, the review table, integration notes, verification plan |
| `runs/` | the table of runs, a record of each run that decided something, and sign-off's `signoff.csv` |
| `tests/` | test inputs of the project's own checks and the scan harnesses |

## Building

The tools are the installed synthesis, place-and-route, simulation and equivalence tools named
in `tools/README.rst`, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout,
Verilator, sby with Z3 for the Booth proof, rumur for the models, and the `signoff` command,
which is the project's sign-off. Only its verdict SIGNOFF PASS signs the design off.

| command | what it does |
|---|---|---|---|
| `bash .ci/run` | the test command: what CI runs (the kit update, sign-off's front checks with mutants and coverage, the flow through detailed routing and the ECO stage, and on the layout of record the flow gate, the equivalence check, the floorplan, SLVT, scan-shift and spare checks, the reset simulations, the gate's cases and the early sign-off) |
| `make bench`, `make mutants` | the testbench runs, and sign-off's mutant and coverage checks |
| `make model`, `make proof-booth` | the Murphi models, and the Booth survivor proof (not in CI) |
| `make synth place cts route final` | the layout flow, stage by stage, into `build/` |
| `make equiv`, `make checks` | the equivalence of the layout of record and of the routed base layers with the RTL, and the project's own checks on the layout of record |
| `make gate`, `make gate-cases` | the flow gate on the layout of record (stage logs, sessions in both modes at SS and FF, router violations, slack), and its hand-made failing cases |
| `make kit` | the late kit update applied to the installed kit, into `build/kit/` |
| `make eco`, `make checks-eco` | the ECO stage on a copy of the routed layout (banned-cell swap, timing repair, incremental route), which fails on router violations and negative slack, and the project's checks on it, the layout of record; `make eco-verdict-case` shows its verdict failing on a router violation, and `make eco-swap-case` runs its swap on release 1.0's frozen layout with every banned class planted |
| `make check-banned` | the census of banned cells in a DEF |
| `make clock-slew`, `make clock-slew-cases` | the clock-path slew of every clock-net pin at SS, TT and FF in both modes, and its failing case |
| `make power-workload power-misses` | the power at TT on the workload run and on the `misses` run's window at 10% new lines, on the layout of record and sign-off's extraction (after a sign-off run) |
| `make wire-by-class` | routed signal wire by net class (clock, hold, scan, data), against sign-off's total |
| `make spare-census`, `make spare-census-cases` | the spare cells of the layout of record by master and class, their area, utilization with and without them, their reach against 30 um and which are used; and its three failing cases |
| `make views` | the hand-off views of the layout of record in `build/views` (`VIEWS_VARIANT=base` builds them from the routed layout before the ECO stage) |
| `make signoff` | the release command: the flow, the ECO stage, their checks, equivalence, Booth proof, spare census and views from a clean build, then `signoff/belfry_ahf.toml` with `--release` at 4 jobs, printing its verdict |

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their
inputs changes.

## Status of the work

Closed:

- **Trial netlist, first full pass and RTL freeze, second review.** See runs 1 to 7 and the
  review table in `doc/design_review.rst`.
- **Closure on the 2:1 die.** Run 8.
- **The late kit update.** `make kit`, the banned-cell census, `make eco`, its sign-off on the
  updated kit (run 9), the hand-off views.
- **Release 1.0's own command from a clean checkout.** `make signoff` pins 4 jobs and sets
  `patience = 1.5` from the measured timing-audit times, and passed in one piece (run 10).

- **Release 1.2.** Power by unit and kind measured on release 1.1, the macro clock gates
  planned and reviewed (cases P1 to P9; the wrappers' RTL had been drafted before the review,
  and no finding changed it), the findings on release 1.1 fixed (B1 to B5), laid out in
  release 1.0's footprint, signed off with `--record` (run 12) and released by `make signoff`
  from a clean checkout (run 13).

- **Release 1.1.** The rule was planned and reviewed before the RTL (review cases A1 to A11),
  checked by the Murphi models (six checks, each under five minutes), written and frozen at
  9c9cd6e, tested by new directed cases in the `starve` run, laid out on the updated kit in
  release 1.0's footprint with a scripted ECO stage for the last hold misses, and signed off
  with `--record` (run 11), then with `--release` by `make signoff` at ef9b2dd.

- **Release 1.3 (1.6 GHz, 625 ps).** Release 1.2 timed at 625 ps and grouped by stage, the
  plan by cause and its review (S1 to S9), the constraints and goal at 625 ps, chains that
  start and end on `clk` with shift hold repaired after the tree, the macro gates fixed beside
  their pins, clock wire values fitted to the extraction, the hold buffers split by class and
  stage, the flow gate's cases moved into `tools/`, the unbounded pipeline search (no error
  found), the reset simulations and power scripts at both periods, the whole sign-off with
  `--record` (run 16) and the release command from a clean checkout (run 17), the record
  table against release 1.2, views and integration notes.

- **Findings of release 1.3's review.** Mutant 4 caught at both periods by a new `sets` case,
  the holder-first rule checked in `starve`, the ECO stage's shift session fixed at its cause
  (it now reads +8.4 ps where sign-off reads +9.6 ps), the worst paths' parting point and the
  insertion reported on the base and the change (5 of 7 groups part by 120 ps), and the ECO
  stage's mends removed at their cause (0 on the base of record). Run 18's record gives each.

- **Release 1.4 (spare cells and the metal-only change).** The plan's sections on spare
  cells and on the change, their independent review (W1 to W18), the interface specification
  of the clearing write, the RTL change with an assertion on the event's priority, the bench's
  new cases and faults, the spare stage and its census, the metal-only stage with its
  equivalence, mask comparison and their failing cases, the base's whole sign-off with
  `--record` (run 18) and the change's (run 19), the record against release 1.3, the
  integration notes, views, CI, and the release command from a clean checkout with
  `--release` for both configurations (run 20).

- **Release 1.5 (three faults at the ports, CI on the layout of record).** The replacement,
  the credit check and the held request mended in the RTL, with the rules in the interface
  specification and the plan and the Murphi model's victim rule updated (six checks pass); a
  testbench case for each that fails on release 1.4's RTL with both design files, and a fault
  per mend that sign-off's bench catches; CI, the flow gate and the equivalence check on the
  layout of record, with shift-mode slack at SS and FF and the ECO stage's verdict on router
  violations and slack; the new layout (pins before the first placement, islands for every
  cell beyond the spares' reach, the shift hold step's ends, port budgets and hold buffers in
  the ECO stage); its whole sign-off with `--record` (run 21), and the release command from a
  clean checkout with `--release` (runs 22 and 23).
- **Nine clarifications of the interface specification.** `reg_ack` under `cfg_rst_n`, the
  bound on the first credit, the acknowledge bound of accesses that do not drain, the other
  bits of register 129, when each clock may stop, which error events a status read shows,
  fills withdrawn before they are taken, and the edges after `reg_ack` and after a reset from
  which a request may rise; the integration notes refer to the specification for them.

- **Release 1.6 (the replacement in a full set).** One flop per set names the way filled
  last, in one copy that the four banks read, and a new line in a full set replaces the
  other way; the plan, the interface specification, the integration notes and the Murphi
  messages model follow (six checks pass, and the model fails on a read of the way filled
  last while undefined). Two testbench cases in `sets` fail on release 1.5's RTL (two lines
  filling a set, then two others in turn, on four sets that toggle every set bit, each in
  its own bank, and the same steps on all 256 sets, added after mutant 21 survived run 24),
  and undoing the mend is a
  fault that sign-off's bench catches. The flow mends the new layout needed (hold buffers
  off setup paths, the final report on the routed wires' budgets, a buffer at every
  `scan_in` port and at any input port left on logic), the whole sign-off with `--record`
  (run 25, after run 24 failed on `miss_ready`), and the release command from a clean
  checkout (run 26); a third case, added after run 26, catches mutant 21 (commit 09c7ce7).

Open:

- The review's W8, for release 1.4 only: no register tells release 1.4 from silicon of its base
  layers, so a driver learns the release from the part, not from the block (integration notes).
  Every part of releases 1.5 and 1.6 has the clear in its RTL, and no register gives the
  release either, so release 1.6 cannot be told from release 1.5 by a register (`doc/design_review.rst`).
- Nothing stands in `signoff/pending`. No limit of the lock was found to misstate the
  requirements. `signoff/belfry_ahf_eco.toml` is release 1.0's ECO configuration; it judges
  the ECO stage against the routed layout with a frozen check and is not run for releases 1.1
  to 1.6.

## Known weaknesses

- Miss throughput of release 1.1 reaches 87% of its bound at 10% new lines and 89% at 30%, but
  a hit can wait long under steady misses: the longest waits in the `misses` run were 3,653
  and 4,333 cycles, and 12,591 cycles in the `sets` run's phase of three and more lines of one
  set. The specification bounds the wait in turns (at most one per other slot), not in cycles.
- When the alternation's loser takes the priority, the hand-off pointer does not move, so the
  loser's slot could in principle go ahead of a candidate twice. The pipeline model found no
  case within its bounds, and its unbounded search of the three-slot configuration
  (`pipeline-full`) found none on the release 1.1 rule either (76.6 million states in 1,539 s,
  2026-12-25). The models leave out the pending hand-off, so that case is still open.
- Release 1.4's metal-only change alters the masks V1 to V6 and M2 to M7, not only the lower ones: the
  router takes up a net whole when it gains a pin, and the write data bit that the clear needs
  runs to M7 in the base. A scratch session with the held nets made special would let the
  router add a branch only; it was not built. Sign-off's frozen check holds the wires from V7
  up, and M1 only as the GDS comparison shows it, since the change's own wires reach M1 inside
  the cells' pins.
- The equivalence of release 1.4's unpatched base against its RTL (`make equiv-metal-case` at
  bf4776e) fails by an undecided verdict (no relation between the registers within its budget), not by
  a counterexample.
- The clear's priority over a same-cycle error event is held by an assertion in the RTL; no
  port shows it, and sign-off's mutants leave assertions out, so a mutant of that priority
  would survive there (verification plan, Status register).
- Setup at SS is +5.0 ps and hold at FF +4.5 ps at 625 ps (run 25). The worst setup ends are
  the `miss_line` and `miss_id` registers behind `miss_ready` and the `fill_data` ports behind
  their hold buffers; from one placement to the next the flow's final slack moved by 10 to 30
  ps in the trials of releases 1.4 to 1.6. The registers behind `miss_ready` are clocked late
  on purpose, up to 27.5 ps past the mean by the tree's estimate.
- Port-register skew at SS is 31.20 ps against sign-off's bound of 31.25 ps (5% of the period),
  at `u_miss.u_fill.fl_data[236]`, clocked 31.2 ps after the port registers' mean (run 25). A
  layout that moved that register's leaf by a fraction of a picosecond would fail the item.
- The input ports keep most of the hold buffers because their minimum input delay is 0 ps; a
  measured 20 ps would save about 1,600 (plan, Hold buffers). The `fill_data` ports carry four
  to seven each, and the ECO stage takes off those that their hold can spare on setup misses
  (198 on release 1.6); it judges the hold left on the extracted wires before its reroute, and
  its final verdict and the gate time the routed result.
- The credit-pulse case in `registers` checks that lane 1's four hits are held with no credit
  left, which rests on this RTL seeing the drain's request within 60 `clk` cycles. In the
  verdict checker, the record of when `rst_n` fell is kept by a block that Verilator did not
  run while a forked process waited on the same level; the held-request case waits on edges
  instead, and the older pending-write case, which waits on the level, was seen to record every
  fall (669 of 669).
- The flow gate and the ECO stage's verdict time the same layout with different readings of
  the constraints (the gate as sign-off reads them, the stage with `scan_en` free), so one
  functional miss may need two rows in `signoff/pending`. The shift hold steps after the tree
  and in the ECO stage print what they leave, and the gate judges the result. `make
  clock-report`, `clock-slew`, `check-floorplan`, `check-banned` and `scan-sim` alone still
  default to the routed base; CI and `make checks-eco` point them at the layout of record.
- The macro clock gates' power saving rests on the macros' typical-only Liberty, which
  charges every clock edge; it is an estimate, like every macro figure.
- Mutants: on release 1.6's RTL the draw of 30 left 7 (the Booth digit mutant, proved
  equivalent by `make proof-booth` but counted by sign-off) and 21 (the way filled last of set
  215 toggling on every other fill) in runs 25 and 26; the case added at 09c7ce7 catches 21,
  which the release command's bench did not have. Three of 20 control mutants survive (91,
  96, 99: the hit queue's last entry and the two lane turns; reasons in the verification
  plan). Mutant 4
  (`offered_join[5]` stuck at 0), which survived release 1.3 at 625 ps, is caught by the new
  case of the `sets` run at both periods, and the rule that the holder goes first when both
  lanes miss is checked in `starve`.
- Some bench checks rest on this RTL's timing: reach checks in `sets`, `drain` and the new
  `starve` cases (pairs of hits in one cycle, the slots running out, the join sweep's aligned
  case), and the 60-, 200-, 300- and 1,000-cycle windows there are margins, not figures of the
  specification.
- `make eco-swap-case` plants its banned cells by instance name in release 1.0's frozen layout
  and needs that database; there the frozen check fails placement, because AO333 is one site
  wider than the AOI333xp33 it replaces and one gate moved. A real ECO that met such a cell in
  a full row would need a written exception.
- The timing views leave out the block's internal `-to` and `-through` exceptions; the reset
  ports' arcs carry the block's bound but ignore the top's clock arrival at the block's clock
  pins, so they are optimistic by that arrival where the top's launch carries no matching
  latency. The leakage in the Liberty counts the macros' typical 2.06 mW at every corner. The
  shift views leave `scan_en` free, so it has arcs there. The three SPEF files are equal
  because ASAP7 has one set of rules, and the LEF obstructs every layer.
- The power scripts (`make power-workload power-misses`) take activity from a zero-delay
  simulation, leave the macros' read-data pins unannotated (about 1% of pins, about 0.2 mW)
  and read the testbench's one seed.
- The functional-mode timing audit takes 40 to 58 minutes, most of it in per-port searches,
  and `patience = 1.5` gives it 90.
- Figures that rest on the SRAM macros come from their typical-only Liberty and are estimates.
  Sign-off's equivalence checks compare with `scan_en` at 0 only, and its drc deck samples 100
  of 496 windows.
