# Die and L-shaped core. E3 takes the smallest square, in steps of
# AENC_DIE_STEP, that holds the north row of strips and leaves the cells
# AENC_UTILIZATION percent of the core outside the notch, the macros and
# their halos. The rectangles F1 to F3 keep the width that the north row (or
# AENC_DIE_WIDTH) sets, and take the least height, in steps of
# AENC_HEIGHT_STEP, at which every macro fits and the cells take at most
# AENC_UTILIZATION percent. AENC_CELL_AREA (um2) keeps the first synthesis's
# cell area once the die is chosen.

source $::env(AENC_PLAN)

if {[info exists ::env(AENC_CELL_AREA)] && $::env(AENC_CELL_AREA) ne ""} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell_area [expr {wide(round($::env(AENC_CELL_AREA) * $dbu * $dbu))}]
  set kept 1
} else {
  set cell_area [plan_cell_area]
  set kept 0
}

set arrangement [plan_arrangement]
set strip [[dict get [plan_macros] win0] getMaster]
set strip_die [plan_strip_die [$strip getWidth]]
set row [expr {3 * [$strip getWidth] + 2 * [plan_dbu $::env(AENC_STRIP_GAP)]}]
set width [plan_top_width [$strip getWidth]]

proc utilization_at {width height cell_area} {
  if {[catch {plan_layout $width $height} plan]} { return {} }
  return [list $plan [expr {100.0 * $cell_area / [plan_free_area $plan]}]]
}

if {$arrangement eq "E3"} {
  # Square, searched upwards from the strip bound
  set step [plan_dbu $::env(AENC_DIE_STEP)]
  set height $strip_die
  while {1} {
    set width $height
    set found [utilization_at $width $height $cell_area]
    if {$found eq ""} { error "arrangement E3 does not fit a die of [plan_um $width] um" }
    lassign $found plan utilization
    if {$utilization <= $::env(AENC_UTILIZATION)} break
    incr height $step
  }
} else {
  # Rectangle: the least height that fits and meets the utilization,
  # searched upwards from half the width
  set step [plan_dbu $::env(AENC_HEIGHT_STEP)]
  set height [expr {$width / 2}]
  set tried 0
  while {1} {
    set found [utilization_at $width $height $cell_area]
    if {$found ne ""} {
      lassign $found plan utilization
      if {$utilization <= $::env(AENC_UTILIZATION)} break
    }
    incr height $step
    if {$height > 2 * $width} { error "arrangement $arrangement fits no height up to twice its width" }
  }
}

set ::env(DIE_AREA) [format "0 0 %.3f 0 %.3f %.3f 0 %.3f" \
  [plan_um $width] [plan_um $width] [plan_um $height] [plan_um $height]]
set ::env(CORE_AREA) {}
foreach coordinate [dict get $plan core] {
  lappend ::env(CORE_AREA) [format %.3f [plan_um $coordinate]]
}

set core [dict get $plan core]
set core_width [expr {[lindex $core 8] - [lindex $core 0]}]
set core_height [expr {[lindex $core 9] - [lindex $core 1]}]
set notch_width [expr {[lindex $core 8] - [lindex $core 2]}]
set notch_height [expr {[lindex $core 5] - [lindex $core 1]}]
set free_area [plan_free_area $plan]
puts [format "Arrangement %s: die %.2f x %.2f um (%.0f um2); the strip row of %.2f um needs a %.2f um die" \
  $arrangement [plan_um $width] [plan_um $height] [plan_um2 [expr {wide($width) * $height}]] \
  [plan_um $row] [plan_um $strip_die]]
puts [format "Core %.2f x %.2f um at (%.2f, %.2f), notch %.2f x %.2f um" \
  [plan_um $core_width] [plan_um $core_height] [plan_um [lindex $core 0]] [plan_um [lindex $core 1]] \
  [plan_um $notch_width] [plan_um $notch_height]]
puts [format "Cells %.0f um2 %s, free area %.0f um2, utilization %.1f%%" \
  [plan_um2 $cell_area] [expr {$kept ? "kept from the first synthesis" : "of this netlist"}] \
  [plan_um2 $free_area] $utilization]
if {$kept} {
  set netlist_area [plan_cell_area]
  puts [format "Cells of this netlist %.0f um2, utilization %.1f%%" \
    [plan_um2 $netlist_area] [expr {100.0 * $netlist_area / $free_area}]]
}
puts [format "Strip gaps %.2f um, corridors at least %.2f um" \
  [plan_um [dict get $plan gap]] [plan_um [dict get $plan corridor_width]]]
