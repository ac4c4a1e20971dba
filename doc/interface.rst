Shannon-DDS interface
=====================

Shannon-DDS is controlled by a host over an SPI mode 0 port on its north
edge. It captures 12-bit ADC samples on the west edge with the ADC's own
clock and drives two 14-bit DAC lanes and the forwarded core clock on the
east edge. Registers and the six table SRAMs sit behind the SPI port, and
every SPI word crosses into the core as a request that the core
acknowledges. The function behind the registers is given in the
Shannon-DDS specification.

This specification covers revisions A, B and C. Revision B adds
CTRL.TRIGPOL, and revision C has revision B's function on a new mask set.
Otherwise the revisions differ only in the ID value.

Ports
-----

==============  =====  =====  ==============================================
Port            Dir    Edge   Use
==============  =====  =====  ==============================================
clk             in     north  core clock, 100 MHz
rst_n           in     north  chip reset, active low, asynchronous assertion
trig            in     north  run trigger, list step or FSK key
spi_sck         in     north  SPI clock, up to 20 MHz, idle low
spi_csn         in     north  SPI chip select, active low
spi_mosi        in     north  SPI data in
spi_miso        out    north  SPI data out
test_mode       in     north  1 in the scan modes, 0 in operation
scan_en         in     north  scan shift enable, used only with test_mode
adc_clk         in     west   ADC data clock, 25 MHz within 1.5%
adc_data[11:0]  in     west   ADC sample, offset binary
dac_clk         out    east   ``clk`` forwarded to the DAC
dac_data[27:0]  out    east   DAC codes, offset binary, lane 0 on [13:0], lane
                              1 on [27:14]
==============  =====  =====  ==============================================

The pad ring has 73 pads: the 51 signal pads above, 10 core supply pads
(five VDD and five VSS on the west, east and south edges) and 12 I/O supply
pads (two IOVDD and two IOVSS on each of the west, east and south edges).
The pad list with positions and pad cells is in the integration notes
(Supplies and pads).

While ``rst_n`` is low, ``spi_miso`` is 0, ``dac_clk`` follows ``clk``, and
from the first ``clk`` edge both lanes of ``dac_data`` show 0x2000, the
offset code of OFFSET 0. No port accepts a transfer while the logic behind
it is in reset. In the scan modes ``adc_data[3:0]`` are the scan inputs and
``dac_data[3:0]`` the scan outputs. The integration notes (Scan chains) give
their protocol and the timing of ``test_mode`` and ``scan_en``.

Pin timing
----------

All figures are at the pads, with 5 pF of board load on every output and
inputs driven like an ``sg13g2_buf_4``.

==============  ==============================================================
Interface       Timing
==============  ==============================================================
ADC             ``adc_data`` is valid from 18 ns after a rising edge of
                ``adc_clk`` until the next rising edge. It is captured on the
                rising edge.
DAC             ``dac_data`` changes after a rising edge of ``dac_clk`` and is
                valid from 4.5 ns before the next one until that edge, on
                which the DAC samples it.
SPI inputs      ``spi_mosi`` changes at most 20 ns after a rising edge of
                ``spi_sck`` and holds until the next rising edge, on which
                it is sampled. ``spi_csn`` falls at most 20 ns after a
                rising edge of ``spi_sck`` or while it is idle, and rises no
                earlier than the last rising edge of the frame. It clears
                the frame asynchronously.
SPI output      ``spi_miso`` changes after a rising edge of ``spi_sck`` and
                is valid from 20 ns before the next rising edge until that
                edge.
``trig``        Asynchronous to every clock, synchronized in two stages.
                The specification (Run control, List hops) gives its minimum
                high and low times.
``rst_n``       Asynchronous assertion. The specification (Resets) gives its
                minimum length.
==============  ==============================================================

SPI
---

The SPI port works in mode 0 (clock idle low, data sampled on the rising
edge, most significant bit first). A frame starts when ``spi_csn`` falls and
ends when it rises. ``spi_csn`` must stay high for at least one ``spi_sck``
period between frames, and for at least 300 ns after a frame that writes
SOFT_RESET with the SPI bit set.

The first byte of a frame is the command. Bit 7 is 1 for a read and 0 for a
write, and bits 6:0 are the register address. Data follows in 16-bit words.

* Write: each complete word is written to the current address.
* Read: one dummy byte follows the command, and the host then shifts out
  16-bit words on ``spi_miso``.

After each word the address increments, from 0x7F to 0x00 at the top. At
TBLDATA (0x22) it stays, whether the frame started there or reached it by
incrementing, so further words go on through the table window.

A word that a frame cuts short is dropped. A read request is issued when the
command byte is complete (the 8th rising edge), and for each further word when
the previous word is loaded into the shift register (the 16th, 32nd and later
multiples of 16). A read frame of N whole words therefore issues N + 2 reads.
The core executes each request, read or write, three to four ``clk`` cycles
after the edge that issues it. A write word is issued at its last rising edge
of ``spi_sck``. A read returns the register as it stands when the core
executes the request. The first word is thus taken about 8 ``spi_sck`` periods
before it is shifted out, and each later word 16 periods before.

Every TBLDATA read that is issued advances the table window, even when the
frame ends before its word is shifted out. A read frame that starts at
TBLDATA and returns N words therefore moves the window by N + 2 words (one
32-bit entry read moves TBLADDR by two entries), and a frame that starts
below TBLDATA moves it by the TBLDATA reads among its N + 2. The host
writes TBLADDR again before the next entry it wants.

``spi_miso`` is launched on the rising edge of ``spi_sck`` one bit ahead of
the edge at which the host samples it. The first data bit is launched on the
16th rising edge, the one that takes the last dummy bit, and the host
samples it on the 17th. ``spi_mosi`` is ignored after the command byte of a
read frame. Outside the data of a read frame ``spi_miso`` is 0. The output
path has 30 ns of the 50 ns period, and the host gets the remaining 20 ns for
setup. Sign-off checks ``spi_miso`` against a minimum output delay of 0 ns as
well, so a host hold time of 0 ns is covered at every corner.

Each word crosses into the core as a request with its address and data held
stable until the core acknowledges it. The dummy byte gives the core time to
answer a read and the acknowledge time to cross back. The host may stream
words at 20 MHz with no gaps.

Registers
---------

Registers are 16 bits wide at addresses 0x00 to 0x7F. Unmapped addresses
(0x05 to 0x07, 0x1F and 0x23 to 0x7F) read 0 and ignore writes. Every
register takes its reset value on ``rst_n`` and on a core soft reset. The
access types are:

* R: read only, writes are ignored.
* RW: reads back what was written, in the bits that the register holds.
* W: write only, reads 0.
* W1C: a write of 1 clears the bit, a write of 0 leaves it.

=======  ===========  ======  ======  =========================================
Address  Name         Access  Reset   Content
=======  ===========  ======  ======  =========================================
0x00     ID           R       0xDD53  chip identifier, revision in [7:0],
                                      0xDD51 in revision A, 0xDD52 in
                                      revision B
0x01     CTRL         RW      0x0000  run control and modes (below)
0x02     STATUS       R, W1C  0x0000  state and sticky flags (below)
0x03     BIST         R, W    0x0000  start, done and fail bits (below)
0x04     SOFT_RESET   W       0x0000  soft reset per domain (below)
0x08     START0       RW      0x0000  START[15:0]
0x09     START1       RW      0x0000  START[31:16]
0x0A     START2       RW      0x0000  START[47:32]
0x0B     STOP0        RW      0x0000  STOP[15:0]
0x0C     STOP1        RW      0x0000  STOP[31:16]
0x0D     STOP2        RW      0x0000  STOP[47:32]
0x0E     RATE0        RW      0x0000  RATE[15:0]
0x0F     RATE1        RW      0x0000  RATE[31:16]
0x10     RATE2        RW      0x0000  RATE[47:32], signed
0x11     DWELL0       RW      0x0000  DWELL[15:0]
0x12     DWELL1       RW      0x0000  DWELL[31:16]
0x13     LIST         RW      0x0000  FIRST in [7:0], LAST in [15:8]
0x14     FSK          RW      0x0000  A in [7:0], B in [15:8]
0x15     OSCFREQ0     RW      0x0000  OSCFREQ[15:0]
0x16     OSCFREQ1     RW      0x0000  OSCFREQ[31:16]
0x17     FMDEPTH0     RW      0x0000  FMDEPTH[15:0]
0x18     FMDEPTH1     RW      0x0000  FMDEPTH[31:16]
0x19     PMDEPTH      RW      0x0000  PMDEPTH
0x1A     AMDEPTH      RW      0x0000  AMDEPTH
0x1B     AMPL         RW      0x0000  AMPL
0x1C     OFFSET       RW      0x0000  OFFSET in [13:0], signed, [15:14] read 0
0x1D     DUTY0        RW      0x0000  DUTY[15:0]
0x1E     DUTY1        RW      0x0000  DUTY[31:16]
0x20     TBLSEL       RW      0x0000  table select in [2:0], [15:3] read 0
0x21     TBLADDR      RW      0x0000  entry address in [9:0], [15:10] read 0
0x22     TBLDATA      RW      none    table window data (below)
=======  ===========  ======  ======  =========================================

CTRL
~~~~

A write of CTRL sets every field at once. RUN and ARM read back the state
of the engine, not the value written.

=====  ========  =============================================================
Bits   Field     Meaning
=====  ========  =============================================================
0      RUN       write 1 to start a run and 0 to stop, reads 1 while running
1      ARM       write 1 with RUN 0 to start on the next ``trig`` edge,
                 ignored when RUN is written 1, reads 1 while armed
3:2    FMODE     0 linear sweep, 1 log sweep, 2 list, 3 FSK
5:4    ENDMODE   0 restart, 1 reverse, 2 and 3 hold
6      PWM       both lanes compare phase against DUTY
7      LISTTRIG  list steps on ``trig`` edges instead of DWELL
9:8    FMSRC     FM source (0 off, 1 oscillator, 2 ADC, 3 off)
11:10  PMSRC     PM source, coded as FMSRC
13:12  AMSRC     AM source, coded as FMSRC
14     TRIGPOL   revisions B and C, 1 makes ``trig`` active low with the
                 falling edge as its active edge
15     none      reads 0
=====  ========  =============================================================

A ``trig`` edge in this specification is its active edge, which is the
rising edge with TRIGPOL 0 and the falling edge with TRIGPOL 1. The
specification (Trigger polarity) gives the edge rule. In revision A bit 14
ignores writes and reads 0.

A run never ends by itself. With ENDMODE hold the engine stays in the run
at a constant frequency, and RUN reads 1 until the host stops it.

STATUS
~~~~~~

Bits 8 to 13 are sticky. They are set by their event and cleared by writing 1
to them. An event in the same cycle as the clearing write leaves its bit set.
FIFODISCARD and FIFOREPEAT are set within two edges of their slot edge, and a
clearing write executed at the edge that sets a bit leaves it set. Bits 0 to 2
show the present state and ignore writes, and the other bits read 0.

====  ===========  ===========================================================
Bit   Field        Set when
====  ===========  ===========================================================
0     RUNNING      the engine runs
1     ARMED        the engine waits for ``trig``
2     BISTBUSY     a BIST runs, guard cycles included
8     TBLERR       a table access was dropped
9     BISTREJ      a BIST start was dropped
10    RUNREJ       a write setting RUN or ARM was dropped during BIST
11    FIFODISCARD  the FIFO read side discarded a sample at the high mark
12    FIFOREPEAT   the FIFO read side repeated a sample while empty
13    FIFODROP     the FIFO write side dropped a sample while full
====  ===========  ===========================================================

BIST
~~~~

A write with bit 0 set starts a BIST. Writes of the other bits, and of bit 0
as 0, do nothing. An accepted start clears DONE and FAIL. The test runs for
10,244 ``clk`` cycles from the edge that accepts the start to the edge that
sets DONE, guard cycles included.

=====  =====  ======  ========================================================
Bits   Field  Access  Meaning
=====  =====  ======  ========================================================
0      START  W       1 starts a BIST
5:0    FAIL   R       one bit per SRAM, 1 for a failing one: hop, log0, log1,
                      shape, sine0, sine1 from bit 0 up
8      DONE   R       the last BIST ran to its end
9      BUSY   R       a BIST runs, as STATUS.BISTBUSY
=====  =====  ======  ========================================================

Bit 0 is written as START and read as FAIL[0]. Bits 7:6 and 15:10 read 0.

SOFT_RESET
~~~~~~~~~~

A write starts a pulse of 16 ``clk`` cycles on each domain whose bit is
set, at the edge that returns the write's acknowledge. The specification
(Resets) gives what each soft reset clears.

====  ======  ================================================================
Bit   Domain  Effect seen at the ports
====  ======  ================================================================
0     core    every register to its reset value, the engine stopped and a
              BIST aborted, with the tables kept. The FIFO restarts
              unfilled as for bit 1.
1     ADC     the FIFO write side and, by the FIFO rule, its read side
              restart
2     SPI     the SPI bit counter, command and address are cleared
====  ======  ================================================================

Bits 15:3 are ignored.

Table window
~~~~~~~~~~~~

TBLSEL chooses the table, and its entry takes one to three TBLDATA words,
least significant word first.

======  ==================  ============  =========================
TBLSEL  Table               Entry         Words
======  ==================  ============  =========================
0       hop                 48 bits       3
1       log0                32 bits       2
2       log1                32 bits       2
3       shape               16 bits       1
4       sine0               32 bits       2
5       sine1               32 bits       2
6       log0 and log1       32 bits       2, reads return log0
7       sine0 and sine1     32 bits       2, reads return sine0
======  ==================  ============  =========================

* Write: the words collect in a staging register. The last word of an entry
  writes it to the table at TBLADDR, to both tables at once with TBLSEL 6
  or 7, and TBLADDR then increments.
* Read: the first word of an entry reads the table at TBLADDR into the
  staging register and returns its low word. Later words return the next
  words of the staging register. After the last word TBLADDR increments.
* A write of TBLSEL or TBLADDR restarts the entry at its first word. These
  writes are accepted at any time.
* TBLADDR increments modulo 1024. The 256-entry tables use bits 7:0, so
  TBLADDR 256 to 1023 reach the same entries as 0 to 255.
* Reads and writes of TBLDATA share the word count and the staging
  register. The staging register is not reset.

Where requests meet
-------------------

Requests from SPI are executed one at a time in the order of their words, so
two SPI requests never meet. They can meet the engine, ``trig``, the BIST
and the resets:

==================================  ==========================================
Case                                Outcome
==================================  ==========================================
Table access while the engine runs  The access is dropped and TBLERR is set.
or is armed, or during BIST         A dropped read returns 0. The word count
                                    and TBLADDR advance as for an accepted
                                    access.
Entry whose words fall on both      The table is written only if the last
sides of a start, a stop, an        word is accepted. A dropped earlier word
arming or the end of a BIST         leaves the staging register's old
                                    content in its place. An accepted read
                                    word after the first returns the staging
                                    register as it stands, even when the
                                    first word was dropped.
BIST start while the engine runs    The start is dropped and BISTREJ is set.
or is armed, or while a BIST runs   The running work is not disturbed.
(BUSY reads 1)
Write setting RUN or ARM during     The write is dropped, RUNREJ is set and
BIST                                the other CTRL fields, TRIGPOL included,
                                    keep their value.
Write of CTRL with RUN and ARM      Accepted. It sets the mode fields and
clear during BIST                   TRIGPOL and leaves the BIST running.
``trig`` edge during BIST           Ignored.
``trig`` edge while stopped and     Ignored.
not armed
Write of CTRL with ARM set and RUN  The run stops and the engine is armed.
clear while running
Write of RUN while armed            The run starts at once and the arming is
                                    cleared. A ``trig`` edge in the same cycle
                                    starts the same run.
Write of RUN while running          The run goes on without a restart, and
                                    the other CTRL fields take their new
                                    values as a configuration write does.
Write of CTRL with RUN clear and a  The write wins and no run starts. With
``trig`` edge of an armed engine    ARM set in the write the engine stays
in the same cycle                   armed for a later edge. If the edge comes
                                    earlier, a run starts and the write
                                    stops it, and the engine ends in the
                                    same state. In linear sweep that run
                                    shows a sample at the pads only if the
                                    write is executed 11 or more cycles
                                    after its start edge, and later in the
                                    table modes, since the first sample of
                                    a run is loaded into the pad registers
                                    at ``S + 11``.
``trig`` edge while running         Ignored, except as list step (LISTTRIG)
                                    or FSK key.
``trig`` edge that starts an armed  It is not also a list step. The list
run                                 starts at LIST.FIRST.
``trig`` edge against an arming     An edge that the first synchronizer
write                               stage samples up to two edges before the
                                    core executes the write may start the
                                    run or be ignored. The order is free,
                                    since the host cannot see that edge.
                                    Later edges start the run.
Write of CTRL that changes TRIGPOL  No edge is seen. A write of ARM that
while ``trig`` is steady            also changes TRIGPOL leaves the engine
(revisions B and C)                 armed and starts no run, at either level
                                    of ``trig`` and whether or not the
                                    engine was armed before. A write of RUN
                                    that changes TRIGPOL during a list run
                                    with LISTTRIG gives no list step.
Change of ``trig`` against a write  A change that the first synchronizer
that changes TRIGPOL (revisions B   stage samples at the edge before the
and C)                              core executes the write, or later, is
                                    judged with the new polarity, and an
                                    earlier one with the old. It starts an
                                    armed run or steps a list if it is an
                                    active edge under that polarity. The
                                    order is free, since the host cannot
                                    see these edges.
Write of CTRL during a run that     The new value shows at one sample, the
changes FMSRC, PMSRC, AMSRC, PWM    same for both lanes. Every DAC word
or ENDMODE, or FMODE from list to   before it follows the old value and
log sweep or FSK, or from FSK to    every word from it on the new one. That
log sweep                           sample's word is loaded into the pad
                                    registers at one of the 32 ``clk``
                                    edges after the last rising edge of
                                    ``spi_sck`` of the word. A new ENDMODE
                                    applies from the sweep step after that
                                    sample. The phase, the
                                    sweep, the list position and the
                                    oscillator run on without a restart.
Write of CTRL during a run that     The frequency of a few samples around
changes FMODE in another way        the change is not specified, and so
                                    the phase of the rest of the run. The
                                    host stops the run to make such a
                                    change.
Other configuration write during a  Accepted. It takes effect as the
run                                 specification states (Run control).
Configuration write during BIST     Accepted.
List step and FSK key               They never meet, because FMODE chooses
                                    one of them.
List step by DWELL and by ``trig``  They never meet, because LISTTRIG
                                    chooses one.
STATUS clear and its event in the   The bit stays set.
same cycle
Back-to-back frames                 Each word is executed in order. The
                                    acknowledge of the last word of one frame
                                    returns during the next frame's command
                                    byte.
Frame cut short                     The cut word is dropped. A read request
                                    already issued has its effect.
Core soft reset                     Requests that arrive during it wait and
                                    are executed after it ends, in order,
                                    including the rest of the frame that
                                    wrote it.
Core soft reset during a run        The run stops and every register returns
                                    to its reset value, so the pads show
                                    0x2000 (OFFSET 0) until OFFSET is
                                    written again. The tables keep their
                                    contents.
Core soft reset or ``rst_n``        The BIST stops, DONE and FAIL clear, and
during BIST                         the tables are undefined.
SPI soft reset                      The SPI logic enters reset within five
                                    ``clk`` cycles of the last bit of the
                                    word that wrote it, so words after it in
                                    the same frame are dropped. It leaves
                                    reset when the 16-cycle pulse has ended
                                    and ``spi_csn`` is high, which the
                                    300 ns gap after the frame covers.
ADC or SPI soft reset during BIST   The BIST goes on.
``rst_n`` during a frame            The frame and any request in flight are
                                    lost. If ``spi_csn`` is still low when
                                    ``rst_n`` rises, the SPI logic stays in
                                    reset until ``spi_csn`` rises, and the
                                    first frame that starts after that is
                                    decoded in full.
SPI soft reset while running        The run goes on undisturbed.
ADC soft reset while running        The FIFO restarts unfilled. Until it fills
                                    again the interpolator repeats its last
                                    sample. FIFOREPEAT stays clear, since the
                                    side is unfilled, and the reset sets no
                                    FIFODROP. A source that takes the ADC
                                    gives values that are not specified
                                    until the run stops or a CTRL write
                                    takes that source to the oscillator or
                                    off. While no source takes the ADC the
                                    DAC words do not change.
==================================  ==========================================
