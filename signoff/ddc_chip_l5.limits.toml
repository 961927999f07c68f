# Tarija-DDC five-lane derivative (30 channels): the specification's limits
# Size: the four-lane estimate of about 31,000 cells, scaled to five lanes by
# the lanes' 82% share of the synthesized chip, is about 38,000. cells is set
# at twice that, as for the four-lane chip, because synthesis settings alone
# move the count by about half.
kind = "block"
kit = "ihp-sg13g2"
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.2727

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 61.094

[[timing.clock]]
name = "res_clk"
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 100.0

# Clocks, scan shift mode
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

# Sample port, functional mode
[[timing.port]]
name = "smp_i*"
modes = ["func"]
input_ns = [3.0, 27.0]
against = "pin"

[[timing.port]]
name = "smp_q*"
modes = ["func"]
input_ns = [3.0, 27.0]
against = "pin"

# Results port, functional mode
[[timing.port]]
name = "res_data*"
modes = ["func"]
output_ns = [-2.0, 8.0]
against = "pin"

[[timing.port]]
name = "res_valid"
modes = ["func"]
output_ns = [-2.0, 8.0]
against = "pin"

[[timing.port]]
name = "res_start"
modes = ["func"]
output_ns = [-2.0, 8.0]
against = "pin"

[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 10.0]
against = "pin"

# SPI register port, functional mode
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 15.0]
against = "pin"

# Board drive and load, every port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Real-time throughput of all 30 channels (four dumps each) and the fixed
# schedule bounds, from the sustained workload
[[goal]]
figure = "bench_dumps_drained"
min = 120

[[goal]]
figure = "bench_switch_idle_cycles"
max = 24

[[goal]]
figure = "bench_update_cycles"
max = 16

[[goal]]
figure = "bench_busy_cycles"
max = 1680
