Clock skew ECO on the routed tree
=================================

The clock tree stage balances the tree on wires estimated from the
placement. On the routed layout of ``b6aa3a1`` the sign-off extraction
spread the ``core_clk`` and ``scan_clk`` sinks from 2.232 to 2.498 ns at the
slow corner (0.266 ns of skew, against 0.185 ns on estimated wires), over
the 0.25 ns goal. The functional ECO stage now balances the tree again on
its own extraction of the routed wires, ahead of the timing repair, and
every clock's skew is 0.169 ns or less at sign-off in both modes.

Cause
-----

The extraction added delay unevenly. The latest sinks were the 30
registers behind lane 2's ``u_model2_gate`` (2.462 to 2.498 ns), whose
leaves lie in the crowded spine near x = 1,000 to 1,080 um. The earliest
were lane 3's ``u_model_gate`` branch (2.232 ns) and, within 0.01 ns of it,
leaves of lane 0's channel 4 target gate and of the ``smp_clk`` mux near
the root. The next latest sinks after lane 2's branch were at 2.453 ns.

Before relying on the flow's extraction for the clock, its arrivals were
compared with sign-off's on the head's final layout, sink by sink: the
flow reads each of the 6,717 sinks 0.006 ns earlier to 0.024 ns later than
sign-off (mean +0.009 ns, deviation 0.004 ns), so its skew is within
0.03 ns of sign-off's. The run record "Flow timer against sign-off" had
shown the same for data paths.

Fix
---

The balance procedures of the clock tree stage moved unchanged into
``flow/clock_balance.tcl``, which both stages source. With an extraction
read, a step is judged on the timer with the extracted wires left in
place, and the changed nets are only routed and extracted again after the
round. In ``flow/eco.tcl`` each round:

1. Every sink is measured in the shift topology (test mode held at 1), as
   the clock report measures it.
2. Any SRAM gate whose pin lies outside its bound is hung again.
3. The tree balance runs up to ``eco_balance_steps`` rounds of steps toward
   a window of +-0.08 ns about the middle. The muxed domains get no bias,
   because they were aimed later only for the estimate's error.
4. The changed nets are routed with ``route_changes`` and extracted again.

Every step is also judged on the 10 SRAM clock pins, so no step can move
one further past its bound. The loop stops when the skew is
``eco_balance_skew`` (0.19 ns) or less with every SRAM pin inside its bound,
or after ``eco_balance_rounds`` (3) routes. The tree's cells are held from
timing repair again afterwards. Settings are in the timing ECO block of
``flow/settings.tcl`` and can be overridden from the environment for a
trial, as those of the clock tree stage can.

Log of the stage::

    flow: clock balance round 1: 6717 sinks 2.231 to 2.494 ns, skew 0.264 ns, middle 2.337 ns
    flow: balanced: 148 steps tried, 26 drivers resized and 0 buffers added
    flow: 81 nets to route again
    flow: clock balance round 2: 6717 sinks 2.254 to 2.437 ns, skew 0.183 ns, middle 2.338 ns
    flow: balanced: 79 steps tried, 5 drivers resized and 0 buffers added
    flow: clock balance round 3: 6717 sinks 2.254 to 2.421 ns, skew 0.167 ns, middle 2.338 ns
    flow: balanced: 43 steps tried, 1 drivers resized and 0 buffers added
    flow: clock balance round 4: 6717 sinks 2.254 to 2.418 ns, skew 0.165 ns, middle 2.338 ns

Before and after
----------------

"Before" is the layout of ``b6aa3a1`` (``final.def`` MD5 ``7f3c5ecc...``),
with the sign-off extraction of run ``main_par`` and the sign-off timing of
run ``skew_head_timing``. "After" is commit ``0ba19ae``, built by run
``skewbuild`` (``final.def`` MD5 ``6c2c5892...``), with the sign-off
extraction of run ``skew_par2`` and the timing of run ``skew_timing``. Skew is the clock report's, slow / fast,
read with ``make clock-report`` on ``final.odb`` and the sign-off SPEFs.

====================================  ====================  ====================
figure                                before (``b6aa3a1``)  after (``0ba19ae``)
====================================  ====================  ====================
core_clk skew, slow / fast            0.266 / 0.134 ns      0.167 / 0.134 ns
smp_clk skew                          0.133 / 0.056 ns      0.071 / 0.033 ns
res_clk skew                          0.054 / 0.024 ns      0.056 / 0.024 ns
spi_sclk skew                         0.118 / 0.039 ns      0.116 / 0.040 ns
scan_clk skew (shift)                 0.266 / 0.143 ns      0.169 / 0.143 ns
core_clk arrivals, slow               2.232 to 2.498 ns     2.251 to 2.418 ns
sign-off setup, func slow             +0.1268 ns            +0.1269 ns
sign-off hold, func and shift fast    +0.0991 ns            +0.0991 ns
sign-off output setup, shift slow     +0.962 ns             +0.965 ns
flow setup / hold at the ECO          +0.167 / +0.102 ns    +0.166 / +0.102 ns
flow hold after the shift ECO         +0.102 ns             +0.102 ns
tree cells resized / added            0 / 0                 27 / 0
detailed route DRC, antennas          0, 0                  0, 0
ECO stage run time                    13 s                  59 s
====================================  ====================  ====================

Sign-off's ``clocks`` check passed 16 of 16 items and ``slack`` 39 of 39.
Of the 27 resized cells, 26 were made larger (``inv_2`` to ``inv_4`` eight
times) and one smaller. The flow's worst setup lost 1 ps, and sign-off's did
not move. A second ``make eco build/ddc_chip/final.v THREADS=4`` from the
same ``route.odb`` wrote a byte-identical ``eco.odb``, so the shift ECO did
not run again.

SRAM clock pins
---------------

The SRAM pins keep their places at sign-off within about 0.001 ns. Lane
2's two SRAM pins were already later than their bound on the head's layout
(+0.019 and +0.006 ns from the middle, where the bound ends at -0.02 ns),
and they stay there. No tap within the 300 um reach of their gates arrives
early enough, and a larger or smaller driver of either gate moved the
driver's other loads out of the window by more than it gained. Lane 3's
window SRAM reads -0.074 ns at sign-off, inside its bound, but -0.083 ns
on the flow's extraction. Because lane 2's pins stay outside, the loop
always runs its three rounds (about 45 s).

Not checked
-----------

- Full sign-off was not run, only ``--only parasitics`` and ``--only
  timing``. DRC, LVS, power and the equivalence check of ``final.v`` were
  left out; the ECO only resizes buffers and inverters.
- Clock power was not measured. The 26 upsized cells add some.
- Skew at the fast corner did not change, because the balance works on the
  slow corner's arrivals only.
- In a trial, a buffer in front of lane 3's window SRAM gate added about
  0.11 ns and put the pin 0.03 ns past the late end of its bound, so the
  stage does not try one there. No subtree was early by the 0.15 ns that a
  padding buffer needs, so no buffer was added.
- With main at ``c6f57a2`` merged (timing ECO repairing setup to 0.3 ns),
  the balance gave the same rounds and 0.167 / 0.168 ns of ``core_clk`` /
  ``scan_clk`` skew at sign-off, flow setup +0.377 ns and hold +0.102 ns.
  Sign-off timing of that merge was not run.
