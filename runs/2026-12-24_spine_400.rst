Spine widened to 400 um
=======================

The clock tree and global route trial on the 300 um spine left 1,822 tracks
of overflow, 96% of it vertical in the spine, whatever the layer
adjustments. The buses and the lanes' spill share the spine's Metal2 and
Metal4, so the spine was widened to 400 um and the outline derived again. The
core keeps 53% utilization, so it grew wider and lower, and so did the die.

===============================  ================  ================
figure                           spine 300 um      spine 400 um
===============================  ================  ================
core                             1,869 x 1,565 um  1,969 x 1,489 um
die                              2,600 x 2,300 um  2,700 x 2,220 um
utilization (placed)             52.6%             52.5%
placed setup WNS                 +0.667 ns         +0.771 ns
setup and hold after the tree    +0.462, +0.102    +0.571, +0.100
global-route overflow            1,822 tracks      267 tracks
setup and hold, global route     +0.223, -0.059    +0.472, -0.083
===============================  ================  ================

All 267 remaining tracks are over the adjusted capacity only: the router
reports free tracks on every one of the 237 edges. A spine of 500 um left
lane 3's region at 108% and placement stopped, so 400 um is kept. Hold on
global-route wires is 83 ps short at its worst (TNS -0.458 ns), which the
repair after routing must take up. The timing is at the slow corner, except
hold at the tree, which is at the slow corner with placed wires.

The layout picture shows the south band and the area between the FIFO and
lane 3 nearly empty; the next outline can give that area to the lanes.
Detailed routing was not started.
