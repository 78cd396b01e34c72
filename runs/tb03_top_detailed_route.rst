tb03: the top's global route again, with the routed slice's obstructions, and its detailed route
==============================================================================================

The top was placed and globally routed (tb02) with the abstract of the placed
slice. Its obstructions on M1 to M6 start 2.1 um above the slice's south edge
and 1.1 um inside its sides. The routed slice's own LEF (be04) covers the slice
down to 0.09 um, since its grid and wires reach that far.

First attempt
-------------

Detailed routing was first started from tb02's global route, with the
obstructions of the routed slice added to the slice master in the database
(``flow/dct_top/macro_obs.tcl``). Its first pass met about 40 times as many
violations as the same pass without them, nearly all in the first fifth of the
die, which holds the lower slices' south edges and the south margin::

    without (session before)   Completing 10% with 2493 violations.
                               Completing 30% with 8044 violations.
    with                       Completing 10% with 63059 violations.
                               Completing 30% with 107950 violations.

The global route had used the strip along the slices' south edges, where the
routed slice has metal, so the detailed router could not follow its guides
there. With the placed abstract the top would have routed into that metal.
The run was stopped after 25 minutes.

Global route again
------------------

The global-route hook now gives the slice master the routed slice's
obstructions before pin access and routing. Global routing took 13 extra
rounds, as in tb02, and ended without overflow. Repair at global route was
left out (``SKIP_INCREMENTAL_REPAIR=1``) to save the hour that it took in
tb02, so setup and hold are worse than there::

    Total         10195441       2214764           21.72%             0 /  0 /  0
    worst slack max -257.5
    worst slack min -131.1
    tns max -90263.1

The tree is tb01's (``4_cts.odb``), made before the hook's hold repair was
capped, with 9,948 hold buffers in scan inputs. The committed hook now caps
hold repair and puts the top's chains in clock order after the tree, so
``make top-final`` builds a different tree from the committed files.

The clock report at global route puts the slice clock pins at 262 ps and the
spine registers up to 884.5 ps (``gen_link[3].u_link_in``) at the slow
corner, against the specification's 595 ps of insertion.

Detailed route
--------------

Detailed routing runs on 10 threads (peak 22 GB). Its passes took 77, 96,
63, 38 and 14 minutes, and the violations fell as in the slice's route, to 3
after its sixth pass::

    [INFO DRT-0199]   Number of violations = 33449.
    [INFO DRT-0199]   Number of violations = 7220.
    [INFO DRT-0199]   Number of violations = 5802.
    [INFO DRT-0199]   Number of violations = 331.
    [INFO DRT-0199]   Number of violations = 63.
    [INFO DRT-0199]   Number of violations = 3.

The router reached 0 violations in its ninth pass, after 5 h 20 min (peak
22.6 GB), and the final report and GDS (with the ECO slice's GDS merged)
followed in 22 minutes. Its picture stood in ``runs/top_routed.png`` until tb08's routed top replaced it.

The flow's own IR analysis in the final report puts one row of cells along
the lower slices' north edge, over the west three quarters of the die, at up
to 283 mV (VDD) and 331 mV (VSS) of drop, against an average of 1.7 mV. The
rails of that row appear not to be joined to the grid.

Partial sign-off run
--------------------

There was no time left for a whole run, so ``signoff run --only
structure,placement,grid,routing,lvs,slack,electrical,clocks`` ran on the
routed top (12 jobs). Placement, grid, routing and LVS pass (they fail only on
their pending rows, which the run found stale)::

    FAIL  lvs          7 of 8 items passed, 1021 s
            fail pending/*: nothing fails under the pending row dct_top:lvs: remove the row
    OPEN  structure    2 of 6 items passed, 93 s
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
            fail constant_output: 66 constant outputs not listed under [[allow]]
            fail unread_input: 78 unread inputs not listed under [[allow]]
            fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], ...
    OPEN  slack        26 of 39 items passed, 604 s
            fail setup/func/SS: -0.31796 ns (at least 0), gen_link[2].u_link_in/input_slice[2]$_SDFFE_PN0P_/QN to gen_link[3].u_link_in/gen_entry[4].u_gate/u_icg/ENA; 699 of 28610 endpoints miss, by 70.46 ns in all
            fail output_setup/func/SS: -0.1788 ns (at least 0), u_cmd_merge/hbm_flit[3]$_SDFF_PN0_/QN to hbm0_flit[3]; 5 of 532 endpoints miss
            fail hold/func/FF: -0.13525 ns (at least 0), req2_flit[9] to gen_link[2].u_link_in/input_flit[9]$_SDFFE_PN0P_/D; 1006 of 28594 endpoints miss, by 31.89 ns in all
            fail hold/func/SS: -0.12772 ns (at least 0), scan_in[1] to u_apb_regs/response_data[30]$_SDFFE_PN0P_/SI; 402 of 28594 endpoints miss
            fail removal/shift/SS: -0.060772 ns (at least 0), core_rst_n to u_reset/u_core_sync/first_stage$_DFF_PN0_/RESETN; 7 of 20 endpoints miss
    OPEN  electrical   12 of 19 items passed, 599 s
            fail slew/func/SS: 2156 pins over; worst scan_out[7] 2.505 ns (at most 0.32), scan_out[6] 2.32 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
    OPEN  clocks       11 of 16 items passed, 1558 s
            fail port_skew/func/SS/core_clk: 0.13033 ns (at most 0.0625), gen_link[3].u_link_in/input_flit[18]$_SDFFE_PN0P_/CLK at 0.8335, mean 0.7032; 102 of 1018 port registers over
            fail slew/func/TT: 91.712 ps (at most 60), gen_link[3].u_link_in/input_flit[18]$_SDFFE_PN0P_/CLK; 14 of 13039 pins over
    FAIL  routing      6 of 7 items passed, 1806 s
            fail pending/*: nothing fails under the pending row dct_top:routing: remove the row

What failed or was not checked
------------------------------

The top has a routed database and a GDS, but no whole sign-off run: DRC, IR,
antenna, equivalence, gate-level simulation, crossings, power and the
function checks on the final netlist were not run on it, and its hand-off
views were not written. Of what ran, setup misses by 318 ps at SS (gated
enables of the link inputs), hold by 135 ps at FF (link and scan inputs),
2,156 pins break the slew limit (the scan outputs worst, at 2.5 ns), the
scan outputs have more than one driver, the reset removal misses in shift,
and the spare pins, the lockup latch and the scan outputs are not yet listed
under ``[[allow]]``. Setup, hold and the clock insertion come from a tree
made before the committed hooks, with no repair at global route and no ECO
after routing.
