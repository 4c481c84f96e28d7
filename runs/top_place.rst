Top placement
=============

The top level is laid out around the partitions' own views: the abstract
LEF and the Liberty that ``flow/views.tcl`` writes from the placed partition,
one corner a session and without a driving cell. The outline follows from the
partition (232 x 136 um), the 12 um channels, a west strip of 100 um and an
east strip, with the north 12% of the die free.

East strip
----------

The first top RTL (132,115 cells) kept four row buffers of 2,428 flops each
in the merge unit, and the east strip needed 90 um. The RTL then moved to
49,774 cells, with about 5,600 um2 of merge logic east of the partitions,
so the strip came back to 50 um (45 um in the plan). At 50 um the die is
630.3 x 327.6 um, with the core ending at 288.1 um.

Global placement of the second RTL diverged at the end and kept its best
snapshot::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0999] Revert to iter:  888 overflow: 0.188 HPWL: 1365578720

Detailed placement then stopped on 14 buffers that repair had put on long
wires over the partitions, where no row lies within the default reach of 500
sites and 100 rows::

    [INFO DPL-0034] Detailed placement failed on the following 14 instances:
    [ERROR DPL-0036] Detailed placement failed.

We gave ``detailed_placement`` a reach of 150 um by 80 um, more than half a
partition in each direction. The third RTL then placed cleanly, with a final
overflow of 0.0998 and a weighted routing congestion of 1.16.

Failing paths
-------------

After repair the third RTL read ``wns max -358.19`` and ``tns max
-5443.87``, the fourth ``wns max -488.24`` and ``tns max -23662.43``. The
worst groups of the fourth, start to end, with the cells on the path:

========= ===== ===============================================================
slack ps  depth path
========= ===== ===============================================================
-488.2    25    ``u_softmax_merge/current_seg`` to itself
-479.2    24    ``u_softmax_merge/current_seg`` to ``u_softmax_merge/out_last``
-278.1    20    ``u_core_reset.u_sync.q`` to ``u_softmax_merge/segment_closing``
-208.2    20    ``u_core_reset.logic_stage_n`` to ``u_softmax_merge/segment_done``
-176.5    16    ``fwd_ready`` to ``u_kv_forward/queue_write``
-174.3    16    ``u_core_reset.logic_stage_n`` to ``u_tile_scheduler/q_idle_q``
-170.0    15    ``fwd_ready`` to the enable of ``u_kv_forward/g_entry.u_gate``
-152.6    16    ``u_kv_crossbar/key_turn_select`` to ``u_kv_crossbar/kw_data``
-131.6    15    ``u_kv_input/word_select`` to ``u_kv_crossbar/kw_data``
-126.3    9     ``u_kv_forward/fwd_data`` to the port ``fwd_data``
-112.8    10    ``u_kv_crossbar/key_read`` to ``u_kv_crossbar/kw_data``
-96.8     15    ``u_tile_scheduler/deal_state`` to ``u_tile_scheduler/cmd_data``
-90.3     20    ``u_tile_scheduler/u_sqk/high`` to ``u_tile_scheduler/g_command.sqk``
========= ===== ===============================================================

The first two are logic depth in the merge unit's segment control and need
the RTL to split them. The synchronised core reset leaves one register for
every synchronously reset register of the tile, up to 650 um away, and its
buffer tree alone takes 200 to 300 ps. The RTL should keep copies of that
stage in each unit (marked so that synthesis doesn't merge them), which the
flow can't do by itself. ``fwd_ready`` reaches 15 cells deep after its
320 ps budget, and ``u_kv_forward/fwd_data``, the east buffer's output
register, drives its port through 9 cells, so the queue's read mux sits
between the register and the pin. The crossbar's read path runs from a bank
output or a word select through the whole routing mux in one cycle.

Forward path columns
--------------------

In the fourth run both forward paths were wires, not logic. The east
buffer's output register sat far from its pin::

    u_kv_forward/fwd_data[111]/QN (SDFHx1_ASAP7_75t_L)        62.5
    wire26879/Y (BUFx16f_ASAP7_75t_L)                        154.3
    place22605/Y (BUFx3_ASAP7_75t_L)                         163.2
    fwd_data[111] (out)                                      688.3 arrival
                                                            -126.3 slack

and ``fwd_ready`` spent 540 ps in buffers before the queue logic. Global
placement had pulled the whole of ``kv_forward`` west towards ``kv_input``,
since nothing told it where the three pipeline stages belong. We now hold
the stages in three columns during global placement (east side of the west
strip, vertical channel, west side of the east strip), bit i at the same
height in each, and free them for repair and legalisation. Synthesis names
the stages differently from one run to the next (``stage_data[1][0]`` in
one, ``stage_data[0][256]`` in the next), so the script finds them as 256
chains of three registers by connectivity.

With the fifth RTL, which also added reset registers in every unit, no path
of ``kv_forward`` fails any more, and the worst ``out_ready`` path has
+33 ps. The top then placed at ``wns max -247.81`` and ``tns max -1916.69``:

========= ===== ===============================================================
slack ps  depth path
========= ===== ===============================================================
-247.8    11    ``u_softmax_merge/res_ready`` to ``u_softmax_merge/g_pair.even_full``
-237.2    7     ``u_softmax_merge/res_ready`` to the pin ``u_partition_2/res_ready``
-179.9    9     ``u_softmax_merge/res_ready`` to the enable of ``g_pair.u_even_gate``
-87.8     10    bank ``rd_out`` to ``u_kv_crossbar/kw_data``
-72.8     24    ``u_softmax_merge/current_seg`` to ``u_softmax_merge/out_last``
-33.0     10    ``u_tile_scheduler/pick_query`` to ``u_tile_scheduler/cmd_data``
-28.7     8     ``u_scheduler_reset.stage_n`` to ``u_tile_scheduler/q_idle_q``
========= ===== ===============================================================

The worst three are one problem. ``res_ready`` of a partition is an input,
so it lies on the partition's west edge, while its driver sits in the east
strip and the logic it steers inside the partition sits at the partition's
east edge. For ``u_partition_2`` the wire crosses two partitions to reach
the pin, and inside the partition it crosses back (the partition's own
worst path, -18.9 ps, is the same net). Global placement of this run also
diverged at its end and kept a snapshot with an overflow of 0.225, so
legalisation moved cells further than usual.

We tried the same database at other target densities, global placement and
placement only:

=================== ================ =========== ============ ============
density             end of global    GP WNS ps   WNS ps       TNS ns
=================== ================ =========== ============ ============
0.60 (kept)         diverged, 0.225  -190.9      -247.8       -1.92
0.65                converged, 0.099 -368.9      -287.6       -24.29
0.55                converged, 0.099 -324.4      not placed   not placed
=================== ================ =========== ============ ============

A converged placement did not time better, so the divergence is a warning
sign but not the cause of the failing paths, and the density stays at 0.60.

Crossbar registers beside the banks
-----------------------------------

In the sixth run a bank's read still missed its register by 62 ps::

    u_kv_banks.g_bank[3].u_bank/u_macro/rd_out[80] (fakeram_256x128)   239.8
    ...                                                                 494.0
    place23568/Y (BUFx6f_ASAP7_75t_L)                                   549.7
    place23567/Y (BUFx5_ASAP7_75t_L)                                    666.5
    place23566/Y (BUFx5_ASAP7_75t_L)                                    905.5
    u_kv_crossbar/kw_data[208]$_DFF_P_/D                                908.3
                                                                        -62.3 slack

The word select ended at 494 ps beside the banks, and the register itself
had drifted 400 ps of wire east, towards the partition pin that it drives.
The floorplan puts the crossbar's registers beside the banks, so the
forward script now also holds every ``u_kv_crossbar`` register that drives a
partition pin in the first column, at the height of its pin (1,048
registers), and leaves the whole cycle after it to the wire. On the same
RTL the seventh run read::

    tns max -619.46
    wns max -152.75

========================================== =========== ===========
worst group, slack in ps                   sixth run   seventh run
========================================== =========== ===========
bank ``rd_out`` to ``u_kv_crossbar``       -62.3       passing
``u_tile_scheduler/pick_query``            -65.4       -45.7
``current_seg`` to ``out_last``            passing     -152.8
``res_ready`` to ``u_partition_2``         passing     -146.3
``res_ready`` to the pairing flags         -54.6       -2.5
TNS                                        -1.12 ns    -0.62 ns
========================================== =========== ===========

The crossbar group is gone and the total fell by half, but the worst path
moved to the merge unit. ``current_seg`` to ``out_last`` is 23 cells deep
and passes or fails by 150 ps from one placement to the next, and the
``res_ready`` pin of ``u_partition_2`` is the wire across two partitions
described in ``res_ready_east``. Both need the RTL or the pin side changed;
the flow keeps the crossbar anchors. Global placement again diverged at its
end (kept overflow 0.193), and the placement stage took 1,162 s.

Scan ports
----------

The pin placer had put the unconnected scan ports in two bunches on the north
edge (``scan_in`` at x = 626 um, ``scan_out`` at x = 341 um), so the first
flops of the core chains were up to 600 um from their ports::

    -517.0  depth 1  scan_in[*] -> u_kv_crossbar/kw_data[*]/SI

The pins are now placed a second time after stitching, when every scan port
has its chain, and no scan port appears among the failing paths of the
fourth RTL. Placing the partitions with the channel asked one M4 pitch
narrower also cured a horizontal channel of 12.03 um that
``check_floorplan.py`` had flagged.

The run took 7 s for the floorplan, 70 s for the grid, 5 s for the scan
swap, 215 s for global placement and 637 s for repair and detailed
placement. It placed 56,078 cells (10,275 scan flops, 16.1% SLVT) at 83% of
the core, partitions included, and ``check_floorplan.py`` passes.

Not checked: hold, the clock tree, routing. The partitions' scan chains are
not reachable from the top, because the top RTL ties each partition's
``scan_in`` to 0 and leaves its ``scan_out`` open.
