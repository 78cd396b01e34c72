tb02: repair after the tree and global route of dct_top
========================================================

After the trunk and the spine's delay chains of tb01, the post-tree hook reads
the SDC again with the built tree and repairs setup and then hold at both
corners, on placement estimates.

Repair after the tree
---------------------

Setup repair works on the worst tenth of the 735 failing endpoints. Most of
the TNS is on the scan enable, whose setup paths exist in no sign-off mode,
and on the egress registers of the response crossbar in the south margin,
which collect responses from slices as far as column 3. The first run was
left uncapped and went on for 20 minutes after its first 420 iterations::

          0* |  0 |   0 |  0 | 0 |  0 | +0.0% | -696.189 | -192562.1 | ... | u_apb_regs/apb_prdata\[13\]$_SDFF_PN0_/SE
        420* | 14 | 323 | 44 | 2 | 46 | +0.0% | -144.520 | -185063.8 | ... | u_rsp_xbar/rsp_flit\[4\]$_SDFF_PN0_/D

so setup repair is now capped at 400 iterations. Hold repair then found 9,716
endpoints short of the 10 ps margin, nearly all of them scan inputs (``SI``)
where a chain, stitched by location at global placement, steps between leaf
groups and clock gates whose registers are up to 50 ps apart. It brought TNS
from -30.2 to -9.0 ns with its first 2,350 buffers and then stalled, adding
7,600 more for 0.1 ns, with the worst endpoint fixed at -91.7 ps::

        2000 | 0 | 2349 | 0 | +0.1% | -91.735 | -9030.362 | u_apb_regs/response_data[30]$_SDFFE_PN0P_/SI
        4790 | 0 | 5084 | 0 | +0.2% | -91.735 | -8920.278 | u_apb_regs/response_data[30]$_SDFFE_PN0P_/SI
    [INFO RSZ-0032] Inserted 9948 hold buffers.

Its ``-max_iterations`` does not bound it. The database taken on below is the
one with all 9,948 buffers; the hook now caps hold repair at 4% of the
instances in buffers, which would have stopped near the plateau. The fix for
the cause is to reorder the top's chains by clock net after the tree, as the
slice does (``flow/common/scan_order.tcl``, which reads the slice's chain
report and would need the top's format).

=====================================  ============  ============
figure (slow setup, fast hold)         before repair after repair
=====================================  ============  ============
setup WNS (ps)                         -696.2        -148.4
setup TNS (ps)                         n/a           -39,027
hold WNS (ps)                          -125.6        -92.0
hold buffers                           0             9,948
=====================================  ============  ============

Global route
------------

The trial route of the placement (before any tree) had 22 overflows at the
lower slices' pin edges and spent 40 minutes in 50 rounds. The abstract's
obstruction runs on M1 to M6 up to the pin edge, so the gcell row that holds
the lower row's pin strip (y 140.79 to 141.36 um) lies wholly inside the
slices, with no horizontal capacity and only the pins' own vertical tracks.
Much of the demand there was the unbuffered ``core_clk``, which ran
sideways along the pins. With the trunk, every tap reaches its two slice pins
straight from the spine, and the route of the tree's database ended without
overflow after 13 of the 20 rounds now allowed, in 17 minutes (12 more for
pin access). The rounds first cleared M7 over the west slices of column 0,
where the request and response pins rise from the south edge::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             1940444        539398           27.80%             0 /  0 /  0
    M5             1876093        287461           15.32%             0 /  0 /  0
    M6             1266290        302192           23.86%             0 /  0 /  0
    M7             1190739         23589            1.98%             0 /  0 /  0
    Total         10789439       2210709           20.49%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1395998 um

The lower row's pin edge is still one gcell row without horizontal capacity,
and a denser spine would meet it again. Moving the lower row by one placement
row, so that its pin strip shares a gcell with the spine as the upper row's
does, or an abstract that leaves the pin strip free on M5, would remove it.

Timing at global route, slow setup and fast hold, with parasitics from the
global route:

=====================================  ============  ============
figure                                 after the     after repair
                                       tree          at global route
=====================================  ============  ============
slew violations (320 ps)               657           0
setup WNS (ps)                         -255.7        -166.4
setup TNS, repaired group (ps)         -76,750       -35,218
failing setup endpoints                828           562
hold WNS (ps)                          -126.4        -97.6
hold TNS (ps)                          -26,244       -20,584
=====================================  ============  ============

``repair_design`` took 18 minutes for the 657 slews (1,174 buffers), mostly on
the long nets of the trunks and the egress. Setup stays short on two groups:
the link FIFO gates' enables (``gen_link[*].u_link_in/gen_entry[*].u_gate``)
and the egress registers of the response crossbar. Hold is short on the link
pin registers (``gen_link[*].u_link_in/input_flit``), whose group in the south
margin is clocked up to 36 ps after the mean arrival that the port budgets
count from. Port registers need a group of their own, balanced to the mean.

What failed
-----------

The step stopped after hold repair with ``[ERROR RSZ-0060] Max buffer count
reached`` (809 hold buffers, at the cap of 1% of the instances), so no
``5_1_grt.odb`` was written, 79 minutes into the step. The cap is an error of
the resizer, not the end of a repair. Both hooks now catch RSZ-0060 alone and
go on. The step was not run again in the time given, so there is no detailed
route, GDS or layout picture from this pass. Not checked: the route after the
incremental repairs, antennas, the final report and IR drop.
