Partition global route and the macro arrangement
================================================

The first partition to reach global route had the floorplan of the
specification as it then stood: SRAMs in facing pairs around 6 um pin
channels. It was placed with ``res_ready`` on the east edge (-21.4 ps), and
the clock stage then gave -17.5 ps of setup, +7.6 ps of hold at FF and 4,407
hold buffers at 57% utilisation. Global route did not converge. We stopped
it after 100 overflow rounds and 65 minutes, with 21,486 overflowed gcells,
19,690 of them on gcells of zero capacity at the mouths of the pin channels.
The query pair alone brings 1,046 pins into a mouth of about 220 tracks on
M3 and M5.

The cause is the layer stack. The partition routes on M2 to M5, and a
macro's obstructions cover M1 to M4, so over a macro only M5 (vertical) is
left and no horizontal wire can cross it. Wherever the placer puts connected
logic on both sides of a macro, the wires have to go round it.

=============================================== ============ ==================
floorplan                                       setup at CTS overflow at route
=============================================== ============ ==================
facing pairs, 6 um channels (specification)     -17.5 ps     21,486 (stopped)
pairs back to back, pins to the logic           -33.7 ps     18,881 after 3
                                                             rounds
banks against the side edges, query pair north  n/r          34k after 1 round
centre, statistics south centre
query pair facing across a 70 um channel in the -7.7 ps      0 after 8 rounds
north-west corner, every macro on an edge
=============================================== ============ ==================

In the back-to-back trial 16,180 of the overflow was horizontal, over the
macros, with for example a flop at x = 57 um driving gates at x = 122 um
across a bank pair at 60 to 94 um. In the third trial the edge banks routed
cleanly, but the query write data goes to both slots, whose pins face
opposite ways, so half of every write bit crossed the pair. Floorplans probed
by hand (floorplan to global placement and one round of global route, about
4.5 minutes each) gave 46.9k with a lane above the pair, 9.2k with the slots
facing across a 40 um channel and 1.4k with a 70 um channel. The fourth
floorplan takes the 70 um channel, and global route converged with no
overflow (M2 50%, M3 33%, M4 30%, M5 4% used). On global-route parasitics
before repair it reads -106.8 ps of setup (TNS -7.7 ns) and -14.6 ps of
hold. The clock stage of that floorplan inserted 8,906 hold buffers.

The repair on global-route parasitics took 27 minutes. Its first try
stopped with GRT-0229 while the incremental router was left open through
``repair_timing``, so the stage now opens it only around legalisation. After
repair the partition reads -26.4 ps of setup (TNS -0.53 ns, in the softmax
unit's exp2 step), +6.6 ps of hold and no overflow, at 57% utilisation.

Detailed route then took 3,181 s at 8 threads and ended with no violations::

    [INFO DRT-0199]   Number of violations = 0.

The final stage stopped at once on fill::

    [ERROR DPL-0050] No fillers found for SLVTN.

It offered only the LVT fillers, and rows next to SLVT cells need the SLVT
ones. ``final.tcl`` now lists both, but the stage has not been run again, so
fill, GDS, the routed views and the whole sign-off run are still to do.
Timing was not reported after detailed route. The ``res_ready``
path into the result port's clock gate (-33.7 ps in the second trial) has the
gate clocked about 180 ps ahead of the registers and needs a look in the
RTL.
