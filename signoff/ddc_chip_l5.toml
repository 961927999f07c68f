include = "signoff/ddc_chip_l5.limits.toml"
design = "build/l5/design.json"
patience = 3

# Release 1.5: the five-lane derivative, a layout of its own. The design
# and bench are release 1.4's patched copies at five lanes with the patches
# of eco/1.5 on top, which make writes into build/l5.
[files]
synth = "build/ddc_chip_l5/synth.v"
def = "build/ddc_chip_l5/final.def"
gds = "build/ddc_chip_l5/final.gds"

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

# Power at the workload, typical corner: the four-lane chip's goals of
# 38.0 mW and 9.0 mW scaled by lane count, five to four
[[goal]]
figure = "power_mw"
max = 47.5

[[goal]]
figure = "clock_power_mw"
max = 11.25

# Outline frozen in the plan's section "Five-lane derivative": die
# 2,700 x 2,500 um around the L-shaped core at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 6750000
