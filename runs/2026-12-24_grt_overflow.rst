Global-route overflow in the spine
==================================

The layout signed off by run ``signoff_full`` (commit ``49d4cf0``) left 54
tracks over the adjusted capacity after global route, nearly all of them in
the spine between the SRAM columns, although detailed routing was clean.
With the flow's timer corrected (run record "Flow timer against sign-off"),
the placement moved and the first global route of that placement read 107
tracks, 95 of them vertical (Metal2 and Metal4). The goal was global route
with no overflow.

Cause
-----

The congestion report of the first global route (``grt_congestion.rpt`` of
the global-route stage) and the layout picture showed three contributions:

1. **Via stacks under the TopMetal1 straps.** The overflowing gcells stood in
   columns 37.8 um apart, which is half the grid pitch of 75.6 um, exactly
   under the TopMetal1 straps. Each rail-to-TopMetal1 via stack was as wide
   as the 4 um strap, so that on each rail it blocked Metal2 and Metal4 over
   the strap's width and left 5 to 10 of the about 21 vertical tracks of a
   7.2 um gcell. Every Metal1 rail crossing a strap had such a stack, so the
   lost tracks formed full-height columns. This was the main cause.
2. **Cell density in the spine's waist.** Between 550 and 650 um up the
   core, where lane 1's state SRAM and lane 3's window SRAM both block Metal1
   to Metal4, the placer packed lane 1's spill, the loop unit and top-level
   buffers.
3. **Gcells split by an SRAM edge.** The west SRAM column ends at die x
   1149.76 um, inside the gcell from 1144.8 to 1152.0 um, which keeps only
   2.24 um of its width and 5 to 7 tracks. Band wires that turn into the
   spine at the SRAM's corner meet there. This is where the rest lies.

Pin access near the SRAMs was not a cause: the SRAMs' pins face the logic on
their bottom edges, and no overflowing gcell held an SRAM pin. The layer
adjustments (Metal2 0.40, Metal3 0.30, Metal4 and Metal5 0.15) were left as
they are, because they reserve the room that detailed routing needs; the
goal is met by demand and supply, not by a smaller reserve.

Attempts
--------

Each attempt was judged at global route on the same synthesis and
floorplan, and the kept ones through detailed route and sign-off.

===  ==============================================  ===========  ==========  ===============================================
#    change                                          first route  repaired    result
===  ==============================================  ===========  ==========  ===============================================
0    none (placement with the corrected timer)       107          54 (a)      reference
1a   density cap 40% over lane 1's state SRAM's      82           88          little gain; the cells moved to the next rows
     side of the spine
1b   density cap 50% over the whole waist            3,586                    cells pushed out of the waist into the
                                                                              SRAM channels; rejected
1c   density cap 40% from 40 um below the top of     31           44          kept at commit ``255ad21``; detailed route
     lane 2's window SRAM to the top of lane 3's                              clean; signed off by ``signoff_waist`` at
     window SRAM halo                                                         +0.345 ns setup (0.551 before)
1d   as 1c, cap 35% and extended north               87           103         rejected
1e   cap over the loop unit's region only            590          600         rejected
2    rail-to-TopMetal1 stacks two cuts wide, and     5            8           kept at commit ``66fbb19``; route stage 5;
     the density cap of 1c removed                                            detailed route clean; sign-off setup
                                                                              +0.763 ns
2'   stacks two cuts wide with the cap of 1c kept    1            8           cap left out (see below)
3a   global-route grid origin moved 4.96 um, so      5            (not run)   the router printed the new origin but built
     that a gcell edge falls on the west SRAM                                 the same grid: the report's gcell boxes and
     column's edge                                                            its checksum were unchanged
3b   region adjustment of 100% on Metal2 to Metal4   5            (not run)   no effect: the same report and checksum
     over the split gcell column
3c   routing obstruction on Metal2 to Metal4 over    165                      horizontal crossings into the spine lost
     the 2.24 um sliver between the SRAM edge and                             their Metal3 tracks; rejected
     the gcell edge
3d   as 3c, on Metal2 and Metal4 only                4            (not run)   the single-track overflows moved one or two
                                                                              gcells east into the SRAM halo; not kept
===  ==============================================  ===========  ==========  ===============================================

(a) The figure of the layout of ``signoff_full``, placed before the timer
correction.

Attempt 1c looked like a success at global route, but the picture of its
placement showed why: the placer's density cap emptied the capped window
rather than capping it. No cell stood between core y 850 and 1000 um, and
the rows on either side of the window were 100 to 120% packed. The bus
stages that the window should have held were pulled apart, and the worst
setup path at sign-off fell from +0.551 to +0.345 ns. The cap was therefore
removed together with attempt 2 rather than kept with it (2'), even though
2' read one track less at first route.

Attempt 2 fixes cause 1. The stacks now join each Metal1 rail to TopMetal1
with two via columns, enough for the rail's current (the static IR drop and
electromigration checks of the sign-off run below pass), and give back the
vertical tracks under each strap.

Attempt 3 aimed at cause 3. Moving the router's grid with
``global_route -grid_origin``, or taking the split column's capacity away
with ``set_global_routing_region_adjustment``, was accepted and logged but
changed nothing in the router's result. A real routing obstruction over the
sliver (3c, 3d) did act: on all three lower layers it cut the horizontal
crossings and read 165 tracks, and on the vertical layers alone it read 4
tracks, one on each of four gcells one to three gcells east of the sliver,
in the SRAM halo where the same wires turn. 3d was not kept: one track less
is within the run-to-run spread of the router's last iterations, and it
adds obstructions that detailed routing does not need.

Before and after
----------------

==============================  =============  =================  =================
figure                          signoff_full   signoff_waist      narrow stacks
                                (49d4cf0)      (c89c6d7, cap 1c)  (b721b4e and head)
==============================  =============  =================  =================
first global route, tracks      107 (1)        31                 5
after repair, tracks            54             44                 8
route stage, tracks                            38                 5
detailed route violations       0              0                  0
flow setup, routed, slow        +0.257 (2)     +0.298             +0.688
sign-off setup, slow            +0.551         +0.345             +0.763
sign-off hold, fast             +0.107         +0.104             +0.072
static IR drop, worst rail      0.375%         0.379%             0.511%
==============================  =============  =================  =================

(1) The placement with the corrected timer, before the cap. (2) Before the
timer correction.

The narrow-stack column's sign-off figures come from the release-bar run of
commit ``b721b4e`` (``signoff run --release``), which passed every check but
the record check; the record check failed only on the two figures that
this change moved by intent (setup slack, and the endpoint count explained
in the run record "Sign-off of the head"). The IR drop rose from 0.38% to
0.51% with the narrower stacks, against a limit of 3%.

Rest, and why it stays open
---------------------------

Global route still ends with 5 tracks over the adjusted capacity on first
route and 8 after repair, each a single track on one gcell edge, and the
router reports that every one of them has free tracks. In the layout of the
head they are:

==========================  ==========  ========  =====  =====
gcell (die, um)             direction   capacity  usage  where
==========================  ==========  ========  =====  =====
1144.8-1152.0, 986.4-993.6  horizontal  18        19     west SRAM column's edge, lane 1
1144.8-1152.0, 756.0-763.2  vertical    7         8      west SRAM column's edge, lane 2
1144.8-1152.0, 986.4-993.6  vertical    7         8      west SRAM column's edge, lane 1
1166.4-1173.6, 979.2-986.4  vertical    17        18     in the halo of the same corner
1540.8-1548.0, 856.8-864.0  vertical    21        22     spine's east edge, lane 3's window SRAM
==========================  ==========  ========  =====  =====

Four of the five sit at the west SRAM column's split gcells or beside them
(cause 3), and the router's last extra iterations stayed at 5 tracks. With
the split gcells blocked (3d), four single-track overflows appear on the
full gcells beside them, where band wires turn into the spine at the SRAM
corners. The goal of no overflow is not met after three attempts (density
caps, narrow via stacks, the split gcells) and stays open with its best
figure of 5 tracks on first route and 8 after repair, down from 107. What
limits it is the demand where the bands' wires turn into the spine at the
corners of the west SRAM column, which the frozen floorplan fixes (the
SRAMs lie flush with the core's west edge, and the spine is 400 um wide).
Detailed routing of every layout above was clean, with no violation.
