R09: ECO that keeps unchanged wires, on R06
===========================================

R07 showed that the repair on extracted parasitics finds the right cells,
but that routing every net again undoes it. This ECO keeps the wire of
every net whose pins and cells stay put, and routes only the nets that
change, together with the nets of the cells that abut a new or moved cell.
Cells that keep their master and place are locked while the new ones are
legalized. The trials ran on R06's routed database at 6 threads, each
judged by ``signoff run --only`` with the slack, electrical and antenna
groups on a GDS made from it, and trial 4 by a whole sign-off run. R06
and R08 are the same layout, so these figures hold for R08 too.

=====  ==================================================  =============  ========  ===========================
Trial  Change                                              Setup, slow    Antenna   Slew and capacitance, slow
=====  ==================================================  =============  ========  ===========================
R06    none (routed)                                       -0.680 ns      92 nets   10 slew, 2 capacitance
1      repair on the extraction, one antenna round         -0.992 ns      11 nets   4 slew, 5 capacitance
2      placement estimates for the nets repair changes,    +0.029 ns      2 nets    4 slew, 3 capacitance
       a second antenna round
3      a buffer beside each pin still over its limit,      +0.016 ns      0 nets    1 capacitance
       up to four antenna rounds
4      trial 3, then a second pass on its extraction       -0.056 ns      0 nets    none
5      trial 3 with the slow corner's estimate scaled      -0.458 ns      0 nets    1 capacitance
       by 1.12 x 1.2
=====  ==================================================  =============  ========  ===========================

Trial 1 sized its repairs with no wire model at all. After ``read_spef``
the resizer had no estimate for the nets it created, so a fanout buffer came
out as ``sg13g2_buf_1`` on 356 fF::

    5  356.0605    2.2455    1.5847    7.0037 ^ fanout26707/X (sg13g2_buf_1)

R07's worst path, sine0 read data to ``u_p2a0.interpolated``, had the same
cause. From trial 2 on, placement estimates are made before the SPEF is
read, so the extracted nets keep their parasitics and the changed ones get
an estimate. The stage's slack before repair then equalled sign-off's
(-0.680 ns), and the repair reached +0.121 ns on its own figures.

``repair_design`` finds its violations on the extracted wires but sizes the
cure on estimated ones. It left the same six pins over their limits in every
trial, among them the two ``A_MEN`` inputs of the log SRAMs (0.69 and
0.70 ns of slew against 0.6 ns) and the hop SRAM's ``A_DOUT[34]`` (65 fF
against 64 fF). Trial 3 gives each such pin a buffer beside it, five in
all. Lifting the case analysis on ``test_mode`` for the slew repair fixed
``pad_test_mode/p2c`` from trial 1 on.

Antenna diodes went to the 111 gate pins that ``check_antennas`` found over
the ratio on the detailed wires. The nets routed afresh then broke the rule
on 13, 1 and 0 nets in the rounds that followed. Each round costs a
detailed route of 17 to 26 minutes at 6 threads, however few nets change.

The GDS of trial 3 failed DRC on NWell and pSD spacing (NW.b, 36,506
markers) and on Activ and GatPoly density. The last antenna round had taken
out the fill cells and placed none back, because the placer's grid still
held them. A round now starts only when the report holds a violation. The
same GDS met the Metal2 density (M2.j) with the new fill in the pad ring's
corner and spacer cells, 38.3% against 35%, and the routing check found
nothing besides the bond-pad shapes on TopMetal2.

The one pin left in trial 3, ``fanout26722/X`` at 304.2 fF against 300 fF,
is a buffer that the ECO added, sized on its estimate. Trial 4 ran the same
stage a second time, on the extraction of trial 3 with its fill cells put
back. Its slack before repair was +0.016 ns, sign-off's figure again, and
it changed 10 cells and routed 77 nets again. The full sign-off run on it
passed electrical, antenna, DRC and 24 more checks, but setup missed::

    fail setup/func/slow_1p08V_125C: -0.056136 ns (at least 0),
      u_core.u_phase.frequency0[36]$_DFF_P_/Q to u_core.u_phase.phase1[45]$_SDFF_PN0_/D;
      1 of 6860 endpoints miss

The repair had reached +0.133 ns on its own figures, which time the nets it
changes on placement estimates. The path that misses ends on a 140 fF net
whose 0.92 ns slew costs 0.55 ns of setup time at the flop, in both trials.
A setup miss weighs more than 4 fF over a capacitance limit, so the flow
keeps one pass (trial 3), and the capacitance pin stays open.

Trial 5 tried to close the gap between estimate and routed wire inside one
pass. The slow corner's wire capacitance for estimated nets was raised by
1.12, as sign-off scales it, and by 1.2 for the detours that the extraction
shows, which left the extracted nets as they were. Repair then inserted 47
buffers for setup instead of 2, among them chains of single
``rebuffer`` cells on the worst path, and came out at -0.458 ns on two
endpoints (``u_regs.cfg_fmode[1]`` to ``u_phase.frequency1``). The same
buffer reached 323.9 fF. The change was not kept, and the last
capacitance pin stays open.
