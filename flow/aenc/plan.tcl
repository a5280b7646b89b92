# Chip floorplan geometry, shared by the layout hooks and the drawing. All
# lengths are database units on the die's origin. Every place follows from
# the pad ring's depth, the macros' LEF outlines and the rules of config.mk.

proc plan_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plan_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plan_um2 {area} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

proc plan_floor {value step} { return [expr {($value / $step) * $step}] }
proc plan_ceil {value step} { return [expr {(($value + $step - 1) / $step) * $step}] }

proc plan_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} { return $site }
  }
  error "no site $::env(PLACE_SITE)"
}

# The one block instance whose name ends in the pattern
proc plan_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Macros of the top, by role; the SRAMs sit inside their wrappers
proc plan_macros {} {
  set macros [dict create]
  foreach role {win0 win1 win2 win3 win4 win5 xstore tables band obuf} {
    dict set macros $role [plan_macro "*u_${role}\[./\]u_mem"]
  }
  dict set macros quant [plan_macro "*u_quant"]
  return $macros
}

# Orientation that turns a macro's signal pins down or up. The LEF puts them
# on one long edge; R0 keeps that edge, MX mirrors it.
proc plan_facing {inst side} {
  set master [$inst getMaster]
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    if {[$box yMin] == 0} { incr low } elseif {[$box yMax] == [$master getHeight]} { incr high }
  }
  if {$low && !$high} {
    set pins_low 1
  } elseif {$high && !$low} {
    set pins_low 0
  } else {
    error "[$master getName] has signal pins on both long edges or on neither"
  }
  return [expr {($side eq "down") == $pins_low ? "R0" : "MX"}]
}

# Pad ring: cells start after the seal ring and bond pad, the corner cell is
# as deep as a pad cell, and the core keeps a margin for its ring
proc plan_ring {} {
  set offset [plan_dbu [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]]
  set depth [plan_dbu $::env(IO_LENGTH)]
  set edge [expr {$offset + $depth + [plan_dbu $::env(CORE_MARGIN)]}]
  return [dict create offset $offset depth $depth edge $edge]
}

# Core box on the site grid for a die of the given width and height (a
# square without the height)
proc plan_core_box {die_w {die_h {}}} {
  if {$die_h eq ""} { set die_h $die_w }
  set edge [dict get [plan_ring] edge]
  set site [plan_site]
  return [list [plan_ceil $edge [$site getWidth]] [plan_ceil $edge [$site getHeight]] \
    [plan_floor [expr {$die_w - $edge}] [$site getWidth]] [plan_floor [expr {$die_h - $edge}] [$site getHeight]]]
}

# Arrangement of the macros (runs/floorplan.rst): E3 is the square die of
# release 1.1; F1 to F5 are rectangles whose height the utilization sets
proc plan_arrangement {} {
  set arrangement F5
  if {[info exists ::env(AENC_ARRANGEMENT)] && $::env(AENC_ARRANGEMENT) ne ""} {
    set arrangement $::env(AENC_ARRANGEMENT)
  }
  if {$arrangement ni {E3 F1 F2 F3 F4 F5}} { error "unknown arrangement $arrangement" }
  return $arrangement
}

# Die width of the top: AENC_DIE_WIDTH (um) where an arrangement sets it,
# else the least that holds the north row of strips. The partition's width
# follows from the hub at this die.
proc plan_top_width {strip_width} {
  if {[info exists ::env(AENC_DIE_WIDTH)] && $::env(AENC_DIE_WIDTH) ne ""} {
    return [plan_dbu $::env(AENC_DIE_WIDTH)]
  }
  return [plan_strip_die $strip_width]
}

# Least die, in steps of AENC_DIE_STEP, whose core holds the north row:
# three strips and two least gaps
proc plan_strip_die {strip_width} {
  set step [plan_dbu $::env(AENC_DIE_STEP)]
  set row [expr {3 * $strip_width + 2 * [plan_dbu $::env(AENC_STRIP_GAP)]}]
  set die [plan_ceil [expr {$row + 2 * [dict get [plan_ring] edge]}] $step]
  while {1} {
    lassign [plan_core_box $die] x0 - x1
    if {$x1 - $x0 >= $row} { return $die }
    incr die $step
  }
}

# Hub between the west column, as wide as a strip, and the east column,
# as wide as the band store
proc plan_hub {die strip_width band_width} {
  lassign [plan_core_box $die] x0 - x1
  return [list [expr {$x0 + $strip_width}] [expr {$x1 - $band_width}]]
}

# Places of every macro and corridor for a die of the given width and height
proc plan_layout {die_w {die_h {}}} {
  if {$die_h eq ""} { set die_h $die_w }
  set arrangement [plan_arrangement]
  set site [plan_site]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set halo [plan_dbu $halo_x]
  set gap_min [plan_dbu $::env(AENC_STRIP_GAP)]
  set corridor [plan_dbu $::env(AENC_CORRIDOR)]

  # Core on the site grid, notch on the south-east quarter of each side
  lassign [plan_core_box $die_w $die_h] x0 y0 x1 y1
  set notch_x [plan_floor [expr {$die_w * 3 / 4}] $site_width]
  set notch_y [plan_ceil [expr {$die_h / 4}] $row_height]

  set macros [plan_macros]
  foreach role [dict keys $macros] {
    set master [[dict get $macros $role] getMaster]
    dict set width $role [$master getWidth]
    dict set height $role [$master getHeight]
  }
  set strip_width [dict get $width win0]
  set strip_height [dict get $height win0]

  # Strip row: the spare width of the core widens both gaps alike
  set gap [plan_floor [expr {($x1 - $x0 - 3 * $strip_width) / 2}] $site_width]
  if {$gap < $gap_min} {
    error "north row needs [plan_um [expr {3 * $strip_width + 2 * $gap_min}]] um, core is [plan_um [expr {$x1 - $x0}]] um"
  }

  # A capture band stands in front of a strip's pins: a halo on each side and
  # the capture rows between
  set band [expr {2 * $halo + $::env(AENC_CAPTURE_ROWS) * $row_height}]

  # Hub between the west column, as wide as a strip, and the east column, as
  # wide as the band store; the middle column's strips stand in it
  lassign [plan_hub $die_w $strip_width [dict get $width band]] west_edge east_edge
  set middle_x [expr {$x0 + $strip_width + $gap}]
  set north_y [expr {$y1 - $strip_height}]
  set quant_width [dict get $width quant]
  set quant_height [dict get $height quant]
  set quant_x [plan_floor [expr {$west_edge + ($east_edge - $west_edge - $quant_width) / 2}] $site_width]
  set place [dict create]

  # West column, in every arrangement: S0 on the north edge, pins down; S5
  # under its capture band, pins down into the west channel; the tables at
  # the foot of the channel, pins down to the band that they share with S3,
  # pins up on the south edge
  # F5 trims S0's band, which serves S0 alone, to AENC_TRIM_BAND_ROWS and
  # gives the west channel at least AENC_WEST_CHANNEL um instead
  set s0_band $band
  set west_channel $band
  if {$arrangement eq "F5"} {
    set s0_band [expr {2 * $halo + $::env(AENC_TRIM_BAND_ROWS) * $row_height}]
    set west_channel [plan_dbu $::env(AENC_WEST_CHANNEL)]
  }
  dict set place win0 [list [plan_facing [dict get $macros win0] down] $x0 $north_y]
  set win5_y [plan_floor [expr {$north_y - $s0_band - $strip_height}] $row_height]
  dict set place win5 [list [plan_facing [dict get $macros win5] down] $x0 $win5_y]
  dict set place win3 [list [plan_facing [dict get $macros win3] up] $x0 $y0]
  set tables_y [plan_ceil [expr {$y0 + $strip_height + $band}] $row_height]
  dict set place tables [list [plan_facing [dict get $macros tables] down] $x0 $tables_y]
  if {$win5_y - $tables_y - [dict get $height tables] < $west_channel} {
    error "the west channel is [plan_um [expr {$win5_y - $tables_y - [dict get $height tables]}]] um, less than [plan_um $west_channel] um"
  }

  # East column, in every arrangement: S2 on the north edge, pins down; the
  # output buffer under it, pins up into the capture band that they share,
  # where the packer and the output port stand next to the upper output
  # pads; the band store one halo below, pins down to the masking and
  # transform logic in the channel under it; the transform store on the bay
  # above the notch, flush east, pins up into the same channel.
  dict set place win2 [list [plan_facing [dict get $macros win2] down] [expr {$x1 - $strip_width}] $north_y]
  set obuf_y [plan_floor [expr {$north_y - $band - [dict get $height obuf]}] $row_height]
  dict set place obuf [list [plan_facing [dict get $macros obuf] up] [expr {$x1 - [dict get $width obuf]}] $obuf_y]
  set band_y [plan_floor [expr {$obuf_y - $halo - [dict get $height band]}] $row_height]
  dict set place band [list [plan_facing [dict get $macros band] down] $east_edge $band_y]
  set xstore_x [plan_floor [expr {$x1 - [dict get $width xstore]}] $site_width]
  set xstore_y [plan_ceil [expr {$notch_y + $halo}] $row_height]
  dict set place xstore [list [plan_facing [dict get $macros xstore] up] $xstore_x $xstore_y]
  set xstore_top [expr {$xstore_y + [dict get $height xstore]}]
  if {$xstore_top + 2 * $band > $band_y} {
    error "the channel between u_xstore and u_band is [plan_um [expr {$band_y - $xstore_top}]] um, less than two capture bands"
  }

  # Middle column
  switch $arrangement {
    E3 - F2 - F4 - F5 {
      # S1 on the north edge and S4 on the south edge; the partition
      # between their capture bands. F4 trims these two bands to
      # AENC_TRIM_BAND_ROWS, so that the column fits the height that the
      # utilization sets.
      set middle_band $band
      if {$arrangement eq "F4"} {
        set middle_band [expr {2 * $halo + $::env(AENC_TRIM_BAND_ROWS) * $row_height}]
      }
      dict set place win1 [list [plan_facing [dict get $macros win1] down] $middle_x $north_y]
      dict set place win4 [list [plan_facing [dict get $macros win4] up] $middle_x $y0]
      set quant_y [plan_ceil [expr {$y0 + $strip_height + $middle_band}] $row_height]
      if {$quant_y + $quant_height > $north_y - $middle_band} {
        error "the [plan_um $quant_height] um partition reaches into the capture band of the north row"
      }
    }
    F1 {
      # S4 turned up under S1, the two sharing one capture band in the
      # middle of the die; the partition on the south edge one halo under S4,
      # its east pins open to the bay west of the notch
      dict set place win1 [list [plan_facing [dict get $macros win1] down] $middle_x $north_y]
      set win4_y [plan_floor [expr {$north_y - $band - $strip_height}] $row_height]
      dict set place win4 [list [plan_facing [dict get $macros win4] up] $middle_x $win4_y]
      set quant_y $y0
      if {$quant_y + $quant_height + $halo > $win4_y} {
        error "the [plan_um $quant_height] um partition leaves [plan_um [expr {$win4_y - $quant_y - $quant_height}]] um under S4, less than a halo"
      }
    }
    F3 {
      # The partition on the north edge between S0 and S2, next to the
      # output buffer; S1 turned down over S4 on the south edge, the two
      # sharing one capture band
      dict set place win4 [list [plan_facing [dict get $macros win4] up] $middle_x $y0]
      set win1_y [plan_ceil [expr {$y0 + $strip_height + $band}] $row_height]
      dict set place win1 [list [plan_facing [dict get $macros win1] down] $middle_x $win1_y]
      set quant_y [plan_floor [expr {$y1 - $quant_height}] $row_height]
      if {$win1_y + $strip_height + $halo > $quant_y} {
        error "the [plan_um $quant_height] um partition leaves [plan_um [expr {$quant_y - $win1_y - $strip_height}]] um over S1, less than a halo"
      }
    }
  }

  # Partition in the hub with a corridor of at least AENC_CORRIDOR on each
  # side
  dict set place quant [list R0 $quant_x $quant_y]
  set quant_top [expr {$quant_y + $quant_height}]
  set quant_right [expr {$quant_x + $quant_width}]
  if {$quant_x - $west_edge < $corridor || $east_edge - $quant_right < $corridor} {
    error "the [plan_um $quant_width] um partition leaves corridors of [plan_um [expr {$quant_x - $west_edge}]]\
      and [plan_um [expr {$east_edge - $quant_right}]] um in a hub of [plan_um [expr {$east_edge - $west_edge}]] um"
  }
  set corridors [list \
    [list [expr {$quant_x - $corridor}] $quant_y $quant_x $quant_top] \
    [list $quant_right $quant_y [expr {$quant_right + $corridor}] $quant_top]]

  set core [list $x0 $y0 $notch_x $y0 $notch_x $notch_y $x1 $notch_y $x1 $y1 $x0 $y1]
  set plan [dict create die $die_w die_h $die_h arrangement $arrangement core $core \
    notch [list $notch_x $y0 $x1 $notch_y] \
    macros $macros place $place width $width height $height halo $halo gap $gap \
    band $band corridors $corridors \
    corridor_width [expr {min($quant_x - $west_edge, $east_edge - $quant_right)}]]

  # Every macro inside the L, and none on another
  set outlines [dict create notch [dict get $plan notch]]
  foreach role [dict keys $place] {
    lassign [dict get $place $role] orientation x y
    set outline [list $x $y [expr {$x + [dict get $width $role]}] [expr {$y + [dict get $height $role]}]]
    lassign $outline ax ay bx by
    if {$ax < $x0 || $ay < $y0 || $bx > $x1 || $by > $y1} {
      error "u_$role leaves the core: [lmap c $outline {plan_um $c}] um"
    }
    dict for {other box} $outlines {
      lassign $box cx cy dx dy
      if {$ax < $dx && $cx < $bx && $ay < $dy && $cy < $by} {
        error "u_$role overlaps $other"
      }
    }
    dict set outlines u_$role $outline
  }
  return $plan
}

# Outline of a placed macro and of its halo, clipped to the core's box
proc plan_outline {plan role {grow 0}} {
  lassign [dict get $plan place $role] orient x y
  set width [dict get $plan width $role]
  set height [dict get $plan height $role]
  lassign [dict get $plan core] x0 y0
  lassign [lrange [dict get $plan core] 8 9] x1 y1
  return [list [expr {max($x0, $x - $grow)}] [expr {max($y0, $y - $grow)}] \
    [expr {min($x1, $x + $width + $grow)}] [expr {min($y1, $y + $height + $grow)}]]
}

# Area of a union of rectangles, on the grid of their own edges
proc plan_union_area {rects} {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect ax ay bx by
    lappend xs $ax $bx
    lappend ys $ay $by
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set bottom [lindex $ys $j]
      set top [lindex $ys [expr {$j + 1}]]
      foreach rect $rects {
        lassign $rect ax ay bx by
        if {$ax <= $left && $right <= $bx && $ay <= $bottom && $top <= $by} {
          set area [expr {$area + wide($right - $left) * ($top - $bottom)}]
          break
        }
      }
    }
  }
  return $area
}

# Core area left to the cells: the L less every macro with its halo
proc plan_free_area {plan} {
  lassign [dict get $plan core] x0 y0
  lassign [lrange [dict get $plan core] 8 9] x1 y1
  set taken [list [dict get $plan notch]]
  foreach role [dict keys [dict get $plan place]] {
    lappend taken [plan_outline $plan $role [dict get $plan halo]]
  }
  return [expr {wide($x1 - $x0) * ($y1 - $y0) - [plan_union_area $taken]}]
}

# Area of the standard cells in the netlist
proc plan_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover]} continue
    set area [expr {$area + wide([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}
