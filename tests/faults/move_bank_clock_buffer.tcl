# deliberate test bug: the first SRAM clock buffer that drives a bank SRAM moves two sites
# east on the ECO's final database
read_db build/eco/6_final.odb
set block [ord::get_db_block]

set moved ""
for {set index 0} {[set inst [$block findInst sram_clock_buffer_$index]] ne "NULL"} {incr index} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x128"} { set moved $inst }
  }
  if {$moved ne ""} break
}
if {$moved eq ""} { error "no SRAM clock buffer drives a bank SRAM" }

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 2 * $site_width}] $y
puts "moved [$moved getName] from ($x, $y) by [expr {2 * $site_width}] units east"
write_db build/eco/6_final.odb
