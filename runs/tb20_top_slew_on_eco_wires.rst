tb20: slew repair on the routed ECO's own wires (trial)
=======================================================

A trial of ``flow/common/eco_slew.tcl`` (``make top-eco-slew-trial``) on
tb19's routed ECO, ``build/dct_top_be/results/asap7/dct_top/eco/6_1_fill.odb``
with its final report's extraction (``6_final.spef``), in the flow variant
``eco_slew_trial``. It is outside the chain to GDS: the top's layout and its
sign-off figures stay tb19's. Sign-off was not run on the trial's result.

Why
---

tb19's routed ECO judges slew on the routed base's extraction, with a 15%
margin, and then routes every signal net again. Sign-off on tb19 read 8 pins
over the 320 ps limit at SS, 7 of them on ``u_rsp_xbar/_02610_``, the QN of the
SDFHx1 ``u_rsp_xbar/in_flit[84]`` (six loads, 23.6 fF), which that route made
longer than the base had it. The repair must hold for the wires that the ECO
leaves, so the step reads those wires.

What the step does
------------------

It reads the ECO's result with the extraction of its wires, lists every input
pin over 300 ps at SS or FF, and sizes up each such net's driver to the
strongest cell of its family and Vt, or to the LVT twin where RVT has none
stronger. A resize is taken back where the worst hold through the driver's
output falls below 10 ps and below what it was. The resized cells are
legalized with every other cell locked, the nets of the changed cells and of
the cells within 2 um of them lose their wires, and the incremental global
route and the detailed route route them again, with the guides of every other
net cleared. The result is extracted with OpenRCX and the platform's rules;
the step lists every pin still over 300 ps and fails on one over 320 ps.

What was read
-------------

- The flow's extraction equals sign-off's on tb19: ``u_rsp_xbar/_02610_``
  carries 23.6486 fF in both ``eco/6_final.spef`` and sign-off's SS SPEF, and
  the step's list from the flow's extraction has the same 8 pins over 320 ps
  as sign-off's whole run, with the same worst (``u_rsp_xbar/_11294_/A1``,
  374.7 ps). With the 300 ps target it lists 9 pins on 4 nets.
- Resizes: ``u_rsp_xbar/in_flit[84]`` SDFHx1 to SDFHx4 of LVT (hold through
  QN 65.0 to 24.9 ps); ``u_cmd_merge/_22610_``, ``_23236_`` and ``_21852_``,
  OA211x2 of RVT, the strongest of their family, to OA211x2 of LVT (hold
  through Y no lower than 89.3 ps). Setup stayed at -4.8 ps on the step's
  parasitics. 544 nets to route again.

Routing
-------

- First try: the step extracted the input itself before routing. The
  detailed router, which routed every net that had guides (61,507 of 61,867
  nets keep the ECO's guides), stood at 1,368,802 violations a third of the
  way into its first pass, and was stopped.
- Second try, with the guides of every net that keeps its wires cleared:
  1,353,033 violations a third of the way in, stopped. Its track assignment
  held only the nets to route again (3,720 and 3,111 wires against the
  ECO's 318,774 and 248,361), so the markers must have come from the wires
  kept.
- Third try: the input's extraction is read from the ECO's final report
  rather than made in the step; that was the only change from the second
  try. 237 violations at 10% of the first pass, 3,589 at its end, 23 after
  the second pass, and 4 from the fifth pass on; the router ended after its
  iterations with those 4, in 63 min on 8 threads. All 4 are Metal Spacing
  markers on M2 beside the trunk's inverters, between a clock trunk net,
  which keeps its wires and its double-spacing rule, and VDD or a net routed
  again (``clk_column0_0_net``, ``clk_column1_0_net``, ``clk_trunk_4_net``,
  ``clk_column1_top_net``). No DRC deck was run on the result.

Result of the trial
-------------------

- The step's extraction of its result: one pin over 300 ps,
  ``u_cmd_merge/_22571_/A`` at 321.1 ps, on a net routed again as a
  neighbour of a resized cell; the step failed on it, as it must on a pin
  over 320 ps, after writing its database. Setup -5.1 ps, TNS -11.2 ps, on
  the step's timer.
- Sign-off's electrical and slack groups (``signoff run --only
  electrical,slack -j 8``, on an uncommitted copy of the top's sign-off file
  that named the trial's database): slew fails at SS in both modes with that
  one pin (321.1 ps), and every other item of the group passes, slew at TT
  and FF among them; setup -5.1 ps at SS on 4 of 29,809 endpoints (TNS
  -8.0 ps), from ``gen_link[3].u_link_in/input_slice[0]`` into
  ``gen_link[3].u_link_in/write_select[5]`` as on tb19; hold +3.8 ps at FF,
  +14.8 ps at TT and +17.2 ps at SS. The rest of sign-off was not run.
- Against the figures stated before: worst slew pin at SS 321.1 ps against
  356.0 ps, one pin against 9, none at TT or FF; setup -5.1 ps against
  -10.9 ps; hold met at every corner.
- The own clock check (``make own-clock-insertion-skew`` with the trial's
  database written out as a netlist and the step's extraction): at SS
  511.5 to 626.6 ps, skew 115.1 ps, in both modes, against tb19's 511.8 to
  626.4 ps and 114.6 ps and the 624.2 ps and 113.8 ps stated before; at FF
  363.6 to 457.5 ps, skew 93.8 ps, within both limits. The latest sinks are
  still slice 3's.
- The step makes one round: a pin that its own route takes over the target,
  as on ``u_cmd_merge/_22571_/A``, is listed and not repaired.

The code committed differs from the third try's in two loops rewritten
without a change of behaviour (the lock before legalization and the test for
cells beside a changed one), to share no code with ``eco_route.tcl``.

Clock at SS (read on tb19, no change made)
------------------------------------------

Read with OpenSTA on tb19's sign-off parasitics and the slice's timing views.
The own clock check's latest sinks (626.4 ps) are in slices 2 and 3, the
slices of column 1, whose clock pins arrive at 389.4 and 390.7 ps at SS,
against 385.7 and 385.9 ps for slices 0 and 1 and 367.4 to 371.6 ps for
slices 4 to 7 (FF: 303.1 and 304.3 ps against 286.5 to 289.2 ps). The west
half's trunk nets carry 13.3 to 13.7 fF and the east half's 9.4 to 10.1 fF,
each with 84 to 86 um of M6 under the trunk's double spacing, so the extra
capacitance comes from the wires around them. The interfaces of slices 2 and
3 have room for an earlier clock there: hold from the slices into the top is
at least +11.9 ps at FF, and setup from the top into them at least +377.9 ps
at SS. No edit to the trunk was made in this step.
