Runs
====

Each run that decided something has its record here. Figures are at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.3 ns setup uncertainty.

===  =====================================  ===========  ============  ==========  =========  ==========  ===========  =======  ===============
Run  What                                   Commit       Stage         WNS (ns)    TNS (ns)   Hold (ns)   Overflow     DRC      Area
===  =====================================  ===========  ============  ==========  =========  ==========  ===========  =======  ===============
R01  first synthesis, TAPS 16, 1500 um die  5ac5999      placed        -0.021      -0.021     not run     not run      not run  0.86 mm2, 64.1%
R02  global-route layer adjustments         5ac5999      global route  n/a         n/a        not run     13,053 to 0  not run  as R01
R03  TAPS 12, 1634 um die                   712701b      placed        -0.079      -0.149     -1.0 (a)    not run (b)  not run  0.81 mm2, 52.6%
R04  trial clock tree on R03                58bb80a      clock tree    +0.001 (c)  0.000 (c)  +0.291 (c)  not run      not run  54%
R05  first route to GDS, 1634 um die        eea7e87      sign-off      -1.178      -8.27      -3.016 (d)  0            density  0.88 mm2, 55.4%
R06  route on the frozen 1644.56 um die     729c510 (f)  sign-off      -0.680      -2.50      +0.046      0            M2.j     0.87 mm2, 54.6%
R07  ECO on extracted parasitics, on R06    (f)          sign-off (e)  -1.336      -5.04      not run     0            not run  as R06
R08  make signoff in a clean clone          1b44afc      sign-off      -0.680      -2.50      +0.046      0            M2.j     as R06 (g)
R09  ECO keeping unchanged wires, on R06    (h)          sign-off (e)  +0.016      0.000      +0.046      0            (i)      as R06
R10  make signoff with the ECO, on R08      1ae3515      sign-off      +0.016      0.000      +0.046      0            none     0.87 mm2, 54.6%
R11  closing stage on R10's ECO database    f25c162      sign-off      +0.016      0.000      +0.046      0            none     as R10
R12  make signoff, fresh clone (j)          c80ae12      ECO (k)       -0.056      -0.056     +0.051      0            not run  not run
R13  closing stage with setup repair (l)    3bb0e40      sign-off      +0.096      0.000      +0.051      0            M4Fil.h  0.87 mm2, 54.6%
R14  denser Metal4 fill, on R13 (l)         dc72ca3      sign-off      +0.096      0.000      +0.051      0            M4.k     as R13
R15  Metal4 fill between the two, on R13    d20193c      DRC (m)       as R13      as R13     as R13      0            none     as R13
R16  release run, make signoff in a clone   d20193c      sign-off      +0.096      0.000      +0.051      0            none     0.87 mm2, 54.6%
R17  revision B ECO on R16's database       (n)          sign-off (o)  +0.091      0.000      +0.052      0            not run  as R16
R18  first revision B release run, clone    8e7e0be (p)  sign-off      +0.090      0.000      +0.052      0            none     as R16
R19  release 1.1, one make signoff-revb     55b420c      sign-off      +0.090      0.000      +0.052      0            none     as R16
R20  antenna probe and tool row, on R19     05c6988      probe (q)     as R19      as R19     as R19      as R19       (r)      as R16
R21  revision C, make signoff in a clone    e510c83      sign-off      -0.279 (s)  -0.382     +0.065      0            none     0.87 mm2, 54.6%
R22  locked bench on R21's netlists         c91c5e8      bench (t)     as R21      as R21     as R21      as R21       as R21   as R21
R23  revision C mended, make in a clone     9dd68b9 (u)  sign-off      -0.501 (v)  -2.897     +0.041      0            none     0.87 mm2, 54.6%
R24  driver buffers in the closing stage    4686193 (w)  sign-off (x)  -0.062 (v)  -0.152     +0.041      0            not run  as R23
R25  list start mended, flow from empty     52ce965 (y)  sign-off      +0.145      0.000      +0.073      0            none     0.87 mm2, 54.7%
R26  closing stage limit margin, on R25     72385b0 (z)  sign-off      +0.146      0.000      +0.073      0            none     0.87 mm2, 54.7%
===  =====================================  ===========  ============  ==========  =========  ==========  ===========  =======  ===============

(a) With ideal clocks, before the tree and hold repair.

(b) Global routing was judged on R01 (R02). R03 keeps the adjustment of 0.05
that routed R01 with no overflow.

(c) Slow corner alone. The stage's own session with two corners loaded reads
-1.918 ns, from a forwarded clock timed with fast delays (R04).

(d) In shift and capture; functional hold was -0.040 ns. Test-mode hold was
repaired from R06 on.

(e) Stopped after timing, electrical and gate-level simulation.

(f) With the fill, GDS and ECO stages of the commit that adds the R06 and
R07 records.

(g) Every database from detailed placement on equals R06's byte for byte.

(h) Trials from working trees after ``1b44afc``. Trial 3 is the committed
ECO. Trials 4 and 5 are not on the default path.

(i) Only on the third trial's GDS, which had lost its fill cells (NW.b,
pSD.b, Activ and GatPoly density); the fix is in R10. A second ECO pass,
also in R09, passed DRC.

(j) A fresh clone with an empty build folder. It stopped in the closing
stage on an SRAM pin.

(k) The ECO's own extraction, which the closing stage reads, and which
equalled sign-off's to the picosecond in R10 and R11.

(l) The clone of R12, carried on at a later commit. Stages that a commit
did not touch were kept by their content stamps.

(m) A sandbox copy of R13's build, which rebuilt fill, seal ring and GDS.
``signoff`` ran the drc group alone.

(n) Working trees from ``e0ed865`` to ``8e7e0be`` on a copy of R16's build.
Revision B's figures, with overflow as the global router of the scratch
copy reported it.

(o) Timing, electrical, equiv, frozen, routing and LVS, over several trials
of the routing stage (see the record).

(p) Revision A's stages built at ``a687e63`` in the same clone, then
revision B at ``8e7e0be``; spare check and pin types in ``7b19160``.

(q) The routing group alone on revision B, and the kit's antenna deck
without driver credit on both revisions' GDS (see the record).

(r) The antenna deck without driver credit flags one gate inside the shape
table's SRAM at a ratio of 200.77 against 200, in both revisions.

(s) Two endpoints at the slow corner, listed in ``signoff/pending`` for the
power step (see the record).

(t) The function groups and slack of ``signoff`` from the project's
checkout, with the bench as it was locked for revision C.

(u) Through detailed routing at ``9dd68b9``; the ECO and closing stages
at the commits that mended their stops, up to ``c79b59b``, and ``signoff``
at ``5913d5b`` (see the record).

(v) Lane 0's FM depth product at the slow corner, listed in
``signoff/pending``.

(w) R23's stages through the ECO, with the closing stage, GDS and netlist
built again.

(x) Every group but rtl, routing, LVS and DRC, and no project check (see
the record).

(y) Through the closing stage at ``52ce965`` from an empty build folder,
``signoff`` at ``26b44f5``. It failed electrical on one flop output at
303.2 fF against 300 fF, and slack on two pending rows that nothing failed
under any more (see the record).

(z) R25's stages through the ECO, with the closing stage, GDS and netlist
built again; ``make signoff`` with every group and the project checks.

Revision B's ECO stages, patches, configuration and checks run at release
1.1's commit ``55b420c``. Copies stand under ``revisions/b``, outside main's
build and CI, which builds revision C. The R17 record keeps the method.
