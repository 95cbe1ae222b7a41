# Bad input for the floorplan checks: one row pitch too tall
set die [$block getDieArea]
set taller [odb::Rect]
$taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 270}]
$block setDieArea $taller
