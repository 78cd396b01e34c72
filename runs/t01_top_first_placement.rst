t01: first placement of dct_top
===============================

The first complete top RTL synthesized to 75,928 cells with 15,926 flip-flops and
9,940 um2 of standard cells, against the plan's estimate of 15,000 cells. The
command merge alone had 29,298 cells (7,082 flip-flops), the response crossbar
16,032 and the request crossbar 12,178. The RTL was cut to 49,062 cells after this
run (13,974 flip-flops after the scan swap).

The run used the plan's outline of 594 x 300 um and an abstract of the slice's
136 x 110 um floorplan. It placed the eight slices, the 1,183 pins and the grid as
intended, and detailed placement finished at 69% utilization of the core, slices
included. Timing was dominated by one net::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_slice6 (rising edge-triggered flip-flop clocked by core_clk)
    ...  load_slew5379/Y (BUFx24_ASAP7_75t_R) ... 70 more BUFx24 in a row
    worst slack max -4809.91

Repair had buffered ``scan_en`` to its 14,826 scan multiplexers as a chain of
BUFx24 cells, because the SDC set no fanout limit and only slew and wire length
were repaired. The next largest miss was ``core_rst_n`` to ``hbm0_valid``
(-248 ps), a path through gates that force the valid and credit outputs low.

Fixes for the next run: a fanout limit of 32 in the SDC, so that repair builds
trees, and ``scan_en`` and ``test_mode`` timed over the eight ``core_clk``
cycles of one shift period in the flow only (sign-off holds them by case
analysis). Timing-driven global placement stopped in its rebuffering on a port
buffer whose net crosses a slice (``RSZ-2008 buffering pin input664/Y: wire step
options empty``), so it was turned off, and so was the routability loop, which
had not settled after 15 minutes on a stub of the top.

=================  ===============  ===============
figure             t01              next run
=================  ===============  ===============
cells (synthesis)  75,928           49,062
slow WNS (ps)      -4,810           see t02
=================  ===============  ===============

Not checked: hold, global route and the fast corner.
