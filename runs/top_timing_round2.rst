Top timing, second round
========================

The seventh top placement (RTL of ``4ff10d6``) missed setup by 152.8 ps. Its
failing groups were the merge unit's ``current_seg`` into ``out_last``
(-152.8 ps), the ``res_ready`` pin of ``u_partition_2`` (-146.3 ps) and the
scheduler's query pick into the command register (-45.7 ps). We timed that
placement again with the partition views that have ``res_ready`` on the east
edge. It also showed ``out_ready`` into ``out_last`` at -78.8 ps, because
``out_ready`` fed the grant, while the bank read into the crossbar's
``kw_data`` register passed with 111 ps to spare.

The seventh RTL changes four top files. Every placement below ran with
``make place-top NUM_CORES=5`` on the partition views with ``res_ready`` on
the east edge, and the flow was not changed.

RTL changes
-----------

Merge output stages
  A sent beat is registered in a beat stage beside the grant and then in a
  port stage at the east pins, which has a skid register. The grant sees
  only flops: the beat stage is free, or its beat can move because the skid
  register is empty. ``out_ready`` reaches only the port stage. Both stages
  pass a beat every cycle, and a beat reaches ``out_`` one cycle later than
  before. The interface gives no latency for the result stream, and the
  bench's segment interval stayed at 72,448 cycles. The port flops keep the
  port reset of the specification (Clocks and resets). The three 300-bit
  registers are clock-gated. With enable multiplexers the first trial
  synthesised to 53,752 cells, close to the limit of 54,000.

``res_ready`` copies
  In the seventh netlist the two copies of each ``res_ready`` were one flop,
  so ``res_ready[2]$_SDFF_PN0_`` drove both the pin and
  ``g_pair[2].ready_held``. Yosys folds a twin without ``keep`` into the one
  with it. Both processes now carry ``keep``, and the netlist holds
  ``g_pair[p].ready_held$_DFF_P_`` beside ``res_ready[p]$_DFF_P_``.

Command fields
  The scheduler registers the fields of a picked command beside the table
  reads (``built_q``) and loads them into the partition's command register a
  cycle later. The sqk product takes 24 cycles more, so a command leaves no
  later than before.

Partition status
  ``q_idle_q`` and ``kv_active_q`` sit beside the partition pins that they
  sample. Their reset came from the scheduler's reset stage in the west
  strip and missed by 75 ps in trial a, so they now have no reset. The
  partitions stay in reset two cycles longer than the scheduler, so the
  registers hold the partitions' reset values when the scheduler starts.

Segment count
  Global placement puts the merge's beat count beside ``seg_rows_east`` in
  the west strip (x = 54 to 90 um in every trial), about 450 um from the
  grant, because 18 row-count nets pull it there. We made every path between
  the count and the grant a flop-to-flop path with at most a multiplexer. The
  count takes its pending beat and the segment end from the beat stage's
  flops, keeps its own copy of the parity (``count_seg``), registers the
  segment's last row, and forms both compares from its own flops. It is
  cleared through ``seg_known`` rather than ``rst_n``, because synthesis had
  merged the reset with the segment end into one clear at the grant.

Join stores
  ``split_row_join`` registers a store beside the grant and writes the
  partial SRAM and the statistics file a cycle later. The store slot is
  checked against the reads of the next cycle. Planting the old check
  (reads of the same cycle) makes the merge unit test stop on its assertion.

The crossbar is unchanged. Its bank read passed in every trial, with +25 to
+154 ps, so ``KV_READ_LATENCY`` stays at 3.

Trials
------

========= ========= ========= ================================================
trial     WNS (ps)  TNS (ns)  worst group, and the change for the next trial
========= ========= ========= ================================================
a         -75.4     -0.17     ``u_scheduler_reset`` to ``q_idle_q``, then
                              ``current_seg`` to ``before_last`` (-4.1)
b         -334.4    -120.24   the count in the west strip: ``current_seg`` to
                              the candidates, ``sending`` to ``beat_pending``
c         -35.3     -0.07     ``beat_fresh`` through the count's adder into
                              ``before_last``
d         -57.8     -0.48     ``u_merge_reset`` to ``beats_counted`` through
                              the merged clear
e         -37.1     -3.24     grant into the partial SRAM's ``wd_in``
f         -30.0     -2.28     grant into ``beat_data`` and ``write_data``
========= ========= ========= ================================================

Trial a used enable multiplexers in the output stages and the old segment
count. In trial b the count ended up in the west strip::

    u_softmax_merge/current_seg*   x 54 um   y 191 um
    u_softmax_merge/beat_valid*    x 605 um  y 146 um
    -334.38   slack (VIOLATED)

Trial f is the seventh RTL::

    tns max -2282.69
    wns max -29.95
    Design area 149160 um^2 83% utilization.
    Cells: 58020, of which 11500 scan flops and 5239 SLVT (9.0%)

Its 170 failing endpoints are all the same group. ``g_pair[0].odd_word`` sits
beside the result pins of ``u_partition_0``, about 200 um west of the grant,
and its 190 ps of wire come before the candidate, round-robin and select
logic::

    u_softmax_merge/g_pair[0].odd_word[1]$_DFF_P_/QN     98.58
    u_softmax_merge/place23296/Y (BUFx3_ASAP7_75t_L)     285.52
    u_softmax_merge/beat_data[225]$_DFF_P_/D             876.67
    -29.95   slack (VIOLATED)

The same grant also feeds the merge's ``res_ready`` registers, which pass
with 9.2 ps. The next step would be a register for the west partitions'
pair flags beside the grant.

============================================== ============= =============
figure                                         seventh run   trial f
============================================== ============= =============
WNS after placement (ps)                       -152.8        -30.0
TNS after placement (ns)                       -0.62         -2.28
``current_seg`` to ``out_last`` (ps)           -152.8        no such path
``res_ready`` to the partition pins (ps)       -146.3        +377.9
``pick_query`` to the command registers (ps)   -45.7         +278.2
``out_ready``, worst path (ps)                 -78.8         +219.7
bank ``rd_out`` to ``kw_data`` (ps)            +111.2        +25.0
cells in synthesis, top's own logic            48,573        51,456
cells after placement                          58,331        58,020
design area, utilisation                       148,994 (83%) 149,160 (83%)
============================================== ============= =============

Not checked: hold, the clock tree and routing. The top's coverage and
mutants were not run again on the new merge RTL. The total negative slack
is higher than in the seventh run, because the failing group is 256 bits
wide.
