R20: antenna probe without driver credit, and the tool row again
================================================================

Two probes on the layouts of release run R19, at commit ``05c6988``. Neither
changes a file of the design or its flow.

Tool row
--------

The routing group was run alone on revision B's final database, which is
byte-equal to R19's, with signoff 1.6d (20:43 to 20:52 UTC, 552 s)::

    signoff run signoff/shannon_dds_revb.toml --only routing -j 8 --out ...

It failed the same rule on the same 51 bond-pad shapes as in R16, R18 and
R19, and passed the other five items. The same run on revision A's final
database, byte-equal to R16's, with ``signoff/shannon_dds.toml`` gave the
same result (21:31 to 21:41 UTC, 621 s)::

    fail top_layer: 51 nets above Metal5: adc_clk on TopMetal2 at 105.000 1920.000 um, ...
    pass top_supply_layer: 0 nets above TopMetal2

Both ``tool:`` rows in ``signoff/pending`` stay.

Antenna deck without driver credit
----------------------------------

``signoff``'s antenna group reads the technology LEF's rules through
``check_antennas``, and the kit's KLayout antenna deck gives a net full
diode credit once any diffusion joins it, even where only a higher metal
joins it. We ran a copy of the kit's deck in which a diffusion protects a
gate only at the layers where it is already connected, as signoff's notes
on closing (ihp-sg13g2) give it::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=GDS -rd topcell=shannon_dds -rd report=... -rd threads=4

It ran on R19's GDS of each revision, side by side at 4 threads each
(20:54 to 21:25 UTC, 31 minutes each).

==========  =======  ==========================================================
Revision    Markers  Where
==========  =======  ==========================================================
A (R19)     10       one gate, Ant.b at Metal3 and each layer above
B (R19)     10       the same gate, same figures
==========  =======  ==========================================================

The gate lies inside the shape table's SRAM at (467.4, 1701.3) um, and its
two fingers read a cumulative ratio of 200.77 against the rule's 200 (Metal1
54.43 inside the macro, Metal2 0.91, Metal3 145.43). It is the input of
``A_ADDR[0]``. The net ``net23266`` leaves the pin on Metal2 and runs
145 um east on Metal3, and both its driver (``place23267``) and the diode
that the spares stage placed beside the pin (``sram_diode_718``) join it
only through Metal4. So at the Metal3 step the gate has no diffusion. The
macro's own GDS through the same deck has no marker (18 s). No pad input
and no other gate is flagged.

``check_antennas -net net23266 -verbose`` on revision B's final database
reads the pin at a cumulative 155.21 against 200 at Metal3 (Metal2 9.78,
Metal3 145.43). It counts no metal inside the macro, where the deck measures
54.43 on Metal1 from the macro's GDS, so ``signoff``'s antenna group passes
the pin::

    Layer: Metal3
      Partial area ratio:  145.43
      Cumulative area ratio:  155.21
      Required ratio:  200.00 (Cumulative area)

The comment of the spares stage (``flow/spares.tcl``) says that the SRAM
views carry no antenna values. The kit's LEF of this macro does carry them.
The comment was left as it is, because a change to the stage's script
would rebuild every stage after it.

The net is the same in both revisions. A ratio up to 220 against the limit
of 200 may stand according to signoff's notes on closing (ihp-sg13g2), so
the layouts stay as released. A later revision should join the diode to the
pin below Metal4. The probe is not one of the project checks, and it was
not run on earlier layouts.
