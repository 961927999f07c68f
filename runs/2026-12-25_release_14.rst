Release 1.4 sign-off runs
=========================

Release 1.4 is commit ``0ed8d28``. Each run used its own clean clone
of that commit, placed beside a copy of the project's lock and
requirements folder, so that the sign-off command's lock check compared the
clone with the locked files instead of reading N/A. The two ran side by
side on this 15-core machine, the make run at eight flow threads and four
sign-off jobs, the other at six flow threads and four sign-off jobs. Both
rebuilt release 1.1's routed layout byte-identical to that of
``signoff_11`` (``final.def`` SHA-256 beginning ``7353bc38b055b02c``),
release 1.2's to ``release_make_12`` (``70a11ed91dcc2ff3``), release 1.3's to
``release_make_13`` (``a894943f641d6ac8``) and release 1.4's to
``signoff_14``, the run that recorded the figures (``ee84c3d2fa80f995``).

First attempt (commit ``dcb306f``)
----------------------------------

The first pair of runs, from 20:14, reached the same verdicts as the
second. ``make signoff`` then failed two of the project's checks for a
fault of the Makefile, not of the layout: ``metal-wires`` and ``pictures``
had the layouts as prerequisites, and ``make signoff`` calls its checks
with release 1.4's RTL list on the command line, so make went back through
the stage stamps to release 1.2's synthesis, synthesized 1.4's RTL there and
stopped in the 1.2 ECO::

    stamp: changes.stamp changed
    stage: eco_function took 0 s, exit 1
    signoff: metal-wires FAILED
    signoff: pictures FAILED

The checks now read the layouts without prerequisites and fail where a file
is missing (commit ``0ed8d28``); a dry run of every check of ``make
signoff`` with its variables builds nothing. Both runs were repeated on the
new commit.

Run ``release_make_14``: make signoff
-------------------------------------

``make signoff`` rebuilt releases 1.1, 1.2 and 1.3, synthesized the 1.4
patch for the equivalence check, ran the metal-only stage and filled the
GDS of 1.3 and 1.4, ran the sign-off command on the 1.4 chip with four
jobs, and then the project's own checks. It took 4,325 s (72 minutes)
beside the other run, and make exits 1, because the verdict is SIGNOFF
OPEN rather than SIGNOFF PASS.

Report lines::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       13 of 13 items passed, 151 s
    PASS  slack        39 of 39 items passed, 760 s
    PASS  drc          3 of 3 items passed, 884 s
    PASS  lvs          25 of 25 items passed, 1117 s
    PASS  bench        18 of 18 items passed, 1332 s
    PASS  equiv        6 of 6 items passed, 1347 s
    PASS  power        6 of 6 items passed, 1383 s
    PASS  gatesim      24 of 24 items passed, 2505 s
    PASS  mutants      2 of 2 items passed, 2683 s
    OPEN  goals        11 of 12 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN ddc_chip_metal (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

The project's checks, run by the same target, all passed::

    check: PASS scan: 4 chains of 1651, 1705, 1650, 1650 registers, spread 3.3 % (limit 5 %), 0 registers in no chain, 95 spare flip-flops apart, 1 in use, faults: none
    scan-flush: PASS: 4 of 4 chains in 2.6 s
    reset-x: PASS netlist: every output known from the release on, 1.4 s
    EM PASS: every segment and via is within its limit
    clock-skew: .../clock_report_func.log: core_clk: 0.248 ns, within 0.248 ns
    clock-skew: .../clock_report_shift.log: scan_clk: 0.248 ns, within 0.248 ns
    views: 14 read-back checks passed, views in build/metal/views
    signoff: reports passed
    spare map: PASS, 96 islands, every standard cell within 149.5 um of an island's centre (bound 150 um), revision 0x03, 3 open
    metal-wires: 121606 components before, 121606 after: 0 added, 0 removed, 0 resized, 0 moved
    metal-wires: every component and every other net unchanged
    flow: 30 kept layers compared, 0 differ; left out: 8 10 19 29 30 49 50 66 67
    signoff: pictures passed

The mask table of ``make metal-gds-compare`` equals the one in the run
record "Metal-only revision 3 on release 1.3". The figures equal those of
``signoff_14``: setup +0.392 ns, hold +0.099 ns, power 26.35 mW, clock
power 7.11 mW, nets rerouted 20, cells added 1, removed, moved and resized
0.

Run ``release_bar_14``: signoff run --release
---------------------------------------------

The clone rebuilt the four releases' layouts and the 1.4 GDS (696 s at six
flow threads), and ``signoff run signoff/ddc_chip_metal.toml --release -j 4``
then took 2,700 s; the run ended 3,396 s after the clone was made. The lock
check compared the clone with the locked files and passed. Every check
passed but the goals, and ``--release`` counts the open row of
``tb/pending`` as a failure::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       13 of 13 items passed, 324 s
    PASS  slack        39 of 39 items passed, 994 s
    PASS  equiv        6 of 6 items passed, 1127 s
    PASS  drc          3 of 3 items passed, 1413 s
    PASS  bench        18 of 18 items passed, 1472 s
    PASS  gatesim      24 of 24 items passed, 2555 s
    PASS  mutants      2 of 2 items passed, 2700 s
    FAIL  goals        11 of 12 items passed, 0 s
            fail cells_added: 1 (at most 0) [open: tool: 1 against the goal of 0. ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL ddc_chip_metal (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Release 1.4 is therefore not signed off. The one miss is the frozen
check's count of revision bit 0's tie-high as an added cell (run record
"Metal-only revision 3 on release 1.3"), while its own placement and base
layer items and ``make metal-wires`` find no cell added.
