==========================================================
r20 to r23: clock gating for release 1.2
==========================================================

Release 1.1's sign-off power check put 20.9 mW into about 3,700 flip-flops
that held their value on the free clock, each also behind a hold multiplexer
(plan, Power and area recovery). The RTL now gives every register group with
a write condition a gated clock whose enable is the union of its write
conditions. The testbench, the reset check and the unit testbenches pass
unchanged after each step. Runs r20 to r23 are ``make gds`` on 8 threads,
with the power from ``signoff run --only power``. r20a (base) and r21 (ΣCnD)
have the stores' registers gated (commit e591ad8), r20b takes them back to
the free clock (0c036db), and r22 and r23 add the slot counts of the
extractor.

Synthesis
=========

======================================================  ========  ========
Step                                                    Cells     Flops
======================================================  ========  ========
release 1.1 (r16)                                       70,989    17,868
decision loops, receive data and map copies             70,178    17,868
Cm generator and clock recovery NCOs, alone             70,232    17,874
map controls, transmit JC, JC candidates, alone         70,198    17,868
all of these and the next-period constants              68,103    17,882
client side and prefetchers as well                     67,852    17,884
stores back on the free clock (r20b)                    67,862    17,884
slot counts from the extractor (r22, r23)               67,967    17,906
======================================================  ========  ========

Synthesis redraws its cells when the text changes, by about 150 to 250 cells
for a one-module edit and about ±60 between seeds, so a single step below
that size is noise. The ΣCnD revision went from 73,997 to 70,279 cells.

Stores
======

With the stores' input and read data registers behind gates (r20a), the
testbench on RTL passed, but the workload on the final netlist, which the
sign-off command simulates without cell delays, failed from the first data
period:

::

   ERROR tx period 3 word 0: channel 0 slot 4 half 0: zero sent for a data position (464 bytes queued)
   BENCH FAIL workload: 632050 errors (632039 on line_tx)

The same layout flow with only the stores' registers back on the free clock
(r20b) passed it. The failing register was not traced. A gated read data
register that samples the macro's output in the same simulated instant as the
macro's clock is the likely cause, so the stores stay ungated.

Worst path
==========

In r20b the ECO stage reached only +0.064 ns of its 0.3 ns setup margin, and
the ΣCnD revision (r21, stores still gated) ended at -0.084 ns, both at
``u_dpll.fetch_size_q[3]``, release 1.1's worst path:

::

   Startpoint: u_extractor.compact_map_q[19]$_DFF_PP0_
     1.864 ^ u_extractor.compact_map_q[19]$_DFF_PP0_/CLK   (behind u_extractor.u_map_gate)
     8.584 v u_dpll.fetch_size_q[3]$_DFF_PP0_/D             data arrival
     8.500                                                  data required, slack -0.084

The path counts the selected channel's slots in the receive map, about 40
cells deep, and its start had moved behind the map copy's gate, which clocks
it 0.14 ns later. The extractor now counts each channel's slots from the map
before its copy and registers the counts with the copy, so they equal the
copy's counts in every cycle, and clock recovery takes the selected count
without counting. r22 and r23 are the layouts of that RTL.

Results
=======

==========================================  ===========  ===========  ===========  ===========
Figure                                      r20b base    r21 ΣCnD     r22 base     r23 ΣCnD
==========================================  ===========  ===========  ===========  ===========
Setup after the ECO stage, slow (flow)      +0.064 ns    -0.084 ns    +0.645 ns    +0.583 ns
Hold after the ECO stage, fast (flow)       +0.060 ns    +0.049 ns    +0.057 ns    +0.064 ns
Global routing overflow after repair        3 on 2       47 on 41     29 on 25     20 on 15
Placed cells (detailed placement)           82,951       87,063       83,188       85,393
Workload power (sign-off)                   116.87 mW    not run      see below    121.52 mW
==========================================  ===========  ===========  ===========  ===========

Overflow is in tracks on gcell edges. r22's power and the rest of its
figures come from its whole sign-off run (``r22_signoff.rst``). The
power of the intermediate layouts, all on the workload of the sign-off
command:

=============================================================  ==========
Layout                                                         Power
=============================================================  ==========
release 1.1 (r16)                                              143.98 mW
gated except client side, next-period constants and stores     129.99 mW
r20b: all gating but the stores                                116.87 mW
r23: ΣCnD revision, all gating but the stores                  121.52 mW
=============================================================  ==========

In r20b the flip-flops took 50.2 mW (68.8 mW in release 1.1), the clock tree
20.1 mW (26.5), other logic 19.2 mW (21.0) and the SRAMs 27.5 mW (27.7).

Overflow
========

The overflow moves between the SRAM pairs' channel mouths from one netlist to
the next: 3 tracks in r20b and 29 in r22, with the same floorplan. In r22 it
lies at the north map pair, where ``u_ingress.write_data`` for lanes 0 to 7
runs from the west gap past the inner macro into the channel (part of it up
the strip between the die edge and the pair's outer side), and at the demap
pairs, where ``u_demap_store.read_data_q`` leaves the channels for the staging
entries. A trial on r22's RTL kept 36 um wide corridors beside the inner
macros free of cells and left the strips at the die edge to no signal route:

=====================================  ==============  ==============
Floorplan                              Base            ΣCnD
=====================================  ==============  ==============
as in release 1.1 (r22, r23)           29 on 25        20 on 15
corridors beside the inner macros      3 on 2          not run
corridors and closed edge strips       6 on 6          1 on 1
=====================================  ==============  ==============

Each edge that is left is one track over, at a corridor's end or, in the
base, next to the gap's corner below the north pair. The corridors are
placement blockages from the gap's edge to the channel's far side, between the
inner macro's halo and 36 um into the middle; the strips are routing
obstructions on Metal1 to Metal5 between the die edge and the core beside
each pair, where no pin lies. Setup after global routing was +0.743 ns in the
base. The corridors and strips are in the flow since r24
(``r24_corridors.rst``).
