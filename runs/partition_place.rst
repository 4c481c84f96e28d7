Partition placement
===================

Five placements of ``attn_partition`` followed the RTL as it was written.
Each went through synthesis, the floorplan, the grid, the scan swap, global
placement with chain stitching, and repair with detailed placement, at the
SS corner with ideal clocks.

Shared arithmetic select
------------------------

The second RTL shares the multipliers, the adder and the converter between
the softmax and the value steps (``u_arithmetic``). Global placement read::

    tns max -70890.98
    wns max -338.58
    [INFO GPL-1005] Routability final weighted congestion: 1.3608

and repair left 104 failing endpoint groups at -122.6 ps. Every one started
at ``u_value/context_step`` and ran through the operand select into the first
stage of a shared unit, 29 to 40 cells deep::

    -122.6  depth 29  u_value/context_step -> u_arithmetic/u_multiply_1/held/D
    -119.6  depth 40  u_value/context_step -> u_arithmetic/u_convert/s1_zeros/D
    -110.3  depth 35  u_value/context_step -> u_arithmetic/u_multiply_0/held/D
     -98.6  depth 32  u_value/context_step -> u_arithmetic/u_add/s1_aligned/D

No placement setting can recover 30 levels in one cycle. The RTL authors
registered the select in the third RTL.

``res_ready``
-------------

With the select registered, the third RTL placed at -43.6 ps. Only the path
from the input ``res_ready`` fails now::

    591.00  591.00 ^ input external delay
     21.89  617.51 ^ wire2286/Y (BUFx12f_ASAP7_75t_SL)
     93.85  711.36 v u_result/_2618_/Y (NOR2x2_ASAP7_75t_SL)
     ...
                889.46   data arrival time
                845.87   data required time
                -43.59   slack (VIOLATED)

``res_ready`` is an input, so it lies on the west edge, while the result
buffer that it steers sits by the outputs on the east edge. After 65% of
the period outside, the 94 ps across the partition and 11 levels of count
logic don't fit. The four failing groups (``u_result/count``,
``row_count``, ``read_pointer``, ``row_read``) all start there. The fix
belongs in the RTL: register ``res_ready`` at the pin, or take the result
handshake through a skid buffer, so that no logic follows the port.

Multiplier operands
-------------------

The fourth RTL feeds the shared multipliers' first stage from a new operand
select in ``u_value``, and the partition went back to -177.6 ps::

    -177.6  depth 31  u_value/multiply_element -> u_arithmetic/u_multiply_0/held/D
    -125.6  depth 31  u_value/beat_tag -> u_arithmetic/u_multiply_1/held/D
    -115.2  depth 27  u_value/beat_number -> u_arithmetic/u_multiply_1/held/D
     -71.9  depth 26  u_value/multiply_element -> u_arithmetic/u_multiply_0/s1_exp/D
     -68.7  depth 23  u_value/g_bank.held_data -> u_arithmetic/u_multiply_1/held/D
     -54.6  depth 12  res_ready -> u_result/row_count/D

The select register ``multiply_element`` drives the whole operand mux
through six buffers and long wires (425 ps), and the operands reach the
multiplier 682 ps into the cycle, which leaves no room for its first stage.
The mux output needs a register of its own, or copies of the select register
next to each half of the mux. ``res_ready`` is unchanged.

Fifth RTL
---------

With the operand select reworked, the fifth RTL placed at -18.9 ps, within
5% of the period. Global placement read ``wns max -51.26``, and repair took
it to::

    tns max -40.40
    wns max -18.86

Five endpoint groups still fail, the three behind ``res_ready`` among them::

    -18.9  depth 11  res_ready -> u_result/row_count/D
     -8.7  depth 10  res_ready -> u_result/row_read/D
     -3.0  depth 23  u_value/g_bank.held_data -> u_arithmetic/u_multiply_0/held/D
     -1.6  depth  9  res_ready -> u_result/count/D
     -1.1  depth 23  u_value/beat_tag -> u_arithmetic/u_multiply_1/held/D

Results
-------

======================== ============= ============= ============= ============= =============
figure                   second RTL    third RTL     fourth RTL    fifth RTL     unit
======================== ============= ============= ============= ============= =============
cells after synthesis    75,376        76,808        78,818        78,798
outline                  224 x 132     232 x 136     232 x 136     232 x 136     um
cells placed             78,522        78,951        80,740        79,837        taps aside
scan flops               9,487         9,592         9,600         9,600
SLVT share               18.1          14.5          22.2          18.6          % of cells
utilisation              57            53            54            54            %
GP overflow (density)    0.0998        0.0992        0.0988        0.0983
GP routing congestion    1.361         1.343         1.398         1.340         weighted
WNS after global place   -338.6        -104.5        -416.7        -51.3         ps
WNS after placement      -122.6        -43.6         -177.6        -18.9         ps
TNS after placement      -23,526       -237          -23,872       -40           ps
======================== ============= ============= ============= ============= =============

The fifth run took 7 s for the floorplan, 76 s for the grid, 5 s for the
scan swap, 198 s for global placement and 114 s for repair and detailed
placement (285 s on the fourth, where repair had more to do).
``check_floorplan.py`` passes on it, with 8 chains of 1,200 flops and 53.7%
by its own count, and so does the sign-off's early run on ``place.odb``.
Hold is not judged before the clock tree. The routing congestion of 1.34 on
M2 to M5 is the open risk of this outline.
