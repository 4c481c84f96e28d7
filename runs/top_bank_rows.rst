Top: K and V banks in rows of their own, and the grid over the partitions
=========================================================================

The second floorplan's global route ended with 22,611 overflow, 78% of it
among the K/V banks and in the column beside them (record
``top_second_pass``). This record reads that route's congestion report
again, finds the cause in the banks' arrangement, and judges three changes
at placement and global route: the banks in two rows at opposite ends of
the west strip, fewer grid stacks over the partitions, and a crossbar that
rotates the bank words in two 2:1 stages. RTL of ``1bd9066`` unless a
section says otherwise, the partition's routed views of record
``partition_closure``, 8 threads for the Makefile's stages.

What the overflow was
---------------------

The 22,191 overflow in the report of flow ``84769ad``, binned by region
(``H`` and ``V`` are the gcells' horizontal and vertical overflow)::

    region                         y band            H       V
    banks, x < 79 um               V row, 92-176     4,291     462
    partition 2, x 97-150 um       K row, below 86   4,039     255
    column, x 79-97 um             V row, 92-176     1,802   3,101
    partition 2, x 97-150 um       V row, 92-176     1,821     746
    banks, x < 79 um               K row, below 86   1,560       -
    column, x 79-97 um             K row, below 86   1,401   1,590

Over a bank the top has only M6 for east-west wiring, since the banks'
obstructions cover M1 to M4. Each bank has 267 signal pins on its west edge,
and the facing pairs put them in two 6 um channels inside each row of four,
at x 17 to 23 and 56 to 62 um. A row's 1,068 signals therefore reached the
logic either across the banks east of their channel on M6, or through the 6 um
gap between the two rows. Both rows sat at the south end of the strip, so
the K row had the core's edge below it and the V row the K row, and the
column east of the banks took everything that came out: the crossbar's four
mux copies, their registers and the repeaters between them.

Change 1: the banks in two rows apart
-------------------------------------

``flow/diamantina_attn.floorplan.tcl`` now puts the K banks' row against the
core's south edge and the V banks' row against its north edge (the top row
of the core, below the north strip), with the crossbar, the input queue,
the scheduler and the APB logic in the 136 um band between them. Each
row's signals leave its pin channels north or south on M5 and M7 into the
band. Nothing else in the flow changed.

The Makefile built it from the floorplan to the placement in a work tree of
its own (stage times 5, 96, 6, 387 and 7,099 s). After the first
legalisation setup read -0.26 ps; after the second repair::

    After the second repair
    tns max -56.33
    wns max -23.53
    Design area 160438 um^2 84% utilization.
    Cells: 60790, of which 11524 scan flops and 5867 SLVT (9.7%)

against -71.8 ps (TNS -0.50 ns) for the second floorplan's round 5 (record
``top_placement_rounds``). The five worst paths all start at the one reset
register ``u_core_reset.partition_stage_n``, which reaches the partitions,
the merge and the forward stage (-23.5 to -5.2 ps); no bank read is among
them.

The global-route probe (``flow/probes/global_route.tcl``, no repair, no
tree, two overflow rounds, 3 threads) on the placement database:

================================================ ============ ==========
placement                                        overflow     on M6
================================================ ============ ==========
second floorplan, round 5 (record                36,407       27,111
``top_second_pass``)
banks in two rows apart                          21,764       19,748
================================================ ============ ==========

Binned as above, the banks and the column now hold 533 of the 13,409
overflow in the report, and 12,781 lie over the partitions, in the east-west
direction, in stripes about 20 um apart.

Why over the partitions
-----------------------

Two things take M6 over a partition away from the router.

The global router gives M6 over a partition 3 tracks a gcell of 0.57 um
where it gives M6 over a K/V bank 8 (the report's capacities). Run on the
clock stage's database of flow ``1adbbfc`` with its grid taken off, the
router's resource table read 4,022,948 for M6 against 6,037,437 for M7,
whose pitch is the same, and with the four partitions taken out as well M6
read 6,043,296. Taking the partition's M5 obstruction and supply pins out of
its master changed nothing, so the loss does not come from them as this
OpenROAD reads them. (Correction, record ``top_route_view``: that test
removed nothing, since ``odb::dbBox_destroy`` leaves a frozen master's
obstructions in place; the M5 obstruction is the cause.) OpenROAD's global
router halves a layer's resources in
gcells where only a wide via can reach it (its issue "GRT: update congestion
estimation in GCells when fat vias are necessary"), which fits M6 over a
block whose obstructions reach M5; its region adjustment takes no negative
value here (``-adjustment -1.0`` stopped with STA-0572), so that cannot be
given back. The detailed router is not bound by it.

The stacks from the M8 straps down to the partitions' M5 supply pins, kept
for every other strap pair (seven pairs a partition), block M6 in bands of
1.57 um across the whole width of the partition: on the clock stage's
database, 14 such bands over partition 2, 22 um of its 146. The stripes of
overflow in the probe's picture lie on them.

Change 2: stacks over the partitions only at the middle of their pins
---------------------------------------------------------------------

The sign-off's drop analysis draws each partition's current at the middle
of each of its supply pins, and the grid script already puts a VDD strap
just below that middle and a VSS strap just above. The other pairs' stacks
carry little of it. ``flow/diamantina_attn.pdn.tcl`` now keeps the stacks
over a partition only for the pair nearest that middle.

On the placement of change 1, with its grid drawn again by the grid script
so changed (``GRID_FROM``), the probe and ``flow/ir_placed.tcl``:

================================================ ============ ==========
placement of change 1                            overflow     on M6
================================================ ============ ==========
grid with every other pair's stacks              21,764       19,748
grid with the middle pair's stacks only          10,523       7,440
================================================ ============ ==========

================ ===================== =====================
region           every other pair      middle pair only
                 VDD / VSS             VDD / VSS
================ ===================== =====================
partition 0      1.38 / 1.54%          1.50 / 1.72%
partition 1      1.40 / 1.52%          1.52 / 1.70%
partition 2      1.39 / 1.67%          1.52 / 1.89%
partition 3      1.42 / 1.67%          1.54 / 1.88%
east strip       1.45 / 1.84%          1.46 / 1.86%
west strip       0.87 / 1.03%          1.07 / 1.05%
================ ===================== =====================

Both pass the top's 2%, the second with 0.11 points to spare on VSS at
partition 2. Of the 10,523 overflow left in the report, 9,513 lie over the
partitions, most at the height of the partitions' west pins (y 200 to 250
um over partition 0 and the east column), where the crossings to the east
partitions run and where the one pair of stacks left now lies.

Change 3, tried: the crossbar as a rotator
------------------------------------------

Each partition's K word is K bank (turn + p) mod 4 and its V word V bank
4 + (turn + p) mod 4, so the four words only rotate. The frozen crossbar
builds a full 8:1 (K) and 4:1 (V) AND-OR for each partition, so that each
bank bit reaches four copies. The trial version of ``kv_crossbar.sv``
rotates the words once, in two 2:1 stages (swap words i and i + 2 on bit 1
of the turn, then take word p + 1 on bit 0), chooses the query half once,
and gives each partition a last 2:1 mux between its rotated K word and the
query half, with every select registered at the bank read in copies of 32
bits and keep on the stage outputs. It passed the bench (16 of 16), the
mutants (90% and 90%) and coverage (98.4% lines, 97.2% branches) through
``signoff run --only design,bench,mutants,coverage``. Synthesis gave the
crossbar 11,932 cells (1,276 um2) against 9,910 (1,210 um2); the placed
top with change 1 read -56.3 ps (the reset register again) against
-23.5 ps. Its probe on the placement database:

================================================ ============ ==========
placement                                        overflow     on M6
================================================ ============ ==========
change 1, frozen crossbar                        21,764       19,748
change 1, rotating crossbar                      19,313       18,866
================================================ ============ ==========

It takes the strips' M2 and M4 overflow from 1,921 to 413 and leaves M6
over the partitions as it was. Its clock stage (6 threads, same flow) then
read -15.1 ps (TNS -31.8 ps) and hold -6.5 ps after repair, with 1,289 hold
buffers in 162,081 um2, against -30.6 ps and 9,272 hold buffers with the
frozen crossbar; why the hold buffers fell so far was not traced. Its global
route was stopped when it began, to leave the cores to the two below. The
RTL stays frozen at ``1bd9066`` for now, since the overflow that is left
lies over the partitions and not in the strip. The trial's change to
``rtl/top/kv_crossbar.sv`` is kept as ``runs/top_bank_rows.rotator.patch``
(``git diff`` of the trial), so that it can be applied and judged again.

Global route of the clock stage's database
------------------------------------------

The clock stage (``make cts-top`` in the same work tree, 2,361 s) balanced
the top's registers to the partitions' as before::

    Clock balance: partitions' registers at 663.8 ps (SS); top's registers by region (count, earliest, mean, latest in ps)
      east      ungated    1350   656.6   674.4   694.2  1337 within 30 ps
      east      gated      3686   654.1   672.6   690.9  3686 within 30 ps
      west      ungated    2625   654.9   672.1   712.7  2618 within 30 ps
      west      gated      3427   648.8   668.5   690.6  3427 within 30 ps
      channels  ungated     259   664.8   676.3   682.9  259 within 30 ps

11,327 of 11,347 registers lie within 30 ps of the partitions' mean, and the
H reaches the partition pins at 352.5 to 354.1 ps, as before. After its
repairs setup reads -30.6 ps (TNS -72.6 ps) and hold +3.0 ps, with 9,272 hold
buffers, in 162,176 um2 (85%).

The global-route stage then ran twice on that database, at 8 and 6 threads:
through the Makefile with the grid as placed (every other pair's stacks,
2,382 s), and from a scratch folder with the stacks over the partitions first
cut to the middle pair (``flow/probes/middle_stacks.tcl``, then
``flow/grt.tcl`` unchanged). Both repaired the same way before the route
(-12.2 ps and hold -5.7 ps on placement parasitics, 23 buffers and 280 hold
buffers), and both routes ended their 15 overflow rounds with overflow::

    grid as placed          M2 45   M3 10  M4 188  M5 13  M6 1,246  M7 16   total 1,518
    middle pair only        M2 40   M3 6   M4 446  M5 12  M6   555  M7 18   total 1,077

against 22,611 for the second floorplan. Of the 789 overflow in the second
report, 400 lie in the 16 um column east of the banks at the height of the
partitions' pins (y 50 to 100 and 200 to 250 um), where the crossbar's
registers for the west partitions are held, 217 over partition 0 and 2 and
138 beside the banks.

On the routes' own parasitics the timing is far off::

                            setup (ps)   TNS (ns)   hold (ps)
    grid as placed          -906.8       -64.14     -40.7
    middle pair only        -855.9       -82.78     -179.7

The worst path of the second is a scheduler register into
``u_partition_1/cmd_data[60]``: the repeater ``wire41855`` at (88.9, 241.7)
um drives 116.5 fF to the next one, ``wire30735``, at (333.4, 211.5) um in
the vertical channel, and the input slew there is 2,342 ps (778.8 ps of wire
delay). The router's guides for that net run from x 29.6 to 335.7 um and up
to y 313.5 um: 259 um on M2, 137 on M5, 110 on M7, 99 on M4 and 95 on M6.
It crossed partition 0 in the north strip, above the core, where no cell
stands and M2 to M7 are free. 550 nets have guides there in the second
route (561 in the first), with 22.4 mm of M2, 19.5 mm of M4 and 14.4 mm of M6
between them. The overflow count is low because the router used the north
strip as a channel for crossings that did not fit over the partitions, on
layers whose resistance the repairs before the route did not expect (they
estimated every signal on M6).

So the crossings to the east partitions still do not fit over the west ones
as the router counts M6 there. The partitions' west pins span 40 um of the
146 um edge (y 55.7 to 96.3 um in the partition, the range clear of its
macros), the crossings leave the west strip at those heights, and the one
pair of stacks left over a partition lies at the middle of that range.

A scratch route of the second database's repaired placement
(``grt_repaired.odb`` of the stack-change run) with the north strip's
resources cut by 95% on M2 to M7 (a region adjustment above the core, 15
rounds, 4 threads) ended with 1,449 overflow (M6 895, M4 480), and 106 nets
still had guides in the strip (4.5 mm of M2, 2.7 mm of M4, 1.4 mm of M6). On
its parasitics setup read -597.1 ps and hold -693.1 ps. Its two worst setup
paths are scan hops between the merge's registers in the east strip and the
scheduler's in the west strip (``g_pair[1].odd_data[77]`` into
``g_command[1].sqk[16]/SI``, 779 ps on one repeater's net): the chains cross
the cluster, and the scan flop's SI check has no condition, so those hops
are timed at the core clock too. OpenROAD's other global router
(``-use_cugr``) on the same database ended with 12,214 wire overflow and
stopped on GRT-0076 (a net without guides), with or without the strip cut.

The clock on the route's parasitics (SS, ps)::

                            partition pins      west registers      east registers
    grid as placed          376.5 to 401.8      687.3 to 768.1      655.1 to 698.9
    middle pair only        395.1 to 427.9      704.0 to 945.3      676.0 to 718.4

The H's branches run through the same detours; these figures judge the
route, not the clock design.

Not run, and what comes next
----------------------------

The Makefile then built the committed flow (floorplan and grid of
``65d3383``) in the repository's own build folder, from the floorplan to
the placement at 8 threads (316 s of global placement, 6,459 s of
placement). It gave the same figures as the work tree's run, whose grid had
every other pair's stacks: -23.53 ps, TNS -56.33 ps, 160,438 um2 (84%),
60,790 cells, and the same picture. Its clock stage had just begun when the
session ended.

Not run on this floorplan: detailed route, fill, extraction and sign-off,
since the global route is neither free of overflow nor near timing.

The next round, to be judged at global route:

- Keep signals out of the north strip in the top's global route (a region
  adjustment over the strip on M2 to M7, with room left for the north-edge
  ports' own nets). Revision B takes the strip away, so no wire may depend
  on it.
- Spread the crossings over the partitions' height: the 421 signals into an
  east partition's west pins and the forward bits cross the west partition
  on M6, which the router counts at about 5.3 tracks a micron there, so they
  need about 100 um of height where the pins give 40. Repeaters on each side
  (in the column east of the banks and in the vertical channel) placed at
  planned heights would let each crossing run straight at its own height,
  with the short vertical hops on M5 and M7 beside the partitions.
- The rotating crossbar, if the strip's own overflow or the hold buffers
  stay a problem (its patch is kept with this record).
- Scan chains that stay within one strip, so that no shift hop crosses the
  cluster (two such hops were the worst setup paths with the north strip
  cut). Counted on the repaired placement of the stack-change run, 316 of
  the 11,523 scan hops into the top's flops span more than 200 um east to
  west, for example ``u_tile_scheduler/built_q[97]`` at x = 89 um into
  ``seg_rows_east[10]`` at x = 576 um: each is one more wire across the
  partitions.
- The placed top's worst paths all start at the one reset register
  ``u_core_reset.partition_stage_n``; a copy of it for each destination
  region would take them off.
