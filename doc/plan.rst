===================
Sado-GMP block plan
===================

``sado_gmp`` maps up to six client channels into the eight 1.25G tributary
slots of one OPU2 payload stream with the generic mapping procedure (GMP), and
demaps them again with ODUflex clock recovery. It is one flat block on IHP
SG13G2 with eight two-port SRAMs, clocked at 137.5 MHz. What is seen at the
ports and registers is specified in the interface specification.

The generic mapping procedure follows ITU-T Recommendation G.709, Interfaces
for the optical transport network, Annex D (Generic mapping procedure
principles).


Units
=====

The top module ``sado_gmp`` holds one instance of each unit. Placement scripts
find the units by these instance names, so they must be kept.

.. list-table::
   :header-rows: 1
   :widths: 14 16 45 25

   * - Instance
     - Module
     - Function
     - Region
   * - ``u_ingress``
     - ``gmp_ingress``
     - Accepts client words, deals each channel's bytes to its slots and
       writes whole entries at the per-slot write pointers of the mapper store.
     - input registers at the north pins, dealing logic, residues and write
       queue in the west gap
   * - ``u_cm_gen``
     - ``gmp_cm_gen``
     - Per channel sigma-delta of accepted client bytes, the bytes that a
       client held back at the ready limit could not deliver, and store fill
       error against the server rate, giving Cm for each GMP period.
     - middle
   * - ``u_distributor``
     - ``gmp_distributor``
     - Two GMP decisions of every channel per line word, the packer, the
       staging entries and the JC insertion. Holds the transmit map control
       ``u_tx_map``.
     - middle, with its prefetcher ``u_prefetch`` in the west gap
   * - ``u_map_store``
     - ``gmp_store``
     - Mapper elastic store, 256 entries of 128 bits.
     - SRAMs M0 to M3 on the west edge
   * - ``u_extractor``
     - ``gmp_extractor``
     - JC check, the same decisions with the received Cm, and the compactor.
       Holds the receive map control ``u_rx_map``.
     - middle, with ``u_compactor`` (residues and demap write queue) in the
       east gap
   * - ``u_demap_store``
     - ``gmp_store``
     - Demap elastic store, 256 entries of 128 bits.
     - SRAMs D0 to D3 on the east edge
   * - ``u_egress``
     - ``gmp_egress``
     - Gathers 16 client bytes for a channel that holds an NCO read and sends
       them on the client output bus.
     - staging in the east gap, output registers at the north pins
   * - ``u_dpll``
     - ``gmp_dpll``
     - One time-multiplexed phase detector and PI filter with a per-channel NCO
       whose overflow is one egress read.
     - middle
   * - ``u_regs``
     - ``gmp_regfile``
     - Register file on ``clk``.
     - middle
   * - ``u_ring``
     - ``gmp_ring_slave``
     - Ring decoder on ``ring_clk`` and its handshake crossing to the register
       file.
     - west gap, beside its pins
   * - ``u_pass``
     - ``gmp_pass``
     - Two register stages (``stage1_q``, ``stage2_q``) on the 144-bit FEC
       bus, with no reset and no logic.
     - on the FEC corridor at one third and two thirds of the width
   * - ``u_core_reset``, ``u_ring_reset``
     - ``gmp_reset_sync``
     - Reset synchronizers on ``clk`` and ``ring_clk``.
     - west gap

``gmp_decision`` is the shared decision datapath, with one instance per channel
in each direction. ``gmp_map_control`` keeps the effective, next and taken slot
maps of one direction. The wrappers ``gmp_store``, ``gmp_clock_gate``,
``gmp_sync`` and ``gmp_reset_sync`` hold every SRAM, clock gate and
synchronizer, and no other module instantiates a kit cell.

The parameter ``CHANNELS`` sets the number of channel contexts. The plan had
8, and 6 to 8 are accepted with line throughput unchanged. The top sets 6,
the nearest to the cell estimate, because the first synthesis gave 74,037
cells at 8 and 68,231 at 6 (run r01). Every
per-channel context (decision state, Cm generator, NCO and filter state,
ingress and egress sequencing) scales with it, so it is the main size lever.
Per-slot structures stay at eight, and the ports keep their width for eight
channels.

The planned size is therefore 68,231 synthesized cells at six channel contexts
(17,162 registers, 2,094,035 um² with the SRAMs, run r01), and about 83,000
placed cells once scan, the clock trees and repair are in (r11). The storage that
the plan fixes accounts for most of it. The staging of both directions and the
residues of the compactor and the ingress hold 9,216 flops before any control,
and the four 32-to-16 byte crossbars (ingress permutation, packer, compactor
and egress gather) are mostly AND-OR cells. The specification's estimate of
about 29,000 placed cells is not reached. The locked ``cells`` limit of 58,000
is the size ceiling at twice that estimate, with the synthesized netlist
allowed 1.5 times it (87,000 cells). The synthesized netlist meets that (size
check of run r11).

Every input port is registered at the boundary before any logic, and every
output port is driven from a flip-flop.


Line format and GMP arithmetic
==============================

The OPU2 payload area of a frame is 4 rows of 3808 columns, which is 15,232
bytes or 952 words of 16 bytes. The stream carries the columns in order, so
the slots are interleaved by byte and byte k of every word belongs to slot
k mod 8. Each word holds two bytes of every slot, and each slot carries 15,232
bytes in the 8-frame multiframe, which is the GMP period.

A channel owns n slots (1 to 8). Its GMP word is one byte of each of its slots
in one group of eight columns, so the server size Pserver is 15,232 GMP words a
period for every channel and Cm fits in 14 bits. Every line word holds exactly
two GMP words of every channel, one in each half. GMP word j carries data when
(j·Cm) mod Pserver < Cm. The client byte stream of a channel is dealt to its
slots in turn, and a data GMP word takes the next byte of each slot.

The justification overhead of slot s travels in frame s of the multiframe on
the overhead sideband. A channel sends its next period's Cm in the frame of its
highest slot only, because an all-zero JC1 to JC3 passes CRC-8. The bit-level
format is given in the interface specification.


Decision loop and data path
===========================

The decision loop sets the clock. Every channel has two GMP words in every line
word, so every channel context is updated on every valid cycle. The state of
``gmp_decision`` is split into recurrences that each close in one cycle. The
accumulator a = (j·Cm) mod Pserver advances two steps a cycle using
c2 = (2·Cm) mod Pserver, which is held with Cm. The two data flags give each
slot of the channel a count of 0, 1 or 2 bytes, and each slot's read pointer
adds its count in the same cycle. The accumulator is cleared on the multiframe
word before that word's decisions and on a channel restart. The per-byte
selects of the packer are pipelined after the loop and are never in it.

The packer and the compactor are 32-to-16 byte crossbars and are wire-bound.
Each output byte of the packer selects one of the 32 bytes of its slot's
staging window, which is two consecutive store entries. Each slot keeps three
staging entries. A slot uses at most two bytes a word, so an entry lasts at
least eight words, and the prefetcher can serve the slots in turn with one
store read a cycle while all eight slots run at full rate. No SRAM access lies
in the loop. The crossbar inputs are registered beside the crossbars, and the
corner pairs feed them over registered buses.

The compactor appends each slot's 0 to 2 data bytes to its residue register and
queues one whole entry when 16 bytes are complete. The slots of a channel
complete entries in the same cycle, so each residue holds two entries while the
single write port drains bursts of up to eight entries. The ingress writer
works the same way in the other direction.

The transmit pipeline has a fixed depth from the line request to the output
word, given in the interface specification, so the framer takes the word
without a valid strobe.

The Cm generator computes each channel's Cm at the window close (the start of
frame 7) from the client bytes accepted since the previous close and the
mapper store fill. The result is ready about 160 cycles later, well before
word 714 of frame 7, where the sideband starts to carry frame 0's JC of the
next period. Its rule, the JC timing and the timing of a slot map change are
given in the interface specification.

Clock recovery uses one phase detector and PI filter, shared in time by the
channels in round robin. Each channel has its own NCO, whose accumulator is
added every cycle and whose overflow is one 16-byte egress read. The NCO adds
a feed-forward term from Cm·n in cycles with a valid receive word, so that it
follows the line period at any valid rate, and the filter's terms in every
cycle. The phase detector takes the error between the demap fill and half of
the channel's regions. The gains are right shifts set in the ``GAINS``
register.


Memories
========

Each elastic store is four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros side by
side. Macro k (instance ``u_lane``\ k) holds bytes 4k to 4k+3, and the four
share one entry address {slot[2:0], index[4:0]}. Port A writes and port B
reads. ``A_DLY`` and ``B_DLY`` are tied high, the BIST pins are tied off and
the byte masks are all ones on write. The SRAMs are not scanned.

``gmp_store`` registers its inputs in a register placed at the macro pins, and
registers the read data at once. A write request in cycle t is in the array at
the edge that ends cycle t+1. A read request in cycle t gives its data in cycle
t+3, held until the next read returns.

Each slot owns a region of 32 entries used as a ring, with a 6-bit write
pointer W and a 6-bit read pointer R (5 index bits and a wrap bit). The fill is
W − R. The writer writes only while the fill is at most 30, so the fill never
passes 31 and one entry always separates writer and reader. The reader reads
only while the fill is at least 1. A read and a write of one entry therefore
never meet at the macro, which has no conflict handling, and an assertion in
``gmp_store`` checks it.

The mapper store is written by ``u_ingress`` and read by the prefetcher in
``u_distributor``. ``client_in_ready`` for a channel is 1 only while the
channel has slots in the effective map, is not restarting, every slot of it has
a fill of at most 24 entries, and its residue holds at most one complete entry.
The margin covers the registered ready and the input register, so no accepted
word can overflow a region.

The demap store is written by ``u_extractor`` and read by the prefetcher in
``u_egress``. If any slot of a channel cannot take a word's bytes (its fill
would pass 30 with the residue's two entries counted), all of that word's bytes
of the channel are dropped, so that its slots stay aligned, and the event is
counted once.

SRAM timing
-----------

At the slow corner the macro's clock-to-output is 5.3 to 5.6 ns. With the 5%
late derate, about 1.1 ns of the 7.05 ns cycle remains for clock skew, wire and
the setup of the read register. No RTL change can widen this margin. Each
SRAM clock pin is therefore balanced within 0.3 ns of its read registers and is
never clocked later than them.

At realistic slews the macro's input hold is 0.92 to 1.04 ns at the slow corner
and 0.37 to 0.40 ns at the fast corner, so each SRAM input needs about 0.72 ns
of added delay at slow and 0.30 ns at fast. Hold is repaired at both corners.
The pair channels keep room for two delay cells on each of the 430 driven SRAM
inputs.


Clocks, resets and modes
========================

=============  ========================================  ================
Clock          ``func``                                  ``shift``
=============  ========================================  ================
``clk``        137.5 MHz (7.272 ns)                      25 MHz (40 ns)
``ring_clk``   25 MHz (40 ns), asynchronous to ``clk``   25 MHz (40 ns)
=============  ========================================  ================

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns on every clock in
every mode, with 5% OCV derates early and late. Every core flip-flop is
clocked on the rising edge of ``clk``, and the ring side of the ring slave on
the rising edge of ``ring_clk``. The only crossing is the ring handshake. Its
request bundle is held stable while the request is up, and the crossing is
bounded by ``set_max_delay`` of one ``clk`` period.

``rst_n`` resets the ``clk`` domain through ``u_core_reset`` and ``ring_rst_n``
the ``ring_clk`` domain through ``u_ring_reset``. Each reset is asserted
asynchronously and released through two flip-flops on its own clock. Each
side reads the other's reset only through flip-flops of its own clock: the
core half of the handshake samples the ring reset through a two-flop
synchronizer, and the ring side catches the core reset at once and passes it
through two more ``ring_clk`` flip-flops before its state machine reads it. The
pass-through has no reset.

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0 by case analysis. Mode
``shift`` holds ``test_mode`` at 1 by case analysis. ``scan_en`` is driven to 1
by the tester but is timed as an input with its 18 ns budget and has a buffer
tree, because sign-off refuses an enable that keeps one value in every mode,
and the fall of ``scan_en`` before capture must be timed. The tester drives
both clocks at 25 MHz in ``shift``.

Scan
----

Every flip-flop becomes a scan flop in the flow, and the RTL holds no scan
logic. ``scan_out`` is driven low in the RTL until the chains are stitched.
There are 8 chains. Chains 0 to 6 are on ``clk`` and are balanced in length,
and chain 7 holds the ``ring_clk`` flops. No chain mixes clocks, so no lockup
latch is needed. The chains are stitched by location after the first global
placement.

Every register group that is written only on a condition takes its clock
through ``gmp_clock_gate``, which wraps ``sg13g2_slgcp_1`` with ``scan_en`` on
its test enable. The enable is exactly the union of the group's write
conditions, so each flop holds the same value in every cycle as it would on
the free clock, and the group needs no hold multiplexer. Groups of a few bits
are not gated, and an enable never comes from the decision loop or from SRAM
read data. ``test_mode`` bypasses both reset synchronizers so that the resets
are controlled from the pins in test.


Floorplan
=========

Outline
-------

The outline is a rectangle 2.5 times as wide as it is tall. Its core area is
the SRAM area plus the standard-cell area of the base revision's synthesized
scan netlist divided by 0.44:

.. math::

   A_{core} = A_{SRAM} + \frac{A_{cells}}{0.44}, \qquad
   W = \sqrt{2.5 \, A_{core}}, \qquad H = \sqrt{A_{core} / 2.5}

The macro is 702.83 um by 136.97 um, so A_SRAM is 8 × 96,267 = 770,133 um².
The floorplan script computes the outline from the cell area of the
synthesized scan netlist. The figures below come from the estimate of about
29,000 cells at 20 to 30 um² each and stand only until the first synthesis.

==================================  ===========  ===========  ===========
Estimate                            20 um²/cell  25 um²/cell  30 um²/cell
==================================  ===========  ===========  ===========
Cell area (um²)                     580,000      725,000      870,000
Core area (um²)                     2,088,000    2,418,000    2,747,000
Core width × height (um)            2,285 × 914  2,459 × 983  2,621 × 1,048
Middle width (um)                   839          1,013        1,175
Middle density, all logic there     76%          73%          71%
Sign-off utilisation_pct            65%          62%          60%
==================================  ===========  ===========  ===========

The first syntheses came out far above the estimate (run r01). In run r04 the
scan netlist holds 1,579,600 um² of standard cells with its flops at their scan
area, so the script sizes the core at 4,373,785 um², 3,324.96 um by 1,315.44 um
inside a die of 3,345.30 um by 1,338.12 um. The middle between the SRAM
columns is then about 1,900 um wide. From release 1.0 on, the floorplan
settings hold this die, core and its 348 rows of 6,927 sites as fixed
figures, so a netlist change no longer moves the outline, the pins or the
grid. The floorplan stage stops when the scan netlist fills more than 52% of
the core less the SRAMs, the limit that the floorplan check also applies to
the placed cells (``make floorplan-fit-bad`` shows it stopping on a core of
280 rows).

Utilization has two meanings, and documents give both. The project's figure is
standard-cell area over core area less SRAM area. It is 44% by construction for
the base revision, the ΣCnD revision lands near 48% in the same outline, and
the placed figure that the project's floorplan check measures is reported
beside it. Sign-off's utilisation_pct counts
cells, taps and macros over the core, so it reads about 65% for the same layout
at the low end of the estimate.

SRAM placement
--------------

The mapper store (M0 to M3) stands against the west edge and the demap store
(D0 to D3) against the east edge, in pairs at the north and south corners. The
macro's pins lie along its lower long edge. In each pair the upper macro is R0
and the lower MX, so both pin edges face a shared channel between them, and
the channel's mouth opens east or west onto the logic. The channels are open at
both ends, are never covered by a blockage, and carry the input and read-data
registers of their two macros and the hold delay cells. A buffer, delay cell or
tie on an SRAM's nets that repair leaves outside the channel is moved into it
at the x of the SRAM pin that it serves. Moved to the nearest point of the
channel, such cells piled up at the mouth, and the chains that ran out to them
and back overflowed global routing by 2,291 tracks there (run r13).

=====  ==========================  ===========  ======
Macro  Instance                    Place        Orient
=====  ==========================  ===========  ======
M0     ``u_map_store/u_lane0``     north-west   R0
M1     ``u_map_store/u_lane1``     north-west   MX
M2     ``u_map_store/u_lane2``     south-west   R0
M3     ``u_map_store/u_lane3``     south-west   MX
D0     ``u_demap_store/u_lane0``   north-east   R0
D1     ``u_demap_store/u_lane1``   north-east   MX
D2     ``u_demap_store/u_lane2``   south-east   R0
D3     ``u_demap_store/u_lane3``   south-east   MX
=====  ==========================  ===========  ======

Byte lanes 0 to 7 of each store are in the north pair and lanes 8 to 15 in the
south pair. Each crossing from the far pair to the crossbars gets a register
stage.

Regions
-------

::

    north        client_in pins    |    client_out pins
   +-----------+---------------------------------------+-----------+
   | M0  R0    | ingress input      | egress output    |    R0  D0 |
   |  channel  | Cm generator       | clock recovery   |  channel  |
   | M1  MX    | register file      |                  |    MX  D1 |
   | west gap  |                    |                  |  east gap |
   |====== stage 1 ========= FEC corridor ======== stage 2 =======|
   | ingress,  | distributor,       | extractor,       | compactor,|
   | prefetch, | packer, JC insert  | JC check         | egress    |
   | ring      |                    |                  |           |
   | M2  R0    |                    |                  |    R0  D2 |
   |  channel  |                    |                  |  channel  |
   | M3  MX    |                    |                  |    MX  D3 |
   +-----------+---------------------------------------+-----------+
    south        line_tx pins      |    line_rx pins
    west: pass_in, ring, clocks, resets, scan        east: pass_out

The logic is budgeted by region, because the middle alone cannot take it. The
middle is the width less two SRAM columns of about 723 um each (the macro and
its keep-out and edge clearance), which is 839 um by the outline's height at
the low end of the estimate. If all the logic sat there, the middle would run
at 70 to 76% before the clock tree and repair. The tree and repair add about a
quarter to the cell area, which would take it to 87 to 98%, against about 68%
that routes on this kit.

The placement density is therefore held to about 55% in the middle and about
60% in the two gaps between the SRAM pairs:

* The middle holds the decision loops, the packer and its staging, the JC
  logic, the Cm generator, clock recovery and the register file.
* The west gap holds the ingress dealing logic, its residues and write queue,
  and the mapper prefetcher.
* The east gap holds the compactor residues, the demap write queue and the
  egress staging.

At the low end of the estimate the middle then takes about 420,000 um² of
cells and the gaps share the other 160,000 um². With pair channels of about 40
um, each gap is about 270 um tall and 723 um wide, so at 60% the gaps need
about two thirds of their area. At the high end the middle takes about 680,000
um² and the gaps, about 400 um tall, need about 56% of their area. The gaps
are less critical than the middle, since their logic is not in the decision
loop. The project's floorplan check reports the density of each region at
placement.

The routed layout departs from these first figures where routing asked for
it. The pair channels are 100 um high, since 60 um overflowed global routing
by 2,687 tracks at their mouths (run r05a). The east gap's budget is 50%, and
global placement aims at a density of 0.56, near the gap budgets, so that cells
do not crowd parts of a fence.

A gap's budget sizes its fence, which grows into the middle until the cells
assigned to the gap at the floorplan fill its rows to the budget. Placement
then adds port and repair buffers, and the second pass-through stage stands in
the east fence, so each gap is placed a few points above its budget. The
project's floorplan check allows 5 points. In runs r11 and r12 the middle is
placed at 46.6%, the west gap at 55.6% and the east gap at 52.5%.

The east fence is not sized for 50% at placement. Sized 2.5 or 3 points under
its budget, it reached 49.4% to 50.0% but took 100 to 125 um from the middle,
and global routing ended 6 to 11 tracks over, against 2 or 3 at 52.5%. Three of
those four runs left slew misses at demap SRAM inputs after the ECO stage, and
the fourth ended at +0.038 ns of setup (run r12). At 52.5% the east gap costs
at most one track, on its south edge, and detailed routing clears it.

Pins
----

========  =====================================================  =====
Edge      Ports                                                  Count
========  =====================================================  =====
north     client input in the middle's west half, client output  273
          in its east half
south     line transmit in the middle's west half, line receive  358
          in its east half
west      ``pass_in``, ring, clocks, resets and scan, all in     200
          the span of the west gap between M1 and M2
east      ``pass_out``, in the span of the east gap between D1   144
          and D2
========  =====================================================  =====

The north and south pins lie along the middle only, so that no port wire has
to pass a macro. At the low end of the estimate the south edge gives them 839
um, about 2.3 um a pin.

FEC corridor
------------

The FEC encoder's 144-bit bus crosses the block from west to east on ``clk``
with exactly two register stages inside. It runs at mid-height, through the
west gap, between the client-side logic and the packers in the middle, and
through the east gap. ``u_pass/stage1_q`` is placed by script near one third
of the width and ``u_pass/stage2_q`` near two thirds, so each of the three
segments (pin to stage 1, stage 1 to stage 2, stage 2 to pin) is a third of the
width, 760 to 870 um over the estimate. No blockage may close the corridor.

Clock root
----------

The clock root is the ``clk`` pin on the west edge. The tree reaches every
core register and the 16 SRAM clock pins, with each SRAM clock pin within
0.3 ns of its read registers and never later. ``ring_clk`` enters beside it and
feeds only the ring side of ``u_ring`` and ``u_ring_reset``, whose flops make
up scan chain 7.

The tree is built with timing on the flip-flops alone and holds their clock
arrivals within 0.3 ns of each other at placement parasitics. The SRAM clock
pins are hung on it afterwards, ahead of their read registers by their own
window, so they are left out of that spread. Routing delays some branches more
than others, so no bound is set on the spread of the routed tree. Every path is
timed with the clock arrivals of its own two registers, and the spread reaches
timing only as local skew, the capture register's arrival less the launch
register's, on the paths near their limit. The ECO stage reports that skew on
extracted wires, and it must stay within these bounds:

=====  ======  ===================  ==============================
Check  Corner  Paths                Local skew against the check
=====  ======  ===================  ==============================
Setup  slow    slack under 1 ns     at most 0.2 ns
Hold   fast    slack under 0.15 ns  at most 0.1 ns
=====  ======  ===================  ==============================

The setup bound is a third of the worst setup slack at sign-off in run r11
(0.589 ns), and the hold bound is the margin that hold repair after the tree
aims at. In r11 the tree was built by location alone, and on extracted wires
its flip-flops spread 0.357 ns at slow. The latest were the map store's north
channel registers and the north end of the west gap, on branches that pass
round M1, and none of them lies on a path near its limit. The local skews were
0.153 ns against setup and 0.074 ns against hold. Built with timing, the tree
of run r12 spreads 0.267 ns on extracted wires, with local skews of 0.074 and
0.068 ns.

The bounds hold between flip-flops. A path that ends at a clock gate's enable
is captured at the gate's own clock pin, which sits at the root of the branch
that it gates, so that capture comes earlier by the branch's delay by
construction, and the ECO stage's report marks such a path as over the bound.
In run r13 both bounds hold (0.171 ns against setup and 0.085 ns against
hold). In the ΣCnD revision's run r14 hold is within its bound (0.053 ns), and
the worst against setup that the report names is the compactor's residue
gate, at 0.543 ns with 0.922 ns of setup slack. The report gives only the
worst path, so r14's worst between flip-flops is not known.


Power grid
==========

Metal1 rails run under the rows, and Metal5 straps run east and west across
the core at a pitch of 75.6 um, each midway between two rails, so that they
meet only the TopMetal1 straps. A Metal5 strap laid over a rail of its own net
leaves that rail with no stack of its own to TopMetal1, and in run r10 such
rails, fed from one stack at their middle, dropped up to 107 mV at their ends.
Over each macro, ``VDD!`` on Metal4 covers only
the 47 um nearest the pin edge and ``VDDARRAY!`` the rest, so a strap on the
core pitch would land on the ``VDD!`` band only about 59% of the time. A macro
grid therefore places Metal5 straps by script inside each macro's supply pin
bands. TopMetal1 straps run north and south and are the block's supply pins.
TopMetal2 belongs to the chip, and signals are routed on Metal1 to Metal5
only. Each rail joins a TopMetal1 strap it crosses through a via stack two cuts
wide, because full-width stacks took the Metal2 and Metal4 tracks under every
strap and global routing overflowed there (run r09).

The static IR drop must be no more than 3% on each rail. The block is one
level, so the whole 3% is its own. The chip's TopMetal2 straps are taken to run
east and west, one VDD and one VSS every 150 um, and the drop is judged with
the sources at their crossings with the block's TopMetal1 straps. The chip's
phase is taken as VDD at 37.5 um and VSS at 112.5 um from the block's south
edge, which gives 396 feed points on each rail.


Timing budgets
==============

The period is 7.272 ns, and 7.05 ns remain after the 0.22 ns setup
uncertainty. Port delays count from the mean clock arrival at the port
registers. The inside budget is what remains of the cycle after the outside
delay, for the path from the pin to the first register or from the last
register to the pin.

==============  ===============  ========  ===========
Interface       Clock            Outside   Inside
==============  ===============  ========  ===========
Client          ``clk``          2.9 ns    4.15 ns
Line            ``clk``          2.6 ns    4.45 ns
Pass-through    ``clk``          3.6 ns    3.45 ns
Ring            ``ring_clk``     18 ns     21.78 ns
Scan            both, ``shift``  18 ns     21.78 ns
==============  ===============  ========  ===========

The pass-through's 3.45 ns covers a third of the width of wire, in and out.
The ring and scan budgets are taken from the 40 ns period. The SRAM read path
leaves about 1.1 ns, as derived under Memories.


Revisions
=========

Two revisions are built in one outline:

* The base revision (``REVISION`` reads 0x0001) sends JC4 to JC6 as zero and
  does not check them.
* The ΣCnD revision adds the residual byte count, the remainder that the Cm
  sigma-delta keeps, per channel. It is sent in JC4 to JC6 with CRC-5, checked
  by the extractor and fed to the phase detector of clock recovery for
  sub-word resolution.

The ΣCnD revision adds about 8% of logic, on the JC insertion path in the
distributor and on the phase detector in the middle of the outline. Its
outline, pins, SRAM placement and power grid are frozen to the base revision's,
and everything else may be re-placed. Its sign-off configuration adds a frozen
table against the base database, and the project's own check holds the SRAM
placement and grid unchanged. Both revisions have the same 975 ports and meet
the same targets.

ΣCnD revision
-------------

The residual R that the Cm generator keeps after each window close is at most
n − 1 bytes. The revision sends it in JC4 to JC6 with a CRC-5, and the receive
side adds it to a phase detector error that is counted in bytes instead of
client words. The format, timing and arithmetic are given in the interface
specification (ΣCnD).

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Change
     - Region
   * - ``u_cm_gen``
     - Keeps the R of each close as the computed ΣCnD and moves it to a sent
       and a current ΣCnD at the boundary, with Cm. Three bits a value.
     - middle
   * - ``u_distributor``
     - JC insertion forms JC4 to JC6 from the sent ΣCnD of the frame's
       channel, with a CRC-5 beside the CRC-8.
     - middle, on the JC insertion path
   * - ``u_extractor``
     - JC check runs the CRC-5 on word 714, keeps a next and a current
       ΣCnD per channel with the same commit and clear as Cm, and raises a
       CRC-5 error event. The compactor sends the count of data GMP words it
       takes per channel each cycle to clock recovery.
     - middle, the count's source in the east gap
   * - ``u_dpll``
     - A byte fill counter per channel, the error formed in bytes with the
       NCO fraction and the received ΣCnD, and an integrator four bits
       wider.
     - middle
   * - ``u_regs``
     - ``CND_ERRORS``, ``TX_CND`` and ``RX_CND`` at 0x40 to 0x57, and
       ``REVISION`` reads 0x0002.
     - middle
   * - ``tb``, ``model``
     - The reference model checks JC4 to JC6 on every frame against the Cm
       rule and follows the receive outcomes. The testbench reads the new
       registers, compares each receive boundary's ΣCnD with the transmit
       side's in loopback, and checks the detector's use of ΣCnD in the read
       phase run, which the base testbench runs as well.
     -

The revision was planned at about 8% more cell area, nearly all of it in the
middle. Synthesized, it adds 3,089 cells and 51,128 um² of logic (3.8%), and
placed it adds 3,771 cells (runs r13 and r14):

=========================  ===========  ===========
Figure                     Base (r13)   ΣCnD (r14)
=========================  ===========  ===========
Synthesized cells          68,630       71,719
Registers                  17,224       17,710
Placed cells               83,368       87,139
Utilization, placed        46.7%        48.3%
Middle density             47.0%        50.2%
West gap density           55.1%        55.4%
East gap density           52.5%        52.4%
=========================  ===========  ===========

Utilization is the project's ratio, cell area over the core area less the
SRAMs (3,603,652 um² in the frozen core), here on the placed database with the
tree and repair cells. The revision lands at the 48% that the outline was
planned for, and the middle stays inside its 55% budget.

The revision is built as an ECO of the base. Its RTL, model and testbench
changes are kept as patches, which make applies to a copy of ``rtl/``,
``model/`` and ``tb/`` in the build directory, so the base sources stay as
frozen and make still rebuilds the base. The revision's floorplan stage takes
the die and core of the base's floorplan database instead of computing them
from its own cell area, and stops if they differ. The pins, the SRAMs and the
power grid are placed by the base's scripts from that outline and the same
port list, so they come out as the base's. Every standard cell of the
revision's netlist is placed anew, and scan, the clock tree, repair, routing,
fill and the ECO stage run as for the base. Sign-off's frozen check holds the
ports, pins, pin order, outline and TopMetal1 to the base's routed layout, and
the project's own frozen check holds the SRAM placement and the grid on
Metal1 to Metal5 to it.

The revision's goals are the base's: 137.5 MHz at the slow corner with OCV,
hold at the fast corner, the port budgets, at most 3% static drop on each
rail, signals on Metal1 to Metal5, a throughput figure of 100, and exactly two
pass-through cycles. It adds one goal of its own, a read phase of at most
27 bytes, defined in the interface specification (ΣCnD, Read phase).


RTL freeze
==========

The base revision's RTL is frozen at commit 28e9543, the last commit that
changed ``rtl/``. The first routed layouts and the full sign-off runs on them
(runs r07 to r10) called for no RTL change. From freeze on, CI runs the
sign-off command's coverage check with the bench, and an RTL change needs a
reason from a sign-off report, a review finding or a failing test.

These RTL changes were made after freeze, each for a review finding with a
test that failed before it (design review table):

=======  =========================================================  ==========
Finding  Change                                                     Test
=======  =========================================================  ==========
R15      the Cm generator carries at most n − 1 of R past a clamp   cm-check
R16      the JC sideband is held from word 714 and read on it       every run
R17      the Cm coding of G.709 Annex D with patterns loaded into   jc-increment
         registers, in the JC insertion and the JC check
R18      the ring side reads the core reset through two more flops  ring-reset
R20      clock recovery and the egress select channels one-hot,     registers,
         so that no read names a missing context                    synthesis
=======  =========================================================  ==========

Two more were made for faults of the Cm rule and of clock recovery, each with
a unit test that failed before it (run r26):

=========================================================  ============
Change                                                     Test
=========================================================  ============
the Cm rule adds n bytes for each stuff word that the      cm-held
channel sends while a store region of it holds 24 entries
or more, so that a client held back reaches its rate
clock recovery adds its feed-forward only in cycles with   dpll-forward
a valid receive word, so that n·Cm bytes take a line
period at any valid rate
=========================================================  ============

The outline that the 44% rule gave for the frozen base netlist (run r10, the
same netlist as r04, and again in r13) is fixed in the floorplan settings:

=====================  =======================  ==============
Figure                 Value                    Source
=====================  =======================  ==============
Scan netlist cells     1,579,600 um² of cells   synthesis, r10
SRAMs                  8, 770,133 um²           floorplan
Die                    3,345.30 × 1,338.12 um   floorplan, r10
Die area               4,476,413 um²            floorplan, r10
Core                   3,324.96 × 1,315.44 um   floorplan, r10
Core area              4,373,785 um²            floorplan, r10
Core offset            10.08 um, 11.34 um       floorplan, r10
=====================  =======================  ==============

The block is one level with no hardened partition, so timing across a
hierarchy does not apply. Sign-off times the flat routed block in each mode
and corner.


Power and area recovery
=======================

Release 1.2 must take less power and fewer cells than release 1.1 in the same
outline, with the same behaviour at the ports and every other target held.
Each revision's sign-off configuration carries the first two figures as goals.
The sign-off command gives no figure for global routing overflow, so ``make
check-route-overflow`` holds the route stage's report to none.

=======================================  ===========  ============  ===========  ============
Figure                                   Base (1.1)   Base (1.2)    ΣCnD (1.1)   ΣCnD (1.2)
=======================================  ===========  ============  ===========  ============
Power at the workload (``power_mw``)     144.0 mW     at most 122   149.3 mW     at most 127
Synthesized cells (``synth_cells``)      70,981       at most       73,989       at most
                                                      57,000                     60,000
Global routing overflow after repair     11 tracks    none          25 tracks    none
=======================================  ===========  ============  ===========  ============

Where the power went
--------------------

The sign-off power check of release 1.1's base layout splits 144.0 mW into
68.8 mW in flip-flops, 26.5 mW in the clock tree, 21.0 mW in other logic and
27.7 mW in the SRAMs. Its table by instance gives the cost of a flip-flop at
the workload:

===========================================================  ============
Flip-flop                                                    Power
===========================================================  ============
on the free clock, value never changing                      about 5.4 uW
on the free clock, loaded with new data every cycle          8 to 15 uW
behind a gate, data input moving every cycle                 about 2 uW
===========================================================  ============

About 3,700 flip-flops held their value for many cycles on the free clock
(20.9 mW), and each such register also carried a hold multiplexer. The gated
staging entries and residues still take about 2 uW each, because their data
inputs follow a bus that changes on every store read or line word, and the
scan flip-flop's data pin takes about 22 fJ a transition against 1.5 fJ for a
plain flip-flop. Every flip-flop is a scan flip-flop by specification.

Clock gating
------------

Every register group with a write condition now takes a gated clock, as the
Scan section gives. The groups:

=========================  ====================================================  ======================================
Unit                       Groups                                                Enable
=========================  ====================================================  ======================================
decision loops             period constants; accumulator; next-period            boundary word; valid word or restart;
                           constants                                             the cycles after Cm or 2Cm changes
distributor, extractor     loop map copy; 2Cm; receive word data; receive map    apply; the cycle after the boundary
                           copies                                                pulse; valid word; the cycle after the
                                                                                 boundary
map controls               map taken, effective and next                         take; boundary
Cm generator               word counts; close state; each channel's result;      the count's conditions; window close;
                           sequencer; sent and current Cm                        the result's conditions; busy; boundary
clock recovery             each channel's phase and request                      channel started, and one cycle after
JC insertion and check     transmit JC; held candidates                          load; a commit that holds
ingress                    map copies; phase and row; positions and write        restarts; accepted words; hits and
                           pointers; input, deal and write registers             reloads; valid and hit words
egress and prefetchers     map copies; gather fields; fills; pointers and        restarts; advance; the fill visit;
                           credits                                               releases, turns and clears
=========================  ====================================================  ======================================

The stores' input and read data registers stay on the free clock. Behind
gates, the workload on the final netlist, which the sign-off command simulates
without cell delays, sent zeros in data positions from the first data period
while the RTL testbench passed (run r20).

Staging and residues
--------------------

The store's single read port sets the staging depth. A slot frees an entry
when its offset wraps, and the prefetcher gives each slot one read in eight
cycles, which reaches staging five cycles after it is issued. A freed entry is
therefore refilled up to 13 cycles later, while a slot at two bytes a word
needs the first byte of the entry after next within 7.5 words. Two entries
are not enough, and the third covers the read. The demap side has the same
bound: with two entries a slot, a set of eight slots needs eight reads after
its release, while an eight-slot channel at full rate uses the next set in
eight words. The compactor's two residues a slot cover the wait for the write
port, which the slots of a channel reach in the same word.

A demap store holding client words was built and dropped (run r19). The
compactor wrote the entry of the slot of rank r as word r of its channel's
set, each lane taken from the member slot that holds it, so the egress read
one entry a word and needed two staging entries a slot. The testbench passed
unchanged, and synthesis gave 1,001 flip-flops fewer, but only 213 cells
fewer in the routed variant, since the compactor's lane selects took back most
of what the egress gave up. Global routing then ran 323 tracks over, and setup
4.3 ns short, at the south demap pair's channel mouth.

Corridors
---------

The buses between a gap and the channel of the SRAM pair beside it (the
ingress write data of lanes 0 to 7 into the north map pair, the demap read
data out of both demap pairs) run along the inner macro's side. Global routing
overflowed there by up to 29 tracks, and the router also sent part of the
ingress write bus up the narrow strip between the die edge and the pair's
outer side. The floorplan keeps a 44 um corridor beside each inner macro free
of cells, from the gap's edge to the channel's far side, and closes the strips
at the die edge, where no pin lies, to signal routes on Metal1 to Metal5. At
36 um, the width of release 1.2's first layouts, the ΣCnD revision's global
routing overflowed by 69 tracks across the demap pairs' mouths once clock
recovery grew (run r26); at 44 um it overflows by one to five tracks, one on
each edge (runs r26 to r29), and at 54 um by four (run r26).

Results
-------

================================  ==========  ==========  ==========  ==========
Figure                            Base (1.1)  Base (r24)  ΣCnD (1.1)  ΣCnD (r25)
================================  ==========  ==========  ==========  ==========
Power at the workload             144.0 mW    117.8 mW    149.3 mW    120.5 mW
Synthesized cells                 70,981      67,959      73,989      70,271
Flip-flops                        17,868      17,906      18,363      18,401
Placed cells                      86,284      83,035      89,668      85,486
Global routing overflow (tracks)  11          5           25          1
================================  ==========  ==========  ==========  ==========

The power goals are met. The cell goals are missed by about 11,000 cells in
each revision: clock gating removes hold multiplexers, but the storage that
holds most of the cells stays, as derived above. Global routing still ends a
few single tracks over at the corridors' ends.


