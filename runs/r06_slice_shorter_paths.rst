r06: slice RTL with shorter S1 to S4 paths
==========================================

The RTL then took its admission from registered room counters, the oldest free
way from parallel rank compares and the queue counts from selects of late S3
signals. We ran it from a clean build with the flow of r05 (40 ps of setup
margin at placement).

=====================  =====================================
figure                 value
=====================  =====================================
cells after synthesis  39,654 (7,899 flops, 135 clock gates)
instances placed       44,694
utilization            49% after synthesis, 52.6% with scan
                       flops at the floorplan, 53% placed
scan chains            4 of 1,974 or 1,975 flops
Vt mix                 RVT 56.1%, LVT 43.9%, SLVT 0
=====================  =====================================

The new RTL came out of global placement at -180.1 ps instead of r04's
-315.2 ps. The repair needed 440 resizes and 24 buffers, against 691 and 92
in r05::

       0* | ... | -180.100 |  -3041.2 | -77650.8 | 7569 | u_lookup/s3_map_words\[152\]...
    final | ... |   24.479 |      0.0 |      0.0 |  340 | u_miss/g_replay\[1\].u_gate/...

========================  ===========  ===========  ===========
figure (slow corner)      r05          r06          r06, trial
                                                    route
========================  ===========  ===========  ===========
setup WNS                 +28.1 ps     +21.7 ps     -23.4 ps
setup TNS                 0            0            -1,311 ps
hold WNS (fast corner)    -8.9 ps      -7.8 ps
route overflow            0                         0
========================  ===========  ===========  ===========

With scan_en held at 0, the worst functional paths at placement are:

======  =====  ======================================  ==============================================================
slack   depth  startpoint                              endpoint
======  =====  ======================================  ==============================================================
21.7    31     ``u_lookup/s3_same_page_prev``          ``u_miss/g_replay[1].u_gate/u_icg/ENA``
27.1    26     ``u_lookup/s3_slot[0]``                 ``u_write_buffer/g_entry[2].g_way[3].map_word_q[49]``
27.3    26     ``u_lookup/s3_same_page_prev``          ``u_lookup/s3_map_words[169]``
28.7    6      ``core_rst_n`` (port)                   ``u_miss/page_match_q[1]``
29.3    27     ``u_tracker/alloc_prev_index[0]``       ``u_out/g_cmd[0].data_q[34]``
======  =====  ======================================  ==============================================================

The replay queue's clock-gate enables are now the longest paths, 31 cells from
the S3 page compare. They will lose the gate-to-register insertion delay once
the clock tree is built, so they are the first candidates for a registered
enable in the RTL.
