Integration notes
=================

These notes are for the chip team that places 64 tiles and wires them to the
NoC, the HBM controller and each other. The ports and their protocols are in
the interface description, and the timing budgets in the specification, Port
budgets.

Placement and pins
------------------

The tile is 630.3 um wide (east-west) and 350.4 um tall in the base outline,
and 12% shorter in revision B (308.3 um), which gives the strip along the
north edge to the HBM controller. ``in_`` pins are on the west edge, ``out_`` and ``fwd_``
on the east edge, and the APB, clock, reset and scan pins on the north edge.
The south edge has no pins. West and east pins lie in the lower 88% of their
edges and keep their coordinates from the south-west corner in both
revisions, so a tile's east pins line up with the next tile's west pins when
two tiles abut. North pins keep their order.

Signal routing inside the tile uses M1 to M7. M8 and M9 carry the tile's
power grid, which the chip grid feeds at its bumps.

Revision B
----------

Revision B is the same tile in an outline 12% shorter, for the stepping in
which the HBM controller to the north takes a strip along our north edge.
Both revisions ship. The base floorplan already keeps that strip free: it
holds no row, no cell and no macro, and the core ends below it. Revision B is
made from the base's routed database by an ECO
(``flow/diamantina_attn.revision_b.tcl``), which brings the die's north edge
down to the core's margin, so no cell has to move.

================== ========================= =========================
item               base                      revision B
================== ========================= =========================
die (um)           630.320 x 350.364         630.320 x 308.320
die area (um2)     220,841                   194,340
core (um)          2.160 to 628.128 in x,    the same
                   2.160 to 308.070 in y
north strip (um)   42.044, free              removed
================== ========================= =========================

The partitions, the SRAMs, every standard cell, the core and the rows are
where the base has them, and so are the west and east pins. A west or east
pin has exactly the same coordinates from the south-west corner in both
revisions, so a revision B tile abuts a base tile as well as another of its
own. The north pins (APB, ``clk``, ``apb_clk``, the resets and scan) keep
their layer (M5), their x and their order, and come down with the edge by
42.044 um. For example, ``clk`` stays above the vertical channel and touches
the north edge in both. The power grid below the new edge is unchanged. The
M9 straps that ran on into the strip end at the new edge, and the bumps keep
the base's 50 um pitch on them. Nets whose wires lay in the strip, and the
nets of the north pins, are routed again.

Revision B is signed off on its own, with the same limits as the base and a
die-area goal of 195,360 um2 (the base's 222,000 less 12%), and its
sign-off also confirms that the netlist, the placement and the west and east
pins are the base's (``signoff/diamantina_attn_b.toml``).

Hand-off views
--------------

``make handoff`` collects the views of both revisions into
``build/handoff/diamantina_attn/`` and ``build/handoff/diamantina_attn_b/``,
after checking that the west and east pins of revision B are the base's and
that its north pins are in the base's order. Each folder holds:

=============================== ===============================================
file                            contents
=============================== ===============================================
``diamantina_attn.gds``         layout, with the partitions' layout in place
``diamantina_attn.v``           final netlist (taps and fill left out)
``diamantina_attn.spef``        extracted parasitics, one set for every corner
``diamantina_attn.lef``         abstract
``diamantina_attn_slow.lib``,   timing model at SS, TT and FF, without
``_typ.lib``, ``_fast.lib``     uncertainty, drivers or loads
``diamantina_attn.func.sdc``,   constraints of the functional and the scan
``diamantina_attn.shift.sdc``   shift mode
``diamantina_attn.pins.csv``    pin table: edge, order along the edge, port,
                                direction, layer and centre from the die's
                                south-west corner
=============================== ===============================================

The pin table counts the west and east pins from the south and the north
pins from the west. The timing model leaves the test inputs free, so that it
serves both modes, and its reset pins and crossings between ``clk`` and
``apb_clk`` have no arcs because each ends on a synchroniser. Note that both
SDC files source the sign-off's ``sdc.tcl`` for ``at_mean_arrival``, the
reference of the port budgets (Abutted timing), so a chip's own timing run
needs that procedure or its own equivalent.

Forward stream
--------------

``fwd_`` carries every K/V beat taken on ``in_``, unchanged and in order, and
nothing else. It is not a segment on its own: the next tile needs a header and
its own Q first. The chip's tile wrapper builds the next tile's input stream
from that tile's header and Q, followed by this forward. A beat taken on
``in_`` while the east buffer is empty is offered on ``fwd_`` four edges later
and taken at the fifth when ``fwd_ready`` is high. Holding ``fwd_ready`` low
stalls the west stream's K/V beats within four cycles. After a core reset the
forward stream ends part of the way through the discarded segment, so the
tiles that it feeds must be reset with this one.

Abutted timing
--------------

A tile's outputs to its east neighbour come from flops at the east pins, and
its ``in_`` data goes into flops at the west pins. ``in_valid`` passes the
take logic first, and the own pin report read 333 ps from the pin to its
registers at SS on the placed top of the sixth RTL, with ideal clocks. Both
ends are registered because a tile driven to its 320 ps output budget into a
neighbour at its 410 ps input budget would need 1.034 ns against the 0.882 ns
left after uncertainty. The measured clock-to-pin and pin-to-register times
come from the first full sign-off timing run and are not yet available.

Clocks and resets
-----------------

``clk`` is the HBM controller's 1.1 GHz clock, so K/V beats arrive without a
crossing. Its pin sits on the north edge above the tile's vertical channel,
and the tile's tree reaches its registers some hundreds of picoseconds after
the pin (the insertion delay). The port budgets count from the mean clock
arrival at the port registers, not from the pin, so a chip that abuts two
tiles must balance their ``clk`` pins to the same insertion delay, or add
the difference to the abutted path. On the placed top of the second
floorplan, with estimated wires, the top's registers see ``clk`` 600 to
1,030 ps after the pin at SS and the partitions' registers about 684 ps
after it (record ``top_second_floorplan``). With a clock root per region
balanced to the partitions, the top's registers lie at 660 to 730 ps and
the partitions' at 682.8 ps, still on estimated wires (record
``top_clock_regions``). Through the Makefile's clock stage on the final
placement the partitions' registers see ``clk`` 663.8 ps after the pin and
11,307 of the top's 11,347 registers lie within 30 ps of that (SS,
estimated wires, record ``top_second_pass``); the routed figure is not yet
available. ``apb_clk`` (100 MHz) is asynchronous to it. Both clocks must run
while either reset is asserted. Each reset is synchronised inside the tile, so
the reset pins may be driven from any clock domain. The minimum reset lengths
and the effect of resetting one domain alone are in the specification, Clocks
and resets. After a core reset the tile takes the next beat on ``in_`` as
header beat 0, so the sender must start again with a header.

Test
----

``scan_mode`` is held high through scan test, and ``scan_en`` selects shift.
Shift runs both clocks at 200 MHz. Chains 0 to 3 are clocked by ``clk`` and
chain 4 by ``apb_clk``. No chain crosses a clock domain.
