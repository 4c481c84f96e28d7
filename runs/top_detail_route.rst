Top: the second floorplan's detailed route, repeater stations and the column's pin bands
========================================================================================

Record ``top_column_room`` ended with run D repaired on its global route's
parasitics (-38.8 ps, hold +9.4 ps, 485 slew pins, 72 overflow) and its
detailed route not run to an end. This record gives that detailed route as
far as it went, finds where its violations stand, and tries two changes of
the floorplan at the global route: repeater stations in the horizontal
channel for the slew pins, and the registers for the partitions' pins
placed apart in the column east of the banks for the router's hot spots. Every run is on the RTL
of ``1bd9066`` and the partition's views of record ``partition_closure``.

Run D's detailed route
----------------------

``make route-top`` (8 threads) on run D's ``grt.odb`` (flow of
``6810529``), stopped by hand in its twelfth round (round 11) after 3 h 17 min:

======= =========== ==========
round   violations  time (min)
======= =========== ==========
0       38,876      38.2
1       11,121      42.8
2       9,596       16.4
3       3,125       16.6
4       2,382       10.9
5       1,989       7.3
6       1,720       6.1
7       1,610       7.4
8       1,549       9.9
9       1,120       13.3
10      898         13.1
======= =========== ==========

Pin access took 3.7 minutes and the peak memory was 22.9 GB. From round 5
on, the router kept only 1.7 to 2.5 of its eight threads busy (cpu time over
elapsed time), and its rounds grew longer again from round 8, since its
violations stood in two spots.

The router's report after round 10 (``route_drc.rpt-10``) places 896 of
its 898 violations in the column east of the banks (x = 86.2 to 99.7 um):
498 at y = 71.4 to 97.0 um (nine in ten within x = 88.8 to 96.7 um, y =
80.7 to 91.0 um), beside the top of the K bank row, and 398 at y = 221.4 to
256.1 um (nine in ten within x = 93.7 to 96.9 um, y = 223.4 to 240.7 um),
beside the V bank row; the other two stand at x = 18.9 um by V bank 4. By
type: end-of-line keep-out 373, shorts 249 (42 with VSS and 21 with VDD),
metal spacing 110, cut spacing 84, end-of-line spacing 70, cut shorts 9. In
run D's ``grt.odb`` the cells in two windows there take 97% and 92% of
their rows' area (cell and row area cut exactly to the window; the counts
and groups are of the cells whose centre lies in it):

=================== ===== ========== ======= ====================================================
window (um)         cells cell area  of row  largest groups
=================== ===== ========== ======= ====================================================
x 86-98, y 78-90    850   139.0 um2  97%     ``u_kv_crossbar`` 465, repeaters 130, scheduler 79,
                                             hold buffers 70 (156 SDFHx1, 145 BUFx6f)
x 90-100, y 230-242 748   110.0 um2  92%     ``u_kv_crossbar`` 350, scheduler 179, repeaters 109
x 80-107, y 60-100  4,144 684.1 um2  81%
x 80-107, y 220-250 2,754 464.1 um2  76%
=================== ===== ========== ======= ====================================================

The crossbar's registers that drive partition pins (1,072, for all four
partitions) are held at one x (the forward column, 94.1 um) during global
placement, each at the height of its pin (``flow/diamantina_attn.forward.tcl``),
and all four partitions have their west pins at the same heights in their
rows: partition 2's 423 signal pins on that edge at y = 57.9 to 98.5 um,
partition 0's at 215.9 to 256.5 um. In run D's ``global.odb`` 1,077 of the
crossbar's 1,351 registers stand at x = 92 to 94 um, up to 224 of them in
10 um of height. The windows lie in those two bands; what fills them is
read below (runs 3 to 5).

The route's database was not written (the router writes it at its end), so
no timing, slew or DRC figure of a routed top on this floorplan exists.

Repeater stations in the horizontal channel
-------------------------------------------

The 485 slew pins of run D were read on its ``grt.odb`` with the stage's own
parasitics (a scratch session: the guides saved in the database give the
same count, 485). The worst are two kinds of crossing along the horizontal
channel, each about 240 to 250 um:

- from the west strip's edge to the forward column, driven by a BUFx24 that
  the repair stage added and the legaliser put at x = 90 to 101 um, y = 139
  to 162 um (``wire48811`` at (93.0, 153.1) um to ``wire31717`` at (343.8,
  85.3) um, 955.8 ps);
- from the forward column at the channel's height to the merge's registers
  in the east strip (x 586 to 602 um), driven by BUFx24 the repair added in
  the column (``wire49124`` at (342.6, 145.5) um into
  ``g_pair[2].odd_data[122]``, 838 ps), about 60 nets.

The only rows in that channel were the clock H's 22 um piece, which the
placement stage had filled with 599 repeaters (617 after the route), so the
repair's repeaters for these nets were legalised to the strip's edge or the
column. A branch of the flow gives the horizontal channel two repeater
stations, one under the H's centre and one level with the east partitions'
middle, so that no crossing along it spans more than about 125 um. Run 1
gives them 44 and 22 um, run 2 66 and 44 um. Both ran in a second work tree
at 7 threads from the floorplan (so their figures repeat at 7 threads, not
at the Makefile's 8), by the stage scripts with the Makefile's settings.

Run 1 (stations of 44 and 22 um; the repair stage's bank clock rule was
turned off by hand, see below):

============================== ========== ========= ======== =========================================
stage                          time (s)   WNS (ps)  hold     other
============================== ========== ========= ======== =========================================
placement                      824        +2.8      n/a      stations hold 1,161 and 518 cells
clock tree                     799        +1.6      +5.9     7,799 hold buffers
global route, its parasitics   1,398      -148.1    -32.5    0 overflow, 454 slew pins
repair, before legalisation    1,066      -26.1     +10.0    582 slew and 1,160 hold buffers
same, legalised and rerouted              -152.7    +9.7     126 slew pins (worst 846.8 ps)
============================== ========== ========= ======== =========================================

The placement stage filled both stations (599 cells in the H's piece in run
D, 1,161 in the wider one here), so the repair's 1,851 new or changed cells
were again legalised up to 129.4 um away. The worst path after legalisation
is a scan shift hop from the scheduler in the west strip to the forward
queue's ``g_entry[2]`` in the east strip, with a 300.9 ps stage on a
displaced repeater.

Run 2 (stations of 66 and 44 um, and the bank clock rule's fix):

============================== ========== ========= ======== =========================================
stage                          time (s)   WNS (ps)  hold     other
============================== ========== ========= ======== =========================================
placement                      324        +5.2      n/a      largest legalisation move 31.8 um
clock tree                     743        +3.6      +5.8     7,250 hold buffers
global route, its parasitics   1,421      -312.0    -34.2    0 overflow, 332 slew pins
repair, before legalisation    807        -19.9     +10.0    412 slew and 703 hold buffers
same, legalised and rerouted              -12.0     +9.9     84 slew pins (worst 656.9 ps), TNS -15.9 ps
============================== ========== ========= ======== =========================================

The repair stage fed the clocks of V banks 5, 6 and 7 one level up (their
inputs' hold went from -31.8, -34.2 and -6.8 ps to -6.3, -3.4 and +20.9 ps)
and the route ended with no overflow after the repair's reroute. The worst
path on the route's parasitics before repair is the forward queue's own
output select (``queue_count`` to ``fwd_data``, a 110-fanout net); the
clock reaches the partition pins at 352.5 to 353.6 ps and the top's
registers at 653.1 to 694.2 ps against the partitions' mean of 663.6 ps,
every top register within 30 ps of it. The crossbar's windows of the table
above read 93% and 92% in run 2's ``grt.odb``: the stations do not touch the
router's hot spots.

The repair stage's bank clock rule
----------------------------------

In run 1 the repair stage stopped right after feeding three banks' clocks
up a level: its first repair ended with ``[ERROR EST-0104] inconsistent
parasitics state``. In run D no bank had qualified, so the rule had never
changed a net. A probe on run 1's ``grt_route.odb`` repeated the stage to
that point and then tried a one-pass repair: after the global-route
estimate alone it stopped with EST-0104; after a placement estimate
followed by the global-route one it ran. The changed clock nets had guides
(34 on the feeding net, 12, 5 and 14 on the three buffers' own nets), so
the router's incremental mode had routed them. Run 1's repair stage was then rerun with the rule turned off in its
scratch copy; run 2 has the fix.

The registers for the partitions' pins
--------------------------------------

Runs 3 and 4 started from run 2's scan database (branch, 8 and 7 threads)
with the crossbar's registers for the partition pins held in turn at four
places (4 and 8 um either side of the forward column) and at six (3, 6 and
9 um). Global placement spread them as asked (in run 3 about 300 at each of
x = 84, 88, 96 and 100 um). The cells' area against the rows' area, both
cut exactly to a window 6 um wide by 18 um at the column's east side, level
with each row's pins, did not change:

=============================== ========================= ===========================
database                        x 96-102, y 72-90 um      x 96-102, y 228-246 um
=============================== ========================= ===========================
run D, placement (Makefile)     98%                       98%
run D, repair stage (Makefile)  99%                       99%
run 2, repair stage (stations)  99%                       99%
run 3, placement (four places)  100%                      100%
=============================== ========================= ===========================

In run D's placement the cells whose centre lies in x = 96 to 102 um,
y = 72 to 90 um are 540, of 114.3 um2 in all: 190 repeaters (``wire*``), 184
scheduler cells and 126 crossbar cells, where global placement had left
313 cells and 39.0 um2 (210 of them the crossbar's). Of the repeaters there,
135 end at partition 3's pins, 1 at partition 2's; their sources are the
scheduler (100), the crossbar (78) and the forward queue (23). Every
partition has its west pins at the same height in its row, so the column
level with a row's pins holds both the west partition's drivers and the
first repeaters of every crossing to the east partition, 846 signals in 40
um of height: the registers' spread does not touch that, and runs 3 and 4
were stopped in their clock stage.

Run 5 (branch, 8 threads, from run 2's scan database) holds the registers
of the crossbar and the scheduler that drive an east partition's pins in
the column spread evenly over the height of that partition's row, in bit
order, so that their crossings over the west partition leave at those
heights and reach the pins in the vertical channel; the registers for the
west partitions' pins stay level with them.

============================== ========== ========= ======== =========================================
stage                          time (s)   WNS (ps)  hold     other
============================== ========== ========= ======== =========================================
global placement               507                           overflow 0.202 (reverted at divergence)
placement                      337        +1.0      n/a      159,652 um2 (83%)
clock tree                     755        +3.8      +2.9     8,551 hold buffers
global route, its parasitics   678        -60.4     -29.2    0 overflow, 458 slew pins, 1,588,112 um
repair, before legalisation    722        +0.0      +10.0    485 slew and 857 hold buffers
same, legalised and rerouted              -5.9      +9.4     112 slew pins (worst 658.3 ps), TNS -12.4 ps
============================== ========== ========= ======== =========================================

``runs/diamantina_attn.place_registers.png`` is run 5's placement, drawn by
``flow/image.py`` from its ``place.odb``: the two stations are the filled
pieces of the horizontal channel (run D's placement, with the H's piece
alone, is ``runs/diamantina_attn.place.png``). At one pixel a micron the
column's bands do not stand out in either picture; the windows above
measure them.

Run E is the Makefile's own build of the same flow (``make grt-top`` from
the floorplan, 8 threads, flow of ``fcab071``): its stage times were 7 s,
121 s, 7 s, 399 s, 275 s, 637 s, 553 s and 614 s from the floorplan to the
repair stage, and every figure of run 5 in the table above came out the
same to the last digit (placement +0.98 ps, 8,551 hold buffers, the route's
1,588,112 um, -5.92 ps, TNS -12.39 ps and hold +9.37 ps after the repair
stage, 112 slew pins). Its ``grt.odb`` is the one the next detailed route
reads.

The route's wire length is 1,588,112 um against 1,622,755 in run D and
1,641,623 in run 2, and the stage took half their time. The repair stage
fed the clocks of V banks 5 and 6 up a level, legalised 1,410 new or
changed cells (up to 121.3 um), and its reroute ended with no overflow. The
worst path after it is the merge's own (``u_join/step[3]``, -5.9 ps). In
the column, with cell and row area cut exactly to the window:

=================================== ========== ========== ========== ==========
window (um)                         run D      run D      run 5      run 5
                                    placement  repair     placement  repair
=================================== ========== ========== ========== ==========
x 96-102, y 72-90 (partition 2's)   98%        99%        67%        76%
x 96-102, y 228-246 (partition 0's) 98%        99%        48%        55%
x 86-98, y 78-90                    n/r        97%        58%        66%
x 90-100, y 230-242                 n/r        92%        40%        48%
=================================== ========== ========== ========== ==========

The fullest places of the west strip after run 5's repair are the input
ports' registers at its west edge (x 2 to 8 um, y 144 to 168 um: 91%, 89%
in run D, where the detailed route found no violation) and the band's
middle at x 72 to 78 um, y 150 to 168 um (73%, 34% in run D). The clock
stage left the west strip's ungated registers up to 700.6 ps, 37 ps after
the partitions' mean of 663.6 ps (2,375 of 2,624 within 30 ps; in run 2
all of them were); the partitions' clock pins are at 352.5 to 353.6 ps, as
before.

A first look at run E's detailed route
--------------------------------------

A scratch session ran the detailed router on run E's ``grt.odb`` (14
threads, bounded at one round, the repository's ``flow/route.tcl``
settings otherwise) for 20 minutes and was stopped in its first round for
the session's end. Its progress lines against run D's first round at the
same points:

=========== ============ ============
first round run D        run E
=========== ============ ============
10%         6,387        3,031
40%         17,596       9,695
70%         26,471       14,229
=========== ============ ============

No round ended, so no report places these violations, and the thread
counts differ (8 and 14); the figures say only that the first round met
about half as many.

Not run, and what comes next
----------------------------

Not run: the detailed route of any layout with stations or spread
registers, fill, extraction, GDS, the top's ECO stage, sign-off and
revision B. The stations, the bank clock fix and the register spread are on
``main`` from ``fcab071``; run D's figures are of the flow of ``6810529``.

Next, in this order:

- ``make route-top`` on run E's ``grt.odb`` to the router's convergence,
  watching where each
  round's violations stand and how many threads it keeps busy.
- The slew pins left in run 2 are crossings from the forward column to the
  merge's registers in the east strip (up to 656.9 ps); the east station
  was filled by the placement stage as well, which the Makefile's run
  should count before a larger station is tried.
- The scan hops across the cluster (scheduler to the forward queue's
  ``g_entry``, the worst path after the repair's legalisation in run 1),
  and the forward queue's output select (``queue_count`` to ``fwd_data``,
  -312.0 ps on run 2's route before repair).
- Then the top's ECO stage (``make eco-top``; the final stage still reads
  the routed database), the final stage, GDS and the whole sign-off.
