# ----------------------------------------------------------------------------
# outline_stretched.tcl : die one row taller than 3:2
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set row   [[[lindex [$block getRows] 0] getSite] getHeight]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row}]]
