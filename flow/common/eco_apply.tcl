# ECO on the routed stage: the hold cells and chain repeaters that
# eco_select.py chose come out, the repeaters that a chain keeps go up to
# ECO_CHAIN_CELL, drivers over their load or slew limit go up one size, and
# the nets that changed are routed anew. The rows get their filler back once
# the hold cells after the ECO stand.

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

# Repeater chains on paths that miss setup: the kept buffers go up to
# ECO_CHAIN_CELL and the others come out with the hold cells. A buffer that
# another path keeps stays.
set channel [open $::env(ECO_CHAINS)]
set chain_keep {}
set chain_out {}
foreach line [split [read $channel] \n] {
  if {[llength $line] == 0} continue
  if {[llength $line] != 2 || [lindex $line 0] ni {keep remove}} { error "unparsed line in $::env(ECO_CHAINS): $line" }
  lassign $line verdict name
  if {$verdict eq "keep"} { lappend chain_keep $name } else { lappend chain_out $name }
}
close $channel
set chain_keep [lsort -unique $chain_keep]
set chain_out [lmap name [lsort -unique $chain_out] { expr {$name in $chain_keep ? [continue] : $name} }]
set removals [lsort -unique [concat $removals $chain_out]]
puts "ECO: [llength $chain_out] chain buffers out, [llength $chain_keep] kept"

if {[llength $removals] == 0 && [llength $drivers] == 0 && [llength $chain_keep] == 0} {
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

# Kept chain buffers at ECO_CHAIN_CELL
set resized {}
set chain_cell [$db findMaster $::env(ECO_CHAIN_CELL)]
foreach name $chain_keep {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[[$inst getMaster] getWidth] >= [$chain_cell getWidth]} continue
  $inst swapMaster $chain_cell
  lappend resized $inst
  lappend nets {*}[signal_nets $inst]
}

# Drivers one size up, placed where there is room while every other cell
# stays locked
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
check_placement -verbose
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
check_antennas

# Antenna ratios with a margin. Sign-off reads a net into a hardened block's
# input by lower layers' area too: u_mask.thr_data_q[1] came out at 213 on
# Metal4 there, where the router counts 144 against 200. Nets over
# 100 - ECO_ANTENNA_MARGIN percent of the limit are repaired and routed again.
set broken [repair_antennas $::env(ECO_DIODE_CELL) -ratio_margin $::env(ECO_ANTENNA_MARGIN)]
puts "ECO: antenna repair within a margin of $::env(ECO_ANTENNA_MARGIN)%: [llength $broken] diodes"
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
if {[set left [check_antennas]]} { error "$left nets still break the antenna rule" }
puts "ECO: [llength $removals] hold cells and repeaters out, [llength $resized] cells resized,\
  [llength [lsort -unique $nets]] nets routed again"
close [open $::env(ECO_CHANGED) w]

write_db $::env(STAGE_OUT)
