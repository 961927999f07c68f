Release 1.6 sign-off runs
=========================

Release 1.6 is commit ``f1777da``. Its runs were made on clean clones, each
beside a copy of the locked files, so that the lock check compares.

``release_make_16a`` (commit ``4c0f1a5``, the layout before ``test_mode``
was buffered) failed the electrical check on ``test_mode``'s slew and was
stopped; the run record "Mends of release 1.6 on the five-lane derivative"
gives it.

``release_make_16b`` ran ``make signoff SIGNOFF_ARGS=--record`` on a clean
clone of ``f1777da``, started with ``HOME`` unset. The flow rebuilt the
derivative byte-identical to the flow's own build (``final.def``
``a57631a9b22b4b3b``). The sign-off command passed 28 checks and stopped in
LVS::

    ERROR lvs          20 of 21 items passed, 626 s
            error run: magic exited with -11: Switching to BOX tool.; see build/signoff/ddc_chip_l5/lvs/extract.log
    SIGNOFF FAIL ddc_chip_l5 (not signed off): 28 passed; failed: lvs; not applicable: frozen, rebuilt, levels, faults, record

Magic crashes at start-up when ``HOME`` is unset (exit 139 on a bare
``magic -dnull -noconsole``, 0 with ``HOME`` set), before it reads the
layout. Every project check of the run passed::

    signoff: check-final passed
    signoff: scan-flush passed
    signoff: reset-x passed
    signoff: em passed
    signoff: clock-skew passed
    signoff: views passed
    signoff: reports passed
    signoff: spare-map passed
    signoff: check-pads passed
    signoff: revision-trial passed
    signoff: pictures passed

``release_signoff_16c`` then ran ``signoff run signoff/ddc_chip_l5.toml -j 8
--out build/signoff_c --record`` on the same clone and layout, with ``HOME``
set::

    PASS  lvs          26 of 26 items passed, 1460 s
    PASS  gatesim      24 of 24 items passed, 1868 s
    PASS  mutants      2 of 2 items passed, 1990 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS ddc_chip_l5: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal ``release_make_16b``'s but for the bench's run time, and
it wrote them to ``runs/signoff.csv``. The two runs together sign the
derivative off; no single ``make signoff`` run with SIGNOFF PASS was made.

=========================================  ==========================
figure (``release_make_16b``)              1.6
=========================================  ==========================
setup, slow corner, functional / shift     +0.315 / +1.366 ns
hold, worst (shift, fast corner)           +0.065 ns
results outputs, setup / hold              +1.768 / +1.238 ns
power, clock power                         32.94 mW, 9.44 mW
IR drop                                    0.458%
utilization, every placed cell             54.88% (64,013 cells)
clock skew, ``core_clk`` and ``scan_clk``  0.217 ns
EM, worst                                  43% Metal1 at cell pins
spares, distance to every type             140.0 um
=========================================  ==========================

What was not run: the kit's extra DRC rules (left out for designs over
10,000 cells by the derivative's configuration), a ``--release`` run, and a
single ``make signoff`` run with ``HOME`` set.
