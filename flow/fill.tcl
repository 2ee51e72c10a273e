source flow/common.tcl
read_db $build_dir/5_3_vt.odb

# Fill goes in after routing, so only filler cells are used. Decap cells carry metal that
# can break spacing to the routed wires. The placer fills a gap with the threshold flavour of
# its row's implant, so the fillers are given in every flavour.
set fillers {}
foreach master $fill_masters {
  foreach flavor {L R SL} { lappend fillers [regsub {_[A-Z]+$} $master _$flavor] }
}
filler_placement $fillers
global_connect
check_placement
write_db $build_dir/5_4_fill.odb
