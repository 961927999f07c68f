# Five-lane derivative settings

# design
set lanes 5

# floorplan: the FIFO at the west column's north end, lanes 3 and 4 in the
# east column below the notch
set fifo_column west
set fifo_channel 100.0
set capture_region_height 110.0
set region_units {south {u_clkrst u_spi u_regs} capture {u_capture}}

# Spare islands from placement: every row point within the cover radius of
# an island centre, so that every cell lies within 150 um of every type
set spare_islands 1
set spare_cover_radius 128.0
set spare_min_reach 40
set spare_sample_step 10.0
set revision_ties 1

# One tie for the constant SRAM pins of one level within 40 um of an SRAM's
# pin edge, in place of a tie for each pin
set sram_ties_shared 1
