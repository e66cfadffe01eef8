cts-4: far registers on their own leaf buffer (trial, not in the flow)
======================================================================

This trial tried one fix for the clock slew of route-3 on the clock-tree
stage alone. The stage of commit 1382507 was run from eco-2's placed
database with the block below added after the tree is built (before the
clock gates are frozen). Every register more than 25 um from the buffer
that drives its clock net is moved, with the other far registers within
15 um of it, onto a BUFx4 SLVT buffer placed at their centre:

.. code-block:: tcl

   # Long leaves
   # Once routed, registers more than 25 um from their leaf buffer saw up to
   # 94.8 ps of clock slew at TT (27 pins, limit 60). Such registers get a
   # buffer of their own, placed among them, for each group within 15 um.
   set leaf_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
   set split_count 0
   foreach net [$block getNets] {
     if {[$net getSigType] ne "CLOCK"} continue
     set driver ""
     foreach iterm [$net getITerms] {
       if {[$iterm isOutputSignal]} { set driver $iterm }
     }
     if {$driver eq ""} continue
     lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
     set far {}
     foreach iterm [$net getITerms] {
       if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
       lassign [lrange [$iterm getAvgXY] 1 2] x y
       if {abs($x - $driver_x) + abs($y - $driver_y) > 25 * $dbu} { lappend far [list $iterm $x $y] }
     }
     while {[llength $far] > 0} {
       lassign [lindex $far 0] seed seed_x seed_y
       set group {}
       set rest {}
       foreach entry $far {
         lassign $entry iterm x y
         if {abs($x - $seed_x) + abs($y - $seed_y) <= 15 * $dbu} { lappend group $entry } else { lappend rest $entry }
       }
       set far $rest
       set sum_x 0
       set sum_y 0
       foreach entry $group {
         lassign $entry iterm x y
         set sum_x [expr {$sum_x + $x}]
         set sum_y [expr {$sum_y + $y}]
       }
       incr split_count
       set buffer [odb::dbInst_create $block $leaf_buffer clkbuf_split_$split_count]
       set branch [odb::dbNet_create $block clknet_split_$split_count]
       $branch setSigType CLOCK
       [$buffer findITerm A] connect $net
       [$buffer findITerm Y] connect $branch
       foreach entry $group {
         set iterm [lindex $entry 0]
         $iterm disconnect
         $iterm connect $branch
       }
       $buffer setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
       $buffer setPlacementStatus PLACED
     }
   }
   puts "Far register groups on their own clock buffer: $split_count"
   detailed_placement

Both trees were then measured with the own clock-tree check on placement
parasitics, with a 60 ps clock-path slew limit added (``EXTRA_SDC``), so
that the check lists the slow pins. On eco-2's tree the check found the
same worst pin as sign-off's routed figure (``u_core_rst.stage2``):

=============================================  ==============  ==============
figure at SS, placement parasitics             tree of eco-2   trial
=============================================  ==============  ==============
far register groups split off                  none            44
tree pins over 60 ps of slew                   37              13
worst slew (ps)                                102.8           91.2
insertion max (ps)                             358.4           380.5
insertion mean (ps)                            321.6           336.3
skew over all sinks (ps)                       68.7            77.1
setup WNS at SS, hold WNS at FF (ps)           +2.9, +13.6     +2.9, +10.0
=============================================  ==============  ==============

The worst pin of eco-2's tree is a register clock pin, that of the trial
the root buffer's input. The ten worst pins left are buffer inputs (the new
buffers' own inputs at the far end of the old wire, leaf buffers of
``u_cg_slane[0]`` and the SRAM clock buffers), so the split takes the far
registers off the slow wires. But the split is made after the tree is
balanced, so each new buffer adds its delay to the registers that it takes:
the mean arrival rose by 15 ps, the latest by 22 ps and the skew by 8 ps,
where eco-2 already misses the skew by 9.5 ps once routed. So the split is
not taken into the flow alone. The next tree needs the far registers split
before the builder balances the gates, the delay buffers above the late
gates trimmed and the SRAM feed chosen from arrival (see the arrivals by
gate in the route-3 record), and is to be judged routed.
