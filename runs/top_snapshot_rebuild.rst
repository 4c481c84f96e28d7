Both levels rebuilt on the mended snapshot handshake
=====================================================

The RTL of ``2e9a68b`` changes ``apb_regs`` alone: the APB reset now clears
both ends of the status snapshot's handshake and a core reset neither
(review row C1). The build folder was empty when this work began, so the
Makefile built both levels again from their synthesis, at 8 threads, with
the flow of ``fa0d185``. The partition's scripts and RTL are those of its
signed-off build (record ``partition_closure``).

Partition
---------

``make views-partition final-partition`` and the early views, then
``signoff run signoff/attn_partition.toml`` (``-j 6``)::

    PASS  slack        36 of 36 items passed, 640 s
    PASS  rtl          6 of 6 items passed, 1600 s
    PASS  drc          3 of 3 items passed, 1873 s
    PASS  mutants      2 of 2 items passed, 1958 s
    SIGNOFF PASS attn_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every figure in ``runs/signoff.csv`` came out as before (setup +11.35 ps,
hold +6.07 ps, 72.28 mW, drop 0.45%, 52.8%, 89,555 placed cells, 479,008 um
of wire), and ``runs/attn_partition.final.png`` was written again byte for
byte. So the partition rebuilds from committed files to the same layout.
Stage times: floorplan to placement 5 minutes, clock tree 3, global route
13, detailed route 40, ECO 48, threshold swaps and final 5.

Top synthesis and the function checks
-------------------------------------

The top synthesises to 51,529 cells, 8 more than before the mend.
``signoff run signoff/diamantina_attn.toml --only
lock,design,bench,mutants,coverage`` passes: bench 16 of 16, mutants 27 of
30 and 18 of 20, coverage 98.4% and 97.2%. The ``crossings`` check reads
the final database, so it was run in a scratch work tree on the globally
routed top of the trial on early views (below), copied there as
``final.odb``::

    PASS  crossings    7 of 7 items passed, 64 s

Run F
-----

``make grt-top``, 8 threads, on the partition's routed views from the clock
stage on:

============================ ========= ========= ======= ==================================
stage                        WNS (ps)  TNS (ns)  hold    other
============================ ========= ========= ======= ==================================
placement                    +2.2      0.00      n/a     159,669 um2 (83%)
clock tree                   +3.8      0.00      +7.8    8,615 hold buffers
global route, its RC         -137.8    -8.33     -35.8   no overflow, 1,609,359 um
repair, before legalisation  -68.5     -0.27     +10.0   1,995 cells to legalise
repair, legalised            -197.8    -1.16     +9.6    104 slew pins, worst 694.1 ps
============================ ========= ========= ======= ==================================

The clock stage put the H at 352.5 to 353.6 ps at the partition pins and
the partitions' registers at 663.6 ps (SS, estimated wires). The top's
registers lie at 611.6 to 679.9 ps in the west region, 651.9 to 685.2 ps in
the east and 666.4 to 682.8 ps in the channels, and 2,623 of the west
region's 2,624 ungated registers are within 30 ps of 663.6, where run E had
2,375. The legaliser moved a cell up to 121.1 um.

Run E of record ``top_detail_route`` ran the same flow on the RTL before the
mend and ended the repair stage at -5.9 ps on the merge's own path. Its logs
went with the build folder, so whether it held the path below was not read.

The worst path is a scan hop
----------------------------

After the repair stage the worst setup endpoint is a scan input, from the
crossbar at the west strip's south end to the forward path's register in the
east strip::

    Startpoint: u_kv_crossbar/kw_data[387]$_DFF_P_
    Endpoint: u_kv_forward/stage_data[0][612]$_DFF_P_
      30.92  926.24 v wire49510/Y (BUFx16f_ASAP7_75t_L)
     309.18 1235.43 v wire49509/Y (BUFx16f_ASAP7_75t_L)
     ...
      29.30 1361.58 v wire49377/Y (BUFx12f_ASAP7_75t_L)
     292.37 1653.95 v wire49376/Y (BUFx12f_ASAP7_75t_L)
            1693.08   data arrival time
    u_kv_forward/stage_data[0][612]$_DFF_P_/SI  1495.33 1693.08 -197.75 (VIOLATED)

The repeaters stand at x = 101, 343 and 587 um, all at y = 2 to 4 um: the
hop runs 480 um along the south edge in two stages of 240 um over the
partitions, where no repeater can sit. The kit's scan flops check SI against
CLK both with and without a condition on SE, so the functional mode's case
analysis on ``scan_en`` leaves such hops timed at the core period.

The chains cause it. The top's clock chains take the flops in four stripes
of equal count by x, and a stripe goes down its west half and back up its
east half in rows of 2 um. The third stripe from the west (chain 3) holds the west strip's east
edge, the vertical channel and the east strip's west part, so each of its
rows strings flops about 500 um apart. Traced from each scan input back
through repeaters to the flop that drives it, run F's ``grt.odb`` holds
11,519 hops between the top's flops, 343 of them over 200 um and none
between 100 and 200 um. The longest are 494 to 501 um, between the crossbar,
scheduler and input queue at x = 87 to 93 um and the merge's segment rows at
x = 586 um.

The same hop was the worst path of a trial on the partition's early views
(clock stage, global route and repair stage outside the Makefile, at 8
threads): -199.8 ps after the repair stage, hold +9.2 ps and 99 slew pins.
So it comes with this netlist's placement and not with the views.

Chains strip by strip
---------------------

A change of ``flow/scan_stitch.tcl`` sends the top's units back into their
strips before the chains are ordered, and has a stripe go down and back up
each strip or channel in it in turn (review row T16). It is kept as
``runs/top_snapshot_rebuild.chains.patch``, outside the flow and CI, since
this work changes the RTL's snapshot handshake alone. It applies to the
flow of ``fa0d185``. A trial ran it outside the Makefile from run F's scan
database through global placement,
placement, clock stage, global route and repair stage, at 8 threads with the
same views as the Makefile. The top's chains then hold 2 hops over 200 um
(294 and 343 um, between the west strip and the vertical channel and
between the channel and the east strip) instead of 343:

============================== ============== ===================
figure                         run F          chains by strip
============================== ============== ===================
scan hops over 200 um          343            2
placement WNS                  +2.2 ps        +2.4 ps
hold buffers, clock stage      8,615          1,141
clock stage, setup and hold    +3.8, +7.8 ps  -0.2, -29.6 ps
global route wire              1,609,359 um   1,474,902 um
global route M6 demand         737,996        591,006
global route, its RC           -137.8 ps      -183.9 ps
repair stage, WNS (TNS)        -197.8 ps      -61.1 ps (-0.25 ns)
repair stage, hold             +9.6 ps        +3.9 ps
repair stage, slew pins        104            82
============================== ============== ===================

The clock stage's hold repair stopped at -26.3 ps on
``u_kv_forward/credit_return[0]`` ("Unable to repair all hold checks within
margin"), and the repair stage then met hold with 2,042 more buffers. The
worst path after the repair stage is functional: the forward path's reset
stage to ``u_kv_forward/credit_return[1]``, through five buffers of 70 to
144 ps along the forward column, -57.1 ps before the legalisation and -61.1
ps after it. The east region's ungated registers spread further in this
run (1,046 of 1,350 within 30 ps of the partitions', latest 703.6 ps).

The partition's own chains do not change: its global placement with the
patched script gives the same SI connection and place for each of its 9,600
scan flops as its Makefile build.

Detailed route
--------------

``make route-top`` (8 threads) was started on run F's ``grt.odb`` with the
scan hop above still in it, although timing was not nearly met. The
question for this route was whether the column's pin bands of record
``top_detail_route`` still hold the router up, and that does not depend on
the hop. Rounds so far:

======= ====================== ==========================
round   violations, run F      run D (``top_detail_route``)
======= ====================== ==========================
0       27,788 (35.1 min)      38,876 (38.2 min)
1       6,747 (35.1 min)       11,121 (42.8 min)
2       5,821 (8.6 min)        9,596 (16.4 min)
3       2,128 (7.4 min)        3,125 (16.6 min)
4       1,504 (5.8 min)        2,382 (10.9 min)
5       1,392 (4.8 min)        1,989 (7.3 min)
6       1,238 (4.7 min)        1,720 (6.1 min)
7       1,181 (5.8 min)        1,610 (7.4 min)
8       1,019 (5.6 min)        1,549 (9.9 min)
9       955 (7.5 min)          1,120 (13.3 min)
10      675 (6.3 min)          898 (13.1 min)
11      443 (8.0 min)          stopped
12      372 (11.6 min)
13      310 (14.2 min)
======= ====================== ==========================

Peak memory was 22.6 GB. From round 4 on the router kept about two of its
eight threads busy (cpu time over elapsed time), as in run D, so the
violations again stand in a few spots. They are no longer in the column's
pin bands. The router's report after round 10 (``route_drc.rpt-10``) places
537 of its 675 violations at the west edge, x = 0 to 20 um and y = 140 to
180 um, and the other 138 at the east edge, x = 580 to 600 um and y = 140
to 160 um. By type: end-of-line keep-out 253, shorts 218, metal spacing 89,
end-of-line spacing 57, cut spacing 44. The west spot lies at the input
stream's pins (``in_data`` at y = 142.8 to 167.3 um), and the east one in the
merge's port logic, above the result pins (``out_data`` at y = 107.2 to 131.7
um). In run F's ``grt.odb`` the cells
within x = 0 to 10 um, y = 145 to 160 um (the input ports' buffers and
``kv_input``'s first registers) take 87% of their rows' area, and those
within x = 585 to 595 um, y = 140 to 155 um (``u_softmax_merge``'s port
logic, 486 of 650 cells) 99%.

The route was stopped by hand in round 14 for the session's end, after
about 2 h 38 min, with 310 violations after round 13 and about one thread
busy. Its database was not written, so no ECO, final stage or sign-off
followed. The two spots are the next place to work: the input ports'
buffers and ``kv_input``'s first registers at the west edge, and the merge's
port logic in the east strip.

What was not run
----------------

The top's ECO, final stage, GDS and sign-off, the placed drop check, the scan
flush and ``make reports`` were not run on run F, and the trial with the
chains by strip was not routed in detail or built by the Makefile. The number of run F's
slew pins and failing endpoints that lie on scan hops was not counted.
