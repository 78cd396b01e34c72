Runs
====

Flow runs of the levels, newest last. Slack is at the slow corner with 5% OCV
and 40 ps of setup uncertainty, on ideal clocks before the tree. SRAM timing
rests on the kit's typical-only abstract views, so every figure here is an
estimate.

======  =========  =======================  =========  ===========  ====  ========  =====  =============
run     level      stage reached            WNS (ps)   TNS (ps)     hold  overflow  DRC    area (um2)
======  =========  =======================  =========  ===========  ====  ========  =====  =============
r01     dct_slice  floorplan                n/a        n/a          n/a   n/a       n/a    10,779 at 76%
r02     dct_slice  detailed placement       -167.5     -157,629     n/a   n/a       n/a    10,967 at 55%
r03     dct_slice  detailed placement       -0.1       -0.4         n/a   n/a       n/a    10,967 at 55%
======  =========  =======================  =========  ===========  ====  ========  =====  =============

Hold, global-route overflow and DRC come with the later stages. The records are
``r01_slice_outline.rst``, ``r02_slice_first_placement.rst`` and
``r03_slice_placed_repair.rst``.
