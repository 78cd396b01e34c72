be06: the slice with its clock gates at the leaves of the tree
==============================================================

be04's tree balanced the clock gates against the free registers with
``-balance_levels``. It spread the registers over 117.5 to 318 ps at the slow
corner, put a gate up to 140 ps ahead of the registers that it gates, and its
setup at global route was -74.2 ps, which the Vt-swap ECO of be05 closed only
to +10.2 ps at sign-off. The own clock check on the final files found the
slice's registers 629.0 to 773.4 ps from the top's corner pin, against the
specification's 595 ps of insertion and 100 ps of skew. be06 takes be04's
placement (the frozen RTL) through a new tree.

Tree
----

``flow/dct_slice/leaf_gates.tcl``, sourced by the tree hook, clones every one
of the 109 clock gates so that each copy drives at most 16 registers within
30 um of half-perimeter, with no buffer below it, and gives each cluster of
the 1,860 free registers a leaf buffer. Leaf cells are chosen by load (ICGx3,
ICGx4 or ICGx5; BUFx3, BUFx4f or BUFx6f for up to 6, 11 or 16 registers), so
that a leaf's delay varies little. The tree builder then works on the clock
port's net alone (``-clk_nets``), whose 644 sinks are the leaves::

    [INFO FLW-0971] leaf gates: 109 clock gates, 403 clones, 132 leaf buffers for 1860 free sinks

Trials of the tree alone, without repair, on the same placement, at the slow
corner with placement estimates and a BUFx4 driving the slice pin
(``flow/dct_slice/clock_report.tcl``; registers, least to greatest)::

    leaves of 24, ICGx3 and BUFx4 alike, tree clusters of 10 in 50 um   202.9 to 296.1 ps
    leaves of 16 sized by load, clusters of 8 in 30 um                  201.9 to 257.7 ps
    the same with buffers every 120 um in place of 50                   206.0 to 280.5 ps
    leaves of 16 sized by load, clusters of 12 in 40 um (chosen)        189.5 to 250.0 ps

A pass that moved each leaf and leaf-level buffer one drive strength toward
the median arrival made the spread no smaller (192.4 to 262.4 ps) and was
dropped. The first trial showed why a single leaf cell fails: an ICGx3 took
58 ps into 20 registers and 33 ps into 4, and a BUFx4 into 23 registers 75 ps
with an 80 ps slew.

Setup after the tree fell from -56.5 ps (be04) to -11.2 ps and was repaired
to +3.3 ps, with 1,064 hold buffers (be04: 1,720)::

    worst slack max -11.2
    worst slack min -32.5
    [INFO RSZ-0032] Inserted 1064 hold buffers.
    worst slack max 3.3
    worst slack min 9.8

Global route
------------

Global routing ended without overflow at 29.3% use (be04: 32.7%). Repair at
global route now keeps 10% under the slew and capacitance limits, since slew
grew by up to 8.7% from global to detailed route in be04, and runs up to 200
setup iterations, which be04 left out while its gate enables failed by
100 ps. It buffered 22 slew nets and closed setup::

    Total          2087249        611121           29.28%             0 /  0 /  0
    [INFO RSZ-0034] Found 22 slew violations.
    [INFO RSZ-0094] Found 325 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 107 hold buffers.
    worst slack max 0.1
    worst slack min 8.1
    tns max 0.0

=============================  ==================  ==================
figure (slow corner)           be04                be06
=============================  ==================  ==================
registers, slice pin to CLK    117.5 to 318.0 ps   195.5 to 268.0 ps
registers, 1st to 99th pct.    n/a                 206.7 to 262.9 ps
gate ahead of its registers    up to 140 ps        45.3 ps mean, 55.2 at most
setup WNS after the tree       -56.5 ps            -11.2 ps
hold buffers at the tree       1,720               1,064
setup WNS, global route        -74.2 ps            +0.1 ps
setup TNS, global route        -24,610 ps          0
overflow                       0                   0
=============================  ==================  ==================

The figures at global route are from the router's estimates; at the fast
corner the registers lie at 114.8 to 175.7 ps.
