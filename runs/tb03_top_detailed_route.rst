tb03: the top's global route again, with the routed slice's obstructions, and its detailed route
==============================================================================================

The top was placed and globally routed (tb02) with the abstract of the placed
slice. Its obstructions on M1 to M6 start 2.1 um above the slice's south edge
and 1.1 um inside its sides. The routed slice's own LEF (be04) covers the slice
down to 0.09 um, since its grid and wires reach that far.

First attempt
-------------

Detailed routing was first started from tb02's global route, with the
obstructions of the routed slice added to the slice master in the database
(``flow/dct_top/macro_obs.tcl``). Its first pass met about 40 times as many
violations as the same pass without them, nearly all in the first fifth of the
die, which holds the lower slices' south edges and the south margin::

    without (session before)   Completing 10% with 2493 violations.
                               Completing 30% with 8044 violations.
    with                       Completing 10% with 63059 violations.
                               Completing 30% with 107950 violations.

The global route had used the strip along the slices' south edges, where the
routed slice has metal, so the detailed router could not follow its guides
there. With the placed abstract the top would have routed into that metal.
The run was stopped after 25 minutes.

Global route again
------------------

The global-route hook now gives the slice master the routed slice's
obstructions before pin access and routing. Global routing took 13 extra
rounds, as in tb02, and ended without overflow. Repair at global route was
left out (``SKIP_INCREMENTAL_REPAIR=1``) to save the hour that it took in
tb02, so setup and hold are worse than there::

    Total         10195441       2214764           21.72%             0 /  0 /  0
    worst slack max -257.5
    worst slack min -131.1
    tns max -90263.1

The tree is tb01's (``4_cts.odb``), made before the hook's hold repair was
capped, with 9,948 hold buffers in scan inputs. The committed hook now caps
hold repair and puts the top's chains in clock order after the tree, so
``make top-final`` builds a different tree from the committed files.

The clock report at global route puts the slice clock pins at 262 ps and the
spine registers up to 884.5 ps (``gen_link[3].u_link_in``) at the slow
corner, against the specification's 595 ps of insertion.

Detailed route
--------------

Detailed routing runs on 10 threads (peak 22 GB). Its passes took 77, 96,
63, 38 and 14 minutes, and the violations fell as in the slice's route, to 3
after its sixth pass, two hours and a half before its last allowed pass
(``DETAILED_ROUTE_END_ITERATION = 30``)::

    [INFO DRT-0199]   Number of violations = 33449.
    [INFO DRT-0199]   Number of violations = 7220.
    [INFO DRT-0199]   Number of violations = 5802.
    [INFO DRT-0199]   Number of violations = 331.
    [INFO DRT-0199]   Number of violations = 63.
    [INFO DRT-0199]   Number of violations = 3.

What failed or was not checked
------------------------------

The detailed route had not finished when this record was written: the router
writes nothing until its last pass, and at 3 violations each further pass
takes minutes, so the top has no routed database, GDS, views or whole sign-off
run yet. A lower ``DETAILED_ROUTE_END_ITERATION`` would have given a database
with its few violations hours earlier. Setup, hold and
the clock insertion are far from their limits, and the south margin between
the die edge and the lower slices is crowded with the mesh links' port
registers.
