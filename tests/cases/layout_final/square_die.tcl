# The die redrawn as its bounding rectangle, which leaves no notch
set square [odb::Rect]
set die [$block getDieArea]
$square init [$die xMin] [$die yMin] [$die xMax] [$die yMax]
$block setDieArea $square
