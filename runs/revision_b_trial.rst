Revision B trial on the first floorplan's routed top
===================================================

Revision B's ECO (``flow/diamantina_attn.revision_b.tcl``) and the stages
after it were tried on the latest routed top that exists, the first
floorplan's final database of flow ``2e38256`` (record ``top_first_gds``):
630.32 x 327.636 um, core top at 288.09 um, 17,606 router violations after
its one detailed-route round, and not signed off. The aim was a script that
runs end to end with the right geometry, not a clean layout. Every run was
on a copy of that database in a scratch folder, with the scripts of this
branch, at 4 threads.

What the ECO does
-----------------

The first floorplan also keeps its north 12% free of rows and cells, so
the edge comes down by 39.316 um to 288.320 um there, 0.23 um above the
core (the second floorplan's strip is 42.044 um, to 308.320 um). The log::

    Revision B: north edge from 327.636 to 288.320 um, strip 39.316 um
    Revision B: 93 north pins, 913 nets to route again (913 with wires in the strip)
    Revision B: 0 rows removed
    [INFO GRT-0014] Routed nets: 913
    [INFO GRT-0303] Global routing runtime = 00:06:08
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The first floorplan's router had used the strip for 913 nets, the 63 nets
of the north pins among them (the 30 unread APB write bits have nothing to
route to). This grid stopped its M9 straps at the core, so no supply shape
was cut here.

Four tries stopped before this one. ``odb::Rect`` with four numbers is
read as an object name and three numbers, so the die goes in through
``odb::new_Rect``. The incremental global router rerouted nothing
(``rerouting 0 nets``): taking a net's wires off and reconnecting one of its
terminals does not mark it, and the base's guides still covered its pins.
The touched nets now lose their guides as well and go to a plain global
route of those nets alone (``grt::add_net_to_route``), which sees the other
nets' wires as blockages. Its overflow rounds then ran for 20 minutes with
30 of 50 done, so they are bounded to 15 and the overflow is left to
detailed route, as in the top's own global route (664 overflow here, 538 of
it on M6, where the top's own global route had left 2,719). Last, the 30
unread APB write bits had been counted with the north pins' nets and had no
guides, so a north pin's net is routed again only if it has a second
terminal.

Geometry on the second floorplan
--------------------------------

The same steps up to the global route, run on databases of the second
floorplan from the main checkout's build as it stood at the times given,
check the outline code where the base will use it:

============================== ============================================
database                       result
============================== ============================================
``pdn.odb`` (21:35)            edge 350.364 to 308.320 um; 125 M9 straps and
                               both M9 supply pins cut at the edge, grid
                               connected (``PSM-0040``)
``place.odb`` (20:06)          93 north pins moved, 63 nets to route, no
                               cell above the edge
``global.odb`` (21:51)         stopped, as it must:
                               ``scan_in_buffer_4 reaches 350.592 um, above
                               the new edge``
============================== ============================================

The last one is a global placement of the newest pin constraints, with a
port buffer outside the die before legalisation, and shows the ECO's check
failing on a cell in the strip. ``signoff/diamantina_attn_b.bumps.toml`` was
written by ``flow/bumps.py`` from the cut ``pdn.odb``: 312 VDD and 288 VSS
source points, the highest at 306 um. ``make
signoff/diamantina_attn_b.bumps.toml`` writes it again from revision B's
final database.

Detailed route
--------------

Both detailed routes of the 913 nets stopped in round 0
(``ROUTE_LAST_ROUND=2``, so that the router would not go on to the first
floorplan's own markers).
The first was stopped by our own memory guard with 25.5 GB resident, while
the partition's ECO held 22.5 GB on the same machine. The second started
with 32 GB available and was killed by the kernel 14 minutes into round 0,
at 26.5 GB, when another job's compile took the rest::

    [INFO DRT-0166] Complete pin access.
    [INFO DRT-0267] cpu time = 00:30:33, elapsed time = 00:07:39, memory = 4064.79 (MB), peak = 4063.78 (MB)
    [INFO DRT-0195] Start 0th optimization iteration.
    Command terminated by signal 9

The router keeps every net with wires through its rounds 0 to 2, but it
still builds its workers over the whole die, so revision B's route needs
about the memory of a whole-top route (27 GB at its peak in record
``top_first_gds``) and must be scheduled like one. Its pin access alone took
7.7 minutes.

Without a detailed route
------------------------

With the 913 nets on global-route guides only, the final stage
(``flow/final.tcl`` with ``FINAL_FROM=outline_grt``), the stream and three
sign-off groups ran on the result:

========================== ======================== ========================
figure                     base (first floorplan)   revision B trial
========================== ======================== ========================
die (um)                   630.32 x 327.636         630.32 x 288.32
die area (um2)             206,516                  181,730
fill cells added           n/a                      0
final netlist              ``final.v``              the same, byte for byte
GDS                        186 cells                186 cells, 0 empty
========================== ======================== ========================

``signoff run signoff/diamantina_attn_b.toml`` with ``--only
design,placement,frozen,goals`` and ``-D base=`` and ``-D revision=`` at the
scratch folders::

    PASS  placement    4 of 4 items passed, 51 s
    PASS  frozen       8 of 8 items passed, 160 s
            note: pins: frozen.except allows 93 changes
    ERROR goals        3 of 5 items passed, 0 s
            pass die_area_um2: 1.8173e+05 (at most 2.22e+05)
            pass die_area_um2: 1.8173e+05 (at most 1.9536e+05)
            pass die_height_um: 288.32 (at most 308.32)
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=913 ...

The two goal errors are the bench's figures, which ``--only`` left out.
``design`` failed once on the scratch folder, which lacked ``doc/``, and
passed with it, and ``lock`` passed against the locked limits. The frozen
check found no change to ports, netlist, logic, clock tree, placement or
the west and east pins, and the pin order held.

Hand-off views
--------------

The abstract stage's commands, as ``make handoff`` writes them, ran on both
trial databases, the base's and revision B's, one corner a session (about a
minute each). The first TT session stopped on ``invoked "return" outside of
a proc`` in ``flow/diamantina_attn.views.tcl``, and the SS-only part now
stands in a block. Then::

    west    258 pins, 0 moved
    east    560 pins, 0 moved
    north    93 pins, order kept, down by 39.316 um
    PASS pins of revision B

With ``--fault`` the check failed on each damaged table, as it must::

    FAIL west in_data[142] at (0.042, 134.460) um on M4, base (0.042, 134.412) um on M4
    FAIL north pins are not in the base's order
    FAIL east out_lse[9] is not on the east edge of revision B

The abstracts give ``SIZE 630.32 BY 327.636`` and ``SIZE 630.32 BY 288.32``.
The copy step then filled both hand-off folders with the ten files of the
integration notes.

Not run
-------

The detailed route of the 913 nets did not finish (above), so revision B
has not yet run end to end with its wires. Timing, routing, DRC, LVS and IR
were not run on the trial: the 913 nets have no wires, and the trial's GDS
holds the partition's second outline over the first floorplan's
232 x 136 um abstract. ``make outline-b``, ``make handoff`` and ``make
handoff-faults`` themselves were not run, because make would first rebuild
the base from synthesis in a folder without the base's build. Their
commands were run by hand as above, and the stream ran through make with
the base's stages held old (``make -o``). The north strip of the second
floorplan has not been routed yet, so the number of its nets that revision B
routes again is not known.
