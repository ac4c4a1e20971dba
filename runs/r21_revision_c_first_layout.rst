R21: revision C's first layout, make signoff in a fresh clone
=============================================================

We cloned the project at commit ``e510c83``, which takes revision B's
TRIGPOL logic into the RTL as ordinary logic with ID 0xDD53 and removes
revision B's ECO stages from main, linked ``build/`` to a new, empty folder
and ran one command::

    make signoff SIGNOFF_ARGS=--record

from 23:01:05 to 02:27:58 UTC (207 minutes), at the pinned thread counts of
release 1.1's flow. Synthesis took 12 minutes, placement to the closing
stage 125 minutes (detailed routing 50, the ECO 40, the closing stage 25),
fill, seal ring and GDS 1 minute, ``signoff`` 41 minutes and the project
checks 28 minutes. The flow, floorplan and settings are release 1.1's
unchanged. The clone sat outside the folder that holds the locked limits, so
``lock`` was not applicable there; run R22 compared it from the project's
own checkout and passed.

``signoff`` ended::

    SIGNOFF FAIL shannon_dds (not signed off): 27 passed; failed: slack;
    open: routing; not applicable: lock, frozen, rebuilt, levels, record

Every project check passed, and every bad input failed
(``r21_own_checks.txt``). The command exited with status 2, from the slack
group. ``make views check-views`` and ``make route-picture`` then ran in the
same clone (``VIEWS PASS``), and the closing stage was extracted and timed
at both corners (``r21_report_corner.txt``).

Setup at the slow corner
------------------------

Two endpoints miss, in the functional and BIST modes alike::

    fail setup/func/slow_1p08V_125C: -0.27852 ns (at least 0),
    u_core.u_regs.cfg_fmode[0]$_DFFE_PN0P_/Q to u_core.u_phase.frequency0[43]$_DFF_P_/D;
    2 of 6858 endpoints miss, by 0.3821 ns in all

The second endpoint is ``u_core.u_sweep.segment_end`` at -0.104 ns. Neither
path passes through the TRIGPOL logic, which adds one flop, two XOR gates and a
read-back bit inside the register file. Both moved because the whole netlist
was synthesized and placed afresh:

* ``frequency0[43]`` is the phase unit's F0 register. Its data comes from
  the FMODE select beside the log interpolators at y = 2680 um, and the
  placer put the register at y = 2003 um, 200 um further south than in
  R19. The select's last NAND2 drives 0.31 pF of wire to a buffer at the
  far end, which takes 1.77 ns for the last two cells.
* ``segment_end`` is the sweep's 48-bit add and compare, 9.3 ns of gates
  with no long wire. Its capture clock arrives 0.45 ns before the clock of
  ``rate[0]``, of which the pessimism removal gives back 0.29 ns.
* The ECO stage left -0.706 ns on its extraction. The closing stage only
  resizes cells (41 upsized) and reached -0.301 ns. A third path, the
  sweep's ``lane1[38]``, was -0.58 ns at the ECO and met after resizing.

The layout is judged with release 1.1's flow unchanged, as the groundwork
requires, so the miss stands in ``signoff/pending`` with its figure and
cause, for the power step. A buffer at the driver end of the long wire, or
keeping the phase unit's frequency registers beside the frequency band, is
the repair that the paths point to.

Against release 1.1
-------------------

==========================================  ==================  ==================
Figure                                      R19 (revision B)    R21 (revision C)
==========================================  ==================  ==================
Setup at slow                               +0.090 ns           -0.279 ns (2)
Hold, every mode and corner                 +0.052 ns           +0.065 ns
Power at the peak workload, typical         105.0 mW            105.2 mW
Static drop at peak, VDD (sign-off)         0.349%              0.482%
Static drop at 1.25 times peak (own)        0.437%              0.602%
Current density, Metal1 at 1.25 x peak      49.7%               50.1%
DAC port registers against their mean       0.118 ns            0.188 ns
ADC port registers against their mean       0.191 ns            0.476 ns
Scan port registers in shift                0.363 ns            0.383 ns
Clock-pin slew at typical                   73 ps               77 ps
DAC bus slack, slow and fast                +1.885, +3.849 ns   +1.960, +3.862 ns
Logic cells                                 57,437              57,281
Cell area                                   872,750 um2         871,788 um2
Wire length                                 3.689 m             3.680 m
Utilization of the free core (own)          44.4%               44.4%
Decap of the row area                       43.6%               43.6%
Spares                                      2.66%, 130.1 um     2.69%, 130.1 um
Four-state reset check                      986 bits            986 bits, 0 unknown
FIFO read to DAC pads                       FM 15, PM 13, AM 8  FM 15, PM 13, AM 8
==========================================  ==================  ==================

The DAC, ADC and scan port figures stay well inside their limits (0.5,
1.2 and 1.2 ns). They follow the new clock tree, which clocks the ADC
capture register ``sample[11]`` 0.48 ns after the mean of the fifteen ADC
port registers.

The worst VDD node moved. In R19 it lay in the modulation band at
(798.7, 1023.9) um with 4.19 mV. In R21 it is an antenna diode at
(795.6, 2347.4) um with 5.78 mV, 28 um from the log0 table. Three
``sg13g2_buf_8`` cells of the clock tree (``clkbuf_7_77_0_core_clk_regs``
and two leaf buffers) stand within 20 um of each other in that row, and the
worst Metal1 segment of the current-density check lies in the same row at
x = 828 um. The drop there is local. Only five grid nodes lie within
0.8 mV of the worst, against several hundred in R19, and the 0.1% and 1%
quantiles of the node voltages equal R19's to 0.02 mV. The spot is the
same one where R19's worst VSS node lay. The drop is still under a third of
the 1.6% allowed at peak.

Power moved by 0.2%, within the spread of a new layout: the clock tree has
1,327 cells against 1,243 and draws 12.82 mW against 12.30, and the
combinational logic draws 0.24 mW less.

What was not run
----------------

* ``lock`` in this clone, as above.
* The bench that sign-off ran here is the one of ``e510c83``. The bench as
  it was locked for revision C (commit ``57e61b5``) adds ``test=live`` and
  more, and run R22 ran it on this layout's netlists.
* The antenna deck without driver credit of run R20 was not run on this
  layout.
