Partition outline from the first synthesis
==========================================

The first full synthesis of ``attn_partition`` (ORFS, hierarchical, LVT
then SLVT, no adder map, ``-noabc`` with the ABC area script, at the WC
corner) gave about 2.6 times the cells that the outline of 180 x 112 um was
sized for::

    67157 1.41E+04 cells
    Chip area for top module '\attn_partition': 14100
       ...   ff= 7994   (DFFHQNx1 in all modules)

The seven macros take 6,155 um2, so the standard cells were 7,950 um2 against
the 3,900 um2 estimate. The four ``fp32_mul`` instances alone are 2,380 um2
(5,200 cells each), and ``score_array``, ``softmax_stats`` and
``result_buffer`` hold 3,800 flops between them.

We resized the outline so that the placed design meets 53% (cells, taps and
macros over the core). Scan adds about 0.07 um2 a flop (DFFHQNx1 to SDFHx1)
and placement repair another 5%, so the placed cells come to about 9,000 um2
and the core to (6,155 + 9,000 + 150) / 0.53 = 28,900 um2, or 224 x 132 um
with a core margin of 1.08 um. The first placement at that size read::

    Design area 15112 um^2 53% utilization.
    tns max -54.86
    wns max -19.43

Later RTL grew to 75,400 cells and 8,900 um2 (see partition_place), which
reads 57% in the same outline, so the outline moved to 232 x 136 um.

========================= ============= ============= ============
outline                   synthesis     placed        utilisation
========================= ============= ============= ============
180 x 112 (estimate)      3,900 um2     4,500 um2     53% planned
224 x 132, first RTL      7,950 um2     8,800 um2     53%
224 x 132, second RTL     8,900 um2     10,050 um2    57%
232 x 136, second RTL     8,900 um2     10,050 um2    see README
========================= ============= ============= ============

The top grows with it: the partition cluster is 2 x 232 + 12 by 2 x 136 + 12
um, and the die height is the cluster plus margins over 0.88, because the
north 12% stays free.

Not checked here: the clock tree and hold buffers, which will add a few
points of utilisation, and routing. Global placement already reports a
weighted routing congestion of 1.36 on M2 to M5 at this density.
