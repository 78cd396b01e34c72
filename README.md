# Gerygone-DCT

Gerygone-DCT is the DRAM-cache tag controller of one HBM stack in the server SoC. The stack is used as a page-granular cache in front of DDR5 and CXL memory, and the block takes four lookups per cycle from the mesh, keeps the page entries of the cache in eight identical tag slices, and answers each lookup with a hit or miss response and the HBM, metadata and far-memory commands that follow. Data never passes through it. It is built on ASAP7 with RVT and LVT cells only (no SLVT) at 800 MHz at the slow corner, as two levels: the slice `dct_slice` (nine SRAMs), hardened once and placed eight times, and the top `dct_top`.

![dct_top routed: eight slices in two rows, the upper row mirrored, with the top logic in the spine between them](runs/top_routed.png)

`dct_top` after detailed routing (run tb12's final database before any ECO, rendered by `flow/signoff_checks/layout_picture.sh`; not signed off). The placement of t04 is in `runs/top_placed.png`, the routed slice (be08) in `runs/slice_routed.png`.

The specification is in `doc/` (reStructuredText): the design plan, the interface specification, the slice and top designs, the protocol models, the review table and the integration notes.

## Status

The RTL is frozen, with five fixes to the top that run reports gave the reasons for. The block is **not signed off**: the slice is, the top is not. The slice's whole `signoff run` is **SIGNOFF PASS**: on be08 (28 checks then), and again on this machine's rebuild of the slice from the committed files, with the same figures and 29 checks passing (`runs/tb14_top_port_inputs_and_tree_resets.rst`). The newest top is tb14 (record as above; flow at 5234e8b): t11, the top's placement rebuilt from the committed files, with the input ports' first buffers moved beside their pins, the reset synchronizers' pin delays built in the tree step, slew repair ahead of setup repair there, and 20% slew and capacitance margins at global route. Its global route ends with no overflow at +4.1 ps and +10.0 ps (tb12: -17.0 and +9.7 ps), its detailed route with no violation in 1 h 2 min on 10 threads, and its routed ECO, which now routes every signal net again from its incremental global route, is the first since tb09's to finish (1 h 21 min, no violation). Sign-off's whole run on tb14's ECO (`build/signoff/tb14_eco_whole`) leaves the top open: hold, removal, capacitance, IR, LVS, gate-level simulation, the bench, mutants and coverage pass among the rest, and open are setup -23.2 ps at SS on 19 endpoints (the mesh links' input queues through the request crossbar, and `req1_valid`), output setup -8.8 ps on `hbm0_flit[7]`, and 7 pins over the slew limit at SS (4 at TT and FF), mostly response-crossbar wire buffers. 27 checks pass, DRC and LVS among them; the run's `record` check failed, since `runs/signoff.csv` still held tb04's figures for the top, and a run with `--record` of bench, size, slack, power and routing wrote 11 of tb14's figures; cell area and the timed endpoints, which the placement and constraint checks give, are still tb04's (a second run with `--record` was stopped after 12 minutes), so the record check still fails. The own clock check passes on tb14's base (503.6 to 588.8 ps at SS, skew 85.3 ps). Figures name their run: the slice's come from be08 (flow at 4a222e9) and its rebuild in tb14's record; the top's from tb08 (detailed route, finishing and the sign-off groups at 97924a7), t09 (RTL and flow at b93b517), tb09 and tb10 (records of each), tb11 (back end at 2458153), t10 and tb12 (flow at d7d9685), and t11, tb13 and tb14 (flow at f1cbbd9, ECO at 5234e8b), or, where marked, from earlier runs.

Closed:
- Top hold, shift-mode removal, capacitance and the routed ECO (tb14, `runs/tb14_top_port_inputs_and_tree_resets.rst`). The reset synchronizers' pin delays are built in the tree step, so removal passes on the routed base without any ECO (tb12's base: -20.9 ps). The routed ECO now takes every signal net's wires off and routes them again from its incremental global route, since tb11's had stopped three times on DRT-1231 at untouched scan pins and no full route ever had; tb14's finished with no violation in 1 h 21 min, with 70 slew buffers, 21 resizings and 319 hold buffers. On its result sign-off's whole run passes hold at every corner and mode (the base read -7.5 ps at SS and -7.1 ps at FF), capacitance, IR (1.33%), LVS, DRC (the deck on 483 of the die's 2,415 windows, as sign-off draws them), gate-level simulation (24 of 24), the bench, mutants and coverage.
- Top IR and clock insertion (tb12's final base). Sign-off's drop analysis draws each slice's current from the middle of its M6 straps, and tb11's drop followed the distance from there to the nearest M7 strap. t10's grid puts M7 straps 0.45 um either side of every slice's centre line and M8 straps between the rows' M6 straps; sign-off reads 1.14% on VDD and 1.33% on VSS (tb11: 2.17% and 1.94%; the own estimate `make top-ir-estimate` had read 1.11% and 1.29% on the floorplan). With the spine's end groups on the channels' branch points, the own clock check passes: 506.6 to 590.2 ps at SS, skew 83.6 ps (tb11: 600.9 ps and 102.0 ps). Both pending rows are removed.
- Top grid, crossings and levels (tb11's final base): with the trunk's supply pins connected in the tree step, the grid check passes; the scan inputs' crossing into the slices, listed as static in functional mode, passes the crossings check; and the slice's repeated whole run satisfies the level check. Their pending rows are removed, as sign-off asked (`runs/tb11_top_setup_margin.rst`).
- The top routes: tb08's detailed route ended with no violation in 2 h 9 min on 10 threads (24,356 after its first pass, against 33,449 and 5 h 20 min in tb03), and sign-off's equivalence, RTL comparison, macros, clocks, structure, placement, routing, power, sdc, constrained and exceptions checks pass on it; their pending rows are removed (`runs/tb08_top_response_register.rst`).
- Size: the locked `cells` figures (50,000 slice, 30,000 top) are ceilings on the synthesized size, and the design plan states the requirements' estimates (25,000 and 15,000) beside the measured sizes. The slice is about 28,100 cells in the early synthesis that Slice design describes (Yosys `synth -flatten`, RVT cells only) and 39,587 in the flow's synthesis (`flow/common/synth.tcl`: hierarchical, ABC mapped to LVT and RVT, clock gates, ties and buffers), which is the netlist that sign-off's `synth_cells` counts (slice whole run on be06); the top's flow synthesis gave 42,888 cells by the same count (top whole run on tb04). The die outlines meet the specification's `die_area_um2` goals (slice 20,939.3 um2 of 20,940; top 235,754 um2 of 235,760).
- RTL freeze from commit 27882c4 (the design plan, section Floorplan, which also states the final die outline: `dct_top` 686.99 x 343.17 um, 0.2358 mm2). After that commit an RTL change needs a reason from a report, a review or a failing test. The three changes since (Top design; rows C14 to C16 of the design review) come from tb04's whole run: the queue entry gates no longer wait for arbitration, each scan chain enters its slice first and is wired so in the RTL, and the column and unit reset registers are kept through synthesis. All twelve bench runs pass on the changed RTL, and a run of equivalence and the RTL comparison alone on a placed top with the scan fix passed every item.
- Synthesis repeats exactly: three runs of each level from an empty build gave byte-identical netlists, and `make slice-synth-repeat` (in CI) fails on a netlist with one flip-flop resized.
- The clock plan was rewritten (the design plan, section Clocks: gates at the leaves, leaf trees of one kind at both levels, port groups, a 300 ps trunk) and reviewed by a reviewer who had only the requirements and the plan; its seven findings (K1 to K7 in the design review) were fixed in the plan.
- Slice IR (be07): every VSS cell over the limit in be06 sat on one rail east of the footprint RAM, whose halo cut the M5 straps so that the rail ran 3.3 um to its first feed, with a tree buffer at its end. The core's M5 straps now run at 2.7 um in place of 5.4 um, and the drop is 0.30% on VDD and 0.34% on VSS against 0.5% (be06: 0.32% and 0.66%). The slice LEF is unchanged byte for byte.
- Slice sign-off: the whole run on be08 is SIGNOFF PASS with 28 checks passing: setup +21.1 ps and hold +3.0 ps at the worst corner, no pin over the slew limit, IR 0.30% on VDD and 0.34% on VSS, gate-level simulation 24 of 24, DRC, LVS, equivalence, the RTL comparison, crossings, clocks, mutants (27 of 30 and 19 of 20) and power (45.75 mW).
- Slice scan-enable trees (be08): the clock gates' clones had left up to 135 gate SE pins on one scan-enable net, and be07 routed one part of it at 346 to 366 ps. `flow/common/gate_se_tree.tcl` now builds those nets as trees in the tree hook, one buffer beside each cluster of at most 12 gate SE pins within 30 um (90 buffers); be08 has no pin over the slew limit.
- Slice hold ECO (be08): the routed slice missed hold by 1.5 ps at FF on one SRAM address input, behind RVT cells only; the ECO now swaps LVT cells on the worst hold paths to RVT where they keep 30 ps of setup slack, the launching flip-flop included, and swapped 10 flip-flops. It also passes a slice that needs no swap, and reads back names with escaped brackets.
- The scan reorder after the tree walks from clock net to clock net by distance, with a weight for stepping into a later clock (`flow/common/scan_order.tcl`): be07's chains run 23,596 um from flop to flop with 3 steps over 50 um, where be06 had 103 such steps up to 125 um and one of them broke the slew limit. Own scan shift passes on be07's final netlist. Hold repair at the tree added 1,504 buffers (be06: 1,064).
- The top's trunk is built as the design plan sets it (`flow/dct_top/cts.tcl`): INVx13 stages about 85 um apart up the west margin and along the spine to two tap inverters per column, every trunk net under a spacing-only rule, the trunk's cells and nets kept out of repair and of the flow's clock-inverter cloning (which had moved tb05's stages and left a 171 um leg unbuffered), and its wires estimated at 0.13 fF/um. Its first build reaches the slice pins within 6.1 ps of each other.
- Top response register (RTL at e79f0f0, design review row C17): after the trees of tb06 and tb07 the paths from the slices of column 3 through the response crossbar missed setup by up to 147 ps, about 350 ps of each the wire from the east end of the spine. The crossbar now registers each slice's response on its way in, as Top design, section Timing, had provided; all 13 bench runs pass, the hit latency is 9 cycles (limit 10), and the top's function checks pass with the same four mutant survivors (run of lock, design, bench, mutants and coverage at e79f0f0). After the tree (tb08) setup misses by 9.2 ps at placement estimates, against 147.0 ps in tb07 and 117.0 ps in tb06.
- Top global route converges: tb06's route dropped the spacing rule of one clock net per round of 20 extra iterations, about 20 minutes each, without ending. The taps' nets to the slice pins, whose pins lie in gcells with no free track, and the tree builder's upper nets no longer carry a rule; tb07's route ended its first round with 94 overflows, none over 1 a gcell, all on M6 and M7. Its first incremental route after repair then stopped the step on them (GRT-0116), so every incremental route now allows the overflow that the first one left.
- The top's global-route hotspots have causes and fixes: 2,275 cells in the first channel of the lower row (soft blockages now keep logic out of the six channels, 317 cells remain) and the spine's crossbar cut in the columns of the M5 straps (M4 and M6 adjustments now 0.15 and 0.05). On the congestion trials' placement, global route ended without overflow in 13 minutes (tb05: 71 minutes and 166 overflows).
- The slice's clock gates sit at the leaves of its tree (`flow/common/leaf_gates.tcl`): every gate is cloned to drive at most 16 registers with no buffer below it (be06: a gate sees its clock 43.9 ps ahead of its registers on average, up to 140 ps in be04). Setup at global route went from -74.2 ps (be04) to 0.0 ps, detailed routing from 2 h 43 min to 57.7 minutes, and the routed slice met setup within 0.2 ps before its Vt-swap ECO, which swapped 8 cells (be04: 120). Picture: `runs/slice_routed.png` (be07).
- The slice LEF is final by construction: `make slice-abstract` writes it from the slice floorplan (obstructions over the whole slice on M1 to M6), the top is placed and routed with it, and the slice's views hand it off after `flow/dct_slice/abstract_check.tcl` has held the routed slice's own abstract to it (be06 passes; the check fails on the placed abstract that tb04 used and on two broken cases in CI). The top's back end therefore no longer waits for the slice's.
- The scan reorder after the tree reads the stitch's report and stops (FLW-948) unless it describes the netlist; it used to overwrite that report, which stitched be06's first run into rings. Own scan shift passes on be07's final netlist (four chains of 2,031 flops, 512 bits each).
- The top's floorplan with the new grid halo passes the rails check (t05: 138 rails a supply, every span over a slice cut), and its stitch builds eight chains of 9,752 flops through the slices (1,628 top flops each, against 8,723 to 11,841 in tb04). t05 meets setup after detailed placement with ideal clocks (+1.1 ps, TNS 0).
- The top's registers hang on leaf trees of the slice's kind, in 45 groups by place and by port interface, balanced by BUFx12f stages to the slices' registers (tb05, placement estimates: top registers 618.7 to 658.3 ps against the slices' mean of 644.8 ps at SS, port registers within 18.2 ps of the mean, 1,503 hold buffers against tb01's 9,948).
- Hand-off: `make handoff` collects each level's final database, GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode, pin order and Vt mix into `build/handoff/` with a manifest of sizes, checksums and the commit, and fails on a missing, empty or stale file and on any SLVT instance (`make handoff-cases`). Each level has one SPEF, because the kit's extraction rules hold one RC corner. `doc/integration.rst` gives chip integration the outline, pins, budgets, clock, power, bumps, scan, the timing views' contents and every open item; its figures are still tb04's and be05's.
- All twelve bench runs pass, the mutant bars are met, and line and branch coverage run in CI. The protocol models pass and each of their eleven rules gives its counterexample when it is switched off (`make model`, `make model-findings`).
- Own checks beside sign-off (`make own-checks`, `make own-checks-cases`): the four-state reset simulation passes on the RTL; scan shift, flat timing and clock insertion and skew run on both levels' final files and fail on their broken cases.

Open (each is in `signoff/pending` where sign-off judges it):
- Slice tree against the plan: with the routed parasitics its registers lie at 183.8 to 246.8 ps from its pin (SS, BUFx4 at the pin; be08), a spread of 63.0 ps against the plan's 50 ps. In the routed block (tb08, own clock check, 5% OCV) the slices' registers lie at 497.7 to 583.1 ps from the corner pin at SS, within 595 ps; the SRAM clock buffers hang up to 60 um from their leaf.
- Slice gate-level simulation has no running check of the top's credit bound since the assertions were taken out (Top design); the bound rests on the proof made when the change was written and on the bench's end-to-end checks.
- Top trunk: the tree step estimates the slice pins at 353.1 to 359.2 ps after the corner pin at SS (tb08). tb08's routed trunk carries about the RC of its estimate (`clk_trunk_1_net`: 10.0 fF and 1,250 ohm over about 85 um, against 0.13 fF/um and 0.0125 kohm/um), yet the slices' registers came about 48 ps ahead of the top's in the routed block, so the slice's insertion in the block is shorter than its own clock report gives; which part is the pin's drive was not taken apart. The root pair is left out (`TOP_ROOT_PAIR`). The slew at the trunk's branch ends reads 71 to 80 ps at SS in the estimate, against the plan's 60 ps.
- Top setup: sign-off on the routed tb08, before any routed ECO, reads -60.1 ps at SS on 40 endpoints (the response crossbar's `in_link` into `slice_credit`, whose last stage drives 29.6 fF at 372 ps of slew; global route had read -5.0 ps), output setup -11.5 ps, hold -11.5 ps at FF on 11 link inputs, and shift-mode reset removal down to -28.5 ps. The top's routed ECO now repairs slew, setup by Vt swaps and hold (`TOP_ECO_ROUTE = 1`), and global route repairs slew to a 10% margin; tb09, built with these, reads -14.3 ps and +10.1 ps at global route; routed (1 h 58 min, no violation), the flow's timer with the final slice views reads -54.0 ps on 68 endpoints, the same kind of path as tb08's (record `runs/tb09_top_slew_causes.rst`), so both lost 40 to 55 ps between global and detailed route after a repair to a margin of 0. Global route now repairs setup to a 50 ps margin (`TOP_GRT_SETUP_MARGIN`), from that loss; no tree has been built with it. tb09's routed ECO (1 h 46 min) then read -96.1 ps by the same timer: the reset-port delay chains, meant for shift-mode removal, delayed `core_rst_n`'s path through the port reset gates to the valid and credit outputs as well, and are taken out again (384b2ba); link 0's inputs lost setup to its hold buffers (-42.7 ps), and the crossbar's paths came to -34.5 ps. tb11, with the 50 ps margin (whose repair stalled at -20.3 ps at global route), reads -44.9 ps on 13 endpoints after detailed route by the same timer, before its ECO: the crossbar is down to two endpoints at -13.9 ps, and ten are `meta_valid` into the metadata input register's enables through six wire buffers, all LVT already. t10's placement fixes those registers under their pins in the north margin for global placement (`flow/dct_top/meta_register.tcl`), and tb12's global route reads -17.0 ps (tb11: -22.4 ps), its worst endpoint now HBM link 0's credit counter behind `hbm0_credit`, whose pin is on the north edge and whose counter is in the spine. The link FIFO's loop through the request crossbar is 29 gate levels and meets +56.5 ps with ideal clocks (t08).
- Top global route: the step with the flow's repair now ends: tb08 (112 overflows on M6 and M7, none over 1 a gcell, 79 minutes) and tb09 (37, 91 minutes); the detailed router cleared tb08's in 2 h 9 min with no violation left. Where the overflows lie was not read, since the router's report lists only the 2D view. The top skips the antenna repair, which without a diode cell in the kit left the router without routes (tb08's first attempt, EST-0005).
- Top slew: 1,117 pins over the limit at SS on tb08 (161 `meta_flit` pins up to 1.152 ns, `scan_out[7]` at 1.069 ns, then mostly response-crossbar pins with a median of 349 ps) and 3 over the capacitance limit. Each class has its fix at the cause (`runs/tb09_top_slew_causes.rst`): the RTL ties metadata bits [83:64] in the top, output ports driven from afar get a buffer beside them, the top's clock-gate SE nets are trees, and global route repairs to a 10% margin; tb09 has one slew pin at global route. On tb11's final base, before any routed ECO, 298 pins are over at SS (worst 522.4 ps at a response-crossbar wire buffer) and one over the capacitance limit. Grid and IR: tb08's trunk inverters had their supply pins on no net, since `global_connect` skips do-not-touch cells; the tree now connects them, and on tb11 the grid check passes and IR runs, at 2.17% on VDD and 1.94% on VSS against 1.5%. Sign-off's analysis draws each slice's current from the middle of its M6 supply straps, and the drop followed the distance from there to the nearest M7 strap (0.8 um in the outer columns, 2.6 to 4.5 um in the inner ones). t10's grid has M7 straps at 3.6 um, 0.45 um either side of every slice's centre line, and M8 straps midway between the two rows' M6 straps of their rail; the own estimate with the slices' power alone reads 1.11% on VDD and 1.29% on VSS (on tb11's grid 2.13%, where sign-off read 2.17%). On tb12's routed base sign-off reads 1.14% and 1.33%, and IR passes. Crossings: the scan inputs into the slices are listed as a static crossing of functional mode, and the check passes on tb11.
- Clock insertion and skew, own check on tb08 with be08: fails at SS (497.7 to 624.5 ps against 595 ps, skew 126.8 ps against 100 ps; the top's registers at 554.3 to 624.5 ps, about 48 ps behind the slices'), passes at FF (358.5 to 442.1 ps, skew 83.7 ps). The spine's target now moves by -45 ps (`TOP_SPINE_TARGET_OFFSET_PS`); its tree, tb10, reaches global route with the spine at 503.5 to 564.6 ps against 527.0 ps (`port_south_0` 34 ps late at its least delay), setup -34.5 ps by the flow's views, which keep the slices at 214 ps, and hold +10.0 ps (`runs/tb10_top_spine_target.rst`); tb11 routes that tree. Own flat timing on tb08 fails: func setup -60.1 ps, hold -70.0 ps at SS and -57.9 ps at FF (TNS -85.1 ns), mostly from the slices' outputs into the top's registers, which sign-off through the slice views read 30 ps or more better, since the views' output arcs carry the late delay. The top's SDC now derates the slice model early by 0.82 (Top design, section Timing); sign-off's slack check on tb08 with it reads -29.4 ps on 1,228 endpoints at FF, and tb11's routed base, by the flow's timer with it, meets hold everywhere but on link 0's inputs. Own flat timing on tb11's final base reads setup -52.9 ps and hold -36.6 ps at SS and -33.5 ps at FF (TNS -12.0 ns), the hold misses nearly all into the command merge's `gen_command[3]` entries, which the clock check also finds latest (600.4 ps at SS): the derate covers less of the gap there. Those registers hang on `spine_west_1_part2`, one of the groups whose path from their column's tap needed a reach stage and which came 25 to 32 ps after the target; tb12's tree hangs such groups on the channels' branch points, and no spine group needs a reach stage any more (spine 507.8 to 549.6 ps against 531.2 ps at placement estimates); routed, the own clock check passes (506.6 to 590.2 ps at SS, skew 83.6 ps). The tree builder left one leaf of tb12 on no net, which the tree hook now joins to its nearest neighbour's net. Own flat timing on tb12's final base reads setup -62.8 ps at SS (as sign-off) and hold +1.4 ps at SS and -23.7 ps at FF (TNS -1.29 ns, against tb11's -12.0 ns); shift hold -20.9 and -29.4 ps.
- Top setup and slew after the routed ECO (tb14): setup -23.2 ps at SS on 19 endpoints (17 inside the mesh links' input queues, the worst from link 3's `input_slice` through the request crossbar's arbitration into link 0's credits and write selects, about 1.15 ns of logic and wire along the south margin; 2 from `req1_valid` into link 1's pin registers), output setup -8.8 ps on `hbm0_flit[7]`, and 7 pins over the slew limit at SS (worst `u_rsp_xbar/wire4918/A` at 423.2 ps, repeaters of the response crossbar, which the ECO's slew repair left over the limit; why was not taken apart). The ECO's own timer read -12.9 ps after its Vt swaps, before its route. Before the ECO the base read -34.0 ps on 41 endpoints and 35 slew pins (tb12's base: -62.8 ps and 314). A second ECO round did not fit in this session.
- `make signoff` has not run through in one go. On this session's machine its parts took: the slice's placement 13 min, its back end to views 38 min on 8 threads beside the top's placement (10 min on 4), the top's tree 7.5 min and global route 25 min on 4 threads, detailed route 1 h 2 min on 10, the base's report and GDS about 15 min, the routed ECO 1 h 21 min on 10 and its report and GDS about 15 min, the slice's whole run about 25 min, the top's whole run 69 min and the own checks about 45 min: about 6.5 h in a row, so it does not yet fit in six hours with its checks.
- Slice mutant survivors: the slice's whole run, repeated on be08 at b3d5464 (SIGNOFF PASS, 28 checks), catches 27 of 30 and 19 of 20 with three survivors, 4, 6 and 96; mutant 27 (`u_out.g_link[2].load` stuck at 1), which survived the first whole run on be08, is caught by the slice bench's `full_link_queue`, which holds link 2's queue full with its head at each of the four entries. Mutant 0 is caught by a case of the top bench's `r6_rsp_credit`. 4, 6 and 96 were judged equivalent by reading the RTL and by hashing every slice output in every cycle of all twelve bench runs against the RTL's; no formal proof was run. The interface specification does not bound how late the top may return a slice's response credits, which mutant 27's test relies on.
- Top mutant survivors: four mutants of the last draw change nothing at the pins (3: a blocked pick's way; 23: extra footprint reads; 99: the reset of one drain flag during the SRAM clear; 100: the reset of one S3 select bit, recomputed before use), so no bench check can catch them. The commit messages of f06a9d4 and 3cf4c45 say that they catch mutants 3 and 100; their tests catch only a wider hand-made form of each, not the drawn mutants.
- Weaknesses: the 10-entry tracker holds the lookup rate only while far fills take under about 250 ns (the design plan, section Fill tracker); one not-found install at a time per slice caps pages new to HBM at about 0.5% of a slice's lookups; the south margin of the top is crowded with the mesh links' port registers; the step from slice 0 into chain 0's `apb_clk` flops has no lockup latch and holds only because `apb_clk` reaches its flops long before `core_clk` reaches the slice's.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups per 1000 cycles (workload) | at least 3500 | 3680 | bench at e79f0f0 |
| hit latency, request to response pins | at most 10 cycles | 9 (8 before the response register) | bench at e79f0f0 |
| mutants caught, all modules / control | 85% / 70% | top 93% (28 of 30) / 90% (18 of 20); slice 90% (27 of 30) / 95% (19 of 20) | top function checks at e79f0f0, slice whole run on be08 |
| line / branch coverage | 90% / 90% | 100% / 99.5% (top) | top function checks at e79f0f0 |
| slice slow-corner setup WNS after detailed placement | no worse than about -62 ps | +63.1 ps (TNS 0) | be07 placement (d92d644) |
| top slow-corner setup WNS after detailed placement | no worse than about -62 ps | +25.8 ps (TNS 0), repaired to an 80 ps margin | t08 (6f44a1c) |
| slice setup / hold after the tree and its repair | 0 / 0 | +18.7 ps / +9.8 ps | be08 |
| top setup / hold after the tree and its repair, placement estimates | 0 / 0 | -9.2 ps / +9.7 ps (tb07: -147.0 ps before the response register) | tb08 |
| slice setup WNS at global route | 0 | +18.2 ps (TNS 0), no overflow; be04 -74.2 ps | be08 |
| slice setup WNS at SS, sign-off on the routed slice | 0 | +21.1 ps, no setup swap needed (be05: +10.2 ps after 120) | slice whole run on be08 |
| slice hold WNS, sign-off, worst corner | 0 | +3.0 ps after 10 hold swaps to RVT (-1.5 ps before) | slice whole run on be08 |
| slice pins over the 320 ps slew limit | 0 | 0 (be07: 26 at SS, 30 at FF, clock-gate SE pins) | slice whole run on be08 |
| slice detailed-route violations | 0 | 0, in 62.0 min on 8 threads (be04: 2 h 43 min) | be08 |
| top setup / hold at global route | 0 / 0 | +4.1 ps / +10.0 ps with repair, no overflow (tb14); -17.0 ps / +9.7 ps, no overflow (tb12); -22.4 ps / +9.8 ps, 44 overflows (tb11) | tb14, tb12, tb11 |
| top detailed-route violations | 0 | 0, in 1 h 2 min on 10 threads (tb14, this machine; tb08: 2 h 9 min, tb03: 5 h 20 min on the replaced one); the routed ECO of every signal net: 0 in 1 h 21 min | tb14, tb08 |
| SLVT instances | 0 | 0 at both levels | Vt mix report, be08 and t04 |
| slice starting utilization | 54% | 53.3% | floorplan target check at 27882c4 |
| core_clk insertion from the corner pin / skew | 595 ps / 100 ps | 503.6 to 588.8 ps / 85.3 ps (slow), 360.8 to 429.3 ps / 68.6 ps (fast), 5% OCV; tb12: 590.2 ps / 83.6 ps | own check on tb14's final base with the rebuilt slice |
| top registers against the slices' registers | within about 25 ps | routed: top 554.3 to 624.5 ps, slices 497.7 to 583.1 ps (SS, 5% OCV); estimates: spine 546.6 to 586.8 ps against 570.2 | own check on tb08, tb08 tree |
| static IR drop, slice / top | 0.5% / 1.5% | slice 0.30% VDD, 0.34% VSS; top 1.14% VDD (7.98 mV), 1.33% VSS (9.28 mV) (tb11: 2.17% and 1.94%) | slice whole run on be08, top whole run on tb14's ECO |
| top setup / hold at sign-off | 0 / 0 | -23.2 ps at SS (19 endpoints) and output setup -8.8 ps / hold met at every corner, after the routed ECO; base before it -34.0 ps (41) / -7.5 ps; tb12's base -62.8 ps (55) / -2.2 ps (9) | whole run on tb14's ECO, groups on tb14's and tb12's bases |
| top pins over the 320 ps slew limit | 0 | 7 at SS, 4 at TT and FF (worst 423.2 ps at a response-crossbar repeater), no capacitance pin, after the routed ECO; base before it 35 and 1; tb12's base 314 and 4 | whole run on tb14's ECO, groups on tb14's and tb12's bases |
| signoff at both levels | SIGNOFF PASS | slice: SIGNOFF PASS, 29 checks; top: SIGNOFF FAIL on the record check (figures recorded from tb04, 11 of them since rewritten from tb14) and open on slack and electrical, 27 checks passing, DRC and LVS among them | slice whole run on the rebuilt slice (be08's figures), top whole run on tb14's ECO |

Slack figures before detailed routing rest on the kit's typical-only SRAM views and estimated parasitics.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on the top and `--only lock,design` on the slice (the slice is tested where it stands in the top's bench), both levels' flows through global placement with their place checks, the slice's floorplan and scan target check, the slice's synthesis twice (which must give the same netlist) with the compare's broken case, the final slice LEF from the floorplan with its check's broken cases, and `signoff run --early` on both levels.

The parts run side by side as far as their inputs allow. The function checks start at once, the top's flow starts from the abstract of the slice's global placement (where the slice's chains are stitched, which the top's chains continue), and each level's checks start on its own placement. `CI_CORES` (by default every core that make may use) shares the machine out. A quarter of it goes to the flow's threads and the rest to the function checks, and the top's early run, which ends the longest chain, takes all of it. Each part's log is kept in `build/ci/`, and the log of a part that fails is printed in full. CI skips the flow's metrics reports, which leaves every database bit for bit as the full flow writes it. On a shared machine, `taskset -c 0-3 make ci` keeps it to four cores, since `CI_CORES` follows the cores that make may use. A run of `.ci/run` in a clean clone at 7a9a811, on 4 of this machine's 15 cores (`CI_CORES=4`) beside a detailed-routing run, passed in 20 minutes, where the same steps one after another had taken 44 minutes on 4 threads; one at 1a714d3, with the synthesis-repeat and slice-abstract parts and the top's abstract taken from the slice's global placement, passed in 17.5 minutes on 8 cores beside the top's global route, one at f3f2278 passed in 22.8 minutes on 8 cores beside the top's tree step, one at de5e0bb, with the slice bench in `make bench`, in 21.1 minutes beside the top's global route, one at 8df7064, with the response register and the slice bench's longer `full_link_queue`, in 20.8 minutes on 8 cores beside the top's global route, one at d9a873b, with the metadata bits tied in the top, in 22.7 minutes on 5 cores shared with the top's global route, beside its detailed route on the other ten, and one at 6221151, with the setup margin at the top's global route, in 23.8 minutes on 5 cores beside the top's routed ECO one at 384b2ba, with the top's ECO settings of then, in 20.8 minutes on 8 cores beside the top's GDS step, and one at 2a9237d, with the scan outputs' port buffers, the reset-pin delays of the top's ECO and the top SDC's early derate on the slice model, in 30.2 minutes on 5 cores beside the top's detailed route on ten, one at ac948b7, with the top ECO's access retries, in 22.4 minutes on 5 cores beside the top's routed ECO, and one at 320f28e, with the retries' halo taken out and tb11's pending rows, in 20.7 minutes on 8 cores beside own flat timing (later commits change only the README, records and pending rows). By the parts' own times, CI's 15 cores should bring it to about 15 minutes, set by the top's chain of slice floorplan, abstract, top synthesis, floorplan, global placement and early run.

Other targets: `make bench` (every bench run under Verilator), `make model` (the Murphi protocol models, which need the Debian package `rumur`), `make slice-place` and `make top-place` (each level through detailed placement), `make slice-final` and `make top-final` (each level's back end to GDS, the slice through its ECO), `make slice-views` and `make top-views` (the hand-off views), `make own-checks` and `make own-checks-cases` (the project's own checks on the final files, and their broken cases), `make slice-abstract` (the final slice LEF from the slice floorplan), `make handoff` (the hand-off views and their manifest), and `make signoff`, which rebuilds every level to GDS, runs `signoff` on the slice and then the top, and then the own checks. It has not yet run through in one go: from an empty `build/` it now makes each level's placement first, but the top's detailed route took 5 h 20 min in tb03.

Tools: the project needs the installed `signoff` command, which is its sign-off (only `SIGNOFF PASS` from it is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, and the ASAP7 kit as ORFS installs it. The flow makes a run-time copy of the kit without any SLVT library, LEF, GDS or cell under `build/`, and uses only that copy. `build/` may be a link to a folder elsewhere.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `slice/`, `top/`, and `macros/` with the project's models of the three kit SRAMs |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the slice protocol and pipeline |
| `flow/` | ORFS configuration, constraints by mode and the hooks of each level (`common/`, `dct_slice/`, `dct_top/`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the run table, a record of each run that decided something, and report excerpts |
| `doc/` | the specification and notes |
