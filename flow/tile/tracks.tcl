# Routing tracks on the cells' pin grid
# The platform's tracks swap the pitches of the horizontal and vertical layers and miss the
# cells' pins, which slows detailed routing. Every layer gets 0.48 um in x and 0.42 um in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
