tb01: own core_clk trunk of dct_top
===================================

The top's back end starts from a copy of the placement of t04 and its slice
abstract (``make -f flow/top_backend.mk top-be-seed``). ``flow/dct_top/cts.tcl``
takes every sink off ``core_clk`` and builds the trunk itself: a BUFx16f at the
corner pin, then LVT inverters up the west margin at x = 5 um to the middle of
the spine, along the spine to its centre, and as a balanced tree through the
middle of each half to one tap per column, between the facing clock pins of
the column's two slices. Every path from the pin to a tap has the entry buffer
and ten INVx13, and the trunk wires carry a rule of double width and spacing.
The slice clock pins hang on the taps directly. The spine's sinks are grouped
by column, by band (spine and channels, or the south margin, where the link
pin and egress registers stand) and by kind (free flops, clock gates). Each
group has a feed buffer at its tap and a root at the middle of its sinks, and
the tree builder runs on the group roots and the gated nets only
(``-clk_nets``), so the trunk is never buffered again. ``post_cts.tcl`` then
pads early clock gates and puts a delay chain between each tap and feed, so
that the group's registers see the clock ``SLICE_INSERTION_PS`` (300 ps) after
the slice pins.

Trunk cells
-----------

With the trunk alone on the placed t03 copy (placement estimates, clock wires
at the mean of M5 to M7, slow corner), the slice pins were reached at:

=====================================  ==============
trunk                                  slice pins
=====================================  ==============
BUFx24 every 200 um, no entry buffer   494 to 499 ps
BUFx16f every 150 um                   420 to 425 ps
CKINVDCx20 every 120 um                408 to 416 ps
INVx13 every 100 um                    397 to 404 ps
=====================================  ==============

Without an entry buffer the port's driving cell from the SDC (BUFx4) took 51
to 119 ps into the first segment. The trunk is about 795 um from the pin to a
slice pin, so even the inverters need 0.47 ps/um, against the plan's 0.5 ps/um
and well over the 0.37 ps/um that a 300 ps slice tree leaves inside 595 ps.

Slice views
-----------

Two things in the placed slice's abstract had to be corrected in the back
end's copy of it. Its clock pin carries the whole unbuffered clock net of the
slice, 1,218 fF, and on the first seed from t04, where the copy had not yet
been corrected, the trunk reached the slice pins at 1,005 to 1,028 ps. The
copy now gives the pin 5 fF (a BUFx12f input and some wire), and the pins are
reached at 390 to 395 ps. The view also times every register of the slice
from an ideal clock at its pin, so with the spine's registers 300 ps later
every path into a slice lost 300 ps. ``flow/dct_top/slice_latency.py`` moves
the copy's clock-to-output and hold arcs up and its setup arcs down by the
slice insertion, 300 ps at the slow corner and 175 ps at the fast one (the
ratio of the trunk's own fast and slow delays). Hold before repair went from
-244 to -126 ps with it.

Balance
-------

The first grouping by column alone put the south margin's link registers
(about 1,000, 150 um from the spine) on the same roots as the spine and gave
a spread of 107 ps within one group. Registers in the channels at the foot of
the request trunks were then grouped with the south margin and reached
781 ps. With the bands of the final grouping and one round of gate padding
(99 stages) and three of chain setting, at the slow corner with placement
estimates::

    slice_pins              8    392.3    389.5    394.9
    spine_free_1         1030    681.9    660.1    709.4      5
    spine_free_0          803    696.8    674.6    717.4      6
    spine_free_2          294    700.7    615.4    715.7      6
    spine_free_3          179    700.8    695.7    709.1      9
    south_free_1          102    690.2    682.3    727.4      6
    spine_gated_1        3554    695.5    684.0    709.2      4
    spine_gated_2        2474    699.2    684.0    716.2      4
    spine_gated_3        1156    688.1    681.9    701.1      5
    spine_gated_0        3388    681.3    671.5    693.6      2
    spine               12984    691.0    615.4    727.4
    target 692.3 ps (slice pins plus 300 ps of slice insertion)

(group, registers, mean, least and greatest arrival in ps, chain stages)

Insertion and skew by corner
----------------------------

``make -f flow/top_backend.mk top-clock-report`` times the database after the
tree and its repair with one corner loaded at a time (placement estimates).
A slice's registers are counted at its clock pin plus the slice insertion
that its view was moved by (300 ps slow, 175 ps fast), so the spread inside
a slice (240 to 300 ps at the slow corner on the slice's tree) is not in the
figures::

    core_clk at the slow corner, 4_cts.odb, slice insertion 300 ps
    slice clock pins           8    389.5 to   394.9 ps, mean   392.3
    spine registers        12984    615.5 to   729.0 ps, mean   691.2
    spine, 1st to 99th percentile    665.2 to   714.8 ps

=======================================  ===============  ===============  =======
figure                                   slow             fast             limit
=======================================  ===============  ===============  =======
corner pin to slice clock pins           389.5 to 394.9   280.5 to 284.9
spine registers                          615.5 to 729.0   408.9 to 506.2
spine registers, 1st to 99th percentile  665.2 to 714.8   437.2 to 474.6
slice registers (pin plus insertion)     689.5 to 694.9   455.5 to 459.9
insertion, greatest                      729.0            506.2            595
skew across all registers                113.5            97.3             100
=======================================  ===============  ===============  =======

The insertion misses the specification's 595 ps by 134 ps at the slow corner.
The trunk alone takes 392 ps, so a slice tree of 300 ps cannot fit whatever
the spine does; the plan's budget had 180 ps for it, and 203 ps is the most
that this trunk leaves. The skew misses by the tails only: 98% of the spine's
registers lie within 50 ps, and the extremes are a few link pin registers of
``gen_link[3]`` in the south margin (729 ps, at the end of their group's
tree) and a corner of ``spine_free_2`` (615 ps).

What failed or was not checked
------------------------------

- The fast view's 175 ps is what the spine's BUFx2 delay chains give at the
  fast corner for 300 ps at the slow one (0.58). The trunk's inverters keep
  0.72 of their slow delay, and a slice tree of buffers and wire would be
  nearer 215 ps at the fast corner. If so, the spine's registers are about
  40 ps early against the slices' at the fast corner, which is hold margin
  lost on paths into the slices. Chains of larger cells with some wire would
  track the slice's tree better.
- The slice's figures are the brief's assumption, not a measurement, and the
  trunk's are placement estimates, which do not see the trunk's double-width
  wires. Global route is in tb02, and nothing was extracted.
