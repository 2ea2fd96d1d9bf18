Run 7: whole sign-off run, SIGNOFF PASS
=======================================

Commit 91a67b8, the RTL of the freeze (821ba17) with the constraint and layout script changes
that followed run 6. The layout was built by ``make final equiv checks THREADS=8`` from an
empty build folder (the equivalence check and the project's checks passed), and then
``signoff run signoff/belfry_ahf.toml -j 4 --record`` ran on that build (75 min, signoff
1.6d). ``.ci/run`` on a clean checkout of the same commit with an empty home folder passed 12
of 12 steps, and its flow figures equal these.

Verdict, as the report's last line gives it::

    SIGNOFF PASS belfry_ahf: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

``record`` is not applicable in this run because it wrote ``runs/signoff.csv`` (16 figures),
which later runs are held to within 2%.

Excerpt of the report (figures from ``report.json``):

================  =============================================================================
check             result
================  =============================================================================
placement, size   pass, 61.28% utilization, 105,594 placed cells, 89,802 synthesized by
                  sign-off's count (synthesis reports 89,818)
goals             pass, 10 of 10: die 301.59 x 153.36 um, core 297.27 x 149.04 um, 2,000 hits
                  per 1,000 cycles, latency 16 cycles
slack             pass, 36 of 36: func setup +26.3 ps at SS (``u_lane1.u_front.u_a1.q[76]`` to
                  ``u_a2.q[99]``), +112.7 TT, +148.2 FF; hold +6.8 ps at FF
                  (``u_lane1.u_lookup.u_a12.q[399]`` into a park entry), +11.3 SS; shift hold
                  +6.8 ps FF; output setup +61.1 ps at SS
clocks            pass, 16 of 16: clock-pin slew 25.0 ps at TT (at most 60), skew 41 ps, port
                  skew 18.0 ps at SS (at most 34.5), mean ``clk`` arrival 300 ps SS, 220 ps TT,
                  175 ps FF; ``cfg_clk`` 197, 147, 118 ps
ir                pass, VDD 1.69% (11.9 mV), VSS 1.73% (12.1 mV), at most 2%, 63 source points
                  a rail
power             pass, 173.7 mW at TT, of which 108.4 mW in the macros (their stated figures)
                  and 16.4 mW in the clock
routing           pass, 995,371 um of wire on M2 to M7, 1,216,835 vias, 0 opens, 0 shorts,
                  0 violations
drc               pass, 0 violations on 100 of 496 windows; 131,150 markers in 13 stock rules
                  that sign-off does not judge
lvs, equiv, rtl   pass (``rtl``: 13 of 87,401 compare points rest on 20,000 random cycles;
                  both compare with ``scan_en`` at 0 only)
crossings         pass, 9 of 9; shift mode not searched
electrical        pass, 13 of 13
gatesim           pass, 24 of 24
mutants           pass, 28 of 30 (93.3%, at least 85%), control 15 of 20 (75%, at least 70%)
coverage          pass, 99.5% of lines, 99.1% of branches
bench, design     pass
================  =============================================================================

The flow's own final report on this layout gave setup +19.2 ps at SS and no hold miss, and
global route ended with an overflow of one track on one edge, which detailed routing cleared.
The project's clock-pin slew check measured 53.8 ps at SS and 32.4 ps at FF in both modes,
worst at a tag macro's clock pin (limit 60 ps); the worst tree pin reads 83.4 ps at SS and is
reported, not judged.

What sign-off leaves out, from its notes: the macros' timing and power are estimates from
typical-only Liberty and stated figures; the drc deck ran on a sample of windows; the black
box macros have no layout to check; fanout is limited neither by Liberty nor by the SDC;
glitch power is left out. Nothing is listed in ``signoff/pending``.
