include = "signoff/ddc_chip.limits.toml"
design = "build/metal/design.json"
patience = 3

# Release 1.4: the active-low interrupt option and silicon revision 3 as a
# metal-only revision of release 1.3's routed layout. The design and bench
# are release 1.3's patched copies with the patches of eco/1.4 on top,
# which make writes into build/metal, and the netlist is that RTL's
# synthesis.
[files]
synth = "build/metal/ddc_chip/synth.v"
def = "build/metal/ddc_chip/final.def"
gds = "build/metal/ddc_chip/final.gds"

[frozen]
start = "build/spares/ddc_chip/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "netlist"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
except = ["spare_i001_dff_0", "spare_i001_mux2_0", "spare_i001_xor2_0", "spare_i001_and2_0", "spare_i001_or2_0", "u_regs.irq_pin*", "u_regs.max_pending*", "revision_cell_375", "revision_cell_62", "u_regs.gen_revision[0].u_revision.u_high"]
reason = "The change list of flow/metal_changes.tcl takes five spares of island spare_i001: dff_0 is the polarity register, which joins the clock leaf clknet_leaf_56__0505_, the core reset and scan chain 1, mux2_0 its load multiplexer, xor2_0 the pin polarity, and and2_0 with or2_0 the read term of IRQ_ENABLE bit 7. u_regs.irq_pin takes the XOR on D, u_regs.max_pending takes the polarity register on SCD as its successor in the chain, revision_cell_375 takes the OR on A1, and revision_cell_62 takes revision bit 0 from the tie-high of its pair rather than the tie-low. That tie-high, u_regs.gen_revision[0].u_revision.u_high, is placed in release 1.3 with no connection, so the check sees it as added; the tie-low keeps its net without a load."

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ddc_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddc_chip_shift.sdc"]

# The pads' Liberty, beside the kit's cells and the SRAMs
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Tester budgets of the shift mode, as its SDC writes them
[[timing.port]]
name = "smp_i*"
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = "smp_q*"
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = "res_ready"
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = "spi_mosi"
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = "res_data*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "res_valid"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "res_start"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "lock"
modes = ["shift"]
output_ns = [0.0, 10.0]

# The SDC models the SPI frame latch's enable (spi_cs_n) as a clock, high for
# the 200 ns least gap between frames.
[[timing.clock]]
name = "spi_frame"
period_ns = 400.0

# Output pads drive the 10 pF board load, above their Liberty limits.
[[timing.macro_pin]]
name = ["u_pads.u_pad_res_data*/pad", "u_pads.u_pad_res_valid/pad", "u_pads.u_pad_res_start/pad", "u_pads.u_pad_spi_miso/pad", "u_pads.u_pad_irq/pad", "u_pads.u_pad_lock/pad"]
reason = "sg13g2_IOPadOut16mA limits its pad pin to 2.1 pF at the slow corner (6.5 pF fast) and, by the library default, to 1.2 ns of transition, below the board's 10 pF; its delay and transition tables reach 15 pF"

# Crossings, functional mode. The most specific entries come first.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_clkrst.u_frame_latch"]
modes = ["func"]
reason = "rst_n clears the SPI frame latch asynchronously; the latch sets again only while spi_cs_n is high, and the frame logic leaves reset at the falling edge of spi_cs_n, timed as recovery against spi_sclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, asserted asynchronously and released through the two-stage reset synchronizer of each domain"

[[crossing]]
scheme = "reset"
from = ["u_regs.ctrl_capture*", "u_regs.ctrl_results*"]
modes = ["func"]
reason = "CTRL bits 0 and 1 assert the sample and results domains' reset synchronizers asynchronously, which release them on their own clocks"

[[crossing]]
scheme = "other"
from = ["u_clkrst.u_frame_latch"]
modes = ["func"]
reason = "the SPI frame latch sets only while spi_cs_n is high, when spi_sclk is idle and spi_cs_n itself holds the frame logic in reset, so it never releases a register near an edge of spi_sclk"

[[crossing]]
scheme = "synchroniser"
from = ["pps"]
reason = "outside pin, synchronized on core_clk before its rising edge is time-stamped"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.word_toggle"]
reason = "toggle of each captured word, smp_clk to core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_capture.held_word"]
reason = "word held for four sample periods, taken on core_clk when the synchronized word toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_results.write_gray", "u_results.read_gray"]
reason = "FIFO pointers in Gray code, core_clk to res_clk and back; the two-port SRAM's words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi.request_toggle", "u_spi.response_toggle"]
reason = "SPI request toggle, spi_sclk to core_clk, and response toggle, core_clk to spi_sclk"

[[crossing]]
scheme = "qualified"
from = ["u_spi.address_hold", "u_spi.shift", "u_spi.request_write", "u_spi.request_end"]
reason = "SPI request registers, held until the core takes them on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_spi.read_hold"]
reason = "register read data, held on core_clk until the SPI side loads it behind the synchronized response toggle"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test_mode is constant in each mode and scan_en is constant in functional mode"

# Crossings, test mode
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so rst_n resets every register directly; the tester holds it high through shift and capture"

# The kit's extra DRC rules run on one core and take over an hour on this
# die; a release of over 10,000 cells leaves them out too.
[decks]
extra_rules = false

# Scan is added after synthesis.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement; in test mode res_data[3:0] carry the chain ends, which the RTL wires to the scan inputs"

[[allow]]
what = "latch"
names = ["u_clkrst.u_frame_latch"]
reason = "SPI frame reset latch, cleared by rst_n and set while spi_cs_n is high, so that a frame in which rst_n rises is never decoded"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another"

# The early and whole runs read the flow's DEF with the kit's LEFs:
# its power grid uses the VIA GENERATE rules (viaTop1Array, viaTop2Array) of
# the kit's technology LEF, which the platform's copy lacks (ODB-0421 on read).
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# Release 1.1 power at the workload, typical corner
[[goal]]
figure = "power_mw"
max = 38.0

[[goal]]
figure = "clock_power_mw"
max = 9.0

# ECO goals, stated before the first sign-off run of release 1.4. The
# revision uses spare cells in place and only rewires them, so no cell is
# added, removed, moved or resized. The plan's change list edits 20 nets.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
