Top timing fixes
================

The fourth top placement (RTL of ``0ba26e5``) failed setup by up to 488 ps,
on the paths listed in the top placement record: the merge unit's segment
control, the one synchronised reset register that fed every reset register
of the tile, ``fwd_ready`` through the east buffer's pointers, and the
crossbar's word select. Commit ``d62cc21`` restructured each of them:

- The merge compares its last beat a cycle ahead and turns its segment a
  cycle after ``out_last``.
- Each top unit keeps its own copy of the logic-reset register, the same
  stage as before, kept apart in synthesis by a ``keep`` attribute on its
  process.
- ``fwd_ready`` and the crossbar's word choice only select between values
  prepared a cycle earlier.
- The scheduler registers the sqk product once more.

The fifth placement (``make place-top NUM_CORES=6``) read::

    tns max -1916.69
    wns max -247.81
    Design area 148889 um^2 83% utilization.

Its four worst paths all started at ``u_softmax_merge/res_ready[2]``. That
register fed both the merge's own pairing logic in the east strip and the
result port of ``u_partition_2`` in the south-west, so placement stretched it
between the two, and the path crossed about 350 ps of buffered wire twice::

    0.00  ^ u_softmax_merge/res_ready[2]$_SDFF_PN0_/CLK
    189.55  415.78 v place25188/Y (BUFx6f_ASAP7_75t_L)
    159.25  575.03 v place25187/Y (BUFx6f_ASAP7_75t_L)
    ...
    -247.81   slack (VIOLATED)

Commit ``4ff10d6`` gives the pin its own register, so each copy can sit
beside its own loads. The sixth placement then read::

    tns max -1115.45
    wns max -65.40

The worst groups left are the scheduler's query pick into its command
register (-65.4 ps), a K/V bank's read data into the crossbar's ``kw_data``
register (-62.3 ps, the macro's 240 ps clock-to-output derated by 10% plus the
word select), and ``res_ready`` into the merge's pairing flags (-54.6 ps), where
synthesis appears to have merged the two copies again. The target after
placement is -45 ps, so these need one more round in the RTL: a register
after the bank read in the crossbar, the pick decoded a cycle earlier, and a
check that the ``keep`` survives in the flow's synthesis.

========================== ============ ============ ============
figure                     fourth run   fifth run    sixth run
========================== ============ ============ ============
RTL                        ``0ba26e5``  ``d62cc21``  ``4ff10d6``
WNS after placement (ps)   -488.2       -247.8       -65.4
TNS after placement (ns)   -23.66       -1.92        -1.12
utilisation                83%          83%          83%
========================== ============ ============ ============

The partition views in all three runs come from the partition's fourth
placement. Not checked: hold, the clock tree and routing.
