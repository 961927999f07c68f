First detailed route and the sign-off checks on it
==================================================

The placed chip of commit ``cd4c4d8`` was taken through a clock tree,
global route with repair, detailed route and a timing ECO on extracted
wires, and the sign-off command's logic, timing and layout groups were run
on each result (runs t1 to t3, ``signoff run --only logic,timing,layout``).
Detailed routing is fast here, about 15 s for 57,000 nets, so each fix was
tried on a full route.

Timing repair
-------------

The tree and global-route repairs now time the slow and fast corners
together. Hold repair pads each SRAM input at the pin, because the state and
window SRAMs ask about 1.0 ns of hold at the slow corner, and the pad also
sits on the long paths into the same pin. After global route the lane 3
state SRAM data inputs missed setup by 0.33 ns behind two 0.9 ns delay cells,
while their hold was met by 1.5 ns at the slow corner and 0.59 ns at the fast
one. The setup repair does not take hold padding back, so the flow now steps
each delay cell on a failing setup path down to a smaller one while hold
through it still meets its target at both corners. That took the path to met
(20 cells made smaller), and the ECO stage does the same on extracted wires.

Faults found by the sign-off checks
-----------------------------------

=====================================  ==========================================  ==========================================
run and check                          cause                                       fix
=====================================  ==========================================  ==========================================
t1 grid: 17 filler VSS pins cut off    the top row under the notch had its ground  rows meeting the notch end at its west
                                       rail inside the notch's keep-out, which     edge
                                       the grid left out
t1 routing: 40 nets above Metal5       the ports' pins lay on the bond pads'       pins moved to the bond pads' Metal5
                                       TopMetal2
t1 slack: shift output setup           the falling-edge SPI output register ended  falling-edge registers head their chain
-2.774 ns                              chain 0 and launched ``scan_out[0]`` half   and need no lockup after them
                                       a cycle late
t1 electrical: SRAM data slew          window write bus into lane 3's SRAM, slow   design repair keeps 15% of each slew
0.668 ns against 0.595                 corner with 12% more capacitance            limit in hand
t2 crossings: 32 unlisted              the bound on the chain heads named the      every scan-data bound names its ends
                                       sample pins as its start, which made them   alone
                                       asynchronous inputs
t2 crossings: reset stage 1 feeds a    a lockup latch followed the first stage of  a register that feeds only another
lockup latch                           two reset synchronizers on their chains     register's data pin stands right ahead of
                                                                                   it on its chain
scan flush: chains 0, 1 and 3 fail     the ``CTRL`` reset bits, scan flip-flops    test mode holds those bits off
                                       too, cleared the reset synchronizers on
                                       the chains during shift
=====================================  ==========================================  ==========================================

The clock slew check of t2 also failed once, at 280 ps against 150 ps on 19
clock pins of lane 3 at the typical corner. The next route of the same
design read 70 ps, so no change was made for it.

Results
-------

Run t3, on the routed design of commit ``c083cd3``, passed all 20 checks of
the three groups. Lines from its report::

    PASS  crossings    17 of 17 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
    setup/func/slow_1p08V_125C pass 0.16534 ns, gen_lane[3].u_lane.u_sequencer.slot[7]$_DFFE_PN0P_/Q to gen_lane[3].u_lane.u_state_sram.u_macro/A_DIN[12]
    hold/func/fast_1p32V_m40C pass 0.063073 ns
    output_hold/func/fast_1p32V_m40C pass 0.84171 ns, u_results.res_valid$_DFFE_PN0P_/Q to res_valid
    hold/shift/fast_1p32V_m40C pass 0.043512 ns, u_results.read_gray[1]$_DFFE_PN0P_/Q to u_results.gen_pointer_sync[1].u_sync_read.stage1$_DFF_PN0_/D

=================================  ======================  ======================
figure                             global-route trial      t3, routed
=================================  ======================  ======================
setup, slow corner                 +0.472 ns (GR wires)    +0.165 ns
hold, fast corner                  not timed               +0.063 ns (func),
                                                           +0.044 ns (shift)
global-route overflow              267 tracks              145 tracks, all with
                                                           free tracks
router violations                  not routed              0
antenna violations                 not routed              0
IR drop, VDD and VSS               not run                 0.44%, 0.45%
power at the workload              not run                 54.1 mW
utilization, routed                not routed              55.4%
=================================  ======================  ======================

The routed utilization of 55.4% was over the 53% target, because the cells
grew from 820,775 um2 with scan to 913,182 um2 routed. The outline now
allows for that growth (commit ``1455fc9``); the routed design on the new
outline has 53.1% utilization, a core of 1,968.96 x 1,538.46 um and a die
of 2,700 x 2,270 um.

Not run in t1 to t3: the function group (bench, gate simulation, coverage,
mutants), DRC and LVS, which need the GDS, and the project group. During t1
and t2 the flow wrote a new ``final.def`` while the checks ran, so those two
runs read a mix of layouts; t3 ran on one layout throughout.
