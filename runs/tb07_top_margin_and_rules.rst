t07 and tb07: the top with a placement margin, no clock routing rules and no scan-port setup
=============================================================================================

tb06's global route did not converge, and its tree lost about 70 ps of setup
against its placement. t07 and tb07 take the fixes that tb06's global-route
trials and paths gave, on the RTL of 707e652 (the response crossbar without
its response register).

Global route of tb06: trials
----------------------------

Two bounded trials on tb06's tree database (``flow/dct_top/grt_trial.tcl``,
with pin access, 3 threads each):

====================================  ========================  ======================
trial                                 rounds                    overflow at its end
====================================  ========================  ======================
A: as the flow routes, 3 iterations   3, then one round per     44,253 (34,890 on M3,
                                      rule dropped (5 rules)    9,241 on M5)
B: no rule on any clock net,          15, one round             91 (76 on M7, 15 on
15 iterations                                                   M6), none over 1
====================================  ========================  ======================

Trial A's 2D report lists nets still running across the slices, where no
layer below M7 has a track, after only 3 iterations; it is the start of
routing, not its end. What it does show is the router's recovery: after each
round that leaves overflow it drops the rule of one net and runs the round
again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_feed_spine_west_1_part1_net
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_column1_slices_net
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_column0_slices_net
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_column2_slices_net
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_column3_slices_net

89 nets carried a rule: the 23 trunk nets and 66 upper nets of the tree
builder's group trees. The flow's 20 iterations a round took about 20 minutes
on tb06, which is why its global route had not ended after 54 minutes. The
taps' nets to the slice pins end on pins at a slice's edge, in gcells with no
free track, so their double spacing cannot be met there.

Fixes (commit 70d09f3): the taps' nets to the slice pins keep the default
rule, and the tree builder gets ``-apply_ndr none``. The 19 other trunk nets
keep their spacing rule.

Setup lost at the tree
----------------------

After tb06's tree and its repair, setup missed by 117 ps (sessions of
``report_checks`` on tb06's 4_cts.odb, slow corner, placement estimates with
the flow's clock wire RC). The failing endpoints by start and end:

====================================  ==========
start to end                          endpoints
====================================  ==========
``u_slice6`` to ``u_rsp_xbar``        264
``gen_link[*]`` to ``gen_link[*]``    93
``u_cmd_merge`` to ``u_cmd_merge``    84
``test_mode`` to ``u_apb_regs``       44
other                                 56
====================================  ==========

- ``test_mode`` into the APB registers: the ports' multicycle of eight
  periods does not reach into apb_clk, where the crossing bound
  (``set_max_delay 1250`` from core_clk) takes precedence, and the ports'
  input budget counts from core_clk's mean arrival. These paths read -45 to
  -75 ps on 44 endpoints, and the tree's repair, which works on the worst
  tenth of the failing endpoints, started on them (its first worst endpoint
  was in ``u_apb_regs``). No sign-off mode has them, since both ports are held there, so the flow's
  constraints leave their setup out (commit faf4bbf).
- The paths between groups lose the spread of the spine's registers
  (545 to 624 ps at SS) and the derates on about 350 ps of clock path below
  the trunk's last common stage, less the reconvergence credit. The repair
  after detailed placement now aims at 80 ps (``TOP_PLACE_SETUP_MARGIN``,
  commit faf4bbf).
- ``u_slice6`` into the response crossbar: the slice's response pin lies at
  the east end of the spine, and about 350 ps of each path is wire to the
  arbitration and the egress near the west end.

Placement (t07)
---------------

``make top-place`` on 4 threads: after its setup repair at 80 ps the
placement met +11.8 ps with ideal clocks (t06: -46.3 ps), TNS 0; the repair
ended with 212 endpoints inside the margin. The worst paths are the link
FIFO's loop through the request crossbar (``gen_link[0].u_link_in/count`` to
its own pending credits, 29 gate levels) and ``u_slice7/rsp_link`` into the
egress registers (+22.6 ps).

Tree (tb07)
-----------

The tree step took 27.1 minutes. The slice pins and the spine's targets are
as in tb06 (353.6 to 359.6 ps, 570.6 ps at placement estimates)::

    worst slack max -209.9
    [INFO RSZ-0094] Found 505 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 2413 hold buffers.
    worst slack max -147.0
    worst slack min 9.9

The failing endpoints after repair, by start and end:

====================================  ==========
start to end                          endpoints
====================================  ==========
``u_slice6`` to ``u_rsp_xbar``        282
``gen_link[*]`` to ``gen_link[*]``    74
``u_cmd_merge`` to ``u_cmd_merge``    34
``req1_valid`` to ``gen_link[*]``     18
``u_slice7`` to ``u_rsp_xbar``        11
other                                 22
====================================  ==========

The worst path runs from ``u_slice6/rsp_link[1]`` (459.6 ps inside the
slice's timing view, 214 ps of it the slice's own insertion) through 120 ps
of wire buffered at the east end, the arbitration and 125 ps more of wire to
``u_rsp_xbar/slice_credit[6]``, whose register sits near the west end::

    u_slice6/rsp_link[1] (dct_slice)        863.0
    u_rsp_xbar/wire4226/Y (BUFx16f)        1036.7
    u_rsp_xbar/slice_credit[6]/D           1869.6
    slack (VIOLATED)                       -147.0

The placement's margin cut the failures elsewhere (link FIFOs 93 to 74,
command merge 84 to 34), but the response crossbar's paths from column 3
grew. Top design, section Timing, provides for this case: a register for
each slice's response on its way in, for a hit latency of 9 cycles. That is
the change of e79f0f0 (design review, row C17), and t08 is placed with it.

Global route (tb07)
-------------------

With the rules taken off, global route ended its first round of 20 extra
iterations in 17.5 minutes with 94 overflows, none over 1 a gcell, all on
the clock layers (81 on M7, 13 on M6), and dropped no rule::

    M6             1535406        384558           25.05%             1 /  1 / 13
    M7             1259260         39377            3.13%             0 /  1 / 81
    Total         10003142       2235084           22.34%             1 /  2 / 94

What failed or was not checked
------------------------------

- The 94 overflows on M6 and M7 lie where the clock nets, which the hook
  keeps on those layers, meet; the router's report lists only the 2D view,
  so the places were not read.
- The spine's registers still spread from 545.5 to 624.2 ps at SS; the
  south margin's port group of link 0 (72 registers) comes 49.3 ps after the
  target on average.
- The link FIFO's loop through the request crossbar (29 gate levels) is
  not changed.
