# Macros of the top on the places of the floorplan plan, corridor blockages
# beside the partition, and the notch kept free of every layer

source $::env(AENC_PLAN)
set block [ord::get_db_block]
set plan [plan_layout [[$block getDieArea] dx] [[$block getDieArea] dy]]

# Macros
dict for {role place} [dict get $plan place] {
  lassign $place orientation x y
  set inst [dict get $plan macros $role]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [plan_um $x] [plan_um $y]]
  $inst setPlacementStatus FIRM
  puts [format "%-28s %-3s %9.2f %9.2f" [$inst getName] $orientation [plan_um $x] [plan_um $y]]
}

# Capture registers of each strip in the rows in front of its pins, so that
# the read data reaches them on short wires and the long wires start at a
# register. The registers are the loads of the strip's data outputs. The
# placer keeps the region's rows for its members, so it is no deeper than
# they need.
set halo [dict get $plan halo]
set row_height [[plan_site] getHeight]
set depth [expr {$::env(AENC_CAPTURE_REGION_ROWS) * $row_height}]
set row_base [lindex [dict get $plan core] 1]
foreach role {win0 win1 win2 win3 win4 win5} {
  set inst [dict get $plan macros $role]
  set box [$inst getBBox]
  set pin_y {}
  set captures {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    lappend pin_y [[$iterm getBBox] yMin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] findMTerm CLK] ne "NULL"} {
        lappend captures [$load getInst]
      }
    }
  }
  set captures [lsort -unique $captures]
  if {[llength $captures] == 0} {
    error "no capture register on the data outputs of [$inst getName]"
  }
  if {[tcl::mathfunc::max {*}$pin_y] < ([$box yMin] + [$box yMax]) / 2} {
    set top [expr {$row_base + [plan_floor [expr {[$box yMin] - $halo - $row_base}] $row_height]}]
    set region_box [list [$box xMin] [expr {$top - $depth}] [$box xMax] $top]
  } else {
    set bottom [expr {$row_base + [plan_ceil [expr {[$box yMax] + $halo - $row_base}] $row_height]}]
    set region_box [list [$box xMin] $bottom [$box xMax] [expr {$bottom + $depth}]]
  }
  set region [odb::dbRegion_create $block capture_$role]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$region_box
  set group [odb::dbGroup_create $region capture_$role]
  foreach capture $captures { $group addInst $capture }
  puts [format "capture_%s %d registers in %.2f %.2f %.2f %.2f" $role [llength $captures] \
    {*}[lmap c $region_box {plan_um $c}]]
}

# Corridors keep most of their area for wires, and some for buffers and
# register stations on the buses that pass the partition
foreach corridor [dict get $plan corridors] {
  set region {}
  foreach coordinate $corridor { lappend region [plan_um $coordinate] }
  create_blockage -region $region -max_density $::env(AENC_CORRIDOR_DENSITY)
}

# Notch: no wire and no grid on any layer, out to the pad cells, so that the
# core ring turns along its edges. It stops half a row below the core, since
# the first rail above it lies on the core's edge and its via stacks would
# otherwise be cut off from the straps.
set ring [plan_ring]
set pad_inner [expr {[dict get $ring offset] + [dict get $ring depth]}]
lassign [dict get $plan notch] notch_x notch_y0 notch_x1 notch_y
set notch_top [expr {$notch_y - [[plan_site] getHeight] / 2}]
set die_w [[$block getDieArea] dx]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer $notch_x $pad_inner [expr {$die_w - $pad_inner}] $notch_top
}
