t10: top placement with the metadata input register at its pins and a grid for the slices' centre lines
=======================================================================================================

Flow at d7d9685, from synthesis (the checkout's new dates made the flow
synthesize again; the RTL is unchanged since e79f0f0). Placement in
``build/dct_top``, 4 threads.

Why
---

Two misses of tb11's final base at sign-off have their cause in placement
and the grid, so they need a new placement:

- Setup, -52.9 ps at SS on 13 endpoints, ten of them ``meta_valid`` into the
  enables of ``u_meta_steer``'s input register: 568 ps of a 690 ps budget
  through six wire buffers, every cell LVT already. The metadata pins sit at
  the centre of the north edge, and t09's placement drew the register into
  the spine, so the enable net crossed the upper slice row.
- IR, 2.17% on VDD (15.2 mV at ``u_slice3``) and 1.94% on VSS (13.6 mV at
  ``u_slice5``) against 1.5%. Read from sign-off's voltage and current files
  of tb11: the analysis draws each slice's current from the middle of each of
  its M6 supply straps, on the slice's centre line, and the largest currents
  (up to 4.1 mA a segment) flow along M6 from the nearest M7 strap of the
  rail into that point. The drop follows that distance: the outer columns'
  centre lines lay 0.8 to 0.9 um from an M7 strap and read 6.8 to 8.1 mV, the
  inner columns' 2.6 to 4.5 um and read 13.0 to 15.2 mV. The upper row was
  only 0.5 mV worse than the lower one.

Changes
-------

- ``flow/dct_top/meta_register.tcl`` (from the global-placement set-up):
  the 108 live bits of ``input_flit`` and ``input_valid`` are fixed in four
  rows (and a fifth for ``input_valid``) under their pins in the north margin
  for global placement, and the placement hook frees them for legalization.
  After detailed placement the 109 registers stand at x = 312.2 to 374.0 um,
  y = 335.9 to 341.6 um, clear of the upper row (its top edge at 333.2 um).
- ``flow/dct_top/pdn.tcl``:

  - M7 straps 0.288 um wide on a 3.6 um pitch (0.544 um on 10.8 um before).
    The slice centres stand 169.2 um apart, 47 pitches, so a ``VDD`` strap
    stands 0.45 um west and a ``VSS`` strap 0.45 um east of every slice's
    centre line (measured on the floorplan: 0.45 to 0.59 um for ``VDD``, 0.31
    to 0.45 um for ``VSS``). They take 16% of M7's width, against 10%; tb11's
    global route used 3.3% of M7's tracks.
  - With M7 at 3.6 um a first estimate put the mirrored upper row 3 mV below
    the lower one: its M6 straps lie 2.13 um further on in the 5.4 um pitch,
    and the M8 straps stood over the lower row's (0.47 um off) but 1.66 um off
    the upper row's. The M8 straps of each rail now stand midway, 1.07 um
    from both rows' straps (``VSS`` at y = 1.485 um plus multiples of 5.4 um).

- ``flow/dct_top/ir_estimate.tcl`` and ``make top-ir-estimate``: an own
  drop estimate of a grid with the slices' power alone (45 mW each), fed at
  the bump list's points. It is no sign-off figure: the spine's cells draw
  nothing in it.

Own drop estimate (``make top-ir-estimate``, slices alone)
--------------------------------------------------------------

=====================================  ================  ================
grid                                   VDD               VSS
=====================================  ================  ================
tb11 (M7 10.8 um, M8 at 1.0 um)        14.9 mV, 2.13%    not run
M7 3.6 um, M8 at 1.0 um                10.3 mV, 1.47%    not run
t10 (M7 3.6 um, M8 midway)             7.8 mV, 1.11%     9.0 mV, 1.29%
=====================================  ================  ================

The estimate on tb11's grid comes within 0.3 mV of sign-off's figure on
tb11's final base (15.2 mV), which counts the spine's cells as well. With
t10's grid the worst point moves to the outer columns' VSS (``u_slice0``),
between VSS bumps.

Placement
---------

================================  ================  ================
figure                            t09 (tb11's)      t10
================================  ================  ================
global placement                  4 min 43 s        4 min 24 s
HPWL after detailed placement     1,072,599 um      1,077,493 um
setup after the placement repair  +21.5 ps, TNS 0   +19.7 ps, TNS 0
================================  ================  ================

The repair works to an 80 ps margin with ideal clocks (``TOP_PLACE_SETUP_MARGIN``).
The tree and the rest of the back end are run tb12.
