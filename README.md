# Gerygone-DCT

Gerygone-DCT is the DRAM-cache tag controller of one HBM stack in the server SoC. The stack is used as a page-granular cache in front of DDR5 and CXL memory, and the block takes four lookups per cycle from the mesh, keeps the page entries of the cache in eight identical tag slices, and answers each lookup with a hit or miss response and the HBM, metadata and far-memory commands that follow. Data never passes through it. It is built on ASAP7 with RVT and LVT cells only (no SLVT) at 800 MHz at the slow corner, as two levels: the slice `dct_slice` (nine SRAMs), hardened once and placed eight times, and the top `dct_top`.

![dct_top routed: eight slices in two rows, the upper row mirrored, with the top logic in the channel between them](runs/top_routed.png)

`dct_top` after its routed ECO (run tb19, rendered by `flow/signoff_checks/layout_picture.sh`; not signed off). The placement of t04 is in `runs/top_placed.png`, the routed slice (be08) in `runs/slice_routed.png`.

The specification is in `doc/` (reStructuredText): the design plan, the interface specification, the slice and top designs, the protocol models, the review table and the integration notes.

## Status

The block is **not signed off**: the slice is, the top is not. The layout was made with the files of the commit that adds `runs/tb19_top_useful_skew.rst`, its record; the figures below come from its runs.

- **Slice:** the whole `signoff run signoff/dct_slice.toml -j 4 --record` is **SIGNOFF PASS** with 28 checks, on be08's layout.
- **Top:** tb19, the routed ECO of placement t13 with useful skew on 15 registers of links 0 and 1. Sign-off's whole run on its routed ECO (`signoff run signoff/dct_top.toml -j 8 --record`) is **SIGNOFF OPEN**, with 27 checks passing and slack and electrical open: setup -4.8 ps at SS on 3 endpoints (TNS -6.5 ps), and 8 pins over the slew limit at SS in both modes (worst 374.7 ps, 7 of them on one net), none at TT or FF. Hold, removal and the output budgets pass at every corner in both modes (+4.2 ps at FF), and DRC, LVS, IR (1.14% and 1.33%), equivalence, gate-level simulation 24 of 24, the bench, mutants, coverage and the clocks pass. Against the figures stated before (tb16's -10.9 ps on 8 endpoints, 9 slew pins at SS and none at TT or FF with the worst at 356.0 ps, 93.3 ps of skew at FF), setup is met again with 6.1 ps to spare, slew at TT and FF stays clean and there are fewer pins at SS, but the worst pin at SS is 18.7 ps worse, and the fast corner's skew is 94.0 ps.
- **Own checks on tb19:** flat timing fails on setup only in functional mode (-4.8 ps at SS, TNS -6.5 ps, as sign-off) and passes hold (+17.6 ps at SS, +3.0 ps at FF); in shift mode hold passes too (+17.6 ps at SS, +4.3 ps at FF), chain 0's step into the `apb_clk` flip-flops has +621.4 ps of hold at SS and +423.1 ps at FF, and the step from the lockup latch +4,661.0 and +4,711.1 ps. The clock check fails at SS (511.8 to 626.4 ps, skew 114.6 ps, against 595 ps and 100 ps) and passes at FF (363.2 to 457.1 ps, skew 94.0 ps). Scan shift passes (8 chains of 9,787 flip-flops, 512 bits through each). Every broken case of `make own-checks-cases` fails on tb19's files, as it must.

Closed:
- Simulation checks stay out of the netlist: the three credit-bound checks stand inside `` `ifndef SYNTHESIS `` between `// simulation check: begin` and `// simulation check: end`, so the synthesized top is the one without them (42,542 cells). `make own-check-free-netlist` (in CI) synthesizes each such unit with and without its regions, requires the same netlist, and fails on check code outside a region; its cases fail as they must.
- Top setup no worse than the figure stated before: the routed ECO delays the clock of the registers that capture tb18's misses, by one buffer for each clock net (`flow/dct_top/eco_useful_skew.tcl`, the registers and their slacks in `flow/dct_top/useful_skew.txt`), and repairs setup on the worst endpoint alone; tb19 reads -4.8 ps at SS against tb16's -10.9 ps and tb18's -14.6 ps.
- The routed ECO puts a split repeater only where a cell can stand, at the free point nearest the middle of its way, and fails if a repeater stands beside its driver or its load (`flow/common/eco_repeaters.tcl`, cases in `make own-eco-repeater-cases`, in CI). On tb19 its 103 repeaters stand at 43% to 50% of their way.
- Chain 0's scan steps between the clocks: shift mode cuts hold between `core_clk` and `apb_clk` only at the data and asynchronous pins of each clock's registers, so both steps are timed with both clocks on one edge. The integration notes give the offsets that the clock pins may have in shift, and the own flat timing prints the steps' slack at every corner and fails without them (`make own-flat-timing-crossing-case`). The functional constraints cut hold between the clocks whole, with the reason.
- Gated registers in shift, at both levels: OpenSTA drops a clock gate's CLK to GCLK arc when its test enable is a constant 1, so the scan enable is held at the scan flip-flops in shift, and the gates' test enables are timed from the port.
- The credit-bound assertions of `dct_link_in`, `dct_rsp_xbar` and `dct_cmd_merge` stay quiet in every bench run (built with `--assert`) and in gate-level simulation from random starts, and `make -f tb/bench.mk credit-bound-cases` (in CI) shows each one firing on a sender one flit beyond its credits.
- Top hold, removal, capacitance, IR, DRC and LVS after the routed ECO (tb14 to tb19), and the top's slew at TT and FF (tb19: no pin over the limit at either). The reset synchronizers' pin delays are built in the tree step, and the routed ECO routes every signal net again from its incremental global route.
- Top routing converges: global route without overflow and detailed route with no violation (tb18: 67 min on 10 threads; its routed ECO routed every signal net again in 69 min with none; tb19's in 66 min with none).
- Size and outline: the locked `cells` figures are ceilings on the synthesized size, and both die outlines meet the specification's `die_area_um2` goals (slice 20,939.3 um2 of 20,940, top 235,754 um2 of 235,760).
- RTL freeze from commit 27882c4, with the reasoned changes since listed in the design review (rows C14 to C17). All bench runs pass, the mutant bars are met, and coverage is 100% of lines and 99.5% of branches.
- Synthesis repeats exactly (`make slice-synth-repeat`, in CI); the top's placement, tree and global route repeat tb14's figures from the same netlist (t13 against t11).
- The slice: leaf clock gates, scan-enable trees, the scan reorder after the tree, the hold ECO, IR 0.30% and 0.34% against 0.5%, and a final LEF made from the floorplan, so that the top's back end does not wait for the slice's (`runs/be06` to `runs/be08`).
- Hand-off: `make handoff` collects each level's views with a manifest and fails on a missing, stale or SLVT file (`make handoff-cases`). `doc/integration.rst` gives chip integration the outline, pins, budgets, clock, power, bumps, scan, timing views and open items.
- Own checks beside sign-off (`make own-checks`, `make own-checks-cases`): four-state reset, the netlist without simulation checks, scan shift, flat timing and the clock check, each seen to fail on its broken cases, and the ECO's repeater cases.

Open (each is in `signoff/pending`):
- **Top setup**, -4.8 ps at SS on 3 endpoints (TNS -6.5 ps) after tb19's ECO. All three paths start at link 3's `input_slice[0]`, whose clock comes 120 ps after that of the capturing registers, and run through the request crossbar into link 3's, link 0's and link 1's input units. The cause is placement, each link's logic split between the south margin and the middle channel, which an ECO does not change.
- **Top slew**, 8 pins over the 320 ps limit at SS in both modes, none at TT or FF; worst `u_rsp_xbar/_11294_/A1` at 374.7 ps, which is 18.7 ps worse than the worst stated before (356.0 ps). Seven are on one net, the QN of the SDFHx1 `u_rsp_xbar/in_flit[84]` with six loads over 23.6 fF, which the ECO's route of every net made longer than the base's extraction had it. The mend is a slew repair on the wires that the ECO leaves (`flow/common/eco_slew.tcl`, `make top-eco-slew-trial`): it reads the ECO's extraction, which gives sign-off's figures, and sizes up the drivers of the nets over 300 ps. Its trial on tb19 (run record tb20) left one pin over at SS, `u_cmd_merge/_22571_/A` at 321.1 ps, none at TT or FF, with setup -5.1 ps and hold +3.8 ps (sign-off's electrical and slack groups only), but its router ended with 4 spacing markers beside the clock trunk and the clock at SS came out at 626.6 ps and 115.1 ps. So it stands outside the chain to GDS, and the layout is tb19's.
- **Clock insertion and skew at SS**, own check on tb19: 511.8 to 626.4 ps and 114.6 ps against 595 ps and 100 ps (FF is within both). The tree balanced the top to a slice insertion of 214 ps measured with a sharp edge at the slice pin, where each column inverter drives two slice pins and the slices' registers arrive later. Meeting both needs a new tree with a sharper edge at each slice pin and the top balanced to the slices' real arrival. The latest sinks are in slices 2 and 3, whose clock pins arrive 18 to 23 ps after those of the east slices, since the west half's trunk nets carry about 35% more capacitance for the same length (run record tb20); that insertion is 2.2 ps over the 624.2 ps stated before, and its skew 0.8 ps over 113.8 ps.
- **Flat timing**, own check on tb19: setup -4.8 ps at SS, the same paths as sign-off's.
- **`make signoff`** has not run through in one go.
- **Earlier layouts:** tb17's routed ECO (repeaters halfway in the wire's path order, setup by Vt swaps and upsizing) is `flow/common/eco_route.tcl` and `flow/top_backend.mk` at commit 40b26da, and tb18's (no useful skew, setup repair over every violating endpoint, slew margin 10%) is the same files at commit 3ffaa96; no later layout uses them.
- **Mutant survivors:** slice 4, 6 and 96, judged equivalent by reading the RTL and by hashing every slice output in every cycle of every bench run (no formal proof); top 3, 23, 99 and 100, which change nothing at the pins.
- **Known weaknesses:** the 10-entry tracker holds the lookup rate only while far fills take under about 250 ns (the design plan, section Fill tracker); one not-found install at a time per slice caps pages new to HBM at about 0.5% of a slice's lookups; the south margin is crowded with the links' port registers; chain 0's step from slice 0 into the `apb_clk` flip-flops has no lockup latch, so in shift `apb_clk` may lag `core_clk` by at most 420 ps; the slice's tree spreads 63 ps against the plan's 50 ps; the top's SDC derates the slice model early by 0.82, a figure taken from the flat check before its SPEF join, which has not been measured again; the own check of the netlist compares Yosys' generic synthesis of each unit, not the flow's mapped netlist; the routed ECO's split, run a second time on its own result, splits again nets whose loads are already its group buffers, so the ECO runs once; the useful skew names its registers by hand, from one layout's slacks (`flow/dct_top/useful_skew.txt`).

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
| top setup / hold at global route | 0 / 0 | +4.1 ps / +10.0 ps with repair, no overflow (tb18, as tb14); -17.0 ps / +9.7 ps, no overflow (tb12); -22.4 ps / +9.8 ps, 44 overflows (tb11) | tb18, tb14, tb12, tb11 |
| top detailed-route violations | 0 | 0, in 67 min on 10 threads (tb18; tb03: 5 h 20 min on an older machine); the routed ECO of every signal net: 0 in 69 min (tb18), 0 in 66 min (tb19) | tb18, tb19 |
| SLVT instances | 0 | 0 at both levels | Vt mix report, be08 and t04 |
| slice starting utilization | 54% | 53.3% | floorplan target check at 27882c4 |
| core_clk insertion from the corner pin / skew | 595 ps / 100 ps | 511.8 to 626.4 ps / 114.6 ps (slow, missed), 363.2 to 457.1 ps / 94.0 ps (fast, met), 5% OCV, top and slice SPEF joined, in both modes | own check on tb19's ECO |
| top registers against the slices' registers | within about 25 ps | on tb15's ECO: top 510.4 to 585.3 ps, slices 536.2 to 624.2 ps (SS, 5% OCV) | own check on tb15's ECO |
| static IR drop, slice / top | 0.5% / 1.5% | slice 0.30% VDD, 0.34% VSS; top 1.14% VDD (7.98 mV), 1.33% VSS (9.28 mV) | slice whole run on be08, top whole run on tb19's ECO |
| top setup / hold at sign-off | 0 / 0 | -4.8 ps at SS (3 endpoints, TNS -6.5 ps) / met at every corner in both modes (+4.2 ps at FF), output budgets met, after tb19's ECO; tb18's -14.6 ps (10), tb16's -10.9 ps (8) | whole runs on tb19's, tb18's and tb16's ECOs |
| top pins over the 320 ps slew limit | 0 | 8 at SS, none at TT or FF, in both modes (worst 374.7 ps), no capacitance pin, after tb19's ECO; tb18's 4 (334.3 ps) | whole runs on tb19's and tb18's ECOs |
| signoff at both levels | SIGNOFF PASS | slice: SIGNOFF PASS, 28 checks; top: SIGNOFF OPEN, 27 checks passing (DRC and LVS among them), open on slack and electrical | slice whole run at fbfe876, top whole run with `--record` on tb19's ECO |

Slack figures before detailed routing rest on the kit's typical-only SRAM views and estimated parasitics.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on the top and `--only lock,design` on the slice (the slice is tested where it stands in the top's bench), the credit-bound cases of the three top units that load their queues without a full check, the check that the RTL's simulation checks leave the synthesized netlist as it is without them (`make own-check-free-netlist`) with its broken cases, the routed ECO's repeater cases (`make own-eco-repeater-cases`), both levels' flows through global placement with their place checks, the slice's floorplan and scan target check, the slice's synthesis twice (which must give the same netlist) with the compare's broken case, the final slice LEF from the floorplan with its check's broken cases, and `signoff run --early` on both levels.

The parts run side by side as far as their inputs allow. The function checks start at once, the top's flow starts from the abstract of the slice's global placement (where the slice's chains are stitched, which the top's chains continue), and each level's checks start on its own placement. `CI_CORES` (by default every core that make may use) shares the machine out. A quarter of it goes to the flow's threads and the rest to the function checks, and the top's early run, which ends the longest chain, takes all of it. Each part's log is kept in `build/ci/`, and the log of a part that fails is printed in full. CI skips the flow's metrics reports, which leaves every database bit for bit as the full flow writes it. On a shared machine, `taskset -c 0-3 make ci` keeps it to four cores, since `CI_CORES` follows the cores that make may use. A clean-clone run of `.ci/run` with an empty `HOME` on 5 of this machine's 15 cores, beside the top's back end on the others, passed in 17.0 minutes at 6d9a6d4 (15.6 at fbfe876).

Other targets: `make bench` (every bench run under Verilator), `make model` (the Murphi protocol models, which need the Debian package `rumur`), `make slice-place` and `make top-place` (each level through detailed placement), `make slice-final` and `make top-final` (each level's back end to GDS, the slice through its ECO), `make slice-views` and `make top-views` (the hand-off views), `make own-checks` and `make own-checks-cases` (the project's own checks on the final files, and their broken cases), `make slice-abstract` (the final slice LEF from the slice floorplan), `make handoff` (the hand-off views and their manifest), and `make signoff`, which rebuilds every level to GDS, runs `signoff` on the slice and then the top, and then the own checks. It has not yet run through in one go (see Open).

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
