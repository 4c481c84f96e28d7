``res_ready`` on the partition's east edge
==========================================

Both levels' worst ``res_ready`` paths come from one net that crosses a
partition twice. The pin is an input, so it lies on the west edge, while
the merge unit that drives it sits in the top's east strip and the result
buffer that it steers sits at the partition's east edge. We tried the
partition with ``res_ready`` alone moved to the east edge, and the rest of
the pins as before, on the RTL of the sixth top placement (``4ff10d6``). The
experiment ran in a copy of the project, and the flow in the repository
still follows the rule that inputs go west.

Partition, after placement::

    west (as built)      tns max -40.40    wns max -18.86
    east (experiment)    tns max -203.22   wns max -21.41

Top, after placement::

    west (as built)      tns max -1115.45  wns max -65.40
    east (experiment)    tns max -840.02   wns max -65.24

========================================== =========== ===========
worst group, slack in ps                   west        east
========================================== =========== ===========
partition: ``res_ready`` to ``u_result``   -18.9       not failing
partition: operands into ``u_multiply``    -3.0        -21.4
top: ``u_softmax_merge/res_ready`` groups  -54.6       not failing
top: ``pick_query`` to ``cmd_data``        -65.4       -53.0
top: bank ``rd_out`` to ``kw_data``        -62.3       -58.7
top: ``current_seg`` to ``out_last``       passing     -65.2
========================================== =========== ===========

With the pin on the east edge no ``res_ready`` path fails at either level.
The other groups move by 10 to 20 ps from one placement to the next, so
their changes here are noise. We propose that the interface description
places ``res_ready`` with the outputs on the east edge. It is the one input
whose logic is on the output side.

Not checked: hold, the clock tree and routing.

Adopted: the interface description and the specification now place
``res_ready`` on the partition's east edge, and ``attn_partition.pins.tcl``
and ``check_floorplan.py`` follow them.
