set build build/rate_est
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set work [file dirname $views]/[file tail $views]_check
set platform $::env(FLOW_HOME)/platforms/asap7
set cells $platform/lib/NLDM
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 2}]
set checks [expr {[info exists ::env(VIEW_CHECKS)] ? $::env(VIEW_CHECKS) : "lef liberty sdc timing"}]

# the kit's cell libraries of a corner, as the routed block is timed
proc block_libraries {process} {
  set found {}
  foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_${process}_nldm_211120 INVBUF_${vt}_${process}_nldm_220122 OA_${vt}_${process}_nldm_211120 SIMPLE_${vt}_${process}_nldm_211120] {
      lappend found $::cells/asap7sc7p5t_$name.lib.gz
    }
    lappend found $::cells/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  return $found
}

# timing session of the routed block or of one Liberty view as a one-cell design, started by the check below:
# it writes the reference register's clock arrival and the worst slacks and the load of every port
if {[info exists ::env(PORT_SLACKS)]} {
  lassign $::env(PORT_SLACKS) design mode corner condition output
  set process [dict get {slow SS fast FF} $corner]
  if {$design eq "block"} {
    read_db $build/6_final.odb
    foreach library [block_libraries $process] {
      read_liberty $library
    }
  } else {
    # a kit library first, so that the SDC is read in ps and fF
    read_liberty $cells/asap7sc7p5t_INVBUF_LVT_${process}_nldm_220122.lib.gz
  }
  read_liberty $cells/fakeram7_256x32.lib
  read_liberty $cells/fakeram7_128x64.lib
  if {$design eq "block"} {
    read_spef $build/6_final.spef
  } else {
    # the late view for late paths and setup, the early view for early paths and hold
    lassign $design late_view early_view
    read_liberty -max $late_view
    read_liberty -min $early_view
    read_verilog $work/rate_est_top.v
    link_design rate_est_top
  }

  # ideal input drivers, as the views are written, except for the block under its SDC in full as sign-off reads it;
  # the model is timed under the constraints handed off with it
  if {$condition ne "full"} {
    proc set_driving_cell {args} {}
  }

  # the nominal timing skips the derates while the SDC is read: write_timing_model writes nominal arcs, and a derate
  # changed after the first timing update releases the case analysis on scan_en
  if {$condition in {nominal unloaded}} {
    proc set_timing_derate {args} {}
  }
  # the block unloaded: without the SDC's output loads, as the views are written
  if {$condition eq "unloaded"} {
    proc set_load {args} {}
  }
  set ::clock_tree_built 1
  read_sdc [expr {$design eq "block" ? "constraints/$mode.sdc" : "[file rootname $late_view].sdc"}]

  # port budgets count from a register at the mean clock arrival in the block; the model's SDC has them
  # moved to the clk pin already
  set reference ""
  set late 0.0
  set early 0.0
  if {$design eq "block"} {
    set reference [lindex [at_mean_arrival clk] 3]
  }
  if {$reference ne ""} {
    set late [get_property $reference arrival_max_rise]
    set early [get_property $reference arrival_min_rise]
  }
  set channel [open $output w]
  puts $channel [list reference $late $early [expr {$reference eq "" ? "none" : [get_full_name $reference]}]]
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction in {input output}} {
      set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
      # in the block, an output's wire delay from its driver to the port, the larger of late and early and of
      # rise and fall: the model's tables lump the port net at its driver and leave this delay out
      set wire 0.0
      if {$design eq "block" && $direction eq "output"} {
        set wire NA
        set pin [sta::get_port_pin $port]
        set net [get_nets -quiet [get_full_name $port]]
        set drivers [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
        if {[llength $drivers] == 1} {
          set wire 0.0
          foreach arrival {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
            set wire [expr {max($wire, [get_property $pin $arrival] - [get_property $drivers $arrival])}]
          }
        }
      }
      puts $channel [list [get_full_name $port] $direction [get_property $port slack_max] [get_property $port slack_min] $load $wire]
    }
  }
  close $channel
  exit
}

file mkdir $work
set failures 0
set results {}
proc judge {ok message} {
  set line [expr {$ok ? "pass: $message" : "FAIL: $message"}]
  puts $line
  lappend ::results $line
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc sample {names} {
  return [join [lrange $names 0 4] " "][expr {[llength $names] > 5 ? " ..." : ""}]
}

# netlist ports
set ports {}
set bits {}
set channel [open $views/rate_est.v]
set inside 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*module\s+rate_est\M} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);} $line -> direction msb lsb names]} {
    foreach name [split $names ", "] {
      if {$name eq ""} {
        continue
      }
      if {$msb eq ""} {
        dict set ports $name [list $direction {} {}]
        dict set bits $name $direction
      } else {
        dict set ports $name [list $direction $msb $lsb]
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set bits "$name\[$bit\]" $direction
        }
      }
    }
  } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $channel
judge [expr {[dict size $ports] > 0 && [dict exists $ports clk]}] \
  "netlist rate_est.v: [dict size $ports] ports, [dict size $bits] bits, clk among them"

# which edge each port leaves by
set side {}
set channel [open flow/pin_order.txt]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*(#|$)} $line]} {
    lassign $line edge port width
    for {set bit 0} {$bit < $width} {incr bit} {
      dict set side [expr {$width == 1 ? $port : "$port\[$bit\]"}] $edge
    }
  }
}
close $channel

# inputs that a mode holds by case analysis have no arcs in its view
proc held_inputs {mode {path ""}} {
  set held {}
  set channel [open [expr {$path eq "" ? "constraints/$mode.sdc" : $path}]]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> patterns]} {
      foreach pattern $patterns {
        foreach bit [dict keys $::bits] {
          if {[string match $pattern $bit]} {
            lappend held $bit
          }
        }
      }
    }
  }
  close $channel
  return $held
}

# the routed database gives the track grid and the pins as placed
read_db $build/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

if {"lef" in $checks} {
  read_lef -library $views/rate_est.lef
  set master [[ord::get_db] findMaster rate_est]
  judge [expr {$master ne "NULL"}] "rate_est.lef holds the macro rate_est"
}
if {"lef" in $checks && $master ne "NULL"} {
  set width [$master getWidth]
  set height [$master getHeight]
  judge [expr {[$master getType] eq "BLOCK" && $width == 150174 && $height == 225261}] \
    "LEF macro [$master getType] of [microns $width] x [microns $height] um (frozen die 150.174 x 225.261)"

  # pins against the netlist
  set missing {}
  set extra {}
  set turned {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies $mterm
    } elseif {![dict exists $bits $name]} {
      lappend extra $name
    } elseif {[string toupper [dict get $bits $name]] ne [$mterm getIoType]} {
      lappend turned "$name [$mterm getIoType]"
    }
  }
  dict for {name direction} $bits {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
      lappend missing $name
    }
  }
  judge [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] \
    "LEF signal pins: [expr {[dict size $bits] - [llength $missing]}] of [dict size $bits] netlist ports\
     ([llength $missing] missing[expr {[llength $missing] ? ": [sample $missing]" : ""}],\
     [llength $extra] not in the netlist[expr {[llength $extra] ? ": [sample $extra]" : ""}],\
     [llength $turned] with another direction[expr {[llength $turned] ? ": [sample $turned]" : ""}])"

  # pin shapes against the routed database, and against the edges and tracks of the plan
  array set tracks {}
  foreach layer {M4 M6} {
    foreach y [[$block findTrackGrid [$tech findLayer $layer]] getGridY] {
      set tracks($layer,$y) 1
    }
  }
  foreach x [[$block findTrackGrid [$tech findLayer M5]] getGridX] {
    set tracks(M5,$x) 1
  }
  set moved {}
  set off {}
  set edge {west 0 north 0 none 0}
  dict for {name direction} $bits {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      continue
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set placed {}
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[lsort $shapes] ne [lsort $placed]} {
      lappend moved $name
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set where [expr {[dict exists $side $name] ? [dict get $side $name] : "none"}]
    set ok 0
    if {$where eq "west"} {
      set ok [expr {[llength $shapes] == 1 && $layer in {M4 M6} && $x0 == 0
                    && ($y0 + $y1) % 2 == 0 && [info exists tracks($layer,[expr {($y0 + $y1) / 2}])]}]
    } elseif {$where eq "north"} {
      set ok [expr {[llength $shapes] == 1 && $layer eq "M5" && $y1 == $height
                    && ($x0 + $x1) % 2 == 0 && [info exists tracks($layer,[expr {($x0 + $x1) / 2}])]}]
    }
    dict incr edge $where
    if {!$ok} {
      lappend off "$name $layer [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]"
    }
  }
  judge [expr {![llength $moved]}] \
    "LEF pin shapes equal the routed database's ([llength $moved] differ[expr {[llength $moved] ? ": [sample $moved]" : ""}])"
  judge [expr {![llength $off]}] \
    "[dict get $edge west] west pins on M4 or M6 at the west edge and [dict get $edge north] north pins on M5 at the north edge,\
     centres on the routed database's tracks of their layer ([llength $off] off[expr {[llength $off] ? ": [sample $off]" : ""}])"

  # supplies on M9 only
  set found {}
  foreach mterm $supplies {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    lappend found "[$mterm getName] [$mterm getSigType] [lsort -unique $layers]"
  }
  judge [expr {[lsort $found] eq {{VDD POWER M9} {VSS GROUND M9}}}] "LEF supply pins: [join [lsort $found] {, }] (VDD and VSS on M9)"

  # obstructions: every layer's rectangles must cover the outline, checked on the grid of their edges
  set open {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set boxes {}
    set xs [list 0 $width]
    set ys [list 0 $height]
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend xs [expr {max(0, min($width, [$box xMin]))}] [expr {max(0, min($width, [$box xMax]))}]
        lappend ys [expr {max(0, min($height, [$box yMin]))}] [expr {max(0, min($height, [$box yMax]))}]
      }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set covered 1
    for {set i 1} {$i < [llength $xs] && $covered} {incr i} {
      set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
      for {set j 1} {$j < [llength $ys] && $covered} {incr j} {
        set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
        set covered 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set covered 1
            break
          }
        }
      }
    }
    if {!$covered} {
      lappend open $layer
    }
  }
  judge [expr {![llength $open]}] \
    "LEF obstructions cover the outline on M1 to M7[expr {[llength $open] ? ", except on [join $open { }]" : ""}]"
}

# Liberty reader: groups, simple and complex attributes, one a line, as write_timing_model writes them;
# any other line is counted as unread
proc read_view {path {header_only 0}} {
  array set view {unread 0}
  set stack {}
  set pin ""
  set pg_pin ""
  set bus ""
  set type ""
  set arc ""
  set table ""
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set comment 0
  while {[gets $channel line] >= 0} {
    # comments: a generator's note before the library group
    if {$comment || [regexp {^\s*/\*} $line]} {
      set comment [expr {![regexp {\*/\s*$} $line]}]
      continue
    }
    if {[regexp {^\s*$} $line]} {
      continue
    }
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$} $line -> group name]} {
      if {$header_only && $group eq "cell"} {
        break
      }
      switch $group {
        pg_pin { set pg_pin $name; lappend view(pg_pins) $name }
        pin { set pin $name; lappend view(pins) $name }
        bus { set bus $name; lappend view(buses) $name }
        type { set type $name }
        timing { set arc [dict create timing_type {} related_pin {}] }
        default { if {$arc ne ""} { set table $group } }
      }
      lappend stack $group
      continue
    }
    if {[regexp {^\s*\}\s*$} $line]} {
      switch [lindex $stack end] {
        pg_pin { set pg_pin "" }
        pin { set pin "" }
        bus { set bus "" }
        type { set type "" }
        timing { lappend view(arcs,$pin) [list [dict get $arc timing_type] [dict get $arc related_pin]]; set arc "" }
        default { set table "" }
      }
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$} $line -> key value]} {
      if {$arc ne ""} {
        dict set arc $key $value
      } elseif {$pg_pin ne ""} {
        set view($key,$pg_pin) $value
      } elseif {$pin ne ""} {
        set view($key,$pin) $value
      } elseif {$bus ne ""} {
        set view(bus_$key,$bus) $value
      } elseif {$type ne ""} {
        set view($key,$type) $value
      } elseif {[llength $stack] == 1} {
        set view($key) $value
      }
      continue
    }
    if {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> key value]} {
      if {$table ne ""} {
        set view($table,$key,$pin) [split [string map {\" "" " " ""} $value] ,]
      } elseif {[llength $stack] == 1 && $key eq "voltage_map"} {
        lappend view(voltage_map) [split [string map {" " ""} $value] ,]
      } elseif {[llength $stack] == 1} {
        set view($key) [string map {\" "" " " ""} $value]
      }
      continue
    }
    incr view(unread)
  }
  close $channel
  return [array get view]
}

# linear interpolation between two load points is off by at most a quarter of the step times the change of slope
# across it, taken from the neighbouring steps; loads are the SDC's and the pin's own capacitance added.
# A load outside the table is extrapolated from its two end points, as a timer does: the error at a distance d
# and d + step from them is d (d + step) / 2 times the curvature, taken from the change between the two end
# slopes over the centres of their steps. A pin without its tables has no bound, and the caller fails it.
proc interpolation_bound {view pin load} {
  set bound 0.0
  foreach table {cell_rise cell_fall} {
    if {![dict exists $view $table,index_1,$pin] || ![dict exists $view $table,values,$pin]} {
      return ""
    }
    set index [dict get $view $table,index_1,$pin]
    set values [dict get $view $table,values,$pin]
    if {[llength $index] < 3 || [llength $index] != [llength $values]} {
      return ""
    }
    set slopes {}
    for {set i 1} {$i < [llength $index]} {incr i} {
      lappend slopes [expr {([lindex $values $i] - [lindex $values $i-1]) / ([lindex $index $i] - [lindex $index $i-1])}]
    }
    foreach point [list $load [expr {$load + [attribute $view capacitance,$pin]}]] {
      if {$point < [lindex $index 0] || $point > [lindex $index end]} {
        if {$point < [lindex $index 0]} {
          lassign [lrange $index 0 2] x0 x1 x2
          lassign [lrange $slopes 0 1] s0 s1
          set distance [expr {$x0 - $point}]
        } else {
          lassign [lreverse [lrange $index end-2 end]] x0 x1 x2
          lassign [lreverse [lrange $slopes end-1 end]] s0 s1
          set distance [expr {$point - $x0}]
        }
        set curvature [expr {abs($s1 - $s0) / (abs($x2 - $x0) / 2.0)}]
        set bound [expr {max($bound, $distance * ($distance + abs($x1 - $x0)) / 2.0 * $curvature)}]
        continue
      }
      for {set i 1} {$point > [lindex $index $i]} {incr i} {}
      set near [lrange $slopes [expr {max(0, $i - 2)}] $i]
      set step [expr {[lindex $index $i] - [lindex $index $i-1]}]
      set bound [expr {max($bound, $step * ([tcl::mathfunc::max {*}$near] - [tcl::mathfunc::min {*}$near]) / 4)}]
    }
  }
  return $bound
}

proc attribute {view key} {
  return [expr {[dict exists $view $key] ? [dict get $view $key] : ""}]
}

# each mode and corner has a late view (setup, late paths) and an early view (hold, early paths)
set liberty {}
set timed {}
foreach {mode corner} {func slow func fast shift slow shift fast} {
  set name [expr {$mode eq "func" ? "rate_est_$corner" : "rate_est_${mode}_$corner"}]
  lappend liberty [list $mode $corner $name] [list $mode $corner ${name}_early]
  lappend timed [list $mode $corner $name ${name}_early]
}

if {"liberty" in $checks || "timing" in $checks} {
  foreach entry $liberty {
    lassign $entry mode corner name
    set path $views/$name.lib
    if {[catch {set view($name) [read_view $path]} error]} {
      judge 0 "$name.lib cannot be read: $error"
      set view($name) {}
    }
  }
}

if {"liberty" in $checks} {
  foreach entry $liberty {
    lassign $entry mode corner name
    if {![dict size $view($name)]} {
      continue
    }
    set lib $view($name)
    set process [dict get {slow SS fast FF} $corner]
    set kit [read_view $cells/asap7sc7p5t_INVBUF_LVT_${process}_nldm_220122.lib.gz 1]
    judge [expr {[dict get $lib unread] == 0}] "$name.lib: [dict get $lib unread] lines not read"

    # units and operating point of the kit's library of the corner
    set same 1
    set found {}
    foreach key {time_unit capacitive_load_unit nom_voltage nom_temperature} {
      set own [attribute $lib $key]
      set theirs [attribute $kit $key]
      if {$own eq ""} {
        set same 0
      } elseif {[string is double -strict $own] && [string is double -strict $theirs]} {
        set same [expr {$same && $own == $theirs}]
      } else {
        set same [expr {$same && [string tolower $own] eq [string tolower $theirs]}]
      }
      lappend found "$key $own"
    }
    judge $same "$name.lib: [join $found {, }] (the kit's $process library: [join [lmap key {time_unit capacitive_load_unit nom_voltage nom_temperature} {attribute $kit $key}] {, }])"

    # ports, directions and bus widths against the netlist
    set pins [attribute $lib pins]
    set buses [attribute $lib buses]
    set wrong {}
    dict for {port form} $ports {
      lassign $form direction msb lsb
      if {$msb eq ""} {
        if {$port ni $pins || [attribute $lib direction,$port] ne $direction} {
          lappend wrong $port
        }
        continue
      }
      set type [attribute $lib bus_bus_type,$port]
      if {$port ni $buses || [attribute $lib bus_direction,$port] ne $direction
          || [attribute $lib bit_width,$type] ne [expr {abs($msb - $lsb) + 1}]
          || [attribute $lib bit_from,$type] ne $msb || [attribute $lib bit_to,$type] ne $lsb} {
        lappend wrong "$port\[$msb:$lsb\]"
        continue
      }
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        if {"$port\[$bit\]" ni $pins || [attribute $lib direction,$port\[$bit\]] ne $direction} {
          lappend wrong "$port\[$bit\]"
        }
      }
    }
    set others {}
    foreach pin $pins {
      if {![dict exists $bits $pin]} {
        lappend others $pin
      }
    }
    judge [expr {![llength $wrong] && ![llength $others]}] \
      "$name.lib: [dict size $ports] netlist ports with their directions and bus widths\
       ([llength $wrong] missing or different[expr {[llength $wrong] ? ": [sample $wrong]" : ""}];\
       other pins: [expr {[llength $others] ? [sample $others] : "none"}])"

    # supplies: VDD and VSS as supply pins, with the voltage map at the corner's voltage
    set supplies [lmap supply [lsort [attribute $lib pg_pins]] {list $supply [attribute $lib pg_type,$supply] [attribute $lib voltage_name,$supply]}]
    set map [lsort -index 0 [attribute $lib voltage_map]]
    set voltage [attribute $lib nom_voltage]
    judge [expr {$supplies eq {{VDD primary_power VDD} {VSS primary_ground VSS}} && [llength $map] == 2
                 && [lindex $map 0 0] eq "VDD" && [string is double -strict [lindex $map 0 1]] && [lindex $map 0 1] == $voltage
                 && [lindex $map 1 0] eq "VSS" && [string is double -strict [lindex $map 1 1]] && [lindex $map 1 1] == 0}] \
      "$name.lib: supply pins [expr {[llength $supplies] ? [join $supplies {, }] : "none"}], voltage map [expr {[llength $map] ? [join $map {, }] : "none"}] (VDD primary power at $voltage V, VSS primary ground at 0 V)"
    judge [expr {"clk" in $pins && [attribute $lib clock,clk] eq "true" && [attribute $lib direction,clk] eq "input"}] "$name.lib: clk is the clock pin"

    # arcs: setup and hold on every input the mode times, clock to output on every output, all from clk
    set held [held_inputs $mode]
    set short {}
    set counted {inputs 0 outputs 0}
    dict for {bit direction} $bits {
      if {$bit eq "clk" || $bit in $held} {
        continue
      }
      set arcs [attribute $lib arcs,$bit]
      set need [expr {$direction eq "input" ? {{setup_rising clk} {hold_rising clk}} : {{rising_edge clk}}}]
      dict incr counted ${direction}s
      foreach arc $need {
        if {$arc ni $arcs} {
          lappend short "$bit [lindex $arc 0]"
        }
      }
    }
    judge [expr {![llength $short]}] \
      "$name.lib: setup and hold arcs on [dict get $counted inputs] inputs and clock-to-output arcs on [dict get $counted outputs] outputs,\
       all from clk[expr {[llength $held] ? ", [join $held { }] held by the mode's case analysis" : ""}] ([llength $short] missing[expr {[llength $short] ? ": [sample $short]" : ""}])"
  }
}

# timing: each view as a one-cell design against the routed block, both under the mode's SDC
# with ideal input drivers, one session each
proc session {design mode corner condition output {script flow/check_views.tcl}} {
  set ::env(PORT_SLACKS) [list $design $mode $corner $condition $output]
  set tool [expr {$design eq "block" ? [list openroad -exit -no_init -threads $::threads] : [list sta -no_init -exit]}]
  set start [clock seconds]
  file delete $output
  set failed [catch {exec {*}$tool $script >& $output.log} error]
  unset ::env(PORT_SLACKS)
  if {$failed || ![file exists $output]} {
    return [list 0 "$design session for $mode $corner failed, log in $output.log"]
  }
  set slacks {}
  set channel [open $output]
  while {[gets $channel line] >= 0} {
    dict set slacks [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  if {![dict exists $slacks reference]} {
    return [list 0 "$design session for $mode $corner wrote no reference, log in $output.log"]
  }
  return [list 1 $slacks [expr {[clock seconds] - $start}]]
}

# the block's budgets start at its reference register, the model's at the clk pin; the block's slacks without
# the output loads give, for each input, how far the loads move its own paths (coupling)
proc compare {block_slacks model_slacks unloaded_slacks held} {
  lassign [dict get $block_slacks reference] block_late block_early
  lassign [dict get $model_slacks reference] model_late model_early
  set differences {}
  set one_sided {}
  set untimed {}
  dict for {bit direction} $::bits {
    if {$bit eq "clk"} {
      continue
    }
    # the model's SDC holds the case analysis without sign-off's mid-SDC timing update, so its slack property of
    # a held port reads the input delay against a zero required time; such a port has no arc in the model
    if {$bit in $held} {
      lappend untimed "$bit (held)"
      continue
    }
    if {![dict exists $block_slacks $bit] || ![dict exists $model_slacks $bit] || ![dict exists $unloaded_slacks $bit]} {
      lappend one_sided "$bit (missing)"
      continue
    }
    lassign [dict get $block_slacks $bit] - block_setup block_hold - wire
    lassign [dict get $model_slacks $bit] - model_setup model_hold load
    lassign [dict get $unloaded_slacks $bit] - unloaded_setup unloaded_hold
    if {![string is double -strict $wire]} {
      lappend one_sided "$bit (no single driver in the block)"
      continue
    }
    if {"INF" in [list $block_setup $block_hold $model_setup $model_hold $unloaded_setup $unloaded_hold]} {
      if {$block_setup ne $model_setup || $block_hold ne $model_hold || $block_setup ne $unloaded_setup || $block_hold ne $unloaded_hold} {
        lappend one_sided "$bit ([expr {"INF" in [list $block_setup $block_hold] ? "block" : "model"}] untimed)"
      } else {
        lappend untimed $bit
      }
      continue
    }
    set sign [expr {$direction eq "input" ? -1 : 1}]
    lappend differences $bit $direction \
      [expr {$block_setup - $model_setup - $sign * ($block_late - $model_late)}] \
      [expr {$block_hold - $model_hold + $sign * ($block_early - $model_early)}] $load $wire \
      [expr {$direction eq "input" ? abs($block_setup - $unloaded_setup) : 0.0}] \
      [expr {$direction eq "input" ? abs($block_hold - $unloaded_hold) : 0.0}]
  }
  return [dict create differences $differences one_sided $one_sided untimed $untimed]
}

# the timer's arithmetic: arrivals and slacks are single-precision, 2^-10 ps apart between 8,192 and 16,384 ps
# (the shift period is 10,000 ps), and each addition rounds by half of that; for up to 40 additions between
# the block's path and the model's arc this stays under 0.02 ps
set exact 0.02

# stand-alone views: every command of the SDC must be plain SDC, and the routed block timed under it in a
# session that loads nothing of sign-off must give the slacks of the mode's SDC as sign-off reads it
set plain {all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock get_cells get_clocks
  get_lib_cells get_nets get_pins get_ports set set_case_analysis set_clock_groups set_clock_latency set_clock_uncertainty
  set_disable_timing set_driving_cell set_false_path set_input_delay set_load set_max_delay set_min_delay
  set_multicycle_path set_output_delay set_propagated_clock set_timing_derate}

# the view's delays are written to 0.001 ps
set written 0.0005

# worst setup and hold slack of each port group and direction
proc group_slacks {slacks held} {
  set found {}
  dict for {bit direction} $::bits {
    if {![dict exists $slacks $bit] || $bit in $held} {
      continue
    }
    regexp {^[^_\[]+_?} $bit group
    lassign [dict get $slacks $bit] - setup hold
    foreach check {setup hold} {
      set slack [set $check]
      set key [list $group $direction $check]
      if {$slack ne "INF" && (![dict exists $found $key] || $slack < [dict get $found $key])} {
        dict set found $key $slack
      }
    }
  }
  return $found
}

proc standalone_script {mode corner sdc output} {
  set lines [list "read_db $::build/6_final.odb"]
  foreach library [block_libraries [dict get {slow SS fast FF} $corner]] {
    lappend lines "read_liberty $library"
  }
  lappend lines "read_liberty $::cells/fakeram7_256x32.lib" "read_liberty $::cells/fakeram7_128x64.lib" \
    "read_spef $::build/6_final.spef" "read_sdc $sdc" "set channel \[open $output w\]" \
    "puts \$channel \[list reference 0.0 0.0 none\]" \
    "puts \$channel \[list procedures \[llength \[concat \[info commands *mean*arrival*\] \[namespace children :: *clock_arrival*\]\]\]\]" \
    "foreach port \[get_ports *\] {" \
    "  set direction \[get_property \$port direction\]" \
    "  if {\$direction in {input output}} {" \
    "    puts \$channel \[list \[get_full_name \$port\] \$direction \[get_property \$port slack_max\] \[get_property \$port slack_min\] 0.0 0.0\]" \
    "  }" \
    "}" \
    "close \$channel"
  return "[join $lines \n]\n"
}

# the block under each mode's SDC in full, as sign-off reads it, for the SDC items and the models' reference
proc full_session {mode corner} {
  if {![info exists ::full_runs($mode,$corner)]} {
    set ::full_runs($mode,$corner) [session block $mode $corner full $::work/block_full_${mode}_$corner.txt]
  }
  return $::full_runs($mode,$corner)
}

if {"sdc" in $checks} {
  foreach entry $timed {
    lassign $entry mode corner name early
    set full_run [full_session $mode $corner]
    set sdc $views/$name.sdc
    set text ""
    if {[file exists $sdc]} {
      set channel [open $sdc]
      set text [read $channel]
      close $channel
    }
    set count 0
    set foreign {}
    foreach line [split $text \n] {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      foreach {- word} [regexp -all -inline {(?:^|[\[;])\s*([^\s\[\]\{\};]+)} $line] {
        incr count
        if {$word ni $plain} {
          lappend foreign $word
        }
      }
      if {[string first "\{*\}" $line] >= 0} {
        lappend foreign "\{*\}"
      }
    }
    set sources [regexp -all {\msource\M} $text]
    set paths [regexp -all {/opt/signoff} $text]
    judge [expr {$count > 0 && ![llength $foreign] && !$sources && !$paths}] \
      "$name.sdc: [expr {[file exists $sdc] ? "$count commands" : "missing"}], [llength [lsort -unique $foreign]] not plain SDC[expr {[llength $foreign] ? " ([sample [lsort -unique $foreign]])" : ""}],\
       'source' $sources times, /opt/signoff $paths times"

    # the session's script is written here, so that its whole input can be read for sign-off references
    set output $work/block_alone_${mode}_$corner.txt
    set script [standalone_script $mode $corner $sdc $output]
    set channel [open $work/block_alone_${mode}_$corner.tcl w]
    puts -nonewline $channel $script
    close $channel
    set clean [expr {![regexp {/opt/signoff|\msource\M} $script]}]
    set alone_run [session block $mode $corner alone $output $work/block_alone_${mode}_$corner.tcl]
    if {![lindex $full_run 0] || ![lindex $alone_run 0] || ![dict exists [lindex $alone_run 1] procedures]} {
      judge 0 "$name.sdc alone against constraints/$mode.sdc, $mode $corner: [lindex $full_run 1] [lindex $alone_run 1]"
    } else {
      set full [lindex $full_run 1]
      set alone [lindex $alone_run 1]
      set beyond {}
      set one_sided {}
      set untimed {}
      set worst {0 none}
      # a port held by case analysis has no path under either SDC, but its slack property reads INF after sign-off's
      # mid-SDC timing update and the input delay against a zero required time without it, so it is left out
      set held [held_inputs $mode]
      set view_held [expr {[file exists $sdc] ? [held_inputs $mode $sdc] : {}}]
      dict for {bit direction} $bits {
        if {$bit in $held} {
          continue
        }
        if {![dict exists $full $bit] || ![dict exists $alone $bit]} {
          lappend one_sided "$bit (missing)"
          continue
        }
        lassign [dict get $full $bit] - full_setup full_hold
        lassign [dict get $alone $bit] - alone_setup alone_hold
        foreach check {setup hold} {
          set theirs [set full_$check]
          set own [set alone_$check]
          if {"INF" in [list $theirs $own]} {
            if {$theirs ne $own} {
              lappend one_sided "$bit $check ([expr {$own eq "INF" ? "view" : "constraints"}] untimed)"
            } elseif {$check eq "setup"} {
              lappend untimed $bit
            }
            continue
          }
          set difference [expr {$own - $theirs}]
          if {abs($difference) > abs([lindex $worst 0])} {
            set worst [list $difference "$bit $check"]
          }
          if {abs($difference) > $exact + $written} {
            lappend beyond [list [expr {abs($difference)}] [format "%s %s %+.3f" $bit $check $difference]]
          }
        }
      }
      set beyond [lmap item [lsort -real -decreasing -index 0 $beyond] {lindex $item 1}]
      set own_groups [group_slacks $alone $held]
      set their_groups [group_slacks $full $held]
      set table {}
      foreach key [lsort -unique [lmap key [dict keys $their_groups] {lrange $key 0 1}]] {
        set figures {}
        foreach check {setup hold} {
          foreach groups [list $own_groups $their_groups] {
            set figure none
            if {[dict exists $groups [concat $key $check]]} {
              set figure [format %+.2f [dict get $groups [concat $key $check]]]
            }
            lappend figures $figure
          }
        }
        lappend table [format "%s %s setup %s/%s hold %s/%s" {*}$key {*}$figures]
      }
      lassign [dict get $full reference] late_arrival early_arrival pin
      set procedures [dict get $alone procedures]
      judge [expr {$clean && $procedures == 0 && $pin ne "none" && [lsort $held] eq [lsort $view_held] && ![llength $beyond] && ![llength $one_sided]}] \
        "$name.sdc alone against constraints/$mode.sdc, routed block, $mode $corner: worst slack in ps of each port group\
         and direction, under the view/under constraints/$mode.sdc: [join $table {, }];\
         largest difference [format %+.4f [lindex $worst 0]] ps at [lindex $worst 1] (bound [format %.4f [expr {$exact + $written}]]),\
         [llength $beyond] port checks beyond it[expr {[llength $beyond] ? ", largest first: [sample $beyond]" : ""}];\
         timed under one only: [expr {[llength $one_sided] ? [sample $one_sided] : "none"}];\
         untimed under both: [expr {[llength $untimed] ? [sample $untimed] : "none"}];\
         held by case analysis: [expr {[llength $held] ? [join $held { }] : "none"}] in constraints/$mode.sdc and [expr {[llength $view_held] ? [join $view_held { }] : "none"}] in the view;\
         reference register $pin at [format %.3f $late_arrival] and [format %.3f $early_arrival] ps late and early;\
         session script [expr {$clean ? "without" : "WITH"}] source or sign-off path, $procedures sign-off procedures loaded;\
         sessions [lindex $full_run 2] and [lindex $alone_run 2] s"
    }
  }
}

if {"timing" in $checks} {
  set channel [open $work/rate_est_top.v w]
  puts $channel "module rate_est_top ([join [dict keys $ports] {, }]);"
  set connections {}
  dict for {port form} $ports {
    lassign $form direction msb lsb
    puts $channel "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$port;"
    lappend connections ".$port\($port\)"
  }
  puts $channel "  rate_est u_rate_est ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel

  foreach entry $timed {
    lassign $entry mode corner name early
    set full_run [full_session $mode $corner]
    set block_run [session block $mode $corner nominal $work/block_${mode}_$corner.txt]
    set unloaded_run [session block $mode $corner unloaded $work/block_unloaded_${mode}_$corner.txt]
    set derated_run [session block $mode $corner derated $work/block_derated_${mode}_$corner.txt]
    set model_run [session [list $views/$name.lib $views/$early.lib] $mode $corner nominal $work/model_${mode}_$corner.txt]
    if {![lindex $full_run 0] || ![lindex $block_run 0] || ![lindex $unloaded_run 0] || ![lindex $derated_run 0] || ![lindex $model_run 0]} {
      judge 0 "$name.lib and $early.lib against the routed block: [lindex $full_run 1] [lindex $block_run 1] [lindex $unloaded_run 1] [lindex $derated_run 1] [lindex $model_run 1]"
      continue
    }

    # the model's SDC has the reference register's arrivals of the SDC in full folded into its budgets
    set model_slacks [dict replace [lindex $model_run 1] reference [dict get [lindex $full_run 1] reference]]
    set unloaded_slacks [lindex $unloaded_run 1]
    set nominal [compare [lindex $block_run 1] $model_slacks $unloaded_slacks [held_inputs $mode]]
    set derated [compare [lindex $derated_run 1] $model_slacks $unloaded_slacks [held_inputs $mode]]

    # exactness: the nominal model against the block without derates
    set beyond {}
    set worst {setup {0 none 0} hold {0 none 0}}
    set widest 0.0
    set widest_input 0.0
    foreach {bit direction setup hold load wire coupling_setup coupling_hold} [dict get $nominal differences] {
      foreach check {setup hold} {
        set bound $exact
        if {$direction eq "output"} {
          # setup is timed on the late view's tables, hold on the early view's; the port wire's delay is left out
          set table_bound [interpolation_bound $view([expr {$check eq "setup" ? $name : $early}]) $bit $load]
          if {$table_bound eq ""} {
            # no tables to bound the model's lookup: the port check fails
            lappend beyond [list Inf [format "%s %s: no delay tables" $bit $check]]
            continue
          }
          set bound [expr {$bound + $wire + $table_bound}]
          set widest [expr {max($widest, $bound)}]
        } else {
          # the views are written without output loads, which an input's own paths can pass by
          set bound [expr {$bound + [set coupling_$check]}]
          set widest_input [expr {max($widest_input, $bound)}]
        }
        if {![string is double -strict $bound] || $bound >= Inf} {
          # a bound that is not a finite number judges nothing: the port check fails
          lappend beyond [list Inf [format "%s %s: bound %s" $bit $check $bound]]
          continue
        }
        set difference [set $check]
        if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
          dict set worst $check [list $difference $bit $bound]
        }
        if {abs($difference) > $bound} {
          lappend beyond [list [expr {abs($difference)}] [format "%s %s %+.2f" $bit $check $difference]]
        }
      }
    }
    set text {}
    foreach check {setup hold} {
      lassign [dict get $worst $check] difference bit bound
      lappend text [format "worst %s difference %+.2f ps at %s (bound %.2f)" $check $difference $bit $bound]
    }
    set beyond [lmap item [lsort -real -decreasing -index 0 $beyond] {lindex $item 1}]
    set one_sided [concat [dict get $nominal one_sided] [dict get $derated one_sided]]
    set untimed [dict get $nominal untimed]
    lassign [dict get [lindex $block_run 1] reference] block_late block_early
    judge [expr {![llength $beyond] && ![llength $one_sided] && [llength [dict get $nominal differences]]}] \
      "$name.lib and $early.lib against the routed block without derates, $mode $corner: [join $text {, }];\
       input bounds up to [format %.2f $widest_input] ps, output bounds up to [format %.2f $widest] ps; reference [format %.1f $block_late] and [format %.1f $block_early] ps late and early;\
       not compared: [expr {[llength $one_sided] ? [sample $one_sided] : "none"}];\
       [llength $beyond] port checks beyond their bound[expr {[llength $beyond] ? ", largest first: [sample $beyond]" : ""}];\
       untimed in both: [expr {[llength $untimed] ? [sample $untimed] : "none"}];\
       sessions [lindex $block_run 2], [lindex $unloaded_run 2], [lindex $derated_run 2] and [lindex $model_run 2] s"

    # margin of the nominal model against the block with the SDC's derates
    set margin {}
    set groups {}
    foreach {bit direction setup hold load wire coupling_setup coupling_hold} [dict get $derated differences] {
      foreach {check difference} [list setup $setup hold $hold] {
        set key "$direction $check"
        if {$key ne "output setup" && (![dict exists $margin $key] || $difference < [lindex [dict get $margin $key] 0])} {
          dict set margin $key [list $difference $bit]
        }
        set group [lindex [split $bit _] 0]_
        if {![dict exists $groups $group] || $difference < [lindex [dict get $groups $group] 0]} {
          dict set groups $group [list $difference "$bit $check"]
        }
      }
    }
    set text {}
    foreach key {{input setup} {input hold} {output hold}} {
      if {[dict exists $margin $key]} {
        lassign [dict get $margin $key] difference bit
        lappend text [format "%s %+.1f ps at %s" $key $difference $bit]
      }
    }
    puts "info: $name.lib and $early.lib against the routed block with the SDC's derates, $mode $corner, worst optimism: [join $text {, }]"
    set text {}
    foreach group {map_ pal_ bv_ res_ reg_ scan_} {
      if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] difference where
        lappend text [format "%s %+.1f ps at %s" $group $difference $where]
      }
    }
    puts "info: $name.lib and $early.lib with the SDC's derates, $mode $corner, worst port of each group: [join $text {, }]"
  }
}

set channel [open $work/report.txt w]
puts $channel [join $results "\n"]
close $channel
if {$failures} {
  puts "views check: $failures of [llength $results] items failed"
  foreach line $results {
    if {[string match FAIL:* $line]} {
      puts $line
    }
  }
  exit 1
}
puts "views check: all [llength $results] items passed"
