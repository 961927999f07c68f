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
