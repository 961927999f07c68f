Tarija-DDC interface
====================

This document specifies what you see at the pins and registers of the
Tarija-DDC chip, in enough detail to verify it without reading the RTL. The
arithmetic of the lanes and of the loop unit is specified in the plan, under
"Lane arithmetic" and "Loop unit".

Pins
----

Every signal pin is an IHP pad cell: inputs are ``sg13g2_IOPadIn`` and
outputs ``sg13g2_IOPadOut16mA``. Budgets are pin timing against the clock at
its own pin, in functional mode.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - side
     - function and timing
   * - ``core_clk``
     - in
     - south
     - core clock, 137.5 MHz (7.2727 ns); scan shift clock (40 ns) in test mode
   * - ``rst_n``
     - in
     - south
     - asynchronous chip reset, active low
   * - ``pps``
     - in
     - south
     - asynchronous pulse per second; its rising edge is time-stamped
   * - ``irq``
     - out
     - south
     - interrupt, a level that is active high after reset and active low
       while ``IRQ_ENABLE`` bit 7 is set
   * - ``lock``
     - out
     - south
     - high while at least one channel is enabled and every enabled channel
       is locked
   * - ``test_mode``
     - in
     - south
     - 0 in functional mode; 1 in test mode (static)
   * - ``scan_en``
     - in
     - south
     - scan shift enable in test mode; 0 in functional mode
   * - ``spi_sclk``
     - in
     - south
     - SPI clock, mode 0, at most 10 MHz
   * - ``spi_cs_n``
     - in
     - south
     - SPI chip select, active low; input delay at most 45 ns after the
       falling edge of ``spi_sclk``
   * - ``spi_mosi``
     - in
     - south
     - SPI data in, sampled on the rising edge; input delay at most 45 ns
       after the falling edge of ``spi_sclk``
   * - ``spi_miso``
     - out
     - south
     - SPI data out, changes on the falling edge, valid within 35 ns of it
   * - ``smp_clk``
     - in
     - north (west half)
     - forwarded sample clock, 16.368 MHz (61.094 ns)
   * - ``smp_i[7:0]``, ``smp_q[7:0]``
     - in
     - west (bits 5:0), north (bits 7:6)
     - 2-bit I and Q of front end k on bits 2k+1 (sign) and 2k (magnitude);
       input delay 3 ns min, 27 ns max after the rising edge of ``smp_clk``
   * - ``res_clk``
     - in
     - east
     - results clock from the FPGA, 50 MHz (20 ns)
   * - ``res_data[7:0]``
     - out
     - east
     - result byte; valid at most 12 ns and held at least 2 ns after the
       rising edge of ``res_clk``, into 10 pF
   * - ``res_valid``
     - out
     - east
     - a byte is offered; same timing as ``res_data``
   * - ``res_start``
     - out
     - east
     - the byte offered is the first of a record; same timing as ``res_data``
   * - ``res_ready``
     - in
     - east
     - the FPGA takes the byte; input delay 0 ns min, 10 ns max after the
       rising edge of ``res_clk``

In test mode the scan chains use the sample and result pins: ``scan_in[k]``
is ``smp_i[2k]`` and ``scan_out[k]`` is ``res_data[k]``, for k = 0 to 3. The
24 supply pads are six each of VDD, VSS, IOVDD and IOVSS, as listed in the
plan under "Pad ring".

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``smp_clk``, ``res_clk`` and ``spi_sclk``, all
       asynchronous to each other
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` (40 ns) on the ``core_clk`` pin reaches every flip-flop
   * - capture
     - 1
     - 0
     - as shift; one functional cycle of every domain on ``core_clk``

Sample port
-----------

The chip registers all 16 sample bits on every rising edge of ``smp_clk``.
The value of a 2-bit sample is +1, +3, -1 or -3: the magnitude bit selects 3
over 1 and the sign bit makes it negative.

Four consecutive sample times form one 64-bit window word. Sample time
4m + t lies in bits 16t + 15 to 16t of word m, as ``{smp_q[7:0],
smp_i[7:0]}``. Word m is written to address m mod 256 of every lane's window
SRAM. The capture's reset synchronizer releases it at the second rising edge
of ``smp_clk`` after ``rst_n`` and ``CTRL`` bit 0 are both released, and the
sample registered at the next edge, the first out of reset, has sample time 0.

A block is 256 sample times, so block B holds words 64B to 64B + 63. The
block tick marks the arrival of the last word of a block, once every 2,150.5
core cycles on average. The block number is counted modulo 65,536 and reads
as ``BLOCK``.

Lanes start their first round at the first tick after 1,280 sample times
have been written since the capture left reset, so the first block processed
is block 4 and the window then holds the last 1,024 of them.

Results port
------------

Each dump produces one record of five 32-bit words, W0 to W4. The chip sends
the record as 20 bytes, W0 first and each word least significant byte first.
A byte is transferred at a rising edge of ``res_clk`` where both ``res_valid``
and ``res_ready`` are high. ``res_start`` is high with the first byte of every
record and low with the other 19. While ``res_valid`` is high, ``res_data``
and ``res_start`` hold until the byte is transferred, and ``res_valid`` never
waits for ``res_ready``. The chip starts a record only when the whole record
is in the FIFO, so once a record has begun ``res_valid`` stays high until its
last byte is taken, unless ``rst_n`` or a results reset cuts it.

.. list-table:: Record
   :header-rows: 1

   * - word
     - bits
     - field
   * - W0
     - 31:27
     - channel number, lane x 6 + channel within the lane
   * -
     - 26
     - bank of the model that produced the record
   * -
     - 25
     - first: the first record since the model became active
   * -
     - 24
     - 0
   * -
     - 23:16
     - sequence number, the count of earlier dumps since ``rst_n`` modulo 256
       (the first record carries 0), dropped ones included
   * -
     - 15:0
     - block number of the dump visit
   * - W1
     - 31:0
     - delay written back at the dump (Q10.22 samples), before the loop's
       correction
   * - W2
     - 31:16, 15:0
     - early correlation Q and I, each its 18-bit sum shifted right by 2
   * - W3
     - 31:16, 15:0
     - prompt correlation Q and I, likewise
   * - W4
     - 31:16, 15:0
     - late correlation Q and I, likewise

The FIFO holds 256 words, that is 51 records. When a dump finds fewer than
five free words, the whole record is dropped, ``DROPS`` counts it and
``IRQ_STATUS`` bit 0 is set. No record is ever sent in part, unless ``rst_n``
or a results reset cuts it.

SPI register port
-----------------

The port is an SPI target in mode 0, most significant bit first. A frame
starts at the falling edge of ``spi_cs_n``. The first byte is the command:
``0x02`` writes and ``0x03`` reads. A 16-bit register address follows. A write
frame then carries 32 bits of data, 56 bits in all, and the write takes
effect after the last bit. A register write takes effect 3 to 5 ``core_clk``
cycles after the last rising edge of ``spi_sclk``, and a commit or ``MODEL``
write is accepted or refused, and a refusal counted and flagged, at most 4
cycles after that. A read frame carries one dummy byte, during which
the chip fetches the register, and then the chip shifts out 32 bits of data
on ``spi_miso``, 64 bits in all. ``spi_miso`` is 0 at all other times. A frame
with another command, or one that ends early, changes nothing. Extra bits
after a complete frame are ignored. ``spi_cs_n`` must be high for at least
200 ns between frames.

A read returns the register's value at a time between the last address bit
and the end of the dummy byte. Registers that clear on read are cleared by
that read.

Registers
---------

Addresses are register numbers. Unused addresses read 0 and ignore writes.
RW is read and write, RO read only, RC read only and cleared by a read, W1C
cleared by writing 1, WO write only (reads 0).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``ID``
     - RO
     - 0x0DDC_0403
     - bits 31:16 0x0DDC, bits 15:8 the lane count (4 by default), bits 7:0
       the revision, 3 (release 1.1 reads 1, releases 1.2 and 1.3 read 2). From release 1.3 the revision
       byte comes from revision cells that a metal-only revision of the
       chip can set, so it counts revisions of the silicon, and it changes
       with such a revision even where this interface stays as it is.
   * - 0x0001
     - ``CTRL``
     - RW
     - 0
     - bit 0 holds the capture in reset, bit 1 holds the results path in
       reset, bits 12:8 hold lanes 4 to 0 in reset
   * - 0x0002
     - ``LOOP``
     - RW
     - 0x62
     - bits 3:0 proportional shift kp, bits 7:4 rate shift ki
   * - 0x0003
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits with no effect
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - bit 0 the ``lock`` pin, bit 1 lanes running (set at the lanes' first
       round, block 4, and cleared by a capture reset until the lanes
       resume), bit 2 the level of the
       ``irq`` pin, so with ``IRQ_ENABLE`` bit 7 set it reads 0 while an
       interrupt is asserted
   * - 0x0005
     - ``BLOCK``
     - RO
     - 0
     - bits 15:0 the number of the last complete block
   * - 0x0006
     - ``PPS_TIME``
     - RO
     - 0
     - four times the number of sample words that have reached the core
       domain when it registers the rising edge of ``pps``, at the third or
       fourth rising edge of ``core_clk`` after it
   * - 0x0007
     - ``CH_ENABLED``
     - RO
     - 0
     - one bit a channel: enabled
   * - 0x0008
     - ``CH_PENDING``
     - RO
     - 0
     - one bit a channel: a commit is pending
   * - 0x0009
     - ``CH_BANK``
     - RO
     - 0
     - one bit a channel: the active bank
   * - 0x000A
     - ``CH_LOCK``
     - RO
     - 0
     - one bit a channel: the lock indicator
   * - 0x000B
     - ``COMMIT``
     - WO
     - none
     - bit 31 enable from the target on, bits 28:24 channel, bits 15:0
       target block
   * - 0x000C
     - ``DUMPS``
     - RO
     - 0
     - dumps since reset, dropped ones included
   * - 0x000D
     - ``DROPS``
     - RO
     - 0
     - records dropped since reset
   * - 0x000E
     - ``REFUSED``
     - RO
     - 0
     - bits 31:16 refused commits, bits 15:0 refused shadow writes
   * - 0x000F
     - ``FIFO_LEVEL``
     - RC
     - 0
     - bits 24:16 the largest FIFO level since the last read, bits 8:0 the
       level now, in words
   * - 0x0010
     - ``BUSY_MAX``
     - RC
     - 0
     - the longest busy span of a lane's round since the last read, in core
       cycles
   * - 0x0011
     - ``SWITCH_IDLE_MAX``
     - RC
     - 0
     - the longest idle at a channel switch since the last read, in core
       cycles
   * - 0x0012
     - ``UPDATE_MAX``
     - RC
     - 0
     - the longest dump-to-update latency since the last read, in core cycles
   * - 0x0013
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 record dropped, bit 1 shadow write refused, bit 2 commit refused,
       bit 3 ``pps`` edge seen, bit 4 a channel's delay out of range; a
       write of 1 does not clear a bit whose event sets it in the same
       cycle (see "Where requests meet")
   * - 0x0014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 4:0 enable the matching ``IRQ_STATUS`` bits onto ``irq``, bit 7
       makes ``irq`` active low; bits 6:5 read 0
   * - 0x0015
     - ``CH_RANGE``
     - W1C
     - 0
     - one bit a channel (bits 23:0 with 4 lanes, 17:0 with 3, 29:0 with
       5), set when the channel starts a visit from a delay out of range;
       see "Delay range"
   * - 0x1000 + 8c + 2w + h
     - ``MODEL``
     - WO
     - none
     - half h (0 low, 1 high) of model word w (0 to 2) of channel c, written
       into the channel's shadow bank
   * - 0x2000 + 256k + 2a + h
     - ``STATE``
     - RO
     - none
     - half h of word a (0 to 63) of lane k's state SRAM

A channel number c is lane x 6 + the channel within the lane. ``REFUSED``
counters saturate at 65,535, and ``DUMPS`` and ``DROPS`` wrap. ``DUMPS``,
``DROPS`` and the sequence number are reset only by ``rst_n``. Bits that a
register does not define, including the lane reset bits of lanes above the
last, read 0 and ignore writes.

``BUSY_MAX`` counts from the first sample of a round's first visit to the end
of the switch after its last visit. ``SWITCH_IDLE_MAX`` counts the cycles
between the last sample of a visit and the first sample of the next visit in
the same round, neither included (24 at every switch). Every round of a
running lane counts, whether or not its channels are enabled. ``UPDATE_MAX``
counts the cycles from the one in which a lane registers a dump to the one in
which the loop unit's update is written to that lane's state SRAM, both
included. A results reset leaves the largest-level field of
``FIFO_LEVEL`` as it is until it is read.

Interrupt pin
-------------

An interrupt is asserted while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE``
are both set. ``irq`` is then high, or low when ``IRQ_ENABLE`` bit 7 is set,
and idles at the other level. The pin is driven by a register on
``core_clk``: it takes the level that the status, the enables and bit 7 had
in the cycle before, and so changes only at a rising edge of ``core_clk``
and never pulses between edges. A write of bit 7 inverts the pin in the
cycle after it takes effect, whether an interrupt is asserted or not. An
event that sets a status bit in the same cycle as such a write is seen on
the pin one cycle later, at the new polarity.

A reset by ``rst_n`` clears bit 7 with the rest of the register file, and
``irq`` goes low as soon as ``rst_n`` falls. It stays low until the write
that sets bit 7 again, which a board with an active-low input reads as an
interrupt. The least such span is the reset itself (100 ns), the core
domain's synchronizer (two ``core_clk`` cycles) and one SPI write frame (56
bits, 5.6 us at 10 MHz). You should mask the interrupt input on the board
side while you reset the chip, make a write of ``IRQ_ENABLE`` with bit 7 set
your first access after the reset, and unmask the input only after that
write. The register resets in ``CTRL`` leave bit 7 and the pin as they are.

Releases 1.1 to 1.3 ignore bit 7. Software written for them that writes
all ones to ``IRQ_ENABLE`` selects the active-low pin from release 1.4, so
write 0 to bits 31:5 unless you want that.

Channel models
--------------

A channel has two banks, each holding a model of three 64-bit words. The
active bank drives the channel; the host writes the other one, the shadow
bank, through ``MODEL``, and then commits it. After reset bank 0 is active
for every channel, so the first model is written into bank 1. A bank holds no
model until all six halves have been written, so write every half of a bank
before its first commit after power-up.

.. list-table:: Model words
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 63:32
     - carrier frequency, added to the carrier phase every sample
       (two's complement, 2^-32 cycles per sample)
   * -
     - 31:0
     - delay rate (two's complement, Q10.22 samples per sample), from -1 to
       +1 sample per sample (0xFFC0_0000 to 0x0040_0000). Other rates are
       forbidden.
   * - 1
     - 63:32
     - code rate (2^-32 chips per sample, nominally 2^28)
   * -
     - 31:0
     - delay at the first sample of the target block (Q10.22 samples)
   * - 2
     - 63:62
     - 0
   * -
     - 61:60
     - front end (0 to 3)
   * -
     - 59:56, 55:52
     - G2 output taps a and b, each the stage number less 1
   * -
     - 51:42, 41:32
     - G2 and G1 states, one chip before the prompt chip of the first
       sample
   * -
     - 31:16
     - code phase at the first sample, upper 16 bits (lower bits are 0)
   * -
     - 15:0
     - carrier phase at the first sample, upper 16 bits (lower bits are 0)

A write to ``COMMIT`` asks that channel c take its shadow bank as active at
block T, the target, and be enabled (bit 31 set) or disabled from then on.
The chip refuses the commit, counts it in ``REFUSED`` and sets ``IRQ_STATUS``
bit 2 when any of these holds: T is not a multiple of 4, T - ``BLOCK`` modulo
65,536 is not between 2 and 32,767, the channel already has a commit pending,
or the channel's lane is in reset. Otherwise the channel's ``CH_PENDING`` bit
is set. At the channel's visit in block T the banks swap, ``CH_ENABLED``
takes the committed value and ``CH_PENDING`` clears, whether or not the
channel was enabled before. The swap takes place at cycle 256 of the slot
before the visit (of the lead-in for channel 0), 24 cycles before its first
sample, so a second commit or a ``MODEL`` write to the channel that the lane
serves from the next cycle on, 23 cycles before the first sample, is accepted.
From block T the channel starts from the model's delay, phases and code state,
with its correlation sums and lock indicator at zero, so its first record,
dumped in block T + 3, covers four complete visits of the new model. A commit
clears the channel's lock indicator at its swap, whether it enables or
disables the channel. A lane reset leaves its channels' ``CH_LOCK`` bits as
they are until their next commit.

Enabling and disabling happen only through commits, and always at a
multiple of four blocks.

While a channel has a commit pending, a ``MODEL`` write to it is refused,
counted in ``REFUSED`` and sets ``IRQ_STATUS`` bit 1, and the shadow bank
keeps its content. A ``MODEL`` write to a channel of a lane in reset is
refused in the same way.

Delay range
-----------

The lanes track a delay d between 2 and 500 samples. As the unsigned Q10.22
value that model word 1 and the track word hold, d is in range when

- 0x0080_0000 <= d <= 0x7D00_0000

so 2 and 500 samples are both in range, while 0x007F_FFFF (just under 2),
0x7D00_0001 (just over 500) and every value with bit 31 set (a negative delay
in two's complement) are out of range. Once a visit starts out of range,
words W1 to W4 of the channel's records, its ``STATE`` words 6 to 9 and its
``CH_LOCK`` bit are not specified until a commit restarts the channel, and
neither is the ``lock`` pin while the channel is enabled. W0 of its records,
the schedule, the other channels and the drain of the results port are
unaffected.

Each lane checks the delay that a visit starts from, at every visit of an
enabled channel: model word 1's delay at the visit in the target block of a
commit, otherwise the track word's delay, which holds the lane's own
write-back or, after a dump, the loop unit's update with its correction
folded in. The delay that the delay rate moves within a visit is not checked
until the next visit starts from it. A visit of a disabled channel checks
nothing.

Counting the visit's first sample as core cycle 0, a visit that starts out of
range sets the channel's ``CH_RANGE`` bit and ``IRQ_STATUS`` bit 4 at the end
of cycle 1, so a read fetched from cycle 2 on returns them set. With
``IRQ_ENABLE`` bit 4 set, ``irq`` rises at the end of cycle 2. The bits stay
set until the host writes 1 to them, and a later visit out of range sets them
again. A visit in range never clears them. Only ``rst_n`` resets them: a lane
reset and the capture and results resets keep them.

Schedule
--------

Each lane serves its six channels in order once in every block, one visit
each. A visit lasts exactly 280 core cycles: 256 cycles in which one sample a
cycle enters the lane's pipeline, then a 24-cycle switch. A round of six
visits lasts 1,680 cycles. Lane k begins its round k x floor(280 / L) cycles
after it sees the block tick, for L lanes, and every lane sees the tick the
same number of cycles after it occurs. A round begins with a 24-cycle lead-in
in which the lane reads the state of its channel 0; the busy span starts
after it. A visit of a disabled channel keeps its slot and timing, but reads
and writes nothing and produces no dump.

A channel dumps at its visit in every block B with B mod 4 = 3. Its sums are
cleared at its visit in every block with B mod 4 = 0.

State SRAM
----------

Each lane's state SRAM holds ten words per channel, at address 10 x channel
+ word, for channels 0 to 5. Words 60 to 63 are unused. They are never
written and read what the SRAM holds.

.. list-table:: State words
   :header-rows: 1

   * - word
     - content
     - written by
   * - 0 to 2
     - model bank 0
     - host (while shadow)
   * - 3 to 5
     - model bank 1
     - host (while shadow)
   * - 6
     - track: code rate in bits 63:32, delay in bits 31:0 at the next
       visit's first sample
     - lane (write-back), loop unit (update)
   * - 7
     - phases: carrier phase in bits 63:32, code phase in bits 31:0 at the
       next visit's first sample
     - lane
   * - 8
     - G1 state in bits 63:54, sums IP, QE and IE in bits 53:36, 35:18, 17:0
     - lane
   * - 9
     - G2 state in bits 63:54, sums QL, IL and QP in bits 53:36, 35:18, 17:0
     - lane

The port has one access a cycle. Within a visit, counted from its first
sample at cycle 0, the slots are fixed:

.. list-table:: State port slots
   :header-rows: 1

   * - cycle of the visit
     - access
   * - 1
     - the loop unit's update of a channel dumped in the previous visit
       (reserved in every visit)
   * - odd cycles 3 to 279
     - host accesses, in order of arrival
   * - 256, 258, 260, 262
     - reads for the next channel: active model word 0, active model word
       2, track and phases (a fresh start reads active model words 0, 1 and
       2 and skips 262)
   * - 264, 266, 268, 270
     - write-back of this channel: track, phases, word 8 and word 9
   * - 272, 274
     - reads for the next channel: words 8 and 9
   * - 268
     - the dump is registered at the lane, at a dump visit

The lead-in uses cycles 256 to 262 and 272 to 274 of the same table, counted
from 280 cycles before the first sample, and between rounds every cycle
but the update slot after the last visit is a host slot. The update of a dump
at cycle 268 is therefore written at cycle 281 (cycle 1 of the next visit),
and the dump-to-update latency is 14 cycles. The lane's write-back of the
track word always comes before the loop unit's update of the same word, so
the update, which writes the dumped delay and code rate plus the
correction, is never overwritten.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - window write against a lane's window read in one cycle
     - the write goes first and the read follows in the next cycle; no
       sample is lost and no result changes
   * - loop update against a host access to the same state SRAM
     - the update takes its reserved slot; the host access waits for a host
       slot and is never refused for it
   * - host read against the lane's write-back of the same word in one visit
     - either order; the read returns the word as it stands at its slot
   * - commit against a pending dump
     - the dump at block T - 1 and its update use the old model; the new
       model starts at block T, so no record mixes two models
   * - shadow write while a commit is pending
     - refused and counted; the shadow bank is unchanged
   * - second commit while one is pending
     - refused and counted; the first stands
   * - dump while the FIFO has fewer than five free words
     - the record is dropped whole and counted
   * - write of 1 to an ``IRQ_STATUS`` bit that takes effect in the core
       cycle at whose end the bit's event sets it (for bit 4, cycle 1 of a
       visit that starts out of range)
     - the event wins and the bit is set after that cycle, whether it was
       set before or not, so with its ``IRQ_ENABLE`` bit set ``irq`` stays
       or becomes asserted; a write that takes effect in any other cycle
       clears the bit until its event sets it again. Bits 1 and 2 are set
       only by the host's own refused accesses and never meet such a write
   * - write of 1 to a ``CH_RANGE`` bit that takes effect in cycle 1 of a
       visit that starts out of range (the cycle at whose end the bit is
       set)
     - the set wins and the bit stays set; a write that takes effect in an
       earlier cycle clears the bit and the set then takes it again, and a
       write in cycle 2 or later clears it until the next visit out of range
   * - ``LOOP`` write against a dump's update
     - the update uses the gains in force at cycle 278 of the dump visit, the
       cycle in which the loop unit reads them
   * - lane reset that takes effect in the cycle of a dump of that lane
     - the dump, its record and its update are made whole or not at all
   * - two dumps at the loop unit
     - cannot occur: dumps are at least floor(280 / L) cycles apart, which an
       assertion checks

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
     - ports meanwhile
   * - ``rst_n`` low
     - 100 ns
     - every domain, asynchronously; the core, sample and results domains
       leave reset through their own two-stage synchronizers; the SPI frame
       logic stays in reset until ``spi_cs_n`` has been high
     - ``res_valid``, ``res_start``, ``res_data``, ``spi_miso``, ``irq`` and
       ``lock`` are 0, ``irq`` also after ``IRQ_ENABLE`` bit 7 was set
       (see "Interrupt pin"); samples and SPI frames are ignored
   * - ``CTRL`` bit 0 (capture)
     - 1 us
     - packing and transfer of sample words, the sample counter, the block
       number, ``PPS_TIME`` and the window fill count; a round in progress
       finishes on the window as it stands. If the capture leaves reset
       before that round ends, the sums of its visits, and W2 to W4 of a
       record that it dumps, are not specified.
     - samples are ignored
   * - ``CTRL`` bit 1 (results)
     - 1 us
     - the formatter, the FIFO pointers on both sides and the byte sender;
       records still in the FIFO are lost and not counted in ``DROPS``
     - ``res_valid``, ``res_start`` and ``res_data`` are 0; dumps are dropped
       and counted
   * - ``CTRL`` bits 12:8 (lane k)
     - 1 us
     - lane k's sequencer and pipeline, and its channels' enables, pending
       commits and active banks (to bank 0); its SRAM contents and the shared
       bus stages are kept
     - the lane makes no dump; ``MODEL`` writes and commits to its channels
       are refused, ``STATE`` reads of it return 0

The register bits are set and cleared by SPI writes, so they always last
longer than their minimum. A register reset and ``rst_n`` may overlap in any
way. After ``rst_n`` rises with ``spi_cs_n`` high, the first frame is served.
When ``rst_n`` rises during a frame, the rest of that frame is ignored and the
next frame is served.

After a capture reset the block number restarts at 0, the lanes resume at
block 4, and each channel resumes from its stored state. A commit whose target
the restarted count has not reached stays pending; a lane reset clears it.

Five-lane derivative
--------------------

The five-lane derivative (``ddc_chip_l5``, release 1.5) is this chip with
five lanes of six channels. Everything in this document holds for it with
L = 5: the pins, their pads and their order on every side, the clocks and
modes, the pin timing, the sample and results ports, the SPI protocol, the
record, the registers and their behaviour, the schedule and the resets.
The host and the board see these differences:

.. list-table::
   :header-rows: 1

   * - item
     - four lanes
     - five lanes
   * - channels
     - 24, in lanes 0 to 3
     - 30, in lanes 0 to 4; lane 4 serves channels 24 to 29
   * - ``ID``
     - 0x0DDC_0403
     - 0x0DDC_0503
   * - ``CTRL`` lane resets
     - bits 11:8 (bit 12 reads 0)
     - bits 12:8
   * - ``CH_ENABLED``, ``CH_PENDING``, ``CH_BANK``, ``CH_LOCK`` and
       ``CH_RANGE``
     - bits 23:0
     - bits 29:0
   * - channel in ``COMMIT`` bits 28:24 and in W0 bits 31:27
     - 0 to 23
     - 0 to 29
   * - ``MODEL`` addresses
     - 0x1000 to 0x10BD
     - 0x1000 to 0x10ED
   * - ``STATE`` addresses
     - 0x2000 to 0x237F
     - 0x2000 to 0x247F
   * - start of lane k's round after the tick, floor(280 / L) k
     - 70 k cycles
     - 56 k cycles
   * - records in a block with B mod 4 = 3
     - 24
     - 30
   * - power at the workload, typical corner, and its current at 1.2 V
     - 26.35 mW, 22 mA (sign-off of release 1.4)
     - about 33 mW and 27 mA, an estimate scaled by lane until the
       derivative's own sign-off

Channel bits above the last channel read 0. A commit or a ``MODEL`` write
that names a channel above the last (24 to 31 with four lanes, 30 and 31
with five) is ignored and not counted in ``REFUSED``, and a ``STATE``
address of a lane above the last reads 0.
