=================================
r01: cell count and channel count
=================================

The first syntheses of the whole RTL, with the team's synthesis script at the
slow corner, gave these counts (``reports/synth_results.rpt`` of each run,
registers kept by name, instantiated clock gates kept):

.. list-table::
   :header-rows: 1

   * - ``CHANNELS``
     - Cells
     - Registers
     - Area (um2, with SRAMs)
   * - 8
     - 74,037
     - 18,310
     - 2,193,664
   * - 7
     - 70,803
     - 17,736
     - 2,140,847
   * - 6
     - 68,231
     - 17,162
     - 2,094,035

The specification's estimate is about 29,000 placed cells. Every channel count
is far above it, so ``CHANNELS`` is set to 6, the nearest. The block still
carries the full line rate, since the contexts are shared over the eight
slots (the workload gives two channels two slots each).

The cause is the storage that the plan itself fixes. Three staging entries of
128 bits for each of the eight slots in each direction, two residue entries for
each slot in the compactor and one in the ingress hold 9,216 flops before any
control,
and the four 32-to-16 byte crossbars (ingress permutation, packer, compactor
and egress gather) are mostly AND-OR mux cells (14,287 ``a22oi`` at eight
channels). Neither the design was padded nor a function cut.

An earlier ingress that dealt every client word to each slot separately made
83,809 cells at eight channels. It was rebuilt around a per-rank start offset,
so that one 16-byte permutation serves every slot, which took the ingress from
about 19,000 to 9,200 cells.

The locked sign-off limits plan 58,000 cells, twice the specification's
estimate, and allow 1.5 times that in the synthesized netlist. This is listed
as a pending row of the project.
