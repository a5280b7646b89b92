# No rows under the macros and their halos; the notch has none from the start.
# cut_rows keeps a row that holds a placed cell, so the reset stages, which
# the macro step placed, stand aside while it runs.
set block [ord::get_db_block]
set stages {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {[string match "*u_resets.u_*" [$inst getName]] && ($status eq "FIRM" || $status eq "PLACED")} {
    lappend stages [list $inst [$inst getLocation] [$inst getOrient] $status]
    $inst setPlacementStatus NONE
  }
}

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

foreach stage $stages {
  lassign $stage inst location orient status
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  set box [$inst getBBox]
  set on_row 0
  foreach row [$block getRows] {
    set rect [$row getBBox]
    if {[$box yMin] == [$rect yMin] && [$box xMin] >= [$rect xMin] && [$box xMax] <= [$rect xMax]} { set on_row 1 }
  }
  if {!$on_row} { error "reset stage cell [$inst getName] stands on no row after the cut" }
}
puts "Reset stage cells kept in place: [llength $stages]"
