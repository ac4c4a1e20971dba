R10: make signoff with the ECO, in the clean clone of R08
=========================================================

The clone of R08 was brought to the commits that add the post-route ECO,
and ``make signoff SIGNOFF_ARGS=--record`` rebuilt what their changes
touched: the extraction of the route, the ECO at 6 threads, fill, seal
ring and GDS. Synthesis, placement, the tree and both routing stages were
current by their content stamps and stayed R08's, so the ECO started from
R06's route. The run renewed ``runs/signoff.csv``.

The clone ran three ``make`` commands in all, each recorded with its commit
and start time:

* ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=8`` at ``1b44afc``: R08,
  which ended ``SIGNOFF OPEN``.
* ``make signoff FLOW_THREADS=6 SIGNOFF_CORES=8`` at ``0017e86``: stopped
  after the ECO's first pass, once R09 had shown that a second pass costs
  setup.
* ``make signoff SIGNOFF_ARGS=--record`` at ``1ae3515``: R10, from the
  saved first pass.

The ECO of ``0017e86`` and ``1ae3515`` is the same script, so the stamp
of its first pass held. It gave trial 3 of R09 again, to the micron of wire
(3,683,306 um and 480,317 vias), this time with its fill cells in place.

::

    PASS  antenna      1 of 1 items passed, 49 s
    OPEN  electrical   33 of 37 items passed, 137 s
    PASS  slack        72 of 72 items passed, 141 s
    OPEN  routing      5 of 6 items passed, 721 s
    PASS  lvs          26 of 26 items passed, 1412 s
    PASS  drc          3 of 3 items passed, 1789 s
    SIGNOFF OPEN shannon_dds (not signed off): 27 passed; open: routing,
    electrical; not applicable: lock, frozen, rebuilt, levels, record

=======================  ===================  ===================
Figure (sign-off)        R08                  R10
=======================  ===================  ===================
Setup, slow              -0.680 ns, 8 ends    +0.016 ns
Hold, worst mode         +0.046 ns            +0.046 ns
Slew misses, slow        10 pins              none
Capacitance misses       2 pins               1 pin, 304.2 fF
Antenna nets             92                   0
DRC                      M2.j                 none
Wire                     3.658 m              3.683 m
Standard-cell area       871,578 um2          872,774 um2
Power                    36.70 mW             36.69 mW
=======================  ===================  ===================

The two open items are the capacitance of ``fanout26722/X``, which the
ECO added, and the routing check's count of the bond-pad shapes on
TopMetal2, both in ``signoff/pending``. ``lock`` is not applicable in a
clone outside the project's folder, and CI runs it with the bench. The
flow's own timing of the ECO database on the scaled extraction is in
``r10_report_corner.txt``.
