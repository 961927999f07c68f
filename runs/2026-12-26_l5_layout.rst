First layout of the five-lane derivative
========================================

The derivative ``ddc_chip_l5`` was laid out from its first synthesis on the
four-lane chip's stage scripts with its own settings and frozen outline
(``make BLOCK=ddc_chip_l5``). Each run below started from the same
synthesis: 50,244 cells, 793,910 um2, 7,958 flip-flops (commit
``2c14199``).

Outline and first placement (commits ``5814f68`` to ``8211a69``)
-----------------------------------------------------------------

The outline step gave a core of 1,968.96 x 1,765.26 um and a die of
2,700 x 2,500 um at 52.9% expected utilization. Its fit check passed, and
the four-lane arrangement at five lanes (``make outline-fit-test``) failed
on window 4's halo in the notch and, once the review had added the case,
on the FIFO inside lane 4's band.

The first placement stopped in the revision tie step because repair had
replaced bit 2's tie-low with a tie of its own, and the floorplan check then
counted all 138 spare flip-flops as in use, because repair had buffered the
islands' tie nets (``rebuffer2383`` drove a spare flip-flop's clock, scan
data and enable). Both sets of nets and ties are now kept from repair. The
third placement passed all nine floorplan and scan checks: 58,368 cells,
971,179 um2, 53.5% expected routed utilization, chains of 1,990, 1,989,
1,990 and 1,989 registers, 138 spare flip-flops apart, worst setup
+0.144 ns after repair.

Loop unit region and the spine
------------------------------

The plan held the loop unit to a 360 um box of the spine's east part at the
state SRAMs' mean height. The first global route overflowed:

::

   flow: 762 congested gcells, 738 in the spine (x 1150 to 1550 um) with
   1052 tracks of overflow, worst 133 % of capacity

Of the 1,258 tracks of overflow, 1,184 were vertical, and 1,185 lay between
400 um and 700 um of core height, across the spine's whole width, which is
where the box packed the loop unit and every vertical bus to lanes 2 and 3
passes. A wider spine was tried in the outline step and does not fit: at
460 um the core comes out 1,709 um high, and window 4's halo reaches into
the notch. A trial without the loop unit's region (same commit, its region
line taken out) overflowed by 56 tracks, and the loop unit spread over the
spine's east part from about 240 um to 1,160 um of height. The region was
dropped from the plan.

=====================================  ==============  ==============
global route                           loop region     no loop region
=====================================  ==============  ==============
congested gcells                       762             51
overflow in the spine, tracks          1,052           47
worst gcell, % of capacity             133             112
setup after repair, slow corner        +0.126 ns       +0.229 ns
=====================================  ==============  ==============

Route and the revision nets (commits ``d073b72`` to ``b3a4b28``)
-----------------------------------------------------------------

With the FIFO channel at 100 um (the spare map forbids islands in channels
between SRAMs narrower than that, and the channel's islands cover the
FIFO's buffers) global routing left 40 tracks over the adjusted capacity,
worst 106%. Detailed routing ended with no violation and no antenna fault,
and the timing ECO left setup at +0.243 ns and hold at +0.118 ns, and the
shift mode's hold at +0.060 ns, by the flow's extraction. Routed, the
standard cells fill 54.3% of the area left for them (63,856 cells,
1,038,497 um2), with the 2,025 spare cells counted apart.

The first trial change of the revision bits failed: the router took 12 of
the 16 nets (each bit before and after its change) up to Metal3 and Via2,
although the ties stand 2.5 um to 7.4 um from their loads, because the
ties and loads share a row and Metal3 runs in that direction. The nets now
carry a layer range of Metal2 through the layout tool's hook, and the trial
keeps every bit on Metal1, Via1 and Metal2 before and after its change
(``make revision-trial``; ``make revision-trial-test``, which allows only
Metal1 and Via1, fails on all 16 nets).

The spare map first failed on three islands at the notch's west edge: their
last tie ends exactly on the edge, and the check's boxes, converted from
database units, read 0.1 nm inside it. The check now keeps boxes that only
touch apart by a nanometre. It passes: 135 islands, every standard cell
within 129.1 um of an island's centre and within 140.0 um of every spare
type (bound 150 um, Manhattan), revision 0x03.

The placed netlist is equivalent to the derivative's RTL (14 s), and the
pad list keeps every lead, side, position and group of the four-lane chip
with the derivative's bond positions.

Sign-off of the derivative (run ``signoff_15``, commit ``d7da12e``)
--------------------------------------------------------------------

A first full run on this layout (``l5_signoff_2``) stopped at the bench,
which still held the four-lane cases: every case run ended with "case
workload is for 4 lanes, the chip has 5", and coverage, IR (its activity
comes from the workload) and mutants failed with it. DRC, LVS, timing,
crossings and the grid passed. An earlier run had failed LVS on 970,469
shapes, because its GDS came from the layout before the revision nets were
routed again: a fill run still going wrote ``final.gds`` after the new
``final.def``, and the GDS rule, which goes by file dates, took the stale
file as current. The GDS was made again before the runs below.

With the five-lane bench merged, the record run passed in 63 minutes at
four jobs:

::

   PASS  slack        39 of 39 items passed, 1658 s
   PASS  drc          3 of 3 items passed, 2086 s
   PASS  lvs          26 of 26 items passed, 1615 s
   PASS  gatesim      22 of 22 items passed, 3638 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS ddc_chip_l5: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

Setup slack is +0.312 ns at the slow corner (shift +0.847 ns), hold
+0.058 ns in the shift mode at the fast corner (functional +0.116 ns), the
results outputs keep +1.855 ns of setup and +1.079 ns of hold into 10 pF,
power at the workload is 33.38 mW with 9.90 mW of clock power, and the
static IR drop is 0.433%. The project's checks on the same layout passed:
the floorplan and scan check, the scan flush of four chains, the four-state
reset, EM (worst 45% on Metal1 at cell pins), the clock skew (``core_clk``
and ``scan_clk`` 0.224 ns), the 14 view read-backs, the hand-off reports,
the spare map, the pad list check and the revision trial.

The bus stages of the 16-cycle update bound, on the run's extraction at the
slow corner (``make bus-timing``, setup and hold in ns):

::

   lane   stage                         setup_ns   hold_ns
   0      269 lane to spine               +1.492    +0.936
   0      280 spine to lane               +3.162    +1.008
   0      281 SRAM write                  +0.717    +0.512
   3      269 lane to spine               +0.989    +1.162
   -      270 spine to loop unit          +0.973    +0.479
   -      271-278 loop unit               +0.312    +0.538
   -      279 loop unit to spine          +5.582    +0.377

Lane 0 is the farthest from the loop unit. Its dump stage, which runs from
anywhere in its band through the top level's OR, keeps +1.492 ns; the least
of the lanes is lane 3's, +0.989 ns, which is nearer but whose dump fields
reach the spine register across the east column's band. Every stage meets
the period, so the update stays at 14 cycles at every lane.

``signoff_15`` ran the bench before the tests of mutants 96 and 100 (commit
``43c2d65``). A separate ``--only bench,gatesim`` run with them
(``l5_gatesim``) passed the bench (17 of 17) and the gate-level runs on the
synthesized and final netlists (22 of 22).
