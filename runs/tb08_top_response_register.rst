t08 and tb08: the top with the response register
=================================================

t08 is the top placed again from the RTL of e79f0f0, in which the response
crossbar registers each slice's response on its way in (design review, row
C17; record ``tb07_top_margin_and_rules.rst`` gives the paths that led to
it), with the flow of tb07: the placement's 80 ps setup margin, no setup
for the scan ports into apb_clk, and no routing rules on the taps' nets or
from the tree builder. tb08 is its tree and global route.

RTL checks
----------

All 13 bench runs pass (``make bench``), the ``latency`` run gives 9 cycles
(limit 10) and the ``workload`` run 3,680 lookups per 1000 cycles (limit
3,500). A run of the top's function checks
(``signoff run signoff/dct_top.toml --only lock,design,bench,mutants,coverage``)
passes: 28 of 30 mutants caught over all modules and 18 of 20 in control
logic, the same four survivors as before (3, 23, 99, 100), and coverage at
100% of lines and 99.5% of branches.

Placement (t08)
---------------

``make top-place`` on 4 threads, 304 endpoints inside the 80 ps margin before
the repair after detailed placement::

    [INFO FLW-0951] placement violations after setup repair:
    worst slack max 25.8

The worst endpoint is the reset-to-output bound on ``hbm1_valid``; the worst
register-to-register path is the link FIFO's loop through the request
crossbar, at +56.5 ps. The response crossbar's worst path now starts at its
own response register (``u_rsp_xbar/in_link[8]`` to ``rsp_flit[19]``,
+78.2 ps).

Tree (tb08)
-----------

The tree step took 11.7 minutes (tb07: 27.1, whose setup repair worked on
505 endpoints)::

    [INFO FLW-0973] slice clock pins at 353.1 to 359.2 ps, spine registers wanted at 570.2 ps
    worst slack max -128.4
    [INFO RSZ-0094] Found 54 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 2323 hold buffers.
    worst slack max -9.2
    worst slack min 9.7

=====================================  ===================  ===================  ===================
figure (slow corner, estimates)        tb06                 tb07                 tb08
=====================================  ===================  ===================  ===================
placement setup, ideal clocks          -46.3 ps             +11.8 ps             +25.8 ps
slice clock pins                       353.6 to 359.6 ps    353.6 to 359.6 ps    353.1 to 359.2 ps
spine registers                        545.5 to 624.2 ps    545.5 to 624.2 ps    546.6 to 586.7 ps
setup endpoints failing after chains   712                  505                  54
setup after the tree's repair          -117.0 ps            -147.0 ps            -9.2 ps
hold after repair                      +9.9 ps              +9.9 ps              +9.7 ps
hold buffers                           2,415                2,413                2,323
=====================================  ===================  ===================  ===================

The worst endpoint after repair is ``u_meta_steer/input_flit[125]``, a
metadata link input behind its port.

Global route (tb08)
-------------------

Clock arrivals after the tree (``make top-clock-report`` on tb08's 4_cts.odb,
placement estimates with the trunk's wires at 0.13 fF/um, one corner a
session)::

    core_clk at the slow corner, 4_cts.odb, slice insertion 214 ps
    slice clock pins           8    353.1 to   359.2 ps, mean   356.2, slew up to 66.1 ps
    slice registers, mean of pins plus insertion: 570.2 ps
    top registers      13272    570.0    546.6    586.8        0
    core_clk at the fast corner, 4_cts.odb, slice insertion 131 ps
    slice registers, mean of pins plus insertion: 403.8 ps
    top registers      13272    400.2    385.0    410.2        0

With be08's slice registers (183.8 to 246.8 ps after the pin at SS, 108.2 to
157.6 ps at FF) every register of the block lies between about 537 and
606 ps at SS (the target is 495 to 595 ps, so the latest slice registers
miss it by about 11 ps) and within about 69 ps of the others at SS and
55 ps at FF (at most 100 ps). These are placement estimates for the top;
only the routed top can say more.

Global route (tb08)
-------------------

The first route ended its first round of 20 extra iterations in 22.7
minutes with 112 overflows, none over 1 a gcell, all on the clock layers,
and dropped no rule::

    M6             1535406        389844           25.39%             1 /  1 / 13
    M7             1259260         41563            3.30%             0 /  1 / 99
    Total         10001656       2244790           22.44%             1 /  2 / 112

The flow's repair at global route then ran (``SKIP_INCREMENTAL_REPAIR = 0``,
with the hook's capped setup and hold repair), each incremental route taking
the first route's overflow (commit 6f44a1c):

=====================================  ===================
step at global route                   result
=====================================  ===================
repair_design                          490 slew nets, 815 buffers, 74 resized
setup before its repair                -106.7 ps, 143 endpoints
setup repair (200 iterations)          -5.0 ps, 1 endpoint (the link FIFO's loop)
hold repair                            70 endpoints, 67 buffers, +10.0 ps
=====================================  ===================

The step then failed at its end, 77 minutes in, after the incremental route
of the power recovery (no change) and the antenna repair (0 violations; the
kit has no diode cell)::

    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Repair antennas...
    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    estimate_parasitics -global_routing
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The stage writes no database when it fails after its first route, so the
repair is lost and tb08 has no ``5_1_grt.odb``. The same estimate after the
first incremental route (after repair_design) had worked.

A trial on tb08's tree database settled which step leaves the router without
routes: the first route with the flow's hook and 20 extra iterations, then
an estimate, an empty incremental route (with the hook's
``-allow_congestion``), an estimate, ``repair_antennas -iterations 5`` and an
estimate. Only the last estimate failed::

    trial: estimate after first route ok
    trial: estimate after empty incremental ok
    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
    trial: estimate after repair_antennas failed: EST-0005

The kit has no antenna rules (sign-off's antenna check does not apply) and
no diode cell, so the top's global route now skips the antenna repair
(``SKIP_ANTENNA_REPAIR = 1``, commit a9f3597). The step was run again on
tb08's tree database with it, and ended in 79 minutes with
``5_1_grt.odb`` (build/dct_top_be08): the same 112 overflows, and the same
repair as the failed run, to setup -5.0 ps (TNS -5.0 ps) and hold +10.0 ps::

    worst slack max -5.0
    worst slack min 10.0
    tns max -5.0

Its check after repair lists 217 pins over the 320 ps slew limit: the
slices' unread ``meta_flit`` pins (up to 1.36 ns, as in tb04), the scan
outputs and their drivers (up to 628 ps on ``scan_out[5]``), one wire in the
command merge (466 ps), and some 25 clock-gate SE pins of the command merge
at 320 to 324 ps, which the slice's scan-enable trees
(``flow/common/gate_se_tree.tcl``) would build; the top's tree hook does
not source it yet.

The list in the step's log reads ``scan_out[7]`` at 1,134.2 ps, over the
628 ps named above; the classes are taken apart in
``tb09_top_slew_causes.rst``.

Detailed route
--------------

``make top-route`` on tb08's global-route database, 10 threads pinned to
10 cores, beside other runs on the remaining five: 2 h 9 min for the
router (tb03: 5 h 20 min), peak 21.3 GB, and no violation left::

    iteration   violations   elapsed
    0           24,356       40 min 12 s
    1           4,416        48 min 21 s
    2           3,037        21 min 33 s
    3           94           9 min 56 s
    4           1            2 min 31 s
    5           1            9 s
    6           0            37 s

After iteration 0, 21,922 of the violations were on the M2 to M4 wires, most of them
end-of-line keep-outs (8,714) and rechecks (6,525); tb03's iteration 0 had
33,449. The database is ``5_route.odb`` in ``build/dct_top_be`` (the area
of tb08, renamed from ``build/dct_top_be08``).

Final database and sign-off groups
----------------------------------

The final report, GDS and the port-driver ECO (``TOP_ECO_ROUTE = 0``, as the
flow stood) took 24 minutes on 4 threads; the flow's own drop report read
1.96% on VDD and 1.80% on VSS. ``signoff run signoff/dct_top.toml --only
logic,layout,timing,levels`` (5 cores, 32 minutes; the function and deck
groups were not run) ended::

    SIGNOFF FAIL dct_top (not signed off): 10 passed; failed: equiv, rtl, macros, grid, clocks;
      open: crossings, ir, slack, electrical, levels; not applicable: frozen, antenna; not run: lock,
      design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, goals, faults, record

- equiv, rtl, macros and clocks fail only because nothing fails under their
  pending rows any more, which are removed: the final netlist is proved
  equal to the synthesised one and matches the RTL, the slice master
  carries the final LEF, and the clock check passes.
- structure, placement, parasitics, corners, power (394.56 mW), constrained,
  exceptions, sdc and routing pass.
- grid: the trunk's 22 inverters have their 44 supply pins on no net, since
  ``global_connect`` skips cells marked do-not-touch (ODB-0383); ir could
  not count their current and did not run.
- crossings: ``scan_in[k]`` into ``u_slice<k>.scan_in[0]``, asynchronous
  under the functional SDC's ``set_max_delay``, with no entry.
- slack: setup -60.1 ps at SS on 40 endpoints (``u_rsp_xbar/in_link[0]`` to
  ``u_rsp_xbar/slice_credit[23]``, whose last stage, a NOR2x1, drives
  29.6 fF at 372 ps of slew), output setup -11.5 ps (``hbm0_flit[10]``),
  hold -11.5 ps at FF on 11 link inputs (``req0_valid``), and reset removal
  in shift from -15.8 ps (SS, ``apb_rst_n``) to -28.5 ps (FF,
  ``core_rst_n``).
- electrical: 1,117 pins over the slew limit at SS: the 161 ``meta_flit``
  pins and their drivers up to 1.152 ns, ``scan_out[7]`` at 1.069 ns, and
  otherwise mostly response-crossbar pins, median 349 ps; 3 pins over the
  capacitance limit (25.5 fF against 23.04).
- levels: the slice's whole run (be08) counts as changed since, because the
  slice's bench is the top's and ``rtl/top/dct_top.sv`` has changed.

Own clock check
---------------

``make own-clock-insertion-skew`` on tb08 with be08 (5% OCV)::

    clock_insertion_skew: func  slow 78344 sinks, insertion 497.7 to 624.5 ps (limit 595), skew 126.8 ps (limit 100)
    clock_insertion_skew: func  fast 78344 sinks, insertion 358.5 to 442.1 ps (limit 595), skew 83.7 ps (limit 100)

At SS the slices' registers lie at 497.7 to 583.1 ps and the top's at
554.3 to 624.5 ps; shift fails at SS alike. Sign-off's paths put the slice
pins at about 300 to 315 ps without the derate, where the tree step had
estimated 353.1 to 359.2 ps, while the spine's registers came near their
estimate. The make target stopped there, so flat timing and scan shift did
not run on tb08.

What failed or was not checked
------------------------------

- The 217 slew pins at global route (above) have no fix in this run; tb08
  is routed as it stood, to read what sign-off finds on a routed top with
  be08.
- The overflows on M6 and M7 were not located (the router's report lists
  the 2D view only).
- The slice views in the seed carry be07's insertion (214 and 131 ps); be08
  has the same placement and tree, and its clock report was not run.
