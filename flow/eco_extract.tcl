source flow/common.tcl
source flow/eco_mode.tcl
open_corners $build_dir/5_2_route.odb
extract_routed_parasitics $build_dir/5_3_eco.spef
