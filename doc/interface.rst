spume-hdr interface
===================

This document describes what can be seen at the pins and through the registers.
It is the reference for the testbench and for the host software.

Register port
-------------

The host reaches the registers through a QSPI port. SCLK runs at up to 12 MHz
and is sampled by the 49.5 MHz ``reg`` logic, so a bit is at least four samples
long. SCLK idles low (mode 0). All phases of a transaction use the four IO lines,
most significant nibble first. Input nibbles are taken at the detected rising
edge of SCLK, and output nibbles are driven right after the detected rising
edge, so the host samples them at its next rising edge.

========  ===========  =====================================================
Phase     Nibbles      Content
========  ===========  =====================================================
command   2            ``0x38`` write, ``0xEB`` read
address   4            16-bit word address
dummy     4            read only: bus turnaround, IO lines not driven
data      4 per word   16-bit data, the address increments after each word
========  ===========  =====================================================

A transaction ends when CS rises. A write word that is not complete when CS
rises is dropped. Unknown commands are ignored until CS rises.

Registers are 16 bits wide. Bits not listed read as 0 and are ignored on write.

Global registers
~~~~~~~~~~~~~~~~

=======  ==============  ======  =======  ===============================================
Address  Name            Access  Reset    Content
=======  ==============  ======  =======  ===============================================
0x0000   ID              R       0x5348   identification
0x0001   VERSION         R       0x0201   release, major in bits 15:8, minor in 7:0
0x0002   STATUS          R       0        bit 0 PLL locked, bits 7:4 channel live,
                                          bits 11:8 channel lost
0x0003   IRQ_STATUS      R/W1C   0        bits 3:0 frame done per channel, bits 7:4 loss,
                                          bits 11:8 return, bits 15:12 access refused
0x0004   IRQ_ENABLE      RW      0        same bit layout; the interrupt pin is the OR
                                          of enabled status bits
0x0005   RESET_CTRL      RW      0        bits 3:0 hold channel ``sys`` logic in reset,
                                          bit 4 hold the ``pix`` domain in reset
0x0006   SCRATCH         RW      0
0x0007   ACCESS_ERROR    R/W1C   0        bits 3:0 channel access refused (reset),
                                          bits 7:4 table write refused (busy),
                                          bits 11:8 value refused (frame size rule)
=======  ==============  ======  =======  ===============================================

Channel registers
~~~~~~~~~~~~~~~~~

Channel ``n`` (0 to 3) occupies addresses ``0x1000 (n + 1)`` to
``0x1000 (n + 1) + 0xFFF``. Offsets:

=========  ===========  ======  =======  ==================================================
Offset     Name         Access  Reset    Content
=========  ===========  ======  =======  ==================================================
0x000      COMMIT       W / R   0        write 1: the shadows take effect at the next frame
                                         start; read: bit 0 pending, bit 1 bank copy busy
0x001      KNEE_T0      RW      3072     knee start ``T0``, 12 bits
0x002      KNEE_SHIFT   RW      9        knee width ``wshift``, 8 to 11
0x003      DET_T1       RW      768      detector level thresholds, 16 bits
0x004      DET_T2       RW      1536
0x005      DET_T3       RW      3072
0x006      DARK_T       RW      640      dark threshold on the local mean, Q5.7
0x007      OUT_LO       RW      384      curve limits ``O_lo``, ``O_mid``, ``O_hi``, Q5.7
0x008      OUT_MID      RW      1024
0x009      OUT_HI       RW      1472
0x00A      LEAK_SHIFT   RW      2        leak shift ``k``, 0 to 7
0x00B      LINE_OFFSET  RW      32       output line start after the tick, ``pix`` cycles,
                                         at most 600
0x00C      ROW_PERIOD   RW      2200     nominal row period ``T``, ``sys`` cycles
0x00D      TICK_WINDOW  RW      32       flywheel window ``W``, ``sys`` cycles
0x00E      ACTIVE_ROWS  RW      720      ``H``, 10 to 1,014, frame size rule below
0x00F      FRAME_ROWS   RW      750      ``F``, ``H + 9`` to 1,023
0x010-020  CURVE_C      RW      note     C nodes 0 to 16, 13-bit two's complement
0x021      MOTION       RW      0        bit 0: motion check enabled
0x040      FRAME_COUNT  R       0        frames started since reset, the one in
                                         progress included, bits 15:0
0x041      ANCHOR_LO    R       640      ``A_lo``, ``A_mid``, ``A_hi`` of the curve in use
0x042      ANCHOR_MID   R       1280
0x043      ANCHOR_HI    R       2048
0x044      ERR_CODE     R       0        corrected code words, cumulative, saturating
0x045      ERR_FATAL    R       0        uncorrectable code words, cumulative
0x046      ERR_CHECK    R       0        check-word failures, cumulative
0x047      SUBST_ROWS   R       0        substituted rows, cumulative
0x048      LANE_STATUS  R       0x003F   bits 5:0 lanes down, bits 13:8 lanes of the
                                         last lane failure
0x400-7FF  NOISE        W       note     noise table, entry ``i`` at ``0x400 + i``,
                                         bit 3 ``f``, bits 2:0 ``m``
0x800-FFF  RESPONSE     W       note     response table, entry ``i`` at ``0x800 + 2i``
                                         (bits 15:0) and ``0x801 + 2i`` (bits 17:16)
=========  ===========  ======  =======  ==================================================

The reset value of ``CURVE_C`` node ``i`` is ``round(1.25 (128 i - 1024))``. The
reset contents of the response table and the noise table are the default tables
of the model (``model/tables/response.hex`` and ``model/tables/noise.hex``).

ROW_PERIOD, TICK_WINDOW, ACTIVE_ROWS, FRAME_ROWS, LINE_OFFSET and MOTION also
change only at a frame start after a commit.

A response table entry is written when its upper half (odd address) is written,
using the lower half written last. A noise table entry is written by one word,
whose bits 15:4 are ignored, and it does not disturb a lower response half
waiting for its upper half. Both tables have two banks. Host entries go into the
idle banks, the frame start that applies a COMMIT swaps the banks of both tables,
and the new live banks are then copied into the idle ones, so the next writes
start from the tables in use. The copy of both tables takes 3,072 ``sys``
cycles (31 us), and COMMIT bit 1 reads 1 while it runs. Reads of NOISE and
RESPONSE return 0.

The noise table is indexed by the code of the shorter exposure of the blended
pair, shifted right by two, and gives the threshold of the motion check
(specification, Motion check). Its default contents, derived there with ``K = 4``, are:

=============  ============  =====  ====================
Entries        Codes         Word   Meaning
=============  ============  =====  ====================
0 to 16        0 to 67       0x8    floor, ``m = 0``
17 to 18       68 to 75      0x2    relative, ``m = 2``
19 to 23       76 to 95      0x3    relative, ``m = 3``
24 to 41       96 to 167     0x4    relative, ``m = 4``
42 to 114      168 to 459    0x5    relative, ``m = 5``
115 to 406     460 to 1,627  0x6    relative, ``m = 6``
407 to 1,023   1,628 and up  0x7    relative, ``m = 7``
=============  ============  =====  ====================

QSPI bit timing
---------------

The port samples SCLK, CS and the four IO lines with two-flop synchronizers
on the ``reg`` clock. A rising edge of SCLK is detected when the synchronized
SCLK goes from 0 to 1, and the IO nibble taken is the one sampled at the same
``reg`` edge as the first high SCLK sample. That sample falls between 0 and
20.2 ns after the SCLK edge. The host changes its IO lines on the falling edge
(mode 0), so a host nibble is taken with at least ``t_high - 20.2 ns`` of hold
and ``t_low`` of setup.

A read nibble is loaded into the output register at the second ``reg`` edge
after the sampling edge, which is 40.4 to 60.6 ns after the SCLK rising edge
that the host has just sampled on. The host samples it on its next rising
edge. At 12 MHz (83.3 ns period) the nibble is therefore valid at the host
22.7 ns before the sampling edge, less the output path (clock to pad, board
and host input). With the 12 ns output path assumed in the testbench the
measured setup margin is 10.7 ns, and the data stays valid for 52.4 ns after
the sampling edge. The output register must reach the pad without a further
pipeline stage, or the margin at 12 MHz becomes negative.

Every read word is fetched when the previous word's first nibble is driven
(the first word when the address completes), so a fetch has four SCLK periods
(at least 16 ``reg`` cycles at 12 MHz) before it is needed. The slowest
fetch, a status word that needs a snapshot from ``sys``, is answered within 7
``reg`` cycles.

The host must meet the following. The three 25 ns limits hold one ``reg``
period for the synchronizers, the board and route skews and the clock jitter,
and leave 1.95 ns (*spume-hdr I/O timing budgets*, Register port):

==============================================  ===========  ===================
Parameter                                       Limit        Reason
==============================================  ===========  ===================
SCLK frequency                                  12 MHz max   four samples a bit
SCLK high time, SCLK low time                   25 ns min    each level sampled
CS low to first SCLK rising edge                25 ns min    CS seen first
last SCLK rising edge to CS high                25 ns min    last nibble taken
CS high time                                    80 ns min    see below
host IO released after the last address nibble  before the   turnaround
                                                10th rising
                                                edge
==============================================  ===========  ===================

The device drives the IO lines from 40.4 ns after the tenth rising edge of a
read (the last dummy cycle) until 40.4 to 60.6 ns after CS rises, plus the
output path. The 80 ns CS high time covers this release, so the host can
drive the command of the next transaction as soon as CS falls again. While
the ``reg`` domain is in reset the IO lines are never driven.

Timing of a write and a commit
------------------------------

A write word takes effect when its fourth nibble is taken. A channel takes
it 81 to 100 ns after that SCLK edge (four to five ``reg`` cycles, measured at
the COMMIT request), and a global register changes one ``reg`` cycle
earlier.

Access outcomes
---------------

The table gives the outcome wherever two requests can meet or an access can
meet a reset. "Refused" always means the same thing: a read returns 0, a
write is dropped, the ACCESS_ERROR bit is set and IRQ_STATUS bit
``12 + n`` is set for channel ``n``.

=================================  ===========================================================
Requests that meet                 Outcome
=================================  ===========================================================
COMMIT and a frame start           The COMMIT takes effect at a frame start that the channel
                                   samples 145 ns or more after the SCLK edge of the last
                                   nibble of the COMMIT word, and never at one sampled less
                                   than 100 ns after it. In between it takes effect at that
                                   frame start or the next one. Either way every frame uses
                                   the previous set or the new set whole.
Two COMMITs before a frame start   The second replaces the first. The frame start applies the
                                   shadows as they were when the second COMMIT was written.
Shadow write after a COMMIT        Not part of that commit. It waits in the shadow for the next
                                   COMMIT.
Table write and pixel lookups      The host writes only the idle bank of the response or
                                   noise table, which no lookup reads. Entries of both tables
                                   become visible to the pixels at the frame start that
                                   applies the next COMMIT, all together and with the
                                   shadows of that commit (MOTION included), so no frame
                                   mixes old and new entries.
Table write and a pending COMMIT   A RESPONSE upper half or a NOISE word is refused with
                                   ACCESS_ERROR bit ``4 + n``. A RESPONSE lower half is only
                                   held and is never refused.
Table write and the bank copy      Refused with ACCESS_ERROR bit ``4 + n`` while COMMIT bit 1
                                   reads 1 (either table's copy runs), and in the two ``sys``
                                   cycles between the frame start that applies a commit and
                                   the start of the copy. The decision is made in ``sys``
                                   when the entry arrives, so every entry of either table is
                                   either written or reported, never both.
Statistics update and a read       All status words (0x040 to 0x047) read in one transaction
                                   come from one snapshot taken in one ``sys`` cycle at the
                                   first status read of that transaction. The error counters
                                   change together at the start of pass ``H + 1``, so a
                                   transaction sees all of them before or all after an update.
                                   FRAME_COUNT and the anchors change together in the
                                   ``sys`` cycle after the frame start, so a snapshot shows
                                   both from before or both from after it. A snapshot taken
                                   between the frame start and pass ``H + 1`` shows the count
                                   of the frame in progress while the error counters end with
                                   the frame before it. A new transaction always takes a new
                                   snapshot.
Access and a channel reset         While RESET_CTRL bit ``n`` holds the channel, and until its
                                   ``sys`` logic is out of reset again, every access to the
                                   channel is refused with ACCESS_ERROR bit ``n`` alone, a
                                   NOISE or MOTION write included. Accesses
                                   are refused from 121 ns and taken again from 162 ns after
                                   the last SCLK rising edge of the RESET_CTRL word at most,
                                   while the shortest following transaction takes ten SCLK
                                   periods, so the next transaction always sees the new state. A read is reported when the host clocks in the
                                   first nibble of the refused word, so the word fetched ahead
                                   at the end of a burst never sets an error.
Work in flight and channel reset   A pending COMMIT is discarded and the channel restarts with
                                   the reset values. The first access after the reset reads
                                   the status words at their reset values (FRAME_COUNT and the
                                   error counters 0, the anchors 640, 1280 and 2048). The
                                   shadows keep the host's values
                                   until the next COMMIT, so the motion check is off until
                                   the host commits again. A table entry written before the
                                   RESET_CTRL word has always reached the idle bank, because an
                                   entry needs about 100 ns, but the reset then copies the live
                                   bank of each table over its idle bank. Entries that were not
                                   committed are lost, and the tables in use are kept.
Access and a ``reg`` reset         A transaction whose CS fell more than one ``reg`` period
                                   before the reset ended is ignored up to its CS rise, even if
                                   it continues after the reset. Nothing of a transaction cut
                                   by the reset takes effect unless its word was complete
                                   before the reset, and then the reset clears it again. The
                                   channel registers are refused for 667 ns after the reset
                                   ends, while their read-back copy is reloaded and their
                                   ``sys`` logic leaves reset. A read that starts as the reset
                                   ends is refused for that reason, while a write, which
                                   needs ten SCLK periods, is taken.
``pix`` and sensor resets          No register port leads into these domains, so accesses
                                   are unaffected. A sensor whose clock is lost shows in STATUS
                                   bits 11:8 and raises the loss interrupt. While its sensor
                                   clock domain is in reset, LANE_STATUS reads 0x003F, whatever
                                   the receiver's flags held when the clock stopped.
First cycle after a reset          A transaction whose CS falls in the first ``reg`` cycle after
                                   the reset ends (or up to one period before) is carried out
                                   whole, within the limit for channel reads given above. An access that reaches a channel in the first cycle
                                   in which it accepts accesses again is carried out (read,
                                   shadow write, COMMIT, response and noise table entries,
                                   MOTION write and read, and status read were each tested
                                   there). Through the pins this cycle cannot be hit,
                                   see the channel reset row above. A frame start in the first ``sys`` cycle after
                                   a channel reset applies nothing, and the reset values run.
An event and its clear             The event wins and the bit stays set, for IRQ_STATUS and
                                   ACCESS_ERROR alike.
Overlapping crossings              Only possible with SCLK above 12 MHz. A shadow write or
                                   COMMIT that meets its own channel's commit handshake is
                                   refused with ACCESS_ERROR bit ``n`` (MOTION included), and a
                                   table entry of either table that meets the previous entry
                                   is refused with bit ``4 + n``.
ACTIVE_ROWS or FRAME_ROWS and the  A write whose value breaks the frame size rule against the
other register                     other register's shadow is refused with ACCESS_ERROR bit
                                   ``8 + n``. The shadow keeps its value, and the rest of a
                                   burst is carried out. Each word is checked against the
                                   shadows as they are when it arrives, so when both change the
                                   host writes FRAME_ROWS first if the frame grows and
                                   ACTIVE_ROWS first if it shrinks. A write that is refused for
                                   a reset or a commit handshake sets only bit ``n``.
LANE_STATUS and a lane change      Each bit crosses on its own. A read whose word is fetched
                                   61 ns (three ``reg`` cycles) or more after the receiver
                                   changes a flag shows the change, and a read that meets
                                   changes of several flags can show some old and some new.
                                   LANE_STATUS is not part of the status snapshot.
=================================  ===========================================================

Registers
---------

These details complete the register tables.

* ACTIVE_ROWS (``H``) and FRAME_ROWS (``F``) follow the frame size rule of
  the specification, ``H >= 10`` and ``H + 9 <= F <= 1,023``, so ``H`` is
  at most 1,014. A write that breaks it against the other register is
  refused. For example, to go from the reset size to short frames of 16 and
  25 rows the host writes ACTIVE_ROWS = 16 and then FRAME_ROWS = 25. The
  other order is refused, because 25 is less than 720 + 9.
* KNEE_SHIFT holds 4 bits and a value outside 8 to 11 is stored as the
  nearest of the two limits. LINE_OFFSET holds 10 bits and a value above 600
  is stored as 600. The register reads back the stored value. LEAK_SHIFT
  holds 3 bits, ROW_PERIOD 12 bits and TICK_WINDOW 8 bits.
* The derivations of the specification hold for ROW_PERIOD 2,200 and
  TICK_WINDOW 32 alone, and other values are forbidden. For example, below
  1,707 ``sys`` cycles (one output line) the lines of black frames overlap
  and line valid stays high, and the output buffer margin and the 600-cycle
  limit of LINE_OFFSET are derived for 2,200.
* CURVE_C registers read back their 13 bits with bits 15:13 as 0.
* MOTION reads back bit 0 of its shadow. The motion check of the channel runs
  from the frame start that applies the next COMMIT after MOTION is written.
* FRAME_COUNT reads 0 from a reset to the first frame start, and then the
  frame number of the frame in progress plus one, bits 15:0.
* ERR_CODE, ERR_FATAL, ERR_CHECK and SUBST_ROWS all saturate at 0xFFFF. They
  add the counts of each finished frame at the start of pass ``H + 1``. These
  counts are not cut at 4,095 like status line words 5 to 7, so each register
  reads the true total up to 0xFFFF.
* IRQ_STATUS bits 3:0 (frame done) are set at that moment, once per frame.
* COMMIT bit 0 clears 3 to 4 ``reg`` cycles after the frame start that
  applies the commit. COMMIT bit 1 follows the bank copies 2 to 3 ``reg``
  cycles late and stays 1 until both tables are copied. Every reset of a
  channel's ``sys`` logic, power-up included, starts the bank copy, so COMMIT
  reads 2 and table writes are refused for 3,072 ``sys`` cycles after the
  reset ends.
* STATUS bits 11:8 show a channel lost when its clock monitor has not
  qualified the sensor clock or its row flywheel has declared the sensor
  lost and taken no sensor frame since. The loss and return interrupts
  follow the rising and falling edges of these bits. Every sensor starts
  lost. The flywheel's loss ends, and the return interrupt comes, at the S
  frame start of the first sensor frame sent after the loss, after power-up
  too. Black frames of the flywheel's own timing do not end it.
* STATUS bits 7:4 are set while the channel's frame in progress is live. A
  loss clears the bit at the next pass.
* LANE_STATUS bits 5:0 show the lanes that are down, and bits 13:8 the lanes
  of the last lane failure, both as the receiver defines them
  (specification, Lane failure). Bits 13:8 are held until the next lane failure
  or a reset of the sensor clock domain, and the register reads 0x003F while
  that domain is in reset. A lane that is dead from power-up therefore shows
  in bits 5:0 once the sensor clock is qualified.
* A channel reset returns the active set to the reset values and clears the
  cumulative counters. The shadows keep their values, and the host applies
  them again with COMMIT.

Sensor clock monitor
--------------------

The monitor divides the sensor clock by 16 with a counter that no reset
touches and measures the divided clock in the ``reg`` domain.

==========================  ===========================================================
Event                       Rule
==========================  ===========================================================
Clock stopped               lost 99 ``reg`` cycles (2.0 us) after the synchronizer last
                            saw the divided clock change, which is at most 72 ns before
                            the clock stops, wherever the stop falls in a window
                            (testbench: 2.08 us after the last divided edge, 2.02 us
                            after the stop)
Frequency window            144 periods of the divided clock must span 1014 to 1034
                            ``reg`` cycles (nominal 1024), judged when the window
                            closes. With the sampling uncertainty of two cycles, a
                            clock within 0.77% is always accepted and one more than
                            1.19% off is always rejected.
Frequency change            lost within two windows of leaving the window, 41.4 us at
                            the nominal window length and 44.2 us at most
Pause                       the sample holds for five ``reg`` cycles. The window it
                            falls in is discarded without a loss, also when the pause
                            meets the window's end or the span has passed 1034 cycles.
                            A second pause in the next window is a loss.
Pause shorter than 34 ns    may go unrecognized. It only lengthens its window, by less
                            than 1.44 cycles (29 ns), which a clock at most 0.64% slow
                            or 0.77% fast still passes.
Pause from 1.93 us          may reach the 99 cycles of a stop and is then lost like a
                            stop. From 1.96 us it always is.
Return                      qualified after six good windows in a row (13,824 sensor
                            clock cycles, 124.1 us at the nominal clock), so at least
                            103 us of good clock even when the first window began
                            before the clock came back; measured 122 to 125 us over
                            the 1% window
==========================  ===========================================================

A running divided clock changes every 3.56 ``reg`` cycles (8 sensor clock
cycles), and the synchronizer sees each change up to one cycle late, so the
sample of a clock up to 11% slow never holds for more than four cycles. Five
cycles therefore mark a pause. The spell between two changes holds 15 sensor
clock half periods (67 ns, 3.33 cycles) besides the pause. A pause that goes
unrecognized leaves less than five cycles between two changes, so it is shorter
than 5 - 3.33 = 1.67 cycles (34 ns) and lengthens the window by less than
5 - 3.56 = 1.44 cycles. The window still passes when the clock's own span is at
most 1034 - 2 - 1.44 = 1030.6 cycles, which is a clock 0.64% slow.

The stop count runs from the last change, so a pause longer than
2.0 us - 67 ns = 1.93 us can reach 99 cycles, and with one more cycle of
sampling every pause from 1.96 us does.

Because a window is judged only when it closes, a slow clock makes long
windows before it fails. The slowest clock that shows no pause holds the
sample for four cycles every half period, so its window spans 288 x 4 = 1152
cycles. A clock that leaves the range during a window that still passes is
lost at most 1034 + 1152 cycles (44.2 us) later.

The sensor clock domain is held in reset while the clock is not qualified.
Its reset asserts as soon as the loss is declared, without a sensor clock
edge, and is released on a sensor clock edge once the clock is qualified.

Pins
----

Every port of ``spume_top`` has its ball and I/O standard in the pin plan,
which ``flow/pinplan.py`` generates from the device database and checks. The
banks and the reasons for them are in the specification (Pins and banks). An
LVDS signal is named at its true ball, and the complement ball carries the
negative leg. The table below is generated from ``constraints/pinplan.csv`` by
``flow/pin_table.py``, which must be run again whenever the pin plan changes.
``flow/pin_table.py --check`` fails while the table is out of date.

.. Generated by flow/pin_table.py from constraints/pinplan.csv; do not edit by hand.

=====================  ====  ====  ========  =========  ====================================================
Signal                 Ball  Bank  Standard  Direction  Notes
=====================  ====  ====  ========  =========  ====================================================
``osc_27m``            B3    0     LVCMOS33  input      ULC_GPLL1T_IN, no pull
``sensor0_clk``        N6    7     LVDS      input      pair with N7, PCLKT7_1, 100 ohm on-chip termination
``sensor0_lane[0]``    R4    6     LVDS      input      pair with T5, 100 ohm on-chip termination
``sensor0_lane[1]``    P2    6     LVDS      input      pair with P3, 100 ohm on-chip termination
``sensor0_lane[2]``    N1    6     LVDS      input      pair with P1, 100 ohm on-chip termination
``sensor0_lane[3]``    R1    6     LVDS      input      pair with T2, 100 ohm on-chip termination
``sensor0_lane[4]``    T1    6     LVDS      input      pair with U1, 100 ohm on-chip termination
``sensor0_lane[5]``    Y7    6     LVDS      input      pair with Y6, 100 ohm on-chip termination
``sensor1_clk``        P5    6     LVDS      input      pair with P4, PCLKT6_1, 100 ohm on-chip termination
``sensor1_lane[0]``    Y4    6     LVDS      input      pair with W4, 100 ohm on-chip termination
``sensor1_lane[1]``    AB5   6     LVDS      input      pair with AB6, 100 ohm on-chip termination
``sensor1_lane[2]``    AD6   6     LVDS      input      pair with AE6, 100 ohm on-chip termination
``sensor1_lane[3]``    AB3   6     LVDS      input      pair with AB4, 100 ohm on-chip termination
``sensor1_lane[4]``    W2    6     LVDS      input      pair with Y1, 100 ohm on-chip termination
``sensor1_lane[5]``    AC3   6     LVDS      input      pair with AB2, 100 ohm on-chip termination
``sensor2_clk``        N27   2     LVDS      input      pair with N26, PCLKT2_1, 100 ohm on-chip termination
``sensor2_lane[0]``    R29   3     LVDS      input      pair with T28, 100 ohm on-chip termination
``sensor2_lane[1]``    P31   3     LVDS      input      pair with P30, 100 ohm on-chip termination
``sensor2_lane[2]``    N32   3     LVDS      input      pair with P32, 100 ohm on-chip termination
``sensor2_lane[3]``    R32   3     LVDS      input      pair with T31, 100 ohm on-chip termination
``sensor2_lane[4]``    T32   3     LVDS      input      pair with U32, 100 ohm on-chip termination
``sensor2_lane[5]``    Y26   3     LVDS      input      pair with Y27, 100 ohm on-chip termination
``sensor3_clk``        P28   3     LVDS      input      pair with P29, PCLKT3_1, 100 ohm on-chip termination
``sensor3_lane[0]``    Y29   3     LVDS      input      pair with W29, 100 ohm on-chip termination
``sensor3_lane[1]``    AB28  3     LVDS      input      pair with AB27, 100 ohm on-chip termination
``sensor3_lane[2]``    AD27  3     LVDS      input      pair with AE27, 100 ohm on-chip termination
``sensor3_lane[3]``    AB30  3     LVDS      input      pair with AB29, 100 ohm on-chip termination
``sensor3_lane[4]``    W31   3     LVDS      input      pair with Y32, 100 ohm on-chip termination
``sensor3_lane[5]``    AC30  3     LVDS      input      pair with AB31, 100 ohm on-chip termination
``port0_data[0]``      A5    0     LVCMOS33  output     8 mA, fast slew
``port0_data[1]``      D7    0     LVCMOS33  output     8 mA, fast slew
``port0_data[2]``      C7    0     LVCMOS33  output     8 mA, fast slew
``port0_data[3]``      B7    0     LVCMOS33  output     8 mA, fast slew
``port0_data[4]``      A7    0     LVCMOS33  output     8 mA, fast slew
``port0_data[5]``      F8    0     LVCMOS33  output     8 mA, fast slew
``port0_frame_valid``  E8    0     LVCMOS33  output     8 mA, fast slew
``port0_clk``          D8    0     LVCMOS33  output     8 mA, fast slew
``port0_line_valid``   C8    0     LVCMOS33  output     8 mA, fast slew
``port0_data[6]``      B8    0     LVCMOS33  output     8 mA, fast slew
``port0_data[7]``      A8    0     LVCMOS33  output     8 mA, fast slew
``port0_data[8]``      F9    0     LVCMOS33  output     8 mA, fast slew
``port0_data[9]``      D9    0     LVCMOS33  output     8 mA, fast slew
``port0_data[10]``     C9    0     LVCMOS33  output     8 mA, fast slew
``port0_data[11]``     A9    0     LVCMOS33  output     8 mA, fast slew
``port1_data[0]``      F10   0     LVCMOS33  output     8 mA, fast slew
``port1_data[1]``      E10   0     LVCMOS33  output     8 mA, fast slew
``port1_data[2]``      D10   0     LVCMOS33  output     8 mA, fast slew
``port1_data[3]``      C10   0     LVCMOS33  output     8 mA, fast slew
``port1_data[4]``      B10   0     LVCMOS33  output     8 mA, fast slew
``port1_data[5]``      A10   0     LVCMOS33  output     8 mA, fast slew
``port1_frame_valid``  F11   0     LVCMOS33  output     8 mA, fast slew
``port1_clk``          E11   0     LVCMOS33  output     8 mA, fast slew
``port1_line_valid``   D11   0     LVCMOS33  output     8 mA, fast slew
``port1_data[6]``      C11   0     LVCMOS33  output     8 mA, fast slew
``port1_data[7]``      B11   0     LVCMOS33  output     8 mA, fast slew
``port1_data[8]``      A11   0     LVCMOS33  output     8 mA, fast slew
``port1_data[9]``      F13   0     LVCMOS33  output     8 mA, fast slew
``port1_data[10]``     D13   0     LVCMOS33  output     8 mA, fast slew
``port1_data[11]``     C13   0     LVCMOS33  output     8 mA, fast slew
``port2_data[0]``      A19   1     LVCMOS33  output     8 mA, fast slew
``port2_data[1]``      B19   1     LVCMOS33  output     8 mA, fast slew
``port2_data[2]``      C19   1     LVCMOS33  output     8 mA, fast slew
``port2_data[3]``      D19   1     LVCMOS33  output     8 mA, fast slew
``port2_data[4]``      E19   1     LVCMOS33  output     8 mA, fast slew
``port2_data[5]``      F19   1     LVCMOS33  output     8 mA, fast slew
``port2_frame_valid``  A20   1     LVCMOS33  output     8 mA, fast slew
``port2_clk``          C20   1     LVCMOS33  output     8 mA, fast slew
``port2_line_valid``   D20   1     LVCMOS33  output     8 mA, fast slew
``port2_data[6]``      F20   1     LVCMOS33  output     8 mA, fast slew
``port2_data[7]``      A22   1     LVCMOS33  output     8 mA, fast slew
``port2_data[8]``      B22   1     LVCMOS33  output     8 mA, fast slew
``port2_data[9]``      C22   1     LVCMOS33  output     8 mA, fast slew
``port2_data[10]``     D22   1     LVCMOS33  output     8 mA, fast slew
``port2_data[11]``     E22   1     LVCMOS33  output     8 mA, fast slew
``port3_data[0]``      F22   1     LVCMOS33  output     8 mA, fast slew
``port3_data[1]``      A23   1     LVCMOS33  output     8 mA, fast slew
``port3_data[2]``      B23   1     LVCMOS33  output     8 mA, fast slew
``port3_data[3]``      C23   1     LVCMOS33  output     8 mA, fast slew
``port3_data[4]``      D23   1     LVCMOS33  output     8 mA, fast slew
``port3_data[5]``      E23   1     LVCMOS33  output     8 mA, fast slew
``port3_frame_valid``  F23   1     LVCMOS33  output     8 mA, fast slew
``port3_clk``          A24   1     LVCMOS33  output     8 mA, fast slew
``port3_line_valid``   C24   1     LVCMOS33  output     8 mA, fast slew
``port3_data[6]``      D24   1     LVCMOS33  output     8 mA, fast slew
``port3_data[7]``      F24   1     LVCMOS33  output     8 mA, fast slew
``port3_data[8]``      A25   1     LVCMOS33  output     8 mA, fast slew
``port3_data[9]``      B25   1     LVCMOS33  output     8 mA, fast slew
``port3_data[10]``     C25   1     LVCMOS33  output     8 mA, fast slew
``port3_data[11]``     D25   1     LVCMOS33  output     8 mA, fast slew
``qspi_sclk``          AM28  4     LVCMOS33  input      pull-down
``qspi_cs_n``          AM29  4     LVCMOS33  input      pull-up
``qspi_io[0]``         AL28  4     LVCMOS33  inout      pull-up, 8 mA, slow slew
``qspi_io[1]``         AK28  4     LVCMOS33  inout      pull-up, 8 mA, slow slew
``qspi_io[2]``         AK32  4     LVCMOS33  inout      pull-up, 8 mA, slow slew
``qspi_io[3]``         AJ32  4     LVCMOS33  inout      pull-up, 8 mA, slow slew
``irq_n``              AM30  4     LVCMOS33  output     4 mA, slow slew
``reset_n``            AL30  4     LVCMOS33  input      pull-up
=====================  ====  ====  ========  =========  ====================================================

.. End of the generated pin table.

Output port timing
------------------

Each output port is source-synchronous. ``portN_clk`` runs at 74.25 MHz and is
high for the first half of every ``pix`` cycle. It runs whenever the PLL runs,
also while the ``pix`` domain is held in reset. Data, frame valid and line valid
leave through I/O-cell registers and change only just after a rising edge of
``portN_clk``, so the host samples them on the falling edge, in the middle of
the eye. A host that can sample only on a rising edge must invert the clock on
its side, because the data changes together with the rising edge.

One pixel is sent in every clock cycle in which line valid is high (Output
stream in the specification). At the FPGA balls a port guarantees:

=============================================  ==================
Parameter                                      Value
=============================================  ==================
Clock period                                   13.468 ns
Clock high time                                6.06 ns to 7.41 ns
Data and syncs stable before the falling edge  at least 5.23 ns
Data and syncs stable after the falling edge   at least 5.23 ns
=============================================  ==================

These values rest on assumed device figures (duty cycle 45 to 55%, 0.35 ns of
PLL jitter, 0.48 ns of skew between the pins of a port). Their derivation, and
the margins for an assumed host and board, are in *spume-hdr I/O timing
budgets* (Output ports).

Changes in release 2.1
----------------------

Release 2.1 adds, removes and moves no pin, port, register or register field,
and the QSPI protocol, the access outcomes and the port timing are those of
release 2.0. VERSION reads 0x0201. What the ports send changes only where the
receiver's rules for link faults changed (specification, Receiver and Lane
failure):

===========================================  ============================================
Event on a sensor link                       What the output port shows in release 2.1
===========================================  ============================================
receiver group stops inside an L or M line   the row is substituted from the first pixel
                                             that did not arrive instead of from pixel 0,
                                             and the line counts in status word 7
group stops between an end code and its      the line's pixels are used, the row is not
check word                                   substituted, and the line counts in word 7
complete S line with a long run of words     substituted from the start of the run by a
that are not good                            rule that no longer depends on drift
preamble within a few words of a stop        taken, so the line it starts is not lost
===========================================  ============================================
