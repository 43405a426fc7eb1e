# The die one site wider in the east, as a netlist-derived outline would move it.
# expect: FAIL die
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(0.054 * [$block getDbUnitsPerMicron])}] [$die yMax]]
write_db $::env(CASE_OUTPUT)
