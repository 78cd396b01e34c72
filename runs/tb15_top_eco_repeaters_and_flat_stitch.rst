tb15 and tb16: routed ECO with repeaters and wider setup repair; flat checks with joined SPEF
=============================================================================================

Both runs are routed ECOs of tb14's final base (t11's placement), each made
with ``make top-final`` in a copy of ``build/dct_top_be14``
(``build/dct_top_be15`` and ``build/dct_top_be16``) with ``-o`` on the
base's databases, so that only the ECO, its report and its GDS were made
again. The slice is be08's rebuild, unchanged.

Slew left by tb14's ECO
-----------------------

tb14's whole run left 7 pins over the 320 ps slew limit at SS. A probe of
the ECO's database with its SPEF found five of them at the one load of a
two-pin net between the middle channel and the south margin, across slice
0's column (``u_rsp_xbar/net4918``: a BUFx6f at (73.8, 143.1) um driving
66 fF to a BUFx6f at (74.0, 8.6) um, 423 ps at the load). Their routed wires
run 250 to 270 um, on M6 along the channel and the margin and on M7 down the
west margin, round slice 0::

    u_rsp_xbar/net4918  M4:14 M6:116 M7:133  total 266 um
    u_rsp_xbar/net4682  M4:13 M6:112 M7:133  total 260 um

repair_design estimates the wire of a net from placement, read these in
limits and left them. The ECO's split step put its buffer at the centre of a
net's loads, which for one load is the load itself. With
``ECO_SPLIT_REPEAT`` a net with one load now gets its buffer halfway along
its routed wire (for ``net4918`` at (9.0, 75.8) um, in the west margin),
and a net without wires halfway along the line from its driver (commit
bfa3135).

tb15
----

Settings (commit bfa3135): the split at 280 ps with repeaters, after
repair_design at a 10% margin; setup by repair_timing's own moves to a 15 ps
margin (tb14: Vt swaps only, no margin); hold at 10 ps.

- repair_design: 122 buffers on 117 nets; split: 36 nets, 51 buffers, 23 of
  them repeaters (17 on a routed wire), among them ``net4918``, ``net4682``,
  ``net4814`` and ``net4838``;
- setup: -34.0 ps to -7.0 ps, then -19.1 ps at its end (22 buffers, 53
  resizings, 13 pin swaps; RSZ-0062); hold: 321 buffers; before routing
  setup -18.5 ps, hold +10.0 ps;
- 557 cells new, resized or moved, 60,027 nets routed again; detailed route
  with no violation (26,637 after the first pass); 1 h 24 min on 10 threads,
  with the report and the GDS 1 h 33 min.

Sign-off's whole run (``signoff run signoff/dct_top.toml -j 8 --record``,
``build/signoff/tb15_eco_whole``)::

    OPEN  electrical   fail slew/func/SS: 3 pins over; worst wire11092/A 0.4235 ns (at most 0.32),
                       output1198/A 0.3448 ns (at most 0.32)
    OPEN  slack        fail setup/func/SS: -0.043454 ns (at least 0), req1_valid to
                       gen_link[1].u_link_in/input_flit[25]$_SDFFE_PN0P_/D; 16 of 29809 endpoints
                       miss, by 0.3359 ns in all

==========================================  ==================  ==================
sign-off, SS                                tb14's ECO          tb15's ECO
==========================================  ==================  ==================
setup WNS / endpoints / TNS (ps)            -23.2 / 19 / -173   -43.5 / 16 / -336
link 3 into link 0 (``pending_credits``)    -23.2               -5.7
``req1_valid`` into link 1                  -5.2                -43.5
output ``hbm0_flit[7]``                     -8.8                +9.3
slew pins SS / TT / FF                      7 / 4 / 4           3 / 2 / 2
hold                                        met                 met
==========================================  ==================  ==================

The five two-pin nets that got repeaters are off the list. ``wire11092/A``
is not: repair_design, which ran first, had put a BUFx16f (``wire14614``) at
the driver's end of its 134 um net on its own estimate, and the split then
read that estimate. ``output1198/A`` is new: repair_design put ``wire14609``
at the far end of its 142 um net in the same way.

The ``req1_valid`` class lost 38 ps. Its path zigzags between the south
margin and the middle channel (port at y = 1.1 um, ``_2753_`` at 164.2 um,
``rebuffer10617`` at 8.6 um, ``wire3241`` at 142.6 um, the register at
163.6 um). The net from ``wire3284`` to ``rebuffer10617`` (138 um across
slice 0), whose loads a setup repair had changed, ran on M5 in the base and
in tb14 (``M4:21 M5:138 M6:20``) and on M3 in tb15 (``M2:40 M3:138``), with
28.3 fF, and its stage took 141 ps. The repair's own estimate had also
jumped from -7.0 to -19.0 ps at iteration 350, when a rebuffer made a long
net's parasitics an estimate in place of its SPEF. The ECO's incremental
global route used the platform's flat layer adjustment of 0.25, where the
base's route has 0.45 on M2 and 0.35 on M3.

tb16
----

Settings (commits d0a3e03 and fd4978b): the split ahead of repair_design, so that it
reads the extracted slews, and the ECO's global route with the layer
adjustments of the base's global-route hook (M2 0.45, M3 0.35, M4 0.15, M5
0.15, M6 0.05, M7 0.15); the rest as tb15.

tb16's first try stopped in repair_design with EST-0104 (inconsistent
parasitics state): the split's edits on the database, now ahead of it,
left the parasitics that it reads behind. The nets to split are now chosen
first, repair_design leaves them alone (``set_dont_touch``), and the split
follows it (fd4978b). The second try:

- split: 142 nets over 280 ps on the extracted wires, 185 buffers, 104 of
  them repeaters (99 on a routed wire, ``net11092`` among them);
  repair_design then found nothing to do;
- setup and hold as in tb15 (22 buffers, 53 resizings, 13 pin swaps; 325
  hold buffers); before routing setup -18.5 ps, hold +10.0 ps;
- 573 cells new, resized or moved, 60,043 nets routed again; detailed route
  with no violation::

      26819  3026  1947  66  4  3  3  0

- 1 h 38 min on 10 threads with the report and the GDS, the first passes
  beside the CI dry run on the other five cores.

Sign-off's timing group (``signoff run signoff/dct_top.toml --only timing
-j 8``, ``build/signoff/tb16_groups``, 13 minutes)::

    OPEN  electrical   fail slew/func/SS: 9 pins over; worst eco_split_116/A 0.356 ns (at most 0.32),
                       eco_split_140/A 0.3393 ns (at most 0.32)
    OPEN  slack        fail setup/func/SS: -0.010893 ns (at least 0), gen_link[3].u_link_in/input_slice[0]
                       $_SDFFE_PN0P_/QN to gen_link[0].u_link_in/pending_credits[0]$_SDFF_PN0_/D;
                       8 of 29809 endpoints miss, by 0.03938 ns in all
    PASS  parasitics, corners, clocks, constrained, exceptions, sdc

==========================================  ==================  ==================  ==================
sign-off, SS                                tb14's ECO          tb15's ECO          tb16's ECO
==========================================  ==================  ==================  ==================
setup WNS / endpoints / TNS (ps)            -23.2 / 19 / -173   -43.5 / 16 / -336   -10.9 / 8 / -39
link 3 into link 0 (``pending_credits``)    -23.2               -5.7                -10.9
``req1_valid`` into link 1                  -5.2                -43.5               -5.3
output ``hbm0_flit[7]``                     -8.8                +9.3                +24.3
slew pins SS / TT / FF                      7 / 4 / 4           3 / 2 / 2           9 / 0 / 0
worst slew at SS (ps)                       423.2               423.5               356.0
hold                                        met                 met                 met (+4.0 ps at FF)
==========================================  ==================  ==================  ==================

``net11092`` and the other long one-load nets are off the slew list. The
nine pins left are at most 36 ps over, all at SS: six are inputs of the
split's own buffers (``eco_split_116``, ``115``, ``140``, ``134``,
``139``, ``133``), whose nets repair_design now leaves alone, so their
drivers were not sized up for the added wire, two are response-crossbar
input registers' outputs (``in_flit[0]``, ``in_flit[60]``) and one is
``u_cmd_merge/_21749_/A``. On the ``req1_valid`` path the net from
``wire3284`` to ``rebuffer10617`` is on M3 again (``M2:40 M3:138``), but
with 20.1 fF in place of tb15's 28.3 fF its stage takes 100 ps in place of
141 ps, so the layer alone does not explain tb15's loss.

Sign-off's whole run on tb16 (``-j 10 --record``, ``build/signoff/tb16_eco_whole``,
62 minutes) ends ``SIGNOFF OPEN dct_top (not signed off): 27 passed; open: slack,
electrical`` with the timing group's figures, IR at 1.14% on VDD and 1.33% on VSS,
no DRC marker beyond the stock ones, LVS clean and 394.61 mW. It rewrote the top's
figures in ``runs/signoff.csv``.

Flat checks with both sides of the slice pins
---------------------------------------------

Own flat timing on tb14's base had read hold -26.5 ps at FF on
``u_slice5/u_out/rsp_flit[0]`` into ``u_rsp_xbar/in_flit[160]``, with
0.6 fF on the slice's output net, where the top's SPEF alone holds 22.2 fF on
that net (``*D_NET *5466 0.0221868``). A test design in sta showed why:
OpenSTA keeps one parasitic network under a flat net's highest hierarchical
net, a ``read_spef`` with ``-path`` adds to it, and one without replaces it.
The flat session read the top's SPEF, then each slice copy's with ``-path``
(which joined the two sides), and then the top's again after the SDC, which
cut the slice side off all 4,282 nets that cross a slice pin::

    top SPEF only:                    Found 4282 partially unannotated drivers
    after the eight -path reads:      0 partially unannotated, wire 22.38 fF, delay 30.65 ps
    after the second top read:        4282 partially unannotated, wire 0.00 fF, delay 12.66 ps

The check counted only drivers without any parasitics (577, tie and spare
nets), so it passed. ``flow/signoff_checks/spef_stitch.py`` now writes each
boundary net with both sides as one network, the slice SPEF without its port
nets, and the sessions read those; a ``read_spef`` warning, a driver
annotated to part of its loads, or a stitched count that differs from the
boundary nets found in the netlist fails the session (commit d82d547). The
case without the slice's ``rsp_flit[0]`` net fails in the stitch, as the
truncated SPEF does, and the open slice clock pin still fails the clock
check.

On tb14's ECO, functional mode (``/var/cache`` work areas of the probe, not
kept):

======  ===================  =======================  =======================
corner  setup WNS            hold WNS before / after  ``rsp_flit[0]`` hold before / after
======  ===================  =======================  =======================
slow    -23.2 ps either way  -5.9 / +18.5 ps          -5.9 / +89.3 ps
fast    +194.5 ps            -27.6 / +3.0 ps          -27.6 / +33.6 ps
======  ===================  =======================  =======================

Sign-off through the slice's derated view read that path at +16.1 ps at FF.
The early derate of 0.82 on the slice's model in the top's SDC came from the
gap that the old flat check measured on tb08; it only adds hold margin and
is kept, but it has not been measured again.

The clock check moved the other way. The column inverters' nets to the
slice clock pins had lost the slice side, so the slices' first buffers saw a
fast edge: joined, their input reads 65 ps of slew at SS (``u_slice0``:
``clk_column0_slices`` INVx13 on 27 fF, 15.7 ps of wire, 38.9 ps in the
slice's BUFx12f root), and the slices' registers arrive about 32 ps later::

    tb14's ECO, before:  top 510.0 to 585.3 ps, slices 504.2 to 589.2 ps at SS, skew 85.0 ps
    tb14's ECO, after:   top 510.0 to 585.3 ps, slices 536.2 to 624.1 ps at SS, skew 114.1 ps

so the block misses its 595 ps insertion by 29.1 ps and its 100 ps skew by
14.1 ps at SS (at FF: 362.0 to 455.5 ps, 93.5 ps, met). The tree balanced the
top's registers to the slices' pins plus 214 ps, the slice's insertion with
a BUFx4 at its pin; the slice's views, written with an ideal edge, give
141.5 to 214.5 ps. Meeting both limits needs the slices' clocks about 30 ps
earlier at their pins, that is a sharper edge at each slice pin and a
shorter trunk, and the top's registers balanced to the slices' real
arrival. That is a new tree, which did not fit in this session.

Own checks on tb15's ECO
------------------------

``make own-flat-timing``, ``make own-clock-insertion-skew`` and ``make
own-scan-shift-top`` with ``OWN_TOP_RESULTS`` on tb15's ECO and the rebuilt
slice, on cores 10 to 14::

    flat_timing: func  slow setup WNS -45.6 ps  TNS -373.0 ps   hold WNS +16.6 ps
    flat_timing: func  fast setup WNS +160.5 ps                hold WNS  +3.0 ps
    flat_timing: shift slow hold WNS +23.0 ps;  shift fast hold WNS +3.1 ps
    flat_timing: 4282 boundary nets in the netlist, 4282 stitched
    clock_insertion_skew: func slow 78344 sinks, insertion 510.4 to 624.2 ps (limit 595), skew 113.8 ps (limit 100)
    clock_insertion_skew: func fast 78344 sinks, insertion 362.1 to 455.4 ps (limit 595), skew 93.3 ps (limit 100)
    scan_shift: chain 0 length 9787, 512 bits compared, 0 errors   (and so on for chains 1 to 7)
    scan_shift: PASS

Flat timing took 16.5 minutes (peak 8.0 GB), the clock check 9.7 minutes and the scan shift simulation 16.9 minutes (4.4 GB).
Flat setup agrees with sign-off's within 2.1 ps, and flat hold passes
everywhere.

Own flat timing on tb16's ECO (``make own-flat-timing`` with ``CHECKS_BUILD``
in ``build/own_checks_tb16``)::

    flat_timing: func  slow setup WNS -10.9 ps  TNS -39.9 ps   hold WNS +17.7 ps
    flat_timing: func  fast setup WNS +200.4 ps               hold WNS  +3.0 ps
    flat_timing: shift slow hold WNS +23.0 ps;  shift fast hold WNS +3.6 ps

The clock check and the scan shift simulation were not run again on tb16:
its ECO keeps every clock net's wires and does not touch the chains.
