Spare cells and revision bits as an ECO on release 1.2
=======================================================

Release 1.3 adds spare cell islands and eight revision cells to the routed
database of release 1.2 (``make spares-layout``). The stage applies the
change list of the revision patch, places the read path's new gates, the
revision cells and the islands in free sites with every cell of release 1.2
held, ties the spares, routes the changed nets incrementally and repairs the
read path on extracted wires. Five trials on this date decided its form;
each ran on the same release 1.2 database (``final.def`` SHA-256 beginning
``70a11ed91dcc2ff3``, rebuilt byte-identical after the change list commands
moved into a file of their own).

Islands on a grid (trial ``spares_grid``, commit ``1c20b50``)
---------------------------------------------------------------

A checkerboard of 120 um with an island at each point near rows gave islands
up to 316 um across, because each flip-flop went to the nearest free gap of
16.8 um, often in another band. A count of such gaps in release 1.2's
layout (fillers counted free) showed the cause::

    16.8 um gaps: 1126, cells farther than 150 um from one: 1278
      lane 2: 1227, lane 0: 46, east arm: 5
    4.8 um gaps: 5431, cells farther than 150 um from one: 0

The flip-flop therefore joins its island's gates only where a gap lies
within 20 um of the site, and the bound on the flip-flop cannot hold in
lane 2's logic. The grid also left holes at the edges of the bands between
the SRAM stacks and needed 134 islands (1,876 spares).

Sites by greedy cover (trial ``spares_sites``, commit ``41220e3``)
------------------------------------------------------------------

``flow/spare_sites.py`` chooses sites from candidate points with free row
nearby, greedily, so that every standard cell lies within the cover radius
of a site, with two sites among the cells of each named unit, and drops
the sites that others make redundant. The stage aims the gates at the site
and once more against their stray, and adds islands at the free point
that brings the most cells back within reach.

=====================  =========  ======  ======================
cover radius           sites      added   islands, spares
=====================  =========  ======  ======================
144 um                 86         0       86, 946 (cells to 175 um)
145 um                 91         5       96, 1,056
150 um, gates aimed    87         6       94, 1,034
=====================  =========  ======  ======================

Judging each spare type instead of the island's centre (trial
``spares_type_reach``, cover 140 um) took 136 islands, 1,496 spares, and
still left a cell 151.1 um from its farthest gate type, so the bound is
judged on the centre and the distance to each type is reported open.

Repair held to the read path (trials ``spares_frozen47`` and ``spares_taps``)
-----------------------------------------------------------------------------

The rebuilt cones of the SPI read register's bits 7:0 read -4.214 ns at the
slow corner before repair. The first repair held the cells of release 1.2
but not their nets, and buffered nets far from the read path; the frozen
check with the netlist kept then failed::

    FAIL  frozen       6 of 8 items passed, 86 s
            fail netlist: 47 changes: gen_lane[3].u_lane.u_host.request_half$_DFF_PN0_ ...

Holding every net of release 1.2 left the repair at -3.860 ns, since the
long nets into the new gates were nets of release 1.2. The stage now gives
each such net a tap buffer that drives only the new gates (171 taps),
holds every cell and net of release 1.2 in the repair, and names the
repair's cells ``revision_repair_*``::

    flow: 171 nets of release 1.2 tapped for the new gates
    flow: round 1: setup -1.351 ns, hold 0.102 ns
    flow: round 2 not needed: setup 0.418 ns, hold 0.102 ns
    PASS  frozen       8 of 8 items passed, 73 s
    figures: cells_added=1915 cells_removed=227 cells_resized=0 cells_moved=0 nets_rerouted=2565

Revision nets on Metal1 and Metal2 (trial ``revision_m12``)
-----------------------------------------------------------

Seven of the eight revision nets take a Metal3 hop within 3 um of their tie
pair. Routing the eight nets again with the router bounded to Metal1 and
Metal2 failed: the bound holds for the whole design in the detailed router,
which then counted 2,084,295 violations and stopped. The item stays open.

Dry run of a metal-only change (run ``spares_dry_run``, commit ``235695b``)
-------------------------------------------------------------------------

``make spares-dry-run`` wired the nearest spare buffer (``spare_i033_buf_0``,
93 um away) into the data net of ``u_regs.scratch[0]`` on a copy of the
layout, with no cell added, moved or removed::

    PASS  equiv        6 of 6 items passed, 49 s
    PASS  frozen       11 of 11 items passed, 79 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

Every layer but Metal1 to Metal5 and Via1 to Via4 of the dry run's filled
GDS equals the release layout's (``flow/gds_compare.py``), the front-end
fill included::

    flow: 30 kept layers compared, 0 differ; left out: 8 10 19 29 30 49 50 66 67

The same comparison of the release 1.2 and release 1.3 GDS files fails on
the base layers, as it must (layer 6/0: 53,628 shapes differ, among five).
The two rerouted signal nets run on Metal1 to Metal5, the layers that a
metal-only change may use, so the island was reached without the top
metals. The stage needed the spare in use released from ``dont_touch``,
which the database keeps.

Not checked here: a dry run with a spare flip-flop (clock leaf, reset and
scan stitch) or with two inverters.

Eight new cells outside cells_added (run ``frozen13``, commit ``18a08c6``)
--------------------------------------------------------------------------

The 1.3 layout (``final.def`` SHA-256 beginning ``a894943f641d6ac8``) holds
1,923 component names, filler aside, that release 1.2's layout
(``70a11ed91dcc2ff3``) lacks, while the frozen check counted 1,915 cells
added. The sign-off folder of the main build names these two DEFs in its
``report.json`` and in the logs of its frozen and layout steps. Run
``frozen13`` repeated the frozen check alone on the same two files and gave
the same figures.

The eight are the idle ties of the revision cells. Each revision cell holds
a tiehi and a tielo side by side so that a metal-only change can set its
bit, and only the tie of the bit's present value drives a net. In the
netlist that the frozen check writes from each layout, the idle tie
therefore has no connected pin::

    sg13g2_tiehi \u_regs.gen_revision[0].u_revision.u_high  ();
    sg13g2_tielo \u_regs.gen_revision[0].u_revision.u_low  (.L_LO(revision_net_69));
    sg13g2_tiehi \u_regs.gen_revision[1].u_revision.u_high  (.L_HI(revision_net_196));
    sg13g2_tielo \u_regs.gen_revision[1].u_revision.u_low  ();

The check's source (signoff 1.6d) counts as a cell only an instance with a
connected signal pin whose kind is not physical, which is also how filler,
the I/O supply pads and the corners drop out. Seven idle tiehi cells (bits 0
and 2 to 7) and one idle tielo (bit 1) of revision 0x02 are left out in
this way. They are placed and listed among the components of the 1.3 DEF,
and they appear in none of its nets. There is no other difference. Every
name of release 1.2 that remains keeps its master and place, and the 227
removed names are exactly cells_removed.

===============================================  ==========  ===========
new cells of release 1.3                         in the DEF  cells_added
===============================================  ==========  ===========
spare cells and island ties (``spare_*``)        1,440       1,440
read path gates, taps, repair (``revision_*``)   467         467
revision ties in use                             8           8
revision ties idle                               8           0
total                                            1,923       1,915
===============================================  ==========  ===========

The comparison of the check's instance lists and netlists in ``frozen13``,
and the check itself::

    new names, filler aside: 1923 {'spare_*': 1440, 'revision_*': 467, 'u_regs.gen_revision*': 16}
    removed names, filler aside: 227
    new names with no signal pin: 8
    counted: 1915
    kept names with another master or place: 0
    PASS  frozen       8 of 8 items passed, 60 s
    figures: cells_added=1915 cells_removed=227 cells_resized=0 cells_moved=0 nets_rerouted=2565

The figure of 1,915 is therefore right for what the check measures, and
release 1.3 needs no change. The goal of at most 2,200 added cells holds on
either count.

Note that the same rule counts a revision bit that a metal-only change
moves to its other tie as one cell added and one removed, although no cell
is placed or taken out, because the tie that takes the bit gains a pin and
its partner loses its last one. Revision 3 moves bit 0 from its tielo to its
tiehi, so a frozen check of that layout against release 1.3 would read
cells_added=1 and cells_removed=1. This follows from the rule and was not
run.
