Run 4: full flow in CI form
===========================

Commit c1011eb, built from an empty build folder by ``.ci/run`` with an empty home folder,
on 8 threads beside the sign-off front checks on 6 (23 min 45 s in all). This is the first
run of the design with the round-three RTL (Booth products in the lanes, the shallower miss
allocation) and with the flow's constraints the same in every stage, so it replaces run 3's
mixed figures.

=================================  ================================================
step                               result
=================================  ================================================
synthesis (31 s)                   88,629 cells, 28,273 registers, 22,791 um2
placement (190 s)                  core 295.5 x 148.0 um
clock tree to final (574 s)        setup +25.1 ps at SS, hold +2.4 ps at FF
gate                               28 passed, 1 failed (a stale pending row)
router                             109,769 nets, 0 violations
global route                       20 tracks of overflow, no edge short of tracks
equivalence (55 s)                 proved
floorplan check                    39 passed, 1 failed (``hit_credit[1]``)
SLVT share                         6.2% of 104,903 cells
scan shift simulation (46 s)       16 of 16 chains
early sign-off (407 s)             sdc, constrained, exceptions and taps pass
front sign-off (953 s)             design and bench pass, mutants 73% and 75%
=================================  ================================================

The two failures were faults of the project, not of the design. The pending list still held
the setup row from the placement of run 2, and the gate rightly refused a row under which
nothing fails, so the row went. The pin placer put ``hit_credit[1]`` exactly on the boundary
between the lanes' halves of the west edge, where the check reads it as lane 0's, so the
halves now stop 0.5 um short of the middle (commit 322474e).

The slack figures are the flow's final report with its own extraction. Sign-off's slack
check, the supply drop and DRC and LVS were not run.
