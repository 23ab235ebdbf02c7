===========================
Sado-GMP integration notes
===========================

``sado_gmp`` is delivered to the chip as one hard block: a flat routed layout
on IHP SG13G2 of 3,345.30 um by 1,338.12 um, with about 85,000 placed cells
and eight two-port SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``), timed at
137.5 MHz on ``clk`` and 25 MHz on ``ring_clk``. It uses the signal layers
Metal1 to Metal5 and puts its supply straps on TopMetal1. TopMetal2 is left
to the chip. The block comes in two revisions in one outline: the base
revision, and the ΣCnD revision, which carries the residual byte count in JC4
to JC6 (Revisions, below). Figures of the base are from run r28 and of the
ΣCnD revision from run r29, the layouts of commit ddbc03d, each from its routed
database and from ``make handoff`` on it, unless a table names another run.
Release 1.1's layouts were r16 and r17.


The block and its views
=======================

``make handoff`` builds the views in ``build/handoff/sado_gmp/`` from the
routed database of the ECO stage (``9_eco``). Each view is also a make target
of its own, and make rebuilds the layout first where it is older than its
sources. The pin order, the abstract and the three Liberty files are kept in
``handoff/sado_gmp/`` as well. ``make handoff-save`` copies them there, and
sign-off's rebuilt check holds each kept file to the one just built. The GDS,
the netlist and the parasitics are never committed.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - File
     - Contents
     - Script
   * - ``sado_gmp.gds``
     - the routed and filled layout that sign-off reads
     - ``flow/gds.py``
   * - ``sado_gmp.lef``
     - abstract: size, every pin with its shapes and layer, the supply pins
       on TopMetal1 and obstructions on Metal1 to TopMetal1
     - ``flow/handoff_abstract.tcl``
   * - ``sado_gmp.pins.csv``
     - every port, bit by bit, with its direction, edge, order along the
       edge (from the west end of the north and south edges, from the south
       end of the east and west edges), layer and pin centre in um, after
       one comment line
     - ``flow/handoff_abstract.tcl``
   * - ``sado_gmp_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C,
       mode ``func``
     - ``flow/handoff_timing.tcl``
   * - ``sado_gmp.v``
     - the final netlist, without fill cells
     - ``flow/eco.tcl``
   * - ``sado_gmp_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the routed wires at each corner
     - ``flow/handoff_spef.tcl``
   * - ``sado_gmp.func.sdc``, ``sado_gmp.shift.sdc``
     - the constraints of each mode, standalone
     - ``flow/handoff_sdc.tcl``
   * - ``clock_report.txt``
     - clock insertion delay and spread at each corner
     - ``flow/clock_report.tcl``

The layout is filled with filler cells only. It has no metal or Activ fill,
and no run checked the density of its layers (release 1.1 and r18 ran the
drc check without it). Fill and the density rules are left to the chip's
fill step, which must cover the block's area too.

The parasitics come from one extraction of the routed database with the
platform's rules (``IHP_rcx_patterns.rules``). Each corner's file scales its
capacitance unit (1.12 slow, 1.0 typical, 0.88 fast), which is the method of
the layout flow and of sign-off's slow and fast corners. Resistance is not
scaled.

Each Liberty file is written in a session that loads only its own corner,
because with several corners loaded the fast view took the slow
clock-to-output. The session reads the functional constraints without their
``set_driving_cell`` line, since the model writer counts the clock port's
driver into every arc. The writer leaves out exceptions given with ``-to`` or
``-through`` (here the 40 ns bound to the ``scan_out`` ports of the ``clk``
chains and the bounds between the two clocks), and warns that the model may
then be tighter than the block.

The abstract gives every signal pin its antenna figures on the pin's layer:
the gate area behind each input (``ANTENNAGATEAREA``, with the largest
ratios that the block's side of the net already has), the diffusion area of
each output's driver (``ANTENNADIFFAREA``), and the block's own wire on the
net where there is one (``ANTENNAPARTIALMETALAREA``). Inputs that a
revision leaves unread have no gate area: ``line_rx_oh[23:0]`` in the base
revision, and the nine reserved bits of JC4 to JC6 in the ΣCnD revision.
A net that crosses the block's edge has its wire on one side and its gates
or driver on the other, so the chip's antenna repair needs these figures:
the block's own antenna check ends at its pins.

The standalone SDC files copy the common constraints into each mode's file.
The port budgets count from the mean clock arrival at the registers. In each
file that arrival is named as the clock pin of the register nearest the mean
at all three corners (``set clk_reference``, ``set ring_clk_reference``), so
the files read without the sign-off command's helper. They name pins of the
routed netlist and apply to ``sado_gmp.v``, not to the Liberty cell.

The ΣCnD revision is built in its own build folder, and ``REVISION=cnd``
selects it:

::

   make handoff REVISION=cnd        views in build/handoff/sado_gmp_cnd/
   make handoff-save REVISION=cnd   kept views in handoff/sado_gmp_cnd/

Both revisions name their cell ``sado_gmp`` and their files
``sado_gmp.*``, so the chip reads one revision's views or the other's.


Supplies and the grid
=====================

The block has one supply pair, ``VDD`` and ``VSS``, and every SRAM supply
(``VDD!``, ``VDDARRAY!``, ``VSS!``) is joined to it inside the block. Its
supply pins are its TopMetal1 straps, which run north to south over the whole
core, 5.0 um wide, from y = 11.12 um to 1,327.00 um.

======  ======  ==============================  ==================
Net     Straps  Strap centres (x)               Pitch
======  ======  ==============================  ==================
VSS     44      30.08 um to 3,280.88 um         75.6 um
VDD     44      67.88 um to 3,318.68 um         75.6 um
======  ======  ==============================  ==================

The Metal1 rails reach the TopMetal1 straps through via stacks where they
cross them. Metal5 straps of 2.2 um, every 75.6 um between the rails, meet
only the TopMetal1 straps, and each SRAM has its own Metal5 straps in its
supply bands.

The chip feeds the block from TopMetal2 straps that run east to west, one VDD
and one VSS every 150 um, through TopVia2 where they cross the block's
TopMetal1 straps. The static drop run assumes the chip's VDD straps at
y = 37.5 um and its VSS straps at y = 112.5 um, repeated every 150 um. That
gives 396 feed points on each net, listed under ``[power]`` in
``signoff/sado_gmp.toml`` and checked against the routed straps by
``make feed-points``. A chip grid of another phase or pitch needs a new drop
run.

=========  ====  ========  ==================  ============  =======
Revision   Rail  Drop      Specification       Share used    Run
=========  ====  ========  ==================  ============  =======
base       VDD   0.31%     at most 3%          10%           r28
base       VSS   0.31%     at most 3%          10%           r28
ΣCnD       VDD   0.31%     at most 3%          10%           r29
ΣCnD       VSS   0.33%     at most 3%          10%           r29
=========  ====  ========  ==================  ============  =======

The figures are the sign-off command's static drop in the sign-off runs of
r28 and r29. The chip's own grid and package add to this drop, within
the 90% of each rail's allowance that the block leaves in either revision.


Keep-outs
=========

The abstract obstructs Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1
over the whole outline, so the chip must not route over the block on any of
them. The block's signal pins sit at the outline's edge and are reached from
outside it. TopMetal2 and TopVia2 carry nothing of the block, and the chip may
route its TopMetal2 straps and other wires over it.

Inside the block the floorplan keeps these areas free of rows (Sado-GMP block
plan, Floorplan):

======================================  =========================================
Keep-out                                Size
======================================  =========================================
Core margin to the die edge             10.08 um (east, west), 11.34 um (north,
                                        south)
Beside each SRAM                        4.0 um
Above and below each SRAM's pin edge    6.0 um
SRAM pair channels                      100 um high, open east or west
======================================  =========================================

The abstract gives the size and class ``BLOCK`` but no ``SITE`` statement.
The outline is a whole number of CoreSite rows high (354 rows of 3.78 um), but
not a whole number of sites wide (0.48 um).


Port budgets and loads
======================

The budgets are the external delays at the ports in ``func``, counted from the
mean clock arrival at the port registers (Sado-GMP interface specification,
Ports). Every minimum delay is 0 ns. Every input is driven by ``sg13g2_buf_4``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 10 12 10 10

   * - Ports
     - Clock
     - Period
     - Budget
     - Share
     - Load
   * - ``client_*``
     - ``clk``
     - 7.272 ns
     - 2.9 ns
     - 0.40
     - 20 fF
   * - ``line_*``
     - ``clk``
     - 7.272 ns
     - 2.6 ns
     - 0.36
     - 10 fF
   * - ``pass_in``, ``pass_out``
     - ``clk``
     - 7.272 ns
     - 3.6 ns
     - 0.50
     - 50 fF
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 40 ns
     - 18 ns
     - 0.45
     - 20 fF
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - 40 ns
     - 18 ns
     - 0.45
     - 20 fF

The share is the budget over the clock's period, and the load is the output
load. In ``func``, ``scan_en`` and ``test_mode`` are held at 0. The scan ports
of the ``clk`` chains are held to 40 ns by ``set_max_delay``, because the
tester runs them only at the 40 ns shift clock. In ``shift`` every port has an
18 ns budget on 40 ns clocks. ``rst_n`` and ``ring_rst_n`` are asynchronous,
with a maximum delay of one period of their clock to the reset synchronizers
and no hold check.


Clock insertion delay and skew
==============================

Both clocks enter on the west edge on Metal3 (``clk`` at y = 838.32 um,
``ring_clk`` at y = 843.78 um). The table gives the arrival of the rising edge
at the sinks, from the clock port, on the routed database with its extracted
parasitics, one corner a session. Each arrival is the mean of the early and
late arrival, which the SDC derates by 0.95 and 1.05. The port is taken with
no driving cell, as in the Liberty files, so the chip's own clock driver adds
to these figures.

=========  ======  ============  =====  ======  ========  ========  ========
Revision   Corner  Clock         Sinks  Count   First     Last      Spread
=========  ======  ============  =====  ======  ========  ========  ========
base       slow    ``clk``       flops  18,175  1.747 ns  2.029 ns  0.282 ns
base       slow    ``clk``       SRAMs      16  1.575 ns  1.674 ns  0.099 ns
base       slow    ``ring_clk``  flops      99  0.591 ns  0.596 ns  0.005 ns
base       typ     ``clk``       flops  18,175  1.099 ns  1.275 ns  0.175 ns
base       typ     ``clk``       SRAMs      16  0.994 ns  1.062 ns  0.068 ns
base       typ     ``ring_clk``  flops      99  0.386 ns  0.389 ns  0.003 ns
base       fast    ``clk``       flops  18,175  0.726 ns  0.842 ns  0.117 ns
base       fast    ``clk``       SRAMs      16  0.665 ns  0.716 ns  0.051 ns
base       fast    ``ring_clk``  flops      99  0.269 ns  0.272 ns  0.004 ns
ΣCnD       slow    ``clk``       flops  18,670  1.724 ns  2.104 ns  0.381 ns
ΣCnD       slow    ``clk``       SRAMs      16  1.544 ns  1.688 ns  0.144 ns
ΣCnD       slow    ``ring_clk``  flops      99  0.614 ns  0.624 ns  0.009 ns
ΣCnD       typ     ``clk``       flops  18,670  1.090 ns  1.378 ns  0.288 ns
ΣCnD       typ     ``clk``       SRAMs      16  0.986 ns  1.063 ns  0.077 ns
ΣCnD       typ     ``ring_clk``  flops      99  0.402 ns  0.408 ns  0.006 ns
ΣCnD       fast    ``clk``       flops  18,670  0.719 ns  0.945 ns  0.226 ns
ΣCnD       fast    ``clk``       SRAMs      16  0.653 ns  0.710 ns  0.057 ns
ΣCnD       fast    ``ring_clk``  flops      99  0.281 ns  0.287 ns  0.006 ns
=========  ======  ============  =====  ======  ========  ========  ========

The SRAM sinks are the ``A_CLK`` and ``B_CLK`` pins of the eight SRAMs, which
the tree clocks ahead of their read registers on purpose. ``ring_clk`` reaches
no SRAM. ``make clock-report`` rebuilds the table, and it fails when a
corner's parasitics cannot be read or a clock reaches no register.


Resets
======

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring side of the
ring slave. Each is asserted asynchronously and released through two
flip-flops on its own clock, so the logic leaves reset two or three edges of
its clock after the pin rises. The two resets may be asserted and released in
any order, and with ``test_mode`` at 1 each acts straight from its pin.

======================  ==================================================
Reset                   Behaviour
======================  ==================================================
``rst_n``               ``client_in_ready``, ``client_out_valid``,
                        ``line_tx_data`` and ``line_tx_oh`` are 0, the maps
                        are empty, every Cm is 0 and the stores are lost.
                        The transmit words stay 0 until a written map is
                        taken.
``rst_n`` on the ring   The ring side sees it within 3 ``ring_clk`` cycles
                        and its end within 6. Requests are answered with
                        status 1 meanwhile.
``ring_rst_n``          ``ring_out_valid`` is 0 and a partial request is
                        dropped. The register file keeps its contents and
                        the core goes on.
either                  The pass-through passes data in every state.
======================  ==================================================

The full behaviour is given in the Sado-GMP interface specification, Resets.


Cm coding
=========

The block codes and decodes Cm by ITU-T G.709 Annex D, clause D.3, with the
four 14-bit inversion patterns held in ``JC_PATTERN[0]`` to ``JC_PATTERN[3]``
(Sado-GMP interface specification, Cm coding). The chip's software must load
them from the Recommendation's Table D.2 before it sets ``JC_CODING.enable``,
and before traffic starts, because the receive side decodes with them in
either state of the enable. The Recommendation's values are not in the
design, and no run used values taken from that table. The testbenches load
the project's own test patterns instead. Patterns are changed only while the
enable is 0 at both ends of the line.

Figure D.9 of the same clause, which gives the sink's reading of each S
state, names the bits that Table D.2 inverts: C1, C3, C5, C7, C9, C11 and C13
for +1, C2, C3, C6, C7, C10, C11 and C14 for +2, the even bits C2 to C14 for
−1, and C1, C4, C5, C8, C9, C12 and C13 for −2. With C1 at bit 13 these would
load as 0x2AAA, 0x1999, 0x1555 and 0x2666. They were read from a
reproduction of the Recommendation's text and have not been compared with
Table D.2 itself. The unit testbench of ``make jc-increment`` keeps the
alternating patterns of its first version for +1 and −1, which equal two of
them. The bench and every other case use the project's own test patterns.


Scan chains
===========

Every flop is a scan flop on one of eight chains, stitched by location after
placement. Shift is the ``shift`` mode: ``test_mode`` at 1, ``scan_en`` at 1,
and both clocks from the tester at 40 ns, each with an 18 ns budget on every
port. The scan ports stand on the west edge between y = 394 um and 441 um.

=====  ============  ============  ============  ===============  ================
Chain  Clock         Flops, base   Flops, ΣCnD   Input            Output
=====  ============  ============  ============  ===============  ================
0      ``clk``       2,597         2,668         ``scan_in[0]``   ``scan_out[0]``
1      ``clk``       2,597         2,667         ``scan_in[1]``   ``scan_out[1]``
2      ``clk``       2,597         2,667         ``scan_in[2]``   ``scan_out[2]``
3      ``clk``       2,596         2,667         ``scan_in[3]``   ``scan_out[3]``
4      ``clk``       2,596         2,667         ``scan_in[4]``   ``scan_out[4]``
5      ``clk``       2,596         2,667         ``scan_in[5]``   ``scan_out[5]``
6      ``clk``       2,596         2,667         ``scan_in[6]``   ``scan_out[6]``
7      ``ring_clk``  99            99            ``scan_in[7]``   ``scan_out[7]``
=====  ============  ============  ============  ===============  ================

The chains hold 18,274 flops in the base (run r28) and 18,769 in the ΣCnD
revision (run r29). The longest takes 2,597 shift cycles in the base, 103.9 us
at 40 ns, and 2,668 in the ΣCnD revision, 106.7 us. The order of each chain is in
``reports/scan_chains.tsv`` of each revision's build folder.


The FEC corridor
================

``pass_out`` is ``pass_in`` delayed by exactly two ``clk`` cycles, in every
state of the block, reset included (Sado-GMP interface specification, Ports).
The 144 bits cross the block from west to east through two register stages,
placed at a third and at two thirds of the core's width, midway up.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Part
     - Place
     - Layers
   * - ``pass_in[143:0]``
     - west edge, y = 443.94 um to 835.80 um, bit 0 lowest
     - Metal3 and Metal5 in turn
   * - ``u_pass/stage1_q``
     - 16 rows by 9 columns at (1,029.60 um, 638.82 um), 177.12 um by
       60.48 um
     - placed cells
   * - ``u_pass/stage2_q``
     - 16 rows by 9 columns at (2,137.92 um, 638.82 um), 177.12 um by
       60.48 um
     - placed cells
   * - ``pass_out[143:0]``
     - east edge, y = 395.22 um to 939.12 um, bit 0 lowest
     - Metal3 and Metal5 in turn

Both ends have a 3.6 ns budget, and ``pass_out`` drives 50 fF. The floorplan
fixes the stage registers at these places before placement.


Revisions
=========

The two revisions share the outline, every pin with its layer, place and
order, the SRAM placement and orientation, and the power grid. The ΣCnD
revision was built as an ECO of the base (Sado-GMP block plan, ΣCnD
revision), and two checks hold it to the base's routed layout: sign-off's
frozen check (ports, pins, pin order, outline and TopMetal1) and the project's
own ``make check-frozen REVISION=cnd`` (SRAM placement and the grid on Metal1
to Metal5). The kept pin order files of the two revisions are equal.

=============================  ==========================  ==========================
Item                           Base                        ΣCnD
=============================  ==========================  ==========================
JC4 to JC6 on ``line_tx_oh``   sent as 0                   ΣCnD with CRC-5
``line_rx_oh[23:0]``           not read                    read and checked
Registers 0x40 to 0x57         unmapped                    ``CND_ERRORS``, ``TX_CND``,
                                                           ``RX_CND``
``REVISION`` register          0x0001                      0x0002
Phase detector                 whole client words          bytes, with ΣCnD
Synthesized cells              69,362                      72,173
Placed utilization             48.8%                       50.3%
Kept views                     ``handoff/sado_gmp/``       ``handoff/sado_gmp_cnd/``
=============================  ==========================  ==========================

A chip that holds the base revision takes the ΣCnD revision by swapping the
block's views. The timing views, clock figures and scan chain lengths differ
and are given above, while the ports and their budgets stay the same.
