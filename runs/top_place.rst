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
