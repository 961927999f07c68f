Mends of release 1.6 on the five-lane derivative
================================================

Release 1.5 had two RTL faults and a floorplan check that left the spare
cells out of utilization. The mends are a new layout of ``ddc_chip_l5``
from the patched RTL on the same stage scripts, not an ECO on release 1.5's
database.

Faults and mends
----------------

The loop unit forced the discriminator's magnitude to 127 whenever early or
late power was zero and negated it when late power won, so a dump with
E = 0 and L > 0 gave D = -127 where the plan's "Loop unit" gives -128. The
mend (``eco/1.6/rtl.patch``) writes -128 into the discriminator register
in that case and leaves the limit to 127 for early power alone.

``FIFO_LEVEL`` returned the largest-level register beside the level now,
and the register takes a new level one cycle after it appears, so a read
fetched in a cycle in which the formatter wrote a record's word returned a
largest level one below the level now (``0x0017_0018``). The mend returns
the larger of the register and the level now in bits 24:16. The restart
after a read is unchanged, since it already starts from the level at the
fetch.

The floorplan check counted the cells named ``spare_*`` apart from
utilization. It now counts every placed standard cell and shows the spares
as a part of the figure. On release 1.5's layout, rebuilt byte-identical on
this machine (``final.def`` ``cc795f73b9bef1e6``), the check now fails::

    check: FAIL utilization: 55.7 % of 1911316 um2 free (65881 cells, 1064461 um2, of which spares 2025 cells, 25964 um2, 54.3 % without them), target 53 +- 2 %

Layout runs
-----------

Every run is the whole derivative flow at eight threads on the patched
sources, about four minutes from synthesis to the routed, ECO'd layout. The
slacks are the flow's own extraction at the slow corner, the hold the
functional mode's worst at either corner.

===================  ==========================================  ==============  =========  ========
run                  change                                      utilization     setup      hold
===================  ==========================================  ==============  =========  ========
``l6_first``         first form, a tie for each SRAM pin         55.52%          not kept   not kept
``l6_ties``          SRAM pin ties shared                        54.96%          -0.044 ns  +0.113 ns
``l6_rebuild_cts``   logic rebuilt in setup repair from the      55.26%          +0.343 ns  +0.112 ns
                     clock tree on
``l6_rebuild_grt``   logic rebuilt from global route on          55.21%          +0.328 ns  +0.109 ns
``l6_area_period``   period priced at 10 times area in the ECO   54.95%          -0.048 ns  +0.113 ns
``l6_route``         second form of the loop unit's mend         54.84%          +0.220 ns  +0.114 ns
``l6_spans``         revision ties placed without crossing       54.88%          +0.175 ns  +0.116 ns
                     spans
``l6_test_mode``     ``test_mode`` buffered after its pad (the   54.88%          +0.263 ns  +0.098 ns
                     released layout)
===================  ==========================================  ==============  =========  ========

Release 1.5's placement repair gave every constant input of an SRAM a tie
of its own: 1,984 ties of 7.26 um2, one beside each BIST and delay pin,
about 14,400 um2 in the rows along the pin edges. The derivative's
placement now merges them after the first repair (``flow/sram_ties.tcl``):
one tie for the pins of one level within 40 um along an SRAM's pin edge,
up to 16 pins, 290 ties, with the nets held from later repairs. This took
utilization from 55.52% to 54.96%.

The routed design then missed setup by 0.044 ns on the loop unit's two
divide steps a cycle (``u_loop.power_sum`` to ``u_loop.partial``), which
release 1.5 met by +0.243 ns in the same flow. The clock arrivals were as
before (the launch on the sum gate's subtree about 0.24 ns after the
capture on the pipeline gate's), but the logic took 6.30 ns against
6.00 ns: the first form of the mend widened the limited magnitude to eight
bits, and synthesis of the loop unit, which keeps its own hierarchy, then
mapped the divide steps differently. The timing ECO sized the path from
-0.133 ns to -0.044 ns and stopped there. Pricing period at 10 times
area in the ECO did not move it. Letting setup repair rebuild logic cones
met timing at +0.33 ns, but added 5,000 to 6,000 um2 and took utilization
over 55%. The mend was then written as a branch of the discriminator
register, with the magnitude and its limit as in release 1.5, and the
divide steps came back to release 1.5's depth (+0.220 ns, 54.84%). The
flow keeps neither the rebuild nor the higher period price.

Revision bit 4
--------------

The first sign-off run of ``l6_route`` (``signoff_16a``) ended with SIGNOFF
PASS, 29 checks, but ``make revision-trial`` failed: revision bit 4's net
in use took Via2 and a 2.7 um piece of Metal3 between its tie and its gate::

    revision trial: bit 4 in use: Metal1 Metal2 Metal3 Via1 Via2, uses Metal3 Via2
    revision trial: FAIL, 1 of 16 nets outside Metal1 Metal2 Via1

The ECO and shift stages, which route changed nets again, did not hold the
revision nets to Metal2, so they now apply the same layer bound as the route
stage. That did not change bit 4, whose Metal3 piece came from the route
stage itself. Routing the revision nets again alone at the end, and routing
them ahead of all other nets, each gave bit 4 a Metal3 bridge again. The
obstacle was bit 5's net, a Metal2 wire running north from its ties across
bit 4's path: both are bounded to Metal2, so one must leave it where they
cross. The revision ties are now placed so that no bit's span, from its
ties to its gate's pin, meets the span of a bit placed before it. The two
trial reroutes were taken out of the flow again.

``test_mode``
-------------

The first release run on a clean clone (``release_make_16a``, of
``l6_spans``' layout) failed the sign-off command's electrical check::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pads.u_pad_test_mode/p2c 1.219 ns (at most 1.2)

``test_mode`` is a constant in both modes, so placement repair leaves its
net without a buffer: the pad drove the inverter of the clock and reset
block and the four test multiplexers by the east pads over about 1,000 um
of wire. In ``l6_route``'s layout the same net read under 1.2 ns. Repair
with the constant lifted buffered the net but added 4,800 um2 elsewhere
(55.13%). Placement now puts one ``sg13g2_buf_4`` after the pad, held from
repair; the electrical check then passed 19 of 19 on ``l6_test_mode``'s
layout (``signoff run --only electrical``). The run was stopped during its
gate-level simulation.

Sign-off
--------

The sign-off runs of the released layout follow in the run record
"Release 1.6 sign-off runs".

What was not checked
--------------------

The setup and hold of ``l6_first`` were not kept, since its logs were
overwritten by the next run. The four-lane chip keeps a tie a pin: its
layouts of releases 1.1 to 1.4 are not built again.
