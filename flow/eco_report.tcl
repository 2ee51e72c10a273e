source flow/common.tcl
source flow/eco_mode.tcl
set mode $::env(ECO_MODE)
open_mode $build_dir/5_3_eco.odb $mode

extract_routed_parasitics $build_dir/5_3_eco_${mode}_after.spef
read_corner_parasitics $build_dir/5_3_eco_${mode}_after.spef
modal_reports 5_3_eco_${mode}_after
