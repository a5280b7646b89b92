# Partition outline from the top's hub and the first synthesis's cell area

source $::env(AENC_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [plan_site]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Width of the one macro in a LEF file. The top's macros are not in this
# session, so their outlines come from their LEFs.
proc lef_width {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY} $text -> width]} {
    error "no SIZE in $file"
  }
  return [plan_dbu $width]
}

# Width: the hub between the top's west and east columns, at the die that
# the north row needs, less a corridor on each side
set strip_width [lef_width $::env(AENC_STRIP_LEF)]
set band_width [lef_width $::env(AENC_BAND_LEF)]
set top_die [plan_top_width $strip_width]
lassign [plan_hub $top_die $strip_width $band_width] west_edge east_edge
set corridor [plan_dbu $::env(AENC_CORRIDOR)]
set die_width [expr {[plan_floor [expr {$east_edge - $corridor}] $site_width] \
  - [plan_ceil [expr {$west_edge + $corridor}] $site_width]}]

# Macros stand on the north and south edges, so each halo covers three sides
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set macro_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + wide([$master getWidth] + 2 * [plan_dbu $halo_x]) \
      * ([$master getHeight] + [plan_dbu $halo_y])}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
  }
}

# Height: rows enough for the first synthesis's cells (PARTITION_CELL_AREA,
# um2) to take PARTITION_UTILIZATION percent of the core outside macros and
# halos
lassign $::env(PARTITION_MARGIN) margin_x margin_y
set margin_x [plan_dbu $margin_x]
set margin_y [plan_dbu $margin_y]
set core_width [expr {$die_width - 2 * $margin_x}]
set first_area [expr {wide(round($::env(PARTITION_CELL_AREA) * $dbu * $dbu))}]
set needed [expr {$first_area * 100.0 / $::env(PARTITION_UTILIZATION) + $macro_area}]
set core_height [expr {wide(ceil($needed / $core_width / $row_height)) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]

set free_area [expr {wide($core_width) * $core_height - $macro_area}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [plan_um $die_width] [plan_um $die_height]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [plan_um $margin_x] [plan_um $margin_y] \
  [plan_um [expr {$margin_x + $core_width}]] [plan_um [expr {$margin_y + $core_height}]]]

puts [format "Partition hub %.2f um at a %.0f um die, less two %.0f um corridors" \
  [plan_um [expr {$east_edge - $west_edge}]] [plan_um $top_die] [plan_um $corridor]]
puts [format "Partition core %.2f x %.2f um, die %.2f x %.2f um" \
  [plan_um $core_width] [plan_um $core_height] [plan_um $die_width] [plan_um $die_height]]
puts [format "Cells %.0f um2 at first synthesis, %.1f%%; this netlist %.0f um2, %.1f%%; macros with halos %.0f um2" \
  [plan_um2 $first_area] [expr {100.0 * $first_area / $free_area}] \
  [plan_um2 $cell_area] [expr {100.0 * $cell_area / $free_area}] [plan_um2 $macro_area]]
