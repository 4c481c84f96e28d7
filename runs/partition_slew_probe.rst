Partition slew pins: swaps that keep every wire
===============================================

Layout of ``a5a5e45`` (record ``partition_eco``), whose whole sign-off run
left two slew pins over the 320 ps limit at SS. We looked for a change that
needs no new wire and no moved pin, since every incremental detailed route
on this routed database has crashed or run out of memory. The probe read the
final database with its extracted SPEF at SS and FF in OpenROAD (4 threads),
made each swap in memory with ``replace_cell``, timed it, and undid it. No
routing, extraction, DRC or LVS was run.

Cause
-----

The wire makes the slew. ``net9152`` runs 140 um from ``place9154`` at
(112, 78) to its two loads at (225, 107), and 34.5 of its 35.6 fF is wire.
The chain that feeds it::

    u_control/tile[102]$_DFFE_PP_  SDFHx1_ASAP7_75t_L   CLK -> QN
    u_control/_1685_               INVx2_ASAP7_75t_L    net1661
    place9155                      BUFx3_ASAP7_75t_L    net9153, 88 um, 19.6 fF
    place9154                      BUFx3_ASAP7_75t_SL   net9152, 140 um, 35.6 fF
    loads: u_control/_2638_/A1 (AO21x1_L), u_control/k_addr[5]$_DFF_P_/D (SDFHx1_L)

The rise slew is 134.8 ps at ``place9154/Y`` and 322.8 ps at the loads. A
sharper input to ``place9154`` moves its output by 0.2 ps at most. To meet
320 ps the driver's output must fall to about 125 ps, which needs a stronger
driver, and a BUFx3 has no stronger twin of the same size.

Candidates
----------

Func mode, SS unless marked, ps. Setup and hold did not move in any row
(setup +5.6 / +124.4 ps, hold +27.6 / +9.3 ps at SS / FF).

==== ======================================= ======== ======== ============
id   swaps                                   D        A1       worst, SS
==== ======================================= ======== ======== ============
C0   none                                    322.81   322.77   322.81 (2)
C3   feeding chain to SLVT (3 cells)         322.79   322.75   322.79 (2)
C4   both loads to SLVT                      323.39   323.34   323.39 (2)
C7   C3 and both loads to RVT (what-if)      322.20   322.16   322.20 (2)
B1   ``place9154`` to BUFx4_SL, one site     305.71   305.66   307.35 (0)
     wider
==== ======================================= ======== ======== ============

RVT is not among the flow's libraries, so C7 was read in memory only. No
same-size swap clears the limit. B1 does, but it is not a same-size swap.
Its output pin differs, and the existing via of ``net9152`` then overlaps
the new pin's bar by only 9 nm, with its M1 standing 11 nm proud of it.
That needs the sign-off's DRC and LVS before it can be taken, and it was
not made. The worst slew at FF (319.29 ps, ``u_value/u_recip/_2129_/A2``)
is 0.71 ps inside the limit and moves with none of these.

With the buffering ECO of ``partition_eco`` (crashed, then out of memory)
and the threshold swap of the driver itself, this is the third attempt on
these two pins. They stay in ``signoff/pending`` at 322.8 ps. The cure is a
stronger driver placed with room for its pins before the route, or a
repeater at the placement stage on this 140 um net.
