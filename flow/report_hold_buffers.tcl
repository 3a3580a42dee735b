set platform $::env(FLOW_HOME)/platforms/asap7
set build build/rate_est

proc fail {message} {
  puts stderr "report_hold_buffers: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting HOLD_DB $build/6_final.odb]
set spef [setting HOLD_SPEF ""]
set report_file [setting HOLD_REPORT $build/hold_buffers.rpt]
set limit [setting HOLD_BUFFER_LIMIT 2400]
if {![string is digit -strict $limit]} {
  fail "HOLD_BUFFER_LIMIT '$limit' is not a count"
}
foreach file [list $database flow/corners.tcl constraints/func.sdc {*}$spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# design and timing as in the ECO stage
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
if {$spef ne ""} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set parasitics $spef
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# hold buffers, and any other cell that hold repair named
set block [ord::get_db_block]
set buffers {}
set other_named {}
set unnamed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set repaired [regexp {^hold[0-9]+$} [$inst getName]]
  if {[string match HB*xp67_ASAP7_75t_* $master]} {
    lappend buffers $inst
    if {!$repaired} {
      incr unnamed
    }
  } elseif {$repaired} {
    lappend other_named "[$inst getName] ($master)"
  }
}
set count [llength $buffers]
if {$count == 0} {
  fail "no HB*xp67 cells in $database"
}

# endpoint class of a load pin or an output port
proc endpoint_class {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    regexp {^([a-z_]+?)(_in)?(\[|$)} $pin -> group
    if {$group in {we ce}} {
      set group we/ce
    }
    return "SRAM $group"
  }
  switch -glob -- "[$master getName] $pin" {
    "SDF* SI" { return "scan SI" }
    "SDF* SE" { return "scan enable" }
    "SDF* D" - "DFF* D" { return "register D" }
    "ICG* *" { return "clock gate" }
  }
  return other
}

# endpoints in the fan-out of each buffer, through buffers and logic
set cones [dict create]
set endpoints [dict create]
foreach buffer $buffers {
  set output [[$buffer findITerm Y] getNet]
  set frontier [list $output]
  set seen [dict create [$output getName] 1]
  set found {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          set name [$bterm getName]
          lappend found $name
          dict set endpoints $name "output port"
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
          set name "[$inst getName]/[[$iterm getMTerm] getName]"
          lappend found $name
          dict set endpoints $name [endpoint_class $iterm]
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {[$other isOutputSignal] && $other_net ne "NULL" && ![dict exists $seen [$other_net getName]]} {
            dict set seen [$other_net getName] 1
            lappend next $other_net
          }
        }
      }
    }
    set frontier $next
  }
  if {![llength $found]} {
    fail "[$buffer getName] drives no endpoint"
  }
  dict set cones [$buffer getName] [lsort -unique $found]
}

# worst hold path at the fast corner through each endpoint
set pins {}
foreach name [dict keys $endpoints] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "no timing pin for $name"
  }
  lappend pins $pin
  dict set full_names $name [get_full_name $pin]
}
set path_ends [find_timing_paths -path_delay min -corner fast -to $pins -endpoint_path_count 1 \
  -group_path_count [expr {[llength $pins] + 1}]]

# launch clock arrival: the early arrival at the start register's clock pin, or the input delay's reference
proc launch_arrival {path} {
  set start [$path start_path]
  set start_pin [$start pin]
  if {[$start_pin is_top_level_port]} {
    return [$start arrival]
  }
  set clock_pin ""
  set edges [[lindex [$start_pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set clock_pin [$edge from_pin]
    }
  }
  $edges finish
  if {$clock_pin eq ""} {
    fail "no clock to output arc at [get_full_name $start_pin]"
  }
  set earliest ""
  set paths [[lindex [$clock_pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set clock_path [$paths next]
    if {[regexp {^\S+ fast \S+ \S+ \^ \(clock prop\)} [$clock_path tag]]} {
      set arrival [$clock_path arrival]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  $paths finish
  if {$earliest eq ""} {
    fail "no fast corner clock arrival at [get_full_name $clock_pin]"
  }
  return $earliest
}

set timing [dict create]
foreach path_end $path_ends {
  set path [$path_end path]
  set start [$path start_path]
  dict set timing [get_full_name [get_property $path_end endpoint]] [list [$path_end slack] \
    [expr {[launch_arrival $path] * 1e12}] [expr {[[$path_end target_clk_path] arrival] * 1e12}] \
    [[$start pin] is_top_level_port]]
}

# each buffer goes with the endpoint of least hold slack in its fan-out; registers fed from an input
# port and output ports form the port class
set classes [dict create]
set mixed 0
dict for {buffer cone} $cones {
  set worst ""
  set cone_classes {}
  foreach name $cone {
    set full [dict get $full_names $name]
    if {![dict exists $timing $full]} {
      continue
    }
    lappend cone_classes [dict get $endpoints $name]
    set slack [lindex [dict get $timing $full] 0]
    if {$worst eq "" || $slack < $worst_slack} {
      set worst $name
      set worst_slack $slack
    }
  }
  if {$worst eq ""} {
    fail "$buffer reaches no endpoint with a hold check"
  }
  if {[llength [lsort -unique $cone_classes]] > 1} {
    incr mixed
  }
  set class [dict get $endpoints $worst]
  lassign [dict get $timing [dict get $full_names $worst]] slack launch capture from_port
  if {$class eq "output port" || ($class eq "register D" && $from_port)} {
    set class port
  }
  dict lappend classes $class $buffer
  dict set class_endpoints $class $worst [list $launch $capture]
}

proc spread {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set middle [expr {$count % 2 ? [lindex $values [expr {$count / 2}]] :
    ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
  return [format "%.1f / %.1f / %.1f" [lindex $values 0] $middle [lindex $values end]]
}

# table
set channel [open $report_file w]
puts $channel "database $database, parasitics $parasitics"
puts $channel "hold buffers $count (limit $limit), $unnamed not named by hold repair, [llength $other_named] other cells named by it"
foreach name $other_named {
  puts $channel "  $name"
}
puts $channel "$mixed buffers reach endpoints of more than one class and go with the one of least slack"
puts $channel "clock arrivals at the fast corner in ps (min / median / max), on the worst hold path through each endpoint"
puts $channel [format "%-12s %7s %9s %-23s %-23s %-23s" class buffers endpoints launch capture "capture - launch"]
foreach class [lsort [dict keys $classes]] {
  set launches {}
  set captures {}
  set differences {}
  dict for {name arrivals} [dict get $class_endpoints $class] {
    lassign $arrivals launch capture
    lappend launches $launch
    lappend captures $capture
    lappend differences [expr {$capture - $launch}]
  }
  puts $channel [format "%-12s %7d %9d %-23s %-23s %-23s" $class [llength [dict get $classes $class]] \
    [llength $launches] [spread $launches] [spread $captures] [spread $differences]]
}
close $channel
puts [exec cat $report_file]

puts "hold buffers: $count (limit $limit)"
if {$count > $limit} {
  fail "$count hold buffers exceed the limit of $limit"
}
