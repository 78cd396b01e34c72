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
