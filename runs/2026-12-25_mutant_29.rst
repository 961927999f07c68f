Mutant 29 of the 1.1 draw
=========================

Run ``mutants_29``: ``signoff run signoff/ddc_chip.toml --only mutants -j 4
--out build/mutants_29`` on commit ``89d87e0``, with the proof
``make proof-visit-start`` on the same commit. The run before is
``release_make_11`` of commit ``fcc0d19``. Commit ``b80fc00`` changes only
``tb/README.rst``, ``tb/pending`` and a trace file beside the proof, so the
RTL and the bench are those of both runs.

Cause
-----

Mutant 29 ties ``has_next && next_enabled`` to 1 in lane 0's
``visit_start = has_next && next_enabled && slot == 9'd271``
(``rtl/ddc_lane_sequencer.sv:156``). The strobe then also fires before a
visit of a disabled channel, after the round's last visit, and in every
cycle of a lane reset that catches the slot at 271. Each extra strobe
reloads the carrier phase, the code rate, code phase and generator state
from the start values of the last enabled channel, and clears the six
correlation sums.

No run of the bench caught it, because nothing that leaves the lane reads
those registers before the next real strobe loads them again. A write-back
(slots 264 to 270) and a dump (slot 268) come only in a visit of an enabled
channel, and that visit always starts with a real strobe at slot 271 of the
switch before it. The sample pipeline is empty by slot 261, so no earlier
sample reaches the registers after that strobe either. The only pins that
differ are the state SRAM's data inputs in the read slots of a switch that
follows a spurious strobe, which the macro ignores in a read.

Proof
-----

A bench run could not catch the mutant, so ``make proof-visit-start``
(``tests/formal/visit_start.sby``) proves it equivalent by k-induction. The
miter shares lane 0's sequencer, channel table, window reader and
interpolator, and instantiates the carrier, code generator and correlators
twice, one copy with the real strobe and one with the mutant's
``slot == 271``. The state SRAM read data, window data, commits, tick, lane
reset and samples are free inputs. From a start in reset, every word
written to the state SRAM and every dump field must be equal in every step.

The first attempt, with the equalities alone, did not finish: the solver
stalled for over 15 minutes on the rotated samples, because it cannot carry
equal cosine and sine values through two copies of the rotation's
multipliers. With the interpolator's samples cut to a free input and the
rotation's congruence given as an assumption, the proof passes in 4 s. The
script checks that each rotation reads only the shared sample and its own
cosine and sine registers, so the assumption holds by construction.

From the proof's log::

   engine_0 (smtbmc yices) returned pass for basecase
   engine_0 (smtbmc yices) returned pass for induction
   successful proof by k-induction.
   DONE (PASS, rc=0)

The bad input moves the mutant's strobe to slot 263, ahead of the
write-back, and keeps only the two output assertions
(``VISIT_START_TASK=broken``). Its shortest difference lies about 300 core
cycles after reset, that is about 600 steps with the clock as a free input.
Bounded model checking to 700 steps reached step 579 in 55 minutes on one
thread, spent 27 more on step 580, and was stopped after 82 minutes without
a verdict, so the bad input's failure in the proof script is unchecked. The
directed
trace ``tests/formal/visit_start_trace.sv`` shows the difference instead. It
drives the miter in Verilator through 12 rounds, with commits to five
channels, a lane reset in mid-round and random SRAM data and samples::

   equal:  23554 cycles, 96 writes, 4 dumps, 0 unequal (first at cycle -1), 0 with an invariant broken
           TRACE PASS
   broken: 23554 cycles, 96 writes, 4 dumps, 80 unequal (first at cycle 300), 192 with an invariant broken
           TRACE PASS

Before and after
----------------

=============================  =====================  =====================
figure                         release_make_11        mutants_29
                               (fcc0d19)              (89d87e0)
=============================  =====================  =====================
mutants caught, all            29 of 30               29 of 30
mutants caught, control        20 of 20 (1 proved     20 of 20 (1 proved
                               by the command)        by the command)
survivor 29                    open, in tb/pending    proved equivalent
                                                      (``proof-visit-start``)
=============================  =====================  =====================

The sign-off command still reports mutant 29 as a survivor, since it cannot
know of the proof::

   PASS  mutants      2 of 2 items passed, 362 s
           note: survivor 29 (all): rtl/ddc_lane_sequencer.sv:156: 'has_next && next_enabled' stuck at 1 in 'has_next && next_enabled && slot == 9'd271', in the logic of gen_lane[0].u_lane.u_carrier.visit_start

The row ``mutant-survivors:29`` is gone from ``tb/pending``, and
``tb/README.rst`` ("Mutants") gives the argument, the proof and the trace.
The bench is unchanged, and ``make test`` (model self-tests, case check and
16 bench runs at four, three and five lanes) passed on it.

Not checked
-----------

The proof covers lane 0 only, where the draw placed the mutant. It does not
run in CI. The shared units are taken as they are in the RTL and are not
themselves proved. The miter repeats the lane's wiring of the units rather
than instantiating the lane, whose SRAM macros would have to be modelled.
