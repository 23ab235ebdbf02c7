==================================================
r19: a demap store of client words (dropped)
==================================================

The demap staging holds three entries a slot, 3,072 flip-flops, because the
egress gathers each client word of an n-slot channel from the head entries of
all n slots, and a set of entries is released only after its last word. The
trial changed what a demap store entry holds. The compactor wrote the entry of
the slot of rank r as word r of its channel's set of n words, taking each of
the 16 lanes from the member slot that holds that byte, so that the egress read
one whole client word from one entry. Each slot then gives one word in n, at
most one entry in eight cycles, and two staging entries a slot cover the
read. The egress's entry select and its lane gather became one select of a
slot's head entry, and the per-lane sources moved into the compactor's write
path as a table indexed by slot count and rank. The fill keeps its meaning: the
lowest slot's write pointer less the read pointer of the highest slot, which
is released with the last word of a set.

The base's testbench passed unchanged (throughput 100%, read phase 28.8
bytes), and so did the reset check. The ΣCnD revision was not run with the
change. Synthesis of the base,
with the clock gating of that time:

=======================  ================  ===============
Figure                   Three entries     Client words
=======================  ================  ===============
Flip-flops               17,876            16,875
Cells                    67,836            67,623
East gap fence (rows)    1,057,614 um²     917,388 um²
=======================  ================  ===============

The compactor grew by about 2,100 cells (lane selects and their source table)
while the egress and its prefetcher lost about 2,800 and the 1,001
flip-flops. The layout did not route:

::

   overflow in gcell edges and tracks: 165 and 336 before repair, 181 and 323 after
   slow   global        -4.294  -393.117     0.035     0.000
   [INFO GRT-9011] Tightest area (2606.4, 374.4) (2635.2, 403.2) um: 131% of what detailed routing can fill

The same RTL without the change, in the same flow, gave 32 tracks over on 28
gcell edges and +0.473 ns. The overflow lay at the mouth of the south demap
pair's channel, where ``u_demap_store.read_data_q`` leaves the channel, and at
the west die edge beside the north map pair, where the router had sent 22
bits of ``u_ingress.write_data`` round the pair's far side. With the east gap's
density budget lowered from 0.50 to 0.45, which gave the fence back 11% of its
rows, the trial still ran 170 tracks over after repair and 2.444 ns short at
global route.

The change was taken out: it saved 213 cells at synthesis and cost the flow
far more than that at the channel mouths. Its flip-flop saving and the two
staging entries a slot stay recorded here for a later floorplan with more room
at the demap pairs.
