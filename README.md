# Gerygone-DCT

Gerygone-DCT is the DRAM-cache tag controller of one HBM stack in the server SoC. The stack is used as a page-granular cache in front of DDR5 and CXL memory, and the block takes four lookups per cycle from the mesh, keeps the page entries of the cache in eight identical tag slices, and answers each lookup with a hit or miss response and the HBM, metadata and far-memory commands that follow. Data never passes through it. It is built on ASAP7 with RVT and LVT cells only (no SLVT) at 800 MHz at the slow corner, as two levels: the slice `dct_slice` (nine SRAMs), hardened once and placed eight times, and the top `dct_top`.

![dct_top after detailed placement: eight slices in two rows, the upper row mirrored, with the top logic in the spine between them](runs/top_placed.png)

`dct_top` after detailed placement (run t03, rendered by `runs/render_placement.py`). The slices are abstracts here; the slice itself is in `runs/slice_placed.png`.

The specification is in `doc/` (reStructuredText): the design plan, the interface specification, the slice and top designs, the protocol models, the review table and the integration notes.

## Status

This is the trial netlist: the specification, the protocol models, the whole RTL at full size, the testbench, the constraints by mode, and both levels taken through detailed placement on designed floorplans at the real clock. Nothing is routed yet, so the design is **not signed off**, and `make signoff` stops after placement. The figures below come from commit 08c4c73 (the RTL and bench have not changed since) unless a row names another run.

Closed:
- Both levels synthesize, floorplan, get their own power grid, scan flops (swapped after the floorplan, chains stitched at global placement: four per slice, eight at the top through the slices' chains) and place, with SLVT removed from the kit copy that every step reads (Vt mix: no SLVT instance).
- The slice meets setup after detailed placement at the slow corner with scan, clock gates, 5% OCV and 40 ps uncertainty (run r07, +51.5 ps, ideal clocks).
- The top meets setup after detailed placement at the slow corner within the 5% target (run t04, -0.0 ps, TNS -0.0 ps, one endpoint at zero), once each output pin group got its own core reset synchronizer and the slice hash moved to the request pins (commit 1bcab9a).
- All twelve bench runs pass, including the directed runs for every review finding and the model findings.
- The protocol models pass and each of their eleven rules gives its counterexample when it is switched off (`make model`, `make model-findings`).
- `signoff run --early` passes on both placed levels, and the floorplan and scan target check passes on the slice.

Open (each is in `signoff/pending` where sign-off judges it):
- Mutant survivors: four mutants survive (two per draw, above both bars). Two change nothing that any output shows, and two changed behaviour that the specification has since stated (the interface specification, sections Tag miss, install and eviction, and Far-memory command link) without a bench check yet.
- Clock trees, routing, GDS, hand-off views and a full sign-off run at either level (the next work); the slice back end has a first clock-tree run (runs/be01).
- Own scripts that need a routed design: flat timing across the hierarchy, the insertion and skew measurement from the corner pin, IR drop, and the scan shift simulation of the final netlists (a first version exists in `flow/signoff_checks/`, not yet in `make signoff`).
- Size: the slice synthesizes to about 39,700 cells and the top to 42,738 against the plan's 25,000 and 15,000, so the slice outline is 159.25 x 131.49 um and the top 686.99 x 343.17 um (the design plan, section Floorplan). The tracker was cut to its smallest accepted size, 10 entries, which holds the lookup rate only while far fills take under about 250 ns (the design plan, section Fill tracker).
- Weaknesses found and not yet answered: one not-found install at a time per slice caps pages new to HBM at about 0.5% of a slice's lookups; stale-return re-reads under heavy same-set load are exercised only in r2_install; the bench's preload can give a page a frame that a cached page still owns (seen at workload seed 51 only, not the sign-off seed).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups per 1000 cycles (workload) | at least 3500 | 3710 | CI dry run at 08c4c73 |
| hit latency, request to response pins | at most 10 cycles | 8 | CI dry run at 08c4c73 |
| tag-miss and sector-miss rates of the workload | under 2% and 5% | 0.57% and 1.50% | CI dry run at 08c4c73 |
| mutants caught, all modules / control | 85% / 70% | 93% (28 of 30) / 90% (18 of 20) | CI dry run at 08c4c73 |
| slice slow-corner setup WNS after detailed placement | no worse than about -62 ps | +51.5 ps (TNS 0) | r07 |
| top slow-corner setup WNS after detailed placement | no worse than about -62 ps | -0.0 ps (TNS -0.0 ps, 1 endpoint) | t04 (commit 5c56193) |
| SLVT instances | 0 | 0 at both levels | r07, t03 (Vt mix report) |
| slice starting utilization | 54% | 52.6% | r07 |
| slice cells at synthesis | 25,000 planned (locked bound 75,000) | 39,654 | r07 |
| top cells at synthesis, without slices | 15,000 planned (locked bound 45,000 without buffers) | 42,738 (about 38,500 without buffers) | CI dry run at 08c4c73 |
| core_clk insertion from the corner pin / skew | 595 ps / 100 ps | not built yet | |
| static IR drop, slice / top | 0.5% / 1.5% | not run yet | |
| signoff at both levels | SIGNOFF PASS | not run yet | |

Slack figures before the clock tree rest on the kit's typical-only SRAM views and ideal clocks, so they are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` on the top and `--only lock,design` on the slice (the slice is tested where it stands in the top's bench), the slice flow through global placement with its floorplan and scan target check, and `signoff run --early` on both levels. A dry run of `.ci/run` in a clean clone at 1d22430 passed in 35 minutes on 15 cores. Other targets: `make bench` (every bench run under Verilator), `make model` (the Murphi protocol models, which need the Debian package `rumur`), `make slice-place` and `make top-place` (each level through detailed placement), and `make signoff`, which is meant to rebuild every level to GDS and sign it off, and does not get that far yet.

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
