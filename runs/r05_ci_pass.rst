Run 5: first passing CI run
===========================

Commit 509ae46, built by ``.ci/run`` from an empty build folder with an empty home folder
(16 min 8 s, 12 passed, 0 failed). It carries the register port's held access, the pin
halves' gap and the strengthened testbench.

=================================  ================================================
step                               result
=================================  ================================================
synthesis (37 s)                   87,883 cells, 28,347 registers, 22,765 um2
placement (163 s)                  core 295.4 x 148.0 um
clock tree to final (418 s)        setup +11.1 ps at SS, hold +4.0 ps at FF
global route                       7 tracks of overflow, no edge short of tracks
router                             109,168 nets, 0 violations
gate                               passed
equivalence (31 s)                 proved
floorplan check                    passed, 61.4% utilization, chains of 1,771 and 1,772
SLVT share                         2.3% of 104,249 cells
scan shift simulation (26 s)       16 of 16 chains
early sign-off (210 s)             sdc, constrained, exceptions and taps pass
front sign-off                     design and bench pass, mutants 83% and 75% (open)
=================================  ================================================

Setup slack moved from +25.1 ps in run 4 to +11.1 ps with the register port's 74 extra
registers and the changed pin placement. The worst ends were not read in this run. The SLVT
share fell from 6.2% to 2.3%, and the cause was not analysed. The mutant score is listed in the pending list with its
survivors.
