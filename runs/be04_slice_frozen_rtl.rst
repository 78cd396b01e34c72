be04: the frozen slice RTL through the tree and global routing
==============================================================

be03 showed that the clock-gate enables lose about 140 ps to the balanced tree
and that no repair gets them back. The slice RTL was changed so that every gate
opens on an early claim of S3 (Slice design, section Clock gating), and that
RTL is now frozen (commit 27882c4). This pass takes its placement (slow WNS
+46.2 ps with ideal clocks, worst enable +332.1 ps) through the same back end as
be03. be03 was stopped in the second pass of detailed routing, since its netlist
no longer matched the RTL.

Tree
----

The tree is the balanced one of be03, with the scan chains put in clock order::

    [INFO FLW-0947] scan order: 4 chains by clock net, 902 steps between nets, 1 idle buffers removed
      117.5   318.0 latency
    worst slack max -56.5
    worst slack min -72.9
    [INFO RSZ-0094] Found 851 endpoints with setup violations.

Setup repair closed it within its 500 iterations, and hold repair added 1,720
buffers. The whole step took 4 minutes 18 seconds::

    final |       0 |       2 |        3 |      0 |     0 |    +0.0% |    1.991 |   -35941.5 |        0.0 |      0 |
    [INFO RSZ-0032] Inserted 1720 hold buffers.
    worst slack max 2.0
    worst slack min 9.8

Global route
------------

Global routing ended without overflow, and the post-route hook repaired 85 slew
and 1 capacitance violations and hold (709 buffers) with the routed parasitics.
Setup was not repaired there (be03)::

    Total          2087720        682076           32.67%             0 /  0 /  0
    worst slack max -74.2
    worst slack min 6.0
    tns max -24610.2

=========================  ================  ================
figure (slow corner)       be03 (7f1c34c)    be04 (27882c4)
=========================  ================  ================
setup WNS after the tree   -224.1 ps         -56.5 ps
setup WNS after repair     -58.5 ps          +2.0 ps
setup TNS after repair     -37,371 ps        0
hold WNS after repair      +10.0 ps          +9.8 ps
hold buffers at the tree   1,600             1,720
setup WNS, global route    -128.7 ps         -74.2 ps
setup TNS, global route    -202,620 ps       -24,610 ps
overflow                   0                 0
=========================  ================  ================

Detailed route, GDS and the first whole sign-off run
----------------------------------------------------

Detailed routing of the global-route database took 2 h 43 min on 8 threads
(peak 18.9 GB) and ended clean after its fourth pass, with no antenna
violation::

    [INFO DRT-0199]   Number of violations = 15463.
    [INFO DRT-0199]   Number of violations = 2227.
    [INFO DRT-0199]   Number of violations = 1735.
    [INFO DRT-0199]   Number of violations = 36.
    [INFO DRT-0199]   Number of violations = 0.

The final report, GDS and the views at three corners followed. Scan shift through
the four chains of the final netlist passes, and the Vt mix has no SLVT
instance (RVT 55.5%, LVT 44.5%).

The first whole ``signoff run`` of this database (30 minutes with ``-j 6``)
passed DRC, LVS, IR, equivalence, gate-level simulation, crossings, clocks and
the other layout checks, and left four checks open::

    setup/func/SS  -0.078605 ns (at least 0), u_lookup/s3_page[8]$_DFF_P_/QN to u_out/g_cmd[0].data_q[51]$_DFF_P_/D; 1249 of 16865 endpoints miss, by 33.06 ns in all
    slew/func/SS   21 pins over; worst u_lookup/_4792_/B 0.3477 ns (at most 0.32)
    constant_output: 27 constant outputs not listed under [[allow]]
    unread_input: 35 unread inputs not listed under [[allow]]

The spare pins are now listed with their reasons in the slice's sign-off
configuration. The worst setup path starts at the register tree's leaf (273 ps)
and ends on a gated clock that arrives at 217 ps, and it carries a
fanout-46 buffer with 167 ps of slew. Setup and slew go to an ECO on the routed
database (be05).
