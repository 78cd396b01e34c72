r05: setup margin at placement
==============================

r04 met timing at placement only by a few picoseconds. A trial global route of
r04's placement (``global_route -allow_congestion`` and
``estimate_parasitics -global_routing`` in a scratch session, clocks still
ideal) read 40 ps worse than the placement estimate, with no overflow::

    Total          2192978        585033           26.68%             0 /  0 /  0
    worst slack max -44.7
    tns max -5851.8

We gave the repair after detailed placement a setup margin of 40 ps
(``PLACE_SETUP_MARGIN``) and ran the detailed-placement step again on r04's
global placement. The repair took 691 resizes (523 to LVT), 92 buffers and
14 clones, and left 505 endpoints short of the margin but none failing::

    final | 0 | 691 | 92 | 14 | 93 | +0.1% | 28.113 | 0.0 | 0.0 | 505 | u_miss/g_replay\[4\].id_q\[23\]...
    [WARNING RSZ-0062] Unable to repair all setup violations.

========================  ===========  ===========
figure                    r04          r05
========================  ===========  ===========
slow WNS at placement     -4.7 ps      +28.1 ps
slow TNS at placement     -14.6 ps     0
slow WNS, trial route     -44.7 ps     -10.3 ps
slow TNS, trial route     -5,852 ps    -355 ps
route overflow            0            0
LVT share                 44.5%        45.0%
utilization               53%          53%
========================  ===========  ===========

With scan_en free, as the flow leaves it, the worst endpoints at placement are
the scan enables of the flops (+28.1 ps, four cells of the enable's buffer tree
after its 750 ps input delay). Sign-off holds scan_en in each mode, so these
paths are not timed in func. Held at 0, the worst functional paths are:

======  =====  ==================================  ===============================================
slack   depth  startpoint                          endpoint
======  =====  ==================================  ===============================================
28.4    33     ``u_lookup/s3_page[3]``             ``u_lookup/s3_map_words[176]``
28.8    7      ``core_rst_n`` (port)               ``u_miss/page_match_q[1]``
39.4    31     ``u_lookup/s3_page[3]``             ``u_out/g_cmd[5].data_q[77]``
======  =====  ==================================  ===============================================

``core_rst_n`` is not registered at the pin inside the slice, so its 750 ps
budget leaves 440 ps for its fan-out to every register. The RTL should register
it at the pin, as the interface specification says of every input.

The clock tree and hold repair were not run, and the trial route's clock net
was unbuffered.
