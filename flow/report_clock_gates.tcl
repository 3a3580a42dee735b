set platform $::env(FLOW_HOME)/platforms/asap7
set build build/rate_est

proc fail {message} {
  puts stderr "report_clock_gates: $message"
  exit 1
}

set database [expr {[info exists ::env(GATE_DB)] ? $::env(GATE_DB) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(GATE_SPEF)] ? $::env(GATE_SPEF) : "$build/6_final.spef"}]
set mode [expr {[info exists ::env(GATE_MODE)] ? $::env(GATE_MODE) : "func"}]
set report_file [expr {[info exists ::env(GATE_REPORT)] ? $::env(GATE_REPORT) : "$build/clock_gates_$mode.rpt"}]
foreach file [list $database $spef flow/corners.tcl constraints/$mode.sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

read_db $database
source flow/corners.tcl
read_spef -corner slow $spef
read_spef -corner fast $spef

# enable setup at SS and hold at FF of every clock gate, in one mode a session as sign-off reads it
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set channel [open $report_file w]
puts $channel "database $database, parasitics $spef"
puts $channel [format "%-6s %-34s %12s %12s" mode gate "setup SS" "hold FF"]
set worst {}
set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
  fail "no clock gate cells in $database"
}
foreach gate $gates {
  set pin [get_pins -of_objects $gate -filter "name == ENA"]
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
  if {$setup eq "" || $hold eq ""} {
    fail "no timed path to [get_full_name $pin] in $mode"
  }
  puts $channel [format "%-6s %-34s %9.1f ps %9.1f ps" $mode [get_full_name $gate] $setup $hold]
  lappend worst [list $mode [get_full_name $gate] $setup $hold]
}
close $channel
set setups [lmap entry $worst {lindex $entry 2}]
set holds [lmap entry $worst {lindex $entry 3}]
puts [format "clock gates in $mode: %d, enable setup at least %.1f ps (SS), hold at least %.1f ps (FF)" \
  [llength $worst] [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$holds]]
