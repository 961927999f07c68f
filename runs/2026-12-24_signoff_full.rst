Full sign-off of the frozen RTL
===============================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
``49d4cf0`` (RTL frozen at ``9d28a25``). It rebuilt every stage from
synthesis to the filled GDS in 9.5 minutes, ran the whole sign-off command
in both modes at the slow, typical and fast corners in 43 minutes with four
jobs, and then ran the project's own checks of the routed design. The
command ended with SIGNOFF PASS, and every own check passed. ``--record``
wrote the run's main figures to ``runs/signoff.csv``, which the command's
``record`` check compares on later runs; that check was therefore not
applicable here.

Report lines::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  crossings    17 of 17 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS ddc_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup/func/slow_1p08V_125C 0.55104 ns, gen_lane[2].u_lane.u_channels.enabled[5]$_DFFE_PN0P_/Q to gen_lane[2].u_lane.u_window_reader.queue[0][14]$_DFFE_PN0P_/D
    hold/func/fast_1p32V_m40C 0.10732 ns, gen_lane[3].u_lane.window_entry[42]$_DFF_PN0_/Q to gen_lane[3].u_lane.u_window_sram.u_macro/A_DIN[42]
    output_hold/func/fast_1p32V_m40C 1.0146 ns, u_results.res_data[4]$_DFFE_PN0P_/Q to res_data[4]
    output_setup/shift/slow_1p08V_125C 0.92435 ns, u_spi.spi_miso$_DFF_NN0_/Q to spi_miso
    lvs top/ddc_chip compared 123505 instances, 52963 nets and 44 ports
    drop/VDD 0.37508 % (at most 3), 4.5 mV

The project's checks, run by the same target::

    check: all 7 floorplan and scan checks passed
    check: PASS utilization: 53.4 % of 1596236 um2 free (52316 cells, 851658 um2), target 53 +- 2 %
    scan-flush: PASS: 4 of 4 chains in 2.8 s
    reset-x: PASS netlist: every output known from the release on, 2.5 s
    EM PASS: every segment and via is within its limit

==========================================  ==========================================
figure                                      value
==========================================  ==========================================
standard cells at synthesis                 42,493
placed cells, with tree, repair and fill    52,328 (cell area 851,723 um2)
utilization of the free area (own check)    53.4%
core                                        1,968.96 x 1,462.86 um, notch 656.64 x
                                            487.62 um
die                                         2,700 x 2,200 um (5,940,000 um2)
setup, slow corner                          +0.551 ns functional, +0.924 ns shift
hold, fast corner                           +0.107 ns functional and shift
output hold of ``res_*``, fast corner       +1.015 ns
clock slew at the typical corner            64 ps (limit 150 ps)
port-register skew, ``scan_clk``            0.569 ns (limit 1.2 ns)
router violations, DRC markers, LVS faults  0, 0, 0
static IR drop                              0.375% VDD, 0.375% VSS (limit 3%)
worst electromigration use                  30% (VSS Metal1 rail); pad connections
                                            at most 16%
power at the workload, typical corner       44.9 mW (clock 12.6 mW, pads 1.2 mW)
coverage                                    99.8% of lines, 99.5% of branches
mutants caught                              28 of 30, and 19 of 20 in control logic
==========================================  ==========================================

What was left out or rests on assumptions:

- The kit's extra DRC rules, which a release of this size leaves out too
  (``[decks] extra_rules = false``). The main rules and the density rules
  ran on the filled GDS.
- The antenna check notes that the bond pad and ``sg13g2_IOPadOut16mA`` LEFs
  carry no gate area, so nets into them are not judged. A stricter copy of
  the kit's antenna deck, which does not count a driver that only a higher
  metal joins as protection, was run afterwards on the same GDS outside the flow
  (18 minutes) and found no marker. It is not part of ``make signoff``.
- The electromigration limits are the technology LEF's, which hold for a
  junction of at most 105 C; the slow corner is timed at 125 C. Current in
  standard-cell pin metal is listed but not judged.
- The flow's own extraction reads shift-mode output setup of ``spi_miso``
  as -2.31 ns where sign-off reads +0.92 ns. The difference is in the clock's
  input transition at the ``core_clk`` pad and was not traced.
- Functional hold repair leaves the scan data pins to the shift-mode ECO,
  which added 185 hold buffers.
