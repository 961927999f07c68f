Bench records one sample off
============================

The first bench runs on the full RTL passed the register, reset, SPI and
back-pressure runs, but every record of the workload, commit-phase and
disabled-load runs differed from the model in its correlations while its
delay matched:

::

   seen     ch 0 bank 1 first 1 seq 0 block 7 W1 5e548133 W2 01400421 W3 0104052e
   expected ch 0 bank 1 first 1 seq 0 block 7 W1 5e548133 W2 0112049b W3 00b00506

Rerunning the model with the sample stream delayed by one sample reproduced
the seen record exactly, and a shift of one the other way or of two did not.
The capture registered the pins once more before assembling a word, so the
sample taken at the last edge while the capture was still in reset became
sample time 0. That contradicts the interface document, which gives the first
sample out of reset time 0. The pins now go straight into the word registers,
and the interface document names the exact edge.

After the fix the three runs passed, and the workload printed:

==========================  ========  ===================
figure                      result    specification
==========================  ========  ===================
``dumps_drained``           96        96 or more
``busy_cycles``             1,680     1,680 or less
``switch_idle_cycles``      24        24 or less
``update_cycles``           14        16 or less
==========================  ========  ===================
