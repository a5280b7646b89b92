# Macros of the top on the places of the floorplan plan, corridor blockages
# beside the partition, and the notch kept free of every layer

source $::env(AENC_PLAN)
set block [ord::get_db_block]
set plan [plan_layout [[$block getDieArea] dx] [[$block getDieArea] dy]]

# Macros
dict for {role place} [dict get $plan place] {
  lassign $place orientation x y
  set inst [dict get $plan macros $role]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [plan_um $x] [plan_um $y]]
  $inst setPlacementStatus FIRM
  puts [format "%-28s %-3s %9.2f %9.2f" [$inst getName] $orientation [plan_um $x] [plan_um $y]]
}

# Capture registers of each strip in the rows in front of its pins, so that
# the read data reaches them on short wires and the long wires start at a
# register. The registers are the loads of the strip's data outputs. The
# placer keeps the region's rows for its members, so it is no deeper than
# they need.
set halo [dict get $plan halo]
set row_height [[plan_site] getHeight]
set depth [expr {$::env(AENC_CAPTURE_REGION_ROWS) * $row_height}]
set row_base [lindex [dict get $plan core] 1]
foreach role {win0 win1 win2 win3 win4 win5} {
  set inst [dict get $plan macros $role]
  set box [$inst getBBox]
  set pin_y {}
  set captures {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    lappend pin_y [[$iterm getBBox] yMin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] findMTerm CLK] ne "NULL"} {
        lappend captures [$load getInst]
      }
    }
  }
  set captures [lsort -unique $captures]
  if {[llength $captures] == 0} {
    error "no capture register on the data outputs of [$inst getName]"
  }
  if {[tcl::mathfunc::max {*}$pin_y] < ([$box yMin] + [$box yMax]) / 2} {
    set top [expr {$row_base + [plan_floor [expr {[$box yMin] - $halo - $row_base}] $row_height]}]
    set region_box [list [$box xMin] [expr {$top - $depth}] [$box xMax] $top]
  } else {
    set bottom [expr {$row_base + [plan_ceil [expr {[$box yMax] + $halo - $row_base}] $row_height]}]
    set region_box [list [$box xMin] $bottom [$box xMax] [expr {$bottom + $depth}]]
  }
  set region [odb::dbRegion_create $block capture_$role]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$region_box
  set group [odb::dbGroup_create $region capture_$role]
  foreach capture $captures { $group addInst $capture }
  puts [format "capture_%s %d registers in %.2f %.2f %.2f %.2f" $role [llength $captures] \
    {*}[lmap c $region_box {plan_um $c}]]
}


# Reset stages (doc/plan.rst, Resets), each in the region of the registers
# that it resets, found by name. Anchors follow from the macros' places: the
# capture regions, the bands above and below the partition, the bay beside
# the transform store and the channel under the band store. The stages'
# flip-flop and bypass mux stand side by side on the nearest row, placed FIRM
# so that the placer keeps them there.
proc stage_box {plan role} {
  set box [[dict get $plan macros $role] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [stage_box $plan tables] tables_x0 tables_y0 tables_x1 tables_y1
lassign [stage_box $plan quant] quant_x0 quant_y0 quant_x1 quant_y1
lassign [stage_box $plan band] band_x0 band_y0 band_x1 band_y1
lassign [stage_box $plan win5] win5_x0 win5_y0 win5_x1 win5_y1
lassign [stage_box $plan win4] win4_x0 win4_y0 win4_x1 win4_y1
lassign [stage_box $plan xstore] xstore_x0 xstore_y0 xstore_x1 xstore_y1
set west_x [expr {($tables_x1 + $quant_x0) / 2}]
set east_x [expr {($quant_x1 + $band_x0) / 2}]
set channel_y [expr {($xstore_y1 + $band_y0) / 2}]
set band_w [expr {$band_x1 - $band_x0}]

# Partition's reset pin, on its edge, and the halo's width outside it
set quant_pin {}
foreach iterm [[dict get $plan macros quant] getITerms] {
  if {[[$iterm getMTerm] getName] eq "rst_n"} { set quant_pin [$iterm getBBox] }
}
if {$quant_pin eq {}} { error "no rst_n pin on the partition" }
set quant_pin_y [expr {([$quant_pin yMin] + [$quant_pin yMax]) / 2}]
if {[$quant_pin xMax] <= $quant_x0 + [plan_dbu 1]} {
  set quant_stage_x [expr {$quant_x0 - $halo - [plan_dbu 24]}]
} elseif {[$quant_pin xMin] >= $quant_x1 - [plan_dbu 1]} {
  set quant_stage_x [expr {$quant_x1 + $halo + [plan_dbu 2]}]
} else {
  error "the partition's rst_n pin is not on its west or east edge"
}

# North band stages stand a few rows above the partition's halo, below the
# capture regions; the south band's stage beside the SPI registers
lassign [stage_box $plan obuf] obuf_x0 obuf_y0 obuf_x1 obuf_y1
set north_y [expr {$quant_y1 + $halo + 3 * $row_height}]
set south_y [expr {($win4_y1 + $tables_y0) / 2}]
set stages [dict create \
  u_sys_west   [list [expr {$tables_x0 + 3 * ($tables_x1 - $tables_x0) / 4}] $south_y] \
  u_sys_east   [list [expr {$obuf_x0 + ($obuf_x1 - $obuf_x0) / 3}] $north_y] \
  u_link       [list [expr {$quant_x0 - $halo}] $north_y] \
  u_enc_window [list [expr {$quant_x0 + ($quant_x1 - $quant_x0) / 8}] $north_y] \
  u_enc_quant  [list $quant_stage_x $quant_pin_y] \
  u_enc_ctrl   [list [expr {$band_x0 + $band_w / 8}] $channel_y] \
  u_enc_xform  [list [expr {($win4_x1 + $xstore_x0) / 2}] [expr {($xstore_y0 + $xstore_y1) / 2}]] \
  u_enc_mask   [list [expr {$band_x0 + 3 * $band_w / 8}] $channel_y] \
  u_enc_pack   [list [expr {$band_x0 + 3 * $band_w / 4}] $channel_y] \
  u_enc_port   [list [expr {$obuf_x0 + 2 * ($obuf_x1 - $obuf_x0) / 3}] $north_y]]
foreach k {0 1 2 3 4 5} {
  set region [$block findRegion capture_win$k]
  if {$region eq "NULL"} { error "no capture region of win$k" }
  set rbox [lindex [$region getBoundaries] 0]
  dict set stages u_enc_cap$k [list [expr {([$rbox xMin] + [$rbox xMax]) / 2}] [expr {([$rbox yMin] + [$rbox yMax]) / 2}]]
}

proc stage_row {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} { return $row }
  }
  return NULL
}

set placed 0
dict for {stage anchor} $stages {
  lassign $anchor x y
  set cells {}
  foreach part {u_flop u_bypass} {
    set found {}
    foreach inst [$block getInsts] {
      if {[string match "*u_resets.$stage.$part" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "expected one cell *u_resets.$stage.$part, found [llength $found]" }
    lappend cells [lindex $found 0]
  }
  set row [stage_row $y]
  if {$row eq "NULL"} { error "no row at [plan_um $y] um for $stage" }
  set row_box [$row getBBox]
  set site_w [[$row getSite] getWidth]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_w) * $site_w}]
  # The partition's stage stands in the west corridor, under its partial
  # blockage, where the legalizer takes no fixed cell: it is placed but left
  # free, and reset_hubs.tcl puts it back beside the pin after global placement
  set status [expr {$stage eq "u_enc_quant" ? "PLACED" : "FIRM"}]
  foreach cell $cells {
    $cell setOrient [$row getOrient]
    $cell setLocation $x [$row_box yMin]
    $cell setPlacementStatus $status
    odb::dbStringProperty_create $cell reset_anchor "$x [$row_box yMin]"
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
  if {$x > [$row_box xMax]} { error "$stage runs past its row" }
  puts [format "reset stage %-14s at %9.2f %9.2f" $stage [plan_um [lindex $anchor 0]] [plan_um [$row_box yMin]]]
  incr placed
}
if {$placed != 16} { error "placed $placed reset stages, expected 16" }

# Corridors keep most of their area for wires, and some for buffers and
# register stations on the buses that pass the partition
foreach corridor [dict get $plan corridors] {
  set region {}
  foreach coordinate $corridor { lappend region [plan_um $coordinate] }
  create_blockage -region $region -max_density $::env(AENC_CORRIDOR_DENSITY)
}

# Notch: no wire and no grid on any layer, out to the pad cells, so that the
# core ring turns along its edges. It stops half a row below the core, since
# the first rail above it lies on the core's edge and its via stacks would
# otherwise be cut off from the straps.
set ring [plan_ring]
set pad_inner [expr {[dict get $ring offset] + [dict get $ring depth]}]
lassign [dict get $plan notch] notch_x notch_y0 notch_x1 notch_y
set notch_top [expr {$notch_y - [[plan_site] getHeight] / 2}]
set die_w [[$block getDieArea] dx]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer $notch_x $pad_inner [expr {$die_w - $pad_inner}] $notch_top
}

