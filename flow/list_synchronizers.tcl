# Synchronizer instances for the scan swap, which must leave their flops alone
# Runs as the canonicalize hook, while the hierarchy is still there.

proc instance_paths {module top} {
  if {$module eq $top} { return [list ""] }
  set paths {}
  foreach entry [split [string trim [tee -q -s result.string select -list t:$module]] \n] {
    set parent [string range $entry 0 [expr {[string last / $entry] - 1}]]
    set instance [string range $entry [expr {[string last / $entry] + 1}] end]
    foreach prefix [instance_paths $parent $top] {
      lappend paths [expr {$prefix eq "" ? $instance : "$prefix.$instance"}]
    }
  }
  return $paths
}

set top $::env(DESIGN_NAME)
set found {}
foreach module [split [tee -q -s result.string select -list-mod =*] \n] {
  # Plain, parameterized (Yosys) or per-instance (slang) module names
  if {![regexp {^(\$paramod\\)?(sync_2ff|reset_sync)(\\|\$|$)} $module]} continue
  foreach path [instance_paths $module $top] { lappend found $path }
}

if {![llength $found]} { error "no sync_2ff or reset_sync instance under $top" }
set out [open $::env(RESULTS_DIR)/synchronizers.txt w]
puts $out [join [lsort $found] \n]
close $out
puts "Synchronizer instances: [llength $found]"
