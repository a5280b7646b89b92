# Taps of clk evened out behind the tree: a tap whose registers arrive early
# gets buffers ahead of it until the middle of its arrivals at the slow
# corner is within AENC_CLOCK_TOLERANCE (ns) of the latest tap's

set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[string match clk_tap_* [$inst getName]]} { lappend taps $inst }
}
if {[llength $taps] < 2} { error "clock_balance.tcl finds [llength $taps] clk taps" }

# Tap above each register of clk, found by walking up the tree
proc tap_of {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match clk_tap_* [$driver getName]]} { return [$driver getName] }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

set registers [dict create]
foreach pin [all_registers -rise_clock [get_clocks clk] -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set tap [tap_of [$inst findITerm CLK]]
  if {$tap ne ""} { dict lappend registers $tap $pin }
}

# Middle of each tap's arrivals
proc spans {registers} {
  set spans [dict create]
  dict for {tap pins} $registers {
    set least 1e9
    set most -1e9
    foreach pin $pins {
      set time [get_property $pin arrival_max_rise]
      set least [expr {min($least, $time)}]
      set most [expr {max($most, $time)}]
    }
    dict set spans $tap [list $least $most]
  }
  return $spans
}

proc report_spans {spans} {
  dict for {tap span} $spans {
    lassign $span least most
    puts [format "%-22s %8.3f %8.3f %8.3f" $tap $least $most [expr {$most - $least}]]
  }
}

# Delay ahead of the early taps. Each tap first gets a strong line driver at
# its hub, so that the long wire to the tap keeps one driver whatever delay
# goes in front of it. Delay cells of AENC_CLOCK_STEP ns then take the bulk
# of a tap's lag behind the tap that arrives latest, and single buffers the
# rest, each round timed again. They stand at the hub, in a corridor, clear
# of the channels' logic. The clock report judges the routed tree.
set tolerance $::env(AENC_CLOCK_TOLERANCE)
set step $::env(AENC_CLOCK_STEP)
set driver_cell [[ord::get_db] findMaster $::env(AENC_CLOCK_TRUNK_CELL)]
set coarse [[ord::get_db] findMaster $::env(AENC_CLOCK_STEP_CELL)]
set fine [[ord::get_db] findMaster $::env(AENC_CLOCK_DELAY_CELL)]
set added 0

# A cell in front of an input pin, placed at the hub that drives the pin's net
proc put_ahead {input master} {
  set block [ord::get_db_block]
  set net [$input getNet]
  set hub ""
  foreach other [$net getITerms] { if {[$other isOutputSignal]} { set hub [$other getInst] } }
  lassign [$hub getLocation] x y
  set name clk_balance_[incr ::clock_balance_count]
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType CLOCK
  $input disconnect
  $input connect $inner
  [$cell findITerm X] connect $inner
  return $cell
}
set ::clock_balance_count 0

# Line drivers; the chain of each tap grows in front of its driver
set heads [dict create]
foreach tap $taps {
  set driver [put_ahead [$tap findITerm A] $driver_cell]
  dict set heads [$tap getName] $driver
}
estimate_parasitics -placement
set spans [spans $registers]
set target -1e9
dict for {tap span} $spans { set target [expr {max($target, [tcl::mathop::+ {*}$span] / 2)}] }

for {set round 0} {$round < 20} {incr round} {
  set lags {}
  dict for {tap span} $spans {
    set lag [expr {$target - [tcl::mathop::+ {*}$span] / 2}]
    if {$lag > $tolerance} { lappend lags $tap $lag }
  }
  if {![llength $lags]} break
  foreach {name lag} $lags {
    set cells [list $fine]
    if {$lag >= $step} { set cells [lrepeat [expr {int($lag / $step)}] $coarse] }
    foreach master $cells {
      dict set heads $name [put_ahead [[dict get $heads $name] findITerm A] $master]
    }
  }
  estimate_parasitics -placement
  set spans [spans $registers]
}
set added $::clock_balance_count
puts "clk taps after $round rounds, $added buffers (least, greatest arrival and spread, ns):"
report_spans [spans $registers]

# Test clock muxes: from the pad's net onto the leaf net of the nearest
# register of clk, so that in test mode clk reaches the tdm_bclk and
# spi_sclk registers behind them no earlier than any register of clk
set pad_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set leaves {}
dict for {tap pins} $registers {
  foreach pin $pins {
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    lassign [$iterm getAvgXY] - x y
    lappend leaves [list $x $y [$iterm getNet]]
  }
}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match clk_trunk_* [$inst getName]]} continue
  lassign [$inst getLocation] mux_x mux_y
  set best ""
  set nearest 1e18
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    if {$distance < $nearest} { set nearest $distance; set best $net }
  }
  $iterm disconnect
  $iterm connect $best
  puts "clk test mux [$inst getName] on [$best getName], [expr {$nearest / [$block getDbUnitsPerMicron]}] um away"
}
