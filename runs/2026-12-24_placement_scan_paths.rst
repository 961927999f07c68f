Scan-data paths in functional timing
====================================

With the committed functional constraints, placement ended at a worst slack
of -28.1 ns and a total of -114 ns. Every failing endpoint was a scan-data
pin:

::

   Startpoint: smp_i[0] (input port clocked by smp_clk)
   Endpoint: u_spi.bus_address[10]$_DFFE_PP_  ... /SCD (sg13g2_sdfrbpq_1)
   -21.329   slack (VIOLATED)

The scan flip-flop's setup and hold checks on SCD carry no condition on SCE
in the Liberty, so holding ``scan_en`` at 0 does not remove them. The chains
start on the sample pins and pass between clock branches through lockup
latches, so the timer saw them as unbounded crossings. In functional mode SCE
is 0, so SCD never reaches Q; the functional constraints now bound those
paths like crossings (one core period, or the sample input delay plus one
period from the chain heads) and leave their hold to the shift mode, which
times them in full.

A second fault showed in the same list: timing-driven placement had put one
buffer tree on the core net of ``smp_i[0]`` for both the capture register and
the test-mode mux, and the stitch had moved the capture register onto the
chain tail. The stitch now finds the mux from the result pad backwards and
moves only its pin.

============================  ==========  =========
run                           WNS (ns)    TNS (ns)
============================  ==========  =========
scan-data paths unbounded     -28.1       -114
scan-data paths bounded       +0.667      0
============================  ==========  =========

Both figures are at the slow corner with placed wires and ideal clocks.
