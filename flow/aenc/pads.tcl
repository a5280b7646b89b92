# Pad ring of aenc_chip: sixteen sites a side on an even pitch, the pads in
# the bond order below, I/O fillers in every gap and in the notch, and a bond
# pad over every pad cell

source $::env(AENC_PLAN)
set block [ord::get_db_block]

# Pad supply pins
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Bond order. Sites count from the south end of the west and east sides and
# from the west end of the north and south sides. Sites 13 to 16 of the south
# and 1 to 4 of the east side face the notch and stay empty.
set bond_order {
  west   1  vdd_w1
  west   2  vss_w1
  west   3  iovdd_w1
  west   4  tdm_data_0
  west   5  tdm_data_1
  west   6  tdm_bclk
  west   7  clk
  west   8  tdm_fsync
  west   9  tdm_data_2
  west  10  tdm_data_3
  west  11  iovss_w1
  west  12  iovdd_w2
  west  13  vdd_w2
  west  14  vss_w2
  west  15  iovdd_w3
  west  16  iovss_w2
  north  1  scan_in_0
  north  2  scan_out_0
  north  3  scan_in_1
  north  4  scan_out_1
  north  5  test_mode
  north  6  spi_sclk
  north  7  spi_csn
  north  8  spi_mosi
  north  9  iovss_n1
  north 10  spi_miso
  north 11  irq
  north 12  scan_en
  north 13  scan_in_2
  north 14  scan_out_2
  north 15  scan_in_3
  north 16  scan_out_3
  east   5  out_valid
  east   6  out_sync
  east   7  out_last
  east   8  out_clk
  east   9  out_data_0
  east  10  out_data_1
  east  11  out_data_2
  east  12  out_data_3
  east  13  iovdd_e1
  east  14  iovss_e1
  east  15  vdd_e1
  east  16  vss_e1
  south  1  vdd_s1
  south  2  vss_s1
  south  3  iovdd_s1
  south  4  vdd_s2
  south  5  vss_s2
  south  6  iovss_s1
  south  7  vdd_s3
  south  8  vss_s3
  south  9  iovdd_s2
  south 10  iovss_s2
  south 11  rst_n
  south 12  err
}

# Every pad cell of the netlist has exactly one site
set pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} { lappend pads [$inst getName] }
}
set listed {}
set sites {}
foreach {side site name} $bond_order {
  lappend listed u_pad_$name
  lappend sites $side$site
}
set unlisted [lmap pad $pads { expr {$pad in $listed ? [continue] : $pad} }]
set missing [lmap pad $listed { expr {$pad in $pads ? [continue] : $pad} }]
set twice [expr {[llength $listed] - [llength [lsort -unique $listed]]}]
set shared [expr {[llength $sites] - [llength [lsort -unique $sites]]}]
if {[llength $unlisted] || [llength $missing] || $twice || $shared} {
  error "bond order and netlist differ: no site for {$unlisted}, no pad cell for {$missing},\
    $twice pads listed twice, $shared sites taken twice"
}

# The quarter of the south and east sides next to the notch stays empty
set sites_per_side 16
set notch_sites [expr {$sites_per_side / 4}]
foreach {side site name} $bond_order {
  if {($side eq "south" && $site > $sites_per_side - $notch_sites) || ($side eq "east" && $site <= $notch_sites)} {
    error "pad $name on $side site $site, beside the notch"
  }
}

# Sites
set ring [plan_ring]
set io_site_width 1
make_fake_io_site -name IOLibSite -width $io_site_width -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [plan_um [dict get $ring offset]]

# The north and south sides span the die's width, the west and east sides
# its height
set row_start [expr {[dict get $ring offset] + [dict get $ring depth]}]
set pitch(north) [expr {double([[$block getDieArea] dx] - 2 * $row_start) / $sites_per_side}]
set pitch(south) $pitch(north)
set pitch(west) [expr {double([[$block getDieArea] dy] - 2 * $row_start) / $sites_per_side}]
set pitch(east) $pitch(west)
puts [format "Pad pitch %.3f um north and south, %.3f um west and east" [plan_um $pitch(north)] [plan_um $pitch(west)]]

# Pads on their sites, centred
foreach {side site name} $bond_order {
  set inst [$block findInst u_pad_$name]
  set centre [expr {$row_start + $pitch($side) * ($site - 0.5)}]
  set step [plan_dbu $io_site_width]
  set location [expr {round(($centre - [[$inst getMaster] getWidth] / 2.0) / $step) * $step}]
  place_pad -row IO_[string toupper $side] -location [plan_um $location] [$inst getName]
}

place_corners sg13g2_Corner

set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* \
  -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

remove_io_rows

# Bond list: package pins count anticlockwise from the north end of the west
# side, so pin 1 is west site 16
set pins {}
foreach {side site name} $bond_order {
  switch $side {
    west  { set pin [expr {$sites_per_side + 1 - $site}] }
    south { set pin [expr {$sites_per_side + $site}] }
    east  { set pin [expr {2 * $sites_per_side + $site}] }
    north { set pin [expr {4 * $sites_per_side + 1 - $site}] }
  }
  lappend pins [list $pin $side $site $name]
}
set bond_list [open $::env(REPORTS_DIR)/bond_list.txt w]
puts $bond_list [format "%-4s %-6s %-5s %-12s %s" pin side site pad net]
foreach entry [lsort -integer -index 0 $pins] {
  lassign $entry pin side site name
  set inst [$block findInst u_pad_$name]
  set net supply
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
      set net [[$iterm getNet] getName]
    }
  }
  if {$net eq "supply"} { set net [string toupper [lindex [split $name _] 0]] }
  puts $bond_list [format "%-4d %-6s %-5d %-12s %s" $pin $side $site $name $net]
}
close $bond_list
puts "Bond list: [llength $pins] pads in $::env(REPORTS_DIR)/bond_list.txt"
