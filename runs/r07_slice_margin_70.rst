r07: 70 ps of setup margin at placement
=======================================

r06 placed at +21.7 ps but read -23.4 ps at a trial global route, again about
45 ps worse. The worst routed path is logic rather than wire: 27 cells from
``u_tracker/alloc_prev_index[0]`` through ``u_decide`` to
``u_out/g_cmd[0].data_q[34]``, with no net over 18 fF. We raised
``PLACE_SETUP_MARGIN`` from 40 to 70 ps and ran the detailed-placement step
again on r06's global placement::

    final | 0 | 693 | 42 | 6 | 62 | +0.1% | 51.722 | 0.0 | 0.0 | 1732 | u_footprint/s3_word\[45\]...

The wider margin took about the same number of resizes as r06 and left the
area and the Vt mix where they were.

========================  ===========  ===========
figure (slow corner)      r06 (40 ps)  r07 (70 ps)
========================  ===========  ===========
setup WNS, placed         +21.7 ps     +51.5 ps
setup WNS, trial route    -23.4 ps     +15.7 ps
setup TNS, trial route    -1,311 ps    0
route overflow            0            0
hold WNS (fast corner)    -7.8 ps      -7.8 ps
LVT share                 43.9%        44.3%
utilization               53%          53%
========================  ===========  ===========

At the trial route the worst paths are now 21 to 28 cells deep, from the
install slots' state (``u_miss/g_slot[0].state_q``) to the S1 request ID
(``u_lookup/s1_id[*]``) at +15.7 ps, and from ``u_lookup/s3_slot[0]`` to the
HBM command queue (``u_out/g_cmd[2].data_q[46]``) at +16.1 ps. The flow keeps
70 ps. The clock tree and hold repair were not run.
