First synthesis and the outline
===============================

The first synthesis of the full chip at LANES = 4 gave 50,871 standard cells
and 790,168 um2 of cell area, against the plan's estimate of about 31,000
cells and 500,000 um2. Each lane took about 9,800 cells and the loop unit
6,427.

===========  ======  ============
unit         cells   area (um2)
===========  ======  ============
lane, each   9,807   153,000
loop unit    6,427   80,271
registers    2,185   29,105
capture      696     18,053
results      805     15,308
SPI port     502     10,778
===========  ======  ============

The lane count was kept at four. Three lanes would come nearer to 31,000 cells
(about 41,000) but serve only 18 channels, and the requirements ask for 24
channels drained in real time. The estimate of 31,000 stays missed and is
listed as open in the README, with the cause: the bit-exact Farrow
interpolator (about 2,600 cells a lane), the carrier rotator and the loop
unit's two squarers and divider are larger than the estimate allowed, and
every IHP flip-flop carries a reset pin.

The outline script derives the core from the synthesized area: cell area
after the scan swap, times 1.06 for placement repair, at 53% of the area left
by SRAMs, halos and the notch. The width is fixed by two SRAM columns of
784.48 um and the spine, so the height follows. At this first synthesis it
gave a core of 1,789.92 x 1,746.36 um and a die of 2,520 x 2,480 um at 52.8%.
After the spine was widened (see the spine record) and the RTL settled at
48,585 cells, the same script gives 1,869.12 x 1,564.92 um, a notch of 623.04
x 521.64 um and a die of 2,600 x 2,300 um, at 52.7% of 1,636,134 um2.
