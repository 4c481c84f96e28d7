Partition ECO: second round, and threshold swaps without routing
================================================================

RTL of ``1bd9066``, on the partition's layout of ``partition_rerun`` after its
first ECO round (final stage -16.1 ps, 21 endpoints, hold +9.3 ps, 9 pins
over the 320 ps slew limit). 8 threads for the flow's stages, 4 for the
scratch runs.

Second round with margin, every net routed again
------------------------------------------------

``flow/eco.tcl`` on the first round's database, with ``repair_timing
-setup_margin 30`` and ``repair_design -slew_margin 15`` (a scratch copy of
the Makefile's stage, not committed). On the first round's extracted
parasitics it buffered 13 slew nets with 12 buffers, resized 37 cells,
cloned one, swapped 8 pin pairs and added 15 hold buffers, and read::

    final |  0 |  37 |  0 |  1 |  8 | +0.0% |  14.811 | -926.4 |  0.0 |  2 | u_result/u_port_gate.u_icg/ENA

Detailed route of every net from the guides then ended clean (3,107 s, no
violations, no antennas), and the final stage read::

    tns max -301.06
    wns max -31.61
    worst slack min 9.81

So three detailed routes of nearly one netlist gave -27.3 ps (the route
stage), -16.1 ps (first round) and -31.6 ps (second round), always on the
``u_arithmetic/u_add`` to ``u_softmax/u_exp2`` paths. Their slack hangs on
two long nets: a NAND2x2 in ``u_exp2`` takes 168.5 ps to drive the wire from
the adder's buffer, and a BUFx10 with 62 loads takes the next gate to
109.9 ps. The router lays those nets differently each time, so repair to any
margin we reached on one routing does not carry over to the next.

Second round, only changed nets routed again
--------------------------------------------

The same repair, then only the wires of the 131 changed nets and of the 292
nets whose M1, V1 or M2 shapes cross a new or changed cell taken off (395 in
all). Detailed route crashed about 25 minutes in, in search and repair, with
signal 11 (make: ``Error 139``); the buffered log had not been written past
the router's set-up. The record ``partition_signoff`` saw the same kind of
crash on the first incremental try. Neither variant is kept in the flow.

Threshold swaps
---------------

An SLVT cell has the footprint and pins of its LVT twin, so a swap needs no
routing and leaves the parasitics as extracted. ``flow/vt_swap.tcl`` (stage
``vt``, between ``eco`` and ``final``) runs ``repair_timing -sequence
vt_swap -setup_margin 30`` on the first round's extracted parasitics, swaps
the drivers of nets over the slew limit, and stops with an error on any
change that is not an LVT cell swapped for its SLVT twin. The resizer crashed
in the global router's callback (signal 11 in ``addDirtyNet``) until the
router was started with ``global_route -start_incremental``.

That first version wrote the resizer's database, and its whole sign-off run
(stopped once this was seen) found the cost::

    fail opens: 1395 of 91582 nets open: k_req (wire1088/Y on M1 at 159.499 103.374 um does not reach port k_req), ...
    fail SS: 1395 of 91580 loaded nets have no or partial parasitics (unrouted or open?)

With the router started, each swap took the wires off the nets of the
swapped cell, and the flow's own final stage, which extracts what is there,
read +4.17 ps on a database with 1,395 unrouted nets. The stage now only
chooses the swaps in that session and writes them to a list;
``flow/vt_apply.tcl`` reads the first round's database afresh, makes them
with odb's ``swapMaster`` (which keeps the wires, tried on two cells first),
and stops if any net has lost its wires.

The last two slew pins, ``u_control/k_addr[5]$_DFF_P_/D`` and
``u_control/_2638_/A1``, hang on one long net whose driver is already SLVT
(``place9154``, BUFx3). Swapping its upstream buffer too gained 0.02 ps. A
stronger driver has another footprint, so it needs legalisation and routing,
which neither ECO variant above survives. The pin stays open.

The stage's two checks were each seen to fail once, in scratch copies: one
that resizes ``place9154`` to BUFx4f before the check, and one that takes the
wires off ``k_req`` after the swaps::

    vt_swap: place9154 changed from BUFx3_ASAP7_75t_L to BUFx4f_ASAP7_75t_SL
    vt_apply: 1 nets lost their wires

Utilisation is unchanged at 57.1% (own report: fail, over 53% + 3).

A last try at the two slew pins, in scratch on the swapped database:
``repair_design`` alone inserted 2 buffers (4 nets changed), and the wires of
those nets and of the 12 nets crossing the new cells were taken off, 14 in
all. Detailed route then counted a million violations on the nets it had
kept::

    Completing 20% with 0 violations.
    Completing 30% with 1023952 violations.

and grew to 35 GB, when the kernel stopped it for memory (exit 137). So
detailed route in this OpenROAD does not take a routed partition back
incrementally, in any of the three tries (247, 395 and 14 nets); this is why
both pins stay open.

Sign-off after the swaps
------------------------

``signoff run signoff/attn_partition.toml --out build/signoff/attn_partition
-j 6 --record`` on the layout of the record's commit (1,800 s)::

    OPEN  electrical   11 of 13 items passed, 474 s
            fail slew/func/SS: 2 pins over; worst u_control/k_addr[5]$_DFF_P_/D 0.3228 ns (at most 0.32), u_control/_2638_/A1 0.3227 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; ...
    PASS  slack        36 of 36 items passed, 475 s
    PASS  lvs          7 of 7 items passed, 335 s
    PASS  ir           2 of 2 items passed, 1686 s
    PASS  drc          3 of 3 items passed, 1746 s
    PASS  gatesim      24 of 24 items passed, 1626 s
    SIGNOFF OPEN attn_partition (not signed off): 26 passed; open: electrical

Setup +5.3 ps and hold +9.3 ps, the slew misses at FF gone, IR drop 0.85%
(5.9 mV, VSS), clock latency 314 ps, skew 54 ps, power 72.6 mW, utilisation
57.1%. Only the two slew pins above keep the partition open; the setup row
has left ``signoff/pending``.
