Design review
=============

The architecture plan was reviewed by working concrete cases through it: rates,
buffer depths, clock crossings, resources and pins. Each row below is a case on
which the plan failed, with the fix now in the specification and the test or run
that covers it. A covering test that does not exist yet is marked *open*.

Rows R1 to R11 come from the first review of the plan, rows S1 to S5 from a
second review, and rows P1 to P11 were found while the specification and the top level were built.

====  ========================================  ========  ===========================================  ============================================
ID    Failing case                              Severity  Fix                                          Covered by
====  ========================================  ========  ===========================================  ============================================
R1    Output line ``r`` started at S(r + 6).    serious   Line ``r`` starts at S(r + 5), the line      Top-level testbench run ci_b, sensor
      The writer of row ``r + 2`` passed the              offset is limited to 600 ``pix`` cycles,     offset_600 (line offset 600, every pixel
      reader near pixel 771 and the tail of               and the specification derives the margin     compared); writer-passes-reader assertion in
      every line carried the wrong row.                   (Output buffer margin).                      the out_port unit testbench
                                                                                                       (sim/unit/retinex_out, buffer_check.sv)
R2    Row timing hung on every S start code. A  serious   Row flywheel with a window, inserted ticks   Top-level runs ci_a miscorrect, ci_b
      damaged code dropped a row for the rest             and substituted rows; loss after two         code_all_lanes and silent_lanes, ci_c
      of the frame, a miscorrected one added              inserted ticks; SECDED code words voted      frame_start_lost, ci_e code_one_lane and
      one, and silent lanes on a running clock            over six lanes.                              code_several (H + 1 lines a frame, delay,
      were never declared lost.                                                                        every pixel); model tests test_channel;
                                                                                                       receiver unit tests
R3    The ``sclk / 16`` monitor divider sat in  serious   The divider is free-running and outside      Clock monitor unit testbench (power-up,
      the ``sclk`` reset, so no sensor clock              every reset, and CLKDIVF is never reset by   loss, return); top-level run ci_f, four
      could ever be qualified.                            the loss logic.                              stops and returns
R4    Two EBRs could not serve three 12-bit     serious   One 1024 x 18 table per sensor, indexed by   Model test of the response table over all
      response lookups a cycle without losing             ``x >> 2`` and interpolated over the low     4,096 codes (test_tables); fixed against
      the low bits in the shadows.                        two bits, held twice in two banks (four      floating point on every full-size scene
                                                          EBRs).                                       (test_fixed_float)
R5    The S line could be read before it was    moderate  The merge starts 16 cycles after the         Top-level runs ci_a pause and ci_c
      written, and a short clock pause let the            synchronized event and compares its read     pause_long (clock pause below the loss
      reader overtake the writer unflagged.               address with a Gray-coded written count.     threshold mid-line), ci_i stop_s (clock
                                                                                                       stop above it inside an S line) and ci_g
                                                                                                       cut_s (S lines cut short); merge unit
                                                                                                       testbench overtake cases; S ring assertion
                                                                                                       on every cycle of every top-level run
                                                                                                       (sim/top/channel_probe.sv), seen to fire
                                                                                                       with the merge's overtake check removed
R6    A frame start during a table or curve     moderate  Writes go to shadows and the idle bank and   Top-level run ci_c table_commit (table write
      rewrite ran a frame on mixed values.                switch together at the first frame start     and commit across a frame start); register
                                                          after a commit.                              unit testbench, commit across about 400
                                                                                                       frame starts
R7    Resetting a crossing's source made a      moderate  Toggle and payload flops stay out of reset;  Top-level run ci_c: channel reset and pix
      false event in the destination.                     receivers ignore a crossing whose source is  reset mid-traffic with an access after
                                                          in reset.                                    release; register unit testbench, access in
                                                                                                       the first cycle after each reset
R8    The exposure ratios had no path into the  moderate  Ratio packets in every blanking line,        Top-level run ci_a ratios (ratios change
      merge.                                              handed to the merge with the S frame-start   every frame); model tests with changing
                                                          event.                                       ratios
R9    Resuming after loss usually needed an     moderate  The black frame in progress finishes, no     Top-level runs ci_f (four return phases) and
      idle gap, because black and sensor                  new one starts, and one vertical blanking    ci_i second_loss and second_loss_early (a
      frames have the same period.                        stretches.                                   second clock stop while the black frames of
                                                                                                       the first run); model sweep of the return
                                                                                                       phase over a full-size frame: latest first
                                                                                                       live line 1,485.94 slots after the return
                                                                                                       (run record return-sweep, repeated in CI by
                                                                                                       test_return_sweep)
R10   A right-side filter needs 25 multipliers  moderate  The two filters of a multiplier row share    Floorplan run record of the multiplier
      and its half of the row holds 24.                   the centre DSP block, with an extra          registers and the channel floorplan
                                                          pipeline stage on the longer paths.
R11   The Retinex curves had no multipliers.    minor     Two more per channel, 124 in all.            Utilization in the first place-and-route
                                                                                                       record: 124 MULT18X18D
S1    One lost L or M start code shifted the L  serious   A protected row tag word follows every       Model test short_start_lost and
      or M rows by one for the rest of the                start code; rings are addressed by the tag,  short_line_missing; top-level runs ci_a
      frame with wrong Bayer colours.                     and a row whose L, M and S tags disagree is  start_lost and ci_d line_missing; receiver
                                                          substituted and flagged.                     unit tests
S2    A commit could bring back an old          moderate  After each swap the live bank is copied      Merge unit testbench (write, commit, copy,
      response table, or switch in a table                into the idle bank through the spare port;   write during the copy); top-level run ci_c
      written after the commit.                           table writes are refused while a commit is   table_commit
                                                          pending or the copy runs.
S3    A returning sensor could go live on a     serious   A frame goes live only if its L, M and S     Model test of the live rule
      frame whose L(0) and ratios were never              frame starts and a valid ratio packet came   (short_clock_stop); receiver unit test
      received.                                           after alignment or reset release.            test_live_rule_after_loss; top-level run
                                                                                                       ci_f
S4    One bit error in the ratios spoiled a     moderate  The packet is repeated in every blanking     Model test short_packet_bits; top-level run
      whole frame, and a lost first start code            line with a frame tag and a check word and   ci_d packet_bits
      left old ratios in use.                             voted over six lanes; a frame without a
                                                          valid packet is sent black and flagged.
S5    The content of a substituted row was      moderate  From the first missing pixel the merge       Model tests with substituted rows; top-level
      undefined.                                          repeats row ``r - 2`` (code 0 in rows 0 and  runs ci_a pause and ci_c pause_long
                                                          1), and every such row is counted.
P1    A row tag word for row 0 would be         serious   The tag is ``(row mod 120) + 1`` and every   Model test of preamble uniqueness at every
      ``0x000`` and form a second preamble, so            non-preamble word is non-zero.               bit offset (test_link)
      word alignment could lock on it.
P2    With the live rule of S3, waiting for     serious   A live S(0) is taken as soon as the black    Derivation in the specification (Sensor loss
      the whole black frame in progress to end            frame has run the pass of its status line,   and return); top-level runs ci_f and ci_i
      pushes the worst return past two frames             so the worst case is ``q + 1,480`` slots to  return_gap (a sensor frame not taken because
      (about ``q + 1,505`` slots).                        the first live line.                         the black frame has not run its status pass,
                                                                                                       with code errors before it); model sweep of
                                                                                                       the return phase: latest first live line
                                                                                                       1,485.94 slots after the return, against q +
                                                                                                       1,480 = 1,486.29 and two frames, 1,500 (run
                                                                                                       record return-sweep)
P3    A failed line check had no defined        minor     The row is flagged in the status line and    Model test short_pixel_bits; top-level run
      action.                                             its pixels are used, because a bit error     ci_d pixel_bits
                                                          damages one pixel.
P4    A row tag of seven bits cannot count 750  moderate  The tag period is 120 rows, a multiple of 5  Model decoder test with lost codes
      rows, and a tag period that is not a                that divides 720.                            (test_channel); top-level run ci_wrap at
      multiple of 5 breaks the ring slot rule                                                          full size (H = 720, F = 750): start codes
      at the wrap.                                                                                     lost at rows 119 and 120, 239 and 240, and
                                                                                                       from row 719 to rows 0 and 1 of the next
                                                                                                       frame; a tag that wraps after 121 passes
                                                                                                       the short runs and fails ci_wrap
P5    A 12-bit code at 256 times the exposure   minor     None. The 120 dB target needs ``rho_S`` of   Model test that every generated scene spans
      ratio covers 120.3 dB, so the span only             at least 248, and the scene generator        120 dB (test_scene)
      holds at the largest ratios.                        renders with such ratios.
P6    A sensor clock pause shorter than the     serious   The grid stays anchored on the last          Model test short_pause_long; top-level run
      loss threshold delays every later S                 accepted S event, and a late S line with     ci_c pause_long
      line, so the window measured from an                the tag of the row just inserted re-anchors
      inserted tick missed the next S line too            it (Row flywheel).
      and declared the sensor lost. A single
      lost S code put the next one on the
      window's edge.
P7    The plan carried ratios in the ring tail  minor     The ratios travel in the S frame-start       Receiver unit tests with ratios in the S(0)
      line, which needs a second reader of the            event's payload, which is held for a whole   event; top-level run ci_a ratios
      ring in the merge before row 0.                     line.
P8    With the lanes of the two sensors of a    serious   The lanes of both sensors of a side share    Top-level I/O run record and the first place
      side in two banks (7 and 6, 2 and 3),               one bank (6 on the left, 3 on the right),    and route: four edge clocks, four CLKDIVF
      both banks' first edge clock needs the              which has two edge clocks, and the clock     and 24 IDDRX2F pack and route
      same CLKDIVF, and packing fails.                    pins stay in their planned banks.
P9    The planned sensor clock pins PCLKT7_0,   moderate  The clocks use PCLKT7_1, PCLKT6_1, PCLKT2_1  Pin plan generator rule check
      PCLKT6_0, PCLKT2_0 and PCLKT3_0 are not             and PCLKT3_1, which are true pairs and       (flow/pinplan.py --check, in CI)
      true differential pairs in this package.            reach every edge clock of their side.
P10   A sensor that stops sending words in      moderate  A framed line without a usable end code is   Top-level runs ci_g cut_lm and cut_s (L, M
      mid-line while its clock runs leaves                cut and keeps six pixels for each active     and S lines cut at pixel 0, in mid-line, at
      idle words in the rings, and the merge              word up to its last good one. The merge      the end code and by an early next line) and
      used them as pixels. Only the check-                substitutes from the first missing pixel,    ci_d line_truncated. The checker takes each
      failure counter showed it.                          the S ring count never passes the last good  cut row's first substituted column from the
                                                          word, and the row is counted (Line ends).    stream words by the rule and compares it
                                                                                                       with the probe's report and the status line
P11   Two silent lanes out of six on a running  serious   A lane without a preamble for 1,024 sclk     Top-level runs ci_h (one, two and six lanes
      clock never lost the sensor, so their               cycles is down and holds the lane group      silent in mid-frame, one lane dead from
      pixels were sent as 0, and a lane dead              stopped until it returns, so the flywheel    power-up beside three compared channels),
      from power-up kept the receiver from                loses the sensor. Two misses in a row by     ci_g lane_failed (two start code misses in a
      ever aligning.                                      one lane stop the group and start it again.  row) and ci_b silent_lanes: every line after
                                                          LANE_STATUS shows both (Lane failure).       the loss black, LANE_STATUS read through
                                                                                                       QSPI
====  ========================================  ========  ===========================================  ============================================

The 445.5 Mb/s input budget closes on the data-sheet setup and hold figures only
with the input delay set for centred data, so the budget uses that mode. The PLL
divisors, the link framing (275 words per lane per line, 1,284 = 6 x 214), the
L and M ring depths with a three-slot skew, the radiance and log rings, the QSPI
read margin and the bank and pin counts were checked and found sound.
