Top clock tree: where the spread comes from
===========================================

RTL of ``1bd9066``, on the top's placement of ``top_first_pass``. Each trial
is a scratch copy of ``flow/cts.tcl`` stopped after ``clock_report SS``, 4
threads, so every figure is before repair and at SS only. None of the
trials' scripts is committed.

Causes
------

The baseline trial (T0) repeats the flow: the 4,210 ungated registers arrive
from 748.7 to 953.9 ps, all 11,323 registers from 688.9 to 965.5 ps.

The tree builder splits each branch's leaves between two children, and by
default neither child may take more than 60% of them
(``-clustering_unbalance_ratio`` 0.6). Every split of T0 sits at that bound
(57 to 62%), while the sinks lie in two dense strips and sparse channels, so
leaves are handed to branches far away, and ``repair_clock_nets`` then puts
repeaters on those long nets. The latest register shows it::

    clkbuf_5_18_0_clk_regs   (563.1, 140.4)   731.2 ps   a branch in the east strip
    4 repeaters back west                      772 to 872 ps
    clkbuf_leaf_388_clk_regs (339.6, 77.0)    946.6 ps   the vertical channel

=========== =========== ==============
repeaters   registers   arrival (ps)
=========== =========== ==============
0           3,259       748.7 to 849.7
1           652         809.6 to 883.3
2           187         862.4 to 877.7
3 to 4      112         944.5 to 953.9
=========== =========== ==============

The clock gates hang on a tree of their own, up to 4 gates a leaf over up to
464 um, which nothing balances against the registers' tree: the gated
groups' means lie between 712 and 940 ps.

Trials
------

=== ============================================== ================ ================ ===========
run setting                                        ungated (ps)     all (ps)         gated means
=== ============================================== ================ ================ ===========
T0  the flow                                       748.7 to 953.9   688.9 to 965.5   712 to 940
T1  unbalance ratio 1.0                            715.8 to 873.6   678.3 to 964.8   710 to 940
T2  T1, gate tree clusters of 10 within 50 um      729.9 to 887.9   725.4 to 1028.6  740 to 1004
T3  leaf clusters of 30 within 50 um               781.9 to 995.0   689.1 to 995.0   712 to 949
T5  gates moved onto the register tree             752.7 to 955.0   752.7 to 1017.0  808 to 1016
T6  ratio 0.8, gates moved                         740.8 to 919.3   740.8 to 937.8   807 to 922
T7  ratio 1.0, gates moved                         718.8 to 883.3   718.8 to 921.6   816 to 921
T8  T6, late gates moved a second time             745.9 to 919.3   745.9 to 928.6   801 to 885
=== ============================================== ================ ================ ===========

Moving a gate means a buffer of its own, fed from the branch above the
register leaf whose arrival brings the gate's registers to the ungated mean.
It has to follow ``repair_clock_nets``: before it (T4), that call stopped
with EST-0104 on nets edited after an estimate. With the ratio at 1.0 the
dense branches take up to 46 leaves on one level-5 buffer and the west strip
comes last; 0.8 lies between, and no ratio fits one tree of fixed depth to
two dense strips and sparse channels.

T8 narrows the spread from 277 to 183 ps and puts 92% of the registers
within 775 to 875 ps (87.5% in T0), but misses the aim of 50 ps for the
ungated tree and 100 ps for all registers. Before repair it read WNS
-428.0 ps, hold -139.8 ps and TNS -128.5 ns (T0: -470.7 ps, -211.9 ps,
-140.5 ns). It also turns the merge's ``u_partial`` SRAM from 41.5 ps early
to 32.4 ps late against its neighbours.

Not done: no trial ran repair, none was read at FF, and the proposed change
(the ratio and a script of about 180 lines for the gates) was not run whole,
so it is not in the flow. Splitting the overloaded level-5 nets, and the
spread inside some gates' own trees (``u_kv_input/g_queue[1]`` 773.7 to
916.1 ps), were not tried.
