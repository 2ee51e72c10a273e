source flow/settings.tcl
set_thread_count $::env(NUM_THREADS)
set build_dir $::env(BUILD_DIR)
set view_dir $::env(VIEW_DIR)

# abstract
if {$::env(VIEW) eq "lef"} {
  read_db $build_dir/6_final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]

  # pin strips
  # Each edge that carries signal pins on a layer keeps a strip as deep as its pins free of
  # obstruction on that layer, so the chip's wires reach the pins from outside.
  set strips [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set edges [dict create south [$box yMax] north [expr {[$die yMax] - [$box yMin]}] \
          west [$box xMax] east [expr {[$die xMax] - [$box xMin]}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
        set depth [dict get $edges $edge]
        if {![dict exists $strips $layer $edge] || [dict get $strips $layer $edge] < $depth} {
          dict set strips $layer $edge $depth
        }
      }
    }
  }

  # obstructions
  # Every routing layer up to M8 is blocked over the whole block: M1 to M7 carry its signals
  # and M8 its own supply straps. M9 holds only the supply pins.
  set obstruction "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    set box [dict create south 0 north 0 west 0 east 0]
    if {[dict exists $strips $layer]} { set box [dict merge $box [dict get $strips $layer]] }
    append obstruction "    LAYER $layer ;\n"
    append obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
      [expr {[dict get $box west] / double($dbu)}] [expr {[dict get $box south] / double($dbu)}] \
      [expr {$width - [dict get $box east] / double($dbu)}] [expr {$height - [dict get $box north] / double($dbu)}]]
  }
  append obstruction "  END\n"

  # write_abstract_lef bloats each occupied layer to the bounding box of its shapes, over the
  # pins as well, so its obstructions are replaced.
  write_abstract_lef -bloat_occupied_layers $view_dir/fkh_abstract.lef
  set file [open $view_dir/fkh_abstract.lef]
  set text [read $file]
  close $file
  if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text]} {
    error "write_abstract_lef wrote no obstruction section"
  }
  set file [open $view_dir/fkh.lef w]
  puts -nonewline $file $text
  close $file
  file delete $view_dir/fkh_abstract.lef
  exit
}

# timing model, one corner in the session
# The constraints are the functional ones without a driving cell on the clock port.
set corner $::env(VIEW_CORNER)
set name fkh_[string tolower $corner]
foreach file [concat [kit_liberty $corner] [sram_liberty]] { read_liberty $file }
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
read_spef $::env(SPEF)
set file [open $::env(ARRIVAL_FILE) w]
puts $file [format "%.1f" [mean_clock_arrival core_clk]]
close $file
write_timing_model -library_name $name -cell_name fkh $view_dir/$name.lib
