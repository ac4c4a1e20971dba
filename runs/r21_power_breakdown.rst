R21 power breakdown: where revision C's first layout spends its power
=====================================================================

``make power-breakdown`` ran on run R21's final layout, with sign-off's
typical-corner libraries, its extraction, port loads and activity, at
commit ``c91c5e8`` and again at ``6a1143d``, with the same tables. The full
report is ``r21_power_breakdown.txt``, written by
``scripts/power_breakdown.py`` from the two timer sessions of
``scripts/power_breakdown.tcl``. It has two windows:

* peak: sign-off's own window of ``test=workload`` (log sweep on both lanes,
  FM from the ADC, full AM from the oscillator, full-scale output), 10,000
  cycles from 3,513,765 ns;
* cw: 4,000 cycles of ``tb/cw_workload_tb.sv`` on the final netlist, both
  lanes at one fixed frequency of about 14.2 MHz, no sweep, no modulation,
  AMPL 0xFFFF and OFFSET 0. The bench checks every DAC word against the
  model (337,814 words, 0 errors) and reads its activity back from a SAIF.

The peak total equals sign-off's ``power_mw`` (105.212 mW, -0.000%). The
same SAIF path run on the workload itself (``make power-workload-check``)
gave 105.220 mW, +0.008% against sign-off's activity, with every pin within
one toggle of sign-off's count, so the CW figures rest on the same method.
That check ran again with the bench as it was locked for revision C and gave
the same +0.008%.

By class
--------

=============================================  ========  ========
Class (mW)                                     Peak      CW
=============================================  ========  ========
Clock network, flops' clock pins included      24.177    25.793
Sequential, the rest of the flops              6.656     1.856
Combinational                                  21.520    6.635
SRAM macros                                    21.674    21.635
Pads                                           31.134    47.868
Fill, decap and antenna diodes (leakage)       0.051     0.051
Total                                          105.212   103.838
=============================================  ========  ========

The clock network is 1,327 tree cells (12.819 mW, sign-off's clock group)
and the clock pins of 3,309 registers (11.358 mW at peak). The clock-pin
share is each register's internal power in a second evaluation with every
other pin of every register held at zero activity. Internal, switching and
leakage parts of each row are in the full report. The CW window draws
nearly as much as the peak: the pads toggle more at full scale and 14 MHz
(47.9 mW), and the clock, the SRAMs (read every cycle of a run, as the
specification requires) and the clock pins do not depend on the workload.

By unit
-------

=====================  =======  =====  ========  ========
Unit                   Cells    Flops  Peak mW   CW mW
=====================  =======  =====  ========  ========
pads                   259      0      31.134    47.868
u_interp               22,154   712    15.751    4.319
clock network          1,331    0      12.819    12.819
u_sram_sine0           368      32     5.380     5.490
u_sram_sine1           312      33     5.274     5.362
u_depth                16,115   384    4.596     1.689
u_output               8,523    128    4.148     3.768
u_sram_hop             423      48     4.058     4.043
u_sram_log0            253      32     3.056     2.791
u_sram_shape           217      16     2.997     2.776
u_sram_log1            248      33     2.968     2.800
u_regs                 3,270    529    2.655     2.710
u_phase                2,706    184    1.929     1.565
u_sweep                3,478    194    1.883     0.845
u_log1                 1,464    147    1.481     0.638
u_log0                 1,428    147    1.331     0.637
u_p2a0 and u_p2a1      3,405    126    1.667     1.871
spares                 1,260    140    0.590     0.590
u_hop                  776      91     0.497     0.484
u_osc                  472      48     0.363     0.209
u_fifo, u_fifo_reader  880      154    0.413     0.398
=====================  =======  =====  ========  ========

A cell named from an instance belongs to it. Synthesis is flat, so every
other cell takes the unit of the registers, SRAMs or clock cells that its
output reaches through the fewest cells, and 687 cells that reach two units
equally stand in a shared row (0.051 mW). The smaller rows (fill and decap,
the BIST controller, the ADC capture, the SPI side, the reset synchronizers
and scan lockup latches) draw 0.17 mW together at peak and are in the full
report.

Idle enable flops and unheld registers
--------------------------------------

A flop with a load enable counts as idle when its output never changes in
the window. That overstates what a gate can stop, since a flop that reloads
its own value also looks idle, and a gate saves only the clock pin's power.

======================  ==========  ========  ============  ========
Window                  Idle flops  mW        Clock pins    Share
======================  ==========  ========  ============  ========
peak                    621         2.513     2.451 mW      2.4%
cw                      871         3.265     3.229 mW      3.1%
======================  ==========  ========  ============  ========

At peak 504 of the 621 are the register file's configuration and request
registers, 39 the hop unit's dwell count and read address, 34 the SPI
side's, 20 the oscillator's phase and 19 the BIST controller's. In the CW
window the interpolator's delay line (144), the FIFO words (97) and most
of the sweep (75) join them.

The registers that hold neither a reset nor a load enable reach their idle
value only by being clocked (design review F2). The layout has 104 of them,
1,822 flops that draw 11.64 mW at peak. They are the multiplier product
registers of the interpolator (534 flops) and of the depth stage (320), the
pipelines of the phase, log, phase-to-amplitude and output units, the
sweep's lane registers, the SRAM wrappers' read-data and hold registers,
the hop unit's frequency and read enable, the oscillator's read enable and
the ADC capture register. Both lists, by unit and by register, are in the
full report.

Repair
------

* Hold delay cells: 379 (375 ``sg13g2_dlygate4sd3_1``), 6,274 um2 and
  0.055 mW at peak. The largest groups sit between the ADC input pads and
  ``u_adc_capture.sample`` (79 cells), on the register file's table write
  data into the SRAMs, and on the FIFO reader's logic into
  ``u_fifo_reader.sample`` (19 cells, finding F4).
* Cells that repair upsized against the synthesized netlist: 302 of 57,282
  that kept their names, 0.49 mW among them. Putting them back to their
  smallest drive would give 0.038 mW.
* Every cell at the smallest drive of its function, timing ignored, would
  give 7.97 mW (7.6%) at peak and 7.57 mW in the CW window. 840 cells held
  by dont_touch (the spares) were left as they are.
* Placement repair buffers (``place*``, 5,975 cells) draw 4.27 mW.

Multipliers
-----------

The cone of a group is every cell in the fan-in of its product registers,
back to registers, SRAMs and ports, so it includes the adder that feeds a
product register.

===================  ==========  ========  ==============  ========
Group                Cone cells  Area um2  Peak cone mW    CW mW
===================  ==========  ========  ==============  ========
interpolator         17,494      167,783   9.078           1.125
log interpolation    1,421       13,472    0.658           0.000
phase to amplitude   2,426       23,632    0.651           0.806
depth                14,898      143,436   2.493           0.003
output stage         7,939       77,752    3.229           2.629
===================  ==========  ========  ==============  ========

The product registers draw another 3.83 mW (interpolator) and 1.15 mW
(depth) at peak.

What each lever can take inside the peak window
-----------------------------------------------

==================================  =====================================================
Lever                               At most, peak window
==================================  =====================================================
Clock gating                        2.45 mW, the clock pins of the 621 idle enable flops,
                                    less the gates' own power
Multiplier structure                16.1 mW is all the multiplier cones draw; a structure
                                    saves only part of it, and glitches are not counted
Downsizing                          7.97 mW with every cell at its smallest drive and
                                    timing ignored, 0.038 mW for the cells that repair
                                    upsized
Hold cells                          0.055 mW
==================================  =====================================================

The clock network's tree cells (12.8 mW) and the SRAMs (21.7 mW) do not
move with these levers, and the pads (31.1 mW) are set by the board load.

Bad inputs
----------

``make power-breakdown-bad`` refuses the CW window moved 1 us past the end
of its SAIF::

    POWER BREAKDOWN FAIL: the SAIF ends at 1689470.0 ns, the window at 1690470.0 ns

and a peak window whose activity file was cut to its first 20,000 lines::

    POWER BREAKDOWN FAIL: window peak: 194856 of 214800 pins have no activity from the window

Not covered
-----------

* Glitch power, as in sign-off: the activity comes from zero-delay
  simulation.
* The clock-pin share follows the library's state-dependent tables, so the
  CW window shows more clock-pin power (12.97 mW) than the peak (11.36 mW),
  because fewer outputs change.
* About 15 registers of the netlist match no RTL register name, because
  synthesis renames and merges some. They are listed in the report. Where
  the RTL listing merges equal registers, the name it keeps can change from
  one run of the script to the next (``gain0`` or ``gain1``), with the same
  bits.
