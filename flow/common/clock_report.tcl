# Clock insertion delay and skew at the registers of a stage, one corner a
# session: the least, mean and greatest arrival of each clock's active edge,
# on registers and on macro clock pins apart. A routed stage is read from its
# DEF and extracted, an earlier one from its database with estimated wires.

foreach name {CORNER_LIBS STAGE_SDC REPORT CORNER PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set wires [expr {[info exists ::env(STAGE_WIRES)] ? $::env(STAGE_WIRES) : "extraction"}]
set inputs [concat $::env(CORNER_LIBS) [list $::env(STAGE_SDC)]]
if {$wires eq "extraction"} {
  foreach name {STAGE_LEFS STAGE_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  }
  lappend inputs {*}$::env(STAGE_LEFS) $::env(STAGE_DEF)
} else {
  if {![info exists ::env(STAGE_DB)] || $::env(STAGE_DB) eq ""} { error "STAGE_DB is not set" }
  lappend inputs $::env(STAGE_DB)
}
foreach file $inputs {
  if {![file readable $file]} { error "cannot read $file" }
}

foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
if {$wires eq "extraction"} {
  foreach lef $::env(STAGE_LEFS) { read_lef $lef }
  read_def $::env(STAGE_DEF)
} else {
  read_db $::env(STAGE_DB)
}
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
switch $wires {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file rootname $::env(REPORT)].spef
    write_spef $spef
    read_spef $spef
  }
  default { error "unknown wires $wires" }
}

# Arrival of one clock's edge at a clock pin, midway between early and late
# and counted from the edge's time in the waveform; empty where that clock
# does not reach the pin, as behind a test clock mux held by case analysis
proc arrival {pin clock mark offset} {
  sta::with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "([get_name $clock] $mark) "
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[string first $head $line] != 0} continue
    if {[regexp {r ([-0-9.]+):([-0-9.]+)} $line -> early late]
        || [regexp {f ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0 - $offset}]
    }
  }
  return ""
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

set report [open $::env(REPORT) w]
puts $report [format "%-10s %-6s %-8s %6s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
set clocks 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [$clock waveform] rise fall
  set found {registers {} macros {}}
  foreach {mark offset option} [list ^ $rise -rise_clock v $fall -fall_clock] {
    foreach pin [all_registers $option $clock -clock_pins] {
      set time [arrival $pin $clock $mark $offset]
      if {$time eq ""} continue
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      set kind [expr {[$master isBlock] ? "macros" : "registers"}]
      dict lappend found $kind $time
    }
  }
  dict for {kind values} $found {
    if {![llength $values]} continue
    lassign [summary $values] count least mean most
    puts $report [format "%-10s %-6s %-8s %6d %8.3f %8.3f %8.3f %8.3f" \
      $name $::env(CORNER) $kind $count $least $mean $most [expr {$most - $least}]]
  }
  if {[llength [dict get $found registers]]} { incr clocks }
}
close $report
if {!$clocks} { error "no clock of $::env(STAGE_SDC) reaches a register" }
