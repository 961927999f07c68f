Bench of the five-lane derivative
=================================

Release 1.5 runs release 1.4's bench on ``ddc_chip_l5`` with the patches of
``eco/1.5``. Every run below was made after ``make l5-sources``, with the
RTL of release 1.4 at ``LANES`` = 5 and no other change. The runs up to
commit ``f1f1ff4`` were made in the build folder
``/var/cache/tarija/h_bench15_build``, those of "Survivors 96, 100 and 29" at
commit ``af94f22`` in ``/var/cache/tarija/h_mut15_build``.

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

The list now holds eleven runs at five lanes. Wall times of the runs, in
``so_bench`` of ``f1f1ff4`` and in ``so_bench`` of ``af94f22`` (with the
checks of "Survivors 96, 100 and 29"):

=========================  =========  =========  ===================
run                        f1f1ff4 s  af94f22 s  simulated, af94f22
=========================  =========  =========  ===================
``reset_all`` (seed 7)     7.3        8.1
``irq_polarity``           6.1        5.0
``reset_each``             5.1        5.7
``workload``               3.6        3.9
``backpressure``           3.2        3.3
``registers``              2.8        2.9
``commit_phases``          1.7        2.3        968 us (was 843)
``range_timing``           1.9        1.1        525 us (was 463)
``range_limits``           1.4        1.7
``spi_abort``              0.6        0.4
``test_mode``              0.0        0.0
all                        33.7       34.4
=========================  =========  =========  ===================

The wall times move by up to a second from run to run with the machine's
load, while the two extended runs simulate 15 % and 13 % longer. The
sign-off command printed no time note for the new list::

   PASS  bench        17 of 17 items passed, 124 s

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

Three survivors remained after ``so_mut3``: 29 (all), 96 and 100
(control). The next section answers them.

Survivors 96, 100 and 29
------------------------

Mutant 96 inverts lane 2's window-reader register ``prefetching`` for every
reader, its own hold path included. Outside ``prefetch_start`` and
``samples_done`` the register then toggles each cycle, so the lane reads the
window only on every other cycle. The word queue still keeps up at ordinary
steps, because a word holds four samples: at a step of s samples the
alignment register takes s / 4 words a cycle, against one read in two cycles
less those lost to window writes (one in 33.6 cycles). A trace of the window
reader alone against a copy with the register inverted, a window write every
33 or 34 cycles at every phase, showed the first different tap at a step of
1.89 samples, and differences at 50 of 67 write phases from 1.96 on. Every
case and directed model of the bench steps within 0.0003 of 1 sample, so
every run passed.

A record needs every visit of its four to start between 2 and 500 samples,
which a delay rate beyond -0.65 cannot keep, so no specified record shows
the mutant. The sums in ``STATE`` words 8 and 9 after the first visits of a
fresh start are specified, though. ``range_timing`` now starts one model in
channel 0 of lanes 1 and 2 at a delay of 500 samples and a delay rate of
-0.97 (0xFFC1_EB85, step 1.97). Both visits of blocks T and T + 1 start in
range and read only samples that have arrived, and the run compares the low
half of word 8 in both lanes 600 core cycles after the first sample of
block T + 2. It then resets lanes 1 and 2 before the fourth visit, which
would start out of range. With mutant 96 (``so_mut``)::

   [300.486 us] fast pair: early sums f9f3ff42 in lane 1, 019fff1a in lane 2 after two visits at step 1.97
   ERROR at 300.486 us: fast pair: lane 2's early sums 019fff1a differ from lane 1's f9f3ff42

The same build failed with the mutant and passed without it at seeds 1 to
9.

Mutant 100 ties the match of channel 2 in lane 4's host port high. Synthesis
shares that match among the valid, pending and bank lookups, and the last
match of the loop wins, so a request to channel 24 or 25 takes channel 26's
pending and bank bits. A ``MODEL`` write to channel 24 then goes to its
active bank whenever channel 26 stands in the other bank.
``commit_phases_l5`` now starts channel 26 first and loads channel 24 once
channel 26's bank has swapped, with the first write taking effect 64
samples after the swap (57 blocks, 88 writes and 75 records, from 49, 74
and 47). With the mutant, channel 24 runs on its unwritten
bank::

   ERROR at 941.019 us: lock pin 0 at the end, expected 1
   ERROR at 960.922 us: CH_RANGE at the end of a case in range: expected 0x00000000, seen 0x01000000
   BENCH FAIL (14 errors)

Mutant 29 is lane 0's visit start with ``has_next && next_enabled`` tied
high, the mutant that "Mutant 29 of the 1.1 draw" proves equivalent at four
lanes. ``tests/formal/visit_start_l5.sby`` runs the same miter and checks on
the sources in ``build/l5/src/rtl``. Lane 0's stagger is 0 at any lane
count, and it is the only use of ``LANES`` in the lane's units, so the
miter's sequencer at ``LANES`` = 4 is lane 0 of the derivative::

   engine_0 (smtbmc yices) returned pass for basecase
   engine_0 (smtbmc yices) returned pass for induction
   successful proof by k-induction.
   DONE (PASS, rc=0)

It took 4 s. The bad input (the strobe at slot 263) failed in the directed
trace built on the same sources, as at four lanes: 23,554 cycles, 96 writes,
4 dumps, 80 unequal words (the first in cycle 300) and 192 broken
invariants, against 0 and 0 for the miter as proved. The trace was built
with ``--no-assert``, because its random window data starves the window
reader's queue and stops the run at the reader's assertion
(``ddc_lane_window_reader.sv:207``).

Run ``so_mut`` (``signoff run signoff/ddc_chip_l5.toml --only
coverage,mutants -j 4``, commit ``af94f22``)::

   PASS  coverage     3 of 3 items passed, 221 s
   PASS  mutants      2 of 2 items passed, 478 s
           note: survivor 29 (all): ../h_mut15_build/l5/src/rtl/ddc_lane_sequencer.sv:157: 'has_next && next_enabled' stuck at 1 in 'has_next && next_enabled && slot == 9'd271', in the logic of gen_lane[0].u_lane.u_carrier.visit_start

==================  =========================  ==========================
figure              ``so_mut3`` (``f1f1ff4``)  ``so_mut`` (``af94f22``)
==================  =========================  ==========================
lines               99.8 % (1,155/1,157)       99.8 % (1,155/1,157)
branches            99.5 % (434/436)           99.5 % (434/436)
mutants, all        29 of 30                   29 of 30, survivor 29
                                               proved equivalent
mutants, control    18 of 20                   20 of 20
mutant 96           survived                   caught by ``range_timing``
mutant 100          survived                   caught by ``commit_phases``
==================  =========================  ==========================

What failed and what is unchecked
---------------------------------

``make l5-test OPT_FAST=-O0 BENCH_JOBS=1`` passed at ``ca14d9f`` (the bench
of ``af94f22``), in 7 min 45 s::

   15 passed, 0 failed     (4 lanes)
   7 passed, 0 failed      (3 lanes)
   15 passed, 0 failed     (5 lanes)
   37 passed, 0 failed

The fast pair read f9f3ff42 in both lanes at four and five lanes.

The earlier runs of this record:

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

- The fast pair does not run at three lanes, where lane 2 holds
  ``range_timing``'s channel out of range. The mutants are drawn at five
  lanes only.
- The proof's bad input fails in the trace alone. Bounded model checking of
  it was not tried at five lanes, since it ran 82 minutes without a verdict
  at four.
- The window reader trace that found the 1.89 threshold is a unit trace in
  the build folder and is not part of the bench.
- A clear against bits 1 and 2 cannot occur, and the pins show the meeting
  for bit 3 alone. ``regs_irq`` checks bits 0, 3 and 4.
- The dump spacing is checked by the RTL assertion alone, so no netlist run
  checks it. No gate-level run of the new bench was made.
- ``first_round`` and ``lanes5`` are left out of the sign-off list for time,
  and ``disabled_load`` has no five-lane case.
- The sign-off runs took 33.7 to 36.2 s together in three runs of the
  earlier list and 34.4 s in one run of the new list, so the margin to 40 s
  is small.
