# Static IR drop of one level's routed grid at the typical corner

# The solver adds the timer's power of every instance that has a timing view
# to any power set for it, so a power of zero cannot take the pads' current
# out. IR_STEP=power therefore writes each instance's power in a session with
# the timing views, and IR_STEP=grid solves in a session without them, where
# only the powers given count.
proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  }
}

proc require_files {files} {
  foreach file $files {
    if {![file readable $file]} { error "cannot read $file" }
  }
}

# A diode's leakage can come out a few pW below zero
proc finite_power {watts} {
  expr {[string is double -strict $watts] && $watts == $watts && $watts > -1e-9 && $watts < 1e3}
}

proc pad_ring {inst} {
  set type [[$inst getMaster] getType]
  expr {[string match PAD* $type] || $type eq "COVER"}
}

require {IR_STEP IR_LEVEL IR_LEFS IR_DEF IR_POWER}
set level $::env(IR_LEVEL)
if {$level ni {aenc quant}} { error "unknown level $level" }

# Power step
if {$::env(IR_STEP) eq "power"} {
  require {IR_LIBS IR_SPEF IR_SDC IR_ACTIVITY}
  require_files [concat $::env(IR_LIBS) $::env(IR_LEFS) [list $::env(IR_DEF) $::env(IR_SPEF) $::env(IR_SDC)]]

  foreach lib $::env(IR_LIBS) { read_liberty $lib }
  foreach lef $::env(IR_LEFS) { read_lef $lef }
  read_def $::env(IR_DEF)
  read_spef $::env(IR_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(IR_SDC)
  set_propagated_clock [all_clocks]

  # A generated clock (out_clk) has no period until the timer derives it,
  # and set_power_activity divides by the shortest period. Derive them
  # first, or every input toggles at an infinite rate.
  sta::update_generated_clks
  foreach clock [all_clocks] {
    set period [get_property $clock period]
    if {!($period > 0)} { error "clock [get_name $clock] has no period ($period)" }
  }

  # Vectorless power: the inputs toggle at IR_ACTIVITY and the timer carries
  # that through the logic
  set_power_activity -input -activity $::env(IR_ACTIVITY)
  report_power

  # Pads draw on their own rails, so they are left out
  set scene [sta::cmd_scene]
  set stream [open $::env(IR_POWER).tmp w]
  set total 0.0
  set count 0
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[pad_ring $inst]} continue
    set watts [lindex [sta::instance_power $cell $scene] 3]
    if {![finite_power $watts]} { error "[$inst getName] draws $watts W" }
    if {$watts == 0} continue
    puts $stream [list [$inst getName] $watts]
    set total [expr {$total + $watts}]
    incr count
  }
  close $stream
  if {!$count || !($total > 0)} { error "no instance draws power" }
  file rename -force $::env(IR_POWER).tmp $::env(IR_POWER)
  puts "ir: $count instances draw [format %.4g $total] W"
  exit
}

if {$::env(IR_STEP) ne "grid"} { error "unknown step $::env(IR_STEP)" }
require {IR_REPORT IR_PAD_REACH IR_SUPPLY}
require_files [concat $::env(IR_LEFS) [list $::env(IR_DEF) $::env(IR_POWER)]]

foreach lef $::env(IR_LEFS) { read_lef $lef }
read_def $::env(IR_DEF)
set block [ord::get_db_block]

set powers {}
set stream [open $::env(IR_POWER)]
while {[gets $stream line] >= 0} {
  if {[llength $line] != 2 || ![finite_power [lindex $line 1]]} { error "$::env(IR_POWER): unreadable line '$line'" }
  dict set powers {*}$line
}
close $stream

# The partition's abstract carries no power, so it draws what its own run
# found, through the top's grid
if {$level eq "aenc"} {
  require {IR_BLOCK IR_BLOCK_POWER}
  if {![finite_power $::env(IR_BLOCK_POWER)] || !($::env(IR_BLOCK_POWER) > 0)} {
    error "the partition's power '$::env(IR_BLOCK_POWER)' is no number of watts"
  }
  if {[$block findInst $::env(IR_BLOCK)] eq "NULL"} { error "no instance $::env(IR_BLOCK)" }
  dict unset powers $::env(IR_BLOCK)
}

set report [open $::env(IR_REPORT).tmp w]
set total 0.0
dict for {name watts} $powers {
  if {[$block findInst $name] eq "NULL"} { error "$::env(IR_POWER) names $name, which the layout lacks" }
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
}
puts $report "power_w $total"
if {$level eq "aenc"} {
  set_pdnsim_inst_power -inst $::env(IR_BLOCK) -power $::env(IR_BLOCK_POWER)
  puts $report "block_power_w $::env(IR_BLOCK_POWER)"
}

# Sources of the chip. pdngen joins the core ring to the pad ring's supply
# rails through straps that end over the pad cells, mostly beside the supply
# pads rather than on them. We feed the net at every such strap end within
# IR_PAD_REACH of one of its supply pads. The pad cells' supply pins still
# join the strap ends along the ring. The port shapes sit on the bond pads,
# which the grid does not reach, so they make way for these.
proc box_gap {a b} {
  expr {max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax]) + max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}
}

proc pad_sources {block net master reach} {
  set ring {}
  set supplies {}
  foreach inst [$block getInsts] {
    if {![string match PAD* [[$inst getMaster] getType]]} continue
    lappend ring [$inst getBBox]
    if {[[$inst getMaster] getName] eq $master} { lappend supplies [$inst getBBox] }
  }
  set sources {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      foreach pad $ring {
        set x0 [expr {max([$box xMin], [$pad xMin])}]
        set y0 [expr {max([$box yMin], [$pad yMin])}]
        set x1 [expr {min([$box xMax], [$pad xMax])}]
        set y1 [expr {min([$box yMax], [$pad yMax])}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        foreach supply $supplies {
          if {[box_gap $box $supply] <= $reach} {
            lappend sources [list [$box getTechLayer] $x0 $y0 $x1 $y1]
            break
          }
        }
      }
    }
  }
  return [lsort -unique $sources]
}

foreach {name master voltage} [list VDD sg13g2_IOPadVdd $::env(IR_SUPPLY) VSS sg13g2_IOPadVss 0] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  set_pdnsim_net_voltage -net $name -voltage $voltage
  if {$level eq "aenc"} {
    set sources [pad_sources $block $net $master [expr {round($::env(IR_PAD_REACH) * [$block getDbUnitsPerMicron])}]]
    if {![llength $sources]} { error "no grid strap reaches the pad ring within $::env(IR_PAD_REACH) um of a $master" }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    }
    set port [lindex [$net getBTerms] 0]
    set pin [odb::dbBPin_create $port]
    foreach source $sources { odb::dbBox_create $pin {*}$source }
    $pin setPlacementStatus FIRM
    puts $report "sources_$name [llength $sources]"
  } else {
    set shapes 0
    foreach port [$net getBTerms] { foreach pin [$port getBPins] { incr shapes [llength [$pin getBoxes]] } }
    if {!$shapes} { error "$name has no supply pins" }
    puts $report "sources_$name $shapes"
  }
  set voltages [file rootname $::env(IR_REPORT)]_$name.csv
  file delete $voltages
  analyze_power_grid -net $name -voltage_file $voltages
  if {![file exists $voltages]} { error "analyze_power_grid wrote no voltages for $name" }
  puts $report "supply_${name}_v $voltage"
  puts $report "voltages_$name $voltages"
}
close $report
file rename -force $::env(IR_REPORT).tmp $::env(IR_REPORT)
