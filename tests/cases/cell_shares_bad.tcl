# a database that must fail the cell share check: 40% of the cells swapped to SLVT
# and every tenth flop clocked straight from the clock port
read_db $::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
set count 0
set flop 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flop
    if {$flop % 10 == 0} {
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect $clock_net
    }
  }
  if {[regexp {^(.*)_(L|R)$} $name -> base]} {
    incr count
    if {$count % 5 < 2} {
      set slvt [$db findMaster ${base}_SL]
      if {$slvt ne "NULL"} { $inst swapMaster $slvt }
    }
  }
}
write_db $::env(BAD_DB)
