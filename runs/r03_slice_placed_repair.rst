r03: setup repair after detailed placement
==========================================

ORFS repairs setup only after the clock tree, so r02 showed the placer's
timing untouched. We added a hook after detailed placement
(``flow/dct_slice/detail_place.tcl``) that runs ``repair_timing -setup`` at
both corners and legalizes again. It needed little::

    [INFO RSZ-0094] Found 2870 endpoints with setup violations.
       0* | ... | -167.467 |  -1747.5 | -157628.8 | 2870 | u_lookup/s3_map_words\[75\]...
    final | ... |    0.396 |      0.0 |       0.0 |    0 | u_write_buffer/entry_map_words\[1...
    [INFO RSZ-0051] Resized 158 instances: 30 up, 0 up match, 0 down, 128 VT

Most of the gain came from moving 128 cells of the three deep families of r02
from RVT to LVT. Legalization then cost half a picosecond.

=====================  ===========  ===========
figure (slow corner)   r02          r03
=====================  ===========  ===========
setup WNS              -167.5 ps    -0.1 ps
setup TNS              -157,629 ps  -0.4 ps
violating endpoints    2,870        3
LVT share              44.9%        45.1%
utilization            55%          55%
=====================  ===========  ===========

The worst paths are still the families of r02, now at zero slack and 26 to 30
cells deep:

======  =====  ===========================================  ==================================================
slack   depth  startpoint                                   endpoint
======  =====  ===========================================  ==================================================
-0.1    26     ``u_lookup/s3_slot[1]``                      ``u_write_buffer/entry_map_words[1012]``
3.8     29     ``u_lookup/s3_slot[1]``                      ``u_lookup/s3_tag_words[95]``
4.4     30     ``u_lookup/s3_same_set_prev``                ``u_out/g_cmd[2].u_gate/u_icg/ENA``
5.0     28     ``u_lookup/s3_same_page_prev``               ``u_miss/g_replay[3].u_gate/u_icg/ENA``
======  =====  ===========================================  ==================================================

The clocks are still ideal. After the tree, each clock gate's enable loses the
insertion delay between the gate and its registers, so the enable paths to
``u_out/g_cmd[*]`` and ``u_miss/g_replay[*]`` will come out worse than here.
These paths were not checked with a built tree, and hold was not repaired.
