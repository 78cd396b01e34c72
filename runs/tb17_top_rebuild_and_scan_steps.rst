tb17: the whole block rebuilt from the committed files, with chain 0's scan steps and the gated registers timed in shift
=========================================================================================================================

This machine started with an empty ``build/``, so every level was made again
from the committed files: the slice (``make slice-final slice-views``,
51 min on 8 threads), the top's placement t12 (``make top-route``, beside
the slice's back end) and its back end tb17 with the routed ECO
(``make top-final``). The layout's inputs are those of commit 77c4b52. t12
was placed while the functional SDC still had the narrowed hold cut of
ae2f1c2, which placement does not read, and the tree step and everything
after it ran with the whole cut of cce5e7e. The RTL and constraint changes
come first below, then the layout and its sign-off.

What changed
------------

- **Credit-bound assertions** (b664a05). ``dct_link_in``, ``dct_rsp_xbar``
  and ``dct_cmd_merge`` assert again that an arrival finds its queue below
  full. Each check waits for a flag that is 0 at time zero and set in any
  reset cycle, because ``rst_n`` is itself a register that gate-level
  simulation can start at 1. The credit-bound cases
  (``make -f tb/bench.mk credit-bound-cases``, in CI) show a sender within
  its credits quiet from three random starts and a sender one flit beyond
  them firing each unit's assertion once. With the old guard the quiet run
  failed from a random start, in ``dct_rsp_xbar``.
- **Hold between the clocks in shift** (ae2f1c2). shift.sdc cut hold both
  ways between ``core_clk`` and ``apb_clk``. It now cuts it only at the data
  and asynchronous pins of each clock's registers, so the two steps of chain
  0 between the clocks, which end at scan inputs, are timed. The functional
  SDC keeps the whole cut (cce5e7e). With the narrowed cut there, the tree
  step's hold repair timed the step from the lockup latch at the functional
  periods, where ``apb_clk``'s falling edge meets a ``core_clk`` edge, and
  put a chain of BUFx2 into it (1,631 hold buffers against 1,602 once the
  cut was whole again, and the tree step was run again).
- **The scan enable held at the flip-flops in shift** (43c2f4f, 14699db).
  OpenSTA drops a clock gate's CLK to GCLK arc when its test enable is a
  constant 1::

      ig CLK GCLK constant SE=1        (report_disabled_edges, sta 3.1.0, ICGx5 with SE held at 1)

  With the case on the ``scan_en`` port, every register behind a clock gate
  therefore launched and captured nothing in shift mode, at both levels,
  and ``check_setup`` did not notice, since the clock still reaches the
  registers' pins. Chain 0's step from the lockup latch ends in such a
  register (``gen_link[1].u_link_in/gen_entry[4].data[44]``) and had no
  check at all. The case now goes on the SE pins of the SDFH flip-flops
  (13,304 in the top) and on the slices' ``scan_en`` pins where the slice is
  a Liberty model, and the gates' test enables see the port, which shift
  mode times as a core input. The slice's timed endpoints went from 35,038
  to 35,538.
- **Pending rows** (fb20ced) carry their items, ``setup/func/SS`` and
  ``slew/func/SS``.
- **Own flat timing** prints both scan steps' hold slack at every corner in
  shift mode and fails when either is missing (ae2f1c2, a48cfd9). The case
  ``make own-flat-timing-crossing-case`` times shift at SS with the old
  blanket cut and must fail on the missing step.

The synthesized top is not the same as before. The three units' RTL grew
by the assertion blocks, which neither the flag nor the checks reach in
the netlist, yet Yosys maps those modules differently: 2,208 cells in each
``dct_link_in`` against 2,157, 9,821 in ``dct_rsp_xbar`` against 9,758 and
15,079 in ``dct_cmd_merge`` against 15,190, 42,698 in all against 42,542
(synth_stat, the same synthesis run at 9c40d6a and at b664a05). t12 is
therefore a new placement, not t11's.

Slice
-----

The slice's flow and RTL are be08's, and its whole run
(``signoff run signoff/dct_slice.toml -j 6 --record``,
``build/signoff/slice_whole``) is **SIGNOFF PASS** with 28 checks on the
new shift constraints. Every recorded figure is be08's except
``timed_endpoints`` (35,538) and ``exceptions`` (2). Gate-level simulation
(24 of 24, from random starts and all ones) runs the top's RTL around the
slice netlist, and the restored assertions stay quiet in it.

Top: placement, tree and route
------------------------------

==========================================  ======================  ======================
stage                                       tb14 (t11's placement)  tb17 (t12's placement)
==========================================  ======================  ======================
detailed placement, setup WNS               +16.4 ps                +16.4 ps
after the tree step, setup / hold           -10.5 / +9.7 ps         -14.6 / +9.9 ps
global route, setup / TNS                   +4.1 ps / 0             -90.3 ps / -442.2 ps
global route overflow                       0                       0
detailed route, time and violations         1 h 2 min, 0            49 min, 0
==========================================  ======================  ======================

Global route took 22 min on 4 threads with no overflow (M4 at 29.4%, the
busiest layer). Its setup repair started at -110.9 ps on 305 endpoints and
stopped at -90.3 ps with 744 resizings, 68 buffers and 34 pin swaps
(RSZ-0062), on ``u_cmd_merge/gen_hbm[1].credits[4]``. The detailed route
ended without violations after 6 passes::

    25162  4645  3482  101  2  0

The routed base reads -70.4 ps at SS by the own flat timing. Its worst
path runs from ``u_slice5/u_out/cmd_valid`` through the HBM link's
arbitration in ``u_cmd_merge`` into ``hbm_flit[243]``, 1,164 ps of logic
with four stages of 110 to 156 ps on 20 to 30 fF nets. The slice's register
is clocked at 567.3 ps and the capturing register at 432.5 ps, so the path
also loses 135 ps to the clock, the same cause as the open clock item.

Routed ECO
----------

The first ECO (every repair move, as tb16) stopped in its setup repair with
GRT-0703 after ten iterations (-60.5 to -38.4 ps, 7 resizings and the
first 2 pin swaps), at a pin that no segment of its net's incremental
global route reaches. The ECO now repairs setup by Vt swaps and upsizing
alone (commit 77c4b52, ``ECO_SETUP_MOVES=vt_swap,sizeup``), which connect
no net to another pin and make no net. The second ECO:

- split: 106 nets over 280 ps on the extracted wires, 153 buffers;
- setup: -60.5 ps on 69 endpoints to -36.5 ps on 7 (43 resizings, 31 of
  them upsizings; RSZ-0062), still on ``gen_hbm[1].credits[4]``; hold: 251
  buffers, +10.0 ps;
- 451 cells new, resized or moved, 59,468 nets routed again, detailed route
  with no violation (``26730 2944 1814 84 4 4 0``), 57 min on 10 threads;
  the ECO with its report and GDS took 1 h 14 min.

Sign-off and own checks
-----------------------

Sign-off's whole run on the routed ECO (``signoff run signoff/dct_top.toml
-j 8 --record``, ``build/signoff/tb17_whole``, 62 min) is **SIGNOFF FAIL**, with 27 checks
passing::

    FAIL  electrical   fail slew/func/SS: 15 pins over; worst gen_link[1].u_link_in/wire11262/A 0.5867 ns (at most 0.32),
                       eco_split_101/A 0.4397 ns (at most 0.32)
                       fail slew/func/TT, slew/func/FF, slew/shift/SS, slew/shift/TT, slew/shift/FF: 3, 2, 15, 3, 2 pins over
    OPEN  slack        fail setup/func/SS: -0.15082 ns (at least 0), req1_valid to
                       gen_link[1].u_link_in/input_flit[83]$_SDFFE_PN0P_/D; 222 of 29852 endpoints miss, by 15.02 ns in all
    PASS  lock, design, size, bench, structure, placement, crossings, coverage, grid, rtl, equiv,
          parasitics, corners, macros, gatesim (24 of 24), power (395.24 mW), lvs, clocks, constrained,
          exceptions, sdc, ir (1.14% VDD, 1.33% VSS), routing, mutants, drc, levels, goals

The pending row of the slew covered ``slew/func/SS`` alone, as it had been
narrowed to tb16's only failing item, so the run ends in FAIL; the row now
covers ``slew/*``, and ``signoff run signoff/dct_top.toml --only
electrical,slack -j 8`` (``build/signoff/tb17_timing``) then reads both
checks OPEN, on the same items. Hold passes in every mode at every corner, shift mode
included, now that it times the registers behind clock gates and the gates'
test enables.

The two long nets are the ECO's doing. ``eco_split_145`` and
``eco_split_146`` were meant to stand halfway along the routed wires of
``net11260`` and ``net11262``, which run from the south margin up across
slice 0 to link 1's logic in the middle channel. Halfway lies over the
slice, so the legalizer put them beside their drivers at y = 8 um, and
each BUFx6f still drives the whole wire::

    eco_split_145 (134.8, 8.1)  ->  231 um  ->  gen_link[1].u_link_in/wire11260/A (107.5, 142.6)
    eco_split_146 (101.8, 8.4)  ->  269 um  ->  gen_link[1].u_link_in/wire11262/A (105.1, 142.6)

==========================================  ======================  ======================
sign-off, SS                                tb16's ECO              tb17's ECO
==========================================  ======================  ======================
setup WNS / endpoints / TNS (ps)            -10.9 / 8 / -39         -150.8 / 222 / -15,020
slew pins SS / TT / FF (func)               9 / 0 / 0               15 / 3 / 2
worst slew at SS (ps)                       356.0                   586.7
hold                                        met                     met in both modes
==========================================  ======================  ======================

Own checks on tb17's ECO (``make own-flat-timing``,
``own-flat-timing-crossing-case``, ``own-clock-insertion-skew`` and
``own-scan-shift-top``, with ``FLAT_JOBS=2 FLAT_THREADS=2`` beside
sign-off)::

    flat_timing: func  slow setup WNS   -150.0 ps  TNS   -14954.9 ps
    flat_timing: func  fast hold  WNS      3.0 ps  TNS        0.0 ps
    flat_timing: shift fast hold  WNS      4.8 ps  TNS        0.0 ps
    flat_timing: shift slow crossing core_clk to apb_clk hold    621.8 ps  u_slice0/u_out/g_link[2].credits_q[3]$_SDFF_PN0_/QN to u_apb_regs/apb_prdata[29]$_SDFF_PN0_/SI
    flat_timing: shift slow crossing apb_clk to core_clk hold   4619.5 ps  scan_lockup_0/Q to gen_link[1].u_link_in/gen_entry[4].data[44]$_DFF_P_/SI
    flat_timing: shift fast crossing core_clk to apb_clk hold    421.2 ps  (same path)
    flat_timing: shift fast crossing apb_clk to core_clk hold   4681.5 ps  (same path)
    flat_timing: the case with hold cut between the clocks in shift fails, as it must
    clock_insertion_skew: func  slow 78344 sinks, insertion 514.1 to 626.5 ps (limit 595), skew 112.4 ps (limit 100)
    clock_insertion_skew: func  fast 78344 sinks, insertion 354.4 to 457.7 ps (limit 595), skew 103.2 ps (limit 100)
    scan_shift: PASS (8 chains of 9,787, 512 bits each, no error)

The first clock check on the base, before 14699db, found 50,112 sinks with
no rising edge in shift: the case on the slices' hierarchical ``scan_en``
pins reached their own clock gates in the flat session. The first flat
timing printed the steps' slack scaled twice (a48cfd9). Both were mended
and run again.

``make own-checks-cases`` on tb17's files then ran every broken case (the
four-state reset without a pready reset, the truncated and the cut slice
SPEF, the blanket hold cut in shift, the open slice clock pin, and a cut
chain at each level), and each failed, as it must. ``make signoff`` did not
run in one go; its parts ran as above.
