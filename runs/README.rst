Runs
====

Flow runs of the levels, newest last. Slack is at the slow corner with 5% OCV
and 40 ps of setup uncertainty, on ideal clocks before the tree. SRAM timing
rests on the kit's typical-only abstract views, so every figure here is an
estimate.

======  =========  =======================  =========  ===========  ====  ========  =====  =============
run     level      stage reached            WNS (ps)   TNS (ps)     hold  overflow  DRC    area (um2)
======  =========  =======================  =========  ===========  ====  ========  =====  =============
r01     dct_slice  floorplan                n/a        n/a          n/a   n/a       n/a    10,779 at 76%
r02     dct_slice  detailed placement       -167.5     -157,629     n/a   n/a       n/a    10,967 at 55%
r03     dct_slice  detailed placement       -0.1       -0.4         n/a   n/a       n/a    10,967 at 55%
r04     dct_slice  detailed placement       -4.7       -14.6        -8.9  n/a       n/a    10,591 at 53%
r05     dct_slice  detailed placement       +28.1      0            -8.9  0, trial  n/a    10,591 at 53%
r06     dct_slice  detailed placement       +21.7      0            -7.8  0, trial  n/a    10,584 at 53%
r07     dct_slice  detailed placement       +51.5      0            -7.8  0, trial  n/a    10,584 at 53%
be01    dct_slice  clock tree               -133.1     n/a          -100  n/a       n/a    57% util.
be02    dct_slice  global route             -174.1     -56,499      -109  0         n/a    n/a
be03    dct_slice  detailed route, stopped  -128.7     -202,620     -62   0         n/a    n/a
be04    dct_slice  GDS, whole sign-off      -78.6      -33,061      -73   0         0      n/a
be05    dct_slice  Vt-swap ECO, sign-off    +10.2      0            -73   0         0      n/a
t01     dct_top    detailed placement       -4,810     -22,692,284  n/a   n/a       n/a    130,756 at 74%
t02     dct_top    resized placement        -733.3     -94,750      n/a   n/a       n/a    175,169 at 75%
t03     dct_top    detailed placement       -153.6     -585         -1.9  n/a       n/a    177,424 at 76%
t04     dct_top    detailed placement       -0.0       -0.0         0.0   n/a       n/a    177,353 at 76%
tb01    dct_top    clock tree, repaired     -148.4     -39,027      -126  n/a       n/a    n/a
tb02    dct_top    global route (stopped)   -166.4     n/a          -126  0         n/a    n/a
tb03    dct_top    GDS, partial sign-off    -318.0     -70,460      -126  0         0      n/a
tb04    dct_top    port ECO, sign-off       -318.0     -70,460      -126  0         0      n/a
be06    dct_slice  GDS, whole sign-off      +6.5       0            -70   0         0      n/a
t05     dct_top    detailed placement       +1.1       0            n/a   n/a       n/a    n/a
tb05    dct_top    global route (overflow)  -140.4     -36,046      -56   166       n/a    n/a
be07    dct_slice  GDS, whole sign-off      +20.5      0            -46   0         0      n/a
t06     dct_top    detailed placement       -46.3      -333         n/a   n/a       n/a    n/a
tb06    dct_top    clock tree, repaired     -117.0     -27,865      -97   n/a       n/a    n/a
be08    dct_slice  GDS, whole sign-off      +21.1      0            -46   0         0      n/a
t07     dct_top    detailed placement       +11.8      0            n/a   n/a       n/a    n/a
tb07    dct_top    global route (failed)    -147.0     -22,261      -97   94        n/a    n/a
t08     dct_top    detailed placement       +25.8      0            n/a   n/a       n/a    n/a
tb08    dct_top    routed, sign-off groups  -60.1      -689.4       -54   112       0      n/a
t09     dct_top    detailed placement       +21.5      0            n/a   n/a       n/a    n/a
tb09    dct_top    global route             -14.3      -51.4        -56   37        n/a    n/a
tb10    dct_top    global route             -34.5      -529.6       -66   58        n/a    n/a
tb11    dct_top    detailed route           -44.9      -294.4       -66   44        0      n/a
t10     dct_top    detailed placement       +19.7      0            n/a   n/a       n/a    n/a
tb12    dct_top    routed, sign-off groups  -62.8      -783.2       -54   0         0      n/a
t11     dct_top    detailed placement       +16.4      0            n/a   n/a       n/a    n/a
tb13    dct_top    clock tree (stopped)     -55.4      -347.1       -51   n/a       n/a    n/a
tb14    dct_top    routed ECO, sign-off     -23.2      -164.1       -51   0         0      n/a
tb15    dct_top    routed ECO, sign-off     -43.5      -335.9       -51   0         0      n/a
tb16    dct_top    routed ECO, sign-off     -10.9      -39.4        -51   0         0      n/a
t12     dct_top    detailed placement       +16.4      0            n/a   n/a       n/a    n/a
tb17    dct_top    routed ECO, sign-off     -150.8     -15,020      -61   0         0      n/a
t13     dct_top    detailed placement       +16.4      0            n/a   n/a       n/a    n/a
tb18    dct_top    routed ECO, sign-off     -14.6      -55.7        -51   0         0      n/a
tb19    dct_top    routed ECO, sign-off     -4.8       -6.5         -51   0         0      n/a
tb20    dct_top    slew trial, sign-off     -5.1       -8.0         n/a   n/a       4      n/a
======  =========  =======================  =========  ===========  ====  ========  =====  =============

Hold is the worst of both corners before any hold repair. WNS and TNS are at
the last stage reached, from the flow's own timing (be04 to be08, tb03, tb04: sign-off's,
on the extracted layout); the overflow column of tb05 and tb07 to tb10 is the global router's count,
tb07's slack is the tree's, since its global route stopped in the flow's first incremental route,
and tb08's is sign-off's on the routed top before any routed ECO (its global route read -5.0 ps, after its
second global-route step; the first failed at its end without a database); tb11's is the flow's timer on the
routed base before its ECO, with the final slice views (its global route read -22.4 ps); tb12's is sign-off's on its final base
before any routed ECO (its global route read -17.0 ps, TNS -25.0 ps); t11 is t10's flow rebuilt on a new
machine, tb13's is its tree step's, after which it was ended, and tb14's is sign-off's whole run on its routed
ECO (its base read -34.0 ps, TNS -430.9 ps, its global route +4.1 ps, TNS 0); tb15 and tb16 are further ECOs of tb14's
base, with sign-off's whole run on tb15 and its timing group on tb16; t12 and tb17 are the whole block rebuilt from the committed files on a new machine, and tb17's figure is sign-off's whole run on its routed ECO (its global route read -90.3 ps, TNS -442.2 ps); t13 and tb18 are the top again from t11's netlist, once the simulation checks had left it, and tb18's figure is sign-off's whole run on its routed ECO (its global route read +4.1 ps, TNS 0, and its base -34.0 ps, as tb14's). tb19 is the routed ECO of t13's base again, with useful skew and the setup repair on the worst endpoint, and its figure is sign-off's whole run on it. tb20 is a trial of the slew repair on tb19's routed ECO, outside the chain to GDS, and its figure is sign-off's slack group on its result. DRC is the
detailed router's count at its end. Each run has its record, named
after it (``r04_slice_landed_rtl.rst`` for r04); tb15 and tb16 share
``tb15_top_eco_repeaters_and_flat_stitch.rst``, t12 and tb17
``tb17_top_rebuild_and_scan_steps.rst``, t13 and tb18
``tb18_top_checks_out_of_netlist.rst``, tb19 has ``tb19_top_useful_skew.rst``, and tb20 ``tb20_top_slew_on_eco_wires.rst``.
