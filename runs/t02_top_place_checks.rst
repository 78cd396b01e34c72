t02: the top at the slice's new outline, and the placement checks
=================================================================

The slice grew to 159.25 x 131.49 um at its first real synthesis (r01), so the
top's outline is now derived from the slice abstract in ``config.mk``: four
columns with 10 um channels between them and at the edges, and two rows with the
60 um spine and 10 um margins, rounded up to the site and row grid. That gives
686.99 x 343.17 um (2.0:1), with 9.95 um channels and a 60.0 um spine::

    slices: 159.25 x 131.49 um, channels 9.95 um, spine 60.00 um ...
    pins: 1183 pins placed from .../flow/dct_top/pin_order.txt
    [INFO FLW-0923] scan swap: 13974 flops swapped, 6 sequential cells kept

The check after global placement (``place_check.sh``) failed three ways:

* ``core_rst_n`` and ``apb_rst_n`` had no input delay. Both now get a zero delay
  on their own clock, and the existing bound of one period still replaces the check.
* 14,102 scan inputs were unconstrained, because the common stitch builds the
  slice's four chains and knows neither the slices nor the two clocks of the top.
  ``flow/dct_top/scan_stitch.tcl`` now runs chain k from ``scan_in[k]`` through
  the spine flip-flops nearest slice k and then through that slice's four chains
  to ``scan_out[k]``. The 50 ``apb_clk`` flip-flops start chain 0, behind a
  DLLx1 lockup latch.
* The supply pins of the port buffers, added at global placement, were on no
  net. The global-placement hook now runs ``global_connect``.

After these fixes the check reports only 24 unconstrained endpoints,
``u_cmd_merge/gen_far_local[*].data[45]``, ``[46]`` and ``[95]`` of the eight
slices. The slice drives those bits of ``far_flit`` with constants, so its timing
model has no arc for them, and the top still registers them. This is an RTL
matter of the command merge.

Before any setup repair (``3_4_place_resized``), the slow corner read::

    slow setup: WNS -733.3 ps, TNS -94749.7 ps, 341 failing endpoints
    gen_link[0].u_link_in -> gen_link[0].u_link_in      33   -733.3
    u_reset -> u_cmd_merge                              99   -589.2
    core_rst_n -> hbm1_valid                             1   -405.7
    u_apb_regs -> u_slice6                               1   -344.5
    gen_link[0].u_link_in -> u_req_xbar                 73   -172.8

The worst path is a loop inside one cycle: the link input register, the slice
hash (two XNOR levels), the request to the central arbiter, the grant back, the
FIFO pop and ``req_credit``, some 1,900 ps against 1,210. The reset register
of the command merge drives about 7,000 flip-flops, ``CONTROL.PREDICT`` crosses
the whole spine to slices 6 and 7 in one cycle, and ``core_rst_n`` forces the
outputs low through gates across the die. The first three are RTL fixes (a
registered hash, more reset registers, a register per column for ``predict``).
The last is now bounded by one and a half periods, output delay included,
because a partner sees the reset a cycle late in any case.

=====================================  ============  ============
figure                                 t01           t02
=====================================  ============  ============
outline (um)                           594 x 300     687 x 343
cells after synthesis                  75,928        49,062
slow WNS before repair (ps)            -4,810        -733
failing endpoints before repair        13,321        341
=====================================  ============  ============

Not checked: the first run's setup repair, which stayed on the unbuffered scan
chain end and was stopped after 14 minutes; hold; global route.
