R16: release run, make signoff in a fresh clone
===============================================

We cloned commit ``d20193c`` afresh into a folder beside the project, so
that ``signoff`` found the locked limits and ran its ``lock`` check, linked
``build/`` to a new, empty folder under ``/var/cache`` and ran
``make signoff SIGNOFF_ARGS=--record`` once, with the thread counts that
the README pins. It built every stage from synthesis to the sealed GDS, ran
``signoff`` with every group and then the 32 project checks, and renewed
``runs/signoff.csv``. The run started at 02:50 and ended at 06:02 (UTC).
``make views check-views`` then ran once more in the same clone.

Verdict
-------

::

    SIGNOFF OPEN shannon_dds (not signed off): 29 passed; open: routing;
    not applicable: frozen, rebuilt, levels, record

The one open item is the routing group's ``top_layer`` rule, listed in
``signoff/pending`` with a ``tool:`` reason. It counts the bond-pad shapes
of the 51 signal ports on TopMetal2, which every pad of the ring needs::

    OPEN  routing      5 of 6 items passed, 1071 s
            fail top_layer: 51 nets above Metal5: adc_clk on TopMetal2 at 105.000 1920.000 um, ...

``make check-signal-layers`` stands in for it and found no signal or clock
wire or via above Metal5. The N/A groups have nothing to judge here: the
configuration freezes nothing, lists no rebuilt view and has no hardened
block, and ``record`` wrote the figures rather than comparing them. The
full list of groups with their notes is in ``r16_signoff.txt``.

========================  =========================================
Group                     Result (run R16)
========================  =========================================
lock, design, bench       pass, 200.0 MSa/s in the workload
coverage, mutants         100% of 716 lines and 341 branches, 30 of
                          30 mutants and 19 of 20 in control logic
gatesim, equiv, rtl       pass (rtl: 16 of 10,547 compare points rest
                          on 20,000 random cycles, not a proof)
slack                     72 of 72 items, setup +0.096 ns (slow),
                          hold +0.051 ns (fast)
electrical                37 of 37 items, no pin over
clocks                    port skew 0.117 ns (DAC, slow), 0.362 ns
                          (shift), clock slew 73 ps at typical
power, ir                 105.0 mW, drop 0.349% VDD, 0.246% VSS
antenna                   0 nets over
lvs                       209,906 instances, 70,511 nets, 55 ports
drc                       863 rules with density, no marker
goals                     die 5,690,177.6 um2 (at most 5,690,178)
routing                   open, top layer (tool)
========================  =========================================

Slack at sign-off, worst over each mode and corner:

=======  ===============  ===============  ===============  ===============
Mode     Setup, slow      Setup, fast      Hold, slow       Hold, fast
=======  ===============  ===============  ===============  ===============
func     +0.096 ns        +5.960 ns        +0.205 ns        +0.051 ns
bist     +0.096 ns        +5.960 ns        +0.205 ns        +0.051 ns
shift    +16.407 ns       +18.352 ns       +0.205 ns        +0.051 ns
capture  +16.407 ns       +18.352 ns       +0.205 ns        +0.051 ns
=======  ===============  ===============  ===============  ===============

Rebuilt from nothing
--------------------

Every database from the floorplan to the closing stage came out byte for
byte equal to those that R12 and R13 had built in another clone at the
same thread counts. The synthesized netlist differs only in the source
paths of its attributes. The final DEF equals that of the fill trial R15,
and the GDS differs from it only in the date in its header. The layout of
R16 is therefore R13's with R15's fill, and R13's record of the closing
stage and its ten worst setup paths holds for it.

Views and reports after the run
-------------------------------

In the same clone, after ``make signoff``:

* ``make views check-views`` wrote every view again from the final
  database and read it back in 3 min 17 s, ending ``VIEWS PASS``. The
  manifest lists 16 files and commit ``d20193c``. The check's lines are in
  ``r16_own_checks.txt`` under ``[views]``.
* ``make report-corner STAGE=5_5_close`` at the slow and fast corners wrote
  ``r16_report_corner.txt``, equal line for line to R13's.
* ``make route-picture`` drew ``r16_routed.png``.
* ``make pad-table`` wrote the integration notes' pad table, which did not
  change.

Stage times
-----------

=====================  ========  ==========================================
Stage                  Minutes   Note
=====================  ========  ==========================================
synthesis              13.1
floorplan to tree      6.1       floorplan, scan, grid, placement, spares,
                                 tree
test hold, global      3.5
detailed route         55.5      8 threads
extraction             0.3
ECO                    36.4      6 threads
extraction             0.3
closing stage          13.6      6 threads
fill, seal ring, GDS   1.5       and the final netlist
signoff                37.5      8 cores
project checks         25.0
total                  192.4     02:50 to 06:02
=====================  ========  ==========================================

For its first 36 minutes a ``signoff run --only drc`` of the fill trial R15
shared the machine at 4 cores, which slowed synthesis and the first 14
minutes of detailed routing against R12 (9.5 and 46 minutes).

Project checks
--------------

All 32 project checks passed, and each bad case failed as it should. The
summary and excerpts of their logs are in ``r16_own_checks.txt``.

=====================  ============================================================
Check                  Figure (run R16)
=====================  ============================================================
latency                FIFO read to DAC pads FM 15, PM 13, AM 8 cycles
scan-shift             4 chains of 791, 790, 790, 790 flops, 5 lockup latches,
                       0 mismatches
bist-gate              10,244 cycles busy, DONE with no FAIL bit, 0x0108 with a
                       stuck bit in the shape table's SRAM
reset-four-state       985 bits checked, 0 unknown (59 in the bad case)
utilization            53.8% of the core with SRAMs, 44.4% of the free core
decap                  43.55% of the row area
spares                 2.69% of cell area, farthest cell 130.1 um
topmetal2-spacing      5.00 um at the closest wide run
clock-slew             61.4 ps worst at slow, 0 pins over
signal-layers          0 segments above Metal5
ir-em                  VDD 0.437% and VSS 0.307% at 1.25 times peak, Metal1 at
                       49.7% of its current limit
views                  VIEWS PASS, 113 model arcs per corner within 0.1 ps
=====================  ============================================================

``--record`` wrote ``runs/signoff.csv`` with the same 17 figures as the
committed copy, so that file did not change.

What was not run
----------------

* The antenna check reads no ANTENNAGATEAREA for the output pads' inputs
  and the bond pads, and they were not checked.
* DRC and LVS treat the SRAMs, pads and bond pads as black boxes. DRC left
  865 markers inside them uncounted, where a bond pad meets its I/O cell.
* IR drop is static, with ideal supplies at the pads, and leaves out the
  pads' own current. The project's ``ir-em`` check is on the same terms
  (IR drop and current density record).
