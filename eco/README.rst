Release 1.2 sources
===================

Release 1.2 adds the delay range flag of interface revision 2 to the signed-off
database of release 1.1. The RTL and the testbench of release 1.1 stay frozen
in ``rtl/`` and ``tb/``, and every change is a patch in this folder:

=================  ============================================================
patch              content
=================  ============================================================
``rtl.patch``      range check and flag register in each lane
                   (``ddc_lane.sv``), the first-sample strobe of the sequencer
                   (``ddc_lane_sequencer.sv``), the flags in the lane status
                   and the two delay limits (``ddc_pkg.sv``), and ``CH_RANGE``,
                   ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 4 and the ``ID``
                   revision in the register file (``ddc_regs.sv``)
``tb.patch``       the new file ``tb/ddc_tb_range.svh`` with the range runs,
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
4, 3 and 5 lanes side by side in the copy, and ends with the usual
``N passed, N failed`` line. ``make test`` still runs release 1.1's bench on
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
                           two channels in range beside it: bit and ``irq`` timing, a clear
                           meeting the set, W1C, ``IRQ_ENABLE`` bit 4, which resets keep
                           the bits, and the ``ID`` revision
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

The timing run
--------------

``range_timing`` places SPI frames on given core cycles of a visit. The
visit's first sample is not visible at any pin, so this run, unlike the rest
of the bench, reads release 1.1 signals inside the chip: the round of the last
lane's sequencer, and the read and write cycles of the register bus. It first
measures how long a read and a write frame take from their start to their bus
cycle. Because the SPI clock's edges are fixed to the frame's start, a frame
started that long before a core clock edge has its bus cycle in the cycle that
the edge opens, and the run fails if a frame lands elsewhere. The timed
channel starts from ``0xC000_0000`` with a delay rate of 0, so every later
visit starts out of range as well.

Counting the visit's first sample as cycle 0, the run checks in successive
rounds:

- a fetch in cycle 1 reads the bit clear and ``irq`` rises at the end of
  cycle 2 (fresh start, ``IRQ_ENABLE`` = ``0x10``)
- after an early clear, a fetch in cycle 2 reads the bit set
- a write of 1 to ``CH_RANGE`` in cycle 1 leaves the bit set, and so does a
  write of ``0x10`` to ``IRQ_STATUS``, with ``irq`` staying high
- a write of 1 in cycle 0 clears the bit and the set takes it again
- a write of 1 in cycle 2 clears the bit after the set

Between these it checks that writes of 0 and of the other bits keep the bit,
that no ``irq`` follows with ``IRQ_ENABLE`` bit 4 clear, and that a write of
every ``CTRL`` reset bit keeps both bits while ``rst_n`` clears them. Every
read of ``CH_RANGE`` must show the timed channel's bit alone. The run prints
``FIGURE range_bit_visible_from_cycle`` and
``FIGURE range_irq_rise_end_of_cycle``, which must both be 2.

Bad inputs
----------

Each new check was seen to fail on a bad input, either the RTL of release 1.1
under the patched bench or a copy of the patched RTL with one change:

===============================================  ==================================================
bad input                                        result
===============================================  ==================================================
RTL of release 1.1                               ``registers`` and ``range_timing`` read ``ID``
                                                 ``0x0DDC_0401``, ``range_limits`` reads
                                                 ``CH_RANGE`` 0, ``workload`` passes
``DELAY_MIN`` one above ``0x0080_0000``          ``range_limits``: ``CH_RANGE`` ``0x0012_4489``
``DELAY_MAX`` one below ``0x7D00_0000``          ``range_limits``: ``CH_RANGE`` ``0x0032_0489``
flag one cycle late (strobe at sample 1)         ``range_timing``: ``irq`` rises at the end of
                                                 cycle 3
flag one cycle early (lane register bypassed)    ``range_timing``: bit set at a fetch in cycle 1
clear wins over the set in ``CH_RANGE``          ``range_timing``: bit clear after the write in
                                                 cycle 1
clear wins over the set in ``IRQ_STATUS``        ``range_timing``: ``irq`` falls in cycle 3
``irq`` from bit 4 without its enable            ``range_timing``: ``irq`` rises with
                                                 ``IRQ_ENABLE`` bit 4 clear
writes of 1 leave ``CH_RANGE`` set               ``range_timing``: bit set after the write in
                                                 cycle 2
every write clears all of ``CH_RANGE``           ``range_timing``: bit clear after a write of the
                                                 other bits
written 0 bits clear (data inverted)             ``range_timing``: bit set after the write in
                                                 cycle 2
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

The bad inputs were built with a lower C++ optimization level than
``tb/run_bench.sh`` uses, which changes the build time only.

What is not checked
-------------------

- Records, ``STATE`` words and the lock indicator of a channel after a visit
  that starts out of range, which the interface leaves unspecified.
- The flag at 3 and 5 lanes is checked for the last channel only, and the
  range limits at 4 lanes only.
- The timing run depends on the bench's view inside the chip, so it cannot run
  on a netlist whose names differ.
