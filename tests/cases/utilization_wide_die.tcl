# Floorplan die and core a quarter wider, in memory: off 3:2 and under 47%
set die [$floorplan_block getDieArea]
set core [$floorplan_block getCoreArea]
set widening [expr {[$core dx] / 4}]
$floorplan_block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $widening}] [$die yMax]]
$floorplan_block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $widening}] [$core yMax]]
