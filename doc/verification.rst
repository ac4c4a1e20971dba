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

Figures are from run R26, on a machine that other work shared. Seconds are
CPU time in Verilator.

=================  ========================================================================  =========  =======
Run                Covers                                                                    Cycles     Seconds
=================  ========================================================================  =========  =======
``test=linear``    linear sweeps with restart, reverse and hold, both signs of rate, the     216,649    0.78
                   most negative and most positive RATE, constant frequency, PWM
``test=log``       log sweep on both lanes with 2^x tables                                   231,394    0.78
``test=hop``       list hops by DWELL and by ``trig``, FSK by the ``trig`` level             200,479    0.71
``test=modint``    internal oscillator as FM, PM and AM source, alone and together           231,029    0.77
``test=modext``    ADC as FM, PM and AM source, and a second run soon after a stop           232,719    0.89
``test=spi``       every register, the table window on every table, frames cut short and     1,035,547  3.41
                   back to back, no alias above 0x3F, frames at 5 MHz and 1 MHz, runs
                   started by a RUN write and checked from their first sample, a RUN write
                   and a stop write against a ``trig`` edge in each cycle around their
                   execution
``test=resets``    each reset alone and together, at the minimum length, from random state,  295,822    1.09
                   in mid-traffic and in each cycle of a transfer
``test=slip``      ``adc_clk`` 1.5% fast and slow, discards and repeats                      188,792    0.65
``test=bist``      BIST pass, start rejected while running, table and RUN writes rejected    62,707     0.23
                   during BIST, then SPI and FIFO clocked from ``clk`` in test mode and the
                   reset bypass
``test=workload``  the peak workload, every table loaded in full                             361,531    1.34
``test=trigpol``   TRIGPOL read-back, starts on a rising and a falling edge, TRIGPOL         29,319     0.10
                   written while armed and during a list run with ``trig`` steady high and
                   low, FSK keyed by ``trig`` low, TRIGPOL cleared by ``rst_n`` and a core
                   soft reset
``test=live``      every modulation source, PWM, ENDMODE and the allowed FMODE changes       365,065    1.31
                   switched during runs, alone and several in one write; ENDMODE with AMSRC
                   on segments of five and six samples; ENDMODE from reverse to restart
                   while the sweep runs backward; ARM stops followed by a ``trig`` start
                   3 to 9 edges later into each table mode; runs into the list started
                   from FSK by a RUN write, from a stopped and an armed engine with
                   ``trig`` held at either level, and by an ARM write with a ``trig``
                   edge 1 to 3 edges after the word; SPI and ADC soft resets under
                   a run from the oscillator, an ADC soft reset under AM from the ADC, a
                   core soft reset during a run
=================  ========================================================================  =========  =======

The twelve runs, the most that ``signoff`` allows in one bench, took 12.0 s
of CPU time in R26. The test mode part therefore shares the BIST run. The
workload prints ``FIGURE sample_rate_msps 200.0``, since 2 words per 10 ns
cycle matched the model over its 10,000-cycle window.

Writes whose sample is not known
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CTRL write during a run, and a RUN write that starts one, act at an edge
that the host cannot know to the cycle, because the request crosses from
``spi_sck`` to ``clk``. The bench then follows one copy of the model for
each edge that the interface specification allows and drops a copy at its
first DAC word that differs. A failure is reported when no copy fits. For a
CTRL write the window is the 32 edges after the word's last ``spi_sck``
edge (interface specification, Where requests meet). After it the copies
that still fit are kept, one for each state of the sweep, list and phase,
until their words differ, because a switch can show no word for a while:
AM near a zero of the wave, or ENDMODE until the next segment end. In the bench's runs the sample showed 20 edges after
that ``spi_sck`` edge for every field and every FMODE change, alone or
together, and for a change of ENDMODE each copy that fits switched there
too. A RUN write is
given 20 start edges from the word's 23rd ``spi_sck`` edge, each copy with
the written CTRL, and it started its run at the 10th.

A ``trig`` edge that restarts a run after an ARM stop is driven so that the
first synchronizer stage samples it an exact number of edges after the
word's last ``spi_sck`` edge. The core executes the write three or four
edges after that ``spi_sck`` edge, so an edge sampled one edge after it may
lie three edges before the write and be ignored. For that edge the bench
also follows a copy of the model that stays armed, and starts its run with
a second ``trig`` edge. In the RTL the write executes at the fourth edge, so
that edge was ignored, and the edges two and three edges after the word
were sampled two edges and one edge before the write.

The datapath bench (``make datapath``) instantiates ``dds_core``, probes the
FIFO read strobe and measured 15 cycles for FM, 13 for PM and 8 for AM in
runs R16, R21 and R26, the same on every sample. ``make datapath-bad`` shows it
failing on a copy of the RTL whose FIFO read register skips samples.

Mutants
-------

In run R26 the mutants check caught 30 of 30 in the whole draw and 19 of
20 in control logic, and 4 more were proved to change no output, as in runs
R16 and R22. The one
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
* The DAC words from an ADC soft reset under a source that takes the ADC
  until that source is switched away or the run stops. The interface
  specification leaves them unspecified, and ``test=live`` checks the words
  after the switch.
* FMODE changes during a run other than from list to log sweep or FSK and
  from FSK to log sweep, and writes of the other configuration registers
  during a run. The interface specification leaves their samples
  unspecified, so the host stops the run for them.
* FIFODROP against a full FIFO in functional mode, where the discard at the
  high mark keeps the FIFO from filling. The BIST run reaches it in test
  mode, with the write side on ``clk``.
* In test mode the DAC words are not compared with the model, only the
  ``dac_clk`` timing.
* A ``trig`` change in the cycles around a write that changes TRIGPOL, whose
  outcome the interface specification leaves free.
* A RUN write accepted in the same cycle as a ``trig`` start that asked for
  a second start would restart the run one cycle later. That run is the same
  at the pins as one that started one cycle later, so no test from the pins
  can see it. The sweep of ``trig`` edges in ``test=spi`` reaches that cycle.

Planted faults
--------------

``signoff``'s faults check plants thirteen patches from ``tests/cases/`` in a
copy of the project and expects each to fail:

* A logical shift in the output stage's offset add fails ``test=linear``.
* Lane phase registers with an asynchronous reset trip the SRAM wrappers'
  pin hold assertion in ``test=resets`` (sine0), which is the check for an
  asynchronous reset moving an enabled SRAM's pins.
* A FIFO read register that skips samples fails the datapath bench.
* ``interp_warm_up_kept`` plants the surviving mutant and expects
  ``make interp-unit`` to fail (see Mutants).
* ``trigpol_level_edge``, the edge detector of finding E1 that keeps the
  level with the polarity applied, fails ``test=trigpol`` at a run that
  starts with no edge at the pin.
* ``live_oscillator_stopped`` stops the oscillator while no source selects
  it, and fails ``test=live`` when FM is switched to the oscillator.
* ``live_am_gain_held`` loads the AM gain only while a source is selected.
  It fails ``test=linear`` at its first sample, since the gain is then never
  loaded, and stands for the frozen gain of finding F2.
* ``run_write_restart`` restarts a run on a RUN write while running, and
  fails ``test=spi`` where a ``trig`` edge has started the run before the
  write.
* ``ctrl_fields_split`` reads the modulation sources and PWM straight from
  CTRL, as revisions A and B do. ``test=live`` fails at the first write that
  changes FMSRC and AMSRC together.
* ``endmode_tap_early`` reads ENDMODE in linear sweep one sample early.
  ``test=live`` fails where ENDMODE and AMSRC change in one write near a
  segment end.
* ``stop_keeps_run_flags`` leaves the phase unit's valid flags of a stopped
  run in place, as revisions A and B do. ``test=live`` fails at the first
  ARM stop followed by a quick ``trig`` start into log sweep, eight edges
  before the new run's first word.
* ``restart_start_test`` judges a restart by the start's end test, as
  revisions A and B do. ``test=live`` fails where ENDMODE changes from
  reverse to restart, and the dedicated backward case fails on its own.
* ``start_reads_old_ctrl`` loads the CTRL delay line only until one edge
  after the start and reads the hop index's FMODE through its tap, as the
  first revision C layouts did. ``test=live`` fails at the first RUN write
  that starts the list from FSK, where the list begins at FSK.A. With the
  RUN writes left out, it fails on the ARM write with ``trig`` two edges
  before the write and again with it one edge before.

Coverage and gate-level simulation
----------------------------------

Run R26 measured 100% of the RTL's 728 lines and 349 branches over the
twelve runs. The synthesized netlist and the final netlist of run R26's
routed layout each passed all twelve runs from three random starts and from
all ones.

Project checks on the final layout
----------------------------------

``make signoff`` runs these after the signoff command, through
``scripts/own_checks.sh``. Each prints its figure and ends on PASS or FAIL,
and each has a bad input under ``tests/cases/`` on which it is seen to fail.
A check that cannot run fails. In run R26 every check passed and every bad
input failed, and ``signoff`` left only the routing group's top-layer rule
open (a ``tool:`` row).

=====================  =========================================================  =============================================
Check                  What it does                                               Bad input
=====================  =========================================================  =============================================
``scan-shift``         flushes random bits through all four chains of the final   a netlist with a flop skipped in chain 2 and
                       netlist at their reported lengths, with one capture cycle  chain 3's scan enable on ``test_mode``
``bist-gate``          ``test=bist`` on the final netlist from three random       a stuck bit in the shape table's SRAM model
                       starts (Verilator seeds 1, 2 and 3), BIST passes in each   (seed 1)
``reset-four-state``   Icarus from X everywhere, ``rst_n`` for 100 ns, then no    a BIST state flop with its reset tied off
                       control output or control register unknown (1,047
                       bits in run R26)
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

Earlier revisions
-----------------

Revision B's bench was revision A's with a patch applied to a copy, and
revision B's project checks ran on its metal-fixed layout with the ECO's list
of used spares. Both live at release 1.1's commit ``55b420c``, with their
figures in run record R19. Main's bench is revision B's bench with ID
0xDD53 and the changes described above, and the TRIGPOL run counts among
its twelve.
