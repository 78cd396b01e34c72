tb11: the setup margin at global route, reset-pin delays and the slice model's early derate
============================================================================================

tb11 is t09's placement (record ``tb09_top_slew_causes.rst``) with the back
end of the flow at 2458153: tb10's tree (the spine's target moved by -45 ps,
record ``tb10_top_spine_target.rst``), scan outputs buffered beside their
ports from 20 um (62e5273), global route repairing setup to a 50 ps margin
(``TOP_GRT_SETUP_MARGIN``, 6221151), and in the routed ECO a chain of four RVT
BUFx2 ahead of the reset synchronizers' RESETN pins (``eco_reset_delay.tcl``,
e00357c) and the top's SDC with an early derate of 0.82 on the slice's timing
model (2458153). Made with ``make top-be-seed`` and ``make top-grt`` on 4
threads, then ``make top-route`` on 10 and ``make top-final``, each later step
with ``-o`` on the earlier databases, since the SDC and the back end's
settings changed after the tree was built (neither touches the tree or
global route).

Tree
----

The tree step took 23 min 21 s. Its clock balance report is tb10's line for
line (``diff`` of the group tables is empty), as the thread count is pinned;
the one change in the step, the scan outputs' buffers, puts 17 output ports
behind a buffer (tb10: 16)::

    [INFO FLW-0992] port buffers: 17 output ports driven from over 60 um (20 um for scan outputs), the farthest 469.6 um
    [INFO RSZ-0032] Inserted 2278 hold buffers.
    worst slack max -17.8
    worst slack min 10.0
    tns max -70.2

``port_south_0`` still comes at 561.2 ps at the estimates against the spine's
527.0 ps, with its least delay.

Global route
------------

1 h 45 min on 4 threads (tb10: 93 minutes). ``repair_design`` took 3,160 s
of it (698 slew and 2 capacitance violations, 1,026 buffers in 678 nets), and
the repair of setup to the 50 ps margin and of hold about 20 minutes::

    [INFO RSZ-0094] Found 255 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 25 out of 255 (10.00%) violating endpoints...
           0* |  ...  |  -75.621 |  ...  | u_rsp_xbar/mesh_credits\[4\]$_SDFF_PN0_/D
    [INFO RSZ-0051] Resized 715 instances: 83 up, 0 up match, 0 down, 632 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 64 hold buffers.
    worst slack max -22.4
    worst slack min 9.8
    tns max -100.8

The margin did not give 50 ps: the repair took the worst path from -75.6 ps
to -25.5 ps in its first 10 iterations and to -20.3 ps by iteration 180,
where it stayed, on link 0's pending credits
(``gen_link[0].u_link_in/pending_credits[0]``) and then an input port's path
(``u_meta_steer/input_flit[121]``). As in tb10, the figure is the flow's, on slice views moved by
214 ps and with the spine 45 ps earlier. The first route ended with 44
overflows (M6 9, M7 35; tb09: 37, tb10: 58), none over 1 a gcell.

Detailed route
--------------

2 h 13 min 51 s on 10 threads (``make top-route``), peak 21.8 GB; a clean-clone
CI run shared the machine's other five cores for 30 minutes of it. The first
pass left 23,666 violations (tb09: 23,767), and the seventh none::

    [INFO DRT-0199]   Number of violations = 23666.
    [INFO DRT-0199]   Number of violations = 4064.
    ...
    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

The routed base (``6_final.odb`` and its SPEF, before the ECO), timed by
OpenSTA through the flow's ``run`` target with the final slice views and the
top's SDC at 2458153 (both corners loaded), reads::

    worst slack max -44.9
       -44.9 meta_valid          u_meta_steer/input_flit[123]$_SDFFE_PN0P_/D
       -27.7 u_slice4/cmd_valid  u_cmd_merge/hbm_flit[253]$_SDFF_PN0_/D
       -13.9 u_rsp_xbar/in_link[0]$_DFF_P_/QN  u_rsp_xbar/slice_credit[23]$_SDFF_PN0_/D
    viol u_meta_steer 10
    viol u_cmd_merge 1
    viol u_rsp_xbar 2
    worst slack min -19.9
    hold endpoints under 0 at fast (first 400): 4
    hold    -19.9 req0_valid     gen_link[0].u_link_in/input_valid$_SDFF_PN0_/D

13 endpoints miss setup (tb09's routed base: 68, to -54.0 ps, most in the
response crossbar). The crossbar is down to two endpoints at -13.9 ps. The
worst class is new: ``meta_valid`` reaches the metadata input register's
enables (``port_spine_west_2``, in the spine) through six wire buffers, 568 ps
of a 690 ps budget, every cell already LVT, so the ECO's Vt swaps cannot
mend it. The design plan (section Clocks) puts the metadata pin registers
at the centre of the north edge, in a port group of their own; t09's
placement has no constraint that keeps them there, and the placer drew them
into the spine, where the tree then grouped them with the spine's port
registers. A placement region for them at their pins is the fix at the
cause; it needs a new placement and is not made yet. Hold misses
only on link 0's inputs (``port_south_0``, whose registers the tree brings
34 ps late at the estimates); the slices' outputs into the top, now timed
with the slice model's early derate, meet hold at FF.

Routed ECO
----------

``make top-final`` made the final base (``6_report``: 13 minutes) and the
port ECO, then the routed ECO (``flow/common/eco_route.tcl``) on the final
slice views and the top's SDC with the slice model's early derate::

    eco_reset_delay: 7 chains for 22 synchronizer reset pins
    eco_route: before repair
    worst slack max -44.9
    worst slack min -19.9
    [INFO RSZ-0034] Found 212 slew violations.
    [INFO RSZ-0038] Inserted 264 buffers in 212 nets.
    [INFO RSZ-0051] Resized 6 instances: 3 up, 1 up match, 0 down, 2 VT
    [INFO RSZ-0046] Found 208 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 179 hold buffers.
    eco_route: after repair, before routing
    worst slack max -28.9
    worst slack min 10.0
    eco_route: 481 cells new, resized or moved; 882 nets to route again (0 beside them), 411 of them had wires

(tb09's ECO changed nets with 4,416 pins.) Its detailed route stopped 4
minutes into the first pass::

    [ERROR DRT-1231] Pin u_rsp_xbar/gen_slice\[2\].gen_link\[0\].gen_entry\[0\].data\[16\]$_DFF_P_/SE does not have access point

a pin that no repair had touched, as the slice's ECO had met on be07. The top's
ECO settings had no access retries; they now take the slice's
(``ECO_ACCESS_RETRIES=6``, ``ECO_ACCESS_HALO_UM=1.0``: the nets of the cells
within 1 um of each changed cell are routed again too, and a pin without
access has its neighbours' wires taken out before the next try), and the ECO
was started again from the same port-ECO database::

    eco_route: 481 cells new, resized or moved; 10365 nets to route again (9483 beside them), 9894 of them had wires
    [ERROR DRT-1231] Pin u_rsp_xbar/gen_slice\[2\].gen_link\[0\].gen_entry\[0\].data\[16\]$_DFF_P_/SE does not have access point
    eco_route: DRT-1231 on u_rsp_xbar/gen_slice\[2\].gen_link\[0\].gen_entry\[0\].data\[16\]$_DFF_P_/SE; 70 nets around it lose their wires, route again
        Completing 80% with 22535 violations.

The 1 um halo took 9,483 untouched neighbours' nets back to routing, the
same pin stopped the first try again, and the second try's first pass stood
at 22,535 violations at 80%, close to a whole route's 23,666. It was stopped
there, 58 minutes in, since it could not end with its report and a sign-off
run inside the time left. The retry itself got past the pin (the second
try ran beyond the point where the first had stopped), so the top's ECO now
keeps the retries and takes no halo (the retry then clears the nets of
the cells that touch the failing pin's cell); that setting has not run yet.
The sign-off groups ran on the final base instead (below).

The layout picture in ``runs/top_routed.png`` is tb11's final base, before
the ECO; it replaced tb08's.
