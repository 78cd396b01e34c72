Design review
=============

The design plan was reviewed before any design work by reviewers who had no part in it and had only the requirements and the plan. They worked concrete cases through it and recomputed its budgets, and each finding comes with the case that fails. The plan was corrected for every finding. The last column names the testbench runs that cover it (the design plan, section Verification and sign-off).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 33 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Sector misses to pages P, Q and P in consecutive cycles of one slice. The second P was compared with the tracker before the first P's allocation and corrected only for Q, so P got two entries and its lines were fetched twice. A fill-done could also leave a line neither valid nor pending for a request in S2.
     - The page compares are registered in S2, and S3 corrects them for every tracker update made while the request was in S1 and S2. A fill-done clears its pending bits in the cycle that its valid bits are forwarded to S2.
     - ``r1_tracker``, and the pipeline model
   * - R2
     - high
     - All four ways of a set held by tracker entries and two tag misses to it. The first return waited in the single install register and the second blocked the shared metadata FIFO, with the fill-dones that would free the ways queued behind it. Every slice's metadata path stopped.
     - A metadata read goes out only with an install slot reserved for its return.
     - ``r2_install``, and the message model
   * - R3
     - high
     - A write hit set a dirty bit of cached page V in the map RAM only. A later tag miss was offered V's frame with HBM's stale entry, so the dirty line was not written back, and V's way still pointed at the frame.
     - The HBM set index contains the slice and tag-set bits, so the install compares the victim with the four ways that it reads. A cached victim gives its own bitmaps, waits for its tracker entry and has its way invalidated.
     - ``r3_victim``
   * - R4
     - medium
     - A write to a pending line was parked, and a later read of the same line was answered with the data from before the write.
     - A request to a line with a parked request is parked behind it, and a line's parked requests replay in arrival order.
     - ``r4_parked``
   * - R5
     - high
     - With the age rewritten on most hits, each taking a cycle of the 1RW SRAMs, a slice needed about one write per lookup and the block reached about 3.15 lookups per cycle.
     - The age is the install order, written only at an install, so a hit writes only the dirty bit of a clean line. The input queue has 6 entries.
     - ``workload``, ``r5_one_slice``
   * - R6
     - high
     - Eight response buffers, one per slice, with their heads spread over four links, carried about 3.37 responses per cycle, because a response for a busy link held up the rest.
     - One response queue per link in each slice, and egress entries for each slice and link.
     - ``workload``, ``r6_rsp_credit``
   * - R7
     - medium
     - At 3.5 lookups per cycle each HBM link is 1.75 of 2 slots busy with accesses, so a tag-miss rate above about 3.6% stalls half of the block.
     - A metadata read is a 64-bit slot that pairs with an access. The workload's tag-miss and sector-miss rates are stated (under 2% and 5%).
     - ``workload``, which prints both rates
   * - R8
     - high
     - Every tracker entry busy, the replay queue full and a tag miss in S3. S3 could neither park nor pass the request, parked requests could not re-enter S1 behind it, and the slice and then every link stopped.
     - S1 takes a request only while the replay queue has room for it and for every request in S1 to S3, and replays go first.
     - ``r8_replay``
   * - R9
     - high
     - The tag RAMs are not reset, so after power-up or a core reset alone a lookup could hit a random or old entry, and an install could write a random entry over real HBM metadata.
     - Each slice clears its 256 tag sets and the footprint table after reset and only then returns credits. The SRAM models power up unknown.
     - ``reset_core``, and the gate-level runs from random starts
   * - R10
     - medium
     - A tracker entry behind a clock gate got no edge during a synchronous reset, stayed busy on its page, and later misses to the page waited for a fill that never came.
     - The synchronous reset is ORed into every clock-gate enable.
     - ``reset_core``
   * - R11
     - medium
     - An APB read whose acknowledge was sampled just as a core reset began completed without error with the cleared value. A control field written before a core reset alone read back its old value while the core ran on the reset value.
     - Control, status and counters live in the core domain only, and a flag that core reset sets at once makes every access that completes during the reset end with an error.
     - ``regs``, ``reset_core``
   * - R12
     - low
     - The hit latency was counted as 7 cycles, but the link FIFO and the egress buffer add up to two more.
     - A budget of 8 to 9 cycles against the limit of 10, with empty FIFOs and buffers passing a flit straight through.
     - ``latency``

The review also checked and found sound the slice and top areas at 54% utilization with the kit's SRAM sizes, the 2:1 outline with 10 um channels, the pin counts on every edge, the spine's tracks against about 1,300 trunk wires, the clock trunk against the 595 ps insertion limit, the tag-compare path with the SRAMs' derated delay, and the rates of the far-memory and metadata links.

Second review
-------------

A second review of the plan found two more cases in the eviction.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 33 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - A frame F taken from page V for page P stayed registered to V in HBM metadata. A later metadata read for V was answered as found at F, whose lines now belong to P.
     - At each replacement a registration metadata write names P's tag, footprint index and empty bitmaps for F, ahead of any later metadata read from that slice. The footprint index lives in HBM metadata because the tag word has no room for it.
     - ``r3_victim``
   * - S2
     - high
     - An eviction's far write-back of V's dirty lines could overtake HBM accesses to F still queued on the HBM link, so far memory kept data from before a write hit.
     - The victim's way is invalidated and a fence is sent on the HBM link. The write-back, training, registration and install wait for the fence-done on the metadata link, and requests to V are parked meanwhile.
     - ``r3_victim``

Changes beyond the plan
-----------------------

The interface specification made C1 to C4 while fixing the formats. The protocol models found C5 to C12 (see Protocol models), and the specification took them over. C13 followed the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 33 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - R6 again: a response link without credits filled its queue in every slice, S4 of each slice stopped, and with it the requests of the other three links.
     - The request crossbar grants link n to a slice only while it holds one of 4 response credits for that slice and link, which match the slice's 4-entry response queue per link, so one link without response credits cannot stall a slice.
     - ``r6_rsp_credit``
   * - C2
     - high
     - The plan wrote a displaced entry back only if its bitmaps had changed, but kept no record of a change. A fill-done or a first write to a clean line would be lost from HBM's copy, and a dirty line with it.
     - A "changed" bit in the tag word, set by any change of the bitmaps after the install.
     - ``r3_victim``, ``workload``
   * - C3
     - low
     - The plan left the number of HBM ways open.
     - 16 HBM ways per HBM set, the 4 bits left in the 32-bit tag word beside the valid bit, the 24-bit tag, the rank and the changed bit.
     - every run, through the frame field of the access commands
   * - C4
     - medium
     - Each way keeps its rank in its own tag RAM. An install that wrote only its own way left the other ranks stale, so two ways could claim to be oldest.
     - An install rewrites the ranks in all four ways in the same SRAM cycle.
     - ``r2_install``, ``workload``

   * - C5
     - high
     - After P was installed in V's frame F, a write to a line of P went to F on the HBM link while V's far write-back of that line still waited on the far link. The write-back then copied P's data into V's far memory.
     - The far side answers every write-back with a write-back-done naming the slice and slot, and the registration and install wait for it.
     - ``r3_victim``, and the message model
   * - C6
     - high
     - A demand read of V waited on the far link while V was filled, written and evicted. V's write-back overtook it, and the read returned the data of a write that was answered after it.
     - The far side keeps link order per page as well as per frame.
     - ``latency``, and the message model
   * - C7
     - high
     - Two tag misses in one set got not-found returns offering the same empty frame before either registration reached HBM. Both registered it, and two ways pointed at one frame.
     - A slot whose tag set had a registration or bitmap write-back sent after its read drops the return and reads again.
     - ``r2_install``, ``r3_victim``, and the message model
   * - C8
     - high
     - Two not-found installs offered one frame both passed the victim compare before either registration was sent.
     - A slice works on one not-found install at a time, and no found install starts during it. This bounds the not-found returns of a slice (the design plan, section Queue sizes).
     - ``r2_install``, and the message model
   * - C9
     - high
     - A fill-done in the cycle that a read of its page was in S2 left the line neither valid nor pending in S3, and the line was fetched again.
     - S2 also takes the words that S3 writes in the same cycle, a fill-done's valid bits among them.
     - ``r1_tracker``, and the pipeline model
   * - C10
     - high
     - A request to the installed page in S2 in the install cycle saw a tag miss for a cached page, and a request to the evicted page hit a way that held another page.
     - The next request sees the install's words. The slice leaves the cycle after an install step empty, so that they are in the write buffer when it reaches S2 (Slice design, section Hazards).
     - ``r2_install``, and the pipeline model
   * - C11
     - high
     - An install took the way that the request in S3 hit in the same cycle, and S3's update was lost: a tracker entry for a page no longer cached, or a dirty bit.
     - An install never meets a pending update of its way. The slice decides one operation at a time in S3, and the request decided one cycle before the install reaches it through the forwarding of S3's writes (Slice design, section Hazards).
     - ``r2_install``, and the pipeline model
   * - C12
     - medium
     - A replay that left the replay queue when it went to S1 let a new request to its line be decided first, and a replay that parked again fell behind a younger request of its line.
     - A replay keeps its entry until it is decided, and a new request parks behind any entry of its line.
     - ``r4_parked``, and the pipeline model
   * - C13
     - low
     - The first synthesis with 16 tracker entries came out far above the cell estimate, the tracker being the largest unit.
     - 10 entries, the smallest accepted size. Fewer fills are outstanding, and the lookup rate is unchanged at the testbench's fill latencies. The design plan, section Fill tracker, gives the limit at longer ones.
     - ``workload``, ``r8_replay``
   * - C14
     - high
     - The top's first whole sign-off run (tb04) missed setup at SS by 318 ps on the clock-gate enables of the link FIFO entries, which waited for the crossbar's grant in the same cycle, and by up to 116 ps on those of the egress queues and the command buffers behind their arbiters. A gate sees its clock before its registers, so the enable has less than a cycle.
     - The entry at the write pointer loads every arrival and the pointer moves only when the arrival is kept, so an arrival that passes straight through lands in a free entry. Each enable is about two gates from registers. The credit count keeps that entry free, which each unit asserts.
     - the three assertions, simulation code that leaves the synthesized netlist as it is without them (`make own-check-free-netlist`), in every testbench run and in gate-level simulation from random starts (each waits for its unit's first reset cycle), the credit-bound cases (`make -f tb/bench.mk credit-bound-cases`), in which a sender within its credits fires none from three random starts and a sender one flit beyond them fires each unit's once, and the slack check of the top's whole sign-off runs
   * - C15
     - medium
     - In tb04, equivalence and the RTL comparison failed on the 32 slice ``scan_in`` pins. The RTL tied them to 0, while the stitch drove each chain through spine flip-flops first and then into the slice.
     - Each chain enters its slice first. The RTL wires ``scan_in[k]`` into slice k's chain 0 and each of its chains into the next, and the stitch continues from the slice's ``scan_out[3]`` through the spine flip-flops and fails if a slice input is driven otherwise. Only the top's scan ports stay inserted.
     - equivalence and RTL comparison of the next whole sign-off run, and the own scan shift check
   * - C16
     - medium
     - In tb04's netlist the four column reset registers and the five unit reset registers were one flip-flop, which synthesis had merged because they sample the same input. It drove every slice and unit across the spine, and the command merge's gate enables missed setup by up to 116 ps behind its tree.
     - The registers' outputs are marked ``keep`` and synthesis keeps the flip-flop behind a kept wire, so each column and unit has its own register again.
     - the synthesized netlist (nine reset registers), ``reset_core``
   * - C17
     - medium
     - After the clock trees of tb06 and tb07 the paths from the slices of column 3 (``u_slice6``, ``u_slice7``) through the response crossbar's arbitration into the egress registers and the slice credits missed setup at SS by up to 147 ps, on 293 endpoints in tb07. About 350 ps of each path was the wire from the east end of the spine to the egress at its west end.
     - The response crossbar registers each slice's response as it arrives, as Top design, section Timing, had provided for this case. The hit latency is 9 cycles of 10, and each pair's credit loop is one cycle longer, which its two credits and the request crossbar's four response credits still cover.
     - ``latency``, ``workload``, every testbench run, and the slack check of the top's next whole sign-off run

Review of the clock plan
------------------------

The design plan's section Clocks was rewritten around a trunk of INVx13 inverters and leaf trees with the clock gates at their leaves, and reviewed again by a reviewer who had no part in it and had only the requirements and the plan. The delays were recomputed from the kit's LVT tables at SS, TT and FF with the plan's own wire figures and scale factors. The plan was corrected for every finding. The last column names the check that covers each one, and says where none does yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 33 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - K1
     - medium
     - The trunk at FF, in every column. Ten INVx13 stages take 264.5 to 266.3 ps at SS and 218.1 to 219.2 ps at FF, 0.82 of the SS figure and not 0.75. The cells keep 0.61 to 0.66, but the Elmore delay of the wires grows to 1.13 because the INVx13 input rises from 7.19 to 8.68 fF at FF. The port registers then reach 336.5 to 396.5 ps at FF, 3.5 ps under the top of the 300 to 400 ps window, and at 0.84 they break it at 402 ps.
     - The FF trunk is budgeted at 0.82 to 0.84 of SS, and the FF window is 360 to 460 ps, with at least 15 ps to spare. The ratio is to be measured again on the routed trunk.
     - The own clock insertion and skew check at the fast corner, on the final files of both levels.
   * - K2
     - medium
     - Skew at SS with the 5% derates. The budgets put the registers at 455 to 520 ps late. The earliest one's early arrival is 411.7 ps, and CRPR gives back 17.0 ps of the common path to the spine's centre, so two registers in different halves differ by 91.3 ps, 8.7 ps under the limit and not 35. Without the credit they differ by 108.3 ps. The plan did not say how skew is measured.
     - Skew is defined as the own check measures it, the spread of the late arrivals, and the plan says that this is not the pairwise skew with CRPR credit. The budgets are held to both figures, 66 and 93 ps at SS and 67 and 86 ps at FF.
     - The spread by the own clock insertion and skew check. The pairwise figure is not yet covered, because that check takes only late arrivals.
   * - K3
     - medium
     - Insertion against the neighbours. The latest register came at 520 ps and the mean at 487.5 ps, 75 and 107.5 ps ahead of neighbours clocked at 595 ps. Unless the SoC delayed the clock, a south input with 500 ps of input delay kept 602.5 ps inside the block instead of the 710 ps that the budgets assume, and the outputs took as much from the neighbours' hold.
     - The window ends at the limit, 495 to 595 ps at SS, with an INVx13 pair at the corner pin ahead of the trunk (44 to 45 ps at SS, common to every register). The block then needs no delay from the SoC, and the slice tree as built would not have fitted below 540 ps in any case. The plan gives the mean arrival, about 542 ps at SS and 411 ps at FF.
     - The own clock insertion and skew check for the latest arrival against 595 ps. The window's lower end is not yet covered.
   * - K4
     - medium
     - The trunk's wiring rule. The technology LEF allows widths of 0.032, 0.16, 0.288, 0.416 and 0.544 um on M6 and M7, and 0.018, 0.09 um and up on M3, so a double-width wire (0.064 um, or 0.036 um on M3) is legal on none of them. Extraction ignores the width, and the lower capacitance comes from the spacing alone.
     - A rule of minimum width and double spacing on every trunk wire and port feed.
     - Not yet covered. The top's clock-tree hook still doubles the width.
   * - K5
     - low
     - The farthest slice register. Registers may stand beside the back SRAM row down to the core's south edge, 207.8 um from the pin at the far corner, while the tabled tree reached 175 um. The longer branches add 12.5 to 13 ps at SS and about 10 ps at FF, and the top's trees need more padding than the 20 ps stated.
     - The tree is planned for the whole core, 208 um from the pin, and the top's trees for about 40 ps of padding. Run be06 places its farthest register 163 um from the pin.
     - The slice's clock report and the own clock insertion and skew check, which take every register where it is placed.
   * - K6
     - low
     - The slice pin load. The plan put a BUFx12f root at the slice's clock pin but charged the pin 14.1 fF. With about 2.5 fF per pin the tap stage would take 13 to 15 ps instead of about 30 ps at SS, and the lower margin of the SS window would shrink from 15 to about 1 ps.
     - The root stands in the middle of the register area, and the pin carries the wire to it. 14.1 fF is the pin capacitance of the first slice's routed timing view, and be06 gives 12.8 fF at placement (2.26 fF of buffer input and 61 um of wire), so the trunk's estimate stands.
     - The own clock insertion and skew check, which reads the slice's extracted pin net in the flat top.
   * - K7
     - low
     - Port groups and shift mode. The metadata group at the die's centre is 84.6 um from the nearest tap, and a single 251 um feed ends in about 108 ps of slew. The ``apb_clk`` tree had no stated insertion or slew limit. In shift the core registers capture some 270 to 390 ps after the APB flip-flops launch, which works only with a lockup latch open while ``apb_clk`` is low, and the plan did not give the latch's phase.
     - A BUFx16f at the spine's centre splits the metadata feed into nets of 84.6 and 166 um (23 and 54 ps of slew at SS), and the group keeps four stages. The ``apb_clk`` tree is held to 60 ps of slew at SS at every pin with its insertion free, and the plan gives the latch's phase and the reason for it.
     - Sign-off's port-register check for the metadata group. Not yet covered are the slew of the ``apb_clk`` tree, since the own check walks only ``core_clk`` and neither level's constraints set a clock-path slew limit, and the latch in shift, which the shift constraints leave without a hold check.

The review also checked and found sound the trunk's geometry (all eight slice pins at 794.9 um and ten stages, with even polarity), the SS trunk at about 278 ps before the derate, the slice tree at SS, the clock gates' lead and enable setup, the leaf slews at SS and TT, the port feeds of 166 um, the SRAM clock pins, the spread at FF, the arithmetic of the budget table, and the leaf and clone counts. Of the clock plan only the slice tree is built (run be06), and it misses its budget. Its registers come 195.5 to 268.0 ps after the pin at SS at global route against 199 to 249 ps, so the tree is to change. The trunk with its root pair, the top's trees and the port groups are not built yet.

State
-----

Every run named above exists in the testbench and runs on the RTL, and the README gives their latest results. The gate-level runs from random starts that R9 also needs, and the sign-off of either level, have not been run yet. The protocol models are run by ``make model`` outside CI (see Protocol models).
