Tarija-DDC integration notes
============================

The chip sits between four RF front ends and the payload FPGA, with the host
on SPI. This note gives what a board or package designer needs: the pads by
side and group, the board timing of each interface, the supplies, and the
bring-up order. Pin functions and registers are in the interface document.

Pads
----

The package is a 64-lead ceramic quad flat pack. Each side holds 16 pads,
listed here from the side's start (south and north from west to east, west
and east from south to north).

=======  ==================================================================
side     pads in order
=======  ==================================================================
west     VSS, VDD, ``smp_i[0]``, ``smp_q[0]``, ``smp_i[1]``, ``smp_q[1]``,
         IOVSS, ``smp_i[2]``, ``smp_q[2]``, ``smp_i[3]``, ``smp_q[3]``, IOVDD,
         ``smp_i[4]``, ``smp_q[4]``, ``smp_i[5]``, ``smp_q[5]``
north    VDD, VSS, ``smp_i[6]``, ``smp_q[6]``, ``smp_clk``, ``smp_i[7]``,
         ``smp_q[7]``, VSS, VDD (west of the notch), then IOVDD, IOVSS,
         IOVSS, IOVDD, IOVSS, IOVDD, IOVSS (over the notch)
east     ``res_data[0]`` to ``res_data[5]``, ``res_clk``, ``res_data[6]``,
         ``res_data[7]``, ``res_valid``, ``res_start``, ``res_ready``, IOVSS,
         IOVDD, VSS, VDD
south    ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, VDD, VSS,
         ``test_mode``, ``scan_en``, ``core_clk``, ``rst_n``, ``pps``, VSS,
         VDD, ``irq``, ``lock``, IOVDD
=======  ==================================================================

The order within each side is set in the flow's settings and checked on the
placed design by the floorplan check, which fails on a pad placed on the
wrong side.

Board timing
------------

All figures are at the pin, against the clock at its own pin. Inputs are
driven by a buffer of the strength of ``sg13g2_buf_4``, and every output
drives 10 pF.

==================  ============  ===============================================
interface           clock         timing at the pins
==================  ============  ===============================================
sample port         ``smp_clk``   ``smp_i``, ``smp_q`` change 3 ns to 27 ns
                                  after the rising edge
results port        ``res_clk``   ``res_data``, ``res_valid``, ``res_start``
                                  valid at most 12 ns and held at least 2 ns
                                  after the rising edge; ``res_ready`` changes
                                  0 ns to 10 ns after it
SPI                 ``spi_sclk``  ``spi_cs_n``, ``spi_mosi`` change at most
                                  45 ns after the falling edge; ``spi_miso``
                                  changes on the falling edge and is valid
                                  35 ns later; ``spi_cs_n`` high for at least
                                  200 ns between frames
system              none          ``rst_n`` low for at least 100 ns; ``pps``,
                                  ``irq`` and ``lock`` are asynchronous levels
test, shift mode    ``core_clk``  40 ns shift clock; ``smp_i[2k]`` (scan in)
                                  changes 5 ns to 10 ns after the rising edge,
                                  ``res_data[k]`` (scan out) is valid 10 ns
                                  before the next one
==================  ============  ===============================================

``test_mode`` and ``scan_en`` must be tied low on a flight board.

Supplies
--------

The core runs from 1.2 V on six VDD and six VSS pads, and the pad ring from
3.3 V on six IOVDD and six IOVSS pads. The I/O ring supply is continuous
around the die, so the north side above the notch carries most of the ring
supplies. Decouple each supply pair at the package.

Bring-up
--------

1. Hold ``rst_n`` low while the supplies and ``core_clk`` settle, then
   release it with ``spi_cs_n`` high.
2. Read ``ID`` over SPI.
3. Start ``smp_clk`` and the samples. Lanes begin at block 4, about 78 us
   later.
4. For each channel, write its three model words into the shadow bank
   through ``MODEL`` and commit it with a target block at least two blocks
   ahead of ``BLOCK``, on a multiple of 4.
5. Take records on the results port. The first record of a channel comes at
   its target block + 3.
