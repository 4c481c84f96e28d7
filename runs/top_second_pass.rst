Top on the second floorplan: clock stage, global route and after
=================================================================

RTL of ``1bd9066`` with the crossbar copies kept, on the placement of record
``top_placement_rounds`` (round 5, flow ``1adbbfc``), and the routed views of
the partition that signed off (record ``partition_closure``). Every stage ran
through ``make`` at 8 threads. Figures are at SS with the clocks propagated,
hold the worse of SS and FF, unless a line says otherwise.

Clock stage (``make cts-top``, flow ``1adbbfc``)
------------------------------------------------

The stage took 37 minutes. Its slew repair before the tree added 1,876
buffers for 1,634 slew pins. The tree then balanced the top's registers to
the partitions' (``flow/diamantina_attn.balance.tcl``)::

    Clock balance: partitions' registers at 663.8 ps (SS); top's registers by region (count, earliest, mean, latest in ps)
      east      ungated    1350   658.8   674.8   689.7  1350 within 30 ps
      east      gated      3686   643.8   673.5   689.0  3686 within 30 ps
      west      ungated    2625   645.4   666.6   691.1  2625 within 30 ps
      west      gated      3427   652.5   664.5   701.3  3387 within 30 ps
      channels  ungated     259   643.5   654.8   661.3  259 within 30 ps

11,307 of the top's 11,347 registers lie within 30 ps of the partitions'
mean. The H brings the clock to the four partition pins at 352.5, 354.1,
352.5 and 353.1 ps (spread 1.6 ps), above the specification's aim of
200 ps: the trunk and the H take four BUFx12 stages of 40 to 88 ps each on
their estimated wires.

Before repair the stage read -396.7 ps (TNS -4.61 ns) and hold -64.9 ps;
after setup repair and hold repair (8,521 hold buffers at a 10 ps margin)::

    tns max -418.08
    worst slack max -84.44
    worst slack min 6.78
    Design area 162022 um^2 85% utilization.

The three worst paths: K bank 1's read through the crossbar's 8:1 mux into
``kw_data[36]`` (-84.4 ps; the bank clocked at 669.3 ps, behind the
registers), a ``u_kv_input`` queue register into ``kw_data[47]`` (-46.0 ps)
and a scan shift hop from the scheduler to the forward stage (-38.8 ps;
the scan flop's SI setup arc has no condition, so it is timed in the
functional mode too). A probe on the stage's database (placement
parasitics) gave the K banks 231 to 318 ps of setup slack on their own
inputs and 39 to 58 ps of hold, so their clocks can come earlier, while the
failing ``kw_data`` registers drive the partitions and may move only
within the 30 ps of boundary skew.

Global route (``make grt-top``, flow ``84769ad``)
-------------------------------------------------

Three attempts ran; the third is the stage's database.

First, with the platform's signal wire figure (32.3 ohm/um, that of M2 and
M3) for the repairs on placement parasitics: before repair -48.5 ps (TNS
-0.58 ns), then the slew repair placed 1,828 buffers for 1,783 pins and
the legaliser failed after about 45 minutes::

    Total Placement Failures:        463
    [ERROR DPL-0036] Detailed placement failed.

Of the 463 cells, 443 lay at x 80 to 100 um and y 0 to 40 um: the crossbar
copy for partition 2 in the 12 um column between the K/V banks and the
partition, which found no free site within the 80 um up or down that the
legaliser was allowed. A probe on the clock stage's database counted 1,835
slew pins over the repair's limit (288 ps), 1,474 of them on repeaters
about 250 um from their driver (median 247 um), 827 of those in the forward
column and 610 in the east strip: the crossings of the cluster, which route
on M6 and M7. At M6's figure (11.9 ohm/um) the same database had 108 slew
pins over and -9.3 ps of setup. The repairs now read M6's figure, cells
over the cluster go onto the nearest row before each legalisation
(``flow/diamantina_attn.legalise.tcl``) and the legaliser may move a cell
200 um up or down; both legalisations then took seconds.

Second: the router dropped the H's rule from ``clknet_h_west`` after its
15 overflow rounds and started them again, then dropped it from
``clknet_h_centre`` after 15 more, 80 minutes in all. The H now routes at
the default rule, like the rest of the top's tree, and the stage writes the
repaired placement as ``grt_repaired.odb`` before the route.

Third, the stage's database. Repair on placement parasitics at M6's figure::

    Before repair
    tns max -9.34
    worst slack max -9.34
    worst slack min -3.41
    [INFO RSZ-0038] Inserted 125 buffers in 98 nets.
    final |  0 | 26 | 1 | 0 | 4 | +0.0% | 0.960 | ...      (setup repair)
    [INFO RSZ-0032] Inserted 322 hold buffers.

No K bank's reads missed setup at M6's figure, so the step that feeds a
late bank's clock buffer from further up the tree moved none. The global
route then ended after its 15 rounds with overflow::

    Layer   Resource  Demand   Usage (%)  Max H / Max V / Total Overflow
    M2      2135872   578221   27.07%     7 / 2 / 1675
    M3      2510611   685709   27.31%     1 / 6 / 2145
    M4      1919269   526017   27.41%     7 / 2 / 3025
    M5      1973700   477288   24.18%     1 / 5 / 1887
    M6      3208059   630787   19.66%     9 / 1 / 11689
    M7      5334731   546173   10.24%     2 / 5 / 2190
    Total  17082242  3444195   20.16%     27 / 21 / 22611

``runs/diamantina_attn.grt.congestion.png`` draws the router's report over
the cell density (``flow/image.py`` with ``CONGESTION``): of the 22,191
overflow counted in the report, 77.8% lies in the west strip below 180 um,
that is among the K/V banks and in the column beside them, and 21.6% over
the west half of partition 2 on M6, next to it. The rest of the die is
clear. The nets named in the overflowing gcells are the crossbar's (40,911
mentions), ``bank_data`` (13,745), ``kw_data`` (4,322), ``vw_data``
(3,511) and ``cmd_data`` (3,476).

On the global route's parasitics, where the detours through that overflow
count::

    After repair, on global-route parasitics
    tns max -155064.84
    worst slack max -1232.21     (scheduler to forward stage, scan shift hop)
    worst slack min -164.32      (a u_kv_input queue register's scan input, FF)

    Clock report (SS): by region (count, earliest, mean, latest in ps)
      channels    259   709.6   722.8   732.3
      east       5036   697.8   726.6   744.0
      west       6052   742.4   781.1   989.8
    Clock: u_partition_0 pin 488.9 ps, registers 799.7 ps
    Clock: u_partition_1 pin 413.8 ps, registers 724.5 ps
    Clock: u_partition_2 pin 556.8 ps, registers 867.5 ps
    Clock: u_partition_3 pin 416.7 ps, registers 727.4 ps

The H's west branches and the west strip's tree run through the same
overflow, so the west partitions' pins come 72 to 143 ps after the east
ones and the west registers spread to 989.8 ps. None of these figures
judges the clock design: they follow from the detours.

Cause and next step
-------------------

The crossbar gives each partition its own choice of 128-bit words, 8:1 for
K (four K banks or four query words) and 4:1 for V (four V banks), so each
bank's 128 outputs reach four copies of the mux: 4,096 bank inputs and
2,048 query inputs, and 1,024 outputs to the partitions' pins. The second
floorplan puts the eight banks (16.7 x 84 um each, two rows of two facing
pairs) in 83 of the west strip's 95 um below 175 um, so the copies for the
west partitions are legalised into the 12 um column beside them, and every
one of those connections meets there. Global placement judged the strip
about 30% full (record ``top_placement_rounds``), which is true of the
strip's area but not of the column's wiring. Counted on the databases
(x 81 to 100 um, y below the banks' top at 176 um), the column holds 1,582
um2 of cells on the global-route stage's repaired placement, 47% of its
area: 4,990 crossbar cells (692 um2), 2,571 repair buffers (560 um2), and
1,201 cells of the scheduler, the input queue and the forward stage (235
um2); the placement database had 1,365 um2 there.

Three changes were probed at global route the same day with
``flow/probes/global_route.tcl``, which adds no repair and no tree: it
legalises, takes every routing rule off and runs the router with two
overflow rounds at 4 threads (the reports stay under ``build/probes``).
On the placement database:

================================================ ============ ==========
placement (``place.odb`` of flow ``1adbbfc``)    overflow     on M6
================================================ ============ ==========
as placed (control)                              36,407       27,111
the crossbar's 4,550 cells below the banks' top  215,243      54,388
moved into a 60 um band above them
(``PROBE_CROSSBAR_UP=1``)
================================================ ============ ==========

On the global-route stage's repaired placement with its tree
(``grt_repaired.odb``), the same probe:

================================================ ============ ==========
placement (``grt_repaired.odb`` of flow          overflow     on M6
``84769ad``)
================================================ ============ ==========
as repaired (control)                            55,991       32,714
the scheduler's, input queue's and forward       142,522      43,139
stage's 1,203 cells in the column moved above
the banks (``PROBE_CLEAR_COLUMN=1``)
================================================ ============ ==========

Lifting the mux above the banks made it worse by 5.9 times: the bank words
then climb over the banks (vertical overflow over the bank rows) and the
mux outputs come back down the column to partition 2's pins. So the
crossbar stays level with the banks. Taking the other units' cells out of
the column made it worse by 2.5 times; their nets reach the same pins, so
the column's cells appear to sit where their nets pull them. The
candidates left are a bank
arrangement whose pin edges face the crossbar across a channel of their
own, with the column widened to take the copies, and a crossbar that
rotates the four words in two 2:1 stages next to the banks instead of four
full copies at the partitions' pins. Each is to be judged at global route
before the next detailed route.

The second probe (``flow/probes/v_banks_north.sh``) moved the four V banks
to the top of the west strip, the K banks staying at the bottom, and ran
the flow's grid, scan and global placement on it, then the probe on the
global placement. Its control is the probe on the flow's own global
placement of the same round. These two ran from scratch copies of the two
scripts, with the same steps, before the scripts were committed:

================================================ ============ ==========
global placement                                 overflow     on M6
================================================ ============ ==========
flow's floorplan (control)                       76,923       53,832
V banks at the top of the west strip             60,687       47,264
================================================ ============ ==========

Unrepaired, both overflow mostly on M6 over the partitions, with the
crossings not yet buffered, and almost none in the column: the column's
overflow comes with the repairs and the tree. So this probe tells little
about the column, and the candidates above must be judged on a repaired
placement with its tree, as the global-route stage has it.

Not run
-------

Detailed route, fill, extraction and sign-off of the top on the second
floorplan: the global route has overflow, and the rule of this project is
to start detailed routing only without it.
