# ECO timing at one corner in one mode, on the routed stage and its extracted
# parasitics. ECO_STEP setup lists the hold cells on every path that misses
# setup, and the drivers over their load or slew limit; ECO_STEP hold gives,
# for each of those hold cells, the worst hold slack of the paths through it
# and its own delay on that path.

foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

# Hold cells are the buffers and delay cells that hold repair inserted
proc hold_cell {inst} {
  if {![string match hold* [get_full_name $inst]]} { return 0 }
  set master [get_property $inst ref_name]
  return [regexp {^sg13g2_(buf|dlygate)} $master]
}

set out [open $::env(ECO_OUT) w]

if {$::env(ECO_STEP) eq "setup"} {
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst ne "" && [hold_cell $inst] && [get_property $pin direction] eq "output"} {
        puts $out [format "%s %.4f %s %.4f" $endpoint $slack [get_full_name $inst] [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
  }
  puts "ECO setup: [llength $paths] endpoints miss setup"

  # Repeater chains on those paths. Repair strings buffers with one load each
  # along long reset nets, placed wherever crowded rows leave room. A chain
  # keeps one buffer every ECO_CHAIN_STEP um along the path, which the ECO
  # sizes up, and the others come out. The few hold and removal checks that
  # this shortens too far get delay cells after the ECO (eco_hold_pins.tcl).
  set chains [open $::env(ECO_CHAINS) w]
  set step [expr {$::env(ECO_CHAIN_STEP) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set kept ""
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set delay [expr {$previous eq "" ? 0 : $arrival - $previous}]
      set previous $arrival
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || ![string match sg13g2_buf_* [get_property $cell ref_name]] || [hold_cell $cell]} {
        set kept ""
        continue
      }
      set name [get_full_name $cell]
      set inst [[ord::get_db_block] findInst $name]
      set loads [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
      lassign [$inst getLocation] x y
      if {$kept ne "" && $loads == 1 && abs($x - [lindex $kept 0]) + abs($y - [lindex $kept 1]) < $step} {
        puts $chains "remove $name"
      } else {
        set kept [list $x $y]
        puts $chains "keep $name"
      }
    }
  }
  close $chains

  # Drivers over their load or slew limit. Pad cells and their bond pads
  # drive the board, whose load their Liberty limits leave out.
  set electrical [open $::env(ECO_ELECTRICAL) w]
  with_output_to_variable text { report_check_types -max_capacitance -max_slew -violators }
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> inst pin]} continue
    foreach cell [get_cells -quiet $inst] {
      set master [get_property $cell ref_name]
      if {[string match sg13g2_IOPad* $master] || [string match bondpad* $master]} continue
      puts $electrical [get_full_name $cell]
    }
  }
  close $electrical
} elseif {$::env(ECO_STEP) eq "hold"} {
  set cells {}
  set channel [open $::env(ECO_CANDIDATES)]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 4} { lappend cells [lindex $line 2] }
  }
  close $channel
  foreach name [lsort -unique $cells] {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    # One path a group comes back; the worst of them bounds the cell
    set found [find_timing_paths -path_delay min -through $output -group_path_count 1]
    if {[llength $found] == 0} {
      puts $out "$name none 0"
      continue
    }
    set path [lindex $found 0]
    foreach other $found {
      if {[get_property $other slack] < [get_property $path slack]} { set path $other }
    }
    set previous ""
    set delay ""
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      if {[get_property $point pin] eq $output} { set delay [expr {$arrival - $previous}] }
      set previous $arrival
    }
    if {$delay eq ""} { error "no delay of $name on its hold path" }
    puts $out [format "%s %.4f %.4f" $name [get_property $path slack] $delay]
  }
  puts "ECO hold: [llength [lsort -unique $cells]] cells"
} else {
  error "unknown ECO_STEP $::env(ECO_STEP)"
}
close $out
