# ECO on the routed stage: the hold cells that eco_select.py chose come out,
# drivers over their load or slew limit go up one size, the rows get filler
# again, and the nets that changed are routed anew

foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(STAGE_DB)
source [file join [file dirname [info script]] route_layers.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

proc words {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [lsort -unique [regexp -all -inline {\S+} $text]]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}

set removals [words $::env(ECO_CELLS)]
set drivers [words $::env(ECO_ELECTRICAL)]
if {[llength $removals] == 0 && [llength $drivers] == 0} {
  puts "ECO: nothing to change"
  write_db $::env(STAGE_OUT)
  exit
}

set nets {}
global_route -start_incremental

# Hold cells out. An empty or unmatched list would take out every buffer, so
# the count is checked after the fact too.
if {[llength $removals]} {
  foreach name $removals {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name" }
    lappend nets {*}[signal_nets $inst]
  }
  set before [llength [$block getInsts]]
  remove_buffers {*}$removals
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed != [llength $removals]} {
    error "remove_buffers took out $removed cells, not [llength $removals]"
  }
}

# Drivers one size up, placed where there is room while every other cell
# stays locked
set resized {}
foreach name $drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no cell $name" }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_(\d+)$} $master -> family size]} { error "no size in $master" }
  set bigger ""
  foreach next {2 4 8 16} {
    if {$next > $size && [$db findMaster ${family}_$next] ne "NULL"} {
      set bigger ${family}_$next
      break
    }
  }
  if {$bigger eq ""} {
    puts "ECO: $name ($master) has no larger size"
    continue
  }
  $inst swapMaster [$db findMaster $bigger]
  lappend resized $inst
  lappend nets {*}[signal_nets $inst]
  puts "ECO: $name $master to $bigger"
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Wires of the changed nets, routed again
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
check_placement -verbose
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
check_antennas
puts "ECO: [llength $removals] hold cells out, [llength $resized] drivers resized,\
  [llength [lsort -unique $nets]] nets routed again"

write_db $::env(STAGE_OUT)
