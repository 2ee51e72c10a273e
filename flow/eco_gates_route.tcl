# Release 1.2 ECO, second step: detailed route of the nets that the gate edit touched
# The first step destroyed the wires of every net whose pins changed; the rest of release 1.1's
# routing stays as it was. Pins that a try of this step named as lacking access (DRT-1231,
# scripts/eco_route.sh) have their nets' wires destroyed as well, and the route runs again.
#
# Release 1.1's final database, read back without its fill, already shows the router 216
# markers (63 metal spacing on M1 and 153 on M2, between clock nets near clock gate outputs and
# the supply rails), on nets that the ECO leaves alone; run r15's GDS passed sign-off's DRC deck
# with them. Each router pass walks the whole die in about 13 minutes. On run r15's database
# the passes left 245, 230, 226 and 1 markers: the fourth cleared those of the start as well,
# and stopped one short, on a clock net beside a rail. So the route runs until no marker is
# left, as the flow's routes do, or at most 12 passes; any marker left must be among those that
# the router reports on the start database (flow/eco_base_markers.tcl). The database is written
# either way, for a look at what is left.
source flow/common.tcl
read_db $build_dir/5_1_gates.odb
set block [ord::get_db_block]

set access_file $report_dir/5_3_eco_gates_access.txt
if {[file exists $access_file]} {
  set file [open $access_file]
  foreach pin [split [string trim [read $file]] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "no instance for pin $pin" }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  close $file
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set eco_route_passes 12
detailed_route -output_drc $report_dir/5_2_gates_drc.rpt -droute_end_iter [expr {$eco_route_passes - 1}] -verbose 1

# markers as (type, layer, sources, box); the start database's own are allowed
proc read_markers {path} {
  set markers {}
  set file [open $path]
  set type ""
  set sources ""
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources ""
    } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
    } elseif {[regexp {^bbox = (.*) on Layer (\S+)$} $line -> box layer]} {
      lappend markers [list $type $layer [lsort $sources] $box]
    }
  }
  close $file
  return $markers
}
set base [dict create]
foreach marker [read_markers $report_dir/5_0_base_drc.rpt] { dict set base $marker 1 }
set left [read_markers $report_dir/5_2_gates_drc.rpt]
set new {}
foreach marker $left { if {![dict exists $base $marker]} { lappend new $marker } }
set report [open $report_dir/5_2_gates_summary.txt w]
puts $report "router_pass_limit      $eco_route_passes"
puts $report "start_markers          [dict size $base]"
puts $report "markers_left           [llength $left]"
puts $report "markers_not_at_start   [llength $new]"
foreach marker $new { puts $report "  $marker" }
close $report
write_db $build_dir/5_2_gates.odb
if {[llength $new]} { error "eco: [llength $new] router markers that the start database does not have" }
