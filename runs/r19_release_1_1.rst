R19: release 1.1 run, revision B from a fresh clone in one invocation
=====================================================================

We cloned the project at commit ``55b420c``, linked ``build/`` to a new,
empty folder and ran one command::

    make signoff-revb SIGNOFF_ARGS=--record

from 16:27:56 to 19:37:54 UTC (190 minutes). It built revision A's stages
from synthesis to ``6_final.odb`` (110 minutes, at 8 threads, the ECO and
closing stages at 6), revision B's patched sources, its ECO stages and GDS
(5 minutes) and its own netlist, ran ``signoff`` with every group on
``signoff/shannon_dds_revb.toml`` (39 minutes) and then every project check
on revision B's layout (``make own-checks-revb``, 25 minutes). It ended with
exit status 0. Then, in the same clone::

    make views-revb check-views-revb revb-masks revb-paths

(19:37:54 to 19:50:45 UTC, exit status 0) wrote and read back revision B's
views once more, built revision A's GDS, held it to release 1.0's layer
digests, compared the two revisions layer by layer and timed the paths
through the changed nets. After that the clone was advanced to ``471f389``,
which adds only the ``report-corner-revb`` target, and that target ran on the
same build.

Commit ``55b420c`` differs from ``7b19160`` in two project checks' make
recipes (BIST over SPI from three seeds, targets of their own for revision
B's views) and documents. It changes no input of revision A's or revision
B's stages. Unlike R18, this clone sat beside the project's locked limits,
so ``lock`` compared them and passed.

Release 1.1 is commit ``55b420c``, built and judged by this run.

Revision A
----------

Revision A's ``5_5_close.odb``, ``6_final.odb`` and ``6_final.def`` are
byte-equal to R16's (``cmp``), and its GDS matched release 1.0's digests on
all 57 layers (``build/revb/flow/reports/revision_a_layers.txt``)::

    57 layers same, 0 differ, 0 in one GDS only
    PASS every layer is the same

So revision A's ``signoff`` was not run again: its figures stay those of
R16.

Revision B's database against R18
---------------------------------

=====================  =========================================================
File                   Against R18 and the fixed database of ``7b19160``
=====================  =========================================================
``7_final.def``        byte-equal to R18's
``7_final.v``          byte-equal to R18's
``spares_used.tsv``    byte-equal to R18's
``7_final.odb``        differs from R18's, and is byte-equal to the database that
                       ``7b19160`` wrote in the working build: R18's lacked the
                       library pin types
``7_final.gds``        equal to R18's on all 57 layers
                       (``scripts/gds_layers.py compare``, ``--expect-only ''``)
=====================  =========================================================

Verdict
-------

::

    SIGNOFF OPEN shannon_dds-revb (not signed off): 30 passed; open: routing;
    not applicable: rebuilt, levels, record

The one open item is the routing group's ``top_layer`` rule on the bond-pad
shapes, listed with a ``tool:`` reason in ``signoff/pending``. The full
output is ``r19_signoff.txt``.

========================  ===================================================
Group                     Result (run R19)
========================  ===================================================
lock                      pass
design, bench             12 runs, 200.0 MSa/s in the workload
coverage, mutants         100% of lines and branches, 30 of 30 mutants and 19
                          of 20 in control logic (the same survivor as in
                          R16, killed by ``make interp-unit``)
gatesim, equiv, rtl       pass; equiv against revision B's own netlist; rtl
                          rests 16 of 10,550 points on random cycles
structure, crossings      pass
frozen                    13 of 13: ports, pins, outline, base layers, clock
                          tree, Metal4 to TopMetal2 with their vias
slack, clocks, sdc        setup +0.090 ns, hold +0.052 ns, 72 of 72 slack items
electrical                37 of 37, no pin over
routing                   5 of 6, open on ``top_layer`` (tool)
antenna, grid, macros     pass
power, ir                 105.0 mW; pass
drc, lvs                  pass, DRC with its density rules
faults                    5 of 5, ``revb_e1_edge_detector`` included
record                    17 figures written to ``runs/signoff.csv``, equal to
                          the committed ones (no change in the file)
========================  ===================================================

The ``tool:`` row was tried again. Besides this run, ``signoff run
signoff/shannon_dds.toml --only routing`` on a copy of R16's build
(16:24 to 16:33 UTC, signoff 1.6d) failed the same rule on the same 51
bond-pad shapes::

    fail top_layer: 51 nets above Metal5: adc_clk on TopMetal2 at 105.000 1920.000 um, ...

Masks
-----

``make revb-masks`` (``r19_masks.txt``)::

    8/0 Metal1.drawing differs (3901489 -> 3901509 shapes)
    10/0 Metal2.drawing differs (2162388 -> 2163329 shapes)
    10/22 Metal2.filler differs (119355 -> 119089 shapes)
    19/0 Via1.drawing differs (1655912 -> 1655930 shapes)
    29/0 Via2.drawing differs (1384351 -> 1384862 shapes)
    30/0 Metal3.drawing differs (958168 -> 959052 shapes)
    30/22 Metal3.filler differs (142935 -> 142710 shapes)
    50 layers same, 7 differ, 0 in one GDS only
    PASS every change is on an expected layer

Revision B's masks are Metal1, Via1, Metal2, Via2 and Metal3, with the fill
of Metal2 and Metal3.

Spares used
-----------

The same twelve spares as in R17 and R18 (``spares_used.tsv`` is byte-equal;
the table with types, locations, nets and distances is in the record of
R17).

Paths through the changed nets
------------------------------

``make revb-paths`` wrote reports equal line for line to R18's
(``build/revb/flow/reports/paths_func_slow.rpt`` and ``_fast.rpt``), so the
table of the R18 record holds for this run. The least slack through a changed
net is +0.293 ns setup at slow (``_011802_`` and ``eco_read_next_1``, into
``rdata[1]``) and +0.245 ns hold at fast (``trig_last``).

Own timing report
-----------------

``make report-corner-revb`` at the slow corner and ``make report-corner``
on revision B's stage at the fast corner (``r19_report_corner.txt``), on
revision B's own extraction:

=====================  ==============  ==============
Group                  Slow            Fast
=====================  ==============  ==============
worst setup            +0.090 ns       +3.849 ns
worst hold             +0.203 ns       +0.052 ns
DAC bus                +1.885 ns       +3.849 ns
ADC bus                +15.468 ns      +19.298 ns
SPI in                 +22.882 ns      +27.118 ns
SPI out                +22.485 ns      +26.745 ns
DAC registers' spread  0.066 ns        0.022 ns
=====================  ==============  ==============

Each port figure is within 0.007 ns of R16's report of revision A's closing
stage (``r16_report_corner.txt``).

Project checks
--------------

``make own-checks-revb`` ran every project check on revision B's layout.
Every check passed and every bad input failed as it should
(``r19_own_checks.txt``):

=====================  ===========================================================================
Check                  Result (run R19)
=====================  ===========================================================================
scan shift             four chains of 791, 790, 790 and 790 flops, no mismatch
BIST over SPI          passes on revision B's final netlist from Verilator seeds 1, 2 and 3, 10,244
                       busy cycles each time
four-state reset       913 bits selected by name and the used spare flop ``spare_95_flop``
                       (TRIGPOL), 986 bits checked, 0 unknown
latency                the datapath bench on revision B's RTL: FM 15, PM 13, AM 8 cycles
IR drop                VDD 4.19 mV (0.349%) at peak and 5.24 mV (0.437%) at 1.25 times peak;
                       VSS 2.95 mV and 3.69 mV
current density        49.7% of the limit at 125 C (Metal1), Via1 to Via4 at 3.6% or less,
                       TopVia1 13.0%
clock slew, TopMetal2  pass; TopMetal2 closest run 5.00 um; 73 pads as planned; no segment above
spacing, pad list,     Metal5
signal layers
utilization, decap     44.4% of the free core area (53.8% with SRAMs), decap 43.55% of the rows
spares                 0 of 2,488 unused spare inputs untied (139 clock pins on a clock), unused
                       spares 2.66% of the standard cells, every cell within 130.1 um of one
views                  ``VIEWS PASS``, 113 arcs a corner within 0.1 ps of flat timing
=====================  ===========================================================================

The spare check that failed in R18 on the read-back pin types passes here
on the release database.

Also in this session
--------------------

* BIST over SPI from seeds 1, 2 and 3 on revision A's final netlist, in a
  copy of R16's build whose ``6_final.v`` is byte-equal to R16's: ``BENCH
  PASS`` for each seed, 10,244 busy cycles. Revision A's own checks in R16
  ran seed 1 only.
* Two ``make gds`` at the same time, in two clones of ``55b420c`` with build
  folders of their own holding R16's stages (``r19_parallel_gds.txt``): both
  passed in 66 seconds with their steps overlapping, and each GDS matched
  release 1.0's digests on all 57 layers (``make gds-layers``).

Not done
--------

* Revision A's ``signoff`` and project checks were not run again (see
  Revision A).
* ``make views`` of revision A was not run again; its views are R16's.

Correction
----------

The table of R18's project checks gave every via class at 3.3% of its
current limit. That held for Via1 to Via3 only: Via4 was at 3.6% and
TopVia1 at 13.0%, there as here. The R18 record now says so.
