# Scan chains, stitched by location after global placement

set chain_count 16
set band_height 4.32

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} { lappend inputs $candidate }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order in horizontal bands: west to east, then back
proc serpentine_key {point} {
  lassign $point x y
  set band [expr {int($y / ($::band_height * $::dbu))}]
  list $band [expr {$band % 2 ? -$x : $x}]
}
proc serpentine_compare {a b} {
  lassign [lindex $a 0] band_a x_a
  lassign [lindex $b 0] band_b x_b
  if {$band_a != $band_b} { return [expr {$band_a < $band_b ? -1 : 1}] }
  return [expr {$x_a < $x_b ? -1 : ($x_a > $x_b ? 1 : 0)}]
}
proc serpentine {items} {
  lmap item [lsort -command serpentine_compare $items] { lindex $item 1 }
}

# Scan flops by clock domain and gate group (the net on their clock pins)
# Flops of one gate group stay together, so that neighbours in a chain hang on
# one clock branch and shift hold does not depend on skew between branches.
set members [dict create]
set domain_groups [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set domain [clock_root $clock_pin]
  if {$domain eq ""} { error "scan_stitch: no clock port found behind [$inst getName]" }
  set group [[$clock_pin getNet] getName]
  if {![dict exists $members $group]} { dict lappend domain_groups $domain $group }
  dict lappend members $group $inst
  incr flop_count
}
puts "Scan flops: $flop_count in [dict size $members] gate groups and [dict size $domain_groups] clock domains"
if {$flop_count < $chain_count || ![dict exists $domain_groups core_clk]} {
  error "scan_stitch: too few core_clk scan flops for $chain_count chains"
}

# Order each domain group by group, each group along the serpentine
proc domain_order {groups} {
  set keyed {}
  foreach net $groups {
    set insts [dict get $::members $net]
    set xs 0
    set ys 0
    foreach inst $insts {
      lassign [centre $inst] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set count [llength $insts]
    lappend keyed [list [serpentine_key [list [expr {$xs / $count}] [expr {$ys / $count}]]] $net]
  }
  set order {}
  foreach net [serpentine $keyed] {
    set flops [lmap inst [dict get $::members $net] { list [serpentine_key [centre $inst]] $inst }]
    lappend order {*}[serpentine $flops]
  }
  return $order
}

# Chains start and end on core_clk, which times the scan ports. The other
# domains go inside the first chain, between lockup latches.
set core_order [domain_order [dict get $domain_groups core_clk]]
set others {}
dict for {domain groups} $domain_groups {
  if {$domain ne "core_clk"} { lappend others {*}[domain_order $groups] }
}
set chain_length [expr {int(ceil(double($flop_count) / $chain_count))}]
set split [expr {$chain_length / 2}]
set order [concat [lrange $core_order 0 [expr {$split - 1}]] $others [lrange $core_order $split end]]

# Cut into chains whose lengths differ by one at most
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  lappend chains [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

# The RTL ties the scan outputs low: free each port and remove the logic that
# then drives nothing
proc prune {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} return
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { prune $input }
}

proc scan_out_free {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect

  # The shared tie net can carry the port's name, and the netlist writer would
  # then print the tie as the port itself
  if {[$net getName] eq [$bterm getName]} {
    $net rename "[$bterm getName]_tie"
  }
  prune $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set lockups 0
set report [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  set previous ""
  foreach inst $flops {
    set domain [clock_root [$inst findITerm CLK]]
    if {$previous ne "" && $domain ne [clock_root [$previous findITerm CLK]]} {
      # Lockup latch on the launching clock, open while it is low, holds the
      # bit for half a cycle across the change of domain
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      incr lockups
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "[$latch getName]_Q"]
      [$latch findITerm Q] connect $net
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set previous $inst
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  scan_out_free $scan_out
  $scan_out connect $net

  puts $report "$chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $report

puts "Scan chains: $chain_count, [expr {$flop_count / $chain_count}] to $chain_length flops each, $lockups lockup latches"
