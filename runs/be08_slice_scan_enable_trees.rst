be08: the slice with scan-enable trees for its clock gates and a hold ECO
=========================================================================

be07's whole sign-off run was SIGNOFF OPEN on one check, slew: 26 to 30
clock-gate SE pins on one scan-enable net of 180 um with 64 loads. be08 takes
be07's placement through a new tree step, in which that net and its like are
built as trees before routing, and then through global and detailed route,
the ECO and the views.

Scan-enable trees
-----------------

``flow/common/leaf_gates.tcl`` clones every clock gate once for each cluster
of its registers, and each clone joins its gate's enable and scan-enable
nets. The placement's repair had built the scan-enable nets for the gates
alone, so after the cloning they carried up to 135 gate SE pins over 160 um
of half-perimeter (be07's 4_cts.odb: five nets of 75 to 135 gate pins). Global
route's repair split them, but one part routed at 346 ps against 320 ps.

``flow/common/gate_se_tree.tcl``, sourced by the slice's post-tree hook after
the SRAM clock pins are hung on the tree, puts an RVT BUFx4f beside each
cluster of at most 12 gate SE pins within 30 um (``SLICE_GATE_SE_FANOUT``,
``SLICE_GATE_SE_SPAN_UM``, with the clusters of ``leaf_gates.tcl``), and
clusters the new buffers the same way until the driver sees at most 12::

    [INFO FLW-0985] gate SE tree: 5 nets, most gate SE pins on one net 135 before and 11 after, 90 buffers

scan_en is held in every sign-off mode, so the trees' delay costs nothing
there; in shift the added buffers only add hold margin.

Tree to detailed route
----------------------

=====================================  ==================  ==================
figure (slow corner)                   be07                be08
=====================================  ==================  ==================
setup / hold after the tree's repair   +18.7 / +9.8 ps     +18.7 / +9.8 ps
hold buffers at the tree               1,504               1,505
setup / hold at global route           +10.9 ps / n.r.     +18.2 / +9.7 ps
use at global route, overflow          28.8%, 0            28.9%, 0
wire length at global route            421,645 um          423,618 um
detailed route                         58.8 min, 0         62.0 min, 0
setup / hold before the ECO            +0.5 / +5.3 ps      +21.1 / -1.5 ps
=====================================  ==================  ==================

The tree step took 2.8 minutes, global route 9.4 and detailed route 62.0
(8 threads, beside other jobs). Repair at global route found 16 nets over
its slew target and buffered them (29 buffers), and its check found none
after it.

ECO
---

The first sign-off run on be08 (before the ECO changes below) passed slew
and every other electrical item, and failed only slack on one hold path at
FF, an SRAM address input::

    fail hold/func/FF: -0.00149 ns (at least 0), u_lookup/s1_drain_set[6]$_DFF_P_/QN to u_lookup/g_way[1].u_map_ram/u_macro/addr_in[6]; 1 of 17256 endpoints miss, by 0.00149 ns in all

The path has only RVT cells between the LVT flip-flop and the SRAM, which
wants 50 ps of hold, and its SRAM is clocked 61 ps after the flip-flop. Two
faults of the ECO step came out on the way:

- It stopped the build when it had no swap to make (``test -s`` on an empty
  swaps file, and ``eco_apply.tcl`` failed on no swap). The file now starts
  with its count (``# swaps N``), and the apply step checks the count.
- It wrote each swap with ``join``, so a name with escaped brackets did not
  read back (``eco_apply: no instance u_clear/clear_address[5]$_SDFFE_PN0P_``).
  Each line is now a Tcl list.

The ECO (``flow/dct_slice/eco.tcl``) now also repairs hold by Vt swaps:
on each path within ``ECO_HOLD_MARGIN`` (3 ps) it swaps the first LVT cell
from the endpoint back, the launching flip-flop included, whose output keeps
``ECO_HOLD_SETUP_ROOM`` (30 ps) of setup slack, to its RVT twin. Clock-tree
cells and clock gates are left alone. The paths' cells are read before any
other query of the timer, since one made the timer drop the paths that it
had found (a crash in ``sta::Path::vertex``). It swapped 10 flip-flops to
RVT, each with 195 to 778 ps of setup slack at its output::

    eco: hold: u_lookup/s1_drain_set[6]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, setup slack 778.4 ps at its output
    eco: 10 cells swapped to RVT for hold
    eco: after repair
    worst slack max 21.1
    worst slack min 3.0

Sign-off
--------

The whole run (``signoff run signoff/dct_slice.toml --record``, 24.6 minutes
on 8 cores, at the files of this record's commit, with the top RTL of
e79f0f0 in the slice's bench) passes::

    PASS  electrical   13 of 13 items passed, 539 s
    PASS  slack        36 of 36 items passed, 546 s
    PASS  gatesim      24 of 24 items passed, 1310 s
    PASS  ir           2 of 2 items passed, 1362 s
    PASS  mutants      2 of 2 items passed, 1476 s
    SIGNOFF PASS dct_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==================  ==================
sign-off figure                        be07                be08
=====================================  ==================  ==================
verdict                                OPEN, 27 pass       PASS, 28 pass
setup / hold, worst corner             +20.5 / +5.3 ps     +21.1 / +3.0 ps
IR drop, VDD / VSS                     0.30% / 0.34%       0.30% / 0.34%
pins over the slew limit               26 to 30            0
gate-level simulation                  24 of 24            24 of 24
power (workload, TT)                   45.73 mW            45.75 mW
mutants caught, all / control          n.r.                27 of 30 / 19 of 20
=====================================  ==================  ==================

The worst setup path runs from ``u_miss/s3_slot_victim_tag[19]`` to
``u_out/g_cmd[5].data_q[6]``; the worst IR points are the footprint RAM
(VDD, 2.12 mV) and ``clkbuf_sram_8`` (VSS, 2.4 mV). The first run on be08,
before the hold ECO, also failed a row of ``signoff/pending`` that nothing
failed under any more (``dct_slice:electrical``), which is removed.

Mutants: the survivors are 4, 6, 27 and 96. Mutant 0 is now caught
(``test=r6_rsp_credit``). Mutant 27 (``u_out.g_link[2].load`` stuck at 1 in
``load && (tail == 2'(e))``) survived the slice bench's ``full_link_queue``
run, which sign-off ran as an extra bench for it: the run's log shows all
four held responses of link 2 leaving unchanged. The test had been written
against a mutant made by hand on every entry of the link, while the drawn
one changes the write of a single entry, which a full queue overwrites only
when its head stands at that entry; the test held the queue full with its
head at one entry only. On hand-made copies with the change on one entry
each, the old test failed on entry 0 and passed on entries 1 to 3. ``full_link_queue`` now holds link 2's queue full
with its head at each of the four entries in turn (a single response queued
and released between two full rounds moves the head on by one). It passes on
the RTL, fails on hand-made copies with the change on each one entry and on
all four, and a run of mutants alone
(``signoff run signoff/dct_slice.toml --only mutants``) catches 27 with it::

    27,all,caught,dct_slice_tb.test=full_link_queue,"rtl/slice/slice_out.sv:145: u_out.g_link[2].load stuck at 1 in 'load && (tail == 2'(e))', in the logic of u_out.g_link[2].entry_write"

The whole run above was made before that test, so its count stays 27 of 30.

What failed or was not checked
------------------------------

- The tree was not changed, and its spread stays over the plan's 50 ps
  (below).
- The hold swaps are chosen on the ECO session's timing, with both corners
  loaded, which read the failing path as sign-off did (-1.5 ps).
- Mutant 27 is caught only by a run of mutants alone after the whole run;
  4, 6 and 96 stand judged equivalent from the RTL and hashed outputs, with
  no formal proof.
- The tree's spread grew: the clock report of the routed slice
  (``flow/dct_slice/clock_report.tcl`` on the final database with its SPEF,
  one corner a session, after the whole run) gives::

      core_clk at the slow corner, 6_final
      all        8133    215.0    183.8    194.1    233.3    246.8
      core_clk at the fast corner, 6_final
      all        8133    131.7    108.2    113.4    149.2    157.6

  63.0 ps at SS (be07: 59.6 ps, plan 50 ps). The means are within 1 ps of
  be07's, so the top's ``SLICE_INSERTION_PS`` (214) and
  ``SLICE_INSERTION_FAST_PS`` (131) stay; with tb08's slice pins (up to
  359.2 ps) the latest slice register would come at about 606 ps at SS,
  over the 595 ps limit.
