# Layout settings for the repair of the functional ECO

# Keep setup repair from moving cells. laypnr's repair moves cells along late paths and next to new logic unless
# told not to, and every cell of the ECO's start must stay where it is.
set eco_setup_options -skip_cell_moves
