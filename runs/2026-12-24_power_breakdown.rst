Where the power of release 1.0 goes
===================================

Release 1.0 (``6d26c26``) draws 44.98 mW at the workload at the typical
corner. This record breaks that figure down by unit, register group and
clock branch, and chooses the register groups that release 1.1 gates.

The layout was rebuilt on a clean clone of ``6d26c26`` (its ``final.def``
has the release's sha256, ``d5a341d5dab23b7d...``). Two partial sign-off runs
read it: ``--only power`` for the per-instance power and the workload's
activity of every pin, and ``--only parasitics`` for the slow and fast
extraction. ``make power-breakdown`` (``flow/power_breakdown.py``) joined
the power table with the netlist: it groups flip-flops by their RTL register,
follows each clock pin up to its clock gate, mux or pad, and reads the load
multiplexer's select duty where it finds an a22oi that feeds a register back
to itself. ``make clock-report`` gave the clock branches from the same
extraction and power table.

By kind
-------

=====================  ========  =====
kind                   mW        share
=====================  ========  =====
flip-flops             25.80     57%
clock network          12.57     28%
combinational logic    4.99      11%
pads                   1.23      3%
SRAMs                  0.38      1%
=====================  ========  =====

Flip-flops
----------

Each of the 6,593 registers costs 4 to 6 uW while its clock runs, whatever
its data does, because the clock pin's internal power dominates. Behind a
closed gate the same flip-flop costs about 0.5 uW. Data changes little:
most groups change less than one bit in ten per cycle.

============================================  =====  ========  =========
clock of the register                         bits   mW        uW a bit
============================================  =====  ========  =========
ungated, core_clk from the pad                2,981  16.14     5.4
lane datapath gates (on while a lane runs)    1,848  8.73      4.7
other gates, muxes and the FIFO               1,764  0.91      0.5
============================================  =====  ========  =========

Of the ungated registers, 2,593 bits sit in groups of 8 bits or more whose
bits change on fewer than one cycle in ten (13.91 mW), and 1,831 of them on
fewer than one in a hundred (9.53 mW). Only 346 ungated bits (1.89 mW) are in
groups narrower than 8.

The largest groups, summed over the four lanes (q rate is the mean number of
changes of a bit per core cycle, and the enable rate is one less the duty of
the load multiplexer's hold select, where one was recognised):

==========================================  ========  ====  =====  ======  ======
group                                       clock     bits  mW     q rate  enable
==========================================  ========  ====  =====  ======  ======
lane ``u_channels.target``                  ungated   384   2.216  0.0000  0.0000
lane ``u_state_port.update_entry``          ungated   280   1.629  0.0578
lane ``window_entry``                       ungated   292   1.385  0.0062
lane ``u_window_sram.read_data``            ungated   256   1.343  0.0241
lane ``u_window_reader.queue``              datapath  320   1.285  0.0225  0.09-0.15
lane ``u_state_sram.read_data``             ungated   256   1.244  0.0024
lane ``u_host.request``                     ungated   188   0.896  0.0002
lane ``u_carrier.phase``                    datapath  128   0.673  0.0698
lane ``u_code.code_phase``                  datapath  128   0.640  0.0596
``update_spine``                            ungated   70    0.440  0.0578
``window_spine``                            ungated   73    0.346  0.0062
lane ``u_sequencer.block``                  ungated   64    0.341  0.0000  0.0004
lane ``u_monitor.busy_cycles``              ungated   48    0.312  0.0597  0.7163
``u_loop.partial``                          ungated   34    0.265  0.1340
lane ``u_sequencer.slot``                   ungated   36    0.227  0.0805  0.7274
``u_loop.lock_count``                       ungated   48    0.226  0.0000  0.0324
``u_loop.update_rate``                      ungated   32    0.194  0.0668
``u_regs.drops``                            ungated   32    0.189  0.0000
``u_regs.scratch``                          ungated   32    0.189  0.0000  0.0000
``u_loop.update_delay``                     ungated   32    0.185  0.0595
lane ``u_monitor.switch_idle_cycles``       ungated   32    0.185  0.0077  0.6523
``u_capture.pps_words``                     ungated   30    0.178  0.0000  0.0000
``u_regs.dumps``                            ungated   32    0.178  0.0000
``u_loop.power_sum``                        ungated   33    0.175  0.0003  0.0016
``u_loop.pair_power``, ``pair_sum``         ungated   64    0.321  0.0008
``u_capture.word_count``                    ungated   30    0.159  0.0010
``u_results.fifo_data``                     ungated   32    0.154  0.0017
==========================================  ========  ====  =====  ======  ======

The multiplexer was recognised for 1,054 bits only, because synthesis folds
many enables into other gates (a synchronous clear, a counter's increment).
Where it was not recognised, the q rate bounds the enable rate from below,
and the RTL gives the enable.

By unit
-------

Register power by unit (the lanes summed), in mW: lane channel table 2.94,
Farrow interpolator 2.56, window reader 2.53, correlators 1.95, loop unit
1.76, lane state port 1.63, lane bus entry registers 1.43, window SRAM read
registers 1.34, registers 1.35, state SRAM read registers 1.25, carrier
1.25, host port 1.01, code generator 0.99, sequencer 0.82, monitor 0.76,
spine 0.89, results 0.62, capture 0.57, SPI 0.07, clocks and resets 0.04.
Combinational logic is flattened by synthesis and is not split by unit.

Clock network
-------------

From the clock report of the same layout and power table:

==============================================  ======
branch                                          mW
==============================================  ======
trunk, pad to the gates and leaf clusters       2.76
leaves of the ungated registers                 5.87
below the four lane datapath gates              3.29
below the other register gates                  0.36
SRAM gates                                      0.03
smp_clk, res_clk, spi_sclk                      0.28
==============================================  ======

The ungated leaves toggle every cycle, so each register group that moves
behind a gate also takes its share of these 5.87 mW down with it.

The same report gives 1.0's skew at the slow corner with the sign-off
extraction: core_clk 0.254 ns (0.108 ns fast), smp_clk 0.228, res_clk 0.159,
spi_sclk 0.155, and scan_clk in shift mode 0.325 ns. The clock tree record
of the earlier layout (0.505 ns) was taken before the narrow stacks and the
hold repair of the release.

Choice
------

Release 1.1 gates, with the clock-gate wrapper and the scan enable as test
enable:

- every ungated group of 8 bits or more whose enable or q rate is below about
  0.1 (the channel table, the bus entry and spine registers, the SRAM read
  registers, the host request, the sequencer block, the loop unit's
  registers, the register file's counters and host registers, the capture
  counters and the FIFO data)
- the datapath groups that load once a visit (``mu``, ``mu_h1``,
  ``mu_h2``, ``mu_square``, the code generator's ``g1`` and ``g2``) and
  the window reader's queue (enable 0.09 to 0.15)

and leaves the multiplexer on the monitor's counters and the sequencer's slot
(enables 0.65 to 0.73), on the datapath registers that change every cycle of
a visit, and on groups of fewer than 8 bits. The bus registers copy an idle
bus most cycles, so only their data fields are gated, by the bus's own valid,
and the valid bit stays on the free clock. At 5 uW less about 0.5 uW a bit,
the chosen ungated groups (about 2,600 bits) can save up to 11 mW of
flip-flop power and most of the 5.87 mW of their leaves, against the 7 mW
that the 38 mW goal needs.

Not checked here: the breakdown uses the sign-off power run's own activity
and does not simulate again; switching power of the combinational logic is
not split by unit.
