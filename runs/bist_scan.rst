BIST and scan shift on the final netlist
========================================

We ran the memory BIST and the scan shift on the final netlist of the
release run R16 (``6_final.v``, 12,292,431 bytes, MD5
``9457e6710b46556d7f0a5c24796bbaa4``) and its chain report, as project
checks of its ``make signoff`` at commit ``d20193c``. Verilator 5.046 built
each simulation on 3 threads, with standard cells as zero-delay models
written from the typical Liberty, the kit's functional pad models and the
kit's behavioural SRAM model. Every run started from a random state with
seed 1. Other work shared the machine.

=====================  ========================================  ==========
Target                 Result                                    Simulation
=====================  ========================================  ==========
``bist-gate``          BENCH PASS, BIST register 0x0100          2.6 s
``bist-gate-bad``      BENCH FAIL, BIST register 0x0108          2.7 s
``scan-shift``         SCAN SHIFT PASS on all four chains        0.2 s
``scan-shift-bad``     SCAN SHIFT FAIL on chains 2 and 3 alone   0.1 s
=====================  ========================================  ==========

Both ``-bad`` targets pass by failing in the expected way. On R10's
netlist each target took 65 to 81 s of make wall time, nearly all of it
Verilator's build of the 12 MB netlist, and seeds 2 and 3 passed as well.
They were not rerun on R16.

Memory BIST
-----------

``test=bist`` of the top-level testbench runs at a 10 ns clock. The host
side is plain SPI mode 0 at 20 MHz on the BIST register (0x03):

================  =========================  ==========  =============================
Frame             MOSI                       MISO word   Meaning
================  =========================  ==========  =============================
Start             ``03 00 01``               none        write 0x0001, BIST starts
Read while busy   ``83 00``, 16 bits of 0    0x0200      BUSY
Read at the end   ``83 00``, 16 bits of 0    0x0100      DONE, no FAIL bit
Stuck bit case    ``83 00``, 16 bits of 0    0x0108      DONE, FAIL bit 3 (shape)
================  =========================  ==========  =============================

A write frame takes 24 ``spi_sck`` periods (1.2 us), a read frame 32
(1.6 us). After the start the bench reads BIST and STATUS (BISTBUSY set),
checks that table accesses, RUN, ARM, a second start and ``trig`` are
refused, and then reads BIST every 200 core cycles until DONE is set. It
expects exactly 0x0100, and then 0 in every table. The test also checks the
starts that are refused while running and while armed, and runs a second
BIST after a sweep.

The length was measured in the simulation. The gate targets define
``GATE_BIST_PROBE``, which adds a probe to the testbench on the netlist's
own nets. It counts the ``clk`` edges at which the controller's phase flops
are out of IDLE, and the accesses that each macro takes with ``A_BIST_EN``
and ``A_BIST_MEN`` high at its own ``A_BIST_CLK``. The probe drives nothing:
without it the same run gives the same ``FIGURE cycles 57937`` and 107,698
DAC words checked, and the target then fails for want of the probe's lines.
The figure derived from the controller (one entry cycle, ten operations of
March C- on each of 1024 addresses, three leaving cycles) is:

===================================  ======================  ========================
Figure                               From the controller     Measured, both BISTs
===================================  ======================  ========================
Cycles out of IDLE (BUSY)            1 + 10 x 1024 + 3       10,244
                                     = 10,244
BIST accesses, shape, sine0, sine1   10 x 1024 = 10,240      10,240 each
BIST accesses, hop, log0, log1       10 x 256 = 2,560        2,560 each
Time at 100 MHz                      102.44 us               102.44 us
===================================  ======================  ========================

The 256-word macros are enabled only where address bits 9:8 are 0, so each
March element passes over them once. No access was lost to the wrappers'
guard cycles. From the host the test therefore takes 102.44 us plus a write
frame before it and a read frame after it.

::

    FIGURE bist_busy_cycles 10244 from cycle 6023
    FIGURE bist_accesses hop 2560 log0 2560 log1 2560 shape 10240 sine0 10240 sine1 10240
    FIGURE bist_busy_cycles 10244 from cycle 47088
    FIGURE bist_accesses hop 2560 log0 2560 log1 2560 shape 10240 sine0 10240 sine1 10240
    FIGURE cycles 57937
    bist: 107698 DAC words checked, 0 errors
    BENCH PASS

``bist-gate-bad`` patches a copy of the kit's SRAM core model so that bit 5
of word 700 of the 16-bit macro reads as 1. Both BISTs then end with the
shape table's FAIL bit, after the same 10,244 cycles:

::

    ERROR bist cycle 16558 (165577400): BIST at the end: expected 0100, seen 0108
    ERROR bist cycle 57750 (577502400): BIST at the end: expected 0100, seen 0108
    BENCH FAIL

Scan shift
----------

The scan testbench clocks ``clk`` at 40 ns, the 25 MHz of the shift mode in
the specification's Test modes section and in the shift constraints, so no
change of period was needed. It holds ``test_mode``, ``rst_n`` and
``spi_csn`` high, changes the scan inputs at the falling edge, and reads
the chain lengths and ends from ``reports/scan_chains.rpt``. Each chain
gets 1,679 random bits (twice the longest chain plus 97), one capture cycle
with ``scan_en`` low, and 1,679 more, so 3,359 cycles or 134.36 us. Every
bit that has passed a whole chain is compared at its ``dac_data`` pad.

=====  ===========  ===========  =====  =======  ========  ==========  ===============
Chain  Scan in      Scan out     Flops  Lockup   Compared  Mismatches  Capture changed
=====  ===========  ===========  =====  =======  ========  ==========  ===============
0      adc_data[0]  dac_data[0]  791    1        1,778     0           401 of 791
1      adc_data[1]  dac_data[1]  790    2        1,780     0           407 of 790
2      adc_data[2]  dac_data[2]  790    1        1,780     0           397 of 790
3      adc_data[3]  dac_data[3]  790    1        1,780     0           420 of 790
=====  ===========  ===========  =====  =======  ========  ==========  ===============

The five lockup latches (``scan_lockup_0`` to ``_4``) follow the
``adc_clk`` segments at position 33 or 34 and, on chain 1, the ``spi_sck``
segment at position 93. A latch that added or lost a cycle, like a chain
one flop longer or shorter than its report, would move every later bit by
one and fail the compare, as the skipped flop of the bad case shows. Each
chain compares 2 x (1679 - length + 1) bits.

At capture the bench does not know the captured values. It checks that
``scan_en`` reaches every chain: the bits unloaded after the capture must
differ somewhere from those that a plain shift would have brought out.

::

    shift clock 40.0 ns, 1679 shift cycles, 1 capture cycle, 1679 shift cycles
    chain 0: length 791, 1 lockup latches, 1778 bits compared, 0 mismatches, 401 of 791 captured bits changed
    chain 1: length 790, 2 lockup latches, 1780 bits compared, 0 mismatches, 407 of 790 captured bits changed
    SCAN SHIFT PASS

``scan-shift-bad`` runs a copy of the netlist in which chain 2 skips the
flop ``u_core.u_hop.freq[19]`` and chain 3's 790 flops take their scan
enable from ``test_mode``. Chains 0 and 1 still pass:

::

    chain 2: length 790, 1 lockup latches, 1780 bits compared, 894 mismatches, 283 of 790 captured bits changed
    chain 3: length 790, 1 lockup latches, 1780 bits compared, 0 mismatches, 0 of 790 captured bits changed
    ERROR chain 3: the capture cycle changed no bit
    SCAN SHIFT FAIL

What these runs do not cover
----------------------------

* Delays. Cells are zero-delay, Verilator ignores the pads' specify blocks,
  and the SRAM model has no timing, so the 40 ns and 10 ns periods only set
  the time scale. Shift timing, hold across the lockup latches included, is
  judged by sign-off in the shift mode, and the BIST's 100 MHz by sign-off
  in the bist mode.
* Unknown values. Verilator has two states and starts from random values,
  so an X shows as a random 0 or 1. The four-state check after reset
  (``make reset-four-state``, Icarus) is separate and was not part of these
  runs.
* Captured values. No expected response is compared, so the capture check
  shows only that the scan enable reaches each chain.
* BIST faults. One stuck bit in one macro was injected. The other FAIL bits
  and the fault coverage of March C- were not exercised on the netlist, nor
  a reset in the middle of a BIST.
