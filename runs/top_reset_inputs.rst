Reset pins left unconstrained at the top
========================================

The first top run (132,115 cells from synthesis) stopped at the end of
global placement, on the flow's own check that every endpoint is
constrained::

    Warning: There are 2 input ports missing set_input_delay.
      apb_rst_n
      rst_n
    Warning: There are 2 unconstrained endpoints.
      u_apb_reset.u_sync.first$_DFF_P_/D
      u_core_reset.u_sync.first$_DFF_P_/D
    [ERROR FLW-0104] 2 unconstrained endpoints

The constraints bounded both reset pins with ``set_max_delay
-ignore_clock_latency`` and cut their hold checks, but gave them no input
delay. OpenSTA then has no clock to start the path from, so the bound never
applies and the two synchroniser first stages are untimed. The sign-off's
early run did not object, because it counts a pin bounded by a maximum delay
as timed.

We gave each reset pin an input delay of 0 on its own clock (``rst_n`` on
``clk``, ``apb_rst_n`` on ``apb_clk``), at the mean clock arrival like the
other ports, and kept the bound and the cut hold check. The maximum delay
still overrides the setup check from the pin, so the path is held to one core
period (5 ns in shift mode, where ``scan_mode`` takes the pins straight to
the reset registers).

============================ ================== ==================
check                        before             after
============================ ================== ==================
unconstrained endpoints      2                  0
signoff --early, constrained PASS               PASS
============================ ================== ==================

Not checked: the crossings check, which needs the final netlist. The early
run notes that both pins are "timed by set_max_delay alone, with no port
budget", as intended.
