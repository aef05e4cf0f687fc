# ------------------------------------------------------------------------------
# utilization_faults.tcl : die stretched east, upper rows removed
# ------------------------------------------------------------------------------
#
# CHECK_EDITS for utilization.tcl, which must fail on utilization and
# outline.

set die [[block] getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
[block] setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $width / 10}] [$die yMax]]

set core [[block] getCoreArea]
set top [expr {[$core yMin] + ([$core yMax] - [$core yMin]) * 49 / 50}]
[block] setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] $top]
