r01: first synthesis of dct_slice and its outline
=================================================

The first synthesis of the complete slice RTL gave 42,905 cells, 8,293 of them
flip-flops, and 186 clock gates (68 from the RTL's wrapper, 118 added by Yosys
``clockgate``). Cells took 5,578 um2 and the nine SRAMs 4,494 um2. The plan
expected about 25,000 cells and sized the slice at 136 x 110 um from that.

At the floorplan, after the scan swap, the plan's outline was 76% full::

    Design area 10174 um^2 72% utilization.       (after synthesis)
    [INFO FLW-0923] scan swap: 8293 flops swapped, 0 sequential cells kept
    Design area 10779 um^2 76% utilization.       (with scan flops)

The largest modules are the output queues (``slice_out``, 8,588 cells), the
tracker (8,186), the write buffer (6,708), the miss unit (5,613) and the lookup
(4,742). Most of their area is flops for queue and entry storage.

We sized the core again for 54% at the plan's aspect ratio. 10,779 um2 at 54%
needs 19,960 um2, which is 157.09 x 127.17 um of core and a die of
159.25 x 131.49 um. The floorplan then read 54%, and 55% with taps.

=============  ================  ================
figure         plan outline      derived outline
=============  ================  ================
die (um)       136.08 x 110.16   159.25 x 131.49
utilization    76%               54%
=============  ================  ================

The slice is therefore 40% larger in area than the plan, and the top's outline
grows with it unless the RTL's storage shrinks.
