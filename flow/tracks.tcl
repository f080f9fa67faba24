# ============================================================================
# tracks.tcl
# Routing tracks on the cell grid
# ============================================================================

# The kit's own tracks miss the cells' pin grid. These follow the 0.48 um
# site and the 0.42 um half-row grid. The core insets, 26.40 um (55 sites) at
# the west and east edges and 22.68 um (six rows) at the north and south
# edges, are whole numbers of sites and rows, so the grid starts at the die
# origin.
make_tracks Metal1    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal2    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal3    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal4    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal5    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
