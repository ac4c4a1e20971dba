R23: revision C with the three DAC-word mends, make signoff in a clone
======================================================================

Commit ``9dd68b9`` mends three faults that revisions A and B keep (integration
notes, Revisions):

* One CTRL write that changes several on-the-fly fields now changes them all
  at one sample. The fields run through one delay line in ``dds_core``,
  tapped so that every read for sample ``n`` sees CTRL as it stood at
  ``T[n] - 8``. Every field now shows 20 ``clk`` edges after the word's last
  ``spi_sck`` edge, where single fields showed at 9 to 18 before. The phase
  unit's FMODE select is now a register of its own beside the delay line,
  not the register file's CTRL flop, which was one end of R21's miss.
* A stop clears the valid flags of the phase unit and of phase to
  amplitude, so a ``trig`` restart right after an ARM stop shows no word of
  the stopped run.
* A restart after a segment end judges ``START + 2R`` against the present
  bound, with the rate and direction that the restart keeps.

We cloned the project at ``9dd68b9`` into ``/work/r23``, linked ``build/`` to
a new, empty folder, and ran ``make build/flow/6_final.gds
build/flow/6_final.v`` at the pinned thread counts. Synthesis, placement,
the tree and both routing stages ran at ``9dd68b9`` from 09:07 to 10:45 UTC
(98 minutes). The flow then stopped three times, and each stop was mended in
a commit and the same command run again in the same clone, which kept every
earlier stage by its content stamp:

* The ECO stage stopped in its first setup-repair pass with GRT-0703 when
  ``repair_timing`` removed a buffer on the routed layout. Re-routing the
  ECO's leftover buffers first did not help. ``fd3f181`` runs the repair
  without buffer removal (``-skip_buffer_removal``).
* The closing stage stopped on ``clkbuf_0_u_core.spi_clk``, which drove 16
  leaf buffers against the fanout limit of 8: the tree builder had
  collapsed the levels of ``spi_clk``'s small H-tree (59 sinks in 117 by
  144 um, path depth 2). ``ea2b0b1`` splits such a clock buffer with a copy
  beside it on the same input net.
* Without buffer removal the ECO strung 20 to 25 ``rebuffer`` cells of the
  smallest drive in series on each of the worst paths, 2.5 ns each, so the
  ECO's extraction read -0.687 ns. ``822629f`` and ``c79b59b`` take out
  such chain cells on failing paths, where each drives one cell over a wire
  of 40 um or less, and leave repeaters of longer wires in place.

With ``c79b59b`` the closing stage took out 88 chain cells, split the
``spi_clk`` root and resized 19 cells, and estimated -0.304 ns. Fill, seal
ring and GDS followed. Commit ``5913d5b`` then gave ``signoff/pending`` one
row for each setup item that failed (the figure came from ``signoff run
--only slack`` on the same GDS, 2.5 minutes), and ``make signoff
SIGNOFF_ARGS=--record`` ran in the same clone from 12:46 to 13:36 UTC for
``signoff`` (50 minutes, with other runs sharing the machine), followed by
the project checks. ``signoff`` ended::

    SIGNOFF FAIL shannon_dds (not signed off): 27 passed; failed: gatesim;
    open: routing, slack; not applicable: frozen, rebuilt, levels, record

Lock passed, since the clone lay beside the locked limits this time.

Setup at the slow corner
------------------------

Twelve endpoints miss, all in lane 0's FM depth product::

    fail setup/func/slow_1p08V_125C: -0.50094 ns (at least 0),
    u_core.u_osc.mod[6]$_SDFF_PN0_/Q to u_core.u_depth.g_lane[0].fm_high[29]$_DFF_P_/D;
    12 of 6996 endpoints miss, by 2.897 ns in all

The path takes 9.8 ns from the oscillator's modulation register through the
source select and the 16 by 16 product. Two small gates drive long wires: a
``nand3_1`` 76 fF in 0.95 ns and an ``a21oi_2`` 185 fF in 1.04 ns, whose slow
edge costs the buffer after it another 0.48 ns. The closing stage only
resizes and had no larger cell for either. Before the closing stage the same
product from the delay line's FMSRC tap, ``u_core.fm_source[0]``, read
-1.083 ns when the chain removal also took out repeaters of long wires.

Sign-off's report lists the five worst paths, all into ``fm_high``; R21's
``frequency0`` and ``segment_end`` endpoints are not among them. The other
seven failing endpoints were not listed.

Gate-level simulation
---------------------

``test=live`` failed from random seed 2 on both netlists, and passed from
seeds 1 and 3 and from all ones. The RTL fails in the same way with
``+verilator+seed+2``, so the netlists are not the cause. That seed's random
parameters put an ENDMODE and AM write of the short-segment case near a zero
of a slow wave, where switching AM changed no code for four samples. Five
copies of the model fitted the window, the bench kept the first (switch at
edge 16 against the design's 20), and 110 samples later the kept copy's
1-LSB differences failed the run. Commit ``f70f981`` keeps every fitting
copy after the window, one for each state of the sweep, list and phase, until
their words differ; ``test=live`` then passes from seeds 1 to 7 on the RTL,
and all twelve runs from seeds 1 to 3. Run R24 ran the gate-level group
again with that bench.

Other groups
------------

Every other group passed: bench (17 of 17), coverage, mutants (survivor 97
as before), faults (12 of 12, the four new ones included), equiv, rtl (16 of
10,763 compare points on random cycles, the top bits of the FM depth
products), structure, crossings, placement, antenna, grid, parasitics,
corners, electrical, macros, clocks, constrained, exceptions, sdc, power
(105.68 mW at the peak workload, typical corner), IR (0.35% VDD, 0.24% VSS at
peak), LVS (26 of 26) and DRC (3 of 3). Routing is open on its tool row only.
Hold is +0.041 ns. The project checks are in ``r23_own_checks.txt``.

What was not run
----------------

* ``make views check-views``, the route picture and the corner report were
  not run on this layout, because run R24's closing stage supersedes it.
* The antenna deck without driver credit of run R20.
