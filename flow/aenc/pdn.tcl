# Power grid of the chip: a TopMetal1 and TopMetal2 ring that follows the L
# around the notch, TopMetal straps over the core, cell rails stacked up to
# TopMetal1, Metal5 across the SRAMs' Metal4 pins, and the partition's
# TopMetal1 pins joined from TopMetal2

source $::env(AENC_PLAN)
set block [ord::get_db_block]
set plan [plan_layout [[$block getDieArea] dx] [[$block getDieArea] dy]]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring in the middle of the margin between the core and the pad cells,
# fed by every core supply pad. The notch obstruction cuts it where it passes
# the notch. Nearer the pads, the pads' own TopMetal shapes leave the outer
# ring no room on the side where the core edge snaps outwards.
set ring_width 5.0
set ring_spacing 2.0
set ring_offset [expr {($::env(CORE_MARGIN) - 2 * $ring_width - $ring_spacing) / 2}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads

# The ring's inner sides along the notch: a TopMetal1 pair west of it and a
# TopMetal2 pair above it, each as wide as the ring and ending on it
lassign [dict get $plan core] x0 y0
lassign [dict get $plan notch] notch_x - - notch_y
set pair [expr {2 * $ring_width + $ring_spacing}]
set clearance 5.0
set west_pair [expr {[plan_um [expr {$notch_x - $x0}]] - $clearance - $pair}]
set north_pair [expr {[plan_um [expr {$notch_y - $y0}]] + $clearance}]
add_pdn_stripe -grid core -layer TopMetal1 -width $ring_width -spacing $ring_spacing \
  -number_of_straps 1 -pitch [expr {2 * $pair}] -offset $west_pair -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $ring_width -spacing $ring_spacing \
  -number_of_straps 1 -pitch [expr {2 * $pair}] -offset $north_pair -extend_to_core_ring

# Cell rails and straps. A strap of either net comes every half pitch; the
# offsets put the middle of a gap on each notch pair, so no strap crowds it.
set strap_width 4.0
set strap_pitch 75.6
set half [expr {$strap_pitch / 2}]
set tm1_offset [expr {fmod($west_pair + $pair / 2 - $half / 2 - $strap_width / 2, $half) + $half}]
set tm2_offset [expr {fmod($north_pair + $pair / 2 - $half / 2 - $strap_width / 2, $half) + $half}]
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $tm1_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset $tm2_offset -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 stripes across their Metal4 supply pins, sparse enough to
# leave Metal5 to the buses that cross the strips
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
    lappend srams [$master getName]
  }
}
define_pdn_grid -name sram -macro -voltage_domains CORE -cells [lsort -unique $srams]
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partition: its TopMetal1 supply pins under the TopMetal2 straps
set quant [[dict get $plan macros quant] getMaster]
define_pdn_grid -name quant -macro -voltage_domains CORE -cells [$quant getName]
add_pdn_connect -grid quant -layers {TopMetal1 TopMetal2}
