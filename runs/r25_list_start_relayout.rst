R25 and R26: list start mended, revision C laid out again
==========================================================

Up to R24 the CTRL delay line of revision C loaded CTRL only until one edge
after the start, and the hop index read its FMODE through the line's second
tap. At the start edge the taps still held the CTRL from before the write
that started the run, so a RUN write that changed FMODE from FSK to list
loaded FSK.A or FSK.B into the hop index and stepped the list from there.
Commit ``52ce965`` loads the line whenever the engine is stopped and gives
the hop index CTRL directly while stopped. ``test=live`` covers the case
with RUN writes from a stopped and an armed engine and ARM writes with a
``trig`` edge two edges and one edge ahead of the write, and the planted
fault ``start_reads_old_ctrl`` (``6602c51``) holds the old line.

R25: the whole flow from an empty build
---------------------------------------

We cloned ``52ce965`` into ``/work/r25`` with an empty build folder and ran
``make eco-close`` (15:11 to 17:01 UTC), then pulled ``26b44f5``, which
adds the planted fault and changes documents and the reset check's list of
flops, and ran ``make signoff
SIGNOFF_ARGS=--record``. Every stage kept its content stamp, so the second
make built only fill, seal ring, GDS and netlist.

===========================  ===============  ==============
Stage                        R23 or R24       R25
===========================  ===============  ==============
Global route, WNS estimate   -0.296 ns (R23)  -0.339 ns
Global route overflow        0                0
Detailed route, violations   0                0
ECO input (routed, RCX)      -1.162 ns (R23)  -0.770 ns
Closing stage estimate       +0.135 ns (R24)  +0.155 ns
Sign-off setup at slow       -0.062 ns (R24)  +0.145 ns
===========================  ===============  ==============

``signoff`` ended::

    SIGNOFF FAIL shannon_dds (not signed off): 27 passed; failed: slack,
    electrical; open: routing; not applicable: frozen, rebuilt, levels, record

Setup at slow was met in every mode (+0.145 ns in func and bist), so the
slack group failed only on its two pending rows, under which nothing failed
any more. The electrical group failed on one pin in all four modes::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
    u_core.u_sram_log1.acc_rdata[17]$_DFF_P_/Q 303.2 fF (at most 300)

The flow's own extraction of the ECO's routing gave that ``sdfrbpq_1`` output
294 fF, so the closing stage did not take it for a violation. Every other
group passed, DRC and LVS included, and hold was +0.073 ns at fast. The
project checks were stopped after the first, since the next layout was
already on its way.

R26: closing stage with a limit margin
--------------------------------------

Commit ``aff5dd1`` makes the closing stage judge slew and capacitance limits
on a copy of the slow extraction with 5% more capacitance; timing keeps the
plain copy. Commit ``72385b0`` takes the two setup rows out of
``signoff/pending``. We copied R25's build folder with its stamps into a
new one, cloned ``72385b0`` into ``/work/r26`` and ran ``make
build/flow/6_final.gds build/flow/6_final.v``, which built the closing
stage, fill, seal ring, GDS and netlist again (17:20 to 17:37 UTC), then
``make signoff SIGNOFF_ARGS=--record`` (17:40 UTC).

The stage found 14 pins within 5% of a limit or over it (7 over on the plain
extraction), swapped 8 drivers and buffered 4 SRAM pins, and estimated
+0.155 ns, as in R25.

``signoff`` took 37 minutes and ended::

    SIGNOFF OPEN shannon_dds (not signed off): 29 passed; open: routing;
    not applicable: frozen, rebuilt, levels, record

==============================  ==================  ==================
Figure                          R25                 R26
==============================  ==================  ==================
Setup at slow, func and bist    +0.145 ns           +0.146 ns
Hold, fast corner               +0.073 ns           +0.073 ns
Pins over a limit               1 (303.2 fF)        0
DAC output setup, slow          +1.835 ns           +1.834 ns
Power at the peak workload      105.65 mW           105.65 mW
IR drop at peak, VDD and VSS    0.348%, 0.241%      0.348%, 0.241%
Logic cells                     58,151              58,151
Utilization with SRAMs          54.67%              54.68%
DRC, LVS                        pass                pass
==============================  ==================  ==================

The worst setup path at slow now runs from the FIFO reader's slot phase
into a product of the interpolator's lane 0, tap 2::

    setup/func/slow_1p08V_125C | 0.14599 ns (at least 0),
    u_core.u_fifo_reader.slot_phase[1]$_DFF_PN0_/Q to
    u_core.u_interp.g_lane[0].g_tap[2].product[20]$_DFF_P_/D

The routing group's top-layer rule is the ``tool:`` row of
``signoff/pending``, tried again here with signoff 1.6d and unchanged.

Every project check passed and every bad input failed (32 of 32, 18:13 to
18:36 UTC, ``runs/r26_own_checks.txt``). Among their figures: static drop
0.435% of VDD at 1.25 times peak, Metal1 at 47.0% of its current limit,
decap 43.6% of the rows, spares 2.69% of the cells within 129.8 um, four
chains of 808 flops with five lockup latches, 1,047 reset bits with none
unknown, and latencies of 15, 13 and 8 cycles for FM, PM and AM.

The antenna probe of run R20, the kit's deck in a copy that credits a
diffusion only at the layers where it is connected, ran on R26's GDS at 4
threads (18:38 to 19:05 UTC). It flags one gate, an input of
``u_core.u_interp.g_lane[1].g_tap[8].product[21]`` (``sdfrbpq_1``) at
(868.1, 1426.3) um, with two fingers at a cumulative ratio of 200.20
against 200 from Metal2 up (Metal1 0.95, Metal2 199.25). ``signoff``'s
antenna group passes the net. Its notes on closing for this kit let a
ratio of up to 220 stand in the stricter copy, so the gate was left as it
is. The SRAM pin that the probe flagged in revisions A and B is not
flagged here.

``make power-breakdown`` was not run on this layout.
