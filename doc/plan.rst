Gerygone-DCT design plan
========================

Gerygone-DCT is the tag controller of one HBM stack that the server SoC uses as a page-granular cache in front of DDR5 and CXL memory. The mesh sends it up to four lookups per cycle, one on each request link, and for each lookup the block answers hit or miss and sends the HBM accesses, metadata traffic and far-memory reads, fills and write-backs that follow. Data never passes through the block. There is one controller per stack and four on the die.

The block is built in two levels on ASAP7 with RVT and LVT cells only, at 800 MHz at the slow corner (SS, 0.63 V, 100 C). The tag slice ``dct_slice`` is hardened once and placed eight times (``u_slice0`` to ``u_slice7``). Each slice owns a tag cache of 256 sets of 4 ways in nine SRAMs, a fill tracker and the miss logic, and does one lookup per cycle. The top ``dct_top`` holds the four link inputs, the request and response crossbars, the command merge onto two HBM links and one far-memory link, the metadata steering and the APB registers. Everything runs on ``core_clk`` except the APB slave, which runs on ``apb_clk`` (100 MHz, asynchronous).

Ports, flit formats, registers and the outcome of each request are in the interface specification. The slice's pipeline is described in Slice design, the top's units in Top design, and the checked protocol models in Protocol models. This document gives the reasons for the rules, the sizes and budgets, the floorplan and the clocking.

Throughput
----------

The target is 3.5 lookups per cycle on the sustained workload, which the testbench's ``workload`` run measures. In that workload each of the four links is offered a request in every cycle that its credits allow, addresses are hashed, 70% of the requests are reads and 30% writes, the tag-miss rate (metadata reads per lookup) stays under 2% and the sector-miss rate (miss responses per lookup) under 5%. The run prints the rates that it measured next to the lookup rate, and a result is only valid together with them.

3.5 of 4 is 87.5%, which leaves little room for conflicts between links. With hashed addresses two of the four link heads often target one slice in the same cycle. If a slice took one grant per cycle, the loser would block its whole link behind it, and an idealized simulation of the arbitration alone gives about 3.27 lookups per cycle. The request crossbar therefore grants up to two requests per slice per cycle into the slice's input queue. The same simulation with two grants into a 4-entry queue gives about 3.9, before the slice's stalls (write-buffer cycles, empty cycles after installs and replays), and the queue has 6 entries to absorb those too. The slice still does one lookup per cycle, and the queue takes the burst.

The return path has the same trap. With one response queue per slice, a response waiting for a busy link holds up the responses behind it for the other links, and eight such queues carry only about 3.4 responses per cycle. Each slice therefore keeps one response queue per link and sends from any queue whose link has an egress credit.

HBM link 0 carries the commands of slices 0 to 3 and link 1 those of slices 4 to 7. At 3.5 lookups per cycle each link carries up to 1.75 access commands per cycle, counting every lookup as a hit, against its 2 slots (two 64-bit commands per flit). That leaves 0.25 slots per cycle for tag misses. In the worst case a tag miss costs 6 slots: the metadata read, the write-back of the displaced entry (2 slots), the fence and the registration write (2 slots). The highest tag-miss rate that a link can then carry is 0.25 / (1.75 x 6) = 2.4% of lookups, which is why the workload holds it under 2%. A found return with a changed entry costs 3 slots and would allow 4.8%. These counts leave out the reads that stale returns send again (see Eviction and the fence). A tag miss has no bounded wait, because each registration or bitmap write-back of its set while it waits sends its read again, and a stream of new pages in one tag set costs more slots than counted here.

The other links have more room. The far-memory link needs at most 0.18 demand reads, 0.18 fills and 0.07 write-backs per cycle at the workload's rates, 0.42 of its one flit per cycle, and the metadata return link about 0.39 messages per cycle (returns, fence-dones, write-back-dones and fill-dones).

Address mapping
---------------

The page number is split into a slice, a tag set and a 24-bit tag, and every frame of one HBM set belongs to one tag set of one slice (the interface specification, section Address mapping).

The slice hash is an XOR fold that does not use the three page bits that it is XORed into, which makes it invertible. A slice rebuilds the whole page number from its set, its tag and its slice number, and the tag word needs to hold only the 24 bits above the set. For example, page 0x4A5F3 has set 0xBE, tag 0x94, low bits 3 and fold 1, so it lives in slice 3 ^ 1 = 2, and slice 2 recovers the low bits as 2 ^ 1 = 3. Its HBM set is 0x4A2BE.

The HBM set index includes the slice and the tag-set bits. This removes the stale-victim hazard. A not-found return offers a victim frame from the same HBM set as the missing page, so the victim's page can only be cached in the tag set that the install is already reading. The install compares the victim with its four ways at no extra cost. Without this property a write hit to a cached page V would set a dirty bit in the map RAM only, a later miss could be offered V's frame with HBM's clean copy of V's entry, and V's dirty line would never be written back.

Tag cache and lookup
--------------------

Each lookup reads the four tag RAMs and the four map RAMs of its set together, with the footprint RAM at the request's footprint index. One lookup per cycle is therefore the limit of a slice. The tag word of a way holds the valid bit, the 24-bit tag, the 4-bit HBM way, the 2-bit rank and the "changed" bit, 32 bits in all, and the map word holds the 32-bit valid and dirty bitmaps. The four-way tag compare on the SRAM read data is the slice's critical path, together with the tracker's match and merge in S3.

Each SRAM write takes a cycle in which no lookup runs. Writes wait in a 4-entry write buffer, which merges writes to one set and forwards its data to the lookup of that set. To keep writes rare, the rank (replacement age) changes only at an install, so a hit writes an SRAM only when it sets the dirty bit of a clean line. For example, a stream of read hits writes nothing, a write hit to a clean line writes its dirty bit once, and further writes to that line write nothing. With the age updated on every hit, a slice needed about one write per lookup and the block fell to about 3.15 lookups per cycle.

Fill tracker
------------

The tracker has ``TRACKER_ENTRIES`` entries in flops, 10 by default. An entry holds one page's pending bitmap, and a page has at most one entry. A read miss fetches the demanded line and the predicted lines less those that are valid or pending, so a partial fill carries only lines that are neither present nor in flight. The merge of one request must be visible to the next request to the same page in the next cycle.

The page compares are made in S2 against the entries as they stand, corrected at the end of S2 for the operation in S3, and registered, so that S3 holds a match that counts every allocation, merge and retirement made while the request was in S1 and S2. Without the correction, sector misses to pages P, Q and P in consecutive cycles gave P two entries, because the second P was compared before the first P's allocation. A fill-done clears its pending bits in the same cycle that its valid bits enter the write buffer, which forwards them to S2, and S3 reads the write buffer again for its own set. Forwarding only what the buffer held during S2 was not enough, because a fill-done in S3 while a read of its page was in S2 cleared the pending bits at the end of that cycle while S2 registered the old valid bits, so in S3 the line was neither valid nor pending and would have been fetched again. The second read in S3 sees the fill-done's words, which entered the buffer at the end of that cycle. Slice design gives the cycle-by-cycle detail.

The entry count sets how many fills a slice can have outstanding, not its lookup rate. At 3.5 lookups per cycle a slice sees 0.44 lookups per cycle, and at a 5% sector-miss rate 0.022 fills per cycle. With a far fill latency of 400 ns (320 cycles, a CXL read and the HBM write behind it) that is 7 entries busy on average. The 16 entries first planned held bursts of more than twice the mean. The first synthesis with 16 came out far above the 25,000-cell estimate, with the tracker as the largest unit, so the specification takes 10, the smallest accepted size, which leaves 40% over the mean. When all entries are busy, a read whose fetch set is not empty and whose page has no entry is parked, and hits go on. With fills arriving at random and a fixed latency, the number of busy entries is close to a Poisson count, so 10 entries at a mean of 7 are all busy about 17% of the time, against 0.2% for 16. Reads then park, and after four of them the replay queue stops S1 and the slice's lookups with it. Ten entries therefore keep the lookup rate only while the fill latency stays under about 250 ns, where the mean is 4.5 and the tracker is full 2% of the time. The testbench's faster partners (see Queue sizes) keep about 1.2 entries busy, so its workload does not show this.

Parked requests
---------------

A request that cannot be decided yet waits in the replay queue and goes through S1 again later. A write to a line with a fill pending is parked until the fill is done, because the fill would otherwise overwrite the written line in HBM with the older data from far memory. Every later read or write to a line with a parked request is parked behind it, and a line's parked requests replay in arrival order. Without that rule a write to a pending line was parked and a read of the same line granted after it was answered from before the write. For example, take a write W and then a read R to line 5 of page P while line 5 is pending. W parks, R parks behind W, the fill-done arrives, W replays as a hit, and R then hits and sees W's data. Requests to other lines are not held up while the replay queue has room.

A replay keeps its queue entry until it is decided and parks again in place, a new request parks behind any entry of its line, waiting or replaying, and a replay waits only for older entries of its line. If a replay left the queue as it went to S1, a new request to the same line could find no parked request and be decided first, and a replay that parked again would fall behind a younger request of its line.

S1 takes a new request only while the replay queue has room for it and for all requests in S1 to S3 that hold no entry, and replays go ahead of new requests. Otherwise, with all tracker entries busy and the queue full, a request reaching S3 that had to be parked could neither be parked nor passed on, parked requests could not re-enter S1 behind it, and first the slice and then all links would stop.

Footprint prediction and training
---------------------------------

The footprint table has 128 entries of 32 two-bit counters, indexed by a hash of the PC and the line offset of a request (the interface specification, section Outcome of a request). A line whose counter is 2 or more is predicted and added to the fill while ``CONTROL.PREDICT`` is 1.

The table is trained at eviction, because a page's footprint is only known when the page leaves, with the victim's valid bitmap, at the footprint index of the request that brought the page in. That index has to survive for as long as the page stays in HBM, which is far longer than its tag-cache entry. The tag word has no room for its 7 bits. The registration write therefore stores the index in HBM metadata, and it comes back with the victim in a not-found message. Note that a predicted line becomes valid whether or not it is used, so training strengthens a prediction that has been made. Counters of lines that were not fetched decay.

Replacement
-----------

Replacement is first in, first out among the ways of the set that no tracker entry holds and no other install has reserved. A way held by a tracker entry has a fill in flight whose fill-done must find the entry, and a reserved way is the target of an install already under way. First-in-first-out order needs a write only at an install. While each tag set has at most one tag miss in flight, the order can be followed exactly from the ports, so the testbench's reference model predicts each eviction. With more, the order in which their returns install is free (the interface specification, section Ordering and collisions).

Each way's rank is kept in its own tag RAM, and an install rewrites the rank in all four ways, in one SRAM cycle because the four tag RAMs are written together. After the clear the ranks of ways 0 to 3 are 3, 2, 1 and 0. For example, the first install in a set takes way 0 and leaves the ranks 0, 3, 2, 1, and the next one takes way 1 and leaves 1, 0, 3, 2.

An install changes a tag, a valid bit and the ranks, and the requests behind it must see the change. S1 leaves the cycle after an install step empty, so that the next request reads in S2 with the install's words already in the write buffer and the tag compare does not have to wait for S3's write. Without that, a request to the installed page in S2 saw a tag miss for a page that was cached one cycle later, and a request to the evicted page hit a way that now held another page. S3 holds one operation at a time, which keeps an install from being decided together with a request, and a request decided one cycle before reaches the install through the same forwarding, since its tracker allocation marks its way as held and its dirty bit is in the words that the install reads. Otherwise the install could take a way whose update was in flight and lose it. Slice design, section Hazards, gives both mechanisms.

Tag miss and install
--------------------

A request whose page is not in the tag cache is parked in the replay queue, and the slice sends one metadata read for the page on its HBM link. It sends the read only once it has reserved one of its 4 install slots for the return. The hazard is a deadlock across the whole block. Without reserved slots, two tag misses to a set whose four ways are held by tracker entries sent two reads, the first return waited for a free way in the single install register, and the second return blocked the shared metadata FIFO. The fill-dones that would have freed the ways were queued behind it, and the metadata path of all slices stopped. With a slot reserved per read, a return always has somewhere to wait, and the fill-dones behind it are consumed.

A found return installs the page over the oldest free way. If the displaced entry has its changed bit set, its bitmaps are written back to HBM metadata (a write-back with ``register`` = 0). A clean entry costs no write, which keeps tag misses inside the HBM slot budget above.

Eviction and the fence
----------------------

A not-found return offers a victim frame F with its page V and HBM's copy of V's entry, and the slice replaces V by the missing page P in five steps (the interface specification, section Tag miss, install and eviction). Each step removes a hazard.

The victim is compared with the four ways first, because HBM's copy of V's entry is stale while V is cached. A cached V gives its own bitmaps and its way, and the install waits until no tracker entry holds V.

The way that P will take is then invalidated, and a fence goes out on the HBM link. Everything after it waits for the fence-done on the metadata link. An eviction's far write-back travels on the far-memory link and could otherwise overtake HBM accesses to F that were still queued on the HBM link. For example, a write hit to V line 3 is sent to HBM, and the far side then copies line 3 of F to far memory before that write lands, so far memory keeps the old data. After the fence-done all accesses to V that were sent before the invalidation is complete. Requests to V that arrive in the meantime are parked, and they replay after the install and miss the tag cache.

The far write-back of V's dirty lines then goes out, and the slice waits for its write-back-done, which the far side sends once it has read the lines out of F. The fence does not cover the write-back itself. Once P is installed, a write to a line of P that is neither valid nor pending is a hit and goes to F on the HBM link at once, and without the write-back-done it could land in F before the far side had copied V's line of the same offset, so V's far memory would receive P's data.

Last, the slice trains the footprint table with V's valid bitmap if V is a page, sends the registration write (``register`` = 1, with P's tag and footprint index and empty bitmaps) and installs P with empty bitmaps. The registration makes HBM's metadata name P as the owner of F. Without it F stayed registered to V, and a later metadata read for V was answered as found at F, whose lines now belong to P. The requests parked on P then replay.

Two more rules close the gap between a metadata read and the writes that change HBM's metadata. A slice works on one not-found return at a time, from the victim compare to the install, because two returns computed before either registration reached HBM can offer the same frame, and both installs would then take it. And a return is stale if the slice sent a registration or a bitmap write-back for the same tag set after the read that it answers. The slot then drops the return and sends the read again. For example, tag misses of P1 and P0 in one set both get not-found returns offering the empty frame F1. The first install registers F1 for P1, the second return is found stale when its install would start, and its second read is answered after the registration.

Queue sizes
-----------

Each size below is set by a credit round trip or by the rate that the queue must carry. The loop delays count one cycle for each register on the way, with the link partners taken to register their pins as the block does.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - queue
     - size
     - reason
   * - request link FIFO
     - 8 per link
     - The mesh credit loop is 5 cycles (credit register, partner in and out, input register, FIFO write). 3 more entries keep the link sending while a slice refuses grants.
   * - slice input queue
     - 6 per slice
     - The credit loop between the crossbar's counter and the queue is 4 cycles at one read per cycle. 2 more entries take a double grant in a cycle in which the slice cannot read.
   * - response credits
     - 4 per slice and link
     - A credit is held from the grant until the response crossbar has taken the response and reported it, 9 cycles for a hit without contention, while a hashed link needs about 0.11 grants per cycle in each slice. The rest cover requests parked on tag misses.
   * - slice response queue
     - 4 per link
     - Equal to the response credits, so a response always finds room and S4 never waits.
   * - egress entries
     - 2 per slice and link
     - The loop from the slice's output register through the response register and the egress entry and back on ``rsp_credit`` is 5 cycles, so a slice and link pair carries 0.4 responses per cycle, and a slice 1.6 over its four links. A link whose requests all go to one slice is held to that 0.4, and its 4 response credits are then each held about 10 cycles.
   * - metadata FIFO (top)
     - 4
     - The partner's credit loop of about 5 cycles gives 0.8 messages per cycle against about 0.39 needed. Each message is consumed at once, and the FIFO does not block.
   * - metadata entries (slice)
     - 2 per slice
     - About 0.5 messages per cycle for each slice against 0.05 needed.
   * - install slots
     - 4 per slice
     - They bound the metadata reads in flight (the 2-bit slot field), see below.
   * - replay queue
     - 8 per slice
     - Up to 4 entries are held back for the request entering S1 and those in S1 to S3 that hold no entry, so 4 requests can be parked, one per install slot, before S1 stalls.
   * - tracker
     - 10 entries
     - 7 are busy on average at 5% sector misses and a 400 ns fill latency. The accepted range is 10 to 16, and the 16 first planned gave way to the cell count (see Fill tracker).
   * - write buffer
     - 4 per slice
     - At about 0.2 writes per cycle and 0.56 free SRAM cycles per cycle the buffer is more than 4 deep in under 1% of cycles, and a full buffer costs one lookup cycle.

The install slots bound the tag-miss rate that a slice can sustain. We take an HBM metadata latency of 200 ns (160 cycles) from a metadata read to its return, the same from a fence to its fence-done, and the same from a far write-back to its write-back-done, since the far side has only to read the lines out of HBM. A found return holds its slot for about 160 cycles, and 4 slots then sustain 4 / 160 = 0.025 tag misses per cycle per slice, 5.7% of its 0.44 lookups per cycle. A not-found return holds its slot for the read, the fence and, if the victim has dirty lines, the write-back, about 480 cycles, and a slice works on one at a time. A slice therefore sustains about one not-found return per 480 cycles, 0.5% of its lookups (0.7% with clean victims). The workload's tag-miss budget holds only while fewer than about 0.5% of lookups bring in a page that HBM does not hold.

The testbench's link partners answer sooner (HBM after 24 cycles, fills after 30 to 80) to keep its runs short, so its workload loads the install slots and the tracker less than the latencies above would. The slice's HBM and far-memory output queues and the command merge's buffers are sized in Slice design and Top design.

Hit latency
-----------

The requirement is at most 10 cycles from the flit at the request pins to the response at the response pins, on a tag-cache hit without contention. The first count was 8 to 9 cycles. Counted from Top design, section Hit latency, and Slice design, the path has 8 registers: the link pin register and the trunk register in the top, the slice's lane register and its stages S1 to S4, and the top's egress register. The link FIFO and the egress queue pass a flit straight through when they are empty, since each would otherwise add a cycle. That leaves 2 cycles of margin, one of which a register on the longest trunk or at the egress would take if the layout needs one. The layout needed the one at the egress: after the clock trees of runs tb06 and tb07 the response paths from the slices of column 3 missed setup by up to 147 ps, so the top registers each slice's response on its way in (Top design, section Timing), and the count is 9 cycles with 1 of margin. The ``latency`` run of the testbench measures the figure (see the README).

Floorplan
---------

The sizes start from the kit's macro LEFs and an estimate of the standard-cell area, which the first synthesis has since replaced.

=========================  ====================  =============  =========  =========
SRAM                       kit macro             size, um       area, um2  per slice
=========================  ====================  =============  =========  =========
tag, 256x32 1RW            fakeram7_256x32       8.36 x 42      351.1      4
map, 256x64 1RW            fakeram_256x64        16.72 x 42     702.2      4
footprint, 128x64 1R1W     fakeregfile_128x64    8.36 x 33.6    280.9      1
all macros of a slice                                           4,494      9
=========================  ====================  =============  =========  =========

The slice was first estimated at 25,000 cells. At an average ASAP7 cell area of 0.13 um2 (about 9 placement sites of 0.054 x 0.27 um), with 23% of the cells scan flip-flops of 0.36 um2 (SDFHx1, about 5,700 from the widths of the tracker, queues and pipeline registers) and the rest gates of about 0.065 um2, that is 3,250 um2 of standard cells. With the macros it came to 7,744 um2, which needs 14,340 um2 of core at 54% utilization and gave the planned outline of about 136 x 110 um. The first synthesis with scan flip-flops, still with 16 tracker entries, placed 10,779 um2 of cells and macros, 6,285 um2 of them standard cells, almost twice the estimate. At 54% that needs 19,960 um2 of core, and at the planned aspect ratio of 1.24 the slice is now 159.25 x 131.49 um on the site and row grid. The 10-entry tracker leaves it below 54% until the outline is taken again from a synthesis with 10 entries. Its core, inside margins of 1.08 um at the sides and 2.16 um (eight rows) at the pin and back edges, is 157.09 x 127.17 um.

The slice's pins are all on its spine edge, the north edge as the slice is drawn, grouped by interface in the same order as the top's trunks (requests, responses, HBM commands, clock, metadata, far-memory commands, control, test). The 634 pins stand on M5, three tracks (0.144 um) apart with two more tracks between groups, which takes about 92 um of the edge, and the sequence is shifted so that ``core_clk`` falls at the centre. The SRAMs stand in two rows along the back (south) edge, all in R0. Each way keeps its tag RAM and its map RAM side by side, because the way that the tag compare selects picks that way's map word. Ways 0 and 1 fill the back row, and ways 2 and 3 the row in front of it, with the footprint RAM at its east end nearest the tracker and the decision logic. Each macro has its pins on its west edge on M4, so a channel of 6 um under a soft blockage opens west of each one, with room for the pin buffers and the hold buffers that the fakeram pins need. The back row is then 2 x (8.36 + 6) + 2 x (16.72 + 6) = 74 um wide and the front row 89 um, and the two rows, 42 um each on a 2.16 um grid, take 85 um of the height. The lookup and decision logic fills the band of about 42 um between the front row and the pin edge and the area east of the rows, 83 um and 68 um wide.

The top is close to 2:1. The slices stand in two rows of four, with the upper row mirrored (MX) so that every slice faces the spine with the same pin order. Column k (0 to 3, west to east) holds ``u_slice<2k>`` in the lower row and ``u_slice<2k+1>`` in the upper row, so HBM link 0 serves the two western columns and link 1 the two eastern ones. The top's outline follows from the slice's, and the synthesized slice makes it larger than planned.

===========  ===============  ===============  =====================================================================
dimension    planned          synthesized      derivation
===========  ===============  ===============  =====================================================================
slice        136.08 x 110.16  159.25 x 131.49  54% utilization, above
width        594              687              10 + 4 slices + 3 x 10 + 10: channels of 10 um, and margins of 10 um for the port buffers and, on the west, the clock trunk
height       300.24           343              10 + 2 slices + 60 + 10: two slice rows and the spine, with the same margins
spine        60               60               from its trunk count, below
===========  ===============  ===============  =====================================================================

The RTL is frozen from commit 27882c4 on, and a change to it after that needs a reason from a report, a review or a failing test. At the floorplan the frozen slice's cells, taps and macros fill 53.3% of the current core (the floorplan target check). At exactly 54% the core would be 19,718 um2, or 156.38 x 126.36 um at the aspect ratio of 1.24, and the slice 158.46 x 130.68 um with its margins. That is 0.8 um narrower and 0.8 um lower than the current slice, less than one step of the SRAM rows' 2.16 um grid, so the current outline is kept as the final one, together with its floorplan, pin order and the top's placement. The final die outline of ``dct_top`` follows from it with the channels, margins and spine above, and is the goal for the layout of the frozen RTL.

===========  ==================  =====================================================================
dimension    final (frozen RTL)  derivation
===========  ==================  =====================================================================
slice        159.25 x 131.49     53.3% at the floorplan, within a grid step of 54%
width        686.99              10 + 4 x 159.25 + 3 x 10 + 10, on the 0.054 um site grid
height       343.17              10 + 2 x 131.49 + 60 + 10, on the 0.27 um row grid
area         0.2358 mm2          686.99 x 343.17 um
===========  ==================  =====================================================================

All dimensions are in um. The spine's height is set by routing, not by its cells. The top can cross a slice only on M7, which is vertical, and all horizontal trunks therefore stay in the spine: about 400 wires for the request trunks, 300 for responses, 280 for HBM commands, 130 for metadata, 100 for the far-memory chain, and the APB, event and control wires, some 1,300 in all. The technology LEF gives the horizontal pitches as 0.036 um on M2, 0.048 um on M4 and 0.064 um on M6, and the platform's track pattern places 7 M2 tracks in each 0.27 um cell row. The spine thus has about 26 + 21 + 16 = 62 horizontal tracks per um of height. We give the trunks 35% of them, because the spine's cells route on the same layers and each trunk drops to the pins of eight slices through vertical wires and vias. That needs 1,300 / (0.35 x 62) = 60 um. The vertical layers have pitches of 0.036 um (M1 and M3), 0.048 um (M5) and 0.064 um (M7), and M8 and M9 0.080 um. Between the margins the spine is 667 x 60 um, 40,000 um2, and the top's synthesized size (Top design, section Size), about 43,000 cells or some 5,600 um2 at 0.13 um2 a cell, fills a seventh of it.

.. list-table::
   :header-rows: 1
   :widths: 22 8 60 10

   * - interface
     - edge
     - placement
     - pins
   * - request links 0 to 3
     - south
     - under the two western columns, near the mesh stop, on M7 and rising over the lower row
     - 392
   * - response links 0 to 3
     - south
     - interleaved by link with the request pins
     - 200
   * - HBM command link 0
     - north
     - above the west half, on M7 and rising over the upper row
     - 130
   * - metadata return
     - north
     - at the centre, on M7
     - 130
   * - HBM command link 1
     - north
     - above the east half, on M7
     - 130
   * - far-memory commands
     - east
     - at the height of the spine, on M6
     - 98
   * - APB3, ``apb_clk``, ``apb_rst_n``
     - west
     - upper half of the spine's height, on M6
     - 83
   * - test
     - west
     - lower half of the spine's height, on M6
     - 18
   * - ``core_clk``, ``core_rst_n``
     - south
     - at the southwest corner, 3 to 7 um from the west edge, on M7
     - 2

The slices route on M1 to M6 and carry their supply on M6 straps. The top routes signals on M1 to M7, and M8 and M9 carry a power mesh. The mesh is fed from bumps at a 50 um pitch for each rail, the two arrays offset by half a pitch in both directions, which gives 91 VDD and 72 VSS bumps over the synthesized outline. It reaches each slice's M6 straps through M7 stripes laid over the slices between the signal wires that cross them.

Power and IR drop
-----------------

The static drops of the two levels add, and the 2% limit for each rail is shared, with 0.5% inside a slice, from its M6 straps to its cells, and 1.5% in the top's grid, from the bumps to the slice straps and the spine's cells. At the typical corner's 0.7 V that is 3.5 mV and 10.5 mV. For the IR analysis each SRAM is charged with 2.0 mW for a 256x64 and 1.2 mW for a 256x32 or the 128x64 at 800 MHz, 14.0 mW per slice and 112 mW for the block. The standard cells' share comes from the activity of the ``workload`` run, and the figures are in the README. The SRAM models are typical only, which makes the SRAM part of each power and IR figure an estimate.

Clocks
------

``core_clk`` enters at the southwest corner, where the mesh stop and the SoC clock spine arrive. Every register of the block, in the slices and in the top, receives it through sixteen stages: an inverter pair at the corner pin, ten inverters of a trunk that ends at one tap per slice column, and four stages of a leaf tree below the tap. The slices' trees and the top's are built of the same cells, with the same number of stages, on the same layers, so that their delays move together between corners. Functional and shift mode use the same tree. In shift ``scan_en`` only holds the clock gates open through their test enable, and the figures in this section hold in both modes.

The specification limits the insertion delay to 595 ps from the corner pin, to match the neighbours, and the skew to 100 ps across the block. We hold all registers and SRAM clock pins of both levels in a window of 100 ps that ends at the limit, 495 to 595 ps at SS, and in 360 to 460 ps at FF. The port budgets count from the mean clock arrival at the block's registers, and a neighbour's budgets count from its own. A block that clocked earlier than neighbours built to the same 595 ps would lose the difference on every input from them and take it from their hold on every output, unless the SoC delayed the clock at this block's corner pin alone. The trunk and the slice trees reach the registers in 465 to 530 ps at SS, and the inverter pair at the corner pin adds the 44 to 45 ps that bring them into the window. The pair is common to every register and changes neither the skew nor the slack of any path inside the block. By the budgets below the mean arrival, from which the port budgets count, is about 542 ps at SS and 411 ps at FF. If a neighbour's mean arrival differs from these, a path across the boundary gains or loses the difference.

Trunk
~~~~~

The trunk runs up the west margin on M7 to the spine's centre line, along it on M6 to the spine's centre, and from there as a balanced tree on M6 to the middle of each half and on to one tap per column, midway between the facing clock pins of the column's two slices. The middles of the halves fall on the channels between columns 0 and 1 and between columns 2 and 3. The root pair stands ahead of it at the corner pin, and its wire runs up the west margin beside the trunk's first leg and back.

=========================================================  ===========  =====  ======
segment                                                    length (um)  layer  stages
=========================================================  ===========  =====  ======
root pair, up the west margin and back to the corner       130          M7     2
foot of the west margin to the spine's centre line         171.3        M7     2
along the spine's centre line to its centre                339.6        M6     4
centre to the middle of each half                          169.3        M6     2
middle of a half to a column tap                           84.6         M6     1
column tap to each of the two slice pins                   30.1         M7     1
corner pin to any slice pin                                924.9               12
=========================================================  ===========  =====  ======

Each path from the corner pin to a slice pin has these lengths and the same twelve stages, all INVx13 (the largest LVT inverter), about 85 um apart in the trunk and 65 um apart in the pair. The eight slice pins therefore see the same delay but for routing detours. All trunk wires carry a rule of minimum width and double spacing. At the centre and at the middle of each half one inverter drives each branch, and the last stage of each column drives two tap inverters, one for the column's two slice pins and one for the top's trees of the column, so that all branches carry the same load. The trunk's cells and nets are placed by the clock-tree hook and kept out of repair, so that each net keeps its layer and its rule. An even number of inverters keeps the clock's polarity, and the alternating edges keep its duty cycle.

The ten trunk stages may take at most 300 ps at SS to each slice pin, late derate and the port's drive included. Over 795 um that is 0.377 ps/um, with the port's drive and the tap's load counted in. The first trunk was far from this. Its placement estimates gave 0.49 ps/um (390 to 395 ps with an INVx13 every 100 um on the platform's average clock wire), and the routed top of run tb04 reaches its slice pins at 452.5 to 498.3 ps at SS, 0.57 to 0.63 ps/um. There the vertical leg is one unbuffered wire on M3 (56 ps of wire delay and 170 ps of slew at the first inverter), repair after the tree replaced the trunk's inverters and their new nets lost the rule, and two spine segments run 40 to 49 um on M4. The 262 ps that the global route of run tb03 reported for the slice pins was the least latency of a session with both corners loaded, which is the fast corner's early arrival. The routed top gives 275.8 to 306.2 ps for that figure, and it says nothing about SS.

The technology allows only widths of 0.032, 0.16, 0.288, 0.416 and 0.544 um on M6 and M7, and 0.018, 0.09 um and up on M3. A wire of double width is therefore legal on none of the trunk's layers. It would gain nothing either, because sign-off's extraction has one wire width per layer and charges a wider wire the resistance of a minimum-width one (31.7 ohm/um on the first trunk's M3 leg against 32.3 ohm/um on ordinary M3 nets). The lower capacitance comes from the spacing alone (0.075 against 0.152 fF/um), and the double spacing leaves the tracks beside each wire empty. The first top's rule doubles the width as well, and it is to become a rule of spacing only. We take 14 ohm/um and 0.09 fF/um on M6 and M7, vias included.

The stage delays below come from the kit's LVT tables with the cells at 0.88 of their delay into the whole load and the wires at 0.82 of their Elmore delay, the two factors that reproduce the routed first trunk's 452.5 ps. An INVx13 stage on 85 um then takes 24 to 32 ps at SS, about 17 ps of cell and 11 ps of wire, with 34 to 45 ps of slew at its end. Ten stages come to about 293 ps (0.37 ps/um), of which 13 ps are the port's drive into the first inverter and 32 ps the tap into two slice pins of 14.1 fF each. That leaves only about 7 ps. The trunk is the tightest budget of the block, and the window keeps 20 ps above the budgets for it. Larger cells do not help. With the wire's capacitance this low the next stage's input dominates, and BUFx24 or CKINVDCx20 repeaters come out slower in the same estimate. A BUFx16f at the entry and at each tap gives the same 293 ps, its lighter load on the port paying for its inner stage.

The 14.1 fF of each slice pin is the clock pin's capacitance in the first slice's routed timing view. The slice's tree builder places its root buffer in the middle of the register area, not at the pin, and the pin carries the wire to it. In run be06 the root BUFx12f stands 61 um south of the pin, and the pin's load is 12.8 fF at placement, 2.26 fF of it the buffer's input.

The root pair is two more INVx13, each on 65 um of the trunk's wire, and it takes 44 to 45 ps at SS and 36 to 37 ps at FF in the same estimate, with at most 32 ps of slew. Built of the trunk's own cells and wire, it keeps the trunk's ratio between corners, which a chain of small delay cells would not. The port drives the pair's first inverter, the same load as before, and its 13 ps stay in the trunk's figure.

The first build of this trunk on the placed top (t05, placement estimates, one corner a session) reaches the slice pins 399.4 to 405.5 ps after the corner pin at SS, 65.7 ps of it in the pair and the port's drive, which is about 100 ps over the figures above. The stage model is optimistic. The timer gives 26 to 33 ps for a plain stage of 85 um and 40 to 43 ps for a stage that drives a branch, and the 0.09 fF/um is not reached on M6, where the kit's extraction rules give about 0.13 fF/um even with no neighbour (the estimate uses that figure, from the first top's double-spaced clock nets on M6). The registers then lie at 599.6 to 642.5 ps at SS, so the build leaves the pair out (``TOP_ROOT_PAIR`` in the top's back-end settings), which should move every register some 50 ps earlier and into the window. The trunk's FF to SS ratio came out at 0.767 to 0.769 in the same estimate. The table above and the budget below still give the trunk as first planned, and the routed top is to give the figures that replace them.

Slice tree
~~~~~~~~~~

The slice's tree starts at its clock pin, at the centre of the spine edge, and must reach each register 180 to 230 ps later at SS, a spread of at most 50 ps, from the sharp edge that the trunk's tap gives the pin. The slice is 159.25 x 131.49 um. Its 8,124 flip-flops stand in the band between the front SRAM row and the pin edge and in the area east of the rows. Of these, 6,264 sit behind clock gates (109 gates in the netlist, with 16 to 129 registers each), and 1,860 are free. The floorplan keeps no register out of the area beside the back SRAM row, whose far corner is 208 um from the pin, counted along x and y, and the tree is planned for that reach. Run be06 places 1,084 registers beside the back row and its farthest 163 um from the pin.

The clock gates stand at the leaves of the tree. Each gate is cloned, one clone for each cluster of at most 16 of its registers within 30 um of half perimeter, and a clone drives its cluster directly with no buffer below it. A clone is an ICGx3 for up to 6 registers, an ICGx4 for up to 11 and an ICGx5 for up to 16, so that a leaf's delay varies little with its load. All three need about 50 ps of enable setup at SS, like the ICGx2, while the DC variants need about 90 ps. A gate then sees its clock one gate delay and a short wire ahead of its registers, 45.3 ps on average at SS in run be06 (23.4 to 55.2 ps), and its enable loses only that much of the cycle. In the first slice (run be05) the buffers below the gates put each gate 70 to 112 ps ahead of its registers. The free registers hang in clusters of the same size on BUFx3, BUFx4f or BUFx6f leaf buffers, sized the same way, and each SRAM clock pin has a BUFx12f beside it, fed from the input of the nearest free leaf buffer so that it stands at the level of the leaves.

In run be06 that makes 512 gate leaves (the 109 gates and 403 clones), 132 leaf buffers and 10 SRAM buffers. The tree builder works on the clock port's net alone, with the gate leaves and leaf buffers as its 644 sinks, in clusters of 12 within 40 um, with buffers at most 50 um apart and a choice of BUFx8, BUFx12f and BUFx16f. The tree routes on M5 and M6 with no rule. The table gives be06 at placement at SS, with a 40 ps edge at the pin as the tap gives it.

======  =================================================  =====  ======================  ==================  ==============
level   cells                                              count  fanout                  arrival (ps)        worst slew (ps)
======  =================================================  =====  ======================  ==================  ==============
root    BUFx12f, 61 um south of the pin                    1      4                       6.6                 59.9
first   BUFx16f                                            4      about 14                49.8 to 51.6        44.0
second  BUFx16f                                            55     12 leaves for most      101.9 to 124.5      109.0
leaf    ICGx3, ICGx4, ICGx5, BUFx3, BUFx4f, BUFx6f, and    654    at most 16 registers    146.8 to 186.2      91.4
        BUFx12f at the SRAMs
sinks   flip-flops and SRAM clock pins                     8,133                          170.4 to 231.0      48.5
======  =================================================  =====  ======================  ==================  ==============

Arrival and slew are those at the inputs of each level, with the late derate. At global route the registers come 195.5 to 268.0 ps after the pin at SS (mean 233.8, 1st to 99th percentile 206.7 to 262.9) and 114.8 to 175.7 ps at FF, with the slice's own BUFx4 driving the pin as its clock report does. That driver adds 19 ps at SS and 8 ps at FF against a sharp edge (189.5 to 250.0 ps against 170.4 to 231.0 ps at SS at placement). In the top the tree therefore takes about 176 to 249 ps at SS. It misses the budget by 19 ps at its latest registers and 4 ps at its earliest, and its spread of 72.5 ps is 22.5 ps too wide. The tree is to change, not the budget. With this tree and the root pair the latest register would come 594 ps after the corner pin, and the pairwise skew (section Budget below) would reach 116 ps. Much of the spread lies where the tree builder does not look. Its sinks are the leaves' inputs, which it holds within 32 ps, and the leaf stage adds 23 to 55 ps below them. The SRAM buffers hang up to 60 um from the leaf buffer whose input feeds them, and at placement an SRAM clock pin is the latest sink. In the slice's own clock report, with its BUFx4 at the pin, the budget reads 199 to 249 ps at SS and 116 to 163 ps at FF.

Leaf trees of the top
~~~~~~~~~~~~~~~~~~~~~

The top's 12,984 registers hang on separate trees from the column taps. They have the slice tree's four stages, cells, leaf clusters and layers, so that they track the slices across corners, and the top's 146 clock gates are cloned at the leaves in the same way. A column's tree covers the spine and the channels from the middle of one column pitch to the next, at most 115 um from its tap, while a slice register can stand 238 um from the tap, 30 um to the slice pin and 208 um beyond it. The shorter wires make the top's trees about 40 ps faster at SS before balancing: about 20 ps for a reach of 193 um, 13 ps for the far corner beyond it and 7 ps for the wire from the slice pin to its root. The tree builder takes that up with wire and with its BUFx12f and BUFx16f stages. No chain of small delay cells balances them. The first top padded its spine registers with BUFx2 chains, which keep 0.58 of their SS delay at FF against 0.63 to 0.67 for the first slice's tree, and so left the spine about 40 ps early at the fast corner.

The port registers form groups of their own and stand at their pins, in clusters of at most 16 on the same kind of leaves. Sign-off counts 1,018 of them. The south group holds the request link pin registers and the response egress registers under the two western columns, the north groups hold the HBM command registers above each half and the metadata pin registers at the centre, and the east group holds the far-memory link at the east end of the spine. A group's tree starts at its column's tap with the same four stages. For the south and north groups the first stage, a BUFx16f, drives a feed straight across the slice row on M7 under the trunk's rule, 166 um to the margin, and for the east group it drives along the spine on M6. The other three stages spread the clock along the edge.

The metadata group sits at the centre of the north edge, above the channel between columns 1 and 2, and the nearest tap, that of column 1, is 84.6 um away along the spine. Its first stage, a BUFx16f at that tap, drives along the spine on M6 to a second BUFx16f at the spine's centre, which drives the feed north through the channel on M7. One net from the tap to the edge would be 251 um long and end in about 108 ps of slew at every corner, while the two nets end in 23 and 54 ps at SS. The group's 130 pin registers fill nine leaves, which one more stage of BUFx16f can drive, and the group keeps four stages like the others.

Each group is balanced to within 30 ps of the mean clock arrival from which the port budgets count, at SS and at FF, half of sign-off's port-register skew limit of 62.5 ps. In the first top the link registers of ``gen_link[3]`` sat at the end of an unbuffered feed whose root saw 356.7 ps of slew, and they came 130.3 ps after the mean.

The top is balanced to the slices' real insertion, which the slice's routed timing view of each corner gives as the least and greatest clock-tree delay of its clock pin. Each view is written in a session of its own, because with several corners loaded the fast view takes the slow corner's clock-to-output. At SS the top's registers are balanced so that their mean arrival equals the slice pins' arrival plus the mean of the view's two figures, and the same is checked at FF with the FF view.

Clock slew
~~~~~~~~~~

Sign-off limits the clock slew at the register clock pins to 60 ps at TT. A leaf's slew comes mostly from its driver, which at TT gives 0.66 (ICGx4) to 0.68 (BUFx8) of its SS slew in the kit's tables. The part that wire adds is the same at all corners, because ASAP7 has one set of extraction rules. 60 ps at TT therefore allows about 90 ps at SS where the driver sets the slew, but only 60 ps where the wire does. We build all clock pins of both levels, in the trunk, the trees, the gates and the registers, to 60 ps at SS, which leaves the registers near 40 ps at TT. Both levels' constraints are to carry it as their clock-path transition limit. Neither does yet, and until then the own clock check reports the worst slew without judging it.

The leaves of at most 16 registers within 30 um keep every register clock pin of run be06 at or under 48.5 ps at SS at placement. Other clock nets are held to about 100 um between cells (about 45 ps at the end of 100 um after an INVx13). The only longer nets are the port groups' feeds across a slice row, where no cell can stand, and they reach about 54 ps under the trunk's rule. The slice tree above its leaves does not meet the rule yet. At placement its second level sees up to 109 ps at SS, fed by first-level nets that each carry 11 to 15 buffers, and its SRAM buffers see up to 91 ps. The first top's worst register clock pin, 91.7 ps at TT, was at the end of the unbuffered feed of ``gen_link[3]``.

Budget
~~~~~~

Skew is taken as the block's own clock check measures it on the final files of both levels. At each corner and mode it is the latest late arrival of the rising edge of ``core_clk`` at any register or SRAM clock pin less the earliest late arrival, with the constraints' late derate of 1.05 on every cell and net of the tree. That is the spread in the table. It is not the pairwise skew that STA reports for two registers, which takes the earlier register's early arrival (0.95 in place of 1.05, or 0.905 of its late figure) and gives back the common part of the two paths as CRPR credit. Two registers in different halves of the block share only the root pair, the port's drive and the trunk's first six stages, about 223 ps late at SS and 183 ps at FF. Their pairwise skew is the spread plus 0.095 of the earlier register's arrival beyond that common part, 66 + 0.095 x (509 - 223) = 93 ps at SS and 86 ps at FF for the budgets. We hold the budgets to both measures, and the pairwise one is the tighter.

==================================================  ===========  ===========  ==============
part                                                SS (ps)      FF (ps)      FF to SS
==================================================  ===========  ===========  ==============
root pair at the corner pin                         44 to 45     36 to 38     0.80 to 0.84
corner pin to the slice pins (trunk)                285 to 300   234 to 252   0.82 to 0.84
slice pin to the slice's registers                  180 to 230   108 to 155   0.60 to 0.675
slice registers                                     509 to 575   378 to 445
top registers, tap to register as in a slice        509 to 575   378 to 445   0.60 to 0.675
port registers, within 30 ps of the mean            512 to 572   381 to 442
window for all registers                            495 to 595   360 to 460
margin to the window, below and above               14 and 20    18 and 15
spread of late arrivals, against the 100 ps skew    66           67
worst pair with early derate and CRPR credit        93           86
latest register, against the 595 ps insertion       575          445
==================================================  ===========  ===========  ==============

The trunk keeps about 0.82 of its SS delay at FF, and we budget 0.82 to 0.84. An INVx13 keeps only 0.61 to 0.66 of its cell delay, but the Elmore delay of its wire grows to 1.13 of the SS figure, because the next INVx13's input rises from 7.19 fF at SS to 8.68 fF at FF while the wire's resistance and capacitance stay the same. Ten stages take 264.5 to 266.3 ps at SS and 218.1 to 219.2 ps at FF before the port's drive and the derate. The inverters of the routed first trunk kept only 0.54 because their slews were near 170 ps, and even at 160 ps the tables give about 0.60 for the cell alone. The ratio is to be measured again on the routed trunk. The root pair, built the same way, keeps about the same. The slice tree keeps 0.60 to 0.64 in run be06 at placement from a sharp edge (102.2 against 170.4 ps at its earliest register and 146.7 against 231.0 ps at its latest), 0.59 to 0.66 at global route with the slice's own driver, and 0.625 to 0.669 in the first slice's routed views. We budget 0.60 at the earliest register and 0.675 at the latest, and the top's trees, built the same way, keep the same. Because the trunk and the pair are common to all registers, their ratio moves the whole block and not the skew. Nothing limits the insertion at FF, and the FF window only has to hold every register within 100 ps. Both windows hold with at least 14 ps to spare, and the latest register stays 20 ps under the insertion limit at SS.

APB clock
~~~~~~~~~

``apb_clk`` enters on the west edge and drives only the APB slave at the west end of the spine, whose 50 flip-flops hang on a small tree of their own. That tree is built to the same 60 ps of slew at every pin at SS. Its insertion has no limit, because the APB budgets count from its own mean arrival (54.8 ps at SS in the first top). Control, status and the event counters live in the core domain, and the APB slave reaches them by a request and acknowledge handshake. The address, write data and read data are held stable from before the request is raised until after the acknowledge is seen, so only the request and acknowledge pass through two-stage synchronizers. The held data are bounded by a maximum delay of one ``core_clk`` period with no hold check. A third crossing, the core-ready flag, tells the APB side that the core domain is out of reset. The raw ``core_rst_n`` clears it at once, and it returns through a synchronizer on ``apb_clk`` once the core domain has left reset. After a core reset the core end waits until it has seen the request low once before it accepts one, because a request still high from before the reset belongs to an access that has already ended with an error. Top design gives the detail.

In shift the slave's flip-flops lead chain 0, and the lockup latch ``scan_lockup_0``, a DLLx1 on the clock of the last of them, passes the chain on to the first ``core_clk`` flip-flop. The latch is open while ``apb_clk`` is low. It closes at the rising edge and opens again only at the falling one, half a shift period later. The ``core_clk`` flip-flop behind it therefore samples the value from before the edge, although it clocks some 450 to 520 ps after the ``apb_clk`` flip-flops. Without the latch, or with one open while ``apb_clk`` is high, it would take the new value. This holds while the tester keeps the edges of the two shift clocks within about 4.5 ns of each other. The shift constraints treat the two clocks as asynchronous and leave this path without a hold check.

Slice port budgets
------------------

Every slice input is registered at the pin and every output comes from a register, so the slice's side of a boundary path is one register and its pin buffer. The exception is ``core_rst_n``, which comes from its column's reset register in the spine and fans out inside the slice to its registers and the clock-gate enables. Its tree of about six buffer levels fits the same budget. The top's side holds the long wires. A request lane runs from the trunk register at the west end of the spine through the trunk and the lane multiplexer to the pins of a slice in column 3, about 520 um in the planned outline and 600 um in the synthesized one, and responses and commands travel back the same way. We therefore give the top most of the period.

==============================  ======  =======================================================================
budget                          ps      derivation
==============================  ======  =======================================================================
clock period                    1250    800 MHz
setup uncertainty               40
slice input arrives             750     after the mean clock, for the top's clock-to-output, trunk and lane multiplexer (about 490 ps planned, 530 ps synthesized, at 0.5 ps/um)
slice input register            460     1250 - 750 - 40, for the pin buffer and setup (about 100 ps)
slice output required           750     before the next edge
slice output register to pin    500     1250 - 750, for clock-to-output and the pin buffer (about 120 ps)
top, slice pin to register      710     750 - 40, for the route to the egress, a merge stage or a credit counter
==============================  ======  =======================================================================

Both sides keep more than 200 ps of margin, and the split is the same for all pins, so one timing model of the slice serves all eight places. Budgets count from the mean clock arrival at the registers, which the top's balancing keeps within the skew limit.

Resets
------

A reset of ``core_rst_n`` alone clears all core-domain state, drops the requests in flight, holds all link outputs idle and returns no credits. The SoC resets the link partners together with it. The SRAMs are not reset, so after reset each slice writes invalid entries with the initial ranks to all 256 tag sets and clears the footprint table, which takes 256 cycles, and only then returns its credits. Without the clear a lookup after power-up or after a core reset alone could hit a random or old entry, and an install could write a random entry over real HBM metadata. The SRAM models power up unknown, so that a missing clear shows in simulation. Every clock gate has the synchronous reset ORed into its enable. Otherwise a tracker entry behind a closed gate would keep its page through a reset, and later misses to that page would wait for a fill that never comes.

From the start of a core reset until the core domain has left it, every APB access ends with ``apb_pslverr``, except one whose ``apb_pready`` is already high when the reset starts. A reset of ``apb_rst_n`` alone clears only the APB slave and its end of the handshake, and traffic goes on. Both resets together clear both domains, in either order.

We require each domain to leave reset with every register holding a defined value, the synchronizer stages included, so that the first cycle after a reset does not depend on the state before it. The synchronizers carry no reset of their own and become defined only when a defined value has passed through them. Both resets assert asynchronously at their reset synchronizers, and each synchronizer holds its domain in reset for two more edges after the pin rises. The worst case is both resets together from an unknown start.

.. list-table::
   :header-rows: 1
   :widths: 14 68 18

   * - reset
     - what it must clear
     - minimum
   * - ``core_rst_n``
     - The top's column and unit reset registers take one edge and the slice's registers, gated ones included, a second. The top's buffer entries, which load zeros from their cleared sources while their clock gates are open in reset, are zero after the third. The core end of the APB handshake leaves reset three edges after the pin rises (two in the synchronizer, one in its unit register), and by then its request synchronizer must hold a defined value. The APB request is defined from the first ``apb_clk`` edge of the APB reset, up to 10 ns or 8 ``core_clk`` cycles after the pins fall, and two ``core_clk`` edges later it has passed the synchronizer. The pin must therefore be low for 8 + 2 - 3 = 7 cycles.
     - 8 ``core_clk`` cycles
   * - ``apb_rst_n``
     - The slave's registers take one edge. The acknowledge synchronizer and the core-ready flag's synchronizer are defined two edges after their inputs, which the core domain's registers provide within three ``core_clk`` cycles even when both resets start together, so by the third ``apb_clk`` edge. The slave leaves reset two edges after the pin rises, so the pin must be low for 3 - 2 = 1 cycle.
     - 4 ``apb_clk`` cycles

The specification's lengths keep one ``core_clk`` cycle and three ``apb_clk`` cycles over these counts as margin. A shorter core reset is harmless to the handshake itself, because the core end ignores a request that was already high when it left reset, but the first cycles after it would start from unknown synchronizer values. The SRAM clear starts when the core reset is released, and the first credit appears about 260 cycles after ``core_rst_n`` rises.

Scan
----

The design is full scan with clock gating throughout. Every flip-flop outside the reset synchronizers is a scan flip-flop, which is why the RTL uses synchronous resets. The clock gates take ``scan_en`` as their test enable, which lets all gated registers shift, and the synchronous reset is ORed into every enable as described above. ``test_mode`` makes the reset synchronizers pass their asynchronous input straight through, so the tester drives the internal resets from the pins.

Each slice has four chains (``scan_in[3:0]``, ``scan_out[3:0]``). The top concatenates them with its own flip-flops into eight chains. Chain n enters ``u_slice<n>`` first, from ``scan_in[n]`` through the slice's four chains in order, and then runs through a share of the top's flip-flops to ``scan_out[n]``. The slice part is wired in the RTL, so that the slice pins are driven as the RTL says, and the flow stitches only the top's part from the slice's last ``scan_out``. The top's flip-flops are shared out so that every chain holds the same number, about 9,750 flip-flops (4 x 2,031 in the slice and 1,628 in the top), or 98 us of shift at 100 MHz.

The APB slave's flip-flops on ``apb_clk`` sit in chain 0 ahead of its ``core_clk`` flip-flops, with a lockup latch where the chain passes to ``core_clk``, and no chain mixes the two clocks elsewhere. The step from ``u_slice0`` into the first ``apb_clk`` flip-flop has no latch. It holds in shift because both clocks pulse together there and ``apb_clk`` reaches its flip-flops several hundred picoseconds before ``core_clk`` reaches the slice's. A synchronizer's first stage may sit inside a chain but never at its end. In capture it samples a signal from the other clock and can go metastable, and at the end of a chain that value would go straight to the tester, while inside a chain the next scan flip-flop gives it a shift cycle to settle.

Verification and sign-off
-------------------------

The self-checking testbench drives the top's ports and checks the responses and commands against a reference model written from the interface specification. The slice is tested where it stands in the top's bench, and its power is taken from ``dut.u_slice0``. The runs are:

=================  ======================================================================================================
run                what it covers
=================  ======================================================================================================
``workload``       the sustained workload: lookup rate, tag-miss and sector-miss rates, and the activity for power
``latency``        uncontended tag-cache hits for the hit latency, and a demand read held on the far link behind its page's eviction
``r1_tracker``     P, Q, P and P, idle, P in consecutive cycles, and a fill-done two cycles ahead of a miss to its page
``r2_install``     more tag misses to one held set than there are install slots, with fill-dones behind the returns, stale returns and requests around an install
``r3_victim``      a write hit to V, then a miss whose return offers V's frame, with the fence, the write-back-done, the training and the registration
``r4_parked``      a write to a pending line, then reads of that line from the same link and from another link
``r5_one_slice``   read hits from four links into one slice at one lookup per cycle
``r6_rsp_credit``  one response link held without credits while the other three keep their full rate
``r8_replay``      long fill latency that fills the tracker and the replay queue while traffic keeps coming
``reset_core``     core reset alone in mid-traffic and with busy tracker entries, an access in the first cycle after it, and the minimum length
``reset_apb``      APB reset alone and both resets together, in each cycle of a transfer between the clocks, at the minimum lengths
``regs``           every register, the error response to other offsets, and accesses around a core reset
=================  ======================================================================================================

The protocol models (see Protocol models) check the message protocol between a slice and its HBM and far-memory partners, and the slice pipeline's tracker and replay rules cycle by cycle, for ownership, data, order and deadlock. Each counterexample that they found is also a bench case. The project's own scripts cover a scan shift simulation through every chain, a short four-state simulation in which no control output is unknown after reset, flat timing across the hierarchy for the block-wide skew and insertion, and the count of SLVT cells at each level, which must be zero.

The design is signed off by the ``signoff`` command on ``signoff/dct_slice.toml`` and ``signoff/dct_top.toml``, slice first. The findings of the design review and the changes that followed are listed in the design review.
