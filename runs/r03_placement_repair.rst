=========================================
r03: placement timing and setup repair
=========================================

The RTL with six channels (68,231 synthesized cells) was placed by the same
stages three times. The first two had no timing repair after
``repair_design``.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - a
     - scan data pins tied to their own flop outputs
     - -0.145
     - -0.285
     - ``u_map_store.read_data_q[32]``, SRAM read
   * - b
     - scan data pins left open until stitching
     - -1.330
     - -1.330
     - ``u_egress.gather_size_q[2]``
   * - c
     - b with ``repair_timing`` in the stock order
     - -3.852
     - -870.217
     - ``u_cm_gen.gathered_fill_q[5]/RESET_B``, recovery
   * - d
     - b with ``repair_timing -skip_buffer_removal``
     - +0.040
     - 0.000
     - ``u_map_store.read_data_q[33]``, SRAM read

Attempt b moved one path by more than a nanosecond with no logic change: 12
levels of logic take 3.6 ns, and two ``nand2_1`` and ``o21ai_1`` gates on nets
of 0.10 and 0.11 pF added 2.5 ns. The placement alone does not size such
gates, so setup repair belongs in the detailed placement stage.

In attempt c the repair removed the buffers of the reset nets, each of which
reaches over 17,000 flop clears, and every recovery check failed by up to
3.85 ns. Keeping the buffers (attempt d) met timing at the slow corner with
ideal clocks, 5% derates and 0.22 ns of uncertainty. This is the flow that was
committed.

The worst path of d is the mapper store's read, from ``B_CLK`` of
``u_map_store.u_lane1`` to its read register::

   u_map_store.u_lane1/B_DOUT[1]   0.124 pF  5.737   clock to output, slow corner
   max_cap18655/X (buf_2)                    6.060
   rebuffer5800/X (buf_1)          0.076 pF  6.492
   read_data_q[33]/D                         6.528   arrival, 6.568 required, +0.040

This is the margin of design review row R11 before the clock tree. The read
register is not at the macro's pin, as the plan asks, but far enough along the
channel to load the pin with 0.124 pF, so placing the read registers at their
pins by script is the next fix for this path. Four SRAM read-data pins exceed
their 0.06 pF capacitance limit and one SRAM input its 0.6 ns slew limit after
this stage. Neither is repaired yet.
