tb14: input buffers at their pins, reset-pin delays in the tree step, 20% slew margin
=====================================================================================

This session's machine started with an empty ``build/``, so both levels were
made again from the committed files before any new run: the slice through
its views and a whole sign-off run, and the top's placement (t11). tb13 and
tb14 are back ends on t11 with the flow at f1cbbd9 (tb13 with a hold margin
of 15 ps, since put back), made with ``make top-be-seed`` and ``make top-grt``
on 4 threads in ``build/dct_top_be13`` and ``build/dct_top_be14``, then
``make top-route`` on 10.

Rebuilt slice
-------------

``make slice-place`` (13 minutes), then ``make slice-views`` (the slice's
back end, its Vt-swap ECO and its views; 38 minutes on 8 threads beside the
top's placement) and ``make slice-final``. The slice's whole run
(``signoff run signoff/dct_slice.toml -j 4``, in ``build/signoff/slice_s11``,
about 25 minutes) gives the same figures as be08's::

    SIGNOFF PASS dct_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=39587 ... power_mw=45.745 period_ns=1.25 setup_slack_ns=0.021128
             hold_slack_ns=0.003008 timed_endpoints=35038 ...

with the same three mutant survivors (4, 6 and 96).

t11: the top's placement, rebuilt
---------------------------------

``make top-place`` (10 minutes on 4 threads) with the flow unchanged since
t10. It ends at +16.4 ps (TNS 0) after the placement repair, where t10 read
+19.7 ps; the two databases were not compared further (t10's was on the
replaced machine).

New in the tree step (flow at f1cbbd9)
--------------------------------------

- **Input buffers at their pins** (``flow/dct_top/port_buffers.tcl``). The
  flow buffers every input port at the floorplan, and global placement pulls
  the buffer to its loads, so that the port's driver model drove the long
  wire, which no repair buffers. An input port whose lone first buffer stands
  over 60 um from its pin now has that buffer moved beside the pin; a port
  net with several loads would get a new buffer. On t11 13 buffers moved, the
  farthest 191.2 um (``far_credit``; also ``hbm0_credit``, ``core_rst_n``,
  ``req0_valid``, three response credits and six scan inputs).
  ``req1_valid``'s buffer, tb12's worst setup class, stood 50 um from its
  pin and stays. The clock ports, ``scan_en`` and ``test_mode`` are left
  alone.
- **Reset-pin delay chains** (``flow/dct_top/eco_reset_delay.tcl``, sourced by
  ``post_cts.tcl``). The chains of four BUFx2 ahead of the reset
  synchronizers' RESETN pins, which only the routed ECO used to build, are
  now built in the tree step and routed with the block: 9 chains for 22 pins.
  The ECO leaves a pin already behind a chain alone.
- **Slew repair before setup repair in the tree step.** tb13 showed why:
  ``hbm0_credit``'s moved buffer drove 50.9 fF at 543 ps of slew into the
  command merge, and setup repair alone left the path at -55.4 ps.
- **20% slew and capacitance margins** at global route (10% before): tb12's
  routed base had 314 pins over the slew limit.

tb13: a hold margin of 15 ps
----------------------------

tb13 had the margins above and ``HOLD_SLACK_MARGIN`` at 15 ps, without the
slew repair in the tree step. The tree step's hold repair found 1,858
endpoints inside the margin and stopped at its cap of 4% of the instances in
buffers (2,754) with -33.8 ps left, on a scan input in link 3's queue. A
probe of that path (OpenSTA on the step's database with the tree's clock
RC) showed its cause: the launching register hangs on
``spine_east_1_part6``, fed from channel 2's branch point through ten
BUFx12f delay stages, the capturing one on ``spine_east_1_part5`` from
column 1's source through the trunk; balanced at SS, the two arrive 95 ps
apart at FF, since the delay chain's cells shrink more from SS to FF than
the trunk's wires. tb13's global route was ended, and the margin is back at
10 ps.

tb14: tree and global route
---------------------------

The tree step took 7 min 23 s (on this machine). Clock balance at placement
estimates: slice pins 362.0 to 364.2 ps, spine 507.7 to 550.7 ps against a
target of 532.3 ps. Slew repair put 822 buffers on 397 nets (716 slew
violations at the 20% margin), setup repair took -99.4 to -10.5 ps, and hold
repair took -48.0 ps (link 2's pin registers at FF, now that their inputs'
buffers stand at the pins) to +10.0 ps with 2,450 buffers, under its cap.
After the step: setup -10.5 ps, hold +9.7 ps, TNS -73.4 ps (tb12: -10.6 and
+9.7 ps).

Global route took 25 min 11 s on 4 threads and ends without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1312460        348317           26.54%             0 /  0 /  0
    M6             1533977        387287           25.25%             0 /  0 /  0
    M7             1171180         38713            3.31%             0 /  0 /  0
    Total          9912174       2212807           22.32%             0 /  0 /  0

Repair put 447 buffers on 254 nets for slew and capacitance (255 slew and
9 capacitance violations at the 20% margins), 61 buffers, 745 resizings (659
Vt swaps) and 40 pin swaps for setup, and 88 hold buffers. The step ends at
setup +4.1 ps, hold +10.0 ps and TNS 0 by the flow's timer (tb12: -17.0 ps,
+9.7 ps, TNS -25.0 ps): the setup repair towards its 50 ps margin reached
+4.0 ps on ``u_cmd_merge/gen_hbm[0].credits[4]``, where tb12's stalled at
-16.9 ps.

Detailed route
--------------

``make top-route`` on 10 threads took 1 h 2 min (peak 21.9 GB) and ended
with no violation. Violations after each pass::

    25207  4397  3337  64  7  4  4  0

(tb12: 24,370 after the first pass and none after the eighth, in 2 h 14 min
on the replaced machine.) The final base (``6_final.odb`` and its GDS,
7 min 39 s for the report step) was made with ``-o`` on the earlier
databases.

Sign-off groups on the final base
---------------------------------

``build/dct_top_be`` was made of links to tb14's final base in the places of
the ECO's files that ``signoff/dct_top.toml`` names, as for tb11 and tb12, and
``signoff run signoff/dct_top.toml --only logic,layout,timing,levels -j 4``
ran in about 19 minutes (``build/signoff/tb14``)::

    PASS  size, structure, crossings, placement, equiv, grid, rtl, macros, parasitics,
          corners, power, constrained, clocks, exceptions, sdc, ir, routing, levels
    OPEN  electrical   fail slew/func/SS: 35 pins over; worst u_rsp_xbar/wire4682/A 0.4175 ns (at most 0.32)
                       fail capacitance/func/SS: 1 pins over; worst u_rsp_xbar/_15377_/Y 23.8 fF (at most 23.04)
    OPEN  slack        fail setup/func/SS: -0.034016 ns, gen_link[3].u_link_in/input_slice[0]$_SDFFE_PN0P_/QN to
                         gen_link[0].u_link_in/pending_credits[0]$_SDFF_PN0_/D; 41 of 29809 endpoints miss
                       fail output_setup/func/SS: -0.000526 ns, u_cmd_merge/hbm_flit[7]$_SDFF_PN0_/QN to hbm0_flit[7]
                       fail hold/func/SS: -0.007521 ns, u_rsp_xbar/in_flit[217]$_DFF_P_/QN to
                         u_req_xbar/trunk_inverted[375]$_SDFF_PN1_/SI; 1 endpoint
                       fail hold/func/FF: -0.007104 ns, req1_flit[6] to gen_link[1].u_link_in/input_flit[6]$_SDFFE_PN0P_/D;
                         47 of 29793 endpoints miss
    figures: ... power_mw=394.52 ... setup_slack_ns=-0.034016 hold_slack_ns=-0.007521 ...
    SIGNOFF PARTIAL dct_top (not signed off): 18 passed; open: slack, electrical

(tb12's base: setup -62.8 ps on 55 endpoints, hold -2.2 ps on 9, shift-mode
removal -20.9 ps, 314 slew pins and 4 capacitance pins.) Shift-mode removal
now passes: the reset chains of the tree step hold it, and no routed ECO was
needed for it. IR passes at 1.33% (9.28 mV on VSS; tb12: 1.33%).

The 41 setup misses at SS, by endpoint class (from sign-off's timing table):
36 inside the mesh links' input queues (``input_slice`` into the write and
read selects, the pending credits and the counts), 4 from ``req1_valid`` into
link 1's pin registers, one response-crossbar credit and one HBM output. The
47 hold misses at FF are port inputs into the links' pin registers (31 from
``req2_flit``, 12 from ``req1_flit``, one each from ``req1_valid`` and
``req3_flit``) and two paths from the response crossbar's input register
(``in_flit``), one into a scan input of the request crossbar.

The own clock check (``make own-clock-insertion-skew`` with
``OWN_TOP_RESULTS`` on the base and the rebuilt slice) passes in both modes::

    func slow  78344 sinks, insertion 503.6 to 588.8 ps (limit 595), skew 85.3 ps (limit 100)
    func fast  insertion 360.8 to 429.3 ps, skew 68.6 ps

Own flat timing (``make own-flat-timing`` on the base) fails::

    func  slow  setup WNS  -34.0 ps  TNS  -428.3 ps   hold WNS   -7.5 ps  TNS    -11.8 ps
    func  fast  setup WNS +195.8 ps                   hold WNS  -26.5 ps  TNS  -1440.6 ps
    shift slow                                        hold WNS   -7.5 ps
    shift fast                                        hold WNS  -26.5 ps

Its worst hold path at FF runs from ``u_slice5/u_out/rsp_flit[0]`` into the
response crossbar's input register ``in_flit[160]``, a slice output that
sign-off, through the slice views and the SDC's early derate, reads better.
Only the worst path of each session was read. The run was not repeated on
the ECO's result.

Routed ECO
----------

tb11's routed ECO had stopped three times on DRT-1231 at scan pins that no
repair touched, a new pin each try. No full route of either level has met
that error, so the ECO now removes every signal net's wires and routes them
again from its incremental global route, with the repairs in place; the
clock nets keep theirs (``ECO_REROUTE_ALL``, ``flow/common/eco_route.tcl``,
commit 5234e8b). ``make top-final`` with ``-o`` on the base's databases:

- before repair, by the flow's timer with the final slice views and the
  base's SPEF: setup -34.0 ps, hold -7.5 ps, TNS -467.1 ps;
- no reset chain added (all 22 pins already behind one) and no scan segment
  moved;
- 70 buffers on 73 nets for slew and capacitance, 21 resizings (12 Vt swaps)
  and 6 pin swaps for setup, 319 hold buffers: setup -12.9 ps and hold
  +10.0 ps before routing; 410 cells new, resized or moved, 59,900 nets to
  route;
- detailed route of every signal net with no violation at its end::

      26233  2952  1772  59  17  10  10  0

The step took 1 h 21 min on 10 threads (read, repairs, global and detailed
route, fill); the report and the GDS about 15 minutes more.

Sign-off's whole run on the ECO
-------------------------------

``build/dct_top_be`` now links to ``build/dct_top_be14``, and
``signoff run signoff/dct_top.toml -j 8`` ran in ``build/signoff/tb14_eco_whole``::

    PASS  lock, design, size, bench (16 of 16), placement, structure, crossings, coverage, grid,
          equiv, macros, rtl, parasitics, corners, gatesim (24 of 24), power, lvs, exceptions,
          clocks, constrained, sdc, ir, mutants, routing, drc, levels, goals
    FAIL  record       13 of 20 items passed
    OPEN  electrical   fail slew/func/SS: 7 pins over; worst u_rsp_xbar/wire4918/A 0.4232 ns (at most 0.32)
                       fail slew/func/TT and FF: 4 pins over each
    OPEN  slack        fail setup/func/SS: -0.023158 ns, gen_link[3].u_link_in/input_slice[0]$_SDFFE_PN0P_/QN to
                         gen_link[0].u_link_in/pending_credits[0]$_SDFF_PN0_/D; 19 of 29809 endpoints miss
                       fail output_setup/func/SS: -0.008776 ns, u_cmd_merge/hbm_flit[7]$_SDFF_PN0_/QN to hbm0_flit[7]

Hold passes at every corner in both modes (at FF in functional mode the
worst is +4.4 ps, ``req3_flit[18]`` into link 3's pin register), as do capacitance, removal and IR. The 19 setup
misses: 17 inside the links' input queues (the worst, 1.15 ns of logic and
wire from link 3's ``input_slice`` through the request crossbar's arbitration
into link 0's credits and write selects, along the south margin) and 2 from
``req1_valid``. The slew pins are the response crossbar's repeaters
(``wire4918``, ``wire4682``, ``wire4814``, ``wire4838``), one top-level
repeater and two gates of the command merge (324 and 328 ps), which the
ECO's slew repair, on the base's extracted wires, left over the limit; why
was not taken apart. The mutant run keeps the top's
four survivors (3, 23, 99 and 100).

The run took 69 minutes, most of it the DRC deck (on 483 of the die's 2,415
windows, the draw that sign-off makes; 585,841 markers in 19 rules that
stock blocks break too, which it does not judge). Its end::

    figures: ... synth_cells=42534 ... cell_area_um2=10448 wire_length_um=1.2702e+06 power_mw=394.55
             period_ns=1.25 setup_slack_ns=-0.023158 hold_slack_ns=0.004432 timed_endpoints=60715 ...
    SIGNOFF FAIL dct_top (not signed off): 27 passed; failed: record; open: slack, electrical;
             not applicable: frozen, antenna, rebuilt, faults

The record check compares the run's figures with the top's in
``runs/signoff.csv``, which were still tb04's: the bench's hit latency (9
cycles since the response register, recorded 8), tag and sector miss rates,
cell area, setup and hold slack and the timed endpoints. A run of the checks
that give those figures with ``--record``
(``signoff run signoff/dct_top.toml --only bench,size,slack,power,routing,record --record``,
in ``build/signoff/tb14_record``, 17 minutes) wrote 11 of tb14's figures (the
bench's five, synthesized cells, setup and hold slack, power, wire length and
the period's). Cell area (10,448 um2, recorded 10,716.2) and the timed
endpoints (60,715, recorded 58,317) come from the placement and constraint
checks; a second run of those with ``--record`` was stopped after 12 minutes
to land, so the record check still fails on those two.
