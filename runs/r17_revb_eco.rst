R17: revision B ECO on release 1.0's database
=============================================

Revision B (CTRL.TRIGPOL and ID 0xDD52) was built as a metal-only change on
the final database of release 1.0, in a copy of R16's build folder. Every
figure here is from that build. The stages are those of ``eco/revb.mk``, and
this record covers the trials that decided their settings. The release run
that rebuilds all of it from a clone is R18.

Bench
-----

Revision B's twelve bench runs passed on its patched RTL (``make
bench-revb``, 17 of 17 items). The new run ``test=trigpol`` was also run
on revision A's RTL and on a copy of revision B's RTL with the edge detector
of finding E1 (the change of ``tests/cases/revb_e1_edge_detector.patch``),
and failed on both. The first errors were::

   read of 00 word 0: expected dd52, seen dd51
   DAC cycle 13220 sample 616: expected lane0 1f57 lane1 1f57, seen lane0 326d lane1 326d

Patch
-----

``eco/patch.tcl`` found every object from register names and the structure
around them, and took twelve spares, each the nearest usable one of its type
to the logic it joins. Before any routing, the usable spares within 300 um
of the register file's edge and read logic were 9 XOR2, 7 MUX2, 10 AND2,
17 NOR2 and 12 scan flops (``eco/spare_access.py`` had already set aside the
spares whose pins no Via1 reaches).

===============  ================  ===============  ============================  ========
Spare            Cell              Location (um)    Joins                         Distance
===============  ================  ===============  ============================  ========
spare_95_flop    sg13g2_sdfrbpq_1  990.48, 2213.19  cfg_listtrig (TRIGPOL flop)   54.2 um
spare_95_xor2    sg13g2_xor2_1     979.20, 2213.19  level buffer fanout25406      108.8 um
spare_109_xor2   sg13g2_xor2_1     980.16, 2485.35  edge gate of trig_rise        147.5 um
spare_94_mux2    sg13g2_mux2_2     839.28, 2213.19  TRIGPOL flop (hold)           151.2 um
spare_86_nor2    sg13g2_nor2_2     692.16, 2016.63  cmd_addr[3] (addr[3:2] == 0)  77.4 um
spare_101_mux2   sg13g2_mux2_2     839.28, 2349.27  exec & ~table_read (read)     103.1 um
spare_101_nand2  sg13g2_nand2_2    827.52, 2345.49  rdata[0]                      44.9 um
spare_101_nor2   sg13g2_nor2_2     825.60, 2349.27  rdata[0] (addr == 0)          50.6 um
spare_101_and2   sg13g2_and2_2     842.40, 2353.05  rdata[14] (addr == 1)         34.3 um
spare_107_mux2   sg13g2_mux2_2     819.12, 2489.13  rdata[0]                      197.0 um
spare_99_mux2    sg13g2_mux2_2     572.40, 2330.37  rdata[1]                      285.7 um
spare_109_mux2   sg13g2_mux2_2     972.72, 2485.35  rdata[14]                     228.4 um
===============  ================  ===============  ============================  ========

Locations and nets of every spare are in ``spares_used.tsv``, which the
patch writes. The MUX2 spares lie far from the read flops because only
seven were usable nearby and the change needs four.

The first patch took its read decode from the nets of the CTRL write decode.
Sign-off timing then missed setup by 0.930 ns at the slow corner, on 19
endpoints, all from ``cmd_addr`` through the CTRL decode into the run control
(``fifo_reader.sample``)::

    fail setup/func/slow_1p08V_125C: -0.93038 ns (at least 0),
      u_core.u_regs.cmd_addr[1]$_DFFE_PP_/Q to u_core.u_fifo_reader.sample[3]$_SDFFE_PP0P_/D

The branch of 222 um on the NOR2B output of ``addr[1:0] == 01`` loaded it to
102 fF, 1.29 ns of delay. The nets of that decode held 0.18 to 0.56 ns in
revision A. The patch now reads the read mux's own copies instead (addr == 1
from the buffer that feeds the read mux, the NAND2 of addr[6:4] and addr[1:0]
with 4.2 ns to spare, and exec & ~table_read), and decodes addr[3:2] anew
from the flops. The same run showed the TRIGPOL flop's reset on a branch
that then drove 9 loads, over the fanout limit of 8, so the patch now takes
the nearest branch of the core reset with room for one more load.

Routing
-------

The unchanged nets were held as special wiring in a scratch copy of the
patched DEF, cut to a window 60 um around the changed pins. Of the changed
nets, 12 new and 13 short ones were routed whole on Metal1 to Metal3, 9 held
nets that gained pins got a branch, and one (``net25405``, which lost the
scan input of ``cmd_wdata[7]``) was only cut back.

==========================================  ==========================================================
Trial                                       Outcome
==========================================  ==========================================================
whole die, Metal2 and Metal3                19 min, 11 shorts at spare outputs under other nets' Metal2
window of 60 um                             under 10 min, the same shorts, so spares are now skipped
                                            where no Via1 reaches a pin
held wire kept as the net's own initial     the router left the new pins unconnected, with and without
wiring                                      guides
branch to the nearest old pin               shorts with the net's own via on that pin, and with
                                            neighbours
branch to a block pin in a gap cut in the   converged, with markers only between a branch and its own
held wire                                   net
``spare_102_xor2`` taken                    a short with the VDD stack under the strap at x 978 um in
                                            every trial, so the spare is listed in
                                            ``eco/spares_avoided.tsv``
sign-off of that layout                     ``routing`` and ``lvs`` failed: 15 Metal2 and 1 Metal3
                                            spacing faults and one short (``eco_read_id`` with
                                            ``net26146``), and same-net spacing at a branch's end
final                                       4.5 min, no marker
==========================================  ==========================================================

The sign-off of the second last layout found three faults of the scratch
copy itself. The path iterator that copied the held wiring left out the
patch rectangles of every wire (106,529 of them), so a new wire ran into
the patch of ``net26146``::

    fail shorts: 1 shorts: net26146 [hold26147/X (779.28, 2296.35)] with eco_read_id [spare_101_nor2/Y (825.60, 2349.27)]

Clock nets lost the wider spacing of their rule when they became special
wiring, and a branch that ended on the same layer as its net left a notch
there. The patches are now read from the DEF, the shapes of nets with a
wider rule are widened by the difference, and each branch ends on a block
pin on the other layer of Metal2 and Metal3, over a straight piece of its
held wire, where the splice puts a Via2. The splice now refuses any marker
of the router.

The final splice added 2,809 um of Metal2, 3,700 um of Metal3, 1 um of
Metal1, 63 Via1 and 581 Via2, and removed 161 um of Metal2, 234 um of
Metal3, 48 Via1 and 83 Via2 of the cut and rerouted nets. Fill was cleared
only within the fill rules' spacing of the new wires: 258 Metal2 and 220
Metal3 shapes, none on Metal1. ``check_antennas`` found no net over its
ratio, so no layer change was needed.

The ``trig_level`` wire
-----------------------

In revision A's netlist the synchronizer output also reaches ``trig_last``
over a wire of about 250 um with a piece of Metal4, and ``trig_last`` must
keep the raw level. The XOR2 therefore sits between that net and the level
buffer of the FSK key and the edge gate. The long wire stays on the
synchronizer output, its 5 um branch to the buffer is cut back to the
junction, and the XOR2 reaches the buffer over the new net
``eco_trig_level``. The scan input of ``cmd_wdata[7]``, which sat on the
buffered level, moved to the raw level, so the chain does not pass through
the XOR2.

Timing on sign-off's extraction
-------------------------------

``signoff run --only parasitics,slack,electrical,frozen,equiv`` on the final
database::

    PASS  equiv        6 of 6 items passed, 68 s
    PASS  frozen       13 of 13 items passed, 86 s
    PASS  electrical   37 of 37 items passed, 101 s
    PASS  slack        72 of 72 items passed, 101 s
    figures: period_ns=10 setup_slack_ns=0.090411 hold_slack_ns=0.052291

Revision A had +0.096 ns and +0.051 ns. The worst paths through the changed
nets, from ``make revb-paths`` (functional mode):

===============================  ============  ===========  ============  ===========
Net                              Setup, slow   Hold, slow   Setup, fast   Hold, fast
===============================  ============  ===========  ============  ===========
``_011802_`` (exec, read)        +0.272        +1.334       +6.392        +0.463
``eco_read_next_1`` (rdata[1])   +0.272        +2.161       +6.392        +0.751
``cmd_addr[3]``                  +0.326        +1.239       +6.108        +0.399
``cmd_addr[2]``                  +0.364        +1.193       +6.127        +0.387
``cmd_write``                    +0.460        +0.927       +6.159        +0.294
``eco_read_next_14``             +0.714        +1.532       +6.532        +0.536
``eco_read_next_0``              +1.028        +2.039       +6.635        +0.718
``eco_trig_polarity``            +5.738        +1.522       +8.292        +0.512
``eco_trig_last``                +6.959        +1.419       +8.732        +0.485
``trig_level`` (raw)             +6.158        +0.808       +8.411        +0.248
``trig_last``                    +7.708        +0.737       +8.996        +0.245
===============================  ============  ===========  ============  ===========

Every other changed net has more slack. The full tables are
``reports/paths_func_slow.rpt`` and ``paths_func_fast.rpt`` of the build.

Not run here
------------

The full sign-off, the project checks and the views of revision B ran in
R18, from a clone.
