t06 and tb06: the top with the planned trunk and the channel blockages
======================================================================

tb05's trunk reached the slice pins 420 ps after the corner pin at SS
against the plan's 300 ps, and its global route ended after 71 minutes with
166 overflows. t06 is the top placed again with soft blockages over the
channels, and tb06 its tree with the trunk that the design plan's section
Clocks sets, and its global route with new layer adjustments.

Trunk
-----

On a copy of tb05's tree database the path to ``u_slice0`` took 423.1 ps:
5.6 ps of port drive, 28.4 ps in the entry BUFx16f, 46.8 ps of unbuffered
wire, 225.7 ps of inverters and 116.2 ps of wire. Three causes add up to it.
The flow's ``repair_clock_inverters``, which runs straight after the tree
hook, cloned each trunk inverter once per load beside that load, so every
stage moved one place downstream, the 171 um leg up the west margin lost its
repeater (143.6 ps of slew at the first inverter), and the new nets lost the
rule (about 20 ps). The estimate charged the trunk the platform's clock
wire at minimum spacing (about 52 ps). The plan's stage model was optimistic
(about 50 ps): the timer gives 26 to 33 ps for a plain stage of 85 um and 40
to 43 ps for a stage that drives a branch.

``flow/dct_top/cts.tcl`` now builds the plan's trunk of INVx13 stages about
85 um apart, two tap inverters a column, every trunk net under a rule of
double spacing at minimum width, the cells and nets ``dont_touch`` (so that
neither the inverter cloning nor repair changes them) and the cells fixed
after the first legalization. The estimates after the tree give the trunk's
wires 0.13 fF/um, what the first top's extraction gave the tree builder's
double-spaced nets on M6. The upper clock nets route on M6 and M7.

The first build on t05, with the root pair, reached the slice pins at 399.4
to 405.5 ps at SS and put the latest register at 642.5 ps, so the pair is
left out (``TOP_ROOT_PAIR = 0``).

Channels and layers
-------------------

The first channel of the lower row held 2,275 cells in t05 (link 2's input
logic for the most part), and the spine ran out of tracks at the crossbar in
the gcell columns of the M5 straps, whose rail vias leave an M4 pad every
0.27 um. Soft blockages now cover the six channels
(``flow/dct_top/pre_global_place.tcl``), and the M4 and M6 adjustments are
0.15 and 0.05 (M2 and M3 keep 0.45 and 0.35 for pin access). In the trials on
a placement made with the blockages, global route ended without overflow in
13 minutes, with an allowance of one track a gcell on M4 and M6 over the
spine for the tree, where tb05 took 71 minutes.

Placement (t06)
---------------

``make top-place`` from the merged files, on 4 threads, met -46.3 ps (TNS
-332.6 ps) with ideal clocks after its repair, where the trials' placement
from the same files met +0.1 ps and t05 +1.1 ps::

    [INFO FLW-0951] placement violations after setup repair:
    worst slack max -46.3
    tns max -332.6

The slice views in the seed now carry the routed be07 slice's insertion
(214 ps at SS, 131 ps at FF) and clock-pin load (9.7 fF).

Tree (tb06)
-----------

The tree step took 18.3 minutes. Without the pair the slice pins come 353.6
to 359.6 ps after the corner pin at SS at placement estimates, and the spine's
registers are balanced to 570.6 ps::

    [INFO FLW-0973] slice clock pins at 353.6 to 359.6 ps, spine registers wanted at 570.6 ps
    worst slack max -631.8
    [INFO RSZ-0032] Inserted 2415 hold buffers.
    worst slack max -117.0
    worst slack min 9.9

=====================================  ===================  ===================
figure (slow corner, estimates)        tb05                 tb06
=====================================  ===================  ===================
slice clock pins                       416.7 to 423.1 ps    353.6 to 359.6 ps
setup after the tree's repair          -140.4 ps            -117.0 ps
hold after repair                      not recorded         +9.9 ps
hold buffers                           1,503                2,415
=====================================  ===================  ===================

Global route (tb06)
-------------------

Global route did not route tb06 without overflow: after pin access and the
first pass it ran two rounds of 20 extra iterations without clearing the
overflow, as tb05 had, and it was stopped in its third round, 54 minutes
into the step, as not converging. The router prints no overflow figure until
it ends, so neither the count nor the map is known. The trials had routed without overflow on a placement made
from the same files, with an allowance for the tree; t06 is not that
placement, and the allowance did not model the tree's own layer limits.

What failed or was not checked
------------------------------

- Setup misses by 117 ps after the tree, and t06 by 46 ps before it. The
  paths were not read in this run.
- The top's clock report (``make top-clock-report``) was not run on tb06, so
  the registers' spread and the port groups are not measured.
- The global route's result is not recorded, and nothing was routed in
  detail.
- ``make top-place`` and the trials gave different placements from the same
  files (-46.3 against +0.1 ps); the trials ran on another thread count, and
  the difference was not looked into.
