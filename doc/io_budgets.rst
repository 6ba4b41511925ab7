spume-hdr I/O timing budgets
============================

spume-hdr has four external timing interfaces: the sensor LVDS inputs, the four
output ports, the QSPI register port and the 27 MHz oscillator that feeds the
PLL. The sensor inputs and the output ports are source-synchronous and are
registered in their I/O cells. The QSPI port is oversampled by the 49.5 MHz
``reg`` logic, and the oscillator only sets the frequency and the jitter of the
PLL clocks. nextpnr times none of the pad paths, so each interface gets its
budget here, from device figures and board figures.

Every figure has one of four kinds:

============  ==================================================================
Kind          Meaning
============  ==================================================================
data sheet    vendor figure, taken from the high-speed I/O technical note
timing model  Project Trellis ECP5 timing database for speed grade 8, which is
              the model nextpnr times with
design        fixed by the statement of work, the specification or the RTL
assumption    a board, sensor, host or device figure that we assumed. Every
              assumption is listed under Open items.
============  ==================================================================

The switching tables of the *ECP5 and ECP5-5G Family Data Sheet* were not in
the material available to us. The DDRX2 input figures therefore come from the
*ECP5 and ECP5-5G High-Speed I/O Interface* technical note, whose preference
examples quote the data sheet's figures at the interface's maximum speed. The
LVCMOS33 figures come from the timing model or are assumed.

``flow/io_budget.py`` holds the same figures, recomputes every margin and
fails when a margin is negative, when a figure is missing, malformed or unused,
or when the margin summary at the end of this document no longer matches.

Sensor inputs
-------------

Each sensor clock enters on a PCLK pin and drives an ECLKSYNCB edge clock at
222.75 MHz and a CLKDIVF that divides it by two for ``sclk``. Every lane passes
a DELAYG and is captured by an IDDRX2F on the edge clock, four bits per
``sclk`` cycle. The sensor sends its clock centred on the data, which is the
generic DDRX2 receive case with clock and data centred at the pins
(GDDRX2_RX.ECLK.Centered). Its vendor figures go with the input delay of the
centred case, so DELAYG is set to ``ECLK_CENTERED``, and the aligned setting
fails, as shown below. nextpnr writes that mode as 11 delay taps and does no
calibration.

A lane carries 445.5 Mb/s, so the unit interval is 2.245 ns. The clock monitor
keeps a sensor that runs up to 1% fast, where the unit interval shrinks to
2.222 ns. The clock edge sits in the middle of the eye, so each side has half of
that, 1.111 ns, for the receiver's setup or hold and for all skews.

=====================================  ========  ============  ====================================
Term, each side of the eye             Value     Kind          Source
=====================================  ========  ============  ====================================
Half unit interval, sensor 1% fast     1.111 ns  design        lane rate from the statement of
                                                               work, 1% window from the
                                                               specification (Sensor loss and
                                                               return)
DDRX2 centred setup, and hold          0.320 ns  data sheet    *ECP5 and ECP5-5G High-Speed I/O
                                                               Interface*, GDDRX2_RX.ECLK.Centered
                                                               preference example (page 20 of
                                                               version 1.1)
Sensor data-to-clock skew with jitter  0.200 ns  assumption    sensor transmitter
Board lane-to-clock skew               0.050 ns  assumption    board
Clock route from another bank          0.150 ns  assumption    sensors 0 and 2
Margin, setup side and hold side       0.391 ns
=====================================  ========  ============  ====================================

The clocks of sensors 0 and 2 enter in banks 7 and 2 and reach the edge clock
synchronizers of banks 6 and 3. That route is not in nextpnr's delay report and
its difference from an in-bank clock pin could have either sign, so we take it
off both sides. Sensors 1 and 3 have 0.541 ns on each side.

The same example runs the interface at its maximum edge clock of 400 MHz, which
is 800 Mb/s. A lane of a sensor 1% fast runs at 450.0 Mb/s, which leaves 350.0
Mb/s.

The centred delay mode is not optional. For an edge-aligned clock the technical
note (Receive Aligned Interface, GDDRX2_RX.ECLK.Aligned example) has the
receiver sample half a unit interval after the clock edge, with data valid from
``UI / 2 - 0.344`` ns to ``UI / 2 + 0.344`` ns. With our centred clock the data
changes half a unit interval after the clock edge (1.111 ns), but it would have
to stay valid until 1.455 ns, so the aligned delay misses by 0.344 ns on one
side. The 0.344 ns is the data sheet's figure as the note quotes it.

Output ports
------------

All 15 pins of an output port leave through ODDRX1F cells clocked by
``pix_clk``, in one bank. Data, frame valid and line valid have ``D0 = D1``, so
they change once per cycle, just after the rising edge of ``pix_clk``. The clock
cell has ``D0 = 1`` and ``D1 = 0``, so the port clock rises together with the
data change and falls half a period later, in the middle of the eye. The host
samples on the falling edge (interface document, Output port timing). A host
that sampled on the rising edge would find the data changing with its sampling
edge and would have no hold time at all.

Clock and data leave through the same cell type, so the clock-to-output time
(0.74 ns in the ODDRX1F, 1.82 to 2.19 ns in the LVCMOS33 buffer, plus the
``pix_clk`` insertion delay) cancels, and only its spread between pins counts.
We take the whole corner spread of the timing model as the pin-to-pin skew,
which is pessimistic: ``2.193 - 1.819 + 0.743 - 0.739 = 0.378`` ns, plus an
assumed 0.10 ns of clock skew between the I/O cells of the bank, gives 0.478
ns.

====================================  ========  ============  ======================================
Term, each side of the falling edge   Value     Kind          Source
====================================  ========  ============  ======================================
Half ``pix`` period                   6.734 ns  design        specification, Clocks (74.25 MHz)
Duty cycle error, 5% of 13.468 ns     0.673 ns  assumption    PLL output and clock tree
PLL output period jitter              0.350 ns  assumption    PLL output
Output skew at the balls              0.478 ns  timing model  Project Trellis ECP5 timing database,
                                                and           speed grade 8: PIO LVCMOS33 (PADDO to
                                                assumption    PAD), IOLOGIC ODDRX1F (CLK to IOLDO),
                                                              and 0.10 ns assumed clock tree skew
Window at the balls                   5.233 ns
Board skew, data to port clock        0.100 ns  assumption    board
Host setup                            3.000 ns  assumption    host video input
Host hold                             1.500 ns  assumption    host video input
Margin, setup                         2.133 ns
Margin, hold                          3.633 ns
====================================  ========  ============  ======================================

Register port
-------------

The QSPI pins have no I/O-cell registers. SCLK, CS and the four IO lines go
through one seven-bit two-flop synchronizer in ``reg_port``, and every phase of
a transaction advances on a detected rising edge of SCLK. Counting the ``reg``
edges in the RTL from the moment SCLK rises at the first flop:

====  =======================================  =================================================
Edge  Register                                 Function
====  =======================================  =================================================
1     first flop of the synchronizer           first to see SCLK high
2     second flop of the synchronizer          SCLK high is synchronized; the edge detect is
                                               combinational (this flop and ``sclk_last``)
3     ``qspi_io_o``                            the next read nibble is registered and driven
====  =======================================  =================================================

SCLK can just miss a ``reg`` edge, so a read nibble is driven up to three
``reg`` periods (60.606 ns) after SCLK reaches the first flop and at least two
(40.404 ns) after it. The routes from pad to flop and from flop to pad have no
constraint, so we assume 2.0 ns each. nextpnr still lists the worst of them in
its cross-domain report (``<async>`` to ``reg_clk`` and back). In the top-level
I/O run, whose core was a stand-in, they were 1.49 ns and 2.13 ns, the latter
with 0.40 ns of clock to output. The output enable of the first nibble after
the dummy phase comes from a register of the same cycle and is covered by the
same figures (the model's enable path is 2.54 ns against 2.19 ns for data).

Read data must reach the host before its next rising edge:

==========================================  =========  ============  ==============================
Term                                        Value      Kind          Source
==========================================  =========  ============  ==============================
SCLK period at 12 MHz                       83.333 ns  design        statement of work, Clocks
SCLK flight to the FPGA                     0.500 ns   assumption    board
Input buffer, LVCMOS33                      0.970 ns   timing model  Trellis, PIO LVCMOS33, PAD to
                                                                     PADDI
Route to the synchronizer                   2.000 ns   assumption    not constrained
Sampling latency, 3 ``reg`` cycles          60.606 ns  design        ``reg_port`` RTL, 49.5 MHz
Register clock to output                    0.395 ns   timing model  Trellis, SLOGICB, CLK to Q0
Route to the pad                            2.000 ns   assumption    not constrained
Output buffer, 8 mA, slow slew, host load   4.000 ns   assumption    the model has no slew figure
IO flight to the host                       0.500 ns   assumption    board
``reg_clk`` jitter                          0.350 ns   assumption    PLL output
Host setup                                  3.000 ns   assumption    host QSPI controller
Margin                                      9.012 ns
==========================================  =========  ============  ==============================

The nibble before it stays on the lines for at least the two-cycle latency
(40.404 ns) after the host's sampling edge, against an assumed host hold of
2.0 ns, which leaves 38.404 ns.

Write nibbles, the command and the address are taken from the same
synchronizer edge that first sees SCLK high, which comes up to one ``reg``
period after SCLK reaches the flop. The IO lines must therefore be stable from
just before the SCLK rising edge until one ``reg`` period after it. The host
changes them after its falling edge (mode 0). The budget takes the host limits
of the interface document (*spume-hdr interface*, QSPI timing), SCLK high and
low for at least 25 ns each, and ``flow/io_budget.py`` fails when that table
asks for other figures:

===================================  =========  =========  ===================================
Term                                 Before     After      Kind
                                     SCLK rise  SCLK rise
===================================  =========  =========  ===================================
Shortest SCLK low or high time       25.000 ns  25.000 ns  design (interface, QSPI timing)
Host IO output delay                 5.000 ns              assumption
Latest sample, one ``reg`` cycle                20.202 ns  design
Board skew, IO to SCLK               0.500 ns   0.500 ns   assumption
Route skew, IO to SCLK               2.000 ns   2.000 ns   assumption
``reg_clk`` jitter                              0.350 ns   assumption
Margin                               17.500 ns  1.948 ns
===================================  =========  =========  ===================================

A bit lasts 4.125 ``reg`` cycles at 12 MHz, and each SCLK level lasts more
than one ``reg`` period, so every edge is seen once. CS goes through the same
synchronizer. It must be low at the edge that first sees SCLK high, and still
low one ``reg`` period after the last rising edge, or that nibble is lost. With
the interface's 25 ns from CS to the first and from the last rising edge to
CS, the margins are 22.500 ns before and 1.948 ns after, with the same skews
and jitter as above. The two margins after an SCLK rising edge are the
smallest of the register port, and they rest on the assumed 2.0 ns route
skew.

Oscillator and PLL
------------------

The 27 MHz oscillator feeds the PLL on its dedicated input (ball B3). The
design is built for 300 ppm of drift between a sensor clock and the board
clock. With an assumed 50 ppm for the oscillator and 100 ppm for a sensor the
worst relative drift is 150 ppm, which leaves 150 ppm.

nextpnr times every PLL clock as ideal. We hold back a clock uncertainty of
0.5 ns on ``sys``, ``pix`` and ``reg``, which must cover the oscillator's
jitter that the PLL passes on (0.05 ns, assumed) and the PLL's own output
period jitter (0.35 ns, assumed). That leaves 0.10 ns. In terms of the
frequencies that nextpnr reports, the allowance means:

=====  ==========  ==============================================
Clock  Nominal     Reported maximum frequency needed at release
=====  ==========  ==============================================
sys    99.000 MHz  104.16 MHz
pix    74.250 MHz  77.11 MHz
reg    49.500 MHz  50.76 MHz
=====  ==========  ==============================================

Margin summary
--------------

``flow/io_budget.py`` checks each row of this table against the figures.

=================================  ===========
Budget                             Margin
=================================  ===========
Sensor lane rate                   350.05 Mb/s
Sensor input setup                 0.39 ns
Sensor input hold                  0.39 ns
Output port setup at the host      2.13 ns
Output port hold at the host       3.63 ns
QSPI read setup at the host        9.01 ns
QSPI read hold at the host         38.40 ns
QSPI write sampling, before SCLK   17.50 ns
QSPI write sampling, after SCLK    1.95 ns
QSPI CS before the first SCLK      22.50 ns
QSPI CS after the last SCLK        1.95 ns
Clock drift                        150.00 ppm
Clock uncertainty                  0.10 ns
=================================  ===========

Open items
----------

* The switching tables of the *ECP5 and ECP5-5G Family Data Sheet* were not
  available. The DDRX2 centred setup and hold (0.320 ns) and the 800 Mb/s
  limit come from the technical note's example, which does not name the speed
  grade. We take them for speed grade 8, the grade that runs DDRX2 at its
  maximum.
* The LVCMOS33 clock-to-output time and the output skew come from the timing
  model, not from the data sheet. The model has no slew-rate figure, so the slow
  QSPI output buffer (4.0 ns) is assumed.
* The centred figures are paired with DELAYG ``ECLK_CENTERED`` by the names of
  the interface and the mode. The delay value that nextpnr writes for that mode
  (11 taps) is taken to be the setting behind the vendor figures. The tap size
  was not found.
* Assumed and not yet confirmed by the board, the sensor or the host: the
  sensor data-to-clock skew (0.20 ns), the board lane skew (0.05 ns), the clock
  route from banks 7 and 2 (0.15 ns), the duty cycle error (5%), the PLL output
  jitter (0.35 ns), the clock tree skew in an output bank (0.10 ns), the board
  skew of the output ports (0.10 ns), the host video setup and hold (3.0 and 1.5
  ns), the QSPI board flight (0.5 ns), the QSPI routes (2.0 ns each way), the
  host QSPI setup and hold (3.0 and 2.0 ns), the SCLK duty cycle (45%), the host
  IO output delay (5.0 ns), the CS spacing (half an SCLK period), the
  oscillator and sensor frequency tolerances (50 and 100 ppm) and the
  oscillator jitter (0.05 ns).
* The PLL input jitter tolerance was not found, so the oscillator jitter is
  only budgeted as an output uncertainty.
* The flow's timing report checks the nominal frequencies and does not yet
  apply the 0.5 ns clock uncertainty. Nor does it compare the ``<async>`` paths
  of the QSPI pins with the 2.0 ns routes assumed here.
