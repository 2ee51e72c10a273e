source flow/common.tcl
open_stage $build_dir/5_4_fill.odb 1
global_connect

# nets named like an instance
# A SPEF node of such a net (NAME:N) reads as a pin of the instance, so its parasitics are lost.
# The scan enable tree of run r08 named its nets after their buffers, which left 9,653 nets
# unannotated in the SPEF view. Such nets get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] eq "NULL"} continue
  $net rename [$net getName]_net
  incr renamed
}
puts "final: $renamed nets renamed"

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_masters [$master getName] }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/6_final.v

# parasitics at max RC
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef

utilization_report 6_final
timing_report 6_final
hold_report 6_final
report_clock_skew -digits 1 > $report_dir/6_final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.txt
