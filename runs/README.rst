Run records
===========

Each decisive run of the layout flow has a record in this folder, with the
tool's own lines, what we concluded and what we changed. The figures are
taken after the stage named, at the SS corner. Up to placement the clocks
are ideal, so hold is not judged and DRC reads n/a; from the clock tree on
the clocks are propagated and hold is the worst of SS and FF. DRC is the
router's count, or the sign-off's where the stage says sign-off. Overflow is
global placement's final density overflow, with its weighted routing
congestion after the slash. Area is the design area that OpenROAD reports,
macros and taps included, with the utilisation of the core.

======================= ========================== ========= ========== ====== ============== ====== ====================
run                     stage                      WNS (ps)  TNS (ns)   hold   overflow       DRC    area (um2)
======================= ========================== ========= ========== ====== ============== ====== ====================
partition, first RTL    placement, 224 x 132       -19.4     -0.05      n/a    n/r            n/a    15,112 (53%)
partition, second RTL   placement, 224 x 132       -122.6    -23.53     n/a    0.099 / 1.36   n/a    16,345 (57%)
partition, third RTL    placement, 232 x 136       -43.6     -0.24      n/a    0.099 / 1.34   n/a    16,404 (53%)
partition, fourth RTL   placement, 232 x 136       -177.6    -23.87     n/a    0.099 / 1.40   n/a    16,597 (54%)
partition, fifth RTL    placement, 232 x 136       -18.9     -0.04      n/a    0.098 / 1.34   n/a    16,479 (54%)
partition, fifth RTL    placement, res_ready east  -21.4     -0.20      n/a    0.193 / 1.34   n/a    16,521 (54%)
partition, fifth RTL    clock tree, facing pairs   -17.5     -0.02      +7.6   n/a            n/a    n/r (57%)
partition, fifth RTL    global route, facing pairs stopped   n/a        n/a    21,486 gcells  n/a    n/r
partition, fifth RTL    global route, back to back stopped   n/a        n/a    18,881 gcells  n/a    n/r
partition, fifth RTL    clock tree, 70 um channel  -7.7      n/r        +8.1   n/a            n/a    n/r
partition, fifth RTL    global route, 70 um chan.  -106.8    -7.7       -14.6  0              n/a    n/r
partition, fifth RTL    global route, repaired     -26.4     -0.53      +6.6   0              n/a    n/r (57%)
partition, fifth RTL    detailed route             n/r       n/r        n/r    n/a            0      n/r
partition, fifth RTL    fill and extraction        -17.5     -0.09      +4.0   n/a            0      17,557 (57%)
partition, fifth RTL    sign-off, whole            -17.5     -0.094     +4.0   n/a            0      17,468 (57.2%)
partition, fifth, rerun placement, rebuilt         +2.9      0.00       n/a    0.193 / n/r    n/a    16,350 (53%)
partition, fifth, rerun clock tree, SRAMs up       -5.8      -0.01      +7.5   n/a            n/a    17,357 (57%)
partition, fifth, rerun global route, repaired     -6.2      -0.05      +9.1   0              n/a    17,521 (57%)
partition, fifth, rerun detailed route             n/r       n/r        n/r    n/a            0      n/r
partition, fifth, rerun fill and extraction        -27.3     -0.51      +4.5   n/a            0      17,521 (57%)
partition, fifth, rerun sign-off, whole            -27.3     -0.505     +4.5   n/a            0      17,432 (57.0%)
partition, fifth, rerun ECO, final stage           -16.1     -0.11      +9.3   n/a            0      17,529 (57%)
partition, fifth, rerun sign-off after the ECO     -16.1     -0.114     +9.3   n/a            0      17,441 (57.1%)
partition, fifth, rerun ECO round 2, all routed    -31.6     -0.30      +9.8   n/a            0      17,533 (57%)
partition, fifth, rerun ECO round 2, changed nets  crashed   n/a        n/a    n/a            n/a    n/r
partition, fifth, rerun threshold swaps, final     +3.9      0.00       +9.3   n/a            0      17,529 (57%)
partition, fifth, rerun sign-off after the swaps   +5.3      0.000      +9.3   n/a            0      17,441 (57.1%)
top, first RTL          global placement           stopped   n/a        n/a    n/r            n/a    n/r
top, second RTL         global placement           -843.5    -456.83    n/a    0.188 / 1.13   n/a    152,730 (85%)
top, second RTL         placement                  stopped   n/a        n/a    0.188 / 1.13   n/a    n/a
top, third RTL          placement                  -358.2    -5.44      n/a    0.100 / 1.16   n/a    149,213 (83%)
top, fourth RTL         placement                  -488.2    -23.66     n/a    0.099 / 1.16   n/a    149,045 (83%)
top, fifth RTL          placement, forward columns -247.8    -1.92      n/a    0.225 / n/r    n/a    148,889 (83%)
top, sixth RTL          placement                  -65.4     -1.12      n/a    0.194 / 1.09   n/a    148,950 (83%)
top, sixth RTL          placement, res_ready east  -65.2     -0.84      n/a    0.222 / n/r    n/a    148,905 (83%)
top, sixth RTL          placement, crossbar column -152.8    -0.62      n/a    0.193 / n/r    n/a    148,994 (83%)
top, seventh RTL, a     placement                  -75.4     -0.17      n/a    0.192 / 1.15   n/a    149,359 (83%)
top, seventh RTL, b     placement                  -334.4    -120.24    n/a    0.100 / 1.18   n/a    149,904 (84%)
top, seventh RTL, c     placement                  -35.3     -0.07      n/a    0.193 / 1.11   n/a    149,139 (83%)
top, seventh RTL, d     placement                  -57.8     -0.48      n/a    0.195 / 1.10   n/a    149,159 (83%)
top, seventh RTL, e     placement                  -37.1     -3.24      n/a    0.194 / 1.11   n/a    149,149 (83%)
top, seventh RTL        placement                  -30.0     -2.28      n/a    0.194 / 1.10   n/a    149,160 (83%)
top, eighth RTL         global placement           stopped   n/a        n/a    1.04 / n/r     n/a    n/r
top, eighth RTL         placement, virtual repairs -36.6     -0.42      n/a    0.100 / n/r    n/a    150,329 (84%)
top, eighth RTL         clock tree, before repair  -463.3    -37.99     -183.4 n/a            n/a    n/r
top, eighth RTL         clock tree                 -425.8    -12.97     -133.8 n/a            n/a    152,317 (85%)
top, eighth RTL         global route               stopped   n/a        n/a    19 rounds, n/r n/a    n/r
top, eighth RTL, rerun  placement, early views     -333.8    -63.38     n/a    0.100 / 1.09   n/a    150,384 (84%)
top, eighth RTL, rerun  clock tree, before repair  -470.7    -140.52    -211.9 n/a            n/a    n/r
top, eighth RTL, rerun  clock tree                 -294.3    -98.39     -134.5 n/a            n/a    152,619 (85%)
top, eighth RTL, rerun  clock tree, ECO views      -293.2    -98.40     -134.5 n/a            n/a    152,621 (85%)
top, eighth RTL, rerun  global route, 0.25 probe   n/a       n/a        n/a    5,252 gcells   n/a    n/r
top, eighth RTL, rerun  global route, 0.10 probe   n/a       n/a        n/a    1,364 gcells   n/a    n/r
top, eighth RTL, rerun  clock tree, swap views     -293.2    -98.39     -134.5 n/a            n/a    152,621 (85%)
top, eighth RTL, rerun  global route, repair 1st   -909.8    -437.34    -269.1 2,240 gcells   n/a    n/r
top, eighth RTL, rerun  global route, slew limit   -966.8    -340.74    -169.0 2,719 gcells   n/a    153,326 (86%)
top, eighth RTL, rerun  detailed route, 1 round    n/r       n/r        n/r    n/a            17,606 153,326 (86%)
top, eighth RTL, rerun  fill and extraction        -822.5    -415.11    -229.6 n/a            17,606 153,326 (86%)
top, eighth RTL, rerun  sign-off, whole            -822.5    -414.9     -229.6 n/a            4,244  153,326 (86%)
partition, 232 x 146    placement                  0.0       0.00       n/a    n/r            n/a    16,388 (50%)
partition, 232 x 146    clock tree                 -9.0      -0.01      +5.1   n/a            n/a    17,243 (52%)
partition, 232 x 146    global route, repaired     -15.6     -0.02      +7.2   0              n/a    17,287 (52%)
partition, 232 x 146    detailed route, extracted  -2.4      -0.00      +5.9   n/a            1      17,287 (52%)
partition, 232 x 146    threshold swaps, final     -6.8      -0.01      +4.3   n/a            1      17,301 (52%)
partition, 232 x 146    sign-off, whole            +13.8     0          -6.3   n/a            1      33,012 core (52.4%)
top, second floorplan   placement, blocked rows    stopped   n/a        n/a    n/r            n/a    n/r
top, second floorplan   placement                  -211.6    -10.55     n/a    0.220 / n/r    n/a    159,796 (83%)
top, second floorplan   placement, round 2         -423.3    -42.13     n/a    n/r            n/a    n/r
top, second floorplan   placement, round 3         -139.9    -0.53      n/a    n/r            n/a    n/r
top, second floorplan   placement, round 4         -244.0    -0.70      n/a    n/r            n/a    159,846 (83%)
top, second floorplan   placement, round 5, first  -76.3     -0.19      n/a    n/r            n/a    n/r
top, second floorplan   placement, round 5         -71.8     -0.50      n/a    n/r            n/a    160,368 (84%)
top, second floorplan   clock tree, before repair  -396.7    -4.61      -64.9  n/a            n/a    n/r
top, second floorplan   clock tree                 -84.4     -0.42      +6.8   n/a            n/a    162,022 (85%)
top, second floorplan   global route, M3 figure    stopped   n/a        n/a    n/a            n/a    n/r
top, second floorplan   global route, H rule       stopped   n/a        n/a    n/r            n/a    n/r
top, second floorplan   grt, repaired, M6 estimate +1.0      n/r        n/r    n/a            n/a    n/r
top, second floorplan   global route, its RC       -1232.2   -155.06    -164.3 22,611         n/a    162,060 (85%)
partition, closure      placement                  +1.5      0.00       n/a    n/r            n/a    16,385 (50%)
partition, closure      clock tree                 -25.6     -0.04      +7.0   n/a            n/a    n/r (52%)
partition, closure      global route, repaired     -37.6     -0.19      -1.9   0              n/a    17,398 (53%)
partition, closure      detailed route, extracted  -28.5     -0.13      +4.0   n/a            0      17,398 (53%)
partition, closure      ECO and swaps, final       -9.4      -0.02      +6.1   n/a            0      17,444 (53%)
partition, closure      sign-off, whole            +11.4     0          +6.1   n/a            0      33,012 core (52.8%)
top, bank rows          placement, first legal     -0.3      -0.00      n/a    n/r            n/a    159,892 (83%)
top, bank rows          placement                  -23.5     -0.06      n/a    0.100 / n/r    n/a    160,438 (84%)
top, bank rows          grt probe of placement     n/a       n/a        n/a    21,764 gcells  n/a    n/r
top, bank rows          same, middle stacks only   n/a       n/a        n/a    10,523 gcells  n/a    n/r
top, bank rows          clock tree                 -30.6     -0.07      +3.0   n/a            n/a    162,176 (85%)
top, bank rows          global route, its RC       -906.8    -64.14     -40.7  1,518 gcells   n/a    162,202 (85%)
top, bank rows          same, middle stacks only   -855.9    -82.78     -179.7 1,077 gcells   n/a    162,202 (85%)
top, rotator trial      placement                  -56.3     -0.06      n/a    n/r            n/a    160,410 (84%)
top, rotator trial      grt probe of placement     n/a       n/a        n/a    19,313 gcells  n/a    n/r
top, rotator trial      clock tree                 -15.1     -0.03      -6.5   n/a            n/a    162,081 (85%)
top, route view         grt probe of placement     n/a       n/a        n/a    737 gcells     n/a    n/r
top, route view         same, north strip cut      n/a       n/a        n/a    818 gcells     n/a    n/r
top, route view         clock tree (Makefile)      -30.6     -0.07      +3.0   n/a            n/a    162,176 (85%)
top, route view         global route, its RC       -194.0    -6.65      -54.2  167 gcells     n/a    162,202 (85%)
top, route view         same, repaired, unlegal    -34.4     -0.03      -54.2  n/a            n/a    n/r
top, route view         same, legalised (locked)   -293.5    -6.04      +1.0   n/a            n/a    162,503 (85%)
top, route view         detailed route, stopped    n/r       n/r        n/r    n/a            6      n/r
top, column room A      placement                  -88.6     -3.10      n/a    n/r            n/a    160,525 (84%)
top, column room A      clock tree                 stopped   n/a        n/a    n/a            n/a    n/r
top, column room B      placement                  +2.1      0.00       n/a    n/r            n/a    159,684 (83%)
top, column room B      clock tree                 +2.0      0.00       -3.5   n/a            n/a    160,847 (84%)
top, column room B      global route, its RC       -1018.8   -13.78     -29.5  110 gcells     n/a    160,899 (84%)
top, column room B      route repaired, unlegal    -50.3     -0.06      +10.0  n/a            n/a    n/r
top, column room B      same, legalised            -294.4    -2.78      +9.8   n/r            n/a    161,351 (84%)
top, column room B      detailed route, stopped    n/r       n/r        n/r    n/a            37,990 n/r
top, column room C      placement, 105 um west     +0.5      0.00       n/a    0.195 / n/r    n/a    159,710 (83%)
top, column room C      clock tree                 +1.2      0.00       +5.6   n/a            n/a    160,897 (84%)
top, column room C      global route, its RC       -375.3    -25.98     -36.6  43 gcells      n/a    160,911 (84%)
top, column room C      route repaired, unlegal    -107.0    -0.71      +10.0  n/a            n/a    n/r
top, column room C      same, legalised            stopped   n/a        n/a    n/a            n/a    n/r
top, column room D      placement                  +5.3      0.00       n/a    0.214 / n/r    n/a    159,687 (83%)
top, column room D      clock tree                 +1.3      0.00       +7.3   n/a            n/a    160,817 (84%)
top, column room D      global route, its RC       -94.7     -4.57      -39.6  72 gcells      n/a    160,832 (84%)
top, column room D      route repaired, unlegal    -15.3     -0.02      +10.0  n/a            n/a    n/r
top, column room D      same, legalised            -38.8     -0.18      +9.4   n/r            n/a    161,217 (84%)
top, column room D      detailed route, stopped    n/r       n/r        n/r    n/a            898    n/r
top, stations 1         placement                  +2.8      0.00       n/a    0.195 / n/r    n/a    159,673 (83%)
top, stations 1         clock tree                 +1.6      0.00       +5.9   n/a            n/a    160,791 (84%)
top, stations 1         global route, its RC       -148.1    -4.86      -32.5  0 gcells       n/a    160,805 (84%)
top, stations 1         route repaired, unlegal    -26.1     -0.07      +10.0  n/a            n/a    n/r
top, stations 1         same, legalised            -152.7    -0.77      +9.7   n/r            n/a    161,080 (84%)
top, stations 2         placement                  +5.2      0.00       n/a    0.195 / n/r    n/a    159,664 (83%)
top, stations 2         clock tree                 +3.6      0.00       +5.8   n/a            n/a    160,802 (84%)
top, stations 2         global route, its RC       -312.0    -26.01     -34.2  0 gcells       n/a    160,805 (84%)
top, stations 2         route repaired, unlegal    -19.9     -0.06      +10.0  n/a            n/a    n/r
top, stations 2         same, legalised            -12.0     -0.02      +9.9   n/r            n/a    160,995 (84%)
top, registers 3        placement                  +2.3      0.00       n/a    n/r            n/a    n/r
top, registers 4        placement                  +1.9      0.00       n/a    0.195 / n/r    n/a    159,641 (83%)
top, registers 5        placement                  +1.0      0.00       n/a    0.202 / n/r    n/a    159,652 (83%)
top, registers 5        clock tree                 +3.8      0.00       +2.9   n/a            n/a    160,827 (84%)
top, registers 5        global route, its RC       -60.4     -3.05      -29.2  0 gcells       n/a    n/r
top, registers 5        route repaired, unlegal    +0.0      0.00       +10.0  n/a            n/a    n/r
top, registers 5        same, legalised            -5.9      -0.01      +9.4   n/r            n/a    161,042 (84%)
top, registers E, make  placement                  +1.0      0.00       n/a    0.202 / n/r    n/a    159,652 (83%)
top, registers E, make  clock tree                 +3.8      0.00       +2.9   n/a            n/a    160,827 (84%)
top, registers E, make  global route, its RC       -60.4     -3.05      -29.2  0 gcells       n/a    n/r
top, registers E, make  same, legalised            -5.9      -0.01      +9.4   0 gcells       n/a    161,042 (84%)
top, snapshot F, make   placement                  +2.2      0.00       n/a    0.099 / n/r    n/a    159,669 (83%)
top, snapshot F, make   clock tree                 +3.8      0.00       +7.8   n/a            n/a    160,864 (84%)
top, snapshot F, make   global route, its RC       -137.8    -8.33      -35.8  0 gcells       n/a    n/r
top, snapshot F, make   same, legalised            -197.8    -1.16      +9.6   0 gcells       n/a    161,108 (84%)
top, snapshot F, make   detailed route, stopped    n/r       n/r        n/r    n/a            310    n/r
top, chains by strip    clock tree                 -0.2      0.00       -29.6  n/a            n/a    160,610 (84%)
top, chains by strip    same, legalised            -61.1     -0.25      +3.9   0 gcells       n/a    160,927 (84%)
======================= ========================== ========= ========== ====== ============== ====== ====================

n/r: not recorded, because the log of that run was overwritten by the next.

The partition's fourth and fifth runs differ in their RTL: the synthesis
hashes show ``rtl/partition/result_buffer.sv`` and two common files changed
between them. Both ran at 8 threads with the same flow. The operand paths
into the shared multipliers moved from -177.6 ps to -3.0 ps between the two,
more than placement noise explains elsewhere (10 to 20 ps). The fifth figure
has since been repeated: the RTL of ``4ff10d6`` synthesises to the same
netlist (same hash), and the placement stage, run again at 6 and at 8
threads on the same global placement, gave the same -18.86 ps each time.
The top's fifth and sixth runs are the RTL of ``d62cc21`` and ``4ff10d6``,
both on the partition views of an earlier partition placement
(``top_timing_fixes``). The top's seventh RTL runs on partition views with
``res_ready`` on the east edge. Rows a to e are its trial states on the way,
which were not committed (``top_timing_round2``). The top's eighth RTL
(``1bd9066``) differs from the seventh only in its assertions, and runs on
the views of the routed partition (``top_clock``). The partition's sign-off
area is the sign-off's cell and macro area, which leaves out the taps.

RTL freeze: the RTL is frozen at ``1bd9066``. Every later change to
``rtl/`` needs a reason from a report, a review finding or a failing test,
written in its commit message.

Records
-------

``partition_outline``
  The first synthesis and the outline derived from it.
``partition_place``
  The five partition placements, the shared arithmetic select, the
  multiplier operands and the ``res_ready`` path.
``top_reset_inputs``
  The reset pins that the first top run left unconstrained.
``top_place``
  The top's placement, its failing merge paths, the detailed placement
  stop, the forward path and crossbar columns and the target density.
``res_ready_east``
  Both levels with the partition's ``res_ready`` on its east edge.
``top_timing_fixes``
  The RTL changes for the top's failing paths and the placements after them.
``partition_route``
  The partition's global route and the four macro arrangements tried.
``top_timing_round2``
  The second round of RTL changes for the top, with its six placements.
``partition_signoff``
  The partition's fill, GDS and views, the first whole sign-off runs, the
  gate-level fix in the top's assertions and the first ECO attempt.
``top_clock``
  The top on the routed partition's views: global placement, placement, the
  partitions' clock balancing and the top's own tree.
``partition_rerun``
  The partition built again from an empty folder with its SRAM clocks
  ahead of its registers.
``partition_eco``
  The partition's second ECO round and the threshold-swap stage that closed
  its setup.
``partition_slew_probe``
  Swaps that keep every wire, tried on the partition's two slew pins.
``top_first_pass``
  The top's first pass on the rebuilt partition, from placement to a global
  route that did not end.
``top_clock_study``
  Why the top's tree spreads, and a trial that narrowed it.
``top_route``
  The top's global route: the clock nets' rules, the tracks over the
  partitions, and the repairs ahead of the route.
``top_first_gds``
  The top's first detailed route, GDS, whole sign-off run and flat timing.
``partition_lanes4``
  The partition synthesised at four lanes against eight, with no layout.
``top_grid``
  What carried the first routed top's static drop, the drop check before
  routing, and the grid that replaces the first one.
``partition_second_outline``
  The partition at 232 x 146 um with its pins by partner, to its whole
  sign-off, and what its hold buffers serve.
``top_second_floorplan``
  The top's second floorplan to placement: keeping the units in their
  strips, and the misses left at placement.
``top_clock_regions``
  The top's registers on a clock root per region, balanced to the
  partitions' registers, tried on the second floorplan's placement.
``revision_b_trial``
  The outline change by ECO, tried on the first floorplan's routed top.
``partition_closure``
  The partition rebuilt with its three sign-off misses fixed at their
  causes, to SIGNOFF PASS.
``top_placement_rounds``
  Five rounds of the top's placement on the signed-off partition's early
  views, each stopped at the cause of its worst path.
``top_second_pass``
  The top's clock stage and global route on the second floorplan through
  the Makefile, the overflow in the crossbar's column and its cause.
``top_bank_rows``
  The K and V banks in rows apart, the grid's stacks over the partitions
  at the middle pair only, and a rotating crossbar tried.
``top_route_view``
  Why the global router halved M6 over the partitions, the route view that
  gives it back, the global-route stage through the Makefile, repairs on
  the route's parasitics tried, and the first detailed route of the second
  floorplan.
``top_column_room``
  What filled the column east of the banks, the legalisation, wire figure
  and floorplan changes that give it room, and the stage that repairs on the
  global route's own parasitics (runs A to D).
``top_detail_route``
  Run D's detailed route, where its violations stood, the repeater stations
  and the east partitions' pin registers spread over their rows (runs 1 to
  5 and the Makefile's run E).
``top_snapshot_rebuild``
  Both levels built again from an empty build folder on the RTL with the
  mended snapshot handshake: the partition to sign-off, the top to its
  detailed route (run F).

``attn_partition.final.png`` and ``diamantina_attn.final.png`` show the
routed levels (signal wiring in grey, white at the 99th percentile of its own
density). The pictures
``attn_partition.place.png`` and ``diamantina_attn.place.png``
show the last placement of each level (``make place-partition``, ``make
place-top``): cell density in grey, SRAMs green, partitions blue and the core
outline red, at 2 pixels a micron for the partition and 1 for the top.
``diamantina_attn.grt.congestion.png`` shows the top's global route of record
``top_second_pass``: cell density in grey and the router's overflowing
gcells in orange (one) to red (four or more).
``diamantina_attn.grt_bank_rows.congestion.png`` is the same drawing for the
route with the banks in rows apart and the middle stacks only (record
``top_bank_rows``); it does not show the 550 nets that the router sent through
the north strip. ``diamantina_attn.grt_route_view.congestion.png`` is the
same drawing for the global-route stage with the partitions' route view and
the north strip cut (record ``top_route_view``, flow of ``dfaff9d``): 167
overflow, in the column east of the banks.
``diamantina_attn.grt_column_room.congestion.png`` is the same drawing for
run D of record ``top_column_room`` (flow of ``6810529``, 72 overflow,
``grt_route.odb`` and its congestion report). The top's
``diamantina_attn.place.png`` is run F's placement and
``diamantina_attn.place_registers.png`` run 5's of record
``top_detail_route`` (``flow/image.py``).
