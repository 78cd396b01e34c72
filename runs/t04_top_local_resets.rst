t04: the top with local port resets and the hash at the request pins
====================================================================

t03 ended at -153.6 ps with nine failing endpoints and two causes in the RTL.
This run changes the RTL for both and keeps the flow of t03, with one addition
for the placement of the new reset copies. The slice abstract is the one that
t03 used (the placed slice), so every figure is still an estimate.

Seven endpoints were valid and credit outputs gated by the one core reset
synchronizer at the west end of the spine. The interface specification requires
those outputs to be 0 from the moment ``core_rst_n`` falls, so the gate stays,
but each output pin group now has its own copy of the synchronizer (four for the
mesh links, one for each HBM link, one for the metadata credit and one for the
far link). Left to global placement, a copy would be pulled west by its
``core_rst_n`` and ``test_mode`` nets, so ``flow/dct_top/port_resets.tcl``
(a new ``PRE_GLOBAL_PLACE_TCL``) fixes each copy 3 um inside the spine next to
its pins, and the global-placement hook frees it again for legalization::

    [INFO FLW-0983] port resets: 5 cells of u_reset/gen_hbm_sync[0].u_sync/ at (11.1, 198.7)
    [INFO FLW-0983] port resets: 5 cells of u_reset/u_far_sync/ at (680.0, 145.7)
    [INFO FLW-0984] port resets: 40 cells fixed for global placement
    [INFO FLW-0985] port resets: 40 cells freed for legalization

After detailed placement the paths from the copies to their outputs have 302 ps
of slack or more (``hbm0_valid`` +302.7 ps, against -153.6 ps in t03), and those
from the data registers 208 ps or more.
The copies may leave reset a cycle apart, which no pin shows, because every valid
and credit output stays 0 from its source register until the links open (Top
design, section Reset).

The other two endpoints were the loop from a link's pin register through the
slice hash and the central arbiter back to the FIFO pointers and ``req_credit``.
The hash now works on the flit at the pins and is registered with it, which
takes four XOR levels (about 200 ps in t03's path) out of the loop. The hit
latency stays 8 cycles (``FIGURE hit_latency_cycles 8``), and the link FIFO and
its credits stay at 8. The loop is still the longest in the request path, at
+0.2 ps after repair (``gen_link[1]`` count to ``gen_link[3]`` pending credits).

The eight ``gen_far_local[*].data[95]`` registers that failed ``constrained`` in
t03 came from a netlist synthesized before the far buffers stopped storing bit
95. This run's synthesis has none of them, nor the matching bits of the far
stage queues.

Before the setup repair at detailed placement (3_4) and after it (3_5)::

    slow setup: WNS -253.2 ps, TNS -27018.6 ps, 181 failing endpoints   (3_4)
    final |       9 |     209 |       48 |      1 |    35 |    +0.0% |    0.162 |        0.0 |        0.0 |      0 |
    worst slack max -0.0                                               (3_5)
    tns max -0.0

The repair stops at zero slack, and the worst endpoint after legalization is a
response from slice 6 into ``u_rsp_xbar/rsp_flit[31]`` at -0.0 ps, the path that
Top design names as the one with the least margin. ``signoff run --early`` passes
on the globally placed and on the detail-placed database::

    PASS  placement    2 of 2 items passed, 25 s
    PASS  exceptions   3 of 3 items passed, 171 s
    PASS  constrained  19 of 19 items passed, 171 s
    PASS  sdc          21 of 21 items passed, 173 s

=====================================  ============  ============
figure                                 t03           t04
=====================================  ============  ============
slow WNS before repair (ps, 3_4)       -322.2        -253.2
slow TNS before repair (ps, 3_4)       -18,708       -27,019
slow WNS after repair (ps, 3_5)        -153.6        -0.0
slow TNS after repair (ps, 3_5)        -585          -0.0
failing endpoints (slow, 3_5)          9             1 (at -0.0)
fast-corner hold WNS (ps)              -1.9          0.0
design area (um2, slices included)     177,424       177,353
=====================================  ============  ============

Note that the flow's SDC does not hold ``test_mode`` at 0, so it also times
``core_rst_n`` through each synchronizer's test-mode pass-through to the gated
outputs. With the copies at their pins the raw reset crosses the block to them,
and these paths are the tightest outside the repair's zero: +4.2 ps to
``hbm1_valid``, +12.8 ps to ``meta_credit`` and +18.8 ps to ``far_valid``.
Sign-off holds ``test_mode`` at 0 in ``func``, where the paths do not exist.

Not checked: hold repair (none runs before the tree), the clock tree, routing,
and the gate-level bench. Every path that repair brought to zero has no margin
left for the clock tree and the routed parasitics.
