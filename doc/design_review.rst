Design review record
====================

The findings below were raised against the plan before design work began.
Each row gives the failing case that was shown, its severity, the fix now in the specification (or why there is none),
and the bench run or flow run that covers it. Rows R1 to R12 come from the
first review of the plan. Rows S1 to S3 come from a second reading of the
plan, whose cases were reasoned through and not run. Rows T1 to T4 are faults
of the first floorplan that the first routed top showed (record
``top_first_gds``), rows T5 to T9 come from reading the second floorplan
against the budgets and the measured sizes, and rows T10 and T11 from the
second floorplan's global route (records ``top_second_pass`` and
``top_bank_rows``), row T12 from the route view of the partitions
(record ``top_route_view``), row T13 from the column east of the banks
(record ``top_column_room``), and rows T14 and T15 from run D's detailed
route and its slew pins (record ``top_detail_route``), and row T16 from run
F's scan chains (record ``top_snapshot_rebuild``). Row C1 is a fault of
the status snapshot's crossing under a core reset alone. The test or run column
names what exists in the repository, and the status column says whether it
has been run on the design as it stands (see the runs table for figures).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - A full segment followed at once by L = 17 overwrites bank words that the second pairs still read.
     - high
     - The next segment's K/V are held at ``in_`` until every partition has issued its last K/V read. The next header waits until every tile of the current segment is issued.
     - bench ``back_to_back`` (256 then 17, 17 then 17)
     - bench
   * - R2
     - The forward carries only K/V, so it cannot feed the next tile directly, and 320 ps out plus 410 ps in does not close abutted.
     - high
     - Interface unchanged. The tile wrapper merges the forward with the next tile's header and Q. Both ends are registered at the pins.
     - The bench checks that ``fwd_`` equals the accepted K/V beats in order in every run. Pin times from sign-off timing and an own script at the first full layout.
     - bench; pin times measured on the first routed top (record ``top_first_gds``): two abutted tiles miss setup east to west by 212.5 ps there, with the top's clock unbalanced, so open
   * - R3
     - L = 240: dealing two pairs per partition puts a split half on a 32-tile partition and needs a ninth query slot.
     - high
     - Fixed deal (specification, Schedule), checked by the model to give the smallest largest load. Only n = 9 splits.
     - model/check_deal.py for n = 1 to 16. Bench ``ragged_long`` (200, 240, 255) with a watchdog.
     - model, bench
   * - R4
     - L = 16 or a document start at 96 leaves a split half with no tile, so the merge waits forever.
     - high
     - Split only the unskipped tiles, and only when each half keeps one. With one unskipped tile the block runs whole.
     - bench ``ragged`` (1, 10, 16, 17), ``split`` (start at 64 gives one unskipped tile).
     - bench
   * - R5
     - A fully masked first tile gives exp2(-inf + inf) = NaN for the row.
     - high
     - p = 0 by selection, rescale factor 1 while the maximum is minus infinity, merge weight 0 by selection for a half with l = 0.
     - bench ``packed`` (starts at 18, 24, 96, 120; L = 48 with a start at 24; L = 17).
     - model, bench
   * - R6
     - A core reset alone lets ``in_ready`` stay high after the logic behind it is cleared, so a beat is lost. PREADY likewise.
     - high
     - Each reset is sampled for assertion and release. Port flops are cleared one edge before the logic and reopen one edge after.
     - bench ``reset_core``, ``reset_apb``, ``reset_both``.
     - bench
   * - R7
     - After a ``fwd_ready`` stall, a beat taken later waits behind queued beats (latency 8).
     - medium
     - The 5-cycle bound holds for a beat taken while the east buffer is empty. After a stall the west takes no K/V beat until all credits are back.
     - bench ``backpressure`` (3-cycle stall) and ``workload`` (``forward_latency``).
     - bench
   * - R8
     - Partition utilisation counted without macros is 72% in the planned outline.
     - high
     - Counted as the tools count it, 53%, and the partition re-derived (about 180 x 112 um).
     - flow/check_floorplan.py on the placed partition.
     - flow
   * - R9
     - Macro pins all on the west edge, a query macro stacked on a bank leaves 4.2 um, and hold buffers are not counted.
     - high
     - Macros in facing pairs around a shared pin channel. Hold buffers counted in the area.
     - Partition placement: overflow and hold-buffer count after repair.
     - flow
   * - R9a
     - With the partition routed on M2 to M5, facing macro pairs leave pin-channel mouths of zero capacity and no horizontal layer over a macro, so global route overflows (about 19,000 to 21,000 gcells).
     - high
     - Every partition macro touches the core edge with its pins to open logic, and the query pair faces across a 70 um channel (specification, Floorplan).
     - Partition global route: overflow after repair (run record ``partition_route``).
     - flow: global route converged, detailed route with no violations, sign-off DRC and LVS pass (run record ``partition_signoff``)
   * - R10
     - A west strip of 80 um cannot hold the banks and their registers.
     - high
     - 100 um west strip, banks as two facing pairs a row.
     - Top placement: density and overflow in the west strip.
     - flow
   * - R11
     - Flop-to-flop partition crossings need hold buffers on about 1,024 bits when the tree puts blocks on the macro tree.
     - high
     - SRAM and partition clock pins off the macro tree, the top's boundary registers balanced to the partition's insertion delay.
     - Flat hold at FF across the hierarchy (own script) after the top's clock tree.
     - open: the top's clock stage balances the four partitions' registers to the mean of the top's within 11 ps at SS (run record ``top_clock``), and within 5.1 ps on the rebuilt partition's routed views (run record ``top_first_pass``); the top is not routed, so flat hold has not been run
   * - R12
     - The planned registers use most of the top's 18,000 cells.
     - medium
     - Crossbar registered once in the top, 4-entry east buffer, single-buffered header.
     - First top synthesis: cell count against the ``cells`` limit.
     - flow
   * - S1
     - A tile whose key block is not yet loaded reads the previous segment's K/V when packing skips the tiles before it, or after a long west stall.
     - high
     - A tile is issued only when its key block is counted as loaded, the count being cleared at the bank hand-over.
     - bench ``packed`` (start at 240) and ``west_stall`` (3,000 idle cycles in the K/V beats).
     - bench
   * - S2
     - A masked key whose V byte is NaN (0x7F) adds 0 x NaN = NaN to another document's row.
     - high
     - The tile accumulates p x V in exact integer arithmetic, and a masked entry contributes zero by selection. E4M3 NaN codes read as zero wherever a byte is decoded.
     - bench ``packed`` (NaN bytes in masked keys and in padding tokens beyond L).
     - bench
   * - S3
     - The top's IR analysis has no load for the four partitions, so 2% can pass with most of the current missing.
     - medium
     - Sign-off counts each hardened partition with its own run's power, which includes its cells and 1.2 mW for each of its 7 SRAMs.
     - The top's first IR run: its reported total against the sum of the levels.
     - the top's first whole sign-off run counts each partition with the 72.56 mW of its own run (391.0 mW in all, record ``top_first_gds``); its drop of 10.34% fails the 2% limit, so open
   * - C1
     - A core reset between a snapshot request toggle and the APB copy edge that answers it cleared the request and left the APB end of the handshake as it was, so the core published again in its first cycle after release, less than a ``clk`` period before the copy edge, and the 130 copy flops could take a mix of two snapshots.
     - high
     - The APB reset clears both ends of the handshake and a core reset neither. The core publishes only out of both resets and with no request open (specification, Clocks and resets).
     - ``tests/top/apb_snapshot_tb.sv`` in ``tests/top/run.sh``, with a mutant of the old handshake that must fail.
     - run: 43,856 checks pass; the mutant fails 2,856
   * - T1
     - Every partition output sat on its east edge, so an east partition's ``k_req``, ``k_addr``, ``v_req``, ``v_addr``, ``cmd_ready``, ``kv_active`` and ``q_idle`` crossed both partitions of its row back to the west strip, inside the 3-cycle K/V read loop.
     - high
     - Pins face their partner: the result port and ``res_ready`` east, everything else west, each bus contiguous and in bit order, ``clk`` at the middle of the west edge (specification, Floorplan).
     - flow/check_floorplan.py (``pins`` and ``buses``, each seen to fail on a moved pin and on two swapped bits) on the placed partition; the wire count per row in the specification.
     - flow: the placed and routed partition passes (record ``partition_second_outline``); the placed top passes ``pins`` and ``buses``
   * - T2
     - The top's cells had no place of their own, so 1,623 nets crossed the west partitions (729 the crossbar's, 201 ``bank_data``) where about 600 were planned, and global route ended with 2,719 overflow.
     - high
     - Channels and the rows around the cluster blocked for standard cells but the forward column and the fixed clock buffers, so each unit lands in its strip.
     - flow/check_floorplan.py (``units``, seen to fail on the first top with 4,479 cells out of their strips) on the placed top; overflow by region after the top's global route.
     - open: every unit cell in its strip after the units are moved back by name and the rows cut over the cluster (record ``top_second_floorplan``); the global route through the Makefile then ends with 22,611 overflow, 99% of it in the 12 um column between the K/V banks and partition 2 and over that partition's west half, where the crossbar's four mux copies meet 6,144 input wires (record ``top_second_pass``)
   * - T3
     - One crossbar register drove ``kw_qaddr``, ``kw_qpart`` and ``tdm_start`` into all four partitions (1.3 ns of slew at ``u_partition_1/kw_qaddr[2]``), because synthesis merged the per-partition copies, and the ``rtl`` check failed on 51 registers.
     - high
     - Each partition's bus registers are kept through synthesis and placed at the west strip's east edge, level with the partition's pins.
     - Sign-off ``rtl``; slew at the partitions' input pins after placement.
     - flow: the copies survive synthesis (``make check-partition-registers``) and sign-off ``rtl`` passes; the slew at the partitions' pins after placement was not reported
   * - T4
     - The partitions' clock branch was balanced on estimated wires and routed at the default rule through the overflow: west clock pins at 1,140 to 1,181 ps, east ones at 871 to 895 ps (SS), hold -229.6 ps at FF and 2,269 boundary registers over 30 ps.
     - high
     - An H from a trunk down the vertical channel, with fixed buffers in the channels, mirror-image branches and a double-width, double-spacing rule on its nets (specification, Clocks and resets).
     - Clock report by region after the clock stage and after routing; boundary skew from the flat timing report.
     - open: through the Makefile's clock stage 11,307 of the top's 11,347 registers lie within 30 ps of the partitions' 663.8 ps and the four pins within 1.6 ps at 353 ps, above the 200 ps aim (SS, estimated, record ``top_second_pass``); the global router dropped the H's rule net by net, restarting each time, so the H now routes at the default rule; on the global route's parasitics, through the crossbar column's overflow, the west pins come 72 to 143 ps after the east ones; not routed in detail
   * - T5
     - The first top's grid gave 10.34% of static drop in the west strip, and the second floorplan puts the confined units and the port registers there. Denser M8 over the partitions would take more M6 tracks from the crossings.
     - high
     - Strips strapped like the partition (M5 across the banks' supply pins and over the rows, tied to M8 and M9), M8 and M9 denser over the strips only, static drop read on the placed design.
     - Static drop of the placed top, then sign-off ``ir``.
     - flow, before routing: with the partition's M5 pins every 2.7 um the placed top of the second floorplan reads 1.58% (VDD) and 1.86% (VSS) in ``make ir-placed`` (record ``top_grid``, last section); sign-off ``ir`` on a routed top not run
   * - T6
     - A west partition's result bit crosses the east partition on about 250 um of M6 (3.0 kohm, 44 fF) with no legal repeater site, from a port cell sized for 4 fF: 400 to 600 ps of transition at SS against 320 ps, on about 230 nets a row.
     - high
     - The partition drives 50 fF from every output and closes its inputs with 200 ps of slew, and its views carry 200 ps as the input pins' limit (specification, Floorplan).
     - Partition sign-off with 50 fF loads; the top's slew at the partitions' pins.
     - partition: SIGNOFF PASS with 50 fF loads and the 200 ps slew given for setup only (record ``partition_closure``; the first build had given it for hold too and missed hold at 100 inputs by up to 6.3 ps); the top's slew at the partitions' pins not yet measured after routing
   * - T7
     - A port register balanced to the partitions' registers would see its clock 170 ps or more after a 0 ps input change and fail hold on every ``in_`` bit.
     - medium
     - None needed: the port budgets count from the mean clock arrival at the port registers, the constraints' reference pin, so the tree does not move them. The limit is the port registers' spread (5% of the period). The specification says so, and the integration notes give the tile's insertion delay.
     - Sign-off ``clocks`` (port skew); the abutted tile path in the integration notes.
     - open
   * - T8
     - Tracing the partition's 8,157 hold buffers cannot bring 57.1% to 53%: 1,300 um2 would have to go, more than they all take.
     - medium
     - The partition is sized again for 53% of its final content, 232 x 146 um, and the H, the hops and the die follow (220,840 um2 against 222,000).
     - flow/reports/utilisation.py on the final partition; sign-off ``goals`` (``die_area_um2``).
     - flow: the final partition reads 52.8% in its signed-off build (record ``partition_closure``); the die is 220,840 um2 by the floorplan, not yet by a sign-off run of the top
   * - T9
     - A trunk from a north ``clk`` pin straight down to the H would cross partition 0 for 136 um with no buffer site, so its first buffer would sit in the north strip, which revision B cuts off.
     - medium
     - ``clk`` enters above the vertical channel, so the trunk's first buffer sits just below the north strip. The north strip has no rows.
     - flow/check_floorplan.py (``keepout``, seen to fail on a cell moved into the strip) on the placed top.
     - flow: the placed top has no cell in the north strip, which has no rows (record ``top_second_floorplan``)
   * - T10
     - Both rows of K/V banks stood at the south end of the west strip, with their pins in 6 um channels inside each row. Over a bank only M6 runs east-west, so each row's 1,068 bank signals crossed the banks east of their channel or the 6 um gap between the rows, and the column east of the banks took the crossbar's copies, their registers and the repeaters: 22,611 overflow after 15 rounds, 78% among the banks and in that column.
     - high
     - The K banks' row against the core's south edge and the V banks' row against its north edge, with the west strip's logic in the band between, so that each row's signals leave north or south on M5 and M7 (specification, Floorplan).
     - Global-route probe of the placement, and the global-route stage, with the overflow binned by region.
     - open: the probe of the placement went from 36,407 to 21,764, with 533 left among the banks and in the column, and the global-route stage ended with 1,518 overflow, but with 561 nets routed through the north strip, since the crossings to the east partitions do not fit over the west ones (row T11; record ``top_bank_rows``)
   * - T11
     - Over a partition the global router counts half of M6 (its rule for gcells that only a wide via reaches), and the grid's stacks down to the partitions' M5 pins, kept under every other M8 pair, blocked M6 in 14 bands across each partition: 87% of the overflow left over partition 2 lay in those bands.
     - high
     - Stacks over a partition only under the strap pair at the middle of its supply pins, where the drop analysis draws its current (specification, Routing over the partitions).
     - Global-route probe of the placement with each grid; the placed top's drop check (``make ir-placed``), then sign-off ``ir``.
     - open: the probe went from 21,764 to 10,523 and the placed check reads 1.89% at most against 2%, and the global-route stage on the clock stage's database ended with 1,077 overflow; but the router counts only half of M6 over a partition, and it sent 550 nets, mostly crossings to the east partitions, through the north strip, with setup at -855.9 ps on its parasitics (record ``top_bank_rows``); sign-off ``ir`` not run on it; the router's half is given back by row T12
   * - T12
     - OpenROAD's global router halves M6's capacity in every gcell under a block's M5 obstruction (its transition-layer rule for wide vias), so over the cluster it counted 3 M6 tracks a 0.57 um gcell where the banks give 8; an earlier test that removed the obstruction did nothing, since a frozen master keeps its obstructions. Once that is fixed, the column east of the banks, the only row space beside each bank row, holds the partitions' west pins and the crossbar's per-partition registers at 89 to 111% of its rows' area, and any repair there is legalised up to 142 um away.
     - high
     - For the global route only, the partitions take a view of their abstract without the M5 obstruction and M5 is closed over them by a region adjustment; the real abstract comes back before anything else reads the layout (specification, Routing over the partitions). The north strip's resources are cut by 95%. The column's fill is open.
     - Global-route probe with ``PROBE_ROUTE_VIEW=1``; the global-route stage (``make grt-top``); repairs on the route's parasitics tried in scratch runs.
     - open: M6 resources 3,927,828 to 5,931,556, the probe from 10,523 to 737 overflow, the stage ends with 167 overflow and setup -194.0 ps, hold -54.2 ps on its parasitics; repair there reaches -34.4 ps before legalisation and -293.5 ps after it (record ``top_route_view``)
   * - T13
     - The column between the K/V banks and the partitions (16 um) is the only row space beside each bank row and faces the partitions' west pins. The flow filled it: repair's buffers on the banks' input nets, which stand over a bank row, went to the nearest row, which was the column; the placement stage's repairs, estimated at the platform's M2 and M3 wire figure, put chains of buffers on the crossings that each legalisation moved 55 to 64 um; and the clock stage's hold buffers at the banks' pins went there too. At 89 to 111% full, repairs on the global route's parasitics were legalised up to 142 um away and lost 259 ps.
     - high
     - Cells over a bank row are legalised on the band's side of it; the placement and clock stages estimate signal wires on M6 and move cells onto rows before every legalisation; the west strip is 105 um wide and the east strip 45 um, so the column is 26 um (specification, Floorplan); a stage repairs on the route's own parasitics with unchanged cells locked, and feeds a bank's clock up a level where its inputs miss hold; the forward path's reset stage is held in the middle column.
     - The Makefile's runs of record ``top_column_room`` from the floorplan to the repair stage (``make grt-top``), and the column's fill by bins from their databases.
     - open: see record ``top_column_room`` for the figures of each run; detailed route, sign-off and the ECO not run on this floorplan
   * - T14
     - The horizontal channel's only rows were the clock H's 22 um piece, which the placement stage filled with 599 of its repeaters. The route's repair then had no row along the channel, and the legaliser put its repeaters for crossings along it at the west strip's edge and in the forward column, 240 to 250 um from their loads: 485 slew pins up to 955.8 ps in run D.
     - high
     - Two repeater stations in the horizontal channel, one under the H's centre (66 um) and one level with the east partitions' middle (44 um), so that no crossing along the channel spans more than about 125 um (specification, Units in the strips).
     - The global route and its repair stage, slew pins on the route's parasitics; then sign-off ``electrical``.
     - open: 84 slew pins (worst 656.9 ps), -12.0 ps and no overflow after the repair stage in a 7-thread run, against run D's 485, -38.8 ps and 72 (record ``top_detail_route``, run 2); stations of 44 and 22 um were filled by the placement stage and lost 127 ps in the repair's legalisation (run 1); with row T15's fix as well, 112 slew pins (worst 658.3 ps) and -5.9 ps (run 5, and the Makefile's run E); not routed in detail
   * - T15
     - Every partition has its 423 west signal pins in 40 um of its edge, at the same height in each row, and the crossbar's and the scheduler's registers for them stand in the column east of the banks level with the pins. That band of the column then holds both the west partition's drivers and the first repeaters of every crossing to the east partition, 846 signals in 40 um: 98% of its rows' area after placement, 97% and 92% in two windows after the route's repair, and run D's detailed route left all but two of its 898 violations there after its eleventh round, each round then busy on about two of its eight threads.
     - high
     - The registers for an east partition's pins stand spread over the height of its row, so that its crossings leave the column at other heights than the west partition's pins (``flow/diamantina_attn.forward.tcl``); spreading the registers across the column's width alone changed nothing (runs 3 and 4).
     - Cell area against row area in the column level with the pins, after placement and after the route's repair; the detailed route's violations by place.
     - open: in run 5 (8 threads) the band reads 67% and 48% after placement and 76% and 55% after the repair stage, against 98% and 99% in run D, with -5.9 ps, hold +9.4 ps and no overflow after the repair stage; spread across the column's width alone it stayed at 100% (run 3); the Makefile's run E repeated run 5 to the last digit (record ``top_detail_route``); run F's detailed route, on the RTL of ``2e9a68b``, had none of its 675 violations after round 10 in the column and was stopped in round 14 with 310, at the west edge's input pins and the merge's port logic (record ``top_snapshot_rebuild``)
   * - T16
     - The top's core chains take their flops in four stripes of equal count by x, each in rows of 2 um across the whole stripe, and they were ordered before the units went back into their strips. The stripe that spans the cluster, and unit cells that global placement had left across it, made 343 scan hops of about 500 um in run F. One runs along the south edge in two 240 um stages over the partitions, where no repeater can sit, and it was the worst setup path after the repair stage (-197.8 ps), since the kit's scan flops check ``SI`` at the core period whatever ``SE`` holds.
     - high
     - Proposed: the units go back into their strips before the chains are ordered, and a stripe goes down and back up each strip or channel in it in turn, so that it crosses the cluster once between one and the next (``runs/top_snapshot_rebuild.chains.patch``, not yet in the flow).
     - Scan hops over 200 um on the placed top; the trial from global placement to the repair stage of record ``top_snapshot_rebuild``; the partition's chains compared flop by flop.
     - open: in a trial with the patch, 2 hops over 200 um against 343, and -61.1 ps, hold +3.9 ps after the repair stage against -197.8 ps and +9.6 ps (record ``top_snapshot_rebuild``); not built by the Makefile or routed
