Release 1.3 sign-off runs
=========================

Release 1.3 is commit ``1aaee7a``. Each run used its own clean clone of that
commit, built from nothing with eight flow threads, and the two ran side by
side on this 15-core machine. Both rebuilt release 1.1's routed layout
byte-identical to that of ``signoff_11`` (``final.def`` SHA-256 beginning
``7353bc38b055b02c``), release 1.2's byte-identical to ``release_make_12``
(``70a11ed91dcc2ff3``), and release 1.3's byte-identical to ``signoff_13``,
the run that recorded the figures (``a894943f641d6ac8``). The GDS files of
the runs differ in their bytes, but every one of their 57 layers is equal,
shape by shape (``flow/gds_compare.py`` against the GDS of ``signoff_13``),
so the extra DRC run ``drc_extra_13`` on that GDS holds for the release.

A first attempt of both runs at 15:07 stopped after three minutes when the
disk filled up with old build folders; they were removed and both runs
started again from new clones at 15:12.

Run ``release_make_13``: make signoff
-------------------------------------

``make signoff`` rebuilt releases 1.1 and 1.2, synthesized the revision
patch, made its change list and the island sites, ran the spare stage on
release 1.2's database and filled the GDS, ran the sign-off command on the
1.3 chip with four jobs, and then the project's own checks, the clock skew
check, the spare map, the hand-off views and the hand-off reports. It took
78 minutes beside the other run.

Report lines::

    PASS  equiv        6 of 6 items passed, 124 s
    PASS  frozen       8 of 8 items passed, 261 s
    PASS  slack        39 of 39 items passed, 269 s
    PASS  bench        18 of 18 items passed, 1265 s
    PASS  lvs          25 of 25 items passed, 1257 s
    PASS  drc          3 of 3 items passed, 1640 s
    PASS  power        6 of 6 items passed, 2064 s
    PASS  gatesim      24 of 24 items passed, 3125 s
    PASS  mutants      2 of 2 items passed, 3306 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: cells_added=1915 cells_removed=227 cells_resized=0 cells_moved=0 nets_rerouted=2565
    SIGNOFF PASS ddc_chip_spares: 30 passed; not applicable: lock, rebuilt, levels, faults

The project's checks, run by the same target::

    check: PASS utilization: 54.6 % of 1581350 um2 free (53037 cells, 863685 um2), target 53 +- 2 %, spares apart: 1440 cells, 18463 um2, 55.8 % with them
    check: PASS scan: 4 chains of 1651, 1704, 1650, 1650 registers, spread 3.2 % (limit 5 %), 0 registers in no chain, 96 spare flip-flops apart, faults: none
    signoff: check-final passed
    scan-flush: PASS: 4 of 4 chains in 3.2 s
    signoff: scan-flush passed
    signoff: reset-x passed
    signoff: em passed
    clock-skew: ...clock_report_func.log: core_clk: 0.248 ns, within 0.25 ns
    clock-skew: ...clock_report_shift.log: scan_clk: 0.248 ns, within 0.25 ns
    signoff: clock-skew passed
    views: 14 read-back checks passed, views in build/spares/views
    signoff: reports passed
    spare map: PASS, 96 islands, every standard cell within 149.5 um of an island's centre (bound 150 um), revision 0x02, 3 open
    signoff: spare-map passed
    release_make_13 exit 0 after 4657 s

Run ``release_bar_13``: the release bars
----------------------------------------

On the second clone, ``make eco build/ddc_chip/final.v eco-layout
build/eco/ddc_chip/final.v spares-layout build/spares/ddc_chip/final.v`` and
``make spares-gds`` built the layouts, and ``signoff run
signoff/ddc_chip_spares.toml --release`` then ended, 2,074 s after the
start::

    PASS  frozen       8 of 8 items passed, 289 s
    PASS  slack        39 of 39 items passed, 134 s
    PASS  mutants      2 of 2 items passed, 1018 s
    PASS  lvs          25 of 25 items passed, 1240 s
    PASS  drc          3 of 3 items passed, 1258 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ddc_chip_spares: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check had nothing to compare in a clone outside the project's
folder; ``signoff lock`` in the project passes.

Other runs of the release
-------------------------

===================  ========  ====================================================
run                  commit    result
===================  ========  ====================================================
``signoff_13``       235695b   make signoff --record: SIGNOFF PASS, 30 checks,
                               figures of ``ddc_chip_spares`` recorded
``drc_extra_13``     235695b   the kit's extra DRC rules on the 1.3 GDS: PASS,
                               0 counted markers, 2,236 s
``drc_extra_12r``    d3cefe2   the same on the GDS of ``release_make_12``'s clone:
                               PASS, 0 counted markers, 2,880 s
``spares_test_13``   c77158f   the 1.3 bench at 4, 3 and 5 lanes: 23 runs pass
``spares_dry_run``   235695b   metal-only dry run: frozen and equiv pass, 30 kept
                               GDS layers equal
``ci_13``            1aaee7a  ``.ci/run`` on a clean clone: 408 s
===================  ========  ====================================================

Not run: the extra DRC rules directly on the release clones' GDS files,
which hold the same shapes as the one checked.
