Gerygone-DCT interface
======================

Gerygone-DCT takes lookups from four mesh request links and answers each one on the response link of the same number. For every lookup it also sends the HBM access, metadata and far-memory commands that follow from it. This document gives everything that can be seen at the pins of ``dct_top`` and of ``dct_slice``, enough to build a testbench and a reference model from. Internal structure is in the design plan.

All bit ranges are little endian. A field that the tables leave out is zero when the block sends it and ignored when the block receives it.

Clocks and resets
-----------------

========================  =========  ====================================================================
port                      direction  description
========================  =========  ====================================================================
``core_clk``              in         800 MHz in functional mode, 100 MHz in scan shift
``core_rst_n``            in         core reset, asynchronous assertion, active low
``apb_clk``               in         100 MHz, asynchronous to ``core_clk``
``apb_rst_n``             in         APB reset, asynchronous assertion, active low
``scan_en``               in         scan shift enable, 0 in functional mode
``test_mode``             in         1 in scan modes; bypasses the reset synchronizers
``scan_in[7:0]``          in         scan chain inputs
``scan_out[7:0]``         out        scan chain outputs
========================  =========  ====================================================================

``core_rst_n`` must be held low for at least 8 ``core_clk`` cycles, and ``apb_rst_n`` for at least 4 ``apb_clk`` cycles. Either reset may be asserted alone, in any cycle, or both together in any order. The design plan derives these lengths.

Credit-based links
------------------

Every link carries one flit per cycle with a ``*_valid`` qualifier. The sender holds a credit counter that is zero after reset. It sends only while the counter is above zero, and each flit costs one credit. The receiver pulses ``*_credit`` for one cycle for each entry that it frees, at most one pulse per cycle. After reset the receiver returns its whole depth, one pulse per cycle, from the cycle of the block's first credit on. A pulse in that cycle counts.

The block's credit counters for its outgoing links are 5 bits wide, so a link partner may grant at most 31 credits. A partner returns credits on one link whatever happens on the others. The block depends on this to avoid deadlock.

======================  =====  =======================================================================
link                    depth  credits returned after ``core_rst_n`` rises
======================  =====  =======================================================================
request link, per link  8      8 pulses on ``req<n>_credit``, once all eight slices have cleared their SRAMs
metadata return         4      4 pulses on ``meta_credit``, once all eight slices have cleared their SRAMs
======================  =====  =======================================================================

The block drives its first credit from the 264th rising edge of ``core_clk`` after ``core_rst_n`` rises, or from the 265th when the reset synchronizer misses the first edge. The SRAM clear takes 256 of these cycles. While ``core_rst_n`` is low, and until the first credit, all ``*_valid`` and ``*_credit`` outputs are 0 and every input flit and credit pulse is ignored. The far-memory side cannot see the first credit, so it drives its first credit pulse from the 265th edge or later. Every link partner must be out of reset by the block's first credit.

Request links
-------------

Ports ``req<n>_valid``, ``req<n>_flit[95:0]`` in and ``req<n>_credit`` out, for n = 0 to 3, on the south edge.

==========  ==========  ===================================================
bits        field       description
==========  ==========  ===================================================
[45:0]      ``addr``    physical address (bits [5:0] are ignored)
[49:46]     ``op``      0 read, 1 write, every other value reserved
[65:50]     ``pc``      program counter hash
[95:66]     ``id``      request ID, returned in the response
==========  ==========  ===================================================

A page is 2 KiB of 32 lines of 64 bytes. The page number is ``page = addr[45:11]`` (35 bits) and the line is ``line = addr[10:6]``. A write always writes a whole line.

The mesh keeps each ID unique over all four links until its response and data have arrived. The block does not check this.

Address mapping
---------------

Each page belongs to one slice, one tag set in that slice and one HBM set.

* ``fold = page[5:3] ^ page[8:6] ^ page[11:9] ^ page[14:12] ^ page[17:15] ^ page[20:18] ^ page[23:21] ^ page[26:24] ^ page[29:27] ^ page[32:30] ^ {1'b0, page[34:33]}``
* ``slice = page[2:0] ^ fold``
* ``set = page[10:3]`` and ``tag = page[34:11]`` (24 bits)
* ``hbm_set = {tag[8:0], slice, set}`` (20 bits), 16 frames (HBM ways) in each
* ``frame = {hbm_set, hbm_way}`` (24 bits), one 2 KiB page of HBM each

The fold does not use ``page[2:0]``, so a slice rebuilds the whole page number from its set, tag and own slice number. Every frame of one HBM set belongs to one tag set of one slice.

Response links
--------------

Ports ``rsp<n>_valid``, ``rsp<n>_flit[47:0]`` out and ``rsp<n>_credit`` in, for n = 0 to 3, on the south edge. The response to a request on link n leaves on response link n.

==========  ===========  ==========================================================
bits        field        description
==========  ===========  ==========================================================
[29:0]      ``id``       the request's ID
[31:30]     ``status``   0 hit, 1 miss, 2 error
[34:32]     ``slice``    slice that served the request
==========  ===========  ==========================================================

Each request gets exactly one response. The status means:

* hit: the line is in HBM, and one access command for it is sent on the HBM link, possibly after the response.
* miss: the line is not in HBM. A demand read is sent on the far-memory link, possibly after the response, and the far side returns the data to the requester.
* error: the opcode is reserved. Nothing else happens for this request.

Outcome of a request
--------------------

A slice's tag cache holds the entries of up to 1,024 pages (256 sets of 4 ways). An entry holds the page's HBM way, a valid bitmap and a dirty bitmap of its 32 lines. The entry's pending bitmap lists lines for which a fill has been sent and not yet reported done. For a request to page P, line L:

=====================================  ==============================================================================
case                                   outcome
=====================================  ==============================================================================
reserved opcode                        error response
P not in the tag cache (tag miss)      the request waits (is parked); P's entry is fetched from HBM metadata and installed (see below); the request then replays and gets one of the outcomes below
read, L valid                          hit; HBM read access to P's frame, line L
write, L valid                         hit; HBM write access; L becomes dirty
write, L not valid and not pending     hit; HBM write access; L becomes valid and dirty (a whole-line write needs no fill)
write, L pending                       parked until the fill is done, then replayed (and then a hit)
read, L not valid                      miss; far demand read of P, line L; and a fill of the fetch set below, if it is not empty
=====================================  ==============================================================================

Each slice has 10 fill tracker entries, numbered 0 to 9 in fill commands and fill-done messages. A page that needs a new entry takes the lowest-numbered free one, and an entry is free again once its last pending line is filled. The fetch set of a read miss is the demanded line and the predicted lines, less the lines that are valid or pending. The predicted lines are those whose footprint counter is 2 or more, read from the footprint table at the request's footprint index, and they are added only while ``CONTROL.PREDICT`` is 1. A non-empty fetch set is merged into the pending bitmap of the page's tracker entry, or takes a new entry if the page has none. If the fetch set is not empty, the page has no tracker entry and all entries are busy, the read is parked until an entry retires. A read of a pending line therefore gets a miss with a demand read and, at most, a fill of predicted lines.

The footprint index of a request is ``fp = pc[6:0] ^ pc[13:7] ^ {pc[15:14], line}``. The footprint table has 128 entries of 32 two-bit counters (line i in bits [2i+1:2i]), all zero after reset.

While requests are parked on a line, every later read or write to that line is parked behind them, and a line's parked requests replay in arrival order. A request with a reserved opcode is answered at once, and its response may leave ahead of those of requests parked on its line. Parking on a line does not hold up other lines while the slice's replay queue has room. When it is full the slice takes no new request until a parked one is decided, and requests waiting for that slice hold up their links. Responses can therefore leave in another order than the requests arrived, and the testbench must match them by ID.

Tag miss, install and eviction
------------------------------

On a tag miss for page P the slice sends one metadata read for P on its HBM link, unless one is already outstanding for P. It does so only once it has reserved one of its 4 install slots for the return, so at most 4 metadata reads per slice are outstanding. The slot number goes out with the read and comes back with the return.

A found return carries P's HBM way and bitmaps. P is installed over the oldest way of its set that no tracker entry holds and no other install has reserved. If that way held page E and E's entry has changed since it was installed, a metadata write-back of E's bitmaps is sent.

A not-found return offers a victim frame F of P's HBM set, with the frame's page V (if any) and V's HBM copy of its entry. The slice then:

1. Compares V with the four ways of P's set. If V is cached, its own bitmaps are used (the HBM copy is stale), the install waits until no tracker entry holds V, and P takes V's way. Otherwise P takes the oldest free way as above, with E's write-back if needed.
2. Invalidates the way that P will take, so that no later request can access V or E in it.
3. Sends a fence on its HBM link and waits for the fence-done on the metadata link. Every HBM access to V sent before step 2 is then complete.
4. Sends a far write-back of V's dirty lines, if V is a page and has any, and waits for its write-back-done on the metadata link. The far side has then read those lines out of F, so no write to P in F can overtake them.
5. Trains the footprint table at V's footprint index with V's valid bitmap (only if V is a page), sends a registration metadata write for P (frame F, P's tag and footprint index, empty bitmaps), and installs P with empty bitmaps.

Training adds one to each counter whose line was valid and takes one from each other counter, saturating at 3 and 0.

Requests parked on P replay after the install. A request to V decided after the not-found return is parked, replays after step 5 and then misses the tag cache.

A slice works on one not-found return at a time, from step 1 to step 5, so two installs can never take one frame. If a metadata read for V itself is outstanding when the not-found return arrives, step 1 waits until V's return has been installed or dropped. A return is stale if the slice sent a registration or a bitmap write-back for the same tag set after the metadata read that it answers, because HBM may have answered before that write arrived. A stale return is dropped, and the read is sent again from the same slot. A tag miss therefore has no bounded wait, because each registration or bitmap write-back of its set while it waits sends its read again.

The footprint index of P is that of the request whose tag miss sent the metadata read.

Replacement is first in, first out: each way has a rank from 0 (newest) to 3 (oldest), set to 3, 2, 1, 0 for ways 0 to 3 by the clear after reset. An install gives its way rank 0 and adds one to the rank of every way that was newer than it. An entry's "changed" flag is set by any change of its bitmaps after install (a fill-done, a write to a clean line).

HBM command links
-----------------

Ports ``hbm<n>_valid``, ``hbm<n>_flit[127:0]`` out and ``hbm<n>_credit`` in, for n = 0 and 1, on the north edge. Link 0 carries the commands of slices 0 to 3 and link 1 those of slices 4 to 7.

A flit carries two 64-bit commands, slot 0 in bits [63:0] and slot 1 in bits [127:64], or one 128-bit metadata write. Slot 0 comes before slot 1. An unused slot has kind 0. A flit with only one command has it in slot 0.

64-bit command, kind in bits [63:61]:

====  ===============  =========================================================================================
kind  command          fields
====  ===============  =========================================================================================
0     empty
1     read access      [60:37] ``frame``, [36:32] ``line``, [29:0] ``id``
2     write access     [60:37] ``frame``, [36:32] ``line``, [29:0] ``id``
3     metadata read    [60:58] ``slice``, [57:56] ``slot``, [55:21] ``page``
4     fence            [60:58] ``slice``, [57:56] ``slot``
====  ===============  =========================================================================================

128-bit metadata write, kind 5 in bits [127:125]:

==========  ==============  ===========================================================================
bits        field           description
==========  ==============  ===========================================================================
[124]       ``register``    1: frame now holds the page ``tag`` with ``fp``; 0: bitmap write-back only
[123:100]   ``frame``
[99:76]     ``tag``         the page's tag (the rest of the page number follows from the frame)
[75:69]     ``fp``          footprint index; written only when ``register`` is 1
[63:32]     ``dirty``       dirty bitmap
[31:0]      ``valid``       valid bitmap
==========  ==============  ===========================================================================

The HBM side executes one slice's commands in the order of the link. A fence completes once every earlier command of that slice is done in HBM, and is answered by a fence-done.

Metadata return link
--------------------

Ports ``meta_valid``, ``meta_flit[127:0]`` in and ``meta_credit`` out, on the north edge. Bits [127:125] give the kind and bits [124:122] the slice to which the block steers the flit.

====  ===============  ===============================================================================================================
kind  message          fields
====  ===============  ===============================================================================================================
1     found            [121:120] ``slot``, [119:116] ``hbm_way``, [63:32] ``dirty``, [31:0] ``valid``
2     not found        [121:120] ``slot``, [119:116] victim ``hbm_way``, [115:109] victim ``fp``, [108:85] victim ``tag``, [84] victim present, [63:32] victim ``dirty``, [31:0] victim ``valid``
3     fill-done        [121:118] tracker ``entry``, [31:0] ``lines``
4     fence-done       [121:120] ``slot``
5     write-back-done  [121:120] ``slot``
====  ===============  ===============================================================================================================

A found or not-found message answers the metadata read of the same slice and slot, a fence-done the fence of that slice and slot, and a write-back-done the far write-back of that slice and slot. When victim present is 0, the other victim fields except ``hbm_way`` are ignored. A fill-done reports the lines of one fill command as written into HBM. Any other message, such as a fill-done for lines that are not pending, is a protocol error of the partner and its effect is not defined.

Far-memory command link
-----------------------

Ports ``far_valid``, ``far_flit[95:0]`` out and ``far_credit`` in, on the east edge. Kind in bits [95:93]:

====  ===============  ================================================================================================
kind  command          fields
====  ===============  ================================================================================================
1     demand read      [92:58] ``page``, [57:53] ``line``, [29:0] ``id``
2     fill             [92:58] ``page``, [57:54] ``hbm_way``, [53:50] tracker ``entry``, [49:47] ``slice``, [31:0] ``lines``
3     write-back       [92:58] ``page``, [57:54] ``hbm_way``, [49:47] ``slice``, [46:45] ``slot``, [31:0] dirty ``lines``
====  ===============  ================================================================================================

Each slice sends its far commands in the order in which it decides them, and the far chain keeps that order. While several slices have far commands waiting, the chain serves them in equal shares, one flit in eight each while all eight are waiting. The far side reads far memory for a demand read and sends the data to the requester. A fill copies its lines from far memory into the frame and then sends a fill-done. A write-back copies its lines from the frame to far memory and, once it has read them out of the frame, sends a write-back-done. The far side executes the commands for one frame, and those for one page, in the order of the link.

APB registers
-------------

APB3 slave on ``apb_clk``, west edge: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in and ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out. ``paddr[1:0]`` is ignored. Every access crosses into the core domain and back, so ``apb_pready`` is low for a few ``apb_clk`` cycles of every access.

=======  =================  ======  ===========  ================================================================
offset   register           access  reset        description
=======  =================  ======  ===========  ================================================================
0x000    ``ID``             RO      0x44435401   block identifier
0x004    ``CONTROL``        RW      0x00000001   bit 0 ``PREDICT``: add predicted lines to fills
0x008    ``STATUS``         RO                   bit 0: all slices ready; bits [15:8]: slice 0 to 7 ready
0x010    ``LOOKUPS``        RO      0            responses sent
0x014    ``HITS``           RO      0            hit responses
0x018    ``MISSES``         RO      0            miss responses
0x01C    ``TAG_MISSES``     RO      0            metadata reads sent
0x020    ``EVICTIONS``      RO      0            registration metadata writes sent
0x040    ``CLEAR``          WO                   writing 1 to bit 0 clears the five counters; reads as 0
=======  =================  ======  ===========  ================================================================

A slice is ready once its SRAM clear after reset is done. Counters are 32 bits and wrap. A counter counts an event in the cycle that the slice makes its decision, so a read may run a few cycles behind the link. Writes to read-only registers are ignored. An access to any other offset ends with ``apb_pslverr`` = 1 and reads as 0.

Every control and status bit lives in the core domain. While ``core_rst_n`` is low, and until the core domain has left reset, every APB access ends with ``apb_pslverr`` = 1, reads as 0 and writes nothing. This includes an access that was already waiting when the core reset began. An access whose ``apb_pready`` is already high when ``core_rst_n`` falls ends normally. A write that ended with an error is never carried out later. After a core reset alone, ``CONTROL`` reads its reset value.

A reset of ``apb_rst_n`` alone clears only the APB slave. Traffic on the links goes on, and the registers keep their values. An access cut short by the APB reset may or may not have been carried out.

Ordering and collisions
-----------------------

=====================================================  ============================================================================================
requests meeting on                                    outcome
=====================================================  ============================================================================================
one line, same link                                    reads and writes served in arrival order; a reserved opcode is answered at once and may leave ahead of them
one line, different links                              served in the order that the crossbar grants them, which is free; each order gives the outcomes of the table above taken in that order
one line, a parked write ahead                         a read or write is parked behind it and replayed in arrival order
one page, different lines                              free order; one tracker entry per page and one metadata read per page
one page, tag miss outstanding                         parked until the install; no second metadata read
one tracker entry, consecutive cycles                  the second request sees the first one's merge, so no line is fetched twice and no page has two entries
fill-done and a miss of the same page                  the line is valid or pending for the miss, never neither
one tag set, more tag misses than free ways            the install waits in its slot until a way is free; the metadata link is never blocked by it
returns waiting to install in one slice                free order (the lowest slot first)
victim page V and a request to V                       a request decided before the not-found return accesses V in F ahead of the fence; a later one is parked and then misses the tag cache
footprint training and a prediction at one index       free order
one response link without credits                      requests of that link wait; the other links keep their full rate
=====================================================  ============================================================================================

Slice interface
---------------

``dct_slice`` is hardened once and placed eight times. All its pins are on its spine edge. Every input is registered at the pin, and every output comes straight from a register. Lane 0 is ahead of lane 1 when both are valid in one cycle.

==========================  =========  ============================================================================
port                        direction  description
==========================  =========  ============================================================================
``core_clk``                in
``core_rst_n``              in         synchronous, active low, from the top's column reset register
``slice_id[2:0]``           in         the slice's number, tied at the top
``predict``                 in         ``CONTROL.PREDICT``
``lane<k>_valid``           in         k = 0, 1: request lane from the request crossbar
``lane<k>_flit[95:0]``      in         request flit
``lane<k>_link[1:0]``       in         request link that the flit came from
``in_credit``               out        one pulse per freed input queue entry (depth 6)
``rsp_valid``               out        response to the top
``rsp_flit[47:0]``          out        the response link's format, with ``slice`` = ``slice_id``
``rsp_link[1:0]``           out        response link
``rsp_credit[3:0]``         in         one pulse per freed egress entry of that link
``cmd_valid``               out        HBM command to the command merge
``cmd_flit[127:0]``         out        a 64-bit command in [63:0], or a metadata write
``cmd_wide``                out        1 for a metadata write
``cmd_credit``              in
``far_valid``               out        far-memory command to the far chain
``far_flit[95:0]``          out
``far_credit``              in
``meta_valid``              in         metadata message for this slice
``meta_flit[127:0]``        in
``meta_credit``             out        one pulse per freed metadata entry (depth 2)
``ready``                   out        SRAM clear done
``ev_lookup``               out        one-cycle pulses for the counters: a response,
``ev_hit``                  out        a hit response,
``ev_miss``                 out        a miss response,
``ev_tag_miss``             out        a metadata read,
``ev_eviction``             out        a registration write
``scan_en``                 in
``scan_in[3:0]``            in
``scan_out[3:0]``           out
==========================  =========  ============================================================================

The request crossbar grants a request of link n to a slice only while it holds a response credit for that slice and link. It holds 4 for each pair, and gets one back whenever the response crossbar takes a response of that slice and link. Each slice keeps a response queue of 4 entries per link, so a response never waits for room inside the slice. A link whose requests all go to one slice is served at most 0.4 requests per cycle, because the slice sends that link's responses against 2 egress credits that each return 5 cycles after they are spent. A stream of read hits to one page is such traffic.
