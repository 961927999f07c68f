Release 1.0 sign-off runs
=========================

Both runs used one clean clone of the release commit ``6d26c26`` ("Release
1.0: ..."), built from nothing.

Run ``release_make``: make signoff
----------------------------------

``make signoff`` (eight flow threads, four sign-off jobs) rebuilt every
stage from synthesis to the filled GDS in about 10 minutes (7.4 of them in
the density fill), ran the sign-off command in 41 minutes, and then the
project's own checks, the hand-off views and the hand-off reports; 53
minutes in all. The routed DEF was byte-identical to the one of run
``signoff_head`` (SHA-256 beginning ``d5a341d5dab23b7d``). The record check
compared the run with ``runs/signoff.csv`` and passed.

Report lines::

    PASS  equiv        6 of 6 items passed, 70 s
    PASS  routing      5 of 5 items passed, 443 s
    PASS  lvs          26 of 26 items passed, 1101 s
    PASS  drc          3 of 3 items passed, 1141 s
    PASS  slack        39 of 39 items passed, 1267 s
    PASS  bench        17 of 17 items passed, 1317 s
    PASS  clocks       16 of 16 items passed, 1417 s
    PASS  ir           2 of 2 items passed, 1528 s
    PASS  coverage     3 of 3 items passed, 1561 s
    PASS  gatesim      22 of 22 items passed, 2300 s
    PASS  mutants      2 of 2 items passed, 2445 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ddc_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable in the clone, which holds no copy of the
customer's lock.

The project's checks, run by the same target::

    check: all 9 floorplan and scan checks passed
    signoff: check-final passed
    signoff: scan-flush passed
    signoff: reset-x passed
    EM PASS: every segment and via is within its limit
    views: 14 read-back checks passed, views in build/views
    signoff: views passed
    reports: build/reports, 136 s, exit 0
    signoff: reports passed
    signoff: SIGNOFF PASS ddc_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

From the hand-off reports (each names the DEF by its SHA-256, the commit
and the sign-off run)::

    rail     pins  worst mV  worst %  average mV  margin mV status  worst at
    VDD    122669     6.136    0.511       4.207     29.864 PASS    FILLER_228_2411 (1524.48, 1232.28)
    VSS    122660     6.026    0.502       4.226     29.974 PASS    FILLER_229_2310 (1476.00, 1236.06)

    Flat timing, mode func, corner slow_1p08V_125C
    group          setup WNS setup TNS    ends  fail    hold WNS  hold TNS    ends  fail
    core_clk           0.763     0.000    7139     0       0.253     0.000    7102     0
    res_clk            1.978     0.000     125     0       0.321     0.000     124     0
    all                0.763     0.000   20184     0       0.253     0.000   13345     0

Every figure equals that of ``signoff_head``: setup +0.763 ns, hold +0.072
ns, IR drop 0.511%, 44.98 mW, 51,999 placed cells. The bench took 27.9 s.

Run ``release_bar``: the release bars
-------------------------------------

``signoff run signoff/ddc_chip.toml --release -j 4 --out build/release``
then ran in the same clone on the layout that ``make signoff`` had built,
in 42 minutes. Under the release bars nothing may be open, and nothing was:
the configuration lists no pending row.

Report lines::

    PASS  equiv        6 of 6 items passed, 65 s
    PASS  antenna      1 of 1 items passed, 142 s
    PASS  slack        39 of 39 items passed, 589 s
    PASS  routing      5 of 5 items passed, 672 s
    PASS  rtl          7 of 7 items passed, 1350 s
    PASS  ir           2 of 2 items passed, 1482 s
    PASS  drc          3 of 3 items passed, 1483 s
    PASS  lvs          26 of 26 items passed, 1610 s
    PASS  gatesim      22 of 22 items passed, 2333 s
    PASS  mutants      2 of 2 items passed, 2512 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ddc_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its report marks the run as a release run with no check left unrun. Its
figures equal those of ``release_make``.

The command's notes, which say what it left out or estimated, and how the
project answers each:

=================================================  ==========================================
note                                               answer
=================================================  ==========================================
``rtl``: 280 of 22,351 compare points of lane 0's  the routed netlist is proved equal to the
carrier rotator rest on 20,000 random cycles       RTL in full by ``make equiv`` (in CI) and
                                                   by the views' netlist check
``equiv``: compared only with ``scan_en`` and      scan is checked by the flush of the
``test_mode`` at 0                                 routed netlist (``make scan-flush``)
``exceptions``: the false path at line 47 of the   the hold of scan data pins in functional
functional SDC needs the project's proof or        mode; the bench fails any run with
assertion                                          ``scan_en`` high outside test mode, and a
                                                   copy with it high fails (run record
                                                   "Project checks seen to fail")
``drc``: the kit's extra rules were not run        left out, as for a release of this size
``drc``: 851 markers inside black boxes, where a   inside the kit's own pad cells, not
bond pad meets its I/O cell, not counted           counted by the command; not acted on
``antenna``: no gate area in the LEFs of the bond  the stricter antenna deck on the GDS of
pad and the output pad                             ``f0d0bda`` found no marker
``crossings``: crossings inside the two-port       the FIFO SRAM's own crossing is the
FIFO SRAM are not seen                             kit's; its pointers cross in Gray code,
                                                   checked by the bench's FIFO runs
``power``: glitch power and the pads' own current  listed in the release notes
left out
``routing``: the router's checker skips some       DRC on the GDS ran the kit's deck, clean
enclosure rules of the LEF; non-default-rule nets
held to the LEF's spacing
``mutants``: survivor 22                           proved equivalent (``make
                                                   proof-spine-block``)
=================================================  ==========================================
