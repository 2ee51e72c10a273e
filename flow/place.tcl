source flow/common.tcl
open_stage $build_dir/2_2_scan.odb

global_placement -density $place_density -pad_left 1 -pad_right 1

source flow/stitch.tcl

# The scan enable tree is built once the sinks are placed and before repair, which then finds
# it clean and leaves it alone.
source flow/scan_enable.tcl

estimate_parasitics -placement
utilization_report 3_1_place
timing_report 3_1_place
write_db $build_dir/3_1_place.odb
