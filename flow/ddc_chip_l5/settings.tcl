# Five-lane derivative settings

# design
set lanes 5

# floorplan: the FIFO at the west column's north end, lanes 3 and 4 in the
# east column below the notch
set fifo_column west
set loop_region_height 360.0
set capture_region_height 110.0
set region_units {south {u_clkrst u_spi u_regs} loop {u_loop} capture {u_capture}}
