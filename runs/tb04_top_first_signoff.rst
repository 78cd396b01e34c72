tb04: the top's port-driver ECO and its first whole sign-off run
================================================================

tb04 is tb03's routed top with one ECO (``flow/dct_top/eco_ports.tcl``, flow
variant ``eco``, commit 36c2ad1) and the top's first whole ``signoff run``
(started at 8d5924f's configuration but for the ``[[crossing]]`` entries,
which came later in 8c24b31). The slice in it is be05's.

Port-driver ECO
---------------

Synthesis drives each ``scan_out[k]``, which the RTL ties low, through a tie
cell and a buffer. The stitch moved each port to a net of its own and left the
buffer driving the old net, which kept the port's name, so the netlist written
from the database named two drivers for every ``scan_out`` (tb03's partial
run). The ECO removes the eight buffers, the eight tie cells and both nets of
each, fills the freed sites, and proves that no other net lost its wires::

    eco_ports: scan_out[0]: remove _16_ (BUFx2_ASAP7_75t_L), _16__1 (TIELOx1_ASAP7_75t_L), nets scan_out[0] and net
    [INFO DPL-0001] Placed 16 filler instances.
    eco_ports: 16 cells and 16 nets removed, 66738 routed nets kept

The stitch (``flow/dct_top/scan_stitch.tcl``) now removes them itself: on the
top's pre-placement database the old stitch left 8 stale nets and the new one
none.

Whole sign-off run
------------------

``signoff run signoff/dct_top.toml -j 10 --record``, 23:05 to 00:50 (DRC took
104 minutes of it), beside other runs. The configuration now lists the lockup
latch and the spare pins under ``[[allow]]`` and feeds IR from the bump points
(``flow/dct_top/bumps.toml``). The tool's lines::

    PASS  structure    7 of 7 items passed, 123 s
    FAIL  crossings    1 of 2 items passed, 190 s
    PASS  grid         7 of 7 items passed, 272 s
    FAIL  macros       6 of 7 items passed, 580 s
    FAIL  gatesim      24 of 25 items passed, 652 s      (only its stale pending row)
    OPEN  electrical   12 of 19 items passed, 742 s
    OPEN  slack        26 of 39 items passed, 1118 s
    FAIL  power        4 of 5 items passed, 1123 s       (only its stale pending row)
    OPEN  equiv        5 of 6 items passed, 1128 s
    FAIL  rtl
    OPEN  clocks       11 of 16 items passed, 1871 s
    OPEN  ir           0 of 2 items passed, 2071 s
    PASS  lvs          7 of 7 items passed, 2182 s
    PASS  routing      6 of 6 items passed, 2557 s
    FAIL  drc                                            (only its stale pending row)
            note: the deck ran on 483 of the die's 2415 windows; --seed draws others
    SIGNOFF FAIL dct_top (not signed off): 17 passed; failed: gatesim, rtl, crossings, macros, power, drc;
      open: equiv, ir, slack, clocks, electrical, levels

Gate-level simulation, power (387.05 mW) and DRC pass but for the pending
rows that they made stale, which are now removed. What is left:

- slack: setup -318.0 ps at SS (699 endpoints, the gated enables of the link
  inputs), output setup -178.8 ps (``hbm0_flit[3]``), hold -135.3 ps at FF
  (1,006 endpoints) and -127.7 ps at SS (402, scan inputs), reset removal
  -60.8 ps in shift.
- electrical: 2,156 pins over the 320 ps slew limit at SS: ``scan_out[7]`` at
  2.5 ns, its driver 598 um from its port on the west edge; the slices'
  unread ``meta_flit`` pins at 1.34 ns; many scan-enable pins just over.
  ``scan_in[0]`` meets logic without a buffer.
- clocks: port-register skew 130.3 ps against 62.5 ps; clock slew 91.7 ps at
  TT on 14 pins.
- ir: 11.96% on VDD at (90.1, 200.61) and 27.43% on VSS at (256.3, 142.56)
  against 1.5%. Both places are full-width rails just outside the slices' grid
  halo, where the spine's M5 straps stopped short of the rail: the rail met a
  strap only in the channels. ``flow/dct_top/rails_check.tcl`` finds exactly
  these two rails (8 slice spans without a cut) on the tb03 floorplan and none
  with the new 0.27 um halo, and now runs as the post-PDN hook. No top has been
  built with it.
- equiv and rtl: the 32 slice ``scan_in`` pins differ, since the stitch puts
  spine flops ahead of each slice's chains; rtl also leaves 9 counter bits
  undecided beside them.
- crossings: no ``[[crossing]]`` entry in this run. With the entries added, a
  crossings-only run (``--out build/signoff/top_crossings``) fails only on
  chain 0's apb_clk segment, which ends on ``u_acknowledge_sync``'s first
  stage, whose output then reaches the lockup latch.
- macros: the slice master keeps the placed abstract's obstructions beside the
  routed slice's (``macro_obs.tcl`` adds and cannot remove).

Own checks on the final files
-----------------------------

Run on tb04's netlist and SPEF with be05's slice:

- scan shift (``make own-scan-shift-top``): all eight chains (8,723 to 11,841
  flops) shift 512 bits with 0 errors.
- clock insertion and skew (``make own-clock-insertion-skew``): FAIL at every
  corner and mode, insertion 629.0 to 909.0 ps at the slow corner and 453.0 to
  674.2 ps at the fast one against 595 ps, skew 280.0 and 221.2 ps against
  100 ps. The top's registers sit at 675.1 to 909.0 ps, the slices' at 629.0
  to 773.4 ps.
- flat timing (``make own-flat-timing``): FAIL. Functional mode: setup
  -318.0 ps at the slow corner (as sign-off) and +53.2 ps at the fast one,
  hold -128.4 ps slow and -134.4 ps fast. Shift mode: setup met, hold
  -116.7 ps slow and -124.3 ps fast. 5,408 of 406,145 drivers had no
  parasitics, under the script's 2% allowance; which drivers they are was not
  examined. (A first run's shift sessions were stopped when the slice's ECO
  removed the files that they read; this is the second, complete run.)

Routed ECO, stopped
-------------------

``flow/common/eco_route.tcl`` (variant ``eco2`` for the attempt) reorders
chain 0's end (``eco_scan_edit.tcl``), buffers ``scan_in[0]``, repairs slew,
setup by Vt swaps only, and hold, then routes what changed. Its repairs, on
the final slice views and tb03's SPEF::

    eco_route: before repair              worst slack max -318.0   min -155.7   tns max -82709.2
    [INFO RSZ-0038] Inserted 1021 buffers in 826 nets.
    [INFO RSZ-0051] Resized 888 instances: 46 up, 1 up match, 0 down, 841 VT
    [INFO RSZ-0032] Inserted 1938 hold buffers.
    eco_route: after repair, before routing   worst slack max -239.2   min 8.9   tns max -35404.7
    eco_route: 8132 cells new, resized or moved; 14344 nets to route again, 7248 of them had wires

Its detailed route was a whole first pass over the die (``Completing 10% with
2428 violations`` after 14 minutes) and was killed for memory at 22.9 GB
beside the sign-off run's DRC and the own clock check. It needs the machine
to itself: about 25 GB and, judged by tb03's first pass, one to two hours.
