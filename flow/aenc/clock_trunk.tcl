# Trunk of clk: placed buffers from the pad to one tap for each region of the
# floorplan. The tree builder then balances a tree below each tap, and
# clock_balance.tcl evens out the taps.

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x0 [[$block getCoreArea] xMin]
set y0 [[$block getCoreArea] yMin]

# Places from the macros, which the floorplan placed by the plan
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return [$inst getBBox] }
  }
  error "no macro $pattern"
}
set quant [macro_box *u_quant]
set tables [macro_box *u_tables.u_mem]
set win5 [macro_box *u_win5.u_mem]
set band [macro_box *u_band.u_mem]
set quant_x [$quant xMin]
set quant_y [$quant yMin]
set quant_right [$quant xMax]
set channel_y [expr {([$tables yMax] + [$win5 yMin]) / 2}]
set west_corridor [expr {([$win5 xMax] + $quant_x) / 2}]
set east_corridor [expr {($quant_right + [$band xMin]) / 2}]

# Region of a sink: the band under the north row, above the partition, in
# three parts along the strips; the east column under the output buffer; the
# band of S3, the tables and S4; and the west channel with the west corridor.
# Hook scripts run inside a procedure, so the procedures share globals.
set win0 [macro_box *u_win0.u_mem]
set win1 [macro_box *u_win1.u_mem]
set ::clock_limits [dict create \
  north [expr {[$quant yMax] + 2 * $row_height}] \
  north_0 [$win0 xMax] north_1 [$win1 xMax] east $quant_right south $quant_y]
proc region_of {x y} {
  set limits $::clock_limits
  if {$y >= [dict get $limits north]} {
    if {$x < [dict get $limits north_0]} { return north_0 }
    if {$x < [dict get $limits north_1]} { return north_1 }
    return north_2
  }
  if {$x >= [dict get $limits east]} { return east }
  if {$y < [dict get $limits south]} { return south }
  return west
}

# Sinks of the pad's clock net
set pad [$block findInst u_pad_clk]
if {$pad eq "NULL"} { error "no clk pad" }
set root_net [[$pad findITerm p2c] getNet]
set sinks [dict create]
set kept 0
set ::clock_muxed {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue

  # The test clock muxes stay on the pad's net, so that no tree of clk
  # reaches through them into the tdm_bclk and spi_sclk domains
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  if {![[$inst getMaster] isBlock] && ![get_property $pin is_register_clock]} {
    incr kept
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend ::clock_muxed [[$output getNet] getName] }
    }
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  dict lappend sinks [region_of $x $y] $iterm
}

# Tap places: each region's sinks' centre, snapped to a row
proc centre {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

set ::clock_rows [list $y0 $row_height]
proc add_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  lassign $::clock_rows y0 row_height
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set y [expr {$y0 + (($y - $y0) / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# Trunk: a root buffer where the pad enters the west channel, a hub in the
# west corridor at the channel's height, and a second hub in the east
# corridor, reached over the partition on Metal5
set trunk_cell $::env(AENC_CLOCK_TRUNK_CELL)
set root [add_buffer clk_trunk_root $trunk_cell [expr {$x0 + 2 * $row_height}] $channel_y $root_net]
set west_hub [add_buffer clk_trunk_west $trunk_cell $west_corridor $channel_y $root]
set east_hub [add_buffer clk_trunk_east $trunk_cell $east_corridor $channel_y $west_hub]
set hub_of {west west south west north_0 west north_1 west east east north_2 east}

# Taps: one buffer for each region, its sinks moved onto its net
set taps {}
foreach region {west south north_0 north_1 east north_2} {
  if {![dict exists $sinks $region]} { error "no clk sink in region $region" }
  set iterms [dict get $sinks $region]
  lassign [centre $iterms] x y
  set from [expr {[dict get $hub_of $region] eq "west" ? $west_hub : $east_hub}]
  set tap [add_buffer clk_tap_$region $trunk_cell $x $y $from]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap
  }
  lappend taps [$tap getName]
  puts [format "clk tap %-10s %5d sinks at (%.0f, %.0f) um" $region [llength $iterms] [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
set left [expr {[llength [$root_net getITerms]] - 2 - $kept}]
if {$left != 0} { error "$left sinks left on the pad's clock net" }
puts "clk sinks kept on the pad's net: $kept"
detailed_placement

# The tree builder builds below the taps and below the test clock muxes,
# whose outputs root the tdm_bclk and spi_sclk trees, and leaves the trunk
puts "clk trees below [llength $taps] taps and [llength $::clock_muxed] test clock muxes: $::clock_muxed"
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$taps $::clock_muxed}"
set ::env(AENC_CLOCK_TAPS) $taps
