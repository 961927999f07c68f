Release 1.1 sign-off runs
=========================

Release 1.1 is commit ``fcc0d19`` ("Release 1.1: register clock gating,
designed clock tree, new outline"). Each run used its own clean clone of
that commit, built from nothing with eight flow threads, and the two ran
side by side. Both routed DEFs were byte-identical to the one of the run
``signoff_11`` of ``c8da1b4``, which recorded ``runs/signoff.csv`` (SHA-256
beginning ``7353bc38b055b02c``).

Run ``release_make_11``: make signoff
-------------------------------------

``make signoff`` rebuilt every stage from synthesis to the filled GDS in
about 9 minutes (6.6 of them in the density fill), ran the sign-off command
with four jobs, and then the project's own checks, the clock skew check,
the hand-off views and the hand-off reports; 66 minutes in all, beside the
other run.

Report lines::

    PASS  equiv        6 of 6 items passed, 72 s
    PASS  bench        17 of 17 items passed, 401 s
    PASS  slack        39 of 39 items passed, 417 s
    PASS  routing      5 of 5 items passed, 466 s
    PASS  clocks       16 of 16 items passed, 716 s
    PASS  lvs          25 of 25 items passed, 1051 s
    PASS  drc          3 of 3 items passed, 1332 s
    PASS  power        6 of 6 items passed, 1708 s
    PASS  ir           2 of 2 items passed, 2092 s
    PASS  gatesim      22 of 22 items passed, 2775 s
    PASS  mutants      2 of 2 items passed, 2912 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ddc_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check compared the run with ``runs/signoff.csv`` and passed, and
the goals check held power (26.03 mW) and clock power (6.98 mW) to their
goals. The project's checks, run by the same target, 66 minutes after the
start::

    check: all 9 floorplan and scan checks passed
    signoff: check-final passed
    signoff: scan-flush passed
    signoff: reset-x passed
    EM PASS: every segment and via is within its limit
    clock-skew: build/ddc_chip/clock/signoff/clock_report_func.log: core_clk: 0.167 ns, within 0.25 ns
    clock-skew: build/ddc_chip/clock/signoff/clock_report_func.log: smp_clk: 0.071 ns, within 0.25 ns
    clock-skew: build/ddc_chip/clock/signoff/clock_report_func.log: res_clk: 0.056 ns, within 0.25 ns
    clock-skew: build/ddc_chip/clock/signoff/clock_report_func.log: spi_sclk: 0.116 ns, within 0.25 ns
    clock-skew: build/ddc_chip/clock/signoff/clock_report_shift.log: scan_clk: 0.168 ns, within 0.25 ns
    views: 14 read-back checks passed, views in build/views
    reports: build/reports, 119 s, exit 0
    signoff: SIGNOFF PASS ddc_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

From the hand-off reports::

    rail     pins  worst mV  worst %  average mV  margin mV status  worst at
    VDD    120746     3.865    0.322       2.469     32.135 PASS    clkbuf_leaf_2__0505_ (1355.76, 650.67)
    VSS    120737     3.197    0.266       2.277     32.803 PASS    clkbuf_2_0_0_gen_lane_0__u_lane__00134_ (817.20, 1590.99)

    Flat timing, mode func, corner slow_1p08V_125C
    group          setup WNS setup TNS    ends  fail    hold WNS  hold TNS    ends  fail
    core_clk           0.374     0.000    7278     0       0.288     0.000    7176     0

Run ``release_bar_11``: the release bars
----------------------------------------

``make eco build/ddc_chip/final.v gds`` and then ``signoff run
signoff/ddc_chip.toml --release -j 4`` on the second clone::

    PASS  equiv        6 of 6 items passed, 65 s
    PASS  bench        17 of 17 items passed, 844 s
    PASS  routing      5 of 5 items passed, 1020 s
    PASS  drc          3 of 3 items passed, 1074 s
    PASS  slack        39 of 39 items passed, 1121 s
    PASS  power        6 of 6 items passed, 1179 s
    PASS  clocks       16 of 16 items passed, 1279 s
    PASS  lvs          25 of 25 items passed, 1425 s
    PASS  ir           2 of 2 items passed, 1465 s
    PASS  gatesim      22 of 22 items passed, 2808 s
    PASS  mutants      2 of 2 items passed, 2942 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ddc_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The run took 58 minutes with the flow. Under the release bars it noted that
the kit's extra DRC rules were not run, as for a release of over 10,000
cells, and nothing was open. The project's own row in ``tb/pending``
(mutant 29) is not one of the command's checks and did not change the
verdict.

The lock check is not applicable in a clone, which holds no copy of the
customer's lock; ``signoff lock`` in the working tree reads LOCK PASS, and
CI compares the lock on every change.

Not run here: the stricter antenna deck (run on 1.0's layout only), the
kit's extra DRC rules, and the views' equivalence check on a bad netlist.
