t03: the top through detailed placement with setup repair
=========================================================

This run used the abstract of the placed slice (``3_place.odb``) instead of its
floorplan. The floorplan view had given the slice's ``scan_en`` pin 8,351 fF,
the load of every scan multiplexer behind it before the slice had buffers; the
placed view gives 23.5 fF, and ``core_rst_n`` fell from 19.2 to 1.2 fF. The
SDC also gained the kit's slew limit of 320 ps for the whole design, because
``CONTROL.PREDICT`` reached the east slices over an unbuffered 161 fF net with
4.3 ns of slew: a slice pin has no slew limit of its own, so repair had left it.
(This run added the limit to its floorplan SDC by hand. The committed SDC has it.)

The flow repairs setup once more after detailed placement, at both corners,
as the slice does. Before that repair and after it::

    slow setup: WNS -322.2 ps, TNS -18707.7 ps, 218 failing endpoints   (3_4)
    worst slack max -153.6                                             (3_5)
    tns max -584.8

    u_reset -> hbm0_valid                                 1   -153.6
    u_reset -> rsp0_valid                                 1    -82.3
    u_reset -> req0_credit                                1    -81.6
    u_reset -> hbm1_valid                                 1    -72.6
    u_reset -> req2_credit                                1    -63.6
    u_reset -> rsp1_valid                                 1    -54.6
    u_reset -> req1_credit                                1    -50.7
    gen_link[0].u_link_in -> gen_link[0].u_link_in        1    -25.3
    gen_link[2].u_link_in -> gen_link[3].u_link_in        1     -0.5

Seven of the nine misses are one net: the core reset synchronizer's output in
``u_reset``, which the RTL gates into every valid and credit output so that the
ports are idle from the cycle the reset falls. The synchronizer sits at the west
end of the spine, and the outputs are on three edges. ``hbm0_valid`` is reached
through 5 buffers, the AND gate and an output buffer in the spine that drives
140 um over the upper slices to the north pin, 907 ps against 585. A copy of the
synchronizer output registered at each pin group would make these paths local.
The two link input paths are what remains of t02's loop through the central
arbiter, from a link's input register through the slice hash and the grant
back to the FIFO pop and ``req_credit``.

``signoff run --early`` on this database passes lock, placement (taps), sdc and
exceptions. It fails only ``constrained``, on the eight
``u_cmd_merge/gen_far_local[*].data[95]`` registers, which store a bit that the
slice drives with a constant.

=====================================  ============  ============
figure                                 before repair after repair
=====================================  ============  ============
slow WNS (ps)                          -322.2        -153.6
slow TNS (ps)                          -18,708       -585
failing endpoints (slow)               218           9
fast-corner hold WNS (ps)              -1.4          -1.9
design area (um2, slices included)     177,864       177,424
=====================================  ============  ============

Not checked: hold repair (none runs before the tree), the clock tree, and detailed routing.
