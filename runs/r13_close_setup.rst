R13: closing stage with setup repair, in the clone of R12
=========================================================

R12 had built every stage from synthesis to the ECO in a fresh clone with
an empty build folder, and stopped in the closing stage on an SRAM pin. We
brought that clone to commit ``3bb0e40``, whose closing stage buffers a
macro pin and repairs setup by upsizing cells in place, and ran
``make signoff SIGNOFF_ARGS=--record`` once more. The content stamps kept
R12's databases up to the ECO, which no commit between the two had
touched, and the run rebuilt the closing stage, fill, seal ring and GDS,
then ran ``signoff`` with every group and the own checks.

No single invocation in an empty build folder has yet run at ``3bb0e40``.
The stages that R12 built at ``c80ae12`` run the same scripts at
``3bb0e40``. The tree stage and the ECO were each rerun once and gave
the same database byte for byte (R12, R11), but the release has not been
rebuilt from nothing in one run.

Closing stage
-------------

::

    worst slack max -0.056
    worst slack min 0.051
    pins over a limit on the extracted layout: 3
    u_core.u_sram_hop.u_macro/A_DOUT[34]: u_core.u_sram_hop.u_macro has no stronger cell, a buffer takes over its loads
    u_core.u_sram_hop.acc_rdata[3]$_DFF_P_/Q: ... sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
    u_core.u_sram_log1.acc_rdata[13]$_DFF_P_/Q: ... sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
    drivers swapped: 2, buffered: 1
    [INFO RSZ-0100] Repair move sequence: SizeUpMove
    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    worst slack max 0.059
    worst slack min 0.051
    changed cells: 6, nets routed again: 46, wires removed: 45
    detailed route violations after round 1: 0
    [INFO ANT-0002] Found 0 net violations.

Setup sizing upsized ``u_phase.frequency0[36]`` to ``sg13g2_sdfrbpq_2``,
``_209229_`` to ``sg13g2_nand2_2`` and ``_209274_`` to ``sg13g2_nor2_2``,
the start and two carry gates of the one failing path. Its estimate of
+0.059 ns was pessimistic. Once routed and extracted, the worst setup
slack is +0.096 ns. The stage took 13 minutes at 6 threads.

Sign-off
--------

::

    PASS  antenna      1 of 1 items passed, 58 s
    PASS  slack        72 of 72 items passed, 166 s
    PASS  electrical   37 of 37 items passed, 221 s
    OPEN  routing      5 of 6 items passed, 915 s
    PASS  ir           2 of 2 items passed, 1908 s
    PASS  lvs          26 of 26 items passed, 1879 s
    FAIL  drc          3 of 4 items passed, 2505 s
            fail rule/M4Fil.h: 1 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage
            ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (800.00, 1600.00)
    SIGNOFF FAIL shannon_dds (not signed off): 27 passed; failed: drc; open: routing;
    not applicable: lock, frozen, rebuilt, levels, record

Capacitance at the slow corner, before (R10) and after (R13), the same in
every mode::

    R10  capacitance/func/slow_1p08V_125C  fail  1 pins over; worst fanout26722/X 304.2 fF (at most 300)
    R13  capacitance/func/slow_1p08V_125C  pass  0 pins over; worst pad_dac_data_0/pad 5000 fF (at most 1e+04)

Slack at sign-off:

=======  ===============  ===============  ===============  ===============
Mode     Setup, slow      Setup, fast      Hold, slow       Hold, fast
=======  ===============  ===============  ===============  ===============
func     +0.096 ns        +3.849 ns        +0.205 ns        +0.051 ns
bist     +0.096 ns        +3.849 ns        +0.205 ns        +0.051 ns
shift    +16.407 ns       +18.352 ns       +0.205 ns        +0.051 ns
capture  +16.407 ns       +18.352 ns       +0.205 ns        +0.051 ns
=======  ===============  ===============  ===============  ===============

The one DRC miss is a density window. Metal4 fill kept the platform's
single 5 x 2 um shape, and the window from (400, 1200) to (1200, 2000),
over the SRAM column, fell just under 25% on this route, where R10's had
passed. Commit ``dc72ca3`` gave Metal4 the squares and strips that Metal2
and Metal3 already use. That cured the window but broke the global maximum
(M4.k, R14). R15 found a fill between the two.

Worst setup endpoints
---------------------

The ten worst endpoints of ``clk`` at the slow corner, from
``make report-corner STAGE=5_5_close CORNER=slow`` on the stage's scaled
extraction (``r13_report_corner.txt``). The report was made in a sandbox
run of the same stage on R12's ECO database, whose output equalled this
run's byte for byte. Names drop the ``u_core.`` prefix and the register
suffixes.

====  ========  ===========================  ===========================  ========================================================================
Rank  Slack     Startpoint                   Endpoint                     Limited by
====  ========  ===========================  ===========================  ========================================================================
1     0.096 ns  ``u_regs.cfg_fmode[1]``      ``u_phase.frequency1[40]``   FM select into the lane 1 frequency adder, 45 cells
2     0.104 ns  ``u_regs.cfg_fmode[1]``      ``u_phase.frequency0[43]``   FM select into the lane 0 frequency adder, a ``sg13g2_buf_1`` at 1.26 ns
3     0.141 ns  ``u_phase.phase1[36]``       ``u_phase.phase1[45]``       lane 1 phase accumulator, a ``sg13g2_nor2_2`` at 1.15 ns
4     0.176 ns  ``u_regs.cmd_addr[6]``       ``u_fifo_reader.sample[3]``  FIFO read select, two hold delay cells at 0.65 ns each
5     0.183 ns  ``u_phase.frequency0[0]``    ``u_phase.phase0[46]``       lane 0 phase adder, full carry, 40 cells
6     0.200 ns  ``u_phase.frequency0[2]``    ``u_phase.phase1[46]``       lane 1 phase adder, full carry, 47 cells
7     0.205 ns  ``u_log1.fraction_data[3]``  ``u_log1.slope_step[12]``    log interpolation multiplier, a weak flop and fanout buffer
8     0.211 ns  ``u_regs.cmd_addr[6]``       ``u_fifo_reader.sample[1]``  FIFO read select, two hold delay cells
9     0.213 ns  ``u_p2a1.fraction_data[6]``  ``u_p2a1.interpolated[15]``  sine interpolation multiplier, a ``sg13g2_buf_1`` at 0.76 ns
10    0.216 ns  ``u_regs.cmd_addr[6]``       ``u_fifo_reader.sample[0]``  FIFO read select, two hold delay cells
====  ========  ===========================  ===========================  ========================================================================

Every one is a wide arithmetic or select path in one cycle, built from
single-drive cells, since the kit has no full adder. Three of them carry
hold delay cells that the ECO's hold repair put on paths whose other
branch is short, so they lost setup to hold. None is below the margin of
the closing stage's estimate.

Stage times
-----------

=====================  ========  ======================================
Stage                  Minutes   Note
=====================  ========  ======================================
closing stage          13        6 threads
fill, seal ring, GDS   1.5
signoff                42        8 cores
=====================  ========  ======================================

The own checks took 33 minutes, and all 32 passed, each bad case failing
as it should, the hand-off views and the peak-load IR drop among them.

What was not run
----------------

No single invocation has built this layout from an empty build folder.
The ``lock`` check reads N/A in a clone outside the project folder.
