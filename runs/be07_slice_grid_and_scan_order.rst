be07: the slice with a denser M5 grid, a shorter scan order and a routed slew ECO
================================================================================

be06's whole sign-off run failed on IR (0.66% on VSS against 0.5%) and left
one slew pin open (334 ps against 320). be07 fixes both at their causes and
takes the slice from its floorplan through the same tree as be06.

Causes and fixes
----------------

IR. Every VSS cell above 0.5% in be06 sat on one rail east of the footprint
RAM, within 1 um of ``clkbuf_leaf_51_core_clk``, a BUFx16f of the tree's last
level. The macro's halo cuts the core's M5 straps, so that rail started at
x = 90.77 um and reached its first VSS feed 3.3 um further east, at the
strap at x = 94.02 um. The buffer and a leaf buffer beside it hung on that
unfed end, and it dropped 4.65 mV, while the rest of the slice stayed under
2.5 mV (0.36%) and the neighbouring rails at 0.9 mV. The core's M5 straps
now run at 2.7 um in place of 5.4 um (``flow/dct_slice/pdn.tcl``), so that no
rail runs more than about 2.7 um past its last feed. M5 was 17% used at
global route. The M6 straps, the slice's supply pins, are unchanged, and so
is the final slice LEF (``make slice-abstract`` gives the same file byte for
byte), so the top is not affected.

Slew. The pin over the limit was the scan input of
``u_out/g_cmd[5].data_q[14]``, 96 um from the SDFHx1 that drives it. The
reorder after the tree (``flow/common/scan_order.tcl``) took each chain's
clock nets latest first with no regard to place, and left 103 steps over
50 um, up to 125 um, each a long wire on a weak scan output. It now walks
from net to net: the next net is the one whose nearest flop lies closest,
and a net clocked more than 20 ps later than the last counts 2 um more for
each further ps (``SCAN_ORDER_FREE_LATENESS_PS``, ``SCAN_ORDER_UM_PER_PS``).
The chains stay grouped by clock net, and the own scan shift passes on the
final netlist::

    [INFO FLW-0947] scan order: 4 chains in 4 runs by clock net, 798 steps between nets (7181 as stitched), 0 idle buffers removed, 23596 um from flop to flop, 3 steps over 50 um

The price is hold repair: a step into a later clock is a hold path, and the
tree's repair added 1,504 hold buffers against be06's 1,064.

Placement to detailed route
---------------------------

=====================================  ==================  ==================
figure (slow corner)                   be06                be07
=====================================  ==================  ==================
setup WNS after detailed placement     +46.2 ps (be04)     +63.1 ps
setup / hold after the tree's repair   +3.3 / +9.8 ps      +18.7 / +9.8 ps
hold buffers at the tree               1,064               1,504
setup WNS at global route              +0.1 ps             +10.9 ps
use at global route, overflow          29.3%, 0            28.8%, 0
wire length at global route            437,861 um          421,645 um
detailed route                         57.7 min, 0         58.8 min, 0
setup / hold before the ECO            -0.2 / +1.8 ps      +0.5 / +5.3 ps
=====================================  ==================  ==================

Detailed route ran with two other jobs on the machine. Before the ECO the
extracted slice met setup and hold, and the Vt-swap ECO swapped 3 cells.

Scan-enable slew and the routed ECO
-----------------------------------

A sign-off run of ir, electrical and slack alone on the swapped database
(``--only ir,electrical,slack``) passed IR (VDD 0.30%, VSS 0.34%; be06 0.32%
and 0.66%) and slack (setup +20.5 ps, hold +5.3 ps), but found 26 to 30 pins
over the slew limit, all clock-gate SE pins in ``u_write_buffer``::

    fail slew/func/FF: 30 pins over; worst u_write_buffer/g_entry[0].g_word[6].u_word_gate/u_icg_leaf4/SE 0.3663 ns (at most 0.32)

They hang on one scan-enable net of 180 um of M3 and M4 with 64 loads behind
a BUFx24, whose output slew is 28 ps. Global route had estimated it within
the limit, repair at that stage found nothing on it, and ``repair_design``
in the routed ECO estimates the wire itself (109 ps) and left it alone. The
routed ECO (``flow/common/eco_route.tcl``) now splits any net with a pin over
300 ps on the extracted wires into groups of 16 loads behind a BUFx6f each,
and runs by default in the slice's flow. Its detailed route stopped on a pin
60 um from every change that had no access point among the kept wires
(DRT-1231 on ``u_in_queue/g_entry[4].data_q[63]/SE``). The ECO now clears
the nets around such a pin and routes again, up to six times.

The split made four buffers, and the second route got past the stuck pin,
but it ended after 64 passes with 615 violations (273 shorts, 233
end-of-line keep-outs) between the 260 nets routed again and the wires
kept around them::

    eco_route: net8647 split into 4 groups of 64 loads
    eco_route: 4 cells new, resized or moved; 260 nets to route again (255 beside them), 256 of them had wires
    eco_route: DRT-1231 on u_in_queue/g_entry\[4\].data_q\[63\]$_DFF_P_/SE; 94 nets around it lose their wires, route again
    [INFO DRT-0199]   Number of violations = 615.

That database was not used. The routed step is off again by default
(``SLICE_ECO_ROUTE = 0``), and the final slice is the swaps alone.

Sign-off
--------

The whole run (``signoff run signoff/dct_slice.toml --record``, 26 minutes on
8 cores) ends SIGNOFF OPEN with 27 checks passing, among them IR, gate-level
simulation, slack, DRC, LVS, equivalence, the RTL comparison, clocks,
crossings, mutants and power. Slew is the only open check, on the same SE
pins::

    PASS  ir           2 of 2 items passed, 1384 s
    PASS  gatesim      24 of 24 items passed, 1387 s
    OPEN  electrical   7 of 13 items passed, 957 s
    SIGNOFF OPEN dct_slice (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==================  ==================
sign-off figure                        be06                be07
=====================================  ==================  ==================
verdict                                FAIL, 25 pass       OPEN, 27 pass
setup / hold, worst corner             +6.5 / +5.4 ps      +20.5 / +5.3 ps
IR drop, VDD / VSS                     0.32% / 0.66%       0.30% / 0.34%
pins over the slew limit               1                   26 to 30
gate-level simulation                  0 of 24 (asserts)   24 of 24
=====================================  ==================  ==================

Clock tree on the routed slice (``flow/dct_slice/clock_report.tcl`` on the
final database with its SPEF, one corner a session, BUFx4 at the pin)::

    core_clk at the slow corner, 6_final
    all        8133    214.4    178.7    190.8    232.6    238.3
    core_clk at the fast corner, 6_final
    all        8133    131.3    104.9    112.3    148.3    150.1

The spread is 59.6 ps at SS (be06: 63.9 ps), still over the plan's 50 ps.
The means, 214.4 and 131.3 ps, are now the top's ``SLICE_INSERTION_PS`` and
``SLICE_INSERTION_FAST_PS``, and the clock pin's 9.73 fF in the slow view its
``SLICE_CLOCK_PIN_FF``.

What failed or was not checked
------------------------------

- The scan-enable nets of the cloned clock gates are built by repair at
  placement, before the tree clones the gates, and only repair at global
  route sees their final fanout. A repair with a fanout bound after the
  cloning would build them before routing; it has not been tried.
- The tree was not changed, and its spread stays over the plan's 50 ps.
- The mutant check passes its bars with five survivors (0, 4, 6, 27, 96),
  the same as be06's run, which no record had listed; none has a test that
  catches it yet.
- The settings file of the routed ECO changed without make running the step
  again, since make judged the ECO's database by the old date; its outputs
  were removed by hand before the final run.
