tb12: t10's placement, with the spine's end groups on the channels' branch points
===================================================================================

tb12 is t10's placement (record ``t10_top_meta_register_and_grid.rst``: the
metadata input register under its pins, M7 straps at the slice centre lines
and M8 between the rows' M6 straps) with the back end of the flow at d7d9685.
Made with ``make top-be-seed`` and ``make top-grt`` on 4 threads in
``build/dct_top_be12``, then ``make top-route`` on 10.

Tree
----

New in the tree step (``flow/dct_top/cts.tcl``, ``post_cts.tcl``):

- A spine group whose path from its column's tap is longer than one reach
  stage (80 um) hangs on the nearest channel's branch point when that path
  needs none. In tb11 every group with one delay stage and one reach stage
  came 25 to 32 ps after the target, among them ``spine_west_1_part2``, whose
  clock-gated command-merge entries were the block's latest registers
  (590 to 601 ps at SS, own clock check on tb11's final base). Eight groups
  moved: ``spine_east_1_part4`` and ``part6`` and ``spine_west_2_part0`` to the
  centre, ``spine_west_1_part0`` and ``part2`` and ``spine_east_0_part2`` to the
  west half's branch point, and ``port_spine_east_2`` and
  ``port_spine_west_3`` to the east half's, the first groups there.
- The tree builder left one leaf of ``spine_west_3_part1`` on no net (its
  summary counted 37 sinks, 34 leaves and 3 dummy loads), and that ICG
  clone's 16 registers had no clock; the first try of the step stopped there
  in the delay chains (an arrival of -INF). A leaf left so now joins the net
  of its group's nearest leaf, and a register without a clock arrival stops
  the step by name::

    [WARNING FLW-1033] leaf u_cmd_merge/gen_command\[6\].gen_entry\[2\].u_gate/u_icg_leaf7 of spine_west_3_part1 was on no clock net and joins clknet_2_1__leaf_clk_feed_spine_west_3_part1_net, 0.8 um away

The step took 14 min 20 s. The new source on the centre adds load to the
trunk's centre, and the slice pins come 4 ps later (360.9 to 363.5 ps at SS,
tb11: 354.4 to 361.3 ps). Clock balance at placement estimates
(``4_clock_balance.rpt``)::

    group                  registers     mean    least greatest  delay  reach
    slice_pins                    8    362.2    360.9    363.5
    spine_east_1_part4          496    537.6    528.1    543.5     10      0
    spine_east_1_part6          387    524.0    513.6    534.9      9      0
    spine_west_1_part0          503    531.3    519.5    537.8      5      0
    spine_west_1_part2          494    535.4    515.5    539.5      5      0
    spine_west_1_part4          514    539.1    530.0    549.6      2      0
    spine_east_0_part2          572    528.5    507.8    532.7      4      0
    port_north_1                 65    532.5    532.0    533.2      9      2
    port_north_2                 44    531.0    530.3    531.4      9      2
    port_south_0                 96    528.4    525.6    533.5      1      3
    spine                     13272    531.5    507.8    549.6
    target 531.2 ps (slice pins plus 214 ps of slice insertion, moved by -45 ps)

(tb11: spine 503.5 to 564.6 ps against 527.0 ps, ``spine_west_1_part2`` at
559.4 ps and ``port_south_0`` at 561.2 ps.) No group now needs a reach stage
in the spine, and the spine's spread is 41.8 ps (tb11: 61.1 ps).
``port_north_1`` and ``port_north_2`` are the metadata input register, now in
the north margin and fed up the middle channel. ``port_south_0``, link 0's
inputs, comes within 3 ps of the target with the same path as in tb11, where
it came 34 ps late; its registers' centre moved with the new placement, and
that was not taken apart further. After the tree's repair, at placement
estimates: setup -10.6 ps, hold +9.7 ps, TNS -38.7 ps.

Global route
------------

The step took 57 min 13 s on 4 threads (tb11: 1 h 45 min). The first route
ends without overflow (tb11: 44)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6             1533977        394516           25.72%             0 /  0 /  0
    M7             1171180         43889            3.75%             0 /  0 /  0
    Total          9912270       2206722           22.26%             0 /  0 /  0

M7's resource is 7% lower with the denser straps (tb11: 1,259,260). Repair
put 955 buffers on 633 nets for slew and capacitance, 47 buffers, 678
resizings (604 of them Vt swaps) and 43 pin swaps for setup, and 90 hold
buffers. The setup repair to the 50 ps margin stalled at -16.9 ps on
``u_cmd_merge/gen_hbm[0].credits[4]``, behind HBM link 0's credit input
(``hbm0_credit``, 625 ps of input delay, from the north edge into the
spine). The step ends at setup -17.0 ps (TNS -25.0 ps; tb11: -22.4 ps) and
hold +9.7 ps by the flow's timer.

Detailed route
--------------

``make top-route`` on 10 threads took 2 h 13 min 57 s (peak 22.4 GB) and
ended with no violation. Violations after each pass::

    24370  4018  2963  75  7  6  6  0

(tb11: 23,666 after the first pass and none after the seventh.) The final
base (``do-finish``, 13 min 25 s, and the base's GDS) was made with ``-o`` on
the earlier databases. No routed ECO was run on tb12 in this session.

Sign-off groups on the final base
---------------------------------

``build/dct_top_be`` was made of links to tb12's final base (``6_final.odb``
and the base's GDS in the places of the ECO's files that
``signoff/dct_top.toml`` names), as for tb11, and
``signoff run signoff/dct_top.toml --only logic,layout,timing,levels -j 7``
ran in about 32 minutes (``build/signoff/tb12``)::

    PASS  size, structure, placement, crossings, equiv, grid, rtl, macros, parasitics,
          corners, power, exceptions, clocks, constrained, sdc, routing, levels
    OPEN  electrical   fail slew/func/SS: 314 pins over; worst gen_link[0].u_link_in/_2987_/A2 0.4579 ns (at most 0.32)
                       fail capacitance/func/SS: 4 pins over; worst u_rsp_xbar/_15377_/Y 25.05 fF (at most 23.04)
    OPEN  slack        fail setup/func/SS: -0.062774 ns, req1_valid to gen_link[1].u_link_in/input_slice[0]$_SDFFE_PN0P_/D; 55 of 29816 endpoints miss
                       fail hold/func/FF: -0.002165 ns, req1_flit[90] to gen_link[1].u_link_in/input_flit[90]$_SDFFE_PN0P_/D; 9 of 29800 endpoints miss
                       fail removal/shift/SS: -0.020867 ns, apb_rst_n to u_reset/u_apb_sync/first_stage$_DFF_PN0_/RESETN; 2 of 20 endpoints miss
    FAIL  ir           fail pending/*: nothing fails under the pending row dct_top:ir: remove the row
    figures: ... power_mw=394.51 ... setup_slack_ns=-0.062774 hold_slack_ns=-0.020867 ...
    SIGNOFF FAIL dct_top (not signed off): 17 passed; failed: ir; open: slack, electrical

IR now passes: 7.98 mV on VDD (1.14%, at ``u_slice2``) and 9.28 mV on VSS
(1.33%, at ``u_slice0``) against 1.5%; the own estimate on t10's floorplan
had read 1.11% and 1.29% with the slices alone. The ir row is removed from
``signoff/pending``, as sign-off asked.

==========================  ======================================  ======================================
check                       tb11 final base                         tb12 final base
==========================  ======================================  ======================================
setup at SS                 -52.9 ps, 13 endpoints (meta_valid)     -62.8 ps, 55 endpoints (req1_valid)
hold at FF                  -16.0 ps, 3 endpoints (req0_valid)      -2.2 ps, 9 endpoints (req1_flit)
removal in shift            -19.3 ps (FF), -15.9 ps (SS)            -18.2 ps (FF), -20.9 ps (SS)
slew pins at SS             298                                     314
capacitance pins at SS      1                                       4
IR drop VDD / VSS           2.17% / 1.94%                           1.14% / 1.33%
==========================  ======================================  ======================================

``meta_valid`` is gone from the misses. The worst class is now
``req1_valid`` into link 1's pin registers: the path's last gate (an
OA21x2) drives 38.2 fF at 256 ps of slew into ``input_slice[0]``, a long
routed wire that the routed ECO's slew repair would buffer; its input
buffer (``input622``) stands away from the pin, like ``hbm0_credit``'s, whose
buffer stands 149 um from its pin in the spine at global route. The response
crossbar's ``in_link`` into ``rsp_flit`` reads -39.3 ps. Only the five worst
paths were read; the classes of the other 50 endpoints were not taken
apart.

Own clock check (``make own-clock-insertion-skew`` with
``OWN_TOP_RESULTS`` on the base, be08's slice): it passes at both corners
and in both modes::

    func slow  78344 sinks, insertion 506.6 to 590.2 ps (limit 595), skew 83.6 ps (limit 100)
               top 512.2 to 585.8 ps, slices 506.6 to 590.2 ps
    func fast  insertion 357.4 to 430.0 ps, skew 72.6 ps
    shift slow insertion 506.6 to 590.2 ps, skew 83.6 ps

(tb11: 498.9 to 600.9 ps and 102.0 ps of skew at SS.) The latest registers
are now inside the slices of column 1 (``u_slice2``, ``u_slice3``), and the
top's span at SS is 73.6 ps (tb11: 95.5 ps). The clock_insertion_skew row is
removed from ``signoff/pending``.

The layout picture in ``runs/top_routed.png`` is now tb12's final base,
before any ECO (``flow/signoff_checks/layout_picture.sh``); it replaced
tb11's.

Routed ECO
----------

``make top-final`` with ``-o`` on the base's databases was started on tb12 at
the end of the session, after the sign-off groups; its detailed route was
still in its first pass when this record was written, and its end was not
read in this session.

The tb12 ECO's repairs, read from its log before its detailed route: setup
-68.5 ps and hold -0.9 ps by the flow's timer with the final slice views
before repair; 282 slew buffers on 233 nets, 22 Vt swaps and 6 upsizes, 238 hold buffers
and 7 reset chains for 22 pins; -19.2 ps and +10.0 ps after repair, before
routing; 1,122 nets to route again.

Own flat timing
---------------

``make own-flat-timing`` with ``OWN_TOP_RESULTS`` on the base (be08's
slice, one session a mode and corner) fails::

    func  slow  setup WNS  -62.8 ps  TNS  -783.1 ps   hold WNS   +1.4 ps
    func  fast  setup WNS +158.4 ps                   hold WNS  -23.7 ps  TNS -1290.8 ps
    shift slow                                        hold WNS  -20.9 ps  TNS   -41.6 ps
    shift fast                                        hold WNS  -29.4 ps  TNS  -242.1 ps

(tb11's base: func hold -33.5 ps at FF, TNS -12.0 ns.) The run does not list
its hold endpoints, and they were not taken apart.
