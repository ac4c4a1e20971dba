IR drop and current density at peak load, on R16
=================================================

The core grid of the release layout (run R16, commit ``d20193c``) was
solved for VDD and VSS at the power of the peak workload and at 1.25 times
that power, by ``make ir-em`` as a project check of R16's ``make signoff``.
Each rail is fed at its five bond pads on TopMetal2, the same shapes that
sign-off's ``ir`` check feeds, with the kit's sheet and cut resistances
from the technology LEF and the supply of the typical corner, 1.2 V. The
currents of the scaled solve then go through the current-density check of
``make check-current-density``.

Workload and power
------------------

The power is sign-off's: the bench run ``test=workload`` on the final
netlist with its parasitics, mode ``func``, corner ``typ_1p20V_25C``. That
run lasts 3615 us, but only its last 10,000 cycles are the peak workload
(both lanes in log sweep, FM from the ADC, full-depth AM and full-scale
output). The bench prints their bounds as ``workload_start_ns`` and
``workload_end_ns``, the time before them loads the tables over SPI, and
``signoff/shannon_dds.toml`` takes the power over that window::

    [power]
    from_ns = "workload_start_ns"
    to_ns = "workload_end_ns"

R16's sign-off reported::

    PASS  power        5 of 5 items passed, 899 s
            note: activity is counted from 3.51376e+06 to 3.61378e+06 ns of the run's 3.61531e+06
    PASS  ir           2 of 2 items passed, 1253 s
    drop/VDD  0.34917 % (at most 1.6), 4.19 mV at clkbuf_leaf_2_core_clk (795.317, 1024.83)
    drop/VSS  0.24558 % (at most 1.6), 2.95 mV at clkbuf_7_68_0_core_clk_regs (795.317, 2350.86)

We used the whole 100 us window and did not look for a busier part inside
it. Averaged over the whole bench run, table loading included, the same
chip read 36.7 mW (run R10), which is not peak power.

========================  ======================
Figure (sign-off)         R16, workload window
========================  ======================
Window                    3513.76 to 3613.78 us
Power                     104.98 mW
In the pads               31.13 mW
In the SRAMs              21.68 mW
Core grid load            73.85 mW
Drop, VDD                 0.349%, 4.19 mV
Drop, VSS                 0.246%, 2.95 mV
========================  ======================

Static drop
-----------

The pads' own power is left out, as in sign-off, so each rail carries
73.85 mW at peak and 92.3 mW at 1.25 times peak. The solve at peak agrees
with sign-off's within 0.01 mV.

=====  ==========  ============  ==============  ============  =====  ===================================================
Rail   Worst, 1x   Worst, 1.25x  Mean, 1.25x     Of 1.2 V      Limit  Worst point at 1.25x (um)
=====  ==========  ============  ==============  ============  =====  ===================================================
VDD    4.19 mV     5.24 mV       3.94 mV         0.44%         2%     793.0, 1023.8: rows 21 um east of ``u_sram_sine0``
VSS    2.95 mV     3.69 mV       2.60 mV         0.31%         2%     793.7, 2351.6: rows 26 um east of ``u_sram_log0``
=====  ==========  ============  ==============  ============  =====  ===================================================

Both worst points lie in the standard-cell rows beside the SRAM column,
about halfway across the core (438 um from its west edge and 496 um from
its east edge), far from any pad: 840 um from the bond pad of
``pad_vdd_west_1`` and 717 um from that of ``pad_vss_west_0``. Neither is
at a die edge or over an SRAM. The drop is lowest along the east edge,
beside the east supply pads, and highest in the rows next to the SRAM
column. A warmer band runs east from ``u_sram_log0`` at about
y = 2350 um.

.. image:: ir_em_vdd.png
   :width: 300
   :alt: VDD drop at 1.25 times peak power over the die of R16

.. image:: ir_em_vss.png
   :width: 300
   :alt: VSS drop at 1.25 times peak power over the die of R16

Both maps are drawn by ``make ir-em`` (``scripts/ir_em_picture.py``) from
R16 at 1.25 times peak power. Each 10 um tile takes the largest drop of
its cell pins, the colours span the core's tiles, the magenta cross is the
worst point, and the black squares are the rail's bond pads.

Current density
---------------

The limit at 125 C is the technology LEF's DCCURRENTDENSITY AVERAGE,
derated by 0.540 from its 105 C rating as the current-density check does.
Metal2 to Metal4 carry no grid wire, only the via stacks from Metal1 to
Metal5. Every layer stays under 70% of its limit at 1.25 times peak.

=========  ==================  ===============  ==========  ========  =========================================
Layer      Limit at 125 C      Worst            Of limit    Rail      Where (um)
=========  ==================  ===============  ==========  ========  =========================================
Metal1     0.540 mA/um         0.268 mA/um      49.7%       VDD       333.4, 2710.3, a 0.44 um rail at the ring
Via1       0.216 mA/cut        0.0071 mA/cut    3.3%        VSS       820.8, 2351.2, 10 cuts
Via2       0.216 mA/cut        0.0071 mA/cut    3.3%        VSS       820.8, 2351.2, 10 cuts
Via3       0.216 mA/cut        0.0071 mA/cut    3.3%        VSS       820.8, 2351.2, 10 cuts
Via4       0.216 mA/cut        0.0078 mA/cut    3.6%        VSS       366.5, 2595.0, 24 cuts
Metal5     1.080 mA/um         0.111 mA/um      10.3%       VDD       372.1, 2629.0, 2 um strap
TopVia1    0.756 mA/cut        0.099 mA/cut     13.0%       VDD       375.2, 2629.0, 4 cuts
TopMetal1  8.096 mA/um         0.385 mA/um      4.8%        VDD       330.7, 2921.9, 10 um ring
TopVia2    5.398 mA/cut        0.265 mA/cut     4.9%        VDD       330.7, 2643.3, 10 cuts
TopMetal2  8.636 mA/um         0.663 mA/um      7.7%        VDD       330.7, 2643.3, 4 um strap
=========  ==================  ===============  ==========  ========  =========================================

The worst Metal1 segment is a follow-pin rail where it meets the west VDD
ring, 66 um above ``u_sram_hop``.

Runs
----

* ``make ir-em`` and ``make ir-em-bad`` ran as project checks of R16's
  ``make signoff``. The first ended ``ir_em PASS``. The second, with one VDD
  node of the scaled solve 3% low, ended ``ir_em FAIL`` as it should.
* ``make ir-em`` reads sign-off's report and fails when its power is not
  taken over a window, or when the core power that it solves differs from
  sign-off's.

Not checked
-----------

* The pads' own current (31.13 mW at peak), the IOVDD and IOVSS grids,
  and the metal inside the pad cells. The sources are ideal at the bond
  pads, so bond wires and package are left out too.
* Segments inside cell, macro and pad pins (700,774 of them) are not
  judged for current density. The largest, 19.45 mA, is where the bond
  pad of ``pad_vss_west_0`` meets its pad cell, and carries that pad's
  share of the rail's current.
* Dynamic drop: decap, switching current within a cycle and package
  inductance.
* Glitch power, since the activity comes from a simulation without cell
  delays.
* Other corners. The power is the typical corner's at 25 C, and the kit's
  resistances are used with no temperature coefficient.
* AC (RMS and peak) current limits and self-heating, and the SRAMs' own
  grids.

Revision C, run R21
-------------------

Run R21 solved revision C's first layout the same way, as a project check
of its ``make signoff``. Sign-off read 105.21 mW and::

    drop/VDD 0.48175 % (at most 1.6), 5.78 mV at ANTENNA_42 (795.6, 2347.38)
    drop/VSS 0.24542 % (at most 1.6), 2.95 mV at clkbuf_leaf_2_core_clk (805.877, 1496.58)

``make ir-em`` gave:

====  =====  ========  ========  =======  =====================================
Rail  Scale  Power mW  Worst mV  Worst %  Where
====  =====  ========  ========  =======  =====================================
VDD   1      74.1      5.783     0.482    (793.0, 2348.0) um, beside log0
VDD   1.25   92.6      7.229     0.602    the same
VSS   1      74.1      2.947     0.246    (810.5, 1496.4) um
VSS   1.25   92.6      3.683     0.307    the same
====  =====  ========  ========  =======  =====================================

The worst Metal1 segment carries 50.1% of its limit at 1.25 times peak, at
(828.3, 2347.4) um in the same row. The VDD figure rose from R16's 4.19 mV
at one spot. Three ``sg13g2_buf_8`` cells of the new clock tree stand within
20 um of each other in that row, five grid nodes lie within 0.8 mV of the
worst, and the 0.1% and 1% quantiles of the node voltages equal R19's to
0.02 mV. The maps of R21 are written to ``build/ir_em`` and are not
committed.
