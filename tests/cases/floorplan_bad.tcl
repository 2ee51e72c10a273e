set build_dir $::env(BUILD_DIR)
read_db $build_dir/3_1_place.odb
set block [ord::get_db_block]

# second bank turned
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend banks [list [$inst getName] $inst] }
}
set bank [lindex [lsort -dictionary -index 0 $banks] 1 1]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setPlacementStatus FIRM

# first two descriptor pins swapped
proc pin_of {name} { return [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] }
proc pin_box {name} { return [lindex [[pin_of $name] getBoxes] 0] }
set first [pin_box {desc_data[0]}]
set second [pin_box {desc_data[1]}]
set layer [$first getTechLayer]
set first_box [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]]
set second_box [list [$second xMin] [$second yMin] [$second xMax] [$second yMax]]
odb::dbBox_destroy $first
odb::dbBox_destroy $second
odb::dbBox_create [pin_of {desc_data[0]}] $layer {*}$second_box
odb::dbBox_create [pin_of {desc_data[1]}] $layer {*}$first_box

# clk near the west end
set clock [pin_box clk]
set clock_box [list [$clock xMin] [$clock yMin] [$clock xMax] [$clock yMax]]
odb::dbBox_destroy $clock
set shift [expr {[lindex $clock_box 0] - 2000}]
odb::dbBox_create [pin_of clk] $layer [expr {[lindex $clock_box 0] - $shift}] [lindex $clock_box 1] \
  [expr {[lindex $clock_box 2] - $shift}] [lindex $clock_box 3]

# one scan enable cut
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] disconnect
    break
  }
}

write_db $build_dir/floorplan_bad.odb
