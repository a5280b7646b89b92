# Hold after the ECO: the endpoints whose hold or removal slack in MODE_SDC
# falls under ECO_HOLD_TARGET get a delay cell in front of their pin, and the
# changed nets are routed again. Only these pins move, so no path that meets
# setup or recovery elsewhere loses time.

define_corners slow fast typ
foreach corner {slow fast typ} {
  foreach lib $::env(LIBS_$corner) { read_liberty -corner $corner $lib }
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] route_layers.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(STAGE_DB)]_hold.spef
write_spef $spef
read_spef $spef

set block [ord::get_db_block]
set target $::env(ECO_HOLD_TARGET)
set paths [find_timing_paths -path_delay min -slack_max $target -group_path_count 100 -endpoint_path_count 1]
set pins {}
foreach path $paths {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  lappend pins [get_full_name $pin]
}
set pins [lsort -unique $pins]
puts "ECO hold: [llength $pins] endpoints under $target ns"
if {[llength $pins] > $::env(ECO_HOLD_MOST)} {
  error "[llength $pins] endpoints miss hold, more than the ECO mends one by one ($::env(ECO_HOLD_MOST))"
}

# Each mode's cells take the mode in their names, so that the second mode's
# pass makes no name that the first one took
set delay_cell [[ord::get_db] findMaster $::env(ECO_HOLD_CELL)]
set prefix eco_hold_[file rootname [file tail $::env(MODE_SDC)]]
set nets {}
set added {}
global_route -start_incremental
foreach name $pins {
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [lindex [split $name /] end]]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block $delay_cell ${prefix}_[llength $added]]
  lassign [$inst getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set inner [odb::dbNet_create $block ${prefix}_[llength $added]_net]
  $iterm disconnect
  $iterm connect $inner
  [$cell findITerm X] connect $inner
  lappend added $cell
  lappend nets [$net getName] [$inner getName]
  puts "ECO hold: $::env(ECO_HOLD_CELL) ahead of $name"
}

# The new cells find room while every other cell stays
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
check_placement -verbose
detailed_route -output_drc [file rootname $::env(STAGE_DB)]_hold_drc.rpt -verbose 1
write_db $::env(STAGE_DB)
