Slice design
============

A slice is one pipeline that does one operation per cycle on its nine SRAMs. Requests come in from the top on two lanes into the input queue (S0). S1 picks an operation and addresses all nine SRAMs from its register, S2 takes the read data, merges the write buffer into it and compares the four tags, S3 decides the outcome and makes every update of the operation in the same cycle, and S4 holds the responses and commands until their links have credits. Nothing after S1 ever stalls: S1 takes an operation only when every queue that S1 to S3 may still write has room for it.

Besides requests, the operations of the miss logic use the pipeline, because every SRAM write is a read-modify-write of whole words: a fill-done, which sets valid bits, and the install steps of a tag miss. A cycle in which S1 has no operation drains one write-buffer entry into the SRAMs.

The slice's ports and everything seen at them are in the interface specification. This chapter explains how the RTL in ``rtl/slice`` meets it.

Units
-----

=========================  ======================================================================================
module                     work
=========================  ======================================================================================
``dct_slice``              pin registers, unit instances, credit and event output registers
``slice_clear``            SRAM clear after reset, ``ready``, the first credits
``slice_in_queue``         S0: 6 request entries, two lane writes and one read per cycle, bypass when empty
``slice_meta_queue``       2 metadata entries behind the pin register
``slice_lookup``           S1 arbitration and admission, the eight tag and map SRAMs, S2, the S2 and S3 registers
``slice_write_buffer``     4 entries of one set each, merge, forwarding to S2, drain
``slice_footprint``        footprint register file, prediction and training
``slice_tracker``          fill tracker, 10 entries (``TRACKER_ENTRIES``)
``slice_miss``             4 install slots, 8-entry replay queue, metadata message handling
``slice_decide``           S3 outcome and all its updates
``slice_out``              S4: response queues per link, HBM command queue, far command queue, credit counters
=========================  ======================================================================================

Words
-----

Each way has a 32-bit tag word and a 64-bit map word at the set's address.

========  ==============  ====================================================================
bits      field           meaning
========  ==============  ====================================================================
[31]      valid           the way holds a page
[30]      changed         a fill-done or a first write to a clean line changed the bitmaps
[29:6]    tag             page bits [34:11]
[5:2]     hbm_way         the page's frame in its HBM set
[1:0]     rank            install order, 0 newest and 3 oldest
========  ==============  ====================================================================

The map word holds the valid bitmap in [31:0] and the dirty bitmap in [63:32]. The SRAMs have no bit or word masks, so a write always writes whole words, built in S3 from the words that S2 read and corrected.

Pipeline
--------

============  ======================================================================================
stage         work
============  ======================================================================================
pins          every input is registered, and lane and metadata valids are ignored until ``ready``
S0            the head of the input queue, or lane 0 and then lane 1 straight from the pin registers when the queue is empty
S1            arbitration, admission, the S1 register, SRAM and footprint addresses
S2            read data, write-buffer forwarding, tag compare, registered compares against the tracker, the slots and the replay queue
S3            write-buffer words for the set once more, decision, tracker merge, allocation or fill, write-buffer write, park, slot step, footprint training, pushes into S4
S4            response, HBM command and far command queues and their output registers
============  ======================================================================================

S1 chooses, in this order, a fill-done from the metadata queue, an install-slot operation, a replay and a new request, and takes the first that fits. Each operation carries three flags for what it may write: a write-buffer entry (writes, fill-dones, installs), an HBM command (every request but an error, every slot operation) and a far-queue entry (reads and the last install steps). An operation fits when each queue's free entries exceed what the operations in S1 to S3 have already claimed, and a new request also needs a free replay entry beyond the new requests in S1 to S3. Each of these differences is kept in a register of its own, which an issue lowers and an S3 operation that writes nothing, or an entry that leaves its queue, raises again, so admission reads a register and not a count of entries. A replay needs no new replay entry, because it keeps its own, and it is taken only when all three queues have room, which keeps the replay queue's choice of entry off the admission path. The HBM command queue also keeps one entry for the slot's own metadata read or fence of the same cycle. Responses need no such check. The top grants a request of a link only with a response credit of that slice and link, and there are as many credits as entries in the link's response queue.

A cycle in which nothing fits or nothing waits drains the lowest write-buffer entry. The buffer therefore never has to refuse a write, and when it runs full S1 waits a single cycle.

===============  ============================================================================================
operation        S3 work
===============  ============================================================================================
request          the outcome table of the interface specification, or a park
fill-done        valid bits and the changed bit of the entry's way, pending bits cleared, retirement
install          found return: oldest free way, write-back of a changed entry, new tag word and bitmaps, ranks
pick             not-found return: victim compare, way choice, write-back of a changed entry, invalidation
complete         first the far write-back of the victim's dirty lines, and after its write-back-done, training, registration and the install with empty bitmaps
===============  ============================================================================================

Hazards
-------

Every hazard below comes from an operation that reads in S1 and S2 and writes in S3. The rule for each is kept in one place, so it can be checked on its own.

**Writes in the write buffer.** S2 takes each word that the buffer holds for its set instead of the SRAM word. Which entry and which words it takes is registered at the end of S1, from the entries as they will stand after the S3 write of that cycle, so the select is ready long before the SRAM data.

**The S3 write of the same cycle.** An operation in S2 reads the buffer as it was at the start of the cycle, so it misses the write that S3 makes in that cycle. When it reaches S3 it therefore takes its set's words from the buffer once more, and these replace the words that S2 registered. At the end of S2 the buffer registers, for each entry and word, whether the entry will then hold that word of the set: an entry of the set that is not freed in that cycle, with its mask and the S3 write of that cycle merged in, or the entry that this write allocates. S3 therefore sees every word written to the set, and its word select starts from these 32 registers. The S3 decision reaches only the select registers, never the words that S2 registers. An entry drained in the S2 cycle is no longer selected, and its words came into S2 already. This covers a fill-done in S3 while a read of its page is in S2 (the line is then valid in S3 and its pending bit is already clear, never neither), a dirty bit, and an install. For example, a write hit to line 3 of page P in S3 and a write hit to line 4 of P in S2 leave both dirty bits set, where the second word would otherwise have lost the first bit.

**Tag changes.** The tag compare in S2 sees the buffer but not the S3 write of the same cycle. Only install, pick and complete change a tag, valid bit or rank, so S1 leaves the cycle after a slot operation empty. The next operation reads in S2 when the slot operation's write is already in the buffer. A request to the installed page then hits, and a request to the evicted page misses. Slot operations are rare, and the empty cycle drains the buffer.

**Tracker compares.** S2 compares the operation's page with every busy entry and registers the result, corrected for the operation that S3 decides in the same cycle. An entry that this operation retires is removed, and the entry that it allocates is added when the two pages are equal. The correction therefore follows the decision of one cycle instead of waiting ahead of the next, and S3 reads the match from a register. Merges need no correction, because S3 reads the pending bitmap from the entry itself. Requests to P, P and to P, Q, P in consecutive cycles therefore find the one entry of P.

**Install against the request in S3.** S3 holds one operation, so an install and a request are never decided together. The request decided one cycle before the install reaches it through both corrections above: its tracker allocation marks its way as held, and its dirty bit is in the words that the install reads. The install therefore never takes a way with an update in flight, and it writes back a changed entry with its latest bitmaps.

**Footprint training.** A complete step trains the footprint word that it read in S1. S1 does not issue a slot operation while another one is in S2, so two trainings never read the same word before the first has been written. Training and prediction at one index are in free order.

**Parked requests.** The replay queue holds 8 entries in place. Each records the entries of its line that were parked before it (its wait mask), and it replays only once they have all been decided and something it may wait for has changed: a fill-done, a retirement, an install or a completed step, or a decided replay. A replay keeps its entry while it is in S1 to S3 and parks again in place if it is still blocked. A new request in S3 parks behind every entry of its line, waiting or replaying, from a line compare registered in S2 and corrected for a park in the previous cycle. For example, a write W to pending line 5 parks, a read R of line 5 parks behind W, the fill-done wakes both, W replays and hits, and R then replays and hits. A new request that arrives while W replays parks behind W as well.

**Slots and victims.** S2 also registers whether the page matches a slot's page or a slot's victim. In S3 the page match is ANDed with the slots still busy and corrected for a slot reserved by the previous S3 operation, so a page never gets two metadata reads. A request to a slot's victim parks from the moment the return is absorbed to the install, and the compare made before the return is allowed to be late because the invalidation comes only after the following pick operation. A request decided before the invalidation accesses V, and its HBM access leaves ahead of the fence.

**Slot fields in S3.** A slot operation takes its slot's return fields, bitmaps and footprint index in S2 and registers them, so S3 does not select them by slot number. Nothing can change them in between. They are written only at the reservation, at a return to a slot in the wait state and at a pick, and while a slot operation is in S2 its slot is neither free nor waiting and no other slot operation is in S3. For the same reason a pick compares its victim with the four ways in S2, beside the tag compare. Only slot operations change a tag or valid bit, so the words that S3 would see give the same result.

**Write-buffer drain.** A drain writes the entry that S1 registered, and the entry is freed at the end of that cycle unless S3 merges into it in the same cycle, in which case it stays and drains again. The drain choice never takes the entry that drains in the current cycle.

Tag miss and install
--------------------

A tag miss reserves the lowest free slot and parks. The slot sends the metadata read when the HBM command queue has room, and it absorbs the return at once, whatever it holds, so the metadata input is never blocked. A return is dropped and read again when the slice has sent a registration or a bitmap write-back of the same set since the read, whether the return is still due or already absorbed. The check is made when the return arrives and again when its install or pick reaches S3.

===============  ============================================================================================
slot state       waits for
===============  ============================================================================================
read             room in the HBM command queue for the metadata read
wait             the found or not-found return
install          an install operation, no not-found install in progress, a free way
pick             a pick operation, no not-found install in progress, no tracker entry on a cached victim, no other slot still installing the victim page
fence            room for the fence
fence wait       the fence-done
write-back       the operation that sends the far write-back (only when the victim is a page with dirty lines)
write-back wait  the write-back-done
complete         the operation that trains, registers and installs
===============  ============================================================================================

A slot whose install or pick finds no way is marked blocked and asks again after a wake event. A pick is also held while another slot still has the victim's page in its read, wait or install state, because the victim then becomes cached with its own bitmaps only after that install. One not-found install runs at a time, from its pick to its install, and no found install starts while it runs. An install therefore never meets a way that another install has reserved, and it chooses among the ways that no tracker entry holds. The pick invalidates the way it takes and keeps the rank, and the install computes the new ranks from the ranks it reads then.

Queue sizes
-----------

===================  ==========  ======================================================================================
queue                entries     reason
===================  ==========  ======================================================================================
input queue          6           the plan's credit loop with the top's crossbar
response queues      4 per link  equal to the response credits, so a response never waits for room
HBM command queue    6           S1 to S3 may hold 3 claims and a slot may add one, so 6 keep one access per cycle flowing with two in the queue
far command queue    6           one entry holds a demand read with its fill, or a write-back, so a read miss claims one entry
metadata entries     2           the credits of ``meta_credit``
write buffer         4           the plan's estimate of SRAM write cycles
replay queue         8           4 parked requests, one per install slot, before admission stops S1
install slots        4           the 2-bit slot field
tracker              10          ``TRACKER_ENTRIES``, the specification's size
===================  ==========  ======================================================================================

An entry of the response, HBM command and far queues is loaded whenever S3 holds an operation that may push into that queue, and the count takes the entry only when the push comes, so the clock-gate enables of the entries do not wait for the S3 decision. The room rules above keep such a tail entry free. The fields of an HBM or far command follow the type of the S3 operation (an access for a request, a registration for a complete step, a write-back for an install or pick), so only the push and, for the HBM queue, the choice between S3's command and a slot's wait for the decision. Every counter for an outgoing credit is 5 bits and counts from the first pulse after reset, whether or not the slice is ready yet, so that a credit returned during the clear is not lost. The response output picks, round robin, a link whose queue is not empty or whose response is in S3, and which holds a credit. An empty queue passes the response of S3 straight to the output register. The choice is made before S3's outcome is known, which keeps the decision off the arbitration path, so a park in S3 leaves the output idle for that cycle. Far entries send the demand read first and its fill in the next flit.

Clear, reset and clock gating
-----------------------------

After reset ``slice_clear`` writes all 256 sets, with tag words of rank 3 - way and every other field 0 and with map words 0, and writes the 128 footprint words to 0 during the first 128 of those cycles. ``ready`` then rises, and 6 ``in_credit`` and 2 ``meta_credit`` pulses follow, one per cycle on each output. Nothing is accepted before ``ready``.

The entry arrays sit behind ``dct_clock_gate`` with ``test_enable`` = ``scan_en`` and an enable ORed with reset, so the synchronous reset reaches them. No enable waits for the S3 decision, because after the clock tree each gate is clocked well ahead of the registers that drive its enable. A gate opens whenever its registers may be written, from registers and S2 compares, and the registers behind it keep their value unless the write comes, or load a value that is never read.

====================================  ====================================================================  ===========================================================
registers                             gate opens when                                                       without a write
====================================  ====================================================================  ===========================================================
input queue entry                     a lane is valid and the entry is its tail                             n/a, every lane is written
metadata entry                        the pin register is valid and the entry is the tail                   n/a
tracker busy and pending bits         S3 holds a read request and the entry is the lowest free one or       both keep their value
                                      matches its page, or S3 holds a fill-done for the entry
tracker page and way                  S3 holds a read request and the entry is the lowest free one          loaded, read only once the entry is busy
write-buffer set and mask             S3 holds an operation that may write the buffer (a write request,     the mask takes the write's mask, which is 0
                                      a fill-done, a slot operation), and the entry holds the set or no
                                      entry does and it is the lowest free one
write-buffer word                     as for set and mask, and the operation's type may write the word      the word takes S3's copy of itself, which is the entry's own
                                      (the hit way for a request, the entry's way for a fill-done, any      word where the mask holds it
                                      word for a slot operation)
slot page and footprint index         S3 holds a request and the slot is the lowest free one                loaded, read only after a reservation
slot return fields and bitmaps        a found or not-found return for the slot in the wait state            loaded, then read again from HBM if the return was stale
picked way and bitmaps (one set)      S3 holds a pick                                                       loaded, used only by the slot whose pick took a way
replay request fields                 S3 holds a new request and the entry is the lowest free one           loaded, read only once the request parks
response entry                        S3 holds a request of the link and the entry is its tail              the count does not take it
HBM command entry                     S3 may push or a slot pushes, at the tail and the entry after it      the count does not take it
far command entry                     S3 may push, at the tail                                              the count does not take it
====================================  ====================================================================  ===========================================================

The picked way and bitmaps are one register for all slots, because one not-found install runs at a time and no pick is issued from its pick to its install. A flag in each slot says whether its pick took a cached victim, whose bitmaps then replace the copy from HBM. The state bits of the slots and the replay queue, the valid bits of the write buffer and the S1 to S3 valid bits are plain flip-flops with a synchronous reset, which take the late decisions directly. The data fields, and the operation fields of the S1 to S3 registers, have no reset. They are pure data registers, written before they are read, and each is read only while its valid, busy or state bit says so. The pin registers of the flits are plain data registers too. All control state resets. The slice registers ``core_rst_n`` at its pin like every other input, so its reset takes effect, and ends, one cycle after the pin.

Hit latency
-----------

A hit passes five registers in the slice: the lane pin register, S1, S2, S3 and the response output register. The lane register loads at edge 0, and the response is at the pins after edge 4. The input queue passes the lane straight to S1 when it is empty, and the response queue passes S3's response straight to the output register.

Size
----

Yosys (``read_slang``, ``synth -flatten`` with the three macros as black boxes, then the kit's RVT cells at the slow corner) maps the slice with 10 tracker entries to about 28,100 cells and 4,530 um2, 8,010 of them flip-flops and 93 the latches of the clock-gate model, which the flow replaces by the kit's gate cells. The plan's estimate was 25,000. The second forwarding port of the write buffer, the parallel rank compares and the precomputed counter values, which shorten the S3 paths, cost about 2,000 of them. The registers that take the word selects of S2 and S3, the tracker matches, the victim compare and the slot fields one stage early add about 220 flip-flops. The flip-flops are mostly entry data: the write buffer (1,600), the input queue (550), the replay queue (700), the output queues (2,000) and the tracker (720).
