# Reset nets of clk's domain on a routed layout: sources, loads by region,
# repeaters and recovery slack at the slow corner

set inputs [list CORNER_LIBS STAGE_SDC SPEF REPORT]
if {[info exists ::env(STAGE_DB)] && $::env(STAGE_DB) ne ""} {
  lappend inputs STAGE_DB
} else {
  lappend inputs STAGE_DEF STAGE_LEFS
}
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach name [lsearch -all -inline -not $inputs REPORT] {
  foreach file $::env($name) {
    if {![file readable $file]} { error "$name: cannot read $file" }
  }
}

# Design, functional mode, parasitics
set_thread_count 4
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
if {"STAGE_DB" in $inputs} {
  read_db $::env(STAGE_DB)
} else {
  foreach lef $::env(STAGE_LEFS) { read_lef $lef }
  read_def $::env(STAGE_DEF)
}
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Regions
set block [ord::get_db_block]
set units [$block getDefUnits]
proc box {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no macro $name in the layout" }
  set rect [$inst getBBox]
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
proc edge {side names} {
  set index [dict get {left 0 bottom 1 right 2 top 3} $side]
  set values {}
  foreach name $names { lappend values [lindex [box u_core.$name.u_mem] $index] }
  return $values
}
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_left core_bottom core_right core_top
lassign [box u_core.u_quant] quant_left quant_bottom quant_right quant_top

# The notch holds no macro and no rows, and a DEF keeps no obstruction over
# it, so its west edge is taken where the core's lowest rows end
set notch_left ""
foreach row [$block getRows] {
  set rect [$row getBBox]
  if {[$rect yMin] == $core_bottom && ($notch_left eq "" || [$rect xMax] > $notch_left)} { set notch_left [$rect xMax] }
}
if {$notch_left eq ""} { error "no row at the foot of the core" }

set west_edge [tcl::mathfunc::max {*}[edge right {u_win5 u_tables}]]
set east_edge [tcl::mathfunc::min {*}[edge left {u_band u_obuf}]]
set win4_right [edge right u_win4]
set xstore_top [edge top u_xstore]

# Boxes in DEF units, the first that holds a pin names its region
set regions [list \
  north_band [list $core_left [expr {min($quant_top, [tcl::mathfunc::min {*}[edge top {u_win5 u_obuf}]])}] \
    $core_right [tcl::mathfunc::min {*}[edge bottom {u_win0 u_win1 u_win2}]]] \
  west_channel [list $core_left [edge top u_tables] $west_edge [edge bottom u_win5]] \
  west_corridor [list $west_edge $quant_bottom $quant_left $quant_top] \
  east_corridor [list $quant_right $quant_bottom $east_edge $quant_top] \
  south_band [list $core_left [tcl::mathfunc::max {*}[edge top {u_win3 u_win4}]] \
    $win4_right [expr {min($quant_bottom, [edge bottom u_tables])}]] \
  east_bay [list $win4_right $core_bottom $notch_left $xstore_top] \
  east_channel [list $win4_right $xstore_top $core_right [edge bottom u_band]]]

proc region {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![[$iterm getInst] isPlaced]} { error "load [get_full_name $pin] has no place" }
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "load [get_full_name $pin] has no pin shape" }

  # A macro's pin lies inside its outline, so it is moved just past the
  # nearest edge, into the space that its net is routed from
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set rect [$inst getBBox]
    set gaps [list [expr {$x - [$rect xMin]}] [expr {[$rect xMax] - $x}] [expr {$y - [$rect yMin]}] [expr {[$rect yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {[$rect xMin] - 1}] }
      1 { set x [expr {[$rect xMax] + 1}] }
      2 { set y [expr {[$rect yMin] - 1}] }
      3 { set y [expr {[$rect yMax] + 1}] }
    }
  }
  foreach {name rect} $::regions {
    lassign $rect left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return $name }
  }
  return other
}

# Tracing back through repeaters. Each net is cached with its source and
# the number of repeaters between them.
proc repeater {cell} {
  expr {[string match sg13g2_buf_* $cell] || [string match sg13g2_dly* $cell] || [string match sg13g2_inv_* $cell]}
}
proc source_of {pin} {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} { error "[get_full_name $pin] is not connected" }
  set name [get_full_name $net]
  if {[info exists ::sources($name)]} { return $::sources($name) }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set inst [get_cells -of_objects $driver]
    set cell [get_property $inst ref_name]
    if {[repeater $cell]} {
      lassign [source_of [get_pins -of_objects $inst -filter "direction == input"]] source count
      set result [list $source [incr count]]
    } else {
      set result [list [get_full_name $inst] 0]
    }
  } elseif {[llength $driver] == 0 && [llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} {
    set result [list "port [get_full_name [get_ports -of_objects $net]]" 0]
  } else {
    error "net $name has [llength $driver] drivers"
  }
  set ::sources($name) $result
  return $result
}

# Repeaters on a path's data part. Its pins begin with the launch clock's
# tree, whose buffers are left out.
proc buffers {path_end} {
  set count 0
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
    if {[repeater [get_property [get_cells -of_objects $pin] ref_name]]} { incr count }
  }
  return $count
}

# Loads: every reset and set pin of a register on clk, and the partition's
# reset input. The clock is checked at each register, because all_registers
# also returns those that clk reaches only through the test clock muxes,
# which the functional mode holds on tdm_bclk and spi_sclk.
set loads {}
foreach pin [all_registers -clock clk -async_pins] {
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter is_register_clock]
  if {"clk" in [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} { lappend loads $pin }
}
if {![llength $loads]} { error "no asynchronous reset or set pin on a register clocked by clk" }
set partition_reset [get_pins -quiet u_core.u_quant/rst_n]
if {$partition_reset eq ""} { error "no pin u_core.u_quant/rst_n" }
lappend loads $partition_reset

# Worst path to each load. The partition's abstract times rst_n as a setup
# check, so it is found in clk's path group, not in the asynchronous one.
set path_ends [find_timing_paths -path_delay max -to $loads -group_path_count [llength $loads] -endpoint_path_count 1]
foreach path_end $path_ends {
  set worst([get_full_name [get_property $path_end endpoint]]) $path_end
}

# Sources
set load_count {}
set regions_of {}
set repeaters {}
set worst_path {}
foreach pin $loads {
  set name [get_full_name $pin]
  lassign [source_of $pin] source depth
  if {![dict exists $load_count $source]} {
    dict set repeaters $source 0
    foreach region [concat [dict keys $regions] other] { dict set regions_of $source,$region 0 }
  }
  dict incr load_count $source
  dict incr regions_of $source,[region $pin]
  if {$depth > [dict get $repeaters $source]} { dict set repeaters $source $depth }
  if {![info exists worst($name)]} continue
  set slack [get_property $worst($name) slack]
  if {![dict exists $worst_path $source] || $slack < [get_property [dict get $worst_path $source] slack]} {
    dict set worst_path $source $worst($name)
  }
}
if {![dict size $load_count]} { error "no reset source found" }

# Worst recovery path of the whole design, any clock
set worst_recovery [lindex [find_timing_paths -path_delay max -path_group asynchronous -group_path_count 1] 0]
if {$worst_recovery eq ""} { error "no path in the asynchronous path group" }

# Report
set stream [open $::env(REPORT) w]
puts $stream "Reset nets of clk: [llength $loads] loads from [dict size $load_count] sources"
puts $stream ""
puts $stream "Regions (um), each load named by the first box that holds it, else other:"
foreach {name rect} $regions {
  puts $stream [format "  %-14s %9.2f %9.2f %9.2f %9.2f" $name {*}[lmap value $rect {expr {double($value) / $units}}]]
}
puts $stream ""
set columns [concat [dict keys $regions] other]
set line [format "%-34s %-14s %5s" source cell loads]
foreach name $columns { append line [format " %13s" $name] }
puts $stream [append line [format " %9s %7s %7s  %s" repeaters slack buffers endpoint]]
foreach source [lsort [dict keys $load_count]] {
  set cell [expr {[string match "port *" $source] ? "-" : [get_property [get_cells $source] ref_name]}]
  set line [format "%-34s %-14s %5d" $source $cell [dict get $load_count $source]]
  foreach name $columns { append line [format " %13d" [dict get $regions_of $source,$name]] }
  append line [format " %9d" [dict get $repeaters $source]]
  if {[dict exists $worst_path $source]} {
    set path [dict get $worst_path $source]
    append line [format " %7.3f %7d  %s" [get_property $path slack] [buffers $path] \
      [get_full_name [get_property $path endpoint]]]
  } else {
    append line [format " %7s %7s  %s" - - "no timed path"]
  }
  puts $stream $line
}

puts $stream ""
puts $stream "Worst recovery path"
puts $stream "  startpoint  [regsub {/[^/]*$} [get_full_name [get_property $worst_recovery startpoint]] {}]"
puts $stream "  endpoint    [get_full_name [get_property $worst_recovery endpoint]]"
puts $stream [format "  slack       %.3f ns" [get_property $worst_recovery slack]]
puts $stream "  buffers     [buffers $worst_recovery]"
close $stream

report_checks -path_delay max -path_group asynchronous -format full > [file rootname $::env(REPORT)]_path.rpt
