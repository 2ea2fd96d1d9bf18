Runs
====

One row per run that decided something. Slack is setup at the slow corner (SS, 0.63 V,
100 C, 5% OCV, 20 ps uncertainty) unless the row says otherwise, and hold is at the fast
corner. "Estimate" marks a figure from synthesis or placement parasitics, not from
extraction. The macro timing is from typical-only Liberty with a 10% derate, so every
figure that involves a macro is an estimate. In the sign-off rows, slack is sign-off's own,
from its extraction, and the overflow is the flow's global route; run 6 failed hold in
shift mode (-113.7 ps, see its record). Run 8 is the frozen layout on the 2:1 die, and run 9
its ECO for the late kit update, timed on the updated kit. Run 10 is release 1.0's command,
``make signoff``, from a clean checkout (the row gives the frozen layout's figures). Run 11 is
release 1.1, laid out on the updated kit, whose flow overflow is not in its record. Runs 14
and 15 are at 625 ps: run 14 failed two items of the whole sign-off, and run 15 checked the
layout that fixes them with sign-off's timing, clock and crossing checks only (port skew
failed by 0.17 ps). Run 16 is the whole sign-off with ``--record`` of release 1.3's layout, and run 17 its
release command from a clean checkout. Run 18 is the whole sign-off with ``--record`` of release
1.4's base layers (release 1.3's RTL with spare cells), run 19 that of its metal-only change,
and run 20 the release command of both from a clean checkout (the row gives the change's
figures). Run 21 is the whole sign-off with ``--record`` of release 1.5, a new layout of release
1.4's RTL with three mends at the ports, and runs 22 and 23 its release command from a clean
checkout (run 22's clone stood apart from the specification's locked limits, so its lock check
compared nothing; run 23's stood beside them). Run 24 is the first whole sign-off of release 1.6, a new
layout of release 1.5's function with the replacement in a full set mended, which failed only
the electrical check (an input port on logic); run 25 is the whole sign-off with
``--record`` of the layout that mends it, and run 26 its release command from a clean checkout.

===  ==========  ==========  ============  ==========  =========  =====  ========  ===  ===========  ===========
run  commit      stage       cells         WNS (ps)    TNS (ns)   hold   overflow  DRC  area (um2)   record
===  ==========  ==========  ============  ==========  =========  =====  ========  ===  ===========  ===========
1    3cc6207     synthesis   91,048        -41 est.    \-         \-     \-        \-   22,546       `r01`_
2    3cc6207     placement   \-            -163 est.   -91.8      \-     \-        \-   core 43,449  `r02`_
3    40a8716     routed      106,527       +2.6        0          +2.1   12        0    62.1% util.  `r03`_
4    c1011eb     routed      104,903       +25.1       0          +2.4   20        0    61.5% util.  `r04`_
5    509ae46     routed      104,249       +11.1       0          +4.0   7         0    61.4% util.  `r05`_
6    780147c     sign-off    104,249       +22.7       0          fail   7         0    61.4% util.  `r06`_
7    91a67b8     sign-off    105,594       +26.3       0          +6.8   1         0    61.3% util.  `r07`_
8    968c9bf     sign-off    106,729       +28.1       0          +5.5   1         0    61.8% util.  `r08`_
9    0840621     ECO         106,729       +23.0       0          +6.6   \-        0    61.8% util.  `r09`_
10   e169d21     release     106,729       +28.1       0          +5.5   1         0    61.8% util.  `r10`_
11   b8d4be1     release     107,984       +27.6       0          +8.7   \-        0    62.1% util.  `r11`_
12   02e61a5     release     107,985       +30.0       0          +7.2   \-        0    62.0% util.  `r12`_
13   c25e541     release     107,985       +30.0       0          +7.2   \-        0    62.0% util.  `r13`_
14   e612ec0     sign-off    111,180       +16.3       0          +2.6   \-        0    62.7% util.  `r14`_
15   72858e2     timing      111,575       +10.2       0          +0.6   \-        \-   \-           `r14`_
16   0730707     sign-off    109,851       +8.9        0          +3.0   \-        0    62.4% util.  `r16`_
17   525cc3b     release     109,851       +8.9        0          +3.0   \-        0    62.4% util.  `r16`_
18   b2c62ec     sign-off    114,983       +6.6        0          +9.6   \-        0    63.7% util.  `r18`_
19   6d2d7b2     metal ECO   114,983       +4.5        0          +9.6   \-        0    63.7% util.  `r18`_
20   bf4776e     release     114,983       +4.5        0          +9.6   \-        0    63.7% util.  `r18`_
21   8cce103     sign-off    111,549       +7.3        0          +5.5   \-        0    62.9% util.  `r21`_
22   8bb768c     release     111,549       +7.3        0          +5.5   \-        0    62.9% util.  `r21`_
23   8bb768c     release     111,549       +7.3        0          +5.5   \-        0    62.9% util.  `r21`_
24   b6a34b0     sign-off    113,563       +6.7        0          +2.7   \-        0    63.5% util.  `r24`_
25   99ab199     sign-off    113,712       +5.0        0          +4.5   \-        0    63.6% util.  `r24`_
26   8d5ab4b     release     113,712       +5.0        0          +4.5   \-        0    63.6% util.  `r24`_
===  ==========  ==========  ============  ==========  =========  =====  ========  ===  ===========  ===========

.. _r01: r01_first_synthesis.rst
.. _r02: r02_first_placement.rst
.. _r03: r03_first_route.rst
.. _r04: r04_ci_route.rst
.. _r05: r05_ci_pass.rst
.. _r06: r06_first_whole_signoff.rst
.. _r07: r07_whole_signoff.rst
.. _r08: r08_frozen_2to1.rst
.. _r09: r09_eco_kit_update.rst
.. _r10: r10_release_command.rst
.. _r11: r11_release_1_1.rst
.. _r12: r12_release_1_2.rst
.. _r13: r13_release_1_2_command.rst
.. _r14: r14_release_1_3_trials.rst
.. _r16: r16_release_1_3.rst
.. _r18: r18_release_1_4.rst
.. _r21: r21_release_1_5.rst
.. _r24: r24_release_1_6.rst
