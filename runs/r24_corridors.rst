=================================================
r24 and r25: corridors beside the SRAM pairs
=================================================

Runs r24 (base) and r25 (ΣCnD revision) are the layouts of the release 1.2
candidate, ``make gds`` and ``make gds REVISION=cnd`` on 8 threads, with the
RTL of r22 and r23. Their floorplan adds the corridors and edge strips of the
trial in ``r20_clock_gating.rst``, and their global placement stage the
fix-up below. On 6 and on 8 threads the routed DEF files are the same (sha256
8d4ccc3d… and 0931a36b…).

Fence fix-up
============

CI's floorplan check on the globally placed base of r22's RTL failed:

::

   FAIL  region membership: by cell centre: 0 cells outside their region, 1 cells of no region inside one
   intruder u_distributor.u_tx_map.map_eff\[7\]$_DFF_PP0_ sg13g2_sdfrbpq_2 702363 837946 719643 841726

The register, which belongs to no region, straddled the west gap fence's east
edge with its centre 6 um inside. The global placement stage now moves any
such cell out across the fence's nearest edge that keeps it in the core (one
cell in r24), and detailed placement legalizes it as before.

Results
=======

=========================================  ============  ============  ============  ============
Figure                                     r22 base      r24 base      r23 ΣCnD      r25 ΣCnD
=========================================  ============  ============  ============  ============
Global routing overflow before repair      29 on 23      7 on 7        22 on 16      1 on 1
Global routing overflow after repair       29 on 25      5 on 5        20 on 15      1 on 1
Setup on global routes, slow               +0.731 ns     +0.735 ns     +0.622 ns     +0.843 ns
Setup after the ECO stage, slow (flow)     +0.645 ns     +0.666 ns     +0.583 ns     +0.806 ns
Hold after the ECO stage, fast (flow)      +0.057 ns     +0.061 ns     +0.064 ns     +0.065 ns
Placed cells (detailed placement)          83,188        83,035        85,393        85,486
Utilization, placed                        47.8%         47.8%         49.1%         49.1%
Workload power (sign-off's power check)    see r22       117.82 mW     121.52 mW     120.54 mW
=========================================  ============  ============  ============  ============

Overflow is in tracks on gcell edges. Each edge left in r24 and r25 is one
track over:

::

   capacity:19 usage:20 congestion:1  bbox = (705.6000, 892.8000) - (712.8000, 900.0000)
   capacity:21 usage:22 congestion:1  bbox = (705.6000, 928.8000) - (712.8000, 936.0000)
   capacity:23 usage:24 congestion:1  bbox = (1929.6000, 388.8000) - (1936.8000, 396.0000)
   capacity:23 usage:24 congestion:1  bbox = (2548.8000, 943.2000) - (2556.0000, 950.4000)
   capacity:23 usage:24 congestion:1  bbox = (2592.0000, 943.2000) - (2599.2000, 950.4000)

Two lie inside the west gap's north-east corner, below the north map pair's
corridor, two at the foot of the north demap pair's corridor, and one in the
middle's south. ``make check-route-overflow`` fails on both layouts. Detailed
routing has no violation, the floorplan check passes on the globally and the
detailed placed layouts of both revisions, the frozen check passes, and the
scan shift passes through every chain of both final netlists. Neither layout
has had a whole sign-off run.

The layouts are in ``runs/r24_routed.png`` and ``runs/r25_cnd_routed.png``.
