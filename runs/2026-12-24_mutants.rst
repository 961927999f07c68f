Mutant survivors
================

Run ``mutants_m1``: ``signoff run signoff/ddc_chip.toml --only
design,bench,coverage,mutants -j 4`` on commit ``4091905``, against the run
``function_f4`` of commit ``f7f58ed`` before.

Cause
-----

Two mutants of the sign-off draw survived every bench run:

* Mutant 92 (control draw): ``rtl/ddc_lane_window_reader.sv:126``, lane 2's
  window reader's ``prefetching`` flag inverted. The flag toggles in every
  cycle of a visit and the SRAM reads come at half rate, which still keeps
  the word queue filled in a visit, so no record changed.
* Mutant 22 (full draw): ``rtl/ddc_chip.sv:192``, the spine's round-bus
  register without its reset, named by the draw as the lane 0 sequencer's
  ``tick_block``, which it feeds. It loads in every cycle, its readers use
  it only with the round bus's tick bit, and the tick bit keeps its reset.

Tests added
-----------

* A bench run ``first_round`` (``tb/ddc_tb.sv``, listed in the
  configuration's bench runs and in ``tb/run_bench.sh``): channel 0 of every
  lane is committed to block 4 after a chip reset, so each lane's first
  round opens with an enabled channel, whose first records must equal their
  twins in the other lanes. The mutated flag reads during the lead-in of the
  round, and one of those reads lands at the head of the new channel's word
  queue. The run takes about 1 s.
* A proof ``make proof-spine-block`` (``tests/formal``): a miter of the spine
  register with and without its reset, each feeding copies of the four lane
  sequencers, asserts that every sequencer output is equal in every cycle
  from a start in reset. It passed in 904 s with the PDR engine on one
  thread. Its bad input (``SPINE_BLOCK_TASK=broken``) also drops the tick
  bit's reset, and the proof failed on it at step 2 with two failed
  assertions. The proof is left out of CI because of its length.

Report lines
------------

From the run's summary::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  mutants      2 of 2 items passed, 450 s
           note: survivor 22 (all): rtl/ddc_chip.sv:192: gen_lane[0].u_lane.u_sequencer.tick_block is never reset

and from its mutant table::

   22,all,survived,,rtl/ddc_chip.sv:192: gen_lane[0].u_lane.u_sequencer.tick_block is never reset
   92,control,caught,test=first_round,rtl/ddc_lane_window_reader.sv:126: gen_lane[2].u_lane.u_window_reader.prefetching inverted

Before and after
----------------

==========================  ====================  ====================
figure                      function_f4           mutants_m1
                            (f7f58ed)             (4091905)
==========================  ====================  ====================
mutants caught, all         29 of 30              29 of 30 (22 proved
                                                  equivalent)
mutants caught, control     19 of 20              20 of 20
lines, branches             99.8%, 99.5%          99.814%, 99.522%
bench time (Verilator)      20.3 s (1)            22.9 s
==========================  ====================  ====================

(1) From the release-bar run of commit ``b721b4e``, whose bench had the
same runs as ``function_f4``.

The bench runs together stay under the 40 s limit. Mutant 22 is listed in
``tb/README.rst`` as equivalent, with the argument and the proof; the
sign-off command still counts it as a survivor, since it cannot know of the
proof.
