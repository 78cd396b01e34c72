# Gerygone-DCT

Gerygone-DCT is the DRAM-cache tag controller of one HBM stack in the server SoC. The stack is used as a page-granular cache in front of DDR5 and CXL memory, and the block takes four lookups per cycle from the mesh, keeps the page entries of the cache in eight identical tag slices, and answers each lookup with a hit or miss response and the HBM, metadata and far-memory commands that follow. Data never passes through it. It is built on ASAP7 with RVT and LVT cells only (no SLVT) at 800 MHz at the slow corner, as two levels: the slice `dct_slice` (nine SRAMs), hardened once and placed eight times, and the top `dct_top`.

![dct_top after detailed placement: eight slices in two rows, the upper row mirrored, with the top logic in the spine between them](runs/top_placed.png)

`dct_top` after detailed placement (run t04, rendered by `runs/render_placement.py`). The slices are abstracts here; the frozen slice's placement (be04) is in `runs/slice_placed.png`.

The specification is in `doc/` (reStructuredText): the design plan, the interface specification, the slice and top designs, the protocol models, the review table and the integration notes.

## Status

This is the first full pass toward GDS, with the RTL frozen. It is **not signed off**. The slice is routed, has had a timing ECO and a whole `signoff run` on its final database, and leaves one check open (slew, 13 pins by at most 4.2 ps); the top is routed to GDS and has had only a partial sign-off run. Figures name the run or commit that made them; the slice's back-end figures come from the flow at f478b7a (ECO margin 20 ps, run be05) and the top's from tb03 (routed with the flow at 5057590 from tb01's tree).

Closed:
- RTL freeze from commit 27882c4 (the design plan, section Floorplan, which also states the final die outline: `dct_top` 686.99 x 343.17 um, 0.2358 mm2). After that commit an RTL change needs a reason from a report, a review or a failing test.
- Both levels synthesize, floorplan, get their own power grid, scan flops (swapped after the floorplan, chains stitched at global placement: four per slice, eight at the top through the slices' chains) and place, with SLVT removed from the kit copy that every step reads (Vt mix: no SLVT instance).
- Both levels meet setup after detailed placement at the slow corner within the 5% target: the frozen slice at +46.2 ps (run be04's placement) and the top at -0.0 ps (run t04).
- The slice back end runs to GDS and hand-off views (`make slice-final slice-views`): a balanced clock tree, scan chains put in clock order after the tree, global routing without overflow, detailed routing with no violation (be04), and a timing ECO on the routed database by Vt swaps only, so that placement and routing stay as they are (be05: setup at SS from -78.6 ps on 1,249 endpoints to +10.2 ps at sign-off, with 120 cells swapped to LVT). The views (LEF, Liberty at three corners each written in a session of its own, netlist, SPEF, SDC, GDS, pin order, Vt mix) are under `build/dct_slice_be/views`. Picture: `runs/slice_routed.png`.
- Slice sign-off: the whole run on the ECO database (`signoff run signoff/dct_slice.toml`, be05) passes setup and hold at every corner (SS setup +10.2 ps, FF hold +4.2 ps), DRC, LVS, equivalence, gate-level simulation, crossings, clocks, IR drop and every other check except slew; the run is recorded in `runs/signoff.csv`, and the spare flit pins are listed under `[[allow]]` with their reasons.
- All twelve bench runs pass, the mutant bars are met, and line and branch coverage (99.6% and 99.0% on the frozen RTL) run in CI.
- The protocol models pass and each of their eleven rules gives its counterexample when it is switched off (`make model`, `make model-findings`).
- Own checks beside sign-off (`make own-checks`, `make own-checks-cases`, run by `make signoff`): the four-state reset simulation passes on the RTL; scan shift through every chain passes on the slice's final netlist and on the top with the routed slice; flat timing and clock insertion and skew now finish (about 18 and 12 minutes); each fails on its broken case.

Open (each is in `signoff/pending` where sign-off judges it):
- Slice: 13 pins stay over the 320 ps slew limit by 1.2 to 4.2 ps; their drivers are already LVT scan flip-flops and a buffer, so they need a larger driver or a buffer, which is an ECO with routing. An ECO that sizes or buffers costs a whole new detailed route of the slice here (be05).
- Top back end: the top is globally routed again with the routed slice's obstructions, which the placed slice's abstract lacked (tb03: the detailed router met 100,000 violations in the 2 um strip that the earlier global route used), and detailed routing ended with no violation after 5 h 20 min on 10 threads; the GDS with the ECO slice merged exists (picture `runs/top_routed.png`). A partial sign-off run passes placement, grid, routing and LVS, and shows setup -318 ps at SS (699 endpoints), hold -135 ps at FF (1,006 endpoints), 2,156 pins over the slew limit (the scan outputs at 2.5 ns), scan outputs with more than one driver, reset removal misses in shift, port-register clock skew of 130 ps against 62.5 ps, and spare pins and the lockup latch not yet under `[[allow]]`. DRC, IR, the function checks on the final netlist and the top's hand-off views were not run. The flow's own IR analysis shows one row along the lower slices' north edge at up to 331 mV of drop.
- Top tree: the committed post-tree hook now puts the top's chains in clock order (on a copy of tb01's tree, 10,278 steps between leaf nets fell to 1,551 and fast-corner hold misses on scan inputs from 1,822 to 36) and caps hold repair; tb03 still routes tb01's tree with 9,948 hold buffers in scan inputs, so `make top-final` now builds a different tree.
- Clock insertion and skew: the flow's reports of the top's tree put the spine registers at 615 to 729 ps (tb01) and up to 884.5 ps at global route (tb03) against 595 ps, and the skew at 113.5 ps against 100 ps (tb01). The trunk takes 392 ps to the slice pins and the slice tree up to 318 ps. The own check has run only on a stand-in top, whose figures (337.6 to 449.1 ps) disagree with those reports, so it waits for both levels' final files.
- Flat timing has run only on stand-ins (a top from tb02's global route, the slice before its ECO), where it fails (func slow setup -80.9 ps, hold -38.6 ps). In shift mode OpenSTA leaves the registers behind the kit's clock gates untimed while `scan_en` is held, so the own flat timing does not time them in that mode.
- Size: the locked cell figures (50,000 slice, 30,000 top) are twice the requirements' estimates, listed in `signoff/pending`. The frozen slice synthesizes to about 28,100 cells and the top to about 42,900.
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
| core_clk insertion from the corner pin / skew | 595 ps / 100 ps | about 729 ps / 113.5 ps (slow); up to 884.5 ps at global route | tb01 (placement estimates), tb03 |
| static IR drop, slice / top | 0.5% / 1.5% | slice within its limit (ir check passes); top not run | slice whole run on be05 |
| signoff at both levels | SIGNOFF PASS | slice: SIGNOFF OPEN, slew (13 pins) only; top: partial run only (setup -318 ps, hold -135 ps, slew, structure open) | slice whole run on be05, top partial run on tb03 |

Slack figures before detailed routing rest on the kit's typical-only SRAM views and estimated parasitics.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on the top and `--only lock,design` on the slice (the slice is tested where it stands in the top's bench), the slice flow through global placement with its floorplan and scan target check, and `signoff run --early` on both levels. A dry run of `.ci/run` in a clean clone at fc67575 passed in 39 minutes on 15 cores, beside routing runs. Other targets: `make bench` (every bench run under Verilator), `make model` (the Murphi protocol models, which need the Debian package `rumur`), `make slice-place` and `make top-place` (each level through detailed placement), `make slice-final` and `make top-final` (each level's back end to GDS, the slice through its ECO), `make slice-views` and `make top-views` (the hand-off views), `make own-checks` and `make own-checks-cases` (the project's own checks on the final files, and their broken cases), and `make signoff`, which rebuilds every level to GDS, runs `signoff` on the slice and then the top, and then the own checks. It has not yet run through in one go: the top's back end takes most of a day on this machine.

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
