Extra DRC rules on the 1.1 layout
=================================

The IHP kit's KLayout DRC comes as a main rule set and an extra one (its
maximal deck: latch-up, fill, slit, seal ring, bond pad and the recommended
rules, 272 rules in all). A release run of the sign-off command leaves the
extra rules out above 10,000 cells, and ``signoff/ddc_chip.toml`` sets
``[decks] extra_rules = false``, so no layout of the chip had been checked
against them. They are to run once on the GDS of release 1.2. This run
measured what they find on the layout of release 1.1 and how long they
take.

Configuration
-------------

``signoff/ddc_chip_extra.toml`` is ``signoff/ddc_chip.toml`` with
``extra_rules = true`` and a new comment above it. Every other line is the
same. A smaller file that includes the base configuration and sets the key
again is refused, because included files may not override one another::

    SIGNOFF ERROR: ...: decks.extra_rules is already set, to another value, by an included file

Once loaded, the two configurations differ only in ``decks.extra_rules``
and in their name (``ddc_chip_extra``). Run the variant with ``--only
drc``, because ``--release`` leaves the extra rules out at this size
whatever the file says.

You make the variant of the 1.2 configuration the same way, so that its
include line, ``[files]`` and ``[frozen]`` table come along unchanged:

.. code-block:: sh

    sed 's/^extra_rules = false$/extra_rules = true/' signoff/ddc_chip_eco.toml >signoff/ddc_chip_eco_extra.toml
    diff signoff/ddc_chip_eco.toml signoff/ddc_chip_eco_extra.toml
    signoff validate signoff/ddc_chip_eco_extra.toml
    signoff run signoff/ddc_chip_eco_extra.toml --only drc -j 4 --out build/drc_extra_12

The diff must show the ``extra_rules`` line alone. If the 1.2 file has no
``[decks]`` table, add one with ``extra_rules = true`` to the copy.

Run
---

The run ``drc_extra_11`` read the GDS, DEF and netlist of the run
``release_make_11`` (commit ``fcc0d19``), copied unchanged into the build
folder (GDS SHA-256 beginning ``bd450f81a6f000d1``, DEF ``7353bc38b055b02c``),
with the configuration of commit ``513d356``:

.. code-block:: sh

    signoff run signoff/ddc_chip_extra.toml --only drc -j 4 --out build/drc_extra_11

Report lines::

    PASS  drc          3 of 3 items passed, 2065 s
            note: not counted: 851 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF PARTIAL ddc_chip_extra (not signed off): 1 passed; not run: lock, design, ...

The check's ``deck`` item in ``build/drc_extra_11/report.json`` reads "ran
863 KLayout rules, density", and the figure ``drc_violations`` is 0.

=================================  ========================  ========================
                                   ``release_make_11``       ``drc_extra_11``
=================================  ========================  ========================
KLayout rules run                  591                       863
markers counted                    0                         0
markers of the extra rules         not run                   0
Pad.fR markers in the pad cells    851, not counted          851, not counted
time of the drc check              1,332 s, beside the       2,065 s, alone
                                   other checks
=================================  ========================  ========================

The extra rules found nothing in the standard cells, the routing and power
grid, the seal ring, the front-end and metal fill of ``flow/gds_fill.py``,
or the metal and wells of the SRAMs and I/O cells that lie near the rest of
the layout. No change to the fill script or the router's settings is needed
for them.

Time
----

The whole command took 34.5 minutes on four cores. The sign-off command
splits the extra deck into six KLayout runs when it has more than two
cores, and it ran them with the three runs of the main deck and the density
run. The longest part, all rules that are not latch-up, metal, via or slit
rules, takes one core for 31 minutes and sets the length of the run.

================================  ==========  ============
KLayout run                       seconds     peak memory
================================  ==========  ============
extra rules, all others           1,867       3.5 GB
extra rules, LU.c and LU.c1       597
extra rules, LU.d                 503
extra rules, LU.d1                419
extra rules, metal, via, slit     323
extra rules, LU.a                 244
main rules, back end              338
main rules, front end             203
main rules, wells                 134
density                           556
================================  ==========  ============

The GDS read and the comparison with the database took the first three
minutes. With ``-j 2`` or fewer the extra deck runs as one KLayout process,
and its parts alone add up to 66 minutes of one core, so keep ``-j 4`` for
release 1.2. The ECO adds about a hundred cells to 52,000, so the times
should change little.

Inside the pad and SRAM cells
-----------------------------

The sign-off command treats the SRAMs, the I/O cells, the I/O fillers and
corners and the bond pads as black boxes and does not check inside them.
The same six parts of the extra deck were therefore run with KLayout
outside the sign-off command, on four cores, on three other layouts:

- the whole ``final.gds`` with every cell drawn (``build/drc_extra_11_full``),
- the pad ring alone at its place, with the I/O cells, fillers, corners,
  bond pads and seal ring (``build/drc_extra_11_ring``),
- one placement of each black-boxed cell (``build/drc_extra_11_kit``).

A part took 20 to 47 minutes on the whole GDS. Its longest part was stopped
after 26 minutes, so the rules of that part were judged on the pad ring and
on the single cells instead. The counts below come from a flat run on the
pad ring (834 s).

===================  ====================  =============================================
rule                 markers               cause
===================  ====================  =============================================
Pad.kR               9,216                 144 TopVia2 cuts under the opening of each of
                                           the 64 ``bondpad_70x70`` cells, as the
                                           platform's bond pad is drawn
Pad.d1R              84                    the outer Activ of the I/O cells and I/O
                                           fillers lies 8.14 um from the inner edge of
                                           each of the 64 pad openings, and 10.97 um
                                           from a corner of 10 of them (20 markers),
                                           against 11.20 um
===================  ====================  =============================================

Both are recommended rules (the R in the name), and neither lies in a
shape that the project draws. Pad.kR comes from the bond pad cell of the
flow platform. The kit's own bond pad generator also puts TopVia2 under
the opening when it stacks the metals. Pad.d1R follows from
``place_bondpad -offset {5.0 -70}`` in ``flow/pads.tcl``, which sets each
bond pad against its I/O cell, so the pad opening, which lies 2.135 um
inside the pad's edge, ends up 8.14 um from the I/O cell's outer Activ.
Moving the pads out by 3.06 um would meet it, but needs exit metal of the
project's own across the gap and a new pad ring, which an ECO does not
change.

The latch-up rules (LU.a, LU.c, LU.c1, LU.d, LU.d1) and the metal, via and
slit rules found nothing on the whole GDS, and the SRAMs found nothing
alone. A lone ``sg13g2_IOPadIOVss`` showed 37 M3.c1, 8 M4.c1 and 8 Pad.gR
markers, which are absent in place, the first two on the whole GDS and the
last in the pad ring.

For release 1.2
---------------

Run ``drc_extra_12`` ran ``signoff/ddc_chip_eco_extra.toml`` (the ECO's
configuration with ``extra_rules = true`` and nothing else changed) with
``--only drc -j 4`` on the GDS of the ECO'd layout (``final.def`` SHA-256
``8327465144d53f29...``, ``final.gds`` ``d5bb98625b7c0bed...``, the layout
of run ``signoff_12``). It passed with no counted marker in 2,279 s::

    PASS  drc          3 of 3 items passed, 2279 s
            note: not counted: 851 markers inside black boxes, where a bond
            pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, ...)

So the ECO's cells, their routing and the new fill break none of the extra
rules, and no marker needed a fix. What was planned before the run:

- Make ``signoff/ddc_chip_eco_extra.toml`` as shown above and run it on the
  1.2 GDS with four cores, which will take about 35 minutes. The 1.1 layout
  gives no counted marker, so any marker on 1.2 lies in the ECO's cells,
  their routing or the new fill.
- Leave the fill script and the routing as they are.
- Pad.kR and Pad.d1R lie in the pad cells and the pad ring, which sign-off
  does not count and release 1.2 does not change. They are recorded here
  and not acted on.

Not checked
-----------

- The longest part of the extra deck on the whole GDS, with every cell
  drawn, which was stopped. Its rules ran on the pad ring in place and on
  one placement of each SRAM and pad cell, not on the SRAMs in place.
- Magic's full rules (``[decks] magic``), which the configuration does not
  ask for.
- Outside sign-off, the pad ring and the black-boxed cells of the 1.2
  layout, which release 1.2 does not change.
