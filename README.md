# Gerygone-DCT

Gerygone-DCT is the DRAM-cache tag controller of one HBM stack in the server SoC. The stack is used as a page-granular cache in front of DDR5 and CXL memory, and the block takes four lookups per cycle from the mesh, keeps the page entries of the cache in eight identical tag slices, and answers each lookup with a hit or miss response and the HBM, metadata and far-memory commands that follow. Data never passes through it. It is built on ASAP7 with RVT and LVT cells only (no SLVT) at 800 MHz at the slow corner, as two levels: the slice `dct_slice` (nine SRAMs), hardened once and placed eight times, and the top `dct_top`.

![dct_top after detailed placement: eight slices in two rows, the upper row mirrored, with the top logic in the spine between them](runs/top_placed.png)

`dct_top` after detailed placement (run t04, rendered by `runs/render_placement.py`). The slices are abstracts here; the frozen slice's placement (be04) is in `runs/slice_placed.png`.

The specification is in `doc/` (reStructuredText): the design plan, the interface specification, the slice and top designs, the protocol models, the review table and the integration notes.

## Status

This is the first full pass toward GDS, with the RTL frozen. It is **not signed off**. Both levels are routed to GDS and each has had a whole `signoff run` on its final database: the slice's (be05) is SIGNOFF OPEN with one check open (slew, 13 pins by at most 4.2 ps); the top's (tb04) is SIGNOFF FAIL with 17 checks passing and the misses listed below. Figures name the run or commit that made them; the slice's back-end figures come from the flow at f478b7a (run be05), the top's from tb04 (tb03's route, from tb01's tree, with the port-driver ECO of 36c2ad1) and its whole run in runs/signoff.csv (commit b306dcc).

Closed:
- Size: the locked `cells` figures (50,000 slice, 30,000 top) are ceilings on the synthesized size, and the design plan states the requirements' estimates (25,000 and 15,000) beside the measured sizes. The slice is about 28,100 cells in the early synthesis that Slice design describes (Yosys `synth -flatten`, RVT cells only) and 39,587 in the flow's synthesis (`flow/common/synth.tcl`: hierarchical, ABC mapped to LVT and RVT, clock gates, ties and buffers), which is the netlist that sign-off's `synth_cells` counts (slice whole run on be05); the top's flow synthesis gives 42,888 cells by the same count (top whole run on tb04).
- RTL freeze from commit 27882c4 (the design plan, section Floorplan, which also states the final die outline: `dct_top` 686.99 x 343.17 um, 0.2358 mm2). After that commit an RTL change needs a reason from a report, a review or a failing test.
- Both levels synthesize, floorplan, get their own power grid, scan flops (swapped after the floorplan, chains stitched at global placement: four per slice, eight at the top through the slices' chains) and place, with SLVT removed from the kit copy that every step reads (Vt mix: no SLVT instance).
- Both levels meet setup after detailed placement at the slow corner within the 5% target: the frozen slice at +46.2 ps (run be04's placement) and the top at -0.0 ps (run t04).
- The slice back end runs to GDS and hand-off views (`make slice-final slice-views`): a balanced clock tree, scan chains put in clock order after the tree, global routing without overflow, detailed routing with no violation (be04), and a timing ECO on the routed database by Vt swaps only, so that placement and routing stay as they are (be05: setup at SS from -78.6 ps on 1,249 endpoints to +10.2 ps at sign-off, with 120 cells swapped to LVT). The views (LEF, Liberty at three corners each written in a session of its own, netlist, SPEF, SDC, GDS, pin order, Vt mix) are under `build/dct_slice_be/views`. Picture: `runs/slice_routed.png`.
- Slice sign-off: the whole run on the ECO database (`signoff run signoff/dct_slice.toml`, be05) passes setup and hold at every corner (SS setup +10.2 ps, FF hold +4.2 ps), DRC, LVS, equivalence, gate-level simulation, crossings, clocks, IR drop and every other check except slew; the run is recorded in `runs/signoff.csv`, and the spare flit pins are listed under `[[allow]]` with their reasons.
- Top back end to GDS (`make top-final`): the trunk and tree, global routing without overflow, detailed routing with no violation (tb03, 5 h 20 min on 10 threads), and the port-driver ECO (tb04, `flow/dct_top/eco_ports.tcl`: the stitch had left eight buffers driving stale nets named after the `scan_out` ports). Its whole sign-off run (tb04, record `runs/tb04_top_first_signoff.rst`) passes structure, placement, grid, routing, LVS, DRC (on the 483 of 2,415 windows that the tool draws), gate-level simulation, power (387.05 mW), corners, parasitics and the constraint checks. Its hand-off views (`make top-views`: LEF, Liberty at three corners each written in a session of its own with the final slice views, netlist, SPEF, SDC, GDS, pin order, Vt mix with no SLVT instance) are written from tb04 under `build/dct_top_be/views`. Picture: `runs/top_routed.png` (tb03; the ECO only removed 16 cells and filled their sites). The routed repairs after it are committed but switched off (`TOP_ECO_ROUTE = 0`) until a run of them finishes.
- Own scan shift passes on both levels' final netlists: the top's eight chains (8,723 to 11,841 flops, through the slices' chains) shift 512 bits each with no error (tb04).
- All twelve bench runs pass, the mutant bars are met, and line and branch coverage (99.6% and 99.0% on the frozen RTL) run in CI.
- The protocol models pass and each of their eleven rules gives its counterexample when it is switched off (`make model`, `make model-findings`).
- Own checks beside sign-off (`make own-checks`, `make own-checks-cases`, run by `make signoff`): the four-state reset simulation passes on the RTL; scan shift passes at both levels; flat timing and clock insertion and skew run on both levels' final files (about 18 and 12 minutes) and fail there (below); each check fails on its broken case.

Open (each is in `signoff/pending` where sign-off judges it):
- Slice: 13 pins stay over the 320 ps slew limit by 1.2 to 4.2 ps; their drivers are already LVT scan flip-flops and a buffer, so they need a larger driver or a buffer, which is an ECO with routing. The routed ECO (`flow/common/eco_route.tcl`, `make slice-eco SLICE_ECO_ROUTE=1`) buffers the 9 nets with 15 cells, but its detailed route is a whole pass over the slice: a first run was killed for memory beside the top's sign-off, and a second stopped after two passes (668, then 457 violations, about 70 minutes on 8 threads) with DRT-1231 on an untouched scan-enable pin (`u_lookup/s2_id[18]/SE`), which needs that net's wires removed before routing again. The step stays off, and the final slice is be05's.
- Top timing (tb04, sign-off): setup -318.0 ps at SS on 699 endpoints (the gated enables of the link inputs), output setup -178.8 ps, hold -135.3 ps at FF on 1,006 endpoints (link and scan inputs), reset removal -60.8 ps in shift; 2,156 pins over the 320 ps slew limit (`scan_out[7]` at 2.5 ns, driven 598 um from its port); `scan_in[0]` without a port buffer; port-register skew 130.3 ps against 62.5 ps and clock slew 91.7 ps at TT against 60 ps. The routed ECO (`flow/common/eco_route.tcl`, which also reorders chain 0's end and buffers `scan_in[0]`) repaired to -239.2 ps setup and +8.9 ps hold in its own session with 1,938 hold and 1,021 slew buffers, but its detailed route, a whole first pass over the die, was killed for memory at 22.9 GB beside the sign-off run; it needs the machine to itself.
- Top IR (tb04): 11.96% on VDD and 27.43% on VSS against 1.5%, on two full-width rails just outside the slices' grid halo that reached a strap only in the channels. `flow/dct_top/pdn.tcl` now takes a 0.27 um halo above and below the slices, and `flow/dct_top/rails_check.tcl`, the post-PDN hook, fails on any rail span over a slice without a cut (8 on tb03's floorplan, none with the new halo); no top has been routed with it.
- Top equivalence and RTL comparison (tb04): the 32 slice `scan_in` pins differ, since the stitch puts spine flops ahead of each slice's chains; the fix is to stitch each slice's chains first, from `scan_in[k]`, and wire them so in the RTL, an RTL change that this failure gives the reason for.
- Top crossings: the whole run had no `[[crossing]]` entry; with the handshake and resets listed, a crossings-only run fails only on chain 0's apb_clk segment ending on `u_acknowledge_sync`'s first stage, which then feeds the lockup latch. The stitch now never ends a segment on a first stage, and the routed ECO reorders it, but neither has been in a finished top.
- Top macros check: the slice master in the top database keeps the placed abstract's obstructions beside the routed slice's (`macro_obs.tcl` can only add boxes); every abstract box lies inside a final one. The fix is to place the top with the final slice LEF.
- Top tree: the committed post-tree hook now puts the top's chains in clock order and caps hold repair; tb03 and tb04 route tb01's tree with 9,948 hold buffers in scan inputs, so `make top-final` now builds a different tree.
- Clock insertion and skew, own check on both levels' final files (tb04 with be05): 629.0 to 909.0 ps at the slow corner and 453.0 to 674.2 ps at the fast one against 595 ps, skew 280.0 and 221.2 ps against 100 ps, in both modes. The trunk, the spine's tree and the slice tree all need to come down.
- Flat timing, own check on both levels' final files (tb04 with be05), every mode and corner: functional mode fails as sign-off does (setup -318.0 ps slow, +53.2 ps fast; hold -128.4 ps slow, -134.4 ps fast), shift mode meets setup and misses hold (-116.7 ps slow, -124.3 ps fast). 5,408 of 406,145 drivers had no parasitics, under the script's 2% allowance; which they are was not examined. In shift mode OpenSTA leaves the registers behind the kit's clock gates untimed while `scan_en` is held, so the own flat timing does not time them in that mode.
- Mutant survivors: four mutants of the last draw change nothing at the pins (3: a blocked pick's way; 23: extra footprint reads; 99: the reset of one drain flag during the SRAM clear; 100: the reset of one S3 select bit, recomputed before use), so no bench check can catch them. The commit messages of f06a9d4 and 3cf4c45 say that they catch mutants 3 and 100; their tests catch only a wider hand-made form of each, not the drawn mutants.
- Weaknesses: the 10-entry tracker holds the lookup rate only while far fills take under about 250 ns (the design plan, section Fill tracker); one not-found install at a time per slice caps pages new to HBM at about 0.5% of a slice's lookups; Yosys merges the top's four column reset registers into one flip-flop, which Top design still describes as four; the south margin of the top is crowded with the mesh links' port registers.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups per 1000 cycles (workload) | at least 3500 | 3726 | bench at 27882c4 |
| hit latency, request to response pins | at most 10 cycles | 8 | bench at 27882c4 |
| mutants caught, all modules / control | 85% / 70% | 93% (28 of 30) / 90% (18 of 20) | signoff at c246a09 |
| line / branch coverage | 90% / 90% | 99.6% / 99.0% | signoff coverage at 27882c4 |
| slice slow-corner setup WNS after detailed placement | no worse than about -62 ps | +46.2 ps (TNS 0) | be04 placement (27882c4) |
| top slow-corner setup WNS after detailed placement | no worse than about -62 ps | -0.0 ps (TNS -0.0 ps) | t04 (5c56193) |
| slice setup / hold after the tree and its repair | 0 / 0 | +2.0 ps / +9.8 ps | be04 |
| slice setup WNS at global route | 0 | -74.2 ps (TNS -24,610 ps), no overflow | be04 |
| slice setup WNS at SS, sign-off on the routed slice | 0 | -78.6 ps (be04), +10.2 ps after the Vt-swap ECO | slice whole runs on be04 and be05 |
| slice hold WNS at FF / SS, sign-off | 0 / 0 | +4.2 ps / +20.4 ps | slice whole run on be05 |
| slice pins over the 320 ps slew limit | 0 | 21 (be04), 13 after the ECO, by at most 4.2 ps | slice whole runs on be04 and be05 |
| slice detailed-route violations | 0 | 0 | be04 |
| top setup / hold at global route | 0 / 0 | -166.4 ps / -97.6 ps with repair (tb02), -257.5 ps / -131.1 ps without (tb03), no overflow | tb02, tb03 |
| SLVT instances | 0 | 0 at both levels | Vt mix report, be05 and t04 |
| slice starting utilization | 54% | 53.3% | floorplan target check at 27882c4 |
| core_clk insertion from the corner pin / skew | 595 ps / 100 ps | 629.0 to 909.0 ps / 280.0 ps (slow), 453.0 to 674.2 ps / 221.2 ps (fast) | own check on tb04 with be05 |
| static IR drop, slice / top | 0.5% / 1.5% | slice within its limit (ir check passes); top 11.96% VDD, 27.43% VSS (two unstrapped rails) | slice whole run on be05, top whole run on tb04 |
| top setup / hold at sign-off | 0 / 0 | -318.0 ps at SS (699 endpoints) / -135.3 ps at FF (1,006 endpoints) | top whole run on tb04 |
| top pins over the 320 ps slew limit | 0 | 2,156 (scan_out[7] at 2.5 ns) | top whole run on tb04 |
| signoff at both levels | SIGNOFF PASS | slice: SIGNOFF OPEN, slew (13 pins) only; top: SIGNOFF FAIL, 17 checks pass (timing, slew, clocks, IR, equivalence, crossings, macros open) | slice whole run on be05, top whole run on tb04 |

Slack figures before detailed routing rest on the kit's typical-only SRAM views and estimated parasitics.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on the top and `--only lock,design` on the slice (the slice is tested where it stands in the top's bench), both levels' flows through global placement with their place checks, the slice's floorplan and scan target check, and `signoff run --early` on both levels.

The parts run side by side as far as their inputs allow. The function checks start at once, the top's flow starts from the slice floorplan's abstract while the slice is placed, and each level's checks start on its own placement. `CI_CORES` (by default every core that make may use) shares the machine out. A quarter of it goes to the flow's threads and the rest to the function checks, and the top's early run, which ends the longest chain, takes all of it. Each part's log is kept in `build/ci/`, and the log of a part that fails is printed in full. CI skips the flow's metrics reports, which leaves every database bit for bit as the full flow writes it. On a shared machine, `taskset -c 0-3 make ci` keeps it to four cores, since `CI_CORES` follows the cores that make may use. A run of `.ci/run` in a clean clone at 7a9a811, on 4 of this machine's 15 cores (`CI_CORES=4`) beside a detailed-routing run, passed in 20 minutes, where the same steps one after another had taken 44 minutes on 4 threads. By the parts' own times, CI's 15 cores should bring it to about 15 minutes, set by the top's chain of slice floorplan, abstract, top synthesis, floorplan, global placement and early run.

Other targets: `make bench` (every bench run under Verilator), `make model` (the Murphi protocol models, which need the Debian package `rumur`), `make slice-place` and `make top-place` (each level through detailed placement), `make slice-final` and `make top-final` (each level's back end to GDS, the slice through its ECO), `make slice-views` and `make top-views` (the hand-off views), `make own-checks` and `make own-checks-cases` (the project's own checks on the final files, and their broken cases), and `make signoff`, which rebuilds every level to GDS, runs `signoff` on the slice and then the top, and then the own checks. It has not yet run through in one go: the top's back end takes most of a day on this machine.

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
