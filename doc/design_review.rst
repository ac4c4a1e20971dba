Design review
=============

The plan of Shannon-DDS was reviewed before any design work, from the
requirements and the plan alone, by working concrete cases through it. The
first round gave R1 to R10. A second reading of the plan gave R11 to R13,
which were settled in the specification before the RTL was written. Each
finding below names the test or run of this project that covers it. Runs of
the top-level testbench are named by their test argument (``test=resets``
and so on).

========  ==================================================  ========  ============================================  ==============================================
Finding   Failing case                                        Severity  Fix or reason for none                        Covering test or run
========  ==================================================  ========  ============================================  ==============================================
R1        The SPI-domain reset released by a synchronizer     high      The ``spi_sck`` domain's reset is released    ``test=resets``: a register write and read-back
          clocked by ``spi_sck`` releases two bits into the             by a latch that is transparent only while     as the very first frame after ``rst_n`` and
          next frame, so the first command after a reset                ``spi_csn`` is high.                          after an SPI soft reset, at the minimum reset
          hits the wrong address.                                                                                     length.
R2        A full FIFO that drops the oldest sample moves the  high      Each side moves only its own pointer. The     ``test=slip``: ``adc_clk`` 1.5% fast, then
          read pointer from the write side and tears a                  read side discards one sample at the high     1.5% slow, every DAC word against the model,
          sample. A 50 ppm fast ADC overflows every 0.8 ms.             mark, repeats one when empty, and the write   and the sticky bits.
                                                                        side drops the newest only when full.
R3        A reset of one FIFO side alone leaves the pointer   high      A reset of either side resets both. The       ``test=resets``: ADC soft reset alone and core
          gap wrong permanently.                                        write side stays in reset until the read      reset alone in mid-stream, then external
                                                                        side is out of reset and empty.               modulation against the model.
R4        A reset of one side of the request/acknowledge      high      The toggles, their synchronizers and the      ``test=resets``: each domain's reset alone
          toggle pair replays the held command or stalls                core's request detector are reset by          after an odd and an even number of commands,
          the SPI side.                                                 ``rst_n`` alone (see R11). A core soft reset  and asserted in each cycle of an SPI-to-core
                                                                        acts after its acknowledge.                   transfer.
R5        BIST started while the datapath reads the SRAMs:    high      BIST start only with the engine stopped and   ``test=bist``, and the assertion in each SRAM
          accesses around an ``A_BIST_EN`` change, March                not armed, else dropped with BISTREJ. Table   wrapper that no access falls in the cycle
          patterns at the DAC, and table writes lost                    access dropped during BIST with TBLERR.       before or after an ``A_BIST_EN`` change. BIST
          without a flag.                                               Guard cycles around every ``A_BIST_EN``       pass and an injected fail on the final netlist
                                                                        change.                                       (``make bist-gate``, ``bist-gate-bad``).
R6        MISO launched on the falling edge leaves 5 ns for   medium    MISO is launched on the rising edge one bit   Sign-off timing of ``spi_miso`` in func and
          the pad into 5 pF, which fails or passes by                   ahead (a 30 ns path) through a 16 mA pad.     bist at the slow and fast corners, after
          0.5 ns.                                                       The host hold time is in the interface        routing. ``test=spi`` reads at 20 MHz.
                                                                        specification.
R7        Up to 29 east outputs switch together on one I/O    medium    Two I/O supply pairs on the east edge and     The floorplan check (pads per edge, supply
          supply pair.                                                  the weakest DAC pad that meets 4.5 ns.        pads among the DAC bits) and the DAC bus
                                                                                                                      timing at placement, then at sign-off.
R8        Six SRAMs in one west column and 13 ADC pads do     high      West pads at explicit locations, band         The floorplan run with ``make check-floorplan``
          not fit the 2730 um core.                                     heights from the real SRAM column, ADC bits   (pin sides, keep-outs, east channel, macro
                                                                        crossing the column on Metal5.                orientation) and the ADC input timing at the
                                                                                                                      slow corner after placement.
R9        Spares on a 200 um grid leave cells 200 um away     medium    A pitch of at most 150 um measured as         ``make check-spares`` on the final layout.
          along routed distance.                                        Manhattan distance, grid points moved off
                                                                        the SRAMs.
R10       No run-time budget: full table loads in every run   medium    A cycle budget per run, full tables only in   The bench's run times in the sign-off report,
          take too long for gate-level simulation and                   ``test=workload`` and ``test=spi``.           all runs together under 40 s.
          mutants.
R11       After power-up, an SPI soft reset written as the    high      The toggles, their synchronizers and the      ``test=resets``: an SPI soft reset as the
          first command clears the request toggle while the             core's request detector are reset by          first command after ``rst_n``, then a check
          acknowledge stays 1, and nothing clocks the                   ``rst_n`` alone and never by a soft reset.    that no register changed and TBLADDR did not
          reload, so the core executes a request that                                                                 move, and the same after an even count.
          nobody sent.
R12       An asynchronous reset during SRAM reads moves the   high      The flops that drive SRAM enables, address    ``test=resets``: core soft reset and ``rst_n``
          address and enable pins inside the setup and                  and data have no asynchronous reset, so a     in the middle of a run, then the tables read
          hold window of an enabled SRAM.                               reset clears the enables at the next edge.    back over SPI, and the assertion in each SRAM
                                                                        The tables are undefined after ``rst_n`` and  wrapper that no pin of an enabled SRAM moves
                                                                        kept over a core soft reset.                  between clock edges, seen to fail on a
                                                                                                                      planted asynchronous reset.
R13       A reader started during BIST reads March data and   high      From BIST acceptance to its last guard        ``test=bist``: RUN, ARM and ``trig`` during
          drives test patterns to the DAC.                              cycle, RUN and ARM writes are dropped with    BIST, then RUNREJ and the offset code at the
                                                                        RUNREJ, ``trig`` starts nothing, and the      pads checked.
                                                                        pads show the offset code.
========  ==================================================  ========  ============================================  ==============================================

Findings that needed the layout
-------------------------------

The routed layout of the release run R16 and its sign-off cover the findings
whose test is a layout figure. Every figure below is from run R16.

* R5: the BIST run passes on the final netlist (``make bist-gate``), and
  fails on a stuck bit in the shape table's SRAM model
  (``make bist-gate-bad``).
* R6: ``spi_miso`` is timed by sign-off in func and bist at the slow and
  fast corners against its 20 ns budget, with +22.492 ns of slack at the
  slow corner and +26.747 ns at the fast one.
* R7: the floorplan check holds two I/O supply pairs among the DAC bits, and
  the DAC bus meets its 4.5 ns output delay with +1.885 ns of slack at the
  slow corner and +3.849 ns at the fast one. The switching current itself
  is an estimate from the load and the pads' Liberty edges (Integration
  notes, East edge switching current), not a simulation.
* R8: the SRAM column, keep-outs and pin sides pass ``make check-floorplan``
  on the frozen outline, and the ADC bits that cross the column meet their
  18 ns budget with +15.468 ns of slack at the slow corner.
* R9: the spare groups stand on a 140 um grid with points moved out of the
  SRAM keep-outs, and ``make check-spares`` finds every cell within 130 um
  of a group on the final layout.

Revision B plan
---------------

Revision B adds CTRL.TRIGPOL and a new ID as a metal-only change on the final
database of revision A (specification, Trigger polarity). Its plan was
reviewed in the same way and gave E1 to E5.

========  ==================================================  ========  ============================================  ==============================================
Finding   Failing case                                        Severity  Fix or reason for none                        Covering test or run
========  ==================================================  ========  ============================================  ==============================================
E1        With ``trig`` resting low, one CTRL write of ARM    high      The edge detector compares the raw            ``test=trigpol``: TRIGPOL written while armed
          and TRIGPOL flips the polarized level while the               synchronized levels and applies TRIGPOL to    and during a list run, with ``trig`` steady
          edge register holds 0, so a run starts with no                both samples, with one more XOR2. The         high and low, starts no run and steps no list,
          edge at the pin. The same write during a list run             polarized present level alone is the FSK      against the model. The run fails on a copy of
          with LISTTRIG steps the list.                                 key.                                          the RTL with the E1 edge detector.
E2        Copying the fan-in cones of the changed registers   high      A script edits revision A's database at nets  The revision B release run (run record R19):
          takes the whole read mux and the list logic, far              found by query: two XOR2, a spare scan flop   the spare count before routing, each used
          more spares than the nearby groups hold, because              with a MUX2 hold, one address decode and a    spare with its distance, and equiv and rtl on
          synthesis folded the ID constant into the read                MUX2 on each changed read-data bit, twelve    revision B.
          mux.                                                          spares in all. Usable spares near the
                                                                        register file are counted before routing,
                                                                        and equiv holds the result to revision B's
                                                                        resynthesized netlist.
E3        The flow's ECO procedures destroy the whole wire    high      New wiring is spliced into revision A's DEF,  The revision B release run (run record R19):
          of each changed net, route up to Metal5 and insert            with every unchanged net held as special      the frozen check with base_layers and Metal4
          antenna diodes, so the frozen check fails on the              wiring, and new and short changed nets are    and above held, and the GDS layer comparison
          held layers and on base_layers.                               routed on Metal1 to Metal3. The long          listing only Metal1 to Metal3, Via1 and Via2.
                                                                        ``trig_level`` wire is kept (see below). An
                                                                        antenna is cured by a layer change, not a
                                                                        diode, and fill is cleared only along the
                                                                        new wires.
E4        The spare check finds spares by name and fails any  medium    The ECO writes the list of the spares that    ``make own-checks-revb`` with that list
          input that no tie holds, and it counts used spares            it used. Revision B's checks judge only the   (``spares``, ``utilization``, and
          as spares. The four-state reset check selects                 unused spares, count the used ones as logic   ``reset-four-state`` with its bad case) in the
          flops by RTL name and misses the TRIGPOL flop.                and add every used spare flop to the reset    revision B release run (run record R19).
                                                                        check.
E5        The mask list compares revision B with a rebuilt    medium    A digest of each layer of release 1.0's GDS   The record of release 1.1, the revision B
          revision A GDS, which can differ from what the                was recorded from run R16 before the GDS      release run (run record R19).
          foundry received (seal ring, streaming, fill after            stage changed. A rebuilt revision A GDS
          the DEF).                                                     serves as the baseline only if every layer
                                                                        matches (``make gds-layers``, seen to fail
                                                                        by ``make gds-layers-bad``).
========  ==================================================  ========  ============================================  ==============================================

The make targets that cover E2 to E5 (``make signoff-revb``,
``own-checks-revb``, ``gds-layers``) belong to revision B's build and stay at
release 1.1's commit ``55b420c``. Main builds revision C, where E1 is
covered as ordinary RTL by ``test=trigpol`` and the planted fault
``trigpol_level_edge``.

The trig level wire
~~~~~~~~~~~~~~~~~~~

The implementation departs from the wording of the plan on where the E1 fix
meets the kept ``trig_level`` wire. In the netlist of revision A,
``u_core.trig_level`` is the synchronizer output. A short branch takes it to
the level buffer that feeds the FSK key and the edge gate, and a long wire
with a piece of Metal4 takes it to the D pin of ``trig_last``. Because
``trig_last`` must keep the raw level (E1), the new XOR2 is placed between
the synchronizer output and the level buffer:

* The long wire stays on the synchronizer output and still carries the raw
  level to ``trig_last``.
* The short branch to the level buffer is cut.
* The XOR2 output reaches the buffer over a new short net
  (``eco_trig_level``).

The net named ``u_core.trig_level`` in the layout of revision B therefore
carries the raw level, which the RTL of revision B calls ``trig_sync``. The
polarized level that the RTL calls ``trig_level`` is the new short net.

Revision C plan
---------------

Revision C is a new mask set with revision B's function and ID 0xDD53, built
from the RTL, that recovers power at the peak workload. It comes in two
steps: the groundwork (function, builds, a first layout and a power
breakdown) and the power step, with the top-level testbench locked between
them. Its plan was reviewed in the same way and gave F1 to F5. Until the
power step lands, the rows of F2 to F5 name what the groundwork already
covers and what the power step must cover.

========  ==================================================  ========  ============================================  ==============================================
Finding   Failing case                                        Severity  Fix or reason for none                        Covering test or run
========  ==================================================  ========  ============================================  ==============================================
F1        The expected ID lives in the bench file, not in     high      The groundwork takes revision B's runs and    All twelve runs pass on revision C's RTL and
          the model. A bench locked at revision B reads                 ID 0xDD53 into the bench, and only that       in gate-level simulation with ID 0xDD53 (runs
          0xDD53 on revision C and fails the spi, resets,               bench is locked before any power change.      R21 and R22), then ``signoff run --only
          bist and trigpol runs on RTL and netlist.                                                                   lock,design,bench`` on the locked files.
F2        Registers with no reset and no load enable (hop     high      A unit's gate stays open while its domain is  Groundwork: ``test=live`` switches every
          and oscillator read enables, the oscillator's                 in reset and for its pipeline depth after     modulation source, PWM, ENDMODE and FMODE
          output, the AM gain) reach their idle values only             its use ends. Otherwise only registers that   during runs and soft-resets each domain during
          by being clocked. Gated after reset they stay                 already hold under a load enable are gated.   a run, against the model, and fails on the
          unknown, and a CTRL write that turns AM off                   The breakdown lists those registers per       planted faults ``live_oscillator_stopped`` and
          mid-run freezes the last gain.                                unit.                                         ``live_am_gain_held``. ``make power-breakdown``
                                                                                                                      lists the registers (run R21). Power step:
                                                                                                                      the four-state check and gate-level runs from
                                                                                                                      all ones on the gated netlist.
F3        Sign-off's window keeps the sweep, log,             high      The power target is set lever by lever from   Groundwork: ``make power-breakdown`` on run
          interpolator, depth and oscillator busy, so a                 a measured breakdown of revision C's first    R21 by class and unit, at the peak and for
          gate saves little there, and sign-off leaves                  layout, with a continuous-wave figure beside  a continuous wave, agreeing with ``signoff``'s
          glitches out.                                                 it.                                           power. Power step: each lever's trial with
                                                                                                                      ``signoff run --only power``.
F4        The worst path starts in the register file, and a   medium    CTRL's mode fields and near-critical launch   Power step: ``make report-corner`` after the
          gate in its launch clock adds insertion that the              registers stay ungated, or their gated        tree and on the final layout, and setup at
          tree balances coarsely. The FIFO read select's                branch is tapped earlier. Hold delay goes     slow of at least +0.090 ns in ``signoff``.
          hold cells come from a short branch into                      only on the short branch into ``sample[]``.   The breakdown of run R21 lists today's hold
          ``sample[]``.                                                                                               cells and their paths.
F5        A multiplier structure swapped after synthesis      medium    The structure is chosen from trial runs and   Power step: ``signoff run --only equiv,rtl``
          leaves equivalence to prove 38 multipliers across             fixed in the RTL or in synthesis.             on the trial, with no undecided multiplier
          two structures.                                                                                             point.
========  ==================================================  ========  ============================================  ==============================================
