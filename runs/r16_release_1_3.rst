Run 16: release 1.3 at 625 ps, the whole sign-off with ``--record``
====================================================================

Release 1.3 is the 1.6 GHz speed grade (plan, section Speed grade of 1.6 GHz). Its layout is
row l of run 14's table: the flow of commit 0730707, in which the registers behind
``miss_ready`` that are clocked later are each bounded after the move by the port-skew limit
less 4 ps. The RTL is release 1.2's (frozen at e5d6488), unchanged.

Command, at commit 0730707, on the build of that commit (``make final picture equiv eco
checks-eco picture-eco proof-booth views``, 8 threads)::

    signoff run signoff/belfry_ahf.toml -j 4 --record
    SIGNOFF PASS belfry_ahf: 30 passed; not applicable: frozen, antenna, levels, record

It started at 13:11 UTC and took 80 minutes; ``record`` wrote 26 figures to
``runs/signoff.csv``. A clean clone of 0730707 built by ``.ci/run`` with an empty home folder
(14 passed, 0 failed, 10.8 minutes) gave an ECO DEF byte-identical to this build's.

The table against release 1.2 follows once the measurements on this build are in.
