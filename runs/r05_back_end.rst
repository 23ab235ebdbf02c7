===================================================
r05: clock trees and global routing, channel mouths
===================================================

The new back-end stages ran on the placement of r04 with the scan chains
stitched (``build/sado_gmp/5_place.odb`` of commit 1ff632a), 4 threads.

::

   cts     226 s   setup slow +0.712 ns, hold slow +0.220 ns, fast +0.082 ns
                   SRAM clock pins 0.17 to 0.23 ns ahead of their read registers (slow)
   route   182 s   global routes -5.29 ns setup, 2,687 tracks over capacity
                   stopped with FLW-0211

The clock stage meets the review's rows R10 and R11 before routing: every SRAM
clock pin is earlier than its read registers by less than 0.3 ns, and hold is
repaired at both corners, including the scan shift paths. Clock arrivals at the
registers run from 1.87 to 2.26 ns at slow, within the 0.3 ns skew bound of
each tree, with a largest clock pin slew of 0.154 ns.

Global routing straight on the placement, before any repair, left 42,870 tracks
over capacity. The congestion map puts the hot spots at the mouths of the four
SRAM pair channels, where about 700 nets of two macros cross a mouth of 63 um,
and in the east gap, which is placed at 0.63 to 0.66 against its 0.60 budget.
The routing layer adjustments of 0.65, 0.5 and 0.15 on Metal2, Metal3 and
above left 11,000 tracks over, so the route stage now uses 0.3, 0.2, 0.1 and
0.1.

A scratch copy of the floorplan settings tested the cause, with two values
changed and the stage scripts as committed:

.. list-table::
   :header-rows: 1

   * - Setting
     - Committed
     - Scratch
   * - Pair channel height
     - 60 um
     - 100 um
   * - East gap density budget
     - 0.60
     - 0.50

.. list-table::
   :header-rows: 1

   * - Stage
     - r05a, committed floorplan
     - r05b, scratch floorplan
   * - Clock tree, setup slow
     - +0.712 ns
     - +0.876 ns
   * - Global route overflow
     - 2,687 tracks, stopped
     - 55 tracks
   * - Detailed route
     - not reached
     - 0 violations, 0 antenna violations, 7.24 m of wire
   * - Extracted setup slow, hold slow, hold fast
     - not reached
     - +0.351, +0.169, +0.024 ns
   * - ECO stage
     - not reached
     - 5 SRAM input slew misses to 0, shift hold -0.044 to +0.050 ns

The sign-off command's slack, electrical and clocks checks ran on the scratch
layout after its ECO stage (23 minutes)::

   PASS  slack        39 of 39, setup +0.410 ns, worst hold +0.033 ns (fast)
   PASS  clocks       16 of 16, latency 2.00 ns, skew 0.455 ns, port skew 0.289 ns
   FAIL  electrical   243 ports meet logic with no buffer between

The scratch layout is not the project's and was not committed: the floorplan
change comes with the next placement, followed by a buffer at every port,
which is the electrical check's one open item. DRC, LVS, power and IR drop
were not run.
