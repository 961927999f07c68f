Tarija-DDC plan
===============

Tarija-DDC is a delay/Doppler compensator for GNSS reflectometry in IHP
SG13G2. It takes 2-bit I and Q samples from four RF front ends at 16.368 Msps,
tracks 24 direct and reflected GPS L1 channels from models that the host loads
over SPI, and streams early, prompt and late correlations to the payload FPGA
over an 8-bit results port. The core clock is 137.5 MHz. The chip is one flat
level, ``ddc_chip``, with 41,351 standard cells at synthesis (the first
estimate was about 31,000, see Size) and nine SRAMs inside a 64-pad frame.
This plan is the specification: it gives the arithmetic, the
structure, the clocking and the floorplan. What is seen at the pins and
registers is in the interface document.

Data flow
---------

The capture port registers the 16 sample bits on each rising edge of
``smp_clk`` and packs four sample times into a 64-bit word. A toggle carried by
a two-stage synchronizer hands each word to the core domain, where the word is
held for four sample periods (244 ns). The core side counts words, broadcasts
each one with its address on the window write bus to every lane, and raises
the block tick after the last word of every block.

Each lane (``ddc_lane``, LANES copies, four by default) serves six channels in
turn. For every channel visit it reads the window at the channel's delay,
interpolates with a cubic Farrow filter, removes the carrier, and correlates
with early, prompt and late C/A replicas. At every fourth visit it dumps the
six sums on the shared dump bus. The loop unit (``ddc_loop``) turns a dump into
a correction of the channel's delay and code rate and writes it back over the
update bus. The results path (``ddc_results``) formats each dump as a record,
buffers it in the FIFO and sends it as bytes on ``res_clk``. The SPI port
(``ddc_spi``) and the register file (``ddc_regs``) give the host its
registers, the model banks and the commits. ``ddc_clkrst`` holds the clock
muxes and the reset synchronizers, and ``ddc_pads`` the 64 pad cells.

Lane arithmetic
---------------

All quantities are integers. ``>>`` is an arithmetic shift right (the floor of
the quotient), and sums of phases and positions wrap modulo 2^32. A visit of a
channel in block B processes samples j = 0 to 255.

Start values
   On a fresh start (the visit in the target block of a commit), the delay d
   and code rate r_c come from model word 1, the carrier phase is model word 2
   bits 15:0 shifted left by 16, the code phase is bits 31:16 shifted left by
   16, the code state (G1, G2) comes from model word 2, and the sums are 0.
   Otherwise d and r_c come from the track word, the phases from the phases
   word, the code state and the sums from words 8 and 9, and the sums are
   cleared when B mod 4 = 0. The carrier frequency f_c and the delay rate r_d
   come from the active model word 0 at every visit, and the front end and
   the G2 taps from the active model word 2.

Window position
   The position p_j is a Q10.22 sample index into the 1,024-sample window:

   - p_0 = (B mod 4) x 2^30 - d
   - p_(j+1) = p_j + 2^22 - r_d

   The integer part n_j is bits 31:22 of p_j, and mu_j is bits 21:14 (8
   bits, unsigned). Window index i holds the sample whose time is i modulo
   1,024. The lane keeps a delay d between 2 and 500 samples in range; outside
   it the result is not specified.

Interpolation
   For each of I and Q of the channel's front end, x_(-1), x_0, x_1 and x_2 are
   the sample values at window indices n_j - 1 to n_j + 2 (modulo 1,024). The
   Farrow coefficients of the cubic Lagrange interpolator, scaled by 6, are

   - c_0 = 6 x_0
   - c_1 = -2 x_(-1) - 3 x_0 + 6 x_1 - x_2
   - c_2 = 3 x_(-1) - 6 x_0 + 3 x_1
   - c_3 = -x_(-1) + 3 x_0 - 3 x_1 + x_2

   and Horner's scheme gives

   - h_3 = 256 c_3
   - h_2 = ((h_3 x mu) >> 8) + 256 c_2
   - h_1 = ((h_2 x mu) >> 8) + 256 c_1
   - h_0 = ((h_1 x mu) >> 8) + 256 c_0
   - y = h_0 >> 5

   Over every input and mu, the magnitudes stay within 6,144, 9,216, 10,368,
   5,760 and 180, so h_3 and h_0 fit 14 bits, h_2 and h_1 15 bits and y 9
   bits, all signed.

Carrier removal
   The carrier phase a_j starts at the visit's phase and a_(j+1) = a_j + f_c.
   The table index k is bits 31:27 of a_j, and the table gives
   C = round(15 cos(2 pi k / 32)) and S = round(15 sin(2 pi k / 32)):

   ====  ==  ==  ==  ==  ==  ==  ==  ==
   k     0   1   2   3   4   5   6   7
   C     15  15  14  12  11  8   6   3
   S     0   3   6   8   11  12  14  15
   ====  ==  ==  ==  ==  ==  ==  ==  ==

   and, for k = 8 to 31, C(k) = -S(k - 8) and S(k) = C(k - 8). The rotated
   sample is

   - u_I = (y_I C + y_Q S) >> 6
   - u_Q = (y_Q C - y_I S) >> 6

   whose magnitude is at most 84.

Code replica
   The code state (G1, G2) is that of the chip before the prompt chip. G1 and
   G2 are 10-bit registers, bit i being stage i + 1. One step shifts each left
   by one and feeds bit 0 with g1[2] xor g1[9] for G1 and with g2[1] xor g2[2]
   xor g2[5] xor g2[7] xor g2[8] xor g2[9] for G2. The chip of a state is
   g1[9] xor g2[a] xor g2[b], a and b being the model's taps. With s_0 the
   stored state, s_1 one step on and s_2 two steps on, the replicas for sample
   j are

   - prompt: the chip of s_1
   - early: the chip of s_2 if bit 31 of the code phase is 1, else of s_1
   - late: the chip of s_1 if bit 31 of the code phase is 1, else of s_0

   Then the code phase adds r_c, and a carry out of bit 31 steps the stored
   state once. A chip of 0 counts as +1 and a chip of 1 as -1.

Correlation
   Each of the six sums (early, prompt and late, I and Q) adds u_I or u_Q
   times its replica's sign at every sample. The sums are 18 bits signed and
   stay within 86,016 over four visits. At a dump each sum is shifted right by
   2 to 16 bits for the dump bus and the record.

Write-back
   After the visit the lane writes the track word with the same code rate and
   d + 256 r_d, the phases word with a_256 and the code phase after sample 255,
   and words 8 and 9 with the code state after sample 255 and the sums. The
   delay of the track word is the delay of the next block: p_256 equals the
   start position that the next visit computes from it.

Loop unit
---------

A dump carries the six 16-bit correlations, the channel, the delay d' and the
code rate r_c that the lane wrote back, and the first flag. The loop unit
computes

- E = I_E^2 + Q_E^2, L = I_L^2 + Q_L^2 and P = I_P^2 + Q_P^2
- the normalized early-minus-late power discriminator D = 0 if E + L = 0, else
  the sign of E - L times floor(128 abs(E - L) / (E + L)), with 128 limited to
  127 and -128 kept, so that D lies in -128 to 127
- the delay correction (D x 2^18) >> kp and the code-rate correction
  (D x 2^10) >> ki, as 32-bit two's complement numbers, with kp and ki from
  ``LOOP``

and writes the track word of that channel with d' plus the delay correction
and r_c plus the code-rate correction. A positive D means that the early power
exceeds the late power, so the delay grows.

The lock indicator of a channel counts dumps with P > E + L, up to 3; any
other dump sets the count to 0, and a dump with the first flag starts the
count afresh from that dump. The indicator is set when the count is 3 and the
channel's first dump since its model became active has been made.

The update leaves the loop unit 8 cycles after the dump enters it:

=====================================================  ======
step of an update                                      cycles
=====================================================  ======
dump registered at the lane                            1
dump bus to the loop unit                              2
discriminator, division and loop filter                8
update bus to the lane                                 2
SRAM write in the reserved slot                        1
total, against the bound of 16                         14
=====================================================  ======

Results path
------------

The formatter writes the five words of a record into the FIFO in five
consecutive cycles, or drops the record when fewer than five words are free.
The FIFO is the two-port SRAM, port A written on ``core_clk`` and port B read
on ``res_clk``. Its pointers cross as Gray codes through two-stage
synchronizers, and the SRAM data is read only behind them. The byte sender
reads a record once five words are visible and sends it at one byte per
``res_clk`` cycle while ``res_ready`` is high.

Structure
---------

====================  ======================================================
module                content
====================  ======================================================
``ddc_chip``          top: pads, clocks and resets, capture, lanes, loop unit,
                      results path, SPI port and register file
``ddc_pads``          the 64 pad cells and the test-mode mux of the scan
                      outputs onto ``res_data[3:0]``
``ddc_clkrst``        clock muxes for test mode, reset synchronizers of the
                      core, sample and results domains, the SPI frame reset
``ddc_capture``       sample registers and packing on ``smp_clk``, word
                      transfer, word and block counters, ``pps`` time stamp
``ddc_lane``          window reader, Farrow, carrier NCO and rotator, code NCO
                      and C/A generator, correlators, sequencer and slot table,
                      status monitors, its two SRAMs and its clock gates
``ddc_loop``          discriminator, divider, loop filter, lock indicators
``ddc_results``       formatter, FIFO control, byte sender
``ddc_spi``           SPI frame logic and its crossing to the core
``ddc_regs``          registers, commit checks, host requests to the lanes
====================  ======================================================

The wrappers ``ddc_sram_window``, ``ddc_sram_state``, ``ddc_sram_fifo``,
``ddc_clock_gate``, ``ddc_clock_mux`` and ``ddc_sync`` hold the SRAM macros,
the kit's clock gate and clock mux cells, and the two-stage synchronizers.

The shared buses are typed in ``ddc_pkg``. Each lane drives its dump bus
output with zeros except in the cycle of a dump, and the lanes' outputs are
ORed. The window bus, the dump bus, the update bus and each lane's host port
and sequencer run on the ungated ``core_clk`` and are reset only with the core
domain, so a lane whose datapath clock is stopped or whose reset bit is set
neither blocks nor corrupts another lane's traffic. Each lane's datapath clock
is gated on while a round is running, and each SRAM's clock is gated on in
every cycle with an access.

A register group that holds its value between loads is clocked through a
gate of its own, which its load strobe opens, because the kit's flip-flops
have no enable and a held register otherwise costs its clock power every
cycle. The gated groups are the wide registers that load once a visit, the
window position, the channel table (one gate for each channel's commit
target and one for the channel state bits), the host request, the SRAM read
data registers (opened by the read of the cycle before), the sequencer's
block, the spine's dump register, the data fields of the window, round and
update buses at the spine and at each lane's entry (opened by the bus's
valid, which itself stays on the free clock), the loop unit's pipeline, the
register file's counters and scratch register, the capture's word
registers, counters and time stamp, the FIFO data register, and the SPI
port's request and read data registers. Groups whose load comes on most
cycles (the monitors' counters, the sequencer's slot) and groups of fewer
than about 8 bits keep their load multiplexers. Every gate takes
``scan_en`` on its test input. The run record "Where the power of release
1.0 goes" gives the power and load rate of each group.

Every bus crossing the spine has a register stage at the lane band's entry and
one at the spine, so every lane sees the same latency. On the 400 um spine a
stage can be longer than the 900 um first planned. The window bus runs about
1,750 um from the spine register to lane 0's entry, and the register file and
SPI buses, which have no spine register, about 1,650 and 1,400 um. Each of
these paths meets the period with at least 1.6 ns to spare at the slow corner.

Clocks, resets and crossings
----------------------------

================  ==========  ===============================================
clock             period      reaches
================  ==========  ===============================================
``core_clk``      7.2727 ns   capture core side, lanes, loop unit, formatter,
                              FIFO port A, SPI core side, register file
``smp_clk``       61.094 ns   sample registers and packing
``res_clk``       20 ns       FIFO port B and the byte sender
``spi_sclk``      100 ns      SPI frame logic
``scan_clk``      40 ns       every flip-flop, in test mode, on ``core_clk``
================  ==========  ===============================================

=====================================  ======================================
crossing                               scheme
=====================================  ======================================
capture word, ``smp_clk`` to core      held word, qualified by a synchronized
                                       toggle
FIFO pointers, both ways               Gray code through two-stage
                                       synchronizers; SRAM data qualified by
                                       them
SPI request, ``spi_sclk`` to core      held registers, qualified by a
                                       synchronized toggle
SPI read data, core to ``spi_sclk``    held register, qualified by a
                                       synchronized toggle
``pps``, ``rst_n``                     two-stage synchronizer, reset
                                       synchronizer per domain
register reset bits                    asynchronous assertion into the
                                       domain's reset synchronizer
``test_mode``, ``scan_en``             static in each mode
=====================================  ======================================

``rst_n`` asserts every domain asynchronously, and the core, sample and
results domains release it through their own synchronizers. The SPI frame
logic is held in reset while ``spi_cs_n`` is high or a reset latch is clear.
The latch is cleared while ``rst_n`` is low and set while ``spi_cs_n`` is high,
so a frame in which ``rst_n`` rises is never decoded. The release by the
falling edge of ``spi_cs_n`` is timed as a recovery check against ``spi_sclk``.

Clock tree derivation
~~~~~~~~~~~~~~~~~~~~~

The tree is built by ``flow/cts.tcl`` from the settings in the clock tree
block of ``flow/settings.tcl``. Every object is found by query: the clock
gates by their master (``sg13g2_*lgcp_*``, the cell of
``ddc_clock_gate``), the clock muxes as the mux cells whose test input hangs
on the ``core_clk`` pad's net (the cell of ``ddc_clock_mux``), and the pads
by name. The figures below are the kit's slow corner (1.08 V, 125 C) from
the flow platform's Liberty, and the per-layer wire values that the flow
estimates with (the platform's ``setRC.tcl``).

Structure. The root is the core pin of the ``core_clk`` pad in the south
pad row. The three clock muxes are placed beside it, so that in shift mode
the scan clock enters the smp, res and spi domains at the root, as it
enters the ``core_clk`` tree, and each domain's tree below its mux is the
same in both modes. The builder makes one tree for ``core_clk`` that takes
in the muxed domains (it counts 6,644 sinks, where ``core_clk`` alone has
6,346 and the muxed domains 297), and a buffered wire from each
functional clock pad to its mux. Each clock gate is moved to the middle of
the clock pins it drives, and an SRAM's gate to its SRAM's clock pin, before
the tree is built: the placer leaves a gate beside the logic of its enable,
up to the far end of a lane band from its registers. The builder runs with
``-no_timing``, because it otherwise spends skew on data paths.

Buffer distance. The kit's clock buffers have a large intrinsic delay
against their drive: ``sg13g2_buf_16`` takes 0.160 ns at a light load
against 0.27 kohm of drive and 15.9 fF of input, so the Elmore optimum of a
repeated wire, sqrt(2 (t0 + R C_in) / (r c)), lies at about 2,000 um, and
the slew at the far end of a stage binds first. A stage is a ``buf_16``
driving a wire on Metal4 and Metal5 (0.66 ohm/um and 0.126 fF/um, the mean
of the two layers) into the next ``buf_16``. The driver's transition is
0.030 ns + 0.39 kohm x C, and the wire adds 2.2 r L (c L / 2 + C_in) in
quadrature:

=========  ============  ==============  ===========  ===============
stage um   single width  double width    stage delay  delay per mm
           far slew ps   far slew ps     ps (single)  ps (single)
=========  ============  ==============  ===========  ===============
400        61            57              185          463
600        81            70              199          332
800        108           86              216          270
1,000      143           104             234          234
1,200      185           125             255          213
=========  ============  ==============  ===========  ===============

The distance is the longest stage that keeps the far-end slew inside the
sign-off limit on clock pins (150 ps): 1,000 um at single width, where a
stage costs 234 ps a millimetre against 463 ps at the 400 um of release 1.0.
A trial at 750 um (100 ps at single width) gave one more level, 11 to 15,
and more skew after routing (0.232 against 0.203 ns on ``core_clk`` at
sign-off), so ``cts_buffer_distance`` is 1,000 um. The farthest register
lies about 2,500 um from the root, so distance alone needs three stages.

Trunk layers and width. Every clock net above the leaf buffers is routed on
Metal4 and Metal5 (``cts_trunk_layers``), whose resistance is a quarter of
Metal2's and two fifths of Metal3's in the flow's figures. Double width and
spacing would halve the resistance for 2% more capacitance (the technology
LEF's area term) and allow 960 um at 100 ps, but each such wire takes three
tracks. The trunk climbs the spine, the chip's most crowded area, and with
the rule on the 69 nets of 300 um or more global routing overflowed by 8 to
9 tracks on first route against 3 to 4 without it (release 1.0: 5). The
trunk is therefore single width: ``cts_trunk_ndr`` is empty, and naming a
rule there puts it back on the nets of ``cts_trunk_min_length`` or more.

Cluster size and diameter. The Liberty's fanout limit of 8 binds clock nets
too, so a leaf drives at most 8 registers (``cts_cluster_size``). Eight
clock pins load a leaf with 22 fF; a cluster of diameter D adds about
1.5 D of Metal2 and Metal3 wire at 0.17 fF/um. At 60 um
(``cts_cluster_diameter``) the wire adds 15 fF, less than the pins, and a
``buf_8`` leaf drives the 37 fF at 59 ps, a ``buf_4`` at 95 ps, against the
builder's aim of 84 ps at the registers and the 150 ps limit. At 80 um a
``buf_4`` leaf reaches 103 ps; a trial there saved 275 buffers but ended
with 0.307 ns of skew at sign-off. At 40 um the builder needed 2,617
buffers against 1,776.

Balance. The builder balances gated against free branches coarsely (0.24 to
0.29 ns of skew on this netlist). The flow then balances the tree by its own
measure, the latest rising arrival at the slow corner at every sink, in the
shift mode's topology (test mode held at 1 for the measure), so that
``core_clk``, the muxed domains and ``scan_clk`` are balanced together. In
each round it walks down from the root to the highest cells whose sinks all
lie on one side of the middle (the median
arrival) and beyond a window of +-0.06 ns (``cts_balance_window``), and
tries one step on each: a driver one size smaller or larger, or, where a
whole subtree is early by 0.15 ns or more, a ``buf_2`` in front. A step is
kept only if it brings the sinks of the cell's parent closer into their
bounds. The balanced cells are kept from timing repair with
``set_dont_touch``. The muxed domains are aimed 0.05 ns later than the core
tree (``cts_mux_bias``): on three routed layouts the sign-off extraction
added 0.075 ns on average to the ``core_clk`` sinks, whose trunk crosses
the crowded spine, and 0.00 to 0.01 ns to the res and smp domains' sinks
near the root, which had made ``scan_clk`` 0.05 to 0.08 ns wider at sign-off
than ``core_clk``.

SRAM clock pins. An SRAM's read data goes straight into registers (its
clock-to-output is 5.2 ns of the 7.27 ns period), and the SRAM inputs need
a hold margin of 0.1 ns, so an early SRAM clock helps both, while setup
into the SRAM loses as much. The SRAM clock pins are bounded to 0.02 to
0.08 ns ahead of the middle of the tree (``cts_sram_late``,
``cts_sram_early``): the early edge is the window's, so that the SRAM pins
stay inside the skew target, and the late edge keeps every read path at
least at its slack with a level clock. The builder treats a gate with one
SRAM behind it as a register, so the SRAM pin ended a gate's delay (about
0.2 ns) after the registers. Each such gate is therefore hung on the net of
its own clock's buffer network, within 300 um and under the fanout limit,
whose arrival puts the SRAM pin nearest the middle of its bound, and the
balance then moves the pin toward its bound where a driver size allows.
On the gated RTL of release 1.1, after the clock balance on the routed
wires, lane 2's two SRAM pins arrive 0.006 and 0.019 ns after the middle,
past the bound's late edge at -0.02 ns, because no tap within reach of their
gates arrives earlier; the other eight pins end inside the bound (run record
"Clock skew ECO on the routed tree"). Every SRAM read path is met at
sign-off, where the worst setup path of the chip keeps +0.374 ns (run
``signoff_11``).

Results outputs. The res domain's tree starts at its mux at the root, so in
functional mode ``res_clk`` crosses from the east pad to the root and back,
and its insertion delay is paid from the outputs' 12 ns budget. The domain
is small (115 sinks) and the tree below its mux short, so the insertion is
1.96 to 2.02 ns at the slow corner after sign-off extraction on release 1.1,
against 2.27 to 2.43 ns on release 1.0, and the outputs' setup slack rose
from +1.98 to +2.15 ns (run ``signoff_11``; run record "Designed clock tree
for release 1.1").

Skew measures. The clock report (``make clock-report``, and ``make
clock-skew`` on the signed-off layout) counts every register, latch and SRAM
clock pin as a sink and times it at its active edge, the edge of the clock's
source that clocks a flip-flop or SRAM or opens a latch. A sink's delay is
the latest arrival of that edge at the slow corner less the edge's time at
the source, and a clock's skew is the spread of these delays in one mode,
which is held to 0.25 ns. Clock gates are listed at their rising edge and
kept out of the skew, because each one sits ahead of its sinks by design.
The report also gives the spread of the rising-edge sinks alone and the skew
measured from the pad's core pin.

The sign-off command's figure ``clock_skew_ns`` is the largest spread, over
both modes, the three corners and every clock, of the latencies of registers
and latches at their active edge, each midway between its early and late
arrival. It leaves out the SRAM clock pins and the clock gates, and it counts
the SPI frame latch as a clock of its own. Both measures include the uneven
edges of the input pads. At the slow corner the kit's input pad passes a
falling edge about 0.6 ns later than a rising one (0.424 against 1.049 ns at
the core pin of the ``core_clk`` pad), so the 106 lockup latches, which open
on the falling edge, and the falling-edge register ``spi_miso`` arrive about
0.6 ns after the rising-edge sinks. Up to release 1.1 the clock report read
every pin at the rising edge of its clock and gave 0.167 ns for
``core_clk``. On the layout of release 1.1 the figures are (run
``clock_skew_trace``; run record "Two skew figures of release 1.1"):

============  ==========  ============  =============  =================
clock         skew, ns    rising edges  from the pad   ``clock_skew_ns``
                          alone, ns     core pin, ns   per clock, ns
============  ==========  ============  =============  =================
``core_clk``  0.807       0.167         0.188          0.766
``smp_clk``   0.707       0.066         0.066          0.672
``res_clk``   0.677       0.056         0.056          0.640
``spi_sclk``  0.709       0.105         0.105          0.670
``scan_clk``  0.808       0.168         0.188          0.766
============  ==========  ============  =============  =================

Every clock with a falling-edge sink is over the 0.25 ns goal by this
measure, while the tree below each pad stays within it.

Test
----

Full scan runs in four chains from ``scan_in[k]`` to ``scan_out[k]``, balanced
by flip-flop count to within 5%. In test mode the ``ddc_clock_mux`` cells give
every domain the ``core_clk`` pin, the reset synchronizers are bypassed so
``rst_n`` resets every flip-flop directly, and the lane clock gates take
``scan_en`` on their test input. A chain that passes from one clock branch to
another gets a lockup latch (``sg13g2_dllrq_1``). Scan flip-flops are swapped
in after the floorplan and stitched by location after a first global
placement. In the RTL, ``scan_out[k]`` is wired to ``scan_in[k]``, and the
stitching puts the chain between them.

Pad ring
--------

Each side has 16 pad cells of 80 um between two 180 um corner cells.

=======  ===========================================  ===  ===  =====  =====
side     signals                                      VDD  VSS  IOVDD  IOVSS
=======  ===========================================  ===  ===  =====  =====
west     ``smp_i[5:0]``, ``smp_q[5:0]``               1    1    1      1
north    ``smp_clk``, ``smp_i[7:6]``, ``smp_q[7:6]``  2    2    3      4
east     ``res_*`` (12)                               1    1    1      1
south    system (7) and SPI (4)                       2    2    1      0
=======  ===========================================  ===  ===  =====  =====

The north side carries its five signals in its west half, and its I/O
supplies above the notch.

Floorplan
---------

The core is an L: its bounding box less the northeast third in each
direction, which stays free of cells, routing and straps for the next
revision's converters. The SRAMs are 784.48 um wide, so two columns and a
spine fill the width. A west column, flush with the west core edge,
holds lanes 0 to 2, each lane's window and state SRAMs bounding its logic band
above and below, with neighbouring lanes' SRAMs back to back. An east column
in the south band holds lane 3 at the bottom and the FIFO under the notch,
with the results logic between the FIFO and the east pads. The spine between
the columns carries the window, dump and update buses, the clock trunk, the
scan chains and the host ports, about 350 wires. A band about 80 um high
along the south edge holds the clock root, the resets, the SPI port and the
register file next to their pads.

The outline of the core follows from the synthesized area. The flow takes
the cell area after the scan swap, allows 5.7% for placement repair and a
further 5.3% for the clock trees, hold padding and antenna diodes, both
measured on the first routed chip, and sizes the core so that the routed
standard cells fill 53% of the area left by SRAMs, halos and the notch. The
width is two SRAM columns of 784.48 um and the spine, so the height follows.
The spine is 400 um wide. The first global route overflowed by 17,747
tracks at about 220 um, and a trial with the clock tree still overflowed by
1,822 tracks at 300 um, nearly all of them vertical in the spine. At 400 um
global route leaves 24 tracks over the router's adjusted capacity, all with
free tracks, and detailed routing ends without a violation. Lanes 0 to 2 may
spill into the spine's west 40%. Lane 3 has no share of the spine, so its
band is made taller until its region has the area that a west lane's region
would have for the same cells.

The RTL of release 1.0 was frozen at commit ``9d28a25``. Release 1.1 reopened
the freeze for register clock gating, and its RTL is frozen at commit
``bdfd3d8`` with the outline below (commit ``ae28fc7``). The measured
figures come from the routed layout of that outline. After the freeze, an
RTL change needs a reason from a report, a review finding or a failing test,
and its run record gives that reason.

===================================  ==================  ==================
item                                 release 1.0         release 1.1
                                     (42,453 cells)      (41,351 cells)
===================================  ==================  ==================
routed cell area expected            843,739 um2         835,491 um2
routed cell area measured            851,658 um2         851,576 um2
core                                 1,968.96 x          1,968.96 x
                                     1,462.86 um         1,455.30 um
notch                                656.64 x 487.62 um  656.64 x 487.62 um
L-shaped core                        2,560,122 um2       2,545,237 um2
SRAMs                                670,945 um2         670,945 um2
halos outside the SRAMs              292,941 um2         292,941 um2
area left for cells                  1,596,236 um2       1,581,350 um2
utilization, routed                  53.4%               53.9%
die                                  2,700 x 2,200 um    2,700 x 2,190 um
                                     (5,940,000 um2)     (5,913,000 um2)
===================================  ==================  ==================

The gated RTL has 1.1% less cell area, but its 113 clock gates each drive a
subtree of their own, so the clock tree and hold repair add more cells than
before and the routed area is nearly the same. The outline step's growth
factors (5.7% for placement repair and 5.3% for the tree, hold padding and
diodes) were measured on release 1.0, so the routed utilization ends
0.9 points above the 53% that the outline aims at, inside the floorplan
check's 2-point band.

The die is wider than the core needs on its east and west sides only by the
pad ring: 16 pads of 80 um, two corners of 180 um, the bond pads and the seal
ring.

The power grid is a TopMetal2 and TopMetal1 mesh over the L with a core ring
fed by the six VDD and six VSS pads, Metal1 rails and Metal5 straps over each
SRAM's Metal4 supply pins. Signals stay on Metal1 to Metal5.

Size
----

The first estimate of about 31,000 standard cells came before the RTL. At
four lanes, with nothing padded or cut, synthesis of the frozen RTL of
release 1.1 gives 41,351 standard cells, and that figure replaces the
estimate. The sign-off command counts 40 more, because it also counts the
signal pad cells. Release 1.0 had 42,453.

==========================  =============  =============  ===========
unit                        cells 1.0      cells 1.1      area 1.1
                                                          (um2)
==========================  =============  =============  ===========
lane 0                      8,608          8,463          130,687
lane 1                      8,715          8,476          131,016
lane 2                      8,800          8,534          131,156
lane 3                      8,681          8,502          131,237
loop unit                   3,615          3,524          45,876
register file               1,903          1,814          26,122
results path                729            734            14,663
capture                     454            346            13,875
SPI port                    367            366            9,310
clocks, resets and spine    34             37             922
top level                   547            555            19,784
total                       42,453         41,351         654,646
==========================  =============  =============  ===========

Release 1.1 clocks each register group that holds its value through its own
gate (113 gates against 47), so 663 load multiplexers
(``sg13g2_a22oi_1``, 5,704 to 5,041) and their select logic are gone, for
66 more gate cells. The count still exceeds the first estimate for two
reasons. The kit's flip-flops have no enable input, so the registers that
keep a load multiplexer (those whose load comes on most cycles, the narrow
groups and the datapath registers that load on every sample of a visit)
take about 5,000 ``sg13g2_a22oi_1`` cells and their inverters. The lanes
also keep the bit-exact widths of the reference model in the Farrow
interpolator, the rotator and the six correlators, so the four lanes hold
33,975 cells, 82% of the count. Three or five lanes would change the count,
but the 24 channels need four. The five-lane derivative's count is given
under "Size at five lanes".

Budgets
-------

===============================  ============================================
budget                           figure
===============================  ============================================
SRAM read path                   5.2 ns clock-to-output x 1.05 + 0.22 ns
                                 uncertainty + setup leaves about 1.3 ns for
                                 wire and skew, so read data goes straight
                                 into a flip-flop at the macro
code NCO loop                    one 32-bit adder and register in 7.27 ns
window schedule                  6 x 280 = 1,680 of 2,150 cycles a block; the
                                 last of five lanes ends by cycle 1,928
dump spacing                     floor(280 / L) >= 56 cycles, against an
                                 8-cycle loop unit
results bandwidth                24 records of 20 bytes in 9.6 us at 50 MHz,
                                 against 15.6 us a block
static IR drop                   3% per rail
===============================  ============================================

Delay range flag
----------------

Release 1.2 adds the delay range flag of interface revision 2 to the routed
database of release 1.1 as an ECO. The RTL of 1.1 stays frozen. The change is
a patch that the build applies to a copy of the RTL, and the ECO stage copies
the logic that the patch changes into 1.1's routed database without moving a
1.1 cell.

Check in each lane
   The sequencer's load of the delay word (model word 1 at a fresh start,
   otherwise the track word, in the switch before the visit) also compares
   the word from the state SRAM with 0x0080_0000 and 0x7D00_0000 and keeps
   the result in one flip-flop. In the visit's first sample cycle the lane
   registers a pulse on the bit of the visited channel, in a 6-bit flag
   register that is reset with the core domain. The register is the lane
   end of the flag path and joins the lane's status to the register file.
   The comparator reads the state SRAM's output register (``state_data``)
   in the cycle of the load, slot 260 for a fresh start and 262 otherwise,
   and never the SRAM's own output pins, whose read path has no time to
   spare.

Path through the spine
   Like the lane status and the host response, the flags run from each lane
   to the register file with a register at each end and none in the spine.
   Lane 0, at the top of the west column, is farthest. The ECO places each
   new cell at the middle of the cells it connects to, so the flag registers
   sit at the spine edge of their lane's band and ``CH_RANGE`` in the spine
   between the read multiplexer and the lanes, 460 to 600 um above the
   core's south edge. The flag paths are then 581, 394, 75 and 177 um long
   for lanes 0 to 3, far below the 1,650 um of the host ports, whose paths
   meet the period with more than 1.6 ns to spare. A flag is a pulse of one
   cycle, and the stagger of the rounds keeps
   two lanes' first samples at least floor(280 / L) cycles apart, but the 24
   flags are kept apart all the same, one wire each.

Sticky bits in the register file
   ``CH_RANGE`` is 24 flip-flops, each set by its flag and cleared by a write
   of 1 in which no flag of the same bit arrives. ``IRQ_STATUS`` bit 4 is set
   by the OR of the 24 flags and cleared in the same way, and ``IRQ_ENABLE``
   gains bit 4. These registers are the south end of the flag path.

Read data
   The register file's read multiplexer gains address 0x0015 and bit 4 of
   addresses 0x0013 and 0x0014, and the ``ID`` constant changes its
   revision. Its outputs feed the SPI read register, which is the chip's
   worst path in release 1.1 (+0.374 ns at the slow corner), so the ECO
   times this path from its first trial. A read is fetched in the core
   cycle after the request crosses from ``spi_sclk`` and the data are not
   shifted out until the dummy byte has passed, at least 8 SPI clocks of
   100 ns later, so a register stage between the multiplexer and the SPI
   read register is allowed where the period is not met. Such a stage must
   also delay the register file's answer (``bus_done``) of a local read by
   one cycle, since the address and the request arrive at the same edge; a
   stage alone hands the SPI port the previous address's data. The ECO met
   the period without one.

Clock and scan
   The new flip-flops stay on the free clock, the held ones (``CH_RANGE``,
   ``IRQ_ENABLE`` bit 4 and the comparison result) with load multiplexers,
   so that the ECO adds no clock gate or subtree to the routed tree. That
   costs the clock power of about 26 flip-flops that could be gated. Each
   joins the ungated ``core_clk`` tree at the nearest leaf buffer with room,
   within the 0.25 ns skew goal. A leaf takes at most two of them and six
   loads in all, because every load adds to its leaf's delay. Each is
   stitched into the nearest scan chain between two flip-flops of the
   ungated tree, so no lockup latch is added. The tester's shift lengths in
   the integration notes follow the new chain lengths, which must stay
   within 5% of each other.

The ECO keeps the ports, the pins and their order, the outline, the place of
every 1.1 cell and the clock tree but for the added flip-flops. Its own
sign-off configuration states the cells added and moved and the nets
rerouted as goals before its first run.

Spare cells and revision bits
-----------------------------

Release 1.3 prepares the chip for a later fix in the metal masks alone. It
adds islands of spare cells to the routed database of release 1.2 and takes
the revision byte of ``ID`` from revision cells, which a metal change can
set. No cell of release 1.2 moves, the clock tree and the scan chains keep
their cells and connections, and the function is unchanged, so ``ID`` still
reads 0x0DDC_0402.

Island contents
   A fix in the metal masks can only use cells that are already placed, so
   the spares must lie near any point that a fix may touch, and every
   island must hold every type. The reach below needs about 95 islands, and
   about 1,000 spare cells (2% of the standard cells) then leave room for
   one cell of each of the eleven types in an island. A fix near one point
   can thus take a few gates and one flip-flop from each of the three or
   four islands around it, which covers a logic or timing fix of a few
   cones and a register or two. A change of the size of release 1.2 (592
   gates and 54 flip-flops) still needs new base layers. The last column
   shows how often release 1.2's change list used each type, of all drive
   strengths, as a guide to which types a fix of this chip takes. The
   flip-flop is the design's own scan flip-flop with reset.

   =========================  =====================  =========  ==============
   type                       cell                   area       1.2's change
                                                     (um2)      list
   =========================  =====================  =========  ==============
   two-input NAND             ``sg13g2_nand2_1``     7.26       52
   two-input NOR              ``sg13g2_nor2_1``      7.26       15
   two-input AND              ``sg13g2_and2_1``      9.07       20
   two-input OR               ``sg13g2_or2_1``       9.07       7
   inverter                   ``sg13g2_inv_1``       5.44       37
   buffer                     ``sg13g2_buf_2``       9.07       47
   2:1 multiplexer            ``sg13g2_mux2_1``      18.14      0
   AOI                        ``sg13g2_a22oi_1``     10.89      139
   OAI                        ``sg13g2_o21ai_1``     9.07       44
   XOR                        ``sg13g2_xor2_1``      14.52      0
   scan flip-flop with reset  ``sg13g2_sdfrbpq_1``    63.50      54
   island                                            163.30
   =========================  =====================  =========  ==============

   The island's ties (``sg13g2_tielo`` and ``sg13g2_tiehi``, 7.26 um2 each)
   come on top.

Islands and their reach
   The islands lie on sites chosen from the layout of release 1.2, not on a
   regular grid, because the SRAM stacks cut the standard cell rows into
   bands of 80 to 240 um and a grid leaves either holes at the bands' edges
   or twice the islands. The sites are found greedily: few that bring every
   standard cell within 150 um (Manhattan) of a site, over candidate points
   with free row nearby (36 um in pieces of at least 2.88 um within 12 um
   and two rows), and two among the cells of each of the register file, the
   SPI port, the loop unit, the results formatter and each lane's control
   (sequencer and host port). An island is among a unit's cells when at
   least three of them lie within 25 um of its centre. The stage places an
   island's gates around its site, aims them once more against the side
   that free rows pushed them to, and adds an island wherever a cell is
   still out of reach. Only rows take spares, and no row lies in the notch,
   under an SRAM's halo or in a channel between SRAMs (the channels of the
   west column are 44 um and hold no rows).

   The bound is judged on the distance from a cell to an island's centre,
   the middle of its ten gates, and every standard cell lies within 150 um
   of one. The distance to each spare type of one island is larger and is
   reported as an open item. The gates of an island spread over the free
   pieces of row around its centre, by up to about 60 um in dense rows, so
   some cells lie up to 168 um from the farthest gate type of their
   nearest island. Meeting 150 um for each type took 136 islands (1,496
   spares) in a trial and still left cells beyond it.

   The count follows from the reach. With one cell of each of the eleven
   types, about 95 islands hold about 1,050 spare cells, 2.0% of the
   standard cells of release 1.2 and above the 800 to 1,000 spare cells
   that were estimated for 2% of a smaller cell count.

Flip-flop gaps
   A spare flip-flop needs a free gap of 16.8 um, and the dense logic of the
   lanes has few. The flip-flop joins its island's gates where such a gap
   lies within 20 um of the site, and takes the gap nearest the site
   elsewhere. The frozen placement leaves about 1,250 standard cells (most
   of them in lane 2's logic) farther than 150 um from any gap that takes
   a flip-flop, so the bound cannot hold for the flip-flop there, and with
   the flip-flops placed by island about 1,700 cells lie farther than
   150 um from a spare flip-flop (230 um at most). The spare map reports
   the figure as an open item with this cause.

Tie-offs
   Every spare input is tied on its own island's ties: the flip-flop's reset
   (``RESET_B``) on a tie-high cell, every other input, the flip-flop's
   clock, data, scan data and scan enable included, on a tie-low cell, with
   at most 12 loads a tie. Outputs are open. No spare is on a clock net or a
   scan chain. Every spare and tie is named ``spare_iNNN_<type>_<n>`` or
   ``spare_iNNN_tie_<low|high>_<n>`` by island, and the stage marks them
   fixed and ``dont_touch``.

Revision bits
   ``ID`` bits 7:0 come from eight revision cells (``ddc_revision_cell``),
   each a tie-high and a tie-low cell of which one drives the bit. The RTL
   patch of release 1.3 is equal in function: it reads the revision byte of
   ``ID`` from the cells, whose values are those of the constant. Synthesis
   holds both ties of each cell, the open one too. The stage places each
   pair abutted in one row next to the read path gate that it drives, and
   marks both fixed and ``dont_touch``. To change bit k, the net's end moves
   from one tie's output pin to the other's, about 2 um away. The router
   reached the pins on Metal1 to Metal3, and most of the eight nets take a
   Metal3 hop within 3 um of their pair, so a change of a bit touches
   Metal1 to Metal3 and their vias within a few microns, not Metal1 and
   Metal2 alone. This is an open item.

Read path
   The change list of the revision patch rebuilds the cones of the SPI read
   register's bits 7:0 on the revision cells: 196 gates added and the 227
   gates and buffers of release 1.2 that fed only those cones removed. The
   cones are the read multiplexer's bits 7:0 of every register, because
   the change list rebuilds each cone that differs and finds no net of the
   layout that selects ``ID`` alone. Each net of release 1.2 that feeds the
   new gates gets a tap buffer of its own, and the repair on extracted
   wires then buffers and sizes only new cells and nets, with every cell
   and net of release 1.2 held, so that no cell of release 1.2 changes its
   connections but the eight bits of the SPI read register.

Metal-only ECO procedure
   A later fix that uses the spares must keep every base layer, so it adds,
   moves and removes no cell, filler included, and repairs timing with
   spare cells only. The steps are these:

   #. Release the spares in use from ``dont_touch``, which the database
      keeps, and take their inputs off their ties.
   #. Connect the spares by the change list. A spare flip-flop's clock pin
      joins the nearest leaf with room of the clock tree of its register's
      domain, on the free clock with a load multiplexer as the registers of
      release 1.2's ECO, and at most two added loads a leaf and six in all.
      Its reset joins the reset net of a flip-flop of the same reset domain
      nearby. It is stitched into the nearest chain after a flip-flop of
      the same clock branch, sharing its scan enable, so that no lockup
      latch is needed, and the chains must stay within 5% of each other.
   #. Route the touched nets again, incrementally, on Metal2 to Metal5. Only
      Metal1 to Metal5 and Via1 to Via4 may change; TopMetal1, TopMetal2,
      TopVia1, TopVia2 and every base layer never.
   #. Stream and fill the GDS again. The fill of the metal layers changes
      around the new wires, and the fill of the base layers depends on the
      rows, cells and pads alone, so it comes out unchanged.
   #. Time both modes and sign off with a ``[frozen]`` section whose start
      is the release 1.3 DEF and whose keep lists ``ports``, ``pins``,
      ``pin_order``, ``outline``, ``placement``, ``clock_tree`` and
      ``base_layers``, with ``layers`` naming TopMetal1, TopMetal2, TopVia1
      and TopVia2, and an ``except`` that names the spares in use, whose
      clock connection the clock tree keep would otherwise count.

   ``make spares-dry-run`` tries the procedure on a scratch copy of the
   release 1.3 layout: it wires the nearest spare buffer into the data net
   of ``u_regs.scratch[0]``. The frozen check with the base layers and the
   top metals kept passes, and so does the equivalence check of the
   netlist.

Metal-only revision 3
---------------------

Release 1.4 is the chip's first revision in the metal masks alone. It adds
the active-low option of ``irq`` (``IRQ_ENABLE`` bit 7, see "Interrupt
pin" in the interface specification) and sets the silicon revision to 3.
It takes five spare cells of island ``spare_i001`` (centre 1,259 um by
405 um), which lies between the SPI port's core side and the register
file, and moves one revision bit to its other tie. No cell is added,
removed, moved or resized, and every base layer, TopMetal1, TopMetal2,
TopVia1 and TopVia2 stay as release 1.3 has them.

The change as gates
   The patch of release 1.4 adds one register and three gates of logic.
   Each maps to a spare of the island, and the nets that the change cuts
   or joins are those of the release 1.3 layout:

   ==============================  ======================  ==============================================
   function                        spare                   connections
   ==============================  ======================  ==============================================
   polarity register               ``spare_i001_dff_0``    D from the multiplexer, Q is the new net
                                   (``sdfrbpq_1``)         ``irq_active_low``
   load multiplexer                ``spare_i001_mux2_0``   A0 on ``_0270_`` (``bus_write_data[7]``), A1
                                                           on ``irq_active_low``, S on ``eco_net_461``
                                                           (low in a write of ``IRQ_ENABLE``, the select
                                                           of ``irq_enable[4]``'s multiplexer)
   pin polarity                    ``spare_i001_xor2_0``   A on ``eco_net_470``, which is cut from
                                                           ``u_regs.irq_pin``'s D; B on
                                                           ``irq_active_low``; X drives ``irq_pin``'s D
   read term                       ``spare_i001_and2_0``   A on ``revision_net_21`` (the ``IRQ_ENABLE``
                                                           decode that gates bits 4:0 of the read
                                                           multiplexer), B on ``irq_active_low``
   read merge                      ``spare_i001_or2_0``    A on ``net15285``, which is cut from
                                                           ``revision_cell_375``'s A1 (local terms of
                                                           read bit 7); B on the AND; X drives A1
   ==============================  ======================  ==============================================

   ``revision_cell_375`` is an OAI21 whose B1 is the local read select,
   so bit 7 of the read register takes ``irq_active_low`` at address
   0x0014 and nothing at any other address. The pin flip-flop's D becomes
   the request XOR the polarity, and ``STATUS`` bit 2 keeps reading the
   pin, as the specification states.

The polarity flip-flop
   ``spare_i001_dff_0`` stands at 1,247 um by 370 um.

   ============  ===========================================================
   pin           joins
   ============  ===========================================================
   ``CLK``       ``clknet_leaf_56__0505_``, a leaf of the free ``core_clk``
                 branch 36 um away, whose three sinks (``u_regs.host_valid[2]``,
                 ``u_regs.max_pending``, ``u_spi.bus_request``) arrive at
                 2.426 ns at the slow corner in release 1.3, inside the
                 tree's spread of 2.274 to 2.522 ns; one load added, four in
                 all
   ``RESET_B``   ``net5476``, the core reset as buffered for
                 ``u_regs.max_pending`` and five more registers of the
                 register file, six loads before and seven after
   ``SCE``       ``net1388``, the scan enable of both neighbours in the
                 chain, seven loads before and eight after, within the
                 fanout limit of 8
   ``SCD``       ``_0447_``, the Q of ``u_spi.bus_request``
   ``Q``         ``irq_active_low``, which also drives the SCD of
                 ``u_regs.max_pending`` in place of ``_0447_``
   ============  ===========================================================

   The flip-flop thus enters chain 1 between ``u_spi.bus_request`` (its
   743rd flip-flop) and ``u_regs.max_pending``, all three on the same
   leaf, so no lockup latch is needed. Chain 1 grows from 1,704 to 1,705
   registers and the chains stay 3.3% apart (1,650 to 1,705).

Timing of the new paths
   The estimates take release 1.3's arrival times and clock arrivals at
   the slow corner from its sign-off parasitics, the wire from each driver
   to the island (Manhattan, 22 to 324 um) at about 0.2 fF/um, and the
   gate delays of the Liberty tables at those loads. The leaves at the
   paths' ends arrive at 2.33 to 2.43 ns, and each slack below counts the
   difference of its launch and capture leaves.

   ==========================================  =========  =========  =========
   path (functional mode, slow corner)         wire (um)  arrival    slack
                                                          (ns)       (ns)
   ==========================================  =========  =========  =========
   ``bus_write_data[7]`` to the polarity D      105        1.2        5.4
   write select to the polarity D               193        2.6        4.0
   polarity to ``irq_pin`` through the XOR      90, 324    1.3        5.3
   request to ``irq_pin`` through the XOR       265, 324   2.4        4.1
   local read terms to ``read_hold[7]``         98, 156    4.9        1.7
   polarity to ``read_hold[7]``                 22, 156    1.7        4.8
   ==========================================  =========  =========  =========

   Release 1.3 has 2.15 ns of slack through ``revision_cell_375``'s A1,
   which the OR and its wires cut by about 0.45 ns. The new loads also
   slow three paths of release 1.3: ``refused_commits[15]`` through
   ``_0270_`` (1.91 ns of slack, about 0.1 ns less), ``irq_enable[4]``
   through ``eco_net_461``, whose NAND2 then drives 60 fF rather than
   17 fF (3.85 ns, about 0.3 ns less), and ``read_hold[1]`` through
   ``revision_net_21`` (1.95 ns, a few picoseconds less). In shift mode the
   scan data paths run from ``bus_request`` to the new flip-flop and from
   it to ``max_pending``, 33 and 24 um on one leaf, with the 40 ns period
   for setup, and the same hold margin as the link that they replace. The
   stage times the functional mode at the slow and fast corners on its own
   extraction, and the sign-off run times both modes at all three.

Revision bit
   Revision 2 becomes 3, so bit 0 alone moves. ``revision_cell_62``'s B2
   leaves ``revision_net_69`` of the tie-low
   ``u_regs.gen_revision[0].u_revision.u_low`` for a new net
   ``revision_bit_0`` of the tie-high beside it, ``u_high``, about 2 um
   away. The tie-low keeps its net without a load, as the island's emptied
   ties do, so that it keeps a connection.

Masks
   The new wires and vias lie on Metal1 to Metal5 and Via1 to Via4, and
   the fill of those layers is drawn again around them. Which of the nine
   change depends on the router and is measured on the GDS. TopMetal1,
   TopMetal2, TopVia1, TopVia2 and every base layer must be equal to the
   release 1.3 GDS.

Nets and goals
   The stage rewires 20 nets: the 16 above (the leaf, the reset, the scan
   enable, ``_0447_``, ``irq_active_low``, the multiplexer's output,
   ``_0270_``, ``eco_net_461``, ``eco_net_470``, the XOR's output,
   ``revision_net_21``, the AND's output, ``net15285``, the OR's output,
   ``revision_net_69`` and ``revision_bit_0``) and the island's four ties,
   which lose the inputs now in use. The ties ``spare_i001_tie_low_2`` and
   ``spare_i001_tie_high_0`` then drive no input, and keep their nets so
   that no cell loses every connection. The router takes only these nets
   again, and a comparison of the two DEFs net by net (``make
   metal-wires``) fails on any other net whose wires differ, the clock
   tree's included. The ECO's goals, checked by the sign-off command or by
   the project's own checks in ``make signoff``, are these:

   * no cell added, removed, moved or resized, and at most 20 nets
     rerouted, with every other net's wires equal to release 1.3's;
   * the power goals of release 1.1;
   * the tree skew of every clock at or below release 1.3's 0.248 ns;
   * the scan flush of the chains at 1,651, 1,705, 1,650 and 1,650
     flip-flops;
   * the spare map with the five spares in use counted apart and the other
     1,051 still tied;
   * the GDS of release 1.4 equal to release 1.3's on every layer but
     Metal1 to Metal5 and Via1 to Via4, with a table of those that differ.

   The frozen check reads ``ports``, ``pins``, ``pin_order``, ``outline``,
   ``placement``, ``base_layers``, ``clock_tree`` and ``netlist``, with
   ``except`` naming the five spares in use and the cells whose inputs
   change driver (``u_regs.irq_pin``, ``u_regs.max_pending``,
   ``revision_cell_375``, ``revision_cell_62``).

   The frozen check counts a cell only while one of its signal pins is
   connected (release 1.3's run record traces its count of added cells to
   that rule). The tie-high of bit 0 has no connection in release 1.3, so
   the check will count it as added, although the instance is the same in
   both DEFs and its placement and base layer items see no cell added. A
   revision bit that moves to its own pair's other tie, as the revision
   cells were built for, always reads so. The goal stays at 0, and the miss
   is listed as a fault of the check, with the DEF comparison of ``make
   metal-wires``, which also compares every component's master, place and
   orientation, standing in.

Five-lane derivative
--------------------

Release 1.5 is a second die, ``ddc_chip_l5``: ``ddc_chip`` with ``LANES``
= 5. Its sources are the locked RTL of release 1.1 with the patches of
releases 1.2, 1.3 and 1.4, and their only change sets the default of
``LANES`` to 5 (``make l5-sources``). Five lanes of six channels track 30
direct and reflected channels, with eleven SRAMs: five 256x64 windows, five
64x64 state SRAMs and the two-port 256x32 FIFO. The lane arithmetic, the
loop unit, the slot table, the record and the register set are those of
``ddc_chip``, at five lanes. So are the 64-lead package, the pads and their
order on every side, the clocks, the modes, the port budgets, the corners
and the timing targets. ``ID`` reads 0x0DDC_0503, whose bits 15:8 give the
lane count. The board, the payload FPGA and the host software carry over,
and the host sees 30 channels, the new ``ID`` and a higher supply current.

Channels and registers
~~~~~~~~~~~~~~~~~~~~~~

Channel c is served by lane floor(c / 6) in slot c mod 6, as on
``ddc_chip``, so lanes 0 to 3 keep channels 0 to 23 and lane 4 takes
channels 24 to 29. The channel number is 5 bits wide on the dump and update
buses, in ``COMMIT`` and in W0, and a ``STATE`` address carries the lane in
bits 10:8, so no field widens at five lanes. The registers and fields that
follow the lane count are these (the interface's section "Registers" gives
their content):

==============================  ===================  =============  =============
register or field               address              four lanes     five lanes
==============================  ===================  =============  =============
``ID``                          0x0000               0x0DDC_0403    0x0DDC_0503
``CTRL`` lane resets            0x0001               bits 11:8      bits 12:8
``CH_ENABLED`` to ``CH_LOCK``   0x0007 to 0x000A     bits 23:0      bits 29:0
``COMMIT`` channel              0x000B, bits 28:24   0 to 23        0 to 29
``CH_RANGE``                    0x0015               bits 23:0      bits 29:0
``MODEL``                       0x1000 + 8c +        0x1000 to      0x1000 to
                                2w + h               0x10BD         0x10ED
``STATE``                       0x2000 + 256k +      0x2000 to      0x2000 to
                                2a + h               0x237F         0x247F
W0 channel                      record, bits 31:27   0 to 23        0 to 29
==============================  ===================  =============  =============

Channel bits above the last channel read 0. A commit or a ``MODEL`` write
that names channel 30 or 31 reaches no lane and is ignored without being
counted in ``REFUSED``, as channels 24 to 31 are on ``ddc_chip``, and a
``STATE`` address of lanes 5 to 7 reads 0. ``IRQ_STATUS`` bit 4 and the
``lock`` pin take all 30 channels.

Schedule at five lanes
~~~~~~~~~~~~~~~~~~~~~~

Lane k begins its round k x floor(280 / 5) = 56 k cycles after it sees the
block tick, so lane 4 begins at cycle 224. A round is the 24-cycle lead-in
and six visits of exactly 280 cycles, so lane 4 ends at cycle
224 + 24 + 1,680 = 1,928 of the 2,150-cycle block. That leaves 222 cycles
before the next tick, against 236 at four lanes, where lane 3 ends at
cycle 1,914.

A lane registers a dump at cycle 268 of a dump visit, and its visits begin
24 + 280 v cycles after its round does. Lane k's dumps therefore fall
56 k + 292 + 280 v cycles after the tick, at 12, 68, 124, 180 and 236
modulo 280 for lanes 0 to 4. Five lanes divide the 280-cycle visit
evenly, so the 30 dumps of a dump block are registered 56 cycles apart,
from cycle 292 to cycle 1,916, and reach the loop unit two cycles
later with the same spacing. No two dumps meet there, since the loop unit
is busy for 8 cycles a dump, and its assertion on the spacing checks
floor(280 / L) = 56. At four lanes the dumps are 70 cycles apart.

Update latency at five lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot table of "Loop unit" does not depend on the lane count. The lane
registers the dump at cycle 268 of a visit, and the update is written in
the reserved slot at cycle 1 of the next visit, 14 cycles with both ends
counted, against the bound of 16. Every step is a fixed number of register
stages without a handshake, so the count stays 14 at any distance between a
lane and the loop unit. For the same reason the bound holds only if every
stage meets the period, since a stage that misses it corrupts the update
rather than delaying it. Each stage is timed as a single-cycle path, with no
multicycle exception, and the sign-off timing of each stage at the farthest
lane is the evidence that the bound holds at five lanes.

Names in the lane are below ``gen_lane[k].u_lane`` of the farthest lane k:

==========  ==================  ===============================  ===============================  =====================
cycle       stage               from                             to                               setup slack at the
                                                                                                  slow corner, ns
==========  ==================  ===============================  ===============================  =====================
268         dump registered     the sequencer's dump strobe      ``dump_valid``, ``dump_first``   +3.801 (lane 0), least +2.340 (lane 1)
            at the lane
269         lane to spine       ``dump_valid``, ``dump_first``   ``dump_valid_spine``,            +1.492 (lane 0), least +0.989 (lane 3)
                                and the held fields              ``dump_fields_spine``, the
                                (``u_correlator`` sums,          enable of ``u_dump_gate``
                                ``u_window_reader.delay_next``,
                                ``u_code.code_rate``,
                                ``u_sequencer.block``)
270         spine to loop unit  ``dump_valid_spine``,            ``u_loop.step``,                 +0.973
                                ``dump_fields_spine``            ``u_loop.square_i``,
                                                                 ``u_loop.square_q``, and at
                                                                 cycle 278 ``u_loop.update_*``
271 to 278  discriminator,      ``u_loop.step``, ``square_*``,   ``u_loop.update_valid``,         +0.312
            division, loop      ``pair_*``, ``power_sum``,       ``update_channel``,
            filter              ``partial``, ``quotient``,       ``update_delay``,
                                ``discriminator``                ``update_rate``
279         loop unit to spine  ``u_loop.update_valid``,         ``update_valid_spine``,          +5.582
                                ``update_channel``,              ``update_fields_spine``, the
                                ``update_delay``,                enable of ``u_update_gate``
                                ``update_rate``
280         spine to lane       ``update_valid_spine``,          ``u_state_port.update_entry_*``  +3.162 (lane 0), least +3.162 (lane 0)
                                ``update_fields_spine``          and the enable of
                                                                 ``u_state_port.u_update_gate``
281         SRAM write          ``u_state_port.update_entry_*``  address, data, mask and write    +0.717 (lane 0), least +0.454 (lane 1)
                                                                 enable of ``u_state_sram``
==========  ==================  ===============================  ===============================  =====================

Only the stages of cycles 269 and 280 cross the distance from a lane to the
spine. The others lie in the spine, the loop unit or the lane. The slacks
are setup slacks at the slow corner on the sign-off run's extraction of the
derivative's layout (``make bus-timing``, run ``signoff_15``), for lane 0,
the farthest from the loop unit, and the least over the five lanes. Every
stage meets the period, so the update reaches the state SRAM of every lane
in 14 cycles. The window bus from the capture's spine register to each
lane's window SRAM meets it too, with +2.087 ns or more.

Results rate and FIFO headroom
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block of 256 samples lasts 15.64 us at 16.368 Msps, 63,937.5 blocks a
second, and every channel dumps once in four blocks, in the block with
B mod 4 = 3. At 30 channels the chip therefore sends 30 records in every
fourth block, 479,531 records a second (383,625 at 24 channels). A record
is five words, 20 bytes, so a dump block brings 600 bytes, 9.59 MB/s on
average, 19% of the results port's 50 MB/s at one byte a ``res_clk``
cycle (7.67 MB/s and 15% at 24 channels).

In a dump block the records come one a dump, 56 cycles (407 ns) apart. The
byte sender sends the bytes of consecutive records without a gap, 20 bytes
in 400 ns. A record's first byte leaves about 150 ns after its dump, once
the words have crossed the FIFO's Gray-coded pointers and the fetch and
staging pipeline, and its last byte about 550 ns after it. With
``res_ready`` high the backlog therefore never grows, and at most two
records stand in the FIFO. The 30 records take 12.0 us of the 15.6 us
block at 50 MHz (24 records, 9.6 us, at four lanes).

The FIFO's 256 words hold 51 records, so it takes the 30 records (150
words) of a whole dump block with 21 records (105 words) to spare, against
27 at 24 channels. The FPGA can therefore hold ``res_ready`` low through a
dump block without a drop, provided it has taken the block's records before
the next dump block begins, four blocks (62.6 us) after the first.

Size at five lanes
~~~~~~~~~~~~~~~~~~

The derivative's first synthesis (commit ``2c14199``, ``build/ddc_chip_l5``)
gives 50,244 standard cells and 793,910 um2. Beside it are the figures of
release 1.4's sources at four lanes, as synthesized for release 1.4's
equivalence check (``build/metal/ddc_chip``), 41,806 cells and 660,456 um2.
Neither counts the 64 pad cells or the SRAMs.

==========================  ===========  ===========  ===========  ===========
unit                        cells,       area (um2),  cells,       area (um2),
                            four lanes   four lanes   five lanes   five lanes
==========================  ===========  ===========  ===========  ===========
lane 0                      8,475        131,090      8,413        130,762
lane 1                      8,596        132,015      8,485        131,505
lane 2                      8,555        131,826      8,496        131,779
lane 3                      8,579        132,203      8,517        131,595
lane 4                      none         none         8,495        131,627
loop unit                   3,575        46,083       3,434        45,744
register file               1,995        28,738       2,196        30,746
results path                730          14,619       727          14,634
capture                     346          13,893       345          13,897
SPI port                    367          9,313        367          9,320
clocks, resets and spine    37           923          39           936
top level                   551          19,752       730          21,366
total                       41,806       660,456      50,244       793,910
==========================  ===========  ===========  ===========  ===========

The fifth lane adds 8,495 cells, and the five lanes hold 42,406 cells, 84%
of the count (34,205 and 82% at four lanes). The register file grows by 201
cells, with six more bits in ``CH_RANGE`` and in the read of every channel
register and a fifth lane's host port and status. The top level grows by
179, about as many as the 184 bits of the dump bus, whose OR takes a fifth
lane. Lanes 0 to 3 come out 59 to 111 cells smaller than at four lanes, with
only their stagger changed, and the loop unit 141 smaller although it holds
six more lock counters. Differences of that size also lie between the identical lanes of
one run (8,475 to 8,596 at four lanes).

The locked ``cells`` of the derivative is 76,000, twice its estimate of
about 38,000, as the four-lane chip's 62,000 is twice its first estimate of
about 31,000. The synthesis holds 66% of the figure, and the size check
lets the netlist hold 1.5 times it, 114,000 cells with buffers and ties
left out. Against the estimate the count is 32% over, as the four-lane
chip's 41,351 cells at release 1.1 were 33% over theirs, for the reasons
given under "Size": the load multiplexers of the kit's flip-flops and the
reference model's widths in every lane.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Release 1.4 draws 26.35 mW at the typical corner under the workload, of
which 7.11 mW is clock power (run ``release_make_14``, commit ``0ed8d28``).
Scaled by lane count, five to four, the derivative's estimate is 32.9 mW
and 8.9 mW of clock power. The scale overstates the units whose work does
not grow with the lanes, such as the capture, the SPI port and the pads.
These figures are an estimate until the derivative's sign-off run gives
its own. The goals are the four-lane goals of 38.0 mW and 9.0 mW scaled the
same way, 47.5 mW and 11.25 mW, which leave 14.6 mW and 2.4 mW above the
estimate.

Floorplan at five lanes
~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the four-lane chip's width, two SRAM columns of
784.48 um with the 400 um spine between them, so its area goes into height.
At five lanes the eleven SRAMs with their 20 um halos block about
1,174,000 um2, and the east column below the notch is about 1,175 um high.
That column cannot hold two lane stacks, the FIFO and their halos, so the
FIFO moves to the north end of the west column:

* The west column holds the FIFO at its north edge and lanes 0 to 2 below
  it, each lane's window SRAM above its band and its state SRAM below, as on
  ``ddc_chip``. The FIFO stands against the spine, and its pins face south
  into a 100 um channel above lane 0's window that holds 15 rows between
  the halos for its buffers, ties and clock gates and opens east into the
  spine. At 100 um the channel is no narrower than the spare map allows
  for islands between SRAMs, so islands there reach the FIFO's cells. Its farthest pin lies about 700 um from the spine.
* The east column holds lane 3 at the bottom and lane 4 above it, up to the
  notch. Each stack is the state SRAM, the band and the window SRAM, and the
  two bands share the column's free height by their lanes' areas.
* The spine carries the capture at its north end, next to the sample pads
  of the west and north sides, and the loop unit in its east part between
  the heights of the five state SRAMs, where its connections to the five
  lanes put it. The south band is 80 um high, as on ``ddc_chip``, and holds
  the clock root, the resets, the SPI port and the register file.
* The results logic has no region. Its write side runs on ``core_clk``
  beside the FIFO and its read side on the 20 ns ``res_clk``, so the
  distance from the FIFO to the east pads costs little against the 12 ns
  output budget.

For the first global placement each lane's cells are held to its band (west
lanes also to the west 40% of the spine beside their stack), the capture to
the spine's north 110 um, and the south units to the south band. The loop
unit has no region. A first trial held it to a 360 um box of the spine's
east part centred on the state SRAMs' mean height, and global routing
overflowed the spine there by 1,258 tracks, because the box packed the
loop unit across the height at which every vertical bus to lanes 2 and 3
passes. Placed by its connections, it spreads over the spine's east part
from about 240 um to 1,160 um (centre at 1,054 um by 879 um), and the
overflow falls to 56 tracks. The regions are released before the second placement,
so that the buses can pull cells across their edges.

Each SRAM has about 180 inputs held constant, its BIST inputs and its delay
pin. Placement repair gives each of them a tie of its own, about 2,000 ties
in the rows along the pin edges, so the flow merges them after that repair.
One tie then drives the pins of one level within 40 um along an SRAM's pin
edge, up to 16 pins, and its net is held from later repairs: 290 ties for
the 1,984 pins.

The spine is the only vertical path across the core. On ``ddc_chip`` it
carried about 350 wires, and the fifth lane adds about 320: its dump bus,
host request and response and status. With the FIFO at the north end, the
record path up to the FIFO, the FIFO's read data down to the byte sender
and the results status to the register file cross the spine's cut at
lane 0 too, about 720 wires there. With vertical routing on Metal2 and
Metal4 at 0.48 um pitch, 400 um give 833 tracks a layer, and the router's
adjustments (Metal2 0.4, Metal4 0.15) leave about 1,208, so the wires use
about 60% of them, against 29% on ``ddc_chip``, whose first global route at
400 um ended with 24 tracks of overflow. No measured case supports that
use, so the spine stays at 400 um only if the global route of the first
placement shows no overflow at the spine's cut. Otherwise it widens
before the outline is frozen.

Outline
~~~~~~~

The outline step sizes the core as for ``ddc_chip``: the synthesized cell
area with scan flip-flops, the growth factors of 5.7% for placement repair
and 5.3% for the tree, hold padding and diodes, and 53% utilization of the
area left by the SRAMs, halos and notch. Its fit check then fails the
outline if an SRAM lies outside the core, an SRAM or its halo lies in the
notch, an SRAM lies in another's halo, a lane band is under ten rows, an
SRAM lies in a region, or a lane region is filled beyond 70% by its lane's
expected routed area (the four-lane regions were filled to 64% to 65%). On
the four-lane arrangement, with the FIFO under the notch, the check fails
at five lanes on two faults (window 4's halo reaches into the notch, and
the FIFO lies in lane 4's band), which ``make outline-fit-test`` runs.

From the derivative's first synthesis (50,244 cells, 909,655 um2 with scan
flip-flops) the step gives:

==================================  ====================  ====================
item                                ``ddc_chip``          ``ddc_chip_l5``
                                    (release 1.1)         (first synthesis)
==================================  ====================  ====================
routed cell area expected           835,491 um2           1,012,465 um2
core                                1,968.96 x            1,968.96 x
                                    1,455.30 um           1,765.26 um
notch                               656.64 x 487.62 um    656.64 x 589.68 um
L-shaped core                       2,545,237 um2         3,088,519 um2
SRAMs                               670,945 um2           814,615 um2
halos outside the SRAMs             292,941 um2           362,588 um2
area left for cells                 1,581,350 um2         1,911,316 um2
utilization, expected               52.8%                 53.0%
die                                 2,700 x 2,190 um      2,700 x 2,500 um
                                    (5,913,000 um2)       (6,750,000 um2)
==================================  ====================  ====================

The lane bands are 264.50 um (lane 0), 268.28 um (lane 1), 249.38 um
(lane 2) and 321.20 um (lanes 3 and 4), and the lane regions are filled to
59.6%, 59.1%, 63.3%, 66.4% and 66.4%. The first placement confirmed the growth factors: its cells
came to 971,179 um2 (1% over the 961,500 um2 that the step expects after
placement repair). The step's expected area leaves out the spare islands
(25,964 um2) and any tie that repair adds. With every placed cell counted,
the routed layout of release 1.6 fills 54.88% of the free area (53.52%
without the spares, run ``release_make_16b``), inside the floorplan check's band of 53% +- 2 points,
once the SRAM pins share their ties. The outline is frozen with
these figures (``flow/ddc_chip_l5/outline_frozen.tcl``, commit ``d073b72``,
with the 100 um FIFO channel), and its die area, 6,750,000 um2, is the
derivative's outline goal in its sign-off configuration. The run record
"First layout of the five-lane derivative" gives the runs.

Buses across the core
~~~~~~~~~~~~~~~~~~~~~

The longest wires are the window write bus from the capture to five
windows and the dump and update buses between the loop unit and five
lanes. With the capture at about (1,064, 1,710) um and the loop unit at
about (1,064, 545) um in core coordinates, the Manhattan lengths to each
lane's pins or band entry are:

=====  ======================  =====================  ======================
lane   window pins from the    dump bus from the      estimate of the longer
       capture                 band's far end         path, slow corner
=====  ======================  =====================  ======================
0      about 920 um            about 1,840 um         3.5 ns
1      about 1,430 um          about 1,330 um         2.7 ns
2      about 1,950 um          about 1,260 um         3.3 ns
3      about 1,730 um          about 1,120 um         3.1 ns
4      about 1,190 um          about 1,230 um         2.5 ns
=====  ======================  =====================  ======================

The dump bus has no register at the band's entry: a lane's dump leaves
its correlator, window reader, code and sequencer registers through the
top level's five-way OR into the spine's register, so the stage runs from
the band's far end. The update bus is registered at both ends and is
shorter. The estimate takes 0.12 ns per 100 um of buffered wire on Metal3
and Metal4, 0.5 ns of clock-to-output and launch, and 0.5 ns for setup and
the 220 ps uncertainty, against the 7.27 ns period. It is an estimate only. The
slot table fixes the update's cycle count, so the evidence that the
16-cycle bound holds at the farthest lane is the sign-off timing of each
stage, which the run record of the derivative's sign-off quotes.

Pad ring
~~~~~~~~

The pads, their order on every side and the package are those of
``ddc_chip``. The die is 310 um taller, so every pad of the west and east
sides and every pad of the north side moves, while the lead order stays.
The south side keeps its positions. The pad list of the derivative gives
the new bond positions, from which the package's bond diagram is drawn
again, and the pad list check holds them to the derivative's layout.

Power grid
~~~~~~~~~~

The grid is ``ddc_chip``'s: a TopMetal2 and TopMetal1 mesh over the L with a
core ring fed by the six VDD and six VSS pads, Metal1 rails and Metal5
straps over each SRAM's Metal4 supply pins. At five lanes the core draws
about 25% more current over a 21% taller core. Release 1.4 dropped 0.369%
on VDD, so a drop of about 0.6% per rail is expected, against the 3%
limit. Sign-off's static IR analysis gives the figure, and the EM check
of the grid and pad connections runs on its currents.

Clock tree
~~~~~~~~~~

Each clock domain gets its own tree as on ``ddc_chip``, with the root of
``core_clk`` at its south pad and a trunk up the spine. Every lane keeps
its clock gates, and each SRAM its own gate. The tree is built to a skew
of 0.15 ns and balanced again on the extracted wires ahead of the timing
ECO. The goal is a tree skew of 0.25 ns for every clock at the slow corner
in both modes, as the project's skew check measures it on the metal
revisions: every sink at its active edge, from the clock pad's core pin,
which leaves out the pad's own difference between its rising and falling
delay (release 1.3 read 0.248 ns). Sign-off's own clock skew figure is
reported beside it.

Scan
~~~~

The four chains are stitched by location after the first global placement
and balanced by flip-flop count to within 5%. The derivative has 7,958
flip-flops after synthesis, so each chain holds about 1,990 and the
tester's shift is about 2,000 cycles at 25 MHz. The scan flush runs every
chain at its stitched length.

Spare cells and revision bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``ddc_chip`` the spares were added to a routed database, so each island's
gates spread over whatever gaps lay near its centre, and 136 islands still
left some types beyond 150 um of some cells. The derivative places them
before global placement, so that each island is one compact block:

* An island holds one cell of each of the eleven spare types of
  ``ddc_chip`` (nand2, nor2, and2, or2, inv, buf, mux2, aoi22, oai21, xor2
  and a scan flip-flop) and four ties (26 inputs low at 12 loads a tie, and
  the flip-flop's reset high), 15 cells in two abutting rows 29.76 um wide.
  Each gate's centre then lies within 17 um of its island's centre, in the
  spare map's Manhattan measure.
* The island sites cover the placement rows rather than the cells: every
  point of a row lies within 128 um of some island's centre in Manhattan
  distance, so every standard cell that placement puts on a row lies within
  150 um of every spare type (128 um, 5 um to the nearest sample and 17 um
  within the island). The rows are sampled every 10 um. The sites lie on
  the lattice that tiles the plane with Manhattan circles, rows 128 um apart
  and centres 256 um apart in a row, shifted by 128 um from row to row, each
  moved to the nearest site that holds an island and kept where it reaches
  rows that no island before it reaches. The row points still out of reach
  beside the SRAMs and the core edges then take one island each, the
  lowest first. The spare map measures every cell's distance to every type
  on the routed design.
* The islands are fixed before global placement, so placement and the
  timing repair work around them, their inputs are tied low (the
  flip-flop's reset high), and the gates and ties are kept from repair.
  The flip-flop stays off the scan chains and off every clock net.

The 150 um bound in the Manhattan measure sets the count, not the share.
On the four-lane floorplan the cover needs 116 islands. The derivative's
layout takes 135, 1,485 gates and 540 ties, 2.3% of the 64,024 cells of the
routed layout in gates and 3.2% with the ties (release 1.6, run
``release_make_16b``). A cover at 2% reaches only about 180 um, as the four-lane layout's
spare map found for its spread islands.

The revision byte of ``ID`` comes from the eight revision cells of release
1.3. After detailed placement, each bit's two ties are placed side by side in
the free gap nearest the pin of the one gate that reads the bit, the tie in
use nearer it, and both are fixed and kept from repair, so that the bit's
net is a few micrometres long. No bit's pair is placed where the span from
its ties to its gate's pin meets another bit's span, since two revision nets
that cross cannot both stay on Metal1 and Metal2. A
change of the bit moves that short net from one tie to the other on
Metal1, Via1 and Metal2 alone. A trial change of every bit on a copy of
the routed layout, routed again, shows which layers each bit's net uses
before and after.
