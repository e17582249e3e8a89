# EDGE STRIPS
# The macro placer leaves soft blockages over the narrow strips between macros and the die edge, which the
# legalizer then empties. Those strips hold the port registers, so blockages that reach the die edge go.
set block [ord::get_db_block]
set die [$block getDieArea]
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [$die xMin] || [$box yMin] <= [$die yMin] || [$box xMax] >= [$die xMax] || [$box yMax] >= [$die yMax]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Edge blockages removed: $removed"
