source flow/common.tcl
source flow/eco_mode.tcl
open_corners $build_dir/$eco_input
extract_routed_parasitics $build_dir/$eco_stage.spef
