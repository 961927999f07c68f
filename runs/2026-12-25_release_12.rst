Release 1.2 sign-off runs
=========================

Release 1.2 is commit ``d3cefe2``. Each run used its own clean clone of that
commit, built from nothing with eight flow threads, and the two ran side by
side. Both rebuilt release 1.1's routed layout byte-identical to that of
``signoff_11`` (``final.def`` SHA-256 beginning ``7353bc38b055b02c``), and both ECO'd
layouts were byte-identical to each other (``final.def`` SHA-256 beginning
``70a11ed91dcc2ff3``).

Run ``release_make_12``: make signoff
-------------------------------------

``make signoff`` rebuilt release 1.1's layout, synthesized the patched RTL,
made the change list, ran the ECO and the shift-mode hold stage on the 1.1
database and filled the GDS, ran the sign-off command on the ECO'd chip with
four jobs, and then the project's own checks, the clock skew check, the
hand-off views and the hand-off reports; about 65 minutes in all, beside
the other run.

Report lines::

    PASS  equiv        6 of 6 items passed, 146 s
    PASS  frozen       7 of 7 items passed, 201 s
    PASS  slack        39 of 39 items passed, 356 s
    PASS  bench        18 of 18 items passed, 597 s
    PASS  lvs          25 of 25 items passed, 921 s
    PASS  power        6 of 6 items passed, 1050 s
    PASS  routing      5 of 5 items passed, 1100 s
    PASS  drc          3 of 3 items passed, 1388 s
    PASS  ir           2 of 2 items passed, 1633 s
    PASS  gatesim      24 of 24 items passed, 2603 s
    PASS  mutants      2 of 2 items passed, 2736 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ddc_chip_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The project's checks, run by the same target::

    signoff: check-final passed
    scan-flush: PASS: 4 of 4 chains in 2.9 s
    signoff: scan-flush passed
    signoff: reset-x passed
    EM PASS: every segment and via is within its limit
    signoff: em passed
    clock-skew: build/eco/ddc_chip/clock/signoff/clock_report_func.log: core_clk: 0.241 ns, within 0.25 ns
    clock-skew: build/eco/ddc_chip/clock/signoff/clock_report_shift.log: scan_clk: 0.241 ns, within 0.25 ns
    signoff: clock-skew passed
    views: 14 read-back checks passed, views in build/eco/views
    signoff: views passed
    EM PASS: every segment and via is within its limit
    signoff: reports passed
    signoff: SIGNOFF PASS ddc_chip_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Run ``release_bar_12``: the release bars
----------------------------------------

On the second clone, ``make eco build/ddc_chip/final.v eco-layout
build/eco/ddc_chip/final.v`` and ``make eco-gds`` built the layouts, and
``signoff run signoff/ddc_chip_eco.toml --release`` then ended::

    PASS  frozen       7 of 7 items passed, 180 s
    PASS  slack        39 of 39 items passed, 427 s
    PASS  lvs          25 of 25 items passed, 903 s
    PASS  drc          3 of 3 items passed, 1342 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ddc_chip_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Not run here
------------

The kit's extra DRC rules, which the release bars leave out at this size,
ran as run ``drc_extra_12`` on the GDS of ``signoff_12``, whose layout
differs from the release's only in the clock leaves of the 54 new
flip-flops and the wires to them, and found nothing (run record "Extra DRC
rules on the 1.1 layout", section "For release 1.2").

The lock check is not applicable in both runs, because the clean clones lie
outside the folder that holds the locked copy; the working checkout passes
it (``signoff lock``: 0 of 27 locked files missing or changed). The release
differs from ``signoff_12`` in the clock leaves of the new flip-flops, so
setup slack reads +0.358 ns against the recorded +0.270 ns, within the
record check's 2% of the period.
