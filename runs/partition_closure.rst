Partition closure: SIGNOFF PASS at 232 x 146 um
===============================================

RTL of ``1bd9066``, flow of ``716b4f4`` (the partition's
stage hashes hold the scripts of that commit), built by ``make views-partition
final-partition`` from its synthesis to GDS and views, 8 threads in every
stage. The whole ``signoff run`` then ran twice with ``--record``: the first
failed only because three pending rows had nothing left under them, and the
second, after they were taken out, ends::

    SIGNOFF PASS attn_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

What changed since the second outline's run
-------------------------------------------

The second outline's sign-off (record ``partition_second_outline``) failed on
three items. Each was fixed at its cause before this build.

- Hold at 100 data inputs, -6.3 ps at FF. The layout flow gave every input
  200 ps of slew for hold as well as setup, so hold was closed against a slow
  edge that sign-off's BUFx4 does not have. The constraints now give the
  200 ps for setup only (``set_input_transition -min 0``).
- Clock slew, three pins at 61.3 ps at TT. One leaf buffer of ``u_value``'s
  word gate sat 60 um from its eight registers, because the tree builder
  hangs a cluster on the nearest tap of its H. The clock stage now moves a
  leaf buffer more than 25 um from the middle of its registers to that
  middle (one buffer here, 62.3 um).
- One M4 short at the edge pin ``wd_in[207]`` of ``u_query/g_slot[0]``. The
  router had reached the pin from an M5 wire over the macro, and left the
  short after its last round. Detailed route now runs to its own convergence
  and then routes again any net still in a violation, up to twice. This
  time the route converged to 0 violations by itself (4 after the fourth
  round, 0 after the fifth), and so did the ECO's.

Two more changes came in with this build. The M5 supply straps, which are
also the partition's supply pins, now repeat every 2.7 um in place of
5.4 um, because at the top each pin's share of the current ran along up to
0.4 um of 0.12 um M5 between a via stack and the middle where the top's
analysis draws it (record ``top_grid``). Wider pins were not used: the kit's
deck allows M5 only in odd multiples of 24 nm (M5.W.3) and wants each V4 as
wide as its M5. And the ECO stage now delays a clock gate whose enable
misses setup, as long as its registers stay within 20 ps after the port
registers' mean. ``res_ready`` into the result port's gate missed by 28.5 ps
on the routed database, because the tree clocks that gate about 110 ps ahead
of the registers it feeds, while the input budget counts from the mean::

    Clock gate u_result/u_port_gate.u_icg: enable slack -28.5 ps, 224 registers at 248.0 to 284.1 ps, mean 309.2 ps
    Clock gate u_result/u_port_gate.u_icg: 2 buffers ahead of its clock

Results by stage
----------------

At SS, hold the worst of SS and FF. The flow's stages see the 200 ps input
slew for setup; sign-off drives every input from a BUFx4.

=============================== ========= ========== ========= ============= ==============
stage                           WNS (ps)  TNS (ns)   hold (ps) overflow, DRC area (um2)
=============================== ========= ========== ========= ============= ==============
placement                       +1.5      0.00       n/a       n/a           16,385 (50%)
clock tree, repaired            -25.6     -0.04      +7.0      n/a           n/r (52%)
global route, repaired          -37.6     -0.19      -1.9      0 overflow    17,398 (53%)
detailed route, extracted       -28.5     -0.13      +4.0      0 violations  17,398 (53%)
ECO and threshold swaps, final  -9.4      -0.02      +6.1      0 violations  17,444 (53%)
sign-off, whole                 +11.4     0          +6.1 (FF) 0 violations  52.8% of core
=============================== ========= ========== ========= ============= ==============

The flow's last miss is again ``res_ready``, now into ``u_result/row_count``
(-9.4 ps), and sign-off's sharper input edge passes it (+11.4 ps,
``res_ready`` to ``u_result/count[2]``). The clock stage inserted 7,131
hold buffers, global route 876 and the ECO 608.

Sign-off figures
----------------

================================== ==================================
figure                             value
================================== ==================================
setup, func, SS                    +11.4 ps
hold, func, FF                     +6.1 ps
clock slew, TT                     49.5 ps (limit 60)
port register skew, SS             24.4 ps (limit 45.5)
clock arrival, mean, SS            309.7 ps
static drop, VDD and VSS           0.45% and 0.45% (limit 1%)
power, TT, workload                72.28 mW
utilisation                        52.8%
router violations, DRC             0 and 0
placed cells                       89,555
================================== ==================================

Stage times: floorplan to placement 5 minutes, clock tree 3, global route
12, detailed route 39, ECO 44, threshold swaps and final 4, GDS and views 4.
The whole sign-off took 27 minutes at ``-j 6``.

Not run
-------

The build was not repeated to show that it gives the same layout a second
time at 8 threads. The chains were not ordered by clock branch, so three
quarters of the hold buffers still serve shift paths (record
``partition_second_outline``). The top has not yet been built on these
views.
