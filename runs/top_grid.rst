Top grid: what carried the static drop, and the grid that replaces it
=====================================================================

The first routed top (record ``top_first_gds``) dropped 10.34% on VDD and
9.51% on VSS against the top's 2%. Its ir folder holds each rail's voltage at
every supply pin and the current in every grid segment. We read those by
region, and rebuilt the drop at every node of the grid from the segment
currents and the grid's resistors (``flow/reports/ir_path.py``, with the
resistors written by ``make ir-placed IR_SPICE=1`` on the same database).
The rebuilt worst node equals the sign-off's figure within 0.1 mV.
``signoff run --only ir`` on that database, run again here, gave the same
10.338% and 9.509%.

Where the drop lies
-------------------

Worst supply pin of each region in the sign-off's ir files (the partitions'
figure is the node where the analysis draws their current):

============== ======= =======
region         VDD     VSS
============== ======= =======
west strip     10.34%  9.51%
partition 0    8.98%   8.53%
partition 1    8.88%   8.55%
partition 2    3.66%   7.36%
partition 3    3.52%   7.30%
channels       2.92%   2.68%
east strip     7.67%   7.91%
============== ======= =======

The worst pin is ``clkbuf_leaf_13_clk_regs`` at (95.4, 91.0) um, in the gap
between the two rows of K/V banks, 6.8 um west of partition 2 (the
south-west one, not partition 0 as first recorded). Along the current path
from it back to its bump::

    all: 72.3 mV (10.33%) on M1 at (95.3, 91.0), bump point at (68.6, 81.0)
      M2           31.2 mV   4.46%
      via M3-M4     9.5 mV   1.36%
      M8            8.4 mV   1.20%
      via M4-M5     6.5 mV   0.93%
      via M2-M3     6.4 mV   0.91%
      M9            4.8 mV   0.68%
      M5            4.3 mV   0.61%

The rows there are cut 3 um short of bank 3 and of partition 2, so they run
from x = 94.6 to 99.1 um. The M5 straps every 5.4 um fall at 94.39 and 99.79
and miss them both, and the one strap pdngen added across them (x = 96.72)
is cut at y = 88.57 to 89.89, where the M8 pair passes. Their cells draw
through 7.7 um of M1 and M2 rail from the strap at x = 89.0 and one stack
from M2 to M5: the rails carry 4.5% and that stack 3.2%.

In the partitions and the east strip M5 carries it::

    102,150,334,286: 62.9 mV (8.98%) on M5 at (325.1, 218.1), bump point at (328.6, 227.0)
      M5           45.1 mV   6.45%
      M9           14.5 mV   2.07%
      M8            2.0 mV   0.28%
    578,2,628,288: 53.7 mV (7.67%) on M4 at (623.9, 195.3), bump point at (608.6, 227.0)
      M5           35.8 mV   5.11%
      M2            9.0 mV   1.28%
      via M4-M5     2.9 mV   0.41%

The analysis draws each partition's 103.7 mA (72.56 mW) at the middle of
each of its 44 M5 supply pins per rail, 67.9 um above its south edge, and
ties those middles together. With M8 every 20 um the middles of the north
row lay 8.7 um from the nearest VDD stack and 7.3 um from the nearest VSS
one, so each pin carried about 1.1 mA along up to 8.9 um of its own 0.12 um
wide M5 (34 ohm). In the south row the VDD strap passed 0.7 um from the
middles and the VSS strap 3.1 um: 3.5 to 3.7% on VDD there, 7.3 to 7.4% on
VSS. In the east strip the merge statistics regfile, 8.4 um wide, has one
M5 strap across it (x = 623.59), and its 10 mA runs along that strap up to
10 um to the M8 stacks. The M8/M9 mesh carries 1
to 2.4% everywhere, and the stacks from M5 to M8 less than 0.5%.

The drop check before routing
-----------------------------

``make ir-placed`` (``flow/ir_placed.tcl``) runs the same analysis on the
placed top, with the cells at their power at TT with the default activity,
the partitions at their own run's power from ``runs/signoff.csv``, the SRAMs
with the limits' 1.2 mW on top of their Liberty power, and the sign-off's
bumps as the only sources. On the routed database above it reads, against
the sign-off:

============== ================ ================
region         VDD sign-off /   VSS sign-off /
               check            check
============== ================ ================
west strip     10.34 / 6.91%    9.51 / 6.43%
partition 0    8.98 / 9.01%     8.53 / 8.54%
partition 2    3.66 / 3.64%     7.36 / 7.33%
channels       2.92 / 2.98%     2.68 / 2.81%
east strip     7.67 / 7.85%     7.91 / 9.16%
============== ================ ================

The partitions agree within 0.1 point. The cells do not, since the check's
power for them comes from the default activity and placement parasitics and
not from the workload: it reads the west strip's clock buffers 3.4 points
lower and the east strip's multipliers 1.3 points higher. On the placed
database that the first routed top came from, with no clock tree, it reads
VDD 8.94% (partition 0) and VSS 8.55% (partition 1), and fails.

The grid
--------

``flow/diamantina_attn.pdn.tcl`` now takes the partitions' positions and the
middle of their supply pins from the database:

- M5 every 2.7 um over the strips and channels, the K/V banks' M4 pins
  included, so that a row cut 3 um short of a macro still has a strap
  across it, and every 1.08 um across the regfile's M4 pins in a grid of
  its own.
- M8 every 9.866 um, a pitch that puts the two rows' pin middles a whole
  number of pitches apart, with a VDD strap just below each middle and a
  VSS strap just above (0.4 um from it).
- Over the partitions only every other pair keeps its stacks down to the M5
  pins, 19.73 um apart, seven pairs a partition. The M8 straps themselves
  run on across the partitions: they take no M6 track.
- M9 3.2 um wide every 10 um, on into the north strip, where the VDD row at
  325 um and the VSS row at 300 um now land (351 and 288 bump points, from
  312 and 240).
- Stack cut pitches of 0.08 um from M5 to M8 (V6 wants 45 nm between cuts;
  ``signoff help closing`` gives 0.078 um for ASAP7) and 0.114 um from M8
  to M9.

The same placed database with the new grid (``make regrid-top``, then
``make ir-placed IR_ODB=build/diamantina_attn/place_regrid.odb``):

============== ======== ======== ======== ========
region         VDD old  VDD new  VSS old  VSS new
============== ======== ======== ======== ========
west strip     3.29%    0.99%    3.57%    1.09%
partition 0    8.94%    2.22%    8.50%    2.41%
partition 1    8.87%    2.23%    8.55%    2.39%
partition 2    3.62%    2.21%    7.30%    2.46%
partition 3    3.54%    2.23%    7.48%    2.47%
channels       2.16%    0.71%    2.30%    0.87%
east strip     7.82%    1.80%    8.34%    2.24%
worst          8.94%    2.23%    8.55%    2.47%
============== ======== ======== ======== ========

::

    VDD worst drop 2.23% (15.6 mV), u_partition_3 at (461.1, 70.1) um, 351 bump points, limit 2.0%
    VSS worst drop 2.47% (17.3 mV), u_partition_3 at (460.9, 70.1) um, 288 bump points, limit 2.0%
    FAIL ir: VDD, VSS over 2.0%

``make ir-placed-faults`` on the same database took the 30 M9 straps over the
strips off (270 and 216 bump points still land) and read 6.33% and 8.84% in
the west strip, and failed as it must; so did the runs on a missing database
and without OpenROAD on the path. The check has not yet passed on this
design: the new grid still fails it at the partitions.

The steps, each a variant of the script on the same placed database (VDD /
VSS worst):

=================================================== ===============
grid                                                worst
=================================================== ===============
first run's grid                                    8.94 / 8.55%
M8 about 10 um with the pairs astride the middles   3.48 / 4.64%
and stacks 20 um apart, M9 1.6 um every 10 um
M9 3.2 um wide                                      2.86 / 3.96%
the regfile's own M5 straps                         2.86 / 2.68%
stack cut pitch 0.08 um                             2.76 / 2.54%
M5 every 2.7 um, M9 into the north strip (kept)     2.23 / 2.47%
=================================================== ===============

Two trials were not kept. M8 at 10 um over the strips alone, with the
partitions' 20 um straps in a grid of their own, cut the vertical channel's
straps off from the partitions' and left that channel fed through the
horizontal one: 10.04% VDD at its north end. Cutting the stackless M8
straps over the partitions, so that M8 there is 20 um as before, read 2.45%
and 2.82%.

What is left is the partitions' pins. Along the path at partition 3::

    all: 15.6 mV (2.23%) on M5 at (471.9, 70.1), bump point at (471.6, 69.0)
      M5           12.2 mV   1.74%
      via M7-M8     0.8 mV   0.12%
      via M5-M6     0.8 mV   0.11%
      via M6-M7     0.8 mV   0.11%
      M8            0.7 mV   0.10%

Since the analysis ties the 44 middles together, the pins nearest a bump
take several milliamperes each, and the 0.4 um and more of 0.12 um M5
between the stack's cuts and the middle then carries 1.7%. No placement of M8 brings both nets
closer than that. By hand, with each pin's current spread along it as the
partition draws it, the pin between two stacks 19.7 um apart drops about
3 mV (0.5%), which neither the partition's own run nor the top's sees. With
the partition's supply straps made 0.24 um wide in memory (a what-if on the
same database), the partitions read 1.6% and 1.9 to 2.0%. In
the east strip the regfile's VSS (2.24%) lies 24 um east of the last column
of VSS bumps (x = 600 um): M9 and M8 carry 1.1% of it, its own M4 pins 0.6%.

The sign-off's bumps feed one M9 strap under each pad (``flow/bumps.py``).
A pad of 16 um covers one or two straps of its rail on this grid. Feeding
each strap under the pad read 2.00% and 2.22% in a trial; the bump file was
left as it is.

M6 tracks over the partitions
-----------------------------

``flow/reports/grid_tracks.py`` counts the M6 tracks of each partition's
height that a supply shape on M6 (the stacks' landings) comes within a
wire's half width and its spacing of. The north row gains a pair of stacks:
the first grid's pattern left both ends of its pins 15 to 18 um from one.

========================= ============ ============ ============ ============
grid                      north row,   south row,   north row,   south row,
                          232 x 136    232 x 136    232 x 146    232 x 146
========================= ============ ============ ============ ============
first run's               306 of 2,125 357 of 2,125 357 of 2,282 385 of 2,281
new                       365 of 2,125 368 of 2,125 367 of 2,282 364 of 2,281
========================= ============ ============ ============ ============

The new floorplan
-----------------

The floorplan and grid stages were run by hand on the partition's new early
abstract (232 x 146 um) with ``TOP_EAST_WIDTH = 45``: a die of 625.32 x
350.36 um, M8 every 9.873 um, both grids connected. No placement exists on
it yet, so the check read the grid database, where only the macros and
partitions draw current: 7.87% / 9.39% with the first grid, and 2.24% /
2.40% with the new one, worst at the partitions.

The sign-off on the new grid
----------------------------

``signoff run --only ir`` needs a routed database: on the placed one its
extraction stops with ``extraction found no routed net``. None has been
routed over the new grid, so the grid script was run on the first top's
routed database instead (``GRID_FROM``), and the sign-off's ``ir`` read that
through a scratch configuration that names it as the layout. pdngen left
out 170 of the 2,040 stacks from M5 to M6 outside the partitions there,
where the old wiring lies, and the grid overlaps that wiring, so this is no
layout, only the new grid under the first top's cells and power (391.0 mW)::

    fail drop/VDD: 2.291 % (at most 2), 16 mV at clkbuf_leaf_13_clk_regs (95.364, 90.99)
    fail drop/VSS: 3.3514 % (at most 2), 23.5 mV at rebuffer45342 (9.342, 5.94)

By region, against the check on the same database:

============== ================ ================
region         VDD sign-off /   VSS sign-off /
               check            check
============== ================ ================
west strip     2.29 / 1.59%     3.35 / 1.74%
partition 0    2.23 / 2.23%     2.42 / 2.42%
partition 2    2.22 / 2.22%     2.47 / 2.47%
channels       1.66 / 0.92%     1.80 / 1.33%
east strip     0.94 / 2.24%     1.94 / 2.48%
============== ================ ================

The old worst pin fell from 72.4 to 16 mV. The new worst is the die's
south-west corner on VSS: it lies 60 um from the nearest VSS bump (the
sign-off's VSS bumps start 50 um in from each edge) and 5.3 um of M5 below
the first VSS M8 strap. Along its path the sign-off's currents put 7.8 mV on
M5, 6.4 on M8 and 5.1 on M9; the check's, with less current in the strip's
cells, put 12.2 mV there in all. The partitions agree to the hundredth.

Not run
-------

- A routed layout with the new grid, and so the sign-off's ``ir`` on one.
- DRC of the new grid. The 0.08 um cut pitch rests on the sign-off's closing
  notes (0.078 um) and the kit's LEF. The M8 and M9 pairs stand 0.8 um apart,
  as in the first grid, where the LEF asks 1.0 um beside wires over 1 um
  wide; the first top's sign-off DRC did not flag it.
- Placement with the new grid in place from the start, and routing over it.
  The 2.7 um M5 straps take twice the M5 tracks over the strips and
  channels, and over the K/V banks, where M5 is the only layer that crosses
  them. A trial that gave the banks M5 every 5.4 um in their own grid left
  the rows between the two bank rows with no M8 strap of VSS in reach
  (``PDN-0179``), and was not kept. M9 is now 64% covered.
- The check with the partition's new power: it still reads 72.56 mW, from
  its last sign-off run.

On the second floorplan's placement
-----------------------------------

The partition now repeats its M5 supply pins every 2.7 um (record
``partition_closure``), and the top was placed on the second floorplan
with this grid from its floorplan on (flow of ``78f624d``, first repair of
the placement stage). ``make ir-placed`` on that database, with each
partition at the 72.28 mW of its signed-off run::

    VDD worst drop 1.58% (11.1 mV), east strip at (598.3, 96.9) um, 364 bump points, limit 2.0%
    VSS worst drop 1.86% (13.0 mV), east strip at (623.9, 203.8) um, 312 bump points, limit 2.0%
    PASS ir

============== ======= =======
region         VDD     VSS
============== ======= =======
west strip     0.83%   1.16%
partition 0    1.38%   1.54%
partition 1    1.40%   1.53%
partition 2    1.40%   1.67%
partition 3    1.42%   1.66%
channels       0.48%   0.70%
east strip     1.58%   1.86%
============== ======= =======

The partitions fell from 2.22 to 2.47% to 1.38 to 1.67%, as the halved
current per pin predicts. The worst is now the merge's statistics register
file in the east strip on VSS (1.86%). The sign-off's ``ir`` on a routed top
has still not run.
