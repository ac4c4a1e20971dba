R22: the locked bench on run R21's layout
=========================================

Run R21 built revision C at commit ``e510c83``, whose bench is revision B's
with ID 0xDD53. Commit ``57e61b5`` then made the bench final for the lock:
``test=live``, RUN writes checked from their first sample and against
``trig`` edges, the extreme RATE values, slower SPI frames, the test mode
part folded into the BIST run, and three planted faults. The RTL, flow and
constraints are the same at both commits, so R21's netlists and layout stand
for the later commit.

From the project's own checkout at ``c91c5e8``, with ``build/`` pointing at
R21's build folder, we ran::

    signoff run signoff/shannon_dds.toml --only lock,design,bench,coverage,mutants,gatesim,faults,slack -j 8 --out build/signoff/r22

from 02:32:03 to 02:40:55 UTC. It ended::

    SIGNOFF PARTIAL shannon_dds (not signed off): 7 passed; open: slack

==========  ==========================================================================
Group       Result
==========  ==========================================================================
lock        2 of 2
design      14 of 14
bench       17 of 17, all twelve runs on the RTL in 17.2 s of simulation
coverage    100% of 718 lines and of 341 branches
mutants     30 of 30 in the whole draw, 19 of 20 in control logic, 4 proved
            equivalent; survivor 97, the interpolator's warm-up flag, as in R16
gatesim     24 of 24: every run on R21's synthesized and final netlists, from three
            random starts and from all ones
faults      8 of 8 planted faults caught, the three new ones included
slack       open on the pending row of R21's setup miss (-0.279 ns), 70 of 72 items
==========  ==========================================================================

Then, in the same checkout, ``make bist-gate bist-gate-bad`` ran the BIST
over SPI on R21's final netlist with the locked bench, from Verilator seeds
1 to 3. Each seed passed with 10,244 busy cycles per BIST, and the stuck
SRAM bit failed with::

    ERROR bist cycle 57750 (577502400): BIST at the end: expected 0100, seen 0108

``make datapath``, ``datapath-bad``, ``interp-unit`` and ``interp-unit-bad``
passed at commit ``57e61b5``, with 15, 13 and 8 cycles for FM, PM and AM.

Only these groups ran. The layout's own groups are R21's.
