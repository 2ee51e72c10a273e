source flow/common.tcl
read_db $build_dir/5_2_route.odb

# Fill goes in after routing, so only filler cells are used. Decap cells carry metal that
# can break spacing to the routed wires.
filler_placement $fill_masters
global_connect
check_placement
write_db $build_dir/5_3_fill.odb
