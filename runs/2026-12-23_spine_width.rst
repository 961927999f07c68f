Spine width at global route
===========================

The first global route of the placed chip, with the plan's spine of about
220 um and the lane regions covering the whole spine, overflowed by 17,747
tracks (Metal2 12,997). The router reported 1,336 nets that had to cross the
cut above the bottom SRAM row through 1,139 tracks: the shared units had been
pushed into the south band, and every bus to them crossed that cut.

Moving the shared units into a south region made it worse (22,936 tracks),
because the spine itself then carried every vertical bus. The fix that held
was a 300 um spine, with lanes 0 to 2 allowed into its west 40% and lane 3
kept in its own band.

==================================================  ================
floorplan                                           overflow (tracks)
==================================================  ================
spine 220 um, lanes over the whole spine            17,747
spine 220 um, west half to lanes, south region      22,936
spine 300 um, 40% share to lanes, lane 3 in band    5,760
==================================================  ================

The core grew from 1,789.92 to 1,869.12 um wide. These figures are before the
clock tree, with adjustments of 0.65, 0.5 and 0.15 on Metal2, Metal3 and
above.
