Integration notes
=================

``dct_top`` is placed once per HBM stack, four times on the die. It is a hard macro of about 687 x 343 um with every signal pin on its edges, and it needs from the SoC a clock at its southwest corner, two resets, the power bumps above it and link partners that keep the rules below. Ports, flit formats and registers are given in the interface specification. The reasons for the sizes and budgets are in the design plan.

Outline and pins
----------------

The outline follows from the slice's (the design plan, section Floorplan). With the slice of the first synthesis it is about 687 x 343 um, and the LEF of the built block gives the final size. Signals use M1 to M7, and M8 and M9 carry the block's power mesh, so no SoC signal crosses the block. The mesh expects bumps at a 50 um pitch for each rail above it, the VDD and VSS arrays offset by half a pitch, about 90 VDD and 70 VSS bumps, and its M9 straps are the supply pins.

.. list-table::
   :header-rows: 1
   :widths: 26 10 50 14

   * - interface
     - edge
     - position
     - budget
   * - request links 0 to 3
     - south
     - under the two western slice columns, on M7, interleaved by link with the response pins
     - 500 ps
   * - response links 0 to 3
     - south
     - with the request pins
     - 500 ps
   * - ``core_clk``, ``core_rst_n``
     - south
     - 3 to 7 um from the southwest corner, on M7
     -
   * - HBM command link 0
     - north
     - above the west half, on M7
     - 625 ps
   * - metadata return
     - north
     - at the centre, on M7
     - 560 ps
   * - HBM command link 1
     - north
     - above the east half, on M7
     - 625 ps
   * - far-memory commands
     - east
     - at the height of the spine, on M6
     - 440 ps
   * - APB3, ``apb_clk``, ``apb_rst_n``
     - west
     - upper half of the spine's height, on M6
     - 3.5 ns
   * - test
     - west
     - lower half of the spine's height, on M6
     - shift only

A budget is the input or output delay that the partner may use, counted from the mean arrival of ``core_clk`` at the block's registers (``apb_clk`` for APB). The pin order of every group is written by the top flow's pin-order script from the port list, and the LEF gives the exact places.

Clocks and resets
-----------------

``core_clk`` runs at 800 MHz in functional mode and 100 MHz in scan shift. The block's insertion delay from the corner pin is at most 595 ps, to match the neighbouring blocks, and its skew at most 100 ps. ``apb_clk`` runs at 100 MHz and has no phase relation to ``core_clk``. Both clocks must be treated as asynchronous in the SoC's constraints, since every crossing between them is synchronized inside the block.

Both resets are active low and asynchronous at assertion. ``core_rst_n`` must be held low for at least 8 ``core_clk`` cycles and ``apb_rst_n`` for at least 4 ``apb_clk`` cycles, with the clocks running. Either may be asserted alone, in any cycle, or both together in either order. After ``core_rst_n`` rises, the block clears its SRAMs for 256 cycles and then returns its link credits, so the first credit appears about 260 cycles later. Until then every link output is idle and every link input is ignored. APB accesses end with ``apb_pslverr`` only while ``core_rst_n`` is low and for the few cycles until the core domain has left reset, and ``STATUS`` then shows when the slices are ready. The SoC must reset the link partners together with ``core_rst_n``, because the block's credit counters restart from zero. A reset of ``apb_rst_n`` alone does not disturb traffic.

Link partners
-------------

Every link is credit based. After reset the block's counters for its outgoing links are zero, and a partner grants at most 31 credits on a link. A partner must keep to these rules, on which the block's freedom from deadlock and its data order depend:

* It returns credits on each link whatever happens on the others. A partner that holds a response link's credits until some other link moves can deadlock the block.
* The HBM side executes the commands of one slice in the order of its link, and answers each fence once every earlier command of that slice is done in HBM.
* The far side executes the commands for one frame, and those for one page, in the order of the link. A demand read carries no frame, so only the page order keeps it behind an earlier write-back of its page.
* The far side sends a fill-done only after the filled lines are written into HBM, because a hit can follow the fill-done at once, and a write-back-done only after the written-back lines have been read out of the frame, because the frame's next page can be written at once.
* A message on the metadata return link names a slice and a slot or tracker entry that has a request outstanding. Any other message is a protocol error whose effect is not defined.

The mesh side must keep the IDs of its outstanding requests unique per link, and it must match responses by ID, since responses to different lines can leave in another order than their requests arrived.

Scan
----

The block is full scan, with eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Each chain holds about 9,400 flip-flops (an estimate until the scan netlist exists), so a load takes about 94 us at the 100 MHz shift clock.

============  ===============  ===========  ===================================================
mode          ``test_mode``    ``scan_en``  clocks
============  ===============  ===========  ===================================================
functional    0                0            ``core_clk`` at 800 MHz, ``apb_clk`` at 100 MHz
scan shift    1                1            both at 100 MHz
scan capture  1                0            both at 100 MHz
============  ===============  ===========  ===================================================

In scan modes ``test_mode`` passes ``core_rst_n`` and ``apb_rst_n`` straight through the reset synchronizers, so the tester controls the resets. Scan inputs and outputs are timed at 30% of the shift period.

Hand-off views
--------------

The top's flow runs through placement and the slice's back end is being brought up, so the views below come from placed databases at best. Every result is written under ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - view
     - written by
     - state
   * - LEF and Liberty (slow, fast, typical) of ``dct_slice``
     - ``make top-abstract``, into ``build/dct_top/abstract/``
     - from the placed slice, for the top's floorplan
   * - Vt mix report of each level
     - ``make slice-vt`` and ``make top-vt``
     - from the placed databases
   * - SDC for each mode (``func``, ``shift``)
     - committed, ``flow/dct_slice/dct_slice.sdc`` and ``flow/dct_top/func.sdc``, ``shift.sdc``
     - written
   * - pin orders
     - ``flow/dct_slice/pin_order.txt`` and ``flow/dct_top/pin_order.txt``, from each level's ``pin_order.py``
     - written
   * - GDS, LEF, Liberty (slow, fast), netlist, SPEF and SDC of the routed ``dct_slice``
     - target ``slice-views`` of ``flow/backend.mk``, into ``build/dct_slice_be/views/``
     - target written, not yet built
   * - GDS, LEF, Liberty, netlist and SPEF of ``dct_top``
     - no make target yet
     - not yet built

The sign-off status of each level is in the README. Until ``make signoff`` has passed at both levels, every view is for floorplanning only.
