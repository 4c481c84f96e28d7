Top placement on the second floorplan: five rounds
==================================================

RTL of ``1bd9066`` with the crossbar copies kept. The top was placed by
``make place-top`` on the early views of the partition build that signed
off (record ``partition_closure``), 8 threads, with the flow changes below
made one round at a time. Each round was stopped once its log showed the
cause of its worst paths; none of them reached the clock stage.

Rounds
------

============================= ===================================== ==========================================
round (flow)                  worst path read in the log            cause and change
============================= ===================================== ==========================================
1 (``9c76d22``)               ``scan_out[0]``, -327 ps in the first  every scan port constrained above the west
                              repair                                strip, so the chains ending in the east
                                                                    strip ran back across the cluster. Only
                                                                    ``scan_in`` is now constrained: above the
                                                                    west strip for partitions 0 and 2, above
                                                                    the vertical channel for 1 and 3
2 (``93ad6b5``)               ``u_merge_reset`` to ``u_join/pipe``, the merge reset's scan mux (``_305_``,
                              -423.3 ps after legalisation          ``_308_``) has no unit name, and stayed by
                                                                    the reset pin in the west strip, so the
                                                                    reset crossed the die twice through ten
                                                                    repeaters. Glue cells now go with the strip
                                                                    that holds most of their loads and none in
                                                                    the other (20 cells east)
3 (``3ef2f63``)               ``seg_rows_east`` to the merge,       the register that ends the row counts'
                              -139.9 ps after legalisation          crossing was left west by the scheduler.
                                                                    ``seg_rows_east`` and ``segment_done_east``
                                                                    now go east, ``segment_done_west`` west
4 (``87a289e``)               K/V banks to the crossbar, -244.0 ps  see below
                              after legalisation
============================= ===================================== ==========================================

Round 4
-------

The first repair ended at +5.5 ps with no violating endpoint, and
legalisation then left -244.0 ps (TNS -0.70 ns), the same class of path as
the -127.5 ps of record ``top_second_floorplan``::

    239.80  239.80 ^ u_kv_banks.g_bank[1].u_bank/u_macro/rd_out[32] (fakeram_256x128)
    157.95  397.75 v u_kv_crossbar/_08341_/Y (INVx1_ASAP7_75t_L)
    183.79  581.54 ^ u_kv_crossbar/_14426_/Y (OAI22x1_ASAP7_75t_L)
    195.23  776.77 v u_kv_crossbar/_14428_/Y (NOR2x1_ASAP7_75t_L)
    160.38  937.15 ^ u_kv_crossbar/_14432_/Y (NAND2x1_ASAP7_75t_L)
    ...
                  -243.96   slack (VIOLATED)

    Cells: 60648, of which 11524 scan flops and 5789 SLVT (9.5%)

The next worst were a second bank read (-233.9 ps), a third (-102.4 ps), a
``u_kv_input`` queue register into the crossbar (-60.8 ps) and the forward
stage's reset (-49.1 ps). The strips are not full: at global placement the
west strip's rows hold 3,992 um2 of cells in 13,867 um2 (28.8%), the east
strip's 3,760 in 12,426 (30.3%). So legalisation did not spread the
crossbar for want of room. The mux is four x1 gates in series, each driving
15 to 20 fF at 150 to 280 ps of slew, and ``OAI22x1`` is the largest
``OAI22`` that the allowed cells offer.

The second repair on the legal placement (``flow/diamantina_attn.place.tcl``)
had started when the run was stopped to make room for the clock stage. The
stop took ``make`` down with it, and ``make`` deleted the placement database
that the first repair had written.

Round 5: legal placement before repair
--------------------------------------

The units' cells that global placement leaves over the cluster are moved
back to their strip's edge at their own height (``diamantina_attn.units.tcl``,
663 west and 357 east in this run), so they lie stacked there when repair
runs, and repair sizes the crossbar's mux for wires it does not have. The
top's placement script now legalises first (flow of ``1adbbfc``, ``make
cts-top``). Repair then took about 10 minutes where it had taken about 35,
and ended at +5.4 ps before legalisation. After legalisation::

    tns max -190.06
    wns max -76.25
    Cells: 60624, of which 11524 scan flops and 5779 SLVT (9.5%)

The worst paths are again bank reads into the crossbar (-76.3 ps, from
-244.0 ps), the forward stage's reset (-48.8 ps) and a crossbar select into
``kw_data`` (-29.0 ps). The mux is shorter now (65 to 161 ps a gate, from 160
to 195), and the bank's own clock-to-output (239.8 ps) and the INVx1 that
its pin drives into four loads (146.8 ps) take 386 ps of the 849 ps. The
legalisation after repair took about 50 minutes, single-threaded, for the
10,592 buffers that repair placed, many of them over the partitions. The
second repair then ended at +0.1 ps before its own legalisation, which took
about 45 minutes more, and the stage wrote the placement::

    After the second repair
    tns max -500.11
    wns max -71.82
    Design area 160368 um^2 84% utilization.

The worst paths are now the partitions' reset register
``u_core_reset.partition_stage_n`` into the partitions (-71.8 ps and three
more at -53 to -56 ps) and a bank read into the crossbar (-64.4 ps). The
second repair left the worst slack about where the first had, and TNS rose
from -0.19 to -0.50 ns, so it pays for its 45 minutes of legalisation only
in part. The clock stage had just started on this placement when the
session's runs ended.

Not run
-------

The clock stage on this placement, its global route and everything after
it, unless a later record says so. Round 4's database is lost; its log is
the figure's only source.
