tb10: the spine's clock target moved to the routed slices
==========================================================

tb10 is t09's placement (record ``tb09_top_slew_causes.rst``) with the tree
of the flow at c4ea56a: the spine's registers are balanced to the slice pins
plus ``SLICE_INSERTION_PS`` plus ``TOP_SPINE_TARGET_OFFSET_PS`` (-45 ps), the
trunk's supply pins are connected before the trunk is marked do-not-touch,
and the back end reads the slice views of its own area. The offset comes
from tb08's routed block (record ``tb08_top_response_register.rst``, own
clock check): the slices' registers at 497.7 to 583.1 ps and the top's at
554.3 to 624.5 ps at SS with 5% OCV, the top's about 48 ps behind.

Tree
----

``make top-grt TOP_BE_HOME=build/dct_top_be10`` on 4 threads::

    [INFO FLW-0973] slice clock pins at 354.4 to 361.3 ps, spine registers wanted at 527.0 ps
    [INFO RSZ-0032] Inserted 2278 hold buffers.
    worst slack max -17.8
    worst slack min 10.0
    tns max -70.2

==================  =========  ========  ========  ========  =====  =====
group               registers  mean      least     greatest  delay  reach
==================  =========  ========  ========  ========  =====  =====
port_channel0_lower 26         533.9     530.0     535.5     3      1
port_south_0        106        561.2     551.5     564.6     1      3
port_south_1        186        525.6     524.1     526.4     1      3
spine (all)         13272      532.9     503.5     564.6
==================  =========  ========  ========  ========  =====  =====

Every group but two reaches the target within about 12 ps. ``port_south_0``
(the link-input registers in the south margin, root 84 um from the west
edge) has one delay stage, its least, and comes 34 ps late: its path runs
257 um from channel 1's source, down the channel and west along the margin,
with three reach stages. No source that the trunk offers is earlier by
enough at a shorter path (the centre is two stages earlier but 169 um
farther). If tb08's relation between the estimate and the routed block
holds, the top's registers come at about 530 to 595 ps at SS, and
``port_south_0`` sets the latest.

Global route
------------

93 minutes on 4 threads; the first route ended with 58 overflows (tb09:
37)::

    worst slack max -34.5
    worst slack min 10.0
    tns max -529.6

Two pins are over the slew limit in the step's check: ``u_cmd_merge/wire8809/A``
at 344.3 ps and ``scan_out[1]`` at 339.9 ps. The port's inverter stands
within the 60 um at which ``port_buffers.tcl`` adds a buffer (tb09's stood
55 um away), so that port has none, and the resizer leaves a port's slew
alone.

The setup figure is the flow's, on slice views moved by 214 ps: with the
spine 45 ps earlier, every path from a slice into the spine has 45 ps less
in the flow's eyes, which on tb08's routed block the slices did not need.
How much of tb10's -34.5 ps is that was not read. In tb08's SPEF a trunk
stage's net (``clk_trunk_1_net``, about 85 um) carries 10.0 fF and 1,250
ohm, against the 0.13 fF/um and 0.0125 kohm/um of ``TOP_TRUNK_WIRE_RC``,
so the trunk's estimate is not the cause of the early slice registers; the
slice's own clock report and its place in the block differ, which was not
taken apart.
