# To-scale drawing of the chip floorplan, made by the layout hooks themselves
# from the synthesized netlist before any placement, with the utilization
# that it implies
#
#   QT_QPA_PLATFORM=offscreen make -f $FLOW_HOME/Makefile run \
#     DESIGN_CONFIG=flow/aenc/config.mk WORK_HOME=build/aenc/orfs \
#     RUN_SCRIPT=flow/aenc/drawing.tcl OPENROAD_EXE=openroad OPENROAD_ARGS=-gui \
#     DRAWING=build/aenc/floorplan_drawing.png

# Netlist as synthesized
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)

# Floorplan by the flow's own hooks
source $::env(PRE_FLOORPLAN_TCL)
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
source $::env(FOOTPRINT_TCL)
source $::env(MACRO_PLACEMENT_TCL)
source $::env(TAPCELL_TCL)

# Area that the rows leave to the cells, less the share that the corridor
# blockages hold back
set block [ord::get_db_block]
set plan [plan_layout [[$block getDieArea] dx] [[$block getDieArea] dy]]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set held 0
foreach corridor [dict get $plan corridors] {
  lassign $corridor ax ay bx by
  set held [expr {$held + wide($bx - $ax) * ($by - $ay) * (100 - $::env(AENC_CORRIDOR_DENSITY)) / 100}]
}
set cell_area [plan_cell_area]
set free_area [plan_free_area $plan]
set utilization [expr {100.0 * $cell_area / $free_area}]
set row_utilization [expr {100.0 * $cell_area / ($row_area - $held)}]
set summary [format "%s: die %.0f x %.0f um, cells %.0f um2, %.1f%% of the core outside notch, macros and halos (%.1f%% of the rows open to cells)" \
  [dict get $plan arrangement] [plan_um [[$block getDieArea] dx]] [plan_um [[$block getDieArea] dy]] \
  [plan_um2 $cell_area] $utilization $row_utilization]
puts $summary

# Halos drawn as blockages, in this session only
set halo [dict get $plan halo]
foreach role [dict keys [dict get $plan place]] {
  lassign [plan_outline $plan $role] ax ay bx by
  lassign [plan_outline $plan $role $halo] hx hy kx ky
  foreach ring [list [list $hx $hy $kx $ay] [list $hx $by $kx $ky] [list $hx $ay $ax $by] [list $bx $ay $kx $by]] {
    lassign $ring rx ry sx sy
    if {$sx > $rx && $sy > $ry} {
      create_blockage -region [list [plan_um $rx] [plan_um $ry] [plan_um $sx] [plan_um $sy]]
    }
  }
}

# Labels on the macros, the corridors and the notch
set names {
  win0 S0 win1 S1 win2 S2 win3 S3 win4 S4 win5 S5
  xstore u_xstore tables u_tables band u_band obuf u_obuf quant "partition u_quant"
}
dict for {role name} $names {
  lassign [dict get $plan place $role] orientation x y
  set label_x [expr {$x + [dict get $plan width $role] / 2}]
  set label_y [expr {$y + [dict get $plan height $role] / 2}]
  add_label -position [list [plan_um $label_x] [plan_um $label_y]] -anchor center -size 28 \
    "$name $orientation"
}
foreach corridor [dict get $plan corridors] {
  lassign $corridor ax ay bx by
  add_label -position [list [plan_um [expr {($ax + $bx) / 2}]] [plan_um [expr {($ay + $by) / 2}]]] \
    -anchor center -size 16 [format "%.0f um" [plan_um [expr {$bx - $ax}]]]
}
lassign [dict get $plan notch] ax ay bx by
add_label -position [list [plan_um [expr {($ax + $bx) / 2}]] [plan_um [expr {($ay + $by) / 2}]]] \
  -anchor center -size 28 notch
set die [plan_um [[$block getDieArea] dx]]
set die_h [plan_um [[$block getDieArea] dy]]
add_label -position [list [expr {$die / 2}] -40] -anchor center -size 20 $summary

# Picture
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Rows/*" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area [list -20 -80 [expr {$die + 20}] [expr {$die_h + 20}]] -width 2000 $::env(DRAWING)
