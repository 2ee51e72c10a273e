source flow/common.tcl
open_stage $build_dir/2_2_scan.odb

global_placement -density $place_density -pad_left 1 -pad_right 1

source flow/stitch.tcl

estimate_parasitics -placement
utilization_report 3_1_place
timing_report 3_1_place
write_db $build_dir/3_1_place.odb
