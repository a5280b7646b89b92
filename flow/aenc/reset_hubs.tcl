# Reset hubs, after global placement and before the first repair. A unit's
# registers can stand in several regions (the window's sample registers in
# the west channel, its writer in the north band), and one repaired net to
# all of them became a chain of repeaters that wound between the regions.
# Each reset stage keeps the loads of its own region, and the loads in every
# other region, however few, get a buffer of their own at their centre, so
# each net after this is local or a wire from the stage to one hub.

source $::env(AENC_PLAN)
set block [ord::get_db_block]
set macros [plan_macros]

proc hub_box {macros role} {
  set box [[dict get $macros $role] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach role {win0 win1 win2 win3 win4 win5 tables quant band obuf xstore} {
  lassign [hub_box $macros $role] ${role}_x0 ${role}_y0 ${role}_x1 ${role}_y1
}
set core [$block getCoreArea]

# Regions between the macros, the first box that holds a load names it
set regions [list \
  north_band [list [$core xMin] [expr {min($quant_y1, $win5_y1, $obuf_y1)}] [$core xMax] [expr {min($win0_y0, $win1_y0, $win2_y0)}]] \
  west_channel [list [$core xMin] $tables_y1 [expr {max($win5_x1, $tables_x1)}] $win5_y0] \
  west_corridor [list [expr {max($win5_x1, $tables_x1)}] $quant_y0 $quant_x0 $quant_y1] \
  east_corridor [list $quant_x1 $quant_y0 [expr {min($band_x0, $obuf_x0)}] $quant_y1] \
  south_band [list [$core xMin] [expr {max($win3_y1, $win4_y1)}] $win4_x1 [expr {min($quant_y0, $tables_y0)}]] \
  east_bay [list $win4_x1 [$core yMin] $xstore_x0 $xstore_y1] \
  east_channel [list $win4_x1 $xstore_y1 [$core xMax] $band_y0]]

proc hub_region {regions x y} {
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $name }
  }
  return other
}

set stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "*u_resets.u_*.u_bypass" $name] && ![string match "*u_rst_rx*" $name]} { lappend stages $inst }
}
if {[llength $stages] != 16} { error "found [llength $stages] reset stages, expected 16" }

# Stages that global placement was free to move go back to their anchors,
# where the legalizer keeps them as near as it can
foreach inst [$block getInsts] {
  if {![string match "*u_resets.u_*" [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  set anchor [odb::dbStringProperty_find $inst reset_anchor]
  if {$anchor eq "NULL"} continue
  $inst setLocation {*}[$anchor getValue]
  puts "reset stage cell [$inst getName] back at [lmap c [$anchor getValue] {plan_um $c}]"
}

# Synthesis has already buffered the larger reset nets. Those trees come out
# first, so that each stage drives its loads directly.
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} { lappend found {*}[tree_buffers $out] }
    }
  }
  return $found
}
set tree {}
foreach stage $stages { lappend tree {*}[tree_buffers [[$stage findITerm X] getNet]] }
if {[llength $tree]} { remove_buffers {*}$tree }
puts "Reset tree buffers removed: [llength $tree]"

set hubs 0
foreach stage [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stages] {
  set net [[$stage findITerm X] getNet]
  lassign [$stage getLocation] sx sy
  set own [hub_region $regions $sx $sy]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lassign [list [expr {[$box xMin] - 1}] $sy] x y
    } else {
      lassign [$inst getLocation] x y
    }
    dict lappend groups [hub_region $regions $x $y] [list $iterm $x $y]
  }
  dict for {region loads} $groups {
    if {$region eq $own} continue
    set pins {}
    set xs 0
    set ys 0
    foreach load $loads {
      lassign $load iterm x y
      lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set cx [plan_um [expr {$xs / [llength $loads]}]]
    set cy [plan_um [expr {$ys / [llength $loads]}]]
    set name [string map {u_core.u_resets. "" .u_bypass ""} [$stage getName]]_$region
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $cx $cy] \
      -buffer_name reset_hub_$name -net_name reset_hub_$name
    puts [format "reset hub %-28s %4d loads at %8.1f %8.1f" $name [llength $loads] $cx $cy]
    incr hubs
  }
}
puts "Reset hubs: $hubs"
