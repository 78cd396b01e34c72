t13 and tb18: the netlist without the simulation checks, and repeaters only where they can stand
================================================================================================

One layout step for the top after the credit-bound checks left the
synthesized netlist: its placement t13 (``make top-place``), its back end
tb18 with the routed ECO (``make top-route``, then ``make top-final``), and
sign-off at both levels. The layout's inputs are those of commit fbfe876.

What changed
------------

- **Simulation checks out of the netlist** (727e9c1). The three credit-bound
  checks, with their flag, stand inside ```ifndef SYNTHESIS`` between the
  markers ``// simulation check: begin`` and ``// simulation check: end``.
  The flow's front end defines ``SYNTHESIS``, and the top's synthesis gives
  42,542 cells again, against tb17's 42,698 (``synth_stat``).
  ``make own-check-free-netlist`` synthesizes each unit with such a region
  from its file and from the file without its regions (Yosys' ``synth``
  after ``read_slang`` with the flow's options) and requires the same
  netlist:

      check_free_netlist: dct_cmd_merge: the same netlist with and without its checks (19873 cells)
      check_free_netlist: dct_link_in: the same netlist with and without its checks (2543 cells)
      check_free_netlist: dct_rsp_xbar: the same netlist with and without its checks (10362 cells)
      check_free_netlist: PASS (3 units)

  Its cases fail as they must: ``dct_link_in`` without the guard (2,542
  cells against 2,543, the form that tb17 was built from) and without the
  markers (check code outside a region).
- **Repeaters only where a cell can stand** (711e7d5, 201f985, fbfe876).
  tb17's ECO put ``eco_split_145`` and ``eco_split_146`` halfway along wires
  across slice 0; the legalizer moved them beside their drivers. The ECO
  now takes, for a net with one load, the free point of its routed wire
  whose share of the way (its Manhattan distance from the driver over the
  way from driver to load through it) is nearest one half, within 30% to
  70%; free means in the core and off the slices and hard blockages. Where
  none is free it looks within 80 um of the path's middle for a point with
  such a share and a way at most 1.5 times the path's length, and a net
  with neither is left to repair_design and then gets the strongest driver
  of its family, up to drive 16. After legalization ``eco_repeater_check``
  fails the ECO if a repeater has less than 20% of the way on either side.
  ``make own-eco-repeater-cases`` runs it on small layouts: a repeater 3 um
  from its driver fails, one halfway passes.
- **Setup repair with every move** again, as tb16's, going on by Vt swaps
  and upsizing where it stops with GRT-0703 (201f985); it did not stop.

The first try of the ECO stopped at its own check: 9 of 97 repeaters stood
beside their driver or load, though each had been put "halfway along its
routed wire". The wire's paths come in no order along the way, so the
middle of their order was not the middle of the wire; tb14 to tb17's ECOs
chose the point in the same way. A 2 um margin kept from the slices had
also covered six nets' west-margin wires (M7 at x = 9.0 um, slice 0 from
10.03 um). Both were mended (fbfe876), and a dry run of the ECO
(``ECO_DRY_RUN=1``, without its setup and hold repairs) placed all 103
repeaters at 43% to 51% of their way before the ECO ran again.

Slice
-----

Unchanged. Its whole run (``signoff run signoff/dct_slice.toml -j 4
--record``, ``build/signoff/s14_slice_whole``) is **SIGNOFF PASS** with 28
checks, every figure as recorded before (``runs/signoff.csv`` unchanged),
with the top's RTL of this step around the slice netlist in gate-level
simulation.

Top: placement, tree and route
------------------------------

With the netlist of t11 back, every stage before the ECO repeats tb14's
figures:

==========================================  ======================  ======================
stage                                       tb14 (t11's placement)  tb18 (t13's placement)
==========================================  ======================  ======================
synthesized cells                           42,542                  42,542
detailed placement, setup WNS               +16.4 ps                +16.4 ps
after the tree step, setup / hold           -10.5 / +9.7 ps         -10.5 / +9.7 ps
global route, setup / hold / TNS            +4.1 / +10.0 ps / 0     +4.1 / +10.0 ps / 0
detailed route, violations by pass          n/a                     25207 4397 3337 64 7 4 4 0
routed base, setup / TNS (ECO's timer)      -34.0 / -467.1 ps       -34.0 / -467.1 ps
==========================================  ======================  ======================

The detailed route took 67 minutes on 10 threads.

Routed ECO
----------

- split: 142 nets over 280 ps on the extracted wires, 185 buffers, 103 of
  them repeaters, all at 43% to 51% of their way after legalization; no net
  was left to repair_design;
- setup: -34.0 ps to -19.1 ps (22 buffers, 53 resizings, 13 pin swaps;
  RSZ-0062), no GRT-0703; hold: 325 buffers; before routing -18.5 ps and
  +10.0 ps, TNS -120.3 ps;
- 573 cells new, resized or moved, 60,043 nets routed again.

Apart from the repeaters' places, these are tb16's figures (tb16: 142 nets,
185 buffers, the same repairs, -18.5 and +10.0 ps before routing).

Sign-off and own checks
-----------------------

Sign-off's whole run on the routed ECO (``signoff run signoff/dct_top.toml
-j 8 --record``, ``build/signoff/tb18_whole``) is **SIGNOFF OPEN**, with 27 checks passing (1 h 12 min, 70 min of it DRC)::

    OPEN  electrical   fail slew/func/SS: 4 pins over; worst eco_split_116/A 0.3343 ns (at most 0.32),
                       u_cmd_merge/_21749_/A 0.3262 ns (at most 0.32)
                       fail slew/shift/SS: the same 4 pins
    OPEN  slack        fail setup/func/SS: -0.014579 ns (at least 0), gen_link[3].u_link_in/input_slice[0]
                       $_SDFFE_PN0P_/QN to gen_link[0].u_link_in/pending_credits[0]$_SDFF_PN0_/D;
                       10 of 29809 endpoints miss, by 0.05572 ns in all
    PASS  lock, design, size, bench, structure, placement, coverage, crossings, grid, equiv, macros, rtl,
          parasitics, corners, power (394.61 mW), gatesim (24 of 24), lvs, clocks, exceptions, constrained,
          sdc, ir (1.14% VDD, 1.33% VSS), mutants, routing, drc, levels, goals
    SIGNOFF OPEN dct_top (not signed off): 27 passed; open: slack, electrical

Hold passes at every corner in both modes (worst +3.8 ps at FF). The run
was made with the pending rows of tb17, which covered these items; the rows
now carry tb18's figures, with the slew row narrowed to ``slew/func/SS``
and ``slew/shift/SS``, and ``signoff run signoff/dct_top.toml --only
electrical,slack -j 8`` (``build/signoff/tb18_timing``) reads both checks
OPEN with them.

==========================================  ======================  ======================  ======================
sign-off, SS                                tb16's ECO              tb17's ECO              tb18's ECO
==========================================  ======================  ======================  ======================
setup WNS / endpoints / TNS (ps)            -10.9 / 8 / -39         -150.8 / 222 / -15,020  -14.6 / 10 / -56
link 3 into link 0 (``pending_credits``)    -10.9                   n/a                     -14.6
slew pins SS / TT / FF (func)               9 / 0 / 0               15 / 3 / 2              4 / 0 / 0
worst slew at SS (ps)                       356.0                   586.7                   334.3
hold                                        met                     met in both modes       met in both modes
==========================================  ======================  ======================  ======================

Against the figures stated before (tb16's sign-off and the own clock check
on tb15), slew at TT and FF and the fast corner's skew are met again, and
slew at SS is better, but setup at SS is 3.7 ps worse than tb16's -10.9 ps.
Its ten endpoints are all in link 0's input unit, on tb16's worst path from
link 3's ``input_slice`` through the request crossbar; every cell on it but
one AO21 is LVT, and four wire buffers carry it between the links, so a Vt
swap on the routed database cannot win the 3.7 ps, and another routed ECO
did not fit in this step.

Own checks on tb18's ECO (``make own-flat-timing``,
``own-clock-insertion-skew``, ``own-scan-shift-top`` and
``own-checks-cases`` with ``CHECKS_BUILD=build/own_checks_tb18`` and
``FLAT_JOBS=2 FLAT_THREADS=2``, beside sign-off)::

    flat_timing: func  slow setup WNS    -14.6 ps  TNS      -61.2 ps
    flat_timing: func  slow hold  WNS     16.4 ps  TNS        0.0 ps
    flat_timing: func  fast hold  WNS      3.0 ps  TNS        0.0 ps
    flat_timing: shift fast hold  WNS      3.6 ps  TNS        0.0 ps
    flat_timing: shift slow crossing core_clk to apb_clk hold    620.2 ps  u_slice0/u_out/g_link[2].credits_q[3]$_SDFF_PN0_/QN to u_apb_regs/apb_prdata[26]$_SDFF_PN0_/SI
    flat_timing: shift slow crossing apb_clk to core_clk hold   4661.4 ps  scan_lockup_0/Q to gen_link[1].u_link_in/write_select[2]$_SDFFE_PN0P_/SI
    flat_timing: shift fast crossing core_clk to apb_clk hold    422.3 ps  (same path)
    flat_timing: shift fast crossing apb_clk to core_clk hold   4711.4 ps  (same path)
    clock_insertion_skew: func  slow 78344 sinks, insertion 510.4 to 624.4 ps (limit 595), skew 114.0 ps (limit 100)
    clock_insertion_skew: func  fast 78344 sinks, insertion 362.1 to 455.5 ps (limit 595), skew 93.4 ps (limit 100)
    scan_shift: PASS (8 chains of 9,787, 512 bits each, no error)

``make own-checks-cases`` on tb18's files then ran every broken case (the
four-state reset without a pready reset, ``dct_link_in``'s check without
its guard and without its markers, the repeater beside its driver and the
keep-out over the middle, the truncated and the cut slice SPEF, the blanket
hold cut in shift, the open slice clock pin, and a cut chain at each
level), and each failed, as it must; the repeater cases that must pass
passed.
