be05: timing ECO of the routed slice by Vt swaps
================================================

be04's routed slice missed setup at SS by 78.6 ps on 1,249 endpoints and had 21
pins over the 320 ps slew limit. This ECO works on its final database with the
extracted SPEF at both corners (``flow/dct_slice/eco.tcl``, flow variant
``eco``), and the session's starting figures equal sign-off's::

    worst slack max -78.6
    tns max -33060.7

First attempt: repair with routing
----------------------------------

The first form of the ECO let repair size and buffer as well (83 buffers for
slew, then setup and hold repair), placed only the new and resized cells, and
routed again. Setup reached -10.8 ps in the estimate, and -14.8 ps after
legalisation. The detailed router then worked through every region of the
slice as in a full route (16.8 GB, 35 minutes for half of its first pass on
4 threads), and it was killed by the kernel for memory at that point, beside
the top's detailed route (18.9 GB). Resizing drops the wires of every net it
touches, so an ECO of this kind costs a full detailed route of the slice here.

Vt swaps only
-------------

An RVT cell and its LVT twin have the same outline and pins, so a swap needs
no placement and no routing. The ECO now lets setup repair make only Vt swaps
(``repair_timing -sequence vt_swap``), then swaps the drivers of
nets with a pin over 300 ps to LVT, and checks that no instance moved or
changed size and no net changed. The session took about 8 minutes. With a
setup margin of 10 ps it gave::

    final |       0 |      89 |        0 |      0 |     0 |    +0.0% |   10.766 |   -35885.2 |        0.0 |      0 |
    [INFO RSZ-0051] Resized 89 instances: 0 up, 0 up match, 0 down, 89 VT
    eco: 9 slew drivers swapped to LVT
    eco: 98 cells swapped to another Vt
    worst slack max 11.1
    worst slack min 4.2
    tns max 0.0

The first sign-off run of this result failed LVS with 198 of 42,862 nets
open, all on swapped cells: the resizer drops the wires of every net on a
cell that it swaps, although the pins stay where they were::

    fail opens: 198 of 42862 nets open: s3_error (u_decide/_4603_/A on M1 at 109.117 93.186 um does not reach _650_/A), ...

The session now only writes its swaps (``eco_swaps.txt``), and a second
session (``eco_apply.tcl``) makes the same swaps with ``swapMaster`` on a fresh
copy of the routed database and fails unless every net that had wires keeps
them::

    eco_apply: 98 swaps made, 42825 routed nets kept

The final report with extraction and the GDS take 5 minutes more.

The whole sign-off run on that result then passed everything but slew and
one setup endpoint, which the ECO had read 10.8 ps better::

    fail setup/func/SS: -1.6e-05 ns (at least 0), u_write_buffer/s3_select[4]$_SDFF_PN0_/QN to u_lookup/wb_left[3]$_SDFF_PN0_/D; 1 of 16865 endpoints miss

The nets on swapped cells are estimated from the global route in the ECO
session, and the launch and capture clocks share their first branches, which
sign-off credits differently. The margin is now 20 ps::

    final |       0 |     111 |        0 |      0 |     0 |    +0.0% |   20.547 |   -35885.2 |        0.0 |      0 |
    eco: 120 cells swapped to another Vt
    eco_apply: 120 swaps made, 42825 routed nets kept

Thirteen pins stay over the slew limit, by 1.2 to 4.2 ps. Their drivers are
scan flip-flops (SDFHx1, already LVT) and an LVT buffer, so they need a larger
driver or a buffer, which is an ECO with routing::

    u_miss/g_replay[4].id_q[29]$_DFF_P_/SI  320.00  324.21   -4.21 (VIOLATED)
    u_write_buffer/s2_select[3]$_SDFF_PN0_/QN  320.00  322.43   -2.43 (VIOLATED)

======================  ================  ================
figure (SS)             be04              be05
======================  ================  ================
setup WNS (sign-off)    -78.6 ps          +10.2 ps
setup TNS               -33,061 ps        0
failing endpoints       1,249             0
pins over 320 ps slew   21                13
LVT share of cells      44.5%             44.6%
======================  ================  ================

The views at three corners, the scan shift check through the four chains
(2,031 flops each) and the Vt mix (no SLVT) were made again from this
database. The whole sign-off run on it is below.

Whole sign-off run
------------------

``signoff run signoff/dct_slice.toml --record`` on the ECO database with the
20 ps margin (36 minutes on 6 jobs)::

    PASS  lvs          7 of 7 items passed, 233 s
    PASS  slack        36 of 36 items passed, 413 s
    OPEN  electrical   11 of 13 items passed, 412 s
            fail slew/func/SS: 13 pins over; worst u_miss/g_replay[4].id_q[29]$_DFF_P_/SI 0.3242 ns (at most 0.32), u_write_buffer/place6554/A 0.3226 ns (at most 0.32)
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF OPEN dct_slice (not signed off): 26 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup at SS is +10.2 ps, and hold +4.2 ps at FF, +20.4 ps at SS and +13.5 ps
at TT. The figures are in ``runs/signoff.csv``.
