source flow/common.tcl
set view_dir $build_dir/views
file mkdir $view_dir

# abstract
if {$::env(VIEW) eq "lef"} {
  read_db $build_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/fkh.lef
  exit
}

# timing model, one corner in the session
# The functional constraints leave out the clock port's driving cell here, because the
# model would count it into every arc and the user's own clock driver comes on top.
set corner $::env(VIEW_CORNER)
set ::timing_view 1
open_stage $build_dir/6_final.odb 1 $corner
read_spef $build_dir/6_final.spef
write_timing_model -library_name fkh_[string tolower $corner] -cell_name fkh $view_dir/fkh_[string tolower $corner].lib
