diamantina-attn verification
============================

The top-level testbench ``attn_tb`` (``tb/attn_tb.sv``) drives
``diamantina_attn`` at its ports and checks every result bit for bit against
the reference model. It was written from the specification and the interface
description, not from the RTL. Each run is chosen with ``+test=NAME`` and
reads its vectors from ``tests/cases/NAME/``, which ``model/gen_cases.py``
writes: the input beats, the expected forward stream, the expected rows and
the segment lengths. The partitions are tested where they stand, so
``designs/attn_partition.json`` names ``dut.u_partition_0`` and uses the same
twelve runs.

Clocks, drive and sampling
--------------------------

``clk`` takes its period from ``+period_ns`` (0.909 ns, appended last by
sign-off). ``apb_clk`` runs at 10 ns from an unrelated phase, and the two
clocks slide past each other by 1 ps a cycle. The bench drives inputs a
quarter period after a rising edge and samples the outputs at the falling
edge, which keeps it free of races on zero-delay netlists.

Both resets are low from time zero, and the APB domain is released first.
Every later reset pulse falls at a random point inside a cycle and is held
for the minimum length, so exactly six rising edges of its own clock sample
the pin low. In the text below ``E0`` is the first edge that samples a reset
low and ``E1`` the first that samples it high again.

Checks in every run
-------------------

================== ==========================================================================
area               rule
================== ==========================================================================
results            Each row is matched by segment and token against ``out.hex``. Every
                   element and the log-sum-exp must be equal to the bit, and every expected
                   row leaves exactly once. The segment of a row is the number of
                   ``out_last`` beats seen before it.
row format         Each row leaves beats 0 to 7 in order with one ``out_lse``, and beats of
                   different rows may interleave. Rows of a block that one partition
                   finishes start in ascending order. The middle block of a split segment
                   (nine blocks, two or more unskipped tiles) is exempt.
``out_last``       High exactly on the beat that completes the last row of its segment,
                   with no row of the segment left incomplete.
held beats         An ``out_`` or ``fwd_`` beat does not change or drop while its ready is
                   low.
forward stream     ``fwd_`` carries the K/V beats taken on ``in_``, in order, and equals
                   ``fwd.hex``. No beat leaves earlier than 5 edges after it was taken.
forward timing     A beat taken into an empty forward path is offered by edge ``E + 5``.
                   A beat taken while no earlier beat is late and no stall is pending, with
                   ``fwd_ready`` high through its transit, leaves at exactly ``E + 5``.
forward credits    At most 4 K/V beats are in the forward path, and no two K/V beats are
                   taken on consecutive edges.
forward stall      After ``fwd_valid`` is seen high with ``fwd_ready`` low at edge ``t``, at
                   most two K/V beats are taken at edges ``t + 1`` to ``t + 4`` and none
                   after that until the forward path is empty.
core reset         ``in_ready``, ``out_valid`` and ``fwd_valid`` are low at every edge from
                   ``E0 + 3`` to ``E1 + 4``, so no transfer completes after ``E0 + 2`` or
                   before ``E1 + 5``.
APB reset          ``apb_pready`` is low at every APB edge from ``E0 + 3`` to ``E1 + 4``.
APB timing         ``apb_pready`` is low in the first access cycle and high in the second,
                   and ``apb_pslverr`` is low on mapped addresses.
published counters ``KV_BEATS`` and ``SEGMENTS`` lie between the bench's own counts 13 and
                   0 APB cycles before the read. ``STATUS.BUSY`` matches the traffic when it
                   has been steady for 16 APB cycles.
end of run         ``SEGMENTS``, ``HEADER_ERRORS``, ``KV_BEATS``, ``STATUS``, ``CTRL`` and
                   ``ID`` equal their expected values, and ``INTERVAL`` equals the cycles
                   between the last two ``out_last`` beats.
watchdog           A cycle limit from the segment sizes, and 100,000 cycles without any
                   transfer on ``in_``, ``out_`` or ``fwd_``.
================== ==========================================================================

A mismatch prints a line starting with ``ERROR`` with the segment, row,
element, expected and received values. The bench stops after 20 errors. The
last line is ``BENCH PASS`` or ``BENCH FAIL``. We print errors with
``$display`` because Verilator ends the run at the first ``$error``, which
would hide the verdict line.

Runs
----

============== ===================================== ============================================ =======================
run            traffic                               checks beyond the common ones                covers
============== ===================================== ============================================ =======================
workload       3 x L = 256, no document starts,      prints ``FIGURE segment_cycles`` (between    cycle budget, R7
               all ports ready                       the ``out_last`` beats of segments 1 and 2)
                                                     and ``FIGURE forward_latency`` (largest over
                                                     all K/V beats)
ragged         L = 1, 10, 16, 17, 40 back to back;   empty split halves never wait, outputs near  R4
               V scale 2^-123 for L = 1, odd block   the smallest normal, scales read by the
               scales for L = 40                     input rule
ragged_long    L = 200, 240, 255; block 1 of the     deal of the middle block, completion, a      R3
               first segment holds a near tie        row maximum that rises by one unit in the
                                                     last place from one tile to the next
packed         L = 256 with starts 18, 24, 96, 120;  NaN codes in masked keys and padding never   R5
               256 with 240; 48 with 24; 17          reach a result
split          4 x L = 140, starts none, 128, 64, 16 halves in either order, ``u = 1`` runs whole Split rows
back_to_back   L = 256, then 17, 17, 17              K/V of the next segment held off the banks   R1
backpressure   2 x L = 64, random ``in_valid`` gaps, one 3-cycle ``fwd_ready`` stall; prints       R7
               random ``out_ready`` and              ``FIGURE drained_forward_latency`` over the
               ``fwd_ready``                         beats taken after the buffer emptied
errors_apb     3 bad header beats, then 2 x L = 20   ``ID``, ``CTRL`` write and read, ``ENABLE``  APB registers,
                                                     holds the next header while the current one  protocol errors
                                                     completes, ``CLEAR``, read-only writes,
                                                     ``apb_pslverr`` at 1C, 20, 44, 80, FC and
                                                     the unaligned 06, ``HEADER_ERRORS``
reset_core     4 x L = 32                            core reset in the header, in Q, in K/V with  R6
                                                     ``fwd_ready`` low, with the next Q loaded,
                                                     in the drain, twice while idle between
                                                     segments, and a long one with APB access
                                                     inside it
reset_apb      2 x L = 32                            APB reset at 16 offsets after a ``CTRL``     R6
                                                     write, four of them inside an access; the
                                                     core runs on and its rows are checked
reset_both     2 x L = 32                            both resets together at the minimum length,  R6
                                                     three times from random traffic
west_stall     L = 256 with a start at 240           ``in_valid`` low for 3,000 cycles in the     issue rules
                                                     middle of the K/V beats
============== ===================================== ============================================ =======================

The R numbers are the findings of the design review. Together the twelve runs
take about 25 s on the RTL when run one after another on a quiet machine
(Verilator, one thread), and the sign-off's limit is 40 s. The two longest are
``workload`` (5.4 s) and ``ragged_long`` (5.2 s). With three runs at a time
on a loaded machine the sign-off has measured 39.8 s, so a new run should
replace traffic rather than add to it.

Reset runs
----------

After a reset that interrupts a segment, the bench discards the rows and
forward beats of the interrupted traffic and sends the segment again from
its header. It presents header beat 0 throughout the reset, so the first
transfer after release can complete at ``E1 + 6``, and it prints the edge at
which it did. After the last reset it sends every segment of the case, so
the checked rows are exactly those of ``out.hex``.

In ``reset_core`` the first segment runs cleanly, so that the counters hold
values before the first reset. A long core reset then falls while segment 1
computes. Inside it the bench reads ``STATUS.CORE_RESET`` (1), ``SEGMENTS``
and ``KV_BEATS`` (their last published values), and writes ``CTRL`` with
``ENABLE`` low and ``CLEAR`` set. After release no header may be taken for
400 cycles, the counters read zero, and writing ``ENABLE`` lets the header
in.

The reset in the drain is the last one that interrupts traffic. The bench then
sends the case again, and after each of the first two segments, once the last
row and the last forward beat have left, it resets the core while the tile is
idle and goes on with the next segment. The rows of every segment are checked.
The last three resets are released 10, 26 and 14 cycles after the previous
release, counted modulo 64 (``RELEASE_OFFSETS``). These points are chosen, not
random, because the frame restarts at each release while an idle O-update
context in the partition keeps counting its steps through the reset (see
Mutants).

In ``reset_apb`` each APB reset is followed by a read of ``CTRL`` started in
the first cycle after release, which must return 1. ``STATUS.CORE_RESET``
must read 0 and the counters must be current again 28 APB cycles later,
which shows that the snapshot handshake restarted. ``reset_both`` releases
each domain at its own minimum, both after 6 APB cycles, and the core 3 ns
after the APB domain, with an APB read and ``in_`` traffic in flight.

Readings of the specification
-----------------------------

The bench takes these readings where the documents leave room. Each is a
question for the specification's owner rather than a tolerance for the RTL.

* ``STATUS.CORE_RESET`` is read 0 from 28 APB cycles after a reset of
  either domain.
* ``INTERVAL`` is checked only with two segments since the last core reset
  and no ``CLEAR`` between them.
* Unused ``CTRL`` bits are not checked.

Other checks
------------

``tests/xcheck/run.sh`` has Yosys elaborate the RTL of ``design.json`` into
plain Verilog (processes into registers and multiplexers, which keep the
RTL's unknowns), builds it with the macro models under Icarus (four-state) and
runs ``tests/xcheck/xcheck_tb.sv``. After
both resets it reads three registers, sends a bad header and a one-token
segment, and samples ``in_ready``, ``out_valid``, ``out_last``,
``fwd_valid``, ``apb_pready`` and ``apb_pslverr`` at every falling edge for
4,000 cycles. It exits non-zero when any of them is unknown, when Icarus is
missing or when the build fails. It passes on the real top (4,306 core and
387 APB cycles checked), and ``tests/xcheck/fault.sh`` shows it failing when
the merge's ``out_last`` register loses its reset.

``tests/top/run.sh`` runs unit benches of ``kv_forward`` and ``apb_regs``
under Verilator. ``tests/top/apb_snapshot_tb.sv`` resets one domain alone
while the core's counters change every cycle: 792 core resets at each of 6,
10 and 16 ``clk`` cycles, started 0 to 65 cycles after the snapshot request
rises and at 12 phases of ``apb_clk`` against ``clk``, and 792 APB resets of
6 ``apb_clk`` cycles at 132 phases. At every copy edge the snapshot must not
have loaded since the APB edge that sampled the request being answered, and
the copies must equal it. The copies must also be current again within 24
``apb_clk`` cycles of each release. They are within 5 after a core reset and
2 after an APB reset, counted from the first ``apb_clk`` edge after the pin
rises. The bench fails with 2,856 misses on a mutant whose core reset clears
the request, as the handshake first did, and with a bound of 4 cycles in
place of 24. The simulation has no metastability, so it shows where a copy
could take a mix of two snapshots rather than the mix itself. It runs no APB
traffic, no ``CLEAR`` and no reset of both domains, and its APB-reset sweep
passes on the old handshake too.

Sign-off does not trace scan chains, so we check them on the layout
databases ourselves. ``flow/check_chains.py`` traces every chain of a
stitched level and holds it to the chain rules: one chain from each
``scan_in[i]`` to its ``scan_out[i]``, every scan flop and, at the top, every
partition chain on exactly one chain, one clock for each chain, no chain
ending on a synchroniser's first stage, and ``SE`` driven from ``scan_en``.
``make scan-flush`` runs ``tests/scan/run.sh`` on both levels, which runs
the check first and then a flush bench. The bench takes the gate netlist written from the database (the
partitions as their own netlist at the top), cell models that Yosys builds
from the kit's Liberty, and our clock gate and SRAM models. It holds
``scan_en`` high (and ``scan_mode`` at the top), shifts random bits through
the ``clk`` chains with ``apb_clk`` stopped and then through the ``apb_clk``
chain with ``clk`` stopped, and finds the delay and polarity at which each
``scan_out`` repeats its ``scan_in``. These must equal the length and
inversion that the check traced, so a chain that is cut, shortened or holds
a flop of the other clock fails, and so does a netlist with two drivers on
one net. Both levels pass, with the chain lengths given in Layout flow,
Scan. ``tests/scan/fault.sh`` shows the check failing on each
of its faults in memory, and the flush failing on a partition netlist with a
cut chain and on a top netlist with the scan inputs of two flops exchanged.

``tb/list_rtl.py --write`` keeps the file lists of both design files current
as RTL is added, and ``--check`` fails when they are out of date.

Mutants
-------

``make ci`` runs the mutant check at both levels, each from its own draw. A
mutant is caught when some run fails or hangs on it.

=================== ================== ==================
level               all modules        control logic
=================== ================== ==================
``diamantina_attn`` 27 of 30           18 of 20
``attn_partition``  28 of 30           20 of 20
=================== ================== ==================

Both draws must catch 26 of 30 over all modules and 14 of 20 in control logic.

Stimulus for former survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stimulus below was run on the mutant it aims at, in a build of the
draw's mutated design, and fails there while the design without a mutant
passes.

Near tie of the row maximum (``ragged_long``)
  The rows of block 1 of the first segment score exactly ``0xC0000080``
  against every key of block 0 and ``0xC000007F`` against every key of
  block 1, so the stored maximum and the new tile maximum agree down to bit 8
  (the case data is described in ``tests/cases/README.rst``). With bit 7 of
  the first operand of ``fp32_less`` stuck at 0 in partition 1's softmax step,
  the row keeps the old maximum, and all 16 rows leave with an ``lse`` one unit
  in the last place low (``403fff80`` for ``403fff81`` in row 31).

Release points of the last core resets (``reset_core``)
  An O-update context of ``value_accumulator`` that has no window keeps
  counting its step through a core reset, while the frame restarts at the
  release. After the reset the idle context's count no longer keeps its usual
  distance of 32 cycles from the active one. With ``next_active[1]`` stuck at 1
  in the read enable of partition 0, the idle context then requests a bank
  read in the cycle of a pair write of the active context, and the write goes
  to the read address. We ran the mutant with the last three releases swept
  over all 64 points. It was caught only where a release followed the
  previous one by 10, 14, 26 or 30 cycles modulo 64, and the bench now uses
  10, 26 and 14. In the draw's build the first and third of them catch it, in
  row 0 of segments 0 and 2.

Tiny V scale (``ragged``)
  The L = 1 segment has a V scale of 2^-123 for block 0. Its single row has
  ``l = 1`` and leaves as V[0][d] times 2^-123, nine of its elements with
  exponent field 4. The partition draw's ``fp32_add`` mutant, with bit 2 of
  the second operand's exponent stuck at 0 in the zero test, flushes those
  addends, and the row leaves with ``+0`` in their place.

Survivors
~~~~~~~~~

We could not find traffic at the ports that shows any of the remaining
survivors. Each changes internal state that the design overwrites or never
reads, as far as we can tell from the RTL, so we leave them to the margin
that the bars allow.

======================================================= ==========================================================
mutant                                                  why no run can see it
======================================================= ==========================================================
``result_buffer``: ``row_count[0]`` stuck at 1 (top,    ``row_count`` feeds only ``row_space``, which is low only
partition 2)                                            with two rows queued. The next row is offered at the last
                                                        beat issue of the row being streamed, and by then the
                                                        credit of five beats has let every beat of the older row
                                                        leave, so the queue always has room.
``kv_forward``: ``read_select[2]`` stuck at 1 in the    The branch needs the output register empty with beats
stall branch of ``read_select`` (top)                   queued. Beats queue only behind a valid output register,
                                                        and ``fwd_valid`` can fall with beats queued only between
                                                        the port reset at ``E0 + 2`` and the logic reset at
                                                        ``E0 + 3``, which clears ``read_select``.
``value_accumulator``: output bank 3 of partition 3     Every read then also writes back the adder's output. The
writes on every access (top)                            O update rewrites every pair of the address it read later
                                                        in the same window, and the drain reads a row for the last
                                                        time, so nothing reads the junk before it is overwritten.
``softmax_stats``: ``start`` inverted in the load of    ``old_max`` then follows ``stats_data`` in every cycle but
``old_max`` (top, control, partition 0)                 the start. ``stats_data`` is loaded once a row, before the
                                                        start, and a drain never overlaps a tile, so ``old_max``
                                                        holds the same value when the adder reads it.
``softmax_stats``: write-step compare stuck at 1 (top,  The statistics file is then written at every step of the
control, partition 3)                                   softmax, at the same row, with the correct word last. The
                                                        row was read before the first step, and after a core reset
                                                        every row starts with a first tile, which does not read
                                                        the file.
``value_accumulator``: ``read_now`` inverted in the     Bank 3 then skips the O-update reads and is read in every
enable of bank 3 (partition)                            idle cycle at the address of the last pair write. When an
                                                        old pair 3 or 7 is used, that is the address the skipped
                                                        read would have read.
``value_accumulator``: ``next_step[5]`` stuck at 1 in   The value step also requests the adder at steps 1, 3 and
the adder request (partition)                           5. They fall on the value step's own parity, where no
                                                        other unit drives the adder, and no step takes their
                                                        results.
======================================================= ==========================================================

Coverage
--------

``make ci`` also runs the coverage check at both levels over all twelve runs.
Both levels pass the 90% bars for lines and branches without any exclusion, so
neither sign-off file has a ``[[coverage.exclude]]`` entry.

=================== ======================== ========================
level               lines                    branches
=================== ======================== ========================
``diamantina_attn`` 98.4% (1,871 of 1,902)   97.1% (851 of 876)
``attn_partition``  98.3% (844 of 859)       97.4% (376 of 386)
=================== ======================== ========================

The points not reached fall into a few groups:

* Range corners of the FP32 units that attention data does not reach: a
  rounding carry in the adder, with its overflow and underflow, both
  multiplier operands saturated, a reciprocal that leaves the normal range or
  gets a zero input, an exponent field of 255 into ``exp2``, and an overflow in
  ``fp_from_fixed``. The FP unit bench in ``tests/fp`` takes the units across
  these range boundaries.
* The ``scan_mode`` selects of the reset synchronisers, since the bench holds
  ``scan_mode`` low.
* The stall branch of ``read_select`` in ``kv_forward`` (see Survivors), the
  ``default`` arms of two ``case`` statements on the three phases of
  ``kv_input``, and the saturation of the ``INTERVAL`` count at 2^32 - 1.
* In the merge, a half that lands while the output beat is still held, with
  its replay, and a join whose high half is empty. The high half always holds
  the diagonal tile, so every row it sends has ``l`` of at least 1.
* A drain command for a block that starts at or beyond ``L``, which the
  scheduler never sends.
