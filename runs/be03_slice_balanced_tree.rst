be03: a balanced slice tree, scan chains in clock order, bounded repair
======================================================================

This pass takes the slice placed from the RTL of commit 7f1c34c (slow WNS
+13.3 ps with ideal clocks, 70 ps placement margin) through the tree and global
routing. It changes three things against be01 and be02.

Tree
----

Three settings were tried on the placement of be02, each without repair. With
``-no_insertion_delay`` the free registers sat at 176 to 225 ps and the gated
ones at 250 to 335 ps at the slow corner. ``-balance_levels`` changes nothing
while balancing is off. With the builder's own balancing and
``-balance_levels``, the clock gates go on a tree of their own, balanced as
macros against a register tree, and 97% of the sinks arrive between 240 and
300 ps:

==========================  ==================  ==============  ===================
figure (before repair)      no balancing (be01) same, levels    balanced, levels
==========================  ==================  ==============  ===================
sinks at the slow corner    176 to 335 ps       176 to 335 ps   141 to 309 ps
sinks within 60 ps          80%                 80%             97%
setup WNS, slow             -133.1 ps           -133.1 ps       -162.1 ps
hold WNS, fast              -100.3 ps           -100.3 ps       -57.0 ps
==========================  ==================  ==============  ===================

The balanced tree is the one that a block-wide skew limit of 100 ps can be
built on, so ``CTS_ARGS`` now carries ``-balance_levels`` and no longer
``-no_insertion_delay``. Its cost shows at the clock gates. Each gate is
clocked ahead of its registers by the delay of its own subtree, about 140 ps,
and every one of the worst paths ends at a gate enable::

    u_out/g_cmd[3].u_gate/u_icg/ENA (ICGx2_ASAP7_75t_L) 1301.1 1463.2 -162.1 (VIOLATED)
    u_miss/g_slot[3].u_lines_gate/u_icg/ENA (ICGx2_ASAP7_75t_L) 1318.9 1471.1 -152.1 (VIOLATED)

Folding each subtree into its gate was tried and dropped. With ICGx8DC the
enable still failed by 131 ps, because that gate's setup time is 93 ps against
42 ps for ICGx2, and with ICGx5 the registers of the spread write-buffer words
saw up to 350 ps of clock slew, over the 320 ps limit. The enables are
therefore an RTL matter, and the slice RTL after commit 7f1c34c takes them from
early claims of S3 (Slice design, section Clock gating).

Scan order
----------

Chains stitched by location step between leaf nets of the tree every few flops.
On the balanced tree 1,443 scan inputs missed hold and 3,717 were short of the
10 ps margin, almost all of them steps between two leaf nets whose common clock
path ends near the root. ``flow/common/scan_order.tcl`` keeps each chain's
flops and ends and orders them net by net, the latest-clocked net first, with
the shortest wire inside each net::

    [INFO FLW-0947] scan order: 4 chains by clock net, 909 steps between nets, 3 idle buffers removed

On the same tree the scan inputs that miss hold fell from 1,443 to 21, and
those short of 10 ps from 3,717 to 159. The hold margin is now 10 ps
(``HOLD_SLACK_MARGIN`` in the back-end configuration): 20 ps had put 6,352
scan inputs into repair, most of them with no fault at all.

Repair
------

On this pass's placement the tree gave these figures, with both corners loaded
(the minimum is the fast corner's)::

      119.7   310.0 latency
    worst slack max -224.1
    worst slack min -61.9
    [INFO RSZ-0094] Found 3178 endpoints with setup violations.

Setup repair reached -43 ps within 500 iterations and then moved around that
figure for 400 more, so it now stops at 500 (``SLICE_SETUP_ITERATIONS``).
Hold repair then inserted 1,600 buffers::

    [INFO RSZ-0032] Inserted 1600 hold buffers.
    worst slack max -58.5
    worst slack min 10.0
    tns max -37370.6

Global routing ended without overflow, the M5 share rising from 13% to 20%
with the lower layers de-rated (``flow/dct_slice/global_route.tcl``)::

    M2              289968        127645           44.02%             0 /  0 /  0
    M3              468038        214094           45.74%             0 /  0 /  0
    M4              432273        140623           32.53%             0 /  0 /  0
    M5              509808        103219           20.25%             0 /  0 /  0
    M6              388760         83418           21.46%             0 /  0 /  0
    Total          2088847        668999           32.03%             0 /  0 /  0

The flow's own repair at global route then started from -128.7 ps and moved
between -81 and -106 ps for 500 iterations without settling, since the gate
enables are out of its reach. It was stopped, and the slice now skips it for a
hook of its own (``flow/dct_slice/post_global_route.tcl``) that repairs slew,
capacitance and hold and leaves setup to the RTL.
