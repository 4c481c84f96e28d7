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
ragged         L = 1, 10, 16, 17 back to back        empty split halves never wait                R4
ragged_long    L = 200, 240, 255                     deal of the middle block, completion         R3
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
                                                     in the drain, and a long one with APB access
                                                     inside it
reset_apb      2 x L = 32                            APB reset at 16 offsets after a ``CTRL``     R6
                                                     write, four of them inside an access; the
                                                     core runs on and its rows are checked
reset_both     2 x L = 32                            both resets together at the minimum length,  R6
                                                     three times from random traffic
west_stall     L = 256 with a start at 240           ``in_valid`` low for 3,000 cycles in the     issue rules
                                                     middle of the K/V beats
============== ===================================== ============================================ =======================

The R numbers are the findings of the design review.

Reset runs
----------

After a reset that interrupts a segment, the bench discards the rows and
forward beats of the interrupted traffic and sends the segment again from
its header. It presents header beat 0 throughout the reset, so the first
transfer after release can complete at ``E1 + 5``, and it prints the edge at
which it did. After the last reset it sends every segment of the case, so
the checked rows are exactly those of ``out.hex``.

In ``reset_core`` the first segment runs cleanly, so that the counters hold
values before the first reset. A long core reset then falls while segment 1
computes. Inside it the bench reads ``STATUS.CORE_RESET`` (1), ``SEGMENTS``
and ``KV_BEATS`` (their last published values), and writes ``CTRL`` with
``ENABLE`` low and ``CLEAR`` set. After release no header may be taken for
400 cycles, the counters read zero, and writing ``ENABLE`` lets the header
in.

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

* An APB access whose setup edge is earlier than ``E1 + 3`` cannot show the
  one wait state, and must only complete, at ``E1 + 5`` or later.
* ``STATUS.CORE_RESET`` is read 0 from 28 APB cycles after a reset of
  either domain, and published counters are judged from 24 APB cycles after
  an APB reset.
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

Mutant survivors
----------------

``make ci`` runs the mutants at both levels. The partition's draw (from its
own modules, tested where it stands) passes with three survivors. The top's
draw catches 25 of 30 over all modules, one short of the bar, and 18 of 20 in
control logic, so it stands as an open item in ``tb/pending``. The survivors
of the runs on commit ``d62cc21`` are below. Each needs a better test.

===================================================== ==========================================================
mutant                                                what the bench misses, as far as we can tell
===================================================== ==========================================================
``value_accumulator``: ``next_active[1]`` stuck at 1  an extra bank read whose data is never used
in the read enable (top); ``read_now`` inverted in
the bank enable (partition)
``result_buffer``: ``row_count[0]`` stuck at 1        the row queue never fills in the bench's traffic
``kv_forward``: ``read_select[2]`` stuck at 1 while   needs ``fwd_ready`` low with beats queued behind the
``fwd_ready`` is low                                  output register; the backpressure run stalls only once
``fp32_less``: saturated input, bit 7 stuck at 0      needs two scores that both saturate in one row
output bank 3 of partition 3: ``we`` stuck at 1       needs a check that a read cycle writes nothing back
``fp32_add`` (partition): a zero-exponent test bit    needs an addend that is denormal or zero with a
stuck at 0                                            nonzero mantissa field
``value_accumulator``: ``next_step[5]`` stuck at 1    not yet understood
(partition)
``softmax_stats``: ``start`` inverted, write-step     control survivors within the bar (18 of 20), not yet
compare stuck at 1 (top, control draw)                understood
===================================================== ==========================================================
