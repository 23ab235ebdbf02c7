=====================================
r10: the first full sign-off of a GDS
=====================================

Run r10 is the layout of commit 4984d1a, built by ``make gds`` on 8 threads
in four and a half minutes from the RTL of commit 28e9543 (68,356 synthesized
cells). It differs from r09 only in the two port buffers of ``rst_n`` and
``ring_rst_n``, which the full sign-off of r09 found missing and which are now
kept through repair. The layout is in ``runs/r10_routed.png``.

Flow figures
============

::

   detailed placement   83,016 cells, 1,676,428 um², utilization 0.465, slow setup -0.13 ns (ideal clocks)
   clock tree           clk arrivals 1.709 to 2.089 ns at slow, largest clock pin slew 0.165 ns
                        SRAM clock pins 0.205 to 0.240 ns ahead of their read registers at slow
   global route         7 tracks over on 6 gcell edges, all with free tracks
   detailed route       0 violations, 0 antenna violations, 7.47 m of signal wire
   ECO stage            extracted setup +0.421 ns slow, hold +0.235 ns slow, +0.062 ns fast,
                        0 slew, capacitance or fanout misses, every port buffered

How the run was made
====================

The sign-off command ran on the committed configuration with its files taken
from a copy of ``build/sado_gmp`` (the same 1_synth.v, 9_eco.def and
9_eco.gds), in three parts on the same files:

* ``make bench`` in CI's clean clone of commit 4984d1a: lock, design, bench,
  coverage and mutants.
* ``--only rtl`` on its own, with ``patience = 3``. Reading the RTL flat takes
  about 17 minutes and 27 GB here. In the complete runs of r07, r09 and the
  first of r10 it was killed for memory while mutant proofs ran beside it, and
  on its own it stopped at the default time-out of 15 minutes.
* Every other check in one run with 4 jobs.

The kit's extra DRC rules are left out (``[decks] extra_rules = false``), as a
release of a block over 10,000 cells does. In the first complete run of r10,
stopped after an hour, three of those decks had run 15 to 47 minutes without
finishing and three more waited.

Results
=======

::

   PASS  lock, design, size, structure, bench, crossings, placement, antenna, equiv, grid, lvs,
         drc (main rules), macros, power, routing, electrical, parasitics, corners, slack,
         exceptions, clocks, constrained, sdc, gatesim, goals            (every check but rtl, 4 jobs)
   FAIL  ir           drop/VDD: 8.7838 % (at most 3), 105 mV at input20963 (11.01, 741.047)
                      drop/VSS: 8.8875 % (at most 3), 107 mV at clkbuf_leaf_0__001012_ (31.157, 857.757)
   ERROR record       runs/signoff.csv has no row for sado_gmp: run once with --record, and commit it
   N/A   frozen, rebuilt, levels, faults
   figures: die_area_um2=4.4764e+06 core_area_um2=4.3738e+06 cell_area_um2=1.7856e+06
            wire_length_um=7.4387e+06 power_mw=141 setup_slack_ns=0.45524 hold_slack_ns=0.069445
   PASS  rtl          7 of 7 items passed, 3031 s                          (on its own, patience 3)
         note: not a full proof: 19 of 54541 compare points rest on 20000 random cycles
         (u_dpll.scale_product_q[12] and 18 more)
   PASS  coverage     98.069 % of lines, 95.445 % of branches              (make bench in CI)
   PASS  mutants      28 of 30 caught, 17 of 20 in control logic           (make bench in CI)

The layout passes every check of its own: timing in both modes at the three
corners, clocks, electrical (every port now buffered), routing, antennas, DRC
with the kit's main rules and LVS. Power is 141 mW at the workload. The
gate-level simulation of the synthesized and the final netlists passes all 22
items.

Timing, worst slack of each kind in ns (sign-off's own reports, extracted, 5%
OCV):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Worst setup endpoint
   * - ``func`` slow
     - +0.455
     - +0.254
     - ``u_regs.answer_q[4]``
   * - ``func`` typical
     - +1.907
     - +0.158
     - ``pass_out[47]`` (output)
   * - ``func`` fast
     - +2.514
     - +0.069
     - ``pass_out[47]`` (output)
   * - ``shift`` slow
     - +7.913
     - +0.254
     - scan enable of a compactor residue flop
   * - ``shift`` typical
     - +13.540
     - +0.158
     - scan enable of an egress staging flop
   * - ``shift`` fast
     - +16.645
     - +0.069
     - scan enable of a clock gate

The worst hold at fast, +0.069 ns, is a scan data input, and the worst at
slow is an SRAM data input (``u_map_store.u_lane2/A_DIN[2]``, +0.254 ns).

What follows
============

* The static drop misses the 3% limit on both rails by almost three times,
  with its worst pins at the core's west edge in the west gap, between the map
  store's SRAM pairs. The average drop on VDD is 3.7 mV, and 9,214 of 258,696
  supply pins are past 3%. Binned in tiles of 250 by 150 um from
  ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, the drop is worst in the
  band between the SRAM rows (y 600 to 900 um) and falls from west to east
  (VDD 105 mV at the west edge, 77 mV at x 750 to 1000 um), and about 50
  tiles on each rail have some pin past 3%. A pattern this wide points at the
  grid as a whole rather than at one cell or strap. The drop was not judged on an earlier layout, so it
  is not known whether the two-cut rail stacks of r09 take part in it. The
  next runs compare the drop with full-width stacks and look at how the west
  gap's rails reach the first TopMetal1 straps (R13).
* ``runs/signoff.csv`` comes from the next full run with ``--record``.
* The rtl check's 19 compare points that rest on random cycles are the
  products of the clock recovery's rate scaling, a restructured multiplier.
* The worst setup path is a register file read (``u_regs.answer_q[4]``) at
  +0.455 ns; the SRAM read paths of R11 are no longer the worst.
