Verification
============

The top-level testbench drives only the pins of ``shannon_dds`` and compares
every DAC word of both lanes with a SystemVerilog reference model. Both were
written from the specification and the interface specification,
independently of the RTL. The model is given the configuration and tables that the bench
wrote, the start edge and the ADC samples with their ``adc_clk`` edges, and
follows the specification's formulas and timing literally, the FIFO's
synchronizers and slot rules included. Runs start by ARM and a ``trig``
edge, so the start edge is known to the cycle.

Runs
----

Figures are from the bench of the release run R16 at commit ``d20193c``.
Seconds are CPU time in Verilator, on a machine that other work shared.

=================  =======================================================================================================================  =======  =======
Run                Covers                                                                                                                   Cycles   Seconds
=================  =======================================================================================================================  =======  =======
``test=linear``    linear sweeps with restart, reverse and hold, both signs of rate, constant frequency, PWM                                211,899  1.51
``test=log``       log sweep on both lanes with 2^x tables                                                                                  231,394  1.67
``test=hop``       list hops by DWELL and by ``trig``, FSK by the ``trig`` level                                                            200,479  1.30
``test=modint``    internal oscillator as FM, PM and AM source, alone and together                                                          231,029  1.71
``test=modext``    ADC as FM, PM and AM source, and a second run soon after a stop                                                          232,719  1.59
``test=spi``       every register, the table window on every table, frames cut short and back to back, no alias above 0x3F                  868,177  5.77
``test=resets``    each reset alone and together, at the minimum length, from random state, in mid-traffic and in each cycle of a transfer  295,822  2.15
``test=slip``      ``adc_clk`` 1.5% fast and slow, discards and repeats                                                                     188,792  1.47
``test=bist``      BIST pass, start rejected while running, table and RUN writes rejected during BIST                                       57,937   0.44
``test=workload``  the peak workload, every table loaded in full                                                                            361,531  2.19
``test=testmode``  SPI and FIFO clocked from ``clk`` in test mode, reset bypass                                                             4,930    0.04
=================  =======================================================================================================================  =======  =======

All eleven runs take 19.8 s of simulation. The workload prints
``FIGURE sample_rate_msps 200.0``, since 2 words per 10 ns cycle matched the
model over its 10,000-cycle window.

The datapath bench (``make datapath``) instantiates ``dds_core``, probes the
FIFO read strobe and measured 15 cycles for FM, 13 for PM and 8 for AM in
run R16, the same on every sample. ``make datapath-bad`` shows it failing on
a copy of the RTL whose FIFO read register skips samples.

Mutants
-------

In run R16 the mutants check caught 30 of 30 in the whole draw and 19 of 20
in control logic, and 4 more were proved to change no output. The one
survivor stops the start edge from clearing the interpolator's warm-up flag,
which lets two products of the previous run into the modulation registers.
It shows at the pins only when ``trig`` is sampled up to two edges before
the core executes an arming write, a case whose outcome the interface
specification leaves free. No test from the pins can expect either outcome
there.

The unit bench ``tb/interp_unit_tb.sv`` (``make interp-unit``) kills this
survivor. It drives ``fifo_reader`` and ``polyphase_interp`` directly from a
FIFO model whose writer moves between one sample in 3 and one in 5 cycles,
and checks every read, discard and repeat, the read register and both
modulation values against the slot rules and the interpolator formula of
the specification. Six of its nine runs start at the edge after the previous
stop, while the stopped run's products are still in the multiplier
registers, and the modulation values must then stay 0 until ``S + 3``. In
this bench's run on the RTL it checked 867 reads, 44 discards, 24 repeats
and 3,508 modulation values. ``make interp-unit-bad`` applies
``tests/cases/mutant_fifo_reader_start.patch``, which is the survivor
written out, to a copy of the RTL, and the bench then fails at ``S + 1`` of
each of those six runs. The faults check plants the same patch as
``interp_warm_up_kept`` and catches it. The mutants check counts only the
top-level bench, so it still lists the mutant as a survivor.

What the runs do not cover
--------------------------

* A request that arrives during the 16 cycles of a core soft reset. At
  20 MHz the next SPI word comes at least 800 ns later.
* The exact DAC words between an ADC soft reset and the next run.
* FIFODROP against a full FIFO in functional mode. The testmode run reaches
  it with the write side on ``clk``.
* A RUN write and a ``trig`` edge in the same cycle, configuration changes
  during a run, RATE of -2^47, SPI slower than 20 MHz.
* In test mode the DAC words are not compared with the model, only the
  ``dac_clk`` timing.
* In revision B, a ``trig`` change in the cycles around a write that
  changes TRIGPOL, whose outcome the interface specification leaves free.

Planted faults
--------------

``signoff``'s faults check plants four patches from ``tests/cases/`` in a
copy of the project. Run R16 planted the first three, and each was caught:

* A logical shift in the output stage's offset add fails ``test=linear``.
* Lane phase registers with an asynchronous reset trip the SRAM wrappers'
  pin hold assertion in ``test=resets`` (sine0), which is the check for an
  asynchronous reset moving an enabled SRAM's pins.
* A FIFO read register that skips samples fails the datapath bench.

The fourth, ``interp_warm_up_kept``, came after the release with the unit
bench of the interpolator (see Mutants). It plants the surviving mutant and
expects ``make interp-unit`` to fail, and a faults run after R16 caught it.
Revision B's configuration plants the same four, and it rebuilds the patched
copy of revision B (``make revb-sources``) before each bench fault.

Coverage and gate-level simulation
----------------------------------

Run R16 measured 100% of the RTL's 716 lines and 341 branches over the
eleven runs. The synthesized netlist and the final netlist of the routed
layout each passed all eleven runs from three random starts and from all
ones.

Project checks on the final layout
----------------------------------

``make signoff`` runs these after the signoff command, through
``scripts/own_checks.sh``. Each prints its figure and ends on PASS or FAIL,
and each has a bad input under ``tests/cases/`` on which it is seen to fail.
A check that cannot run fails. In the release run R16 every check passed
and every bad input failed, and ``signoff`` ended SIGNOFF OPEN with only the
routing group's top-layer rule open (a ``tool:`` row).

=====================  =========================================================  =============================================
Check                  What it does                                               Bad input
=====================  =========================================================  =============================================
``scan-shift``         flushes random bits through all four chains of the final   a netlist with a flop skipped in chain 2 and
                       netlist at their reported lengths, with one capture cycle  chain 3's scan enable on ``test_mode``
``bist-gate``          ``test=bist`` on the final netlist from three random       a stuck bit in the shape table's SRAM model
                       starts (Verilator seeds 1, 2 and 3), BIST passes in each   (seed 1)
``reset-four-state``   Icarus from X everywhere, ``rst_n`` for 100 ns, then no    a BIST state flop with its reset tied off
                       control output or control register unknown (985 bits
                       in run R16)
``datapath``           the 18-cycle bound from the FIFO read to the DAC pads      a FIFO read register that skips samples
``check-floorplan``    SRAM column, keep-outs, pin sides and pads per edge        sine0 moved into the east channel and turned
``gds-check``          the GDS against the database: cells, vias, seal ring       a GDS without vias, and one without seal ring
``utilization``        standard cells and SRAMs over the core, at most 60%        a core 400 um narrower
``decap``              decap area at least 4% of the rows                         every decap removed
``spares``             inputs tied, at least 1% of cell area, every cell within   one spare flop with floating inputs
                       150 um of a group
``topmetal2-spacing``  5 um between TopMetal2 lines over 5 um wide that run side  a 6 um strap 3 um from a ring
                       by side for over 50 um, rings and straps included
``pad-list``           73 pads, 9, 21, 35 and 8 per edge, each on its edge row    the ``dac_clk`` pad moved 20 um inwards
``current-density``    the grid's current at 1.25 times peak against 70% of the   currents ten times up
                       technology LEF's limits, carried to 125 C
``clock-slew``         clock-pin slew at every corner and mode against the SDC's  capacitance 40 times up
                       or Liberty's limit
``signal-layers``      no routed signal or clock wire above Metal5                one segment moved to TopMetal1
``ir-em``              static drop of VDD and VSS at the workload window's power  one VDD node of the scaled solve 3% low
                       and at 1.25 times it, against 2%
``check-views``        every hand-off view read back in a fresh run, and the      a netlist with a cell that the kit lacks, and
                       timing models against flat timing within 0.1 ps            a model arc shifted by three tolerances
=====================  =========================================================  =============================================

The level is flat, so its timing in the signoff command is the flat timing
and no separate flat-timing script exists.

The pad table of the integration notes is generated, not checked. Its
generator refuses a pad list that it cannot parse, and ``make pad-table-bad``
shows it refusing one.

Revision B
----------

Revision B's testbench is revision A's with ``eco/revision_b_bench.patch``
applied, which adds CTRL.TRIGPOL and the new ID to the bench and the model.
``make revb-sources`` applies it with the RTL patch to a copy in
``build/revb/src``, and ``make bench-revb`` runs the twelve runs of
``eco/design.json`` in CI as well as in sign-off. They are the eleven above
and one more:

================  ==========================================================  =======  =======
Run               Covers                                                      Cycles   Seconds
================  ==========================================================  =======  =======
``test=trigpol``  TRIGPOL read-back, starts on a rising and on a falling      29,319   0.194
                  edge, TRIGPOL written by an arming write and while armed
                  at both levels of ``trig`` with no start, written during a
                  list run with ``trig`` steady high and low with no step,
                  FSK keyed by ``trig`` low, TRIGPOL cleared by ``rst_n``
                  and by a core soft reset
================  ==========================================================  =======  =======

The figures are from ``make bench-revb`` at commit ``918dab0``. In that run
``test=trigpol`` checked 32,830 DAC words, the eleven runs of revision A
passed with the same cycle counts as in run R16, and all twelve took 17.7 s
of simulation.

The new run fails on revision A's RTL at the first read of ID, and on a copy
of the RTL with the edge detector of finding E1 (Design review, Revision B
plan) at a run that starts with no edge at the pin. The faults check of
revision B plants that edge detector (``revb_e1_edge_detector``, from
``tests/cases/revb_e1_edge_detector.patch``). In the development runs kept
with run record R17 the first errors were::

   read of 00 word 0: expected dd52, seen dd51
   DAC cycle 13220 sample 616: expected lane0 1f57 lane1 1f57, seen lane0 326d lane1 326d

Revision B's project checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-revb`` runs ``signoff`` on ``signoff/shannon_dds_revb.toml``
and then ``make own-checks-revb``, which runs every check of the table above
on revision B's final layout (``build/revb/flow/7_final.*``) and its sign-off
results, with its summary in ``build/signoff/revb_own``. The ECO's list of
used spares (``spares_used.tsv``) reaches the checks that count spares, and
a check that cannot read it fails. The checks differ from revision A's as
follows.

=====================  ==============================================================================
Check                  In revision B
=====================  ==============================================================================
``spares``             Ties, area, group contents and the 150 um reach are judged on the unused
                       spares alone. Used spares count as standard cells, and each of their inputs
                       must have a driver. A group that gave cells to the ECO is listed with what it
                       keeps instead of failing the contents rule.
``utilization``        Used spares count as standard cells.
``reset-four-state``   Every used spare flop is checked as a control flop besides the flops selected
                       by register name, which covers the TRIGPOL flop. The bad inputs are revision
                       A's and a copy with the reset of every used spare flop tied off, in which
                       each of those flops must be reported unknown.
``scan-shift``         Revision B's final netlist with revision A's chain report. The TRIGPOL flop
                       is in no chain and is covered by ``test=trigpol`` alone.
``bist-gate``          Revision B's final netlist with the patched bench and model.
``datapath``           Revision B's RTL copy.
``check-floorplan``    Revision A's placed database, because a metal-only change moves no cell,
                       macro or pin.
``gds-check``          Revision B's GDS against its own DEF.
``check-views``        Views in ``build/revb/views`` (Hand-off views, Revision B).
=====================  ==============================================================================

The other checks run unchanged on revision B's database, DEF and sign-off
results. The coverage, mutants and gate-level runs of revision B, and every
figure of its own checks, come from the revision B release run (run record
R19).
