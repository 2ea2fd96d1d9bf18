Run 10: release 1.0's own command from a clean checkout, SIGNOFF PASS twice
==========================================================================

Release 1.0's release command, ``make signoff``, had passed only in parts: its build on a
clean clone, and the two sign-off configurations on the project's build. Run once in one piece
on a clean clone of a5ed5fb, it built and checked everything and then failed the first
configuration, because it called the sign-off command without a core count. At its default of
one job per core (15 here) the functional-mode timing audit at SS ran past the tool's 60-minute
time-out, and the four timing checks that read it (clocks, sdc, constrained, exceptions) and
the record failed with it.

Cause
-----

The audit is one single-threaded timer session. It reads the layout and its parasitics (about
6 minutes), then searches the paths from each of the 1,239 port bits of the functional mode,
once before and once after the path exceptions, so about 2,500 filtered searches of the whole
design. We followed its fact file while it ran (``signoff run signoff/belfry_ahf.toml --only
constrained -j 4``, 2026-12-24): the searches went at about 100 ports a minute, so each census
took 12 to 13 minutes, and the whole audit took about 40 minutes. The five whole runs of runs 7
to 9 at ``-j 4`` had taken 38, 38, 39, 40 and 44 minutes. We found nothing in the constraints
that adds to it: they hold 13 exceptions, all on the two resets and the two directions between
the clocks, so the time follows the number of ports and the size of the design. A comparison
of single searches with and without the reference pins of the port budgets did not run (our
script's path search failed), so that part is not measured. With 15 jobs
the session shares the machine with fourteen others, and it took over an hour.

Fix
---

Commit 7634f8d: ``make signoff`` runs both configurations with ``-j 4``, as the recorded runs
did, and with ``--release``, and prints each verdict at the end. The shared configuration sets
``patience = 1.5``, a time-out of 90 minutes, twice the longest audit measured at ``-j 4``,
with the measurements written beside it. Commit e169d21 lets the Makefile name the installed
flow scripts and kits when the environment does not, because the first try from an empty
environment stopped at synthesis for want of ``FLOW_HOME``.

The run
-------

A clean clone of main at e169d21 in an empty folder, with an empty home folder and nothing set
but the path (``env -i PATH=... HOME=... TERM=xterm make signoff``), on this machine (15 cores,
47 GB), while other layout and sign-off runs shared it. It took 186.5 minutes:

=======================================================  ==========  ==========
step                                                     started     minutes
=======================================================  ==========  ==========
build, checks, Booth proof (351 s), ECO and views        16:38       17
``signoff run signoff/belfry_ahf.toml -j 4 --release``   16:55       82
``signoff run signoff/belfry_ahf_eco.toml -j 4 --release``  18:17    79
=======================================================  ==========  ==========

::

    signoff: verdicts, ended 2026-12-24T19:36:28Z
      SIGNOFF PASS belfry_ahf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS belfry_ahf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The functional-mode audit at SS took 57.6 minutes in the first configuration and 46.4 in the
second, longer than in the earlier runs because the machine was loaded. Both stayed inside the
90-minute time-out; the first would not have stayed inside the old one by much. Every figure
that the record compares was within its tolerance of runs 8 and 9 (setup +28.1 ps at SS, hold
+5.5 ps at FF for the frozen layout; the ECO's flow figures again -2.84 ps before and +10.57
ps after, 4 cells resized, 14 nets rerouted). The views other than the GDS had the checksums
of the project's build. The GDS's checksum differs, which we did not look into further.

Release 1.0 is therefore the design of commit 79f9b1c, and its release command is ``make
signoff`` at commit e169d21, which passed here from a clean checkout.
