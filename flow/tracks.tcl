# routing tracks on the cells' grid: 0.48 um across, 0.42 um along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
