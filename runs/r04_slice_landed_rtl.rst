r04: the landed slice RTL through detailed placement
====================================================

The RTL changed while r03's rebuild ran (ten tracker entries, new queue and
forwarding logic), and each change restarted the flow from synthesis. We took
the slice as committed at 51520be and ran ``make slice-place`` from a clean
build directory, with the floorplan of r01 and the setup repair of r03.

=====================  =====================================
figure                 value
=====================  =====================================
cells after synthesis  40,160 (7,889 flops, 135 clock gates)
instances placed       44,807 with taps, buffers and ties
utilization            49% after synthesis, 52.8% with scan
                       flops at the floorplan, 53% placed
scan chains            4 of 1,972 or 1,973 flops
Vt mix                 RVT 55.5%, LVT 44.5%, SLVT 0
=====================  =====================================

Before the repair the slow corner read -315.2 ps of WNS over 2,871
endpoints. The repair resized 392 cells (284 of them to LVT), added 51
buffers and cloned 3 cells::

       0* | ... | -315.170 |  -38896.4 |  -92254.7 |  2871 | u_lookup/s3_map_words\[171\]...
    final | ... |   -3.395 |     -10.0 |      -9.2 |     3 | u_lookup/s3_map_words\[184\]...

After legalization, with fresh estimates:

==============  ===========  ===========  ==========  ==========
corner          setup WNS    setup TNS    hold WNS    hold TNS
==============  ===========  ===========  ==========  ==========
slow            -4.7 ps      -14.6 ps     -7.8 ps     -9.0 ps
fast            +215.4 ps    0            -8.9 ps     -18.4 ps
==============  ===========  ===========  ==========  ==========

Hold is not repaired before the clock tree, and these clocks are ideal.

The worst paths are the same families as in r02, 28 to 30 cells deep:

======  =====  ===================================  ===========================================
slack   depth  startpoint                           endpoint
======  =====  ===================================  ===========================================
-4.7    28     ``u_lookup/s3_same_page_prev``       ``u_lookup/s3_map_words[184]``
1.8     29     ``u_lookup/s3_slot[1]``              ``u_out/g_cmd[0].u_gate/u_icg/ENA``
4.9     30     ``u_lookup/s3_same_page_prev``       ``u_miss/g_replay[2].u_gate/u_icg/ENA``
5.8     29     ``u_lookup/s3_same_page_prev``       ``u_out/rsp_flit[34]``
6.2     24     ``u_tracker/alloc_prev_index[1]``    ``u_out/g_cmd[3].data_q[12]``
======  =====  ===================================  ===========================================

The worst one spends 260 ps in the tracker's corrected page match
(``u_tracker``, 129 to 389 ps), 400 ps in the S3 decision (``u_decide``, to
786 ps) and 400 ps in the lookup's forwarding select into the next request's
map words (``u_lookup``, to 1,186 ps), against 1,181 ps required. It meets
only with most of its cells in LVT and has no margin for the clock tree. The
queue enables (``u_out/g_cmd``, ``u_miss/g_replay``) end on clock-gate
enables, which lose the gate-to-register insertion delay once the tree is
built. We suggest that the RTL take the forwarded map words and the queue
enables from registered S3 outcomes, which would take about 400 ps off each of
these paths.
