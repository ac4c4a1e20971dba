Shannon-DDS specification
=========================

Shannon-DDS is the sweep and modulation engine of a bench arbitrary and
function generator. It is one IHP SG13G2 chip with a pad ring. The core runs
at 100 MHz and writes two 14-bit samples per cycle to an external DAC, which
gives 200 MSa/s. Lane 0 carries the even samples and lane 1 the odd samples
of one output stream. The design is laid out flat as one level,
``shannon_dds``, with the logic inside the pad ring in ``dds_core``. It holds
about 58,000 logic cells and six SRAMs. The first estimate of about 32,000
cells did not allow for a kit without a full adder cell (see Core width).

The ports, pads, SPI framing and register map are given in the interface
specification.

Release 1.0 is revision A. Revision B is a metal-only change of it that adds
the trigger polarity bit CTRL.TRIGPOL (see `Trigger polarity`_) and reads its
own ID. Revision C is a new mask set with revision B's function, built from
the RTL in one flow, and reads ID 0xDD53. The revisions are otherwise the
same.

Conventions
-----------

* Words are unsigned unless called signed. Signed words are two's complement.
* ``x[h:l]`` is a bit field, ``mod 2^n`` keeps the low ``n`` bits, and
  ``>>>`` is an arithmetic shift right, which rounds towards minus infinity.
* An edge is a rising edge of ``clk``. A register written "at edge e" holds
  its new value from edge ``e`` until the next edge. Figures in cycles count
  ``clk`` edges.
* Sample ``n`` is the ``n``-th lane pair of a run, counted from 0. Its lane 0
  word is output sample ``2n`` of the stream and its lane 1 word is ``2n+1``.

Run control
-----------

The engine is stopped after reset. While it is stopped the DAC pads show the
offset code (see `Output stage`_), every table reader is idle and the tables
can be loaded over SPI.

A run starts at the start edge ``S``:

* Writing CTRL with RUN set starts a run at the edge after the core executes
  the write. The host cannot see that edge to the cycle.
* Writing CTRL with ARM set and RUN clear arms the engine. The run then
  starts on the next active edge of ``trig``. If the first edge that samples
  ``trig`` at its active level is ``t``, then ``S = t + 3``. ``trig`` must
  stay active and then inactive for at least two ``clk`` periods each.

A run stops at the edge at which the core executes a write of CTRL with RUN
clear, or at a core reset. ARM in the same write arms the engine again. The
DAC pads show the offset code from the next edge on. The configuration
registers are read while the engine runs, so a write to them during a run
takes effect within a few cycles, at a sample that is not specified, except
RATE, which takes effect at the next start. The host must change them only
while the engine is stopped. The exception is a CTRL write of the modulation
sources, PWM or ENDMODE, or of FMODE from list to log sweep or FSK or from
FSK to log sweep. It takes effect at one sample, within a window that the
interface specification gives (Where requests meet), and the phase, sweep,
list and oscillator run on.

While the engine runs, every table is read every cycle, whatever the mode,
so that the supply current does not depend on the mode. This is also the
peak workload's condition.

Trigger polarity
~~~~~~~~~~~~~~~~

In revision A ``trig`` is active high and its active edge is the rising
edge. Revision B adds CTRL.TRIGPOL, and revision C keeps it. At 0, its reset
value, ``trig`` acts as in revision A. At 1 the low level is active and the
falling edge is the active edge, for the start of an armed run, the list
step and the FSK key alike. ``rst_n`` and a core soft reset clear TRIGPOL.

The edge detector keeps the synchronized level ``y`` of ``trig`` as it comes
from the pad and applies the TRIGPOL value ``P`` that the core holds to both
the present and the previous sample. The active level is ``y[e] xor P``,
and an active edge is seen at edge ``e`` when ``y[e] xor P`` is 1 and
``y[e-1] xor P`` is 0. A write that changes TRIGPOL is therefore never an
edge by itself, whatever the level of ``trig``. The FSK key is the active
level, so a change of TRIGPOL during an FSK run swaps the key at a sample
that is not specified, like any configuration write during a run.

Frequency source
----------------

Frequency words are 48 bits. One step of the phase is ``F / 2^48`` of a
cycle of the waveform at 200 MSa/s, so a frequency word ``F`` gives
``F * 200 MHz / 2^48``. Each sample ``n`` has two lane frequencies
``f0[n]`` and ``f1[n]``, chosen by CTRL.FMODE.

Sweep unit
~~~~~~~~~~

The sweep unit holds the accumulator ``A`` (48 bits), the signed rate ``R``
(48 bits) and the direction flag ``D``. At ``S`` it loads ``A = START``,
``R = RATE`` and ``D = forward``. For sample ``n`` the lane values are
``a0[n] = A[n]`` and ``a1[n] = (A[n] + R[n]) mod 2^48``.

After each sample the unit computes ``N = A[n] + 2 R[n]`` exactly (``A``
taken as unsigned and ``R`` as signed, in at least 50 bits). The bound is
``B = STOP`` while ``D`` is forward and ``B = START`` otherwise. ``N`` passes
the bound if ``R[n] > 0`` and ``N > B``, or ``R[n] < 0`` and ``N < B``. A
rate of zero never passes. If ``N`` does not pass, ``A[n+1] = N mod 2^48``
and ``R`` is kept. If it passes, the segment ends and CTRL.ENDMODE decides:

============  ===========================================  ================
ENDMODE       ``A[n+1]``                                   ``R[n+1]``, ``D``
============  ===========================================  ================
0, restart    ``START``                                    ``R[n]``, kept
1, reverse    ``A[n]``                                     ``-R[n]``, toggled
2, hold       ``A[n]``                                     0, kept
3             as 2                                         as 2
============  ===========================================  ================

A constant frequency is a linear sweep with RATE 0.

Linear sweep
~~~~~~~~~~~~

With FMODE 0 the lane frequencies are the lane values:
``f0[n] = a0[n]`` and ``f1[n] = a1[n]``.

Log sweep
~~~~~~~~~

With FMODE 1 the accumulator is an exponent ``X`` in the format 6.42
(integer part in ``X[47:42]``). Each lane ``l`` converts ``x = al[n]``
through its 256x32 log table (``log0`` for lane 0 and ``log1`` for
lane 1):

* ``e = x[47:42]``, ``i = x[41:34]``, ``u = x[33:24]``.
* The entry ``log_l[i]`` holds the mantissa ``m = entry[31:12]`` (20 bits, in
  units of ``2^-20``) and the slope ``d = entry[11:0]`` (12 bits, unsigned, in
  units of ``2^-19``).
* ``mi = m + ((d * u) >> 9)`` (21 bits) and ``M = 2^20 + mi``.
* ``fl[n] = ((M << e) >> 20) mod 2^48``.

For ``2^x`` the host loads ``m = round(2^20 * (2^(i/256) - 1))`` and ``d`` as
half the difference to the next entry, rounded (the entry after 255 counts
as ``2^20``). The step reaches 5675 at the top of the table, so the slope is
stored at half the mantissa's resolution to fit 12 bits. Any other contents
are used as loaded.

List hops
~~~~~~~~~

With FMODE 2 both lanes use one entry of the 256x48 hop table:
``f0[n] = f1[n] = hop[k[n]]``. The index ``k`` is LIST.FIRST at ``S``. At
each hop it becomes LIST.FIRST if it equals LIST.LAST, and
``(k + 1) mod 256`` otherwise, so a FIRST above LAST runs through 255 and 0.

* With CTRL.LISTTRIG clear, each entry lasts DWELL samples. A DWELL below 4
  acts as 4.
* With CTRL.LISTTRIG set, the index advances once for each active edge of
  ``trig``. If the first edge that samples ``trig`` active is ``t``, the new
  index holds from the sample ``n`` with ``T[n] = t + 9`` on (``T`` is defined
  in `Phase unit`_). Trigger edges at least 4 cycles apart are each counted.
  DWELL is not used. An edge with ``t`` from ``S - 3`` to ``S - 1`` steps
  the list from sample 0 or is ignored. The order is free, since the host
  cannot see ``S``.

FSK
~~~

With FMODE 3 the key is the level of ``trig``. Sample ``n`` uses
``hop[FSK.B]`` if the first synchronizer stage sampled ``trig`` at its active
level (low with TRIGPOL set) at edge ``T[n] - 7``, and ``hop[FSK.A]``
otherwise. Both lanes use the same entry.

The hop unit keeps the entries for the current and the next key in
registers, so a hop takes effect a fixed number of cycles after its key.

Modulation sources
------------------

FM, PM and AM each choose a source (off, internal oscillator or ADC) and
have their own depth. The sources give a signed 16-bit modulation value for
each lane at every edge, ``mod_l[e]``. Before the modulation register has a
value from the run, it is 0: ``mod_l[e] = 0`` for ``e < S + 3``. With the
source off the value is 0.

Internal oscillator
~~~~~~~~~~~~~~~~~~~

The oscillator phase ``O`` (32 bits) is 0 at ``S`` and steps by OSCFREQ at
every edge, so after edge ``S + k`` it holds ``k * OSCFREQ mod 2^32``. The
1024x16 shape table is read at ``O[31:22]`` and its entry is a signed 16-bit
value. Both lanes use it: ``mod_l[S + k + 3] = shape[O_k[31:22]]``.

ADC capture and FIFO
~~~~~~~~~~~~~~~~~~~~

``adc_data`` is captured on every rising edge of ``adc_clk``. The ADC's
code is offset binary, and the capture register inverts bit 11 to give a
signed 12-bit sample. On the following rising edge of ``adc_clk`` the sample
is written into the asynchronous FIFO, which has 8 entries and Gray-coded
4-bit pointers. After its reset the write side writes on every rising edge
but the first, each time the sample captured on the edge before. Each side
moves only its own pointer, and each pointer reaches the other side through
a two-stage synchronizer.

The write side writes every sample unless it sees the FIFO full (its own
pointer 8 ahead of the synchronized read pointer). It then drops the newest
sample and flags a write drop (STATUS.FIFODROP).

The read side works in slots of four cycles. The slot edges are ``S``,
``S + 4``, ``S + 8`` and so on. At a slot edge the level ``L`` is the
synchronized write pointer minus the read pointer, both as they were before
the edge. While the engine is stopped, and at ``S`` itself, the read side
sets its pointer to the synchronized write pointer at every edge, so the
FIFO drains. At ``S`` the read side becomes unfilled, its last-sample
register ``x`` is cleared to 0 and nothing is read. The rules below apply at
the later slot edges.

* Unfilled: if ``L >= 4`` it becomes filled and reads one sample into ``x``.
  Otherwise ``x`` is kept.
* Filled, ``L >= 6`` (high mark): it reads two samples and keeps the second
  in ``x``, and flags a discard (STATUS.FIFODISCARD).
* Filled, ``L = 0``: ``x`` is kept and a repeat is flagged
  (STATUS.FIFOREPEAT).
* Filled otherwise: it reads one sample into ``x``.

The write side sees the read pointer two to three samples late, so at a
true level of 6 it already sees the FIFO full. The high mark of 6 lets the
read side discard before the write side has to drop.

A read at a slot edge ``E0`` loads the FIFO read register at ``E0``. In
every case the delay line of the interpolator then takes ``x`` as its newest
sample ``z[0]``, with ``z[1]`` to ``z[TAPS-1]`` the samples of the previous
slots. The delay line is all 0 at ``S``.

Polyphase interpolator
~~~~~~~~~~~~~~~~~~~~~~

The interpolator raises the 25 MSa/s ADC stream by 8 to 200 MSa/s. Its
prototype filter has ``8 * TAPS`` coefficients ``h[j]``, signed 16 bits,
each polyphase branch summing to about ``2^15``. ``TAPS`` is a parameter of
the RTL from 12 to 32. The coefficients are constants from the committed
generator script (a windowed-sinc low-pass with its cut-off at the input
Nyquist frequency), and the generated package is part of this
specification. The filter is linear in phase, so its group delay is
``(8 TAPS - 1) / 2`` output samples at 200 MSa/s.

For the slot edge ``E0`` and ``k = 0 .. 3``, the modulation values at edge
``E0 + 3 + k`` are::

    acc_l = sum over i = 0 .. TAPS-1 of h[8 i + 2 k + l] * z[i]
    mod_l[E0 + 3 + k] = sat16((acc_l + 2^10) >>> 11)

where ``sat16`` clips to -32768 .. 32767. ``z`` is the delay line after the
slot edge ``E0``.

Depth
~~~~~

For each lane, with ``m`` the modulation value of the path's source:

* FM: ``fm = m * FMDEPTH`` (signed 16 by unsigned 32, exact in 48 bits).
* PM: ``pm = (m * PMDEPTH) << 16`` (signed 16 by unsigned 16, as a 48-bit
  phase offset).
* AM: ``g = 32768 + ((m * AMDEPTH) >>> 16)``, a gain from 0 to 65534 in
  units of ``2^-15``.

With the source off, ``fm = pm = 0`` and ``g = 32768``.

Phase unit
----------

``T[n]`` is the edge at which the phase unit loads the lane phases of sample
``n``. It is ``S + n + 3`` in linear sweep and ``S + n + 8`` in log sweep,
list and FSK, since those modes pass through a table.

The lane frequencies with FM are::

    F0[n] = (f0[n] + fm_0) mod 2^48,  fm_0 from mod_0[T[n] - 4]
    F1[n] = (f1[n] + fm_1) mod 2^48,  fm_1 from mod_1[T[n] - 4]

The phase unit keeps ``P``, the phase of the last lane 1 sample, which is 0
before sample 0::

    p0[n] = (P + F0[n]) mod 2^48
    p1[n] = (P + F0[n] + F1[n]) mod 2^48
    P     = p1[n]

This three-operand add is the loop that must close in one cycle. PM is added
after the loop: ``q_l[n] = (p_l[n] + pm_l) mod 2^48`` with ``pm_l`` from
``mod_l[T[n] - 2]``.

Phase to amplitude
------------------

Each lane reads its own 1024x32 quarter-wave table (``sine0``, ``sine1``).
With ``q = q_l[n]``:

* The quadrant is ``Q = q[47:46]``, the address ``a = q[45:36]`` and the
  fraction ``u = q[35:26]``. In quadrants 1 and 3 (``Q[0]`` set) the pair is
  mirrored: ``{a, u} = ~{a, u}``.
* The entry holds the sample ``s = entry[31:16]`` (unsigned) and the slope
  ``d = entry[15:0]`` (signed).
* ``v = s + ((d * u) >>> 10)``, clipped to 0 .. 65535.
* In quadrants 2 and 3 (``Q[1]`` set) the amplitude is ``-v``, else ``v``.

With CTRL.PWM set, the lane ignores the table and gives ``+65535`` if
``q[47:16] < DUTY`` and ``-65535`` otherwise.

Output stage
------------

For each lane, with ``w`` the amplitude of the sample and ``g`` the AM gain
from ``mod_l[T[n] + 3]``::

    b = (w * AMPL) >>> 16
    c = (b * g) >>> 15
    y = clip((c >>> 3) + OFFSET, -8192, 8191)
    code = y + 8192

The DAC code is offset binary. The DAC pad registers load the codes of sample
``n`` at edge ``T[n] + 8``: lane 0 on ``dac_data[13:0]`` and lane 1 on
``dac_data[27:14]``. At every other edge the pads show the offset code
``clip(OFFSET, -8192, 8191) + 8192`` on both lanes. This covers the time
before the first sample of a run reaches the pads and any time the engine
is stopped.

``dac_clk`` is ``clk`` forwarded through a clock buffer. The DAC samples
``dac_data`` on the rising edge of ``dac_clk`` that follows the edge which
launched it.

Latency
-------

The external-modulation latency is counted from the edge at which the FIFO
read register loads a sample (``E0``) to the edge at which the DAC pad
registers load the first word that the sample changes. It is the same for
every sample, because every stage is a fixed pipeline.

====  =====================================  =====
Path  First modulation value used            Latency
====  =====================================  =====
FM    ``mod[E0 + 3]`` at ``T = E0 + 7``      15
PM    ``mod[E0 + 3]`` at ``T = E0 + 5``      13
AM    ``mod[E0 + 3]`` at ``T = E0``          8
====  =====================================  =====

The bound is 18 cycles, so FM keeps three cycles of margin. The pipeline of
the FM path is:

=====  =========================================
Cycle  Step
=====  =========================================
0      FIFO read register
1, 2   delay line, polyphase products
3      adder tree, rounding, modulation register
4, 5   depth products for FM, PM and AM
6      lane frequency registers F0, F1
7      phase loop, lane phases
8      PM add, quadrant fold, SRAM address
9      sine SRAM read, SRAM output register
10,11  slope times fraction, sum
12,13  amplitude and AM products
14     offset, clip, output stage register
15     DAC pad registers
=====  =========================================

The filter's own group delay comes on top of these figures, as a property of
the coefficients.

Tables
------

============  ================================  =======  ==================
Table         Macro                             Entry    Reader
============  ================================  =======  ==================
hop           RM_IHPSG13_1P_256x48_c2_bm_bist   48 bits  hop unit
log0, log1    RM_IHPSG13_1P_256x32_c2_bm_bist   32 bits  log interpolators
shape         RM_IHPSG13_1P_1024x16_c2_bm_bist  16 bits  oscillator
sine0, sine1  RM_IHPSG13_1P_1024x32_c2_bm_bist  32 bits  phase to amplitude
============  ================================  =======  ==================

Each SRAM sits behind a wrapper. ``A_CLK`` and ``A_BIST_CLK`` take the core
clock, ``A_DLY`` is tied to 1, and the BIST port is driven by the BIST
controller. The read data is captured by a register beside the SRAM's pins,
with no logic in between. The flops that drive the SRAM's enables, address
and data have no asynchronous reset. A reset clears the enables at the next
edge, which keeps every pin of an enabled SRAM steady inside its setup and
hold window.
The macros forbid any access in the cycle before and the cycle after
``A_BIST_EN`` changes, so the wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low
for one cycle on each side of every change.

The host reaches the tables through the indirect window of the interface
specification. A table access takes the SRAM port for one cycle. It is
accepted only while the engine is neither running nor armed and no BIST
runs. Otherwise it is dropped and STATUS.TBLERR is set. The contents of the
tables are undefined after power-up and after ``rst_n``, and they hold over
a core soft reset.

Memory BIST
~~~~~~~~~~~

The BIST controller runs a March C- test (``up w0``, ``up r0 w1``,
``up r1 w0``, ``down r0 w1``, ``down r1 w0``, ``up r0``) on all six SRAMs at
once through their BIST ports at 100 MHz, with every bit-mask bit set. It
takes ``10 * 1024`` cycles plus the guard cycles. A start is accepted only
while the engine is stopped and not armed and no BIST runs. Otherwise it is
dropped and
STATUS.BISTREJ is set. From acceptance until its last guard cycle:

* a write of CTRL that sets RUN or ARM is dropped and STATUS.RUNREJ is set;
* ``trig`` starts nothing;
* table accesses are dropped and flagged as above;
* the DAC pads show the offset code.

At the end BIST.DONE is set and BIST.FAIL holds one bit per SRAM. BIST
overwrites every table (they hold 0 afterwards), so the host must load them
again.

Clocks
------

=========  ============================  ======  ============================
Clock      Source                        Period  Logic
=========  ============================  ======  ============================
clk        pad ``clk`` (north)           10 ns   everything not listed below
adc_clk    pad ``adc_clk`` (west)        40 ns   ADC capture, FIFO write side
spi_sck    pad ``spi_sck`` (north)       50 ns   SPI shift register, decode
dac_clk    ``clk`` forwarded to the pad  10 ns   forwarded clock only
=========  ============================  ======  ============================

``clk``, ``adc_clk`` and ``spi_sck`` are asynchronous to each other. The
crossings are:

* ADC to core: the FIFO above. Gray-coded pointers pass two-stage
  synchronizers, and the FIFO words are read only behind the synchronized
  pointer.
* SPI to core: a request toggle in the ``spi_sck`` domain and an
  acknowledge toggle in the core domain, each passing a two-stage
  synchronizer into the other domain. The address, command and write data
  are held stable from the request until the acknowledge returns, and the
  read data from the acknowledge until the SPI side loads it.
* ``trig``: two-stage synchronizer and an edge detector in the core.
* ``spi_csn`` into the core is not used. ``spi_csn`` high clears the SPI bit
  counter asynchronously.
* Status from the ADC side (the write drop) is a toggle that the core
  synchronizes and turns into a sticky bit.

Resets
------

``rst_n`` is asserted asynchronously in every domain. Its release passes a
two-stage synchronizer in the ``clk`` and ``adc_clk`` domains. The
``spi_sck`` domain's reset is released by a latch that is transparent only
while ``spi_csn`` is high, when ``spi_sck`` cannot toggle, because a
synchronizer clocked by ``spi_sck`` would release two bits into the next
frame. Each domain also has a soft reset through SOFT_RESET.

The request and acknowledge toggles, their synchronizers and the core's
request detector are reset by ``rst_n`` alone. A soft reset of either side
leaves them as they are, so no request is pending or lost after it.

============  ==================================================  ===============
Reset         Effect                                              Minimum length
============  ==================================================  ===============
``rst_n``     every domain to its reset state, the engine         100 ns, with
              stopped, registers at their reset values, BIST      ``clk`` and
              aborted and tables undefined                        ``adc_clk``
                                                                  running
core soft     core domain as ``rst_n`` except the SPI             16 cycles,
              handshake, with the tables kept, and the FIFO       generated
              read side and, by the FIFO rule, the write side     inside
ADC soft      capture and FIFO write side, and by the FIFO rule   16 cycles,
              the read side too                                   generated
                                                                  inside
SPI soft      shift register, bit counter and command decode,     16 cycles,
              released while ``spi_csn`` is high                  generated
                                                                  inside
============  ==================================================  ===============

The FIFO rule: a reset of either side resets both sides, and the write side
stays in reset until the read side is out of reset and empty. A reset of the
read side during a run leaves ``x`` and the delay line as they are, and the
read side goes on unfilled until the level reaches 4 again.

A soft reset takes effect after the write that requests it has been
acknowledged. The SPI soft reset starts within five ``clk`` cycles of the
last bit of the word that writes it, so the rest of that frame is dropped,
and it is released once ``spi_csn`` is high. The 100 ns of ``rst_n`` cover
two ``adc_clk`` periods and ten ``clk`` edges, so every flop with a
synchronous clear has seen an edge. A port accepts no transfer while the
logic behind it is in reset. An SPI frame that starts while the SPI domain
is in reset is ignored, and the first frame that starts after the release
is decoded in full.

Test modes
----------

=======  ===========================  ===========================  ====================
Mode     Clocks                       Held                         Use
=======  ===========================  ===========================  ====================
func     clk, adc_clk, spi_sck,       test_mode 0, scan_en 0       normal operation
         dac_clk
bist     as func                      test_mode 0, BIST running    memory BIST at speed
shift    clk at 40 ns                 test_mode 1, scan_en 1       scan load and unload
capture  clk at 40 ns                 test_mode 1, scan_en 0       stuck-at capture
=======  ===========================  ===========================  ====================

In test mode the ``adc_clk`` and ``spi_sck`` domains are clocked from
``clk`` through clock-mux wrappers, and the reset synchronizers and the SPI
reset latch are bypassed by ``rst_n``. ``spi_csn`` then no longer clears
the SPI bit counter, since the tester holds it high. Clock gates are wrapped
``sg13g2_slgcp_1`` cells with their test enable on ``test_mode``. There are
four scan chains. Chain ``i`` enters on ``adc_data[i]`` and leaves on
``dac_data[i]``.

Floorplan
---------

The die is a tall, narrow strip. Its height is set by the 35 pads of the
east edge, and its width by the standard-cell area at 52% core utilization.
The six SRAMs stand in one column against the west core edge, and the logic
runs in bands from north to south in the order of the data flow. The DAC
bus leaves on the east edge, the ADC bus enters on the west edge and the
clock, SPI and test pins sit on the north edge.

Die height
~~~~~~~~~~

The east edge holds the 28 DAC bits, ``dac_clk`` and six supply pads. Each
pad is 80 um wide. The kit's supply pads break the contact spacing rule
(Cnt.b) where they abut another pad, so we keep a 2 um I/O filler on both
sides of every supply pad. On the east edge that gives ten gaps.

Each end of an edge takes the 180 um corner cell, the 70 um bond pad and the
70 um seal-ring offset, 320 um in all.

* Pads and gaps: 35 x 80 um + 10 x 2 um = 2820 um.
* Die height: 2820 um + 2 x 320 um = 3460 um.

This is 20 um more than a ring without gaps would need. The core edge lies
35.3 um inside the pads' inner edge, which leaves room for the 10 um core
rings on TopMetal1 and TopMetal2, their 5 um spacing and the 4.5 um offset
to the core. The core is then 727 rows of 3.78 um, or 2748.06 um tall.

Core width
~~~~~~~~~~

The first estimate was 0.55 to 0.62 mm2 of standard cells after scan. The first
synthesis at TAPS 16 gave 62,391 logic cells, and 0.86 mm2 after scan
replacement and repair at placement (run R01). IHP SG13G2 has no full adder
cell, so the multipliers of the interpolator, the depth products and the
output stage cost about twice what the estimate allowed. TAPS 12, the value
of 12 to 32 nearest the estimate, gives 57,727 logic cells (run R03).

We size the core from the TAPS 12 netlist, with the 1.15 ratio of placed to
synthesized logic area seen in R01:

* 0.686 mm2 of logic after synthesis gives about 0.79 mm2 placed.
* 0.530 + 0.79 mm2 at 52% needs 2.54 mm2 of core, which is 924 um of width
  over 2748 um of height.

At RTL freeze the placed netlist of run R05 (TAPS 12, scan flops, repair
buffers and the SRAMs) holds 1,335,169 um2 on the first core of 1924 sites,
which is 52.6%. 52% of the core then needs 2,567,633 um2, or 934.3 um of
width over 2748.06 um of height. The core is fixed at 1946 sites of 0.48 um,
934.08 um wide. With 355.2 um from the west die edge and 355.28 um from the
east one the die is 1644.56 um wide. Only the east channel and the north and
south pad spacing follow the width. The same netlist placed on the fixed core
fills 51.8% of it (run R06), since repair then needs fewer buffers.

=====================  ==========================================
Item                   Value
=====================  ==========================================
Die                    1644.56 x 3460 um, 5,690,178 um2
Core                   (355.2, 355.32) to (1289.28, 3103.38) um
Core size              934.08 x 2748.06 um (1946 sites, 727 rows)
Core area              2.567 mm2
SRAM area              0.530 mm2, 21% of the core
=====================  ==========================================

SRAM column and bands
~~~~~~~~~~~~~~~~~~~~~

The SRAM pins lie on one long edge of each macro. In the column that edge
faces north or south, so each macro is turned to face the channel that
holds its reader. R0 puts the pins on the south edge and MX on the north
edge. Two macros that face away from each other stand back to back with
their two 20 um halos between them.

The column is listed from the south core edge upwards. Each macro stands
on a row boundary, so the gaps below are rounded to whole rows.

=========  ================================  ======  ====================  ===========
Table      Macro                             Turn    y (um)                Pins face
=========  ================================  ======  ====================  ===========
sine1      RM_IHPSG13_1P_1024x32_c2_bm_bist  MX      355.32 to 691.78      north
sine0      RM_IHPSG13_1P_1024x32_c2_bm_bist  R0      873.18 to 1209.64     south
shape      RM_IHPSG13_1P_1024x16_c2_bm_bist  R0      1670.76 to 2007.22    south
log1       RM_IHPSG13_1P_256x32_c2_bm_bist   MX      2048.76 to 2167.54    north
log0       RM_IHPSG13_1P_256x32_c2_bm_bist   R0      2366.28 to 2485.06    south
hop        RM_IHPSG13_1P_256x48_c2_bm_bist   MX      2525.04 to 2643.82    north
=========  ================================  ======  ====================  ===========

The macros are 3 x 118.78 um and 3 x 336.46 um tall, 1365.7 um together.
The rest of the core height goes to the channels between them:

* The amplitude channel (181 um) lies between the two sine tables, which
  face it. It holds phase-to-amplitude of both lanes, the amplitude and AM
  products and the output stage.
* The modulation channel (461 um) lies between the back of sine0 and the
  pins of the shape table. It holds the ADC capture registers, the FIFO, the
  interpolator, the depth products, the oscillator and the phase unit in its
  centre. It takes the largest share because the interpolator holds
  2 x TAPS multipliers.
* The frequency channel (199 um) lies between log1 and log0, which face it.
  It holds the sweep unit and both log interpolators.
* North of the hop table 460 um remain. The hop unit sits beside the hop
  table's pins, and the control band above it holds SPI, the register file,
  the BIST controller, the synchronizers and the clock root by the ``clk``
  pad.

The bands are therefore:

==========  ======================  ============================================
Band        y (um)                  SRAMs
==========  ======================  ============================================
Control     about 2750 to 3103      none
Frequency   2007 to about 2750      hop, log0, log1
Modulation  1210 to 2007            shape
Amplitude   355 to 1210             sine0, sine1
==========  ======================  ============================================

East channel
~~~~~~~~~~~~

The widest macro is the hop table, 596.48 um. It leaves 337.6 um to the
east core edge, and the other macros leave 517 um or more. The channel of at
least 150 um that stays free of macros along the whole east edge carries
the DAC bus, the DAC pad registers and the north-south traffic on Metal2 to
Metal4.

Each DAC pad register is placed before global placement at the east core
edge, level with the centre of its pad, and is not moved afterwards. Every
bit then has the same 35 um wire to its pad, and the 28 registers lie in one
strip that a single clock branch with ``dac_clk`` can reach. The output
stage is placed freely between them and the amplitude channel.

Pad positions
~~~~~~~~~~~~~

Positions are the lower or left edge of each pad. Every gap is a multiple of
2 um, because the 1 um I/O filler breaks the latch-up rule LU.d and is not
used.

The north and south pads are spread evenly between the corner blocks by the
floorplan script, so they follow the die width. The north edge has 1004 um
between the corners for 9 pads, so the pads stand at a 108 um pitch with
28 um gaps. ``clk`` is the westmost, and the clock root sits below it.

=====  =========  =====  =========  =====  =========
x      Pad        x      Pad        x      Pad
=====  =========  =====  =========  =====  =========
350    clk        674    spi_sck    998    spi_miso
458    rst_n      782    spi_csn    1106   test_mode
566    trig       890    spi_mosi   1214   scan_en
=====  =========  =====  =========  =====  =========

The 13 ADC pads span 1040 um of the west edge, from 920 to 1960 um, centered
on the modulation channel. ``adc_data[4]`` to ``adc_data[9]`` face the
channel itself. ``adc_data[0]`` to ``adc_data[3]`` face sine0, and
``adc_data[10]``, ``adc_data[11]`` and ``adc_clk`` face the shape table, so
these seven cross the column on Metal5 between the SRAM straps to capture
registers east of it. The 18 ns input budget leaves room for that.

=====  ==================  =====  ==================
y      Pad                 y      Pad
=====  ==================  =====  ==================
420    VDD                 1800   adc_data[11]
600    VSS                 1880   adc_clk
756    IOVDD               1962   IOVSS
838    IOVSS               2044   IOVDD
920    adc_data[0]         2640   VSS
1000   adc_data[1]         2840   VDD
=====  ==================  =====  ==================

The ADC bits between stand 80 um apart in order.

The east edge is full. The bits run from ``dac_data[0]`` at the south to
``dac_data[27]`` at the north, with lane 1 on the northern half.
``dac_clk`` sits between the lanes with a core supply pair on either side,
so that it is no more than 1.4 mm from any DAC bit. Each I/O supply pair
serves the 14 bits around it.

=====  ========================  =====  ========================
y      Pad                       y      Pad
=====  ========================  =====  ========================
320    dac_data[0] to [6],       1854   dac_data[14] to [20],
       80 um apart                      80 um apart
882    IOVDD                     2416   IOVSS
964    IOVSS                     2498   IOVDD
1046   dac_data[7] to [13],      2580   dac_data[21] to [27],
       80 um apart                      80 um apart
1608   VSS
1690   dac_clk
1772   VDD
=====  ========================  =====  ========================

The south edge holds only supply pads, 120 um apart from x = 362 um: IOVDD,
VDD, VSS, IOVSS, IOVDD, VDD, VSS, IOVSS. With two VDD and VSS pairs on the
west edge, one on the east and two on the south, the core supply enters
through five VDD and five VSS pads.

Power grid
~~~~~~~~~~

* Core rings on TopMetal1 and TopMetal2, 10 um wide, 5 um apart and 4.5 um
  outside the core, joined to the supply pads.
* TopMetal1 straps run north-south and TopMetal2 straps east-west, 4 um wide
  in VDD and VSS pairs 4 um apart, every 50.4 um.
* Metal1 rails follow the rows.
* Over each SRAM, Metal5 straps 2 um wide every 30 um cross the macro's
  Metal4 supply pins and reach the TopMetal1 straps above. The 30 um pitch
  leaves Metal5 tracks for the ADC bits that cross the column.

TopMetal2 lines wider than 5 um need 5 um of spacing where they run side by
side for over 50 um. Only the rings are that wide, and they keep exactly
5 um. Over the workload window the peak workload draws 105.0 mW, and the
grid drops 0.35% at that power and 0.44% at 1.25 times it, against 1.6% and
2%, with no segment over its current limit (R16), so the straps stay as
they are. The first power runs had averaged the activity over the whole
bench run, table loading included, and read 36.7 mW and 0.18% (R06).

Routing layers
~~~~~~~~~~~~~~

Signals route on Metal2 to Metal5, with Metal1 for pin access. TopMetal1
and TopMetal2 carry only the grid and the bond pads. The SRAMs block Metal1 to Metal4 over
their whole area and leave Metal5 free.

Floorplan check
~~~~~~~~~~~~~~~

``make check-floorplan`` holds the placed design and the flow settings to
these rules, and fails on any miss:

* the die and core equal the flow settings;
* utilization (standard cells and SRAMs over the core) is at most 60%; the
  core width was set for 52% at RTL freeze;
* every SRAM stands against the west core edge, in the planned orientation,
  with a halo of at least 20 um that holds no cell;
* the pins of every SRAM face the side on which the cells connected to them
  lie;
* every SRAM leaves at least 150 um to the east core edge;
* there are 9 pads on the north edge, 21 on the west, 35 on the east and 8 on
  the south, 73 in all;
* the top signal layer is no higher than Metal5.

``make check-floorplan-bad`` moves sine0 300 um east and turns it, and
expects the check to fail.

Clock tree
----------

The clock enters on the north ``clk`` pad and is distributed by the tool's
H-tree, with leaf clusters of at most 8 sinks (the Liberty fanout limit)
and buffers every 100 um. Three changes follow the tool's tree:

* The SRAM clock pins are taken off the tree before it is built, because
  the tool gives macros a tree of their own that arrived well ahead of the
  registers and took that time from the address paths. Each SRAM then gets a
  buffer beside its clock pins, fed from the net that feeds the nearest
  register leaf buffer, so it is clocked with the registers.
* Sinks more than 120 um from their leaf buffer are grouped within 60 um
  and get a buffer of their own on the same leaf. The gated BIST tree has
  46 sinks along the SRAM column, whose clock pins otherwise slewed up to
  267 ps at typical (run R05).
* The buffer that forwards ``dac_clk`` is moved onto the leaf net that
  clocks the DAC pad register nearest the ``dac_clk`` pad. The DAC pad
  registers stand at the east core edge level with their pads, so the
  leaves along that edge are short and alike, and the forwarded clock and
  the DAC data leave the tree together.

Sign-off holds the port registers of each interface to 0.5 ns of their
mean in the functional modes and 1.2 ns in shift. The DAC registers reached
0.117 ns at the slow corner (R16). The flow reports their spread at every
stage from a session with one corner loaded (``make report-corner``).

Scan chains
-----------

Every flip-flop is a scan flop after placement, and the chains are
stitched by location on the placed database. There are four chains of 790
or 791 flops. Chain ``i`` enters on ``adc_data[i]`` and ends on the DAC pad
register of ``dac_data[i]``, so the DAC pad is its scan output.

* Each chain starts with a quarter of the ``adc_clk`` flops. The scan
  inputs are ADC bits with an 18 ns input budget against ``adc_clk``, and
  timing does not see the scan enable, so a first flop in another domain
  would be held to the one-cycle crossing bound.
* Chain 1 takes the ``spi_sck`` flops after its ADC part.
* A lockup latch (``sg13g2_dllrq_1``, transparent while the launching
  clock is low) follows each ``adc_clk`` or ``spi_sck`` segment, because
  those domains hang below their clock muxes and are not balanced against
  ``clk`` in test mode. Five latches in all.
* The ``clk`` flops are cut into four upright stripes from west to east,
  and each stripe is walked in rows of 20 um from north to south.
* No synchronizer stage drives a lockup latch, and no chain ends on one.

All flops are rising-edge, so no chain changes clock edge. The chains are
listed in ``reports/scan_chains.rpt`` of the flow's build folder, and
``make scan-shift`` flushes all four through the final netlist.

In revision C the TRIGPOL flop is an ordinary register of the register
file, stitched like every other flop. Revision B (release 1.1) kept
revision A's chains and left its TRIGPOL flop, a spare scan flop, outside
them.

Spares and decap
----------------

Spare groups stand on a 140 um grid over the core, so that every cell lies
within 150 um (Manhattan) of one. A group holds a NAND2, NOR2, AND2, XOR2,
MUX2, an inverter, a buffer and a scan flop, with every input tied low by
the group's tie cell. The flop's clock pin is on ``clk`` and its reset is held, so
no register is left unclocked. A grid point inside an SRAM keep-out moves to
the nearest free spot east, north or south of it, so that the rows between
SRAMs get groups too. The groups go in before the clock tree.

Decap cells (``sg13g2_decap_8`` and ``_4``) fill every gap of four sites or
more before detailed routing, and plain fill cells take the rest.

Post-route ECO
--------------

Global-route estimates lie about 20% under the extracted capacitance on
long nets (run R05), so the route leaves setup, slew and capacitance misses that only
the extracted wires show. An ECO stage therefore repairs the routed
database on its own extraction, made with the kit's rules and via
resistances and scaled by 1.12 at the slow corner and 0.88 at the fast one,
as sign-off scales it. Its slack before repair equals sign-off's.

* Every net keeps its wires unless its pins change or one of its cells
  moves. The nets of cells that abut a new or moved cell are routed again
  too, because the new neighbour can take away their pin access. Cells
  that keep their master and place are locked while the new ones are
  legalized, and decap and fill go back before each detailed route.
* Nets that the ECO adds or changes are timed on placement estimates.
  Without any wire model, a fanout buffer was sized for no wire and slewed
  2.2 ns once routed (run R09).
* ``test_mode`` is held by case analysis in every mode, which hides its net
  from repair, so its slew is repaired with the hold lifted.
* A pin still over its slew or capacitance limit after ``repair_design``
  gets a buffer beside it. A load pin gets an ``sg13g2_buf_4`` of its own,
  and a driver gets an ``sg13g2_buf_8`` that takes over all its loads.
* Each gate pin over the antenna ratio, as ``check_antennas`` reads it on
  the detailed wires, gets an ``sg13g2_antennanp`` beside it. Nets routed
  afresh are checked again, for up to three further rounds.

The ECO runs once. A second pass on the first one's extraction met every
slew and capacitance limit but lost setup on its reroutes (run R09).

A closing stage then extracts the ECO's own routing and judges every slew,
capacitance and fanout limit and the setup slack again. The nets that the
ECO sized on placement estimates are the ones that can end over a limit,
as one ``sg13g2_buf_1`` did at 304.2 fF against its 300 fF (run R10).

* Each pin still over has its driver swapped in place for the next
  stronger cell of its family until the pin passes on the extracted load.
  The kit's capacitance limit doubles with each step of drive, so one step
  leaves about half the limit free.
* A macro pin over its limit, which no swap can cure, gets a
  ``sg13g2_buf_4`` beside it that takes over its loads.
* Where setup ends short on the extracted layout, the cells of the failing
  paths are upsized in place, to 0.1 ns of margin where sizing allows. No
  cell is added and no pin changes its net, so every other wire stays.
  Resized cells' nets are timed on placement estimates, which lie under
  their extraction, hence the margin.
* The timer counts antenna diodes as loads and sign-off does not, so the
  stage counts a driver's fanout without them. A fanout miss stops the
  stage.

Only the changed cells' nets and those of their neighbours are routed
again.

RTL freeze
----------

The RTL is frozen at the commit that fixed the core at 1946 sites. From
there on an RTL change needs a reason from a report, a review finding or a
failing test, and the die width is not derived again.

Budgets
-------

Figures at the slow corner unless stated. The Source column names the run,
and R16 figures come from its sign-off and the flow's corner report on
revision A's layout. Revision C's first layout (run R21) has 57,281 logic
cells, 0.87 mm2 of cells, hold of +0.065 ns and a setup miss of 0.279 ns on
two endpoints, which the power step repairs.

========================  ============================================  ========
Item                      Figure                                        Source
========================  ============================================  ========
Cells                     57,727 logic cells at TAPS 12 (62,391 at 16)  R03, R01
Standard-cell area        0.87 mm2 routed, with scan, spares and tree   R16
Utilization               51.8% placed, 54.6% routed (cells and SRAMs)  R06, R16
Setup                     +0.096 ns of slack, the worst path            R16
Phase loop                +0.141 ns of slack, the flow's report         R16
Hold                      +0.051 ns, worst over all modes and corners   R16
Clock insertion delay     3.43 ns to the DAC registers' mean            R16
Setup uncertainty, OCV    0.3 ns, 5%                                    limits
DAC output delay          4.5 ns against ``dac_clk``                    limits
ADC input delay           18 ns of 40 ns                                limits
SPI input, output delay   20 ns of 50 ns                                limits
Board load, driver        5 pF, ``sg13g2_buf_4``                        limits
========================  ============================================  ========

