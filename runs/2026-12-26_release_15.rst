Release 1.5 sign-off runs
=========================

Release 1.5 is commit ``90763e0``. Each run below started from a fresh
clone of it in a folder of its own, beside a copy of the locked files, so
that the sign-off command's lock check compared them, with ``build`` a link
to an empty folder. The three runs went side by side on the 15-core
machine.

``release_make_15``
-------------------

``make signoff THREADS=8 SIGNOFF_JOBS=4`` built the derivative from the RTL:
synthesis, floorplan, grid, placement with the spare islands and revision
ties, the clock tree, routing, both timing ECOs and the filled GDS in 20
minutes, then the sign-off command and the project's checks. Its
``final.def`` was byte-identical to the record run's (``cc795f73b9bef1e6``),
and so was the one of the run below.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   signoff: SIGNOFF PASS ddc_chip_l5: 30 passed; not applicable: frozen,
   rebuilt, levels, faults
   exit 0 after 4965 s

Every own check passed: ``check-final``, ``scan-flush`` (four chains),
``reset-x``, ``em``, ``clock-skew`` (``core_clk`` 0.224 ns), ``views`` (14
read-backs), ``reports``, ``spare-map`` (135 islands, revision 0x03),
``check-pads``, ``revision-trial`` and ``pictures``.

``release_bar_15``
------------------

The flow (``make BLOCK=ddc_chip_l5 eco`` and ``gds`` at six threads, 707 s),
then ``signoff run signoff/ddc_chip_l5.toml --release -j 4``:

::

   SIGNOFF PASS ddc_chip_l5: 30 passed; not applicable: frozen, rebuilt,
   levels, faults
   exit 0 after 3642 s, 4349 s in all

``release_make_14b``
--------------------

``make signoff-14 THREADS=4 SIGNOFF_JOBS=4`` rebuilt releases 1.1 to 1.4 and
signed off release 1.4 as ``make signoff`` did at commit ``0ed8d28``.
Release 1.4's ``final.def`` came out byte-identical to ``release_make_14``'s
(``ee84c3d2fa80f995``), and the verdict matched it:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN ddc_chip_metal (not signed off): 30 passed; open: goals

The open goal is the frozen check's count of one added cell, listed in
``tb/pending`` since release 1.4. Every own check of release 1.4 passed
again (floorplan and scan, scan flush, reset, EM, clock skew, views,
reports, spare map, ``metal-wires``, ``metal-gds-compare``, pictures); make
exited 2, as ``make signoff`` does on any verdict but SIGNOFF PASS, after
5,027 s at four flow threads.

Not run here: CI ran on a clean clone of ``d4f4c7c`` (run ``ci_15a``, 629
s), whose later commits up to the release change documents, Makefile
targets outside CI and the run table only.
