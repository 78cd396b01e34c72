t09 and tb09: the top's slew classes at their causes
=====================================================

tb08's global route left 217 pins over the 320 ps slew limit in four
classes (record ``tb08_top_response_register.rst``). Each was traced to its
cause on tb08's databases before anything was run again:

=====================================  =====  ==========================================================
class (tb08, global route)             pins   cause
=====================================  =====  ==========================================================
slices' ``meta_flit[83:64]`` and       180    the steering FIFO holds bits [83:64] at zero, so synthesis
their drivers, up to 1,355.7 ps               gave ``u_meta_steer`` one tie cell and 20 BUFx2 on its
                                              output port, each driving one bit to all eight slices;
                                              the resizer does not repair a constant net
``scan_out[*]``, their drivers and     12     the scan stitch places each chain's output inverter beside
``hbm1_flit[127]``, up to 1,134.2 ps          the chain's last flop, up to 543 um from the west-edge
                                              port, and the resizer does not repair slew at an output
                                              port
command-merge clock-gate SE pins,      23     the gates' clones join their gate's scan-enable net after
320.1 to 323.9 ps                             the placement's repair (the slice's be07 class)
two command-merge wire buffers'       2      repair to the limit itself; the repair's own nets are
inputs, 324.3 and 465.6 ps                    routed only after it
=====================================  =====  ==========================================================

The resizer's blind spots were shown on tb08's placement: a run of
``repair_design`` on ``3_place.odb`` found 11 slew violations, inserted 8
buffers, reported none remaining, and left ``scan_out[7]`` at 1,580.6 ps, ``hbm1_flit[127]``
at 362.3 ps and every ``meta_flit`` pin as they were.

Fixes
-----

- RTL (``rtl/top/dct_top.sv``): the slices take bits [83:64] of the metadata
  bus as constants of the top, so that the floorplan's tie repair gives each
  slice pin a tie cell beside it. t09's floorplan inserted 270 TIELO cells
  (t07: 130). All 13 bench runs pass (workload 3,680, hit latency 9).
- ``flow/dct_top/port_buffers.tcl``, in the tree hook: a BUFx4f beside each
  output port whose driver stands over 60 um away, so that the long wire
  ends on a cell pin, which the repairs see.
- ``flow/common/gate_se_tree.tcl`` in the top's tree hook, with the slice's
  settings (12 gate pins a net within 30 um).
- A 10% slew and capacitance margin for the flow's repair at global route
  (``SLEW_MARGIN``, ``CAP_MARGIN``), from the slice's measured growth of up
  to 8.7% between global and detailed route (be04).

A trial on tb08's tree database with the two hooks, detailed placement and
``repair_design`` at a 10% margin (placement estimates) left no pin over the
limit but the ``meta_flit`` pins, which the RTL change removes::

    [INFO FLW-0992] port buffers: 16 output ports driven from over 60 um, the farthest 544.9 um
    [INFO FLW-0985] gate SE tree: 15 nets, most gate SE pins on one net 112 before and 12 after, 126 buffers
    [INFO RSZ-0034] Found 429 slew violations.
    [INFO RSZ-0038] Inserted 678 buffers in 337 nets.

Placement (t09)
---------------

``make top-place`` on 4 threads from the changed RTL::

    [INFO FLW-0951] placement violations after setup repair:
    worst slack max 21.5

First tree (tb09, stopped)
--------------------------

The first tree on t09 put ``port_south_0``, 106 link-input registers in the
south margin with their root 84.1 um from the west edge, on column 0's tap
down the edge channel, the channel nearest the root: a path of 329 um from a
source two trunk stages behind the one of channel 1, whose path is 257 um.
With one delay stage, its least, the group came at 654.0 ps against the
572.0 ps target, and hold stood at -126.4 ps before repair and -43.2 ps
after the capped repair (2,750 buffers, the cap of 4%). The step was stopped
in global route. A group in the south or north margin now takes the channel
of the shortest path from its source, the earlier source on a tie
(``flow/dct_top/cts.tcl``); groups in the channels between slices keep their
own channel.

Second tree (tb09)
------------------

::

    [INFO FLW-0973] slice clock pins at 354.4 to 361.3 ps, spine registers wanted at 572.0 ps
    [INFO FLW-0992] port buffers: 15 output ports driven from over 60 um, the farthest 469.6 um
    [INFO FLW-0985] gate SE tree: 14 nets, most gate SE pins on one net 123 before and 12 after, 107 buffers
    [INFO RSZ-0032] Inserted 2331 hold buffers.
    worst slack max -14.6
    worst slack min 9.8

``port_south_0`` now comes at 577.6 ps (568.0 to 581.0) with two delay
stages from channel 1, and the spine's registers lie at 548.9 to 591.2 ps
(tb08: 546.6 to 586.8). The setup repair ended at -14.5 ps on
``u_cmd_merge/gen_hbm[0].credits[4]``.

Global route (tb09)
-------------------

The global-route step on 4 threads took 91 minutes (tb08: 79). The first
route ended with 37 overflows (tb08: 112), 31 of them on M7 and 6 on M6,
none over 1 a gcell::

    Total         10001848       2231706           22.31%             1 /  1 / 37

The repair at the 10% margin found 695 slew violations and inserted 1,016
buffers in 673 nets (44 minutes); setup repair then left 68 endpoints, and
hold repair inserted 61 buffers::

    worst slack max -14.3
    worst slack min 10.1
    tns max -51.4

The step's check after repair lists one pin over the 320 ps slew limit,
``u_rsp_xbar/wire9443/A`` at 383.3 ps (tb08: 217).

Detailed route (tb09)
---------------------

``make top-route`` on tb09's global-route database (10 threads pinned to 10
cores, beside tb10's tree and global route on four others): 1 h 58 min for
the router, peak 24.0 GB, and no violation left::

    iteration   violations   elapsed
    0           23,767       35 min 39 s
    1           4,098        42 min 33 s
    2           3,113        17 min 21 s
    3           96           10 min 17 s
    4           4            3 min 54 s
    5           1
    6           0            36 s

Routed timing (tb09, before the ECO)
------------------------------------

Read with OpenSTA in the flow (``6_final.odb`` and its SPEF at both
corners, the functional SDC, the routed slice's final views; not sign-off):
setup -54.0 ps at SS on 68 endpoints (34 in the response crossbar, 17 in
the command merge, 13 in link 0's input, 4 HBM outputs), against -14.3 ps
at global route. The worst path runs from ``u_rsp_xbar/in_link[0]`` through
three wire buffers (about 140 ps) and 15 stages of the crossbar's selection
to ``u_rsp_xbar/rsp_flit[59]``, whose last gate, an AOI21x1, drives 21.2 fF
at 273 ps of slew (122.8 ps). tb08 lost 55 ps from global route to sign-off
on the same kind of path (``in_link[0]`` to ``slice_credit[23]``): both
repairs at global route worked to a setup margin of 0 on estimates that
the routed long nets exceed.

Routed ECO (tb09)
-----------------

``make top-final`` with the routed ECO (``TOP_ECO_ROUTE = 1``), 10 threads.
The ECO's own read of the routed database, with the reset delay chains
already in and their new nets estimated from placement, gave setup
-108.9 ps, hold -12.6 ps and 196 slew violations (up to 440.1 ps at
``u_rsp_xbar/wire4950/A``); its repairs inserted 239 buffers for slew,
swapped 66 cells' Vt and inserted 144 hold buffers, and left -96.6 ps and
+10.0 ps. Its detailed route of 902 nets made a whole first pass over the
die (7,651 violations after it) and ended with none after five passes, in
about 1 h 10 min; the step took 1 h 46 min with its final report.

The ECO's result, read as before (OpenSTA in the flow on the ECO's
``6_final.odb`` and SPEF, final slice views; not sign-off)::

    worst slack max -96.1
    worst slack min 8.2

- The worst paths are the reset's: ``core_rst_n`` through the new delay
  chain (about 140 ps, its cells resized by the repairs) and the port reset
  gates to ``meta_credit`` (-96.1 ps), ``hbm1_valid`` (-90.1 ps),
  ``req3_credit`` (-29.5 ps) and three more outputs, against the 690 ps
  that the reset-to-output bound leaves. The chain delays every load of the
  port, not only the synchronizers' reset pins, so it is taken out of the
  top's ECO settings (commit 384b2ba); the removal fix belongs on those pins.
- Link 0's inputs now miss setup on 36 endpoints (``req0_valid`` to
  ``gen_link[0].u_link_in/input_flit[66]``, -42.7 ps), where the hold
  repair buffered their paths.
- The response crossbar's paths from ``in_link`` improved to -34.5 ps.
- 15 pins remain over the slew limit, up to 440.4 ps at
  ``u_rsp_xbar/wire4950/A``.
- The flow's drop report reads 1.66% on VDD and 1.80% on VSS.

No sign-off run was made on tb09.
