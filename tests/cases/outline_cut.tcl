# Bad input for the utilization check: a copy of a database whose core lost its top eight rows
read_db $::env(IN_ODB)
set block [ord::get_db_block]

set core [$block getCoreArea]
set height [[[lindex [$block getRows] 0] getSite] getHeight]
set cut [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 8 * $height}]]
$block setCoreArea $cut
set core [$block getCoreArea]
puts "core [$core dx] x [$core dy] dbu"
write_db $::env(OUT_ODB)
