Top clock tree: a root per region, balanced to the partitions
=============================================================

The top's clock stage of flow ``56ac455`` on the top's placement of the
second floorplan (record ``top_second_floorplan``, flow ``eaa8047``), with the
partition's routed views of its second outline, whose slow view gives 329.6
ps of insertion. Every run was a scratch copy of ``flow/cts.tcl`` outside the
Makefile, 4 threads. The steps ahead of the tree ran once, in the first
trial, and the later trials read their database back. Figures are at SS on
placement parasitics, with clock wires estimated on M5.

Cause and fix
-------------

One tree from one root spanned the west strip, the forward column and the
east strip across the blocked cluster. Its long branches to the channels and
the east strip took repeaters, so the top's registers spread from 600 to
1,030 ps, against 684 ps for the partitions' registers (record
``top_second_floorplan``).

Each region now has a ``BUFx12`` root of its own carrying that region's
registers and clock gates, and the tree builder runs on the three region
nets, the APB clock and all 75 clock gate outputs (``-clk_nets``). Once the
H is built, the west root hangs on the H's west bar and the forward column's
root on the east bar, each fixed 4.5 um below its bar, so the bars keep the
same load. The east strip's root is fed by a tap on the trunk beside the H's
second buffer. The tap drives the 240 um across the horizontal channel
alone, since no row crosses it. The wire repair's repeaters come off the
port's net and the H. The balance then runs in three steps:

1. A clock gate whose registers come more than 15 ps after its region's
   ungated registers moves up its branch, one level a round.
2. Each region root gets ``BUFx12`` delay buffers behind it until its
   ungated registers meet the partitions' registers (pin arrival plus
   insertion).
3. Each clock gate that is still early gets delay buffers behind it.

One delay buffer adds about 22 ps. The final run moved gates up 25 times,
put 17 delay buffers behind the region roots (4 west, 5 east, 8 column) and
68 behind 58 gates::

    Clock balance: partitions' registers at 682.8 ps, ungated means west -84.0, east -118.0, channels -184.3 ps against them
    Clock balance: partitions' registers at 682.8 ps, ungated means west +5.0, east -7.3, channels -6.8 ps against them
    Clock balance: 58 clock gates delayed
    Clock balance: 85 delay buffers

Results
-------

Before is the hand-run clock stage of record ``top_second_floorplan``
(flow ``0a8a948``, 8 threads). After is trial t8, the committed scripts.
Arrivals are in ps at SS, before repair.

=============================== ======= ========================= =========================
group                           count   before (earliest, mean,   after (earliest, mean,
                                        latest)                   latest)
=============================== ======= ========================= =========================
partition clock pins            4       353.5, 354.1, 355.2       352.7, 353.3, 354.3
partitions' registers                   684 (about)               682.8
west strip, all                 6,072   600.7, 662.4, 720.7       668.2, 688.0, 730.0
channels, all                   259     780.5, 834.8, 1,030.2     666.6, 677.0, 683.6
east strip, all                 5,016   653.5, 721.7, 992.7       660.3, 681.9, 702.1
ungated, all regions            4,234   647.8, 737.5, 1,030.2     660.3, 683.8, 709.3
gated, all regions              7,113   600.7 to 716.1            667.7 to 730.0
=============================== ======= ========================= =========================

The balance step's own split, taken before its last legalisation (the
clock report after it differs by about 1 ps):

=========== ========= ======= ======================= ===============
region      registers count   earliest, mean, latest  within 30 ps
=========== ========= ======= ======================= ===============
west strip  ungated   2,645   667.4, 687.8, 708.6     2,645
west strip  gated     3,427   674.0, 686.2, 729.3     3,410
channels    ungated   259     665.6, 676.0, 682.5     259
east strip  ungated   1,330   660.3, 675.5, 691.7     1,330
east strip  gated     3,686   667.7, 683.6, 700.9     3,686
=========== ========= ======= ======================= ===============

So 11,330 of the 11,347 registers lie within 30 ps of the partitions'
registers. The 17 outside are in the west strip, the latest at +46.5 ps. The
banks' clock pins now come between 2.3 ps after and 19.0 ps before the
registers around them, and the merge's SRAMs 30.3 to 50.0 ps before.

Timing, same runs:

========================= ================= ================
                          before            after (t8)
========================= ================= ================
setup WNS before repair   -448.8 ps         -456.6 ps
setup TNS before repair   -166.1 ns         -22.7 ns
hold before repair        -338.2 ps         -74.4 ps
setup WNS after repair    not run           -143.8 ps
setup TNS after repair    not run           -0.91 ns
hold after repair         not run           +14.2 ps SS, +8.0 ps FF
hold buffers              not run           9,733
design area               n/r               161,540 um2 (84%)
========================= ================= ================

The worst setup path after repair is a bank read into the crossbar, one of
the placed top's known misses (-127.5 ps at placement)::

    clkbuf_macro_2/Y                                  715.18
    u_kv_banks.g_bank[2].u_bank/u_macro/rd_out[33]    964.63
    u_kv_crossbar/kw_data[161]$_DFF_P_/D             1682.69
    slack (VIOLATED)                                  -143.78

In this path's timing the bank's copy of the leaf buffer, fed one level up,
clocks the bank 98 ps after the register that captures the data (behind
``clkbuf_leaf_108``, at the early end of the west strip), and the data path
spends 718 ps in four gates and three wire buffers.

The H's insertion
-----------------

The pins arrive at 353 ps through five ``BUFx12`` stages, each driving 79
to 240 um of wire. The wire repair's two repeaters on the H were taken off
in these runs, and the pins came about 1 ps earlier than with them. Arrival
at each stage's output (t8):

===================== ================= ===========
stage                 wire driven (um)  arrival (ps)
===================== ================= ===========
port and trunk_0      42 in, 151 out    54.1
trunk_1               121               138.0
centre                2 x 121           214.8
west and east bars    2 x 79            292.7, 292.9
legs to the pins      4                 349.2 to 350.1
===================== ================= ===========

Every clock net is estimated on M5 at its default width (19.3 ohm/um). That
suits the tree builder's short nets, but the H routes at double width on M4
to M7, and its long nets will mostly take M6 and M7. With every clock wire
at M7's figures and half its resistance (6.3 ohm/um, 0.147 fF/um), trial t5
read the pins at 264.1 to 268.7 ps. So the estimate accounts for about 90 ps,
and the rest is the path: about 520 um of wire from ``clk`` to each pin,
including the 121 um west to the centre and 121 um back east that the mirror
image costs the east partitions. About 200 ps would need a stage fewer on
that path as well as the routed layers. The balance is only as good as the
estimate on the legs and the east tap, which the partitions' registers and
the east strip see and the other regions do not. It has to be read again on
global-route parasitics.

Trials
------

=== ===================================================== ==========================================
run change                                                outcome
=== ===================================================== ==========================================
t1  region roots, gate nets listed                        stopped on a script error after the
                                                          steps ahead of the tree
t2  port net kept ``dont_touch`` through the tree builder stopped with ``[ERROR RSZ-3006] Failed to
                                                          insert buffer before loads for net clk``
t3  repeaters taken off the port's net instead            stopped, as balance read pin arrivals
                                                          before the timing update
t4  tap on the east bar for the column and east roots     east +41.1 ps late with no delay, a 14 ps
                                                          step guess put west and column at +62.4 and
                                                          +87.0, west gated 698.7 to 887.7 ps
t5  t4's database, east tap on the trunk, 22 ps step      11,216 within 30 ps, pins 349.7 to 361.3
                                                          (the west root legalised 50 um into the
                                                          strip)
t6  roots fixed by their bars, gates moved and delayed    pins 352.7 to 354.3, gate rounds did not
    in the same rounds, through repair                    settle (west gated 610.1 to 785.6), hold
                                                          -87.4 ps after repair, 815 hold buffers
t7  t4's database, gates moved up first                   11,334 within 30 ps
t8  the committed scripts, through repair                 results above
=== ===================================================== ==========================================

Not run
-------

Nothing was run through the Makefile, so the stage hashes and the stage log
check did not run. The balance was judged at SS only, on estimated wires.
FF arrivals, the clock-pin slew at TT and the routed H were not checked.
The report after repair lists 1,556 slew violators, none on a clock net.
The flow notes still describe the earlier balance that delayed the whole
tree or the whole H.
