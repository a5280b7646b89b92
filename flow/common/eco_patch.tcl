# Functional patch on the routed database: the commands that eco_patch.py
# wrote add the new cones' cells and take out the old ones. Every cell that
# was placed stays where it is, the new cells find free sites near the cells
# they connect to, and only the nets whose pins changed are routed again.

foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(STAGE_DB)
source [file join [file dirname [info script]] route_layers.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

set touched {}
set added {}
set removed {}

proc find_net {kind name} {
  if {$kind ni {old new}} { error "patch: no net of kind $kind ($name)" }
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "patch: no net $name" }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "patch: no cell $name" }
  return $inst
}

proc patch_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "patch: net $name exists" }
  odb::dbNet_create $::block $name
}

proc patch_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "patch: no cell type $master" }
  if {[$::block findInst $name] ne "NULL"} { error "patch: cell $name exists" }
  lappend ::added [odb::dbInst_create $::block $cell $name]
}

proc patch_connect {name pin kind net_name} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "patch: $name has no pin $pin" }
  set net [find_net $kind $net_name]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched [$net getName]
}

proc patch_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend ::touched [[$iterm getNet] getName]
    }
  }
  lappend ::removed $name
  odb::dbInst_destroy $inst
}

# A new register takes clock, reset and scan enable from its twin, and the
# place after it in the twin's scan chain
proc patch_register {name master q_net twin_name} {
  set twin [find_inst $twin_name]
  patch_cell $name $master
  set flop [find_inst $name]
  foreach pin {CLK RESET_B SCE} {
    set net [[$twin findITerm $pin] getNet]
    if {$net eq "NULL"} { error "patch: twin $twin_name has no net on $pin" }
    [$flop findITerm $pin] connect $net
    lappend ::touched [$net getName]
  }
  set chain [[$twin findITerm Q] getNet]
  set next {}
  foreach iterm [$chain getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next $iterm }
  }
  if {[llength $next] != 1} {
    error "patch: twin $twin_name feeds [llength $next] scan inputs, not one"
  }
  set next [lindex $next 0]
  set q [find_net new $q_net]
  $next disconnect
  $next connect $q
  [$flop findITerm Q] connect $q
  [$flop findITerm SCD] connect $chain
  lappend ::touched [$chain getName] $q_net
  lassign [$twin getLocation] x y
  $flop setLocation $x $y
  puts "patch: $name after $twin_name in its scan chain, before [[$next getInst] getName]"
}

set original [dict create]
foreach inst [$block getInsts] { dict set original [$inst getName] 1 }

global_route -start_incremental
source $::env(PATCH_COMMANDS)

# Nets left without pins go
set gone 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr gone
  }
}
puts "patch: [llength $added] cells in, [llength $removed] out, $gone nets left without pins removed"

# Start places: the mean of the placed cells on a new cell's nets, a few
# times over, since new cells also sit on each other's nets
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} { $inst setPlacementStatus PLACED }
}
set fresh [dict create]
foreach inst $added { dict set fresh [$inst getName] 1 }
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $added {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {$pass == 0 && [dict exists $fresh [$peer getName]]} continue
        lassign [$peer getLocation] x y
        if {$x == 0 && $y == 0} continue
        incr xs $x
        incr ys $y
        incr count
      }
    }
    if {$count} { $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}] }
  }
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $fresh [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# Repair of the new cones, as the flow repairs a fresh netlist: synthesis
# leaves fanout trees and drive strengths to the layout. Every cell and net
# that the patch did not touch is dont_touch, so only the new cells, the
# buffers that repair adds and the touched nets change.
read_sdc $::env(PATCH_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set touched_names [dict create]
foreach name $touched { dict set touched_names $name 1 }
foreach inst [$block getInsts] {
  if {![dict exists $fresh [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {![dict exists $touched_names [$net getName]]} { $net setDoNotTouch 1 }
}
repair_design
repair_timing -setup -setup_margin $::env(PATCH_SETUP_MARGIN) -skip_last_gasp
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Every cell that is new since the start, the repair's too, and its nets
set added_now 0
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]]} continue
  incr added_now
  lassign [$inst getLocation] x y
  puts "patch: placed [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
puts "patch: $added_now cells new after repair"

foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
check_placement -verbose
detailed_route -output_drc $::env(PATCH_DRC) -verbose 1
check_antennas
set broken [repair_antennas $::env(ECO_DIODE_CELL) -ratio_margin $::env(ECO_ANTENNA_MARGIN)]
puts "patch: antenna repair within a margin of $::env(ECO_ANTENNA_MARGIN)%: [llength $broken] diodes"
detailed_route -output_drc $::env(PATCH_DRC) -verbose 1
if {[set left [check_antennas]]} { error "$left nets still break the antenna rule" }
puts "patch: [llength [lsort -unique $touched]] nets routed again"

write_db $::env(STAGE_OUT)

# Setup of the patched layout at the slow corner, on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set worst [worst_slack -max]
puts "patch: worst setup slack [format %.3f $worst] ns at the slow corner"
if {$worst < 0} { error "the patched layout misses setup by [format %.3f [expr {-$worst}]] ns" }
