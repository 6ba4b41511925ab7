Design review
=============

The architecture plan was reviewed by working concrete cases through it: rates,
buffer depths, clock crossings, resources and pins. Each row below is a case on
which the plan failed, with the fix now in the specification and the test or run
that covers it. A covering test that does not exist yet is marked *open*.

Rows R1 to R11 come from the first review of the plan, rows S1 to S5 from a
second review, and rows P1 to P11 were found while the specification and the top level were built.
Rows M1 to M7 come from the review of the motion check of release 2.0, and rows P12
to P15 are faults of release 1.0 that were found after it and fixed in release 2.0.
Rows E1 to E15 are link events on which the model and the RTL of release 2.0
decided differently or that no case reached, and gaps of its testbench, closed in
release 2.1. Rows D1 to D7 are defects of release 2.1 found after it and mended
in release 2.1.1, each with a test that fails on the release 2.1 RTL (record
*Defects of release 2.1*).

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
P12   A second loss while the black frames      serious   The loss is counted at the stop, and the     Top-level run ci_j (a stop inside a black
      of an earlier loss ran was not counted              packet and the frame starts received         frame, a stop counted late before, a stale
      when it started and ended inside a black            before it are cleared, so the live frame     packet, and a clock stop after a lane
      frame, was counted late otherwise, and              needs frame starts and a packet received     loss), which failed on the release 1.0
      left the packet received before it, so              after the new alignment (Sensor loss and     flywheel; model test test_second_loss
      the next live frame could use ratios                return).
      from before the second stop.
P13   A lane that dropped out for less than a   moderate  No lane word outside 1 to 4,094 is a         Top-level run ci_dropout (0x000 and 0xFFF
      line missed only once, so the line was              pixel. A line keeps its pixels only up to    in L, M and S lines, single word times,
      complete and the merge used zeros for               the first word time that has one, and the    through the end code and check word, and in
      that lane's pixels.                                 S ring count stops there, so the row is      blanking lines), which failed on the
                                                          substituted from that word time (Line        release 1.0 receiver; receiver unit test
                                                          ends).                                       test_lane_dropouts; model test test_dropout
P14   The same sources gave different           moderate  Yosys runs on one thread. The fault was a    Record *Synthesis determinism*: 4 of 8
      netlists: Yosys crashed in opt_clean or             race in its threaded opt_clean, not the      threaded runs of one input failed, 18 of 18
      dropped one channel's Retinex stage and             design, and the netlist check compares       single-threaded runs gave one netlist, and
      output buffer.                                      every cell type of every unit per channel.   five syntheses of ``make synth`` gave one
                                                                                                       netlist; the check fails on a synthesized
                                                                                                       channel without its detectors (equal RAM and
                                                                                                       multiplier counts)
P15   The reset values of ACTIVE_ROWS and       minor     ``flow/reset_values.py`` elaborates the      CI check "frame size reset values", seen to
      FRAME_ROWS built into the core were not             core at its defaults and at every size the   fail on H = 9, F = H + 8, F = 1,024 and a
      checked against the frame size rule, so             testbench builds, and fails on a value that  bad default in a copy of the RTL
      a build could start with a frame that               breaks the rule or is truncated on its way
      the registers would refuse.                         down the hierarchy.
M1    The relative threshold was zero where     serious   Entries for codes 0 to 67 are floor          Model tests test_motion (x_b from 60 to 66,
      the shorter exposure read at or below               entries, whose base is one LSB of the        R_a zero and not); merge unit bench (floor
      black, so still dark pixels of the (L,              shorter exposure, so the threshold never     codes 60 to 66); static fallback figure
      M) pair fell back to S (13% to 48% of               falls to zero, in the fixed and the          2.8e-5 against 1e-4 (run record *Motion
      them) and 2.3e-3 of a frame left the                floating-point version (Motion check).       check in the model*); top-level run ci_k
      tolerance.                                                                                       static_noise
M2    Falling back to S was wrong where S was   serious   The fallback takes the first of S, M and L   Scene motion_headlight_full (32 pixels a
      saturated and L or M was not, as when a             whose code is below full scale, so it        frame with M and S saturated and L not, all
      headlight reaches a dark pixel after L              reaches all three radiances.                 keep R_L); model tests test_motion; merge
      is read (11.3 stops high).                                                                       unit bench; top-level run ci_k headlight
M3    The floating-point version with exact     serious   The threshold rule, table included, is       Tolerance run with the check on over every
      noise at both codes chose the other                 part of the method. The floating-point       full-size scene, moving ones included:
      branch for 8e-4 of the pixels, 6.4e-4               version applies the same table at the same   worst 0.0084 / 0.057 / 1.7e-4 against
      beyond a quarter stop against 5e-4.                 codes to exact radiances, and the            0.015 / 0.08 / 5e-4, no pixel choosing
                                                          specification bounds the rest at 1.1e-5      differently (run record *Motion check in
                                                          on still scenes (Motion check).              the model*); test_motion_figures
M4    The check as first described did not      serious   A gate-level estimate came before the RTL,   ``make growth`` (``flow/merge_growth.py``)
      fit a tenth of the merge unit: about                and logic saved elsewhere in the unit pays   on release 1.0 and 2.0: +109 LUT4 with
      140 LUT4 before the fixes of M1 and M2              for the check (run record *Growth of the     carry, -60 FF, +1 EBR, 0 multipliers
      against about 126.                                  merge unit with the motion check*).          against 125, 136, 1 and 0
M5    The released specification reserved       moderate  The budget is a tenth of the unit as built   Specification, Room for the motion check;
      280 LUT4, 2 EBR and 1 multiplier per                at release 1.0, rounded down: 125 LUT4       the growth figures of
      channel, more than a tenth.                         with carry, 136 FF, 1 EBR, no multiplier.    ``flow/floorplan.py``; ``make growth``
M6    The noise formula did not match the       minor     sigma_E^2 = sigma_read^2 + max(E, 0) / g,    Noise table generator
      sensor model: 37.5 codes against 26.5 at            with ``E`` from the response, as the scene   (``tables.noise_words``), checked by
      code 4,000, and a negative variance at              generator adds its noise (Motion check).     ``python3 -m spume.tables --check`` and the
      code 57.                                                                                         generator tests of test_motion
M7    Per-channel growth in the full netlist    minor     The growth is measured out of context on     ``flow/merge_growth.py``, which runs each
      is not a stable measure: the four                   the unit alone, with the same script and     synthesis twice and fails if the counts
      identical merge units differ by 40                  settings at release 1.0 and 2.0.             differ
      LUT4.
E1    A complete L or M line whose lane group   moderate  A line open at a stop ends there with the    Top-level runs link_a stop_end and link_c
      stopped between its end code and its                pixel count of the words popped (all 1,280   stop_end_slow; receiver unit test
      check word: the model kept its pixels,              once its end code was voted), no error       test_line_open_at_a_stop; model tests
      the RTL kept none.                                  counts, no packet and a check failure (Lane  test_link_events (L1)
                                                          failure).
E2    An L or M line cut by a stop of the lane  moderate  The same end event at the stop keeps the     Top-level run link_a stop_end (preambles on
      group was substituted from pixel 0,                 good words up to the last pop, never past    one to three lanes mid-line, a lane going
      although most of it had arrived.                    the first dropped word.                      down mid-line); test_line_open_at_a_stop;
                                                                                                       test_link_events
E3    The FIFOs were flushed at every stop, so  moderate  The FIFOs are flushed only when a pop finds  Top-level runs link_a restart and link_c
      a start preamble ending up to seven                 one empty, and a stopped group may start     restart_fast (preamble 3 to 5 words after
      words after the stop was lost on lanes              for the pop of the current word time, so a   the stop); test_restart_on_the_next_preamble
      that were that far ahead, while the                 lane six words ahead does not overflow.      (1 to 7 words, skews 0 to 6);
      model took it.                                                                                   test_link_events (L2)
E4    The overtake of a complete S line with a  moderate  The receiver holds the S count itself once   Top-level run link_a hold_fast and hold_slow
      long run of words that are not good                 floor((10 c - 170) / 33) + 2 reaches its     (at the threshold and a word either side,
      depended on drift and clock phase by up             target, a bound on the merge's read address  +5,000 and -5,000 ppm); test_s_count_hold at
      to a word, and the model used the                   at every drift inside the window (Line       -1%, 0 and +1%; channel probe assertion that
      nominal threshold.                                  ends, Count hold).                           every overtake meets a held count;
                                                                                                       test_link_events (L3); reader margin in
                                                                                                       record Receiver out of context and the S
                                                                                                       count hold
E5    The model qualified a returning clock     moderate  Model and specification count the            Top-level run link_b second_stop (second
      after 100 us and the RTL after 13,824               qualification in sensor words as the         stop about 110 us after the return);
      sensor cycles (124 us), so a second stop            monitor does (4,617 words, the middle of     test_link_events (L4)
      in between was a new loss in the model              the release measured at four drifts), and a
      only.                                               stop before the release belongs to the
                                                          first loss.
E6    A lane failure after the receiver had     minor     None needed; the rules of Lane failure and   Top-level run link_b fail_black (LANE_STATUS
      aligned again during black frames had               Sensor loss and return apply unchanged.      read after the failure)
      never been simulated.
E7    A clock stop inside an S line: the model  minor     The model overtakes at the ring count of     Top-level run link_b stop_s (column 906 from
      substituted the row from column 0, the              the words up to 12 word times before the     the channel probe against the model,
      specification from the S ring count.                stop (Sensor loss and return).               check_link); test_link_events (L5)
E8    A 0x000 dropout can form the preamble     moderate  Specified (Receiver, Word alignment): the    Top-level runs link_b false_lm and link_c
      pattern at another bit offset; twice in             lane writes nothing until the real           false_s; test_false_preamble (once and
      a row it moves the lane's alignment. The            preambles bring it back, the group stops     twice); test_link_events (L6)
      generator refused such cases and the                and restarts at the third real preamble.
      model could not show them.                          The model follows the lane's alignment near
                                                          0x000 words.
E9    A 0x000 dropout in place of pixels of     minor     Specified: no lane miss and no check         Top-level run link_c dropout_4094;
      4,094 leaves the lane's check word                  failure, and the pixel count still ends at   test_dropout_over_4094; test_link_events
      unchanged.                                          the dropout.                                 (L7)
E10   Run ci_f failed at 8 of 24 seeds with a   minor     The checker places a frame with a header     Seed regression (ci_f 24 of 24 at 2.1);
      capture frame that had no line: the                 and no line by its header time, and          planted fault missing_frame of
      flywheel's black frame after the stream             requires a model frame only when the         tests/top/plant.py; record Seed regression
      began its first line within a line time             planned end left time to send it.
      of the end.
E11   A run's seed followed its place in the    minor     Every top-level run names its own seed, and  make seed-regression: 384 of 384 cells at
      suite, so adding a run moved the seeds              make seed-regression runs every run at 24    2.1 (record Seed regression)
      of the others, and CI ran every run at              seeds side by side.
      one seed.
E12   The ghost figure rested on two moving     moderate  Seven more scenes of eight frames; the two   Model test test_ghost_figures (CI check
      scenes of three frames.                             that miss are listed with their figures and  ghost figures); record Ghost figure on
                                                          causes.                                      eight-frame scenes
E13   A wrong motion decision where the         moderate  The channel probe reports the columns where  Every top-level run (check_probe); with the
      fallback equals the blend, as where M is            the check fell back on every merged row,     decision inverted where the fallback equals
      saturated, could not be seen at the                 and the checker compares them with the       the blend, ci_k passes the pixels and fails
      port.                                               model's decisions.                           with 8,819, 2,054 and 35,848 differing
                                                                                                       decisions
E14   The netlist smoke test ran without the S  moderate  The probe's nets are kept through synthesis  Netlist smoke test: all nineteen CI runs,
      ring assertion and the cut-line check,              and the probe is bound to their netlist      ci_wrap included, pass on the netlist of
      and on four runs only.                              names, so its assertions, the cut-line       the release 2.1.1 RTL (record Release
                                                          check and the decisions run on the netlist;  checks, section Release 2.1.1)
                                                          the test runs every CI run.
E15   No link fault had run at full length:     moderate  None needed in the design; a full-length     Full-length run long_faults (make long,
      the second loss in black frames, cut                run puts them on four drifting sensors with  record Full-length runs of four drifting
      lines, dropouts, a silent lane and the              the motion check on, and judges the rate     sensors, section Release 2.1)
      resets were checked on short frames                 over the spans between resets and losses
      only.                                               and every untouched frame.
D1    A single sensor clock pause below 2 us    serious   A pause is five reg cycles without a change  Clock monitor unit testbench: pause_inside,
      lost the sensor: a short pause (200 to              of the divider sample, and a window is       pause_end, pause_pair and stop_window
      270 ns) stretched its window past 1,034             judged only when it closes, so a pause at a  sweeps, with pause_next_window, freq_accept
      cycles without being seen as a pause,               window's end is discarded and a stop is      and freq_reject
      and a longer one or a stop that met a               lost after 2.0 us (interface document,
      window's end failed the length check                Sensor clock monitor).
      before the pause or stop rule.
D2    A sensor that never sent a valid ratio    serious   Every S frame start that the flywheel takes  Top-level run ci_fly no_ratio, out_of_range
      packet left its port silent: no frame               starts a sent frame, black with NO_RATIO     (COMMIT applied) and return_no_ratio,
      start, no status line, a COMMIT pending             without a valid packet (specification,       checked by check_flywheel.py; receiver and
      for ever, from power-up and after a                 Blanking lines and exposure ratios; Sensor   flywheel unit tests
      return.                                             loss and return).
D3    In short frames a row was merged from     moderate  Each tick clears the tags of its row's       Top-level run ci_rings stale_l and stale_m,
      the L or M line of the frame before,                slots when the pass has sampled them, and a  checked by check_rings.py
      unflagged, when its own line and the                line with F set clears the other slots of
      lines between were lost, because ring               its ring (specification, Rings).
      tags repeat every frame below 120 rows.
D4    A pause below 2 us just before S(0) sent  moderate  The re-phasing S(0) hands over its packet    Top-level run ci_fly late_start (three pause
      the next frame black, because the                   during pass 0, so row 0 is substituted and   lengths), checked by check_flywheel.py;
      inserted S(0) tick began the frame                  the rest of the frame is live                flywheel unit test
      without its packet and the late S(0)                (specification, Row flywheel).               test_late_frame_start_rephases
      only re-phased the grid.
D5    An S line with a wrong row tag also       moderate  The receiver predicts each S line's tag and  Top-level run ci_rings s_tag and s_tag_far;
      dropped the correct L line after it,                refuses an L line only after an active S     receiver unit tests
      whose slot the receiver protected for a             line that fits (specification, Rings,        test_wrong_s_tag_keeps_the_next_l_line and
      read that never came.                               Refused L lines).                            test_wrong_l_tag_on_the_read_slot_refused;
                                                                                                       ring write rule checked on every unit run
D6    Status registers: the anchors kept their  moderate  The anchors take their reset values in       Top-level run ci_regs (frames of 200 rows,
      old values for about 4 us after a                   reset, FRAME_COUNT is a register that reads  ERR_CODE at 0xFFFF) and the status reads
      channel reset, FRAME_COUNT read 1 before            0 until the first frame start and changes    after every channel reset (ci_c, ci_regs);
      the first frame start, the cumulative               with the anchors, and the counters add       snapshot assertion of the channel probe in
      error counters added counts cut at                  16-bit frame counts (interface document,     every run
      4,095, and a snapshot in the frame start            Registers).
      cycle mixed the new FRAME_COUNT with the
      old anchors.
D7    The QSPI write-sampling and CS budgets    minor     The budgets use the interface's 25 ns        flow/io_budget.py in CI, which fails when
      assumed SCLK levels of 37.5 ns and a CS             limits (1.95 ns of margin) and read them     the host table asks for other figures
      spacing of 41.667 ns, while the                     from its host table.
      interface document asked the host for 25
      ns.
====  ========================================  ========  ===========================================  ============================================

The 445.5 Mb/s input budget closes on the data-sheet setup and hold figures only
with the input delay set for centred data, so the budget uses that mode. The PLL
divisors, the link framing (275 words per lane per line, 1,284 = 6 x 214), the
L and M ring depths with a three-slot skew, the radiance and log rings, the QSPI
read margin and the bank and pin counts were checked and found sound.
