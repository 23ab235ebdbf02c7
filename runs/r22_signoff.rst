=====================================================
r22: one whole sign-off run of the gated base
=====================================================

``make signoff-main RECORD=--record`` ran on commit f2b3b23, the base layout
r22 (clock gating, slot counts from the extractor, release 1.1's floorplan),
in the build folder on two jobs. It is the only whole sign-off run of release
1.2's RTL so far. It took 7,368 s, and the rtl check about 27 GB. Its figures
renewed the base's rows of ``runs/signoff.csv``.

::

   PASS  equiv        6 of 6 items passed, 358 s
   PASS  crossings    11 of 11 items passed, 672 s
   PASS  lvs          10 of 10 items passed, 2847 s
   PASS  drc          3 of 3 items passed, 2906 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  power        4 of 4 items passed, 3149 s
   PASS  rtl          7 of 7 items passed, 3517 s
           note: not a full proof: 15 of 56659 compare points rest on 20000 random cycles (u_dpll.scale_product_q[12], ...)
   PASS  coverage     3 of 3 items passed, 3566 s
   PASS  ir           2 of 2 items passed, 4005 s
   PASS  slack        39 of 39 items passed, 4689 s
   PASS  gatesim      24 of 24 items passed, 6327 s
   PASS  mutants      2 of 2 items passed, 7368 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail synth_cells: 67959 (at most 57000) [open: ...]
   SIGNOFF OPEN sado_gmp (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

The one open item is the goal on synthesized cells, listed in
``signoff/pending``. The goals on power (117.58 mW, at most 122), throughput
and die area pass.

=====================================  ==================  ==================
Figure                                 Release 1.1 (r16)   r22
=====================================  ==================  ==================
Setup slack, worst mode and corner     +0.317 ns           +0.709 ns
Hold slack, fast                       +0.058 ns           +0.038 ns
Workload power                         143.98 mW           117.58 mW
Flip-flops, clock tree (power)         68.8 mW, 26.5 mW    50.4 mW, 19.6 mW
Synthesized cells                      70,981              67,959
Placed cells (sign-off's count)        not recorded        89,311
Static drop, VDD and VSS               0.36%, 0.34%        0.40%, 0.37%
Lines and branches covered             99.3%, 97.6%        99.33%, 97.63%
Mutants caught, all and control        28 of 30, 17 of 20  27 of 30, 15 of 20
Wire length                            7.91 m              7.96 m
=====================================  ==================  ==================

Hold at the fast corner is 20 ps thinner than in release 1.1, with the same
hold margin in the flow. The worst VDD drop now lies at the foot of the north
demap pair (2626.53, 944.83 um).

Mutant survivors
================

The testbench is locked, so a survivor cannot get a new case in it. Each is
listed with the reason read from the RTL; none was proved equivalent by a
run:

.. list-table::
   :header-rows: 1
   :widths: 8 10 40 42

   * - Mutant
     - Kind
     - Change
     - Reason it is not seen
   * - 6
     - all
     - ``u_ingress.stage_destination_q`` never reset
     - its gate loads it with every accepted word before any stage hit reads it
   * - 13
     - all
     - the demap prefetch keeps a read in flight at a slot clear
     - as mutant 11 of release 1.1: the kept entry lands in a slot whose staging the clear empties again
   * - 28
     - all
     - the restart value of channel 3's row, bit 0, stuck at 0
     - the restart value is 0 already
   * - 92
     - control
     - ``slot_kill[0]`` stuck at 0 in the ingress byte enables
     - as in release 1.1: no word of a restarting slot 0 reaches the deal stage in the testbench's restarts
   * - 100
     - control
     - ``slot_kill[7]`` stuck at 0 in the ingress byte enables
     - the same for slot 7
   * - 103
     - control
     - the compactor's ``enabled[0]`` stuck at 1 in the published pointer
     - as mutant 108 of release 1.1: slot 0 is enabled in every run that writes it
   * - 106
     - control
     - the JC candidates' gate enable inverted
     - the candidate register holds its input for the frame after a commit, so loading it on other cycles keeps the value that the next block reads
   * - 109
     - control
     - ``accepted != 0`` stuck at 1 in the compactor's byte enables
     - a byte written with nothing accepted lands at the position that the next accepted byte overwrites

Mutants 6, 28, 106 and 109 come from the gated RTL: the first three touch
registers that now load only on their condition, and 109 the byte enables
beside them. The count stays above the limits of 26 of 30 and 14 of 20.
