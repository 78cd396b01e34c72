t05 and tb05: the top with its RTL fixes, the final slice LEF, the new grid halo and leaf trees
=================================================================================================

tb04's whole sign-off run gave the reasons for three RTL changes (Top design,
and rows C14 to C16 of the design review): the queue entry gates no longer
wait for arbitration, each scan chain enters its slice first and is wired so
in the RTL, and the column and unit reset registers are kept through
synthesis. t05 is the top synthesized and placed from that RTL, with the
slice LEF made from the slice floorplan (obstructions over the whole slice on
M1 to M6) and the power grid with the 0.27 um halo over the slices. tb05 is
its tree, built to the revised section Clocks of the design plan.

Placement (t05)
---------------

The rails check passes on the new floorplan, and the stitch builds eight
chains of equal length through the slices::

    [INFO FLW-0995] rails: VDD, 138 full-width rails checked over 4 slice columns
    [INFO FLW-0995] rails: VSS, 138 full-width rails checked over 4 slice columns
    [INFO FLW-0964] scan: 8 chains through 8 slices, spine flops by chain 1628 1628 1628 1628 1628 1628 1628 1628, 50 apb_clk flops behind a lockup latch, 146 clock gates on scan_en

Detailed placement met setup with ideal clocks at the slow corner (worst
slack +1.1 ps, TNS 0) after the post-placement repair, from -350.6 ps before
it (the link inputs' credit counters through the crossbar grant).

Tree (tb05)
-----------

The trunk is tb01's. The top's registers are on leaf trees of the slice's
kind (``flow/common/leaf_gates.tcl``): clock gates cloned to the leaves, free
registers on load-sized leaf buffers, 45 groups by place and by port
interface, each built by the tree builder from a feed buffer and balanced to
the slices' registers by BUFx12f stages at its source, with no BUFx2 chain.
The slice's views were moved by 225 ps at the slow corner and 135 ps at the
fast one, be06's figures at placement. ``make top-clock-report`` on
``4_cts.odb``, one corner a session, placement estimates::

    core_clk at the slow corner, 4_cts.odb, slice insertion 225 ps
    slice clock pins           8    416.7 to   423.1 ps, mean   419.8, slew up to 17.7 ps
    slice registers, mean of pins plus insertion: 644.8 ps
    top registers      12992    645.2    618.7    658.3        7
    port registers      1018, furthest 18.2 ps from the top registers' mean
    clock pin slew of the top registers: greatest 50.2 ps, 28 over 50 ps
    skew across top registers and slice registers: 39.6 ps

    core_clk at the fast corner, 4_cts.odb, slice insertion 135 ps
    slice clock pins           8    306.0 to   311.1 ps, mean   308.5, slew up to 11.0 ps
    top registers      12992    441.7    422.3    450.7        0
    port registers      1018, furthest 14.4 ps from the top registers' mean
    skew across top registers and slice registers: 28.4 ps

=====================================  ===================  ===================
figure (slow corner, estimates)        tb01 (t04)           tb05 (t05)
=====================================  ===================  ===================
slice clock pins                       389.5 to 394.9 ps    416.7 to 423.1 ps
top registers                          615.5 to 729.0 ps    618.7 to 658.3 ps
port registers from the mean           not measured         18.2 ps at most
hold buffers at the tree               9,948                1,503
=====================================  ===================  ===================

The top's registers now follow the slices' within 40 ps at both corners, and
the port registers lie within 18.2 ps of the mean that the port budgets count
from. The insertion does not: the trunk alone takes 420 ps here, against the
plan's 300 ps, so every register lies some 60 ps past the specification's
595 ps. The skew figure counts each slice's registers at its pin plus the
slice insertion and leaves out the spread inside the slice (be06: 195.5 to
268.0 ps at global route).

Setup after the tree read -649.5 ps before repair, on the scan enable of
``u_apb_regs`` and on the cloned entry gates of ``u_cmd_merge``, whose
enables now start at the command merge's own reset register, and repair
ended at -140.4 ps on 690 endpoints (``u_rsp_xbar/rsp_flit``). Hold repair
added 1,503 buffers, against 9,948 in tb01.

Global route
------------

Global routing now takes the slice's layer adjustments (M2 0.45, M3 0.35,
M4 0.25, M5 to M7 0.15) in place of the platform's flat 0.25, since two
thirds of tb03's first-pass detailed-route violations were on M2, and the
slice master carries the final LEF's obstructions over the whole slice. The
router spent 71 minutes in two rounds of 20 extra iterations, dropped the
rule of one clock net, and ended with overflow::

    M2             1313854        400546           30.49%             1 /  0 / 14
    M3             1952413        541593           27.74%             0 /  2 / 14
    M4             1801924        620107           34.41%             1 /  0 / 19
    M5             1933660        398969           20.63%             0 /  2 / 23
    M6             1349606        398254           29.51%             2 /  0 / 88
    M7             1259260         67938            5.40%             0 /  1 /  8
    Total          9610717       2427407           25.26%             4 /  5 / 166
    [WARNING GRT-0115] Global routing finished with congestion.

Of the 89 congested boxes, 37 lie in the spine at x 200 to 300 um and
y 150 to 200 um, among the response and request crossbars' nets
(``u_rsp_xbar``, ``u_req_xbar``) and the slice command and response flits, and
42 in the lower row's west half (x 100 to 200 um, y 50 to 150 um), the
channel between the first two columns. Overall use is 25.3% (tb03: 21.7%,
with more resources), and the overflow sits in those two places, not across
the die. tb03, with the flat 0.25 and
the routed slice's obstructions, ended without overflow after 13 extra
rounds. The database is not ready for detailed routing.

What failed or was not checked
------------------------------

- Global routing ended with 166 overflows (88 on M6) in the spine's
  crossbar area and the first channel; the layer adjustments and the spine's
  cell density there are the two candidates, and neither has been tried
  apart.

- The trunk misses its 300 ps budget at placement estimates by 120 ps. It is
  tb01's trunk with the wiring rule now at minimum width and double spacing,
  and the corner-pin stage and layer assignment that the plan sets are not
  built.
- Setup after the tree misses by 140 ps; the paths were read only from the
  repair log.
- Nothing was routed in detail or extracted.
