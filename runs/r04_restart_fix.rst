==============================================
r04: placement after the receive restart fix
==============================================

The receive restart fix (commit 28e9543) added about 40 flops to the
extractor. The whole flow was run again from synthesis with the stages of
r03d.

::

   cells 68356, registers 17200            synthesis
   die 3345.300 x 1338.120 um (aspect 2.500)
   utilization 0.438 of the core less the srams   floorplan
   cells 81541, 1664424 um2                 detailed placement
   utilization 0.462, utilisation_pct 55.7
   west_gap 0.483, east_gap 0.630, middle 0.411
   setup at slow: worst slack 0.214 ns, total negative slack 0.000 ns

The worst path is again a mapper store read (``u_lane1/B_DOUT[9]`` to
``read_data_q[41]``, 5.704 ns clock to output and a buffer on a 0.08 pF net),
now with 0.214 ns to spare. The reset recovery checks have 0.678 ns and the
ring ports 20.2 ns. The SRAM read-data pins still carry up to 0.13 pF against
their 0.06 pF limit, and one demap SRAM data input reaches a slew of 1.02 ns
against 0.6 ns. These electrical misses are left to the stages after the
clock tree, together with placing the read registers at their pins.
