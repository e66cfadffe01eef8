# Share of flip-flops behind a clock gate, from a database (ODB)
# Usage: ODB=build/flow/place.odb [MIN_PCT=90] openroad -no_init -exit scripts/checks/gated_flops.tcl

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL gated_flops: no database (set ODB)"
  exit 1
}
set min_pct [expr {[info exists ::env(MIN_PCT)] ? $::env(MIN_PCT) : 90}]
read_db $::env(ODB)
set block [ord::get_db_block]

# Walk from a clock pin up through buffers and inverters to its source
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "open" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] > 0} { return "port" }
      return "open"
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} { return "gate" }
    if {![regexp {^(BUF|INV|HB)} $name]} { return "logic:$name" }
    set net ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet]; break }
    }
    if {$net eq ""} { return "open" }
  }
  return "deep"
}

set flops 0
set gated 0
set ungated {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} continue
  incr flops
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK CLKN}} { set clock_pin $iterm; break }
  }
  if {$clock_pin eq ""} {
    puts "FAIL gated_flops: [$inst getName] has no clock pin"
    exit 1
  }
  set source [clock_source $clock_pin]
  if {$source eq "gate"} {
    incr gated
  } else {
    lappend ungated "[$inst getName] ($source)"
  }
}
if {$flops == 0} {
  puts "FAIL gated_flops: no flip-flops found"
  exit 1
}

set pct [expr {100.0 * $gated / $flops}]
puts [format "gated_flops: %d of %d flip-flops behind a clock gate (%.1f%%, limit %s%%)" $gated $flops $pct $min_pct]
foreach line [lrange [lsort $ungated] 0 19] { puts "  ungated $line" }
if {$pct < $min_pct} {
  puts "FAIL gated_flops"
  exit 1
}
puts "PASS gated_flops"
