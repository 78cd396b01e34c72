Integration notes
=================

``dct_top`` is placed once per HBM stack, four times on the die. It is a hard macro of 686.988 x 343.17 um with every signal pin on its edges. From the SoC it needs ``core_clk`` at its southwest corner, ``apb_clk``, two resets, supply bumps over its whole area and link partners that keep the rules below. Ports, flit formats and registers are given in the interface specification, and the reasons for the sizes and budgets in the design plan.

The block is **not signed off**. The figures below come from the routed slice of run be08 (rebuilt unchanged since) and the routed top of run tb15 after its routed ECO, which contains eight copies of it, unless a figure names another run (tb19, the current top, for the clock, scan and open items). The pin positions are those of tb04's LEF, which later runs kept. The last section lists every item that is still open.

Outline and pins
----------------

Signals use M1 to M7. M8 and M9 carry the block's power mesh over the whole outline, so no SoC wire can cross the block. Signal pins are 0.032 x 0.512 um rectangles at the die edge, on M7 on the north and south edges and on M6 on the east and west edges. Within each group the order is the one of ``flow/dct_top/pin_order.txt``, which ``flow/dct_top/pin_order.py`` writes from the port list, and the LEF gives each pin's exact place. Positions below are pin centres in the block's own frame, with the origin at the southwest corner, taken from tb04's LEF.

.. list-table::
   :header-rows: 1
   :widths: 20 42 8 8 8 14

   * - interface
     - ports
     - pins
     - edge
     - layer
     - position (um)
   * - core clock and reset
     - ``core_clk``, ``core_rst_n``
     - 2
     - south
     - M7
     - x 3.98 and 6.03
   * - request link 0
     - ``req0_valid``, ``req0_flit[95:0]`` in, ``req0_credit`` out
     - 98
     - south
     - M7
     - x 10.26 to 64.08
   * - response link 0
     - ``rsp0_valid``, ``rsp0_flit[47:0]`` out, ``rsp0_credit`` in
     - 50
     - south
     - M7
     - x 64.66 to 91.86
   * - request link 1
     - as link 0
     - 98
     - south
     - M7
     - x 92.37 to 146.19
   * - response link 1
     - as link 0
     - 50
     - south
     - M7
     - x 146.77 to 173.97
   * - request link 2
     - as link 0
     - 98
     - south
     - M7
     - x 174.48 to 228.30
   * - response link 2
     - as link 0
     - 50
     - south
     - M7
     - x 228.88 to 256.08
   * - request link 3
     - as link 0
     - 98
     - south
     - M7
     - x 256.66 to 310.48
   * - response link 3
     - as link 0
     - 50
     - south
     - M7
     - x 310.99 to 338.19
   * - HBM command link 0
     - ``hbm0_valid``, ``hbm0_flit[127:0]`` out, ``hbm0_credit`` in
     - 130
     - north
     - M7
     - x 11.09 to 302.35
   * - metadata return
     - ``meta_valid``, ``meta_flit[127:0]`` in, ``meta_credit`` out
     - 130
     - north
     - M7
     - x 311.76 to 375.25
   * - HBM command link 1
     - ``hbm1_valid``, ``hbm1_flit[127:0]`` out, ``hbm1_credit`` in
     - 130
     - north
     - M7
     - x 384.59 to 675.86
   * - far-memory commands
     - ``far_valid``, ``far_flit[95:0]`` out, ``far_credit`` in
     - 98
     - east
     - M6
     - y 145.74 to 197.39
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]`` in, ``scan_out[7:0]`` out
     - 18
     - west
     - M6
     - y 146.13 to 168.91
   * - APB3
     - ``apb_rst_n``, ``apb_clk``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out
     - 83
     - west
     - M6
     - y 173.71 to 197.52

The east and west groups sit at the height of the spine between the two slice rows (y = 141.48 to 201.42 um). The supply pins ``VDD`` and ``VSS`` are the M9 straps described under Power.

Clocks
------

``core_clk`` enters on the south edge 3.98 um from the southwest corner, where the mesh stop and the SoC clock spine arrive. It runs at 800 MHz in functional mode and 100 MHz in scan shift. ``apb_clk`` enters on the west edge at y = 174.03 um and runs at 100 MHz in both modes. In functional mode the two clocks have no phase relation, and every crossing between them is synchronized inside the block, so the SoC's constraints must treat them as asynchronous. In scan shift both clocks must pulse together from one tester edge, because chain 0 passes from ``core_clk`` flip-flops into ``apb_clk`` ones and back (section Scan). The step into the ``apb_clk`` flip-flops holds while ``apb_clk`` reaches its pin at most 420 ps after ``core_clk`` reaches its own, and the step back, through a lockup latch, while ``core_clk`` lags ``apb_clk`` by at most 4.6 ns. These are the smaller of each step's hold slacks over the corners in shift mode, from the project's own flat timing of tb19 after its ECO: 423.1 ps at the fast corner for the step into the ``apb_clk`` flip-flops, and 4,661.0 ps at the slow corner for the step from the latch.

The block's targets are at most 595 ps of ``core_clk`` insertion from the corner pin, to match the neighbouring blocks, and at most 100 ps of skew. The routed block misses both at the slow corner and meets both at the fast one. The project's own check on tb19 after its ECO (both netlists, the top's and the slice's SPEF joined at the slice pins, 5% OCV) gives the following, in functional and shift mode alike.

======  ======================  ==========  ==========================================
corner  insertion               skew        latest registers
======  ======================  ==========  ==========================================
slow    511.8 to 626.4 ps       114.6 ps    in the slices
fast    363.2 to 457.1 ps       94.0 ps     in the slices
======  ======================  ==========  ==========================================

Each column's last trunk inverter drives the clock pins of its two slices, and the slices' first buffers see about 65 ps of slew at the slow corner. The slices' registers therefore arrive about 32 ps later than the slice views, written for an ideal edge at the pin, put them. An integrator who times the block through its views should add that much to the slices' clock latency at the slow corner until the tree is rebuilt.

The port budgets below are counted from the arrival of ``core_clk`` at a reference register near the mean of the top's registers, which sign-off reads as 499.1 ps at the slow corner, 406.1 ps at the typical one and 356.8 ps at the fast one (tb14 after its ECO). The reference arrival of ``apb_clk`` is 58.1 ps at the slow corner.

Port budgets
------------

An input budget is the latest arrival of the partner's data at the pin. An output budget is the time that the partner needs from the pin to its capturing register. Both are counted from the clock edge at the mean arrival above, and every hold requirement is 0 ns against the same edge. Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output with a 5 fF load.

===============================================  ============  ================  ===================================
ports                                            clock         functional mode   scan shift
===============================================  ============  ================  ===================================
request and response links (``req*``, ``rsp*``)  ``core_clk``  500 ps            3.0 ns
HBM command links (``hbm*``)                     ``core_clk``  625 ps            3.0 ns
metadata return (``meta*``)                      ``core_clk``  560 ps            3.0 ns
far-memory commands (``far*``)                   ``core_clk``  440 ps            3.0 ns
APB3 (``apb_p*``)                                ``apb_clk``   3.5 ns            3.0 ns
``scan_in``, ``scan_out``                        ``core_clk``  375 ps            3.0 ns
``core_rst_n``                                   ``core_clk``  1.25 ns, no hold  3.0 ns
``apb_rst_n``                                    ``apb_clk``   10 ns, no hold    3.0 ns
``scan_en``                                      ``core_clk``  held at 0         3.0 ns, held at 1 at the flip-flops
``test_mode``                                    ``core_clk``  held at 0         held at 1
===============================================  ============  ================  ===================================

Each budget holds for inputs and outputs alike. In functional mode the scan chain ends carry no data, so they are also bounded by one shift period (10 ns), and ``scan_en`` and ``test_mode`` must be static. Each reset is asserted asynchronously and released through a synchronizer inside the block, so its path from the pin is bounded by one period of its clock, without the clock's latency and without hold.

The mode SDCs (``func.sdc``, ``shift.sdc``, and ``dct_slice.sdc`` for both modes of the slice) source the ``signoff`` command's ``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival`` sets each budget against a register at the mean clock arrival of the loaded layout. They must be read with the block's netlist and SPEF, with a propagated clock.

Resets
------

Both resets are active low and asynchronous at assertion. ``core_rst_n`` must be held low for at least 8 ``core_clk`` cycles and ``apb_rst_n`` for at least 4 ``apb_clk`` cycles, with the clocks running. Either may be asserted alone, in any cycle, or both together in either order.

After ``core_rst_n`` rises, the block clears its SRAMs for 256 cycles and then returns its link credits. The interface specification (section Credit-based links) gives the exact edge of the first credit. Until then every link output is idle and every link input is ignored. APB accesses end with ``apb_pslverr`` only while ``core_rst_n`` is low and for the few cycles until the core domain has left reset, and ``STATUS`` then shows when the slices are ready. The block's credit counters restart from zero, so the SoC must reset the link partners with ``core_rst_n``, and every partner must be out of reset by the block's first credit. A reset of ``apb_rst_n`` alone does not disturb traffic.

In scan modes ``test_mode`` passes ``core_rst_n`` and ``apb_rst_n`` straight through the reset synchronizers, so the tester controls the resets.

Link partners
-------------

Every link is credit based. After reset the block's counters for its outgoing links are zero, and a partner grants at most 31 credits on a link. A partner must keep to these rules, on which the block's freedom from deadlock and its data order depend:

* It returns credits on each link whatever happens on the others. A partner that holds a response link's credits until some other link moves can deadlock the block.
* After a core reset, a partner of the response, HBM or far-memory links returns its depth from the cycle of the block's first credit on. A pulse before that cycle is lost for good. The far side cannot see the first credit and counts edges from ``core_rst_n`` instead, as the interface specification (section Credit-based links) gives.
* The HBM side executes the commands of one slice in the order of its link, and answers each fence once every earlier command of that slice is done in HBM.
* The far side executes the commands for one frame, and those for one page, in the order of the link. A demand read carries no frame, so only the page order keeps it behind an earlier write-back of its page.
* The far side sends a fill-done only after the filled lines are written into HBM, because a hit can follow the fill-done at once, and a write-back-done only after the written-back lines have been read out of the frame, because the frame's next page can be written at once.
* A message on the metadata return link names a slice and a slot or tracker entry that has a request outstanding. Any other message is a protocol error whose effect is not defined.

The mesh side must keep request IDs as the interface specification (section Request links) requires, and it must match responses by ID, since responses can leave in another order than their requests arrived.

Power
-----

The block runs from one supply, nominally 0.70 V (0.63 V at the slow corner and 0.77 V at the fast one). On the testbench's sustained workload at 800 MHz the whole run of tb15 measures 394.58 mW at the typical corner. Sign-off counts each slice with the 45.74 mW of the slice's own whole run (be08).

=====================================  ==========  ===========================================
part                                   power       source
=====================================  ==========  ===========================================
72 SRAMs                               296.0 mW    estimate, 8 x 37.00 mW (be08)
logic of the eight slices              70.0 mW     8 x 8.75 mW (be08)
top logic and clock tree               28.6 mW     tb15 (6.0 mW of it in the clock network)
block                                  394.58 mW   tb15
=====================================  ==========  ===========================================

The SRAM figure is an estimate, because the kit's SRAM models are not characterized for power. It is the models' own figure plus 2.0 mW for each 256x64 and 1.2 mW for each 256x32 and 128x64, the SRAM power that the design plan sets for IR drop.

Supply bumps and grid
~~~~~~~~~~~~~~~~~~~~~

The M9 straps run north to south over the full height, 1.6 um wide, with each rail on a 5.4 um pitch (``VSS`` at x = 1.28 um plus multiples of 5.4 um, ``VDD`` 2.7 um east of each). The M8 straps run east to west with the same width and pitch. From placement t10 on, each rail's M8 straps stand midway between the two slice rows' M6 straps of that rail (``VSS`` at y = 1.485 um plus multiples of 5.4 um, ``VDD`` 2.7 um north of each), and the M7 straps below them cross the slices on a 3.6 um pitch, 0.288 um wide, with a ``VDD`` strap 0.45 um west and a ``VSS`` strap 0.45 um east of every slice's centre line (``VDD`` at x = 2.805 um plus multiples of 3.6 um). They meet the slices' own M6 straps (``flow/dct_top/pdn.tcl``). Up to tb11 the M7 straps were 0.544 um wide on a 10.8 um pitch, and the M8 straps stood 0.595 um further north.

The grid expects a bump array for each rail at a 50 um pitch, the two arrays offset by half a pitch in both directions and centred on the die, with 16 um pads on the M9 straps of their rail (``flow/dct_top/bumps.tcl``).

====  =====  ===================  ===================  =================
rail  bumps  columns (x, um)      rows (y, um)         feed points in IR
====  =====  ===================  ===================  =================
VDD   91     13, 43.49 to 643.49  7, 21.59 to 321.59   882
VSS   72     12, 68.49 to 618.49  6, 46.59 to 296.59   702
====  =====  ===================  ===================  =================

Static IR drop is shared between the levels, 0.5% inside a slice and 1.5% in the top's grid, so that their sum stays within the 2% of each rail. Both levels meet their shares.

=========  =====  ===================  ===================  ======================================
level      limit  VDD                  VSS                  run
=========  =====  ===================  ===================  ======================================
dct_slice  0.5%   0.30%                0.34%                be08, whole sign-off run
dct_top    1.5%   1.14% (7.98 mV)      1.33% (9.28 mV)      tb15 after its ECO, whole sign-off run
=========  =====  ===================  ===================  ======================================

Both figures rest on the estimated SRAM power. The same figures came from tb14's whole run. The top's grid has M7 straps 0.45 um either side of every slice's centre line and M8 straps midway between the two slice rows' M6 straps, so that each slice's current, drawn from the middle of its M6 straps, reaches an M7 strap within a short distance.

Scan
----

The block is full scan, with eight chains from ``scan_in[k]`` to ``scan_out[k]``. Chain k enters ``u_slice<k>`` first and runs through its four chains (2,031 flip-flops each, be08), and then through 1,663 flip-flops of the top. In chain 0 the top's part starts with the 50 ``apb_clk`` flip-flops and reaches the ``core_clk`` ones through the lockup latch ``scan_lockup_0``. The step from slice 0 into those ``apb_clk`` flip-flops has no lockup latch. Its hold is timed in shift mode with both clocks on one edge, and its slack limits how far the clock pins may be apart (section Clocks). The lengths are those of tb19's chain report, as of tb14's to tb18's.

=====  ============  =====  ============
chain  flip-flops    chain  flip-flops
=====  ============  =====  ============
0      9,787         4      9,787
1      9,787         5      9,787
2      9,787         6      9,787
3      9,787         7      9,787
=====  ============  =====  ============

A load of a chain takes 97.9 us at the 100 MHz shift clock. The project's own scan shift simulation of tb19's netlist shifts 512 bits through every chain without an error.

============  ===============  ===========  ===================================================
mode          ``test_mode``    ``scan_en``  clocks
============  ===============  ===========  ===================================================
functional    0                0            ``core_clk`` at 800 MHz, ``apb_clk`` at 100 MHz
scan shift    1                1            both at 100 MHz
scan capture  1                0            both at 100 MHz
============  ===============  ===========  ===================================================

Timing views
------------

The Liberty views of each level are written from its routed database with its SPEF, one corner a session, with the clocks propagated through the built tree (``flow/common/views.tcl``). Their SDC is the level's own without its drivers, loads and derates, since the level above applies its own and a driver at the clock port would count into every arc.

The slice views of be08 therefore carry the slice's real clock insertion from an ideal edge at its clock pin. At the slow corner its registers' clocks arrive 141.5 to 214.5 ps after the pin (88.0 to 142.3 ps at the fast one), which are the view's clock-tree bounds, and the pin's capacitance is 9.97 fF. For example, the view's clock-to-output delay of ``ev_eviction`` at 1.44 fF is 299.8 ps at the slow corner and 172.4 ps at the fast one.

The views leave out the following:

* Early delays. Each arc has the late delay of its corner, so hold checks at the top on paths from a slice output read optimistic. The top's SDC therefore gives the slice's timing model an early derate of 0.82 of its own (the cells' is 0.95). That figure came from tb08, where our flat timing read ``u_slice5/cmd_flit[83]`` at 145.2 ps from the slice pin and the view 163.2 ps. The flat check of then read the top's SPEF last and so timed every net across a slice pin without its wire (on tb14, 0.6 fF in place of 22.2 fF at ``u_slice5/rsp_flit[0]``), which made slice outputs look early. With both sides joined, flat timing on tb14 after its ECO reads the path from ``u_slice5/rsp_flit[0]`` into ``u_rsp_xbar/in_flit[160]`` at +33.6 ps of hold at the fast corner, where sign-off through the derated view reads +16.1 ps. The derate is kept, since it only adds hold margin, but it has not been measured again.
* Input slew and the wire inside the slice up to its first buffer. Setup and hold arcs and the clock-tree bounds are single values for an ideal edge at the pin. In the block each column's inverter drives two slice pins, and its edge reaches the slices' first clock buffers at about 65 ps at the slow corner. Our flat clock check on tb14 after its ECO reads the slices' registers 32 ps later than the views put them (see the last section).
* Clock uncertainty, derates, drivers and loads. The slice's own timing adds its 8 ps of hold uncertainty to each hold arc.
* Paths inside the level, power, and pin slew and capacitance limits. The top's SDC sets the kit's 320 ps slew limit over the whole design, which then also holds at the slice pins.

Timing with the slice's netlist and SPEF, joined to the top's at the slice pins as in our flat checks, covers the first three. The top's views are written the same way from ``func.sdc``. Their setup arc of ``scan_en`` (1,178 ps at the slow corner) is a single-cycle figure, and the port must be static in functional mode anyway. Each level has one SPEF, because the kit's extraction rules hold a single RC corner. The slow, typical and fast corners have no parasitics of their own, and the flow and sign-off time all three with that one file.

Not signed off
--------------

The slice's whole sign-off run is SIGNOFF PASS (be08, and its rebuilds since). The top's whole run on tb19 after its routed ECO is SIGNOFF OPEN: 27 checks pass, DRC and LVS among them, and slack and electrical are open. Every item below stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - item
     - figure
     - run
   * - top setup
     - -4.8 ps at the slow corner on 3 endpoints, all from link 3's ``input_slice`` through the request crossbar; hold, reset removal and the output budgets pass at every corner in both modes
     - tb19 after its ECO, whole run
   * - top slew
     - 8 pins over the 320 ps limit at the slow corner in both modes (worst 374.7 ps, 7 of them on one net), none at the typical or fast corner; no pin over the capacitance limit
     - tb19 after its ECO, whole run
   * - clock insertion and skew
     - 511.8 to 626.4 ps and 114.6 ps at the slow corner, against 595 ps and 100 ps; within both at the fast corner (94.0 ps of skew)
     - own check on tb19, with the slice of be08
   * - flat timing
     - functional mode setup -4.8 ps at the slow corner (the same paths as sign-off's); hold passes at every corner in both modes
     - own check on tb19, with the slice of be08

Hand-off files
--------------

``make handoff`` collects each level's final files into ``build/handoff/<level>/``, with a ``MANIFEST.txt`` that gives each file's size and sha256 sum, the commit and whether its checkout was clean. It fails on a missing or empty file, on a view older than its database, on a pin order or views SDC that differs from the checkout's, and on any SLVT instance. The SRAMs are the kit's ``fakeram7_256x32``, ``fakeram_256x64`` and ``fakeregfile_128x64``. Their LEF and Liberty come from the kit, which has no layout for them, so both GDS files hold them as empty cells.

.. list-table::
   :header-rows: 1
   :widths: 27 27 46

   * - ``dct_slice``
     - ``dct_top``
     - content
   * - ``dct_slice.odb``
     - ``dct_top.odb``
     - final database
   * - ``dct_slice.gds``
     - ``dct_top.gds``
     - layout, the top's with the eight slices merged
   * - ``dct_slice.lef``
     - ``dct_top.lef``
     - abstract
   * - ``dct_slice_slow.lib``
     - ``dct_top_slow.lib``
     - timing model, SS, 0.63 V, 100 C
   * - ``dct_slice_typical.lib``
     - ``dct_top_typical.lib``
     - timing model, TT, 0.70 V, 25 C
   * - ``dct_slice_fast.lib``
     - ``dct_top_fast.lib``
     - timing model, FF, 0.77 V, 0 C
   * - ``dct_slice.v``
     - ``dct_top.v``
     - netlist
   * - ``dct_slice.spef``
     - ``dct_top.spef``
     - parasitics of the one RC corner, for all three corners
   * - ``dct_slice.sdc``
     - ``dct_top_func.sdc``, ``dct_top_shift.sdc``
     - constraints, functional mode and scan shift
   * - ``dct_slice_pin_order.txt``
     - ``dct_top_pin_order.txt``
     - pin order
   * - ``dct_slice_vt_mix.txt``
     - ``dct_top_vt_mix.txt``
     - Vt mix, with no SLVT instance

The Vt mix counts every instance in the level's own database, fill and tap cells included, and the top's report leaves the slices to the slice's. The slice has 58,492 RVT and 49,062 LVT instances (be08) and the top 113,909 RVT and 184,567 LVT (tb15), with no SLVT instance in either.
