Run 13: release 1.2's make signoff from a clean checkout, SIGNOFF PASS
=========================================================================

This run is release 1.2's release command as a new user would run it: a clean clone of main
at commit c25e541 (the design of 02e61a5 with run 12's record), an empty home folder and no
build folder, and ``make signoff`` under ``env -i`` with only the system's ``PATH``::

    git clone /work/main rel13
    env -i PATH=/usr/local/bin:/usr/bin:/bin:/usr/sbin:/sbin HOME=/tmp/emptyhome13 TERM=xterm \
      bash -c 'cd rel13 && time make signoff'

``make signoff`` built the kit update, synthesis, the layout, the ECO stage, the checks of the
layout of record, the equivalence check, the Booth proof and the views (21 minutes), then ran
``signoff run signoff/belfry_ahf.toml -j 4 --release`` (80 minutes). In all it
took 101.5 minutes. Its verdict::

    SIGNOFF PASS belfry_ahf: 31 passed; not applicable: frozen, antenna, levels

Every check passed, among them ``record``, which found all 28 recorded figures of run 12
within their tolerance, and ``mutants`` with 28 of 30 and 16 of 20 in control (the same
survivors as run 12). The figures equal run 12's: 134.2 mW at TT, setup +30.0 ps at SS, hold
+7.2 ps at FF. The release run's log and verdict line stay in the build folder
(``build/signoff/release_belfry_ahf.log``).

The build from an empty folder gave the same layout as run 12's build: the ECO stage's DEF and
GDS have equal SHA-256 sums (``b2713aec...`` and ``74953e4f...``), so the GDS, whose merge
dates are now zero, is byte-reproducible from the same inputs. In release 1.0's run 10 the GDS
was the one view that differed, by its merge time in the BGNLIB and BGNSTR records.
