R15: Metal4 fill between the platform's and the fallback, on R13's layout
=========================================================================

R13's only DRC miss was the Metal4 window from (400, 1200) to
(1200, 2000), which held 24.74% against the 25% minimum (M4Fil.h). The
window covers the SRAM column and the logic beside it. Metal4 carries
vertical wires there, and the platform's single 5 x 2 um fill shape, which
lies across them, rarely fits between them. R14 gave Metal4 the 1 um
squares and strips of Metal2 and Metal3 at their 0.45 um spacing, which
lifted every window by 20 to 25 points and took the global density from
46.1% to over 60% (M4.k).

Commit ``d20193c`` keeps the platform's shape and spacings (1.2 um to fill,
1.0 um to wires) and adds the upright 2 x 5 um shape and 1 um strips each
way. We ran it in a sandbox copy of R13's build, which rebuilt only fill,
seal ring and GDS, and a second variant with the full fallback list at the
platform's spacings. Windows were measured on each GDS with a short KLayout
script (merged Metal4 and its fill, 800 um windows on a 400 um step), which
gave R13's failing window as 24.7%, the deck's own figure.

===========================  ===========  ===============  ===============
Metal4 fill                  Global       Lowest window    Highest window
===========================  ===========  ===============  ===============
platform shape (R13)         46.1%        24.7%            53.3%
fallback at 0.45 um (R14)    over 60%     48.6%            67.0%
full list at platform gaps   52.0%        33.6%            57.2%
upright shape and strips     49.1%        30.0%            53.9%
===========================  ===========  ===============  ===============

We kept the last row, which leaves 5 points above the window minimum and
11 below the global maximum. ``signoff run --only drc`` on that GDS passed
the deck, with every density figure inside its range::

    Metal3     Density % = 54.72%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 49.08%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 50.55%  [Min = 35.00%,  Max = 60.00%]
    FAIL  drc          3 of 4 items passed, 2305 s
            fail pending/*: nothing fails under the pending row shannon_dds:drc: remove the row

The one failed item is the pending row itself, which the sandbox, cloned
before ``d20193c``, still held. That commit drops it. Only the fill of this
run was judged. Timing, LVS and the rest are R13's, since the fill changes
no cell or wire, and the clean run R16 judges them again on its own layout.

Two ``make gds`` runs started together in two sandboxes broke one seal
ring: the kit's cell library writes a fixed file under ``/tmp`` while
loading, and the second run read it half written. The seal ring was built
again alone. Sandboxes should not build seal rings at the same time.
