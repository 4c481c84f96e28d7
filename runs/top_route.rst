Top global route: the clock nets' rules and the tracks over the partitions
==========================================================================

RTL of ``1bd9066``, on the top's placement of ``top_first_pass``. The probes
read its clock-stage database of that record; the stage runs read the
clock stage run again on the routed views of the partition's first ECO round
(-293.2 ps, hold -134.5 ps, 6,714 hold buffers, 85%). Probes were run from a
scratch script that repeats the start of ``flow/grt.tcl`` and stops after
``global_route``; the stage runs are ``flow/grt.tcl`` itself, run by hand into
a scratch folder, 8 threads.

Why the stage did not end
-------------------------

The stage of ``top_first_pass`` printed this, over and over, for 2.5 hours::

    [INFO GRT-0102] Start extra iteration 9/10
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_softmax_merge\/u_join\/g_lane\[3\].lane_clock
    [INFO GRT-0102] Start extra iteration 1/10

The clock stage gives each of the tree's 196 nets a non-default rule. When
such a net crosses an overflowing gcell, this FastRoute drops the rule from
that one net and starts the overflow rounds again from the first, so the
bound on rounds never bites. OpenROAD's issues "GRT: improve NDR-nets
demotion" and "grt: bound soft-NDR overflow-loop restarts" describe the same
loop; the installed 26Q2 has no option to cap it. ``flow/grt.tcl`` now takes
the rule off the top's clock nets before it routes. The partition, which
routes without overflow, keeps its rules.

Where the overflow is
---------------------

With the rules off and three rounds, the router ended in 4.5 minutes with
15,103 overflow, 11,846 of it on M6. Sorted by place, most of it lies over
the west partitions (4,430 over partition 0, 3,064 over partition 2, a
third of it in gcells with no horizontal track left) and in the horizontal
channel (2,124). Over a partition the top has M6 as its only horizontal
layer, and the M8 straps' via stacks down to the partitions' M5 pins take
3.2 um of every 20 um of it. A count of nets by their pins shows what
crosses: 1,623 nets cross the line x = 118 um inside the west partitions,
729 of them the crossbar's own, 201 ``bank_data`` and 129 of the forward
pipeline, against about 600 a partition row that the floorplan plan allowed.

Trials on the same database, 15 rounds, rules off:

================================ ========== ======= ========= ===========
layer adjustment                  overflow   M6      runtime   max a gcell
================================ ========== ======= ========= ===========
0.25 on M2 to M7 (the flow's)     5,252      3,351   50 min    4
0.25 on M2 to M5, 0.10 on M6, M7  1,364      902     45 min    4
================================ ========== ======= ========= ===========

Over the partitions M6 and M7 carry only wires passing over, with no cell
pins below them, so they need less reserve than the cell areas. The flow
now sets 0.10 there at the top and bounds the rounds at 15. What is left
lies in the horizontal channel (512), over partition 2 (376) and among the
west strip's banks (207).

The stage with both changes
---------------------------

The router ended after 15 rounds in 46 minutes, with the overflow the probe
had predicted::

    M6             3095912        677828           21.89%             4 /  0 / 939
    Total         15982301       3763286           23.55%            10 /  8 / 1451
    [INFO GRT-0303] Global routing runtime = 00:46:29
    Before repair
    tns max -275574.03
    worst slack max -428.57
    worst slack min -226.11

Setup reads 135 ps worse on global-route parasitics than after the clock
stage. The stage's ``repair_design`` then ran on global-route parasitics: it
had reached 28,000 of about 87,000 nets and then logged nothing more for
15 minutes, and a stack trace showed why: every repeater it inserts sends
the dirty nets back to FastRoute, whose overflow check walks every edge of
the congested grid. The run was stopped. At the top the stage now repairs
on placement parasitics and routes once after each round of repair; the
partition, which routes without overflow, keeps its global-route
parasitics.

That version (``71d6029``) routed to the same 1,451 overflow in 41 minutes,
and ``repair_design`` on placement parasitics took a few seconds::

    [INFO RSZ-0034] Found 527 slew violations.
    [INFO RSZ-0038] Inserted 534 buffers in 526 nets.

The legalisation after it, with the router's incremental mode open, then
crashed in the router's callback::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::setOrient(odb::dbOrientType)
     5# dpl::Opendp::updateDbInstLocations()

The same sequence runs in the partition, where the router's parasitics are
the live ones when its incremental mode opens. A third run (started 07:11,
not committed) estimated global-route parasitics again before each
incremental block. It routed to the same overflow in 37 minutes, inserted the
same 534 buffers, and crashed at the same place with the same stack. So the
cause is not the parasitics' source. The placement-parasitic repairs differ
from the partition's sequence in one other way: the 534 new cells exist in
no global route when the incremental mode opens. Next to try is running
``global_route -start_incremental`` before ``repair_design``, as the ECO
stage does. The top's global-route stage, as committed, stops at this
crash, so the top still has no global-route database.

Each edit of ``flow/grt.tcl`` here changes only what the top runs, so the
partition's stage hash was recomputed by hand each time instead of routing
the partition again.

What this leaves for the floorplan
----------------------------------

The crossbar drives partitions 1 and 3 from the west strip, across the west
partitions, and its logic is spread between the west strip and the
channels, so its own nets cross as well. Either its words for the east
partitions are registered in the vertical channel from a narrow bus, or the
west partitions' rows take fewer passing wires; neither is made here.

Repair ahead of the route
-------------------------

The top now repairs on placement parasitics before its one global route, so
the router keeps no state through the repairs and no incremental mode is
opened. Placement parasitics do not depend on the route, so the repair sees
what it saw before. A first run of that order, on the clock-stage database
of the partition's first ECO views, ended without a crash: 527 slew nets
took 534 buffers, a setup repair of the worst path took 25 minutes for
67 ps (-293.2 to -226.1 ps), and 1,087 hold buffers left -59.9 ps. After
the route (2,240 overflow, 53 minutes) it read -909.8 ps and hold
-269.1 ps. The worst path is one net::

    u_kv_crossbar/_10262_/Y (INVx4_ASAP7_75t_L)   fanout 4
            1148.50 2380.32 ^ u_partition_1/kw_qaddr[2] (attn_partition)

A crossbar address bit drives all four partitions from the west strip. With
placement parasitics the slew at ``u_partition_1/kw_qaddr[2]`` is 1,335 ps
and with the route's 3,443 ps, yet ``repair_design`` passed over it. The
partition's timing views carry no slew limit on their pins, and the top's
constraints set none. The stage now sets the cells' own limit
(``set_max_transition 320`` on the level) before the repair. That found 649
slew nets and took 838 buffers, and the hold repair, now that the nets into
the partitions are buffered, went to +10.0 ps with 6,501 buffers (86%).

That run routed to 2,719 overflow in 58 minutes and read -966.8 ps, TNS
-340.7 ns and hold -169.0 ps on global-route parasitics. Its worst path is
the merge's pair flags of ``top_first_pass``, now with 593 ps on one
repeater's wire across partition 0::

    u_softmax_merge/_9723_/Y (OA21x2_ASAP7_75t_SL)         51.12 1913.85
    wire33157/Y (BUFx16f_ASAP7_75t_SL)                     593.45 2507.30
    u_softmax_merge/g_pair[0].ready_held$_DFF_P_/D         170.30 2783.09

Its database was lost. That version also held the clock nets from the
repair by name, and the names of the gated trees' nets carry escaped
slashes, so the stage log held 1,001 "not found" warnings from the timer.
The flow's rule for stage logs failed the stage, and make deleted its
database. The clock-net list came from a wrong reading: the repeaters on the
clock's root nets (``wire44883`` and others) are the clock stage's own, from
``repair_clock_nets`` (RSZ-0047, 21 long wires), which the stage balanced
afterwards. The list was taken out, and the stage was run again.

A first detailed route, on the first run's database (6 threads, not the
flow's run), showed what the overflow costs::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 44651 violations.
    [INFO DRT-0267] cpu time = 04:59:27, elapsed time = 00:51:41, memory = 20932.61 (MB), peak = 23171.20 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 20% with 51998 violations.

At about 50 minutes a round with violations rising, the router's default of
64 rounds is out of reach. For this first pass the top's detailed route
stops after its first round, and its violations go to the sign-off's DRC.
The overflow over the west partitions is the cause, and it is the next work
on the floorplan.
