# Sizing keeps each cell's footprint, and the router's own option keeps every cell where it stands, so
# that no cell of the base moves. The last steps of setup repair, which can change the clock tree, are
# left out.
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -match_cell_footprint -skip_cell_moves \
  -skip_last_gasp -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint -skip_cell_moves
