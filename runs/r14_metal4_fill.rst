R14: denser Metal4 fill, in the clone of R13
============================================

R13 failed one density window, M4Fil.h centred at (800, 1600), where
Metal4 and its fill covered under 25% of the 800 um window over the SRAM
column. Commit
``dc72ca3`` gave Metal4 the squares and strips that Metal2 and Metal3
already use. R14 ran ``make signoff SIGNOFF_ARGS=--record`` in a copy of
R13's build folder at that commit, which rebuilt fill, seal ring and GDS
and ran ``signoff`` with every group.

::

    FAIL  drc          3 of 4 items passed, 2651 s
            fail rule/M4.k: 1 of '5.17. M4.k: Max. global Metal4 density [%]: 60.00.'
            at (822.28, 1730.00) in shannon_dds
    SIGNOFF FAIL shannon_dds (not signed off): 27 passed; failed: drc; open: routing;
    not applicable: lock, frozen, rebuilt, levels, record

The window passed, but the global Metal4 density rose from 46.1% (R13)
over its 60% maximum. The next commit puts the platform's Metal4 shape
back, so the layout is R13's again, and lists the window in
``signoff/pending``. R15 tried a fill between the two.

Every other group passed as in R13, with the same slack. The own checks
of this run were left to finish after the fill was put back, and are not
part of the record. ``runs/signoff.csv`` as renewed by this run was not
committed, since its layout was dropped.
