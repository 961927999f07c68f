Two skew figures of release 1.1
===============================

On the routed layout of release 1.1 (run ``release_make_11``, commit
``fcc0d19``) the sign-off command reports ``clock_skew_ns`` as 0.766 ns,
while the project's clock report gave 0.167 ns for ``core_clk`` and
0.168 ns for ``scan_clk`` against the 0.25 ns goal. Run ``clock_skew_trace``
traced the two figures on that layout, with the database, the extraction
and the per-instance power of that run copied into its own build folder
``clock_skew_trace``, and ``make clock-report-signoff`` run there.

Lines of both reports
---------------------

The sign-off command takes each register's and latch's clock latency at its
active edge, midway between the early and the late arrival, and reports the
largest spread over modes, corners and clocks. Its extreme sinks, from the
timing facts of the shift mode at the slow corner::

  sink  scan_clk  scan_lockup_37/GATE_N                                           2.883920
  sink  scan_clk  u_results.gen_pointer_sync[8].u_sync_write.stage1$_DFF_PN0_/CLK  2.117582
  sink  scan_clk  u_spi.spi_miso$_DFF_NN0_/CLK                                    2.805433

2.8839 less 2.1176 is the 0.766 ns. The functional mode gives 0.766 ns for
``core_clk`` between the same latch and a lane 0 channel register
(``target[2]``, 2.1179 ns).

The clock report before the change read every pin at the rising edge of the
clock source, the latest arrival at the slow corner::

  flow: scan_clk: 6717 sinks, 2476 buffers, levels 10 to 14, slow 2.250 to 2.418 ns, skew 0.168 ns

  scan_clk  scan_lockup_37/GATE_N                                            sg13g2_dllrq_1    2.3848
  scan_clk  u_spi.spi_miso$_DFF_NN0_/CLK                                     sg13g2_sdfrbpq_1  2.3024
  scan_clk  u_results.gen_pointer_sync[8].u_sync_write.stage1$_DFF_PN0_/CLK  sg13g2_sdfrbpq_1  2.2498

Its latest sink was ``u_results.word_index[2]`` at 2.4183 ns, and both
reports had the same earliest sink.

Cause
-----

The lockup latches (``sg13g2_dllrq_1``, 106 of them) open on the falling
edge of ``GATE_N``, and ``spi_miso`` is clocked through an inverter by the
falling edge of its clock. The sign-off command times them at that edge,
while the clock report timed them at the rising edge, which closes a latch
and does not clock ``spi_miso`` at all. The two edges leave the tree about
0.6 ns apart, because the kit's input pad is slow to fall at the slow
corner. Its Liberty gives ``pad`` to ``p2c`` 0.128 ns rising and 0.678 ns
falling at its smallest input transition and load, and the timer reads at
the ``core_clk`` pad and the latch::

  u_pads.u_pad_core_clk/p2c  (scan_clk ^) r 0.3324:0.4238 f ---:---
                             (scan_clk v) r ---:--- f 20.8931:21.0491
  scan_lockup_37/GATE_N      (scan_clk ^) r 2.1058:2.3848 f ---:---
                             (scan_clk v) r ---:--- f 22.7107:23.0580

With the falling edge at 20 ns, the latch opens 2.711 to 3.058 ns after it,
0.673 ns later than the rising edge reaches it, and 0.625 ns of that is the
pad. The midpoint of 2.711 and 3.058 is the command's 2.884 ns, and at
``spi_miso`` the falling source edge gives 2.808 ns, the same to 3 ps as the
command's 2.805 ns. The 2.302 ns of the old report was the pin's falling
transition after the rising source edge.

The rest of the difference is the midpoint. The mended report reads the
latest arrival, 0.808 ns for ``scan_clk``, and the half-window between early
and late arrival is 0.174 ns at the latch against 0.132 ns at the earliest
register, which takes 0.042 ns off in the command's figure. The sets of
sinks differ in ways that move neither extreme: the command leaves out the
ten SRAM clock pins and the 113 clock gates, and counts the SPI frame latch
as its own clock ``spi_frame`` at 0 ns, which the clock report left out.
Nothing in the command's lines shows a fault of its own.

Fix
---

The clock report now finds each pin's active edge from the timer's list of
registers by clock edge, times the pin at that edge of the source less the
edge's time there, and adds the frame latch under ``spi_frame``. It stops
where a register clock pin is not reached from its clock's pad, where a
load on the tree is neither a register, a latch nor an SRAM clock pin, or
where a clock gate is not reached. The clock gates are listed at their
rising edge and kept out of the skew. Each clock's summary line names the
sinks on the falling edge and the spread of the rising-edge sinks alone,
and the report gives the skew measured from the pad's core pin. The skew
check reads the figure by the words "skew X ns" in the summary line. The
clock tree and its balance are unchanged.

Results
-------

The clock report at the slow corner, on the layout of ``release_make_11``,
before and after the change (run ``clock_skew_trace``), against the command's
spread per clock at the same corner:

=====  =============  =============  ===================  ============  =============  ===========
mode   clock          before, ns     after, sinks         after, ns     from pad core  sign-off,
                                     (falling)                          pin, ns        ns
=====  =============  =============  ===================  ============  =============  ===========
func   ``core_clk``   0.167          6,419 (102)          0.807         0.188          0.766
func   ``smp_clk``    0.071          119 (2)              0.707         0.066          0.672
func   ``res_clk``    0.056          115 (1)              0.677         0.056          0.640
func   ``spi_sclk``   0.116          64 (2)               0.709         0.105          0.670
func   ``spi_frame``  not reported   1 (0)                0.000                        0.000
shift  ``scan_clk``   0.168          6,717 (107)          0.808         0.188          0.766
shift  ``spi_frame``  not reported   1 (0)                0.000                        0.000
=====  =============  =============  ===================  ============  =============  ===========

The rising-edge sinks alone keep 0.167 ns (``core_clk``) and 0.168 ns
(``scan_clk``). Every clock with a falling-edge sink is now over the 0.25 ns
goal, by the pad's slower falling edge, while the tree below each pad stays
within it. ``make check-skew`` therefore fails on release 1.1:

.. code-block:: text

  clock-skew: build/ddc_chip/clock/signoff/clock_report_func.log: core_clk: 0.807 ns, OVER 0.25 ns
  clock-skew: build/ddc_chip/clock/signoff/clock_report_shift.log: scan_clk: 0.808 ns, OVER 0.25 ns
  clock-skew: 5 clocks over 0.25 ns

The check was also run on other inputs. On the report of before the change
it passed at 0.25 ns and failed with ``CLOCK_SKEW_MAX=0.1`` (3 clocks over),
on the mended report it failed with ``CLOCK_SKEW_MAX=0.1`` (5 clocks over),
and with ``CLOCK_SKEW_DIR`` naming a folder without reports it failed on
the missing log. The mended report's summary lines passed with a limit of
0.81 ns, run only to see that the check reads the new lines.

Open
----

The goal and the tree were left as they are, and whether the goal is meant
for both edges is open. The flow's clock balance still measures the rising
edge alone, so it cannot see the lockup latches' spread of 0.188 ns on the
falling edge. The fast corner (0.361 ns for ``core_clk``) is reported but
not judged. The sign-off command was not run again.
