# ECO on the routed stage: the hold cells that eco_select.py chose come out,
# their rows get filler again, and the nets that changed are routed anew

foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(STAGE_DB)
source [file join [file dirname [info script]] route_layers.tcl]
set block [ord::get_db_block]

set channel [open $::env(ECO_CELLS)]
set names [regexp -all -inline {\S+} [read $channel]]
close $channel

if {[llength $names]} {
  # Nets on both sides of each cell, whose wires no longer fit
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name" }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }

  # An empty or unmatched list would take out every buffer, so the count is
  # checked after the fact too
  set before [llength [$block getInsts]]
  global_route -start_incremental
  remove_buffers {*}$names
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed != [llength $names]} {
    error "remove_buffers took out $removed cells, not [llength $names]"
  }
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  detailed_route -output_drc $::env(ECO_DRC) -verbose 1
  puts "ECO: [llength $names] hold cells taken out, [llength [lsort -unique $nets]] nets routed again"
} else {
  puts "ECO: nothing to change"
}

write_db $::env(STAGE_OUT)
