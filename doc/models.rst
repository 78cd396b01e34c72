Protocol models
===============

The fill tracker, the tag miss with its metadata read and replay, the install and the eviction form a memory protocol between the slice, the HBM side and the far side. We check it with two small Murphi models under rumur, both at the smallest size at which requests collide. The message model follows the messages of one slice as the interface specification describes them, and the pipeline model follows the slice pipeline cycle by cycle. Each model explores every reachable state, so a failure comes with the shortest trace that leads to it.

``make model`` builds both models in ``build/model/`` (rumur, then ``cc -O2 -mcx16``) and runs them with two threads. It fails when a model reports an error, when a run takes more than five minutes, or when rumur or the compiler is missing. It is not part of CI. ``make model-findings`` sets each protocol rule of the models back to 0 in turn and checks that the model then reports the counterexample listed under Findings. It runs with one thread so that the search stays breadth first and the shortest trace comes first.

Message model
-------------

``model/dct_messages.m`` holds one slice, its HBM side and its far side. The slice decides a request in one step, as a reference model would, so the model is about the order of messages and not about the pipeline.

=============================  ===================================================================
element                        size in the model
=============================  ===================================================================
pages                          3, all in one HBM set and one tag set
HBM frames                     2, in the same HBM set
tag-cache ways                 2, first in first out
lines per page                 1
tracker entries                1
install slots                  2
requests in flight             2, reads and writes, at most one write per line
HBM command link               3 commands, executed in order
far-memory link                3 commands, executed in order per frame and per page
metadata return link           2 messages, in order, shared by the HBM side and the far side
=============================  ===================================================================

Every line carries a version number in far memory, in every HBM frame (with the page whose data it is), and in the requester's reference. A write takes the next version when the slice decides it. A read expects the version of the last write decided before it, and is checked when its data leaves HBM or far memory. This finds a stale read, a read of another page's data, a lost dirty line and a read that sees a later write. A write-back that copies a line of another page, a metadata write-back to a frame that holds another page, and every message that its receiver does not expect (a return or fence-done for a slot that sent nothing, a fill-done for a line that is not pending or a page that is not cached) are errors too.

The invariants are that a page is in at most one way, a frame in at most one way and a page in at most one HBM frame, that a cached page owns its frame in HBM once its registration has been executed, that an unchanged entry agrees with HBM's metadata (so that an eviction without a write-back loses nothing), and that a tracker entry belongs to a cached page and a page has at most one entry. The liveness property is that from every state all requests can be answered, and a state with no enabled rule is an error.

The HBM side answers a metadata read with the frame that holds the page, or offers any frame of the set as victim, empty or not. The far side may execute any command that no earlier command for the same frame or the same page is waiting for, so a delay on one link against another is always possible.

The model checks the protocol with four rules that the interface specification does not yet state. They are described under Findings, and each can be set back to 0 at the top of the file.

What it leaves out: more than one line per page, so predicted lines and the merge of a second fill into a tracker entry are covered only by the pipeline model. It has one tag set, so the rules that are stated per tag set are checked for the one set only. Footprint training, credits, the response link, reserved opcodes and resets are not modelled. With two lines per page the model did not finish within five minutes (more than 12 million states), so it was cut to one.

Pipeline model
--------------

``model/dct_pipeline.m`` steps the slice one ``core_clk`` cycle per rule. S1 picks a replay ahead of a request from S0, S2 compares the tag and registers the tracker match against the entries as they stand, and S3 decides, with the correction for the tracker change of the last cycle. Every stage works on the state at the start of the cycle, and the registers take their new values at the end. In every cycle the metadata link may deliver one message (a found return or the fill-done of the oldest fill of an entry), and a read miss in S3 may predict one more line. Every metadata read is answered with the page found, because victims and data belong to the message model.

=============================  ===================================================================
element                        size in the model
=============================  ===================================================================
pages                          2
tag-cache ways                 1, so every install evicts
lines per page                 2
tracker entries                2
install slots                  1
replay queue                   3 entries
fills per tracker entry        2 outstanding
request identifiers            4
=============================  ===================================================================

The replay queue has 3 entries because S1 takes a request from S0 only while the queue has room for it and for every request in S1 to S3 that holds no entry. Three is the smallest depth at which three requests can be in S1 to S3 at once, which the case of the tracker correction needs.

The model reports a request decided on a way that no longer holds its page, a tag miss seen for a cached page, a line neither valid nor pending, a line fetched twice, a page that gets two tracker entries, a tracker match on a retired entry, an install over the way that S3 writes, a fill-done for a page that is not cached, a request in S3 that cannot park because the replay queue is full, and requests to one line decided out of arrival order. Its liveness property is again that all requests can be answered.

What it leaves out: the write buffer is modelled as complete forwarding of every write made before the current cycle, together with the bypasses of the current cycle that S2 takes. With one tag set all its writes merge into one entry, so the stall of a full write buffer cannot occur and is not modelled. The found return brings empty bitmaps, the footprint prediction is free, and the response queues, SRAM port arbitration and the set index are not modelled. The tag set has one way, because the model with two ways and three pages did not finish within five minutes.

Results
-------

Both runs are on the rules as stated below, with two threads.

================  ==========  ===============  ==============  ========
model             states      rules fired      run time        result
================  ==========  ===============  ==============  ========
``dct_messages``  409,539     1,104,425        17 s            no error
``dct_pipeline``  119,487     2,171,799        65 s            no error
================  ==========  ===============  ==============  ========

``make model-findings`` reproduces all eleven counterexamples below in 2 min 24 s with one thread, each in under a second of search.

Findings
--------

Each finding names the rule (a constant at the top of its model), the counterexample that the model gives without it, what had to be decided, and the testbench run that covers it.

Fence before the write-back (``dct_messages``, ``FENCE_BEFORE_WRITEBACK``). The interface rule holds. Without the fence, a write hit to the cached victim V is still queued on the HBM link when P's install sends V's write-back on the far link, and the far side copies the old line to far memory. The fence and fence-done of step 3 prevent this, and the model confirms that no other message is needed for HBM accesses to V. Run ``r3_victim``: a write hit to V, then a tag miss whose return offers V's frame, with the HBM link held back so that the write is still queued when the fence is sent. The far write-back must carry the written line.

Write-back-done before the new page is installed (``dct_messages``, ``WRITEBACK_DONE``). The fence does not cover the far write-back itself. After P is installed in V's frame F, a write to a line of P that is neither valid nor pending is a hit and goes to F on the HBM link at once, while V's write-back of that line may still wait on the far link. The write-back then copies P's data into V's far memory, and V's written line is lost. Ordering the far link per frame does not help, because the write travels on the HBM link. We decided that the far side answers every write-back with a write-back-done message on the metadata return link, naming the slice and the install slot, and that the slice sends the registration and installs P only after it. This needs a new message kind on the metadata return link. Run ``r3_victim``: evict a page with a dirty line, hold the far link, then write a line of the new page. No HBM access to the frame may leave before the write-back-done.

Far commands in order per page (``dct_messages``, ``FAR_ORDER_PER_PAGE``). A read miss of page V sends a demand read, which waits on the far link. V's line is then filled, written, and V is evicted, so its write-back goes out on the far link. The far side orders commands only per frame and a demand read has no frame, so it executes the write-back first, and the demand read returns the later write's data to a read that was answered before the write. A fill of V into a new frame can overtake the same write-back in the same way. We decided that the far side executes the commands for one page, as well as those for one frame, in the order of the link, which is the usual same-address rule of a memory controller. Run ``latency``: a read miss with a long far delay, then a write to that line and the page's eviction. The testbench's far model keeps per-page order, and the scoreboard expects the read to return the data from before the write.

Stale metadata return read again (``dct_messages``, ``STALE_RETURN_REREAD``). This is the case of a replaced frame that is not yet registered. Two tag misses, of P1 and P0, send their metadata reads, and the HBM side answers both with not-found and offers the same empty frame F1, because neither registration has reached HBM yet. Both installs then register F1, and two ways point at one frame. The same gap lets a found return name V in frame F after a not-found return has given F to another page, and lets a victim's HBM copy miss a bitmap write-back sent after the read. Holding metadata reads after a not-found return is not enough, because the second read may already be on the link. We decided that each install slot records whether a metadata write (a registration or a bitmap write-back) of its tag set was sent while the slot was waiting, and that such a slot drops its return and sends its metadata read again when its install would start. Runs ``r2_install`` and ``r3_victim``: two tag misses in one set whose returns offer the same frame, and a tag miss of V outstanding while another return offers V's frame. Each frame must end with one page and V must end as a tag miss.

One victim install at a time (``dct_messages``, ``ONE_VICTIM_AT_A_TIME``). Without it the check above comes too late. Two not-found installs offered the same frame both pass step 1 before either registration is sent, both fence and both register F0. We decided that a slice runs at most one not-found install from step 1 to the install, and that no found install starts while one is in progress. The stale check is made at step 1 and at the start of a found install. Run ``r2_install``: two not-found returns offering one frame in consecutive cycles.

Tracker correction in S3 (``dct_pipeline``, ``TRACKER_CORRECTION``). The rule holds and covers R1. Without the correction, a read miss of page P allocates an entry in S3 while the next read of P is in S2. S2 sees no entry, and S3 then fetches a pending line again and would allocate a second entry for P. A match on an entry that retired during S2 is the other half and fails as a match on a retired entry. Run ``r1_tracker``: P, P and P, Q, P in consecutive cycles, and a fill-done that retires the entry while the next miss of its page is in S2.

Fill-done bypass to S2 (``dct_pipeline``, ``FILL_DONE_BYPASS``). The plan's rule, that a fill-done clears its pending bits in the cycle its valid bits enter the write buffer, is not enough when S2 forwards only what the write buffer already holds. A fill-done in the cycle that a read of its page is in S2 clears the pending bits at the end of that cycle, and S2 registers the old valid bits, so in S3 the line is neither valid nor pending and would be fetched again. We decided that S2 also takes the valid bits of a fill-done of the same cycle, from the write buffer's input. Run ``r1_tracker``: a fill-done in exactly the cycle that a read of one of its lines is in S2, for every offset of zero to three cycles.

Install bypass to S2 (``dct_pipeline``, ``INSTALL_BYPASS``). An install writes the tag entry through the write buffer. A request to the installed page that is in S2 in the install cycle sees a tag miss, and in S3 the page is already cached. It would then park for an install that has finished or send a second metadata read. A request to the evicted page would hit a way that now holds another page. We decided that S2 takes an install of the same cycle, so that it sees the new tag and empty bitmaps. Run ``r2_install``: requests to the installed page and to the evicted page in each of the three cycles around the install.

Install avoids the way in S3 (``dct_pipeline``, ``INSTALL_AVOIDS_S3``). An install that takes the way hit by the request in S3 in the same cycle loses S3's update. In the trace a read miss of the evicted page allocates a tracker entry in that cycle, which leaves an entry for a page that is not cached, and a write hit would lose its dirty bit. We decided that an install does not take the way that the request in S3 hits, and waits a cycle if that is the only free way. Run ``r2_install``: a write hit and a read miss to the oldest way in the cycle that a return for its set is installed.

Admission to S1 (``dct_pipeline``, ``ADMISSION_RULE``). The rule holds and covers R8. Without it, four requests park in turn and the fourth finds the replay queue full while it is in S3. Run ``r8_replay``: a long fill delay that keeps every tracker entry busy while requests keep arriving, with progress asserted.

Replay entries kept while replaying (``dct_pipeline``, ``REPLAY_KEEPS_ENTRY``). If a request leaves the replay queue when it replays, order is lost in two ways. A new request to the same line can enter S1 before the replay and, finding no parked request of its line, be decided first. A replay that parks again goes to the back of the queue, behind a younger request of its line. We decided that a replay keeps its queue entry until it is decided, and parks again in place, that a new request in S3 parks behind any entry of its line, waiting or replaying, and that a replay waits only for older entries of its line. S1 then counts only the requests without an entry for its admission rule. Run ``r4_parked``: a write to a pending line from link 0, then reads of that line from links 0 and 1 and a new read that arrives in the cycle the write replays. The responses and data must follow arrival order.
