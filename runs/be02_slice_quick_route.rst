be02: quick pass of dct_slice to routing (no GDS)
=================================================

This pass takes the placement of the second placement run of the session (WNS
+21.7 ps on ideal clocks) through the tree of be01 to detailed routing, with
every repair after placement left out, so that the scripts and the list of
what fails exist before the slow repairs are tuned::

    make slice-final SLICE_POST_CTS_REPAIR=0 SKIP_INCREMENTAL_REPAIR=1

Global route
------------

Global routing with the clock on M5 and M6 ended without overflow on any
layer, in 2 minutes 16 seconds (11 minutes for the step with pin access)::

    M2              406271        171467           42.21%             0 /  0 /  0
    M3              558121        214870           38.50%             0 /  0 /  0
    M4              432273        140092           32.41%             0 /  0 /  0
    M5              453913         59290           13.06%             0 /  0 /  0
    M6              342250         75542           22.07%             0 /  0 /  0
    Total          2192828        661261           30.16%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 462765 um

=============================  ==================  ===================
figure (slow corner)           after the tree      after global route
=============================  ==================  ===================
setup WNS                      -133.1 ps           -174.1 ps
setup TNS                      n/a                 -56,499 ps
hold WNS                       -100.3 ps           -108.9 ps
insertion delay                85.5 to 335.0 ps    94.9 to 367.6 ps
worst slew (limit 320 ps)      n/a                 703 ps
overflow                       n/a                 0
=============================  ==================  ===================

Setting SKIP_INCREMENTAL_REPAIR also skips ``repair_design``, so the slews of
the S2 select nets in ``u_lookup`` (up to 703 ps) and the write buffer's data
inputs stayed. The committed default is 0 again. The detailed route was
started against the rule of judging timing first, only to reach a GDS in the
time given, and its timing is not a candidate for sign-off.

Detailed route
--------------

Detailed routing on four threads spent 6 minutes in pin access and track
assignment, and its first pass was slow::

    Completing 20% with 0 violations.
    elapsed time = 00:06:21, memory = 8927.00 (MB).
    Completing 30% with 4274 violations.
    elapsed time = 00:09:02, memory = 11302.70 (MB).

After 29 minutes it stood at 40% of the first pass, so it could not end
within the session, and it was stopped. There is no routed database and no
GDS from this pass, and sign-off ran only ``--early`` on the global-routed
database (below).

Checks on the global-routed database
------------------------------------

The project's own scripts were run on ``5_1_grt.odb`` and its netlist, in
place of the final ones:

=====================================  ===============================================================
check                                  result
=====================================  ===============================================================
scan shift, four chains                PASS, chains of 1,974, 1,975, 1,975 and 1,975 flops, 512 bits each
scan shift, chain 2 cut at its         FAIL as it must, 262 of 512 bits wrong on chain 2 only
1,000th flop (SI tied low, a copy)
Vt mix                                 PASS, RVT 25,247 (54.6%), LVT 21,011 (45.4%), SLVT 0
layout picture                         written (``build/dct_slice_be/dct_slice.png``)
``signoff run --early``                FAIL in ``sdc`` only: no ``[[timing.port]]`` gives the slice's
                                       input and output budgets, drivers or loads
=====================================  ===============================================================

Not run: the detailed route, the final report, the GDS, the views and the
full sign-off run.
