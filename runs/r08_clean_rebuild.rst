R08: make signoff from a clean checkout
=======================================

``make signoff FLOW_THREADS=8 SIGNOFF_CORES=8`` ran in a fresh clone of
commit ``1b44afc`` with an empty build folder. It rebuilt every stage from synthesis to the sealed, filled GDS, ran
``signoff run signoff/shannon_dds.toml`` with every group, and then the
project's own checks. Other runs shared the machine.

================  ===========  =============================================
Step              Wall time    Note
================  ===========  =============================================
Synthesis         11 min
Floorplan to GRT  9 min        placement, chains, spares, tree, global route
Detailed route    44 min       8 threads
Fill and GDS      1 min
``signoff run``   40 min       DRC 40 min of it, checks run side by side
Own checks        13 min
================  ===========  =============================================

Every database from detailed placement to ``6_final.odb``, and the final
netlist, came out byte for byte equal to those of R06, whose stages had run
at 4, 6 and 8 threads. The GDS differs only in its time stamps. So at this
size the thread count did not change the result, and the sign-off run gave
R06's figures again (``record`` passed against ``runs/signoff.csv``).

::

    SIGNOFF OPEN shannon_dds (not signed off): 25 passed; open: routing,
    antenna, drc, slack, electrical; not applicable: lock, frozen, rebuilt, levels

``lock`` was not applicable only because a clone outside the project's own
folder has no locked limits beside it. All 28 own checks passed.

Both values are the defaults, but ``FLOW_THREADS`` had to be given on the
command line. The detailed-route and ECO sessions read it from their
environment, and the Makefile did not export it, so a plain
``make signoff`` would have stopped there, as an ECO trial later did
(``can't read "::env(FLOW_THREADS)"``). The Makefile exports it since the
commit after R10.
