# share of flops behind clock gates, and share of SLVT cells, in a database
# usage: DB=file.odb openroad -exit scripts/cell_shares.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set gated_limit 0.92
set slvt_limit 0.35

# clock source of a pin through buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return open }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return port }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return open }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} { return gate }
    if {![regexp {^(BUF|INV|CKINV|HB)} $name]} { return "logic $name" }
    set input ""
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal]} { set input $term }
    }
    set net [$input getNet]
  }
  return deep
}

set flops 0
set gated 0
set ungated {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} { incr slvt }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
    incr flops
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq "gate"} {
      incr gated
    } else {
      lappend ungated "[$inst getName] $source"
    }
  }
}
if {$flops == 0 || $cells == 0} { error "no flops or no cells in $::env(DB)" }

set gated_share [expr {double($gated) / $flops}]
set slvt_share [expr {double($slvt) / $cells}]
puts [format "flops %d gated %d share %.4f (at least %.2f)" $flops $gated $gated_share $gated_limit]
puts [format "cells %d slvt %d share %.4f (at most %.2f)" $cells $slvt $slvt_share $slvt_limit]
set report [open [file rootname $::env(DB)]_ungated.txt w]
puts $report [join $ungated "\n"]
close $report
set failed 0
if {$gated_share < $gated_limit} { puts "FAIL gated-flop share"; set failed 1 } else { puts "PASS gated-flop share" }
if {$slvt_share > $slvt_limit} { puts "FAIL SLVT share"; set failed 1 } else { puts "PASS SLVT share" }
exit $failed
