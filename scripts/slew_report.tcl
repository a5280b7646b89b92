# Transition on the data nets of a routed layout at the slow corner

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
set limit 1.263
if {[info exists ::env(SLEW_LIMIT)] && $::env(SLEW_LIMIT) ne ""} { set limit $::env(SLEW_LIMIT) }
if {![string is double -strict $limit] || $limit <= 0} { error "SLEW_LIMIT is not a positive number of ns: $limit" }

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

# Worst transition of each net over its pins. Nets with a pin on a clock
# network are left out. So are the nets between the pads and the chip's
# ports, where the output pads drive the 10 pF board load, and these are
# counted apart.
set data {}
set ports {}
set clock_nets 0
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  if {![llength $pins]} continue
  set worst 0.0
  set driver ""
  set clock 0
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      set clock 1
      break
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "unreadable slew '$slew' at [get_full_name $pin]" }
    set worst [expr {max($worst, $slew)}]
    if {[get_property $pin direction] eq "output"} { set driver [get_cells -of_objects $pin] }
  }
  if {$clock} {
    incr clock_nets
    continue
  }
  if {$driver eq ""} {
    set entry [list [get_full_name $net] $worst - -]
  } else {
    set entry [list [get_full_name $net] $worst [get_full_name $driver] [get_property $driver ref_name]]
  }
  if {[llength [get_ports -quiet -of_objects $net]]} {
    lappend ports $entry
  } else {
    lappend data $entry
  }
}
if {![llength $data]} { error "no data net found" }
if {!$clock_nets} { error "no net on a clock network, so the clock nets cannot be told apart" }

set data [lsort -real -decreasing -index 1 $data]
set ports [lsort -real -decreasing -index 1 $ports]
set over 0
foreach entry $data {
  if {[lindex $entry 1] <= $limit} break
  incr over
}

# Report
set stream [open $::env(REPORT) w]
puts $stream [format "Data nets:      %d (clock nets left out: %d)" [llength $data] $clock_nets]
puts $stream [format "Limit:          %.3f ns" $limit]
puts $stream [format "Over the limit: %d" $over]
lassign [lindex $data 0] net slew driver cell
puts $stream [format "Worst:          %.3f ns on %s (%s)" $slew $net $cell]
if {[llength $ports]} {
  lassign [lindex $ports 0] net slew driver cell
  puts $stream [format "Port nets:      %d, left out, worst %.3f ns on %s (%s)" [llength $ports] $slew $net $cell]
}
puts $stream ""
puts $stream [format "%-40s %-40s %-18s %9s" net driver cell "slew (ns)"]
foreach entry [lrange $data 0 9] {
  lassign $entry net slew driver cell
  puts $stream [format "%-40s %-40s %-18s %9.3f" $net $driver $cell $slew]
}
close $stream
