=============
Design review
=============

The block plan was reviewed against the block specification before design
work began. Each finding was shown with a concrete case, worked step by step
through the plan, and the plan was then fixed. A row's status becomes closed
when the test or run that covers it passes. The statuses below follow the
bench and the sign-off run on the routed layout of r11. A second reading of
the plan, made after RTL freeze, found the cases R15 to R19. Each got a
directed test or check, run on the design as it stood before any change.
R20 and R21 cover the channel tags past the channel contexts and a restart
under back-pressure, and R22 covers runs from random register values.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 25 25 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - With R fed by accepted bytes alone, n·Cm equals the store content at
       each boundary, at most 512n bytes. A greedy client on one slot gets
       Cm = 0 and then 512 forever (3.4% fill), and a constant-rate client
       overflows in its first period.
     - serious
     - R also adds a gain times the fill error, Cm = min(Pserver, floor(R/n)),
       the count window closes before the JC frame, and a channel starts from
       ``NOMINAL_CM``.
     - Bench runs ``test=workload`` (Cm = Pserver on every channel from
       reset) and ``test=constant_rate`` (settles at half fill without
       overflow).
     - closed
   * - R2
     - A G.709 far end on slots 0 and 1 with Cm = 15,231 puts data in column
       25, which the extractor took as stuff. JC were read from the lowest
       slot, and an all-zero JC passes CRC-8.
     - serious
     - Slots interleaved by byte, one byte of each owned slot in every GMP
       word, and JC read only in the frame of the channel's highest slot.
     - ``test=columns``, against a column table from ITU-T G.709 Annex D for
       channels of 2 and 3 slots, with all-zero overhead in the other frames.
     - closed
   * - R3
     - A channel on all eight slots needs one staging entry a cycle. Three
       entries per channel against a prefetch loop of about seven cycles give
       it 0.43, so it sends bytes that it does not have.
     - serious
     - Staging belongs to slots, three entries each, served in turn. A slot
       uses at most two bytes a word.
     - ``test=all_slots`` and ``test=workload``, with valid on every cycle for
       a whole row.
     - closed
   * - R4
     - The throughput figure counted line words, so it read 100 with every
       word stuffed. It also counted the start-up period and the standing
       store fill.
     - serious
     - Client data bytes over 16 times the valid words, in the worse
       direction, over whole multiframes after the loops settle, with stuff
       excluded.
     - ``test=workload``, its figure and its stated settling rule.
     - closed
   * - R5
     - A ring write during ``rst_n`` got no answer and was performed after the
       reset. A toggle handshake replayed a finished request, and
       ``ring_rst_n`` alone made a phantom request.
     - serious
     - ``rst_n`` is synchronized onto ``ring_clk`` with immediate assertion,
       a request during a core reset is answered with status 1, and either
       reset clears both halves of a four-phase handshake.
     - ``test=core_reset`` and ``test=ring_reset``, with requests in the last
       ring cycle before each reset and the first after each release.
     - closed
   * - R6
     - ``client_out_ready`` held low for about 225 cycles fills every demap
       region, and a client that stops at a period start empties a mapper
       region within 3 us while the distributor goes on reading. The
       one-entry gap was only asserted.
     - serious
     - A fill check on every pointer pair, with drop, skip and send-zero
       outcomes and a counter for each.
     - ``test=backpressure`` and ``test=client_stop``, and the store's gap
       assertion.
     - closed
   * - R7
     - Adding slot 4 to a channel on slot 0 with Cm = 15,000 sent 30,000
       bytes from about 15,000, and the read pointer ran through unwritten
       entries.
     - serious
     - The map is pending until a boundary, Cm is computed with the pending
       slot count, the map switches one boundary later in both directions,
       and the changed channels restart.
     - ``test=map_change``, which adds and removes a slot in traffic and
       checks that the other channels lose nothing.
     - closed
   * - R8
     - Holding ``scan_en`` at 0 in ``func`` and 1 in ``shift`` is refused by
       sign-off, and the fall of ``scan_en`` before capture was never timed.
     - serious
     - In ``shift`` only ``test_mode`` is held. ``scan_en`` is timed with its
       18 ns budget and gets a buffer tree.
     - The early sign-off run in CI and the full sign-off in ``shift`` mode.
     - closed, sign-off's slack check passes in ``shift`` at all three
       corners on the routed layout (r11)
   * - R9
     - At about 29,000 cells (0.58 to 0.89 mm²) the middle, 839 um by the
       outline's height, would run at 70 to 76% before the clock tree and
       repair and 87 to 98% after, against about 68% that routes on this kit.
     - serious
     - A region budget with the store-side logic in the gaps between the SRAM
       pairs, about 55% in the middle and 60% in the gaps.
     - The floorplan check's region density report at placement.
     - closed at placement
   * - R10
     - The SRAM hold figures came from the tables' smallest slews. At real
       slews each input needs about 0.72 ns of delay at slow and 0.30 ns at
       fast.
     - minor
     - Hold is repaired at both corners, with room for two delay cells on
       each input in the pair channels.
     - Hold at slow and fast after the clock tree (full sign-off).
     - closed, sign-off's slack check passes hold in both modes at the
       slow, typical and fast corners on the routed layout (r11)
   * - R11
     - The SRAM read path has about 1.1 ns of margin, which no RTL change
       widens, and a macro clocked 150 ps late takes 14% of it.
     - minor
     - Each SRAM clock pin is within 0.3 ns of its read registers and never
       later than them.
     - Paths from the SRAM clock pins after the clock tree.
     - closed, every SRAM clock pin 0.161 to 0.256 ns ahead of its
       earliest read register at slow after the tree, and sign-off's slack
       check passes on the routed layout (r11)
   * - R12
     - ``VDD!`` covers only the 47 um at each macro's pin edge, so a core
       Metal5 pitch of 75.6 um crosses it only about 59% of the time.
     - minor
     - A macro grid whose straps are placed by script in each supply band.
     - Sign-off's macros and grid checks.
     - closed, both pass on the routed layout (r11)
   * - R13
     - The finding asked for a block share of the 3% IR drop limit.
     - minor
     - None. The specification gives the block 3% per rail, and the block is
       one level. The grid lays its Metal5 straps between rails, since a
       strap over a rail left that rail fed from one stack (8.8% in r10).
     - Sign-off's ir check with the chip's TopMetal2 crossings as sources.
     - closed, 0.34% on VDD and 0.33% on VSS (r11)
   * - R14
     - Sign-off's utilisation_pct counts the SRAMs and reads about 65% where
       the plan's 44% excludes them.
     - minor
     - Documents give both figures, and the project's own script measures the
       44%.
     - The floorplan check script reports the project's utilization, and
       sign-off reports utilisation_pct.
     - closed
   * - R15
     - A client at full rate on one slot with the store above half fill and
       gain 1/4 adds e >>> G to R at every close while Cm is held at Pserver,
       and R carried the excess up to Pserver·n. In the Cm generator's
       testbench, after the client slowed by 1%, Cm stayed at Pserver for 69
       periods (72 on 2, 4 and 8 slots). The region was empty in nearly all
       of them, and the distributor then sends zero bytes as client data.
     - serious
     - A clamped Cm carries at most n − 1 of R (interface specification, Cm).
       The lower clamp is kept, so a stopped client below half fill gets
       Cm = 0.
     - ``make cm-check``, a testbench of the Cm generator on 1, 2, 4 and 8
       slots that checks every sent Cm against the rule, Cm below Pserver
       within two periods of the slowdown, and Cm = 0 for a stopped client.
       It failed on the design before the fix, and ``make cm-check-bad``
       requires it to fail on a copy with the old carry.
     - closed
   * - R16
     - The JC sideband was valid only on the frame strobe word. A G.709
       framer sends JC1 of frame s before row 1 of frame s, so JC that come
       with its first word are too late, and on receive it has JC3 of frame s
       only after row 3. An extractor that reads at the strobe takes frame
       s−1's block, which passes CRC-8 (another slot's Cm, or zeros read as
       Cm = 0). A bench that looped the sideband back passed either way.
     - serious
     - Every transmit word carries a JC block, which changes to the next
       frame's on word 714 (the first of row 4), and the receive side reads
       frame s's block on its word 714 only.
     - Every bench run. The bench's framer takes JC1 to JC3 from
       ``line_tx_oh`` before rows 1 to 3, shows them on ``line_rx_oh`` from
       word 714 with frame s−1's block before it, and checks ``line_tx_oh``
       on every word. All eleven runs failed on the design before the change
       (``test=jc_errors`` read channel 0's Cm as 1,234 from frame 0's
       block at the strobe of frame 1).
     - closed in the bench
   * - R17
     - Cm is carried as a plain count with II and DI at 0. ITU-T G.709
       Annex D sends a change of 1 or 2 as the previous Cm with a fixed set
       of bits inverted and II or DI set, under a good CRC-8, and a larger
       change as the new value with II and DI at 1. The extractor takes an
       inverted pattern as a count, so behind another vendor's far end a
       channel runs a wrong Cm for the whole next period. A loopback bench
       passes.
     - serious
     - The coding and the sink process of Annex D, clause D.3, are built
       with the four 14-bit inversion patterns taken from registers, which
       the chip's software loads from the Recommendation's Table D.2. The
       table was not read for this design, and the testbenches use the
       project's own patterns (section Cm coding below).
     - ``make jc-increment``, a testbench of the JC check and the JC
       insertion against the model. It failed on the design before the
       change (14,000 with II set read as 7,194) and passes after it.
     - closed on the RTL
   * - R18
     - The ring handshake read a core-in-reset flag that ``rst_n`` sets
       asynchronously. A reset that falls between ``ring_clk`` edges could
       reach the state flop and the request flop in different cycles, leave
       the request raised with the handshake idle, and hang the ring. RTL
       simulation, timing analysis and the crossing check do not show it.
       The other way, the core half already read ``ring_rst_n`` only through
       a two-flop synchronizer and takes a request only once it has seen it
       low, so it was not affected.
     - serious
     - The caught flag passes two more ``ring_clk`` flip-flops before the
       handshake reads it (interface specification, Resets).
     - ``make ring-reset``, a testbench of the ring slave that requires the
       flag to change only at ``ring_clk`` edges with the core reset at 1,
       17.3 and 39 ns into the cycle. It failed at all three on the design
       before the change, and ``make ring-reset-bad`` requires it to fail on
       a copy that reads the caught flag directly.
     - closed, and sign-off's crossings check passes (r11)
   * - R19
     - A request in the handshake when ``rst_n`` falls had no stated reply,
       and the ring has no cancel, so a silent drop would hang the master.
     - serious
     - None needed. The interface specification already answered a
       withdrawn request with status 1, and now says exactly once, unless
       the core acknowledged it before the ring side saw the reset.
     - ``test=core_reset``, with a read whose request has crossed to the core
       when the reset starts: one response, status 1, no data, and no
       response or replay after. It passed on the design before and after
       the change of R18.
     - closed
   * - R20
     - With ``CHANNELS`` at 6, the 3-bit client tag and the channel field of
       the slot map can name channels 6 and 7. The outcome of such a word or
       slot was stated in one line, and no test presented either. Synthesis
       also warned of 11 reads that could pass the end of 6-entry arrays in
       clock recovery and the egress (SV-276). Their selects were binary
       round-robin counts and the granted tag, 3 bits wide, whose codes 6
       and 7 name no context. No select reaches them in operation, but the
       netlist leaves such a read free, so a proof against another netlist
       can fail there.
     - minor
     - The interface specification states the outcome under Client buses
       and Slot map. A tag of 6 or 7 is never accepted. A slot mapped to 6
       or 7 reads back as written and is otherwise unallocated, and a write
       that changes only such slots is not taken. The round-robin selects of
       clock recovery and of the egress fill are one-hot rings, and the reads
       at the grant and at the gathered tag go through the channel loop, so
       no read can name a missing context. Synthesis shows no SV-276.
     - ``test=backpressure`` offers words tagged 6 and 7 in a third of the
       cycles (about 10,700, 5,600 of them while a channel is ready).
       ``test=registers`` maps slots 6 and 7 to channels 6 and 7, receives
       random bytes in free slots, checks every counter and checks that a
       later write of those slots alone is not taken. ``test=all_slots``
       moves slot 0 from channel 5 to channel 6. The runs fail on copies of
       the design that alias tags 6 and 7 onto channels 0 and 1, or that keep
       such a slot in the taken map.
     - closed
   * - R21
     - The bound of six old-stream words at a receive restart and the
       valid/ready rule were never checked with ``client_out_ready`` low, and
       the bench exempted a restarting channel's held output word.
     - minor
     - None needed in the design. A held word stays through the restart,
       which the interface specification now says, and the exemption is
       removed from the bench.
     - ``test=all_slots`` holds ``client_out_ready`` low from 60 cycles
       before channel 5's receive restart to 8 cycles after it. Three old
       words wait in the output stages and are then delivered, and 70 NCO
       requests are dropped. The run fails on a copy of the design that
       withdraws a held word at a restart, on one whose egress ignores the
       restart, and on a copy of the bench with the bound lowered to two.
     - closed
   * - R22
     - The bench had only run from registers at zero. From the simulator's
       random start values, 17 of 192 runs failed (12 tests, seeds 1 to 8,
       from zeros and from random values). ``test=registers`` at seed 1 read
       ``RX_CM[0]`` as 0x3caf after the reset. ``DEMAP_EMPTY`` counted
       skipped NCO requests in four tests at seeds 3 and 5 and in three more
       at seed 5 (``DEMAP_EMPTY[4]`` = 8 in ``test=workload`` at seed 3).
       The simulator applies an asynchronous reset only on its falling edge.
       Where ``u_core_reset`` started at 0, the core reset never fell, and the
       flops on gated clocks kept their start values: the received Cm of the
       JC check, the contexts of clock recovery and the counters. The
       directed case of ``test=map_change``, a word of a changed channel
       accepted in the two cycles before its restart, also depended on the
       seed. It was missed at seed 4 from zeros and at seed 7 from random
       values, and the gate-level run of the ΣCnD revision missed it at
       seed 3.
     - minor
     - None in the design, because every one of these flops has an
       asynchronous reset, which clears it in silicon with no edge. The
       bench releases each reset pin for two edges of its clock after the
       first assertion, which sets the synchronizer, and asserts it again
       before the domain sees a third edge. In ``test=map_change`` the
       clients of the changing channels pause for the last 64 words of the
       period before their restart, so the mapper store has room in the two
       cycles before it.
     - ``test=client_stop`` at seed 5, ``test=map_change`` at seed 3 and
       ``test=registers`` at seed 3 run from random values in both
       revisions' sign-off configurations. All 192 runs pass. The three runs
       fail on a copy of the bench without the release and second assertion,
       and ``test=map_change`` at seed 6 from zeros fails on a copy without
       the pause. Every run of ``test=map_change`` accepts two such words.
     - closed


ΣCnD revision
=============

The new sections of the specification for the ΣCnD revision were read in the
same way, each case worked through the rules as written, and the sections
were fixed. The statuses follow the bench runs of the revision's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 25 25 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - C1
     - The read phase run used n = 6 at 72,003 bytes a period. B is then
       72,000 or 72,016 bytes, so R only takes 0, 2 and 4, and a cycle model
       gives 15 bytes with ΣCnD and 18 with it held at 0, both under the
       goal. The figure could not show a missing or wrong ΣCnD.
     - moderate
     - The run uses channel 0 on 7 slots at 84,003.5 bytes a period (15.5
       bytes with ΣCnD against 21 without, in the cycle model), and the
       figure is stated to measure the byte-resolution detector with ΣCnD.
       ΣCnD is also checked directly.
     - ``test=read_phase``, whose figure is 24.5 bytes against the goal of
       27, and whose check of the output's lead over the line fails with
       ΣCnD held at 0 in the detector (moved 3.05 bytes) or negated (6.09).
       The figure alone reads 21.4 bytes with ΣCnD held at 0, so it is not
       the check of ΣCnD. Every run also compares JC4 to JC6 with the model
       on every frame, and in loopback each receive boundary's ΣCnD with the
       one the transmit side made current.
     - closed in the bench
   * - C2
     - The three terms of the detector could be sampled up to 4 cycles
       apart. At 0.50001 words a cycle the error then gains a 16-byte square
       wave that depends on the sampling offset, and the loop follows it.
     - moderate
     - The −16 of an overflow and the NCO phase are taken at the same edge,
       and only the data-side counts lag, by L = 1 cycle, which the model
       copies.
     - ``make dpll-check``, a testbench of the revision's clock recovery
       with no data counted, ΣCnD 3 on 7 slots and the NCO increment held at
       0.50001 words a cycle for 110,000 cycles, so that the overflows drift
       through every sampling offset. The detector's error less the bytes
       that the NCO has read spans 0.9998 bytes over 18,322 visits.
       ``make dpll-check-bad`` requires it to fail on a copy that takes the
       phase one edge ahead of the fill (17.0 bytes). The base revision's
       error has no NCO term, so the run is not made there.
     - closed
   * - C3
     - The figure was defined on the NCO's count and phase, which a netlist
       run cannot see. At the port it reads up to one NCO increment higher,
       and the run existed only in the revision's bench.
     - moderate
     - φ_k is taken at the ``client_out`` transfers of channel 0, the
       prediction includes the port's jitter, and the base bench runs the
       same test with no register of the revision.
     - ``test=read_phase`` on the RTL of both revisions, printing 28.8 bytes
       on the base and 24.5 on the ΣCnD revision. The sign-off command's
       gate-level check runs every bench run, this one included, on the
       synthesized and the final netlist from three random starts and from
       all ones. In the release run of 1.0 all eight netlist runs of the
       revision printed 24.5 bytes and those of the base 28.8, the RTL's
       figures (``gatesim/final/run.test=read_phase.seed1.log`` and its
       siblings in each revision's sign-off folder).
     - closed
   * - C4
     - The start and dry rules ran "on the fill in whole words" without
       naming it. With n = 6 after 15 GMP words floor(F_c/16) is 5 words
       while the store's count is 0, so two builds start up to 80 bytes
       apart.
     - moderate
     - The rules keep the base revision's quantity, the store's count of
       complete entries of the lowest slot times n, less the words taken.
       The specification now gives the start level of 14·n words and the dry
       rule with the output bus, and the revision's section refers to them.
     - ``test=ring_reset`` on both revisions starts channel 5 on slots 0 to
       5 (n = 6) at Pserver. After 15 data GMP words no word has left and
       ``DEMAP_EMPTY[5]`` reads 0. The first transfer comes at cycle 23,150,
       as the model predicts from the word that completes the 14th entry
       (cycle 23,122), the round robin of clock recovery and a fixed latency
       taken from the RTL, and ``DEMAP_EMPTY[5]`` then reads 0 (model 0).
       A base copy that starts one entry early and a revision copy whose
       start rule takes floor(F_c/16) both transfer at cycle 23,144 and
       fail.
     - closed
   * - C5
     - The row for a good CRC-8 with a failed CRC-5 pairs the new Cm with
       the ΣCnD of an earlier close, which the stated reason forbids.
     - minor
     - The row and the reason say that the held ΣCnD is used with the new
       Cm, with an error of at most n − 1 bytes for each failed period, and
       that consecutive failures keep the last good value and count each.
     - ``test=jc_errors``, with a CRC-5 error together with a CRC-8 error,
       and CRC-5 errors alone in two consecutive periods after a good block
       with ΣCnD 1. ``RX_CND`` must hold 1 and ``CND_ERRORS`` read 2. The
       run fails on copies that do not count a CRC-5 error or that take the
       count despite it.
     - closed
   * - C6
     - "``REVISION`` at 0x0002" read as an address or a value, and
       "addresses from 0x40" also covered 0x58 and above.
     - minor
     - The register table gives the value of ``REVISION`` in each revision,
       and the text gives 0x40 to 0x57 as the revision's range, with 0x5C to
       0xFF unmapped in both (0x58 to 0x5B hold the Cm coding's patterns).
     - ``test=registers`` on both revisions, which reads every address of
       0x40 to 0x57 in the revision and writes 0x5C.
     - closed
   * - C7
     - The receive clamp did not say which n. With a map change from 7 slots
       to 3 and a far end that sends ΣCnD 3 in a nominal period, one build
       clamps to 2 and another to 6 or forces 0. Whether a clamp counts was
       not said.
     - minor
     - n is that of the receive next-period map of the frame, a changed
       channel's current ΣCnD is 0 at B2 and B3, and a clamp is not counted.
     - ``test=columns``, whose far end sends 0x2A5 on 3 slots (read as 2)
       and 1 on 2 slots, with ``RX_CND`` at 0 at B3 and the clamped values
       after it. The revision's ``test=read_phase`` then moves channel 0
       from 7 slots to 3, and the line gives it ΣCnD 3 in the blocks of
       B1 and B2 and 6 in the first block after B3. ``RX_CND`` reads 0 at
       B2 and B3 and 2 from B4, and ``CND_ERRORS`` stays 0. The run fails
       on a copy of the design without the clamp.
     - closed
   * - C8
     - The plan did not say whether "near 48%" was the synthesized or the
       placed utilization (47.3% and about 50%).
     - minor
     - The plan names the project's utilization of the synthesized scan
       netlist and reports the placed figure of the floorplan check beside
       it.
     - The floorplan check on the revision's placed database (run r14):
       48.3% placed, middle 50.2%, both within their limits.
     - closed

Cm coding
=========

The subsection on the Cm coding, the receive sink process and the register
writes was read in the same way, with cases worked on the example patterns
0x2AAA, 0x1999, 0x1555 and 0x2666, and the specification was fixed before the
RTL was written. The unit testbench ``make jc-increment`` runs the JC check
and the JC insertion against the model's sink and coding. Before the change it
failed on the design as it stood:

.. code-block:: text

   JC_INCREMENT FAIL: increment from Cm 14000 read as Cm 7194, a change of -6806 where 1 to 2 is signalled
   JC_INCREMENT FAIL: decrement from Cm 7194 read as Cm 2383, a change of -4811 where -2 to -1 is signalled
   JC_INCREMENT FAIL: 2 errors

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 25 25 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - D1
     - The CRC-8 error rule compared JC1 and JC2 byte by byte with the five
       blocks of k = 0, ±1 and ±2, but a synchronized source also sends new
       values. With N = 1000 and a new value of 1016 (0F E3 6B) hit in JC3
       only, JC1 equals the k = 0 block's and JC2 none, so N stays 1000 while
       the count shows synchronized. A flipped DI bit on the Cm of 0 at a
       channel start gives N + 1 the same way.
     - serious
     - A failed block is taken only if JC1 to JC3 lie within one bit of
       exactly one expected block. The code has minimum distance 4, so a
       single bit error never brings a new value within one bit of another
       block. The JC check corrects through the CRC-8 syndrome.
     - ``make jc-increment``: a new value of +8 that keeps JC1 of the
       unchanged block, hit in JC3 (hunt), and +1 steps with DI, JC1 or JC3
       flipped (mended). ``test=jc_errors`` mends an unchanged Cm with a JC1
       or a JC3 bit flipped, and ``test=columns`` a +1 with DI flipped and a
       −2 with a JC3 bit flipped.
     - closed
   * - D2
     - The text did not say when held candidates are cleared. Kept over a
       block discarded in hunt, a stale candidate (2495 next to 14991) matched
       a later −2 block, and the count synchronized to 2493 while the source
       sent 14987.
     - serious
     - Held candidates serve only the channel's next block. Every other
       outcome, a discarded block and a channel start clear them.
     - ``make jc-increment``, case "candidates dropped with a discarded
       block". A JC check that keeps the candidates over the discard
       synchronizes to 14093 there and fails the case.
     - closed
   * - D3
     - The hunt at a channel start was tied to "the boundary where its
       current Cm becomes 0". With the block of Cm 0 lost, the count goes to
       hunt with N = 15232, the current Cm never becomes 0, and the all-stuff
       period is demapped as data.
     - moderate
     - The start puts the count in hunt with N = 0 at B1, the first receive
       boundary after the take, whatever N held, as the JC check already
       cleared the next Cm there.
     - ``make jc-increment``, case "start with the block of Cm 0 lost" (Cm 0
       and hunt at the boundary after the lost block).
     - closed
   * - D4
     - A pattern set takes four writes, so a window close can copy a mixed
       set. With P(+1) = P(+2) for a period, +1 and +2 from 14990 are the same
       block, and a far end with the old set reads 14992 for 14991 and stays
       synchronized. The text said such blocks only put the count in hunt.
     - moderate
     - The patterns are changed only while ``JC_CODING.enable`` is 0 at both
       ends, so that every change goes out as a new value, and the text says
       that a far end with another set can read a wrong k. No RTL change.
     - ``make jc-increment``: a pattern written in mid-traffic decodes from
       the next boundary on receive and codes from the next close on
       transmit. The procedure itself is software's and is not run.
     - closed in the specification
   * - D5
     - One enable served both directions, and a receive side with the coding
       disabled put every block with II not equal to DI in hunt. Two chips
       whose software sets the enable 10 periods apart lose every ±1 and ±2
       change in between.
     - moderate
     - ``JC_CODING.enable`` controls the transmit coding alone. The receive
       side always decodes with its copy of the patterns, so both ends load
       the patterns first and enable transmit in any order.
     - ``test=columns``: the far end codes +1, −2, +2 and −1 with the test
       patterns while the block's transmit coding is disabled, and
       ``RX_CM``, the data and ``JC_STATUS`` follow the model.
     - closed
   * - D6
     - The text said every pattern differs from 0, which the registers do
       not ensure (they reset to 0). With all patterns at 0 and the coding
       enabled, every ±1 and ±2 change puts the count in hunt.
     - moderate
     - The four patterns must differ from each other and from 0, and the
       block does not check them. The byte-wise case of the old error rule
       is gone with D1.
     - The test patterns of the testbenches meet the rule. A degenerate set
       is not run.
     - closed in the specification
   * - D7
     - Two held candidates can be equal with distinct patterns (P(+1) =
       0x2AAA and P(+2) = 0x2AAB give 14992 twice for +1 to 14992). A build
       that counts entries never synchronizes on the −1 block that follows.
     - minor
     - Candidates of equal value count as one.
     - ``make jc-increment``, case "equal candidates count as one", with
       P(+2) one bit off P(+1). A JC check that counts both entries stays in
       hunt and fails the case.
     - closed
   * - D8
     - "The period whose Cm that close computes" could name the period whose
       JC carry the Cm or the one whose data use it, one period apart for a
       mid-traffic write.
     - minor
     - The copy codes the blocks that carry the close's Cm, the JC of frames
       0 to 7 of the next period, sent from word 714 of frame 7.
     - Every run checks each block on ``line_tx`` against the model, which
       copies at the close. ``make jc-increment`` writes a pattern between
       closes.
     - closed
   * - D9
     - The text said the first nominal Cm after a start always goes out as a
       new value. A ``NOMINAL_CM[c]`` of 2 goes out as +2 from 0.
     - minor
     - The text says so. A count that took the block of Cm 0 decodes the +2,
       so no RTL change is needed. A count whose block of Cm 0 was lost reads
       the nominal Cm a period late, as after any lost block in hunt.
     - ``make jc-increment``, cases "nominal Cm of 2 after a lost block" and
       "unchanged nominal Cm", and the transmit case "from 0 at a start".
     - closed
   * - D10
     - R named both the coding base and the Cm generator's residue in the
       next section. A build that cleared the coding base where the Cm rule
       sets R to 0 would send the later nominal blocks as new values.
     - minor
     - The coding base is named Cprev.
     - Every run checks each block against the model's coding after the Cm
       of the block's own period.
     - closed
   * - D11
     - ``JC_STATUS`` gave a reset value of 0x003F, while the bits say one per
       channel below ``CHANNELS``.
     - minor
     - The reset value is bits ``CHANNELS`` − 1 to 0 set, 0x003F with the
       6 channels built.
     - ``test=registers`` reads ``JC_STATUS`` after reset with one bit for
       each channel context found.
     - closed
   * - D12
     - The text did not say how N + k or a candidate behaves outside 0 to
       2^14 − 1 (N = 0 with a −1 block).
     - minor
     - Both are taken modulo 2^14, as the field holds 14 bits, and N is then
       clamped to Pserver.
     - ``make jc-increment``, cases "hunt synchronizes on −1 from 0",
       "−2 from 0" and "−1 from 0", each read as Pserver by the JC check and
       the model's sink. On a copy of the JC check without the clamp the
       three cases fail (16383, 16382 and 16383).
     - closed

Power and area recovery
=======================

The clock gating of release 1.2 was checked against release 1.1's RTL before
layout, in both revisions, on the RTL of commit e591ad8, which still had the
stores' registers gated and clock recovery counting the slots itself (P2 and
P3 below changed both later). The locked testbench ran in lockstep with a
release 1.1 copy, comparing every output every cycle: 12 tests in each
revision from four seeds, three of them from random register values, gave no
mismatch. A second lockstep bench without the model drove gaps of 3% and 30%,
irregular frame and multiframe strobes, random slot maps, gains, Cm and coding
writes, overhead bit errors and core resets, 150,000 cycles a run, 12 runs a
revision, with no mismatch. Both benches caught a planted fault (the transmit
next-period constants loaded one cycle short). The equivalence checker proved
the map controls, both prefetchers, the JC insertion, the Cm generator and
clock recovery equal to release 1.1 from reset, the JC check with its new
strobe output left out, and the decision loops, the distributor and the
egress under the conditions that P1 names. It gave no answer on the
extractor, the ingress and the whole block, and the compactor and the stores
were not tried, so the lockstep runs are their only cover. The cases below came up in that check and
in the layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 25 25 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - P1
     - Several gated groups rely on when their source changes, which the
       module itself does not see. A decision loop that gets a multiframe
       word in the first cycle after reset with a Cm other than 0 on its
       input copies Pserver into its period constant where release 1.1
       copied 0. At the top this cannot happen, because the word flags and
       the Cm sources leave reset at 0.
     - minor
     - Assertions hold each caller to its condition: the decision's inputs
       change only with ``next_load`` (and its settled-constants assertion
       covers 2Cm too), the transmit Cm only after the boundary pulse, and
       the map copies of the compactor, egress and ingress only with their
       strobes. Synthesis is unchanged by them.
     - Every testbench run, in both revisions. A copy whose transmit
       ``next_load`` misses the cycle after 2Cm changes fails
       ``test=jc_errors`` on the decision's change assertion.
     - closed
   * - P2
     - With the stores' input and read data registers behind gates, the RTL
       testbench passed but the workload on the final netlist, simulated
       without cell delays, sent zeros in data positions from the first data
       period (run r20a).
     - serious
     - The stores' registers stay on the free clock. The failing register
       was not traced.
     - The sign-off command's workload on the final netlists of r20b, r22,
       r24 and r25, and gatesim on r22.
     - closed
   * - P3
     - The map copy behind its gate clocks the start of release 1.1's worst
       path, the count of a channel's slots in clock recovery, 0.14 ns
       later: -0.084 ns in the ΣCnD layout r21.
     - serious
     - The extractor counts the slots ahead of its map copy, and clock
       recovery takes the count.
     - The flow's slack after the ECO stage (r23 to r25) and the sign-off
       slack of r22.
     - closed
   * - P4
     - Global placement left a map register of no region with its centre
       6 um inside the west gap fence, and the floorplan check failed at
       global placement in CI.
     - minor
     - The global placement stage moves such a cell out across the fence's
       nearest edge.
     - ``make check-floorplan`` in CI on the globally placed layout.
     - closed
