Release 1.2 sources
===================

Release 1.2 adds the delay range flag of interface revision 2 to the signed-off
database of release 1.1. The RTL and the testbench of release 1.1 stay frozen
in ``rtl/`` and ``tb/``, and every change is a patch in this folder:

=================  ============================================================
patch              content
=================  ============================================================
``rtl.patch``      range check and flag register in each lane, with an
                   assertion on the flag's cycle (``ddc_lane.sv``), the
                   first-sample strobe of the sequencer
                   (``ddc_lane_sequencer.sv``), the flags in the lane status
                   and the two delay limits (``ddc_pkg.sv``), and ``CH_RANGE``,
                   ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 4 and the ``ID``
                   revision in the register file (``ddc_regs.sv``)
``tb.patch``       the new file ``tb/ddc_tb_range.svh`` with the range runs,
                   the register file testbench ``tb/ddc_regs_range_tb.sv``,
                   and small hooks in ``tb/ddc_tb.sv`` and
                   ``tb/run_bench.sh``
=================  ============================================================

The reference model in ``model/`` is shared by both releases and follows the
patched RTL. Cases that the model writes for release 1.2 are committed in
``tests/cases/`` like the others.

Building and running
--------------------

``make eco-sources`` copies ``rtl/``, ``tb/`` and ``design.json`` to
``build/eco/src``, links ``tests``, ``model`` and ``tools`` into the copy and
applies every patch of this folder in name order with ``patch -p1``. It
redoes this, removing the copy and its build folder, whenever a source or a
patch changes. ``build/eco/design.json``
names the patched files from the checkout's root for the sign-off command,
and lists ``tb`` of the copy as the bench's include folder, because the bench
includes ``ddc_tb_range.svh``.

You run every check of release 1.2 with::

   make eco-test

This runs the model's self-tests and the case check, then the patched bench at
4, 3 and 5 lanes side by side in the copy, each followed by the register file
testbench at the same lane count, and ends with the usual ``N passed, N
failed`` line. ``make test`` still runs release 1.1's bench on
release 1.1's RTL. A single run of the patched bench is started in the copy,
for example::

   cd build/eco/src && tb/run_bench.sh "+test=range_timing"

Changes to the existing runs
----------------------------

``ID`` must read revision 2 (``0x0DDC_0402`` at 4 lanes, ``0x0DDC_0302`` and
``0x0DDC_0502`` at 3 and 5), which the ``registers`` run checks at every lane
count. At the end of every case run the bench reads ``CH_RANGE`` and
``IRQ_STATUS``. A case folder with a ``range.hex`` file gives both values and
the records whose words W1 to W4 are not specified, which are then matched by
W0 alone. Every other case must end with ``CH_RANGE`` at 0 and ``IRQ_STATUS``
bit 4 clear. The ``workload`` run thus shows that its in-range delays set no
bit, while it keeps its 96 records in the measured window and the figures of
release 1.1 (busy 1,680, switch idle 24, update 14 cycles).

New runs
--------

==================  =====  ===============================================================
run                 LANES  checks
==================  =====  ===============================================================
``range_limits``    4      the ``range_limits`` case against the model: delays written
                           through ``MODEL`` and committed on the limits and beyond them,
                           one moved under 2 samples by the loop and one walked over 500
                           samples by its rate; ``CH_RANGE`` and ``IRQ_STATUS`` at the end
``range_timing``    4 3 5  one channel far out of range in the last lane's last slot, with
                           two channels in range beside it: ``irq`` at every visit, W1C
                           between visits, ``IRQ_ENABLE`` bit 4, which resets keep the
                           bits, and the ``ID`` revision, all at the pins
``regs_range``      4 3 5  the register file alone, cycle by cycle: when a flag becomes
                           visible to a fetch and raises ``irq``, a clear meeting the set,
                           every channel's bit, and ``ID``
==================  =====  ===============================================================

The ``range_limits`` case (37 blocks, 13 records) runs the loop with
``LOOP`` = ``0x6A`` and commits every channel at block 24:

=======  ===============  ===========  ===================================================
channel  start delay      delay rate   expected
=======  ===============  ===========  ===================================================
0        ``0x0000_0000``  0            bit set at block 24, disabled from block 28
7        ``0x007F_FFFF``  0            likewise
3        ``0x7D00_0001``  0            likewise
10       ``0xFFC0_0000``  0            likewise (bit 31 set, -1 sample)
14       ``0x0080_0000``  +64          in range at every visit, records against the model
21       ``0x7D00_0000``  -64          likewise
20       ``0x7CFF_FC00``  +2           reaches ``0x7D00_0000`` at block 26 and leaves the
                                       range at block 27 by its rate alone
17       ``0x0080_0010``  0            the loop's update after block 27 folds a
                                       discriminator of -99 into the track word
                                       (``0x007F_9D10``), so the bit is set at block 28
=======  ===============  ===========  ===================================================

The rates of channels 14 and 21 move them inwards faster than the loop at a
proportional shift of 10 can pull them back. Every channel whose delay leaves
the range is disabled before the end, because its records and lock indicator
are then not specified. ``CH_RANGE`` must read ``0x0012_0489`` and
``IRQ_STATUS`` ``0x10`` at the end, and the other 18 channels, 14 and 21
among them, must stay clear.

Cycle timing
------------

The visit's first sample is not visible at any pin, and the testbench never
reads a signal inside the chip, because the sign-off command and the
gate-level simulation run it as well. The cycle relations of the interface are
therefore checked in two parts that meet at the lane status, which the chip
top wires from each lane's flag register to the register file without a stage
in between.

In the lane, an assertion in ``ddc_lane.sv`` takes cycle 0 from the rise of
the sequencer's sample slots, independently of the first-sample strobe, and
requires the flag register to hold exactly the visited channel's bit in
cycle 1 of every enabled visit that starts out of range. Every out-of-range
visit of ``range_limits`` and ``range_timing`` exercises it.

The register file testbench ``ddc_regs_range_tb`` drives the ports of
``ddc_regs`` directly. It pulses a lane's flag in cycle 1, as the lane's
register does, and places bus cycles on given cycles:

- a fetch of ``CH_RANGE`` or ``IRQ_STATUS`` in cycles 0 and 1 reads the bit
  clear, and in cycles 2 and 3 reads it set
- ``irq`` rises at the end of cycle 2 with ``IRQ_ENABLE`` = ``0x10``, and
  never with ``IRQ_ENABLE`` bit 4 clear
- a write of 1 in cycle 0 clears the bit, which the set then takes again from
  cycle 2
- a write of 1 in cycle 1 leaves the bit set, whether it was set before or
  not, and ``irq`` stays high
- a write of 1 in cycle 2 clears the bit after the set
- each of the channels sets its own ``CH_RANGE`` bit

It prints ``FIGURE range_bit_visible_from_cycle`` and
``FIGURE range_irq_rise_end_of_cycle``, which must both be 2.
``tb/run_bench.sh`` builds and runs it after the chip runs when it is started
without arguments.

The ``range_timing`` run keeps what the pins show. The timed channel starts
from ``0xC000_0000`` with a delay rate of 0, so every visit of it starts out
of range. The round of a block starts after the block's last sample, so the
run measures how long after the first sample of the next block ``irq`` rises
for the fresh start, and places every later frame 20 cycles after the visit
predicted from it, so that a write and its read back end before the next
visit.
It checks that writes of 0 and of the other bits keep both bits, that a write
of 1 clears them and the next visit sets them again with ``irq`` rising
within 2 cycles of the same offset, that no ``irq`` follows with
``IRQ_ENABLE`` bit 4 clear, and that a write of every ``CTRL`` reset bit
keeps both bits while ``rst_n`` clears them. Every read of ``CH_RANGE`` must
show the timed channel's bit alone.

Bad inputs
----------

Each new check was seen to fail on a bad input, either the RTL of release 1.1
under the patched bench or a copy of the patched RTL with one change. The
checks that moved out of ``range_timing`` into the lane's assertion and
``regs_range`` were run again on their bad inputs:

===============================================  ==================================================
bad input                                        result
===============================================  ==================================================
RTL of release 1.1                               ``regs_range`` does not build, as the lane status
                                                 has no ``range_flags``
flag one cycle late (strobe at sample 1)         ``range_limits``: the lane's assertion fails in
                                                 lane 0
flag one cycle early (lane register bypassed)    not run again with the assertion
``CH_RANGE`` set one cycle late (a register      ``regs_range``: bit clear at a fetch in cycle 2,
on the flags in the register file)               ``range_bit_visible_from_cycle`` 3
``IRQ_STATUS`` bit 4 set one cycle late          ``regs_range``: bit clear at a fetch in cycle 2,
                                                 ``irq`` rises at the end of cycle 3
clear wins over the set in ``CH_RANGE``          ``regs_range``: bit clear after the write in
                                                 cycle 1
clear wins over the set in ``IRQ_STATUS``        ``regs_range``: bit clear after the write in
                                                 cycle 1, and ``irq`` falls
``irq`` from bit 4 without its enable            ``regs_range``: ``irq`` rises with ``IRQ_ENABLE``
                                                 bit 4 clear
===============================================  ==================================================

The other bad inputs were seen to fail with the earlier ``range_timing``, which
placed its frames by signals inside the chip. The pin checks that caught them
are kept in the new run, but these inputs have not been run against it again:

===============================================  ==================================================
bad input                                        result
===============================================  ==================================================
RTL of release 1.1                               ``registers`` and ``range_timing`` read ``ID``
                                                 ``0x0DDC_0401``, ``range_limits`` reads
                                                 ``CH_RANGE`` 0, ``workload`` passes
``DELAY_MIN`` one above ``0x0080_0000``          ``range_limits``: ``CH_RANGE`` ``0x0012_4489``
``DELAY_MAX`` one below ``0x7D00_0000``          ``range_limits``: ``CH_RANGE`` ``0x0032_0489``
writes of 1 leave ``CH_RANGE`` set               ``range_timing``: bit set after the write between
                                                 visits
every write clears all of ``CH_RANGE``           ``range_timing``: bit clear after a write of the
                                                 other bits
written 0 bits clear (data inverted)             ``range_timing``: bit set after the write of 1
a lane reset clears ``CH_RANGE``                 ``range_timing``: bit clear after the ``CTRL``
                                                 resets
flag on the neighbouring channel's bit           ``range_limits``: ``0x0021_0846``, and
                                                 ``range_timing``
visits of disabled channels checked              ``range_limits``: ``0x0012_3FFF``
fresh start unchecked (track word only)          ``range_timing``: no ``irq`` after the fresh
                                                 start (``range_limits`` passes, as later visits
                                                 set the same bits)
track word unchecked (model word 1 only)         ``range_limits``: ``0x0000_0489``, channels 17
                                                 and 20 missed
every enabled visit flagged                      ``workload``: ``CH_RANGE`` ``0x00FF_FFFF``
===============================================  ==================================================

The bad inputs of the second table were built with a lower C++ optimization
level than ``tb/run_bench.sh`` uses, which changes the build time only.

What is not checked
-------------------

- Records, ``STATE`` words and the lock indicator of a channel after a visit
  that starts out of range, which the interface leaves unspecified.
- The flag at 3 and 5 lanes is checked for the last channel only, and the
  range limits at 4 lanes only.
- The path from each lane's flag register to the register file is checked at
  its two ends only. It is a wire of the chip top, which the ECO does not
  change, and no pin shows its cycle.
- The assertion runs in the RTL simulation alone, as the netlist carries no
  assertions.

Release 1.4 sources
===================

Release 1.4 adds the active-low interrupt option and silicon revision 3 to
release 1.3. ``IRQ_ENABLE`` bit 7 makes ``irq`` active low, ``STATUS`` bit 2
reads the pin's level, and ``ID`` reads revision 3. The patches lie in
``eco/1.4`` and apply after those of releases 1.2 and 1.3:

=================  ============================================================
patch              content
=================  ============================================================
``rtl.patch``      bit 7 of ``IRQ_ENABLE``, its read back and its reset, the
                   inversion in front of the pin register, and the ``ID``
                   revision (``ddc_regs.sv``)
``tb.patch``       the new file ``tb/ddc_tb_irq.svh`` with the
                   ``irq_polarity`` run and two pin monitors, the register
                   file testbench ``tb/ddc_regs_irq_tb.sv``, revision 3 in
                   ``tb/ddc_tb.sv`` and ``tb/ddc_regs_range_tb.sv``, a bit 7
                   section at the end of the ``registers`` run, and both new
                   runs in ``tb/run_bench.sh``
=================  ============================================================

The reference model gives the register's bits, the pin's level and ``ID`` at
each lane count. It writes the tables that both new testbenches compare with
their own expectations, ``levels.hex`` and ``id.hex`` in
``tests/cases/irq_polarity``::

   python3 model/ddc_model.py tests/cases/irq_polarity

Its self-tests fail when the committed tables differ from the model.

Building and running
--------------------

``make metal-sources`` copies release 1.3's patched copy
(``build/spares/src``) to ``build/metal/src`` and applies the patches of
``eco/1.4`` in name order. You run every check of release 1.4 with::

   make metal-test OPT_FAST=-O0 BENCH_JOBS=1

This runs the model's self-tests and the case check, then the patched bench
at 4, 3 and 5 lanes side by side, each followed by the register file
testbenches ``regs_range`` and ``regs_irq`` at the same lane count. The
three builds then take one thread each. A single run is started in the copy,
for example::

   cd build/metal/src && LANES=3 tb/run_bench.sh "+test=irq_polarity"

Changes to the existing runs
----------------------------

``ID`` must read ``0x0DDC_0403`` at 4 lanes, ``0x0DDC_0303`` at 3 and
``0x0DDC_0503`` at 5, wherever the bench reads it. The ``registers`` run ends
with a write of all ones to ``IRQ_ENABLE``, which must read back as
``0x9F`` and set ``irq`` high. A refused commit then pulls ``irq`` low and a
clear lets it rise again. ``rst_n`` must pull it low at once and leave
``IRQ_ENABLE`` at 0. This is the one check of bit 7 among the runs that the
sign-off command repeats, since its bench holds twelve runs at most and
``design.json`` already lists twelve.

Two monitors watch ``irq`` in every run of the chip bench. Each change of the
pin must fall on a rising edge of ``core_clk`` or on the fall of ``rst_n``,
and never twice in one time step. ``irq`` must be low 10 ps after
``rst_n`` falls.

New runs
--------

================  =====  ===============================================================
run               LANES  checks
================  =====  ===============================================================
``irq_polarity``  4 3 5  at the pins: reset values and ``ID``, read back of
                         ``IRQ_ENABLE`` for nine patterns (bits 6:5 and 31:8 read 0),
                         the ``CTRL`` resets with and without an interrupt asserted,
                         each ``IRQ_STATUS`` source in both polarities with
                         ``STATUS`` bit 2, polarity changes with and without an
                         interrupt pending, and ``rst_n`` twice in mid-traffic with
                         bit 7 set
``regs_irq``      4 3 5  the register file alone, cycle by cycle: every ``IRQ_STATUS``
                         value against every low byte of ``IRQ_ENABLE``, the cycle of
                         a bit 7 write, an event in that cycle, ``rst_n`` mid-cycle
                         and 60,000 cycles of random traffic
================  =====  ===============================================================

``irq_polarity`` raises the sources as a host or the chip would: a ``MODEL``
write to a lane held in reset (bit 1), a commit with a target off a multiple
of 4 (bit 2), a ``pps`` pulse (bit 3), the results path held in reset over
the dumps of a round (bit 0), and a channel far out of range (bit 4). For
each source the pin must take the asserted level of the high polarity, drop
when bit 7 is written, rise when the source is cleared and drop again when it
is raised at the low polarity, each with exactly one change. With bit 4 the
clear and the next raise are placed between the visits of the far channel,
as in ``range_timing``.

After every write that is meant to move the pin, the run samples ``irq`` at
the falling edge of ``core_clk`` for 24 cycles from the frame's last bit.
The level must step once at most, and the monitor must count the same
number of changes, so that a glitch cycle fails the run. A write of bit 7
together with the enable of a pending interrupt must not move the pin at all.
The interface gives no cycle count from an SPI write to the pin, so the run
only requires that the ten writes that move the pin (polarity changes with
and without a pending interrupt, enables, a clear) do so within one cycle of
each other, because they pass the same register. They took 5 to 6 cycles
from the last bit at every lane count.

The two resets are placed while records flow, the first during a record
with bit 4 pending at the low polarity and ``spi_cs_n`` high. The first frame
after it starts 5 to 45 ns after ``rst_n`` rises and writes bit 7, which must
raise the pin. The second falls 300 ns into a write of ``IRQ_ENABLE`` with
bit 7 set and rises inside it. ``irq`` must fall with ``rst_n``, the cut
write must not take effect, the next frame must read ``ID``, and the pin must
stay low through a write of ``0x1F`` until a write with bit 7 set.

``regs_irq`` drives the ports of ``ddc_regs`` directly. A bus write or an
event in cycle c shows in the registers from cycle c + 1, and the bench
requires ``irq`` in cycle c + 1 to take the level that ``IRQ_STATUS``,
``IRQ_ENABLE`` and bit 7 had in cycle c, in every cycle of the run. Every
fetch of ``IRQ_STATUS``, ``IRQ_ENABLE``, ``ID`` and ``STATUS`` bit 2 is
compared as well. It prints these figures:

========================================  ===============  ========================================
figure                                    value (3, 4, 5)  meaning
========================================  ===============  ========================================
``irq_polarity_pin_from_cycle``           2, 2, 2          a write of bit 7 in cycle 0 moves the
                                                           pin from cycle 2, with and without a
                                                           pending interrupt
``irq_same_cycle_event_changes``          0, 0, 0          pin changes when a drop falls in the
                                                           cycle of a bit 7 write, from either
                                                           polarity
``irq_random_polarity_changes_pending``   3,403, 3,422,    polarity changes in the random traffic
                                          3,434            with an interrupt asserted
``irq_random_polarity_changes_idle``      1,993, 2,021,    polarity changes in the random traffic
                                          2,031            with none
``irq_random_resets``                     69, 67, 71       resets in the random traffic
========================================  ===============  ========================================

The random traffic leaves out a clear of ``IRQ_STATUS`` bits 0 to 3 in the
cycle of their event, where the interface names no winner. Bit 4 takes part,
and its set wins. ``MODEL`` writes go only to lanes held in reset and
commits only with a target off a multiple of 4, because the testbench has no
lanes to answer them.

Bad inputs
----------

Each new check was seen to fail on a copy of the patched RTL with one change
in ``ddc_regs.sv``. ``regs_irq`` ran at 4 lanes on all of them, and
``irq_polarity`` and ``registers`` at 4 lanes on eight:

================================================  =============================  ==============================
bad input                                         ``regs_irq``                   ``irq_polarity``, ``registers``
================================================  =============================  ==============================
bit 7 not applied to the pin                      pin and ``STATUS`` bit 2       both fail
bit 7 applied behind the pin register             pin a cycle early              both fail (``STATUS`` bit 2,
                                                                                 a glitch cycle, writes 4 to 6
                                                                                 cycles to the pin)
pin not registered                                pin a cycle early              both pass
bit 7 not read back                               read back                      not run
bits 6:5 read back as 1                           read back                      not run
bit 7 taken from bit 6                            read back and pin              not run
bit 7 kept over ``rst_n``                         read back and pin after        both fail
                                                  ``rst_n``
a ``CTRL`` write clears bit 7                     pin after a ``CTRL`` write     ``irq_polarity`` fails,
                                                                                 ``registers`` passes
pin register without its asynchronous reset       pin just after ``rst_n``       both fail
``STATUS`` bit 2 inverted at the low polarity     ``STATUS`` bit 2               both fail
``STATUS`` bit 2 a cycle ahead of the pin         ``STATUS`` bit 2 in random     not run
                                                  traffic
revision 2                                        ``ID``                         both fail
================================================  =============================  ==============================

What is not checked
-------------------

- The cycle from a write or an event to the pin is checked in ``regs_irq``
  alone. At the pins the run compares writes with each other, so a pin that
  follows its register inputs a cycle early passes ``irq_polarity``.
- The pins are checked in the RTL simulation, with no delay in the pad
  models. A glitch of the pad itself, or one that a netlist's delays would
  show, lies beyond the monitor.
- ``irq_polarity`` and ``regs_irq`` run in ``make metal-test`` alone, not in
  the sign-off command's bench, whose list is full. No netlist has run them,
  and the sign-off command's gate-level runs take only the section added to
  ``registers``.

Release 1.5 sources
===================

Release 1.5 is the five-lane derivative ``ddc_chip_l5``: the function of
release 1.4 with 30 channels, a die of its own and ``ID`` ``0x0DDC_0503``.
``make l5-sources`` copies release 1.4's patched copy (``build/metal/src``) to
``build/l5/src`` and applies the patches of ``eco/1.5`` in name order. The
RTL is not changed beyond the default of ``LANES``:

=================  ============================================================
patch              content
=================  ============================================================
``design.patch``   the sign-off bench list at five lanes (``design.json``);
                   it touches no file of the other patches, so its place in
                   the order does not matter
``lanes.patch``    ``LANES`` = 5 by default in ``rtl/ddc_chip.sv`` and
                   ``tb/ddc_tb.sv``, because the sign-off command elaborates
                   both with no parameter override
``tb.patch``       cases by lane count, the drained-record bound and the
                   ``CH_LOCK`` reads of the workload, a pps edge against a
                   clear at the pins, the same meeting for bits 0, 3 and 4
                   in ``regs_irq``, the fast pair of ``range_timing``, and
                   ``tb/run_bench.sh`` at any default lane count
=================  ============================================================

A case run takes the case named after the run with ``_l5`` added when the
bench is built with five lanes and that case exists, so ``+test=workload``
runs ``workload_l5`` there (see "Testbench cases"). The workload run requires
4 x 30 = 120 records drained in its measured window, from the channel count,
and the sign-off goal ``bench_dumps_drained`` is the same 120. The bench sees
no dump cycle at the pins, so the spacing of at least floor(280 / 5) = 56
cycles between dumps at the loop unit is checked by the loop unit's own
assertion, which is on in every Verilator build of the bench.

The interface lets the event win when a write of 1 to an ``IRQ_STATUS`` bit
takes effect in the cycle in which the bit's event sets it. ``regs_irq``
makes that cycle for bits 0, 3 and 4 at both polarities, with the bit set or
clear before, and with the event a cycle before and after, and its random
traffic now places drops and ``pps`` edges in the cycle of a clear as well.
Its random figures change with that (3,556 polarity changes pending, 1,835
idle and 65 resets at four lanes).
Bits 1 and 2 are set only by a bus request of their own, which cannot share
its cycle with the clear. ``irq_polarity`` finds the same cycle from the
pins: the clear of bit 3 starts at one phase of ``core_clk``, and a ``pps``
edge moves one core cycle a step across it. Exactly one step must keep the
bit and the pin asserted, every earlier step must clear it, and step n after
it must let the pin go idle for n cycles. The edge comes a quarter cycle after a
rising edge of ``core_clk``, and the pin's course is read from the times at
which the pin monitor saw it change. The meeting falls on step 7 at 3, 4
and 5 lanes (``FIGURE irq_clear_meets_pps_step``).

``tb/run_bench.sh`` reads the default of ``LANES`` from ``rtl/ddc_chip.sv``
and builds a copy of the top with another default for any other lane count,
so ``LANES=4``, ``3`` and ``5`` all run in ``build/l5/src``. With five lanes
it runs the eleven runs of the sign-off list (``reset_all`` at seed 3), then
``first_round`` and ``lanes5``. You run every check of release 1.5 with::

   make l5-test OPT_FAST=-O0 BENCH_JOBS=1

which runs the copy's bench at 4, 3 and 5 lanes, each followed by both
register file benches.

The sign-off list holds eleven runs at five lanes, which took 34.4 s together
(see the run record "Bench of the five-lane derivative"):
``workload``, ``registers``, ``reset_each``, ``irq_polarity``, ``reset_all``,
``commit_phases``, ``backpressure``, ``spi_abort``, ``test_mode``,
``range_limits`` and ``range_timing``. ``disabled_load`` has a four-lane case
alone, and ``first_round`` and ``lanes5`` would take the list over 40 s.

Two checks answer survivors of the sign-off command's control draw:

- ``commit_phases_l5`` starts channel 26 before the other channels and loads
  channel 24 only after channel 26's bank swap, so lane 4 looks up the bank
  of a ``MODEL`` write while its channels 0 and 2 stand in different banks.
  Both stay in bank 1 at the end (``CH_BANK`` 0x0500_0000).
- ``range_timing`` starts one model in channel 0 of lanes 1 and 2 (channels 6
  and 12) with a delay of 500 samples and a delay rate of 0xFFC1_EB85
  (-0.97), so the window reader steps 1.97 samples a sample. Its first two
  visits start at 500 and 251.7 samples and read only samples that have
  arrived, so after the second one ``STATE`` word 8 (low half, the early
  sums) must read the same in both lanes. The run reads it 600 core cycles
  after the first sample of block T + 2, after the write-back of block
  T + 1, and then resets both lanes, because the fourth visit would start
  out of range at -245 samples. The pair needs lanes 1 and 2 free, so it
  runs at four and five lanes only. Such a step is needed because a window
  reader that reads on every other cycle still keeps its queue fed up to a
  step of about 1.9 samples.

The five-lane proof of the visit start (survivor 29 of the derivative's
draw) runs the same miter on the derivative's sources after ``make
l5-sources``::

   sby -f -d build/formal/visit_start_l5_equal tests/formal/visit_start_l5.sby equal

The miter's sequencer is built with ``LANES`` = 4, but lane 0's stagger is 0
at any lane count and is the only use of ``LANES`` in the lane's units, so
the proof covers lane 0 at five lanes. The bad input (the strobe moved to
slot 263) shows 80 unequal words from cycle 300 in the directed trace
``visit_start_trace.sv`` built on the same sources. Build it with
``--no-assert``, because the trace's random window data does not keep the
window reader's queue fed, which the reader's own assertion checks.

The workload run also reads ``CH_LOCK`` once in every block 2 mod 4 in which
no case write is due, and compares it with the lock counts of the records
received so far. Each channel is committed once in that case, so no restart
leaves the chip's count apart from the records'.

Bad inputs
----------

Each new check was seen to fail on a copy of the derivative's RTL with one
change:

==============================================  ==============================================
bad input                                       result
==============================================  ==============================================
the clear wins over the set in ``ddc_regs.sv``  ``regs_irq`` at 4 lanes: "bit 0 cleared in the
(``(irq_status | events) & ~data``)             cycle of its event", 1,226 errors;
                                                ``irq_polarity`` at 5 lanes: eight steps
                                                cleared, then idle for 1 to 8 cycles, and
                                                "no single step in which the pps edge and the
                                                clear meet"
dump spacing bound one above floor(280 / 5)     ``workload`` at 5 lanes stops at the loop
in ``ddc_loop.sv``                              unit's assertion (``ddc_loop.sv:246``)
lane 4's match of its channel 2 tied high in    ``commit_phases`` at 5 lanes: 14 errors, from
``ddc_lane_host.sv`` (mutant 100)               channel 24's records on, and ``CH_RANGE``
                                                0x0100_0000 at the end
lane 2's ``prefetching`` inverted in            ``range_timing`` at 5 lanes: "fast pair: lane
``ddc_lane_window_reader.sv`` (mutant 96)       2's early sums 019fff1a differ from lane 1's
                                                f9f3ff42", at seeds 1 to 9
==============================================  ==============================================

What is not checked
-------------------

- A clear against the set of ``IRQ_STATUS`` bits 1 and 2, which cannot meet,
  and at the pins against bits 0 and 4, whose events the bench cannot place
  on a given core cycle. ``regs_irq`` checks bits 0 and 4.
- The dump spacing is checked by the RTL assertion alone, so no netlist run
  checks it.
- ``first_round`` and ``lanes5`` run in ``make l5-test`` alone, not in the
  sign-off command's bench. ``disabled_load`` has no five-lane case and runs
  at four lanes only.
- The fast pair of ``range_timing`` does not run at three lanes, where lane 2
  holds the run's channel out of range.
- The bad input of the five-lane visit start proof fails in the directed
  trace, not in the proof script: bounded model checking does not reach its
  difference in useful time, as at four lanes.

Release 1.6 sources
===================

Release 1.6 mends two faults of the five-lane derivative. The loop unit keeps
D = -128 when early power is zero and late power is not, where it gave -127,
and ``FIFO_LEVEL`` bits 24:16 return the larger of the largest-level register
and the level now, so they never read below bits 8:0. ``make l5-sources``
applies the patches of ``eco/1.6`` after those of ``eco/1.5``:

=================  ============================================================
patch              content
=================  ============================================================
``design.patch``   ``loop_floor`` added to the sign-off bench list
                   (``design.json``)
``rtl.patch``      the discriminator's limit (``ddc_loop.sv``) and the largest
                   level as read (``ddc_regs.sv``)
``tb.patch``       the new files ``tb/ddc_tb_floor.svh`` and
                   ``tb/ddc_tb_fifo.svh`` with the runs ``loop_floor`` and
                   ``fifo_level``, their hooks in ``tb/ddc_tb.sv``, a
                   ``FIFO_LEVEL`` section at the end of
                   ``tb/ddc_regs_range_tb.sv``, and both runs at every lane
                   count in ``tb/run_bench.sh``
=================  ============================================================

You run every check of release 1.6 with ``make l5-test OPT_FAST=-O0
BENCH_JOBS=1``, as for release 1.5.

New runs
--------

================  =====  ===============================================================
run               LANES  checks
================  =====  ===============================================================
``loop_floor``    4 3 5  the ``loop_floor`` case against the model, and lane 0's
                         ``STATE`` word 6 (code rate and delay of channel 0) read in the
                         block before the floor dump's round and two blocks later: the
                         delay must move by -0x0080_0000 and the code rate by -2,048,
                         which D = -128 gives at ``LOOP`` = ``0x62``
``fifo_level``    4 3 5  every channel running, ``res_ready`` low over each round's
                         dumps and ``FIFO_LEVEL`` read back to back, each read against
                         the previous one and the levels that the bench infers
``regs_range``    4 3 5  extended: ``FIFO_LEVEL`` fetched in each cycle of a record's
                         five words and next to them, and the restart from the level
                         at a fetch
================  =====  ===============================================================

The ``loop_floor`` case and its forms at three and five lanes are described
in "Testbench cases". Its record of block 11 must carry the delay
``0x275E_C992``.

In ``fifo_level`` the bench holds ``res_ready`` low from the first sample of
each block 3 mod 4 to the first sample of the block 1 mod 4 after it, so a
round's records collect in the FIFO while they are dumped and drain in blocks
1 and 2. Bits 24:16 of every read must be at least bits 8:0 and at least the
previous read's bits 8:0, and never more than one round. Where the bench
knows the level's course, the field must be exact:

- after a read with ``res_ready`` low at a level above 5: the level now,
  because the level only rises once the first record's two words have left
  for the port
- after a read while the FIFO drains: that read's level, because the level
  only falls
- across a release: 5 x CHANNELS - 2 (148 at five lanes), the round's
  records less the two words held in the port

A fetch sees the level rise in its own cycle only while a record's words are
written, in five cycles of every dump spacing (280 / LANES cycles). Two reads
a round are therefore aimed into the dumps, half a spacing apart, and their
fetches move 3 cycles a round. The level of a read that meets a record's words
lies off 5n - 2 and tells which word it met, so from the next read on both
reads aim at the third word, and the run ends two rounds later. The run fails
when no read meets a record's words. At seed 1 it prints:

=========================================  ===========  ==========================================
figure                                     3, 4, 5      meaning
=========================================  ===========  ==========================================
``fifo_level_reads``                       98, 35, 71   reads of ``FIFO_LEVEL``
``fifo_level_reads_in_record_words``       5, 6, 6      reads fetched while a record's words were
                                                        written
``fifo_level_largest``                     88, 118,     largest bits 24:16 read, which must be
                                           148          5 x CHANNELS - 2
``fifo_rise_fetches`` (``regs_range``)     16, 16, 16   fetches in a cycle in which the level rose
=========================================  ===========  ==========================================

``regs_range`` drives ``fifo_level`` and the frame's end request itself, the
end three cycles after the fetch. Each fetch must return the level now, and
the largest level since the previous fetch, with that fetch's level and the
level now. The level rises through a record's five words with a fetch a cycle
before, in each and a cycle after them. It also falls in the fetch cycle,
rises in the end cycle alone, between a fetch and its end, and in the cycle
after an end, and it reaches 256. A level seen in a fetch cycle alone must
show in the next read, because the register takes it a cycle later.

Sign-off bench list
-------------------

``loop_floor`` is the twelfth run of the sign-off list, which is the most
that the sign-off command takes, so ``fifo_level`` runs in ``make l5-test``
alone. The twelve runs took 31.9 s together (``loop_floor`` 0.7 s) in
``signoff run signoff/ddc_chip_l5.toml --only design,bench -j 4``, which
passed with 18 of 18 items and no time note. Beside ``make l5-test`` the same
list took 43.3 s, and the command noted it as over 40 s.

Bad inputs
----------

Each new check was seen to fail on a copy of the derivative's sources:

==============================================  ==============================================
bad input                                       result
==============================================  ==============================================
the sources without ``eco/1.6/rtl.patch``       ``loop_floor`` at 3, 4 and 5 lanes: 4 errors
                                                ("the floor dump moved the delay by ff810000",
                                                the record of block 11 with W1 ``275fc992``);
                                                ``fifo_level``: 8, 9 and 9 errors, from the 5,
                                                6 and 6 reads in record words (``FIFO_LEVEL``
                                                ``0x0012_0013`` at five lanes); ``regs_range``:
                                                16 errors at each count
the restart of the maximum from 0 instead of    ``regs_range`` at 4 lanes: "level 9 in the
the fetched level (``ddc_regs.sv``)             fetch cycle alone", ``0x0003_0003`` for
                                                ``0x0009_0003``; ``fifo_level`` at 4 lanes
                                                passes
bits 24:16 reading the level now                ``fifo_level`` at 4 lanes: 21 errors, from
(``ddc_regs.sv``)                               "largest level 94, the round's 24 records give
                                                118" across a release
the model's D limited to -127                   the ``loop_floor`` case check ("D -127 at the
(``ddc_model.py``)                              first dump") and the model's self-tests
                                                ``test_discriminator_edges`` and
                                                ``test_loop_floor_corrections``
==============================================  ==============================================

What is not checked
-------------------

- At the pins the restart from the fetched level shows only when the level
  changes in the cycle after a fetch, which the drain rarely places there, so
  ``regs_range`` alone checks it cycle by cycle.
- ``fifo_level`` meets a record's words in 5 or 6 reads a run, and it runs
  neither in the sign-off command's bench nor on a netlist.
- No case has a dump with late power zero, so the limit of D to 127 is
  checked by the model's self-tests alone.
