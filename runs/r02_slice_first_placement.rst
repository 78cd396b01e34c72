r02: first detailed placement of dct_slice
==========================================

The slice went from synthesis to detailed placement in the derived outline of
r01, with scan flops, 186 clock gates, 5% OCV, 10% on the SRAMs and 40 ps of
setup uncertainty, on ideal clocks. ORFS repairs only slew, capacitance and
fanout before the clock tree, so this is the placement as the timing-driven
placer left it.

=====================  ====================
figure                 value
=====================  ====================
cells placed           47,387 (55% utilization with taps)
scan chains            4 of 2,073 or 2,074 flops
slow-corner setup WNS  -167.5 ps
slow-corner setup TNS  -157,629 ps
fast-corner setup WNS  +214.1 ps
Vt mix                 RVT 55.1%, LVT 44.9%, SLVT 0
=====================  ====================

About 2,870 endpoints fail at the slow corner: 986 in ``u_out``, 760 in
``u_write_buffer``, 384 in ``u_lookup``, 368 in ``u_tracker``, 296 in
``u_miss`` and 76 in ``u_meta_queue``. They fall into three families, each
30 cells deep or nearly so, where 800 MHz with these derates allows about 20:

=======  =====  ==============================================================
slack    depth  path
=======  =====  ==============================================================
-167.5   30     ``u_lookup/s3_same_page_prev`` through the tracker's page match
                (``u_tracker``), the S3 decision (``u_decide``) and back into
                the S3 forwarding of the lookup to ``u_lookup/s3_map_words[*]``
-162.6   28     S3 decision to the enable of the replay queue's clock gates,
                ``u_miss/g_replay[*].u_gate/u_icg/ENA``
-162.0   29     S3 decision to the enable of the HBM command queue's clock
                gates, ``u_out/g_cmd[*].u_gate/u_icg/ENA``
=======  =====  ==============================================================

The worst path, as reported (slow corner, ps)::

    64.8   64.8 v u_lookup/s3_same_page_prev$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    ...
    553.9       ^ u_tracker/_08977_/Y (NAND2x1_ASAP7_75t_R)       tracker match done
    ...
    1030.6      v u_lookup/_3298_/Y (AND3x1_ASAP7_75t_L)          decision done
    1254.7      ^ u_lookup/place6646/Y (BUFx6f_ASAP7_75t_R)       fanout 28 select
    1354.2      v u_lookup/s3_map_words[75]$_DFFE_PP_/D
    1186.7        data required time
    -167.5        slack (VIOLATED)

Half of the period goes to the tracker compare and correction, a third to the
decision, and the rest to a select that fans out to 128 bits of forwarded map
words. The decision of one request thus reaches the forwarding of the next
request in the same cycle. Cell sizing cannot recover 170 ps on a path that is
already 30 cells deep, so these paths need a pipeline change in the RTL: the
forwarded map words and the queue enables should be taken from registered
decision outputs, or the decision split, so that no path spans tracker match,
decision and forwarding in one cycle.

Setup repair after detailed placement follows in r03.
