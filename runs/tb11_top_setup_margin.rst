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

With the retries and no halo (flow at d7d9685, ``make top-final`` with ``-o``
on the base's databases, 10 threads) the ECO ran again from the port-ECO
database in a later session. Its repairs were the first run's to the cell
(264 slew buffers, 179 hold buffers, 7 reset chains for 22 pins; -28.9 ps and
+10.0 ps before routing, 882 nets to route again). Its detailed route met
DRT-1231 three times, at the scan pin of a flip-flop that no repair had
touched: in the first pass, as before, and then twice at the start of the
third pass (the router's iteration 2)::

    eco_route: DRT-1231 on u_rsp_xbar/gen_slice\[2\].gen_link\[0\].gen_entry\[0\].data\[16\]$_DFF_P_/SE; 22 nets around it lose their wires, route again
    eco_route: DRT-1231 on u_meta_steer/gen_entry\[0\].data\[41\]$_DFF_P_/SI; 10 nets around it lose their wires, route again
    eco_route: DRT-1231 on u_rsp_xbar/gen_slice\[0\].gen_link\[3\].gen_entry\[0\].data\[27\]$_DFF_P_/SE; 18 nets around it lose their wires, route again

Each retry starts the route over: the first pass of each try left 8,744 and
9,006 violations over the whole die (the ECO's 882 nets among the base's
wires), the second pass 950 and 1,198, and a try took 60 to 70 minutes to
reach its third pass. The retries do get past each pin, but a new pin
stopped the next try, so after 2 h 49 min and three stops the ECO was ended
to give its cores to tb12's detailed route. Why the router loses the access
points of untouched scan pins in its second iteration was not found; no
routed ECO of the top has finished since tb09's.

The layout picture in ``runs/top_routed.png`` was tb11's final base, before
the ECO, until tb12's replaced it; it had replaced tb08's.

Sign-off groups on the final base
---------------------------------

With the ECO stopped, ``build/dct_top_be`` was made of links to tb11's final
base (``6_final.odb``, and its GDS from ``do-gds`` of the base, 29 s) in the
places of the ECO's files that ``signoff/dct_top.toml`` names, so that this
run judges the routed top before any routed ECO, as tb08's did.
``signoff run signoff/dct_top.toml --only logic,layout,timing,levels -j 7``,
28 minutes::

    PASS  size, structure, placement, equiv, rtl, macros, power, parasitics,
          corners, routing, exceptions, clocks, constrained, sdc
    FAIL  crossings    fail pending/*: nothing fails under the pending row dct_top:crossings: remove the row
    FAIL  grid         fail pending/*: nothing fails under the pending row dct_top:grid: remove the row
    FAIL  levels       fail pending/*: nothing fails under the pending row dct_top:levels: remove the row
    OPEN  ir           fail drop/VDD: 2.1739 % (at most 1.5), 15.2 mV at u_slice3 (258.855, 267.72)
                       fail drop/VSS: 1.939 % (at most 1.5), 13.6 mV at u_slice5 (428.151, 267.72)
    OPEN  electrical   fail slew/func/SS: 298 pins over; worst u_rsp_xbar/wire4936/A 0.5224 ns (at most 0.32)
                       fail capacitance/func/SS: 1 pins over; worst u_rsp_xbar/_15064_/Y 24.44 fF (at most 23.04)
    OPEN  slack        fail setup/func/SS: -0.052917 ns, meta_valid to u_meta_steer/input_flit[123]$_SDFFE_PN0P_/D; 13 of 29819 endpoints miss
                       fail hold/func/FF: -0.016043 ns, req0_valid to gen_link[0].u_link_in/input_valid$_SDFF_PN0_/D; 3 of 29803 endpoints miss
                       fail removal/shift/FF: -0.0193 ns, core_rst_n to u_reset/gen_hbm_sync[0].u_sync/second_stage$_DFF_PN0_/RESETN
                       fail removal/shift/SS: -0.015907 ns, apb_rst_n to u_reset/u_apb_sync/first_stage$_DFF_PN0_/RESETN
    figures: ... power_mw=394.36 period_ns=1.25 setup_slack_ns=-0.052917 hold_slack_ns=-0.0193 ...
    SIGNOFF FAIL dct_top (not signed off): 14 passed; failed: crossings, grid, levels; open: ir, slack, electrical

The three failures are pending rows with nothing left under them, and they
are removed: the scan inputs' crossing listing, the trunk's connected supply
pins and the slice's repeated whole run hold. Against tb08:

==========================  ==================================  ==================================
check                       tb08 (no routed ECO)                tb11 final base (no routed ECO)
==========================  ==================================  ==================================
setup at SS                 -60.1 ps, 40 endpoints (crossbar)   -52.9 ps, 13 endpoints (meta_valid)
hold at FF                  -11.5 ps, 11 endpoints              -16.0 ps, 3 endpoints (req0_valid)
removal in shift            -28.5 ps (FF)                       -19.3 ps (FF), -15.9 ps (SS)
slew pins at SS             1,117                               298
IR drop VDD / VSS           not computed (grid)                 2.17% / 1.94% against 1.5%
==========================  ==================================  ==================================

The hold figure is read with the slice model's early derate, which tb08's
was not. The removal and slew misses are those that the routed ECO repairs
(its reset-pin delays and repair_design) and that no finished ECO has yet
shown repaired. IR is new: both worst points lie in the upper row's slices
at y = 267.7 um, and the top's grid and bumps were not changed for it.

Own clock check (``make own-clock-insertion-skew`` with the base's netlist and
SPEF, be08's final files)::

    clock_insertion_skew: func  slow 78344 sinks, insertion 498.9 to 600.9 ps (limit 595), skew 102.0 ps (limit 100)
      top    13272 sinks,  505.4 to  600.9 ps
      slice  65072 sinks,  498.9 to  583.9 ps
    clock_insertion_skew: func  fast 78344 sinks, insertion 359.8 to 429.9 ps (limit 595), skew 70.1 ps (limit 100)

tb08 read 497.7 to 624.5 ps and 126.8 ps at SS: the moved target brought the
top's registers within 6 ps of the limit. The latest are the command merge's
``gen_command[3]`` entries behind their leaf gates (600.4 ps); their group
and its estimate at the tree were not looked up.

Own flat timing (``make own-flat-timing`` on the same files, two sessions
side by side, 6 to 9 minutes and 5.3 to 7.4 GB each)::

    flat_timing: func  slow setup WNS    -52.9 ps  TNS     -347.0 ps
    flat_timing: func  slow hold  WNS    -36.6 ps  TNS    -1781.4 ps
    flat_timing: func  fast setup WNS    136.8 ps  TNS        0.0 ps
    flat_timing: func  fast hold  WNS    -33.5 ps  TNS   -12003.7 ps
    flat_timing: shift slow hold  WNS    -15.9 ps  TNS      -39.1 ps
    flat_timing: shift fast hold  WNS    -29.4 ps  TNS     -242.1 ps

tb08 had read hold -70.0 ps and -57.9 ps (TNS -85.1 ns at fast). The worst
hold endpoints now are nearly all the command merge's ``gen_command[3]``
entries, the registers that the clock check finds latest; sign-off through
the slice model, with its early derate, passes them, so the derate covers
less of the gap there than it did on tb08's path. The late group is the
common cause of the clock check's 5.9 ps over and of these hold misses, and
its balance is the next fix at the tree. Scan shift was not run on tb11.
