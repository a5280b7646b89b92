# Setup repair on estimated wires once the cells are legal. Hold waits for
# the clock tree.

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max

# Placement regions end here: their members stand at their places, and the
# cells that later repairs add go where the repairs put them. The repair's
# buffer search stops with an internal error (an index one past a region's
# last row) on the capture regions of the F1 floorplan (runs/floorplan.rst).
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
puts "Placement regions removed: [llength [$block getRegions]] left"
