===========================================================
r07 to r09: routing the committed floorplan to a clean GDS
===========================================================

All three runs start from the synthesized netlist of r04 (68,356 cells, the
RTL of commit 28e9543) and go through ``make gds`` with 8 threads, in about
five minutes each. Each run changes one thing, on evidence from the one before.

r07, channels and port buffers (commit 7cea713 at a density of 0.62)
===============================================

The SRAM pair channels grow from 60 to 100 um and the east gap's density
budget falls from 0.60 to 0.50, the two values that the scratch floorplan of
r05b had tested. Every port also gets a buffer of its own: ``buffer_ports`` for
most, and one inserted on ``scan_en`` and ``test_mode``, which the functional
mode holds by case analysis and ``buffer_ports`` leaves out. The 24 receive
overhead bits that the base revision does not read (JC4 to JC6) get none.

Global routing ended 59 tracks over the adjusted capacity on 58 gcell edges,
against 2,687 tracks in r05a. The congestion report lists single-track
overflows, not hot spots, at the east gap fence's north and south edges, at
the SRAM channel mouths and at a few columns in the middle.

r08, placement density (commit 7cea713)
=======================================

Global placement ran at a target density of 0.62, above the gap budgets of
0.50 and 0.60, so cells crowded in parts of each fence while other parts stayed
sparse. At 0.56 the overflow fell to 34 tracks on 24 gcell edges. Setup at
the slow corner after detailed placement is -0.124 ns with ideal clocks (r04
had +0.214 ns at 0.62), which the repair after the clock tree recovers.

The 24 edges still over lay at x = 216, 821, 1274, 1728, 2030, 2340, 2369
and 2635 um. Each of those columns holds a TopMetal1 strap (VDD at 67.88 um
plus multiples of 75.6 um, VSS at 30.08 um plus the same), and the power grid
dropped a via stack from every Metal1 rail to every strap, five um wide, which
takes the Metal2 and Metal4 tracks under the strap over the whole height of
the core.

r09, narrow rail stacks (commit 4f53055)
========================================

The stack from each rail to a TopMetal1 strap is now two cuts wide
(``add_pdn_connect -max_columns 2``). Global routing then ends 5 tracks over on
5 gcell edges, all of which still have free tracks:

::

   Horizontal  capacity 24 usage 25  (705.6, 921.6) and (705.6, 936.0)   west gap, north-east corner
   Vertical    capacity 20 usage 21  (1951.2, 388.8)                       east gap fence, south edge
   Vertical    capacity 21 usage 22  (0.0, 943.2)                          west die edge beside M1
   Vertical    capacity  9 usage 10  (7.2, 943.2)                          west die edge beside M1

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
     - r09
   * - Global route overflow, tracks on edges
     - 59 on 58
     - 34 on 24
     - 5 on 5
   * - Setup slow after the tree and repair (ns)
     - not recorded
     - +0.605
     - +0.605
   * - Extracted setup slow, hold slow, hold fast before the ECO (ns)
     - +0.507, +0.186, +0.036
     - +0.503, +0.218, +0.027
     - +0.363, +0.134, +0.002
   * - After the ECO stage (ns)
     - not recorded
     - +0.503, +0.238, +0.053
     - +0.363, +0.253, +0.066
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Cells after the ECO, fill aside
     - 87,623 before the ECO
     - 88,786 before the ECO
     - 88,771, 1,787,131 um²

In r09 the detailed router finished in 29 s with no violation. Signal wire is
7.49 m: 18% on Metal2, 30% on Metal3, 23% on Metal4 and 26% on Metal5, with
the rest on Metal1. The clock tree of ``clk`` reaches its registers between
1.577 and 1.985 ns at the slow corner (a spread of 0.408 ns, over the tree
builder's 0.3 ns bound), and every SRAM clock pin leads its read registers by
0.19 to 0.27 ns at slow, within R11's window. The scan shift check on the final
netlist of r08 failed its wiring trace on five chains, where timing repair had
fed a scan input from the flop's functional inverter and a second inverter;
the shift itself passed. The trace now follows inverters and fails a link with
an odd number of them, and passes on r08 and r09.

Open from these runs
====================

* Global routing is not yet free of overflow: 5 tracks remain, each one track
  over the adjusted capacity, with free tracks on every edge.
* A scratch run that also kept the west edge pins 20 um clear of the SRAM
  corners ended 2,235 tracks over, at the map store's north channel mouth,
  with setup at +0.165 ns. The cause was not found, and the change was not
  taken.
* The spread of clock arrivals at the registers of ``clk`` exceeds the tree
  builder's 0.3 ns bound.
