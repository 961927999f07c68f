# Spare cell settings

# island contents, master and count
set spare_island {
  nand2 {sg13g2_nand2_1 1}
  nor2 {sg13g2_nor2_1 1}
  and2 {sg13g2_and2_1 1}
  or2 {sg13g2_or2_1 1}
  inv {sg13g2_inv_1 1}
  buf {sg13g2_buf_2 1}
  mux2 {sg13g2_mux2_1 1}
  aoi22 {sg13g2_a22oi_1 1}
  oai21 {sg13g2_o21ai_1 1}
  xor2 {sg13g2_xor2_1 1}
  dff {sg13g2_sdfrbpq_1 1}
}

# Tie pins: the reset is held inactive, every other input low
set spare_high_pins {RESET_B}
set spare_tie_loads 12

# The flip-flop joins its island's gates where a gap that takes it lies
# within this distance, else it goes to the nearest such gap
set spare_snap_max 20.0
set spare_distance_max 150.0

# Islands that the stage may add where a cell lies farther from every
# island centre than the bound
set spare_added_max 12


# Buffer between a net of release 1.2 and the new gates on it
set spare_tap_master sg13g2_buf_1
