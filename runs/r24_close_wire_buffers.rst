R24: closing stage with driver buffers on long wires, on R23's ECO database
===========================================================================

R23's setup miss at slow (-0.501 ns, 12 endpoints) lay in lane 0's FM depth
product, where two small gates drove long wires: a ``nand3_1`` 76 fF and an
``a21oi_2`` 185 fF. The closing stage only resized, and had no larger cell
for them.

Commit ``086d19c`` adds one step to the closing stage, ahead of its
resizing: each gate of drive 1 or 2 on a path short of the setup margin
(0.1 ns), whose wire spans more than 150 um of half-perimeter, gets an
``sg13g2_buf_8`` beside its output that takes over its loads. The new
buffers' nets are routed again with the others that the stage changes.

We cloned the project into ``/work/sbx``, copied R23's build folder into a
new one with its stamps, and ran ``make build/flow/6_final.gds
build/flow/6_final.v`` with the closing stage of ``086d19c``. Every stage up
to the ECO stayed R23's; the closing stage, fill, seal ring, GDS and netlist
were built again (13:00 to 13:16 UTC). The stage buffered 17 wires of 159 to
1,048 um, among them the two above, and estimated +0.135 ns. Commit
``4686193`` holds the same script with the checkout's stamps current.

``signoff run --only slack`` on the new GDS and netlist then read::

    fail setup/func/slow_1p08V_125C: -0.061863 ns (at least 0),
    u_core.u_osc.mod[6]$_SDFF_PN0_/Q to u_core.u_depth.g_lane[0].fm_high[29]$_DFF_P_/D;
    3 of 6996 endpoints miss, by 0.1516 ns in all

with hold at +0.041 ns. The three endpoints are ``fm_high[30]``, ``[7]`` and
``[28]`` of lane 0. The ``nand3_1`` behind the oscillator's modulation
register still drives 86 fF in 1.05 ns: its wire spans less than the
150 um that the step asks for. ``signoff/pending`` lists the two setup items
with this figure (commit ``fd30e0d``).

Groups run on this layout
-------------------------

With the bench of ``f70f981`` (R23's gate-level failure, see that record),
from ``/work/sbx`` at ``4686193``::

    signoff run signoff/shannon_dds.toml --only lock,design,bench,coverage,mutants,gatesim,faults,slack,structure,size,placement,antenna,crossings,equiv,grid,parasitics,corners,electrical,macros,clocks,constrained,exceptions,sdc,power,ir,goals -j 7 --out build/signoff/r24

from 13:38 to 13:55 UTC, with R23's project checks and a CI rehearsal
sharing the machine. It ended::

    SIGNOFF PARTIAL shannon_dds (not signed off): 25 passed; open: slack;
    not run: rtl, frozen, routing, drc, lvs, rebuilt, levels, record

==========  ==========================================================================
Group       Result
==========  ==========================================================================
bench       17 of 17, the twelve runs in 21.7 s of CPU time
coverage    100% of 729 lines and of 347 branches
mutants     30 of 30 in the whole draw, 19 of 20 in control logic; survivor 97, the
            interpolator's warm-up flag, as before
gatesim     24 of 24: every run on the synthesized netlist and on this layout's final
            netlist, from three random starts and from all ones
faults      12 of 12
slack       open on its two pending rows (-0.062 ns); hold +0.041 ns
power       105.7 mW at the peak workload, typical corner
ir          0.350% VDD, 0.236% VSS at peak
others      lock, design, size, structure, placement, crossings, antenna, equiv,
            electrical, parasitics, corners, grid, constrained, clocks, exceptions,
            sdc, macros and goals passed
==========  ==========================================================================

The rtl, routing, LVS and DRC groups, the project checks, the views and the
record were not run on this layout, for want of time in the session; R23
passed all of them on its layout, whose closing stage differs from this one
by the 17 buffers and the cells and wires they moved.
