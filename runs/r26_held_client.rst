==============================================================
r26 and r27: the held-client credit and the line-paced NCOs
==============================================================

Two faults, in both revisions, were mended in the RTL at commit 1331f1a:

* The Cm generator counted only the client bytes that it accepted. A
  constant-rate client that started after its channel, or paused and resumed,
  was held back at the mapper store's ready limit, and the rule then climbed
  to the client's rate at about 16 a period.
* Clock recovery spread n·Cm bytes over 7616 cycles, which is a line period
  only on a line valid on every cycle, so on the chip's line, valid on about
  57% of the cycles, each NCO ran 1.76 times too fast and leaned on its loop
  filter.

The mends are in the interface specification (Cm; Client buses, Output) and
in the plan's freeze section. This record holds the unit tests before and
after, the trial layouts r26a at the old corridor width, the corridor trials,
and the layouts r26 (base) and r27 (ΣCnD) of commit 38f5dab.

Unit tests before and after
===========================

``make cm-held`` runs the Cm generator in a closed loop with a cycle model of
the mapper store (its ready limit, the line's drain at the current Cm, the
stuff words of each line word) and a client that makes a 16-byte word due at
a constant rate and holds up to three. Eleven cases: a client that starts 5 to
8 periods after its channel, on 1 to 8 slots at 50% to 95% of the full rate,
at several points of the period, and a settled client that pauses for one
period from three points. Each must be held back for less than 3⅛ periods
from the first cycle in which it is held, and in the last 10 of 40 periods
its Cm must lie within 32 of its rate and the fill within 4 entries of half.

On the RTL of 9a01e5a, with the new ports added and left unread, all eleven
cases fail each of the three tests (33 errors). The first case is the filed
fault, a client at 80% on slots 2 and 5:

::

   late start after 8 periods at offset 0: settled Cm 700 to 844, fill 25 to 25 entries,
     Cm from the start: 0 0 436 36 420 124 404 196 412 252 420 308 436 364 ...
   ERROR late start after 8 periods at offset 0: held back at cycle 374145, past the bound at cycle 93560

On 1331f1a both revisions' copies pass all eleven cases:

=====================================  ===========  ==========================
Case                                   Held back    Last period off by over 32
=====================================  ===========  ==========================
n = 2, 80%, 8 periods late             1.98 periods  7
n = 1, 50%, 5 late, offset 3000        2.56          7
n = 2, 90%, 6 late, just before close  2.15          8
n = 3, 70%, 5 late, just before close  2.11          8
n = 4, 60%, 7 late, offset 100         1.94          7
n = 5, 95%, 5 late, before close       2.14          8
n = 8, 50%, 5 late, after close        2.06          8
n = 7, 95%, 6 late, offset 5000        2.32          8
n = 8, 80%, pause from offset 100      1.97          9
n = 8, 80%, pause from after close     1.69          8
n = 2, 60%, pause from offset 3000     1.93          7
=====================================  ===========  ==========================

In every case the channel then runs faster than the client by more than 32
for three periods, while its store runs empty. Three earlier versions were
tried on the way, none of them committed. One forced Pserver after any cycle
with the ready low for the fill; it freed the clients, but one such cycle, as
a burst of a slower client can give, sent a period at Pserver. One counted each such cycle
as 2n bytes; it kept Cm at Pserver for two periods after a full-rate client
slowed by 1%, against one in ``make cm-check``, because the fill stays above
the limit for a while after the slowdown. Counting the stuff words instead
adds nothing at Pserver. Counted only while the ready was low, the stuff words
left a client at 95% on 7 slots held back for 5.4 periods: the registered
ready rises for a cycle after each word, and those cycles were not counted.
The region now counts from 24 entries.

``make cm-check``, whose reference now takes the held stuff words and whose
store model moves a cycle at a time, passes with every one of 896 sent Cm
values equal to the rule.

``make dpll-forward`` gives clock recovery fixed Cm values on five channels (n
of 1 to 3, Cm 6,618 to Pserver), the fill at half and ``kp_shift`` and
``ki_shift`` at 15, and counts each channel's requests in each line period of
7616 valid words. On the RTL of 9a01e5a it fails with the line valid on 4 of
7 cycles and on 7 of 20, and passes on every cycle:

::

   ERROR channel 2: 1559 to 1560 words a line period, not within 2 of 891.3      (4 of 7)
   ERROR channel 2: 2546 to 2547 words a line period, not within 2 of 891.3      (7 of 20)

On 1331f1a every channel of both revisions sends within 2 of n·Cm/16 on all
three patterns (the base 891 to 892 words for 891.3, the ΣCnD revision 890 to
891). The ΣCnD copy's byte fill is fed n bytes a data word for each request,
so that its detector stays at its level.

The bad copies in ``tests/cases`` (the held bytes left out; the feed-forward
added in every cycle) fail the two tests as listed in their expected texts.
The locked testbench passes on both revisions, with the read phase figure
unchanged at 28.8 and 24.5 bytes.

At the ports
============

A copy of the locked testbench with one more test (not committed; the
testbench is locked) ran the filed case on the base RTL of 1331f1a: channel 0
on slots 2 and 5, the line looped back and valid on every cycle, the bench's
rate client at 12,186 bytes a slot a period starting 8 periods after the map
write, and paused for period 24. The bench's rate client keeps every word that
falls due until it can hand it over, so the backlog it builds while held back
must drain too, and the channel holds Pserver until it has.

The Cm values that channel 0 carried in its JC, one a period from the map's
take, were:

::

   0, 15232, 15232, 15232                    take and the nominal closes
   0, 0, 0, 0                                the rule, no client yet
   13268, 15232 (9 times)                    client from period 8, held back
   14056, 12124, 12120, 12132, 12156, 12160  backlog gone, settling
   1456, 10604, 14823, 15232 (5 times)       the pause, then the backlog again
   12672, 12124, 12120, 12140, 12148, 12160, 12172, 12188, 12180, 12184, 12180

The client's backlog peaked at 2,991 words after the start and at 1,492 after
the pause, and was back to 0 or 1 word from periods 19 and 33 on.

The testbench's running checks of the line and the ports raised no error
(BENCH PASS); the added test did not call the end-of-test delivery check.
On the RTL of 9a01e5a the same client stays held back, as the unit test and
the filed case show; that run was not made at the ports.

A second bench of the top
=========================

The sign-off command's mutants check counts only benches of the top. On the
RTL of 1331f1a the locked bench alone caught 24 of 30 mutants, below the bar
of 26: four survivors sat in the new logic (the held-stuff count's store flag
and gate enable in the Cm generator, a slot's limit flag in the ingress, and
one bit of the valid increment at clock recovery's NCO multiplexer), which the
locked bench, whose clients are never held back at the limit and whose line is
valid on every cycle or nearly, does not reach. ``tests/rate_tb.sv`` is a
second bench of the top at the ports, listed as ``[[extra_bench]]`` in both
revisions' sign-off configurations:

* ``+test=late_client``: six channels whose clients, at 50% to 95% of their
  full rate, start after the rule has taken their Cm to 0, pause for a period
  and resume; each held-back episode must end within 3⅛ periods of its first
  held cycle, and 11 and 12 periods after the resume ``TX_CM`` must lie
  within 32 of the client's rate. It runs on ten slot maps: a and b (with
  ``+map=b``), which share slots in some channels and between them leave every
  slot alone in its channel once, and r0 to r7 (``+map=r0`` and so on), where
  map rK puts channel c alone on slot (c + K) mod 8 and leaves two slots
  unmapped, so that the ready limit of every slot decides the held flag of
  every channel once.
* ``+test=line_paced``: six channels looped back on a line valid on 4 of
  every 7 cycles, five at 55% to 95% and one at Pserver, with ``kp_shift``
  and ``ki_shift`` at 15; each must send n·Cm/16 words in each of three line
  periods, within 2, with Cm read from ``RX_CM``.

Its loop back models the framer's JC timing (Line format): the JC that the
block gives for frame f are handed back on word 714 of frame f. Both revisions
pass all three runs; the RTL of 9a01e5a fails each (held back for about 53,000
cycles against the bound of 23,800; 1,022 words in a line period for 1,039).
A first version of the bench, with three greedy channels in ``line_paced``
and one slot map, caught 25 of 30. With maps a and b (commit 92b8a7b) the
base's mutants check caught 26 of 30 and 14 of 20. One survivor, bit 6 of
channel 2's limit flags lost in its held-stuff flag, lived because neither map
gave slot 6 to channel 2 alone; the channel was read from the order of the
six flag gates in the check's mutated netlist, and a scratch build of that
netlist with the maps r0 to r7 added failed it on r4 only (channel 2 held back
for 53,154 cycles against the bound of 23,800), while the unmutated netlist
passed all ten maps. Commit e31653f adds those maps, and the check then caught
27 of 30 and 14 of 20 (a run of the function group on e31653f, 2,280 s
for the mutants check). The command counts an extra bench for the check but
not at a release, where the locked bench alone binds (80% of all and 70% of
control mutants on this RTL).

Read phase source
=================

A module bound into the top for one run (not committed) printed the mapper
fill of slot 0 at each transmit boundary in ``test=read_phase`` on the ΣCnD
revision of 1331f1a. The source's first word was accepted 158 cycles before
B3, and the region held 12 entries at B3 and 14 at each of the next four
boundaries. The interface specification's read phase definition now gives
the source's start and that fill.

Layouts
=======

``make gds`` and ``make gds REVISION=cnd`` ran on 8 and 6 threads.

r26a, at commit 1331f1a with 36 um corridors: synthesis gives 69,362 cells in
the base (67,959 in r24) and 72,173 in the ΣCnD revision (70,271 in r25).
Timing closed in the flow (setup +0.698 and +0.602 ns, hold +0.083 and +0.075
ns after the ECO stage), and the base's global routing overflowed by 2 tracks
on 2 edges. The ΣCnD revision overflowed by 19 tracks on 17 edges on its first
global route and by 69 on 58 after repair: 47 were vertical crossings of the
east gap's upper and lower edges between x = 1,900 and 2,640 um, most within
150 um of the demap corridors, where the demap pairs' read and write buses
leave the corridor; the cells near the mouths were no denser than in r25.

Corridor trials on the same RTL, through global routing on 3 threads:

=============  ===================  ===================
Corridor       Base, after repair   ΣCnD, after repair
=============  ===================  ===================
36 um (r26a)   2 on 2               69 on 58
44 um          2 on 2               1 on 1
54 um          2 on 2               4 on 4
=============  ===================  ===================

Commit 38f5dab takes 44 um in both revisions.

The same commit's flow on 8 and 6 threads (r26 and r27) gave:

=========================================  ============  ============
Figure                                     r26 base      r27 ΣCnD
=========================================  ============  ============
Synthesized cells (the flow's count)       69,362        72,173
Global routing overflow before repair      2 on 2        2 on 2
Global routing overflow after repair       2 on 2        1 on 1
Setup after the ECO stage, slow (flow)     +0.743 ns     +0.546 ns
Hold after the ECO stage, fast (flow)      +0.051 ns     +0.064 ns
Placed cells (detailed placement)          85,027        87,633
Cells after the ECO stage, fill aside      90,208        93,082
Utilization, placed                        48.8%         50.3%
Scan flops, longest chain                  18,256, 2,594  18,751, 2,665
=========================================  ============  ============

The routed DEF files of 3 threads (the trial) and of 8 and 6 threads are the
same. Each overflow edge left is one track over: the base's at the foot of
the north demap pair's corridor, (2570.4, 943.2) and (2606.4, 943.2), the
ΣCnD revision's in the west gap's north-east corner, (705.6, 921.6).
``make check-route-overflow`` fails on both. Detailed routing has no
violation. The project's own checks on these layouts pass: the scan shift
through every chain of both final netlists, the four-state reset check, the
floorplan check, the static drop's feed points and their bad case, the
frozen check of the ΣCnD revision and its bad case, the clock report's bad
cases, and the unit testbenches of both revisions. ``make mutant-proofs``
fails as before (README, Open). The layouts are in ``runs/r26_routed.png``
and ``runs/r27_cnd_routed.png``.

Sign-off
========

Each revision went through one whole run of the sign-off command on two jobs
(``make signoff-main RECORD=--record``, and ``REVISION=cnd``), in the build of
commit 9b5e41a for the base and 92b8a7b for the ΣCnD revision, whose layouts
are those above. The base's run predates the second bench, so its
configuration had none; the design, bench, coverage and mutants checks were
then run again with it on 92b8a7b (``--only lock,design,bench,coverage,mutants``).

Base, whole run (6,657 s):

::

   PASS  lock, rebuilt, design, size, structure, grid, equiv, placement, antenna, lvs,
         crossings, drc, macros, rtl, power, coverage, routing, parasitics, electrical,
         corners, slack, ir, bench, exceptions, constrained, clocks, sdc, gatesim
   FAIL  mutants      1 of 2 items passed, 6591 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   OPEN  goals        3 of 4 items passed, 0 s
           fail synth_cells: 69354 (at most 57000) [open: ...]
   SIGNOFF FAIL sado_gmp (not signed off): 28 passed; failed: mutants; open: goals;
     not applicable: frozen, levels, faults, record
           note: not a full proof: 17 of 57709 compare points rest on 20000 random cycles
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked

Base, the function group again with the second bench (1,051 s):

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 1051 s
   SIGNOFF PARTIAL sado_gmp (not signed off): 5 passed

ΣCnD, whole run (6,852 s, configuration with maps a and b):

::

   PASS  lock, design, placement, grid, equiv, macros, routing, power, lvs, drc,
         parasitics, electrical, corners, slack, ir, bench, exceptions, clocks,
         constrained, sdc, coverage, gatesim, mutants and the rest (29 passed)
   FAIL  rtl   read_slang: yosys exited with -9: no output
   OPEN  goals 4 of 5 items passed: synth_cells 72165 (at most 60000) [open]
   SIGNOFF FAIL sado_gmp_cnd (not signed off): 29 passed; failed: rtl; open: goals

The rtl check's reader was killed for memory while a function group run of
the base ran beside it. The rtl check alone then passed (1,328 s; 16 of
59,194 compare points on 20,000 random cycles), and the function group with
maps r0 to r7 on e31653f passed (mutants 27 of 30, 14 of 20).
Worst hold, fast corner, 0.0014 ns: ``staging_slot[3].staging_entry[2].value_q[1]``
Q to ``staging_slot[2].staging_entry[0].value_q[1]`` SCD, where the flow's
own fast-corner timing on the handed-off parasitics reads 0.0896 ns; the
capture clock's ``clkbuf_2_0_0__000829_`` reads 0.241 ns against 0.149 ns.

=====================================  ==================  ==================  ==================
Figure                                 r22 base            r26 base            r27 ΣCnD
=====================================  ==================  ==================  ==================
Setup slack, worst mode and corner     +0.709 ns           +0.786 ns           +0.589 ns
Hold slack, fast                       +0.038 ns           +0.050 ns           +0.001 ns
Workload power                         117.58 mW           117.72 mW           121.19 mW
Flip-flops, clock tree (power)         50.4 mW, 19.6 mW    50.1 mW, 20.0 mW    52.3 mW, 21.1 mW
Synthesized cells (sign-off's count)   67,959              69,354              72,165
Static drop, VDD and VSS               0.40%, 0.37%        0.31%, 0.30%        0.30%, 0.29%
Lines and branches covered             99.33%, 97.63%      99.23%, 97.51%      99.28%, 97.67%
Mutants caught, all and control        27 of 30, 15 of 20  26 of 30, 14 of 20  27 of 30, 14 of 20
Wire length                            7.96 m              7.89 m              7.94 m
=====================================  ==================  ==================  ==================

The base's mutant figures are those of the function group's second run, with
the second bench; the locked bench alone catches 24 of 30 and 14 of 20. The
worst VDD drop now lies at (1387.75, 1323.28 um), near the north edge of the
middle.

Mutant survivors
================

The testbench is locked, so a survivor cannot get a new case in it; the
second bench took two of the new logic's. Each survivor of the base's run
with the second bench is listed with the reason read from the RTL; none was
proved equivalent by a run:

.. list-table::
   :header-rows: 1
   :widths: 8 10 40 42

   * - Mutant
     - Kind
     - Change
     - Reason it is not seen
   * - 6
     - all
     - slot 6's limit flag lost in one channel's held-stuff flag
     - the flag counts only where slot 6 is that channel's only region at
       the limit; map b gives slot 6 alone to channel 5, so the mutant is
       presumably in another channel's flag, which the report does not name
   * - 13
     - all
     - the demap prefetch keeps a read in flight at a slot clear
     - as in r22: the kept entry lands in a slot whose staging the clear
       empties again
   * - 29
     - all
     - ``u_ingress.stage_destination_q`` never reset
     - as r22's 6: its gate loads it with every accepted word before any
       stage hit reads it
   * - 30
     - all
     - the restart value of channel 3's row, bit 0, stuck at 0
     - as r22's 28: the restart value is 0 already
   * - 92
     - control
     - ``slot_kill[0]`` stuck at 0 in the ingress byte enables
     - as in r22: no word of a restarting slot 0 reaches the deal stage in
       the testbench's restarts
   * - 97
     - control
     - the held-stuff counter's gate enable of channel 4 stuck at 1
     - the counter then loads its own value plus nothing in the cycles that
       the gate kept off, a power-only change; the proof did not finish
   * - 101
     - control
     - ``slot_kill[7]`` stuck at 0 in the ingress byte enables
     - the same for slot 7
   * - 104
     - control
     - the compactor's ``enabled[0]`` stuck at 1 in the published pointer
     - as r22's 103: slot 0 is enabled in every run that writes it
   * - 105
     - control
     - channel 3's select inverted where the filter stage fetches its
       integrator in clock recovery
     - the filter then takes channel 3's integrator for channels 0 to 2; at
       the reset gains the integrators stay near zero in every run, and at
       ``ki_shift`` 15 their term is negligible, so no NCO moves by a word
   * - 107
     - control
     - the JC candidates' gate enable inverted
     - as r22's 106: the candidate register holds its input for the frame
       after a commit
