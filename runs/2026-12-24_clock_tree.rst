Clock tree of the signed-off layout
===================================

The chip has four functional clocks, each entering on its own pad: core_clk
(137.5 MHz) for the lanes, the capture logic, the results and the SPI
registers, smp_clk for the sample capture, res_clk for the results output and
spi_sclk for the SPI shifter. In shift mode scan_clk enters on the core_clk
pad and reaches the other three domains through their clock muxes. The tree
builder builds one tree per clock with leaf clusters of 8, at most 400 um
between buffers and a skew bound of 0.15 ns.

The figures below are taken on the routed database of main at ``c89c6d7``
(``build/ddc_chip/final.odb``, copied from the main build). Its
``final.def`` has the same sha256 (``86e20e11...c19f3c``) as the DEF that
the sign-off run of that commit read. Two reports were made from it:

- ``make clock-report CLOCK_DB=build/ddc_chip/final.odb``, with wires
  estimated from the placement and power estimated from the driven
  capacitance (marked E in the report)
- ``make clock-report-signoff`` against that sign-off run, with its slow and
  fast extraction and its per-instance power of the workload at the typical
  corner

Note that the sign-off run ended with SIGNOFF FAIL on its ``record`` check
alone: setup slack fell from the recorded +0.551 ns to +0.345 ns, beyond the
allowed 0.145 ns. Its 29 other checks passed, clocks and power among them.
The layout is main's and this branch does not change it, so the miss is
only noted here.

Clocks
------

Delays are the latest rising arrival at the slow corner and the earliest at
the fast corner, from the pad, derates included. Levels count buffers and
inverters from the pad.

==========  =====  =======  ======  =================  =================  ===============  ========
clock       sinks  buffers  levels  slow ns            fast ns            skew slow/fast   power mW
==========  =====  =======  ======  =================  =================  ===============  ========
core_clk    6,346  1,853    14-18   2.273-2.778        0.855-0.997        0.505 / 0.142    11.469
smp_clk     119    80       14-15   2.403-2.563        0.919-0.963        0.159 / 0.044    0.068
res_clk     115    48       11-12   2.040-2.225        0.768-0.796        0.185 / 0.028    0.191
spi_sclk    63     24       6-7     1.403-1.434        0.493-0.506        0.031 / 0.014    0.018
scan_clk    6,643  1,995    14-18   2.273-2.778        0.851-0.997        0.505 / 0.146    (shift)
==========  =====  =======  ======  =================  =================  ===============  ========

These are the sign-off extraction's figures. With wires estimated from the
placement, core_clk arrives at 2.218 to 2.671 ns (skew 0.453 / 0.160 ns),
and the other clocks' slow arrivals lie within 0.06 ns of the table. The branch powers add up to
11.739 mW against sign-off's clock power of 11.729 mW. Shift mode has no
workload, so its power was not judged.

Branches
--------

Each clock gate and clock mux opens a branch. Ungated registers are split by
lane, and the trunk holds the cells that feed several branches. The gate
level is the count of buffers above the gate. Sign-off extraction and
workload power:

========  =============================================  =====  =======  ==========  ======  ===========  ===========  =========  =========  ========
clock     branch                                         sinks  buffers  gate level  levels  slow ns      fast ns      skew slow  skew fast  power mW
========  =============================================  =====  =======  ==========  ======  ===========  ===========  =========  =========  ========
core_clk  trunk                                          -      133      -           -       -            -            -          -          2.500
core_clk  gen_lane[0].u_lane.u_state_sram.u_clock_gate   1      2        13          15      2.273        0.877        0.000      0.000      0.002
core_clk  gen_lane[0].u_lane.u_window_sram.u_clock_gate  1      0        14          14      2.430        0.929        0.000      0.000      0.004
core_clk  gen_lane[1].u_lane.u_state_sram.u_clock_gate   1      0        14          14      2.340        0.896        0.000      0.000      0.002
core_clk  gen_lane[1].u_lane.u_window_sram.u_clock_gate  1      0        14          14      2.370        0.906        0.000      0.000      0.004
core_clk  gen_lane[2].u_lane.u_state_sram.u_clock_gate   1      0        15          15      2.431        0.914        0.000      0.000      0.002
core_clk  gen_lane[2].u_lane.u_window_sram.u_clock_gate  1      0        15          15      2.412        0.908        0.000      0.000      0.003
core_clk  gen_lane[3].u_lane.u_state_sram.u_clock_gate   1      0        14          14      2.364        0.883        0.000      0.000      0.002
core_clk  gen_lane[3].u_lane.u_window_sram.u_clock_gate  1      0        14          14      2.357        0.884        0.000      0.000      0.003
core_clk  u_results.u_fifo.u_gate_write                  1      0        14          14      2.405        0.916        0.000      0.000      0.002
core_clk  gen_lane[0].u_lane.u_clock_gate                463    127      10          15      2.333-2.469  0.893-0.939  0.136      0.045      0.759
core_clk  gen_lane[0].u_lane.u_done_gate                 33     15       11          15      2.319-2.421  0.893-0.930  0.102      0.037      0.002
core_clk  gen_lane[0].u_lane.u_model2_gate               31     14       11          15      2.336-2.401  0.897-0.922  0.064      0.024      0.002
core_clk  gen_lane[0].u_lane.u_model_gate                65     26       11          15      2.325-2.392  0.894-0.922  0.067      0.028      0.003
core_clk  gen_lane[0].u_lane.u_position_gate             33     17       11          16      2.299-2.433  0.890-0.928  0.135      0.038      0.076
core_clk  gen_lane[0].u_lane.u_rate_gate                 33     17       12          16      2.314-2.390  0.891-0.916  0.076      0.025      0.005
core_clk  gen_lane[0].u_lane.u_staging_gate              65     26       11          16      2.319-2.406  0.885-0.914  0.087      0.029      0.003
core_clk  gen_lane[0].u_lane.u_visit_gate                33     20       12          17      2.362-2.400  0.907-0.916  0.038      0.009      0.005
core_clk  gen_lane[1].u_lane.u_clock_gate                463    122      9           15      2.333-2.478  0.894-0.938  0.145      0.044      0.786
core_clk  gen_lane[1].u_lane.u_done_gate                 33     15       11          15      2.318-2.364  0.886-0.901  0.046      0.015      0.002
core_clk  gen_lane[1].u_lane.u_model2_gate               31     16       12          17      2.316-2.355  0.902-0.912  0.039      0.010      0.002
core_clk  gen_lane[1].u_lane.u_model_gate                65     27       12          16      2.312-2.372  0.893-0.917  0.061      0.024      0.002
core_clk  gen_lane[1].u_lane.u_position_gate             33     19       12          18      2.342-2.417  0.908-0.928  0.075      0.021      0.049
core_clk  gen_lane[1].u_lane.u_rate_gate                 33     17       12          16      2.293-2.359  0.885-0.905  0.066      0.020      0.002
core_clk  gen_lane[1].u_lane.u_staging_gate              65     26       11          15      2.299-2.388  0.876-0.905  0.088      0.029      0.015
core_clk  gen_lane[1].u_lane.u_visit_gate                33     19       11          15      2.294-2.361  0.879-0.902  0.066      0.023      0.002
core_clk  gen_lane[2].u_lane.u_clock_gate                463    113      10          16      2.374-2.478  0.888-0.928  0.104      0.040      0.744
core_clk  gen_lane[2].u_lane.u_done_gate                 33     24       12          17      2.419-2.562  0.899-0.940  0.143      0.041      0.002
core_clk  gen_lane[2].u_lane.u_model2_gate               31     15       12          17      2.414-2.473  0.893-0.915  0.059      0.022      0.002
core_clk  gen_lane[2].u_lane.u_model_gate                65     25       12          16      2.398-2.477  0.900-0.924  0.079      0.024      0.002
core_clk  gen_lane[2].u_lane.u_position_gate             33     14       13          17      2.311-2.328  0.870-0.878  0.017      0.008      0.040
core_clk  gen_lane[2].u_lane.u_rate_gate                 33     18       12          17      2.353-2.450  0.881-0.911  0.097      0.030      0.002
core_clk  gen_lane[2].u_lane.u_staging_gate              65     27       11          17      2.326-2.441  0.875-0.906  0.116      0.031      0.003
core_clk  gen_lane[2].u_lane.u_visit_gate                33     18       12          17      2.315-2.446  0.862-0.902  0.131      0.041      0.002
core_clk  gen_lane[3].u_lane.u_clock_gate                463    114      11          16      2.287-2.446  0.863-0.920  0.159      0.056      0.713
core_clk  gen_lane[3].u_lane.u_done_gate                 33     11       12          16      2.359-2.371  0.890-0.894  0.013      0.004      0.005
core_clk  gen_lane[3].u_lane.u_model2_gate               31     17       9           15      2.422-2.526  0.895-0.918  0.104      0.022      0.002
core_clk  gen_lane[3].u_lane.u_model_gate                65     33       10          15      2.416-2.468  0.898-0.917  0.053      0.019      0.002
core_clk  gen_lane[3].u_lane.u_position_gate             33     19       12          17      2.354-2.394  0.889-0.901  0.040      0.012      0.030
core_clk  gen_lane[3].u_lane.u_rate_gate                 33     27       10          16      2.310-2.449  0.863-0.902  0.139      0.038      0.002
core_clk  gen_lane[3].u_lane.u_staging_gate              65     28       11          16      2.399-2.470  0.897-0.917  0.071      0.020      0.002
core_clk  gen_lane[3].u_lane.u_visit_gate                33     23       9           15      2.405-2.513  0.876-0.907  0.108      0.031      0.002
core_clk  u_capture.u_arrival_gate                       65     33       11          16      2.542-2.778  0.933-0.997  0.236      0.064      0.021
core_clk  u_dump_gate                                    184    40       10          15      2.312-2.492  0.874-0.932  0.180      0.058      0.003
core_clk  u_spi.u_read_gate                              33     10       13          16      2.284-2.304  0.855-0.861  0.020      0.007      0.005
core_clk  u_spi.u_request_gate                           49     22       12          16      2.347-2.372  0.893-0.903  0.024      0.009      0.002
core_clk  ungated, lane 0                                519    107      -           15      2.296-2.452  0.882-0.930  0.156      0.048      1.026
core_clk  ungated, lane 1                                526    108      -           15-16   2.307-2.514  0.877-0.951  0.206      0.074      1.086
core_clk  ungated, lane 2                                527    88       -           15-16   2.358-2.489  0.875-0.932  0.131      0.058      0.928
core_clk  ungated, lane 3                                527    88       -           15-16   2.299-2.422  0.865-0.930  0.123      0.064      0.948
core_clk  ungated, other                                 883    173      -           15-16   2.302-2.482  0.862-0.929  0.180      0.067      1.649
smp_clk   trunk                                          -      4        -           -       -            -            -          -          0.012
smp_clk   u_capture.u_word_gate                          65     29       8           15      2.403-2.563  0.919-0.963  0.159      0.044      0.008
smp_clk   u_clkrst.u_mux_smp                             54     47       4           14      2.415-2.557  0.921-0.962  0.142      0.041      0.048
res_clk   trunk                                          -      4        -           -       -            -            -          -          0.021
res_clk   u_results.u_fifo.u_gate_read                   1      0        11          11      2.117        0.784        0.000      0.000      0.001
res_clk   u_clkrst.u_mux_res                             114    44       4           12      2.040-2.225  0.768-0.796  0.185      0.028      0.169
spi_sclk  trunk                                          -      0        -           -       -            -            -          -          0.001
spi_sclk  u_clkrst.u_mux_spi                             63     24       2           6-7     1.403-1.434  0.493-0.506  0.031      0.014      0.017
========  =============================================  =====  =======  ==========  ======  ===========  ===========  =========  =========  ========

Why the tree is deep
--------------------

Every register of core_clk sits 14 to 18 levels below the pad, most at 15
(2,928 sinks) or 16 (3,054). Fan-out alone would need 5 levels, because
8^4 = 4,096 is less than 6,346. The rest comes from four causes, all seen in
the report's cell and sink tables of ``final.odb``:

- Distance. The tree starts at the core's south edge (root inverter at
  x 1,403.5, y 366.7 um on the die) and its farthest register lies 2,380 um
  away (Manhattan), 1,031 um on average. At most 400 um is allowed between
  buffers, and the longest stage is 404 um long, so the farthest path needs
  at least 6 stages for the wire alone. On the way from the pad to a
  register, 7.3 stages on average (12 at most) drive a single load and only
  repeat or delay the clock.
- The pad. ``u_pad_core_clk`` sits in the south pad row (x 1,365 um), off
  the middle of the core. Its core output drives one inv_4, then an inv_8 and
  an inv_16, so three levels pass before the tree first splits.
- The test multiplexer. In shift mode the scan clock reaches the smp_clk,
  res_clk and spi_sclk domains through their muxes, which hang off the
  core_clk tree at levels 5, 7 and 11. Below each mux the builder put 10, 8
  and 4 to 5 levels, so every domain ends at levels 15 to 16 and scan_clk
  spreads no more than core_clk (0.505 ns). The same subtrees serve the
  functional clocks, so smp_clk takes 14 to 15 levels for 119 registers and
  res_clk 11 to 12 for 115.
- The clock gates. The chip has 47 gates (45 on core_clk, u_capture's word
  gate on smp_clk and the FIFO's read gate on res_clk). The core_clk gates
  sit at levels 9 to 15 (10.5 on average above a gated register), and each
  gate drives a subtree of its own, 5.1 levels deep on average (up to 6),
  The 36 register gates drive 31 to 463 registers each, and the 9 SRAM
  gates one SRAM each. 3,364 of the 6,346 sinks are gated.

The picture ``doc/clock_tree.png`` shows the routed wires of lane 0's main
gate (``gen_lane[0].u_lane.u_clock_gate``) and of its way up from the pad,
over the SRAMs and the pad ring. The trunk climbs the spine in steps of up to
400 um and enters lane 0's band at its spine end, where the gate's subtree
spreads over the band. You can draw it again, or another gate with
CLOCK_BRANCH, by ``make clock-report`` and ``make clock-picture`` with the
same CLOCK_DB.

Designed-tree attempt
---------------------

The attempt of ``1f5acb9`` gives core_clk its own trunk up the spine from a
root beside the pad, moves the clock gates to the middle of their sinks,
runs the builder on each branch alone and pads the early branches. It had
been judged on the older flow and reverted. It was run again on the head:
a detached worktree of ``1f5acb9``, whose other files are those of the head,
with the placement of the main build copied in and every stage from the
clock tree on rebuilt with 4 threads. One line had to change, because the
stages no longer get the outline path: the attempt reads
``flow/outline_frozen.tcl`` in place of ``$OUTLINE``. The head's own flow,
rebuilt the same way, gave a ``final.def`` identical to the copied one, so
the two columns differ only by the tree.

=========================================  ================  ========================
figure                                     head              attempt
=========================================  ================  ========================
clock tree stage, placement wires
core_clk insertion, slow                   2.218-2.671 ns    2.371-2.545 ns
core_clk skew, slow / fast                 0.453 / 0.160 ns  0.175 / 0.143 ns
core_clk levels                            14-18             10-18
smp_clk skew, slow                         0.151 ns          0.732 ns
res_clk skew, slow                         0.167 ns          0.236 ns
scan_clk skew in shift mode, slow          0.453 ns          1.930 ns
clock buffers, all clocks                  2,005             2,157, 201 of them padding
core_clk power estimate (ungated)          11.11 mW          14.53 mW
hold buffers                               1,031             1,149
setup WNS, slow                            +0.612 ns         +0.208 ns
hold WNS, fast                             +0.101 ns         +0.035 ns
global route
overflow                                   28 tracks         37 tracks
setup WNS after repair, slow               +0.381 ns         +0.080 ns
hold buffers                               176               216
routed, flow's extraction
setup WNS, slow                            +0.298 ns         +0.139 ns
hold WNS, fast                             +0.097 ns         +0.107 ns
shift hold before repair, slow             +0.034 ns         -0.942 ns
=========================================  ================  ========================

The attempt still cuts core_clk skew, but it pays with later and costlier
clocks everywhere else. In shift mode its muxes hang at level 18, at the end
of the trunk, so the muxed domains arrive 0.75 to 1.16 ns after the mean of
scan_clk. Its extra buffers add clock power, its global route overflows more
in the spine (34 congested gcells there against 26), and setup at global
route drops from +0.381 to +0.080 ns.

The attempt is not kept, and the branch keeps the builder's tree of the
head. Its sign-off was not run, since it lost setup slack at every stage. The
attempt's worktree and build folders were removed afterwards.

What was not checked
--------------------

- The clock power of shift mode, for want of a shift workload.
- The figures at the typical corner, which the report does not take.
- The report's estimated figures of ``final.odb`` take the wires from the
  placement, not from the routing.
