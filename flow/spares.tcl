set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# group layout: rows of cells from the group's corner, tie low driving 14 inputs and tie high 8
set group_rows {
  {{dff_0 SDFHx1}}
  {{xor2_0 XOR2x2} {aoi22_0 AOI22x1} {tielo_0 TIELOx1}}
  {{oai22_0 OAI22x1} {nand2_0 NAND2x1} {tiehi_0 TIEHIx1} {inv_0 INVx1}}
  {{nand2_1 NAND2x1} {nor2_0 NOR2x1} {buf_0 BUFx4f} {inv_1 INVx1}}
}
set tied_high {nand2_0 nand2_1 aoi22_0}
set group_width 1.35
set group_height 1.08
set row_height 0.27
set site_width 0.054

set reach 24.6
set result_reach 16.0
set min_groups 64
set bin_size 2.0
set macro_keepout 0.5

# macros, the port strip's east edge, and fixed cells by row
set macros {}
set strip_x1 $core_x1
set fixed_spans [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros [list [expr {double([$box xMin]) / $dbu - $macro_keepout}] [expr {double([$box yMin]) / $dbu - $macro_keepout}] \
      [expr {double([$box xMax]) / $dbu + $macro_keepout}] [expr {double([$box yMax]) / $dbu + $macro_keepout}]]
    if {[$master getName] eq "fakeram7_256x32"} {
      set strip_x1 [expr {min($strip_x1, double([$box xMin]) / $dbu)}]
    }
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

# result units by their registers, on a 10 um grid
set tile 10.0
set tiles [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [list [expr {int($x / $dbu / $tile)}] [expr {int($y / $dbu / $tile)}]]
  set result [regexp {^(u_cost|u_color|u_vector|port_res_)} [$inst getName]]
  if {[dict exists $tiles $key]} {
    lassign [dict get $tiles $key] total results
  } else {
    lassign {0 0} total results
  }
  dict set tiles $key [list [expr {$total + 1}] [expr {$results + $result}]]
}

# logic cells binned, result cells apart, each bin with the extent of its cell centres
set bins [dict create]
set logic_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set result 0
  set key [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]]
  if {$x >= $strip_x1 && [dict exists $tiles $key]} {
    lassign [dict get $tiles $key] total results
    set result [expr {2 * $results >= $total}]
  }
  set key [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}] $result]
  if {[dict exists $bins $key]} {
    lassign [dict get $bins $key] count bx0 by0 bx1 by1
    dict set bins $key [list [expr {$count + 1}] [expr {min($bx0, $x)}] [expr {min($by0, $y)}] \
      [expr {max($bx1, $x)}] [expr {max($by1, $y)}]]
  } else {
    dict set bins $key [list 1 $x $y $x $y]
  }
  incr logic_count
}
# pins off the port strip, where the scan stitcher and the clock tree place buffers after the spares, count as cells
set pin_points 0
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x < $strip_x1} {
    continue
  }
  set x [expr {min(max($x, $core_x0), $core_x1)}]
  set y [expr {min(max($y, $core_y0), $core_y1)}]
  set key [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}] 0]
  if {[dict exists $bins $key]} {
    lassign [dict get $bins $key] count bx0 by0 bx1 by1
    dict set bins $key [list [expr {$count + 1}] [expr {min($bx0, $x)}] [expr {min($by0, $y)}] \
      [expr {max($bx1, $x)}] [expr {max($by1, $y)}]]
  } else {
    dict set bins $key [list 1 $x $y $x $y]
  }
  incr pin_points
}
puts "spares: $logic_count logic cells and $pin_points pins off the strip in [dict size $bins] bins, port strip east edge $strip_x1 um"

# a group's rows: each on a row of the core and clear of fixed cells and of groups placed before it
proc site_rows {x y} {
  global dbu group_rows row_height cell_widths rows_at fixed_spans
  set placed {}
  set row_index 0
  foreach cells $group_rows {
    set row_y [expr {round(($y + $row_index * $row_height) * $dbu)}]
    set width 0.0
    foreach cell $cells {
      set width [expr {$width + [dict get $cell_widths [lindex $cell 1]]}]
    }
    set orientation ""
    if {[dict exists $rows_at $row_y]} {
      foreach row [dict get $rows_at $row_y] {
        lassign $row rx0 rx1 row_orientation site
        set x0 [expr {$rx0 + int(ceil((round($x * $dbu) - $rx0) / double($site))) * $site}]
        set x1 [expr {$x0 + round($width * $dbu)}]
        if {$rx0 <= $x0 && $rx1 >= $x1} {
          set orientation $row_orientation
          break
        }
      }
    }
    if {$orientation eq ""} {
      return {}
    }
    if {[dict exists $fixed_spans $row_y]} {
      foreach span [dict get $fixed_spans $row_y] {
        lassign $span fx0 fx1
        if {$fx0 < $x1 && $fx1 > $x0} {
          return {}
        }
      }
    }
    lappend placed [list $row_y $x0 $x1 $orientation]
    incr row_index
  }
  return $placed
}

set cell_widths [dict create]
foreach cells $group_rows {
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 1]_ASAP7_75t_L]
    dict set cell_widths [lindex $cell 1] [expr {double([$master getWidth]) / $dbu}]
  }
}

# candidate sites: a 2 um grid, and columns against each macro's keep-out and the strip's edge
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
set site_x0 [expr {$core_x0 + ceil(($strip_x1 - $core_x0) / $site_width - 1e-6) * $site_width}]
set columns {}
for {set x $site_x0} {$x + $group_width <= $core_x1} {set x [expr {$x + $bin_size}]} {
  lappend columns $x
}
foreach macro $macros {
  lassign $macro mx0 my0 mx1 my1
  lappend columns [expr {$core_x0 + ceil(($mx1 - $core_x0) / $site_width - 1e-6) * $site_width}]
  lappend columns [expr {$core_x0 + floor(($mx0 - $group_width - $core_x0) / $site_width + 1e-6) * $site_width}]
}
set candidates {}
foreach x [lsort -real -unique $columns] {
  if {$x < $site_x0 || $x + $group_width > $core_x1} {
    continue
  }
  for {set y [expr {$core_y0 + $bin_size / 2}]} {$y + $group_height <= $core_y1} {set y [expr {$y + $bin_size}]} {
    set y [expr {$core_y0 + [snap [expr {$y - $core_y0}] $row_height]}]
    set clear 1
    foreach macro $macros {
      lassign $macro mx0 my0 mx1 my1
      if {$x < $mx1 && $x + $group_width > $mx0 && $y < $my1 && $y + $group_height > $my0} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend candidates [list [format %.3f $x] [format %.3f $y]]
    }
  }
}
puts "spares: [llength $candidates] candidate sites"

# farthest distance from a bin's cell centres to a group's outline
proc bin_distance {x y extent} {
  global group_width group_height
  lassign $extent count bx0 by0 bx1 by1
  set farthest 0.0
  foreach px [list $bx0 $bx1] {
    foreach py [list $by0 $by1] {
      set dx [expr {max($x - $px, 0.0, $px - $x - $group_width)}]
      set dy [expr {max($y - $py, 0.0, $py - $y - $group_height)}]
      set farthest [expr {max($farthest, sqrt($dx * $dx + $dy * $dy))}]
    }
  }
  return $farthest
}

# bins within reach of each site, with their distances, worked out once
proc reach_lists {reach} {
  global bins candidates bin_size
  set span [expr {int(ceil($reach / $bin_size)) + 1}]
  set lists [dict create]
  set index 0
  foreach candidate $candidates {
    lassign $candidate x y
    set ix [expr {int($x / $bin_size)}]
    set iy [expr {int($y / $bin_size)}]
    set list {}
    for {set i [expr {$ix - $span}]} {$i <= $ix + $span} {incr i} {
      for {set j [expr {$iy - $span}]} {$j <= $iy + $span} {incr j} {
        foreach result {0 1} {
          set key [list $i $j $result]
          if {[dict exists $bins $key]} {
            set distance [bin_distance $x $y [dict get $bins $key]]
            if {$distance <= $reach} {
              lappend list [list $key $distance]
            }
          }
        }
      }
    }
    if {[llength $list] > 0} {
      dict set lists $index $list
    }
    incr index
  }
  return $lists
}

# greedy cover: the site that reaches the most cells not yet reached, gains kept lazily
proc cover {lists result_reach} {
  global bins candidates group_width group_height
  set reached_by [dict create]
  dict for {index list} $lists {
    set keys {}
    foreach entry $list {
      lassign $entry key distance
      if {[lindex $key 2] == 0 || $distance <= $result_reach} {
        lappend keys $key
      }
    }
    if {[llength $keys] > 0} {
      dict set reached_by $index $keys
    }
  }
  set open [dict create]
  dict for {key extent} $bins {
    dict set open $key 1
  }
  set heap {}
  dict for {index list} $reached_by {
    set gain 0
    foreach key $list {
      incr gain [lindex [dict get $bins $key] 0]
    }
    lappend heap [list $gain $index]
  }
  set heap [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $heap]]
  set chosen {}
  while {[dict size $open] > 0 && [llength $heap] > 0} {
    lassign [lindex $heap 0] gain index
    set heap [lrange $heap 1 end]
    set fresh 0
    foreach key [dict get $reached_by $index] {
      if {[dict exists $open $key]} {
        incr fresh [lindex [dict get $bins $key] 0]
      }
    }
    if {$fresh == 0} {
      continue
    }
    lassign [lindex $candidates $index] x y
    set overlaps 0
    foreach other $chosen {
      lassign [lindex $candidates $other] ox oy
      if {abs($x - $ox) < $group_width + 0.1 && abs($y - $oy) < $group_height + 0.1} {
        set overlaps 1
        break
      }
    }
    if {$overlaps} {
      continue
    }
    if {[llength $heap] > 0 && $fresh < [lindex $heap 0 0]} {
      set position [lsearch -integer -index 0 -bisect -decreasing $heap $fresh]
      set heap [linsert $heap [expr {$position + 1}] [list $fresh $index]]
      continue
    }
    lappend chosen $index
    foreach key [dict get $reached_by $index] {
      dict unset open $key
    }
  }
  return [list $chosen [dict size $open] [dict keys $open]]
}

# a site whose rows meet a fixed cell moves east by up to eight sites, or is dropped
set usable {}
foreach candidate $candidates {
  lassign $candidate x y
  for {set step 0} {$step <= 8} {incr step} {
    set shifted [format %.3f [expr {$x + $step * $site_width}]]
    if {[llength [site_rows $shifted $y]] == [llength $group_rows]} {
      lappend usable [list $shifted $y]
      break
    }
  }
}
set usable [lsort -unique $usable]
set candidates $usable
puts "spares: [llength $candidates] candidate sites clear of fixed cells"

set lists [reach_lists $reach]
while 1 {
  lassign [cover $lists $result_reach] chosen unreached unreached_bins
  puts [format "spares: %d groups at %.1f um, %.1f um in result units, %d bins unreached" \
    [llength $chosen] $reach $result_reach $unreached]
  if {$unreached > 0} {
    foreach key [lrange $unreached_bins 0 40] { puts "unreached $key [dict get $bins $key]" }
    error "spares: $unreached bins of logic cells have no group site within reach"
  }
  if {[llength $chosen] >= $min_groups} {
    break
  }
  set result_reach [expr {$result_reach - 0.5}]
}

# groups numbered from south-west, row by row
set sites {}
foreach index $chosen {
  lappend sites [lindex $candidates $index]
}
set sites [lsort -real -index 1 [lsort -real -index 0 $sites]]

set clock_net [[$block findBTerm clk] getNet]
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set group 0
foreach site $sites {
  lassign $site x y
  set high [odb::dbNet_create $block "spare_g${group}_high"]
  set low [odb::dbNet_create $block "spare_g${group}_low"]
  foreach net [list $high $low] {
    $net setSigType SIGNAL
  }
  set placements [site_rows $x $y]
  if {[llength $placements] != [llength $group_rows]} {
    error "spares: the site of group $group at $x $y is no longer clear"
  }
  foreach cells $group_rows placement $placements {
    lassign $placement row_y row_x row_x1 orientation
    dict lappend fixed_spans $row_y [list $row_x $row_x1]
    foreach cell $cells {
      lassign $cell name function
      set master [$db findMaster ${function}_ASAP7_75t_L]
      set inst [odb::dbInst_create $block $master "spare_g${group}_$name"]
      $inst setOrient $orientation
      $inst setLocation $row_x $row_y
      $inst setPlacementStatus FIRM
      set row_x [expr {$row_x + [$master getWidth]}]
      set tie [expr {$name in $tied_high ? $high : $low}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        # supplies by hand, since global_connect skips a dont_touch instance
        if {[$mterm getSigType] in {POWER GROUND}} {
          $iterm connect [dict get $supplies [$mterm getSigType]]
          continue
        }
        switch -glob -- "$function [$mterm getName] [$mterm getIoType]" {
          "TIEHI* H OUTPUT" { $iterm connect $high }
          "TIELO* L OUTPUT" { $iterm connect $low }
          "SDFH* CLK INPUT" { $iterm connect $clock_net }
          "* INPUT" { $iterm connect $tie }
        }
      }
      # the flop stays free until the tree is built, since a dont_touch sink stops the tree builder
      if {$name ne "dff_0"} {
        $inst setDoNotTouch 1
      }
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  incr group
}
global_connect
puts "spares: $group groups, [expr {$group * 12}] cells"
