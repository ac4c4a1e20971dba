R18: release 1.1 run, revision B from a fresh clone
===================================================

We cloned the project into ``/var/cache/shannon-dds/rel11``, linked
``build/`` to a new, empty folder and built revision A's stages there at
commit ``a687e63`` with ``make build/flow/6_final.gds build/flow/6_final.v``
(12:01 to 14:11 UTC), while revision B's flow was still being finished in
the working build (R17). The clone was then advanced to the release commit
``8e7e0be``, whose changes touch no input of revision A's stages, and one
``make signoff-revb SIGNOFF_ARGS=--record`` built revision B's sources,
netlist, ECO stages and GDS, ran ``signoff`` with every group on
``signoff/shannon_dds_revb.toml`` and then ``make own-checks-revb``
(14:35 to 15:19 UTC to the end of ``signoff``, then the project checks). ``make revb-masks`` ran beside it in the same clone. This is
two make commands in one clone, not the single invocation from an empty
folder that the plan asked for: revision A's part was started early to fit
the session.

Release 1.1 is commit ``7b19160``, which adds the pin-type fix described
under Project checks to ``8e7e0be`` and changes nothing else in the flow.

The clone did not sit beside the project's locked limits, so ``lock`` had
nothing to compare (N/A). It passed in the working tree (``make
bench-revb``) with the same files.

Revision A
----------

Revision A's rebuilt ``6_final.odb`` and ``6_final.def`` are byte-equal to
R16's, and its GDS matched release 1.0's digests on all 57 layers
(``make revb-masks``, first step)::

    57 layers same, 0 differ, 0 in one GDS only
    PASS every layer is the same

So revision A's ``signoff`` was not run again: its figures stay those of
R16.

Verdict
-------

::

    SIGNOFF OPEN shannon_dds-revb (not signed off): 29 passed; open: routing;
    not applicable: lock, rebuilt, levels, record

The one open item is the routing group's ``top_layer`` rule on the bond-pad
shapes, listed with a ``tool:`` reason as for revision A. The full output is
``r18_signoff.txt`` (``r18_signoff_first.txt`` for the first ``signoff``).

The first ``signoff`` of the run ended ``SIGNOFF FAIL`` on the same
single item, because ``signoff/pending`` named only revision A's
configuration (``shannon_dds``) and revision B's has a name of its own
(``shannon_dds-revb``). Commit ``996d1f7`` adds the ``tool:`` row for it, and
``signoff`` ran once more in the clone at that commit on the same build
(``build/signoff/revb_final``), which gave the verdict above. Both runs
judged every group alike:

========================  ===================================================
Group                     Result (run R18)
========================  ===================================================
design, bench             12 runs, 200.0 MSa/s in the workload
coverage, mutants         100% of lines and branches, 30 of 30 mutants and 19
                          of 20 in control logic (the same survivor as in
                          R16, killed by ``make interp-unit``)
gatesim, equiv, rtl       pass; equiv against revision B's own netlist; rtl
                          rests 16 of 10,550 points on random cycles
structure, crossings      pass
frozen                    13 of 13: ports, pins, outline, base layers, clock
                          tree, Metal4 to TopMetal2 with their vias; 0 cells
                          added, removed, resized or moved, 36 nets rerouted
slack, clocks, sdc        setup +0.090 ns, hold +0.052 ns (fast), 72 of 72
electrical                37 of 37, no pin over
routing                   5 of 6, open on ``top_layer`` (tool)
antenna, grid, macros     pass
power, ir                 105.0 mW, 0.349% on VDD
drc, lvs                  no marker with density, no fault
faults                    5 of 5, ``revb_e1_edge_detector`` included
========================  ===================================================

Masks
-----

The layers of revision B's GDS that differ from revision A's are its masks::

    8/0 Metal1.drawing differs (3901489 -> 3901509 shapes)
    10/0 Metal2.drawing differs (2162388 -> 2163329 shapes)
    10/22 Metal2.filler differs (119355 -> 119089 shapes)
    19/0 Via1.drawing differs (1655912 -> 1655930 shapes)
    29/0 Via2.drawing differs (1384351 -> 1384862 shapes)
    30/0 Metal3.drawing differs (958168 -> 959052 shapes)
    30/22 Metal3.filler differs (142935 -> 142710 shapes)
    50 layers same, 7 differ, 0 in one GDS only
    PASS every change is on an expected layer

Everything below Metal1, Metal4 and above with Via3 and above, the seal
ring and the Activ and GatPoly fill are unchanged. Revision B's own
``7_final.def`` from this clone is byte-equal to R17's.

Paths through the changed nets
------------------------------

From ``make revb-paths`` on this run's extraction, in the functional mode.
The full tables are in ``build/revb/flow/reports/paths_func_*.rpt``.

==================================  ============  ===========  ============  ===========
Net                                 Setup, slow   Hold, slow   Setup, fast   Hold, fast
==================================  ============  ===========  ============  ===========
``_011802_`` (exec, read side)      +0.293        +1.319       +6.399        +0.459
``eco_read_next_1`` (rdata[1])      +0.293        +2.184       +6.399        +0.749
``cmd_addr[3]``                     +0.330        +1.237       +6.109        +0.398
``cmd_addr[2]``                     +0.357        +1.202       +6.125        +0.390
``cmd_write``                       +0.452        +0.936       +6.156        +0.297
``eco_read_next_14`` (rdata[14])    +0.691        +1.499       +6.523        +0.524
``eco_read_next_0`` (rdata[0])      +1.028        +2.049       +6.636        +0.716
``eco_read_id``                     +2.170        +2.049       +7.027        +0.723
``eco_read_ctrl``                   +2.397        +1.983       +7.095        +0.718
``eco_trig_polarity_next``          +5.428        +1.510       +8.152        +0.508
``eco_trig_polarity``               +5.783        +1.499       +8.304        +0.508
``eco_trig_level``                  +5.783        +2.070       +8.304        +0.734
``eco_trig_last``                   +7.001        +1.421       +8.746        +0.485
``trig_level`` (raw level)          +6.171        +0.806       +8.414        +0.248
``trig_last``                       +7.706        +0.738       +8.996        +0.245
==================================  ============  ===========  ============  ===========

The other changed nets (the branches on ``_003807_``, ``net21845``,
``net22384``, ``net22946`` and ``cmd_wdata[14]``, the cut ``net25405`` and the
rerouted read-data nets) all have more setup slack than +0.29 ns and more
hold slack than +0.45 ns at the fast corner. No path through a changed net
sets the chip's worst slack, which stays on the paths of revision A.

Project checks
--------------

``make own-checks-revb`` ran every project check on revision B's layout.
All passed but one, and every bad input failed as it should
(``r18_own_checks.txt``):

=====================  ===========================================================================
Check                  Result (run R18)
=====================  ===========================================================================
scan shift             four chains of 791, 790, 790 and 790 flops, no mismatch
BIST over SPI          passes on revision B's final netlist (seed 1 only; seeds 2 and 3 not run)
four-state reset       913 bits selected by name and the used spare flop ``spare_95_flop``
                       (TRIGPOL), 0 unknown
latency                the datapath bench on revision B's RTL
IR drop                VDD 4.19 mV (0.349%) at peak and 5.24 mV (0.437%) at 1.25 times peak;
                       VSS 2.95 mV and 3.69 mV
current density        49.7% of the limit at 125 C (Metal1), Via1 to Via3 3.3%, Via4 3.6%, TopVia1 13.0%
clock slew, TopMetal2  pass, as in R16
spacing, pad list,
signal layers
utilization, decap     44.4% of the free core area (53.8% with SRAMs), decap 43.55% of the rows
views                  ``VIEWS PASS``: 70,322 and 209,906 instances, 113 arcs a corner within
                       0.1 ps of flat timing
spares                 **failed**: 139 of 2,488 unused spare inputs not tied
=====================  ===========================================================================

The spare check failed on the clock pins of the 139 unused spare flops,
which it accepts as tied only while the library marks them as clock pins.
Revision B's database is read back from DEF, so its library pins took
their types from the LEF alone, which marks none. Revision A's database
carried 24 clock pin types that the flow had set. Commit ``7b19160`` copies
every pin type from revision A's database into revision B's. On the
working build, whose ``7_final.def`` is byte-equal to this run's, the fixed
database gave::

    tied inputs       0 of 2488 unused spare inputs not tied (139 clock pins on a clock)
    unused spare area 22626 um2, 2.66% of the standard cells, at least 1%
    reach             0 cells beyond 150 um of an unused spare, farthest 130.1 um
    spares PASS

and ``check-spares-bad`` still failed. ``signoff run --only structure,
crossings,clocks,electrical,slack,frozen,equiv,placement,grid`` on that
database passed every group. The full ``signoff`` and the other project
checks were not run again on the fixed database; its geometry, netlist and
GDS are those of this run.
