====
Runs
====

Each row is one run of the flow on the base revision. Slack is at the slow
corner, setup against 7.272 ns with 0.22 ns uncertainty and 5% derates, with
ideal clocks and parasitics estimated from placement. Area is the standard-cell
area placed, without the SRAMs. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - 161997a
     - synthesis
     - -1.126
     - -
     - -
     - -
     - -
     - 1,323,902
     - r01_cell_count.rst
   * - r02
     - before 161997a
     - detailed placement
     - -1.529
     - -35.706
     - -
     - -
     - -
     - 1,880,531
     - r02_first_placement.rst
   * - r03a
     - 161997a
     - detailed placement
     - -0.145
     - -0.285
     - -
     - -
     - -
     - 1,658,253
     - r03_placement_repair.rst
   * - r03b
     - 161997a
     - detailed placement
     - -1.330
     - -1.330
     - -
     - -
     - -
     - 1,660,787
     - r03_placement_repair.rst
   * - r03c
     - 161997a
     - detailed placement
     - -3.852
     - -870.217
     - -
     - -
     - -
     - 1,650,899
     - r03_placement_repair.rst
   * - r03d
     - 23ee91c
     - detailed placement
     - +0.040
     - 0.000
     - -
     - -
     - -
     - 1,659,766
     - r03_placement_repair.rst
   * - r04
     - 28e9543
     - detailed placement
     - +0.214
     - 0.000
     - -
     - -
     - -
     - 1,664,424
     - r04_restart_fix.rst
   * - r05a
     - 1ff632a
     - global routing, stopped
     - -5.29
     - -
     - +0.082
     - 2,687
     - -
     - -
     - r05_back_end.rst
   * - r05b
     - 1ff632a, scratch floorplan
     - ECO on the routed layout
     - +0.410
     - 0.000
     - +0.033
     - 55
     - 0
     - -
     - r05_back_end.rst
   * - r07
     - 7cea713 at density 0.62
     - ECO on the routed layout, GDS
     - +0.507
     - 0.000
     - +0.036
     - 59
     - 0
     - 1,671,373
     - r07_routing.rst
   * - r08
     - 7cea713
     - ECO on the routed layout, GDS
     - +0.503
     - 0.000
     - +0.053
     - 34
     - 0
     - 1,676,988
     - r07_routing.rst
   * - r09
     - 4f53055
     - ECO on the routed layout, GDS
     - +0.363
     - 0.000
     - +0.066
     - 5
     - 0
     - 1,676,988
     - r07_routing.rst
   * - r10
     - 4984d1a
     - full sign-off of the GDS
     - +0.455
     - 0.000
     - +0.069
     - 7
     - 0
     - 1,676,428
     - r10_signoff.rst
   * - r11
     - 1682374
     - full sign-off of the GDS
     - +0.589
     - 0.000
     - +0.062
     - 4
     - 0
     - 1,676,279
     - r11_signoff.rst
   * - r12
     - d6bfa64, tree built with timing
     - ECO on the routed layout, GDS
     - +0.636
     - 0.000
     - +0.069
     - 1
     - 0
     - 1,676,279
     - r12_skew.rst
   * - r13
     - 9568a1d, channel cells beside their pins
     - full sign-off of the GDS (release run)
     - +0.173
     - 0.000
     - +0.073
     - 11
     - 0
     - 1,681,319
     - r13_route.rst
   * - r14
     - 9568a1d, ΣCnD revision (``eco/``)
     - full sign-off of the GDS (release run)
     - +0.218
     - 0.000
     - +0.055
     - 16
     - 0
     - 1,741,410
     - r14_cnd.rst
   * - r16
     - f6b451b, release 1.1, fixed outline
     - full sign-off of the GDS (release run)
     - +0.317
     - 0.000
     - +0.058
     - 11
     - 0
     - 1,743,292
     - r16_fixed_outline.rst
   * - r17
     - f6b451b, ΣCnD revision (``eco/``)
     - full sign-off of the GDS (release run)
     - +0.324
     - 0.000
     - +0.053
     - 25
     - 0
     - 1,801,133
     - r16_fixed_outline.rst
   * - r19
     - c990b84 (taken out there)
     - global route (stopped on overflow)
     - -4.294
     - -393.117
     - +0.035
     - 323
     - -
     - -
     - r19_demap_client_words.rst
   * - r20b
     - 0c036db
     - ECO stage, power
     - +0.064
     - 0.000
     - +0.060
     - 3
     - 0
     - 1,719,910
     - r20_clock_gating.rst
   * - r21
     - e591ad8, ΣCnD revision
     - ECO stage
     - -0.084
     - -0.084
     - +0.049
     - 47
     - 0
     - 1,784,000
     - r20_clock_gating.rst
   * - r22
     - see r20_clock_gating.rst
     - full sign-off of the GDS
     - see record
     - see record
     - see record
     - 29
     - 0
     - 1,721,441
     - r20_clock_gating.rst
   * - r23
     - see r20_clock_gating.rst, ΣCnD revision
     - ECO stage, power
     - +0.583
     - 0.000
     - +0.064
     - 20
     - 0
     - 1,771,181
     - r20_clock_gating.rst
   * - r24
     - 436629f and later
     - ECO stage, power
     - +0.666
     - 0.000
     - +0.061
     - 5
     - 0
     - 1,721,488
     - r24_corridors.rst
   * - r25
     - 436629f and later, ΣCnD revision
     - ECO stage, power
     - +0.806
     - 0.000
     - +0.065
     - 1
     - 0
     - 1,770,753
     - r24_corridors.rst
   * - r26a
     - 1331f1a, base and ΣCnD
     - ECO stage
     - +0.698, +0.602
     - 0.000
     - +0.083, +0.075
     - 2, 69
     - 0
     - not kept
     - r26_held_client.rst
   * - r26
     - 38f5dab and later
     - ECO stage, sign-off
     - +0.743
     - 0.000
     - +0.051
     - 2
     - 0
     - 1,758,825
     - r26_held_client.rst
   * - r27
     - 38f5dab and later, ΣCnD revision
     - ECO stage, sign-off
     - +0.546
     - 0.000
     - +0.064
     - 1
     - 0
     - 1,811,267
     - r26_held_client.rst
   * - r28
     - ddbc03d and later
     - ECO stage, sign-off
     - +0.503
     - 0.000
     - +0.059
     - 5
     - 0
     - 1,760,442
     - r28_bursty_client.rst
   * - r29
     - ddbc03d and later, ΣCnD revision
     - ECO stage, sign-off
     - +0.432
     - 0.000
     - +0.051
     - 4
     - 0
     - 1,815,093
     - r28_bursty_client.rst

The synthesis slack of r01 is the synthesis tool's own timer with ideal clocks,
no wires and no buffering of high fanout nets. Hold is not timed before the
clock tree. Rows r05 are timed with propagated clocks: r05a on global routes
(hold after the clock tree), r05b by the sign-off command on extracted
parasitics, with overflow from global routing and DRC from the router's check.
Rows r07 to r09 give the flow's own extracted slack after the ECO stage (r07
before it), with the cell area at detailed placement. Row r10 gives the sign-off
command's figures on extracted parasitics, worst of both modes and all three
corners (``r10_signoff.rst``), and so does row r11 (``r11_signoff.rst``). Row
r12 gives the flow's own extracted slack after the ECO stage, as rows r07 to
r09 do. Rows r13 and r14 give the sign-off command's figures from the release
run (``release_1.0.rst``), whose layouts equal those of their records. Row r14
is the ΣCnD revision, laid out in the base's outline. Rows r16 and r17 give the
sign-off command's figures from the release run of 1.1 (``release_1.1.rst``),
in the fixed outline. Record r15 (``r15_mutants.rst``) covers the bench's
mutant survivors and has no layout. Record r18 (``r18_extra_rules.rst``) is
the sign-off command's drc check with the kit's extra rule decks on the
layouts of r16 and r17, and has no layout of its own.
Rows r19 to r29 belong to release 1.2. Row r19 gives the flow's own slack on
global routes, where the route stage stopped; rows r20b, r21, r23, r24, r25,
r26a, r26 to r29 give the flow's own extracted slack after the ECO stage, and
row r22 the sign-off command's figures. Row r26a holds both revisions of its
commit, base first; its placed area was not kept. The sign-off command's
figures of r26 to r29 are in their records.
