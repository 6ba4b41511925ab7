spume-hdr specification
=======================

spume-hdr takes four HDR image sensors, merges the three exposures of each sensor
into linear radiance, compresses that radiance with a local Retinex operator and
sends one 12-bit raw stream per sensor to the host. The four channels are
identical. They share only the PLL clocks, the register port and the reset
controller, so a sensor that fails cannot stall or corrupt another channel. The
device is the LFE5U-85F, speed grade 8, in the 756-ball package (CABGA756).

The method follows two papers. The illumination estimate is the adaptive,
edge-preserving filter of *High Dynamic Range Video Camera with Elements of the
Pattern Recognition* (Sergiyenko, Serhiienko and Zorin), Section III, and the
Retinex decomposition is the one of its Section II. The response-table merge and
the leaky integration of the tone-curve parameters follow *HDR Video Algorithm
Optimization and Hardware Implementation* (Wu, Jin et al., Journal of Computer
Research and Development, 2017), Sections 1.2, 1.4 and 2.2.

The bit-exact NumPy model in ``model/`` is the reference for everything in this
document that concerns pixel values. Where the text and the model disagree, that
is a defect in one of them and is listed in the README until it is fixed.

Channel pipeline
----------------

A channel is a row-synchronous pipeline in the 99 MHz ``sys`` domain. The
reference event is the row tick, which the row flywheel makes from the start
codes of the short-exposure (S) lines, blanking lines included. One row slot is
22.222 us, which is exactly 2,200 ``sys`` cycles, 1,650 ``pix`` cycles and 2,475
``sclk`` cycles at nominal frequency.

Every tick ``t`` starts one *pass*. A pass begins 16 ``sys`` cycles after the
tick and streams 1,280 columns through every stage at one pixel per cycle, each
stage working on its own row of the frame:

========================  ======================  ===========================
Stage                     Row produced in pass t  Needs
========================  ======================  ===========================
Merge                     t (if t < H)            L(t), M(t), S(t)
Luminance and log         t - 1                   radiance rows t - 2 .. t
Detectors and filter      t - 4                   log rows t - 7 .. t - 1
Retinex gain              t - 4                   radiance row t - 4
Output buffer write       t - 4
Output port read          t - 5                   (in the ``pix`` domain)
========================  ======================  ===========================

``H`` is the number of active rows (720; the testbench also uses short frames).
Passes run for ``t = 0 .. H + 3``, so the last four filter rows are finished on
blanking ticks. A frame has ``F`` row slots (750). ``F >= H + 9`` keeps room for
the status line before the next frame even when a change of skew drops three
blanking rows. With ``H >= 10`` this is the frame size rule, and the channel
registers enforce it: a write of ACTIVE_ROWS or FRAME_ROWS that would break it
is refused, and so is an ``F`` above 1,023, the largest that the 10-bit row and
pass counters hold (which also limits ``H`` to 1,014). The interface document gives the outcome
(Access outcomes).

Borders are mirrored without repeating the edge sample (index ``-k`` reads
``k`` and index ``N - 1 + k`` reads ``N - 1 - k``), in rows and in columns, for
every window. Mirroring by an even-or-odd distance keeps the Bayer phase, so the
3x3 luminance window never mixes colours at the edges.

Sensor link
-----------

Each sensor sends six LVDS lanes at 445.5 Mb/s (DDR on a 222.75 MHz clock that
is centre-aligned to the data). Every lane carries 12-bit words, MSB first. One
row slot carries the L, M and S lines of some rows, in that order, each 275
words long on every lane. Pixel ``p`` of a line travels on lane ``p mod 6`` as
active word ``p div 6`` of that lane.

Line layout
~~~~~~~~~~~

All six lanes carry the same layout at the same word positions:

==========  =====  ===============================================================
Words       Count  Content
==========  =====  ===============================================================
0 .. 2      3      preamble ``0xFFF 0x000 0x000``
3           1      start code word (SAV), protected, see below
4           1      row tag word, protected
5 .. 218    214    active words: pixels ``6k + lane``; pixels 1,280 .. 1,283 are
                   fill words ``0x040``
219 .. 221  3      preamble ``0xFFF 0x000 0x000``
222         1      end code word (EAV), protected
223         1      check word
224 .. 274  51     idle words ``0x040``
==========  =====  ===============================================================

Active pixel words are limited to ``0x001 .. 0xFFE`` by the sensor. Every other
word that is not part of a preamble is non-zero as well, so a run of 24 zero
bits can only occur inside a preamble. A 36-bit pattern of 12 ones followed by
24 zeros therefore marks a word boundary without ambiguity, which is what the
receiver's word alignment searches for.

Protected words
~~~~~~~~~~~~~~~

Start, end and row tag words carry 7 data bits in an extended Hamming code
(single-error correction, double-error detection). Hamming positions 1 to 11
are word bits 0 to 10. Parity bits sit at positions 1, 2, 4 and 8 and data bits
``d0 .. d6`` at positions 3, 5, 6, 7, 9, 10 and 11. Parity bit ``p_k`` makes the
XOR over all positions with bit ``k`` set equal to zero. Word bit 11 is the
overall parity and makes the XOR of all 12 bits zero.

A receiver computes the syndrome ``s`` (XOR of the positions of all set bits
among bits 0 to 10) and the overall parity ``P``:

==========  =====  ==========================================================
s           P      Result
==========  =====  ==========================================================
0           0      valid, no error
any         1      single error: flip position ``s`` (``s = 0`` is bit 11);
                   ``s > 11`` is a detected error
non-zero    0      detected double error
==========  =====  ==========================================================

Code word data (SAV and EAV):

=====  ========================================================================
Bit    Meaning
=====  ========================================================================
d6     always 1, so that the word is never zero
d5:d4  exposure: 0 = L, 1 = M, 2 = S, 3 is invalid
d3     V, vertical blanking line
d2     F, first active line of a frame (row 0) for this exposure
d1     0 in SAV, 1 in EAV
d0     always 0
=====  ========================================================================

Row tag data is ``(row mod 120) + 1``, so values 1 to 120. Row numbers run over
all ``F`` slots of a frame (blanking rows included), and 120 divides 720 and is
a multiple of 5, which the ring slot rule below relies on.

Voting. Each lane's protected word is decoded on its own. The voted value is the
7-bit data value that at least four lanes decode as valid (corrected or not).
Where no value reaches four lanes, the word is lost. The count of lanes that
needed a correction and of lanes with a detected error are added to the
channel's error counters.

Check word. Each lane's check word is ``0x800 | (sum of its 214 active words
mod 2047)``, a value from ``0x800`` to ``0xFFE``. The modulus is 2047 because
2048 is 1 mod 2047, so a single-bit error in any of the 12 bits of an active word
changes the check. A line with a check failure on any lane is counted and its
row is flagged in the status line. Its pixels are used as received, because a bit
error in pixel data damages only that pixel.

Blanking lines and exposure ratios
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows ``H .. F - 1`` are vertical blanking rows. Their lines carry SAV, row tag,
EAV and check word like active lines, with V set. Their active words are idle
words, except active words 0 to 3 on every lane, which form the ratio packet of
the *next* frame:

====  =====================================================================
Word  Content
====  =====================================================================
0     frame tag, protected word with data ``(frame number mod 127) + 1``
1     ``rho_M``, ratio of the L to the M exposure time, unsigned 8.4
2     ``rho_S``, ratio of the L to the S exposure time, unsigned 8.4
3     ``0x800 | ((w0 + w1 + w2) mod 2047)``
====  =====================================================================

Ratios are unsigned 8.4 fixed point (16 means 1.0) and must satisfy
``16 <= rho_M <= rho_S <= 4095``. A packet is taken lane by lane. Words 1 to 3
are voted bitwise-exactly, like the protected words: a value that at least four
lanes carry is accepted. A packet is valid when its frame tag word decodes, its
three voted words exist and its check matches. The receiver keeps the first
valid packet received after the previous S frame start (the S line with F set)
and hands it to the merge with the next S frame start. Every frame that the
flywheel takes from the sensor is sent. A frame with no valid packet is sent
black with its status line flagged (status bit ``NO_RATIO``), and its frame
start applies a pending commit like any other. All packets of the blanking rows
that follow frame ``f`` describe frame ``f + 1``.

Exposure order and skew
~~~~~~~~~~~~~~~~~~~~~~~

L(r) is sent in slot ``r + k_L``, M(r) in slot ``r + k_M`` and S(r) in slot
``r + k_S`` of the sensor's own slot count, with ``k_L <= k_M <= k_S <= k_L + 3``.
Inside one slot the lines go L, M, S, whatever rows they carry. The skew may
change only at a frame start, and ``k_S`` by at most three. The row tick is the S line of every slot, so row
``r`` is merged in the pass that starts with S(r).

Receiver
--------

The receiver runs in the sensor's own divided clock (``sclk``, 111.375 MHz) and
takes four bits per lane per cycle from the IDDRX2F gearing.

Word alignment. Each lane shifts its nibbles into a 40-bit history and searches
all four bit offsets for 12 ones followed by 24 zeros. The first match fixes the
lane's bit offset and word phase (a word is three ``sclk`` cycles). A lane that
sees the pattern at a different position on two consecutive preambles
re-aligns. A lane is aligned after two matches at the same position.

The pattern can also appear away from a preamble when a lane drops out to
``0x000`` after a word whose low ``s`` bits are ones and a word whose top
``12 - s`` bits are ones and low ``s`` bits zeros (``s`` from 1 to 11), and the
word after the dropout starts with ``12 - s`` zeros. For example, with ``s = 6``
the words ``0x83F 0xFC0 0x000 0x020`` carry the pattern six bits off the word
boundary. One such match is a miss of the lane's alignment and changes nothing
else. A second one before the next preamble at the lane's own position moves the
lane's alignment there, and the lane writes no more words into its FIFO. The
real preambles then bring it back: the first one after the move is a miss, the
second moves the alignment back to the word boundary, and the third matches
there and is written with its mark. Meanwhile the lane's FIFO runs empty, so the group
stops a few word times after the second false match (see Lane failure), and it
starts again at the first preamble marked on all six lanes from that third real
preamble on. The line that was open at the stop ends there. Its pixels are cut
at the dropout anyway, so the exact word of the stop does not show.

Lane deskew. Each lane writes its words into an 8-word FIFO from its first
aligned preamble onwards. The six lanes run as one group, which pops one word
from every FIFO each word time (three ``sclk`` cycles). The group starts when all
six lanes have seen the same preamble and no lane is down (see Lane failure).
The receiver's unit testbench removes lane-to-lane skew of up to 60 bits (five
words) at every bit offset, and up to 71 bits when the earliest lane's bit offset
is 1, short of the six words that the FIFO depth suggests. Skew is re-measured at every
preamble, and a change is counted as an alignment error and re-aligns. While the
group is stopped, each lane drops the words at its FIFO head up to its next
preamble mark and waits there. The group starts for the pop of the current word
time when the six marks have been at the heads since its first cycle, so a
restart pops its preamble where a running group would have, and a lane six words
ahead never overflows its FIFO.

Line events. Each line that begins with a start code raises two events, unless
the group stops inside it (see Lane failure). The start event comes at the row
tag and carries the exposure, V, F, the voted row tag (or lost), the code flags
and the ring slot. The end event comes at the check word, or where the line ends
early, and carries the line's error counts, its check result, its pixel count
and, for a blanking line, its ratio packet. The group raises an event two word
times after it pops the word that decides it, so two events are always at least
two word times (six ``sclk`` cycles) apart. A line that is open when the group
stops gets its end event six cycles after the stop (see Lane failure), which
keeps it at least six cycles after the previous event as well. Each payload is
held until the next event and crosses to ``sys`` with a toggle synchronizer.

Rings. Active L and M lines are written into 5-line rings at slot
``row mod 5``, where ``row`` comes from the voted row tag. The S line goes into a
1-line ring. Three pixels form one 36-bit ring word (pixel ``3j`` in bits 11:0,
``3j+1`` in 23:12, ``3j+2`` in 35:24), so a line is 427 words. The flywheel keeps
the row tag of every L and M slot, and beside it the pixel count of the line
written there. The count is 0 from the line's start event until its end event
brings it. Every line that the group opens gets an end event, except where the
sensor clock itself stops inside it, and then the sensor is lost and the rows
that could use the line are sent black.

Ring tags. Pass ``t`` merges row ``t`` only when both slots ``t mod 5`` hold the
tag of row ``t``, and otherwise substitutes it. Tags repeat every 120 rows, and
in short frames every frame, so a tag is kept only until its row has been used.
Every tick that follows the sensor (accepted or inserted, in a frame that is sent
or not) clears the L and M tags of its row's slot when the row is active. The
clear comes 13 ``sys`` cycles after the tick, in the cycle in which the pass
samples the tags, and a line written to the slot in that cycle keeps its tag. An
L or M line with F set clears the other four slots of its ring as it is written,
which removes lines left from a frame that no tick followed (before the first
frame start, or while black frames run). Tag 0 never matches. A line with a lost
start code or row tag is not written, so its slot holds 0 or the tag of an
earlier row and the row is substituted. For example, take frames of 16 active
rows in which the start codes of L(12) of one frame and of L(2) and L(7) of the
next are lost. Slot 2 would still hold L(7) of the first frame with the tag of
row 7, but pass 7 of the first frame cleared it, so row 7 of the second frame
is substituted from pixel 0.

Refused L lines. The merge reads the L slot of row ``t`` while the L line after
S(t) arrives. That line carries row ``t + k_S - k_L + 1`` and never has slot
``t mod 5``, so an L line that names the slot of the active S line just before
it carries a damaged tag. It is refused (not written), which keeps the read
intact. The rule needs the S line's own tag to be right, so the receiver predicts
the tag of every S line from the S lines before it, as the flywheel does. An S
line with a usable start code and row tag *fits* in these cases:

* it is a frame start (tag 1, F set, V clear);
* F is clear, its tag is the predicted one, and it is a blanking line or the
  last fitting S line was active;
* it is row 1 of a frame whose S(0) was missed (tag 2, F and V clear) after a
  blanking row and exactly one missed slot.

A fitting S line predicts the tag after its own (1 after 120) for the next slot.
A slot whose S line does not fit is *missed*, and so is a slot without any S line
that has a usable start code. The receiver counts slots on its own clock (2,475
``sclk`` cycles) and counts that second kind 3,713 cycles after the start event
of the last S line with a usable start code, and every 2,475 cycles after that.
A missed slot moves the prediction on by one tag, and a second missed slot in a
row drops it until the next frame start. A reset of the ``sclk`` domain drops it too, while a stop of the group
does not. An L line with a usable start code and row tag is refused when the
line opened just before it, in the same run of the group, is an active S line
that fits and has the same slot.

For every stream that follows the link format, bit errors included, each S line
that the flywheel accepts as an active row fits, and each S line that fits
carries its own row unless its start code was miscorrected. A correct L line is
therefore never refused. An S line can fit without being accepted (a late one
that only re-phases the grid, or one that comes while the flywheel does not
follow the sensor), and then only a damaged L line is refused. For example,
with skew (1, 1, 3) an S(4) that carries the tag of row 7 does not fit, and the
L(7) that follows it is written, so row 4 alone is substituted. After a lost
S(5), S(6) fits because the missed slot moved the prediction on, and an L line
after it whose tag names row 6 is refused.

An M line with a damaged row tag that names the slot of the row being merged is
written, and so is an L line that the rule above does not refuse. What the
merge then reads for that row is free: it can take pixels of the new line
without a flag.

Line ends
~~~~~~~~~

A line is *framed* when its start code and row tag are both voted usable. A
framed line is *complete* when the code word at its end place is voted as a
usable end code with the exposure of its start code. The end place is line word
222, and the receiver reads it as the end code whether or not the end preamble
before it arrived, so a start code voted there does not start a line. A framed
line that is not complete is *cut*. This is what a sensor that stops sending
words in mid-line while its clock keeps running produces: the receiver reads
idle words up to the end place, and ``0x040`` decodes as a corrected code word
with data 0, which is not usable.

A line also ends early when the group takes a preamble marked on at least four
lanes whose last word falls on line word 5 to 220 of the line, which happens when
the next line starts early. The line ends at that word. The two words after
that preamble are decoded and counted as a start code and a row tag, whatever
they hold, so a start code there starts the next line. A
framed line that is cut or ends early has no valid check word and counts once
as a check failure (status word 7), whatever its check word shows. Lines whose
start code or row tag was lost are not framed and follow the decoding rules of
the flywheel: their check words are not tested, they are not written, their
slot keeps its old tag, and an S line's tick is inserted.

Active word ``k`` of a line (0 to 213, line word ``5 + k``) is *good* when all
six of its lane words are pixel words (``0x001 .. 0xFFE``) and not all six are
``0x040``. Let ``n`` be 214 for a complete line and otherwise ``g + 1``, where
``g`` is the last good active word popped before the line ended (``n = 0`` when
there was none). A line ends at its check word, at a preamble that ends it early,
or where the group stops (see Lane failure). A line that the group stops after
the step of its end code counts as complete here. For example, an L line whose words stop after line word 119,
with idle words from there on, has good words 0 to 114, so ``n = 115``.

A lane word of ``0x000`` or ``0xFFF`` among the active words of an active line
is never a pixel, even when the line is complete, because it is what a lane
sends while it drops out. Let ``k_d`` be the first active word of the line in
which some lane word is ``0x000`` or ``0xFFF`` (``k_d = 214`` when there is
none). The end event carries ``min(n, k_d)``, the pixel count of the line is
``min(6 n, 6 k_d, 1280)``, and its first missing pixel is its pixel count. The
stop-sending example above keeps 690 pixels. As a second example, when lane 3 of
a complete M line carries ``0x000`` in active words 40 and 41 only, ``k_d = 40``
and the line keeps 240 pixels. The first dropped pixel is 243, and pixels 240 to
242 of the same word time are substituted with it. The dropped lane fails its
check word, which is one lane miss (see Lane failure), except where it sent
``0x000`` in place of pixels of 4,094, which is 0 mod 2047. Then the lane's check
word is unchanged, so the lane misses nothing and the line counts no check
failure, while its pixel count still ends at ``6 k_d`` and the row is substituted
from there. A word time of six
``0x040`` pixels is not a dropout and never shortens a complete line. Blanking
lines are not affected, and a dropout in their ratio packet is voted out like a
bit error.

S ring count. The merge reads the S line while it arrives and compares its read
address with the S ring's written-word count, which crosses into ``sys`` in Gray
code. The count is 0 from the start event of every S line with a usable start
code. While that line is written, its target becomes ``min(2 (k + 1), 427)``
ring words when the group votes good active word ``k``, and 427 when the end
code completes the line, but never more than ``2 k_d``. The count steps towards
its target by one word a ``sclk`` cycle, so only one Gray bit changes at a time,
and it never gets ahead of the words written or of the last good word. The
target of word ``k`` moves in the ``sclk`` cycle that writes the second ring word
of ``k``.

Count hold. Where the merge's read address meets the count, the outcome must not
depend on the drift and phase of the two clocks, so the receiver decides it in
its own clock and holds the count before the merge can get there. Counting
``sclk`` cycles ``c`` from the cycle of the S line's start event (``c = 0``), the
good step of active word ``k`` comes in cycle ``3 (k + 1)`` and that of the end
code in cycle 654. The receiver keeps a bound on the merge's read address in
ring words,

``v(c) = floor((10 c - 170) / 33)``

which gains a ring word every 3.3 cycles. The merge reads a ring word every three
``sys`` cycles, which is 3.375 ``sclk`` cycles at the nominal clocks and 3.34 with
the sensor 1% slow, and it reads ring word ``j`` later than ``v`` reaches
``j + 2`` by a margin measured in the run record *Receiver out of context and the
S count hold*. In the first cycle ``c >= 1`` in which ``v(c) + 2`` reaches the
target ``t`` while ``t`` is below 427, the count is held at ``t``. No later good
word or end code raises it until the next S line starts, and a step in the cycle
of the hold does not apply. The merge then overtakes the line exactly at ring
word ``t`` and substitutes the row from pixel ``3 t`` (six pixels a good word). A
count that reaches 427 is never held.

A cut S line is therefore substituted exactly at its first missing pixel, and an
S line with a dropout from pixel ``6 k_d`` at the latest. A complete S line with a
run of ``m`` words that are not good (six pixels of exactly ``0x040``, repeated)
after good word ``g`` is held at ``2 (g + 1)`` when the next good word's step
finds ``v + 2`` at the target, that is when ``30 (g + m + 2) >= 170 + 66 g``, or
``m >= 2.47 + 1.2 (g + 1)``, with ``g = -1`` for a run from word 0 and the end
code counting as word 217. A run from word 0 is held from 3 words (18 pixels) on,
a run after good word 50 from 64 words on, and a complete line whose last good
word is word 96 or lower is held before its end code. The rule does not depend on
drift, and the row is then substituted from the start of the run. This remains a
weakness of the format, because such runs are legal pixel data. A silent lane
makes every word it carries not good, so an S line whose lane falls silent before
its active words is substituted from pixel 0.

Lane failure
~~~~~~~~~~~~

Lane down. A lane is down when it has seen no preamble pattern for 1,024
``sclk`` cycles (341 word times, about 1.24 lines), and up again at its next
pattern. While the group runs, a lane's count also restarts when the group pops
a preamble marked on that lane, so that it runs in the group's deskewed time.
A lane that falls silent on a running link is therefore down 1,024 cycles after
the group popped its last preamble: the last pop of the group is that of word
``w + 341``, where ``w`` is the last word of that preamble. The group does not run
while any lane is down. It stops at once, and no line events reach the flywheel
until it starts again. The FIFOs keep their words, unless the group found one of
them empty at a pop, which means that the lanes have lost step, and then all six
are flushed. After a reset of the ``sclk`` domain every lane is
down until it sees its first preamble.

Lane miss. On a framed line, a lane misses the line when its own start code word
does not decode (valid or corrected) to the voted start code, or when its check
word fails while at least four of the other five lanes' check words pass. Two
misses in a row by the same lane, on consecutive framed lines of any exposure
(blanking lines included), are a lane failure. A line's start code is judged
when the line becomes framed, at its row tag, and its check word at its end event
(a line that ends early has none). A failure found at the row tag raises no start
event, while one found at the check word still raises the line's end event. The
group then stops as for a down lane.

After any stop the miss history and the error counts of the open line are
cleared. The open line ends at the stop, and its end event carries the pixel
count of the words popped up to the stop (``min(n, k_d)`` from Line ends, with
``n = 214`` when the step of its end code came at or before the stop), no error
counts and no ratio packet. A framed line counts once as a check failure, like a
cut line. So an L or M line that a stop cuts keeps the part that arrived, and a
complete line whose group stops between its end code and its check word keeps
every pixel. The group starts again like after power-up, at the first preamble
marked on all six lanes whose last word comes after the last word popped before
the stop. Because the FIFOs keep their words, a preamble that follows the stop
within a few words is taken as well, whatever the lanes' skew. For a failure at
a row tag that is normally the line's own end preamble, and for one at a check
word the next line's start preamble. An end code that follows the preamble the
group starts on opens no line, and its code errors are not counted. A lane that
stays silent is down by then, so the group waits until it returns. The group also
stops when one to three lanes show a preamble, when a FIFO runs empty, and when
no preamble has been taken for about 500 words.

For example, when lanes 1 and 4 fall silent (words of 0) at the start of an L
line, they miss that line at its start code. The line is still framed by the
other four lanes and is complete, and it counts as a check failure because
lanes 1 and 4 fail their check words. The next framed line misses again on both
lanes, so the group stops at its row tag without a start event, and LANE_STATUS
shows lanes 1 and 4 down and in the last failure.

The receiver's lane state appears in LANE_STATUS (interface document): the
lanes down, and the lanes whose second miss made the last failure, held until
the next failure or a reset of the ``sclk`` domain.

Row flywheel
~~~~~~~~~~~~

The flywheel in the ``sys`` domain makes the row tick. Its grid is anchored on
the last accepted S event at time ``a``: the ``n``-th slot after it is expected
at ``e = a + n T``, where ``T`` is the nominal row period (2,200 cycles) and
``W`` the tick window (32 cycles). Each S line event is judged against the grid:

* Accepted: a valid S start code whose row tag is the expected row, arriving in
  ``[e - W, e + W]``. The tick is made at once, the grid is re-anchored and the
  count of missed ticks is cleared.
* Inserted: when nothing is accepted by ``e + W``, the flywheel makes the tick at
  ``e + W`` itself, marks the row substituted and counts a missed tick. Two
  missed ticks in a row declare the sensor lost.
* Re-phased: an S line carrying the row tag of the tick just inserted, arriving
  within ``T / 4`` after it, re-anchors the grid without a new tick and clears
  the missed count. A sensor clock that pauses for less than the loss threshold
  (2 us, 198 cycles) delays every later line, and this rule lets the flywheel
  follow it at the cost of one substituted row. A pause inside the active words
  of an S line also substitutes that row when the merge's read overtakes the S
  ring's count (Substituted rows). A short pause, or one late in the line,
  leaves the row whole.
* Ignored: everything else, including miscorrected codes whose tag does not fit.

Row count and frames. The first S line with F set, V clear and row tag 1 sets
the row count to 0 and starts a frame. From then on the expected row is the
previous one plus one. Once the count has reached ``H + 5`` (the pass of the
status line), an S line with F set is accepted as row 0 of the next frame,
because a change of skew at a frame start adds or drops blanking rows. An
inserted tick wraps the count from ``F - 1`` to 0.

The packet travels with the S(0) event, so a frame whose S(0) tick was inserted
starts black. When the late S(0) then re-phases the grid, it hands over the
packet received before it, as an accepted S(0) would. The handover reaches the
merge, the statistics and the status line 15 cycles after the re-phase, always
during pass 0, so rows 1 and later are merged live. Row 0 is blanked up to the
handover and substituted from there, which is code 0 for the whole row either
way, and it counts as substituted. For example, a 1 us pause inside S(F - 1) after its row tag gives a
frame with status word 2 at 1, word 3 at 0 and the packet in words 13 to 15.
Without a re-phase the frame stays black with ``NO_RATIO`` set, and the packet
state is cleared at the next tick.

After a reset of the channel there are no passes until the first S frame start.
That frame is live only if its L and M frame starts and a valid packet came
before its S(0), and otherwise it is sent black with ``NO_RATIO`` set. When no
usable S line arrives for ``2 (T + W)`` cycles, or the clock monitor reports the
clock lost, the sensor is declared lost and black frames start.

Because every accepted event re-anchors the grid, drift needs no tracking, and
1% of frequency error (22 cycles a slot) still falls inside the window.

Decoding rules. A start code is usable only if d6 is set, d0 is clear, d1 is
clear in a SAV (set in an EAV) and the exposure is not 3. Row tags outside 1 to
120 and frame tags outside 1 to 127 count as lost. A ratio packet must also
satisfy ``16 <= rho_M <= rho_S``, and its check uses the voted frame tag
re-encoded as word 0. Corrected and detected code words are counted per lane
over the SAV, row tag and EAV words and, in blanking lines, the frame tag word.
The check word is tested on every framed line, and a line counts once. Only
active L and M lines with a usable start code and row tag are written into the
rings. Ring tags and pixel counts are cleared at reset and when the sensor is
lost. They are kept when the receiver's group stops and starts again, because a
line that the stop cut short carries its own pixel count. Error counts travel
with the end event, and the end event of a stopped line carries none. Code
errors of a line that raises no events are counted with the next end event.

Numbers and the pixel path
--------------------------

All arithmetic is on unsigned or two's-complement integers. ``>>`` is an
arithmetic shift (floor), ``clamp(x, a, b)`` limits ``x`` to ``[a, b]`` and
``bitlen(x)`` is the position of the highest set bit plus one (0 for 0).

Number formats
~~~~~~~~~~~~~~

======================  ==========  ================  ==========================
Quantity                Bits        Range             Meaning
======================  ==========  ================  ==========================
Sensor code ``x``       12 u        1 .. 4094         raw exposure sample
Response entry          18 u        V 15 b, S 3 b     quarter-LSB value, slope
Exposure ``E_q``        16 u        0 .. 32,788       linear, quarter LSB
Ratio ``rho``           12 u 8.4    16 .. 4095        1.0 .. 255.9
Radiance ``R``          22 u        0 .. 2^22 - 1     linear, L-exposure LSB
Blend weight ``alpha``  9 u         0 .. 256          weight of the shorter
Radiance code           12 u        e 4 b, m 8 b      0 .. 8,372,224
Luminance ``Y``         27 u        0 .. 2^27 - 1     1/16 L-exposure LSB 
Log luminance ``l``     12 u Q5.7   0 .. 2,944        128 per stop
Detector values         19 u        0 .. 2^19 - 1     gradient magnitude
Kernel index ``k``      6 u         0 .. 39           table address
Coefficient ``c``       10 u        0 .. 1,023        sum of 49 taps is 1,024
Illumination ``L``      12 u Q5.7   0 .. 4,095
Detail ``d``            13 s Q5.7   -4,095 .. 4,095
Curve node ``G_j``      12 u Q5.7   0 .. 4,095        17 nodes, 256 apart
Curve node ``C_i``      13 s Q5.7   -4,096 .. 4,095   17 nodes, 128 apart
Gain ``g``              15 s Q5.7                     log2 of the pixel gain
Output                  12 u        0 .. 4,095
======================  ==========  ================  ==========================

Merge
~~~~~

Response lookup. The response table is one per sensor, 1,024 entries of 18 bits
``{V[14:0], S[2:0]}``. It is indexed by ``i = x >> 2`` and interpolated over the
two low bits ``f = x & 3``::

    E_q = V[i] + S[i] * f

``E_q`` is the exposure in quarter LSB of a linear 12-bit sensor. A straight
line through the black level 64 is the table ``V[i] = max(0, 16 i - 256)``,
``S[i] = 4`` for ``i >= 16`` and ``V = S = 0`` below, which is exact. A slope of
up to 1.75 LSB per code can be stored, which covers a sensor whose response
compresses near full well. The table's step is a quarter LSB and its largest
error against the exact response is below half an LSB, so it stays below the
radiance code's step everywhere (a step of 1 below 512 and ``R / 256`` at most
above).

Scaling. ``R_L = (E_q,L + 2) >> 2``, ``R_M = (E_q,M * rho_M + 32) >> 6`` and
``R_S = (E_q,S * rho_S + 32) >> 6``, which take two multipliers.

Weights. Exposure weights are computed from the raw codes against the knee
registers ``T0`` and ``wshift`` (knee width ``2^wshift``, ``wshift`` from 8 to
11). With ``a(x) = clamp((x - T0) >> (wshift - 8), 0, 256)``:

* if ``x_L < T0 + 2^wshift``, the pair is (L, M) and ``alpha = a(x_L)``;
* otherwise the pair is (M, S) and ``alpha = a(x_M)``.

So a pixel takes L where L is well below saturation, blends L into M across the
knee, takes M, blends M into S across the knee of M, and takes S where M is
saturated too. The weights ``256 - alpha`` and ``alpha`` are pre-normalized,
which is why no divider is needed.

Blend. With the pair ``(R_a, R_b)``::

    s = max(0, bitlen(max(R_a, R_b)) - 17)
    d = (R_b >> s) - (R_a >> s)                 # 18 bits signed
    R = R_b                        if alpha == 256
    R = R_a + ((d * alpha) >> 8) * 2^s   otherwise

This is the third multiplier. The shift ``s`` keeps the product inside one
18x18 multiplier, and it only drops bits far below the radiance code's step.

Radiance code. ``enc(R)`` with ``R < 2^22``::

    R < 256:   code = R
    else:      e = bitlen(R) - 8
               q = R - 256                        if e == 1
               q = ((R + 2^(e-2)) >> (e-1)) - 256 if e >= 2
               if q == 256: e = e + 1, q = 0
               code = (e << 8) | q

    dec(code): m = code & 255, e = code >> 8
               e == 0: m       e >= 1: (256 + m) << (e - 1)

The code is exact below 256 and has a relative step of 2^-8 above.

Substituted rows. A row is substituted when its S tick was inserted, when the L,
M or S row tags disagree with the row count, when its L or M line is short, or
when the merge's read address would overtake the S ring's written-word count.
From the first missing pixel to the end of the row, the merge writes the
radiance code of the same column of row ``r - 2``, which has the same Bayer
colour and is still in the radiance ring. In rows 0 and 1 it writes code 0.
The first missing pixel is 0 in the first two cases. Otherwise it is the
smallest of the pixel counts of the L and M lines in the ring (see Line ends)
and of the first pixel of the S ring word that the read would overtake, which
for a cut S line is its own pixel count and for an S line with a lane dropout is
at most pixel ``6 k_d``. A lane dropout in a complete line therefore substitutes
the row from the first pixel of the word time that carries the first dropped
pixel. Every substituted row is counted in the status line (words 2 and 3) and
in SUBST_ROWS.

Frames without valid ratios, and every frame while the sensor is lost, are
merged as radiance code 0 throughout.

Motion check
~~~~~~~~~~~~

The three exposures of a row are taken at different times, so an object that
moves between them gives the L, M and S lines different radiance at the same
pixel, and the blend turns that into a ghost. The motion check compares the two
radiances that the blend pairs for the pixel. Where they differ by more than the
sensor noise expected at their codes, the merge writes the radiance of the
shortest exposure below full scale instead of the blend. Bit 0 of the channel's
MOTION register enables the check. It is a shadow like the other pixel
registers, so the check turns on or off at the frame start that applies the
next commit. With the bit cleared the merge output is that of release 1.0, bit
for bit.

Rule. The pair ``(R_a, R_b)``, the weight and the blend's own ``s`` and ``d``
are those of Merge. ``x_b`` and ``rho_b`` are the code and ratio of the shorter
exposure of the pair (``x_M`` and ``rho_M`` for the pair (L, M), ``x_S`` and
``rho_S`` for (M, S)). Full scale is the sensor's largest code, 4,094::

    e = NOISE[x_b >> 2]                 # 4 bits {f, m[2:0]}
    m = e & 7,  f = (e >> 3) & 1
    B = rho_b >> 4                      if f == 1
    B = R_b >> s                        otherwise
    T = (B << 3) >> m
    disagree = MOTION[0] and |d| > T

    F = R_S    if x_S < 4094
        R_M    else if x_M < 4094
        R_L    else if x_L < 4094
        R_S    otherwise
    R = F                               if disagree
    R = the blend of Merge              otherwise

The radiance code, the substituted rows and the frames without valid ratios
then follow Merge unchanged, so they apply after the check.

The threshold is ``B`` times ``2^(3 - m)``, from ``8 B`` down to ``B / 16``, so it
takes a shift and no multiplier. A relative entry (``f = 0``) scales the shorter
exposure's own radiance. A floor entry (``f = 1``) uses ``rho_b >> 4``, one LSB
of the shorter exposure in L-exposure LSB (truncated), because a code at or below
black gives ``R_b = 0`` and a relative threshold of zero. Note that the floor
base is not shifted by ``s``. With the default table this matters only when
``s > 0`` while ``x_b <= 67``, which needs ``R_a >= 2^17`` against ``R_b <= 768``, and then
``|d| >= 2^16 - 384`` is far above the largest floor threshold (``8 * 255``), so
the check fires either way.

The fallback reaches all three radiances because under motion S can saturate
while L does not, for example when a headlight arrives after L is read. Where
all three are saturated, ``F`` is ``R_S``, which is what the blend gives there
too. Some cases with the default tables, ``rho_M = 256`` and ``rho_S = 4,095``:

==================  ===========================  =====  ========  =========  ======
x_L, x_M, x_S       R_L, R_M, R_S                Entry  ``T``     Disagree   ``R``
==================  ===========================  =====  ========  =========  ======
1,064, 127, 68      1,000, 1,008, 1,024          0x4    504       no         1,000
1,064, 200, 64      1,000, 2,176, 0              0x5    544       yes        0
200, 66, 64         136, 32, 0                   0x8    128       no         136
500, 4,094, 4,094   436, 68,568, 1,096,820       0x7    4,285     yes        436
==================  ===========================  =====  ========  =========  ======

The first is a still pixel at 1,000 L-exposure LSB. In the second, M saw
something brighter than L did, and the pixel falls back to S, which reads black
here because one S LSB is 256 L-exposure LSB. The third is decided by the floor.
The fourth is a headlight that reached the pixel after L was read: M and S are
saturated, and the pixel keeps L.

Noise table. The table holds one 4-bit entry ``{f, m[2:0]}`` for every group of
four codes of the shorter exposure, 1,024 entries per channel. The host writes
entry ``i`` at NOISE (offset ``0x400 + i``), bits 3:0, and bits 15:4 are
ignored. Like the response table it has two banks, which swap at the frame
start that applies a commit (interface document, Registers). Its reset contents
are ``model/tables/noise.hex``, generated by ``noise_words`` in
``model/spume/tables.py``.

We derive the default table from the sensor model of the scene generator, in
which shot and read noise are added to the linear exposure before the response::

    sigma_E(E)^2 = sigma_read^2 + max(E, 0) / g,   sigma_read = 1.5 LSB,  g = 2.8 electrons per LSB

with ``E(x)`` the exact inverse of the default response (black level 64). The
ratio scales a radiance and its noise alike, so the relative noise of a radiance
depends only on its own code, and one lookup at the shorter exposure's code
serves every ratio. With the design ratio ``r = 16`` between the two exposures
of a pair (the default ratios give 16 for both pairs), the noise of the pair's
difference in LSB of the shorter exposure is::

    sigma_d(E_b)^2 = sigma_E(E_b)^2 + sigma_E(r E_b)^2 / r^2

where the second term is the longer exposure's own noise, ``r`` times smaller.
Entry ``i`` is then::

    relative, i >= 17:   E_b = E(4 i),  t = K sigma_d(E_b) / E_b
    floor,    i <= 16:   E_b = 1,       t = K sigma_d(1)
    m = clamp(floor(3 - log2 t), 0, 7)

so ``2^(3 - m) >= t`` unless ``m`` is clamped at 0. A relative entry is taken at
the lowest code of its group, where the relative noise is largest. The floor
covers codes 0 to 67 (black and the three codes above it) with the noise of one
LSB above black. ``K`` is the threshold in standard deviations and is folded into
the table, so a host that wants another ``K`` writes another table. At the
default ``K = 4`` every relative threshold lies between 4.0 and 8.0 times
``sigma_d`` because of the power-of-two step, and none is clamped. The floor has
``t = 4 * 1.62 = 6.5``, so ``m = 0`` and its threshold is 8 LSB of the shorter
exposure. The default table has these entries:

==============  =====  ===================
Codes of x_b    Entry  Threshold ``T``
==============  =====  ===================
0 to 67         0x8    ``8 (rho_b >> 4)``
68 to 75        0x2    ``2 R_b``
76 to 95        0x3    ``R_b``
96 to 167       0x4    ``R_b / 2``
168 to 459      0x5    ``R_b / 4``
460 to 1,627    0x6    ``R_b / 8``
1,628 to 4,095  0x7    ``R_b / 16``
==============  =====  ===================

Floating-point version. The floating-point version applies the same rule, table
included, to its exact radiances. It chooses the pair from the same integer codes
and reads the same entry, and with ``R_a``, ``R_b`` exact::

    B_f = rho_b / 16                    if f == 1
    B_f = R_b                           otherwise
    disagree_f = MOTION[0] and |R_a - R_b| > B_f 2^(3 - m)
    R_f = F_f                           if disagree_f
    R_f = the exact blend               otherwise

where ``F_f`` is the exact radiance of the exposure that the same code rule
picks.

Branch differences. Both versions see the same codes, the same pair and the same
entry, so they choose different branches only where rounding puts ``|d|`` on one
side of ``T`` in one version and on the other side in the other. The fixed-point
radiances are within 0.75 L-exposure LSB (L), 4 (M at ``rho_M = 256``) and 64 (S
at ``rho_S = 4,095``) of the exact ones, from the response table's error of at
most a quarter LSB times the ratio and the rounding. For given ratios the
decision depends only on the two codes of the pair, so the code pairs on which
the versions differ can be listed in full (``python3 -m spume.compare --branches
RHO_M RHO_S``). At the default ratios there are 40 of the 14.7 million (L, M)
pairs and 20 of the 16.8 million (M, S) pairs, all with ``|d|`` within 0.07% of
``T``.

On a still scene both codes come from one radiance. From the sensor model (with
each code taken as Gaussian in the exposure domain), over radiance from 1 to
2 x 10^6 L-exposure LSB, the chance that a pixel lands on one of the listed pairs
is at most 1.1 x 10^-5 (at 3,770 L-exposure LSB). At the
other ratios of the moving scenes (224 and 3,800, 288 and 4,095) it is at most
1.9 x 10^-6. A pixel whose branches differ takes ``F`` in one version and the
blend in the other. Even if every such pixel lands beyond a quarter stop, this
uses 1.1 x 10^-5 of the 5 x 10^-4 that the tolerance allows there, of which the
method without the check already uses up to 1.7 x 10^-4. On a moving scene the
two codes are not tied to one radiance and no bound of this kind holds, so the
rate is measured: at the default table no pixel of any frame of the six
full-size scenes chose differently (run record *Motion check in the model*).

Figures of the check
^^^^^^^^^^^^^^^^^^^^

A pixel *falls back* when the check fires and ``F`` differs from the blend. The
check fires on many more pixels of a still scene (up to 14% of the 120 dB
gradient), nearly all of them where M is saturated and the pair (M, S) already
takes S with ``alpha = 256``, so that ``F`` equals the blend.

A *ghost pixel* is defined against the scene generator's noise-free radiance of
each exposure, averaged over that exposure's own time. The reference radiance
``R_ref`` of a pixel is that of the shortest exposure whose noise-free code is
below full scale, and ``sigma_ref`` is that exposure's noise from the sensor
model, in L-exposure LSB. A pixel with at least one exposure below full scale is
a ghost pixel when its merged radiance ``R`` satisfies::

    |log2(max(R, 0.5) / max(R_ref, 0.5))| > 1/4   and   |R - R_ref| > 3 sigma_ref

The statement of work asks for a fallback to the shortest unsaturated exposure
under motion, so its radiance is what a moving pixel should show. The quarter
stop is the coarse bound of the tolerance. The second condition keeps out errors
within that exposure's own noise, which the fallback cannot avoid (a dark road
pixel that falls back to S reads 0 or 256). Without motion the release 1.0 merge
has no ghost pixel by this definition on the frames of the still scenes, except
where S alone reads more than three sigma off, which is rare (one pixel in two of
the 36 still frames judged), so the count isolates motion. The check's share of removed ghost pixels is
``1 - G_on / G_off``, with ``G_off`` and ``G_on`` the ghost pixels of the same
codes with the check off (release 1.0) and on, so that pixels that the check
itself turns into ghosts count against it.

The figures are fixed at the default table, with these measured values (run
records *Motion check in the model* and *Ghost figure on eight-frame scenes*):

============================================  ===============  ==================
Figure                                        Limit            Worst measured
============================================  ===============  ==================
pixels that fall back, each still frame       at most 10^-4    4.1 x 10^-5
ghost pixels removed, each moving frame       at least 75%     81.8%, two scenes
                                                               listed as misses
mean of ``e`` with the check on               see below        0.0084 stop
99.9th percentile of ``e`` with the check on  see below        0.057 stop
fraction with ``e`` > 1/4 stop, check on      see below        1.7 x 10^-4
============================================  ===============  ==================

The last three rows are held to the unchanged limits of Tolerance against the
floating-point method, with ``e`` as defined there. They were measured on the
full-size scenes of the tolerance run and not on the seven eight-frame scenes.

The figures are judged on nine moving scenes, each frame against the limits
above: ``motion_full`` and ``motion_headlight_full`` (three frames) and seven
scenes of eight frames that move left fast (0.15 of the width a frame), right
slowly (0.02), up, down and diagonally, a dark vehicle on a dark road and
headlights at a tunnel mouth (run record *Ghost figure on eight-frame scenes*).
Two of them miss. On ``ghost_right_slow`` the slow car makes only 14 to 24 ghost
pixels a frame and the check removes all but 0 to 3 of them, but S outliers in the
sky fall back on as many pixels of the still copy as of the moving frame, so the
removed share is 50.0% to 81.8% and five frames miss 75%. On
``ghost_dark_vehicle`` the definition finds no ghost pixel at all, because three
sigma of S at black is about 1,150 L-exposure LSB, so the figure cannot judge a
dark vehicle on a dark road. The other seven scenes meet both figures on every
frame judged, and the worst removed share among them is 81.8% (``ghost_down``).

The second of the two short scenes adds a headlight of 3 x 10^6 L-exposure LSB that crosses the darkest road rows at
two pixels per row slot. Its leading edge reaches pixels after L is read, so in
32 pixels of every frame M and S are saturated while L is not, 24 of them on the
dark road (about 50 L-exposure LSB). The check fires on all 32 and keeps
``R_L``.

We chose ``K = 4`` from the same runs. Smaller ``K`` makes false fallbacks on the
still scenes, which then turn into ghost pixels of their own, and larger ``K``
misses more of the moving scenes' ghosts:

=====  ========================  ======================  =====================
K      Fallback, still (worst)   Ghosts removed (worst)  Branches differ
=====  ========================  ======================  =====================
3      2.4 x 10^-4               77.7%                   4.3 x 10^-6
4      2.8 x 10^-5               82.3%                   0
5      1.4 x 10^-5               71.9%                   0
6      1.4 x 10^-5               68.2%                   0
=====  ========================  ======================  =====================

Latency and size
^^^^^^^^^^^^^^^^

The check adds no pipeline stage. It works in the registers that the blend
already has, so the merge keeps its latency of 16 cycles from ``pass_start`` to
the first ``rad_code`` and no later stage moves. The noise entry is read one
cycle after the pixel enters the datapath, addressed by the pair flag and
``x_b >> 2``, and travels with the pixel. The stage that pairs the radiances
also chooses ``F`` from all three, the next one holds ``d`` and the threshold
base, the one after holds the outcome of a single sum that compares ``|d|``
with ``T``, and the last stage of the blend holds either ``F`` or the blend.

With the latency unchanged, the times of Output buffer margin stay as derived
there. Pixel ``c`` of row ``r + 2`` is written ``6.13 + c / 2,200`` rows after
the tick of S(r), of which the merge's 16 cycles are 0.007 row, so the writer
stays behind the reader for line offsets below 0.94 rows. The delay from a
row's last exposure to its output stays at five rows.

After a commit the response and noise tables are copied together, three
``sys`` cycles an entry, so COMMIT bit 1 reads 1 for 3,072 cycles (31 us) plus
the crossing into the ``reg`` domain.

The check may grow the merge unit by a tenth of the unit at release 1.0 in
every resource (Room for the motion check). Measured out of context with the
same script and settings at both releases (run record *Growth of the merge
unit with the motion check*):

========  ===========  ===========  ======  ======
Resource  Release 1.0  Release 2.0  Growth  Budget
========  ===========  ===========  ======  ======
LUT4      1,257        1,366        +109    125
FF        1,360        1,300        -60     136
EBR       15           16           +1      1
MULT18    3            3            0       0
========  ===========  ===========  ======  ======

LUT4 counts a CCU2C carry cell as two. The noise table takes one EBR, both
banks of 1,024 x 4 bits in one 4,096 x 4 block, and the threshold is a shift,
so no multiplier is added. The check itself costs about 158 LUT4 and 163
flip-flops, and the rest of the merge gives back about 49 LUT4 and 223
flip-flops: the blend multiplier takes ``alpha << s``, so that its product
needs no shifter, ``R_b`` travels on as its low five bits, the response bank
select sits ahead of its register, one pixel register replaces each ring word
register, and both table copies run on one address. Out of context the merge
meets the 132 MHz target on every seed and placer, at 152 to 167 MHz (run record
*Out-of-context runs: merge and lum_log*).

Luminance and log
~~~~~~~~~~~~~~~~~

Luminance is a 3x3 binomial filter on the Bayer mosaic of decoded radiance. On a
Bayer mosaic every 3x3 binomial window weighs red and blue by 1/4 and green by
1/2, so the result is a luminance at every site::

    Y = sum over a, b in -1..1 of w(a) w(b) dec(code(r + a, c + b)),   w = [1, 2, 1]

``Y`` is 16 times the luminance, so it keeps four fraction bits, which matter in
the darkest parts of the picture.

Log luminance::

    l = 0                                  if Y < 16
    n = bitlen(Y) - 1
    t = Y << (15 - n)   if n <= 15   else   Y >> (n - 15)     # 16 bits
    i = (t >> 6) & 511
    l = 128 (n - 4) + LOG[i],   LOG[i] = round(128 log2(1 + (i + 0.5) / 512))

``round`` is round-half-up. ``LOG`` is a 512-entry table of values 0 to 128.

Orientation detectors and kernel choice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detectors look at the 7x7 window ``w(a, b)`` of log luminance centred on
the pixel, ``a`` the row offset (down is positive) and ``b`` the column offset
(right is positive), both from -3 to 3. With ``v = [1, 2, 2, 2, 1]`` over offsets
-2 to 2::

    Gx = sum over a in -2..2 of v(a) (w(a,1) + w(a,2) + w(a,3) - w(a,-1) - w(a,-2) - w(a,-3))
    Gy = sum over b in -2..2 of v(b) (w(1,b) + w(2,b) + w(3,b) - w(-1,b) - w(-2,b) - w(-3,b))
    Gd = Gx + Gy      Ga = Gx - Gy
    q(u) = (u >> 1) + (u >> 3) + (u >> 4) + (u >> 6)      # about u / sqrt(2)

    E0 = |Gx|          edge along the columns (vertical)
    E1 = |Gy|          edge along the rows (horizontal)
    E2 = q(|Gd|)       edge along the rising diagonal "/"
    E3 = q(|Ga|)       edge along the falling diagonal "\"
    E4 = 3 |8 w(0,0) - sum of the 8 neighbours of w(0,0)|     point

The strength is ``s = max(E0 .. E4)`` and the orientation ``o`` is the lowest
index that reaches it. An edge of one stop gives ``24 * 128 = 3,072``. The local
mean is::

    mu = (sum over a, b of h(a) h(b) w(a, b)) >> 8,   h = [1, 2, 3, 4, 3, 2, 1]

and the kernel index is ``k = 8 o + 4 dark + level``, where ``dark = mu < T_dark``
and ``level = [s >= T1] + [s >= T2] + [s >= T3]`` counts the thresholds that the
strength reaches, which also defines the level for thresholds out of order. This
gives the 40 kernels of the table.

Illumination filter
~~~~~~~~~~~~~~~~~~~

Kernels are point-symmetric, so the 24 pairs of opposite taps share a
coefficient. Pair ``p`` (1 to 24) is the tap ``P_p`` and its mirror ``-P_p``,
where ``P_1 .. P_24`` are, in order, (0,1), (0,2), (0,3), then rows 1, 2 and 3 with
columns -3 to 3. Tap 0 is the centre::

    L = (c0(k) w(0,0) + sum over p of c_p(k) (w(P_p) + w(-P_p)) + 512) >> 10

Every kernel has ``c0 + 2 (c1 + .. + c24) = 1024``, so ``L`` is a convex
combination of the window and needs no normalization. The table word for kernel
``k`` holds ``c_p`` in bits ``10p + 9 .. 10p`` (250 bits). The table is generated
by ``model/spume/tables.py`` and committed as ``model/tables/kernels.hex``.

The kernels are sampled Gaussians. Level 0 is isotropic and wide. Levels 1 to 3
are elongated along the edge and narrower across it, the point class shrinks
isotropically, and the dark half is one level smoother than the bright half
because the log of a dark pixel is noisier.

Retinex gain
~~~~~~~~~~~~

With ``l`` the centre log luminance ``w(0,0)`` and ``L`` the illumination::

    d  = l - L,   dc = clamp(d, -1024, 1023)
    G(L)  = G_j + (((G_{j+1} - G_j) * (L & 255) + 128) >> 8),   j = L >> 8
    C(dc) = C_i + (((C_{i+1} - C_i) * (u & 127) + 64) >> 7),    u = dc + 1024, i = u >> 7
    g  = G(L) - L + C(dc) - dc

The output is the centre pixel's radiance times ``2^(g / 128)``. With
``sigma`` and ``e'`` the significand and binary exponent of the radiance code
(``sigma = m``, ``e' = 0`` for ``e = 0``, else ``sigma = 256 + m``,
``e' = e - 1``)::

    P   = sigma * EXP[g & 127],     EXP[f] = round(2^15 * 2^(f / 128))
    sh  = e' + (g >> 7) - 15
    y   = P << sh                          if sh >= 0
    y   = (P + 2^(-sh - 1)) >> (-sh)       if sh < 0
    out = min(y, 4095)

The Retinex unit uses three multipliers: the two curve interpolations and the
gain. The output is still a Bayer mosaic, because the gain depends on luminance
only.

Statistics and curve update
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The statistics unit keeps a 64-bin histogram of ``L >> 6`` over the pixels of
even rows and even columns of rows ``0 .. H - 1``, so ``N = 640 ceil(H / 2)``
samples a frame. In the blanking after the last filter row it finds three percentiles.
For the targets ``n_lo = N >> 6``, ``n_mid = N >> 1`` and ``n_hi = N - (N >> 6)``,
``p = 64 b + 32`` where ``b`` is the lowest bin whose cumulative count reaches
the target.

Each percentile is integrated with a leak of ``2^-k`` (``k`` is the leak shift,
default 2) in a 16-bit state ``P16`` that holds the Q5.7 value times 16::

    P16 = P16 + (((p << 4) - P16) >> k)

The state starts at 640, 1,280 and 2,048 (times 16) after reset. The anchors are
``A_lo = P16_lo >> 4``, ``A_mid = max(P16_mid >> 4, A_lo + 64)`` and
``A_hi = max(P16_hi >> 4, A_mid + 64)``. With the curve limits ``O_lo``,
``O_mid`` and ``O_hi``, the two slopes (Q8, never above 1.0, rounded) are::

    s_lo = min(256, (((O_mid - O_lo) << 8) + ((A_mid - A_lo) >> 1)) // (A_mid - A_lo))
    s_hi = min(256, (((O_hi - O_mid) << 8) + ((A_hi - A_mid) >> 1)) // (A_hi - A_mid))

and node ``j`` at ``x_j = 256 j`` is::

    G_j = O_mid - (((A_mid - x_j) * s_lo + 128) >> 8)    if x_j <= A_mid
    G_j = O_mid + (((x_j - A_mid) * s_hi + 128) >> 8)    otherwise
    G_j = clamp(G_j, O_lo, O_hi)

The divisions and products run bit-serially during blanking, so the unit needs
no multiplier. The curve computed from the histogram of frame ``f`` is used for
every pixel of frame ``f + 1``. The curve for frame ``f + 1`` is built in the
blanking of frame ``f`` with frame ``f``'s curve limits and leak shift, also
when frame ``f`` is not live. The first frame after a reset uses the curve of
the initial state. Frames that are not live (black or without ratios) leave the
state untouched.

Parameters and frame start
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every parameter that a frame uses (knee, detector thresholds, curve limits, C
nodes, leak shift, response table bank and the new G curve) changes only at the
frame start of the ``sys`` domain, which is the tick of pass 0. All stages of
frame ``f - 1`` have finished by then, because the last filter row runs in pass
``H + 3 < F``.

Tolerance against the floating-point method
-------------------------------------------

The floating-point version of the method (``model/spume/floatref.py``) uses the
exact inverse response, real weights, real radiance and luminance, the motion
check with the fixed-point noise table at the same codes (Motion check), exact
log2, the same detector formulas and kernel choice rules, real Gaussian kernels
that sum to 1, real curve nodes and an exact gain. Only its final output is
rounded and clipped.

The fixed-point model is compared with it on every frame of every generated
full-size scene, moving scenes included, with the motion check off and on, once
with the curve of the reset state and once after six curve updates on that
frame. The error of a pixel is
``e = |log2(max(y_fixed, 0.5)) - log2(y_float)|``, taken over the pixels whose
floating-point output before clipping lies between 16 and 4,095. The tolerance
is fixed as follows:

==============================  ===========
Metric                          Limit
==============================  ===========
mean of ``e``                   0.015 stop
99.9th percentile of ``e``      0.08 stop
fraction with ``e`` > 1/4 stop  5 x 10^-4
==============================  ===========

There is no limit on the largest error, because a pixel where the two versions
choose different kernels can differ by about a stop.

Two of the eight-frame scenes added for the figures of the motion check miss
this tolerance, with the check off and on alike: ``ghost_dark_vehicle`` (mean
0.0194 stop, 99.9th percentile 0.113 stop) and ``ghost_tunnel_mouth`` (99.9th
percentile 0.104 stop). Both miss only with the curve of the reset state, which
is flat at ``O_lo`` below ``L = 512``, so a dark road leaves at about 8 codes
and the judged pixels are noise peaks of 16 to 23 codes. Rounding the output to
a whole code costs ``0.25 / (v ln 2)`` stop at ``v`` codes on average, which
alone gives 0.0189 of the mean. The 99.9th percentile falls on pixels where the
two versions choose different kernels, because on the flat part of the curve
the gain moves by 1.25 times the change of ``L`` (run record *Fixed point
against the floating-point method*, section "Dark scenes of release 2.1"). The
limits stay as they are, and the model tests list the two scenes as misses.
Every other full-size scene is within them, the other five eight-frame scenes
with the check on too.

Output stream
-------------

Each output port sends 74.25 MHz ``pix`` data with a forwarded clock, frame
valid, line valid and 12 data bits. Output line ``r`` starts ``line_offset``
``pix`` cycles after the synchronized tick of pass ``r + 5`` and lasts 1,280
cycles. Line ``H`` is the status line. Frame valid rises with the first line
valid of line 0 and falls with the last cycle of the status line. The delay from
the S line of row ``r`` to output line ``r`` is therefore five row slots on every
frame. The specification's limit is eight.

The status line is written into the output buffer as row ``H`` in pass
``H + 4``, so it crosses into the ``pix`` domain like an image row.

Row ``r`` is written into the two-line output buffer in pass ``r + 4``, from
about 4.13 to 4.71 rows after the tick of S(r), and read from 5.0 to 5.78 rows,
so only two lines are ever live. ``line_offset`` must stay below 0.4 row (660
cycles), or row ``r + 2`` would overwrite row ``r`` before it is sent.

The frame number counts the frames sent since reset, black frames included,
starting at 0. Sensor frames that are not sent get no number. The per-frame
counters (words 5 to 8) count the events after the pass ``H`` of the previous
frame sent, up to the pass ``H`` of this one, so an event is never lost between
frames, and all counters saturate at 4,095. ERR_CODE, ERR_FATAL and ERR_CHECK
add the counts of words 5 to 7 as they were before that saturation. A sensor
frame that is not sent has
no passes, so its events count in the next frame sent. For example, when a
sensor returns and one sensor frame is skipped, the code errors of that frame
after the pass ``H`` of the last black frame show in the status line of the
first sensor frame sent. The first frame after a reset counts from the reset.
The flywheel inserts ticks only while it follows the sensor, from the first S
frame start that it takes after a reset or a loss. A line counts when its end
event arrives, at its check word, at a preamble that ends it early or at a stop
of the receiver's group. Substituted rows are counted over the passes that ran
in this frame, and only in frames that are merged, because a frame sent black
from its start has nothing to substitute.

Status line words (all others are 0):

====  ===================================================================
Word  Content
====  ===================================================================
0     frame number, bits 11:0
1     frame number, bits 23:12
2     number of substituted rows in this frame
3     first substituted row, ``0xFFF`` when none
4     state: bit 0 live (real data), bit 1 lost (loss during the frame or a
      frame of the flywheel's own timing), bit 2 black (not live), bit 3
      ``NO_RATIO`` (a sensor frame without a packet in use), bit 4 word 7 is
      not 0
5     corrected code words in this frame (saturating at 4,095)
6     detected uncorrectable code words in this frame
7     lines with a check-word failure in this frame
8     inserted ticks in this frame
9     loss events since reset (saturating). A sensor that is lost when its
      channel leaves reset (every sensor at power-up) counts as one loss
      event, without a loss interrupt
10    ``A_lo`` of the curve in use
11    ``A_mid`` of the curve in use
12    ``A_hi`` of the curve in use
13    ``rho_M`` in use, 0 without a packet in use
14    ``rho_S`` in use, 0 without a packet in use
15    data value of the frame tag in use, 0 without a packet in use
====  ===================================================================

In a frame that a loss turns black, words 13 to 15 keep the packet that the
frame started with.

Clocks
------

==========  ============  ============================================  ==================
Clock       Frequency     Source                                        Logic
==========  ============  ============================================  ==================
osc         27 MHz        oscillator pin on a PLL input                 PLL reference only
sys         99 MHz        EHXPLLL CLKOP, VCO 594 MHz divided by 6       four channel
                                                                        pipelines
pix         74.25 MHz     CLKOS, VCO divided by 8                       output ports
reg         49.5 MHz      CLKOS2, VCO divided by 12                     register port,
                                                                        clock monitors,
                                                                        reset control
eclk0..3    222.75 MHz    sensor clock pin, ECLKSYNCB                   IDDRX2F only
sclk0..3    111.375 MHz   CLKDIVF, divide by 2                          receiver, ring
                                                                        write ports
==========  ============  ============================================  ==================

The PLL divides the reference by 3 (``CLKI_DIV``) and multiplies by 11 from CLKOP
(``CLKFB_DIV``), so the phase detector runs at 9 MHz and the VCO at 594 MHz.

Every sensor clock drifts against the board clock. The design is built for 300
ppm of relative drift and tested well beyond it. The receiver needs nothing from
the board clock, and the row flywheel re-anchors on every accepted S code, so
drift only moves the tick by a fraction of a cycle per row slot. The window
``W`` of 32 cycles accepts a sensor that is 1% off nominal (22 cycles a slot),
and the clock monitor declares a sensor lost beyond 1%.

Throughput. A pass needs 1,280 cycles plus the pipeline latency (about 290
cycles) out of the 2,200 of a slot, so a sensor that runs 1% fast (2,178 cycles a
slot) leaves more than 600 cycles of margin. The rings give more: with the
largest skew of three slots, the merge of row ``r`` runs from 3.67 to 4.26 slots
after L(r) arrives, and L(r + 5) overwrites that ring line at 5.0 slots.

Clock crossings
---------------

nextpnr does not time paths between clock domains, so every crossing is treated
as asynchronous, the related PLL outputs included. Each crossing below has a
bound on its routed delay that keeps it safe. The release reads each bound from
nextpnr's cross-domain path report.

=================  ============================  =======================  =====================
Crossing           Carries                       Method                   Routed-delay bound
=================  ============================  =======================  =====================
sclk to sys        pixel lines                   dual-clock EBR rings     none (one writer, one
                                                                          reader per line)
sclk to sys        S ring written-word count     Gray code, two flops     each bit at most 8.9 ns
                                                                          (one sclk period)
sclk to sys        line events and payload       toggle, payload held     payload at most 10.1 ns
                                                  at least six sclk        (one sys period)
                                                  cycles
sys to pix         pass ticks with pass index,   toggle, payload held     payload at most 13.4 ns
                   line offset and flags         a whole row              (one pix period)
sys to pix         output lines and the status   dual-clock EBR, two      none (writer and reader
                   line                          lines                    apart by construction)
reg to sys         register and table writes     request and              data at most 10.1 ns
                                                  acknowledge, data held
sys to reg         status snapshots, events      request and acknowledge  data at most 20.2 ns
                                                  or toggle
sclk to reg        clock monitor                 free-running sclk / 16,  none (one bit)
                                                  two flops
sclk to reg        lane flags (LANE_STATUS)      two flops per bit,       none (each bit alone)
                                                  quasi-static levels
pins to reg        QSPI clock, select, data      two flops, edge detect   none (sampled)
reg to all         reset release                 asynchronous assert,     none
                                                  synchronous release
=================  ============================  =======================  =====================

The payload bounds are far tighter than needed, because a payload is stable for
at least a row (7.4 us) before its toggle moves. They are chosen so that a
routing fault is visible long before it matters. Line events are the exception:
the end event of a line that ends early and the start event of the next line
can be six ``sclk`` cycles (53.9 ns) apart, but the destination takes the
payload at most four ``sys`` edges (40.4 ns) after the toggle moved, so it never
sees the next payload early.

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously in its own clock. While a domain is in reset, every port into it
refuses transfers, and the receiving side of every crossing from it ignores the
crossing. The toggle and payload flops of a crossing are outside their domain's
reset, because a toggle cleared by reset would look like an event. After its
release, a domain rejoins at its next frame start.

===============  =============================  ==============================================
Reset            Source                         Effect of this reset alone
===============  =============================  ==============================================
reg              reset pin, PLL lock            everything: the pin and the loss of lock hold
                                                every domain in reset
sys, channel n   RESET_CTRL bit n               channel ``n``'s pipeline, flywheel, statistics
                                                state and active configuration return to reset
                                                values, and the status registers read theirs
                                                from the first access after release. Host
                                                accesses to the channel are refused (reads
                                                return 0, writes are dropped, ACCESS_ERROR is
                                                set). Its port sends nothing
                                                until the first S frame start after the
                                                release, and that frame is live only if its
                                                L and M frame starts and its packet also
                                                came after the release. An output line in
                                                progress when the reset asserts runs to its
                                                end, and no later line of that frame is sent.
                                                Other channels are not affected.
pix              RESET_CTRL bit 4               all four ports hold frame valid and line valid
                                                low. The channels keep running. Each port
                                                rejoins at its channel's next frame start.
sclk n           clock monitor                  held until sensor ``n``'s clock is qualified.
                                                The flywheel misses ticks and declares the
                                                sensor lost, so the port sends black frames.
===============  =============================  ==============================================

The clock monitor's ``sclk / 16`` divider is free-running and outside every
reset, and the loss logic never resets CLKDIVF, because a divider held in reset
could never qualify its clock again.

Sensor loss and return
----------------------

A sensor is lost when the clock monitor has seen its divided ``sclk`` hold for
2 us, when its frequency leaves a 1% window, when its clock pauses in two
monitor windows in a row, or when the flywheel inserts two ticks in a row. Every
output line whose tick (pass ``r + 5``) comes after the loss is then black, so a
line that starts up to the line offset after the loss keeps its row, and black
frames follow with the status line flagged. While the sensor
is lost the flywheel makes its own ticks at the nominal period ``T``, in frames
of ``F`` slots, so the port keeps its line and frame timing.

The clock returns when the clock monitor has seen six windows of 2,304 ``sclk``
cycles in a row inside the 1% window. The first window starts at the first rise
of the monitor's divider after the return, and the monitor samples the divider
and releases the hold in the ``reg`` clock. The ``sclk`` domain is therefore
released about 13,840 to 13,860 ``sclk`` cycles after the first edge of the
returning clock (13,844 to 13,856 measured at four drifts, run record *Receiver
out of context and the S count hold*). That is 124.3 us at the nominal clock,
and in stream words the receiver takes the words from about 4,615 to 4,619 on.
The model takes the words from 4,617 on, so a case keeps its start preambles at
least 20 words away from that place. A second stop
that begins before the release belongs to the first loss. After the release the
receiver aligns on the next preamble.
No new black frame starts after that. The flywheel takes the first S frame
start that comes once the black frame in progress has run its pass ``H + 5``,
so that its status line is under way and line 0 of the sensor frame follows it.
A sensor frame that starts earlier is not taken and not sent, so the gap
stretches one vertical blanking and no frame is ever cut short. From the first
frame taken on, every sensor frame is sent. A frame can go live only if its L, M
and S frame starts and a valid ratio packet were all received after the receiver
aligned, so the ring never mixes lines or ratios from before the loss. A frame
taken without all of them is sent black with ``NO_RATIO`` set, also when only its
L or M frame start is missing, and words 13 to 15 of its status line are 0.

When a sensor is lost in the middle of a frame, the frame is flagged and counts
as not live, so it leaves the curve state untouched. A clock stop inside an S line
leaves its ring count where it was, and the merge overtakes the line there. The
count holds the good words (and any hold) up to line word ``w - 12``, where ``w``
is the line word at which the clock stopped, because the words of the last 12
word times are still in the lanes' pipelines and FIFOs when the clock stops and
the ``sclk`` reset drops them. The row is substituted from that pixel. Its output
line comes after the loss and is black, so only the merge's substitution column
shows it. A loss after pass ``H + 4``, when
the status line has already been written, leaves the frame as it is.

A loss while the black frames of an earlier loss still run is a loss event of
its own. It is counted in status word 9 when it is declared, even if the clock
comes back before the black frame ends, so the status line of a black frame
whose pass ``H`` comes after the loss counts it. The black frames go on.
The frame starts, the ratio packet and the ring tags received before the loss
are dropped and the receiver aligns again, so the frame that goes live needs
frame starts and a packet received after the new alignment. A stop that begins
while the returning clock is still being qualified belongs to the earlier loss
and is not counted again, because the clock monitor never reported that clock
back.

A lane failure or a down lane stops the receiver's group while the clock keeps
running, so no line events arrive (see Lane failure). The flywheel then inserts
ticks, declares the sensor lost after two missed ticks, and flagged black frames
follow. The sensor returns by the rule above once all six lanes align again and
the group runs. While a lane stays silent, its pixels can reach the merge only
from an S line that is the lane's first miss, because the next framed line stops
the group before a later S line arrives. That S line's tick comes at most two
slots and a window before the loss, so the output line of its row, which starts
five slots after the tick, is black. A lane that is dead from power-up keeps the
group from ever running: the port sends flagged black frames, LANE_STATUS names
the lane, and the other channels are not disturbed.

Worst case, with ``q`` the time to qualify and align (counted in row slots):
the next L(0) after alignment comes at most 750 slots later and its S(0) at most
3 slots after that. When that S(0) falls within the first 725 slots of the
black frame in progress, the next one comes 750 slots later, which is less than
1,475 slots after the black frame started, and that black frame started no
later than the alignment. A sensor frame taken before that S(0) is sent black
and does not delay it. So the first live frame starts within ``q + 1,475``
slots of the clock's return and its first line leaves 5 slots later. Two frames
are 1,500 slots, so ``q`` must stay under 20 slots (0.44 ms). The clock monitor
qualifies a clock in about 124.1 us and alignment takes two lines (15 us), so
``q`` is at most 6.3 slots and the first live line comes within 1,486.3 slots,
13.7 slots inside two frames. The slots here are nominal, so a slow sensor adds
its own drift. The model's sweep of the return time over a whole frame measured 1,485.9 slots
at worst with nominal clocks and 1,493.6 slots with the sensor 1% slow, which
is still inside two frames (run record *Return phase sweep*).

Output buffer margin
--------------------

Rows ``r`` and ``r + 2`` share one half of the output buffer. Pixel ``c`` of row
``r`` is read at ``5 + o + c / 1,650`` rows after the tick of S(r), where ``o``
is the line offset in rows, and pixel ``c`` of row ``r + 2`` is written at
``6.13 + c / 2,200`` rows. The writer therefore stays behind the reader for
every pixel while ``o < 1.13 - 1,279 (1 / 1,650 - 1 / 2,200) = 0.94`` rows. The
reader of row ``r`` never meets its own writer, which finished at 4.71 rows. The
register limit of 600 cycles (0.36 row) keeps the whole line read before the
next write to its half begins, with 6.5 us to spare at pixel 0.

Pins and banks
--------------

The board puts the sensors on the left and right sides at 2.5 V, and the output
ports and the host port on the top and bottom at 3.3 V. A sensor needs seven
LVDS pairs, six lanes and its clock, so each side carries 14 pairs on 28 balls.
An output port has 15 pins (12 data bits, clock, frame valid and line valid),
and the host port has eight (SCLK, CS, four IO lines, the interrupt and the
reset). With the oscillator input that makes 97 signals on 125 balls. The plan
is generated and checked by ``flow/pinplan.py``, and every ball is listed in the
interface document (Pins).

==============  =========  =======================================  =======  =====
Group           Bank       Standard and pin                         Signals  Balls
==============  =========  =======================================  =======  =====
sensor 0 clock  7, left    LVDS, PCLKT7_1 (N6)                      1        2
sensor 0 lanes  6, left    LVDS                                     6        12
sensor 1 clock  6, left    LVDS, PCLKT6_1 (P5)                      1        2
sensor 1 lanes  6, left    LVDS                                     6        12
sensor 2 clock  2, right   LVDS, PCLKT2_1 (N27)                     1        2
sensor 2 lanes  3, right   LVDS                                     6        12
sensor 3 clock  3, right   LVDS, PCLKT3_1 (P28)                     1        2
sensor 3 lanes  3, right   LVDS                                     6        12
oscillator      0, top     LVCMOS33, ULC_GPLL1T_IN (B3)             1        1
ports 0 and 1   0, top     LVCMOS33, 8 mA, fast slew                30       30
ports 2 and 3   1, top     LVCMOS33, 8 mA, fast slew                30       30
host port       4, bottom  LVCMOS33, pulls on the inputs            8        8
total                                                               97       125
==============  =========  =======================================  =======  =====

Every LVDS input has the 100 ohm on-chip termination. The outputs stay off the
balls around the oscillator input. Bank use in the 756-ball package:

====  ======  =====  ==========  =============
Bank  Side    VCCIO  Balls used  Balls in bank
====  ======  =====  ==========  =============
0     top     3.3 V  31          56
1     top     3.3 V  30          48
2     right   2.5 V  2           48
3     right   2.5 V  26          64
4     bottom  3.3 V  8           24
6     left    2.5 V  26          64
7     left    2.5 V  2           48
====  ======  =====  ==========  =============

Bank 8, the configuration bank, carries no design signal.

The plan departs from one bank per sensor. Each side has two CLKDIVF dividers,
one per edge clock index: CLKDIV0 takes edge clock 0 of either bank of the side
and CLKDIV1 takes edge clock 1. nextpnr gives the first edge clock of every bank
index 0, so with one bank per sensor both sensors of a side would need CLKDIV0
and packing fails. The lanes of both sensors of a side are therefore in one
bank (6 on the left, 3 on the right), whose edge clocks 0 and 1 feed CLKDIV0
and CLKDIV1. The clocks of sensors 0 and 2 stay on the PCLK pins of banks 7 and
2, because every PCLK pin of a side reaches every edge clock synchronizer on
that side. Their longer clock route is an assumed figure in the sensor input
budget of *spume-hdr I/O timing budgets*.

The sensor clocks use PCLKT7_1, PCLKT6_1, PCLKT2_1 and PCLKT3_1. In this package
the PCLKT7_0, PCLKT6_0, PCLKT2_0 and PCLKT3_0 pins are the C pins of their tiles,
so their pairs are C/D pairs, while the true LVDS driver is connected only to
the A/B pair (sysIO technical note for ECP5 and ECP5-5G, sysIO Buffer
Overview). The _1 pins are the A/B pairs of the same tiles, and the pin plan
keeps every LVDS signal, clocks and lanes alike, on an A/B pair.

Floorplan
---------

Each channel is placed on the side of its sensor, and each multiplier next to
the cells that feed it. ``flow/floorplan.py`` applies the floorplan before
placement (nextpnr ``--pre-place``). It finds the channel and unit of every cell
from its hierarchy and constrains the cell to one of the rectangular regions
below. Columns and rows are nextpnr's tile coordinates, row 0 at the top. The
LFE5U-85F has its multipliers in three rows of 52 sites (rows 10, 34 and 58) and
its EBRs in four rows of 52 (rows 22, 46, 70 and 82).

Every channel has a quadrant (``channel0`` to ``channel3``). The sensors of
channels 0 and 1 are on the left and those of channels 2 and 3 on the right,
and the even channels take the upper half. A cell that no smaller region claims
stays in its channel's quadrant. The smaller regions are these:

- ``filter0`` to ``filter3`` hold the 25 multipliers of a filter, in DSP row 10
  for the upper channels and row 58 for the lower ones. The right half of a row
  has only 24 sites, so both halves include the centre DSP block (columns 58 to
  63) and the two filters of a row share its four sites.
- ``filter_ram0`` to ``filter_ram3`` hold a filter's log ring and kernel table,
  in the EBR row 12 rows below its multipliers (rows 22 and 70). The kernel
  table drives 250 coefficient bits into the multipliers every cycle, straight
  from an EBR read with 4.1 to 4.3 ns clock-to-out, so this route must be short.
- ``products_left`` and ``products_right`` hold the three merge and three
  Retinex multipliers of every channel in DSP row 34, twelve on each side.
- ``band1`` and ``band3`` hold the merge and Retinex logic of the lower
  channels, with their EBRs, in rows 35 to 60. The band keeps that logic within
  reach of row 34 and gives it EBR row 46. The quadrants of the upper channels
  already reach row 34.

The receivers, the output ports and the channel register blocks stay free,
because their place follows their pins or the shared register bus, and so do
the cells that synthesis shares between channels. The regions overlap (the
band lies across both quadrants of its side, the quadrants share row 47 and
columns 63 and 64, and the row regions lie inside the quadrants), so their
sites do not add up.

The multipliers of a DSP block share their reset and clock enable inputs. RST0
of all four multipliers comes from one CIB input and CE0 of each pair from
another, and ``rtl/dsp_mult.v`` ties both to constants. Before routing,
``flow/dsp_controls.py`` keeps one connection to each shared input and drops the
others, because router1 would otherwise rip up its own routes into that input.

Sites and cells
~~~~~~~~~~~~~~~

The table gives the sites of every region and the cells constrained to it. It is
generated by ``python3 flow/floorplan.py --report`` from nextpnr's device
database and the synthesized netlist, here the netlist of the release 2.1 run
(commit 45fe69c). A slice holds two LUT4 and two flip-flops. Of the 98,055 logic,
EBR and multiplier cells, 72,953 are constrained and 25,102 are free.

==============  =========  ========  ======  =====  =====  =========  ===  =========  ======
Region          Columns    Rows      Slices  LUT4   FF     EBR sites  EBR  DSP sites  MULT18
==============  =========  ========  ======  =====  =====  =========  ===  =========  ======
channel0        0 to 64    0 to 47   10,584  8,427  9,762  56         27   56         0
channel1        0 to 64    47 to 94  11,088  6,469  8,338  56         18   28         0
channel2        63 to 125  0 to 47   10,416  8,430  9,751  50         27   50         0
channel3        63 to 125  47 to 94  10,912  6,509  8,343  50         18   25         0
filter0         0 to 63    10        0       0      0      0          0    28         25
filter1         0 to 63    58        0       0      0      0          0    28         25
filter2         58 to 125  10        0       0      0      0          0    28         25
filter3         58 to 125  58        0       0      0      0          0    28         25
filter_ram0     0 to 63    22        0       0      0      27         10   0          0
filter_ram1     0 to 63    70        0       0      0      27         10   0          0
filter_ram2     58 to 125  22        0       0      0      28         10   0          0
filter_ram3     58 to 125  70        0       0      0      28         10   0          0
products_left   0 to 63    34        0       0      0      0          0    28         12
products_right  58 to 125  34        0       0      0      0          0    28         12
band1           0 to 64    35 to 60  6,048   1,939  1,414  28         9    28         0
band3           63 to 125  35 to 60  5,952   1,891  1,408  25         9    25         0
==============  =========  ========  ======  =====  =====  =========  ===  =========  ======

Before it constrains anything, the script checks that every constrained cell and
every free cell can have a site at the same time. Tiles that lie in the same set
of regions form a pool, and one max-flow per cell type from the regions to the
pools decides whether all cells fit. A floorplan that fails stops with an error
that names the regions short of sites. The legaliser's packing rules come on
top of this check.

Room for the motion check
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 adds the motion check to the merge and closes at the same clocks
and pins with this floorplan (run record *Release 2.0: place and route of four
seeds from a clean clone*). The check may grow the merge unit
(alignment rings and merge) by a tenth of the unit as built at release 1.0,
rounded down, in every resource. The limit is on net growth, so logic saved
elsewhere in the unit counts against it. ``flow/merge_growth.py`` (``make
growth``) measures the unit out of context, each top alone with ``synth_ecp5``
as the full build runs it, and counts LUT4 with two for every CCU2C carry cell.
The four merge units of the full netlist below differ by up to 40 LUT4 from the
same RTL, which is why the budget comes from the unit alone:

========  ===========  ======
Resource  Release 1.0  Budget
========  ===========  ======
LUT4      1,257        125
FF        1,360        136
EBR       15           1
MULT18    3            0
========  ===========  ======

The check is built in and measured at +109 LUT4 with carry, -60 FF, +1 EBR and
no multiplier (Motion check, Latency and size). In the full netlists the merge
units are these, from the netlists of the release 1.0 and 2.0 runs. The differences
between the two columns mix the check with the 40 LUT4 that synthesis moves
between identical units, which is why they are not the growth measure:

==========  ===============  ===============  ========  ========
Merge unit  LUT4 1.0 / 2.0   FF 1.0 / 2.0     EBR       MULT18
==========  ===============  ===============  ========  ========
channel 0   1,300 / 1,342    1,358 / 1,297    15 / 16   3 / 3
channel 1   1,266 / 1,321    1,357 / 1,296    15 / 16   3 / 3
channel 2   1,261 / 1,345    1,357 / 1,296    15 / 16   3 / 3
channel 3   1,260 / 1,306    1,357 / 1,296    15 / 16   3 / 3
==========  ===============  ===============  ========  ========

The spare sites of a region are the extra cells of one type that it can take
while every other cell still has a site, from the same max-flow. The table gives
them for every region that holds merge cells in the release 2.1 netlist, with
the check in place, and after a further growth of every merge unit by one more
budget. With that growth every cell still fits.

========  ====  =====  ======  ======  ===========
Region    Type  Cells  Spare   Growth  Spare after
========  ====  =====  ======  ======  ===========
channel0  LUT4  8,427  12,741  125     12,616
channel0  FF    9,762  11,406  136     11,270
channel0  EBR   27     20      1       18
channel2  LUT4  8,430  12,402  125     12,277
channel2  FF    9,751  11,081  136     10,945
channel2  EBR   27     23      1       22
band1     LUT4  1,939  10,157  125     10,032
band1     FF    1,414  10,682  136     10,546
band1     EBR   9      19      1       18
band3     LUT4  1,891  10,013  125     9,888
band3     FF    1,408  10,496  136     10,360
band3     EBR   9      14      1       12
========  ====  =====  ======  ======  ===========

The spare sites say that the cells fit, not that they meet timing. We also
placed and routed seed 1 of a netlist of commit 776e24b with a stand-in larger
than this budget in every merge unit (280 flip-flops behind one LUT4 each, two
EBRs and one multiplier, fed from the ring words). It routed with every clock
met, ``sys_clk`` at 130.75 MHz (run record *Routing that stalled on shared DSP
control inputs*). The stand-in sits beside the merge datapath, so this says
nothing about the timing of the check itself, which Motion check (Latency and
size) gives out of context.

Registers
---------

The register map, the QSPI protocol and the outcome of every access that can
meet another one are in the interface document. Registers that affect pixel
values are shadows and take effect at the first frame start after the host
writes the channel's commit register.

RTL structure
-------------

=====================  ==========  ===================================================
Module                 Domain      Function
=====================  ==========  ===================================================
``spume_top``          all         pins, PLL, LVDS input gearing, output I/O cells
``spume_core``         all         four channels, register port, reset control.
                                   ``rx_nib[24n + 4l + 3 : 24n + 4l]`` carries lane
                                   ``l`` of sensor ``n``, bit ``24n + 4l + 3`` the
                                   earliest (IDDRX2F Q0), and
                                   ``out_d[12n + 11 : 12n]`` carries port ``n``
``clock_reset``        reg         reset sequencing, per-domain synchronous release
``clock_monitor``      reg, sclk   free-running ``sclk / 16`` divider, loss and return
``reg_port``           reg         QSPI slave, global registers, channel request bus
``channel_regs``       reg, sys    shadows, commit at frame start, handshake crossing
``sensor_rx``          sclk        word alignment, deskew, code decode, ratio packets,
                                   ring writes, line events
``exposure_rings``     sclk, sys   L and M 5-line rings, S 1-line ring (PDPW16KD)
``row_flywheel``       sys         line event crossing, row tick, pass start, loss
``merge``              sys         response table, weights, blend, radiance code
``lum_log``            sys         radiance ring, 3x3 luminance, log2
``detect_filter``      sys         log ring, 7x7 window, detectors, kernel table,
                                   25-tap filter
``retinex``            sys         curves, gain, output rounding
``frame_stats``        sys         histogram, percentiles, leaky state, G nodes
``out_port``           sys, pix    output line buffer, status line, port timing
=====================  ==========  ===================================================

Pass streams. The ``sys`` stages pass pixels to each other as bursts. Every pass
has one burst on every stream, whether or not the stream carries a real row in
that pass. A stream has these signals:

============  =====  ==============================================================
Signal        Bits   Meaning
============  =====  ==============================================================
``*_start``   1      one-cycle pulse with column 0
``*_en``      1      high for exactly 1,280 consecutive cycles, columns 0 to 1,279
``*_t``       10     pass index ``t``, held from ``*_start`` to the end of the burst
``*_valid``   1      the burst carries a real row, held like ``*_t``
data                 one column per cycle while ``*_en`` is high
============  =====  ==============================================================

=====================  =============  ==============  ======================
Stream                 Row            Source          Data
=====================  =============  ==============  ======================
``rad``                ``t``          merge           ``rad_code[11:0]``,
                                                      ``rad_subst``
``log`` and ``ctr``    ``t - 1`` and  lum_log         ``log_val[11:0]``,
                       ``t - 4``                      ``ctr_code[11:0]``
``ill``                ``t - 4``      detect_filter   ``ill_L[11:0]``,
                                                      ``ill_lc[11:0]``
``pix``                ``t - 4``      retinex         ``pix_out[11:0]``
=====================  =============  ==============  ======================

A stage starts its output burst a fixed number of cycles after its input burst,
and that latency is a ``localparam`` of the stage. The ``ctr`` radiance leaves
``lum_log`` with the ``log`` burst, and ``retinex`` delays it by the latency of
``detect_filter`` so that it meets its own illumination value.
