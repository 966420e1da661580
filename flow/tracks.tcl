# Routing tracks on the cell grid

# The platform's tracks miss the cells' pin grid. Metal1 to Metal5 follow the
# 0.48 um site and the 0.42 um row pitch instead, which routes far faster.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
