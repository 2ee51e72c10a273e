source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
read_timing_libraries
read_verilog $build_dir/1_synth.v
link_design fkh
read_constraints

# outline
# The core is sized for the routed netlist: the synthesized cells with their scan flops and
# temporary scan ties, grown by cell_growth for buffers, the clock tree and taps, plus the macros.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set scan_growth [dict create]
foreach {plain scan} $scan_masters {
  set tie [$db findMaster [lindex $tie_low_cell 0]]
  dict set scan_growth $plain [expr {[master_area [$db findMaster $scan]] - [master_area [$db findMaster $plain]] + [master_area $tie]}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[dict exists $scan_growth [$master getName]]} {
    set cell_area [expr {$cell_area + [dict get $scan_growth [$master getName]]}]
  }
}
if {[llength $core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area * $cell_growth + $macro_area) / $core_utilization}]
  set core_width [expr {$macro_grid_x * ceil(sqrt($core_area * $core_aspect) / $macro_grid_x)}]
  set core_height [expr {$macro_grid_y * ceil($core_width / $core_aspect / $macro_grid_y)}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set report [open $report_dir/2_1_floorplan_outline.txt w]
puts $report [format "scan_cell_area_um2  %.1f" $cell_area]
puts $report [format "macro_area_um2      %.1f" $macro_area]
puts $report [format "cell_growth         %.2f" $cell_growth]
puts $report [format "core_um             %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um              %.3f x %.3f" $die_width $die_height]
close $report

initialize_floorplan -site $place_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

source flow/macros.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

source flow/pins.tcl
source flow/pdn.tcl

utilization_report 2_1_floorplan
timing_report 2_1_floorplan
write_db $build_dir/2_1_floorplan.odb
