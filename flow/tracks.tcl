# Routing tracks

# Put the Metal1 to Metal5 tracks on the cells' pin grid (0.48 um across,
# 0.42 um up, from the core origin), not on the technology pitches.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x_offset [expr { double([$core xMin] % round(0.48 * $dbu)) / $dbu }]
set y_offset [expr { double([$core yMin] % round(0.42 * $dbu)) / $dbu }]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}

# Keep the top metals on their own pitches
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
