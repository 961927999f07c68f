Synthesized area brought down to 42,281 cells
==============================================

Synthesis of commit ``56eff3e`` gave 48,498 standard cells against the plan's
estimate of about 31,000. The netlist held 6,713 ``sg13g2_a22oi_1`` and 6,100
``sg13g2_inv_1`` cells beside 6,800 flip-flops: most registers carried a load
multiplexer, because the kit has no flip-flop with an enable. The loop unit
(5,428 cells) also kept its own copy of the dump that the spine register
already holds, and a radix-4 divider with a triple divisor.

The RTL was changed in five steps, each bit-exact with the model and passing
``make test``:

- The loop unit reads the dump fields from the spine register, and its square,
  power, quotient, discriminator and update registers load in every cycle,
  since each is read only in the step after it is loaded.
- The division takes two chained restoring steps a cycle in steps 3 to 5 and
  the last bit in step 6, and the two squares are added in the squaring cycle.
  The update still leaves the loop unit 8 cycles after the dump.
- Wide registers that load on one strobe are clocked through ``ddc_clock_gate``
  cells: seven a lane (start frequency and step, start phases, staged code
  rate, visit code rate, delay of the next block, window position, model
  word 2 fields), the spine's dump register, the capture's two word registers
  and the SPI port's request and read registers. The lane gates take the
  ungated core clock, because each of their loads comes only while the round
  runs.
- The Farrow's second stage uses h2 mu / 128 = e3 mu^2 / 128 + 6 e2 mu, with
  one mu squared for I and Q in place of a 14 x 8 product. A check of all 256
  tap codes and 256 values of mu gives the same h1.
- The results FIFO's data register loads in every cycle, since the FIFO takes
  it only in a write.

==================  =========  =========
unit                56eff3e    947b64e
==================  =========  =========
lane 0              9,463      8,623
lane 1              9,580      8,737
lane 2              9,553      8,716
lane 3              9,558      8,751
loop unit           5,428      3,404
register file       1,916      1,919
results path        806        733
capture             675        452
SPI port            504        367
clocks and resets   35         35
top level           980        544
total               48,498     42,281
flip-flops          6,800      6,594
clock gates         14         47
==================  =========  =========

The netlist now holds 5,706 ``sg13g2_a22oi_1`` and 4,437 ``sg13g2_inv_1``
cells. The synthesis estimate keeps its margin at the core clock::

   before: u_loop/q_square[0] to u_loop/partial[28], slack 0.124
   after:  u_sequencer.slot[7] to u_window_reader.position[31], slack 0.168

The outline follows from the new area, and the core came down from
1,968.96 x 1,489.32 um to 1,968.96 x 1,417.50 um. Lane 3's band, sized like a
west band but without a share of the spine, then held 104% of its cells and
global placement stopped (GPL-0301). Its band now takes the area that a west
lane's region would have. Placement passes at 53.5% with a worst slack of
+0.946 ns at ideal clocks, against +0.771 ns before, the floorplan and scan
checks pass with 41 lockup latches on 42 clock branches, and the equivalence
check proves the placed netlist equal to the RTL in 13 s.

The count is still about 11,000 cells above the estimate. Gating the
correlator sums saved nothing, because synthesis already folds their hold
into the adders, and neither did rewriting the counters of the register file
or taking the loop unit's squarer inputs straight from the spine. The
synthesis tool's own clock gating finds no enable while the register policy
keeps every register. The clock tree and global route were not run again for
the new outline in this run; the full sign-off of the frozen RTL, which
includes this reduction, has them.
