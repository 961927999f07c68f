Designed clock tree for release 1.1
===================================

Release 1.1 gets a designed clock tree. The tree (``flow/cts.tcl`` and the
clock tree block of ``flow/settings.tcl``, derived in the plan's section
"Clock tree derivation") puts
the three clock muxes at the root beside the ``core_clk`` pad, each clock
gate at its sinks, builds one balanced tree at the derived buffer distance
and cluster size with every clock net above the leaves on Metal4 and
Metal5, hangs each SRAM's gate where its SRAM pin meets its bound, and then
balances the tree by the clock report's own measure in the shift mode's
topology. It was judged at the clock tree and global route, then run
through the whole flow and signed off for timing, clocks and power. It is
kept: every clock's skew is 0.231 ns or less at the slow corner in both
modes after sign-off extraction, and setup and hold are met at every mode
and corner.

How the runs were made
----------------------

Each column comes from a clean build of its commit in its own folder with
four flow threads, the RTL, constraints and outline of main at ``1dbc447``
(release 1.0's design ``6d26c26``). "1.0" is main itself, rebuilt here: its
``final.def`` has the SHA-256 of the release (``d5a341d5dab23b7d...``), so
its figures are release 1.0's. Clock figures are ``make clock-report`` on
the stage's database (wires estimated from the placement; E marks the
report's capacitance estimate of power) and ``make clock-report-signoff``
on a ``signoff run signoff/ddc_chip.toml --only timing,clocks,power -j 4``
of the routed DEF (the sign-off extraction and workload power). Release
1.0's figures in ``runs/2026-12-24_clock_tree.rst`` were taken at commit
``c89c6d7``, before the release; the column here is the release's own
layout, whose sign-off clock report is new.

The kept tree is commit ``bb7056f``; its ``final.def`` has SHA-256
``cd8490ac...7de602c4``, and a rebuild of the committed files gave the same
clock tree database, so no later stage ran again. The build is run
``clkbuild`` with sign-off run ``clk_signoff``; release 1.0's are runs
``clkbuild_base`` and ``clk_base_signoff``.

Before and after
----------------

Skew is the clock report's: the latest rising arrival at the slow corner
less the earliest-latest, over every sink of the clock, SRAM clock pins
included (fast: the earliest arrivals at the fast corner). Levels count
buffers and inverters from the pad.

==============================================  ===================  ===================
figure                                          1.0 (``6d26c26``)    designed (``bb7056f``)
==============================================  ===================  ===================
clock tree stage, placement wires
core_clk skew slow / fast                       0.186 / 0.118 ns     0.122 / 0.122 ns
smp_clk skew slow / fast                        0.208 / 0.068 ns     0.076 / 0.052 ns
res_clk skew slow / fast                        0.151 / 0.036 ns     0.093 / 0.036 ns
spi_sclk skew slow / fast                       0.146 / 0.051 ns     0.056 / 0.018 ns
scan_clk skew slow / fast (shift mode)          0.259 / 0.126 ns     0.167 / 0.122 ns
core_clk insertion, slow                        2.475-2.661 ns       2.103-2.225 ns
core_clk levels                                 15-18                10-14
clock gate levels (45 on core_clk)              10-16, mean 12.4     6-10, mean 8.0
mux levels in shift mode (smp, res, spi)        7, 6, 10             3, 5, 7
clock buffers, core_clk / all in shift mode     1,967 / 2,132        1,776 / 1,900
core_clk power estimate (ungated)               11.127E mW           10.684E mW
hold buffers                                    974                  940
setup WNS slow / hold WNS fast                  +0.741 / +0.100 ns   +0.783 / +0.100 ns
global route
overflow, first route / after repairs           5 / 9 / 8 tracks     7 / 8 / 9 tracks
hold buffers                                    184                  194
setup WNS slow, before / after repair           +0.676 / +0.709 ns   +0.679 / +0.701 ns
hold WNS fast, before / after repair            -0.027 / +0.077 ns   -0.053 / +0.073 ns
routed (flow's extraction)
setup WNS slow / hold WNS fast, route           +0.710 / +0.078 ns   +0.685 / +0.046 ns
setup WNS slow / hold WNS fast, eco             +0.688 / +0.099 ns   +0.627 / +0.098 ns
hold buffers at eco                             100                  115
shift hold, eco_shift                           +0.074 ns            +0.066 ns
detailed route and eco DRC                      0                    0
sign-off extraction
core_clk skew slow / fast                       0.254 / 0.108 ns     0.231 / 0.116 ns
smp_clk skew slow / fast                        0.228 / 0.058 ns     0.104 / 0.042 ns
res_clk skew slow / fast                        0.159 / 0.030 ns     0.104 / 0.035 ns
spi_sclk skew slow / fast                       0.155 / 0.045 ns     0.056 / 0.017 ns
scan_clk skew slow / fast (shift mode)          0.325 / 0.111 ns     0.231 / 0.116 ns
res_clk insertion, slow                         2.270-2.430 ns       1.717-1.821 ns
setup WNS (func, slow)                          +0.763 ns            +0.690 ns
hold WNS, func fast / shift fast                +0.096 / +0.072 ns   +0.095 / +0.064 ns
results outputs setup / hold                    +1.978 / +1.220 ns   +2.380 / +1.154 ns
SRAM read paths, slack slow                     0.863-1.132 ns       0.780-1.192 ns
paths into the SRAMs, slack slow                0.771-5.22 ns        0.739-5.45 ns
hold into the SRAMs, slack fast                 0.096-0.138 ns       0.095-0.150 ns
clock power at the workload, all clocks         12.590 mW            11.225 mW
  of which core_clk                             12.278 mW            10.983 mW
chip power at the workload                      44.98 mW             43.58 mW
sign-off checks run (timing, clocks, power)     9 passed             9 passed
==============================================  ===================  ===================

The SRAM rows come from a timing session on the routed database with the
sign-off run's parasitics, worst path per SRAM (read: from its clock pin;
into: to the macro's pins).

What the tree does
------------------

- Root and muxes. The core_clk pad's core pin is the root; the three
  ``ddc_clock_mux`` cells stand beside it. The builder makes one tree for
  ``core_clk`` with the muxed domains inside it and balances them against
  the core tree (the muxes hang at levels 3, 5 and 7 of the scan clock's
  tree, with their domains' trees below). In functional mode each domain's
  clock runs from its pad to its mux and then down the same tree.
- Gates at their sinks. The 47 gates move to the middle of the clock pins
  they drive (an SRAM's gate to the SRAM's clock pin) before the tree is
  built. The core_clk gates then sit at levels 6 to 10 instead of 10 to 16.
- Derived figures: 1,000 um between buffers, clusters of 8 over 60 um at
  most, every clock net above the leaves (491 nets) on Metal4 and Metal5 at
  single width.
- Balance. After the builder (0.245 ns in the shift topology) the flow
  resizes 69 drivers, by trial and by the clock report's measure, until no
  step helps: 0.167 ns in the shift topology, 0.122 ns on core_clk. The
  muxed domains are aimed 0.05 ns later than the core tree, since the
  sign-off extraction adds about that much more to the core tree's long
  branches than to them (below).
- SRAM pins. Four SRAM gates are hung on other nets of their own clock's
  buffer network to bring their SRAM pins ahead of the middle. The bound
  asked is 0.02 to 0.08 ns ahead of the middle of the tree. At the clock
  tree stage 2 of the 10 SRAM clock pins lie inside it (0.058 and 0.048 ns
  ahead); the other 8 lie between 0.017 ns ahead of and 0.031 ns behind
  the middle, up to 0.05 ns past the bound's late edge (the FIFO's read
  pin, on the res domain, 0.05 ns behind the middle, its domain being aimed
  0.05 ns later). Neither a larger driver nor another tap within reach
  brought them further. The read paths keep their slack all the same: 0.78
  to 1.19 ns at sign-off against 0.86 to 1.13 ns on 1.0, the worst (lane 2's
  state SRAM) 0.08 ns less.

Runs that decided
-----------------

Trials ran as run ``exp`` (clock tree and global route only, from main's
placement) and as runs ``clkbuild_x1`` to ``clkbuild_x4``, each a checkout
with its own ``build/`` (the whole flow and a sign-off of timing and
clocks, runs ``clk_x1_signoff`` to ``clk_x4_signoff``). A trial
sets a clock tree setting from the environment (``CTS_BUFFER_DISTANCE``,
``CTS_CLUSTER_DIAMETER``, ``CTS_TRUNK_NDR`` and the others listed at the top
of ``flow/cts.tcl``), which the stage's log names. Their figures at
sign-off, slow corner:

==========================================  ========  ========  =====  =====  =========
trial                                       core_clk  scan_clk  setup  hold   overflow
==========================================  ========  ========  =====  =====  =========
builder alone, gates and muxes moved,       0.245     0.272     0.600  0.095  15
all upper nets double width (-no_timing)
``0e0030c``: balance +-0.08, double width   0.228     0.252     0.433  0.105  8
on 69 trunk nets of 300 um or more
``fce9f5d``: all 491 upper nets on          0.217     0.246     0.487  0.057  9
Metal4-Metal5
as ``fce9f5d``, single width                0.201     0.258     0.494  0.054  3
``abd104e`` with no mux bias, 750 um        0.232     0.283     0.501  0.105  10
``abd104e`` with no mux bias                0.203     0.279     0.600  0.105  4
``abd104e``, cluster diameter 80 um         0.307     0.307     0.520  0.064  4
``bb7056f`` (kept)                          0.231     0.231     0.690  0.064  7
==========================================  ========  ========  =====  =====  =========

Overflow is global route's first route, in tracks; hold is the worst of
both modes at the fast corner.

- The builder's own balancing leaves 0.24 to 0.29 ns of skew at the clock
  tree stage whatever its options (its -max_skew reserves 0.2 ns for later
  steps and then does not bind; ``repair_clock_tree`` judges by a skew of
  its own, 0.7 to 0.8 ns over all edges and derates, and changed nothing).
  Hence the flow's own balance.
- Timing repair after the tree sized the balanced cells back (the clock
  report on ``cts.odb`` equalled the unbalanced tree); the tree's cells are
  now ``set_dont_touch``.
- Sign-off extraction adds 0.077 ns on average to the arrivals (standard
  deviation 0.024 ns, range 0 to 0.16 ns): little to the res and smp domains
  near the root, most to the lanes' long branches. No model of wire length,
  via resistance or capacitance scale explained the spread (a global-route
  estimate was worse), so the balance keeps 0.06 ns inside the window and
  aims the muxed domains 0.05 ns later; that bias brought scan_clk from
  0.279 to 0.231 ns at sign-off.
- A double-width trunk added 4 to 6 tracks of first-route overflow in the
  spine and did not reduce skew; the trunk is single width. A buffer
  distance of 750 um and a cluster diameter of 80 um each gave more skew at
  sign-off (80 um would have saved 275 buffers and about 1.3 mW of
  estimated clock power).
- The SRAM gates' first version hung the FIFO's write gate on a res_clk
  net in the shift topology, a functional change that the setup figures
  showed at once (-1.95 ns); candidates are now limited to the buffer
  network of the gate's own clock.

What is open
------------

- Skew margin at sign-off is thin: 0.231 ns on core_clk and scan_clk
  against 0.25. Runs of nearby settings spread by about 0.03 ns, so the RTL
  gating change or a smaller outline can push it over; rerun the sign-off
  clock report after them.
- Global route overflows by 7 tracks on first route against 1.0's 5, at the
  same west SRAM column corners of the spine (x 1145 to 1270 um), all with
  free tracks; detailed routing is clean. Runs of this flow gave 3 to 10
  tracks there; the target of no new overflow is not met by this run.
- Setup slack fell from +0.763 to +0.690 ns and shift hold from +0.072 to
  +0.064 ns: a balanced tree gives the critical paths none of the skew that
  release 1.0's timing-driven builder spent on them.
- Clock power is 11.23 mW at the workload, against the target of 9.0 mW;
  the tree saves 1.37 mW and the RTL's clock gating has to do the rest.
- The SRAM bound holds for 2 of the 10 pins (above); the others are late
  by up to 0.05 ns against it, and the read paths lost at most 0.08 ns.
- Not run: the rest of sign-off (DRC, LVS, function, equivalence, IR, the
  record check, whose recorded setup figure moves), the typical corner, and
  shift-mode power.

On the gated RTL of release 1.1
-------------------------------

The same tree, with the clock balance on the routed wires that the ECO stage
now adds (run record "Clock skew ECO on the routed tree"), was built on the
gated RTL (113 clock gates) and the new outline, and signed off in the run
``signoff_11`` of commit ``c8da1b4``. The clock report of that layout with
the sign-off extraction and the workload's power, against release 1.0's own
layout read the same way (run ``power_breakdown``):

==============================================  ===================  ===================
figure                                          1.0 (``6d26c26``)    1.1 (``c8da1b4``)
==============================================  ===================  ===================
core_clk skew slow / fast                       0.254 / 0.108 ns     0.167 / 0.134 ns
smp_clk skew slow / fast                        0.228 / 0.058 ns     0.071 / 0.033 ns
res_clk skew slow / fast                        0.159 / 0.030 ns     0.056 / 0.024 ns
spi_sclk skew slow / fast                       0.155 / 0.045 ns     0.116 / 0.040 ns
scan_clk skew slow / fast (shift mode)          0.325 / 0.111 ns     0.168 / 0.143 ns
core_clk insertion, slow                        2.512-2.766 ns       2.251-2.418 ns
res_clk insertion, slow                         2.270-2.430 ns       1.960-2.015 ns
core_clk levels                                 15-18                10-14
core_clk buffers                                1,967                2,346
buffers of every clock in shift mode            2,132                2,476
ungated core_clk sinks                          2,982                520
clock power at the workload                     12.57 mW             6.98 mW
setup, slow corner (sign-off)                   +0.763 ns            +0.374 ns
hold, fast corner, functional / shift           +0.096 / +0.072 ns   +0.099 / +0.099 ns
results outputs, setup / hold                   +1.978 / +1.220 ns   +2.149 / +1.234 ns
global route overflow at first route            5 tracks             5 tracks
==============================================  ===================  ===================

The tree has more buffers than 1.0's, because each of the 66 new gates
drives a subtree of its own, but most of them stand still at the workload,
so the clock power fell by 44%. The tree is kept: it signs off, and every
clock is within the 0.25 ns goal with 0.08 ns to spare.
