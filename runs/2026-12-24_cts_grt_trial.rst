Clock tree and global route trial
=================================

A first clock tree and global route were built on the placed chip to judge
the floorplan before detailed routing. Without a skew bound the tree builder
clocked the SRAMs up to 0.8 ns ahead of the registers that capture their read
data, which the SRAM read path cannot afford. A bound of 0.15 ns brought them
within 0.078 ns.

===============================  =======  ==================  =========  ============
tree settings                    buffers  core_clk latency    setup WNS  hold WNS
===============================  =======  ==================  =========  ============
buffer distance 400 um           1,176    1.19 to 2.71 ns     +0.439     -1.21
max skew 0.15, distance 400 um   1,204    2.59 to 3.25 ns     +0.294     -1.92
===============================  =======  ==================  =========  ============

Hold repair with a margin of 0.1 ns then added 775 buffers and left setup
+0.462 ns and hold +0.102 ns at the slow corner, with placed wires. A check
at the fast corner gave hold +0.031 ns.

Global route overflowed whatever the layer adjustments, and about 96% of the
overflow lay in the spine, mostly vertical:

==========================  ========  =================
adjustments M2/M3/M4/M5     overflow  in the spine
==========================  ========  =================
0.65/0.5/0.15/0.15          6,080     5,853
0.4/0.3/0.15/0.15           1,822     1,755
0.2 flat                    905       889
==========================  ========  =================

Adjustments do not cure this: the spine needs more width, or the lanes' logic
must shrink so that less of it spills into the spine. Detailed routing was
not started. The shift-mode constraints, the fast corner on routed wires and
the sign-off rule on port registers were not checked.
