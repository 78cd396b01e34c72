be01: clock tree of dct_slice
=============================

The back end starts from a copy of the placed slice (``make slice-be-seed``)
and builds the tree with ``flow/dct_slice/cts.tcl`` and ``post_cts.tcl``:
LVT buffers only, clock wires estimated on M5 and M6, the ten SRAM clock pins
taken off the net before the tree and hung on it afterwards, then the SDC read
again with the built tree and setup and hold repaired at both corners. Every
figure below is at the slow corner, before repair, with placement estimates.

Latency balancing
-----------------

With the stock settings the tree builder balanced the gated branches against
the free ones and got it wrong. It put a chain of 15 delay buffers ahead of
every free register, which were then the latest sinks in the slice::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 229 delay buffers
       46.3 ^ delaybuf_214_core_clk/Y (BUFx12f_ASAP7_75t_L)
      ...
      286.5 ^ delaybuf_228_core_clk/Y (BUFx12f_ASAP7_75t_L)
      447.3 ^ u_lookup/s3_valid$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)

Neither ``-delay_buffer_derate`` nor ``cts::set_delay_buffer_derate`` changed
the count. ``-no_insertion_delay`` turns the balancing off, so CTS_ARGS now
carries it. The first two columns below were measured on the placement of
r03, the others on the current placement.

=======================  ===========  ===========  ==============  ==============  ==============
figure                   stock        unbalanced   unbalanced,     SRAMs on        SRAMs by own
                         (r03)        (r03)        30-flop leaves  leaf nets       buffers
=======================  ===========  ===========  ==============  ==============  ==============
insertion (ps)           167 to 447   76 to 390    85 to 312       85 to 385       85 to 344
setup WNS (ps)           -337.5       -200.1       -122.2          -142.6          -97.3
setup TNS (ps)           -315,848     -203,330     -55,128         n/a             -39,939
hold WNS (ps)            -87.0        -159.3       -102.7          -154.1          -128.5
=======================  ===========  ===========  ==============  ==============  ==============

SRAM clocks
-----------

Hung straight on the nearest leaf net of the free tree, the four SRAMs of ways
0 and 2 shared one leaf buffer with up to 83 um of wire, and the tag RAM of
way 0 was clocked at 385 ps, 230 ps after the registers that read it. Each
SRAM clock pin now has a BUFx12f of its own beside it, fed from the input of
that leaf buffer, so it is clocked at the level of the registers of that leaf.

The placement was run again while this went on (setup WNS +21.7 ps with
ideal clocks), and the copy was seeded from it. On that placement the same
tree gave 85 to 335 ps of insertion, -133.1 ps of setup WNS and -100.3 ps of
hold WNS before repair.

Repair time
-----------

Repair after the tree was far too slow for this pass. Setup repair over the
worst tenth of the 666 failing endpoints took eight minutes to go from -133.1
to -40.8 ps (82 endpoints left). Hold repair then found 8,556 endpoints short
of the 20 ps margin, most of them scan inputs (``SI``) where a chain steps
between registers whose clocks are up to 250 ps apart, and it fixed about two
endpoints a second::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 8556 endpoints with hold violations.
          470 |       0 |     580 |            0 |    +0.4% | -72.358 | -36222.129 | u_meta_queue/g_entry[0].message_q[25]$_DFF_P_/SI

To reach a first GDS in the time given, the pass that follows (be02) ran the
tree with ``SLICE_POST_CTS_REPAIR=0`` and global routing without incremental
repair, so its timing is the unrepaired tree's. The committed default repairs.

What is left
------------

The deep sinks are the write buffer's words, behind two levels of clock gates
(the entry gate and the word gate). They reach 335 ps while the free registers
sit near 90 to 150 ps, so the forwarding paths from the write buffer into S3
lose about 190 ps, and the plan's 180 ps of insertion is met only by the free
registers. The clock-gate enables of ``u_out`` and ``u_miss`` lose the
insertion between the gate and its registers, as r03 expected. The skew also
makes the scan chains, which are stitched by location, a hold problem of
thousands of endpoints. Both point at the same fix: a tree balanced by hand
(delay at the root of the free branches toward the gated median) or chains
ordered by clock branch, before the next pass.

The scan enable reached 1,115 of the 1,513 failing endpoints at 800 MHz. It
is held by case analysis in every sign-off mode and shifts at 100 MHz, so the
post-tree hook takes its setup paths out of repair (in the flow's copy of the
constraints only) and keeps its hold checks.
