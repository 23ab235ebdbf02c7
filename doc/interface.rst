================================
Sado-GMP interface specification
================================

``sado_gmp`` takes client words of up to six channels on a 128-bit bus, maps
them with GMP into the transmit OPU2 payload stream of the ODU2 framer, and
demaps the receive stream back onto a second client bus, paced by clock
recovery. A register ring on its own clock sets the slot map and reads the
status, and a 144-bit FEC bus passes through the block in two register stages.
The client, line and pass-through ports are on ``clk`` and the ring ports on
``ring_clk``, each sampled and driven at the rising edge. GMP follows ITU-T
Recommendation G.709, Interfaces for the optical transport network, Annex D
(Generic mapping procedure principles).

In this document c is a channel tag, s a slot (0 to 7), n the number of slots
of a channel, and Pserver = 15,232. ``CHANNELS`` is the
number of channel contexts, 6 in this block (the parameter accepts 6 to 8).
Tags 6 and 7 are never accepted. Byte k of every 128-bit word is bits 8k+7 to 8k,
and byte 0 is first in time.


Ports
=====

The budget is the external delay at the port, taken from the mean clock
arrival at the port registers. Every input is driven by ``sg13g2_buf_4``.
Outputs drive 10 fF on the line ports, 50 fF on ``pass_out`` and 20 fF on the
others. In ``shift`` every port has an 18 ns budget on the tester's 40 ns
clocks.

==========================  ===  =====  ============  ============  ==========
Port                        Dir  Width  Clock         Edge          Budget
==========================  ===  =====  ============  ============  ==========
**Client input**
``client_in_valid``         in   1      ``clk``       north, west   2.9 ns
``client_in_chan``          in   3      ``clk``       north, west   2.9 ns
``client_in_data``          in   128    ``clk``       north, west   2.9 ns
``client_in_ready``         out  8      ``clk``       north, west   2.9 ns
**Client output**
``client_out_valid``        out  1      ``clk``       north, east   2.9 ns
``client_out_chan``         out  3      ``clk``       north, east   2.9 ns
``client_out_data``         out  128    ``clk``       north, east   2.9 ns
``client_out_ready``        in   1      ``clk``       north, east   2.9 ns
**Line transmit**
``line_tx_valid``           in   1      ``clk``       south, west   2.6 ns
``line_tx_frame``           in   1      ``clk``       south, west   2.6 ns
``line_tx_mframe``          in   1      ``clk``       south, west   2.6 ns
``line_tx_data``            out  128    ``clk``       south, west   2.6 ns
``line_tx_oh``              out  48     ``clk``       south, west   2.6 ns
**Line receive**
``line_rx_valid``           in   1      ``clk``       south, east   2.6 ns
``line_rx_frame``           in   1      ``clk``       south, east   2.6 ns
``line_rx_mframe``          in   1      ``clk``       south, east   2.6 ns
``line_rx_data``            in   128    ``clk``       south, east   2.6 ns
``line_rx_oh``              in   48     ``clk``       south, east   2.6 ns
**Pass-through**
``pass_in``                 in   144    ``clk``       west          3.6 ns
``pass_out``                out  144    ``clk``       east          3.6 ns
**Ring**
``ring_in_valid``           in   1      ``ring_clk``  west          18 ns
``ring_in_data``            in   16     ``ring_clk``  west          18 ns
``ring_out_valid``          out  1      ``ring_clk``  west          18 ns
``ring_out_data``           out  16     ``ring_clk``  west          18 ns
**Clocks and resets**
``clk``                     in   1      clock         west
``ring_clk``                in   1      clock         west
``rst_n``                   in   1      async         west
``ring_rst_n``              in   1      async         west
**Scan**
``scan_en``                 in   1      both          west          18 ns
``test_mode``               in   1      none          west          constant
``scan_in``                 in   8      see below     west          18 ns
``scan_out``                out  8      see below     west          18 ns
==========================  ===  =====  ============  ============  ==========

"North, west" is the west half of the north edge's span over the middle of the
outline, and so on. Bit 7 of ``scan_in`` and ``scan_out`` belongs to the chain
on ``ring_clk`` and bits 6 to 0 to the chains on ``clk``. ``test_mode`` is 0 in
``func`` and 1 in ``shift``. ``scan_en`` is 0 in ``func`` and 1 while shifting.

==================  =====
Interface           Ports
==================  =====
Client input        140
Client output       133
Line transmit       179
Line receive        179
Pass-through        288
Ring                34
Clocks and resets   4
Scan                18
Total               975
==================  =====

Both revisions have these 975 ports. ``pass_out`` is ``pass_in`` delayed by
exactly two ``clk`` cycles, in every state of the block, reset included.


Line format
===========

Both line streams carry the OPU2 payload area in words of 16 bytes. A word
counts only when its ``valid`` is 1, and words with ``valid`` at 0 carry
nothing. A stream may be valid in any pattern, up to every cycle. An OTU2 line
at 137.5 MHz is valid on about 57% of the cycles. The loops' settled figures
(no event counter moving, Client buses, Output; S staying 0 for a client in
bursts, Cm) hold for a line whose valid words stay within 16 of a constant
rate, as a framer's stream does, and for a client whose words stay within 12
entries a slot of a constant rate. Other patterns are carried by the same
rules, but the mapper store can then run empty (``MAP_EMPTY[c]`` counts), and
two held windows in a row at a crest of the fill give Pserver for a period. A frame is 952 valid words,
and a multiframe of 8 frames (7616 valid words) is one GMP period. ``*_frame``
is 1 with ``valid`` on the first word of each frame, and ``*_mframe`` is 1 with
``valid`` and ``*_frame`` on the first word of frame 0. The frame index f (0 to
7) counts frame strobes from the ``mframe`` strobe, and the word index w (0 to
951) counts the valid words of a frame from its strobe word. The block assumes
this format and does not check it. After a core reset, no window close or
multiframe boundary occurs before the first ``mframe`` strobe.

The multiframe boundary is the ``mframe`` word itself, which is the first word
of the new period. The window close is the first word of frame 7 (the word with
the frame strobe and f = 7).

Slots and GMP words
-------------------

Byte k of a line word belongs to slot k mod 8. The slot map gives each slot to
a channel or leaves it unallocated. A channel with n slots ranks them
r = 0 to n−1 by increasing slot index.

The valid words of a period are numbered t = 0 to 7615 from the ``mframe``
word. Word t carries GMP word j = 2t+1 of every channel in half 0 (bytes 0 to
7) and GMP word j = 2t+2 in half 1 (bytes 8 to 15). A GMP word of a channel is
the bytes at positions s + 8h of half h for every slot s of the channel. GMP
word j is data when (j·Cm) mod Pserver < Cm, where Cm is the channel's current
value, and stuff otherwise. With Cm = Pserver every GMP word is data, and with
Cm = 0 none is.

Client bytes
------------

The bytes of a channel's client stream are numbered i = 0, 1, 2 and so on from
the channel's start, and byte b of the channel's k-th client word is stream
byte 16k + b. Stream byte i is carried by the slot of rank i mod n. Each data
GMP word takes the next byte of every slot of the channel, so it carries n
consecutive stream bytes, the lowest rank's first. For example, a channel on
slots 2 and 5 at Cm = Pserver sends stream bytes 0 and 1 in bytes 2 and 5 of
word 0, bytes 2 and 3 in bytes 10 and 13 of word 0, and bytes 4 and 5 in bytes
2 and 5 of word 1.

Stuff bytes, bytes of unallocated slots and data positions that the mapper
store cannot fill are sent as 0x00.

Accepted bytes reach the mapper store in whole entries of 16 bytes a slot, so
up to 15 bytes a slot can wait in the ingress, and a data position whose byte
waits there is sent as 0x00. The first entry of the slot of rank r takes
16 − o of the slot's bytes, where o is the offset below, and each later entry
takes 16, so that the 16 bytes of a client word never complete entries of two
slots at once:

=====  ==============================
n      o for ranks 0 to n−1
=====  ==============================
1      0
2      0, 8
3      0, 11, 6
4      0, 4, 8, 12
5      0, 13, 10, 7, 4
6      0, 8, 3, 11, 6, 14
7      0, 7, 14, 5, 12, 3, 10
8      0, 2, 4, 6, 8, 10, 12, 14
=====  ==============================

Transmit timing
---------------

A transmit request is a cycle with ``line_tx_valid`` at 1, qualified by
``line_tx_frame`` and ``line_tx_mframe``. For a request sampled at rising edge
m, ``line_tx_data`` and ``line_tx_oh`` are driven from edge m+8 until edge m+9.
The latency is exactly 8 cycles in every case. The output that follows a cycle
with ``line_tx_valid`` at 0 has no set value and is ignored by the framer.

Receive words are taken at the rising edge where ``line_rx_valid`` is 1. There
is no backpressure on either line stream.


Justification overhead
======================

The overhead sideband carries six JC bytes:

========  ========
Byte      Bits
========  ========
JC1       47:40
JC2       39:32
JC3       31:24
JC4       23:16
JC5       15:8
JC6       7:0
========  ========

The JC of slot f is all zero unless slot f is the highest slot of a channel c
in the next-period map (see Slot map) that applies to frame f. Then JC1 to JC3
carry channel c's sent Cm:

* JC1 is C1 to C8.
* JC2 is {C9 to C14, II, DI}.
* C1 to C14, II and DI code the Cm as Cm coding below gives. A plain Cm
  puts Cm[13:6] in JC1 and Cm[5:0] in the top of JC2.
* JC3 is the CRC-8 of JC1 followed by JC2, with generator x^8 + x^3 + x^2 + 1,
  initial value 0, most significant bit first and no final inversion.
* JC4 to JC6 are 0 in the base revision and carry the channel's ΣCnD in the
  ΣCnD revision (see ΣCnD).

=======  =====  =====  =====
Cm       JC1    JC2    JC3
=======  =====  =====  =====
15,232   0xEE   0x00   0xCA
15,231   0xED   0xFC   0xE1
7,616    0x77   0x00   0x65
1        0x00   0x04   0x34
=======  =====  =====  =====

The JC of slot f travel in frame f. The framer sends JC1 of frame f before
the first payload word of row 1 of frame f and JC3 before row 3, and on
receive it has JC3 of frame f only once row 3 is in. The sideband therefore
changes on word 714, the first word of row 4:

===========  ===================================  ============================
Word w       ``line_tx_oh``                       ``line_rx_oh``
===========  ===================================  ============================
0 to 713     JC of slot f                         ignored
714          JC of slot f+1                       read as the JC of slot f
715 to 951   JC of slot f+1                       ignored
===========  ===================================  ============================

On transmit, the output word of every valid request carries the JC that the
table gives for the request's word, so the JC of slot f are held from word 714
of frame f−1 to word 713 of frame f. After frame 7 the next frame is frame 0
of the next period, and its JC carry that period's sent Cm and follow that
period's next-period map. Both are settled by word 714 of frame 7, because the
window close at the start of frame 7 takes the map and the Cm generator
finishes within about 160 cycles of it. After a core reset the sideband stays
0 until a written map is taken.

On receive, ``line_rx_oh`` is read only on word 714 of frame f, as the JC of
slot f, and the other words may carry any value, including valid JC of another
frame. For a frame whose slot is the highest slot of channel c in the receive
next-period map, JC1 to JC3 are checked and decoded as Cm coding below
gives. The JC of every other frame are not read, because an all-zero JC1 to
JC3 passes CRC-8. JC4 to JC6 are not checked in the
base revision. The next Cm from frame 7 is taken on its word 714, 238 valid
words before the multiframe boundary, which is the first word that uses it.

Cm coding
---------

JC1 and JC2 carry the Cm of a period with the increment and decrement coding
of ITU-T G.709, Interfaces for the optical transport network, Annex D, clause
D.3. The four 14-bit inversion patterns of the clause (its Table D.2) are not
built in. They are taken from ``JC_PATTERN[k]``, which the chip's software
loads from the Recommendation before it sets ``JC_CODING.enable`` (see
Registers). A pattern bit p inverts Cm[p], so C1 is bit 13 and C14 is bit 0.

In the tables below, Cprev is the Cm that the channel's previous block
carried (the Cm that the data of the block's own period use), S is the Cm that
the block carries, and P(+1), P(+2), P(−1) and P(−2) are the loaded patterns.
Cm values are 14 bits, so N + k and a candidate below are taken modulo 2^14.

Transmit
^^^^^^^^

=============  ===================  ===========  ===========
S − Cprev      C1 to C14            II           DI
=============  ===================  ===========  ===========
0              S                    0            0
+1             Cprev xor P(+1)      1            0
+2             Cprev xor P(+2)      1            0
−1             Cprev xor P(−1)      0            1
−2             Cprev xor P(−2)      0            1
other          S                    1            1
=============  ===================  ===========  ===========

With the coding disabled, C1 to C14 are S, and II and DI are both 0 when S
equals Cprev and both 1 otherwise. A sink that follows the clause reads such a
block correctly on a good CRC-8, because it accepts any block with II equal
to DI as the new value. It cannot use these blocks to mend a block whose
CRC-8 fails. After a core reset Cprev is 0 for every channel. A channel that
starts gets no special first block: its Cm of 0 at the take and
``NOMINAL_CM[c]`` at the next close are coded like any other change, so a
``NOMINAL_CM[c]`` of 1 or 2 is sent as an increment from 0 and not as a new
value.

Receive
^^^^^^^

Each channel's receive count is either synchronized or in hunt. Both states
hold N, the channel's next Cm. A core reset puts every channel in hunt with
N = 0, and a channel start puts the channel in hunt with N = 0 at B1, the
first receive boundary after the take (see Slot map), whatever N held. The
current Cm is then 0 from B2, the all-stuff period, even when the block that
carries the Cm of 0 is lost. For a block with a good CRC-8:

==============  =================  =============================================
II, DI          State              Outcome
==============  =================  =============================================
equal           either             N takes C1 to C14, synchronized
differ          synchronized       N takes N + k if C1 to C14 equal N xor P(k)
                                   for exactly one k of the block's pair, else
                                   N is kept and the count goes to hunt
differ          hunt               N is kept, and the block's two candidates
                                   (C1 to C14 xor P(k)) + k are held for the
                                   next block
==============  =================  =============================================

The pair is +1 and +2 for II = 1 and −1 and −2 for DI = 1. In hunt, a next
block with a good CRC-8 and II not equal to DI synchronizes the count if its
C1 to C14 equal X xor P(k') for exactly one held candidate X and exactly one
k' of its own pair, and N then takes X + k'. Otherwise its own candidates
replace the held ones. Candidates of equal value count as one. A block with
II equal to DI always synchronizes. Held candidates serve only the channel's
next block. Every other outcome, a discarded block and a channel start clear
them.

For a block whose CRC-8 fails, ``JC_ERRORS[c]`` counts. In hunt the block is
discarded. When synchronized, JC1 to JC3 are compared with the five blocks
that the source could have sent, one for each k of 0, +1, +2, −1 and −2 (for
k = 0, C1 to C14 equal N and II and DI are 0). If they differ in exactly one
bit from exactly one of these blocks, N takes N + k of that block. Otherwise
N is kept and the count goes to hunt. The clause compares JC1 and JC2 each
with the expected value and the patterns. Taken byte by byte, that accepts a
wrong k when a new value shares its JC1 with one of the five blocks and only
JC3 is hit (design review, Cm coding, D1), so the block compares all three
bytes. They form a code of minimum distance 4, so a single bit error never
brings a block, a new value included, within one bit of another block.

N is clamped to Pserver after each outcome. The receive side decodes with its
copy of the patterns whatever ``JC_CODING.enable`` holds, because the enable
controls the transmit side alone. The two ends can therefore load their
patterns first and then enable their transmit coding in any order without a
hit. The four patterns must differ from each other and from 0, which the
block does not check. ``JC_STATUS`` shows which channels are in hunt.

Register writes
^^^^^^^^^^^^^^^

The transmit side copies ``JC_CODING`` and ``JC_PATTERN[k]`` at each transmit
window close, and the copy codes the blocks that carry the Cm that the close
computes, which are the JC of frames 0 to 7 of the next period, sent from
word 714 of frame 7. The receive side copies the patterns at each receive
multiframe boundary, and the copy decodes every block read in the period that
the boundary starts. A write in mid-traffic therefore applies to whole periods
in each direction. A copy taken between two pattern writes holds a mixed set,
and a far end that holds another set can read a wrong k and stay
synchronized for a period. The patterns are therefore changed only while
``JC_CODING.enable`` is 0 at both ends, so that every change is sent as a new
value.

Cm
==

The Cm carried in the JC of period P is the Cm that the data of period P+1
use, in both directions. The JC of period P are those of its frames 0 to 7,
even though the JC of frame 0 are sent from word 714 of the last frame of
period P−1. On receive, the next Cm of every channel becomes its
current Cm at each receive multiframe boundary. On transmit, at each boundary
the current Cm takes the sent Cm and the sent Cm takes the value computed at
the last window close. The data of a period use the current Cm, and its JC
carry the sent Cm. ``TX_CM[c]`` and ``RX_CM[c]`` read the current Cm of each
direction.

The transmit Cm is computed by a sigma-delta per channel. Its count window runs
from one transmit window close to the next. B is the number of client bytes
accepted for the channel in the window (16 for each accepted word), and S is
the number of stuff GMP words that the channel sends in the window in cycles
in which the mapper store region of one of its slots holds 24 entries or more,
where its ready bit is 0 or falls again after each word (Client buses,
Input). A window in which such a region holds 24 entries or more in every
cycle is a held window. S counts in a held window that follows another held
window, and in the window right after two or more held windows in a row. In
every other window, the first held window of a run included, S is 0. At each
window close, for a channel with n slots in the
next-period map:

#. e = F − 256·n, where F is the mapper store fill of the channel in bytes
   (the entries held in the region of its lowest slot, times 16·n).
#. R = R + B + n·S + (e >>> G), where >>> is an arithmetic right shift and G
   is ``GAINS.fill_shift``.
#. R is clamped to the range 0 to 2·Pserver·n.
#. Cm = min(Pserver, floor(R/n)), and then R = min(R − Cm·n, n − 1).

At the limit the client is held back, and B counts only the bytes that the
line drains, whatever the client's rate. n·S adds the bytes that the channel
could have carried in those cycles, so that a held window that follows
another gives Pserver. A
client that runs faster than its channel stays at the limit until it is freed.
A client that delivers at about its channel's rate in bursts of up to 12
entries a slot can stay at the limit for a window and more, but the fill error
then raises Cm above its rate, and it leaves the limit before two whole windows
have passed, so S stays 0 on a line and client within the timing that Line
format states. The window after the held windows still counts,
because its first frame drains at the Cm of the held windows. A channel at
Pserver sends no stuff, so S adds nothing there.

A constant-rate client at up to 95% of n·Pserver bytes a period that starts
after its channel or resumes after a pause is held back for less than 4¼
periods from the first cycle in which it is held back. The second held window
in a row ends at the latest at the third close after that cycle, and the Cm
that this close computes becomes the current Cm 1⅛ periods later. The channel
then runs faster than the client for about three periods, so that its store
runs empty and data positions are sent as 0x00 (``MAP_EMPTY[c]`` counts), as
after a start with ``NOMINAL_CM[c]`` above the client's rate, and the rule
brings Cm within 32 of the client's rate at half fill within about fourteen
periods of the client's start.

The limit on the carried R acts only when Cm is clamped to Pserver, and it
drops the excess of a client that runs faster than the channel. Carried over,
that excess would build up to Pserver·n and hold Cm at Pserver for dozens of
periods after the client slows, while the store runs empty.

A channel starts when its slot set changes in a taken map. At the window close
where the map is taken its Cm is 0. At each of the next three closes its Cm is
``NOMINAL_CM[c]``, R is 0 and B is discarded, and from the close after that
the rule above applies. The rule's first window therefore starts after the
channel's first data period (B3), because a window that held the all-stuff
period and the store's first fill would make Cm swing about Pserver for many
periods. A channel with no slots has Cm = 0 and R = 0. A value
of ``NOMINAL_CM[c]`` above Pserver is used as Pserver.


ΣCnD
====

This section applies to the ΣCnD revision only. The format follows ITU-T
Recommendation G.709, Interfaces for the optical transport network, Annex D,
clause D.4.

Residual count
--------------

The ΣCnD of channel c is the R that the Cm rule carries after a window close,
in bytes. It is 0 to n − 1, where n is the channel's slot count in the
next-period map of that close, so it never exceeds 7 and always fits the
10-bit field:

* After step 3 of the rule R is 0 to 2·Pserver·n. If floor(R/n) is at most
  Pserver, Cm = floor(R/n) and R − Cm·n is R mod n. Otherwise Cm = Pserver,
  R − Cm·n is positive, and the limit gives n − 1.
* When the lower clamp acts, R is 0 and Cm is 0, so the carried R is 0.
* At the close of a take, at the three nominal closes after it, for a channel
  with no slots and after a core reset, R is set to 0.

B is a whole number of 16-byte words, n·S is a multiple of n and, for
``fill_shift`` of 4 or less, e >>> G is a multiple of n. A channel of 1, 2, 4
or 8 slots therefore only carries 0, or n − 1 after a clamp at Pserver, and
only channels of 3, 5, 6 or 7 slots carry other values.

Transmit
--------

JC4 to JC6 of slot f carry the sent ΣCnD of the channel whose JC1 to JC3 they
accompany, in the same frame and over the same words, so they are nonzero only
in the frame of the channel's highest slot in the next-period map. The sent
ΣCnD is the R of the same close as the sent Cm, and it moves with Cm at each
boundary: the current ΣCnD takes the sent one, and the sent one takes the R of
the last close. ``TX_CND[c]`` reads the current ΣCnD.

With the value D as D1 (bit 9) to D10 (bit 0), the sideband bits are:

========  ==========  ====================================================
Byte      Bits        Content
========  ==========  ====================================================
JC4       23:21       0 (reserved)
JC4       20:16       D1 to D5, D1 in bit 20
JC5       15:13       0 (reserved)
JC5       12:8        D6 to D10, D6 in bit 12
JC6       7:5         0 (reserved)
JC6       4:0         crc1 to crc5, crc1 in bit 4
========  ==========  ====================================================

crc1 to crc5 are the remainder of D1 to D10 times x^5 divided by
x^5 + x + 1, most significant bit first, with initial value 0 and no final
inversion, so that D1 to D10 followed by crc1 to crc5 divides exactly. A value
of 0 gives JC4 to JC6 all zero, as the base revision sends them.

==============  =====  =====  =====
ΣCnD            JC4    JC5    JC6
==============  =====  =====  =====
5               0x00   0x05   0x0F
7               0x00   0x07   0x09
0x2A5 (677)     0x15   0x05   0x08
==============  =====  =====  =====

Values above 7 are never sent. The last row is for testing the receive side,
where a channel of n slots takes it as n − 1 (5 for n = 6).

Receive
-------

JC4 to JC6 are read on word 714 of frame f together with JC1 to JC3, and only
in a frame whose slot is the highest slot of channel c in the receive
next-period map. Bits 7:5 of each byte are ignored. The CRC-5 is run over
D1 to D10 and crc1 to crc5, and it passes when the remainder is 0.

========  ========  ========================================================
CRC-8     CRC-5     Outcome
========  ========  ========================================================
pass      pass      The Cm is decoded (see Cm coding), and the received ΣCnD
                    becomes channel c's next ΣCnD.
pass      fail      The Cm is decoded, the next ΣCnD keeps its value, and
                    ``CND_ERRORS[c]`` counts. The held ΣCnD is then used
                    with the new Cm.
fail      pass      The Cm follows the CRC-8 error rule of Cm coding, the
                    ΣCnD is discarded and keeps its value, and
                    ``JC_ERRORS[c]`` counts.
fail      fail      As above, and both counters count.
========  ========  ========================================================

A ΣCnD above n − 1 is clamped with n taken from the receive next-period map
that selects the frame, the map of the Cm it travels with. A clamped value is
taken like any other and is not counted. The ΣCnD is taken only with a good
CRC-8, so that a block hit by errors gives no ΣCnD, even where its Cm is
mended. After a CRC-5 failure the next ΣCnD keeps the value of an earlier
close, so clock recovery sees an error of at most n − 1 bytes for that
period. In consecutive failed periods the last good value is kept and each
failure counts. At each receive boundary the next ΣCnD becomes the current
ΣCnD, which ``RX_CND[c]`` reads and clock recovery uses.

Restart and reset
-----------------

A changed channel sends ΣCnD 0 with its Cm of 0 and with each nominal Cm, so
the first nonzero value can leave only with the first Cm of the rule. On
receive, the next ΣCnD of a changed channel is cleared with its next Cm at
B1, and it takes no received value until B3, so the current ΣCnD is 0 at B2
and at B3 whatever a far end sends in those periods. A value received after
B3 is taken by the rules above. A core reset sets every ΣCnD to 0, and the
sideband stays 0 as in the base revision. ``ring_rst_n`` has no effect.

Clock recovery
--------------

The phase detector of the revision forms its error in bytes:

.. math::

   E_c = F_c - \left\lfloor \frac{p_c}{2^{20}} \right\rfloor + D_c - 256\,n

F_c is the byte fill of channel c. It adds n for every data GMP word of the
channel whose bytes the compactor takes, subtracts 16 at every NCO overflow of
the channel, and adds 16 for every request that is skipped or dropped (those
that ``DEMAP_EMPTY[c]`` counts). It is cleared at the channel's receive
restart and by a core reset. p_c is the 24-bit NCO phase, so the second term is
the part of the next word already due (0 to 15 bytes). D_c is the current
received ΣCnD, and n is the slot count in the effective map.

The NCO terms of E_c must describe one instant. The −16 of an overflow and the
p_c that the detector samples belong to the same edge, so that F_c and p_c
taken in one cycle always agree (in this block both lag the NCO by one cycle).
Only the data count and the count of skipped or dropped requests may lag, by
a fixed latency of L = 1 cycle after the compactor takes the word and after
the egress counts the request. A reference model of the detector must use the
same L. D_c and n are sampled in the cycle of F_c and p_c.

The terms are scaled so that ``kp_shift`` and ``ki_shift`` keep their meaning
and reset values. In units of 2^−24 client words a cycle, the proportional
term is (E_c · 2^16) >>> ``kp_shift``. The integrator adds E_c at each visit,
saturates at −2^23 and 2^23 − 1, and gives (I_c · 2^8) >>> ``ki_shift``. The
base revision's error is in client words, with 2^20 and 2^12 in their place.
The feed-forward term and the rules for starting a channel and for a channel
that runs dry are those of the base revision (Client buses, Output), on the
fill in client words, which does not see F_c.

Read phase
----------

The read phase figure measures how evenly a channel's output words follow its
source, with the byte-resolution detector of clock recovery and ΣCnD in the
loop. It is defined on the ports only, so that the same run measures the RTL
and the netlist of either revision. The run ``test=read_phase`` gives channel 0
slots 0 to 6 (n = 7) with ``NOMINAL_CM[0]`` at 12,000, and its source offers
84,003.5 bytes a period (12,000.5 GMP words) from 160 valid words before B3,
its first word included. That leaves the mapper region of slot 0 at 12 entries
at B3 and at 14 at the boundaries after it. ``line_tx_valid`` is 1 on every
cycle, the line is looped back, and ``client_out_ready`` is 1. ``GAINS`` is
written as 0x044F, which keeps the reset gains of clock recovery and sets
``fill_shift`` to 15. The Cm generator then runs as a plain sigma-delta of the
source's bytes while the mapper fill stays at or above half, because e >>> 15
is −1 below it, and the carried ΣCnD steps through the values 0 to 6. With the
reset fill gain of 1/4 the fill term moves R in steps of 28 bytes whenever the
mapper fill crosses an entry, and the figure then reads between 27 and 91 bytes
on the base revision depending on the window, which says nothing about the
receive side.

For the k-th transfer of channel 0 on ``client_out`` in the window, at rising
edge t_k, the testbench takes

.. math::

   \varphi_k = 16\,k - r\,(t_k - t_0)

in bytes, where r = 84,003.5 / 7,616 bytes a cycle is the source rate and t_0
is the edge of the first transfer in the window (k = 0). The window opens at
the first transfer after the receive multiframe boundary that comes 6 periods
after the channel's receive restart, and it covers the transfers of the next 4
whole receive periods (30,464 cycles). By then the Cm generator has run the
rule for two periods, and clock recovery, with a natural period of about 3,900
cycles (Registers), has settled since the first data period. Four periods hold
one cycle of the usual Cm pattern (12,000 three times and 12,002 once) and four
values of ΣCnD. Longer windows take in the slow wander of the Cm generator's R,
which is the mapper's and not the detector's (on the ΣCnD revision the figure
reads 26.3 bytes over 8 periods from the same start, and 37.2 bytes over 16
periods from 10 periods after the restart). The figure is the largest φ_k less
the smallest, printed with one decimal as
``FIGURE read_phase_pp_bytes <value>``. The testbench reads no register of the
revision in this run, so the base revision runs it unchanged.

The goal for the ΣCnD revision is at most 27 bytes, and the base revision has
no goal. A cycle model of the two loops, which leaves out the line and store
latencies and takes the phase inside the NCO, gives 15.5 bytes with ΣCnD and
21 bytes with ΣCnD held at 0. A transfer follows its NCO overflow by a whole
number of cycles, so the port adds up to one NCO increment (r, here 11.0
bytes) to the spread of φ_k, and the prediction at the port is 15.5 to 26.5
bytes. The rest comes from the mapper, which counts B in 16-byte words and
cannot place the source within a word.

Within a period the port's jitter and the mapper's word steps are larger than
ΣCnD, so the figure alone does not show whether ΣCnD reaches the detector.
The ΣCnD revision's testbench therefore also takes, over the second half of
each period in the window, the mean of 16·k less the bytes of channel 0
received on ``line_rx``. Because E_c adds D_c, that mean less the current
ΣCnD must stay within 1 byte over the window, and the window must see ΣCnD
change by at least 2.

Client buses
============

Input
-----

The source presents a word with ``client_in_valid`` at 1, its channel tag on
``client_in_chan`` and 16 bytes on ``client_in_data``. The word is accepted at
the rising edge where ``client_in_valid`` is 1 and bit ``client_in_chan`` of
``client_in_ready`` is 1. A word that is not accepted is not stored, and the
source may hold it or present a word of another channel in the next cycle.

``client_in_ready`` has one bit for each tag and is driven from a register, so
it never depends on the inputs of the same cycle. Bit c is 0 in these cases:

* c is ``CHANNELS`` or more. A word with such a tag is never accepted, and
  no channel's stream or counter sees it.
* Channel c has no slot in the transmit effective map.
* Channel c is restarting after a slot map change.
* A mapper store region of channel c holds more than 24 of its 32 entries.
* The core is in reset, and in the first cycle after it leaves reset.

The block never accepts a word that it cannot store.

Output
------

The block presents a word with ``client_out_valid`` at 1, its tag on
``client_out_chan`` and 16 bytes on ``client_out_data``, all driven from
registers. The word is transferred at the rising edge where both
``client_out_valid`` and ``client_out_ready`` are 1. Until then the valid,
tag and data hold. ``client_out_ready`` may change in any cycle, whatever the
valid. The block can send one word in every cycle, and the tag is always less
than ``CHANNELS``. Byte b of the k-th word of a channel since its start is
stream byte 16k + b of that channel.

The output words of a channel are paced by its NCO in clock recovery, and each
NCO overflow asks for one word. A request that cannot be sent at once, because
the output is holding a word or another channel has its turn, stays pending. A
channel holds up to three pending requests. Channels with pending requests are
served in an order that the block chooses, at one word a cycle. Clock recovery
keeps each channel's demap fill near 256 bytes per slot. An NCO reads at most
n/8 words a cycle, so a fill that an output stall raised comes back only while
the channel's rate is below that. On a line valid on every cycle a channel at
Pserver keeps it. With ``client_out_ready`` held at 1 in sustained operation,
no event counter moves once the Cm and clock recovery loops have settled, on a
line and client within the timing that Line format states.

The start and dry rules use the fill in client words, which is the demap
store's count of complete entries in the region of the channel's lowest slot,
times n, less the words already taken. Bytes that wait in the residues are not
counted. A channel's NCO makes no request until this fill reaches 14·n words
(two words a slot short of half) while its Cm is not 0. It then starts from
phase 0. When the fill is 0 the NCO stops and loses its phase and integrator,
and it starts again by the same rule.

Each NCO adds a feed-forward term in each cycle with a valid receive word,
n·Cm bytes of the current receive Cm spread over the 7616 valid words of a
line period, and the terms of the loop filter in every cycle. Each cycle's sum
is held to 0 to n/8 words. With ``kp_shift`` and ``ki_shift`` at 15 the
filter's terms are negligible, so a channel with ``client_out_ready`` at 1
sends n·Cm/16 words in each line period, within 2 words, whatever the pattern
of valid words.


Store events
============

Each elastic store region holds 32 entries of 16 bytes for one slot. The
writer stops at 31 entries and the reader at 0, so a write and a read never
meet on one entry. When a region cannot serve, the block acts as follows and
counts the event in a register of the channel:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Event
     - Outcome
     - Counter
   * - Mapper region empty
     - A data position of the channel whose slot has no byte is sent as 0x00,
       and the slot does not advance. The far end takes the byte as data. A
       byte that waits in the ingress for its entry (Client bytes) is not yet
       the slot's.
     - ``MAP_EMPTY[c]``, at most one count a cycle
   * - Demap region full
     - If any slot of the channel cannot take the word's bytes, all of the
       word's bytes of the channel are dropped, so its slots stay aligned.
     - ``DEMAP_FULL[c]``, one count a word
   * - Demap region empty
     - An NCO request for which the channel holds fewer than 16 bytes is
       skipped. An overflow that finds three requests pending is dropped.
     - ``DEMAP_EMPTY[c]``, one count a request
   * - JC CRC-8 failure
     - The block is mended or discarded by the CRC-8 error rule of Cm
       coding.
     - ``JC_ERRORS[c]``
   * - JC CRC-5 failure (ΣCnD revision)
     - The next ΣCnD is kept.
     - ``CND_ERRORS[c]``


Slot map
========

``SLOT_MAP0`` and ``SLOT_MAP1`` hold the written map, four bits for each slot
(bit 3 enable, bits 2 to 0 channel). A write of ``SLOT_MAP0`` is held until
``SLOT_MAP1`` is written, and the write of ``SLOT_MAP1`` commits both halves at
once, so a window close never takes half a map. A map change is therefore
written as ``SLOT_MAP0`` and then ``SLOT_MAP1``, even when only one half
changes. Both directions use the written map, and each applies it on its
own strobes. Each direction keeps an effective map, which the data of the
current period use, and a next-period map, which the JC and the Cm use. Both
are empty after a core reset.

At a window close, if the next-period map equals the effective map and the
written map differs from it, the written map is taken. At the next multiframe
boundary the next-period map becomes the taken map, and at the boundary after
that the effective map follows. A channel is changed when its slot set in the
taken map differs from its set in the effective map.

In the transmit direction a change proceeds as follows:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Point
     - Time
     - Effect
   * - Write
     - ring write performed
     - The written map changes and nothing else does.
   * - W0
     - first window close after the write with no change in progress
     - The map is taken. ``MAP_STATUS[0]`` becomes 1. The changed channels'
       computed Cm is 0.
   * - B1
     - next boundary, 952 valid words later
     - The next-period map is the new map. The JC describe the new map, and a
       changed channel's JC carry Cm = 0. The JC of frame 0 of this period
       are sent from word 714 of the frame before B1. The data still follow
       the old map.
   * - W1
     - next window close
     - The changed channels' Cm is ``NOMINAL_CM[c]``, and stays so at W2 and
       W3.
   * - B2
     - next boundary
     - The effective map is the new map, and the changed channels restart. A
       new channel's period is all stuff because its current Cm is 0, and its
       client input starts accepting. ``MAP_STATUS[0]`` becomes 0.
   * - B3
     - next boundary
     - The changed channels send data at ``NOMINAL_CM[c]``.

From the write to B2 is at most 16,184 valid words (one multiframe to W0 and
8568 words from W0 to B2). A write during the close's own cycle is taken at the
next close. A write while a change is in progress stays in the registers and
is taken at the first window close after B2.

At its restart, a changed channel's mapper store content, residues and
decision state are discarded, and its stream starts again at byte 0 with the
first word accepted after the restart. The receive direction takes the map by
the same rule at its own window closes. At its B2 a changed channel's demap
store content, residues, decision state, egress phase and clock recovery state
are discarded. Words of the channel that left the demap store before the
restart may still be delivered, and the words after them carry the restarted
stream from byte 0. Unchanged channels lose, repeat or reorder no byte and
count no event. A change is not hitless for the channels that it touches.

A slot that is enabled with a channel of ``CHANNELS`` or more is taken as
unallocated in both directions. The write is performed with status 0 and
the register reads back the value written, but the map that the window
close compares and takes has the slot disabled. Its bytes on ``line_tx`` are
0x00, it carries no JC, and the bytes received in it are dropped. No event
counter moves for it. A write that differs from the effective map only in
such slots is therefore not taken, and ``MAP_STATUS`` stays 0. A channel that
gives up a slot in this way restarts as at any other change.

The data of a changed channel arrive intact only if both ends take the change
at the window close of the same period. In a loopback, the ring write must
therefore not fall between the transmit and the receive window close.

The two map registers are taken as they stand at the close. A change that
touches both can be taken between the two writes. The map with the first write
alone then takes effect first, the complete map is taken at the first window
close after its B2, and channels that differ at each step restart at each
step.

Restart timing
--------------

A restart reaches the client buses a few cycles after the multiframe word of
B2, because that word passes the line pipeline first. In the table, m is the
rising edge at which the word is taken, the request on ``line_tx`` in the
transmit direction and the word on ``line_rx`` in the receive direction.

=========  ===========  ======================================================
Direction  Edges        Client bus
=========  ===========  ======================================================
Transmit   up to m+2    A word accepted for the channel belongs to the old
                        stream. The bytes of the old stream that the old map
                        did not send are discarded, so the words accepted
                        last are lost.
Transmit   m+3 to m+5   ``client_in_ready[c]`` is 0.
Transmit   from m+6     The first word accepted is byte 0 of the restarted
                        stream.
Receive    up to m+2    The demap store can still release words of the old
                        stream to the output.
Receive    from m+3     The store releases only words of the restarted
                        stream.
=========  ===========  ======================================================

Between the demap store and ``client_out`` lie two register stages, the
output register and a skid register. At edge m they hold at most four old
words, and the store releases a word only while the skid register is empty,
so at most six old words are transferred at edge m or later. They come before
every word of the restarted stream. With ``client_out_ready`` at 1 from edge m
on, the last of them is transferred by edge m+5. A restart does not withdraw
or change a word that ``client_out`` holds, so the valid/ready rule of the
output holds through it.


Ring
====

Requests and responses
----------------------

Ring words are 16 bits on ``ring_clk``. A request is two consecutive cycles
with ``ring_in_valid`` at 1, a header and then a data word:

=======  =======================================================
Bits     Header
=======  =======================================================
15       write (1) or read (0)
14:8     0
7:0      address
=======  =======================================================

The data word carries the write data and is ignored for a read. A header that
is not followed at once by a data word is dropped and gets no response.

A response is two consecutive cycles with ``ring_out_valid`` at 1, a header and
then a data word:

=======  =======================================================
Bits     Header
=======  =======================================================
15       write (1) or read (0), as in the request
14:13    status
12:8     0
7:0      address, as in the request
=======  =======================================================

The data word is the read data for a read and the request's data for a write,
and it is 0 when the status is not 0.

======  ========================  =========================================
Status  Meaning                   Access
======  ========================  =========================================
0       done                      performed
1       core in reset             not performed
2       no such register          not performed (also a write to a
                                  read-only register)
======  ========================  =========================================

One request is outstanding at a time, and the master sends a new request only
after the last word of the response. The response starts within 16
``ring_clk`` cycles of the request's data word. A request sent earlier is a
master error. If its data word arrives after the outstanding request's data
word and before that request's response begins, it is ignored and gets no
response. If it arrives while the response is being sent, it is performed
after the response.

Access
------

A request crosses to ``clk`` by a four-phase handshake and is performed in one
``clk`` cycle. A write takes effect at the end of that cycle, so logic that
samples the register in the same cycle sees the old value. A read returns the
value held at the start of that cycle. No request is performed twice.


Registers
=========

Registers are 16 bits, on ``clk``, and reset by ``rst_n`` only. Bits that the
table does not list read 0 and ignore writes. Addresses of channels
``CHANNELS`` and above, and addresses not listed, answer status 2 and data 0.
The addresses 0x40 to 0x57 exist in the ΣCnD revision only, and the base
revision answers them as unmapped. Addresses 0x5C to 0xFF are unmapped in
both revisions.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``REVISION``
     - RO
     - see bits
     - Revision code, a constant. It reads 0x0001 in the base revision and
       0x0002 in the ΣCnD revision.
   * - 0x01
     - ``SLOT_MAP0``
     - RW
     - 0x0000
     - Slots 0 to 3. Slot s is at bits 4s+3 to 4s, with bit 4s+3 enable and
       bits 4s+2 to 4s the channel. Held until ``SLOT_MAP1`` is written. A read
       returns the value written.
   * - 0x02
     - ``SLOT_MAP1``
     - RW
     - 0x0000
     - Slots 4 to 7, slot s at bits 4(s−4)+3 to 4(s−4), as above. A write
       commits both halves.
   * - 0x03
     - ``MAP_STATUS``
     - RO
     - 0x0000
     - [0] transmit change in progress, [1] receive change in progress, each
       from the take at W0 to the boundary B2 of its direction.
   * - 0x04
     - ``GAINS``
     - RW
     - 0x0442
     - [3:0] ``fill_shift`` of the Cm generator, [7:4] ``kp_shift`` and
       [11:8] ``ki_shift`` of clock recovery.
   * - 0x05
     - ``JC_CODING``
     - RW
     - 0x0000
     - [0] ``enable`` of the transmit Cm coding (see Cm coding). The receive
       side decodes with the patterns in either state.
   * - 0x06
     - ``JC_STATUS``
     - RO
     - see bits
     - [c] set while channel c's receive count is in hunt, for c below
       ``CHANNELS``. Every count starts in hunt after a core reset, so the
       reset value has bits ``CHANNELS`` − 1 to 0 set (0x003F with 6
       channels).
   * - 0x08 + c
     - ``NOMINAL_CM[c]``
     - RW
     - 0x3B80
     - [13:0] the Cm with which channel c starts (Pserver after reset).
   * - 0x10 + c
     - ``TX_CM[c]``
     - RO
     - 0x0000
     - [13:0] current transmit Cm of channel c.
   * - 0x18 + c
     - ``RX_CM[c]``
     - RO
     - 0x0000
     - [13:0] current receive Cm of channel c.
   * - 0x20 + c
     - ``JC_ERRORS[c]``
     - counter
     - 0x0000
     - JC blocks of channel c that failed CRC-8.
   * - 0x28 + c
     - ``MAP_EMPTY[c]``
     - counter
     - 0x0000
     - Cycles in which a data position of channel c was sent as zero.
   * - 0x30 + c
     - ``DEMAP_FULL[c]``
     - counter
     - 0x0000
     - Receive words whose bytes of channel c were dropped.
   * - 0x38 + c
     - ``DEMAP_EMPTY[c]``
     - counter
     - 0x0000
     - NCO requests of channel c that were skipped or dropped.
   * - 0x40 + c
     - ``CND_ERRORS[c]``
     - counter
     - 0x0000
     - ΣCnD revision only. JC blocks of channel c that failed CRC-5.
   * - 0x48 + c
     - ``TX_CND[c]``
     - RO
     - 0x0000
     - ΣCnD revision only. [9:0] current transmit ΣCnD of channel c.
   * - 0x50 + c
     - ``RX_CND[c]``
     - RO
     - 0x0000
     - ΣCnD revision only. [9:0] current receive ΣCnD of channel c.
   * - 0x58 + k
     - ``JC_PATTERN[k]``
     - RW
     - 0x0000
     - [13:0] the inversion pattern for a change of +1 (k = 0), +2 (k = 1),
       −1 (k = 2) and −2 (k = 3). Bit p inverts Cm[p].

A counter is 16 bits and saturates at 0xFFFF. A write of any value clears it.
The reset gains give the Cm generator a fill gain of 1/4 (``fill_shift`` 2),
which holds a full-rate client at Pserver, within a word (16/n) in a period,
and settles a constant-rate client at half fill. They give clock recovery
(``kp_shift`` and ``ki_shift`` 4) a natural frequency of 1/(256·√CHANNELS)
per cycle and a damping of √CHANNELS/2, from the loop's equations: with the
six channel contexts built, a natural period of about 3,900 cycles and a
damping of about 1.2.


Resets
======

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring side of the
ring slave. Each is asserted asynchronously and released through two
flip-flops on its own clock, so the logic leaves reset two or three edges of
its clock after its pin rises. With ``test_mode`` at 1 each reset acts straight
from its pin. The two resets may be asserted and released in any order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Behaviour
   * - ``rst_n``
     - ``client_in_ready`` and ``client_out_valid`` are 0 and no client word is
       accepted. ``line_tx_data`` and ``line_tx_oh`` are 0, including the
       words for requests sampled during the reset, and receive words are
       ignored. Registers take their reset values, the maps are empty, every
       Cm is 0 and the store contents are lost. After the reset every transmit
       word is 0 until a written map is taken. A ``line_rx`` or ``line_tx``
       word sampled at the second or third ``clk`` edge after the pin rises
       may be taken or ignored; from the fourth edge it is taken.
   * - ``rst_n``, seen by the ring
     - The ring side catches the core reset at once and passes it through
       two ``ring_clk`` flip-flops, so its handshake sees the reset within 3
       ``ring_clk`` cycles of the fall of ``rst_n`` and its end within 6 cycles
       of the rise. While it sees the reset, a new request is answered at once
       with status 1, and an outstanding request is withdrawn and answered
       exactly once with status 1, with no data. A request that the core
       performed and acknowledged before the ring side saw the reset gets its
       normal response, and so does one whose header has been sent. No
       request is replayed after the reset ends.
   * - ``ring_rst_n``
     - ``ring_out_valid`` is 0, a partial request is dropped and nothing is
       sent. A request that had crossed to the core may have been performed
       once, and it gets no response. The register file keeps its contents,
       and the core goes on. A header that arrives before the ring side leaves
       reset is ignored. A header sampled at the second or third ``ring_clk``
       edge after the pin rises may be taken or ignored; from the fourth edge
       it is taken.
   * - either
     - The pass-through passes data in every state, with or without a reset.


Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Ring write to a counter in the cycle of an event of that counter
     - The write clears the counter and the event counts after the clear, so
       the counter reads 1.
   * - Ring read of a counter in the cycle of an event
     - The read returns the value before the event.
   * - Ring write to ``TX_CM``, ``RX_CM``, ``TX_CND``, ``RX_CND``,
       ``MAP_STATUS`` or ``REVISION``
     - Status 2. The register is read-only and the hardware keeps updating it.
   * - Ring write to ``SLOT_MAP1`` in the cycle of a window close
     - The close sees the old value, and the map is taken at the next window
       close.
   * - Ring write to ``GAINS`` or ``NOMINAL_CM`` in the cycle of a window close
     - The close uses the old value.
   * - Ring write to ``JC_CODING`` or ``JC_PATTERN`` in the cycle of a
       transmit window close or a receive boundary
     - The copy taken there holds the old value.
   * - Client write and prefetch read at a region's boundary
     - The one-entry gap holds. The writer stops at 31 entries and the reader
       at 0, so they never meet on one entry.
   * - Slot map change against live traffic
     - The sequence under Slot map. Unchanged channels are unaffected. Changed
       channels restart and lose their stored data.
   * - Core reset against ring requests
     - Status 1. An outstanding request is withdrawn, answered once with
       status 1 and not replayed, unless the core acknowledged it before the
       ring side saw the reset.
   * - Ring reset against a partial request
     - The request is dropped, nothing is sent and the registers keep their
       contents.
   * - A transfer on the client or line ports during reset
     - Not accepted.
   * - Ring request while another is outstanding
     - Ignored, with no response.
   * - NCO request while the output is holding a word
     - Pending, up to three per channel. A fourth is dropped and counted in
       ``DEMAP_EMPTY[c]``.
   * - Pending requests of several channels
     - The order is free, one word a cycle.
   * - Demap region full
     - The word's bytes of the channel are dropped and counted.
   * - Mapper region empty
     - Zeros are sent and counted.
   * - Egress region empty
     - The request is skipped and counted.


Throughput
==========

The throughput figure P is 100 times the client data bytes carried in the line
words, over 16 times the number of valid line words, in the worse of the two
directions. Stuff bytes do not count. It is counted over whole multiframes
after the Cm and clock recovery loops have settled, and the run that measures
it states its settling rule. In that run every channel context is in use, all
eight slots are allocated, and the clients offer the full payload rate. P must
be 100, which needs Cm = Pserver on every channel.
