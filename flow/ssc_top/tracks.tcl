# Routing tracks on the cells' grid
# The platform's tracks swap the pitches of the horizontal and vertical
# layers, so many pins miss them. These follow the technology LEF: vertical
# layers on the 0.48 um site pitch, horizontal layers on 0.42 um, nine to a
# row.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
