source flow/settings.tcl

read_lef $tech_lef
read_lef $::env(LEF)
set master [[ord::get_db] findMaster fkh]
if {$master eq "NULL"} { error "$::env(LEF) holds no macro fkh" }

set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(DB)
set block [[$reference getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc boxes {shapes} {
  set found {}
  foreach box $shapes {
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

# size
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "size [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy]"
}

# pins, shape for shape
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "no pin $name"
    continue
  }
  incr pins
  set expected {}
  foreach pin [$bterm getBPins] { lappend expected {*}[boxes [$pin getBoxes]] }
  set written {}
  foreach pin [$mterm getMPins] { lappend written {*}[boxes [$pin getGeometry]] }
  if {[lsort $expected] ne [lsort $written]} { fail "pin $name differs from the database" }
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[lsort -unique [lmap box $written { lindex $box 0 }]] ne "M9"} { fail "supply pin $name not on M9 alone" }
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  fail "[llength [$master getMTerms]] pins against [llength [$block getBTerms]] ports"
}

# obstructions
# Each signal layer must be blocked across the whole width and to within 1 um of
# the north and south edges.
set allowance $dbu
set covered [dict create]
foreach box [boxes [$master getObstructions]] {
  lassign $box layer x0 y0 x1 y1
  if {$x0 <= 0 && $x1 >= [$die dx] && $y0 <= $allowance && $y1 >= [$die dy] - $allowance} { dict set covered $layer 1 }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $covered $layer]} { fail "$layer not blocked over the block" }
}
foreach box [boxes [$master getObstructions]] {
  if {[lindex $box 0] eq "M9"} { fail "an obstruction on M9 covers the supply pins" }
}

if {[llength $failures]} { error "[llength $failures] faults in $::env(LEF)" }
puts [format "PASS %s: %.3f x %.3f um, %d pins as in the database, M1 to M7 blocked, supply pins on M9" \
  $::env(LEF) [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $pins]
