# Gerygone-DCT

Gerygone-DCT is the DRAM-cache tag controller of one HBM stack in the server SoC. The stack is used as a page-granular cache in front of DDR5 and CXL memory, and the block takes four lookups per cycle from the mesh, keeps the page entries of the cache in eight identical tag slices, and answers each lookup with a hit or miss response and the HBM, metadata and far-memory commands that follow. Data never passes through it. It is built on ASAP7 with RVT and LVT cells only (no SLVT) at 800 MHz at the slow corner, as two levels: the slice `dct_slice` (nine SRAMs), hardened once and placed eight times, and the top `dct_top`.

![dct_top routed: eight slices in two rows, the upper row mirrored, with the top logic in the channel between them](runs/top_routed.png)

`dct_top` after its routed ECO (run tb16, rendered by `flow/signoff_checks/layout_picture.sh`; not signed off). The placement of t04 is in `runs/top_placed.png`, the routed slice (be08) in `runs/slice_routed.png`.

The specification is in `doc/` (reStructuredText): the design plan, the interface specification, the slice and top designs, the protocol models, the review table and the integration notes.

## Status

The block is **not signed off**: the slice is, the top is not.

- **Slice:** the whole `signoff run` is **SIGNOFF PASS**, on be08 (flow at 4a222e9) and again on this machine's rebuild from the committed files (29 checks, the same figures; `runs/tb14_top_port_inputs_and_tree_resets.rst`).
- **Top:** the newest top is tb16 (`runs/tb15_top_eco_repeaters_and_flat_stitch.rst`): tb14's routed base (t11's placement, flow at f1cbbd9) with the routed ECO of commit fd4978b. Sign-off's timing group on it reads setup -10.9 ps at SS on 8 endpoints (TNS -39.4 ps) and 9 pins over the slew limit at SS, at most 36 ps over, with hold and the output budgets met at every corner. Sign-off's whole run on it (`signoff run signoff/dct_top.toml -j 10 --record`, 62 minutes) is **SIGNOFF OPEN**: 27 checks pass (hold, removal, capacitance, IR at 1.14% and 1.33%, DRC, LVS, equivalence, gate-level simulation, the bench, mutants, coverage and the rest), and slack and electrical are open.
- **tb15**, the ECO of commit bfa3135 on the same base, also has sign-off's whole run (`signoff run signoff/dct_top.toml -j 8 --record`, 70 minutes): **SIGNOFF OPEN**, 27 checks passing (hold, removal, capacitance, IR at 1.14% and 1.33%, DRC, LVS, equivalence, gate-level simulation 24 of 24, the bench, mutants, coverage and the rest), open on setup (-43.5 ps on 16 endpoints) and slew (3 pins at SS).
- **Own checks** (with the top and slice SPEF now joined at the slice pins, commit d82d547): flat timing on tb16 fails on setup only (-10.9 ps at SS, as sign-off) and passes hold everywhere. Scan shift passes on tb15's netlist (8 chains of 9,787 flip-flops; the ECO does not touch the chains). The clock check fails at SS on tb15: 510.4 to 624.2 ps against 595 ps, skew 113.8 ps against 100 ps. It had passed before the SPEF join, which had hidden about 32 ps of the slices' clock arrival; tb16's ECO keeps every clock net's wires.

Figures name their run. The slice's come from be08 and its rebuild. The top's come from tb14 (base at f1cbbd9, ECO at 5234e8b), tb15 (ECO at bfa3135), tb16 (ECO at fd4978b) and the own checks at d82d547, or, where marked, from earlier runs whose records are in `runs/`.

Closed:
- Top hold, removal, capacitance, IR, DRC and LVS after the routed ECO (tb14, tb15, tb16). The reset synchronizers' pin delays are built in the tree step. The routed ECO takes every signal net's wires off and routes them again from its incremental global route, since tb11's ECO had stopped three times on DRT-1231 at untouched scan pins. tb15's ECO routed with no violation in 1 h 24 min on 10 threads.
- Output setup: `hbm0_flit[7]` passes on tb15 and tb16 (+9.3 and +24.3 ps; tb14: -8.8 ps).
- Long one-load nets across a slice (tb15, tb16): the routed ECO puts a repeater halfway along the routed wire of each net that reads over 280 ps on the extracted wires (`ECO_SPLIT_REPEAT`), chosen ahead of repair_design. tb14 had left five at up to 423 ps, and tb16 has none; its worst slew is 356 ps.
- Own flat checks read both sides of the 4,282 nets that cross a slice pin (`flow/signoff_checks/spef_stitch.py`). The old session read the top's SPEF last, which cut the slice side off those nets (0.6 fF in place of 22.2 fF on `u_slice5/rsp_flit[0]`). It reported flat hold -26.5 ps at FF, where the joined reading is +3.0 ps. A missing port net now fails the check (`make own-checks-cases`).
- Top IR and grid (t10 onward): 1.14% on VDD and 1.33% on VSS against 1.5% (tb14), with M7 straps beside every slice's centre line and M8 straps between the rows' M6 straps.
- Top routing converges: global route without overflow (tb14: 25 min on 4 threads) and detailed route with no violation (tb14: 1 h 2 min on 10 threads; tb03: 5 h 20 min with 33,449 violations after the first pass), from the channels' soft blockages, the spine's layer adjustments and the trunk's rules.
- Size and outline: the locked `cells` figures are ceilings on the synthesized size (slice 39,587 cells in the flow's synthesis, be08's whole run; top 42,534, tb15's), and both die outlines meet the specification's `die_area_um2` goals (slice 20,939.3 um2 of 20,940, top 235,754 um2 of 235,760).
- RTL freeze from commit 27882c4, with the reasoned changes since listed in the design review (rows C14 to C17). All bench runs pass, the mutant bars are met, and coverage is 100% of lines and 99.5% of branches.
- Synthesis repeats exactly (`make slice-synth-repeat`, in CI).
- The slice: leaf clock gates, scan-enable trees, the scan reorder after the tree, the hold ECO, IR 0.30% and 0.34% against 0.5%, and a final LEF made from the floorplan, so that the top's back end does not wait for the slice's (`runs/be06` to `runs/be08`).
- Hand-off: `make handoff` collects each level's views with a manifest and fails on a missing, stale or SLVT file (`make handoff-cases`). `doc/integration.rst` gives chip integration the outline, pins, budgets, clock, power, bumps, scan, timing views and open items.
- Own checks beside sign-off (`make own-checks`, `make own-checks-cases`): four-state reset, scan shift, flat timing and the clock check, each seen to fail on its broken cases.

Open (each is in `signoff/pending`):
- **Top setup**, -10.9 ps at SS on 8 endpoints after tb16's ECO (tb15's: -43.5 ps on 16; tb14's: -23.2 ps on 19). 6 run from link 3's `input_slice` through the request crossbar into link 0's credits and write selects, and 2 are `req1_valid` into link 1's pin registers (-5.3 ps). The cause is placement. Each link's logic is split between the 10 um south margin and the middle channel, so its port paths cross a slice row, and the `req1_valid` path crosses it three times. Its 138 um net across slice 0 carried 28.3 fF in tb15 and 20.1 fF in tb16, which moved that path by 38 ps between two ECOs of one base. Three ECO settings (tb14, tb15, tb16) have not closed it, and the next step is the links' placement.
- **Top slew**, 9 pins at SS on tb16, none at TT or FF, at most 36 ps over. Six are inputs of the split's own buffers, whose drivers repair_design now leaves alone, so they were not sized up for the added wire.
- **Clock insertion and skew**, own check on tb15: the slices' registers arrive 536.2 to 624.2 ps at SS and the top's 510.4 to 585.3 ps. Each column inverter drives two slice pins, the slices' roots see about 65 ps of slew, and the tree balanced the top to a slice insertion of 214 ps measured with a BUFx4 at the slice pin. Meeting 595 ps and 100 ps needs a new tree with a sharper edge at each slice pin, a shorter trunk and the top balanced to the slices' real arrival.
- **Flat timing**, own check on tb16: setup -10.9 ps at SS, the same paths as sign-off's.
- **`make signoff`** has not run through in one go. On this machine its parts take about 6.5 hours in a row: slice placement 13 min, slice back end to views 38 min on 8 threads beside the top's placement (10 min on 4), top tree 7.5 min, global route 25 min on 4 threads, detailed route 1 h 2 min on 10, base report and GDS 15 min, routed ECO with report and GDS 1 h 33 to 1 h 38 min on 10, slice whole run 25 min, top whole run 70 min, own checks 45 min.
- **Mutant survivors:** slice 4, 6 and 96, judged equivalent by reading the RTL and by hashing every slice output in every cycle of every bench run (no formal proof); top 3, 23, 99 and 100, which change nothing at the pins.
- **Known weaknesses:** the 10-entry tracker holds the lookup rate only while far fills take under about 250 ns (the design plan, section Fill tracker); one not-found install at a time per slice caps pages new to HBM at about 0.5% of a slice's lookups; the south margin is crowded with the links' port registers; the step from slice 0 into chain 0's `apb_clk` flip-flops has no lockup latch and holds only because `apb_clk` reaches its flip-flops long before `core_clk` reaches the slice's; the slice's tree spreads 63 ps against the plan's 50 ps; the top's SDC derates the slice model early by 0.82, a figure taken from the flat check before its SPEF join, which has not been measured again.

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
| top detailed-route violations | 0 | 0, in 1 h 2 min on 10 threads (tb14, this machine; tb03: 5 h 20 min on the replaced one); the routed ECO of every signal net: 0 in 1 h 24 min | tb14, tb15 |
| SLVT instances | 0 | 0 at both levels | Vt mix report, be08 and t04 |
| slice starting utilization | 54% | 53.3% | floorplan target check at 27882c4 |
| core_clk insertion from the corner pin / skew | 595 ps / 100 ps | 510.4 to 624.2 ps / 113.8 ps (slow, missed), 362.1 to 455.4 ps / 93.3 ps (fast), 5% OCV, top and slice SPEF joined; before the join the check read 503.6 to 588.8 ps / 85.3 ps on tb14's base | own check on tb15's ECO with the rebuilt slice |
| top registers against the slices' registers | within about 25 ps | top 510.4 to 585.3 ps, slices 536.2 to 624.2 ps (SS, 5% OCV) | own check on tb15's ECO |
| static IR drop, slice / top | 0.5% / 1.5% | slice 0.30% VDD, 0.34% VSS; top 1.14% VDD (7.98 mV), 1.33% VSS (9.28 mV) | slice whole run on be08, top whole run on tb16's ECO |
| top setup / hold at sign-off | 0 / 0 | -10.9 ps at SS (8 endpoints, TNS -39.4 ps) / met at every corner (+4.0 ps at FF), output budgets met, after tb16's ECO; tb15's ECO -43.5 ps (16); tb14's ECO -23.2 ps (19) with output setup -8.8 ps; tb14's base -34.0 ps (41) / -7.5 ps | whole runs on tb16's, tb15's and tb14's ECOs, groups on tb14's base |
| top pins over the 320 ps slew limit | 0 | 9 at SS, none at TT and FF (worst 356.0 ps), no capacitance pin, after tb16's ECO; tb15's ECO 3 at SS (worst 423.5 ps); tb14's ECO 7; tb14's base 35 and 1 capacitance pin | whole runs on tb16's, tb15's and tb14's ECOs, groups on tb14's base |
| signoff at both levels | SIGNOFF PASS | slice: SIGNOFF PASS, 29 checks; top: SIGNOFF OPEN, 27 checks passing (DRC and LVS among them), open on slack and electrical | slice whole run on the rebuilt slice (be08's figures), top whole run with `--record` on tb16's ECO (tb15's: the same verdict, 27 checks) |

Slack figures before detailed routing rest on the kit's typical-only SRAM views and estimated parasitics.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on the top and `--only lock,design` on the slice (the slice is tested where it stands in the top's bench), both levels' flows through global placement with their place checks, the slice's floorplan and scan target check, the slice's synthesis twice (which must give the same netlist) with the compare's broken case, the final slice LEF from the floorplan with its check's broken cases, and `signoff run --early` on both levels.

The parts run side by side as far as their inputs allow. The function checks start at once, the top's flow starts from the abstract of the slice's global placement (where the slice's chains are stitched, which the top's chains continue), and each level's checks start on its own placement. `CI_CORES` (by default every core that make may use) shares the machine out. A quarter of it goes to the flow's threads and the rest to the function checks, and the top's early run, which ends the longest chain, takes all of it. Each part's log is kept in `build/ci/`, and the log of a part that fails is printed in full. CI skips the flow's metrics reports, which leaves every database bit for bit as the full flow writes it. On a shared machine, `taskset -c 0-3 make ci` keeps it to four cores, since `CI_CORES` follows the cores that make may use. Clean-clone runs of `.ci/run` with an empty `HOME` on 5 of this machine's 15 cores beside other runs passed in 12.6 to 14.8 minutes (at 5234e8b, bdf66e2 and 9fccb80, the last beside tb16's detailed route on the other ten).

Other targets: `make bench` (every bench run under Verilator), `make model` (the Murphi protocol models, which need the Debian package `rumur`), `make slice-place` and `make top-place` (each level through detailed placement), `make slice-final` and `make top-final` (each level's back end to GDS, the slice through its ECO), `make slice-views` and `make top-views` (the hand-off views), `make own-checks` and `make own-checks-cases` (the project's own checks on the final files, and their broken cases), `make slice-abstract` (the final slice LEF from the slice floorplan), `make handoff` (the hand-off views and their manifest), and `make signoff`, which rebuilds every level to GDS, runs `signoff` on the slice and then the top, and then the own checks. It has not yet run through in one go; its parts take about 6.5 hours in a row on this machine (see Open).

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
