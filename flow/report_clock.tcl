# registers within one stage of a port, found through combinational cells
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || $name in {clk scan_en}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set frontier [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$bterm getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          if {[string match SDFH* [$master getName]]} {
            dict set found [string map {\\ ""} [$inst getName]] 1
            continue
          }
          if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
          }
          foreach other [$inst getITerms] {
            set wanted [expr {[$bterm getIoType] eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
            set other_net [$other getNet]
            if {$wanted && $other_net ne "NULL" && ![dict exists $seen [$other_net getName]]} {
              dict set seen [$other_net getName] 1
              lappend next $other_net
            }
          }
        }
      }
      set frontier $next
    }
  }
  return $found
}

# insertion delay and skew at every corner, for all registers and for the port registers against the mean
proc report_clock_tree {file} {
  set period [expr {[[sta::find_clock clk] period] * 1e12}]
  set window [expr {max(0.05 * $period, 30.0)}]
  set ports [port_registers]
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set inst [string map {\\ ""} [file dirname [sta::get_full_name $pin]]]
    dict for {corner seconds} $corners {
      dict lappend times "$corner all" [expr {$seconds * 1e12}]
      if {[dict exists $ports $inst]} {
        dict lappend times "$corner port" [expr {$seconds * 1e12}]
      }
    }
  }
  set channel [open $file w]
  puts $channel [format "window around the mean %.1f ps, %d port registers" $window [dict size $ports]]
  puts $channel [format "%-6s %-9s %7s %8s %8s %8s %8s %10s %8s" corner registers count min mean max skew "from mean" outside]
  foreach corner [lsort -unique [lmap key [dict keys $times] {lindex $key 0}]] {
    set all [dict get $times "$corner all"]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    foreach group {all port} {
      if {![dict exists $times "$corner $group"]} {
        continue
      }
      set values [dict get $times "$corner $group"]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set own_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set offset [expr {max($high - $mean, $mean - $low)}]
      set outside 0
      foreach value $values {
        if {abs($value - $mean) > $window} {
          incr outside
        }
      }
      puts $channel [format "%-6s %-9s %7d %8.1f %8.1f %8.1f %8.1f %10.1f %8d" $corner $group [llength $values] \
        $low $own_mean $high [expr {$high - $low}] $offset $outside]
    }
  }
  close $channel
  puts [exec cat $file]
}
