Bench of the five-lane derivative
=================================

Release 1.5 runs release 1.4's bench on ``ddc_chip_l5`` with the patches of
``eco/1.5``. Every run below was made in the clone's build folder
``/var/cache/tarija/h_bench15_build`` after ``make l5-sources``, with the
RTL of release 1.4 at ``LANES`` = 5 and no other change.

Sustained workload at five lanes
--------------------------------

The four-lane workload case could not run at five lanes, because the bench
refuses a case written for another lane count. The generator now writes
``workload_l5`` (30 channels started from block 4 to block 84, 109 blocks,
475 records), and the bench takes it for ``+test=workload`` when it is built
with five lanes. The drained-record bound is 4 x CHANNELS, 120 at five lanes
and 96 at four. Run ``so_bench`` (``signoff run signoff/ddc_chip_l5.toml
--only design,bench -j 4``, commit ``f1f1ff4``)::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 108 s
   figures: bench_dumps_drained=120 bench_busy_cycles=1680 bench_switch_idle_cycles=24
            bench_update_cycles=14 bench_cycles=2.4594e+05 bench_irq_write_to_pin_min_cycles=5
            bench_irq_write_to_pin_max_cycles=6 bench_irq_clear_meets_pps_step=7

==========================  ==========  =============  ==============
figure                      1.4 (4)     1.5 (5 lanes)  bound
==========================  ==========  =============  ==============
``dumps_drained``           96          120            120 or more
``busy_cycles``             1,680       1,680          1,680 or less
``switch_idle_cycles``      24          24             24 or less
``update_cycles``           14          14             16 or less
==========================  ==========  =============  ==============

The dumps are not visible at the pins, so their spacing at the loop unit
(floor(280 / 5) = 56 cycles) is checked by the loop unit's own assertion.
Verilator keeps assertions on unless told otherwise, and neither the sign-off
command's build nor ``tb/run_bench.sh`` turns them off. A copy with the
bound raised to 57 stopped the workload run at once::

   %Error: rtl/ddc_loop.sv:246: Verilog $stop

Clear against set
-----------------

A write of 1 to an ``IRQ_STATUS`` bit that takes effect in the cycle of the
bit's event leaves the bit set. ``regs_irq`` makes that cycle for bits 0, 3
and 4 at both polarities (``irq_clear_meets_event_kept`` 12 of 12), and its
random traffic no longer leaves out drops and ``pps`` edges in a clear's
cycle. Bits 1 and 2 are set only by a bus request, which cannot share a
cycle with the clear. At the pins, ``irq_polarity`` moves a ``pps`` edge one
core cycle a step across a clear of bit 3 that starts at a fixed phase of
``core_clk``. At 3, 4 and 5 lanes alike::

   pin after the clear, step by step: cleared, cleared, cleared, cleared, cleared,
   cleared, cleared, kept, idle for 1 cycle, idle for 2 cycles, ... idle for 8 cycles
   FIGURE irq_clear_meets_pps_step 7

The first form of the sweep sampled ``irq`` at each falling edge of
``core_clk`` and placed the ``pps`` edge half a cycle after a rising edge,
in the same time step as a falling edge. At three lanes the samples then
counted steps 10 and 11 both as idle for 3 cycles, while the pin's own
change times showed 3 and 4 cycles (``make l5-test`` at ``7c9a569``, one
failure). The sweep now takes the change times from the pin monitor and
places the edge a quarter cycle after a rising edge (commit ``f1f1ff4``).

A copy of ``ddc_regs.sv`` in which the clear wins failed both: ``regs_irq``
at 4 lanes with 1,226 errors ("bit 0 cleared in the cycle of its event"),
and ``irq_polarity`` at 5 lanes, where step 7 was cleared as well and no
step kept the bit.

Sign-off bench list
-------------------

The first list of twelve runs (with ``first_round`` and ``lanes5``) took
41 s, over the 40 s that the sign-off command allows::

   note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

The list now holds eleven runs at five lanes (``so_bench``, ``f1f1ff4``):

=============================  ======  =============================  ======
run                            s       run                            s
=============================  ======  =============================  ======
``reset_all`` (seed 7)         7.3     ``range_timing``               1.9
``irq_polarity``               6.1     ``commit_phases``              1.7
``reset_each``                 5.1     ``range_limits``               1.4
``workload``                   3.6     ``spi_abort``                  0.6
``backpressure``               3.2     ``test_mode``                  0.0
``registers``                  2.8     all                            33.7
=============================  ======  =============================  ======

Coverage and mutants
--------------------

The first run ``so_mut`` (commit ``17e3f8c``, ten runs in the list) left
five survivors. Two were answered with better tests in commit ``7c9a569``:

- Mutant 14 lets the lock indicator of channel 6 show at a count of 2. The
  workload run now reads ``CH_LOCK`` in every block 2 mod 4 in which no case
  write is due and compares it with the counts of the records received so
  far. Channel 6 passes a count of 2 three times in ``workload_l5``.
- Mutant 27 moves lane 0's first-sample strobe to slot 256, which only a
  visit that starts out of range shows, through the lane's assertion. The
  five-lane list had no such visit in lane 0. ``range_limits_l5`` keeps the
  channels of ``range_limits``, so channels 0 and 3 of lane 0 start out of
  range, and ``range_limits`` joined the list.

Run ``so_mut2`` (commit ``7c9a569``) caught both. Run ``so_mut3``
(``signoff run signoff/ddc_chip_l5.toml --only coverage,mutants -j 4``,
commit ``f1f1ff4``, the final bench) gave the same figures::

   PASS  coverage     3 of 3 items passed, 247 s
   PASS  mutants      2 of 2 items passed, 603 s

==================  ===========  ==============  ===============  ===============
figure              1.4          1.5 ``so_mut``  1.5 ``so_mut2``  1.5 ``so_mut3``
==================  ===========  ==============  ===============  ===============
lines               99.8 %       99.8 %          99.8 %           99.8 %
                                                                  (1,155/1,157)
branches            99.5 %       99.5 %          99.5 %           99.5 %
                                                                  (434/436)
mutants, all        29 of 30     27 of 30        29 of 30         29 of 30
mutants, control    20 of 20     18 of 20        18 of 20         18 of 20
==================  ===========  ==============  ===============  ===============

The lines and branches left uncovered are those of release 1.4: the
``power_zero`` arm of the loop unit (``ddc_loop.sv:179``) and the read
data's else arm in the SPI port (``ddc_spi.sv:68``). The draw at five lanes
differs from release 1.4's, because the instances differ.

Three survivors remain:

- Mutant 29 (all) is the mutant of the same text in lane 0 that "Mutant 29
  of the 1.1 draw" proves equivalent with ``make proof-visit-start``. That
  proof was made at four lanes and was not repeated here.
- Mutant 96 (control) inverts lane 2's window-reader register
  ``prefetching``. Every run of the list passed with it, the workload's 475
  records of all lanes included, and the command's proof was still
  undecided when it gave up. Whether it is equivalent was not settled.
- Mutant 100 (control) takes one channel's match as always true in lane 4's
  lookup of the bank for a host request, so a ``MODEL`` write to lane 4 can
  go to the bank of another channel. Only a run in which lane 4's channels
  stand in different banks when a model is written would show it. No such
  run was written.

What failed and what is unchecked
---------------------------------

``make l5-test OPT_FAST=-O0 BENCH_JOBS=1`` failed once at ``7c9a569``
(``irq_polarity`` at three lanes, see "Clear against set") and passed at
``f1f1ff4``::

   7 passed, 0 failed      (3 lanes)
   15 passed, 0 failed     (4 lanes)
   15 passed, 0 failed     (5 lanes)
   37 passed, 0 failed

The four-lane workload in the same run still drains 96 records with busy
1,680, switch idle 24 and update 14 cycles, and reads ``CH_LOCK`` seven
times. ``regs_irq`` keeps the bit in 12 of 12 meetings at 3, 4 and 5
lanes. Its random figures moved, since drops and ``pps`` edges now also
fall in a clear's cycle (polarity changes pending 3,521, 3,556 and 3,546,
idle 1,835, 1,835 and 1,787, resets 75, 65 and 68 at 3, 4 and 5 lanes).
The bad input of the clear was run again on the final sweep at five lanes
and failed as before ("no single step in which the pps edge and the clear
meet").

- Survivors 96 and 100 have no test yet, and survivor 29's proof was not
  repeated at five lanes.
- A clear against bits 1 and 2 cannot occur, and the pins show the meeting
  for bit 3 alone. ``regs_irq`` checks bits 0, 3 and 4.
- The dump spacing is checked by the RTL assertion alone, so no netlist run
  checks it. No gate-level run of the new bench was made.
- ``first_round`` and ``lanes5`` are left out of the sign-off list for time,
  and ``disabled_load`` has no five-lane case.
- The sign-off runs took 33.7 to 36.2 s together in three runs of the
  same list, so the margin to 40 s is small.
