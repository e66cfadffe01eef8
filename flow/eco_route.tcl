# Routing of changed nets only, for both ECO stages

# A step in a session of its own, stopped with its first error line
proc run_step {label log args} {
  puts "ECO step: $label"
  if {[catch {exec {*}$args > $log 2>@1}]} {
    set stream [open $log]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    set message [lsearch -inline -regexp $lines {^ECO error|ERROR}]
    if {$message eq ""} { set message "$label failed, see $log" }
    if {![string match "ECO error:*" $message]} { set message "ECO error: $label: [string trim $message]" }
    puts $message
    exit 1
  }
}

# Route, splice and check
# The scratch folder holds patched.def, held.def and changed_nets.txt. A
# round whose spliced result has router markers on changed nets is routed
# again with keepouts over those markers, up to three rounds. The number
# of rounds taken is returned, and 0 if markers are left after the last.
proc route_changed_nets {flow_dir out_dir threads} {
  set scratch $out_dir/scratch
  set stream [open $scratch/changed_nets.txt]
  set changed_count [llength [split [string trim [read $stream]] "\n"]]
  close $stream
  file delete $scratch/keepouts.txt
  set rounds 3
  for {set round 1} {$round <= $rounds} {incr round} {
    run_step routing $scratch/route_$round.log env OUT=$out_dir THREADS=$threads ECO_STEP=route \
      openroad -no_init -no_splash -exit $flow_dir/eco_metal_route.tcl
    run_step splice $scratch/splice_$round.log env OUT=$out_dir python3 $flow_dir/eco_metal.py splice
    if {$changed_count == 0} {
      close [open $scratch/check.txt w]
      return $round
    }
    run_step check $scratch/check_$round.log env OUT=$out_dir THREADS=$threads ECO_STEP=check \
      openroad -no_init -no_splash -exit $flow_dir/eco_metal_route.tcl
    set stream [open $scratch/check.txt]
    set markers [string trim [read $stream]]
    close $stream
    set marker_count [expr {$markers eq "" ? 0 : [llength [split $markers "\n"]]}]
    puts "ECO round $round: $marker_count router markers on changed nets"
    if {$marker_count == 0} { return $round }
    if {$round == $rounds} {
      puts "ECO: $marker_count router markers on changed nets after $rounds rounds, see $scratch/check.txt"
      return 0
    }
    set stream [open $scratch/keepouts.txt a]
    puts $stream $markers
    close $stream
  }
}

# Database from the spliced DEF
# A DEF carries no dont_touch flags, so they are set again from the list
# that the hold step wrote.
proc load_spliced {scratch} {
  read_def $scratch/spliced.def
  set block [ord::get_db_block]
  set stream [open $scratch/dont_touch.txt]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {![regexp {^(\S+) (.*)$} $line -> kind name]} continue
    if {$kind eq "inst"} {
      [$block findInst $name] setDoNotTouch 1
    } elseif {$kind eq "net"} {
      [$block findNet $name] setDoNotTouch 1
    }
  }
  close $stream
}
