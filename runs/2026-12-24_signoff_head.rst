Sign-off of the head
====================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
``f0d0bda`` (the head after the clock, reports and bench work were joined;
the layout is that of the narrow via stacks, commit ``66fbb19``). The flow
rebuilt every stage from synthesis to the filled GDS in about 10 minutes
(7.5 of them in the density fill), and its routed DEF was byte-identical to
the one that the release-bar run of ``b721b4e`` had signed. The sign-off
command then ran in 40 minutes at four jobs, and the target ran the
project's own checks, the hand-off views and the hand-off reports.

Report lines::

    PASS  slack        39 of 39 items passed, 813 s
    PASS  lvs          26 of 26 items passed, 1032 s
    PASS  clocks       16 of 16 items passed, 1339 s
    PASS  drc          3 of 3 items passed, 1760 s
    PASS  ir           2 of 2 items passed, 1892 s
    PASS  bench        17 of 17 items passed, 2018 s
    PASS  gatesim      22 of 22 items passed, 2192 s
    PASS  mutants      2 of 2 items passed, 2372 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ddc_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    setup/func/slow_1p08V_125C 0.76267 ns, u_spi.bus_address[3]$_DFF_P_/Q to u_spi.read_hold[23]$_DFF_P_/D
    hold/shift/fast_1p32V_m40C 0.072264 ns, gen_lane[3].u_lane.u_host.request[12]$_DFF_PN0_/Q to gen_lane[3].u_lane.u_sequencer.block[3]$_DFFE_PN0P_/SCD
    hold/func/fast_1p32V_m40C 0.096114 ns, gen_lane[2].u_lane.window_entry[28]$_DFF_PN0_/Q to gen_lane[2].u_lane.u_window_sram.u_macro/A_DIN[28]
    output_setup/func/slow_1p08V_125C 1.9778 ns, u_results.res_data[5]$_DFFE_PN0P_/Q to res_data[5]
    output_hold/func/fast_1p32V_m40C 1.2202 ns, u_results.res_data[7]$_DFFE_PN0P_/Q to res_data[7]
    output_setup/shift/slow_1p08V_125C 0.88205 ns, u_spi.spi_miso$_DFF_NN0_/Q to spi_miso
    drop/VDD 0.51133 % (at most 3), 6.14 mV
    drop/VSS 0.50217 % (at most 3), 6.03 mV
    lvs top/ddc_chip compared 122718 instances, 52632 nets and 44 ports

The lock check was not applicable in the clone, which holds no copy of the
customer's lock; ``signoff lock`` in the working tree read ``LOCK PASS``.

The project's checks, run by the same target::

    check: all 9 floorplan and scan checks passed
    check: PASS utilization: 53.3 % of 1596236 um2 free (51985 cells, 851242 um2), target 53 +- 2 %
    signoff: scan-flush passed
    signoff: reset-x passed
    EM PASS: every segment and via is within its limit
    views: 14 read-back checks passed
    reports: build/reports, 133 s, exit 0

Electromigration at 125 C (limits of the technology LEF times 0.50, an
estimate by Black's equation; run record "Electromigration at 125 C"):
worst grid use 36% (VSS Metal1 rail), vias 15%, pad connections 10%, cell
pin metal 52%.

Figures re-recorded
-------------------

``--record`` rewrote ``runs/signoff.csv``. Two figures moved by intent
beyond the record check's tolerance, and the rest moved within it:

=====================  ===========  ===========  ===================================================
figure                 recorded     now          reason
=====================  ===========  ===========  ===================================================
setup_slack_ns         0.55104      0.762665     narrow via stacks and the waist's density cap
                                                 removed (run record "Global-route overflow in the
                                                 spine"); the bus stages are no longer pulled apart
excepted_endpoints     25590        25594        the antenna repair placed 14 diodes on the new
                                                 routes instead of 12, on other nets; the timer
                                                 counts a diode's input as an endpoint, and four of
                                                 the new ones sit on nets under exceptions
timed_endpoints        46903        46905        the same diodes, one more timed in each mode
hold_slack_ns          0.107323     0.072264     the new layout's shift-mode hold into a scan data
                                                 pin, within the tolerance of 0.145 ns
cell_area_um2,         851723,      851318,      the new layout, within tolerance
power_mw,              44.9223,     44.9823,
wire_length_um         3.5359e+06   3.50435e+06
=====================  ===========  ===========  ===================================================

The endpoint counts were traced by comparing the timer's endpoint lists of
the two layouts: the only new timed endpoint in each mode is an antenna
diode's input pin (``ANTENNA_3/A`` of the new layout).

Figures
-------

==========================================  ==========================================
figure                                      value
==========================================  ==========================================
standard cells at synthesis                 42,493 (with the 40 signal pads)
placed cells, with tree, repair and fill    51,999 (cell area 851,318 um2)
utilization of the free area (own check)    53.3%
die                                         2,700 x 2,200 um (5,940,000 um2)
setup, slow corner                          +0.763 ns functional, +0.882 ns shift
hold, fast corner                           +0.096 ns functional, +0.072 ns shift
results port, output setup and hold         +1.978 ns (slow), +1.220 ns (fast)
clock slew at the typical corner            55.8 ps (limit 150 ps)
port-register skew, ``scan_clk``            0.583 ns (limit 1.2 ns)
router violations, DRC markers, LVS faults  0, 0, 0
static IR drop                              0.511% VDD, 0.502% VSS (limit 3%)
power at the workload, typical corner       44.98 mW (clock 12.57 mW, pads 1.23 mW)
coverage                                    99.81% of lines, 99.52% of branches
mutants caught                              29 of 30 (22 proved equivalent), 20 of 20
                                            in control logic
bench time (Verilator)                      27.5 s
==========================================  ==========================================

A stricter copy of the kit's antenna deck (a driver joined only by a higher
metal does not count as protection), run outside the flow on this GDS in
20.6 minutes, found no marker in its 31 rule categories.
