R09: ECO that keeps unchanged wires, on R06
===========================================

R07 showed that the repair on extracted parasitics finds the right cells,
but that routing every net again undoes it. This ECO keeps the wire of
every net whose pins and cells stay put, and routes only the nets that
change, together with the nets of the cells that abut a new or moved cell.
Cells that keep their master and place are locked while the new ones are
legalized. The trials ran on R06's routed database at 6 threads, each
judged by ``signoff run --only`` with the slack, electrical and antenna
groups on a GDS made from it. R06 and R08 are the same layout, so these
figures hold for R08 too.

=====  ==================================================  =============  ========  ===========================
Trial  Change                                              Setup, slow    Antenna   Slew and capacitance, slow
=====  ==================================================  =============  ========  ===========================
R06    none (routed)                                       -0.680 ns      92 nets   10 slew, 2 capacitance
1      repair on the extraction, one antenna round         -0.992 ns      11 nets   4 slew, 5 capacitance
2      placement estimates for the nets repair changes,    +0.029 ns      2 nets    4 slew, 3 capacitance
       a second antenna round
3      a buffer beside each pin still over its limit,      +0.016 ns      0 nets    1 capacitance
       up to four antenna rounds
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
is a buffer that the ECO added, sized on its estimate. A second pass of the
same stage, on the first pass's extraction, repairs what the first pass's
new wires leave over.
