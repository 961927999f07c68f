Metal-only revision 3 on release 1.3
====================================

Release 1.4 adds the active-low option of ``irq`` and sets the silicon
revision to 3 by rewiring spare cells of release 1.3's routed database
(``make metal-layout``). The change list ``flow/metal_changes.tcl`` takes
five spares of island ``spare_i001`` (flip-flop, multiplexer, XOR, AND and
OR), joins the flip-flop to the leaf ``clknet_leaf_56__0505_``, the core
reset ``net5476`` and scan chain 1 after ``u_spi.bus_request``, and moves
revision bit 0 to its tie-high. Every run below started from the release
1.3 database whose ``final.def`` begins ``a894943f641d6ac8``.

First stage run and the review (run ``metal_stage1``, commit ``574bac0``)
---------------------------------------------------------------------------

The first run followed the plan as committed before the review: 19 nets
edited, the tie-low of bit 0 disconnected and ``revision_net_69`` driven by
the tie-high. The stage took 6 s. The sign-off command's equivalence check
proved the netlist equal to the resynthesized 1.4 RTL (6 of 6 items, 20 s)
at once, which confirmed the decode nets that the plan had picked for the
write select and the read of bit 7.

The review of the plan found six faults (design review, "Review of release
1.4"). The fixes that changed the stage were these: the tie-low of bit 0
keeps ``revision_net_69`` without a load, and the load moves to a new net
``revision_bit_0`` of the tie-high (20 nets); the stage logs the chains in
the stitch step's form for the scan flush; ``make metal-wires`` compares
every component and net with release 1.3's DEF; the skew limit of the 1.4
sign-off is 0.248 ns.

Stage (run ``metal_stage2``, commit ``0c873e4``)
-------------------------------------------------

::

    flow: spare_i001_dff_0 stitched into chain 1 between u_spi.bus_request$_DFF_PN0_ and u_regs.max_pending$_DFFE_PN0P_
    flow: chains of 1650 to 1705 registers, 3.3% apart
    flow: net1388: 8 loads
    flow: 20 nets to route again
    flow: new paths, slow corner, max: slack 1.788 ns
    flow: new paths, fast corner, min: slack 0.307 ns
    metal-wires: 121606 components before, 121606 after: 0 added, 0 removed, 0 resized, 0 moved
    metal-wires: 54016 nets before, 54022 after, 20 changed or new, 0 removed, 20 edited
    metal-wires: every component and every other net unchanged

A second build into another folder gave the same ``final.def``
(``ee84c3d2fa80f995``). The worst new path at the slow corner is the read
of bit 7 into ``u_spi.read_hold[7]`` (+1.79 ns, the plan estimated +1.7
ns), then the polarity register's D (+3.44 ns) and ``irq_pin``'s D (+3.99
ns, estimated +4.1 ns). ``make metal-wires-test`` sees the comparison fail
on a change list with one net left out and against release 1.2's DEF.

The router kept every other net's wires, the clock tree's included, unlike
release 1.3's route, which moved 42 clock nets. The sinks of the one leaf
arrive 14.6 ps later at the slow corner (2.426 to 2.440 ns); every other
sink moved by 2 ps or less, and the tree skew stayed at 0.248 ns.

Revision bit 0 moved from a Metal3 hop to the tie-low's pin at 1,301.76 um
to one to the tie-high's pin at 1,299.84 um: the change takes Via1, Metal2,
Via2 and Metal3, not Metal1 and Metal2 alone (open item W2 of release 1.3).

Masks (``make metal-gds-compare``)
----------------------------------

The 30 layers outside Metal1 to Metal5 and Via1 to Via4 are equal to release
1.3's GDS, base layers and TopMetal1, TopMetal2, TopVia1 and TopVia2
among them. Of the nine that may change, eight do. Metal1 keeps every
shape, since the new wires reach the cells' pins through Via1 from Metal2.

========  ========================  =======================
layer     drawn shapes that differ  fill shapes that differ
========  ========================  =======================
Metal1    0                         0
Via1      35                        -
Metal2    398                       199
Via2      90                        -
Metal3    345                       218
Via3      37                        -
Metal4    144                       369
Via4      30                        -
Metal5    57                        181
========  ========================  =======================

Sign-off without the function checks (run ``metal_partial``, commit ``0c873e4``)
---------------------------------------------------------------------------------

``signoff run signoff/ddc_chip_metal.toml --only logic,layout,decks,timing,goals``
passed 22 checks, DRC and LVS included (1,004 s in all at four jobs). Two
failed::

    FAIL  frozen       12 of 13 items passed, 187 s
            fail netlist: 1 changes: u_regs.gen_revision[0].u_revision.u_high (added)
    FAIL  goals        7 of 12 items passed, 0 s
            fail cells_added: 1 (at most 0)

The goals' other four misses were the bench figures, which a run without the
bench does not measure. The frozen check counts a cell only while one of
its signal pins is connected, and the tie-high of bit 0 had none in release
1.3. ``except`` now names it with its reason, so the netlist item passes. The
figure ``cells_added`` stays at 1 against the goal of 0, which the release
asked for, and stands in ``tb/pending`` as a fault of the check: its own
placement and base layer items and ``make metal-wires`` see no cell added.
Taking the high level from a tie-high that the check counts already (bit
1's, 8 um away) would meet the goal, but gives up the pair that the revision
cells were built for, and was not done.

========================  ==============  ==============
figure                    release 1.3     release 1.4
========================  ==============  ==============
setup, slow corner        +0.392 ns       +0.392 ns
hold                      +0.099 ns       +0.099 ns
power at the workload     26.35 mW        26.35 mW
clock power               7.10 mW         7.11 mW
cells added, removed      -               1, 0
cells moved, resized      -               0, 0
nets rerouted             -               20
DRC, LVS                  0, 0            0, 0
========================  ==============  ==============

Own checks on the 1.4 layout
----------------------------

* Floorplan and scan targets (``make check-final``): pass, with chains of
  1,651, 1,705, 1,650 and 1,650 registers (3.3%), 95 spare flip-flops apart
  and one in use. The check first failed on the new flip-flop, which it took
  for a spare on a chain; it now counts a spare flip-flop whose scan data
  has left its tie as a chain register.
* Scan flush: the four chains flush in 1,650, 1,705, 1,650 and 1,650
  cycles.
* Four-state reset: pass. With the new flip-flop's reset tied high in a copy
  of the netlist, ``irq`` reads X from the second cycle after the release and
  the check fails, so it covers the flip-flop through the pin.
* Clock skew at the 1.4 limit of 0.248 ns: ``core_clk`` and ``scan_clk``
  0.248 ns, ``smp_clk`` 0.069, ``res_clk`` 0.056, ``spi_sclk`` 0.106 ns.
* Electromigration: pass.
* Spare map (``make metal-spare-map``): pass, revision 0x03, five spares in
  use and 1,051 tied. The distance from a standard cell to the nearest free
  spare of each type, over all islands:

  ======  ======  ==============  ==============  ===================
  type    free    1.3 (um)        1.4 (um)        cells beyond 150 um
  ======  ======  ==============  ==============  ===================
  nand2   96      160.0           160.0           89
  nor2    96      163.9           163.9           44
  and2    95      156.5           195.4           152
  or2     95      163.7           191.8           157
  inv     96      159.1           159.1           42
  buf     96      155.6           155.6           37
  mux2    95      156.4           191.8           148
  aoi22   96      155.2           155.2           29
  oai21   96      161.8           161.8           58
  xor2    95      160.3           184.5           109
  dff     95      230.9           230.9           1,709
  ======  ======  ==============  ==============  ===================

  The four gate types that island ``spare_i001`` gave up are now 184 to
  195 um from the register file's cells at the worst. The distance to an
  island's centre is judged on the islands as placed and stays at 149.5 um.
