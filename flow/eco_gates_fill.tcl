# Release 1.2 ECO, third step: filler cells into the gaps, as in the flow's fill stage
# The first step took release 1.1's fill out so that the new cells could be placed; the gaps
# are filled again with the same masters in every flavour.
source flow/common.tcl
read_db $build_dir/5_2_gates.odb
set fillers {}
foreach master $fill_masters {
  foreach flavor {L R SL} { lappend fillers [regsub {_[A-Z]+$} $master _$flavor] }
}
filler_placement $fillers
global_connect
check_placement
write_db $build_dir/5_4_fill.odb
