set build build/rate_est
set placed [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/4_place.odb"}]
set start [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_floorplan.odb"}]
set pin_order [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "flow/pin_order.txt"}]
set interface [expr {[info exists ::env(INTERFACE_SPEC)] ? $::env(INTERFACE_SPEC) : "doc/interface.rst"}]

set failures 0
proc judge {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set box [$inst getBBox]
    set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
  return $area
}

# starting utilization, before scan and repair and without the taps, as the outline was sized. The outline was
# sized at 52% for the netlist of the first freeze and stays frozen, so a smaller netlist may fill it less.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start
set start_block [[$start_db getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set core [$start_block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * [area_of [$start_block getInsts]] / $core_area}]
judge [expr {$utilization <= 52.5}] [format "starting utilization %.2f%% (at most 52.5%%, the frozen outline's 52%% within 0.5)" $utilization]

read_db $placed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set utilization [expr {100.0 * [area_of [$block getInsts]] / $core_area}]
puts [format "placed utilization %.2f%%" $utilization]

# Vt mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
judge [expr {$share <= 35.0}] [format "SLVT share %.2f%% of %d cells (at most 35%%)" $share $cells]

# outline
set aspect [expr {double([$die yMax] - [$die yMin]) / ([$die xMax] - [$die xMin])}]
judge [expr {abs($aspect - 1.5) <= 1e-4}] [format "die aspect %.5f (1.5, west edge the long one)" $aspect]
judge [expr {[$die xMin] == 0 && [$die yMin] == 0}] "die origin at 0 0"

# the outline that synthesis of the frozen RTL gave, held since RTL freeze (the specification's RTL freeze section)
set frozen_die {150174 225261}
set frozen_core {1080 1080 149094 224100}
judge [expr {[list [$die dx] [$die dy]] eq $frozen_die}] \
  [format "die %.3f x %.3f um (frozen 150.174 x 225.261)" [microns [$die dx]] [microns [$die dy]]]
judge [expr {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] eq $frozen_core}] \
  [format "core %.3f %.3f to %.3f %.3f um (frozen 1.080 1.080 to 149.094 224.100)" $core_x0 $core_y0 $core_x1 $core_y1]

# macros by name: banks in two rows from the strip east, tables on the east edge
set strip_x1 [expr {$core_x0 + 15.0}]
set banks {}
set tables {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram_half(\d)} $name -> bank half]} {
    set north [expr {$bank < 4}]
    set expected [expr {$north ? ($half == 0 ? "MY" : "R0") : ($half == 0 ? "R180" : "MX")}]
    judge [expr {[$inst getOrient] eq $expected}] "$name orientation [$inst getOrient] ($expected)"
    if {$north} {
      set gap [expr {$core_y1 - [microns [$box yMax]]}]
    } else {
      set gap [expr {[microns [$box yMin]] - $core_y0}]
    }
    judge [expr {$gap >= 0 && $gap < 0.05}] [format "%s flush with its core edge (gap %.3f um)" $name $gap]
    dict set banks $bank $half [list [microns [$box xMin]] [microns [$box xMax]]]
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name placement fixed"
  } elseif {[regexp {u_cost\.g_table\\?\[(\d+)\\?\]\.u_table} $name -> table]} {
    judge [expr {[$inst getOrient] eq "R0"}] "$name orientation [$inst getOrient] (R0)"
    set gap [expr {$core_x1 - [microns [$box xMax]]}]
    judge [expr {$gap >= 0 && $gap < 0.06}] [format "%s on the east core edge (gap %.3f um)" $name $gap]
    dict set tables $table [microns [$box yMin]]
  } else {
    judge 0 "$name is a macro outside the plan"
  }
}
judge [expr {[dict size $banks] == 8 && [dict size $tables] >= 3}] "[dict size $banks] banks and [dict size $tables] cost tables found"

# banks: first pair at the strip edge, pairs back to back, a 5 um channel with at least 4 um of rows
set previous_x1 $strip_x1
foreach bank [lsort -integer [dict keys $banks]] {
  lassign [dict get $banks $bank 0] west_x0 west_x1
  lassign [dict get $banks $bank 1] east_x0 east_x1
  if {$bank % 4 == 0} {
    set previous_x1 $strip_x1
  }
  judge [expr {$west_x0 - $previous_x1 >= 0 && $west_x0 - $previous_x1 < 0.06}] \
    [format "bank %d starts %.3f um from its west neighbour" $bank [expr {$west_x0 - $previous_x1}]]
  set previous_x1 $east_x1
  set channel [expr {$east_x0 - $west_x1}]
  judge [expr {abs($channel - 5.0) <= 0.1}] [format "bank %d channel %.3f um" $bank $channel]
  set widest 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box xMin]] >= $west_x1 && [microns [$box xMax]] <= $east_x0} {
      set widest [expr {max($widest, [microns [$box dx]])}]
    }
  }
  set least [expr {$channel - 2 * 0.5 - 2 * 0.054}]
  judge [expr {$widest >= $least}] [format "bank %d channel rows %.3f um wide (halo at most 0.5 um leaves %.3f)" $bank $widest $least]
}
set order [lsort -integer [dict keys $tables]]
for {set index 1} {$index < [llength $order]} {incr index} {
  set table [lindex $order $index]
  judge [expr {[dict get $tables $table] < [dict get $tables [lindex $order [expr {$index - 1}]]]}] \
    "cost table $table south of table [lindex $order [expr {$index - 1}]]"
}

# port strip and the plan's region ceiling
set strip_area [expr {($strip_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set strip_cells 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_SPACER" && [microns [$box xMax]] <= $strip_x1} {
    set strip_cells [expr {$strip_cells + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
}
set density [expr {100.0 * $strip_cells / $strip_area}]
judge [expr {$density <= 65.0}] [format "port strip density %.1f%% (at most 65%%)" $density]

# a failing item prints its first ten misses
proc miss {text} {
  incr ::misses
  if {$::misses <= 10} {
    puts "  $text"
  }
}

proc bits {port width} {
  if {$width == 1} {
    return [list $port]
  }
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# interface specification by section
set misses 0
set lines {}
if {[file readable $interface]} {
  set channel [open $interface]
  set lines [split [read $channel] "\n"]
  close $channel
} else {
  miss "$interface cannot be read"
}
set sections {}
set heading ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  set next [lindex $lines [expr {$index + 1}]]
  if {[regexp {^\w} $line] && [regexp {^(=+|-+)$} $next] && [string length $next] == [string length $line]} {
    set heading $line
    incr index
    continue
  }
  dict lappend sections $heading $line
}
foreach section {Ports {Pin order}} {
  if {![dict exists $sections $section]} {
    miss "$interface has no $section section"
    dict set sections $section {}
  }
}

# port widths at the built C
set rows {}
set row {}
foreach line [dict get $sections Ports] {
  if {[regexp {^   \* - (.*)$} $line -> cell]} {
    lappend rows $row
    set row [list $cell]
  } elseif {[regexp {^     - ?(.*)$} $line -> cell] && [llength $row]} {
    lappend row $cell
  }
}
lappend rows $row
set widths {}
foreach row $rows {
  lassign $row names direction width
  if {[llength $row] == 0 || $names eq "port"} {
    continue
  }
  set ports {}
  foreach name [split [regsub -all {,\s*} $names ,] ,] {
    if {[regexp {^``(\w+)``$} $name -> port]} {
      lappend ports $port
    }
  }
  if {![regexp {\((\d+)\)$} $width -> values]} {
    set values [split [regsub -all {,\s*} $width ,] ,]
  }
  if {[llength $ports] == 0 || [llength $ports] != [llength [split [regsub -all {,\s*} $names ,] ,]] ||
      [llength $values] != [llength $ports] || [lsearch -not -regexp $values {^\d+$}] >= 0} {
    miss "unparsed port row: $names | $width"
    continue
  }
  foreach port $ports value $values {
    dict set widths $port $value
  }
}

# pin table: groups from the south, ports of a group in order
set order [dict get $sections {Pin order}]
set borders [lsearch -all -regexp $order {^=+( +=+)+$}]
set starts {}
if {[llength $borders] >= 3} {
  foreach span [regexp -all -indices -inline {=+} [lindex $order [lindex $borders 0]]] {
    lappend starts [lindex $span 0]
  }
}
set group_totals {}
set group_ports {}
if {[llength $starts] != 3} {
  miss "no pin table of three columns in the $interface Pin order section"
} else {
  foreach line [lrange $order [expr {[lindex $borders 1] + 1}] [expr {[lindex $borders 2] - 1}]] {
    if {[string trim $line] eq ""} {
      continue
    }
    set group [string trim [string range $line 0 [expr {[lindex $starts 1] - 1}]]]
    set ports [string trim [string range $line [lindex $starts 1] [expr {[lindex $starts 2] - 1}]]]
    set pins [string trim [string range $line [lindex $starts 2] end]]
    if {![regexp {^``(\w+( \w+)*)``$} $ports -> names]} {
      miss "unparsed pin table line: $line"
    } elseif {$group eq [expr {[llength $group_totals] + 1}] && [regexp {^\d+$} $pins]} {
      lappend group_totals $pins
      lappend group_ports $names
    } elseif {$group eq "" && $pins eq "" && [llength $group_totals]} {
      lset group_ports end [concat [lindex $group_ports end] $names]
    } else {
      miss "unparsed pin table line: $line"
    }
  }
}

# west layers, north order and pin counts from the same section
set text [regsub -all {\s+} [join $order " "] " "]
set west_layers {}
if {[regexp {alternate between (M\d+) and (M\d+), starting with (M\d+) at the south end} $text -> first second start] &&
    $start in [list $first $second]} {
  set west_layers [expr {$start eq $first ? [list $first $second] : [list $second $first]}]
} else {
  miss "west layers not found in the Pin order section"
}
set west_total ""
if {![regexp {The west edge carries [^,.]*, (\d+) at C = \d+\.} $text -> west_total]} {
  miss "west pin count not found in the Pin order section"
}
set north_total ""
set north_layer ""
if {![regexp {The north edge carries (\d+) pins on (M\d+)\.} $text -> north_total north_layer]} {
  miss "north pin count and layer not found in the Pin order section"
}
set north_ports {}
if {[regexp {``(\w+)`` is at the middle of the edge, and the others follow it to the east in the order ``([^`]+)``} $text -> first rest]} {
  set north_ports [list $first {*}$rest]
} else {
  miss "north order not found in the Pin order section"
}

# expand the buses, bit 0 first
set spec_west {}
set spec_north {}
foreach side {west north} ports [list [join $group_ports] $north_ports] {
  foreach port $ports {
    if {[dict exists $widths $port]} {
      lappend spec_$side {*}[bits $port [dict get $widths $port]]
    } else {
      miss "$port has no width in the ports table"
    }
  }
}
judge [expr {$misses == 0 && [llength $group_totals] > 0}] \
  "$interface pin table read: [llength $group_totals] west groups of [llength [join $group_ports]] ports on [join $west_layers " and "], [llength $north_ports] north ports on $north_layer ($misses misses)"

set misses 0
set totals {}
foreach total $group_totals ports $group_ports {
  set sum 0
  foreach port $ports {
    if {[dict exists $widths $port]} {
      incr sum [dict get $widths $port]
    }
  }
  lappend totals $sum
  if {$sum != $total} {
    miss "group [llength $totals] has $sum pins by the ports table and $total in the pin table"
  }
}
if {$west_total ne [llength $spec_west]} {
  miss "[llength $spec_west] west pins by the ports table, $west_total in the text"
}
if {$north_total ne [llength $spec_north]} {
  miss "[llength $spec_north] north pins by the ports table, $north_total in the text"
}
judge [expr {$misses == 0}] \
  "pin table totals [join $totals " "], [llength $spec_west] west and [llength $spec_north] north pins, as the port widths give ($misses misses)"

# pin-order file against the table, pin by pin
set west {}
set north {}
set misses 0
if {[file readable $pin_order]} {
  set channel [open $pin_order]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^(west|north) +(\w+) +(\d+)$} [string trim $line] -> side port width]} {
      lappend $side {*}[bits $port $width]
    } else {
      miss "unparsed pin-order line: $line"
    }
  }
  close $channel
} else {
  miss "$pin_order cannot be read"
}
foreach side {west north} {
  set listed [set $side]
  set expected [set spec_$side]
  for {set index 0} {$index < max([llength $listed], [llength $expected])} {incr index} {
    set found [lindex $listed $index]
    set want [lindex $expected $index]
    if {$found ne $want} {
      miss "$side pin $index is [expr {$found eq "" ? "missing" : $found}], the pin table gives [expr {$want eq "" ? "none" : $want}]"
    }
  }
}
judge [expr {$misses == 0 && [llength $spec_west] > 0}] \
  "$pin_order follows the pin table, [llength $west] west and [llength $north] north pins ($misses misses)"

# pins against the table's order, in the database and in the abstract view
proc check_pins {prefix places die} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set listed [concat $::spec_west $::spec_north]
  judge [expr {[llength $listed] > 0 && [llength $listed] == [dict size $places] && [llength [lsort -unique $listed]] == [llength $listed]}] \
    "$prefix[llength $::spec_west] west and [llength $::spec_north] north pins listed for [dict size $places] signal ports"

  set ::misses 0
  set index 0
  set last -1
  foreach pin $::spec_west {
    set layer [lindex $::west_layers [expr {$index % 2}]]
    set place [expr {[dict exists $places $pin] ? [dict get $places $pin] : ""}]
    if {$place eq ""} {
      miss "$pin is not placed"
    } else {
      lassign $place found x0 y0 x1 y1
      if {$found ne $layer || $x0 != $die_x0 || $y0 <= $last} {
        miss "$pin on $found at [microns $x0] [microns $y0], expected $layer on the west edge north of the previous pin"
      }
      set last $y0
    }
    incr index
  }
  judge [expr {$::misses == 0}] "${prefix}west pins in order, south to north, alternating [join $::west_layers " and "] ($::misses misses)"

  set ::misses 0
  set last -1
  foreach pin $::spec_north {
    set place [expr {[dict exists $places $pin] ? [dict get $places $pin] : ""}]
    if {$place eq ""} {
      miss "$pin is not placed"
    } else {
      lassign $place found x0 y0 x1 y1
      if {$found ne $::north_layer || $y1 != $die_y1 || $x0 <= $last} {
        miss "$pin on $found at [microns $x0] [microns $y0], expected $::north_layer on the north edge east of the previous pin"
      }
      set last $x0
    }
  }
  judge [expr {$::misses == 0}] "${prefix}north pins in order, west to east, on $::north_layer ($::misses misses)"

  set first [lindex $::spec_north 0]
  set place [expr {[dict exists $places $first] ? [dict get $places $first] : ""}]
  if {$place eq ""} {
    judge 0 "${prefix}no first north pin placed"
    return
  }
  lassign $place found x0 y0 x1 y1
  set middle [expr {($die_x0 + $die_x1) / 2.0}]
  judge [expr {abs(($x0 + $x1) / 2.0 - $middle) <= 0.5 * $::dbu}] \
    [format "%s%s at %.3f um, the middle of the north edge is %.3f um" $prefix $first [microns [expr {($x0 + $x1) / 2.0}]] [microns $middle]]
}

set places {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set place [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      break
    }
    break
  }
  dict set places [$bterm getName] $place
}
check_pins "" $places [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# abstract view: the file that ABSTRACT_LEF names, else the views' LEF beside a routed database
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(ABSTRACT_LEF)]} {
  set abstract $::env(ABSTRACT_LEF)
} elseif {$routed} {
  set abstract $build/views/rate_est.lef
} else {
  set abstract ""
}
if {$abstract eq ""} {
  puts "not checked: abstract LEF, since the database is not routed and ABSTRACT_LEF is not set"
} elseif {![file readable $abstract]} {
  judge 0 "abstract LEF $abstract not found"
} else {
  set places {}
  set size {0 0}
  set pin ""
  set use SIGNAL
  set layer ""
  set channel [open $abstract]
  while {[gets $channel line] >= 0} {
    switch -regexp -matchvar match -- $line {
      {^\s*SIZE ([\d.]+) BY ([\d.]+) ;} {
        set size [lmap value [lrange $match 1 2] {expr {round($value * $dbu)}}]
      }
      {^  PIN (\S+)$} {
        set pin [lindex $match 1]
        set use SIGNAL
        dict set places $pin {}
      }
      {^  END (\S+)$} {
        set pin ""
      }
      {^\s*USE (\w+) ;} {
        set use [lindex $match 1]
      }
      {^\s*LAYER (\S+) ;} {
        set layer [lindex $match 1]
      }
      {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} {
        if {$pin ne "" && [dict get $places $pin] eq ""} {
          dict set places $pin [list $layer {*}[lmap value [lrange $match 1 4] {expr {round($value * $dbu)}}]]
        }
      }
    }
    if {$pin ne "" && $use in {POWER GROUND}} {
      dict unset places $pin
      set pin ""
    }
  }
  close $channel
  judge [expr {$size eq [list [$die dx] [$die dy]]}] \
    "abstract $abstract size [lmap value $size {microns $value}] um, the die [microns [$die dx]] [microns [$die dy]] um"
  check_pins "abstract: " $places [list 0 0 {*}$size]
}

# layers: signals up to M7, supply pins on M9
set top [$block getMaxRoutingLayer]
set top_name [expr {$top > 0 ? [[$tech findRoutingLayer $top] getName] : "unset"}]
judge [expr {$top_name eq "M7"}] "signal routing layers end at $top_name (M7)"
foreach net {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  judge [expr {$layers eq "M9"}] "$net pins on [expr {$layers eq "" ? "no layer" : $layers}] (M9)"
}

# scan chains: 8 once stitched, while every SI still on a tie means no chain yet
set scan_flops 0
set tied 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL" && [string match scan_tie_* [$net getName]]} {
      incr tied
    }
  }
}
judge [expr {$scan_flops > 0}] "$scan_flops scan flops"

# the next SI pin or scan output behind a net, through buffers and inverters only
proc scan_successor {net} {
  set frontier [list $net]
  set found {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

if {$tied == $scan_flops} {
  puts "not checked: scan chains, since they are not stitched yet"
} else {
  set lengths {}
  set stitched 0
  set misses 0
  foreach bit {0 1 2 3 4 5 6 7} {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= $scan_flops} {
      set found [scan_successor $net]
      if {[llength $found] != 1} {
        puts "  chain $bit: [llength $found] successors after $length flops"
        break
      }
      lassign [lindex $found 0] kind target
      if {$kind eq "port"} {
        set end $target
        break
      }
      incr length
      set net [[$target findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$bit\]"} {
      puts "  chain $bit ends at [expr {$end eq "" ? "no scan output" : $end}]"
      incr misses
    }
    lappend lengths $length
    incr stitched $length
  }
  judge [expr {$misses == 0}] "8 chains, each from scan_in\[i\] to scan_out\[i\] ($misses misses)"
  judge [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on the chains"
  set mean [expr {double($stitched) / 8}]
  set spread [expr {$mean > 0 ? 100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean : 100.0}]
  judge [expr {$spread <= 1.0}] [format "chain lengths %s balanced within %.2f%% (1%%)" [join $lengths " "] $spread]
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
