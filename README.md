# Gerygone-DCT

Gerygone-DCT is the DRAM-cache tag controller of one HBM stack in the server SoC. The stack is used as a page-granular cache in front of DDR5 and CXL memory, and the block takes four lookups per cycle from the mesh, keeps the page entries of the cache in eight identical tag slices, and answers each lookup with a hit or miss response and the HBM, metadata and far-memory commands that follow. Data never passes through it. It is built on ASAP7 with RVT and LVT cells only (no SLVT) at 800 MHz at the slow corner, as two levels: the slice `dct_slice` (nine SRAMs), hardened once and placed eight times, and the top `dct_top`.

![dct_top after detailed placement: eight slices in two rows, the upper row mirrored, with the top logic in the spine between them](runs/top_placed.png)

`dct_top` after detailed placement (run t04, rendered by `runs/render_placement.py`). The slices are abstracts here; the frozen slice's placement (be04) is in `runs/slice_placed.png`.

The specification is in `doc/` (reStructuredText): the design plan, the interface specification, the slice and top designs, the protocol models, the review table and the integration notes.

## Status

This is the first full pass toward GDS, with the RTL frozen. It is **not signed off**: the slice is routed to GDS and has had its first whole `signoff run` (SIGNOFF FAIL, four checks open), and the top is globally routed only. Figures name the run or commit that made them.

Closed:
- RTL freeze from commit 27882c4 (the design plan, section Floorplan, which also states the final die outline: `dct_top` 686.99 x 343.17 um, 0.2358 mm2). After that commit an RTL change needs a reason from a report, a review or a failing test.
- Both levels synthesize, floorplan, get their own power grid, scan flops (swapped after the floorplan, chains stitched at global placement: four per slice, eight at the top through the slices' chains) and place, with SLVT removed from the kit copy that every step reads (Vt mix: no SLVT instance).
- Both levels meet setup after detailed placement at the slow corner within the 5% target, with scan, clock gates, 5% OCV and 40 ps uncertainty: the frozen slice at +46.2 ps (run be04's placement) and the top at -0.0 ps (run t04).
- The frozen slice has a balanced clock tree, scan chains reordered by clock net after the tree, and meets setup (+2.0 ps) and hold (+9.8 ps) after the tree's repair on placement parasitics; global routing ends without overflow (run be04).
- All twelve bench runs pass, the mutant bars are met, and line and branch coverage (99.6% and 99.0% on the frozen RTL) now run in CI.
- The protocol models pass and each of their eleven rules gives its counterexample when it is switched off (`make model`, `make model-findings`).
- Own checks beside sign-off (`make own-checks`, `flow/signoff_checks/`): the four-state reset simulation passes on the RTL and fails on its broken case; scan shift through every chain passes on the placed netlists of both levels and fails on a cut chain.

Open (each is in `signoff/pending` where sign-off judges it):
- Slice sign-off: the frozen slice is routed to GDS (be04: detailed routing in 2 h 43 min on 8 threads, 0 violations, no antenna violation; scan shift through all four chains of the final netlist passes; no SLVT). Its first whole `signoff run` passes DRC, LVS, IR, equivalence, gate-level simulation, crossings, clocks and every other layout check, and leaves open setup at SS (-78.6 ps, 1,249 endpoints, no ECO stage yet), 21 pins over the 320 ps slew limit (worst 347.7 ps), 62 spare pins not yet listed under `[[allow]]`, and the record (`signoff/pending`). The slice's hand-off views (LEF, Liberty at three corners, netlist, SPEF) are written under `build/dct_slice_be/views`. Picture: `runs/slice_routed.png`.
- Top back end: an own trunk from the corner pin to one tap per slice column exists and the top routes globally without overflow (runs tb01, tb02), but setup is -166 ps and hold -98 ps at global route, and 9,948 hold buffers went into scan inputs, because the top's chains are not yet put in clock order after the tree as the slice's are. No detailed route, GDS or hand-off views of the top exist.
- Clock insertion and skew: from the corner pin the trunk reaches the slice pins at about 392 ps and the slice's own tree adds up to 318 ps, so insertion is about 729 ps at the slow corner against 595 ps, and the skew 113.5 ps against 100 ps (tb01, placement estimates). The slice tree must come down toward the plan's 180 ps, and the port registers of the top need a clock group of their own.
- Flat timing across the hierarchy is written (`make own-flat-timing`) but has not finished a session: reading the top's SDC with its port budgets on the flat design took more than 17 minutes on placed stand-ins. IR drop and the whole sign-off wait for GDS.
- Size: the locked cell figures (50,000 slice, 30,000 top) are twice the requirements' estimates, listed in `signoff/pending`. The frozen slice synthesizes to about 28,100 cells and the top to about 42,900.
- Mutant survivors: four mutants of the last draw change nothing at the pins (3: a blocked pick's way; 23: extra footprint reads; 99: the reset of one drain flag during the SRAM clear; 100: the reset of one S3 select bit, recomputed before use), so no bench check can catch them. The commit messages of f06a9d4 and 3cf4c45 say that they catch mutants 3 and 100; their tests catch only a wider hand-made form of each, not the drawn mutants.
- Weaknesses: the 10-entry tracker holds the lookup rate only while far fills take under about 250 ns (the design plan, section Fill tracker); one not-found install at a time per slice caps pages new to HBM at about 0.5% of a slice's lookups; Yosys merges the top's four column reset registers into one flip-flop, which Top design still describes as four.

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
| top setup / hold at global route | 0 / 0 | -166.4 ps / -97.6 ps, no overflow | tb02 |
| SLVT instances | 0 | 0 at both levels | Vt mix report, be04 and t04 |
| slice starting utilization | 54% | 53.3% | floorplan target check at 27882c4 |
| core_clk insertion from the corner pin / skew | 595 ps / 100 ps | about 729 ps / 113.5 ps (slow) | tb01, placement estimates |
| static IR drop, slice / top | 0.5% / 1.5% | slice within its limit (ir check passes); top not run | slice full run on be04 |
| signoff at both levels | SIGNOFF PASS | slice: 4 checks open (setup -78.6 ps, slew, spare pins, record); top: not run | slice full run on be04 (27882c4) |

Slack figures before detailed routing rest on the kit's typical-only SRAM views and estimated parasitics.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on the top and `--only lock,design` on the slice (the slice is tested where it stands in the top's bench), the slice flow through global placement with its floorplan and scan target check, and `signoff run --early` on both levels. A dry run of `.ci/run` in a clean clone at fc67575 passed in 39 minutes on 15 cores, beside routing runs. Other targets: `make bench` (every bench run under Verilator), `make model` (the Murphi protocol models, which need the Debian package `rumur`), `make slice-place` and `make top-place` (each level through detailed placement), `make slice-final` and `make top-final` (each level's back end to GDS), `make own-checks` (the project's own checks on the final netlists), and `make signoff`, which is meant to rebuild every level to GDS and sign it off, and does not get that far yet.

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
