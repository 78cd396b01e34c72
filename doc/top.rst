Top design
==========

The top ``dct_top`` connects the eight slices to the block's links. It holds four link inputs, the request crossbar that grants link heads to the slices, the response crossbar that returns the slices' answers to the links, the command merge that packs the slices' commands onto the two HBM links and chains them onto the far-memory link, the metadata steering, the APB registers and the reset distribution. All of it runs on ``core_clk`` except the APB side of the registers. The logic sits in the spine between the two slice rows, with the link inputs, the arbiter and the egress registers at the west end near the mesh stop.

Column k (0 to 3, west to east) holds ``u_slice<2k>`` in the lower row and ``u_slice<2k+1>`` in the upper row. HBM link 0 serves columns 0 and 1 (slices 0 to 3) and link 1 columns 2 and 3 (slices 4 to 7).

=====================  =========  ===================================================================================
unit                   instances  work
=====================  =========  ===================================================================================
``dct_link_in``        4          slice hash, pin register, 8-entry FIFO with bypass, credit return to the mesh
``dct_req_xbar``       1          arbiter with queue and response credits, four trunk registers, lane multiplexers
``dct_rsp_xbar``       1          2-entry egress queues per slice and link, arbiter per link, egress registers
``dct_cmd_merge``      1          per-slice command buffers, HBM flit packing, far-memory chain of four stages
``dct_meta_steer``     1          pin register, 4-entry FIFO, steering to the slices, credit return to the partner
``dct_apb_regs``       1          APB3 slave, request and acknowledge handshake, registers and event counters
``dct_reset``          1          reset synchronizers, port enables, column and unit reset registers, link bring-up
=====================  =========  ===================================================================================

Request path
------------

Each request link ends in a ``dct_link_in``. The slice hash of the interface specification (section Address mapping) is computed from the flit at the pins, and the flit is registered there together with its slice number. Address bits [5:0] are never used, so they are not stored, and the slices receive them as zero. The FIFO holds 8 flits, the mesh's credit depth. When it is empty the registered flit is offered to the crossbar in the same cycle, and it stays in the FIFO only if it is not granted. The head (FIFO entry or registered flit) goes to the crossbar with its slice number.

The hash sits in front of the pin register because the cycle after it is a loop. From the registered flit, the head's slice number goes through the crossbar's request decode and both round-robin picks, and the grant comes back to the same link's FIFO pointers and its credit register. The grant no longer reaches the FIFO's clock-gate enables (see Clock gating). With the hash in that cycle as well, the loop was 25 ps too long after placement. In front of the register the hash shares the input budget instead: the flit arrives 500 ps after the clock, and the four XOR levels (about 200 ps) and the wire from the south pins across the lower slice row fit in the 710 ps that are left.

The request crossbar arbitrates for each slice separately. A link head takes part for slice s when it targets s and the crossbar holds a response credit for s and the head's link. The slice then grants the first and second such heads in round-robin order, starting from the link after its last grant. The first grant needs one credit of the slice's input queue and the second needs two. A link targets one slice at a time, so no link is ever granted twice.

Two grants of one cycle go out in link order, the lower link on lane 0 and the higher on lane 1, and the slice takes lane 0 first. A single grant goes out on lane 0, except one of link 3, which goes out on lane 1. Lane 0 then only ever carries links 0 to 2 and lane 1 links 1 to 3, so each lane multiplexer has three inputs instead of four. The interface specification leaves the order of two links in one cycle free, and the round robin still decides which links are served.

Every granted head is registered onto its link's trunk, a register of the 90 used flit bits that runs along the spine and drops to every slice. A trunk loads its link head in every cycle, because only a granted head is ever selected, and this keeps the grant off the enables of 360 flip-flops. The grants themselves are registered at each slice's pins as one-hot lane selects, and an AND-OR multiplexer on each lane picks the trunk that its select names. The slice registers the lane at its pins.

The trunk register sits next to the arbiter at the west end, and the trunk to a slice in column 3 is about 520 um long. At about 0.5 ps/um for a buffered wire on M4 to M6 the trunk, the clock-to-output and the lane multiplexer take about 490 ps, inside the 750 ps that the slice's input budget leaves to the top. We therefore do not give the trunk its own register stage. If the layout shows otherwise, a trunk register adds one cycle to the hit latency (10 of 10, with the response register below) and one cycle to the input queue's credit loop, which its 6 entries still cover.

Response path
-------------

Each slice has one response port with a link number. The response crossbar registers each slice's response as it arrives (the response register, see Timing). For each slice and link it keeps a 2-entry egress queue, credited to the slice on ``rsp_credit[link]``. A registered response passes straight through an empty queue. Only flit bits [31:0] (ID and status) are stored. The egress fills in the slice field (bits [34:32]) from the queue that the response came from and sends bits [47:35] as zero.

Each link has its own arbiter, which picks one queue head per cycle in round-robin order over the slices, starting after the last slice that it served, while the link holds a mesh credit. The picked response is registered in the link's egress register, which drives the pins. Each mesh credit counter is 5 bits wide, as the interface specification requires. A taken response frees a queue entry, so it returns one ``rsp_credit`` pulse to its slice, and it is reported through a register to the request crossbar, which then returns that pair's response credit.

A link without mesh credits stops only its own arbiter. Its queues fill, its response credits run out and the request crossbar stops granting that link's heads, while the other links go on.

Hit latency
-----------

A tag-cache hit without contention takes 9 cycles from the request pins to the response pins. Each row is one clock edge.

=====  ==========================================  ========
edge   register                                    unit
=====  ==========================================  ========
1      link pin register                           top
2      trunk register and lane selects             top
3      lane register                               slice
4      S1                                          slice
5      S2                                          slice
6      S3                                          slice
7      S4, response output register                slice
8      response register                           top
9      egress register                             top
=====  ==========================================  ========

The link FIFO and the egress queue add nothing when they are empty, because both pass their input straight through. The hash is computed before edge 1, in the cycle in which the flit reaches the pins, so the arbitration has the cycle after edge 1 to itself. The cycle after edge 7 carries the slice's response over the wire to the response register, and the egress queue and the link arbiter share the cycle after edge 8. The response register was added after the clock trees of runs tb06 and tb07, in which the paths from the slices of column 3 through the arbitration missed setup by up to 147 ps (see Timing). The limit is 10 cycles, so the count leaves 1 cycle of margin, which a trunk register would use.

Command merge
-------------

Each slice writes its HBM commands into its own 4-entry buffer in the merge, and every entry holds a 128-bit flit and the wide flag. An arriving command queues behind the stored ones and can be sent in the cycle that it arrives, in which case it is not kept. The buffers of slices 0 to 3 feed HBM link 0 and those of slices 4 to 7 link 1. Each link builds at most one flit per cycle, while it holds an HBM credit:

1. The first slice with a command, in round-robin order from the link's pointer, is served first.
2. If its head is a metadata write (``cmd_wide``), the flit is that write alone.
3. Otherwise its 64-bit command goes into slot 0. Slot 1 takes the 64-bit head of the next slice in round-robin order, and stays empty (kind 0) if no later slice has one.
4. The pointer moves to the slice after the last one served.

For example, with the pointer at slice 1, slice 1 holding a metadata write and slices 0 and 2 each holding a read access, the first flit is slice 1's write alone. The pointer moves to slice 2, and the next flit carries slice 2's access in slot 0 and slice 0's in slot 1.

A slice sends at most one command per flit, so its commands reach the HBM side in their order. Two commands of one slice are not paired, because a slice that is alone on its link makes at most one command per cycle, which one flit per cycle carries, and pairing them would need a second read port on every buffer. The ``workload`` run gives the same lookup rate either way.

Far-memory commands pass through a chain of four stages, one in each column, from west to east. Stage k takes the commands of its two slices from one-entry buffers, credited to the slices on ``far_credit``, and the flits of stage k - 1 from the head of that stage's output queue. Stages 0 to 2 write the flit that they pick into a 2-entry output queue, and stage 3 into the far link's output register. The next stage reads a queue head and pops it in the same cycle. A stage writes its queue only while the queue holds at most one flit, so the pop never reaches back into the stage's own decision, and one flit per cycle still passes. Stage 3 sends only while it holds a far credit (5 bits).

A stage weights its inputs by the slices behind them. It steps through 2k + 2 positions, one per command sent. The first 2k prefer the upstream input and the last two prefer the two local slices. A position whose input has nothing to send goes to the next input in the order upstream, lower slice, upper slice, so no cycle is lost.

=====  ===========  ==============  ==================
stage  positions    upstream share  each local slice
=====  ===========  ==============  ==================
0      2            none            1/2
1      4            1/2             1/4
2      6            2/3             1/6
3      8            3/4             1/8
=====  ===========  ==============  ==================

When every slice has far commands waiting, each one gets exactly one eighth of the far link.

Metadata steering
-----------------

The metadata link is registered at the pins and written into a 4-entry FIFO. The FIFO head goes to the slice named in its bits [124:122] once the top holds a credit for that slice's 2-entry metadata input. The FIFO head drives one 128-bit bus to all slices, with a valid for each. The entries are registers and the slices register their metadata input at the pins, so the bus needs no register of its own. Bus bits [83:64], which no message uses, are tied to zero in the top itself rather than taken from the FIFO head, so that the flow gives each slice pin a tie cell of its own: taken from the steering block's output, one buffer in that block drove each of those bits to all eight slices, and the resizer, which does not repair a constant net, left 1.4 ns of slew at the far pins (placement of t08). The pin register stands in the north margin under the metadata pins, and the FIFO in the spine (from placement t10, ``flow/dct_top/meta_register.tcl``): ``meta_valid`` enables all 109 of its bits, and with the register drawn into the spine (t09) that net crossed the upper slice row through six wire buffers and was the worst setup path of tb11 (-52.9 ps at sign-off). The crossing now lies on the register's outputs, which have a whole cycle to the FIFO. Each flit that leaves the FIFO returns one ``meta_credit`` pulse. The slices never hold their metadata input for long, because their install slots are reserved before a metadata read goes out, so the FIFO is never blocked for long by one slice.

Credit loops
------------

Every counter that the top keeps for a receiver is reset to zero, except the response credits, which count storage inside the slice and start at their depth. A loop is counted from the cycle in which a credit is spent to the first cycle in which the returned credit can be spent again.

=================================  ==========  ==================  =======  ====================================================
storage                            depth       sender's counter    loop     rate per sender
=================================  ==========  ==================  =======  ====================================================
request link FIFO                  8           mesh                mesh     1 flit per cycle
slice input queue                  6           top, 3 bits         4        1 grant per cycle, 2 in a cycle from stored credits
response credits, slice and link   4           top, 3 bits         9        0.44 per cycle for one pair
egress queue, slice and link       2           slice               5        0.4 per cycle for one pair
response link                      up to 31    top, 5 bits         mesh
command buffer, per slice          4           slice               4        1 command per cycle
HBM link                           up to 31    top, 5 bits         HBM
far buffer, per slice              1           slice               5        0.2 commands per cycle
far stage queue, stages 0-2        2           top, queue count    1        1 flit per cycle
far link                           up to 31    top, 5 bits         far
metadata FIFO                      4           partner             partner
slice metadata input               2           top, 2 bits         slice
=================================  ==========  ==================  =======  ====================================================

The input queue loop runs from the grant through the lane select register and the slice's lane register, where an empty queue passes the request to S1, to the slice's ``in_credit`` register and the crossbar's counter. The response credit is held from the grant until the response crossbar takes the response, which for a hit is the cycle after edge 8 of the latency count, plus the register that reports it. The egress loop runs from the slice's output register through the response register and the egress queue to ``rsp_credit`` and the slice's counter. It is the tighter of the two, so a link whose requests all go to one slice gets 0.4 responses per cycle, and its response credits are then each held about 10 cycles. Every freed entry sends its credit pulse from the next register at once, and a count of owed credits holds only those that could not go out because another pulse was already leaving, so the count adds no cycle to a loop. The loops with the slice count the slice's credit input register.

A slice that is alone on its HBM link can send one command per cycle, as many as it makes lookups, and the pass-through keeps that loop at 4 cycles for the 4 entries. When all four slices of a link are busy each gets half a command slot per cycle. A slice's far share is one eighth of a flit when all slices are busy, and one slice alone gets 0.2 flits per cycle, against the 0.05 that the workload needs of each slice. The slices keep their own output queues for bursts.

Bring-up
--------

After a core reset the top registers the slices' ``ready`` flags. Once all eight are set, ``link_enable`` rises and every credit return starts from its reset count, one pulse per cycle on each credit output: 8 on each ``req<n>_credit``, 4 on ``meta_credit``, 2 on each ``rsp_credit`` bit, 4 on each ``cmd_credit`` and 1 on each ``far_credit`` of the slices. The first credit leaves one cycle after ``link_enable``, and ``link_open`` rises in that same cycle. Before ``link_open`` the link inputs ignore ``*_valid`` and the credit counters ignore ``*_credit``, as the interface specification requires.

The top's own credits to the slices wait for ``link_enable`` too, so a slice never sees a credit before its SRAM clear is done. Waiting costs nothing, because no request reaches a slice before the links open.

Reset
-----

``dct_reset`` has one ``dct_reset_sync`` for each clock domain, and eight more copies of the core synchronizer that hold the output pins idle (see below). The core synchronizer drives one reset register for each slice column and one for each group of the top's units. Every core-domain flip-flop outside the synchronizers is cleared synchronously under one of these registers, the buffer entries through their write data (see Clock gating).

========================  ==================================================================
reset register            drives
========================  ==================================================================
``column_rst_n[k]``       ``core_rst_n`` of ``u_slice<2k>`` and ``u_slice<2k+1>``
``request_rst_n``         the four link inputs and the request crossbar
``response_rst_n``        the response crossbar
``command_rst_n``         the command merge
``metadata_rst_n``        the metadata steering
``register_rst_n``        the core side of the APB registers, the ready flags and the bring-up
========================  ==================================================================

The nine registers all sample the synchronizer's output, and synthesis merges flip-flops of one module that have the same input. In the top's first whole sign-off run (tb04) a single flip-flop therefore drove all eight slices and every unit of the spine, and the command merge's gate enables missed setup by up to 116 ps at the end of its tree. Each register's output is now marked ``keep`` in the RTL, and synthesis keeps the flip-flop behind a kept wire, so the netlist has four column registers and five unit registers. Each column register has a process of its own, because one 4-bit register with four equal inputs would also be cut to one bit.

The registers act one edge after the synchronizer, so a core reset reaches the flip-flops two edges after ``core_rst_n`` falls. The interface specification requires every ``*_valid`` and ``*_credit`` output to be 0 while ``core_rst_n`` is low, from the moment it falls. Each output pin group therefore has its own copy of the core synchronizer, which clears at once with ``core_rst_n`` and forces the group's outputs low through an AND gate at the pins. A flit or credit pulse that arrives in those two edges is cleared with the rest of the state.

=====================  ==========================================  ========================
copy                   outputs                                     pins
=====================  ==========================================  ========================
``gen_mesh_sync[n]``   ``req<n>_credit``, ``rsp<n>_valid``         south, under the west half
``gen_hbm_sync[n]``    ``hbm<n>_valid``                            north, above its half
``u_meta_sync``        ``meta_credit``                             north, at the centre
``u_far_sync``         ``far_valid``                               east
=====================  ==========================================  ========================

A single gate signal from ``u_core_sync`` at the west end of the spine reached ``hbm0_valid`` on the north edge only after 739 ps at placement, against the 585 ps that the HBM links' output delay leaves. The flow fixes every copy in the spine next to its pins for global placement (``flow/dct_top/port_resets.tcl``), so only ``core_rst_n`` itself, which has a whole period to arrive, crosses the block.

The copies and ``u_core_sync`` sample the rising ``core_rst_n`` on their own, so one of them may leave reset one cycle after the others. No pin can show this. The outputs that they gate come from registers that the unit reset registers hold at 0, and after the reset those registers stay at 0 until the links open, about 260 cycles later: every credit return waits for ``link_enable``, and every valid output needs a credit from the partner, which the counters take only once ``link_open`` is high. A gate that opens one cycle early or late therefore passes a 0 in every case.

``test_mode`` makes every synchronizer pass its reset input straight through, so the tester controls the resets from the pins. The synchronizers' own flip-flops then hold nothing that a test reads. In shift mode the reset pins are timed as inputs at 30% of the period, and tb04 found removal at ``u_core_sync``'s asynchronous reset pins 61 ps short: the path from ``core_rst_n`` takes 139 ps, but the synchronizer's clock arrives 150 ps after the mean arrival that the input delay counts from. The cause is the clock tree, not the logic.

The APB side of the registers resets synchronously from the APB synchronizer. Its end of the handshake is described below.

APB handshake
-------------

The APB slave runs on ``apb_clk``, and every register lives in the core domain. An access crosses in a four-phase handshake:

1. In the setup phase the slave captures the word offset (``paddr[11:2]``), the direction and ``pwdata[0]``, and raises ``request``. It does so only while the acknowledge, as it sees it, is low.
2. The core side sees ``request`` through a ``dct_sync``. It carries out the access in one cycle, holds the read data and the error flag, and raises ``acknowledge``.
3. The slave sees ``acknowledge`` through a ``dct_sync``. It drops ``request`` and completes the access with ``pready`` for one cycle, taking the held read data and error.
4. The core side sees ``request`` low and drops ``acknowledge``.

The held fields are stable from before ``request`` rises until after ``acknowledge`` is seen, so only the request and the acknowledge pass through synchronizers. An access takes about four ``apb_clk`` cycles.

A third crossing tells the slave whether the core domain is up. A core-ready flag is set in the core domain in the first cycle after its reset and crosses through a ``dct_reset_sync`` on ``apb_clk`` whose asynchronous reset is the raw ``core_rst_n``. The flag therefore clears at once when a core reset starts, and rises two ``apb_clk`` edges after the core domain has left reset. While it is low, every access ends at once with ``pslverr`` and reads as 0, and an access that was waiting for its acknowledge ends the same way. The slave checks the flag before it takes an acknowledge, so an access whose acknowledge was seen just as a core reset began also ends with an error.

After its reset the core side accepts a request only once it has seen ``request`` low, because a request that is still high belongs to an access that has already ended with an error. A write that ended with an error is therefore never carried out later. An APB reset alone drops ``request``, so the core side drops ``acknowledge``, and the slave starts its next access only once it has seen that.

The core side decodes the registers of the interface specification (section APB registers). The event pulses of the eight slices are registered, summed for each counter and added to the 32-bit counters in the next cycle. A write of 1 to ``CLEAR`` bit 0 clears the five counters in the cycle of the write, and any events counted in that cycle are lost with them.

Clock gating
------------

Every entry of the link FIFOs, the egress queues, the command buffers, the far buffers and the metadata FIFO sits behind its own ``dct_clock_gate``, with ``scan_en`` as the test enable. There are 146 clock gates, and synthesis adds none, because no group of 8 or more flip-flops with a common enable is left ungated.

A clock gate sees its clock before the registers behind it do, so its enable has less than a cycle. Each enable is therefore made from registers through a few gates, and none waits for an arbiter of the same cycle. The entry at the write pointer loads every flit, response or command that arrives, and the pointer moves only when the arrival is kept. An arrival that passes straight through an empty queue is thus written into a free entry, which is never read before the next arrival overwrites it. The enable is the arrival ANDed with the entry's pointer bit and ORed with the unit's reset.

=====================  ==============  ================================================  ==================================
storage                entries         enable                                            from
=====================  ==============  ================================================  ==================================
link FIFO              4 x 8           pin register valid, write pointer                 registers of the link input
egress queue           8 x 4 x 2       slice response valid and link, write pointer      slice output register, 2-bit compare
command buffer         8 x 4           slice command valid, write pointer                slice output register
far buffer             8               slice far valid                                   slice output register
far stage queue        3 x 2           stage send, write pointer                         queue counts and far buffer valids
metadata FIFO          4               pin register valid, write pointer                 registers of the steering
=====================  ==============  ================================================  ==================================

Before this, the entries of the link FIFOs, the egress queues and the command buffers were enabled only when the arrival was not taken in the same cycle. The top's first whole sign-off run (tb04) then missed setup at SS on their gates: by 318 ps on the link FIFOs, whose enables waited for the crossbar's grant, by 103 ps on the egress queues behind the link arbiters, and by up to 116 ps on the command buffers, whose worst path came from the merged reset register (see Reset). The far buffers' and far stage queues' gates missed by 101 and 76 ps from the same reset register.

The entry at the write pointer is always free when something arrives, because the sender holds one credit for every free place. For a link input the mesh's credits, the credit pulse on its way, the credits still owed, the FIFO count and the pin register's flit always add up to 8. While the pin register holds a flit the FIFO therefore holds at most 7, and the write pointer, which is the read pointer advanced by the count, names an entry outside them. For example, with 7 flits stored and one in the pin register the mesh holds no credit, and the write pointer names the eighth entry, the only free one. The egress queues (2 places, credited to the slice) and the command buffers (4 places) work the same way. Each of the three units asserts that an arrival finds its queue below full. Simulation starts from random register states, and ``rst_n`` is itself a register that may start high, so each assertion waits until its unit has seen a reset cycle. The assertions and that flag are simulation code: they stand inside ``ifndef SYNTHESIS``, which the flow's synthesis defines, between the markers ``// simulation check: begin`` and ``// simulation check: end``. ``make own-check-free-netlist`` (in CI) synthesizes each unit that has such a region from its file as it stands and from the file without its regions, and fails unless the netlists are the same, or if an assertion, a system task, an initial block or an initialized declaration stands outside a region. The credit-bound cases (``make -f tb/bench.mk credit-bound-cases``) drive each unit alone from three random starts with valid inputs before the reset: a sender that keeps to its credits fires no assertion, and one that sends a flit beyond them fires its unit's assertion once.

An entry has no reset gate of its own. Because reset opens its clock gate, it loads its write data in every reset cycle, and that data comes from a register that is zero in reset: a link or metadata pin register, the flit that a far stage picks, which is zero while the stage sends nothing, or the response crossbar's response register, which loads a slice output register in every cycle, and the slice zeroes that register in reset and whenever it is idle. Every entry is therefore zero from the second edge of the unit's reset on, and an egress entry from the third, well inside the specification's minimum reset length. This saves one gate per stored bit, about 11,000 in all.

Scan
----

``scan_en`` goes to the slices and to every clock gate. The top has eight chains. Chain k starts at ``scan_in[k]``, runs through the four chains of ``u_slice<k>`` in turn, then through a segment of the spine's flip-flops, and ends at ``scan_out[k]``.

The RTL wires the slice part. Slice k's ``scan_in[0]`` comes from ``scan_in[k]`` and its ``scan_in[c+1]`` from its own ``scan_out[c]``, while its ``scan_out[3]`` is left unread and the top's ``scan_out`` is tied to 0, because the spine's flip-flops become scan flip-flops only after the floorplan. The stitch (``flow/dct_top/scan_stitch.tcl``, in the global-placement step) starts each segment from the slice's ``scan_out[3]`` and drives ``scan_out[k]`` from the segment's end. It never rewires a slice's scan input, and it stops with an error if it finds one driven otherwise than the RTL has it. In the top's first whole sign-off run (tb04) the segment came first and the stitch drove the slices' scan inputs from it, so equivalence and the RTL comparison found all 32 of them changed. Now only the top's own scan ports differ from the RTL, and the sign-off configuration lists those as inserted.

The slices are identical, so equal segments give chains of equal length. Chain k takes flip-flops from slice k's side of the spine, and each side's flip-flops are handed out from west to east to its four chains in column order, the same number to each. If one side holds more than its four chains need, its flip-flops nearest the middle of the spine go to the other side. A segment runs from east to west in columns of 5 um, down one and up the next, so that it ends near the ``scan_out`` pins on the west edge. Every spine flip-flop inverts, since the kit's flip-flops have only an inverted output, and the slices' chains do not, so a chain with an odd number of spine flip-flops ends in an inverter rather than a buffer. No segment ends on a synchronizer's first stage, whose output may reach only its second stage.

Chain 0's segment starts with the 50 ``apb_clk`` flip-flops, followed by a lockup latch that is open while ``apb_clk`` is low, so that the first ``core_clk`` flip-flop behind it samples the last ``apb_clk`` flip-flop's value from before the edge. The step from slice 0 into the first ``apb_clk`` flip-flop needs no latch. Both clocks pulse together in shift, and ``apb_clk`` reaches its flip-flops at the west end about 55 ps after its pin, while ``core_clk`` reaches the slice's flip-flops at least 350 ps after its pin (every ``core_clk`` sink of tb19 is reached 511.8 ps or more after the pin at the slow corner and 363.2 ps or more at the fast one), so the ``apb_clk`` flip-flop has sampled well before the slice's output changes. The shift constraints keep the hold check of both steps, and cut hold between the clocks only where a functional crossing ends. On tb19 the step into the ``apb_clk`` flip-flops has 621.4 ps of hold slack at the slow corner and 423.1 ps at the fast one, and the step from the latch 4,661.0 and 4,711.1 ps. The functional constraints cut hold between the clocks whole, since the clocks have no phase relation there and the flow would otherwise time the step from the latch at the functional periods.

The chains of the globally placed top, with the routed slice's four chains of 2,031 flip-flops each:

=====  ============  ====================================  =======
chain  slice chains  spine flip-flops                      total
=====  ============  ====================================  =======
0      8,124         1,628 (50 of them on ``apb_clk``)     9,752
1-7    8,124         1,628                                 9,752
=====  ============  ====================================  =======

Before the chains were balanced each took the spine flip-flops nearest its slice, and the chains of tb04 held 8,723 to 11,841 flip-flops. The reordering after the clock tree (``flow/common/scan_order.tcl``) moves flip-flops only inside a segment, so the counts stay.

Timing
------

At SS a gate takes 20 to 40 ps, so a stage must stay under about 25 gate levels. The longest stages are counted below.

=================================================  ===========  ==========================================================
path                                               gate levels  contents
=================================================  ===========  ==========================================================
request pins to link pin register                  about 5      hash 4, enable 1, plus about 150 um of wire from the south edge
link pin register to trunk and lane selects        about 18     bypass 2, slice decode 2, two round-robin picks 8, grant 2, FIFO pointers 4
slice response pin to response register            about 1      plus about 520 um of wire
response register to egress register               about 16     link decode 2, queue head 2, round-robin pick 8, flit multiplexer 4
slice command pin to HBM flit register             about 16     pass-through 2, two round-robin picks 8, slot multiplexers 4, enables 2, plus up to 300 um of wire
=================================================  ===========  ==========================================================

The response path had the least margin, because the wire from a slice in column 3 to the egress at the west end came on top of the arbitration. After the clock trees of runs tb06 and tb07 the paths from ``u_slice6`` and ``u_slice7`` into the egress registers and the slice credits missed setup by up to 147 ps at SS, about 350 ps of which was wire. The slice's response is therefore registered on its way in (the response register), for a hit latency of 9 cycles; the flit and link registers load in every cycle, so that no clock-gate enable waits for the wire.

Hold from the slices is timed through the slice's timing model, whose output arcs carry one delay each, that of the late analysis. On tb08 with be08 at FF, our flat timing read ``u_slice5/cmd_flit[83]`` at 145.2 ps from the slice's clock pin into ``u_cmd_merge`` (hold -38.9 ps), where sign-off through the model read 163.2 ps (-7.1 ps), and the worst flat miss from a slice output was -57.9 ps. The top's SDC therefore gives the slice model an early derate of 0.82 of its own, against the cells' 0.95, so that the flow's hold repair and sign-off see those paths about as flat timing does (tb08 through the model with it: -29.4 ps on 1,228 endpoints at FF). It leaves setup alone, and it reaches no cell where the slice is read from its netlist.

Size
----

The flow's synthesis (Yosys with ``read_slang``, ABC mapped to the kit's LVT and RVT cells at 1250 ps, the slice as a black box) gives 42,888 cells for the top besides the eight slices, of which 4,230 are buffers and ties (commit e2017b7).

==================  ======  ===========  ===========================================================
unit                cells   flip-flops   main contents
==================  ======  ===========  ===========================================================
``dct_cmd_merge``   15,220  5,640        command buffers (3,970 bits), far chain (1,230), HBM flit registers
``dct_rsp_xbar``    9,730   2,480        egress queues (2,050 bits), 24-input AND-OR per link
``dct_link_in``     8,830   3,450        four links: FIFO entries (2,980 bits), pin registers
``dct_req_xbar``    5,150   570          trunk registers, 16 lane multiplexers of 90 bits
``dct_meta_steer``  1,880   570          FIFO entries (430 bits), pin register
``dct_apb_regs``    1,780   290          five 32-bit counters, handshake
==================  ======  ===========  ===========================================================

The synthesis repeats exactly. Three runs of each level from an empty build at e2017b7 gave byte-identical netlists, and earlier builds of the same RTL in another checkout differ from them only in the source paths of their attributes. ``make slice-synth-repeat`` and ``make top-synth-repeat`` check this with two runs side by side, which take about 2.5 minutes for the slice, and CI runs the slice's check. What does move is a unit's count when another unit changes. Yosys keeps some state for the whole design, such as the counter that numbers the cells it creates, and the mapping of each module depends on it. ``dct_apb_regs`` and ``dct_req_xbar`` have entered synthesis unchanged since commit d98f82d, yet they mapped to 1,622 and 4,998 cells there and to 1,784 and 5,153 cells at e2017b7. A unit's count is therefore compared only within one netlist, and a change of up to about 10% in a unit whose RTL did not change is this effect, not a change of the design.

Bits that no message or command uses are not stored: address bits [5:0] of a request, response bits [47:32] (the slice field is added at the egress), command bits [68:64], far command bits [95] and [44:32], and metadata bits [83:64]. The slices tie the bits of their outputs that no command uses, and a register that kept one would have no constrained path. The trunks hold the inverted flit, because the kit's flip-flops have only an inverted output and each trunk bit feeds up to 16 lane multiplexers.

The storage set by the interface specification and by the depths above holds about 11,100 bits, and with the flow's mapping each stored bit costs about 2.5 cells (the flip-flop, its share of the read multiplexer and the inverter that the kit's QN-only flip-flops need). The largest part that the top chooses itself is the 3,970 bits of command buffers, which r5 needs at a 4-cycle loop. A 3-cycle loop, with the slice spending a credit in the cycle that it arrives at its pin register, would let 3 entries carry one command per cycle and save about 2,300 cells. Counting the command credit in 64-bit slots, so that a metadata write takes two, would halve the buffers for the same rate and save about 4,500 cells. Both need a change of the slice's credit counter and are not made.
