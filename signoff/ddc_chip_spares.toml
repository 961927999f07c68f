include = "signoff/ddc_chip.limits.toml"
design = "build/spares/design.json"
patience = 3

# Release 1.3: spare cell islands and revision cells on the routed layout
# of release 1.2. The design and bench are release 1.2's patched copies with
# the revision cells' patch on top, which make writes into build/spares, and
# the netlist is that RTL's synthesis.
[files]
synth = "build/spares/ddc_chip/synth.v"
def = "build/spares/ddc_chip/final.def"
gds = "build/spares/ddc_chip/final.gds"

# make spares-except writes the except list from the change list
[frozen]
start = "build/eco/ddc_chip/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["spare_*", "u_regs.gen_revision*", "revision_*", "u_spi.read_hold*", "eco_cell_1025", "eco_cell_1026", "eco_cell_1027", "eco_cell_1028", "eco_cell_1030", "eco_cell_1032", "eco_cell_1033", "eco_cell_1034", "eco_cell_1035", "eco_cell_1040", "eco_cell_1041", "eco_cell_1043", "eco_cell_1047", "eco_cell_1048", "eco_cell_1050", "eco_cell_1052", "eco_cell_1054", "eco_cell_1059", "eco_cell_1060", "eco_cell_1061", "eco_cell_1062", "eco_cell_1064", "eco_cell_1066", "eco_cell_1068", "eco_cell_1069", "eco_cell_1071", "eco_cell_1075", "eco_cell_1076", "eco_cell_1078", "eco_cell_1080", "eco_cell_1082", "eco_cell_1087", "eco_cell_1088", "eco_cell_1089", "eco_cell_1090", "eco_cell_1092", "eco_cell_1094", "eco_cell_1096", "eco_cell_1097", "eco_cell_1099", "eco_cell_1103", "eco_cell_1104", "eco_cell_1106", "eco_cell_1108", "eco_cell_1110", "eco_cell_1115", "eco_cell_1116", "eco_cell_1117", "eco_cell_1118", "eco_cell_1119", "eco_cell_1121", "eco_cell_1122", "eco_cell_1125", "eco_cell_1127", "eco_cell_1130", "eco_cell_1131", "eco_cell_1134", "eco_cell_1136", "eco_cell_1141", "eco_cell_1142", "eco_cell_1143", "eco_cell_1144", "eco_cell_1146", "eco_cell_1148", "eco_cell_1150", "eco_cell_1153", "eco_cell_1154", "eco_cell_1156", "eco_cell_1158", "eco_cell_1160", "eco_cell_1165", "eco_cell_1166", "eco_cell_1167", "eco_cell_1168", "eco_cell_1170", "eco_cell_1172", "eco_cell_1174", "eco_cell_1177", "eco_cell_1178", "eco_cell_1180", "eco_cell_1182", "eco_cell_1184", "eco_cell_497", "eco_cell_498", "eco_cell_499", "eco_cell_500", "eco_cell_516", "eco_cell_517", "eco_cell_528", "eco_cell_546", "eco_cell_563", "eco_cell_564", "eco_cell_567", "eco_cell_569", "eco_cell_570", "eco_cell_572", "eco_cell_573", "eco_cell_582", "eco_cell_592", "eco_cell_597", "eco_cell_598", "eco_cell_602", "eco_cell_605", "eco_cell_901", "eco_cell_902", "eco_cell_903", "eco_cell_904", "eco_cell_906", "eco_cell_908", "eco_cell_910", "eco_cell_913", "eco_cell_914", "eco_cell_916", "eco_cell_917", "eco_cell_922", "eco_cell_923", "eco_cell_924", "eco_cell_926", "eco_cell_928", "eco_cell_929", "load_slew14910", "rebuffer14973", "rebuffer14974", "rebuffer14975", "rebuffer14976", "rebuffer14977", "rebuffer14978", "rebuffer14983", "rebuffer14984", "rebuffer15000", "rebuffer15001", "rebuffer15012", "rebuffer15013", "rebuffer15028", "rebuffer15049", "rebuffer15073", "rebuffer15078", "rebuffer15079", "rebuffer15083", "rebuffer15087", "rebuffer15090", "rebuffer15091", "rebuffer15092", "rebuffer15097", "rebuffer15099", "rebuffer15100", "rebuffer15101", "rebuffer15107", "rebuffer15110", "rebuffer15112", "rebuffer15113", "rebuffer15119", "rebuffer15120", "rebuffer15121", "rebuffer15122", "rebuffer15123", "rebuffer15124", "rebuffer15125", "rebuffer15126", "rebuffer15127", "rebuffer15128", "rebuffer15129", "rebuffer15130", "rebuffer15131", "rebuffer15132", "rebuffer15133", "rebuffer15134", "rebuffer15137", "rebuffer15138", "rebuffer15143", "rebuffer15144", "rebuffer15145", "rebuffer15146", "rebuffer15147", "rebuffer15148", "rebuffer15149", "rebuffer15150", "rebuffer15151", "rebuffer15152", "rebuffer15153", "rebuffer15154", "rebuffer15155", "rebuffer15156", "rebuffer15157", "rebuffer15158", "rebuffer15159", "rebuffer15160", "rebuffer15161", "rebuffer15162", "rebuffer15163", "rebuffer15164", "rebuffer15165", "rebuffer15166", "rebuffer15168", "rebuffer15169", "rebuffer15172", "rebuffer15173", "rebuffer15175", "rebuffer15176", "rebuffer15177", "rebuffer15178", "rebuffer15179", "rebuffer15180", "rebuffer15181", "rebuffer15182", "rebuffer15183", "rebuffer15184", "rebuffer15185", "rebuffer15186", "rebuffer15189", "rebuffer15190", "rebuffer15195", "rebuffer15196", "rebuffer15198", "rebuffer15199", "rebuffer15200", "rebuffer15201", "rebuffer15202", "rebuffer15203", "rebuffer15204", "rebuffer15205", "rebuffer15206", "rebuffer15207", "rebuffer15208", "rebuffer15209", "rebuffer15223", "rebuffer15224"]
reason = "The spare cells and their ties (spare_*) and the revision cells' tie pairs (u_regs.gen_revision*) are added. The read path of data bits 7:0 into the SPI read register (u_spi.read_hold*) is rebuilt on the revision cells, with new gates, tap buffers on the nets of release 1.2 that feed them, and repair buffers (revision_*). The 227 gates and buffers of release 1.2 that fed only the old read path are removed, each named. No cell of release 1.2 moves (goal cells_moved), and the repair holds every cell and net of release 1.2. Filler of release 1.2 gives way where a new cell lies and is put back elsewhere, and the gaps beside new cells take new filler; the frozen check leaves filler out."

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

# ECO goals, stated before the first sign-off run of release 1.3. The plan
# places about 95 islands of 11 spare cells and 4 ties each, the revision
# cells add 16 ties, the change list 196 gates and the taps on the nets of
# release 1.2 about 170 buffers; timing repair of the rebuilt read path adds
# buffers on top. The change list removes 227 cells of the old read path.
[[goal]]
figure = "cells_added"
max = 2200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 227

[[goal]]
figure = "nets_rerouted"
max = 4000
